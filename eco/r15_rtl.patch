--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -57,9 +57,12 @@
     end
 
     // Hold address and data from the setup phase until the core has sampled them. No register has bits above 23.
+    // An APB reset clears the request at once while the core may still perform it, so the reset keeps them closed
+    // too: the reset outlasts the core's sample of the request, and the access is then performed as issued or not
+    // at all.
     clock_gate u_hold_gate (
         .clk         (pclk),
-        .enable      (~request_q & ~pending_q),
+        .enable      (rst_n & ~request_q & ~pending_q),
         .test_enable (scan_en),
         .gated_clk   (hold_clk)
     );
--- a/rtl/baraboo.sv
+++ b/rtl/baraboo.sv
@@ -90,6 +90,7 @@
     logic [31:0]      queued_word;
     logic             word_pop;
     logic             word_open;
+    logic             port_open;
     logic [4:0]       word_held_valid;
     logic [4:0][31:0] word_held_data;
 
@@ -189,7 +190,7 @@
         .port_valid (dec_sym_valid),
         .port_ready (dec_sym_ready),
         .port_data  (dec_sym_data),
-        .open       (word_open),
+        .open       (port_open),
         .flush      (1'b0),
         .out_valid  (queued_word_valid),
         .out_data   (queued_word),
@@ -301,6 +302,10 @@
         .word_data       (queued_word),
         .word_pop        (word_pop),
         .word_open       (word_open),
+        .word_arrival    (word_held_valid[4]),
+        .word_arriving   (word_held_data[4]),
+        .port_ready      (dec_sym_ready),
+        .port_open       (port_open),
         .accept_valid    (accept_valid),
         .accept_start    (accept_start),
         .start_held      (start_held),
--- a/rtl/dispatch.sv
+++ b/rtl/dispatch.sv
@@ -10,6 +10,10 @@
     input  logic [31:0]      word_data,
     output logic             word_pop,
     output logic             word_open,
+    input  logic             word_arrival,
+    input  logic [31:0]      word_arriving,
+    input  logic             port_ready,
+    output logic             port_open,
     output logic             accept_valid,
     output logic [23:0]      accept_start,
     output logic             start_held,
@@ -49,6 +53,9 @@
     logic        header_ok;
     logic        take_header;
     logic        take_body;
+    logic [2:0]  arrival_count_q;
+    logic [2:0]  arrival_count_d;
+    logic        header_next;
     logic [3:0]  passes;
     logic [7:0]  tag;
 
@@ -100,14 +107,43 @@
         end
     end
 
-    // Take a header while enabled, even with no lane free, and the start word after it. The other five words
-    // wait for the judgment, and for a lane if the burst is accepted.
-    assign take_header = (count_q == 3'd0) & enable;
+    // Take a header, even with no lane free, and the start word after it. The other five words wait for the
+    // judgment, and for a lane if the burst is accepted. Every word that the port has transferred is taken so,
+    // whatever CTRL.ENABLE holds.
+    assign take_header = count_q == 3'd0;
     assign take_body = (count_q == 3'd1) | ((count_q > 3'd1) & (count_q != 3'd7) & (placed_q | (judged_q & ~granted_q)));
     assign word_open = take_header | take_body;
     assign word_pop = word_valid & word_open;
     assign header_ok = word_data[31:24] == MARKER;
 
+    // CTRL.ENABLE acts where a header is transferred at the port. Follow the words as the port transfers them: the
+    // place in its burst of the next word, 0 where a header or a malformed word comes next. The port's ready for an
+    // edge is set at the edge before, when the word transferred there, if any, is not yet known; so while ENABLE is
+    // clear, the port is kept closed if the next word but one may come at place 0.
+    always_comb begin
+        arrival_count_d = arrival_count_q;
+        if (word_arrival) begin
+            if (arrival_count_q == 3'd0) begin
+                arrival_count_d = word_arriving[31:24] == MARKER ? 3'd1 : 3'd0;
+            end else if (arrival_count_q == 3'd6) begin
+                arrival_count_d = 3'd0;
+            end else begin
+                arrival_count_d = arrival_count_q + 3'd1;
+            end
+        end
+    end
+
+    assign header_next = (arrival_count_d == 3'd0) | ((arrival_count_d == 3'd6) & port_ready);
+    assign port_open = word_open & (enable | ~header_next);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            arrival_count_q <= 3'd0;
+        end else begin
+            arrival_count_q <= arrival_count_d;
+        end
+    end
+
     for (genvar word = 0; word < 7; word++) begin : g_word
         logic [31:0] word_q;
 
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -133,7 +133,7 @@
     assign error = hold_addr[1:0] != 2'd0
                    || index > INDEX_MALFORMED_COUNT
                    || (write && read_only)
-                   || (write && locked && (enable_q || lane_busy_q != 4'd0));
+                   || (write && locked && (enable_q || dispatch_busy || lane_busy_q != 4'd0));
 
     always_comb begin
         case (index)
