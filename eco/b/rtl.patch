diff --git a/rtl/control/control_load_count.sv b/rtl/control/control_load_count.sv
index 0ee765e..e821536 100644
--- a/rtl/control/control_load_count.sv
+++ b/rtl/control/control_load_count.sv
@@ -20,6 +20,10 @@ module control_load_count
   localparam int FLIGHT_BITS = $clog2(LOAD_LIMIT + 1);
   localparam int UNREAD_BITS = $clog2(RETURN_ENTRIES + 1);
 
+  // The memory takes three reads at a time. The limit is set here and not in the shared package,
+  // and the count keeps the width that LOAD_LIMIT gives it, so that no register changes.
+  localparam int FLIGHT_LIMIT = 3;
+
   logic [FLIGHT_BITS-1:0] flight_now;
   logic [UNREAD_BITS-1:0] unread_now;
   logic [UNREAD_BITS-1:0] arrived_now;
@@ -60,7 +64,7 @@ module control_load_count
     end
   end
 
-  assign at_limit = flight_now >= FLIGHT_BITS'(LOAD_LIMIT);
+  assign at_limit = flight_now >= FLIGHT_BITS'(FLIGHT_LIMIT);
   assign buffer_full = unread_now >= UNREAD_BITS'(RETURN_ENTRIES);
   assign wait_for_data = (unread_now != '0) & (arrived_now == '0);
 
