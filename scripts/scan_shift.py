# Scan shift simulation

import argparse
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from netlist_text import instance_pins, tokens

LIB_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIB_VTS = ("LVT", "SLVT", "RVT")
MACRO_MODELS = ("tests/models/fakeram_256x64.v", "tests/models/fakeram_256x128.v")
PARTITIONS = {"vdsp": ("lane_slice", "control")}
CLOCK_PORTS = ("clk", "ring_clk", "pt_clk")
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "ring_rst_n", "pt_rst_n")
THREADS = 4
MARGIN = 64
SEED = 7
TIME_LIMIT_S = 3600

SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_(L|SL|R)$")
LOCKUP = re.compile(r"DLLx\d_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"INV\w*_ASAP7_75t_(L|SL|R)$")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(L|SL|R)$")
CHAIN_LIMIT = 1000


class Failure(Exception):
    pass


def say(message):
    print(f"scan_shift: {message}", flush=True)


def run(command, log, cwd=None, timeout=TIME_LIMIT_S):
    # run a tool, its output into a log, and fail on a missing tool, an error or a time-out
    if shutil.which(command[0]) is None:
        raise Failure(f"{command[0]} is not installed")
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Failure(f"{command[0]} failed with exit {result.returncode}, see {log}:\n  " + "\n  ".join(tail))


# ---- netlists ----

def database(level):
    for stage in ("6_final", "4_3_place"):
        path = Path("build") / level / f"{stage}.odb"
        if path.is_file():
            return path
    raise Failure(f"no database of {level}: neither build/{level}/6_final.odb nor 4_3_place.odb")


