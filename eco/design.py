# Design description of a patched copy

import argparse
import glob
import json
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"eco design: {message}")


def in_copy(copy, path):
    # Name a file of the copy from the project's root, and check that it is there.
    moved = f"{copy}/{path}"
    if not glob.glob(moved):
        fail(f"{path} is not in the copy at {copy}")
    return moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="the patched copy, relative to the project's root")
    parser.add_argument("design", help="the level's design description, relative to the copy")
    parser.add_argument("output")
    arguments = parser.parse_args()
    copy = arguments.copy.rstrip("/")
    if Path(copy).is_absolute():
        fail(f"{copy} must be named from the project's root, where sign-off runs")
    source = Path(copy) / arguments.design
    if not source.is_file():
        fail(f"no design description {source}")
    print(f"eco design: reading {source}")
    design = json.loads(source.read_text())

    # move the RTL, the model, the bench and the flow's files to the copy
    for key in ("files", "inc"):
        design[key] = [in_copy(copy, path) for path in design[key]]
    design["model"] = in_copy(copy, design["model"])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [in_copy(copy, path) for path in bench.get(key) or []]
    flow = design["flow"]
    flow["config"] = in_copy(copy, flow["config"])
    flow["sdc"] = [in_copy(copy, path) for path in flow["sdc"]]

    # The copy has no documents, so the specification stays the project's own.
    if not Path(design["spec"]).is_file():
        fail(f"no specification {design['spec']}")

    # Sign-off runs the bench from the project's root, so the testbench needs the copy's cases.
    cases = f"{copy}/tests/cases/"
    if not Path(cases).is_dir():
        fail(f"no case folder {cases}")
    bench["defines"] = {**(bench.get("defines") or {}), "CASE_FOLDER": f'"{cases}"'}

    Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: wrote {arguments.output}, with the bench's cases from {cases}")


if __name__ == "__main__":
    main()
