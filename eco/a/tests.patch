Tests of the saturating multiply-add

The generator gains --saturate, which gives every case the results of the
saturating last stage, and the case fma_saturate, which the testbench runs at
the end of isa. The model self-check and the multiply-add unit bench take the same
option. The unit bench also runs chains that overflow one accumulator and
then take most of 65504 off it again, so that a wrong value forwarded or
stored at the saturation shows in the last result. The case folders under
tests/cases are not in this patch: eco/apply.sh writes them in the patched
copy with

    python3 -m model.gen_cases --saturate

and checks them with python3 -m model.selftest --saturate. Of the frozen
cases, isa, fma and fma_rounding then expect 65504 where they expected
infinity.

The testbench reads its cases from CASE_FOLDER, by default tests/cases/. Sign-off
runs the bench from the project's root, so the ECO's design description sets it
to the copy's case folder.

diff --git a/model/README.rst b/model/README.rst
index 4a85c6d..2d496ce 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -44,7 +44,9 @@ package.
 each corrupt one expected value and must fail. The generator prints the
 throughput figures of the workload window. ``gload`` fills the load return
 buffer up to ``LOAD_LIMIT`` of ``rtl/vdsp_pkg.sv``, and ``--load-limit 3``
-writes it for the three-load revision.
+writes it for the three-load revision. ``--saturate`` writes every case with the
+results of the saturating revision, which ``fma_saturate`` needs, and
+``python3 -m model.selftest --saturate`` checks them.
 
 From other Python code, ``fp16.fma_op(op, a, b, t, accumulators)`` returns the
 result and the new accumulators of one lane, and ``valu_op``, ``vcmp_op`` and
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 231d96f..3ff6bfb 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1923,6 +1923,57 @@ def fma_rounding_case():
                          table, 0xF3B)
 
 
+# Sums that round past 65504, sums beyond it on the grid, products too big for the grid, and
+# the same sums without overflow. A product of exactly 2^17 or 2^18 leaves the adder none of
+# its bits. Infinite operands and NaNs keep their IEEE results.
+SATURATE_DIRECTED = [
+    (0x7BFF, 0x3C00, 0x4C00), (0x7BFF, 0x3C00, 0x4C01), (0x7BFF, 0x3C00, 0x4BFF),
+    (0xFBFF, 0x3C00, 0xCC00), (0x7BFF, 0x3C00, 0x7BFF), (0xFBFF, 0x3C00, 0xFBFF),
+    (0x5C00, 0x5C00, 0x0000), (0xDC00, 0x5C00, 0x8000), (0x5C00, 0x5C00, 0xFBFF),
+    (0x5BFF, 0x5BFF, 0x0000), (0x7800, 0x4000, 0xC000), (0x7BFF, 0x7BFF, 0x0000),
+    (0x7BFF, 0x7BFF, 0xFBFF), (0xFBFF, 0x7BFF, 0x7BFF), (0x6000, 0x5C00, 0x3C00),
+    (0x6000, 0x5C00, 0xBC00), (0xE000, 0x5C00, 0x3C00), (0x7800, 0x4800, 0xBC00),
+    (0x7C00, 0x3C00, 0x3C00), (0x3C00, 0x3C00, 0xFC00), (0x7BFF, 0x7BFF, 0xFC00),
+    (0x7C00, 0x3C00, 0xFC00), (0x7E00, 0x7BFF, 0x7BFF), (0x7C00, 0x0000, 0x3C00),
+]
+
+
+def near_limit_triple(rng):
+    """b a few steps below 65504 of either sign, and a product that pushes it over or back."""
+    b = (rng.getrandbits(1) << 15) | (0x7BFF - rng.randint(0, 3))
+    a = finite_with_exponent(rng, rng.randint(0, 5))
+    t = finite_with_exponent(rng, rng.randint(0, 5))
+    return a, t, b
+
+
+def fma_saturate_case():
+    rng = random.Random(0xF3C)
+    draws = [large_product_triple, near_limit_triple]
+
+    def draw():
+        return rng.choice(draws)(rng)
+
+    table = spread(SATURATE_DIRECTED, 32, draw)
+    case = fma_loop_case("fma_saturate", "every multiply-add operation on sums that overflow, "
+                                         "round past 65504 or have a product too big for the "
+                                         "sum, in every lane", table, 0xF3C)
+
+    # Count the stored results of plus or minus 65504 and of infinity.
+    def check(result):
+        start, end = case.wr_window
+        values = [value for address in range(start, end, LINE_BYTES)
+                  for value in line_to_vector(result.memory[address:address + LINE_BYTES])]
+        largest = sum(1 for value in values if value & 0x7FFF == fp16.MAX_FINITE)
+        infinite = sum(1 for value in values if fp16.is_inf(value))
+        print(f"  {len(values)} results: {largest} of plus or minus 65504, {infinite} infinite")
+        if largest < infinite:
+            return "fewer saturated results than infinite ones: write the case with --saturate"
+        return None
+
+    case.check = check
+    return case
+
+
 # lane ALU and comparator
 
 # Signs that differ for the signed order, FP16 zeros, NaNs and infinities for
