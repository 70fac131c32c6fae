--- a/rtl/oce_regs.v
+++ b/rtl/oce_regs.v
@@ -304,22 +304,34 @@
         end
     end
 
-    // Event counters, wrapping
+    // Event counters, saturating at 0xFFFF. A write with every strobe
+    // subtracts bits 15:0 of the written value, stopping at 0; an event in
+    // the same cycle is counted after the subtraction and still stops at
+    // 0xFFFF. The host writes back the value that it read, so an event
+    // counted after the read stays in the counter.
+    wire        drop_write   = write_ok & (bus_addr == ADDR_DROP_COUNT);
+    wire        replay_write = write_ok & (bus_addr == ADDR_REPLAY_COUNT);
+    wire        stray_write  = write_ok & (bus_addr == ADDR_STRAY_COUNT);
+    wire [15:0] drop_left;
+    wire [15:0] replay_left;
+    wire [15:0] stray_left;
+
+    assign drop_left   = !drop_write ? drop_count
+                       : (drop_count > bus_wdata[15:0]) ? drop_count - bus_wdata[15:0] : 16'd0;
+    assign replay_left = !replay_write ? replay_count
+                       : (replay_count > bus_wdata[15:0]) ? replay_count - bus_wdata[15:0] : 16'd0;
+    assign stray_left  = !stray_write ? stray_count
+                       : (stray_count > bus_wdata[15:0]) ? stray_count - bus_wdata[15:0] : 16'd0;
+
     always @(posedge clk) begin
         if (!rst_n) begin
             drop_count <= 16'd0;
             replay_count <= 16'd0;
             stray_count <= 16'd0;
         end else begin
-            if (drop) begin
-                drop_count <= drop_count + 16'd1;
-            end
-            if (replay) begin
-                replay_count <= replay_count + 16'd1;
-            end
-            if (stray) begin
-                stray_count <= stray_count + 16'd1;
-            end
+            drop_count <= (drop && drop_left != 16'hffff) ? drop_left + 16'd1 : drop_left;
+            replay_count <= (replay && replay_left != 16'hffff) ? replay_left + 16'd1 : replay_left;
+            stray_count <= (stray && stray_left != 16'hffff) ? stray_left + 16'd1 : stray_left;
         end
     end
 
