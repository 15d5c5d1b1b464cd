# Flat timing run of one mode and corner

import argparse
import glob
import subprocess
import sys
import threading
from pathlib import Path

TOP = "vdsp"
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VTS = ["LVT", "SLVT", "RVT"]
MACROS = ["fakeram_256x64", "fakeram_256x128"]
SECONDS = 3600


def fail(message):
    print(f"flat_timing: FAIL: {message}", flush=True)
    sys.exit(1)


def tcl_list(words):
    return "[list " + " ".join("{" + word + "}" for word in words) + "]"


def corner_libs(kit, corner):
    # One group ships under two dates, so take the first, as the flow does.
    libs = []
    for vt in VTS:
        for group in CELL_GROUPS:
            found = sorted(glob.glob(f"{kit}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib"))
            if not found:
                fail(f"no {group} {vt} Liberty at {corner} in {kit}")
            libs.append(found[0])
    return libs + [f"{kit}/{macro}.lib" for macro in MACROS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=["SS", "TT", "FF"])
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("--netlist", action="append", required=True, help="the top's and each partition's")
    parser.add_argument("--spef", action="append", required=True, metavar="INSTANCE=FILE",
                        help=f"{TOP}=FILE for the top, u_slice0=FILE and so on for the partitions")
    parser.add_argument("--propagated", action="store_true", help="clocks through a built tree")
    parser.add_argument("--port-clocks", default="", help="write the port registers' clock arrival here")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # A failed run must leave no clock arrivals of an earlier one behind.
    if args.port_clocks:
        Path(args.port_clocks).unlink(missing_ok=True)

    # check every input before the long run
    spefs = []
    for entry in args.spef:
        instance, _, path = entry.partition("=")
        if not path:
            fail(f"--spef {entry} is not INSTANCE=FILE")
        spefs += ["" if instance == TOP else instance, path]
    # the functional mode holds the test inputs static, as sign-off's func mode does
    sdc = [f"constraints/{TOP}/{args.mode}.sdc"]
    if args.mode == "func":
        sdc.append("constraints/func_static.sdc")
    libs = corner_libs(args.kit, args.corner)
    for path in libs + args.netlist + spefs[1::2] + sdc + ["/opt/signoff/sdc.tcl"]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"flat_timing: {args.mode} at {args.corner}, {len(args.netlist)} netlists, "
          f"{len(spefs) // 2} SPEF files", flush=True)

    # settings for the Tcl run
    run = out / "run.tcl"
    run.write_text("\n".join([
        f"set top {TOP}",
        f"set corner {args.corner}",
        f"set mode {args.mode}",
        f"set libs {tcl_list(libs)}",
        f"set netlists {tcl_list(args.netlist)}",
        f"set spefs {tcl_list(spefs)}",
        f"set sdc {tcl_list(sdc)}",
        f"set propagated {int(args.propagated)}",
        f"set out {out}",
        f"set port_clocks {{{args.port_clocks}}}",
        "source scripts/own/flat_timing.tcl",
        ""]))

    # run sta, printing its own progress lines
    log = out / "sta.log"
    print(f"flat_timing: sta, log in {log}", flush=True)
    lines = []
    try:
        process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-exit", str(run)],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"sta did not start: {error}")
    timer = threading.Timer(SECONDS, process.kill)
    timer.start()
    with open(log, "w") as stream:
        for line in process.stdout:
            stream.write(line)
            lines.append(line.rstrip())
            if line.startswith(("flat_timing:", "scan_in_proof:", "Error")):
                print(line.rstrip(), flush=True)
    code = process.wait()
    expired = not timer.is_alive()
    timer.cancel()
    if expired:
        fail(f"sta ran past {SECONDS} s, see {log}")

    # the run must reach its last line and pass
    if code != 0 or "flat_timing: done" not in lines:
        fail(f"sta stopped early (exit {code}), see {log}")
    if f"flat_timing: {args.mode} {args.corner}: pass" not in lines:
        sys.exit(1)


if __name__ == "__main__":
    main()