@@ -2468,6 +2519,7 @@ def all_cases(load_limit=None):
         errors(),
         fma_case(),
         fma_rounding_case(),
+        fma_saturate_case(),
         lane_ops_case(),
         scalar_ops_case(),
         scalar_read_case(),
@@ -2485,9 +2537,10 @@ def memory_lines(memory):
     return [memory[32 * k:32 * k + 32][::-1].hex() for k in range(MEMORY_BYTES // 32)]
 
 
-def build(case, directory):
+def build(case, directory, saturate=False):
     words = case.program.image()
-    result = run_program(words, case.memory, case.start_pc, case.rd_window, case.wr_window)
+    result = run_program(words, case.memory, case.start_pc, case.rd_window, case.wr_window,
+                         saturate=saturate)
 
     problems = [text for text in result.warnings
                 if not any(expected in text for expected in case.expected_warnings)]
@@ -2542,7 +2595,7 @@ def build(case, directory):
     return result
 
 
-def write_readme(directory, cases):
+def write_readme(directory, cases, saturate=False):
     lines = [
         "Test cases",
         "==========",
@@ -2590,6 +2643,15 @@ def write_readme(directory, cases):
         "most three loads unread. ``gload`` fills the buffer up to ``LOAD_LIMIT`` of",
         "``rtl/vdsp_pkg.sv`` and is regenerated with that limit (or with ``--load-limit``)",
         "when the limit changes.",
+    ]
+    if saturate:
+        lines += [
+            "",
+            "The expected results are those of the saturating multiply-add, written with",
+            f"``{COMMAND} --saturate``: a finite sum beyond 65504 gives plus or minus",
+            "65504, and only an infinite operand gives infinity.",
+        ]
+    lines += [
         "",
         f"In ``spad_stall``, ``rotate_stall`` and ``cross_stall`` each loop reads its own",
         f"{SWEEP_BLOCK}-byte block of sweep lines from ``{SWEEP_BASE:#x}`` on, line ``i`` in",
@@ -2608,6 +2670,8 @@ def main(argv=None):
     parser.add_argument("--output", default=CASES_DIR, help="folder of the case folders")
     parser.add_argument("--load-limit", type=int, default=None,
                         help="unread-load limit for gload (default LOAD_LIMIT of the package)")
+    parser.add_argument("--saturate", action="store_true",
+                        help="saturate multiply-add overflows to plus or minus 65504")
     parser.add_argument("cases", nargs="*", help="cases to write (default all)")
     arguments = parser.parse_args(argv)
 
@@ -2616,9 +2680,9 @@ def main(argv=None):
         if arguments.cases and case.name not in arguments.cases:
             continue
         print(f"case {case.name}")
-        build(case, os.path.join(arguments.output, case.name))
+        build(case, os.path.join(arguments.output, case.name), arguments.saturate)
     if not arguments.cases:
-        write_readme(arguments.output, cases)
+        write_readme(arguments.output, cases, arguments.saturate)
     print("all cases written")
     return 0
 
diff --git a/model/selftest.py b/model/selftest.py
index 7d5e4ed..c20eadf 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -114,7 +114,7 @@ def memory_bytes(words):
     return data
 
 
-def check_case(checker, directory, case):
+def check_case(checker, directory, case, saturate):
     name = case.name
     for file_name in CASE_FILES:
         if not checker.expect(os.path.exists(os.path.join(directory, file_name)),
@@ -131,7 +131,7 @@ def check_case(checker, directory, case):
     checker.expect(len(memory) == MEMORY_BYTES, f"{name}: memory size")
 
     result = run_program(program, memory, params[0], (params[1], params[2]),
-                         (params[3], params[4]))
+                         (params[3], params[4]), saturate=saturate)
     warnings = [text for text in result.warnings
                 if not any(expected in text for expected in case.expected_warnings)]
     checker.expect(not warnings, f"{name}: model warnings {warnings[:3]}")
@@ -170,15 +170,15 @@ def check_case(checker, directory, case):
           f"{len(result.stores)} stores, STATUS {result.status:#x}")
 
 
-def check_cases(checker, directory, load_limit):
+def check_cases(checker, directory, load_limit, saturate):
     cases = gen_cases.all_cases(load_limit)
     for case in cases:
-        check_case(checker, os.path.join(directory, case.name), case)
+        check_case(checker, os.path.join(directory, case.name), case, saturate)
     checker.expect(os.path.exists(os.path.join(directory, "README.rst")),
                    "tests/cases/README.rst is missing")
 
 
-def check_regeneration(checker, directory, load_limit):
+def check_regeneration(checker, directory, load_limit, saturate):
     """The committed files must be exactly what the generator writes now."""
     with tempfile.TemporaryDirectory() as scratch:
         with open(os.devnull, "w") as quiet:
@@ -188,6 +188,8 @@ def check_regeneration(checker, directory, load_limit):
                 options = ["--output", scratch]
                 if load_limit is not None:
                     options += ["--load-limit", str(load_limit)]
+                if saturate:
+                    options.append("--saturate")
                 gen_cases.main(options)
             finally:
                 sys.stdout = saved
@@ -200,7 +202,7 @@ def check_regeneration(checker, directory, load_limit):
                                f"{case.name}/{file_name} is stale")
 
 
-def run(directory, load_limit=None, regenerate=True):
+def run(directory, load_limit=None, regenerate=True, saturate=False):
     checker = Checker()
     print("FP16 arithmetic")
     if fp16.self_test():
@@ -210,10 +212,10 @@ def run(directory, load_limit=None, regenerate=True):
     print("assembler")
     check_assembler(checker)
     print(f"cases in {directory}")
-    check_cases(checker, directory, load_limit)
+    check_cases(checker, directory, load_limit, saturate)
     if regenerate:
         print("generated files against a fresh run of the generator")
-        check_regeneration(checker, directory, load_limit)
+        check_regeneration(checker, directory, load_limit, saturate)
     return checker
 
 
@@ -222,6 +224,8 @@ def main(argv=None):
     parser.add_argument("--cases", default=gen_cases.CASES_DIR, help="folder of the cases")
     parser.add_argument("--load-limit", type=int, default=None,
                         help="unread-load limit the cases were generated for")
+    parser.add_argument("--saturate", action="store_true",
+                        help="the cases were generated for the saturating multiply-add")
     parser.add_argument("--break", dest="broken", action="store_true",
                         help="corrupt one expected memory word in a copy and check that it fails")
     arguments = parser.parse_args(argv)
@@ -235,9 +239,10 @@ def main(argv=None):
             rows[0x4000 // 32] = rows[0x4000 // 32][:-1] + ("0" if rows[0x4000 // 32][-1] != "0" else "1")
             open(path, "w").write("\n".join(rows))
             print("one expected memory word of isa corrupted")
-            checker = run(copy, arguments.load_limit, regenerate=False)
+            checker = run(copy, arguments.load_limit, regenerate=False,
+                          saturate=arguments.saturate)
     else:
-        checker = run(arguments.cases, arguments.load_limit)
+        checker = run(arguments.cases, arguments.load_limit, saturate=arguments.saturate)
 
     if checker.failures:
         print(f"MODEL SELFTEST FAILED: {len(checker.failures)} checks")
diff --git a/tb/vdsp_tb.sv b/tb/vdsp_tb.sv
index 8afc6b8..8b7ffb3 100644
--- a/tb/vdsp_tb.sv
+++ b/tb/vdsp_tb.sv
@@ -1,5 +1,11 @@
 // Sibillini-VDSP top-level testbench
 
+// Sign-off runs the bench from the project's root, not from the patched copy, so its design
+// description names the copy's case folder here.
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases/"
+`endif
+
 module vdsp_tb;
   import vdsp_tb_pkg::*;
 
@@ -523,7 +529,7 @@ module vdsp_tb;
 
   task automatic read_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {`CASE_FOLDER, name, "/"};
     foreach (params[index])
       params[index] = 'x;
     foreach (program_words[index])
@@ -1720,6 +1726,7 @@ module vdsp_tb;
         test_plain("idle_moves", 1);
         test_plain("fma", 1);
         test_plain("fma_rounding", 1);
+        test_plain("fma_saturate", 1);
       end
       "rotate": begin
         settings = random_memory(20, 45, 70);
diff --git a/tests/unit/lane_slice/run_fma.py b/tests/unit/lane_slice/run_fma.py
index 95df14a..d4a1e74 100644
--- a/tests/unit/lane_slice/run_fma.py
+++ b/tests/unit/lane_slice/run_fma.py
@@ -138,6 +138,43 @@ def make_program(generator, count):
     return program
 
 
+# Products that overflow an accumulator: exactly 2^17 and 2^18, which leave the adder none of
+# their bits, one far beyond, 2^17 less a little, 65504 from two factors, and 16, which takes
+# 65504 half a unit up so that it rounds past 65504.
+OVERFLOWS = [(0x7800, 0x4400), (0x7800, 0x4800), (0x7BFF, 0x7BFF), (0x7BFF, 0x4000),
+             (0x5BFF, 0x5C00), (0x4C00, 0x3C00)]
+
+# Accumulator values that the overflow meets: small ones of either sign, 65504 itself and
+# values just below it.
+STARTS = [0x3C00, 0xBC00, 0x0001, 0x8000, 0x7BFF, 0xFBFF, 0x7BFE, 0x7800, 0xF800, 0x5BFF]
+
+# Factors whose product takes 65504 back towards zero, exactly or nearly.
+CANCELS = [(0x7BFF, 0x3C00), (0x7BFF, 0x3BFF), (0x7BFF, 0x3C01), (0x5BFF, 0x5C00),
+           (0x7800, 0x3FFF), (0x4C00, 0x3C00)]
+
+
+def saturation_chains(generator, count):
+    """Chains of operations on one accumulator through a saturation and back.
+
+    Each chain loads an accumulator, overflows it with a product of either sign and then
+    takes most of 65504 back off, so that any wrong bit of the value forwarded or stored at
+    the saturation shows in the last result.
+    """
+    program = []
+    for _ in range(count):
+        index = generator.randrange(4)
+        start = generator.choice(STARTS) ^ (generator.getrandbits(1) << 15)
+        program.append((opcode("macz", index), start, 0, ONE))
+        a, t = generator.choice(OVERFLOWS)
+        kind = generator.choice(["mac", "msc"])
+        program.append((opcode(kind, index), a ^ (generator.getrandbits(1) << 15), 0, t))
+        for _ in range(generator.randint(1, 3)):
+            a, t = generator.choice(CANCELS)
+            kind = generator.choice(["mac", "msc"])
+            program.append((opcode(kind, index), a ^ (generator.getrandbits(1) << 15), 0, t))
+    return program
+
+
 def exact_sum(op, a, b, t, accumulator):
     """Exact value before rounding, or None when an operand is not finite."""
     kind = op >> 2
@@ -170,14 +207,14 @@ def is_tie(total):
     return steps.denominator == 2
 
 
-def expected_results(program):
+def expected_results(program, saturate):
     results = []
     counts = {"ties": 0, "small": 0}
     accumulators = [0] * 4
     for op, a, b, t in program:
         total = exact_sum(op, a, b, t, accumulators[op & 3])
         counts["ties"] += is_tie(total)
-        result, accumulators = fp16.fma_op(op, a, b, t, accumulators)
+        result, accumulators = fp16.fma_op(op, a, b, t, accumulators, saturate)
         if total is not None and total != 0 and abs(total) < Fraction(1, 1 << 10) \
                 and not fp16.is_zero(a) and not fp16.is_zero(t):
             counts["small"] += 1
@@ -187,12 +224,14 @@ def expected_results(program):
 
 
 def result_classes(results):
-    classes = {"NaN": 0, "infinity": 0, "+0": 0, "-0": 0, "subnormal": 0, "normal": 0}
+    classes = {"NaN": 0, "infinity": 0, "65504": 0, "+0": 0, "-0": 0, "subnormal": 0, "normal": 0}
     for h in results:
         if fp16.is_nan(h):
             classes["NaN"] += 1
         elif fp16.is_inf(h):
             classes["infinity"] += 1
+        elif h & 0x7FFF == fp16.MAX_FINITE:
+            classes["65504"] += 1
         elif fp16.is_zero(h):
             classes["-0" if h & 0x8000 else "+0"] += 1
         elif h & 0x7C00 == 0:
@@ -234,6 +273,8 @@ def main():
     parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
     parser.add_argument("--count", type=int, default=100000, help="triggers of every operation")
     parser.add_argument("--seed", type=int, default=1)
+    parser.add_argument("--saturate", action="store_true",
+                        help="expect plus or minus 65504 on overflow, as the saturating revision gives")
     parser.add_argument("--break", dest="break_one", action="store_true",
                         help="corrupt one expected value to show that the check fails")
     args = parser.parse_args()
@@ -241,8 +282,9 @@ def main():
     generator = random.Random(args.seed)
     print(f"generating {args.count} triggers of each of {', '.join(KINDS)}")
     program = make_program(generator, args.count)
+    program += saturation_chains(generator, args.count // 10)
     print(f"computing {len(program)} reference results")
-    results = expected_results(program)
+    results = expected_results(program, args.saturate)
     print("  expected results: " + ", ".join(f"{name} {number}" for name, number
                                              in result_classes(results).items()))
     if args.break_one:
