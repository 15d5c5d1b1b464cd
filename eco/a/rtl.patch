--- a/rtl/lane_slice/fma_accumulate.sv
+++ b/rtl/lane_slice/fma_accumulate.sv
@@ -26,6 +26,11 @@
   logic        fresh_inf;
   logic        fresh_nan;
 
+  // register inputs once a finite overflow has saturated to 65504
+  logic [15:0] result_saturated;
+  logic [39:0] c_loaded;
+  logic        c_inf_loaded;
+
   // read the accumulator named by the operation in the product stage
   logic [15:0] accumulator [4];
   logic [15:0] stored;
@@ -94,8 +99,8 @@
       p_sign <= product_sign;
       c_sign <= c_sign_next;
       subtract <= product_sign ^ c_sign_next;
-      c_magnitude <= c_magnitude_next ^ {40{c_invert_next}};
-      c_inf <= c_inf_next;
+      c_magnitude <= c_loaded;
+      c_inf <= c_inf_loaded;
       c_nan <= c_nan_next;
     end
   end
@@ -279,16 +284,38 @@
   assign fresh_inf = is_inf;
   assign fresh_nan = is_nan;
 
+  // Saturate a finite overflow at the register inputs. The rounding above still packs it as
+  // infinity, and only an infinite operand keeps that.
+  logic finite_operands;
+  logic saturate;
+  logic saturate_forward;
+  logic big_forward;
+
+  assign finite_operands = ~(product_inf | c_inf | product_nan | c_nan);
+  assign saturate = is_inf & finite_operands;
+  assign result_saturated = {result_next[15:11], result_next[10] & ~saturate, result_next[9:0] | {10{saturate}}};
+
+  // A forwarded saturated sum loads 65504 on the grid (bits 29 to 39), complemented when the
+  // next product's sign differs from the sum's. The addend is at most 65504, so a finite sum
+  // overflows only on the product's side and has the product's sign (p_sign). Rounding has
+  // already cleared the low 29 bits of every overflow but that of a product too big for the
+  // adder, with a complement that follows the same sign, so only that one replaces them.
+  assign saturate_forward = forward & saturate;
+  assign big_forward = forward & finite_operands & product_big;
+  assign c_loaded[39:29] = saturate_forward ? {11{~(product_sign ^ p_sign)}} : c_magnitude_next[39:29] ^ {11{c_invert_next}};
+  assign c_loaded[28:0] = big_forward ? {29{product_sign ^ p_sign}} : c_magnitude_next[28:0] ^ {29{c_invert_next}};
+  assign c_inf_loaded = c_inf_next & ~saturate_forward;
+
   always_ff @(posedge clk) begin
     if (enable) begin
-      result <= result_next;
+      result <= result_saturated;
     end
   end
 
   always_ff @(posedge clk) begin
     for (int n = 0; n < 4; n++) begin
       if (enable && accumulator_write[n]) begin
-        accumulator[n] <= result_next;
+        accumulator[n] <= result_saturated;
       end
     end
   end
