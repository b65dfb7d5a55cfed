--- a/tb/apb_drain_case.sv
+++ b/tb/apb_drain_case.sv
@@ -0,0 +1,101 @@
+// APB accesses against the bridge's drain
+
+module apb_drain_case
+  import baraboo_tb_pkg::*;
+(
+  input logic pclk,
+  input logic apb_sel,
+  input logic apb_enable,
+  input logic apb_ready
+);
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  localparam logic [11:0] UNUSED_OFFSET = 12'h030;
+
+  longint edges = 0;
+  longint setup_edge = -1;
+  longint ready_edge = -1;
+  int accesses = 0;
+  int errors = 0;
+
+  // Mark the pclk edges of setup phases and completions, as the bench's master samples the pins
+  always @(posedge pclk) begin
+    edges++;
+    if (apb_sel && !apb_enable)
+      setup_edge = edges;
+    if (apb_sel && apb_enable && apb_ready)
+      ready_edge = edges;
+  end
+
+  function automatic void error(string message);
+    errors++;
+    baraboo_tb.fail({"APB drain case: ", message});
+  endfunction
+
+  // A follow-up access is posted in the time step in which the master ends the last one, so that its setup phase
+  // takes the first pclk cycle after apb_ready. The bridge then sees it while the acknowledge of the last access
+  // still drains, and must hold it until the drain ends. For a read, value is the data expected.
+  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] value,
+                        input bit error_expected, input bit follow_up);
+    logic [31:0] rdata;
+    bit slverr;
+    bit dropped;
+    longint last_ready;
+    string name;
+    name = $sformatf("%s of %s", write ? "write" : "read", register_name(address));
+    last_ready = ready_edge;
+    baraboo_tb.apb(write, address, write ? value : 32'h0, rdata, slverr, dropped, follow_up);
+    accesses++;
+
+    // Check the timing, without which the access would not meet the drain
+    if (follow_up && setup_edge != last_ready + 1)
+      error($sformatf("the setup phase of the %s came %0d pclk edges after the last apb_ready, not at the next",
+                      name, setup_edge - last_ready));
+
+    // Check the answer
+    if (dropped) begin
+      error($sformatf("the %s got no apb_ready", name));
+      return;
+    end
+    if (slverr != error_expected)
+      error($sformatf("the %s ended %s apb_slverr", name, slverr ? "with" : "without"));
+    if (!write && rdata !== value)
+      error($sformatf("the %s returned %08h, expected %08h", name, rdata, value));
+    baraboo_tb.note($sformatf("APB drain case: %s %s%s, %0d pclk cycles", name,
+                              write ? $sformatf("%08h", value) : $sformatf("returned %08h", rdata),
+                              slverr ? " with apb_slverr" : "", ready_edge - setup_edge + 1));
+  endtask
+
+  task automatic run();
+    errors = 0;
+    accesses = 0;
+    baraboo_tb.note("APB drain case: accesses that start in the cycle after the last one's apb_ready");
+    repeat (4) @(posedge pclk);
+
+    // Write CODE from an idle bus, then read it back at once
+    access(1'b1, REG_CODE, 32'h0000_A5C3, 1'b0, 1'b0);
+    access(1'b0, REG_CODE, 32'h0000_A5C3, 1'b0, 1'b1);
+
+    // Write GAIN_SHIFT at once and read it back at once
+    access(1'b1, REG_GAIN_SHIFT, 32'h0000_0006, 1'b0, 1'b1);
+    access(1'b0, REG_GAIN_SHIFT, 32'h0000_0006, 1'b0, 1'b1);
+
+    // Write ID and read an unused offset at once, both of which end with apb_slverr
+    access(1'b1, REG_ID, 32'h1234_5678, 1'b1, 1'b1);
+    access(1'b0, REG_ID, ID_VALUE, 1'b0, 1'b1);
+    access(1'b0, UNUSED_OFFSET, 32'h0, 1'b1, 1'b1);
+
+    // Restore the reset values for the test
+    access(1'b1, REG_CODE, reset_value(REG_CODE), 1'b0, 1'b1);
+    access(1'b1, REG_GAIN_SHIFT, reset_value(REG_GAIN_SHIFT), 1'b0, 1'b1);
+    access(1'b0, REG_CODE, reset_value(REG_CODE), 1'b0, 1'b1);
+    access(1'b0, REG_GAIN_SHIFT, reset_value(REG_GAIN_SHIFT), 1'b0, 1'b1);
+
+    baraboo_tb.note($sformatf("APB drain case: %0d accesses, %0d of them at once after the last, %0d errors",
+                              accesses, accesses - 1, errors));
+    if ($test$plusargs("apb_drain_only"))
+      baraboo_tb.finish_bench();
+  endtask
+
+endmodule
--- a/tb/baraboo_tb.sv
+++ b/tb/baraboo_tb.sv
@@ -28,6 +28,7 @@
   localparam int LOAD_MIN = 10;
   localparam int LOAD_MAX = 48;
   localparam int LOAD_COLLISION = 30;
+  localparam int READOUT_TURNAROUND = 16;
   localparam int IDLE_START = 34;
   localparam int IDLE_SPREAD = 32;
   localparam longint UNKNOWN_SPREAD = 64'd1 << 40;
@@ -171,6 +172,14 @@
     .scan_out       (scan_out)
   );
 
+  // Directed case of the bridge's drain, from the APB pins, after the power-on reset of every test
+  apb_drain_case drain_case (
+    .pclk       (pclk),
+    .apb_sel    (apb_sel),
+    .apb_enable (apb_enable),
+    .apb_ready  (apb_ready)
+  );
+
   // Bench state
   string test_name;
   int error_count;
@@ -501,6 +510,13 @@
         if (entries[i] != entry && entries[i].lane == entry.lane && entries[i].all_sent &&
             entries[i].last_cycle >= cycle - LOAD_COLLISION && entries[i].last_cycle <= cycle - 6)
           entry.completion_clear = 1'b0;
+
+      // A lane reads out one burst at a time, and its next burst's first word can follow the last word of the one
+      // before by up to READOUT_TURNAROUND cycles, so a word that close was held by that readout
+      foreach (entries[i])
+        if (entries[i] != entry && entries[i].lane == entry.lane && entries[i].accepted &&
+            entries[i].done_cycle >= cycle - READOUT_TURNAROUND)
+          entry.completion_clear = 1'b0;
     end else if (tag != group_entry.tag) begin
       fail($sformatf("estimate of tag %02h inside the eight words of tag %02h: %s", tag, group_entry.tag,
                      estimate_text(word)));
@@ -4067,6 +4083,7 @@
     note($sformatf("test %s, clk period %0.3f ns, pclk period %0.1f ns", test_name, clk_period_ns, PCLK_PERIOD_NS));
     power_on_reset();
     check_reset_values("after the power-on reset");
+    drain_case.run();
     setup_done = 1'b1;
     wait (test_done);
     note($sformatf("test %s ended", test_name));
