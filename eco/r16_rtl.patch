--- a/rtl/dispatch.sv
+++ b/rtl/dispatch.sv
@@ -56,6 +56,7 @@
     logic [2:0]  arrival_count_q;
     logic [2:0]  arrival_count_d;
     logic        header_next;
+    logic        header_arriving;
     logic [3:0]  passes;
     logic [7:0]  tag;
 
@@ -290,7 +291,13 @@
     assign load_data = load_data_q;
     assign malformed = malformed_q;
     assign rejected = rejected_q;
-    assign busy = count_q != 3'd0;
+    // The block holds a burst from the transfer of its header at the port: while the header is in the port's
+    // register, while the port's count follows the rest of its words, and while the dispatch counts it. The port
+    // holds four words at most, its register included, fewer than a burst's seven, so the dispatch takes a
+    // header before the port has transferred its burst's last word, and one of the counts is set until the
+    // dispatch drops or loads the last word.
+    assign header_arriving = word_arrival & (arrival_count_q == 3'd0) & (word_arriving[31:24] == MARKER);
+    assign busy = (count_q != 3'd0) | (arrival_count_q != 3'd0) | header_arriving;
 
     estimate_merge u_merge (
         .clk          (clk),
