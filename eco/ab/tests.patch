Tests of the three-load limit, on the saturating multiply-add

The bench and case changes of ECO B, written against the sources as ECO A's
patches leave them, so that the revision with both ECOs has one bench and one
case set. They are those of eco/b/tests.patch: the testbench and the control
unit bench hold the master to three reads in flight, and the generator writes
the case load_limit and names the load limit in the cases' notes beside the
saturation. eco/apply.sh applies eco/a/rtl.patch, eco/a/tests.patch,
eco/b/rtl.patch and this patch in that order, and writes the cases with

    python3 -m model.gen_cases --saturate --load-limit 3

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 3ff6bfb..9a7de6d 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1408,6 +1408,32 @@ def load_unread():
     return case
 
 
+# MBOX before and after the fourth load of load_limit, which the testbench reads while it
+# withholds the read data
+LIMIT_MBOX_BEFORE = 0x1111
+LIMIT_MBOX_AFTER = 0x2222
+
+
+def load_limit_case():
+    case, lines = buffer_case("load_limit", "four loads in a row while the memory withholds read "
+                                            "data, the fourth of which waits at issue with three "
+                                            "loads in flight, then an MBOX write, four reads and "
+                                            "four stores", 0xB12)
+    p = case.program
+    p.emit(f"#{LIMIT_MBOX_BEFORE:#x} -> mbox")
+    p.note("four loads, an MBOX write behind the fourth, then four reads and four stores")
+    block = Block()
+    for k in range(4):
+        block.at(k, f"#{lines[k]:#x} -> gld")
+        block.at(14 + k, f"lrb -> vr{k}")
+        block.at(18 + k, f"vr{k} -> gst")
+    block.at(4, f"#{LIMIT_MBOX_AFTER:#x} -> mbox")
+    block.emit(p, 22)
+    halt(p, 0xB12)
+    case.mbox = 0xB12
+    return case
+
+
 def load_overflow():
     case, lines = buffer_case("load_overflow", "a fifth load with four loads unread, which stops the "
                                                "core with the overflow error", 0xB11)
@@ -2526,6 +2552,7 @@ def all_cases(load_limit=None):
         gload_order(),
         load_buffer(),
         load_unread(),
+        load_limit_case(),
         load_overflow(),
         spad_stall(),
         rotate_stall(),
@@ -2595,7 +2622,7 @@ def build(case, directory, saturate=False):
     return result
 
 
