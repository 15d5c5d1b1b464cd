"""Sibillini-VDSP test case generator"""

import argparse
import os
import random
import sys
from collections import defaultdict
from fractions import Fraction
from functools import reduce

from . import fp16
from .core import (ALL_LANES, BUFFER_ENTRIES, LANES, LINE_BYTES, MEMORY_BYTES,
                   PORTABLE_LOAD_LIMIT, STATUS_HALTED, STATUS_LOAD_OVERFLOW,
                   STATUS_READ_WINDOW, STATUS_STOPPED, lane_byte,
                   line_to_vector, package_constant, rotate_lanes, run_program,
                   vector_to_line)
from .isa import BUS_SOCKETS, DST_ID, Move, Program, bus_problem, parse_move

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")
COMMAND = "python3 -m model.gen_cases"

# bytes of a line that no lane reads
UNUSED_BYTES = sorted(set(range(LINE_BYTES))
                      - {lane_byte(lane) + n for lane in range(ALL_LANES) for n in (0, 1)})
FILL_BYTE = 0xA5


def package_load_limit():
    return package_constant("LOAD_LIMIT")


def h(x):
    return fp16.from_float(x)


def fp16_vector(rng, low, high):
    return [h(rng.uniform(low, high)) for _ in range(ALL_LANES)]


class Block:
    """Moves placed at instruction offsets, emitted as consecutive instructions."""

    def __init__(self):
        self.moves = defaultdict(list)
        self.fixed = {}
        self.comments = {}
        self.labels = {}

    def at(self, time, *moves, comment=None):
        self.moves[time].extend(moves)
        if comment:
            self.comments[time] = comment

    def exact(self, time, text, comment=None, allow=False):
        """An instruction with all four slots given; allow keeps a conflict."""
        self.fixed[time] = (text, allow)
        if comment:
            self.comments[time] = comment

    def label(self, time, name):
        self.labels[time] = name

    @property
    def end(self):
        times = list(self.moves) + list(self.fixed) + list(self.labels)
        return max(times) + 1 if times else 0

    def emit(self, program, length=None):
        for time in range(self.end if length is None else length):
            if time in self.labels:
                program.label(self.labels[time])
            comment = self.comments.get(time, "")
            if time in self.fixed:
                if self.moves.get(time):
                    raise ValueError(f"instruction {time} is both fixed and scheduled")
                text, allow = self.fixed[time]
                if isinstance(text, list):
                    program.emit_raw(text, comment=comment)
                else:
                    program.emit(text, comment=comment, allow=allow)
            else:
                program.emit("; ".join(self.moves.get(time, [])), comment=comment)


class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.program = Program()
        self.memory = bytearray(MEMORY_BYTES)
        self.start_pc = 0
        self.rd_window = (0, 0)
        self.wr_window = (0, 0)
        self.window = None
        self.expected_status = STATUS_STOPPED | STATUS_HALTED
        self.expected_drops = 0
        self.expected_warnings = []
        self.load_limit = PORTABLE_LOAD_LIMIT
        self.reaches_limit = False
        self.check = None

    def put(self, address, values):
        # Fill the bytes that no lane reads, so that a load that took them would show.
        line = bytearray(vector_to_line(values))
        for offset in UNUSED_BYTES:
            line[offset] = FILL_BYTE
        self.memory[address:address + LINE_BYTES] = line


# shared program pieces

def load_lines(block, time, addresses, targets, lag=2):
    """Global loads in consecutive instructions, each read lag instructions later."""
    for k, (address, target) in enumerate(zip(addresses, targets)):
        block.at(time + k, f"#{address:#x} -> gld")
        block.at(time + k + lag, f"lrb -> {target}")
    return time + len(addresses) + lag


def store_scalars(block, time, registers):
    """Store both halves of scalar registers, one 16-bit half per line."""
    for k, register in enumerate(registers):
        low = time + 2 * k
        block.at(low, f"{register} -> xs")
        block.at(low + 2, "xin -> gst")
        block.at(low, f"{register} -> salu.a", "#16 -> salu.shr")
        block.at(low + 1, "salu -> xs")
        block.at(low + 3, "xin -> gst")
    return time + 2 * len(registers) + 3


def halt(program, mbox, delay_slot_moves=("", "", "")):
    program.emit(f"#{mbox:#x} -> mbox; #0 -> halt", comment="halt")
    for moves in delay_slot_moves:
        program.emit(moves, comment="halt delay slot")


def fill_bank(program, bank, base, words, step, name):
    """Copy words * 64 bytes from global memory into one scratchpad bank.

    The loop body issues four loads and stores four bank words. Each load is
    read two or three instructions later, so that at most two loads are unread
    when the next one issues.
    """
    unit = 0 if bank == "spa" else 1
    end = base + words * LINE_BYTES
    if words % 4 or words < 8:
        raise ValueError("fill needs a multiple of four words, at least eight")
    program.emit(f"#{base:#x} -> sr2; #1 -> g0; #0 -> ag{unit}.addr", comment=f"fill {name}")
    program.emit(f"#{step} -> ag{unit}.step")
    program.emit("")
    top = f"fill_{name}"
    program.label(top)
    program.emit("sr2 -> gld; sr2 -> salu.a; #64 -> salu.add")
    program.emit("salu -> gld; salu -> salu.a; #64 -> salu.add")
    program.emit(f"salu -> gld; salu -> salu.a; #64 -> salu.add; lrb -> {bank}.st")
    program.emit(f"salu -> gld; salu -> salu.a; #64 -> salu.add; lrb -> {bank}.st")
    program.emit(f"salu -> sr2; salu -> salu.a; #{end - 256:#x} -> salu.ne; ?g0 #@{top} -> jmp")
    program.emit(f"salu -> g0; lrb -> {bank}.st")
    program.emit(f"lrb -> {bank}.st")
    program.emit("")


# workload

WORKLOAD_VECTORS = 8
W_BASE = 0x0000
B_BASE = 0x1000
MARK_OPEN = 0x4000
MARK_CLOSE = 0x4040
OUT_BASE = 0x8000


def stream_step(step):
    """Operation and filter element of one step of a received vector.

    Returns (opcode name, output row, input column, filter part) where part 0
    is the real and 1 the imaginary part of W[row][column].
    """
    half, rest = divmod(step, 32)
    element, m = divmod(rest, 4)
    column, imaginary_x = divmod(element, 2)
    row = 2 * half + (m >> 1)
    imaginary_y = m & 1
    if element == 0:
        name = f"macz{m}"
    elif imaginary_x and not imaginary_y:
        name = f"msc{m}"
    else:
        name = f"mac{m}"
    part = imaginary_x ^ imaginary_y
    return name, row, column, part


def workload_reference(filters, vectors):
    """Outputs of every vector, rounded in the order of the loop's schedule."""
    results = []
    for x in vectors:
        outputs = [[0] * ALL_LANES for _ in range(8)]
        for lane in range(ALL_LANES):
            accumulators = [0, 0, 0, 0]
            for step in range(64):
                name, row, column, part = stream_step(step)
                half, rest = divmod(step, 32)
                element = rest // 4
                w = filters[row][column][part][lane]
                a = x[element][lane]
                opcode = {"mac": 0, "msc": 4, "macz": 8}[name[:-1]] + int(name[-1])
                _, accumulators = fp16.fma_op(opcode, a, 0, w, accumulators)
                if rest == 31:
                    for m in range(4):
                        outputs[4 * half + m][lane] = accumulators[m]
        results.append(outputs)
    return results


def workload():
    case = Case("workload", f"4 x 4 complex MMSE equalization of eight received vectors of "
                            f"{ALL_LANES} subcarriers at one multiply-add per lane per cycle")
    rng = random.Random(0x5A17)
    vectors_count = WORKLOAD_VECTORS
    bank_b_words = 8 + 16 * vectors_count + 4

    # Filter and received vectors
    filters = [[[fp16_vector(rng, -1.0, 1.0) for _ in range(2)] for _ in range(4)]
               for _ in range(4)]
    vectors = [[fp16_vector(rng, -2.0, 2.0) for _ in range(8)]
               for _ in range(vectors_count + 1)]

    # Lay out the bank A stream and the bank B image
    for step in range(64):
        _, row, column, part = stream_step(step)
        case.put(W_BASE + LINE_BYTES * step, filters[row][column][part])
    for element in range(8):
        case.put(B_BASE + LINE_BYTES * element, vectors[0][element])
    for iteration in range(vectors_count):
        base = 8 + 16 * iteration
        for element in range(8):
            case.put(B_BASE + LINE_BYTES * (base + 4 + element), vectors[iteration + 1][element])
    case.put(MARK_OPEN, fp16_vector(rng, -1.0, 1.0))
    case.put(MARK_CLOSE, fp16_vector(rng, -1.0, 1.0))

    p = case.program
    fill_bank(p, "spa", W_BASE, 64, 4, "a")
    fill_bank(p, "spb", B_BASE, bank_b_words, 1, "b")

    # Load x(0) and run steps 0 to 2 of the first vector
    p.emit(f"#0 -> ag1.addr; #0 -> ag0.addr; #{vectors_count} -> sr1", comment="equalizer setup")
    p.emit("#4 -> ag0.step; #0 -> g1")
    p.emit("")
    pre = Block()
    for element in range(8):
        pre.at(element, "#0 -> spb.ld")
        pre.at(element + 3, f"spb -> vr{element}")
    for k in range(3):
        pre.at(8 + k, "#0 -> spa.ld")
    for step in range(3):
        name, _, _, _ = stream_step(step)
        pre.at(11 + step, f"spa -> fma.{name}", "#0 -> spa.ld")
    pre.at(11, "vr0 -> fma.a")
    pre.emit(p)

    # Inner loop: instruction j runs step j + 3 of vector i and steps 0 to 2 of i + 1
    loop = Block()
    loop.label(0, "equalize")
    bank_b_loads = {35 + 4 * e: e for e in range(7)}
    bank_b_loads[62] = 7
    for j in range(64):
        step = j + 3
        name, _, _, _ = stream_step(step % 64)
        loop.at(j, f"spa -> fma.{name}", "#0 -> spa.ld")
        if step % 4 == 0:
            loop.at(j, f"vr{(step % 32) // 4} -> fma.a")
        if step in (31, 32, 33, 34, 63, 64, 65, 66):
            loop.at(j, "fma -> spb.st")
        if step in bank_b_loads:
            loop.at(j, "#0 -> spb.ld")
        for load_step, element in bank_b_loads.items():
            if step == load_step + 3:
                loop.at(j, f"spb -> vr{element}")
    loop.at(0, f"?!g1 #{MARK_OPEN:#x} -> gld", comment="window opens in the first iteration")
    loop.at(2, "#1 -> g1")
    loop.at(34, "sr1 -> salu.a", "#1 -> salu.sub")
    loop.at(38, "salu -> sr1", "salu -> salu.a")
    loop.at(42, "#0 -> salu.ne")
    loop.at(46, "salu -> g0")
    loop.at(60, "?g0 #@equalize -> jmp")
    loop.emit(p)

    # Close the window, then copy outputs and symbols to global memory
    copy_lines = 16 * vectors_count
    p.emit(f"#{MARK_CLOSE:#x} -> gld; #8 -> ag1.addr; #{OUT_BASE:#x} -> gsa; "
           f"#{copy_lines // 8} -> sr1", comment="window closes")
    p.emit("lrb -> vr0")
    p.emit("lrb -> vr1; #0 -> spb.ld")
    p.emit("#0 -> spb.ld")
    p.emit("#0 -> spb.ld")
    copy = Block()
    copy.label(0, "copy")
    for j in range(8):
        copy.at(j, "#0 -> spb.ld", "spb -> gst")
    copy.at(0, "sr1 -> salu.a", "#1 -> salu.ne")
    copy.at(1, "salu -> g0", "#1 -> salu.sub")
    copy.at(2, "salu -> sr1")
    copy.at(4, "?g0 #@copy -> jmp")
    copy.emit(p)
    halt(p, 0x600D)

    case.rd_window = (0, MARK_CLOSE + LINE_BYTES)
    case.wr_window = (OUT_BASE, OUT_BASE + copy_lines * LINE_BYTES)
    case.window = (MARK_OPEN, MARK_CLOSE)
    case.mbox = 0x600D

    def check(result):
        expected = workload_reference(filters, vectors[:vectors_count])
        mismatches = 0
        worst = 0.0
        for iteration in range(vectors_count):
            base = OUT_BASE + LINE_BYTES * 16 * iteration
            lines = list(range(4)) + list(range(12, 16))
            for index, line in enumerate(lines):
                data = result.memory[base + LINE_BYTES * line: base + LINE_BYTES * (line + 1)]
                got = line_to_vector(data)
                if got != expected[iteration][index]:
                    mismatches += 1

                # Compare with complex arithmetic in double precision
                row, imaginary = divmod(index, 2)
                for lane in range(ALL_LANES):
                    total = 0j
                    for column in range(4):
                        w = complex(fp16.to_float(filters[row][column][0][lane]),
                                    fp16.to_float(filters[row][column][1][lane]))
                        x = complex(fp16.to_float(vectors[iteration][2 * column][lane]),
                                    fp16.to_float(vectors[iteration][2 * column + 1][lane]))
                        total += w * x
                    exact = total.imag if imaginary else total.real
                    worst = max(worst, abs(fp16.to_float(got[lane]) - exact))
        if mismatches:
            return f"{mismatches} output lines differ from the scheduled reference"
        if worst > 0.1:
            return f"outputs differ from W x by up to {worst:.3f}"
        print(f"  workload outputs match the reference (largest error against W x {worst:.4f})")
        return None

    case.check = check
    return case


# isa

FP_TRIPLES = [
    (0x0000, 0x0000, 0x0000), (0x0000, 0x8000, 0x8000), (0x8000, 0x8000, 0x8000),
    (0x8000, 0x0000, 0x0000), (0x3C00, 0xBC00, 0x3C00), (0x3C00, 0x3C00, 0xBC00),
    (0x7BFF, 0x7BFF, 0x0000), (0x7BFF, 0xFBFF, 0x7BFF), (0x7C00, 0xFC00, 0x0000),
    (0x7C00, 0x0000, 0x3C00), (0x7E00, 0x3C00, 0x3C00), (0x7C01, 0x3C00, 0x3C00),
    (0xFE00, 0xFE00, 0xFE00), (0x0001, 0x0001, 0x0000), (0x0001, 0x8001, 0x8000),
    (0x03FF, 0x0001, 0x0400), (0x0400, 0x3800, 0x8400), (0x0003, 0x3800, 0x0000),
    (0x0001, 0x3800, 0x8000), (0x0001, 0x3E00, 0x0001), (0x3C00, 0x1000, 0x3C00),
    (0x3C01, 0x1000, 0x3C01), (0x3C01, 0x3C01, 0xBC02), (0x7BFF, 0x3C00, 0x4C00),
    (0x7BFF, 0x3C00, 0x4800), (0xBC00, 0x7C00, 0x7C00), (0x4000, 0x4200, 0xC600),
    (0xB800, 0x8000, 0x8000), (0xB800, 0x0000, 0x8000), (0x5BFF, 0x5BFF, 0xFBFF),
    (0x1400, 0x1400, 0x0000), (0xFBFF, 0x4000, 0x7BFF),
]

INT_A = [0x0000, 0x0001, 0x7FFF, 0x8000, 0xFFFF, 0x1234, 0xF0F0, 0x8001,
         0x00FF, 0xFF00, 0x5555, 0xAAAA, 0x7FFE, 0x8000, 0x0F0F, 0x3C00,
         0xBC00, 0x7C00, 0xFC00, 0x7E00, 0x0001, 0xFFFE, 0x4000, 0xC000,
         0x1357, 0x2468, 0x8642, 0x9753, 0x0080, 0x0100, 0x7FFF, 0x8000]
INT_T = [0x0000, 0x0001, 0x0001, 0x000F, 0x000F, 0x0004, 0x0010, 0x0011,
         0xFFFF, 0x00F0, 0xAAAA, 0x5555, 0x7FFF, 0x8000, 0x0F0F, 0xBC00,
         0x3C00, 0xFC00, 0x7C00, 0x7E01, 0xFFFF, 0xFFFE, 0x4000, 0x4000,
         0x0008, 0x0007, 0x0003, 0x000C, 0x8080, 0xFF01, 0x8000, 0x7FFF]
SLICE_T = [0x0000, 0x8000, 0x3800, 0x3C00, 0x3FF8, 0x4000, 0x4100, 0x4200,
           0x43FF, 0x4400, 0x4580, 0x4600, 0x4700, 0x4800, 0x4B7F, 0x4B80,
           0x4C00, 0x5640, 0xBC00, 0xC000, 0xC300, 0xC6E6, 0xCB80, 0xD640,
           0x7C00, 0xFC00, 0x7E00, 0xC3FF, 0x0001, 0xFBFF, 0x7C01, 0x7BFF]

SALU_PAIRS = [("sr1", "sr2"), ("sr4", "sr5")]
SALU_COMPARE_PAIR = ("sr4", "sr4")
SALU_NAMES = ["add", "sub", "and", "or", "xor", "shl", "shr", "sra",
              "eq", "ne", "lt", "ltu", "ge", "geu", "min", "max"]
VALU_NAMES = ["add", "sub", "and", "or", "xor", "shl", "shr", "sra",
              "fmin", "fmax", "abs", "neg", "smin", "smax", "andn", "pass"]
VCMP_NAMES = ["feq", "fne", "flt", "fle", "slice1", "slice3", "slice7", "slice15",
              "ieq", "ilt", "op10", "op11", "op12", "op13", "op14", "op15"]

# The slicer runs on SLICE_T only, which holds no NaN with its sign bit set.
COMPARE_NAMES = VCMP_NAMES[:4] + VCMP_NAMES[8:]

ISA_IN = 0x0000
ISA_OUT = 0x4000


def lane_set(values, index):
    """Lanes of set index over a list of special values, wrapping at its end."""
    return [values[(index * ALL_LANES + lane) % len(values)] for lane in range(ALL_LANES)]


def fma_section(block, time, a, t, b):
    """Every multiply-add opcode on one operand set, each result stored."""
    block.at(time, f"{a} -> fma.a", f"{b} -> fma.b")
    triggers = [
        (f"{t} -> fma.mul",), (f"{t} -> fma.add",), (f"{t} -> fma.fma",),
        (f"{t} -> fma.fms",), (f"{t} -> fma.macz0",), (f"{t} -> fma.mac0",),
        (f"{t} -> fma.msc0",), (f"{b} -> fma.a", "#0x3c00 -> fma.macz1"),
        ("#0x3c00 -> fma.macz2",), ("#0x3c00 -> fma.macz3",),
        (f"{a} -> fma.a", f"{t} -> fma.mac1"), (f"{t} -> fma.msc2",),
        (f"{t} -> fma.mac3",), (f"{t} -> fma.mac3",), (f"{t} -> fma.macz0",),
        (f"{t} -> fma.msc0",),
    ]
    for k, moves in enumerate(triggers):
        block.at(time + 1 + k, *moves)
        block.at(time + 4 + k, "fma -> gst")
    return time + 4 + len(triggers)


def valu_section(block, time, a, t):
    block.at(time, f"{a} -> valu.a")
    for k, name in enumerate(VALU_NAMES):
        block.at(time + k, f"{t} -> valu.{name}")
        block.at(time + k + 1, "valu -> gst")
    return time + len(VALU_NAMES) + 1


def vcmp_section(block, time, a, t, names=VCMP_NAMES):
    block.at(time, f"{a} -> vcmp.a")
    for k, name in enumerate(names):
        block.at(time + k, f"{t} -> vcmp.{name}")
        block.at(time + k + 1, "vcmp -> valu.a", "#0 -> valu.or")
        block.at(time + k + 2, "valu -> gst")
    return time + len(names) + 2


def salu_section(block, time, pairs, names, high_halves=True):
    """Scalar ALU results stored as 16-bit halves through xs."""
    for k, (pair, name) in enumerate((pair, name) for pair in pairs for name in names):
        a, t = pair
        block.at(time + k, f"{a} -> salu.a", f"{t} -> salu.{name}")
        block.at(time + k + 1, "salu -> xs")
        block.at(time + k + 3, "xin -> gst")
    time += len(pairs) * len(names) + 3
    if not high_halves:
        return time
    for k, (pair, name) in enumerate((pair, name) for pair in pairs for name in names):
        a, t = pair
        start = time + 2 * k
        block.at(start, f"{a} -> salu.a", f"{t} -> salu.{name}")
        block.at(start + 1, "salu -> salu.a", "#16 -> salu.shr")
        block.at(start + 2, "salu -> xs")
        block.at(start + 4, "xin -> gst")
    return time + 2 * len(pairs) * len(names) + 4