def write_netlist(db_path, netlist, work):
    if not Path(db_path).is_file():
        raise Failure(f"no database {db_path}")
    netlist.unlink(missing_ok=True)

    # A net may share its name with an instance in the database (a spare group's tie net
    # does), which Verilog forbids, so such nets are renamed in the written copy.
    script = work / f"{netlist.stem}.tcl"
    script.write_text(f"""read_db {db_path}
set block [ord::get_db_block]
foreach net [$block getNets] {{
  if {{[$block findInst [$net getName]] ne "NULL"}} {{
    $net rename "[$net getName]_net"
  }}
}}
write_verilog {netlist}
""")
    run(["openroad", "-threads", str(THREADS), "-no_init", "-exit", str(script)], work / f"{netlist.stem}.log")
    if not netlist.is_file():
        raise Failure(f"openroad wrote no {netlist}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def parse_netlist(path):
    # Read a structural netlist as write_verilog gives it: declarations, assigns and
    # instances with named connections.
    items = tokens(Path(path).read_text())
    modules = {}
    position = 0
    module = None

    def statement():
        nonlocal position
        end = items.index(";", position)
        words = items[position:end]
        position = end + 1
        return words

    while position < len(items):
        word = items[position]
        if word == "module":
            words = statement()
            module = Module(words[1])
            modules[module.name] = module
        elif word == "endmodule":
            position += 1
            module = None
        elif module is None:
            raise Failure(f"{path}: unexpected '{word}' outside a module")
        elif word in ("input", "output", "inout", "wire"):
            words = statement()
            width = None
            if words[1] == "[":
                width = (int(words[2]), int(words[4]))
                words = words[6:]
            else:
                words = words[1:]
            for name in (w for w in words if w != ","):
                if width:
                    module.widths[name] = width
                if word != "wire":
                    module.ports[name] = (word, width)
        elif word == "assign":
            words = statement()
            split = words.index("=")
            left = expression_bits(module, words[1:split])
            right = expression_bits(module, words[split + 1:])
            if len(left) != len(right):
                raise Failure(f"{path}: assign of {len(right)} bits to {len(left)}")
            module.aliases += zip(left, right)
        else:
            words = statement()
            cell, name, pins = instance_pins(words, lambda bits: expression_bits(module, bits),
                                             lambda message: Failure(f"{path}: {message}"))
            module.instances.append((cell, name, pins))
    return modules


def expression_bits(module, words):
    # Expand an expression to its bits, most significant first. A constant gives None bits.
    bits = []
    k = 0
    while k < len(words):
        word = words[k]
        if word in ("{", "}", ","):
            k += 1
        elif "'" in word:
            size = int(word.split("'")[0])
            bits += [None] * size
            k += 1
        elif k + 1 < len(words) and words[k + 1] == "[":
            close = words.index("]", k)
            inside = words[k + 2:close]
            if ":" in inside:
                high, low = int(inside[0]), int(inside[2])
                step = -1 if high >= low else 1
                bits += [f"{word}[{i}]" for i in range(high, low + step, step)]
            else:
                bits.append(f"{word}[{inside[0]}]")
            k = close + 1
        elif word in module.widths:
            high, low = module.widths[word]
            step = -1 if high >= low else 1
            bits += [f"{word}[{i}]" for i in range(high, low + step, step)]
            k += 1
        else:
            bits.append(word)
            k += 1
    return bits


def port_bits(module, name):
    direction, width = module.ports[name]
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


# ---- chain trace ----

class Connectivity:
    def __init__(self, module, directions):
        # Join the nets that assigns tie together, then list each net's loads.
        self.root = {}

        def find(bit):
            while self.root.get(bit, bit) != bit:
                bit = self.root[bit]
            return bit

        for left, right in module.aliases:
            if left is not None and right is not None:
                self.root[find(left)] = find(right)
        self.find = find
        self.loads = {}
        self.outputs = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                direction = directions.get(cell, {}).get(pin)
                for position, bit in enumerate(bits):
                    if bit is None:
                        continue
                    if direction == "input":
                        self.loads.setdefault(find(bit), []).append((cell, name, pin, len(bits) - 1 - position))
                    elif direction == "output":
                        self.outputs[(name, pin, len(bits) - 1 - position)] = find(bit)
        self.ports = {}
        for port, (direction, _) in module.ports.items():
            if direction == "output":
                for bit in port_bits(module, port):
                    self.ports.setdefault(find(bit), []).append(bit)


def trace_chain(module, nets, start, chains_of, end_port):
    # Follow a chain from its input bit through buffers, inverters, lockup latches and
    # partition chains to the next scan flop, until it reaches an output port.
    flops = []
    inversions = 0
    latches = 0
    net = nets.find(start)
    while True:
        frontier = [(net, 0, 0)]
        found = []
        seen = set()
        while frontier:
            current, inverted, held = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for bit in nets.ports.get(current, []):
                found.append(("port", bit, inverted, held))
            for cell, name, pin, index in nets.loads.get(current, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", (cell, name), inverted, held))
                elif cell in chains_of and pin == "scan_in":
                    found.append(("partition", (cell, name, index), inverted, held))
                elif LOCKUP.match(cell) and pin == "D":
                    frontier.append((nets.outputs.get((name, "Q", 0)), inverted, held + 1))
                elif BUFFER.match(cell):
                    frontier.append((nets.outputs.get((name, "Y", 0)), inverted, held))
                elif INVERTER.match(cell):
                    frontier.append((nets.outputs.get((name, "Y", 0)), inverted ^ 1, held))
        chain = {"flops": flops, "inversions": inversions, "latches": latches, "broken": None}
        links = [f for f in found if f[0] != "port" or f[1].startswith("scan_out")]
        if len(links) != 1 or (links[0][0] == "port" and links[0][1] != end_port):
            names = ", ".join(str(f[1]) for f in links) or "nothing"
            chain["broken"] = f"{module.name} chain from {start}: after {len(flops)} flops it reaches {names}"
            return chain
        kind, item, inverted, held = links[0]
        inversions += inverted
        latches += held
        if kind == "port":
            chain["inversions"] = inversions
            chain["latches"] = latches
            return chain
        if kind == "flop":
            if item[1] in flops:
                chain["broken"] = f"{module.name} chain from {start}: it loops back to {item[1]}"
                return chain
            flops.append(item[1])
            inversions += 1
            net = nets.outputs.get((item[1], "QN", 0))
        else:
            cell, name, index = item
            inner = chains_of[cell][index]
            flops += [f"{name}/{flop}" for flop in inner["flops"]]
            if inner["broken"]:
                chain["broken"] = f"{module.name} chain from {start} passes through {name}, where {inner['broken']}"
                return chain
            inversions += inner["inversions"]
            latches += inner["latches"]
            net = nets.outputs.get((name, "scan_out", index))
        if net is None:
            chain["broken"] = f"{module.name} chain from {start}: {flops[-1]} drives nothing"
            return chain


def trace_level(module, directions, chains_of):
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise Failure(f"{module.name} has no scan_in and scan_out ports")
    nets = Connectivity(module, directions)
    inputs = port_bits(module, "scan_in")[::-1]
    outputs = port_bits(module, "scan_out")[::-1]
    if len(inputs) != len(outputs):
        raise Failure(f"{module.name}: {len(inputs)} scan inputs and {len(outputs)} scan outputs")
    chains = [trace_chain(module, nets, inputs[k], chains_of, outputs[k]) for k in range(len(inputs))]

    # every scan flop, own or inside a partition, is on exactly one chain
    problems = [chain["broken"] for chain in chains if chain["broken"]]
    placed = [name for cell, name, _ in module.instances if SCAN_FLOP.match(cell)]
    for cell, name, _ in module.instances:
        if cell in chains_of:
            placed += [f"{name}/{flop}" for chain in chains_of[cell] for flop in chain["flops"]]
    stitched = [flop for chain in chains for flop in chain["flops"]]
    if len(stitched) != len(set(stitched)):
        problems.append(f"{module.name}: a scan flop is on two chains")
    missing = set(placed) - set(stitched)
    if missing:
        problems.append(f"{module.name}: {len(missing)} scan flops are on no chain, e.g. {sorted(missing)[0]}")
    return chains, problems


# ---- models and bench ----

def cell_models(work):
    # Write the kit's cells as Verilog from its typical Liberty. Yosys leaves out the clock
    # gate, which has no function in Liberty, so its model is written here.
    kit = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/lib/NLDM"
    lib_dir = work / "lib"
    lib_dir.mkdir(parents=True, exist_ok=True)
    libs = []
    for group in LIB_GROUPS:
        for vt in LIB_VTS:
            found = sorted(kit.glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if not found:
                raise Failure(f"no {group} {vt} typical Liberty in {kit}")
            target = lib_dir / found[0].name.removesuffix(".gz")
            try:
                if found[0].suffix == ".gz":
                    with gzip.open(found[0]) as packed, open(target, "wb") as plain:
                        shutil.copyfileobj(packed, plain)
                else:
                    shutil.copy(found[0], target)
            except (OSError, EOFError) as error:
                raise Failure(f"can't read {found[0]}: {error}")
            libs.append(target)
    script = work / "cells.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in libs)
                      + f"write_verilog -noattr {work / 'cells.v'}\n")
    run(["yosys", "-q", str(script)], work / "cells.log")

    gates = sorted({name for lib in libs for name in re.findall(r"cell\s*\((ICG\w+)\)", lib.read_text())})
    with open(work / "cells.v", "a") as models:
        for gate in gates:
            models.write(f"""
module {gate} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")
    return work / "cells.v"


def module_directions(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    directions = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        pins = directions.setdefault(match.group(1), {})
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;()]*?)(?=[;)]|\b(?:input|output|inout)\b)",
                                       match.group(2)):
            body = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", declaration.group(2))
            for name in re.findall(r"[A-Za-z_]\w*", body):
                pins[name] = declaration.group(1)
    return directions


def bench(work, module, chains, cycles):
    # Drive every clock together, hold the test controls high and the other inputs low,
    # and write the scan outputs once a cycle while the clocks are low.
    width = len(chains)
    lines = ["module scan_shift_bench;", "  reg clock = 1'b0;",
             f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
             f"  reg [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;", "  integer file;",
             "  integer cycle;"]
    connections = []
    for port, (direction, _) in module.ports.items():
        if port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction != "input":
            connections.append(f".{port}()")
        elif port in CLOCK_PORTS:
            connections.append(f".{port}(clock)")
        elif port in HELD_HIGH:
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")
    lines += [
        "  initial begin",
        f"    $readmemb(\"{work / 'pattern.txt'}\", pattern);",
        f"    file = $fopen(\"{work / 'observed.txt'}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #4;",
        "      $fwrite(file, \"%b\\n\", scan_out);",
        "      #1 clock = 1'b1;",
        "      #5 clock = 1'b0;",
        "    end",
        "    $fclose(file);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = work / "bench.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


def patterns(chains, cycles):
    # Walk a one and then a zero across the first bits of each chain, and fill the rest at random.
    generator = random.Random(SEED)
    rows = [[0] * len(chains) for _ in range(cycles)]
    for k in range(len(chains)):
        for t in range(cycles):
            if t < 32:
                bit = int(t % 16 == k % 16)
            elif t < 64:
                bit = int(t % 16 != k % 16)
            else:
                bit = generator.randint(0, 1)
            rows[t][k] = bit
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--db", help="the level's database, by default its final or placed one")
    parser.add_argument("--netlist", help="take this netlist of the level instead of writing one")
    parser.add_argument("--work", help="run folder, by default build/scan_work/LEVEL")
    args = parser.parse_args()
    started = time.time()
    work = Path(args.work or f"build/scan_work/{args.level}").resolve()
    work.mkdir(parents=True, exist_ok=True)

    # write the netlists of the level and its partitions
    netlists = {}
    for level in PARTITIONS.get(args.level, ()):
        source = database(level)
        say(f"writing {level} from {source}")
        netlists[level] = work / f"{level}.v"
        write_netlist(source, netlists[level], work)
    if args.netlist:
        netlists[args.level] = Path(args.netlist)
        if not netlists[args.level].is_file():
            raise Failure(f"no netlist {args.netlist}")
        say(f"reading {args.level} from {args.netlist}")
    else:
        source = Path(args.db) if args.db else database(args.level)
        say(f"writing {args.level} from {source}")
        netlists[args.level] = work / f"{args.level}.v"
        write_netlist(source, netlists[args.level], work)

    # build the cell models and learn every pin's direction
    say("building cell models from the kit's typical Liberty")
    models = cell_models(work / "models")
    sources = [models] + [Path(m).resolve() for m in MACRO_MODELS]
    directions = {}
    for source in sources:
        directions.update(module_directions(source.read_text()))
    modules = {}
    for level, netlist in netlists.items():
        parsed = parse_netlist(netlist)
        if level not in parsed:
            raise Failure(f"{netlist} holds no module {level}")
        modules[level] = parsed[level]
        directions[level] = {port: direction for port, (direction, _) in parsed[level].ports.items()}

    # give the physical-only cells empty models, and refuse any other unknown cell
    empty = []
    for module in modules.values():
        for cell, name, pins in module.instances:
            if cell in directions:
                continue
            if any(bit is not None for bits in pins.values() for bit in bits):
                raise Failure(f"{module.name}: no model of {cell} ({name})")
            directions[cell] = {}
            empty.append(f"module {cell} ();\nendmodule\n")
    (work / "physical.v").write_text("".join(empty))

    # trace the chains, partitions first
    chains_of = {}
    problems = []
    for level in (*PARTITIONS.get(args.level, ()), args.level):
        chains, found = trace_level(modules[level], directions, chains_of)
        chains_of[level] = chains
        problems += found
        for problem in found:
            say(f"FAIL: {problem}")
        own = sum(1 for cell, _, _ in modules[level].instances if SCAN_FLOP.match(cell))
        plain = sum(1 for cell, _, _ in modules[level].instances
                    if SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell) and not LOCKUP.match(cell))
        latches = sum(1 for cell, _, _ in modules[level].instances if LOCKUP.match(cell))
        say(f"{level}: {len(chains)} chains, {own} scan flops, {latches} lockup latches, "
            f"{plain} flops outside scan")
    chains = chains_of[args.level]
    longest = max(len(chain["flops"]) for chain in chains)
    if longest > CHAIN_LIMIT:
        problems.append(f"{args.level}: a chain of {longest} flops, at most {CHAIN_LIMIT}")
        say(f"FAIL: {problems[-1]}")

    # Shift a pattern of the longest chain plus a margin in, and as long again to bring it out.
    span = longest + MARGIN
    cycles = longest + span
    rows = patterns(chains, cycles)
    (work / "pattern.txt").write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in rows))
    bench_path = bench(work, modules[args.level], chains, cycles)

    # build and run the bench
    say(f"building the bench with Verilator ({cycles} cycles)")
    obj = work / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
               "-Wno-COMBDLY", "-Wno-TIMESCALEMOD", "--Mdir", str(obj), "-CFLAGS", "-O1", "-o", "bench",
               str(work / "physical.v"), *map(str, sources), *[str(Path(n).resolve()) for n in netlists.values()],
               str(bench_path)]
    run(command, work / "verilator.log")
    say("running the bench")
    observed_path = work / "observed.txt"
    observed_path.unlink(missing_ok=True)
    run([str(obj / "bench")], work / "bench.log")
    observed = [line.strip() for line in observed_path.read_text().splitlines()] if observed_path.is_file() else []
    if len(observed) != cycles:
        raise Failure(f"the bench wrote {len(observed)} of {cycles} cycles")

    # compare each chain's output with its input, shifted by its length and inverted as traced
    width = len(chains)
    failed = 0
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inverted':>8}  result")
    for k, chain in enumerate(chains):
        length = len(chain["flops"])
        parity = chain["inversions"] % 2
        out = [line[width - 1 - k] for line in observed]
        sent = [row[k] for row in rows]
        if chain["broken"]:
            result = f"broken after {length} flops"
        else:
            expected = [str(sent[t - length] ^ parity) for t in range(length, length + span)]
            wrong = sum(a != b for a, b in zip(expected, out[length:length + span]))
            result = f"{wrong} of {span} bits wrong" if wrong else "pass"
        if result != "pass":
            failed += 1

            # find the delay that the chain shows instead, if any, over at least 32 bits
            fits = [(d, p) for d in range(cycles - 32) for p in (0, 1)
                    if all(out[t] == str(sent[t - d] ^ p) for t in range(d, min(cycles, d + span)))]
            result += f", output fits a delay of {fits[0][0]}" if fits else ", output fits no delay"
        print(f"{k:>5} {length:>6} {chain['latches']:>7} {'yes' if parity else 'no':>8}  {result}")
    say(f"{args.level}: {width - failed} of {width} chains shift {span} bits through at their traced length, "
        f"{time.time() - started:.0f} s")
    if failed or problems:
        raise Failure(f"{failed} of {width} chains of {args.level} fail the shift, and the trace found "
                      f"{len(problems)} {'fault' if len(problems) == 1 else 'faults'} (listed above)")

if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        say(f"FAIL: {failure}")
        sys.exit(1)