-def write_readme(directory, cases, saturate=False):
+def write_readme(directory, cases, saturate=False, load_limit=None):
     lines = [
         "Test cases",
         "==========",
@@ -2637,8 +2664,8 @@ def write_readme(directory, cases, saturate=False):
     lines += [
         "",
         "Words 8 to 11 are zero where a case has no measured window. ``load_buffer``,",
-        "``load_unread`` and ``load_overflow`` keep four global loads unread, which is all",
-        "that the return buffer holds, and ``load_overflow`` then issues a fifth, which",
+        "``load_unread``, ``load_limit`` and ``load_overflow`` keep four global loads unread,",
+        "which is all that the return buffer holds, and ``load_overflow`` then issues a fifth, which",
         "stops the core with STATUS bit 8. Every other program except ``gload`` keeps at",
         "most three loads unread. ``gload`` fills the buffer up to ``LOAD_LIMIT`` of",
         "``rtl/vdsp_pkg.sv`` and is regenerated with that limit (or with ``--load-limit``)",
@@ -2661,6 +2688,12 @@ def write_readme(directory, cases, saturate=False):
         "loads of the loop. The loop's comment in ``program.lst`` gives where the stall",
         "falls.",
     ]
+    if load_limit is not None:
+        lines += [
+            "",
+            f"These cases were written with ``{COMMAND} --load-limit {load_limit}``, so",
+            f"``gload`` meets a limit of {load_limit} loads in flight.",
+        ]
     with open(os.path.join(directory, "README.rst"), "w") as handle:
         handle.write("\n".join(lines) + "\n")
 
@@ -2682,7 +2715,7 @@ def main(argv=None):
         print(f"case {case.name}")
         build(case, os.path.join(arguments.output, case.name), arguments.saturate)
     if not arguments.cases:
-        write_readme(arguments.output, cases, arguments.saturate)
+        write_readme(arguments.output, cases, arguments.saturate, arguments.load_limit)
     print("all cases written")
     return 0
 
diff --git a/tb/vdsp_tb.sv b/tb/vdsp_tb.sv
index 8b7ffb3..8a2e3a9 100644
--- a/tb/vdsp_tb.sv
+++ b/tb/vdsp_tb.sv
@@ -9,7 +9,8 @@
 module vdsp_tb;
   import vdsp_tb_pkg::*;
 
-  localparam int OUTSTANDING_READ_LIMIT = vdsp_pkg::LOAD_LIMIT;
+  // The memory takes three reads at a time, one less than LOAD_LIMIT.
+  localparam int OUTSTANDING_READ_LIMIT = 3;
   localparam int LANES_EXPECTED = vdsp_pkg::ALL_LANES;
   localparam int POWER_ON_RESET_CYCLES = 8;
   localparam int CORE_RESET_CYCLES = 16;
@@ -826,6 +827,7 @@ module vdsp_tb;
     test_gload_order();
     test_load_buffer();
     test_load_unread();
+    test_load_limit();
   endtask
 
   // Each load's data comes 40 cycles after its address, and a write that reaches the port in that time is done first.
@@ -906,6 +908,40 @@ module vdsp_tb;
       fail($sformatf("%0d loads issued, expected 10", u_checker.reads_issued - reads_before));
   endtask
 
+  // Withhold read data from the first load on. The fourth load then waits at issue with three loads in flight, and
+  // so does the MBOX write in the instruction behind it, until the data comes.
+  localparam logic [31:0] LIMIT_MBOX_BEFORE = 32'h1111;
+
+  task automatic test_load_limit();
+    logic [31:0] status;
+    logic [31:0] mbox;
+    int reads_before;
+    settings = fast_memory();
+    r_hold = 1'b1;
+    read_case("load_limit");
+    load_program();
+    set_windows();
+    reads_before = u_checker.reads_issued;
+    start_core();
+    while (u_checker.reads_issued == reads_before)
+      @(posedge clk);
+    repeat (READ_HOLD_CYCLES) @(posedge clk);
+    if (u_checker.reads_issued - reads_before != OUTSTANDING_READ_LIMIT)
+      fail($sformatf("%0d loads issued with read data withheld, expected the limit of %0d",
+                     u_checker.reads_issued - reads_before, OUTSTANDING_READ_LIMIT));
+    reg_read(REG_MBOX, mbox);
+    if (mbox != LIMIT_MBOX_BEFORE)
+      fail($sformatf("MBOX %08h with read data withheld, so the instruction behind the fourth load issued", mbox));
+    else
+      note($sformatf("releasing read data with %0d loads issued and MBOX %08h", u_checker.reads_issued - reads_before,
+                     mbox));
+    r_hold = 1'b0;
+    wait_stopped(budget(1), status);
+    check_results("load_limit");
+    if (u_checker.reads_issued - reads_before != 4)
+      fail($sformatf("%0d loads issued, expected 4", u_checker.reads_issued - reads_before));
+  endtask
+
   // Run a case whose loops read the sweep lines, then check from the port that every window met stalls of exactly one
   // and two cycles. The gap between the reads of lines i and i + 1 of a window is the loop's length, plus the stall of
   // iteration i, whose read waited i cycles more than that of line 0.
diff --git a/tests/unit/control/control_tb.sv b/tests/unit/control/control_tb.sv
index e2fe134..e1e9111 100644
--- a/tests/unit/control/control_tb.sv
+++ b/tests/unit/control/control_tb.sv
@@ -9,6 +9,9 @@ module control_tb;
   localparam logic [31:0] WRITE_LIMIT = 32'h0000_8000;
   localparam int WATCHDOG = 4000;
 
+  // The memory takes three reads at a time, one less than LOAD_LIMIT.
+  localparam int READS_IN_FLIGHT = 3;
+
   logic clk;
   logic rst_n;
   logic por_n;
@@ -247,7 +250,7 @@ module control_tb;
     assign slice_unread[k] = u_slice.unread;
   end
 
-  control_tb_axi #(.READ_LIMIT(LOAD_LIMIT)) u_axi (
+  control_tb_axi #(.READ_LIMIT(READS_IN_FLIGHT)) u_axi (
     .clk             (clk),
     .active          (reset_acted),
     .read_latency    (read_latency),
@@ -549,10 +552,11 @@ module control_tb;
     g_slice[0].u_slice.trace.delete();
     clears = clear_pulses;
     start_at(60);
+    // The fourth load waits at issue for data with three reads in flight, so the fifth comes only after it.
     repeat (40) @(negedge clk);
-    expect_equal("reads accepted", reads_accepted - accepted, 4);
+    expect_equal("reads accepted", reads_accepted - accepted, READS_IN_FLIGHT);
     cfg_read(REG_STATUS, status);
-    expect_equal("STATUS while draining", status, 32'h101);
+    expect_equal("STATUS while the fourth load waits", status, 32'h1);
     read_hold = 1'b0;
     wait_stopped(status);
     expect_equal("STATUS", status, 32'h102);