def isa():
    case = Case("isa", "every opcode with special values, guards, jumps, conflicts and "
                       "address generators")
    rng = random.Random(0x15A)
    fp_a, fp_t, fp_b = (list(column) for column in zip(*FP_TRIPLES))
    random_a = fp16_vector(rng, -8.0, 8.0)
    random_t = fp16_vector(rng, -8.0, 8.0)
    random_b = fp16_vector(rng, -64.0, 64.0)
    lanes = [0x0100 + 0x0101 * lane for lane in range(ALL_LANES)]

    # With fewer lanes than special values, later sets run the rest through the units.
    special = [fp_a, fp_t, fp_b, INT_A, INT_T, SLICE_T]
    sets = -(-len(FP_TRIPLES) // ALL_LANES)
    first = [lane_set(values, 0) for values in special]
    lines = first[:3] + [random_a, random_t, random_b] + first[3:] + [
        lanes, fp16_vector(rng, -1.0, 1.0), fp16_vector(rng, -1.0, 1.0)]
    for index in range(1, sets):
        lines += [lane_set(values, index) for values in special]
    for k, values in enumerate(lines):
        case.put(ISA_IN + LINE_BYTES * k, values)
    line = [ISA_IN + LINE_BYTES * k for k in range(len(lines))]

    p = case.program
    p.emit(f"#{ISA_OUT:#x} -> gsa; #1 -> salu.a; #31 -> salu.shl", comment="isa setup")
    p.emit("salu -> sr1; #-1 -> sr3; #0x1234 -> salu.a; #16 -> salu.shl")
    p.emit("salu -> salu.a; #0x5678 -> salu.or; #-31 -> sr5")
    p.emit("salu -> sr4; sr1 -> salu.a; #1 -> salu.sub")
    p.emit("salu -> sr2")

    # Operand vectors
    block = Block()
    end = load_lines(block, 0, line[:8], [f"vr{k}" for k in range(8)])
    block.emit(p, end)

    # Multiply-add
    p.note("multiply-add opcodes on special and random operands")
    block = Block()
    time = fma_section(block, 0, "vr0", "vr1", "vr2")
    time = fma_section(block, time, "vr3", "vr4", "vr5")
    block.emit(p, time)

    # Lane ALU
    p.note("lane ALU opcodes")
    block = Block()
    time = valu_section(block, 0, "vr0", "vr1")
    time = valu_section(block, time, "vr6", "vr7")
    block.emit(p, time)

    # Comparator and slicer
    p.note("comparator and slicer opcodes")
    block = Block()
    time = load_lines(block, 0, [line[8]], ["vr2"])
    time = vcmp_section(block, time, "vr0", "vr1", COMPARE_NAMES)
    time = vcmp_section(block, time, "vr6", "vr7", COMPARE_NAMES)
    time = vcmp_section(block, time, "vr3", "vr2", VCMP_NAMES[:10])
    block.emit(p, time)

    # Remaining special values
    for index in range(1, sets):
        base = 12 + len(special) * (index - 1)
        p.note(f"multiply-add, lane ALU, comparator and slicer on special value set {index}")
        block = Block()
        time = load_lines(block, 0, line[base:base + 5], ["vr0", "vr1", "vr2", "vr6", "vr7"])
        time = fma_section(block, time, "vr0", "vr1", "vr2")
        time = valu_section(block, time, "vr0", "vr1")
        time = valu_section(block, time, "vr6", "vr7")
        time = load_lines(block, time, [line[base + 5]], ["vr2"])
        time = vcmp_section(block, time, "vr0", "vr1", COMPARE_NAMES)
        time = vcmp_section(block, time, "vr6", "vr7", COMPARE_NAMES)
        time = vcmp_section(block, time, "vr3", "vr2", VCMP_NAMES[:10])
        block.emit(p, time)

    # Scalar ALU
    p.note("scalar ALU opcodes, both 16-bit halves of every result")
    block = Block()
    time = salu_section(block, 0, SALU_PAIRS, SALU_NAMES)
    time = salu_section(block, time, [SALU_COMPARE_PAIR], SALU_NAMES[8:14], high_halves=False)
    block.emit(p, time)

    # Guards
    p.note("guards: g0 false, g1 true, g2 true, then g2 cleared")
    block = Block()
    block.at(0, "#2 -> g0")
    block.at(1, "#3 -> g1")
    block.at(2, "#1 -> g2")
    for k in range(8):
        block.at(k, f"#{0x1000 + k:#x} -> vr{k}")
    guards = ["", "?g0 ", "?!g0 ", "?g1 ", "?!g1 ", "?g2 ", "?!g2 ", "?never "]
    for k, guard in enumerate(guards):
        block.at(8 + k, f"{guard}#{0xA000 + k:#x} -> vr{k}")
    block.at(16, "#0 -> g2")
    block.at(17, "?g2 #0xb001 -> vr6", comment="guard write not yet seen")
    block.at(18, "?g2 #0xb002 -> vr7", comment="guard write seen")
    block.at(17, "?!g2 #0xb003 -> xs")
    block.at(18, "?!g2 #0xb004 -> xs")
    block.at(20, "xin -> gst")
    for k in range(8):
        block.at(21 + k, f"vr{k} -> gst")
    block.emit(p, 29)

    # Jumps with filled delay slots
    p.note("jump with three delay slots")
    p.emit("#@jump_target -> jmp; #0x11 -> vr0")
    p.emit("#0x12 -> vr1", comment="delay slot")
    p.emit("#0x13 -> vr2", comment="delay slot")
    p.emit("#0x14 -> vr3", comment="delay slot")
    p.emit("#0xbad1 -> vr4", comment="skipped")
    p.emit("#0xbad2 -> vr5", comment="skipped")
    p.label("jump_target")
    p.emit("#0x15 -> vr4; ?g0 #@trap -> jmp")
    p.emit("#0x16 -> vr5")
    p.emit("#0x17 -> vr6")
    p.emit("#0x18 -> vr7")
    p.note("jump in the delay slot of another jump")
    p.emit("#@first_target -> jmp; #0x21 -> vr0")
    p.emit("#@second_target -> jmp; #0x22 -> vr1", comment="delay slot jump")
    p.emit("#0x23 -> vr2", comment="delay slot")
    p.emit("#0x24 -> vr3", comment="delay slot")
    p.emit("#0xbad3 -> vr4", comment="skipped")
    p.label("first_target")
    p.emit("#0x25 -> vr4", comment="one instruction from the first target")
    p.emit("#0xbad4 -> vr5", comment="skipped")
    p.label("second_target")
    p.emit("#0x26 -> vr5")
    block = Block()
    for k in range(8):
        block.at(1 + k, f"vr{k} -> gst")
    block.emit(p, 9)

    # Address generators
    p.note("address generator step and wrap")
    block = Block()
    block.at(0, "#250 -> ag0.addr", "#0x1111 -> vr0")
    block.at(1, "#3 -> ag0.step", "#0x2222 -> vr1")
    block.at(2, "#0x3333 -> vr2")
    block.at(3, "vr0 -> spa.st", comment="word 250")
    block.at(4, "vr1 -> spa.st", comment="word 253")
    block.at(5, "vr2 -> spa.st", comment="word 0 after the wrap")
    block.at(6, "#0x4444 -> spa.st", comment="word 3")
    block.at(7, "ag0 -> xs")
    block.at(9, "xin -> gst")
    block.at(8, "#250 -> ag0.addr")
    for k in range(4):
        block.at(10 + k, "#0 -> spa.ld")
        block.at(13 + k, "spa -> gst")
    block.at(17, "#40 -> ag1.addr")
    block.at(18, "#1 -> ag1.step")
    block.at(20, "#0x5555 -> spb.st", comment="word 40")
    block.at(21, "#60 -> ag1.addr")
    block.at(22, "#0x6666 -> spb.st", comment="uses word 41, its advance is lost")
    block.at(23, "#0x7777 -> spb.st", comment="word 60")
    block.at(25, "ag1 -> xs")
    block.at(27, "xin -> gst")
    block.at(26, "#40 -> ag1.addr")
    block.at(28, "#0 -> spb.ld")
    block.at(29, "#0 -> spb.ld")
    block.at(31, "spb -> gst")
    block.at(32, "spb -> gst")
    block.at(31, "#60 -> ag1.addr")
    block.at(33, "#0 -> spb.ld")
    block.at(36, "spb -> gst")
    block.emit(p, 37)

    # Rotate and broadcast
    p.note("rotate by 5 and broadcast of lane 17")
    block = Block()
    time = load_lines(block, 0, [line[9]], ["vr0"])
    block.at(time, "#5 -> rotc")
    block.at(time + 1, "#0x31 -> rotc")
    block.at(time + 2, "vr0 -> rot")
    block.at(time + 3, "vr0 -> rot")
    block.at(time + 5, "rot -> gst")
    block.at(time + 6, "rot -> gst")
    block.emit(p, time + 7)

    # Slot order on shared resources
    p.note("deliberate conflicts: the lowest slot wins")
    block = Block()
    block.at(0, "#0x0101 -> vr1")
    block.at(1, "#0x0202 -> vr2")
    block.at(2, "#0x0303 -> vr3")
    block.at(3, "#0x0404 -> vr4")
    block.exact(4, "#0x1111 -> vr0 | #0x2222 -> vr1 | - | -", comment="two vr writes", allow=True)
    block.exact(5, "- | #1 -> valu.a | - | #2 -> valu.a", comment="two moves into valu.a", allow=True)
    block.at(6, "#0 -> valu.add")
    block.at(7, "valu -> gst")
    block.exact(8, "vr2 -> fma.a | - | vr3 -> vr5 | -", comment="bus 2 receives vr2", allow=True)
    block.at(9, "#7 -> ag1.addr")
    block.exact(11, "- | vr4 -> spb.st | #0 -> spb.ld | -", comment="store wins, one advance", allow=True)
    block.exact(12, "#5 -> sr7 | - | - | #6 -> sr7", comment="two writes of sr7", allow=True)
    block.at(13, "sr7 -> xs", "ag1 -> sr8")
    block.at(15, "xin -> gst")
    block.exact(16, "- | #0x1234 -> xs | #0x5678 -> xs | -", comment="two xs moves", allow=True)
    block.at(18, "xin -> gst")
    block.exact(19, "vr0 -> gst | - | #0x7777 -> gst | -", comment="two stores, one advance", allow=True)
    block.exact(20, "vcmp -> gst | - | - | -", comment="bus 0 does not carry vcmp", allow=True)
    block.exact(21, "sr1 -> vr0 | - | - | -", comment="scalar source into a vector port", allow=True)
    block.at(22, "#7 -> ag1.addr")
    block.at(22, "vr0 -> gst")
    block.at(23, "vr1 -> gst")
    block.at(24, "vr5 -> gst", "#0 -> spb.ld")
    block.at(25, "sr8 -> xs")
    block.at(27, "spb -> gst")
    block.at(28, "xin -> gst")
    block.emit(p, 29)
    p.emit_raw([0x0D080005, 0, 0, 0], comment="unused destination port 13")
    case.expected_drops = 9
    case.expected_warnings = ["slot 2 receives vr2 through the shared read port"]

    # Two lrb reads in one instruction remove one entry
    p.note("two lrb reads in one instruction")
    block = Block()
    block.at(0, f"#{line[10]:#x} -> gld")
    block.at(1, f"#{line[11]:#x} -> gld")
    block.at(12, "lrb -> vr6", "lrb -> valu.a")
    block.at(13, "lrb -> vr7", "#0 -> valu.add")
    block.at(14, "vr6 -> gst")
    block.at(15, "vr7 -> gst")
    block.at(16, "valu -> gst")
    block.emit(p, 17)

    # Halt with its delay slots; the trap only runs when a guard fails
    halt(p, 0xD0, ("#0xd1 -> mbox", "vr7 -> gst; #0xd2 -> mbox", "#0xd3 -> mbox"))
    p.emit("#0xbad -> mbox", comment="after the halt")
    p.label("trap")
    p.emit("#0xdead -> mbox; #0 -> halt")
    p.nop(3)

    case.rd_window = (0, 0x2000)
    case.wr_window = (ISA_OUT, 0xA000)
    case.mbox = 0xD3
    return case


# moves that do nothing

IDLE_OUT = 0x4000

# Moves on bus 0 or bus 1 that name vr3 and do nothing, with a note for the listing. The name
# dstN stands for vr3 into destination N, which the assembler does not write.
IDLE_READS_BUS0 = [
    ("?g0 vr3 -> vr4", "false guard"),
    ("?!g1 vr3 -> vr4", "inverted guard, false"),
    ("?never vr3 -> vr4", "never"),
    ("vr3 -> fma.b", "bus 0 has no fma.b socket"),
    ("vr3 -> sr4", "scalar destination"),
    ("dst29", "unused port 29"),
    ("dst0", "vr3 with destination 0, no move"),
]
IDLE_READS_BUS1 = [
    ("?g0 vr3 -> fma.b", "false guard"),
    ("?never vr3 -> fma.b", "never"),
    ("vr3 -> fma.a", "bus 1 has no fma.a socket"),
    ("vr3 -> sr4", "scalar destination"),
    ("dst13", "unused port 13"),
    ("dst0", "vr3 with destination 0, no move"),
]

# Bank sections: bank, word address, and the triggers with an opcode without a meaning, one
# instruction each as (slot, opcode, other slot, other move)
IDLE_BANKS = [
    ("spa", 0x11, [(2, 2, None, None)]),
    ("spa", 0x62, [(0, 13, None, None)]),
    ("spb", 0xA7, [(3, 7, None, None)]),
    ("spb", 0xFE, [(1, 14, None, None)]),
    ("spa", 0x30, [(0, 4, 2, "#0 -> spa.ld")]),
    ("spb", 0x80, [(1, 9, 2, "#0x8809 -> spb.st")]),
    ("spa", 0xC4, [(2 - 2 * (op % 2), op, None, None) for op in range(2, 16)]),
    ("spb", 0x40, [(1 + op % 3, op, None, None) for op in range(2, 16)]),
]


def idle_slot(text):
    """Slot word of a move, or of vr3 into the unused destination dstN."""
    if text.startswith("dst"):
        return (int(text[3:]) << 24) | (DST_ID["vr"] << 4) | 3
    return parse_move(text).encode()


def idle_bank_block(p, index, bank, address, triggers):
    """Words A to A+2 of a bank stored, A loaded, then the triggers, then every word read back."""
    unit = 0 if bank == "spa" else 1
    values = [0x1100 * (k + 1) + index for k in range(3)]
    p.note(f"{bank} opcodes {', '.join(str(op) for _, op, _, _ in triggers)} at word {address:#x}")
    block = Block()
    block.at(0, f"#{address:#x} -> ag{unit}.addr")
    block.at(1, f"#1 -> ag{unit}.step")
    for k, value in enumerate(values):
        block.at(4 + k, f"#{value:#x} -> {bank}.st")
    block.at(7, f"#{address:#x} -> ag{unit}.addr")
    block.at(10, f"#0 -> {bank}.ld", comment=f"word {address:#x}")
    for k, (slot, op, other_slot, other) in enumerate(triggers):
        words = [0] * 4
        words[slot] = parse_move(f"#{0x7700 + 16 * index + op:#x} -> {bank}.ld").encode() | (op << 20)
        if other:
            words[other_slot] = parse_move(other).encode()
        comment = "no access, no advance" + (f", slot {other_slot} loses" if other else "")
        block.exact(14 + k, words, comment=comment)
    read = 14 + len(triggers) + 3
    block.at(read, f"{bank} -> gst", comment=f"word {address:#x} from before the triggers")
    block.at(read + 1, f"ag{unit} -> xs")
    block.at(read + 2, f"#0 -> {bank}.ld", comment=f"word {(address + 1) & 0xFF:#x}")
    block.at(read + 3, f"#0 -> {bank}.ld", "xin -> gst")
    block.at(read + 5, f"{bank} -> gst")
    block.at(read + 6, f"{bank} -> gst")
    block.emit(p, read + 7)


def idle_moves():
    case = Case("idle_moves", "vector reads beside a lower move on the same read port that does "
                              "nothing (false guard, no connection, scalar or unused destination, "
                              "lost socket) or that executes, and bank triggers with an opcode "
                              "without a meaning, alone and beside a load or store of their bank")
    p = case.program
    p.note("upper bus of a read port beside a lower move that does nothing")
    p.emit(f"#0x3333 -> vr3 | #0 -> g0 | #{IDLE_OUT:#x} -> gsa | -")
    p.emit("#0x5555 -> vr5 | #1 -> g1 | - | -")
    p.nop(2)
    p.emit("?g0 vr3 -> vr4 | - | ?!g0 vr5 -> vr4 | -", comment="bus 2 writes vr5 into vr4")
    p.emit("")
    p.emit("vr4 -> gst | - | - | -")

    # bus 2 beside bus 0
    for text, comment in IDLE_READS_BUS0:
        p.emit_raw([idle_slot(text), 0, idle_slot("vr5 -> gst"), 0], comment=f"{comment}, gst of vr5")
    p.emit("vr3 -> fma.a | - | vr5 -> gst | -", comment="both execute, gst of vr3", allow=True)

    # bus 3 beside bus 1
    for text, comment in IDLE_READS_BUS1:
        p.emit_raw([0, idle_slot(text), 0, idle_slot("vr5 -> vr6")], comment=f"{comment}, vr6 from vr5")
        p.emit("vr6 -> gst | - | - | -")
    p.emit("#-1 -> xl.msb | vr3 -> xl.msb | - | vr5 -> vr6", comment="slot 1 loses xl, vr6 from vr5",
           allow=True)
    p.emit("vr6 -> gst | - | - | -")
    p.emit("#0x0707 -> vr7 | vr3 -> vr4 | - | vr5 -> valu.a",
           comment="slot 1 loses the register file write, valu.a from vr5", allow=True)
    p.emit("#0 -> valu.or")
    p.emit("valu -> gst")
    p.emit("vr4 -> gst")
    p.emit("vr7 -> gst")
    p.emit("- | vr3 -> fma.b | - | vr5 -> vr6", comment="both execute, vr6 from vr3", allow=True)
    p.emit("vr6 -> gst | - | - | -")
    case.expected_warnings = ["receives vr3 through the shared read port"]

    # bank triggers with an opcode without a meaning
    for index, (bank, address, triggers) in enumerate(IDLE_BANKS):
        idle_bank_block(p, index, bank, address, triggers)

    halt(p, 0x1D1E)
    case.expected_drops = 10
    case.rd_window = (0, 0x1000)
    case.wr_window = (IDLE_OUT, IDLE_OUT + 0x1000)
    case.mbox = 0x1D1E
    return case


# rotate

def rotate():
    case = Case("rotate", "back-to-back rotates and broadcasts with late global data "
                          "between them")
    rng = random.Random(0x207)
    base_in = 0x0000
    values = [[0x0100 * (k + 1) + lane for lane in range(ALL_LANES)] for k in range(2)]
    for k, vector in enumerate(values):
        case.put(base_in + LINE_BYTES * k, vector)
    late = [base_in + LINE_BYTES * (2 + k) for k in range(6)]
    for address in late:
        case.put(address, fp16_vector(rng, -4.0, 4.0))
    out = 0x4000

    p = case.program
    p.emit(f"#{out:#x} -> gsa", comment="rotate setup")
    block = Block()
    time = load_lines(block, 0, [base_in, base_in + LINE_BYTES], ["vr0", "vr1"])
    block.emit(p, time)

    # Rotates into registers, with lrb reads stalling between them
    p.note("six rotates into registers, late loads read in between")
    controls = [1, 5, 31, 16, 0x20, 0x3F]
    block = Block()
    for k in range(3):
        block.at(k, f"#{late[k]:#x} -> gld")
    for k, control in enumerate(controls):
        block.at(3 + k, f"#{control:#x} -> rotc")
        block.at(5 + k, f"vr{k % 2} -> rot")
        block.at(8 + k, f"rot -> vr{2 + k}")
    block.at(6, "lrb -> gst")
    block.at(8, "lrb -> gst")
    block.at(9, "lrb -> gst")
    for k in range(6):
        block.at(14 + k, f"vr{2 + k} -> gst")
    block.emit(p, 20)

    # Rotates stored directly, back to back
    p.note("eight rotates stored at latency 3, late loads and a full store queue")
    controls = [2, 30, 0x27, 8, 0x20, 24, 0x23, 3]
    block = Block()
    for k in range(3):
        block.at(k, f"#{late[3 + k]:#x} -> gld")
    for k, control in enumerate(controls):
        block.at(3 + k, f"#{control:#x} -> rotc")
        block.at(5 + k, f"vr{k % 2} -> rot")
        block.at(8 + k, "rot -> gst")
    block.at(7, "lrb -> vr2")
    block.at(9, "lrb -> vr3")
    block.at(11, "lrb -> vr4")
    for k in range(3):
        block.at(16 + k, f"vr{2 + k} -> gst")
    block.emit(p, 19)
    halt(p, 0x207)

    case.rd_window = (0, 0x1000)
    case.wr_window = (out, out + 0x1000)
    case.mbox = 0x207
    return case


# global loads and stores

def gload(load_limit):
    case = Case("gload", "back-to-back global loads up to the unread-load limit, late reads, "
                         "store then load of one address, and stores in a row")
    case.load_limit = load_limit
    case.reaches_limit = True
    rng = random.Random(0x61D)
    base_in = 0x0000
    inputs = [base_in + LINE_BYTES * k for k in range(16)]
    for address in inputs:
        case.put(address, fp16_vector(rng, -100.0, 100.0))
    out = 0x4000

    p = case.program
    p.emit(f"#{out:#x} -> gsa", comment="gload setup")
    p.nop(1)

    # Eight loads in eight instructions. Each is read load_limit - 1
    # instructions later, so every load from the fourth on issues with
    # load_limit - 1 loads unread and meets the limit until the read of the
    # instruction before it has completed.
    lag = load_limit - 1
    p.note(f"eight loads back to back, each read {lag} instructions later")
    block = Block()
    load_lines(block, 0, inputs[:8], [f"vr{k}" for k in range(8)], lag)
    block.emit(p, 8 + lag)

    # Eight stores in a row
    p.note("eight stores in a row")
    block = Block()
    for k in range(8):
        block.at(k, f"vr{k} -> gst")
    block.emit(p, 8)

    # Loads read at latency 10 and later
    p.note("loads read at latency 10, 13 and 25")
    block = Block()
    block.at(0, f"#{inputs[8]:#x} -> gld")
    block.at(1, f"#{inputs[9]:#x} -> gld")
    block.at(10, "lrb -> vr0")
    block.at(14, "lrb -> vr1", f"#{inputs[10]:#x} -> gld")
    block.at(39, "lrb -> vr2")
    for k in range(3):
        block.at(40 + k, f"vr{k} -> gst")
    block.emit(p, 43)

    # Store followed at once by a load of the same line
    shared = out + 0x800
    p.note("store, then a load of the same line in the next instruction")
    block = Block()
    block.at(0, f"#{shared:#x} -> gsa")
    block.at(2, "vr3 -> gst")
    block.at(3, f"#{shared:#x} -> gld")
    block.at(4, f"#{out + 0x400:#x} -> gsa")
    block.at(6, "vr4 -> gst")
    block.at(7, f"#{out + 0x400:#x} -> gld")
    block.at(8, f"#{out + 0xC00:#x} -> gsa")
    block.at(13, "lrb -> gst")
    block.at(14, "lrb -> gst")
    block.emit(p, 15)

    # Store and load of one line in one instruction, the store in the lower slot
    same = out + 0x600
    case.put(same, fp16_vector(rng, -100.0, 100.0))
    p.note("store and load of one line in one instruction: the load reads the old line")
    block = Block()
    block.at(0, f"#{same:#x} -> gsa")
    block.exact(2, f"vr5 -> gst | #{same:#x} -> gld | - | -")
    block.at(12, "lrb -> gst")
    block.emit(p, 13)
    case.expected_warnings.append(f"store to {same:#x} while a load of it is unread")

    # Six stores of loaded data in a row
    p.note("loads of the remaining lines, then six stores in a row")
    block = Block()
    time = load_lines(block, 0, inputs[10:16], [f"vr{k}" for k in range(6)])
    for k in range(6):
        block.at(time + k, f"vr{k} -> gst")
    block.emit(p, time + 6)
    halt(p, 0x61D)

    case.rd_window = (0, out + 0x1000)
    case.wr_window = (out, out + 0x1000)
    case.mbox = 0x61D
    return case


# scratchpad

def spad():
    case = Case("spad", "scratchpad loads at latency 3, address generator write hazard and "
                        "lrb reads inside a scratchpad load")
    rng = random.Random(0x5BAD)
    lines = [LINE_BYTES * k for k in range(24)]
    for address in lines:
        case.put(address, fp16_vector(rng, -10.0, 10.0))
    out = 0x4000

    p = case.program
    p.emit(f"#{out:#x} -> gsa; #0 -> ag0.addr", comment="spad setup")
    p.emit("#1 -> ag0.step")
    p.emit("#0 -> ag1.addr")
    p.emit("#1 -> ag1.step")

    # Fill words 0 to 7 of both banks
    p.note("fill eight words of bank A and bank B")
    block = Block()
    for k in range(8):
        block.at(k, f"#{lines[k]:#x} -> gld")
        block.at(k + 2, "lrb -> spa.st")
    for k in range(8):
        block.at(12 + k, f"#{lines[8 + k]:#x} -> gld")
        block.at(14 + k, "lrb -> spb.st")
    block.emit(p, 22)

    # Back-to-back loads read at exactly latency 3
    p.note("four bank A and four bank B loads, each read at latency 3")
    block = Block()
    block.at(0, "#0 -> ag0.addr", "#0 -> ag1.addr")
    for k in range(4):
        block.at(2 + k, "#0 -> spa.ld")
        block.at(5 + k, "spa -> gst")
        block.at(9 + k, "#0 -> spb.ld")
        block.at(12 + k, "spb -> gst")
    block.emit(p, 16)

    # Address generator write, then triggers one and two instructions later
    p.note("ag0 written, bank A loads one and two instructions later")
    block = Block()
    block.at(0, "#6 -> ag0.addr")
    block.at(1, "#0 -> spa.ld", comment="old address 4, its advance is lost")
    block.at(2, "#0 -> spa.ld", comment="address 6")
    block.at(3, "#0 -> spa.ld", comment="address 7")
    block.at(4, "spa -> gst")
    block.at(5, "spa -> gst")
    block.at(6, "spa -> gst")
    block.at(4, "#2 -> ag1.addr")
    block.at(5, "#0 -> spb.ld", comment="old address 4")
    block.at(6, "#0 -> spb.ld", comment="address 2")
    block.at(8, "spb -> gst")
    block.at(9, "spb -> gst")
    block.emit(p, 10)

    # lrb reads on every instruction of a scratchpad load
    p.note("lrb reads at each instruction of a bank A load, late global data")
    block = Block()
    block.at(0, "#1 -> ag0.addr", "#1 -> ag1.addr")
    for k in range(3):
        block.at(1 + k, f"#{lines[16 + k]:#x} -> gld")
    block.at(4, "#0 -> spa.ld", "lrb -> vr0")
    block.at(5, "lrb -> vr1", f"#{lines[19]:#x} -> gld")
    block.at(6, "lrb -> vr2")
    block.at(7, "lrb -> vr3", "spa -> gst")
    p_time = 8
    block.at(p_time, "vr0 -> gst")
    block.at(p_time + 1, "vr1 -> gst")
    block.at(p_time + 2, "vr2 -> gst")
    block.at(p_time + 3, "vr3 -> gst")
    block.emit(p, p_time + 4)

    p.note("the same for bank B, then two bank A loads with a stall between them")
    block = Block()
    for k in range(3):
        block.at(k, f"#{lines[20 + k]:#x} -> gld")
    block.at(3, "#0 -> spb.ld", "lrb -> vr4")
    block.at(4, "lrb -> vr5", f"#{lines[23]:#x} -> gld")
    block.at(5, "lrb -> vr6")
    block.at(6, "lrb -> vr7", "spb -> gst")
    block.at(7, f"#{lines[0]:#x} -> gld")
    block.at(9, "#0 -> spa.ld")
    block.at(10, "#0 -> spa.ld", "lrb -> fma.a")
    block.at(12, "spa -> gst")
    block.at(13, "spa -> gst")
    for k in range(4):
        block.at(14 + k, f"vr{4 + k} -> gst")
    block.emit(p, 18)

    # Store then load of one word with step 0
    p.note("bank store, then a load of the same word in the next instruction")
    block = Block()
    block.at(0, "#9 -> ag0.addr", "#0x4d00 -> vr0")
    block.at(1, "#0 -> ag0.step")
    block.at(3, "vr0 -> spa.st")
    block.at(4, "#0 -> spa.ld")
    block.at(7, "spa -> gst")
    block.at(5, "#9 -> ag1.addr")
    block.at(6, "#0 -> ag1.step")
    block.at(8, "vr7 -> spb.st")
    block.at(9, "#0 -> spb.ld")
    block.at(12, "spb -> gst")
    block.emit(p, 13)
    halt(p, 0x5BAD)

    case.rd_window = (0, 0x1000)
    case.wr_window = (out, out + 0x1000)
    case.mbox = 0x5BAD
    return case


# cross moves

def cross():
    case = Case("cross", "cross moves (xs and xl) in every slot that carries them, next to "
                         "vector moves on the same bus")
    rng = random.Random(0xC055)
    inputs = [LINE_BYTES * k for k in range(4)]
    patterns = [fp16_vector(rng, -4.0, 4.0) for _ in range(4)]
    for address, values in zip(inputs, patterns):
        case.put(address, values)
    out = 0x4000

    p = case.program
    p.emit(f"#{out:#x} -> gsa", comment="cross setup")
    block = Block()
    time = load_lines(block, 0, inputs, [f"vr{k}" for k in range(4)])
    block.emit(p, time)

    # xs in each slot, the same bus busy in the next instruction
    p.note("xs in slots 0 to 3, a vector move on the same bus one instruction later")
    block = Block()
    block.exact(0, "#0x1000 -> xs | - | - | -")
    block.exact(1, "vr0 -> vr4 | #0x1001 -> xs | - | -")
    block.exact(2, "xin -> gst | vr1 -> vr5 | #0x1002 -> xs | -")
    block.exact(3, "xin -> gst | - | vr2 -> vr6 | #0x1003 -> xs")
    block.exact(4, "xin -> gst | - | - | vr3 -> vr7")
    block.exact(5, "xin -> gst | - | - | vr3 -> fma.a")
    block.exact(6, "- | #0x2001 -> xs | vr0 -> fma.b | -")
    block.exact(7, "- | vr1 -> fma.fma | - | #0x2003 -> xs")
    block.exact(8, "xin -> gst | - | - | vr2 -> valu.a")
    block.exact(9, "xin -> gst | - | #0 -> valu.add | -")
    block.exact(10, "valu -> gst | - | - | -")
    block.exact(11, "fma -> gst | - | - | -")
    for k in range(4):
        block.at(12 + k, f"vr{4 + k} -> gst")
    block.emit(p, 16)

    # xl in both slots that carry it, each read at latency 3
    p.note("xl in slots 0 and 1, mask and lane modes, read at latency 3")
    block = Block()
    block.exact(0, "vr0 -> xl.msb | - | - | -")
    block.exact(1, "vr1 -> vr4 | vr2 -> xl.lane3 | - | -")
    block.exact(2, "vr3 -> xl.lane7 | vr3 -> vr5 | - | -")
    block.exact(3, "vr0 -> vr6 | vr1 -> xl.lane0 | xl0 -> sr4 | -")
    block.exact(4, "xl0 -> sr5 | - | xl1 -> sr6 | vr2 -> vr7")
    block.exact(5, "xl0 -> sr7 | xl1 -> sr8 | - | -")
    block.exact(6, "xl0 -> sr9 | xl1 -> sr10 | - | -")
    time = store_scalars(block, 8, [f"sr{k}" for k in range(4, 11)])
    for k in range(4):
        block.at(time + k, f"vr{4 + k} -> gst")
    block.emit(p, time + 4)

    # The second move is sent before the first is read again, so that the
    # later reads come from the port registers while new data is on its way.
    p.note("xl of a lane and of its complement, both words read at latency 3 and "
           "again at latency 4 and 7")
    block = Block()
    block.at(0, "#-1 -> valu.a", "vr0 -> valu.xor")
    block.at(1, "valu -> vr4")
    block.at(2, "vr0 -> xl.lane2")
    block.at(4, "vr4 -> xl.lane2")
    block.at(5, "xl0 -> sr4", "xl1 -> sr5")
    block.at(6, "xl0 -> sr6", "xl1 -> sr7")
    block.at(7, "xl0 -> sr8", "xl1 -> sr9")
    block.at(11, "xl0 -> sr10", "xl1 -> sr11")
    time = store_scalars(block, 12, [f"sr{k}" for k in range(4, 12)])
    block.emit(p, time)
    halt(p, 0xC055)

    case.rd_window = (0, 0x1000)
    case.wr_window = (out, out + 0x1000)
    case.mbox = 0xC055
    return case


# loop programs for stop, resets and pass-through

RESET_ROTATE_LINE = 0x1000

# Every bit is set, so that any bit of rotc that a core reset leaves behind
# changes the rotate of the next run.
RESET_ROTATE_CONTROL = 0x3F


def reset_rotate_check(case, vector, out):
    """Check that the rotate gives its input back and that a stale rotc would not."""
    stale = [RESET_ROTATE_CONTROL] + [1 << bit for bit in range(6)]

    def check(result):
        stored = line_to_vector(result.memory[out:out + LINE_BYTES])
        if stored != vector:
            return "the rotate before any rotc write changes its input"
        for control in stale:
            if rotate_lanes(vector, control & 0x1F, control >> 5) == stored:
                return f"a rotc of {control:#x} left by reset would give the same line"
        print(f"  rotate before any rotc write gives its input back, and a rotc of "
              f"{RESET_ROTATE_CONTROL:#x} or any one of its bits would not")
        return None

    case.check = check


def loop_case(name, description, seed, iterations, start_pc, reset_rotate=False):
    case = Case(name, description)
    rng = random.Random(seed)
    in_a, in_b, out = 0x0000, 0x2000, 0x8000
    for k in range(iterations):
        case.put(in_a + LINE_BYTES * k, fp16_vector(rng, -4.0, 4.0))
        case.put(in_b + LINE_BYTES * k, fp16_vector(rng, -4.0, 4.0))

    case.start_pc = start_pc

    body = Program(origin=start_pc)
    body.emit(f"#{out:#x} -> gsa; #{iterations} -> sr1; #{in_a:#x} -> sr2; #{in_b:#x} -> sr3",
              comment=f"{name} setup")
    body.emit("#0x3400 -> fma.b")
    body.emit("")
    block = Block()
    block.label(0, "iterate")
    block.at(0, "sr2 -> gld", "sr2 -> salu.a", "#64 -> salu.add")
    block.at(1, "sr3 -> gld", "salu -> sr2")
    block.at(2, "sr3 -> salu.a", "#64 -> salu.add")
    block.at(3, "salu -> sr3")
    block.at(4, "sr1 -> salu.a", "#1 -> salu.ne")
    block.at(5, "salu -> g0", "#1 -> salu.sub")
    block.at(6, "salu -> sr1")
    block.at(10, "lrb -> vr0")
    block.at(11, "lrb -> vr1")
    block.at(12, "vr0 -> fma.a", "vr1 -> fma.fma", "?g0 #@iterate -> jmp")
    block.at(13, "vr0 -> valu.a", "vr1 -> valu.fmax")
    block.at(14, "valu -> gst")
    block.at(15, "fma -> gst")
    block.emit(body, 16)

    # Rotate a line of distinct lanes with the rotc that reset left, then set rotc for the
    # next run. A stop keeps rotc, so a rerun gives the expected image only after a core reset.
    if reset_rotate:
        vector = [0x4000 + 0x0101 * lane for lane in range(ALL_LANES)]
        case.put(RESET_ROTATE_LINE, vector)
        reset_rotate_check(case, vector, out + 2 * iterations * LINE_BYTES)
        body.note("rotate with the rotc that reset leaves, which must be zero")
        block = Block()
        block.at(0, f"#{RESET_ROTATE_LINE:#x} -> gld")
        block.at(2, "lrb -> rot")
        block.at(5, "rot -> gst", f"#{RESET_ROTATE_CONTROL:#x} -> rotc",
                 comment="rotc that the next core reset must clear")
        block.emit(body)
    halt(body, seed & 0xFFFF)

    # Place the trap at address 0 and the program at START_PC
    program = Program()
    if start_pc:
        program.emit("#0xbad0 -> mbox; #0 -> halt", comment="reached only when START_PC is ignored")
        program.nop(3)
        program.nop(start_pc - 4)
    program.instructions.extend(body.instructions)
    for label, address in body.labels.items():
        program.labels[label] = address
    for address, notes in body.notes.items():
        program.notes[address] = notes
    case.program = program

    case.rd_window = (0, in_b + 0x1000)
    case.wr_window = (out, out + 0x1000)
    case.mbox = seed & 0xFFFF
    return case


RESET_LOADS_IN = 0x0000
RESET_LOADS_OUT = 0x4000
RESET_LOADS_WORDS = 32


def reset_loads():
    case = Case("reset_loads", "a stream of global loads into bank A, four in every seven "
                               "instructions, then the bank stored back, for core and power-on "
                               "resets in mid-traffic")
    rng = random.Random(0x4E5E)
    for k in range(RESET_LOADS_WORDS):
        case.put(RESET_LOADS_IN + LINE_BYTES * k, fp16_vector(rng, -4.0, 4.0))

    p = case.program
    fill_bank(p, "spa", RESET_LOADS_IN, RESET_LOADS_WORDS, 1, "a")

    p.note("bank A stored back, four words an iteration")
    p.emit(f"#{RESET_LOADS_OUT:#x} -> gsa; #0 -> ag0.addr; #{RESET_LOADS_WORDS // 4} -> sr1")
    p.emit("")
    block = Block()
    block.label(0, "store_back")
    loop_counter(block, 0)
    for k in range(4):
        block.at(k, "#0 -> spa.ld")
        block.at(k + 3, "spa -> gst")
    block.at(3, "?g0 #@store_back -> jmp")
    block.emit(p, 7)
    halt(p, 0x4E5E)

    case.rd_window = (RESET_LOADS_IN, RESET_LOADS_IN + 0x1000)
    case.wr_window = (RESET_LOADS_OUT, RESET_LOADS_OUT + 0x1000)
    case.mbox = 0x4E5E
    return case


# window error

def errors():
    case = Case("errors", "loads and stores inside their windows, then a load outside the "
                          "read window")
    rng = random.Random(0xE44)
    inputs = [LINE_BYTES * k for k in range(4)]
    for address in inputs:
        case.put(address, fp16_vector(rng, -4.0, 4.0))
    out = 0x4000
    read_limit = 0x1000
    case.put(read_limit, fp16_vector(rng, -4.0, 4.0))

    p = case.program
    p.emit(f"#{out:#x} -> gsa", comment="errors setup")
    block = Block()
    time = load_lines(block, 0, inputs, [f"vr{k}" for k in range(4)])
    for k in range(4):
        block.at(time + k, f"vr{k} -> gst")
    block.at(time + 4, "#0x1111 -> mbox")
    block.emit(p, time + 5)
    p.emit(f"#{read_limit:#x} -> gld", comment="outside the read window: the core stops")
    p.nop(12)
    p.emit("#0xbad -> mbox; vr0 -> gst", comment="must not run")
    halt(p, 0xBAD)

    case.rd_window = (0, read_limit)
    case.wr_window = (out, out + 0x1000)
    case.mbox = 0x1111
    case.expected_status = STATUS_STOPPED | STATUS_READ_WINDOW
    return case


# load ordering and the load return buffer

ORDER_DISTANCES = [0, 1, 2, 3, 6]
ORDER_IN = 0x1000
ORDER_OUT = 0x4000


def gload_order():
    case = Case("gload_order", "a store to the line of a load still in flight, 0 to 6 "
                               "instructions after it, with the memory writing first")
    lines = [ORDER_IN + LINE_BYTES * k for k in range(len(ORDER_DISTANCES))]
    for k, address in enumerate(lines):
        case.put(address, [0x0005 + 0x100 * k] * ALL_LANES)

    p = case.program
    for k, (address, distance) in enumerate(zip(lines, ORDER_DISTANCES)):
        p.note(f"load of {address:#x}, then a store to it {distance} instructions later")
        block = Block()
        block.at(0, f"#{address:#x} -> gsa")
        block.at(2, f"#{address:#x} -> gld")
        block.at(2 + distance, f"#{0x0009 + 0x100 * k:#x} -> gst")
        block.at(3 + distance, f"#{ORDER_OUT + LINE_BYTES * k:#x} -> gsa")
        block.at(14, "lrb -> vr0")
        block.at(15, "vr0 -> gst")
        block.emit(p, 16)
        case.expected_warnings.append(f"store to {address:#x} while a load of it is unread")
    halt(p, 0x0DE2)

    case.rd_window = (ORDER_IN, ORDER_IN + 0x1000)
    case.wr_window = (ORDER_IN, ORDER_OUT + 0x1000)
    case.mbox = 0x0DE2
    return case


BUFFER_IN = 0x1000
BUFFER_OUT = 0x4000


def buffer_case(name, description, seed):
    case = Case(name, description)
    case.load_limit = BUFFER_ENTRIES
    rng = random.Random(seed)
    lines = [BUFFER_IN + LINE_BYTES * k for k in range(10)]
    for address in lines:
        case.put(address, fp16_vector(rng, -100.0, 100.0))
    case.rd_window = (BUFFER_IN, BUFFER_IN + 0x1000)
    case.wr_window = (BUFFER_OUT, BUFFER_OUT + 0x1000)
    p = case.program
    p.emit(f"#{BUFFER_OUT:#x} -> gsa; #0x1111 -> vr4", comment=f"{name} setup")
    p.emit("#0x2222 -> vr5")
    p.emit("#0x3333 -> vr6")
    p.emit("#0x4444 -> vr7")
    return case, lines


def load_buffer():
    case, lines = buffer_case("load_buffer", "four loads that all return before their first read, "
                                             "while a full store queue stalls the core", 0xB0F)
    p = case.program
    p.note("four loads, four stores into a queue that the memory keeps full, four reads")
    block = Block()
    for k in range(4):
        block.at(k, f"#{lines[k]:#x} -> gld")
        block.at(4 + k, f"vr{4 + k} -> gst")
        block.at(10 + k, f"lrb -> vr{k}")
        block.at(14 + 2 * k, f"vr{k} -> gst")
    block.emit(p, 21)
    halt(p, 0xB0F)
    case.mbox = 0xB0F
    return case


def load_unread():
    case, lines = buffer_case("load_unread", "four loads, one read and a fifth load while the memory "
                                             "withholds read data, then a fifth load in the "
                                             "instruction that reads the first of four", 0xB10)
    p = case.program
    for part, reads_first in enumerate((False, True)):
        first = 5 * part
        if reads_first:
            p.note("four loads, then a read and a fifth load in one instruction, then four reads")
        else:
            p.note("four loads, a read, a fifth load with three unread, then four reads")
        block = Block()
        for k in range(4):
            block.at(k, f"#{lines[first + k]:#x} -> gld")
        block.at(10, "lrb -> vr0")
        block.at(10 if reads_first else 11, f"#{lines[first + 4]:#x} -> gld")
        for k in range(4):
            block.at(21 + k, f"lrb -> vr{1 + k}")
        for k in range(5):
            block.at(25 + 2 * k, f"vr{k} -> gst")
        block.emit(p, 34)
    halt(p, 0xB10)

    # The count before the read of its own instruction reaches four at the second part's fifth load.
    case.load_limit = BUFFER_ENTRIES + 1
    case.mbox = 0xB10
    return case


def load_overflow():
    case, lines = buffer_case("load_overflow", "a fifth load with four loads unread, which stops the "
                                               "core with the overflow error", 0xB11)
    p = case.program
    p.emit("vr4 -> gst; #0x1111 -> mbox")
    block = Block()
    for k in range(5):
        block.at(k, f"#{lines[k]:#x} -> gld")
    block.emit(p, 5)
    p.nop(12)
    p.emit("#0xbad -> mbox; lrb -> vr0")
    p.emit("vr0 -> gst")
    halt(p, 0xBAD)
    case.mbox = 0x1111
    case.expected_status = STATUS_STOPPED | STATUS_LOAD_OVERFLOW
    return case


# stalls next to scratchpad loads, rotates and cross moves

# The testbench answers a load from SWEEP_BASE up with a latency of its line
# index within its block, 0 to 11 cycles. Each window's loop reads line i in
# iteration i at instruction STALL_AT, ten after the load, so its stall grows
# from none to several cycles over the loop. No store issues before the stall,
# so that the testbench can tell the stall from the gap between two loads.
SWEEP_BASE = 0x10000
SWEEP_BLOCK = 0x400
SWEEP_LINES = 12
STALL_AT = 10
STALL_OUT = 0x4000


def stall_loop(case, rng, window, name, text, setup, place):
    """One loop of SWEEP_LINES iterations around a stall at STALL_AT.

    place(block) adds the moves of the window and returns the loop length.
    """
    base = SWEEP_BASE + SWEEP_BLOCK * window
    for index in range(SWEEP_LINES):
        case.put(base + LINE_BYTES * index, fp16_vector(rng, -8.0, 8.0))
    p = case.program
    p.note(f"window {window}: {text}")
    p.emit(f"#{base:#x} -> sr2; #{SWEEP_LINES} -> sr1")
    for text in setup:
        p.emit(text)
    block = Block()
    block.label(0, name)
    block.at(0, "sr2 -> gld", "sr2 -> salu.a", "#64 -> salu.add")
    block.at(1, "salu -> sr2")
    loop_counter(block, 2)
    block.at(STALL_AT, "lrb -> vr3", comment="stall while the load's data is late")
    length = place(block)
    block.at(length - 4, f"?g0 #@{name} -> jmp")
    block.emit(p, length)


def stall_case(case, windows, stores):
    case.rd_window = (0, SWEEP_BASE + SWEEP_BLOCK * windows)
    case.wr_window = (STALL_OUT, STALL_OUT + stores * LINE_BYTES)
    if case.wr_window[1] > SWEEP_BASE:
        raise ValueError(f"{case.name}: {stores} result lines reach the sweep lines")


SPAD_STALL_WORDS = 48
SPAD_STALL_IN = 0x0000


def spad_stall():
    case = Case("spad_stall", "three back-to-back loads of one scratchpad bank with a stall of "
                              "zero to several cycles at each of the six instructions from the "
                              "first load to the last read, in both banks")
    rng = random.Random(0x5B57)
    fill = {"spa": SPAD_STALL_IN, "spb": SPAD_STALL_IN + SPAD_STALL_WORDS * LINE_BYTES}
    for base in fill.values():
        for k in range(SPAD_STALL_WORDS):
            case.put(base + LINE_BYTES * k, fp16_vector(rng, -100.0, 100.0))

    p = case.program
    fill_bank(p, "spa", fill["spa"], SPAD_STALL_WORDS, 1, "a")
    fill_bank(p, "spb", fill["spb"], SPAD_STALL_WORDS, 1, "b")
    p.emit(f"#{STALL_OUT:#x} -> gsa")

    # Loads Z, A and B trigger at first to first + 2 and are read at latency 3.
    window = 0
    for unit, bank in enumerate(("spa", "spb")):
        for offset in range(6):
            def place(block, bank=bank, first=STALL_AT - offset):
                later = iter([15, 17])
                for k in range(3):
                    block.at(first + k, f"#0 -> {bank}.ld")
                    if first + 3 + k < STALL_AT:
                        block.at(first + 3 + k, f"{bank} -> vr{k}")
                        block.at(next(later), f"vr{k} -> gst")
                    else:
                        block.at(first + 3 + k, f"{bank} -> gst")
                block.at(18, "vr3 -> gst")
                return 20
            stall_loop(case, rng, window, f"{bank}_stall_{offset}",
                       f"bank {'AB'[unit]}, stall at load Z {offset:+d}",
                       [f"#0 -> ag{unit}.addr", f"#1 -> ag{unit}.step"], place)
            window += 1
    halt(p, 0x5B57)
    stall_case(case, window, window * SWEEP_LINES * 4)
    case.mbox = 0x5B57
    return case


def rotate_stall():
    case = Case("rotate_stall", "two back-to-back rotates with a stall of zero to several cycles "
                                "at each instruction from the one before the first rotate to the "
                                "last read")
    rng = random.Random(0x2057)
    case.put(0x0000, [0x0101 * (lane + 1) for lane in range(ALL_LANES)])

    p = case.program
    p.emit(f"#0 -> gld; #0x4321 -> vr3; #0 -> sr6; #{STALL_OUT:#x} -> gsa",
           comment="rotate_stall setup")
    p.nop(9)
    p.emit("lrb -> vr0")

    # Rotates P and Q run at first and first + 1, P with a control that changes each iteration.
    window = 0
    for offset in range(-1, 5):
        def place(block, first=STALL_AT - offset):
            block.at(first - 2, "sr6 -> rotc")
            block.at(first - 1, "#13 -> rotc")
            block.at(first, "vr0 -> rot")
            block.at(first + 1, "vr3 -> rot")
            for k in range(2):
                if first + 3 + k < STALL_AT:
                    block.at(first + 3 + k, f"rot -> vr{5 + k}")
                    block.at(15 + 2 * k, f"vr{5 + k} -> gst")
                else:
                    block.at(first + 3 + k, "rot -> gst")
            block.at(12, "sr6 -> salu.a", "#5 -> salu.add")
            block.at(13, "salu -> sr6")
            block.at(18, "vr3 -> gst")
            return 20
        stall_loop(case, rng, window, f"rotate_stall_{window}",
                   f"stall at rotate P {offset:+d}", [], place)
        window += 1
    halt(p, 0x2057)
    stall_case(case, window, window * SWEEP_LINES * 3)
    case.mbox = 0x2057
    return case


def cross_stall():
    case = Case("cross_stall", "two back-to-back lane-to-scalar moves, of lane values and of "
                               "compare flags that become guards, with a stall of zero to several "
                               "cycles at each instruction from the one before the first move to "
                               "the last read")
    rng = random.Random(0xC057)
    case.put(0x0000, fp16_vector(rng, -8.0, 8.0))

    p = case.program
    p.emit(f"#0 -> gld; #0 -> vr5; #{STALL_OUT:#x} -> gsa", comment="cross_stall setup")
    p.nop(9)
    p.emit("lrb -> vr4")

    # Moves n and n + 1 run at first and first + 1 and are read at latency 3.
    # Each iteration moves the load of the iteration before.
    window = 0
    for offset in range(-1, 5):
        def place(block, first=STALL_AT - offset):
            block.at(first, "vr4 -> xl.lane1")
            block.at(first + 1, "vr4 -> xl.lane4")
            block.at(first + 3, "xl0 -> sr7")
            block.at(first + 4, "xl0 -> sr8")
            block.at(16, "sr7 -> xs")
            block.at(17, "sr8 -> xs")
            block.at(18, "xin -> gst", "vr3 -> vr4")
            block.at(19, "xin -> gst")
            block.at(21, "vr3 -> gst")
            return 24
        stall_loop(case, rng, window, f"lane_stall_{window}",
                   f"lane values, stall at move n {offset:+d}", [], place)
        window += 1
    lane_stores = window * SWEEP_LINES * 3

    # The flags of n and n + 1 are complementary in lane 0, so a guard that
    # took the wrong one would write the other register.
    for offset in range(-1, 5):
        def place(block, first=STALL_AT - offset):
            block.at(1, "#0 -> vr6")
            block.at(2, "#0 -> vr7")
            block.at(first - 1, "vr4 -> vcmp.a", "vr5 -> vcmp.flt")
            block.at(first, "vr5 -> vcmp.a", "vr4 -> vcmp.fle", "vcmp -> xl.msb")
            block.at(first + 1, "vcmp -> xl.msb")
            block.at(first + 3, "xl0 -> g1", "xl0 -> sr7")
            block.at(first + 4, "xl0 -> g2", "xl0 -> sr8")
            block.at(first + 5, "?g1 #0x5a5a -> vr6")
            block.at(first + 6, "?g2 #0x6b6b -> vr7")
            block.at(16, "sr7 -> xs")
            block.at(17, "sr8 -> xs")
            block.at(18, "xin -> gst", "vr3 -> vr4")
            block.at(19, "xin -> gst")
            block.at(21, "vr6 -> gst")
            block.at(23, "vr7 -> gst")
            block.at(25, "vr3 -> gst")
            return 26
        stall_loop(case, rng, window, f"flag_stall_{window}",
                   f"compare flags, stall at move n {offset:+d}", [], place)
        window += 1
    halt(p, 0xC057)
    stall_case(case, window, lane_stores + 6 * SWEEP_LINES * 5)
    case.mbox = 0xC057
    return case


# operand tables that reach every lane

def spread(directed, iterations, draw):
    """Operands of every lane in every iteration of a data loop.

    Lane L takes directed entry (v + L) mod iterations in iteration v, so that
    each lane meets every directed entry exactly once. The slots past the end of
    the directed list are drawn at random.
    """
    if len(directed) > iterations:
        raise ValueError(f"{len(directed)} directed entries for {iterations} iterations")
    table = []
    for iteration in range(iterations):
        row = []
        for lane in range(ALL_LANES):
            index = (iteration + lane) % iterations
            row.append(directed[index] if index < len(directed) else draw())
        table.append(row)
    return table


def loop_counter(block, time):
    """Count sr1 down, with g0 set while it has not yet reached one.

    The ALU is busy from time to time + 1, and g0 is seen from time + 3 on.
    """
    block.at(time, "sr1 -> salu.a", "#1 -> salu.ne")
    block.at(time + 1, "salu -> g0", "#1 -> salu.sub")
    block.at(time + 2, "salu -> sr1")


# FP16 operands

def power(n):
    return Fraction(2) ** n


def exact_pattern(x):
    """FP16 pattern of a finite value that FP16 holds exactly, or None."""
    bits = fp16.round_fraction(x)
    if fp16.is_inf(bits) or fp16.value(bits) != x:
        return None
    return bits


def finite_with_exponent(rng, exponent):
    """Random finite FP16 pattern of one binade; exponent -15 gives a subnormal."""
    sign = rng.getrandbits(1) << 15
    if exponent < -14:
        return sign | rng.randint(1, 0x3FF)
    return sign | ((exponent + 15) << 10) | rng.getrandbits(10)


def odd_integer(rng, bits):
    return rng.randrange(1 << (bits - 1), 1 << bits) | 1


def carry_runs(exponent):
    """Runs of trailing ones that a significand of the binade can hold, 11 being all ones."""
    return [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 11] if exponent >= -14 else list(range(11))


def rounding_triple(rng, exponent, kind, run=None):
    """a, t and b whose exact sum a * t + b is rounded in one binade.

    The sum is K + r, with K on the FP16 grid of the binade (spacing u) and
    0 <= r < u given by the low bits of the product. A tie has r = u / 2. A
    carry rounds up from a significand whose lowest run bits are ones and
    whose next bit is zero, or from all ones when run is 11. A sticky sum
    keeps product bits far below u / 2.
    """
    unit_exponent = max(exponent, -14) - 10
    unit = power(unit_exponent)
    if kind == "carry" and run is None:
        run = rng.choice(carry_runs(exponent))
    for _ in range(5000):
        lowest = unit_exponent - 1
        if kind != "tie":
            lowest -= rng.randint(1, 22)
        a_bits = rng.randint(1, 8)
        t_bits = rng.randint(1, 8)
        low = max(-24, lowest - (16 - t_bits))
        high = min(16 - a_bits, lowest + 24)
        if low > high:
            continue
        a_shift = rng.randint(low, high)
        a = odd_integer(rng, a_bits) * power(a_shift)
        t = odd_integer(rng, t_bits) * power(lowest - a_shift)
        if rng.getrandbits(1):
            t = -t
        product = a * t

        # Kept value of the sum
        significand = rng.getrandbits(10)
        if exponent >= -14:
            significand |= 1 << 10
        if kind == "carry":
            significand |= (1 << run) - 1
            significand &= ~(1 << run)
            if run == 11:
                significand = 0x7FF
        kept = significand * unit
        rest = product - (product // unit) * unit
        if kind == "carry" and not (rest > unit / 2 or (rest == unit / 2 and significand & 1)):
            continue
        b = kept - (product - rest)

        # Negate the whole sum half of the time
        if rng.getrandbits(1):
            a, b = -a, -b
        patterns = [exact_pattern(x) for x in (a, t, b)]
        if None not in patterns and kept != 0:
            return tuple(patterns)
    raise ValueError(f"no {kind} operands found for exponent {exponent}")


def carry_triple(rng, position):
    """A sum that rounds up with a carry that stops at one fixed-point bit.

    Bit i of the multiply-add's fixed-point grid weighs 2^(i - 26), so the
    last significand bit of binade E sits on bit E + 16, or bit 2 below the
    normal range.
    """
    choices = []
    for exponent in range(-15, 16):
        run = position - (exponent + 16 if exponent >= -14 else 2)
        if run in carry_runs(exponent):
            choices.append((exponent, run))
    exponent, run = rng.choice(choices)
    return rounding_triple(rng, exponent, "carry", run)


def cancelling_triple(rng):
    """b within two steps of -a * t, so that the sum loses its leading bits."""
    while True:
        a = finite_with_exponent(rng, rng.randint(-8, 7))
        t = finite_with_exponent(rng, rng.randint(-8, 7))
        nearest = fp16.fp16_mul(a, t)
        if fp16.is_inf(nearest) or fp16.is_zero(nearest):
            continue
        b = (nearest ^ 0x8000) + rng.randint(-2, 2)
        if (b & 0x7C00) != 0x7C00 and (b ^ nearest) & 0x8000:
            return a, t, b


def wide_triple(rng):
    """Random finite operands whose product and addend overlap by a few bits or none."""
    a_exponent = rng.randint(-15, 15)
    t_exponent = rng.randint(max(-15, -24 - a_exponent), min(15, 16 - a_exponent))
    b_exponent = max(-15, min(15, a_exponent + t_exponent + rng.randint(-13, 13)))
    return (finite_with_exponent(rng, a_exponent), finite_with_exponent(rng, t_exponent),
            finite_with_exponent(rng, b_exponent))


def large_product_triple(rng):
    """A product between 2^15 and 2^17 against an addend of either sign."""
    a_exponent = rng.randint(7, 9)
    a = finite_with_exponent(rng, a_exponent)
    t = finite_with_exponent(rng, 15 - a_exponent + rng.randint(0, 1))
    b = finite_with_exponent(rng, rng.randint(12, 15))
    return a, t, b


def pattern_triple(rng):
    return tuple(rng.getrandbits(16) for _ in range(3))


# Zeros, infinities, NaNs, overflow, subnormals and sums that carry or
# borrow through every bit, with the 0 x infinity products in both orders.
FMA_DIRECTED = [
    (0x0000, 0x0000, 0x0000), (0x8000, 0x0000, 0x8000), (0x8000, 0x8000, 0x8000),
    (0x0000, 0x8000, 0x8000), (0x8000, 0x3C00, 0x0000), (0x3C00, 0x8000, 0x8000),
    (0x0000, 0x7C00, 0x3C00), (0x8000, 0x7C00, 0x0000), (0x0000, 0xFC00, 0x8000),
    (0x8000, 0xFC00, 0xFC00), (0x7C00, 0x0000, 0x3C00), (0xFC00, 0x8000, 0x0000),
    (0x7C00, 0x3C00, 0x7C00), (0x7C00, 0x3C00, 0xFC00), (0x4000, 0xFC00, 0x7C00),
    (0xC000, 0xFC00, 0x7C00), (0x3C00, 0x4000, 0x7C00), (0x3C00, 0x4000, 0xFC00),
    (0x7BFF, 0x7BFF, 0xFC00), (0xFBFF, 0x7BFF, 0x7C00), (0x0001, 0x0001, 0x7C00),
    (0x8000, 0x3C00, 0xFC00), (0x7E00, 0x3C00, 0x3C00), (0x3C00, 0x7C01, 0x0000),
    (0x3C00, 0x3C00, 0xFE01), (0xFFFF, 0x7C00, 0x7C00), (0x0000, 0x7D00, 0x7C00),
    (0x7C00, 0x7C00, 0x7E00), (0x7BFF, 0x3C00, 0x4C00), (0x7BFF, 0x3C00, 0x4BFF),
    (0x5BFF, 0x5BFF, 0x0000), (0x5C00, 0x5C00, 0xFBFF), (0x5C00, 0x5C00, 0xF800),
    (0x5C00, 0x5C00, 0x8000), (0xDC00, 0x5C00, 0x7BFF), (0x5C01, 0x5C00, 0xFBFF),
    (0x7BFF, 0x4000, 0xFBFF), (0x7BFF, 0x4000, 0xFBFE), (0x3C00, 0x3C00, 0xBC00),
    (0xBC00, 0x3C00, 0x3C00), (0x3E00, 0x4000, 0xC200), (0x3C01, 0x3C01, 0xBC02),
    (0x3BFF, 0x3C01, 0xBC00), (0x0001, 0x3C00, 0x0000), (0x03FF, 0x3C00, 0x0001),
    (0x0200, 0x3800, 0x0000), (0x0001, 0x3800, 0x0000), (0x0003, 0x3800, 0x0000),
    (0x0001, 0x3A00, 0x8000), (0x1400, 0x1400, 0x0000), (0x0400, 0xB800, 0x0400),
    (0x0001, 0x0001, 0x7BFF), (0x0001, 0x0001, 0xFBFF), (0x8001, 0x0001, 0x7BFF),
    (0x0001, 0x8001, 0x3C00), (0x0001, 0x8001, 0x0400), (0x0001, 0x8001, 0x0001),
    (0x3C00, 0x3C00, 0x1000), (0x3C01, 0x3C00, 0x1000), (0x6BFF, 0x3C00, 0x3C00),
    (0x3BFF, 0x3C00, 0x0C00), (0x7BFF, 0xBC00, 0x7BFF), (0x0401, 0x3BFF, 0x8400),
]

# Each iteration loads a, t and b and runs every operation once. Each row is
# (operand moves, trigger), and every result is stored three instructions later.
# macz with a = b and t = 1.0 copies b into an accumulator, so that mac and msc
# meet the same sums as fma and fms, through the register and forwarded.
FMA_STEPS = [
    ("vr2 -> fma.b", "vr1 -> fma.mul"),
    ("", "vr1 -> fma.add"),
    ("", "vr1 -> fma.fma"),
    ("", "vr1 -> fma.fms"),
    ("", "vr1 -> fma.macz0"),
    ("", "vr1 -> fma.mac0"),
    ("", "vr1 -> fma.msc0"),
    ("vr2 -> fma.a", "#0x3c00 -> fma.macz2"),
    ("", "#0x3c00 -> fma.macz1"),
    ("vr0 -> fma.a", "vr1 -> fma.mac1"),
    ("", "vr1 -> fma.msc1"),
    ("", "vr1 -> fma.msc2"),
    ("", "vr1 -> fma.mac2"),
    ("", "vr1 -> fma.macz3"),
    ("vr2 -> fma.a", "vr1 -> fma.mac3"),
]

FMA_IN = 0x0000
FMA_OUT = 0x5000


def fma_loop_case(name, description, table, mbox):
    """Every multiply-add operation on one operand triple a loop iteration."""
    case = Case(name, description)
    iterations = len(table)
    for iteration, row in enumerate(table):
        for k in range(3):
            case.put(FMA_IN + LINE_BYTES * (3 * iteration + k), [triple[k] for triple in row])
    out_lines = iterations * len(FMA_STEPS)

    p = case.program
    p.emit(f"#{FMA_OUT:#x} -> gsa; #{iterations} -> sr1; #{FMA_IN:#x} -> sr2",
           comment=f"{name} setup")
    p.emit("")
    block = Block()
    block.label(0, f"{name}_loop")
    block.at(0, "sr2 -> gld", "sr2 -> salu.a", "#64 -> salu.add")
    block.at(1, "salu -> gld", "salu -> salu.a", "#64 -> salu.add")
    block.at(2, "salu -> gld", "salu -> salu.a", "#64 -> salu.add")
    block.at(3, "salu -> sr2")
    loop_counter(block, 4)
    block.at(4, "lrb -> vr0")
    block.at(5, "lrb -> vr1")
    block.at(6, "lrb -> vr2", "vr0 -> fma.a")
    first = 7
    for k, (operands, trigger) in enumerate(FMA_STEPS):
        block.at(first + k, *[move for move in (operands, trigger) if move])
        block.at(first + k + 3, "fma -> gst")
    end = first + len(FMA_STEPS) + 3
    block.at(end - 4, f"?g0 #@{name}_loop -> jmp")
    block.emit(p, end)
    halt(p, mbox)

    case.rd_window = (FMA_IN, FMA_IN + 3 * LINE_BYTES * iterations)
    case.wr_window = (FMA_OUT, FMA_OUT + LINE_BYTES * out_lines)
    if case.wr_window[1] > MEMORY_BYTES:
        raise ValueError(f"{name}: {out_lines} result lines do not fit in memory")
    case.mbox = mbox

    def check(result):
        ties = inexact = special = 0
        for row in table:
            for a, t, b in row:
                if any(fp16.is_nan(x) or fp16.is_inf(x) for x in (a, t, b)):
                    special += 1
                    continue
                exact = fp16.value(a) * fp16.value(t) + fp16.value(b)
                rounded = fp16.round_fraction(exact)
                if fp16.is_inf(rounded) or fp16.value(rounded) != exact:
                    inexact += 1
                    neighbours = {fp16.round_fraction(exact + d * power(-60)) for d in (-1, 1)}
                    ties += len(neighbours) > 1
        print(f"  {iterations * ALL_LANES} lane triples: {inexact} a * t + b sums rounded, "
              f"{ties} of them ties, {special} with an infinity or NaN")
        return None

    case.check = check
    return case


def fma_case():
    rng = random.Random(0xF3A)
    draws = [wide_triple, cancelling_triple, large_product_triple, pattern_triple]

    def draw():
        return rng.choice(draws)(rng)

    table = spread(FMA_DIRECTED, 100, draw)
    return fma_loop_case("fma", "every multiply-add operation on special, cancelling and "
                                "random operands in every lane", table, 0xF3A)


def fma_rounding_case():
    rng = random.Random(0xF3B)
    directed = [rounding_triple(rng, exponent, kind)
                for kind in ("tie", "sticky") for exponent in range(-15, 16)]
    directed += [carry_triple(rng, position) for position in range(2, 43)]

    def draw():
        return rounding_triple(rng, rng.randint(-15, 15), rng.choice(["tie", "carry", "sticky"]))

    table = spread(directed, 104, draw)
    return fma_loop_case("fma_rounding", "every multiply-add operation on ties, carries and "
                                         "sticky sums in every binade and every lane",
                         table, 0xF3B)


# lane ALU and comparator

# Signs that differ for the signed order, FP16 zeros, NaNs and infinities for
# the FP16 order, every shift amount and the slicer's level boundaries. No t
# is a NaN with its sign set, whose slicer level the specification leaves open.
LANE_DIRECTED = [
    (0x7FFF, 0x8000), (0x8000, 0x7FFF), (0x0000, 0xFBFF), (0xFFFF, 0x0000),
    (0x0001, 0x8000), (0x8000, 0x0001), (0x4000, 0xC000), (0xC000, 0x4000),
    (0x7FFF, 0xFC00), (0xFFFF, 0x7FFF), (0x1234, 0x1234), (0x8000, 0x8000),
    (0x7FFF, 0x7FFE), (0xFFFF, 0xFBFE), (0x0000, 0x8000), (0x8000, 0x0000),
    (0x7E00, 0x3C00), (0x3C00, 0x7E00), (0xFE00, 0x7E00), (0xFC01, 0xBC00),
    (0x7C00, 0x7BFF), (0xFC00, 0xFBFF), (0x7C00, 0x7C00), (0xFC00, 0x7C00),
    (0x3C00, 0x3C01), (0xBC01, 0xBC00), (0x0001, 0x8001), (0x8001, 0x0001),
    (0x0001, 0x0000), (0x03FF, 0x0400), (0x7BFF, 0xFBFF), (0xBC00, 0x3C00),
    (0x0000, 0x3800), (0x8000, 0x3C00), (0x0000, 0x3FFF), (0x0000, 0x4000),
    (0x0000, 0x4200), (0x0000, 0x43FF), (0x0000, 0x4400), (0x0000, 0x4600),
    (0x0000, 0x4700), (0x0000, 0x4800), (0x0000, 0x4A00), (0x0000, 0x4B00),
    (0x0000, 0x4BFF), (0x0000, 0x4C00), (0x0000, 0x4F00), (0x0000, 0x5640),
    (0x0000, 0xC500), (0x0000, 0xC7FF), (0x0000, 0xCA00), (0x0000, 0xCB80),
]


def lane_draw(rng):
    """Random operand pair: integers, FP16 values near each other, or shifts."""
    while True:
        kind = rng.randrange(4)
        if kind == 0:
            a, t = rng.getrandbits(16), rng.getrandbits(16)
        elif kind == 1:
            a = finite_with_exponent(rng, rng.randint(-15, 15))
            t = ((a + rng.randint(-2, 2)) & 0xFFFF) ^ (rng.getrandbits(1) << 15)
        elif kind == 2:
            a, t = rng.getrandbits(16), (rng.getrandbits(12) << 4) | rng.randrange(16)
        else:
            a, t = rng.getrandbits(16), finite_with_exponent(rng, rng.randint(-3, 5))
        if not (fp16.is_nan(t) and fp16.sign_of(t)):
            return a, t


LANE_VALU_OPS = VALU_NAMES
LANE_VCMP_OPS = VCMP_NAMES[:10] + ["op10", "op15"]
LANE_IN = 0x0000


# The sockets of each vector bus in id order, and the form of a move into each
VECTOR_SOCKET_MOVES = {
    "vr": "vr5", "fma.a": "fma.a", "fma.b": "fma.b", "fma.t": "fma.add", "valu.a": "valu.a",
    "valu.t": "valu.xor", "vcmp.a": "vcmp.a", "vcmp.t": "vcmp.ieq", "spa": "spa.st",
    "spb": "spb.st", "rot": "rot", "gst": "gst", "xl": "xl.msb",
}
NEVER_LINES = 20


def never_block(p, out):
    """Vector moves that never execute, into every socket of every bus.

    Every unit holds a known operand and result first, and both banks a known
    word at their generator's address. All of them are stored afterwards, so
    that a move that took effect would show.
    """
    p.note("vector moves on every bus that never execute")
    p.emit(f"#{out:#x} -> gsa; #0x3c00 -> fma.a; #0x4000 -> fma.b; #1 -> rotc")
    p.emit("#0x4200 -> fma.mul; #0x1111 -> valu.a; #0x3c00 -> vcmp.a; #10 -> ag0.addr")
    p.emit("#0x2222 -> valu.add; #0x3c00 -> vcmp.feq; #0x1234 -> rot; #20 -> ag1.addr")
    p.emit("#-1 -> xl.msb; #1 -> ag0.step")
    p.emit("#1 -> ag1.step")
    # Store a word at address 10 of bank A and 20 of bank B, then point the generators back at them
    more = {1: "; #0x5a5a -> spa.st; #0x6b6b -> spb.st", 3: "; #10 -> ag0.addr; #20 -> ag1.addr"}
    for k in range(8):
        p.emit(f"#{0x1000 + k:#x} -> vr{k}" + more.get(k, ""))
    sockets = [sorted(BUS_SOCKETS[bus], key=lambda name: DST_ID[name]) for bus in range(4)]
    for k in range(8):
        slots = [f"?never #{0x0BA0 + 4 * k + bus:#x} -> {VECTOR_SOCKET_MOVES[sockets[bus][k]]}"
                 for bus in range(4)]
        p.emit(slots_text(slots), allow=True)

    block = Block()
    block.at(0, "fma -> gst")
    block.at(1, "valu -> gst")
    block.at(2, "vcmp -> vr6", "rot -> gst")
    block.at(3, "vr6 -> gst")
    for k in range(8):
        block.at(4 + k, f"vr{k} -> gst")
    block.at(12, "#0x4400 -> fma.fma", "#0x0f0f -> valu.or", "#0x3c00 -> vcmp.feq")
    block.at(13, "valu -> gst", "vcmp -> vr6")
    block.at(14, "vr6 -> gst")
    block.at(15, "fma -> gst")
    block.at(16, "ag0 -> xs", "xl0 -> sr9")
    block.at(17, "ag1 -> xs")
    block.at(18, "xin -> gst", "sr9 -> xs", "#0 -> spa.ld", "#0 -> spb.ld")
    block.at(19, "xin -> gst")
    block.at(20, "xin -> gst")
    block.at(21, "spa -> gst")
    block.at(22, "spb -> gst")
    block.emit(p, 23)


def lane_ops_case():
    case = Case("lane_ops", "every lane ALU, comparator and slicer operation on directed "
                            "and random operands in every lane")
    rng = random.Random(0x1A4E)
    shifts = [((0x8421 << (k % 4)) & 0xFFFF | (k & 1), (rng.getrandbits(12) << 4) | k)
              for k in range(1, 16)]
    directed = LANE_DIRECTED + shifts
    iterations = len(directed)
    table = spread(directed, iterations, lambda: lane_draw(rng))
    for pair in (pair for row in table for pair in row):
        if fp16.is_nan(pair[1]) and fp16.sign_of(pair[1]):
            raise ValueError(f"t {pair[1]:#06x} is a NaN with its sign set")
    for iteration, row in enumerate(table):
        for k in range(2):
            case.put(LANE_IN + LINE_BYTES * (2 * iteration + k), [pair[k] for pair in row])
    out_lines = iterations * (len(LANE_VALU_OPS) + len(LANE_VCMP_OPS))
    out = LANE_IN + 2 * LINE_BYTES * iterations

    p = case.program
    never_block(p, out + LINE_BYTES * out_lines)
    p.note("lane ALU and comparator loop, one operand pair an iteration")
    p.emit(f"#{out:#x} -> gsa; #{iterations} -> sr1; #{LANE_IN:#x} -> sr2")
    p.emit("")
    block = Block()
    block.label(0, "lane_loop")
    block.at(0, "sr2 -> gld", "sr2 -> salu.a", "#64 -> salu.add")
    block.at(1, "salu -> gld", "salu -> salu.a", "#64 -> salu.add")
    block.at(2, "salu -> sr2")
    loop_counter(block, 3)
    block.at(3, "lrb -> vr0")
    block.at(4, "lrb -> vr1")
    block.at(5, "vr0 -> valu.a", "vr0 -> vcmp.a")
    time = 6
    for k, name in enumerate(LANE_VALU_OPS):
        block.at(time + k, f"vr1 -> valu.{name}")
        block.at(time + k + 1, "valu -> gst")
    time += len(LANE_VALU_OPS)

    # The comparator result reaches gst through vr7, because no bus carries both.
    for k, name in enumerate(LANE_VCMP_OPS):
        block.at(time + k, f"vr1 -> vcmp.{name}")
        block.at(time + k + 1, "vcmp -> vr7")
        block.at(time + k + 2, "vr7 -> gst")
    end = time + len(LANE_VCMP_OPS) + 2
    block.at(end - 4, "?g0 #@lane_loop -> jmp")
    block.emit(p, end)
    halt(p, 0x1A4E)

    case.rd_window = (LANE_IN, LANE_IN + 2 * LINE_BYTES * iterations)
    case.wr_window = (out, out + LINE_BYTES * (out_lines + NEVER_LINES))
    if case.wr_window[1] > MEMORY_BYTES:
        raise ValueError(f"lane_ops: {out_lines} result lines do not fit in memory")
    case.mbox = 0x1A4E
    return case


# scalar ALU and control state

def scalar_pairs(rng):
    """Operand pairs for the scalar ALU.

    Each random pair comes with its complements, so that every bit of a and t
    is met as 0 and 1 against both values of the other.
    """
    pairs = []
    for _ in range(3):
        x, y = rng.getrandbits(32), rng.getrandbits(32)
        pairs += [(x, y), (x ^ 0xFFFFFFFF, y), (x, y ^ 0xFFFFFFFF),
                  (x ^ 0xFFFFFFFF, y ^ 0xFFFFFFFF)]
    pairs += [(0x55555555, 0x55555555), (0x55555555, 0xAAAAAAAA),
              (0xAAAAAAAA, 0x55555555), (0xAAAAAAAA, 0xAAAAAAAA)]
    pairs += [(0xFFFFFFFF, 0x00000001), (0x7FFFFFFF, 0x00000001), (0x00000000, 0x00000001),
              (0x80000000, 0x80000000), (0x80000000, 0x7FFFFFFF), (0x7FFFFFFF, 0x80000000),
              (0xFFFFFFFF, 0x00000000), (0x00000000, 0xFFFFFFFF), (0xFFFFFFFE, 0xFFFFFFFF),
              (0x0000FFFF, 0x0000FFFF), (0x12345678, 0x12345679), (0x89ABCDEF, 0xFFFFFFE1)]
    for shift in (0, 1, 15, 16, 31, 0x25, 0xFFFFFFF0, 0xFFFFFFE7):
        pairs.append((rng.getrandbits(32) | 0x80000000, shift))
    return pairs


# Store addresses whose bits 6 to 16 are each 1 in one and 0 in another, with
# values for the other writes that a stall holds back
HELD_STORES = [0x1FA80, 0x00540, 0x1F540, 0x00A80]
HELD_A = [(0x55, 0x33, 1), (0xAA, 0xCC, 0), (0xA5, 0x0F, 0), (0x5A, 0xF0, 1)]
HELD_B = [(0x96, 0x5A, 1, 0x2A), (0x69, 0xA5, 0, 0x15), (0xC3, 0x3C, 1, 0x21),
          (0x3C, 0xC3, 0, 0x3E)]
SCALAR_PAIRS_IN = 0x15000
SCALAR_OUT = 0x1000
SCALAR_DATA = 0x16000
SCALAR_CHECKS = 0x16400

# guard write of op 3, which writes no guard
GUARD3_WRITE = (4 << 24) | (3 << 20) | (1 << 19) | 1

SCALAR_DESTINATIONS = ["sr5", "salu.a", "salu.xor", "g0", "g1", "g2", "ag0.addr", "ag0.step",
                       "ag1.addr", "ag1.step", "gld", "gsa", "jmp", "xs", "rotc"]


def slots_text(slots):
    return " | ".join(move or "-" for move in slots)


def placed(fixed, others):
    """Slots with the fixed moves where given and the others on the first buses that carry them."""
    slots = [None] * 4
    for slot, move in fixed.items():
        slots[slot] = move
    for text in others:
        move = parse_move(text)
        free = [slot for slot in range(4) if slots[slot] is None and bus_problem(move, slot) is None]
        if not free:
            raise ValueError(f"no bus left for {text} beside {slots}")
        slots[free[0]] = text
    return slots_text(slots)


def guard_checks(block, time, markers):
    """Record g0, g1 and g2 through guarded xs moves, one a instruction."""
    for g, marker in enumerate(markers):
        block.at(time + g, f"?g{g} #{marker:#x} -> xs")
        block.at(time + g + 2, "xin -> gst")


def scalar_ops_case():
    case = Case("scalar_ops", "scalar ALU on every bit pattern through its operand register, "
                              "writes held over a stall, guard and address generator writes "
                              "from every bus, moves that never execute, and lrb reads with no "
                              "load unread")
    rng = random.Random(0x5CA1)
    pairs = scalar_pairs(rng)
    for index, (a, t) in enumerate(pairs):
        values = [rng.getrandbits(16) for _ in range(ALL_LANES)]
        values[0], values[LANES] = a & 0xFFFF, a >> 16
        values[2 * LANES], values[3 * LANES] = t & 0xFFFF, t >> 16
        case.put(SCALAR_PAIRS_IN + LINE_BYTES * index, values)
    data = [SCALAR_DATA + LINE_BYTES * k for k in range(12)]
    for address in data:
        case.put(address, fp16_vector(rng, -100.0, 100.0))

    p = case.program
    p.emit("#0 -> ag1.addr; #0 -> ag0.addr; #0 -> vr1", comment="scalar_ops setup")
    p.emit("#1 -> ag1.step; #1 -> ag0.step; #0 -> vr2")
    p.emit("#0 -> g1; #0 -> vr3")
    p.emit("#0 -> g2; #0 -> vr4")

    # Writes in S held while the next instruction waits for global data. The
    # bank B store in that instruction advances ag1 by the step from before the
    # write, which its D stage saw, and the store after it by the new step.
    p.note("gsa, ag0, ag1, rotc and guards written just before a stall")
    block = Block()
    time = 0
    for k in range(4):
        ag0_address, ag1_step, guard2 = HELD_A[k]
        ag1_address, ag0_step, guard1, rotate = HELD_B[k]
        block.at(time, f"#{data[2 * k]:#x} -> gld")
        block.at(time + 1, f"#{HELD_STORES[k]:#x} -> gsa", f"#{ag0_address:#x} -> ag0.addr",
                 f"#{ag1_step:#x} -> ag1.step", f"#{guard2} -> g2")
        block.at(time + 2, "lrb -> vr0", f"#{k + 1} -> spb.st")
        block.at(time + 3, "vr0 -> gst", "ag0 -> xs", f"#{k + 5} -> spb.st")
        block.at(time + 4, f"?g2 #{0x6100 + k:#x} -> vr3")
        block.at(time + 5, "xin -> gst", "ag1 -> xs", f"?!g2 #{0x7100 + k:#x} -> vr4")
        block.at(time + 6, "vr3 -> gst")
        block.at(time + 7, "xin -> gst")
        block.at(time + 8, "vr4 -> gst")
        block.at(time + 9, f"#{data[2 * k + 1]:#x} -> gld")
        block.at(time + 10, f"#{ag1_address:#x} -> ag1.addr", f"#{ag0_step:#x} -> ag0.step",
                 f"#{guard1} -> g1", f"#{rotate:#x} -> rotc")
        block.at(time + 11, "lrb -> vr0")
        block.at(time + 12, "ag1 -> xs", f"#{k + 9} -> spa.st", "vr0 -> rot")
        block.at(time + 13, f"?g1 #{0x6000 + k:#x} -> vr1")
        block.at(time + 14, f"?!g1 #{0x7000 + k:#x} -> vr2", "xin -> gst", "ag0 -> xs")
        block.at(time + 15, "rot -> gst")
        block.at(time + 16, "xin -> gst")
        block.at(time + 17, "vr1 -> gst")
        block.at(time + 18, "vr2 -> gst")
        time += 19
    block.emit(p, time)
    case.expected_warnings.append("ag1 advanced in the instruction after a step write")

    # Guard writes from every bus, each followed by a record of all three
    # guards. Op 3 writes no guard.
    p.note("guard writes from every bus, op 3 included")
    p.emit(f"#{SCALAR_CHECKS:#x} -> gsa; #0 -> g0")
    p.emit("")
    block = Block()
    state = [0, HELD_B[3][2], HELD_A[3][2]]
    writes = [(bus, guard) for bus in range(4) for guard in range(4)]
    forced = {}
    time = 0
    for step, (bus, guard) in enumerate(writes):
        # Only bus 0 carries xin to gst, so a write on bus 0 waits for a cycle without a store.
        while bus == 0 and "xin -> gst" in block.moves.get(time, []):
            time += 1
        if guard < 3:
            state[guard] ^= 1
            forced[time] = (bus, f"#{state[guard]} -> g{guard}")
        else:
            forced[time] = (bus, None)
        guard_checks(block, time + 2, [0x5000 + 16 * step + g for g in range(3)])
        time += 3
    end = time + 4
    for time, (bus, move) in forced.items():
        others = [parse_move(text) for text in block.moves.pop(time, [])]
        others.sort(key=lambda other: sum(bus_problem(other, slot) is None for slot in range(4)))
        slots = [Move() for _ in range(4)]
        slots[bus] = parse_move(move) if move else Move(raw=GUARD3_WRITE)
        free = [slot for slot in range(4) if slot != bus]
        if len(others) > len(free):
            raise ValueError(f"guard write at {time}: {[o.text for o in others]}")
        for other in others:
            slot = next(slot for slot in free if bus_problem(other, slot) is None)
            slots[slot] = other
            free.remove(slot)
        block.fixed[time] = ([move.encode() for move in slots], True)
    block.emit(p, end)

    # Address generator writes from every bus, each read back two instructions later
    p.note("address generator writes from every bus")
    block = Block()
    for step, (bus, unit) in enumerate((bus, unit) for bus in range(4) for unit in range(2)):
        time = 3 * step
        slots = ["-"] * 4
        slots[bus] = f"#{0x11 * (step + 1) + unit:#x} -> ag{unit}.addr"
        block.exact(time, slots_text(slots))
        block.at(time + 2, f"ag{unit} -> xs")
        block.at(time + 4, "xin -> gst")
    block.emit(p, 3 * 8 + 2)

    # Scalar moves that never execute, on every bus, then every state they could reach
    p.note("scalar moves on every bus that never execute")
    p.emit("#0x3c3c -> xs; #0x1234 -> sr5; #0x77 -> salu.a; #0x707 -> salu.or")
    p.emit("#2 -> rotc")
    for k, name in enumerate(SCALAR_DESTINATIONS):
        value = {"jmp": "#@trap", "gld": f"#{data[11]:#x}", "gsa": "#0x1f000"}.get(
            name, f"#{0xBAD0 + k:#x}")
        p.emit(slots_text([f"?never {value} -> {name}"] * 4), allow=True)
    block = Block()
    block.at(0, "xin -> gst", "salu -> xs", "#0 -> salu.or", "vr0 -> rot")
    block.at(1, "salu -> xs")
    block.at(2, "xin -> gst", "sr5 -> xs")
    block.at(3, "xin -> gst", "ag0 -> xs")
    block.at(4, "xin -> gst", "ag1 -> xs")
    block.at(5, "xin -> gst")
    block.at(6, "xin -> gst")
    block.at(7, "rot -> gst")
    guard_checks(block, 8, [0x5F00, 0x5F01, 0x5F02])
    block.emit(p, 13)

    # Read lrb with every load read: the entry at the read pointer comes back
    # twice without a stall, and the next load is read as usual.
    p.note("lrb read twice with no load unread, then a new load")
    block = Block()
    block.at(0, "lrb -> vr3")
    block.at(1, "lrb -> vr4")
    block.at(2, f"#{data[8]:#x} -> gld")
    block.at(3, "vr3 -> gst")
    block.at(4, "vr4 -> gst")
    block.at(6, "lrb -> vr5")
    block.at(7, "vr5 -> gst")
    block.at(8, "lrb -> vr6")
    block.at(9, "vr6 -> gst")
    block.emit(p, 10)
    case.expected_warnings.append("lrb read with no load unread")

    # Each iteration takes a from xl0 and t from xl1, then runs all sixteen
    # operations with a in the operand register, eight at a time. Results go
    # to memory as 16-bit halves through xs, the high half by a shift.
    p.note("scalar ALU loop, one operand pair an iteration")
    p.emit(f"#{SCALAR_OUT:#x} -> gsa; #{len(pairs)} -> sr1; #{SCALAR_PAIRS_IN:#x} -> sr2")
    p.emit("")
    block = Block()
    block.label(0, "scalar_loop")
    block.at(0, "sr2 -> gld", "sr2 -> salu.a", "#64 -> salu.add")
    block.at(1, "salu -> sr2")
    loop_counter(block, 1)
    block.at(3, "lrb -> xl.lane0")
    block.at(6, "xl0 -> sr4", "xl1 -> sr5")
    time = 7
    for group in range(2):
        block.at(time, "sr4 -> salu.a")
        for k in range(8):
            name = SALU_NAMES[8 * group + k]
            block.at(time + 1 + k, f"sr5 -> salu.{name}")
            block.at(time + 2 + k, "salu -> xs", f"salu -> sr{6 + k}")
            block.at(time + 4 + k, "xin -> gst")
        for k in range(8):
            block.at(time + 10 + k, f"sr{6 + k} -> salu.a", "#16 -> salu.shr")
            block.at(time + 11 + k, "salu -> xs")
            block.at(time + 13 + k, "xin -> gst")
        time += 18

    # The last shift leaves no slot for the jump, so the loop ends one instruction later.
    end = time + 4
    block.at(end - 4, "?g0 #@scalar_loop -> jmp")
    block.emit(p, end)
    halt(p, 0x5CA1)
    p.label("trap")
    p.emit("#0xdead -> mbox; #0 -> halt")
    p.nop(3)

    case.rd_window = (SCALAR_PAIRS_IN, SCALAR_DATA + 0x400)
    case.wr_window = (0, MEMORY_BYTES)
    case.mbox = 0x5CA1
    return case


READ_IN = 0x2000
READ_LOADS = 0x3000
READ_BARRIER = 0x3800
READ_OUT = 0x4000

# Set in a register that a load's own instruction reads. A load address with
# this bit added lies outside the read window.
READ_OUTSIDE = 0x8000


def register_lines(values):
    """Lines that give sr0 to sr15 through xl in lane mode, two registers a lane."""
    lines = [[0] * ALL_LANES for _ in range(2)]
    for pair in range(8):
        line, lane = divmod(pair, LANES)
        low, high = values[2 * pair], values[2 * pair + 1]
        for k, half in enumerate((low & 0xFFFF, low >> 16, high & 0xFFFF, high >> 16)):
            lines[line][k * LANES + lane] = half
    return lines


def scalar_read_case():
    case = Case("scalar_read", "every scalar register read on every bus with both values of "
                               "each bit, and loads beside a read of a register written by the "
                               "instruction before, for every pair of buses")
    rng = random.Random(0x5EAD)

    # Give every bit an odd number of ones over the sixteen registers, so that
    # a bit stuck on a whole read port still changes that port's sum.
    values = [rng.getrandbits(32) for _ in range(15)]
    values.append(reduce(lambda x, y: x ^ y, values) ^ 0xFFFFFFFF)
    lines = [READ_IN + LINE_BYTES * k for k in range(4)]
    for part, pattern in enumerate((values, [value ^ 0xFFFFFFFF for value in values])):
        for k, line in enumerate(register_lines(pattern)):
            case.put(lines[2 * part + k], line)
    loads = [READ_LOADS + LINE_BYTES * k for k in range(16)]
    for address in loads + [READ_BARRIER]:
        case.put(address, fp16_vector(rng, -100.0, 100.0))

    p = case.program
    p.emit(f"#{READ_OUT:#x} -> gsa; #0 -> g0", comment="scalar_read setup")
    p.emit("")

    # Each register is read on every bus in turn into an ALU sum, one sum a
    # bus, stored as two halves. The second pass, with g0 set, reads the
    # complements.
    p.note("sr0 to sr15 from memory, then summed on each bus, twice")
    block = Block()
    block.label(0, "read_pass")
    block.at(0, f"?!g0 #{lines[0]:#x} -> gld")
    block.at(1, f"?g0 #{lines[2]:#x} -> gld")
    block.at(2, f"?!g0 #{lines[1]:#x} -> gld")
    block.at(3, f"?g0 #{lines[3]:#x} -> gld")
    block.at(4, "lrb -> vr0")
    block.at(5, "lrb -> vr1")
    for pair in range(8):
        line, lane = divmod(pair, LANES)
        block.at(6 + pair, f"vr{line} -> xl.lane{lane}")
        block.at(9 + pair, f"xl0 -> sr{2 * pair}", f"xl1 -> sr{2 * pair + 1}")
    extra = defaultdict(list)
    time = 17
    for bus in range(4):
        for register in range(16):
            fixed = {bus: f"sr{register} -> salu.add"}
            if "xin -> gst" in extra[time]:
                fixed[0] = "xin -> gst"
            others = [move for move in extra[time] if move != "xin -> gst"]
            others.append("#0 -> salu.a" if register == 0 else "salu -> salu.a")
            block.exact(time, placed(fixed, others))
            time += 1
        if bus == 3:
            extra[time].append("?!g0 #@read_pass -> jmp")
            extra[time + 1].append("#1 -> g0")
        block.exact(time, placed({}, ["salu -> xs", "salu -> salu.a", "#16 -> salu.shr"]
                                 + extra[time]))
        extra[time + 1].append("salu -> xs")
        extra[time + 2].append("xin -> gst")
        extra[time + 3].append("xin -> gst")
        time += 1
    for offset in range(3):
        block.at(time + offset, *extra[time + offset])
    block.emit(p, time + 3)

    # A load in the instruction after a register write, beside a read of that
    # register, for every bus of the write and every bus of the read. Each
    # load is read before the next one issues, so that no load instruction
    # stalls and every read takes the written value from the write in S. The
    # loaded lines are folded into one XOR.
    pairs = [(read, write) for write in range(4) for read in range(4)]
    p.note("register written, then read beside a load, for every bus of the write and of the read")
    block = Block()
    block.at(0, f"#{READ_BARRIER:#x} -> gld", comment="waits for the stores before it")
    fold = [["lrb -> valu.xor", "valu -> valu.a"], ["lrb -> valu.a", "valu -> valu.xor"]]
    for k, (read, write) in enumerate(pairs):
        register = 1 + k % 15
        time = 1 + 2 * k
        written = {write: f"#{READ_OUTSIDE:#x} -> sr{register}"}
        if k == 0:
            block.exact(time, placed(written, ["lrb -> valu.a", "#0 -> valu.xor"]))
        elif write == 1:
            block.exact(time, placed(written, fold[1]))
        else:
            block.exact(time, placed(written, fold[0]))
        block.exact(time + 1, placed({read: f"sr{register} -> salu.a"},
                                     [f"#{loads[k]:#x} -> gld"]))
    block.at(33, *fold[0])
    block.at(34, "valu -> gst")
    block.emit(p, 35)
    halt(p, 0x5EAD)

    case.rd_window = (READ_IN, READ_OUT)
    case.wr_window = (READ_OUT, READ_OUT + 0x1000)
    case.mbox = 0x5EAD
    return case


# output

def all_cases(load_limit=None):
    if load_limit is None:
        load_limit = package_load_limit()
    return [
        workload(),
        isa(),
        idle_moves(),
        rotate(),
        gload(load_limit),
        spad(),
        cross(),
        loop_case("core_reset", "loop of loads and stores for a core reset in mid-traffic, "
                                "then a rotate before any rotc write and a rotc write that the "
                                "reset must clear before the next run's rotate",
                  0xC0E5, 24, 0x040, reset_rotate=True),
        loop_case("stop", "loop of loads and stores for a stop and restart", 0x5709, 24, 0x010),
        loop_case("ring_reset", "loop of loads and stores while the ring is reset",
                  0x4195, 24, 0x000),
        loop_case("passthrough", "loop of loads and stores while the pass-through bus runs",
                  0x9A55, 24, 0x080),
        reset_loads(),
        errors(),
        fma_case(),
        fma_rounding_case(),
        lane_ops_case(),
        scalar_ops_case(),
        scalar_read_case(),
        gload_order(),
        load_buffer(),
        load_unread(),
        load_overflow(),
        spad_stall(),
        rotate_stall(),
        cross_stall(),
    ]


def memory_lines(memory):
    return [memory[32 * k:32 * k + 32][::-1].hex() for k in range(MEMORY_BYTES // 32)]


def build(case, directory):
    words = case.program.image()
    result = run_program(words, case.memory, case.start_pc, case.rd_window, case.wr_window)

    problems = [text for text in result.warnings
                if not any(expected in text for expected in case.expected_warnings)]
    if len(result.dropped) != case.expected_drops:
        problems.append(f"{len(result.dropped)} moves dropped, {case.expected_drops} expected")
        problems.extend(str(item) for item in result.dropped)
    if result.status != case.expected_status:
        problems.append(f"status {result.status:#x}, expected {case.expected_status:#x}")
    if result.mbox != case.mbox:
        problems.append(f"mbox {result.mbox:#x}, expected {case.mbox:#x}")
    if result.max_unread_at_load >= case.load_limit:
        problems.append(f"{result.max_unread_at_load} loads unread at a load issue")
    if case.check:
        message = case.check(result)
        if message:
            problems.append(message)
    if problems:
        raise SystemExit(f"case {case.name}:\n  " + "\n  ".join(problems))

    window = [0, 0, 0, 0]
    if case.window:
        opening, closing, macs, loads = result.window(*case.window)
        cycles = closing - opening
        window = [macs * ALL_LANES, loads * 16 * ALL_LANES, case.window[0], case.window[1]]
        print(f"  window of {cycles} instructions: {macs} multiply-add triggers, "
              f"{loads} bank loads")
        fma_rate = macs * ALL_LANES / cycles / ALL_LANES
        load_rate = loads * 16 * ALL_LANES / cycles / ALL_LANES
        print(f"  FIGURE fma_per_lane_cycle {fma_rate:.3f}")
        print(f"  FIGURE load_bits_per_lane_cycle {load_rate:.3f}")
        if fma_rate < 1.0 or load_rate < 16.0:
            raise SystemExit(f"case {case.name}: the window misses 1.0 and 16 per lane per cycle")

    budget = 20000 + 10 * result.issued + 200 * (len(result.loads) + len(result.stores))
    params = [case.start_pc, case.rd_window[0], case.rd_window[1], case.wr_window[0],
              case.wr_window[1], result.mbox, budget, result.status] + window + [ALL_LANES, 0, 0, 0]

    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "program.hex"), "w") as handle:
        handle.write("".join(f"{word:032x}\n" for word in words))
    with open(os.path.join(directory, "memory.hex"), "w") as handle:
        handle.write("".join(line + "\n" for line in memory_lines(case.memory)))
    with open(os.path.join(directory, "expect.hex"), "w") as handle:
        handle.write("".join(line + "\n" for line in memory_lines(result.memory)))
    with open(os.path.join(directory, "params.hex"), "w") as handle:
        handle.write("".join(f"{value & 0xFFFFFFFF:08x}\n" for value in params))
    with open(os.path.join(directory, "program.lst"), "w") as handle:
        handle.write(case.program.listing(f"{case.name}: {case.description}. "
                                          f"Generated by {COMMAND}, do not edit."))
    print(f"  {result.issued} instructions issued, {len(result.loads)} loads, "
          f"{len(result.stores)} stores, status {result.status:#x}, mbox {result.mbox:#x}")
    return result


def write_readme(directory, cases):
    lines = [
        "Test cases",
        "==========",
        "",
        f"Every file in the case folders is generated by ``{COMMAND}`` from",
        "``model/gen_cases.py`` and checked by ``python3 -m model.selftest``. Do not edit",
        "them by hand.",
        "",
        "Each folder holds ``program.hex`` (512 instruction words of 32 hex digits),",
        "``memory.hex`` and ``expect.hex`` (4096 words of 256 bits, byte ``32k+j`` of",
        "global memory in bits ``8j+7:8j`` of line ``k``), ``params.hex`` (16 words) and",
        "a readable ``program.lst``. Slice ``k`` takes bytes ``16k`` to",
        f"``16k+{2 * LANES - 1}`` of a 64-byte global line, and the bytes that no lane reads hold",
        f"``0x{FILL_BYTE:02X}`` in ``memory.hex``. The words of ``params.hex`` are:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Word",
        "     - Content",
    ]
    rows = [
        ("0", "START_PC"), ("1", "RD_BASE"), ("2", "RD_LIMIT"), ("3", "WR_BASE"),
        ("4", "WR_LIMIT"), ("5", "MBOX after the run"), ("6", "watchdog budget in core cycles"),
        ("7", "STATUS after the run"),
        ("8", f"lane multiply-adds in the measured window (triggers x {ALL_LANES})"),
        ("9", f"scratchpad bits loaded by the lanes in the window (bank loads x 16 x {ALL_LANES})"),
        ("10", "byte address of the load that opens the window"),
        ("11", "byte address of the load that closes it"),
        ("12", "lanes"), ("13 to 15", "zero"),
    ]
    for word, content in rows:
        lines += [f"   * - {word}", f"     - {content}"]
    lines += ["", ".. list-table:: Cases", "   :header-rows: 1", "",
              "   * - Case", "     - Content"]
    for case in cases:
        lines += [f"   * - ``{case.name}``", f"     - {case.description[0].upper()}"
                                                   f"{case.description[1:]}"]
    lines += [
        "",
        "Words 8 to 11 are zero where a case has no measured window. ``load_buffer``,",
        "``load_unread`` and ``load_overflow`` keep four global loads unread, which is all",
        "that the return buffer holds, and ``load_overflow`` then issues a fifth, which",
        "stops the core with STATUS bit 8. Every other program except ``gload`` keeps at",
        "most three loads unread. ``gload`` fills the buffer up to ``LOAD_LIMIT`` of",
        "``rtl/vdsp_pkg.sv`` and is regenerated with that limit (or with ``--load-limit``)",
        "when the limit changes.",
        "",
        f"In ``spad_stall``, ``rotate_stall`` and ``cross_stall`` each loop reads its own",
        f"{SWEEP_BLOCK}-byte block of sweep lines from ``{SWEEP_BASE:#x}`` on, line ``i`` in",
        f"iteration ``i``, and reads the load's data {STALL_AT} instructions later. The",
        "testbench answers line ``i`` with ``i`` cycles of latency, so that the read stalls",
        "for longer in each iteration, and measures the stall from the gap between two",
        "loads of the loop. The loop's comment in ``program.lst`` gives where the stall",
        "falls.",
    ]
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("--output", default=CASES_DIR, help="folder of the case folders")
    parser.add_argument("--load-limit", type=int, default=None,
                        help="unread-load limit for gload (default LOAD_LIMIT of the package)")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    arguments = parser.parse_args(argv)

    cases = all_cases(arguments.load_limit)
    for case in cases:
        if arguments.cases and case.name not in arguments.cases:
            continue
        print(f"case {case.name}")
        build(case, os.path.join(arguments.output, case.name))
    if not arguments.cases:
        write_readme(arguments.output, cases)
    print("all cases written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
