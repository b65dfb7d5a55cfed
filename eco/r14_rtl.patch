--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -33,7 +33,7 @@
     // The identifier's low byte, the minor revision, comes from the revision cells, which a change of metal alone
     // can set to another value; the upper bytes stay constants of the logic.
     localparam logic [23:0] IDENTIFIER_HIGH = 24'hBA5C01;
-    localparam logic [7:0] MINOR_REVISION = 8'h01;
+    localparam logic [7:0] MINOR_REVISION = 8'h02;
 
     localparam logic [9:0] INDEX_ID = 10'd0;
     localparam logic [9:0] INDEX_CTRL = 10'd1;
@@ -75,10 +75,12 @@
     logic [23:0] preset_index_q;
     logic        preset_q;
     logic        irq_enable_clk;
-    logic [3:0]  irq_enable_q;
-    logic [3:0]  irq_status_q;
-    logic [3:0]  events;
-    logic [3:0]  cleared;
+    logic [4:0]  irq_enable_q;
+    logic [4:0]  irq_status_q;
+    logic [4:0]  events;
+    logic [4:0]  cleared;
+    logic        busy;
+    logic        busy_last_q;
     logic        enable_last_q;
     logic        irq_q;
     logic [3:0]  lane_busy_q;
@@ -142,8 +144,8 @@
             INDEX_TAIL: value = {8'd0, tail};
             INDEX_CODE: value = {16'd0, code_q};
             INDEX_GAIN_SHIFT: value = {28'd0, gain_shift_q};
-            INDEX_IRQ_STATUS: value = {28'd0, irq_status_q};
-            INDEX_IRQ_ENABLE: value = {28'd0, irq_enable_q};
+            INDEX_IRQ_STATUS: value = {27'd0, irq_status_q};
+            INDEX_IRQ_ENABLE: value = {27'd0, irq_enable_q};
             INDEX_DONE_COUNT: value = done_count_q;
             INDEX_REJECT_COUNT: value = reject_count_q;
             INDEX_MALFORMED_COUNT: value = malformed_count_q;
@@ -222,9 +224,9 @@
 
     always_ff @(posedge irq_enable_clk or negedge rst_n) begin
         if (!rst_n) begin
-            irq_enable_q <= 4'd0;
+            irq_enable_q <= 5'd0;
         end else begin
-            irq_enable_q <= hold_wdata[3:0];
+            irq_enable_q <= hold_wdata[4:0];
         end
     end
 
@@ -265,13 +267,26 @@
         end
     end
 
+    // The block's work drains when busy, as STATUS reads it (dispatch busy or a lane busy), was set in one cycle and
+    // is clear in the next, whatever CTRL.ENABLE holds. A core reset clears the busy flags and this copy together, so
+    // neither its start nor its end is a drain. IDLE reads as set from the edge that ends the first clear cycle.
+    assign busy = dispatch_busy || lane_busy_q != 4'd0;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            busy_last_q <= 1'b0;
+        end else begin
+            busy_last_q <= busy;
+        end
+    end
+
     // Set status bits on events and clear them by writing ones; an event in the same cycle wins
-    assign events = {refused & enable_last_q, done, rejected, malformed};
-    assign cleared = (access && write && !error && index == INDEX_IRQ_STATUS) ? hold_wdata[3:0] : 4'd0;
+    assign events = {busy_last_q & ~busy, refused & enable_last_q, done, rejected, malformed};
+    assign cleared = (access && write && !error && index == INDEX_IRQ_STATUS) ? hold_wdata[4:0] : 5'd0;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            irq_status_q <= 4'd0;
+            irq_status_q <= 5'd0;
             irq_q <= 1'b0;
         end else begin
             irq_status_q <= (irq_status_q & ~cleared) | events;
