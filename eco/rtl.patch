--- a/rtl/baraboo.sv
+++ b/rtl/baraboo.sv
@@ -81,6 +81,7 @@
     logic [8:0]       evict_row;
 
     logic             queued_sample_valid;
+    logic             sample_refused;
     logic [31:0]      queued_sample;
     logic [2:0]       queued_sample_count;
     logic             sample_pop;
@@ -174,7 +175,8 @@
         .arrival    (sample_arrival),
         .count      (queued_sample_count),
         .held_valid (),
-        .held_data  ()
+        .held_data  (),
+        .refused    (sample_refused)
     );
 
     receive_queue #(
@@ -195,7 +197,8 @@
         .arrival    (),
         .count      (),
         .held_valid (word_held_valid),
-        .held_data  (word_held_data)
+        .held_data  (word_held_data),
+        .refused    ()
     );
 
     sample_unit u_sample (
@@ -371,7 +374,8 @@
         .lane_busy     (lane_busy),
         .malformed     (malformed),
         .rejected      (rejected),
-        .done          (done)
+        .done          (done),
+        .refused       (sample_refused)
     );
 
     // Lanes
--- a/rtl/receive_queue.sv
+++ b/rtl/receive_queue.sv
@@ -18,7 +18,8 @@
     output logic                       arrival,
     output logic [$clog2(DEPTH+1)-1:0] count,
     output logic [DEPTH:0]             held_valid,
-    output logic [DEPTH:0][WIDTH-1:0]  held_data
+    output logic [DEPTH:0][WIDTH-1:0]  held_data,
+    output logic                       refused
 );
 
     localparam int POINTER = $clog2(DEPTH);
@@ -110,6 +111,8 @@
     assign out_valid = count_q != '0;
     assign out_data = entries[read_q];
     assign arrival = push;
+    // A word offered and refused at the last edge: valid was high there and ready low
+    assign refused = port_valid_q & ~ready_last_q;
     assign count = count_q;
 
 endmodule
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -26,10 +26,11 @@
     input  logic [3:0]  lane_busy,
     input  logic        malformed,
     input  logic        rejected,
-    input  logic        done
+    input  logic        done,
+    input  logic        refused
 );
 
-    localparam logic [31:0] IDENTIFIER = 32'hBA5C0100;
+    localparam logic [31:0] IDENTIFIER = 32'hBA5C0101;
 
     localparam logic [9:0] INDEX_ID = 10'd0;
     localparam logic [9:0] INDEX_CTRL = 10'd1;
@@ -70,10 +71,11 @@
     logic [23:0] preset_index_q;
     logic        preset_q;
     logic        irq_enable_clk;
-    logic [2:0]  irq_enable_q;
-    logic [2:0]  irq_status_q;
-    logic [2:0]  events;
-    logic [2:0]  cleared;
+    logic [3:0]  irq_enable_q;
+    logic [3:0]  irq_status_q;
+    logic [3:0]  events;
+    logic [3:0]  cleared;
+    logic        enable_last_q;
     logic        irq_q;
     logic [3:0]  lane_busy_q;
     logic [2:0]  count_clk;
@@ -129,8 +131,8 @@
             INDEX_TAIL: value = {8'd0, tail};
             INDEX_CODE: value = {16'd0, code_q};
             INDEX_GAIN_SHIFT: value = {28'd0, gain_shift_q};
-            INDEX_IRQ_STATUS: value = {29'd0, irq_status_q};
-            INDEX_IRQ_ENABLE: value = {29'd0, irq_enable_q};
+            INDEX_IRQ_STATUS: value = {28'd0, irq_status_q};
+            INDEX_IRQ_ENABLE: value = {28'd0, irq_enable_q};
             INDEX_DONE_COUNT: value = done_count_q;
             INDEX_REJECT_COUNT: value = reject_count_q;
             INDEX_MALFORMED_COUNT: value = malformed_count_q;
@@ -209,9 +211,9 @@
 
     always_ff @(posedge irq_enable_clk or negedge rst_n) begin
         if (!rst_n) begin
-            irq_enable_q <= 3'd0;
+            irq_enable_q <= 4'd0;
         end else begin
-            irq_enable_q <= hold_wdata[2:0];
+            irq_enable_q <= hold_wdata[3:0];
         end
     end
 
@@ -241,13 +243,24 @@
         end
     end
 
+    // A refused sample, valid high and ready low at the sample port, counts as a stall in a cycle with the block
+    // enabled. The port's copies of valid and ready and this copy of the enable come one edge after that cycle, so
+    // STALLED reads as set from the second edge after it.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            enable_last_q <= 1'b0;
+        end else begin
+            enable_last_q <= enable_q;
+        end
+    end
+
     // Set status bits on events and clear them by writing ones; an event in the same cycle wins
-    assign events = {done, rejected, malformed};
-    assign cleared = (access && write && !error && index == INDEX_IRQ_STATUS) ? hold_wdata[2:0] : 3'd0;
+    assign events = {refused & enable_last_q, done, rejected, malformed};
+    assign cleared = (access && write && !error && index == INDEX_IRQ_STATUS) ? hold_wdata[3:0] : 4'd0;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            irq_status_q <= 3'd0;
+            irq_status_q <= 4'd0;
             irq_q <= 1'b0;
         end else begin
             irq_status_q <= (irq_status_q & ~cleared) | events;
