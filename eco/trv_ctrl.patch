--- a/rtl/trv_ctrl.sv
+++ b/rtl/trv_ctrl.sv
@@ -74,13 +74,36 @@
     .q   (bus_reset)
   );
 
-  // each side also sees the other domain's reset
+  // Each side also sees the other domain's reset. The bus side sees a main
+  // reset at once through reset_to_bus, and its end only when the reset
+  // handshake on crossing_reset has ended.
+  logic reset_to_bus;
+  logic reset_view_bus;
+  logic crossing_reset;
+  logic crossing_reset_bus;
+  logic reset_confirm;
+  logic reset_confirm_main;
+
   trv_sync main_reset_to_bus_sync (
     .clk (hclk),
-    .d   (rst),
-    .q   (main_reset_bus)
+    .d   (reset_to_bus),
+    .q   (reset_view_bus)
   );
 
+  trv_sync crossing_reset_sync (
+    .clk (hclk),
+    .d   (crossing_reset),
+    .q   (crossing_reset_bus)
+  );
+
+  trv_sync reset_confirm_sync (
+    .clk (clk),
+    .d   (reset_confirm),
+    .q   (reset_confirm_main)
+  );
+
+  assign main_reset_bus = reset_view_bus || crossing_reset_bus;
+
   trv_sync bus_reset_to_main_sync (
     .clk (clk),
     .d   (bus_reset),
@@ -241,25 +264,48 @@
   // Handshake, main side (clk)
   // ==========================================================================
 
+  logic reset_owed;
   logic armed;
   logic take;
   logic write_take;
   logic base_allowed;
 
-  // A request still high from before a reset must not be taken as new, so
-  // the request has to be seen low once before anything is taken.
+  // Reset handshake. The crossing stays in reset after rst until the bus side
+  // confirms that it has seen the reset with its request low, so a request
+  // raised before the bus side saw the reset can never be taken. A new reset
+  // waits in reset_owed while the confirmation of the last one is still seen,
+  // because the bus side may not have seen that reset end.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reset_owed <= 1'b1;
+    end else if (crossing_reset) begin
+      reset_owed <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    crossing_reset <= ((rst || reset_owed) && !reset_confirm_main)
+                      || (crossing_reset && (rst || !reset_confirm_main));
+    reset_to_bus   <= rst || crossing_reset;
+    armed          <= !(rst || bus_reset_main || crossing_reset || reset_owed);
+  end
+
+  // The confirmation refers to crossing_reset alone, since reset_to_bus can
+  // fall and rise again with a short rst before crossing_reset rises. It has
+  // no reset, so that a fabric reset cannot stand for the bus side having
+  // seen the end of a main reset. The fabric reset holds the request low.
+  always_ff @(posedge hclk) begin
+    reset_confirm <= crossing_reset_bus && !request;
+  end
+
   assign take         = request_main && armed && !acknowledge && !rst && !bus_reset_main;
   assign write_take   = take && held_write;
   assign base_allowed = !enable && !busy;
 
   always_ff @(posedge clk) begin
     if (rst || bus_reset_main) begin
-      armed       <= 1'b0;
       acknowledge <= 1'b0;
     end else begin
-      if (!request_main) begin
-        armed <= 1'b1;
-      end
       if (take) begin
         acknowledge <= 1'b1;
       end else if (!request_main) begin
