diff --git a/rtl/lane_slice/fma_accumulate.sv b/rtl/lane_slice/fma_accumulate.sv
index 02ef327..91466ec 100644
--- a/rtl/lane_slice/fma_accumulate.sv
+++ b/rtl/lane_slice/fma_accumulate.sv
@@ -149,11 +149,12 @@ module fma_accumulate (
 
   assign sum_sign = (subtract & ~p_larger) ? c_sign : p_sign;
 
-  // mark the leading one, above[i] being set when bit i or a higher one is set
+  // Mark the leading one, above[i] being set when bit i or a higher one is set. A big product
+  // counts as a leading one above the grid, so that rounding keeps no bit below those of 65504.
   logic [43:0] above;
 
   always_comb begin
-    above = magnitude;
+    above = magnitude | {product_big, 43'd0};
     for (int level = 0; level < 6; level++) begin
       for (int r = 0; r < 44; r++) begin
         if (r[level]) begin
@@ -238,45 +239,51 @@ module fma_accumulate (
     end
   end
 
-  // round the packed fields, a carry out of the fraction raising the exponent
+  // round the packed fields, a carry out of the fraction raising the exponent but not past 65504
   logic [14:0] packed_plain;
   logic [14:0] packed_up;
   logic [14:0] packed_rounded;
 
   assign packed_plain = {exponent, fraction};
-  assign packed_up = packed_plain + 15'd1;
+  assign packed_up = (packed_plain == 15'h7BFF) ? packed_plain : packed_plain + 15'd1;
   assign packed_rounded = round_up ? packed_up : packed_plain;
 
-  // settle NaN, infinity, overflow and the sign of an exact zero
+  // settle NaN, infinity, saturation and the sign of an exact zero
   logic is_nan;
-  logic is_inf;
+  logic infinite;
   logic out_of_range;
+  logic saturated;
   logic inf_sign;
   logic exact_zero;
 
   assign is_nan = product_nan | c_nan | (product_inf & c_inf & subtract);
+  assign infinite = product_inf | c_inf;
   assign out_of_range = product_inf | c_inf | product_big | above[42];
-  assign is_inf = out_of_range | overflow;
+  assign saturated = ~infinite & overflow;
   assign inf_sign = (product_inf | (product_big & ~c_inf)) ? p_sign : (c_inf ? c_sign : sum_sign);
   assign exact_zero = ~above[0];
-  assign finite_sign = exact_zero ? (p_sign & c_sign) : sum_sign;
 
-  // A sum that rounds up past 65504 packs as infinity by itself, so the FP16 result does not
-  // wait for the overflow flag.
+  // The adder sees only part of a big product, so the saturated sum takes the product's sign.
+  assign finite_sign = product_big ? p_sign : (exact_zero ? (p_sign & c_sign) : sum_sign);
+
+  // Only an infinite operand gives infinity, and any other sum beyond 65504 saturates. A sum
+  // that rounds up past 65504 stops there in the increment, so the FP16 result does not wait
+  // for the overflow flag.
   always_comb begin
     if (is_nan) begin
       result_next = 16'h7E00;
     end else if (out_of_range) begin
-      result_next = {inf_sign, 15'h7C00};
+      result_next = {inf_sign, infinite ? 15'h7C00 : 15'h7BFF};
     end else begin
       result_next = {finite_sign, packed_rounded};
     end
   end
 
-  // write the result and the accumulator
-  assign fresh_sign = is_inf ? inf_sign : finite_sign;
-  assign fresh_magnitude = rounded[41:2];
-  assign fresh_inf = is_inf;
+  // Write the result and the accumulator. A saturated sum keeps no rounded bit below those of
+  // 65504, so setting them forwards 65504.
+  assign fresh_sign = infinite ? inf_sign : finite_sign;
+  assign fresh_magnitude = rounded[41:2] | {{11{saturated}}, 29'd0};
+  assign fresh_inf = infinite;
   assign fresh_nan = is_nan;
 
   always_ff @(posedge clk) begin
