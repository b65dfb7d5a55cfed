--- a/rtl/ihp/revision_cells.sv
+++ b/rtl/ihp/revision_cells.sv
@@ -0,0 +1,28 @@
+// Revision cells: a value of eight bits, each from a tie-high and a tie-low cell side by side
+//
+// Each bit reads one cell of its pair and leaves the other's output open, so that a change of the metal between the
+// pair and the bit's wire alone selects the other value. Both cells are kept, by the attribute in synthesis and by the
+// layout's hold on them.
+
+module revision_cells #(
+    parameter logic [7:0] VALUE = 8'h00
+) (
+    output logic [7:0] value
+);
+
+    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+        logic high;
+        logic low;
+
+        (* keep *) sg13g2_tiehi u_high (
+            .L_HI (high)
+        );
+
+        (* keep *) sg13g2_tielo u_low (
+            .L_LO (low)
+        );
+
+        assign value[bit_index] = VALUE[bit_index] ? high : low;
+    end
+
+endmodule
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -30,7 +30,10 @@
     input  logic        refused
 );
 
-    localparam logic [31:0] IDENTIFIER = 32'hBA5C0101;
+    // The identifier's low byte, the minor revision, comes from the revision cells, which a change of metal alone
+    // can set to another value; the upper bytes stay constants of the logic.
+    localparam logic [23:0] IDENTIFIER_HIGH = 24'hBA5C01;
+    localparam logic [7:0] MINOR_REVISION = 8'h01;
 
     localparam logic [9:0] INDEX_ID = 10'd0;
     localparam logic [9:0] INDEX_CTRL = 10'd1;
@@ -58,6 +61,7 @@
     logic [31:0] value;
     logic        response_clk;
     logic [31:0] read_data_q;
+    logic [7:0]  minor_revision;
     logic        read_error_q;
 
     logic        control_clk;
@@ -111,6 +115,13 @@
         end
     end
 
+    // Minor revision, one pair of tie cells a bit behind the kit's wrapper
+    revision_cells #(
+        .VALUE (MINOR_REVISION)
+    ) u_revision (
+        .value (minor_revision)
+    );
+
     // Decode the held address, which stays unchanged while the request is high
     assign index = hold_addr[11:2];
     assign write = hold_write;
@@ -124,7 +135,7 @@
 
     always_comb begin
         case (index)
-            INDEX_ID: value = IDENTIFIER;
+            INDEX_ID: value = {IDENTIFIER_HIGH, minor_revision};
             INDEX_CTRL: value = {24'd0, lane_enable_q, 3'd0, enable_q};
             INDEX_STATUS: value = {24'd0, lane_busy_q, 1'b0, dispatch_busy, full, enable_q};
             INDEX_HEAD: value = {8'd0, head};
--- a/rtl/sky130/revision_cells.sv
+++ b/rtl/sky130/revision_cells.sv
@@ -0,0 +1,24 @@
+// Revision cells: a value of eight bits, each from one tie cell with a high and a low output
+//
+// Each bit reads one output of its cell and leaves the other open, so that a change of the metal between the cell
+// and the bit's wire alone selects the other value. The cells are kept by the attribute in synthesis.
+
+module revision_cells #(
+    parameter logic [7:0] VALUE = 8'h00
+) (
+    output logic [7:0] value
+);
+
+    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
+        logic high;
+        logic low;
+
+        (* keep *) sky130_fd_sc_hd__conb_1 u_tie (
+            .HI (high),
+            .LO (low)
+        );
+
+        assign value[bit_index] = VALUE[bit_index] ? high : low;
+    end
+
+endmodule
