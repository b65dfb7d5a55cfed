--- a/tb/baraboo_tb.sv
+++ b/tb/baraboo_tb.sv
@@ -256,7 +256,7 @@
   bit block_disabled;
   bit core_reset_seen;
   logic [2:0] irq_status_model;
-  logic [2:0] irq_enable_model;
+  logic [3:0] irq_enable_model;
   realtime irq_settle_until;
   int irq_hold;
   int irq_unsure;
@@ -570,9 +570,303 @@
     irq_settle_until = $realtime + irq_margin_ns();
   endfunction
 
+  // STALLED (IRQ_STATUS bit 3). A refusal is an edge of clk at which sample_valid is high and sample_ready low
+  // while CTRL.ENABLE is set (its value in the cycle before the edge). It sets STALLED at the next edge, also
+  // against a clear at that edge, and never while the core is in reset. The bench knows the refusals from the
+  // ports, and ENABLE and the clears from its own APB writes and the core resets, but not the edge of clk at which
+  // an access acts in the core: only that it is one edge between the access's setup cycle and its apb_ready. The
+  // model therefore keeps every state that those edges allow. Bit p of stall_paths is set when state
+  // p = {saw1, saw0, done, set, en, st} is possible: st is STALLED, en is CTRL.ENABLE, set tells that the last
+  // edge was a refusal, done that the write in flight has acted, and saw0 and saw1 that STALLED was 0 or 1 at an
+  // edge at which the read in flight may sample it. A completed write keeps the states in which it acted. A
+  // completed read of IRQ_STATUS keeps the states that could have returned its bit 3 and fails if there is none:
+  // each read checks the model and settles what the model had left open, so the doubt lasts one access at most.
+  localparam int STALL_IDLE = 0;
+  localparam int STALL_ENABLE = 1;
+  localparam int STALL_CLEAR = 2;
+  localparam int STALL_READ = 3;
+  localparam int STALL_EITHER = 2;
+  localparam realtime STALL_NEVER = 1.0e18;
+  logic [63:0] stall_paths;
+  int stall_access;
+  bit stall_enable_to;
+  realtime stall_valid_changed;
+  // Since when the model has been sure that STALLED is set, and IRQ_ENABLE bit 3, and since when the APB side
+  // is out of reset
+  realtime stall_set_from;
+  realtime stall_enable_from;
+  realtime presetn_settled_at;
+  longint stall_refusals;
+  longint stall_refusal_cycle;
+  longint stall_unsure_cycles;
+  int stall_rises;
+  int stall_reads;
+  int stall_read_ones;
+  // pclk edges at which irq was checked with STALLED deciding it, with STALLED set, and by the rule that STALLED
+  // alone holds irq high
+  int stall_irq_decided;
+  int stall_irq_high;
+  int stall_irq_held;
+  bit stall_irq_next;
+  bit stall_trace;
+
+  function automatic logic [63:0] stall_one(bit st, bit en, bit done);
+    logic [63:0] paths;
+    paths = 64'h0;
+    paths[{2'b00, done, 1'b0, en, st}] = 1'b1;
+    return paths;
+  endfunction
+
+  // 0 or 1 when every possible state agrees on STALLED (or on ENABLE), else STALL_EITHER. The masks select the
+  // states with st (en) set.
+  function automatic int stall_value();
+    bit can_0;
+    bit can_1;
+    can_1 = |(stall_paths & 64'hAAAA_AAAA_AAAA_AAAA);
+    can_0 = |(stall_paths & 64'h5555_5555_5555_5555);
+    return can_0 && can_1 ? STALL_EITHER : int'(can_1);
+  endfunction
+
+  function automatic int stall_enable_value();
+    bit can_0;
+    bit can_1;
+    can_1 = |(stall_paths & 64'hCCCC_CCCC_CCCC_CCCC);
+    can_0 = |(stall_paths & 64'h3333_3333_3333_3333);
+    return can_0 && can_1 ? STALL_EITHER : int'(can_1);
+  endfunction
+
+  function automatic string stall_text(int value);
+    return value == STALL_EITHER ? "0 or 1" : $sformatf("%0d", value);
+  endfunction
+
+  // Each state marked with the value of STALLED that a read could sample in it: saw1 (bit 5 of the state) where
+  // st is set, saw0 (bit 4) where it is clear
+  function automatic logic [63:0] stall_mark(logic [63:0] paths);
+    logic [63:0] set_states;
+    logic [63:0] clear_states;
+    set_states = paths & 64'hAAAA_AAAA_AAAA_AAAA;
+    clear_states = paths & 64'h5555_5555_5555_5555;
+    return (set_states & 64'hFFFF_FFFF_0000_0000) | ((set_states & 64'h0000_0000_FFFF_FFFF) << 32) |
+           (clear_states & 64'hFFFF_0000_FFFF_0000) | ((clear_states & 64'h0000_FFFF_0000_FFFF) << 16);
+  endfunction
+
+  // One edge with no write in flight and a known refusal: each state moves on its own, and the states with the
+  // same {set, en, st} move together, by one shift
+  function automatic logic [63:0] stall_step(logic [63:0] paths, bit refused);
+    logic [63:0] next;
+    logic [63:0] group;
+    int to;
+    next = 64'h0;
+    for (int g = 0; g < 8; g++) begin
+      group = paths & (64'h0101_0101_0101_0101 << g);
+      to = {29'h0, refused & g[1], g[1], g[0] | g[2]};
+      next |= to >= g ? group << (to - g) : group >> (g - to);
+    end
+    return next;
+  endfunction
+
+  // What the model is sure of changed: the irq checks wait for the output to follow
+  function automatic void stall_note(int was);
+    int after;
+    after = stall_value();
+    if (after == was)
+      return;
+    if (stall_trace)
+      note($sformatf("STALLED %s -> %s (access %0d, ENABLE %s)", stall_text(was), stall_text(after), stall_access,
+                     stall_text(stall_enable_value())));
+    if ($realtime + irq_margin_ns() > irq_settle_until)
+      irq_settle_until = $realtime + irq_margin_ns();
+    if (after == 1) begin
+      stall_set_from = $realtime;
+      if (was == 0)
+        stall_rises++;
+    end else begin
+      stall_set_from = STALL_NEVER;
+    end
+  endfunction
+
+  // One edge of clk. refused is 1 for a sample refused at the edge, 0 for none, and STALL_EITHER when the bench
+  // cannot tell (sample_valid changed at the edge itself, or sample_ready is unknown).
+  function automatic void stall_edge(int refused);
+    logic [63:0] paths;
+    logic [63:0] next;
+    bit st;
+    bit en;
+    bit set;
+    bit refusal;
+    paths = stall_access == STALL_READ ? stall_mark(stall_paths) : stall_paths;
+    if ((stall_access == STALL_IDLE || stall_access == STALL_READ) && refused != STALL_EITHER) begin
+      next = stall_step(paths, refused == 1);
+      stall_paths = stall_access == STALL_READ ? stall_mark(next) : next;
+      return;
+    end
+    next = 64'h0;
+    for (int p = 0; p < 64; p++)
+      if (paths[p])
+        for (int r = 0; r < 2; r++)
+          if (refused == STALL_EITHER || refused == r) begin
+            st = p[0];
+            en = p[1];
+            set = p[2];
+            refusal = r == 1 && en;
+            // The access in flight does not act at this edge; a refusal at the last edge sets STALLED
+            next[{p[5:3], refusal, en, st | set}] = 1'b1;
+            // It acts at this edge: ENABLE takes its new value after the edge, and a clear loses against the set
+            if (!p[3] && stall_access == STALL_ENABLE)
+              next[{p[5:4], 1'b1, refusal, stall_enable_to, st | set}] = 1'b1;
+            if (!p[3] && stall_access == STALL_CLEAR)
+              next[{p[5:4], 1'b1, refusal, en, set}] = 1'b1;
+          end
+    stall_paths = stall_access == STALL_READ ? stall_mark(next) : next;
+  endfunction
+
+  // The core in reset: STALLED and ENABLE are 0. A write in flight may have acted before the reset or act after
+  // it; a read in flight may have been answered before it.
+  function automatic void stall_reset();
+    int was;
+    logic [1:0] saw;
+    was = stall_value();
+    saw = 2'b00;
+    for (int p = 0; p < 64; p++)
+      if (stall_paths[p])
+        saw |= p[5:4];
+    stall_paths = 64'h0;
+    stall_paths[{saw, 4'b0000}] = 1'b1;
+    stall_paths[{saw, 4'b1000}] = 1'b1;
+    if (stall_access == STALL_READ)
+      stall_paths = stall_mark(stall_paths);
+    stall_note(was);
+  endfunction
+
+  // An APB access enters its setup cycle
+  function automatic void stall_open(bit write, logic [11:0] address, logic [31:0] data);
+    stall_access = STALL_IDLE;
+    if (write && address == REG_CTRL) begin
+      stall_access = STALL_ENABLE;
+      stall_enable_to = data[0];
+    end else if (write && address == REG_IRQ_STATUS && data[3]) begin
+      stall_access = STALL_CLEAR;
+    end else if (!write && address == REG_IRQ_STATUS) begin
+      stall_access = STALL_READ;
+      stall_paths = stall_mark(stall_paths);
+    end
+    if (write && address == REG_IRQ_ENABLE && !(irq_enable_model[3] && data[3]))
+      stall_enable_from = STALL_NEVER;
+  endfunction
+
+  // The access ends: completed at apb_ready without apb_slverr, or not (apb_slverr, dropped), when a write may
+  // or may not have acted
+  function automatic void stall_close(bit completed, logic [31:0] rdata);
+    logic [63:0] kept;
+    logic [1:0] saw;
+    int was;
+    was = stall_value();
+    kept = 64'h0;
+    saw = 2'b00;
+    for (int p = 0; p < 64; p++)
+      if (stall_paths[p]) begin
+        saw |= p[5:4];
+        if (!completed || stall_access == STALL_IDLE || (stall_access == STALL_READ ? p[4 + rdata[3]] : p[3]))
+          kept[p & 7] = 1'b1;
+      end
+    if (completed && stall_access == STALL_READ) begin
+      stall_reads++;
+      if (rdata[3])
+        stall_read_ones++;
+    end
+    if (kept == 64'h0) begin
+      if (stall_access == STALL_READ)
+        fail($sformatf("IRQ_STATUS reads %08h: STALLED %0d, the bench expects %s through the read (%0d refusals with ENABLE set, the last at cycle %0d; ENABLE %s)",
+                       rdata, rdata[3], saw == 2'b11 ? "0 or 1" : saw[1] ? "1" : "0", stall_refusals,
+                       stall_refusal_cycle, stall_text(stall_enable_value())));
+      else
+        fail("the bench's STALLED model has no state in which the write acted");
+      // Go on from what the block shows
+      for (int p = 0; p < 64; p++)
+        if (stall_paths[p])
+          kept[{p[2:1], stall_access == STALL_READ ? rdata[3] : p[0]}] = 1'b1;
+    end
+    stall_paths = kept;
+    stall_access = STALL_IDLE;
+    stall_note(was);
+  endfunction
+
+  // The bench's own check that a directed step reached the state it means to test
+  function automatic void stall_require(int value, string context_text);
+    if (stall_value() != value)
+      fail($sformatf("the bench expected STALLED %0d %s, its model gives %s", value, context_text,
+                     stall_text(stall_value())));
+  endfunction
+
+  // Refusals at each edge. A driver that changes sample_valid at the edge itself races the design's input
+  // register: a change before the edge is judged in this time step is seen here, and a change after it makes the
+  // edge be judged again from the state before it, with the refusal unknown.
+  realtime stall_edge_time = -1.0;
+  logic [63:0] stall_edge_paths;
+  bit stall_edge_ready;
+
+  function automatic void stall_judge(logic valid, logic ready);
+    int refused;
+    int was;
+    was = stall_value();
+    if (ready === 1'b1 || (valid === 1'b0 && stall_valid_changed != $realtime))
+      refused = 0;
+    else if (valid === 1'b1 && ready === 1'b0 && stall_valid_changed != $realtime)
+      refused = 1;
+    else
+      refused = STALL_EITHER;
+    if (refused == 1 && stall_enable_value() == 1) begin
+      stall_refusals++;
+      stall_refusal_cycle = cycle;
+    end
+    stall_edge(refused);
+    stall_note(was);
+  endfunction
+
+  always @(sample_valid) begin
+    stall_valid_changed = $realtime;
+    if (stall_edge_time == $realtime && rst_n === 1'b1) begin
+      stall_paths = stall_edge_paths;
+      stall_judge(sample_valid, stall_edge_ready);
+    end
+  end
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      stall_reset();
+      stall_edge_time = -1.0;
+    end else begin
+      stall_edge_time = $realtime;
+      stall_edge_paths = stall_paths;
+      stall_edge_ready = sample_ready;
+      stall_judge(sample_valid, sample_ready);
+    end
+    if (stall_value() == STALL_EITHER)
+      stall_unsure_cycles++;
+  end
+
+  always @(negedge rst_n)
+    stall_reset();
+
+  // irq as the model gives it: 0, 1, or STALL_EITHER while STALLED alone decides it and the model is unsure
+  function automatic int irq_expected();
+    if ((irq_status_model & irq_enable_model[2:0]) != 3'b000)
+      return 1;
+    if (!irq_enable_model[3])
+      return 0;
+    return stall_value();
+  endfunction
+
+  function automatic string irq_status_text();
+    int value;
+    value = stall_value();
+    return $sformatf("%s%03b", value == STALL_EITHER ? "?" : value == 1 ? "1" : "0", irq_status_model);
+  endfunction
+
   // Outputs are judged from the second edge on, once the reset has acted on a random start state
   int pclk_edges = 0;
   always @(posedge pclk) begin
+    int expected;
     pclk_edges++;
     if (pclk_edges < 2) begin
     end else if (!presetn) begin
@@ -580,18 +874,40 @@
         fail("apb_ready high during the APB reset");
       if (irq)
         fail("irq high during the APB reset");
-    end else if (irq_hold == 0 && irq_unsure <= 0 && $realtime > irq_settle_until) begin
-      if (irq !== |(irq_status_model & irq_enable_model))
-        fail($sformatf("irq is %b with IRQ_STATUS %03b and IRQ_ENABLE %03b", irq, irq_status_model,
-                       irq_enable_model));
+    end else begin
+      if (irq_hold == 0 && irq_unsure <= 0 && $realtime > irq_settle_until) begin
+        expected = irq_expected();
+        if (expected != STALL_EITHER && irq !== expected[0])
+          fail($sformatf("irq is %b with IRQ_STATUS %s and IRQ_ENABLE %04b", irq, irq_status_text(),
+                         irq_enable_model));
+        if (expected != STALL_EITHER && irq_enable_model[3] &&
+            (irq_status_model & irq_enable_model[2:0]) == 3'b000) begin
+          stall_irq_decided++;
+          if (expected == 1)
+            stall_irq_high++;
+        end
+      end
+      // STALLED alone holds irq high, also through writes of the interrupt registers and while rejections are
+      // pending, so a clear that met a refusal must leave no gap
+      if ($realtime > presetn_settled_at && $realtime > stall_set_from + irq_margin_ns() &&
+          $realtime > stall_enable_from + irq_margin_ns()) begin
+        stall_irq_held++;
+        if (irq !== 1'b1)
+          fail($sformatf("irq is %b with STALLED set since %0.3f ns and IRQ_ENABLE bit 3 since %0.3f ns", irq,
+                         stall_set_from, stall_enable_from));
+      end
     end
   end
 
-  always @(negedge presetn)
+  always @(negedge presetn) begin
     irq_settle_until = $realtime + 1.0e9;
+    presetn_settled_at = STALL_NEVER;
+  end
 
-  always @(posedge presetn)
+  always @(posedge presetn) begin
     irq_settle_until = $realtime + 8 * PCLK_PERIOD_NS;
+    presetn_settled_at = $realtime + 8 * PCLK_PERIOD_NS;
+  end
 
   // Watchdog
   initial begin
@@ -604,6 +920,10 @@
 
   task automatic finish_bench();
     note($sformatf("APB access length %0d to %0d pclk cycles", apb_cycles_min, apb_cycles_max));
+    note($sformatf("STALLED: %0d refusals with ENABLE set, set %0d times from a sure 0, %0d reads of IRQ_STATUS checked it (%0d read 1), the model unsure in %0d cycles",
+                   stall_refusals, stall_rises, stall_reads, stall_read_ones, stall_unsure_cycles));
+    note($sformatf("STALLED: irq checked at %0d pclk edges with STALLED enabled and deciding it (%0d high), and held high by STALLED alone at %0d",
+                   stall_irq_decided, stall_irq_high, stall_irq_held));
     if (error_count == 0) begin
       $display("BENCH PASS");
       $finish;
@@ -632,6 +952,7 @@
     end
     if (irq_register)
       irq_hold++;
+    stall_open(write, address, data);
     apb_sel = 1'b1;
     apb_enable = 1'b0;
     apb_write = write;
@@ -644,6 +965,7 @@
       apb_sel = 1'b0;
       apb_enable = 1'b0;
       dropped = 1'b1;
+      stall_close(1'b0, 32'h0);
     end else begin
       apb_enable = 1'b1;
       count = 0;
@@ -668,6 +990,7 @@
           break;
         end
       end
+      stall_close(!dropped && !slverr, rdata);
       if (presetn) begin
         #(APB_DRIVE_NS);
         apb_sel = 1'b0;
@@ -688,9 +1011,11 @@
     if (irq_register) begin
       irq_hold--;
       if (!slverr && !dropped) begin
-        if (address == REG_IRQ_ENABLE)
-          irq_enable_model = data[2:0];
-        else
+        if (address == REG_IRQ_ENABLE) begin
+          irq_enable_model = data[3:0];
+          if (data[3] && stall_enable_from == STALL_NEVER)
+            stall_enable_from = $realtime;
+        end else
           irq_status_model = irq_status_model & ~data[2:0];
       end
       irq_settle_until = $realtime + irq_margin_ns();
@@ -823,11 +1148,15 @@
       fail($sformatf("read of %s ended without apb_slverr (data %08h)", register_name(address), data));
   endtask
 
+  // Bit 3 of IRQ_STATUS is left out here: every read of IRQ_STATUS checks it against the STALLED model
   task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string context_text = "");
     logic [31:0] data;
+    logic [31:0] mask;
+    mask = address == REG_IRQ_STATUS ? ~32'(IRQ_STALLED) : 32'hFFFF_FFFF;
     reg_read(address, data);
-    if (data != expected)
-      fail($sformatf("%s reads %08h, expected %08h %s", register_name(address), data, expected, context_text));
+    if ((data & mask) != (expected & mask))
+      fail($sformatf("%s reads %08h, expected %08h %s", register_name(address), data, expected & mask,
+                     context_text));
   endtask
 
   task automatic check_reset_values(input string context_text);
@@ -838,6 +1167,13 @@
     end
   endtask
 
+  // IRQ_ENABLE with the scenario's bits 2:0, and STALLED's bit 3 in every other write, starting with it set, so
+  // that every run checks irq with STALLED enabled and most with it disabled too
+  task automatic irq_enable_write(input logic [2:0] bits);
+    reg_write(REG_IRQ_ENABLE, {28'h0, stall_irq_next, bits});
+    stall_irq_next = !stall_irq_next;
+  endtask
+
   // Resets
   task automatic core_reset_effects();
     traffic_abort = 1'b1;
@@ -850,7 +1186,8 @@
     tally_reject = 0;
     tally_malformed = 0;
     irq_status_model = 3'b000;
-    irq_enable_model = 3'b000;
+    irq_enable_model = 4'b0000;
+    stall_enable_from = STALL_NEVER;
     irq_unsure = 0;
     irq_settle_until = $realtime + 4 * PCLK_PERIOD_NS + 1.0;
     for (int tag = 0; tag < 256; tag++)
@@ -1317,6 +1654,12 @@
             align();
         end else begin
           wait_cycles(entry.delay);
+          // A burst that must be accepted waits until its samples are surely in the window, 24 cycles after the
+          // transfer of the sample that completes its last word. (Bursts sent with no delay relied on a shorter
+          // latency, which the phase of the samples against the bank slots decides.)
+          if (!entry.expect_reject && completing < n_samples)
+            while (cycle < sample_cycle[completing] + 24 && !traffic_abort)
+              align();
         end
       end else begin
         wait_cycles(entry.delay);
@@ -1406,8 +1749,10 @@
     reg_check(REG_HEAD, cfg_preset, "after the preset");
     reg_check(REG_TAIL, cfg_preset, "after the preset");
     reg_check(REG_CTRL, case_lane_enable << 4);
-    if (clear_status)
-      reg_write(REG_IRQ_STATUS, 32'h7);
+    if (clear_status) begin
+      reg_write(REG_IRQ_STATUS, 32'hF);
+      reg_check(REG_IRQ_STATUS, 32'h0, "after the clear before the case");
+    end
     block_disabled = 1'b1;
   endtask
 
@@ -1434,12 +1779,33 @@
       entry_thread();
     join_none
     @(posedge clk);
+    // The first sample is offered, and refused, while ENABLE is still clear: STALLED stays as it was
+    irq_status_poll("with a sample offered before the enable");
     core_quiet = 1'b0;
     block_disabled = 1'b0;
     reg_write(REG_CTRL, (case_lane_enable << 4) | 1);
     reg_read(REG_STATUS, data);
     if (data[0] != 1'b1 || data[3] != 1'b0 || data[31:8] != 24'h0)
       fail($sformatf("STATUS reads %08h after the enable", data));
+    // A sample offered before the enable may be refused, or not, in the cycles after ENABLE is set: read first
+    // what STALLED did, so that the model is sure of it from here on
+    irq_status_poll("after the enable");
+    // and clear it, once irq has had time to show it, so that STALLED in the case tells of the refusals of a
+    // running block
+    repeat (10) @(posedge pclk);
+    reg_write(REG_IRQ_STATUS, 32'(IRQ_STALLED));
+  endtask
+
+  // IRQ_STATUS read while traffic runs. STALLED is checked against the model as in every read; of the other
+  // bits, those that the bench saw set before the read must read 1, and those that a pending event may set are
+  // free.
+  task automatic irq_status_poll(input string context_text);
+    logic [31:0] data;
+    logic [2:0] seen;
+    seen = irq_status_model;
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[31:4] != 28'h0 || (data[2:0] & seen) != seen)
+      fail($sformatf("IRQ_STATUS reads %08h %s, with bits %03b set before the read", data, context_text, seen));
   endtask
 
   function automatic bit traffic_done();
@@ -1489,6 +1855,9 @@
         tail_offset + 2 * WINDOW_WORDS + 4 < sent_before)
       fail($sformatf("TAIL reads %08h with %0d residuals and %0d to %0d samples from %06h", tail,
                      residuals_before, sent_before, samples_sent, cfg_preset));
+    // STALLED against the model while the traffic runs, and irq with its enable turned each poll
+    irq_status_poll("while polling");
+    reg_write(REG_IRQ_ENABLE, {28'h0, !irq_enable_model[3], irq_enable_model[2:0]});
   endtask
 
   task automatic wait_traffic(input longint limit_cycles = 0);
@@ -2402,7 +2771,7 @@
     real mean;
     real rate;
     longint first_cycle;
-    reg_write(REG_IRQ_ENABLE, 32'h7);
+    irq_enable_write(3'h7);
     poll_registers = 1'b1;
     lanes_seen = 0;
     load_case("workload");
@@ -2439,7 +2808,7 @@
     tight_count = 0;
     tight_tried = 0;
     tight_wanted = 0;
-    reg_write(REG_IRQ_ENABLE, 32'h4);
+    irq_enable_write(3'h4);
     poll_registers = 1'b1;
     foreach (single_lane_cases[c]) begin
       load_case(single_lane_cases[c]);
@@ -2536,7 +2905,7 @@
   endtask
 
   task automatic test_passes_freq();
-    reg_write(REG_IRQ_ENABLE, 32'h4);
+    irq_enable_write(3'h4);
     poll_registers = 1'b1;
     run_case("passes_freq", 'hF);
     off_frequency_passes();
@@ -2570,7 +2939,7 @@
   endtask
 
   task automatic test_backpressure();
-    reg_write(REG_IRQ_ENABLE, 32'h6);
+    irq_enable_write(3'h6);
     load_case("single_odd");
     case_lane_enable = 'h3;
     residual_ready_mode = READY_RANDOM;
@@ -2583,11 +2952,154 @@
     start_traffic();
     wait_traffic();
     finish_case();
+    stall_directed();
+  endtask
+
+  // STALLED, directed (revision 1.1). A burst of four passes holds the tail (the fence) until sample_ready falls
+  // under an offered sample, and residual_ready is then held low too. With the sample refused at every edge:
+  // STALLED is set and irq stays low while IRQ_ENABLE bit 3 is clear, and rises once it is set; clears, each of
+  // which meets a refusal at its edge, leave STALLED set and irq high without a gap. With ENABLE cleared under the
+  // refused sample, a clear holds and nothing sets STALLED; once ENABLE is set again, the refusals set it again.
+  // irq falls when bit 3 is disabled. The case then runs to its end against the bench's model. Last, a core reset
+  // with a sample offered through it leaves STALLED clear, and ID reads revision 1.1.
+  task automatic stall_directed();
+    localparam int CLEARS = 16;
+    logic [31:0] data;
+    int sent;
+    int fence;
+    note("STALLED: a burst of four passes holds the tail until sample_ready falls under an offered sample");
+    load_case("small");
+    exact_residuals = 1'b0;
+    foreach (entries[i])
+      entries[i].exact = 1'b0;
+    entries[1].words[0][15:12] = 4'd4;
+    entries[1].passes = 4;
+    fence = entries[1].start & ~1;
+    model_entries();
+    residual_ready_mode = READY_HIGH;
+    estimate_ready_mode = READY_HIGH;
+    input_gaps = 1'b0;
+    poll_registers = 1'b0;
+    // MALFORMED and REJECTED enabled, which nothing sets here, STALLED not
+    reg_write(REG_IRQ_ENABLE, 32'h3);
+    configure_case();
+    start_traffic();
+
+    // The fence alone stops the samples
+    while (!entries[1].all_sent && !traffic_abort)
+      @(posedge clk);
+    do begin
+      sent = samples_sent;
+      repeat (200) @(posedge clk);
+    end while (samples_sent != sent && !traffic_abort);
+    reg_read(REG_STATUS, data);
+    if (data[1:0] != 2'b11 || data[7:4] == 4'h0)
+      fail($sformatf("STATUS reads %08h with the window held full by a resident burst", data));
+    reg_check(REG_TAIL, fence, "with the window held full by the burst at the fence");
+    residual_ready_mode = READY_LOW;
+    repeat (50) @(posedge clk);
+    if (sample_valid !== 1'b1 || sample_ready !== 1'b0)
+      fail($sformatf("sample_valid %b and sample_ready %b: the bench meant to hold a sample refused", sample_valid,
+                     sample_ready));
+    note($sformatf("sample %0d refused with the tail at %06h and residual_ready low", samples_sent, fence));
+
+    // STALLED set, irq low while its enable is clear
+    stall_require(1, "with a sample refused and ENABLE set");
+    irq_status_poll("with a sample refused");
+    repeat (8) @(posedge pclk);
+    if (irq !== 1'b0)
+      fail($sformatf("irq is %b with STALLED set and IRQ_ENABLE %04b", irq, irq_enable_model));
+
+    // irq rises with STALLED enabled
+    reg_write(REG_IRQ_ENABLE, 32'h3 | 32'(IRQ_STALLED));
+    repeat (6) @(posedge pclk);
+    if (irq !== 1'b1)
+      fail($sformatf("irq is %b with STALLED set and IRQ_ENABLE %04b", irq, irq_enable_model));
+
+    // Clears while the stall goes on: each meets a refusal at its edge and leaves STALLED set, which reads as set
+    // after it. The irq check at each pclk edge would see a gap that a clear winning over the refusal leaves, if a
+    // pclk edge falls into that one cycle.
+    for (int i = 0; i < CLEARS; i++) begin
+      reg_write(REG_IRQ_STATUS, 32'(IRQ_STALLED));
+      stall_require(1, "after a clear that met a refusal");
+      irq_status_poll("after a clear that met a refusal");
+      repeat (i % 4) @(posedge clk);
+    end
+    if (sample_valid !== 1'b1 || sample_ready !== 1'b0 || samples_sent != sent)
+      fail("the sample link moved during the clears");
+    note($sformatf("%0d clears of STALLED, each at a refused sample, left it set and irq high", CLEARS));
+
+    // ENABLE clear under the refused sample: a clear holds
+    reg_write(REG_CTRL, case_lane_enable << 4);
+    block_disabled = 1'b1;
+    reg_write(REG_IRQ_STATUS, 32'(IRQ_STALLED));
+    stall_require(0, "after a clear with ENABLE clear");
+    repeat (300) @(posedge clk);
+    if (sample_valid !== 1'b1 || sample_ready !== 1'b0)
+      fail($sformatf("sample_valid %b and sample_ready %b with ENABLE clear: the bench meant to keep offering",
+                     sample_valid, sample_ready));
+    irq_status_poll("with ENABLE clear and a sample refused");
+    if (irq !== 1'b0)
+      fail($sformatf("irq is %b with STALLED clear and IRQ_ENABLE %04b", irq, irq_enable_model));
+    note("STALLED stayed clear for 300 cycles of refusals with ENABLE clear");
+
+    // ENABLE set again: the stall goes on and sets STALLED again
+    block_disabled = 1'b0;
+    reg_write(REG_CTRL, (case_lane_enable << 4) | 1);
+    repeat (3) @(posedge clk);
+    stall_require(1, "once ENABLE is set again under the refused sample");
+    irq_status_poll("once ENABLE is set again");
+    repeat (6) @(posedge pclk);
+    if (irq !== 1'b1)
+      fail($sformatf("irq is %b with STALLED set again and IRQ_ENABLE %04b", irq, irq_enable_model));
+
+    // STALLED disabled: irq falls, STALLED stays
+    reg_write(REG_IRQ_ENABLE, 32'h3);
+    repeat (6) @(posedge pclk);
+    if (irq !== 1'b0)
+      fail($sformatf("irq is %b with STALLED set and IRQ_ENABLE %04b", irq, irq_enable_model));
+    irq_status_poll("with STALLED disabled");
+    reg_check(REG_ID, ID_VALUE, "during the stall");
+
+    // Let the case run out
+    reg_write(REG_IRQ_ENABLE, 32'h4 | 32'(IRQ_STALLED));
+    residual_ready_mode = READY_RANDOM;
+    residual_duty = 70;
+    wait_traffic();
+    finish_case();
+
+    // A core reset with samples flowing, and a sample offered on through the reset and after it. (A core reset
+    // with STALLED set under a full window is reset_core's.)
+    note("STALLED: a core reset with a sample offered through it");
+    load_case("small");
+    exact_residuals = 1'b0;
+    partial_run = 1'b1;
+    reg_write(REG_IRQ_ENABLE, 32'(IRQ_STALLED));
+    configure_case();
+    start_traffic();
+    repeat (500) @(posedge clk);
+    #(1.3);
+    rst_n = 1'b0;
+    core_reset_effects();
+    wait_threads();
+    align();
+    sample_valid = 1'b1;
+    sample_data = sample_mem[0][31:0];
+    #(minimum_reset_ns());
+    rst_n = 1'b1;
+    repeat (200) @(posedge clk);
+    check_reset_values("after a core reset with a sample offered through it");
+    stall_require(0, "after a core reset with a sample offered through it");
+    if (irq !== 1'b0)
+      fail($sformatf("irq is %b after the core reset", irq));
+    align();
+    sample_valid = 1'b0;
+    note("STALLED stayed clear through a core reset with a sample offered and after it");
   endtask
 
   task automatic test_wrap();
     poll_registers = 1'b1;
-    reg_write(REG_IRQ_ENABLE, 32'h4);
+    irq_enable_write(3'h4);
     run_case("wrap", 'h6);
     run_case("wrap_odd", 'hC);
   endtask
@@ -2598,7 +3110,7 @@
     Entry first;
     Entry second;
     poll_registers = 1'b1;
-    reg_write(REG_IRQ_ENABLE, 32'h4);
+    irq_enable_write(3'h4);
     note("overlap on one lane; two lanes on shared words follow with identical starts, and the workload has them too");
     run_case("overlap", 1);
 
@@ -2663,9 +3175,10 @@
     reg_check(REG_HEAD, 32'h0012_3457);
     reg_check(REG_TAIL, 32'h0012_3457);
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
-    reg_check(REG_IRQ_ENABLE, 32'h0);
+    reg_check(REG_IRQ_ENABLE, 32'h8, "after writing ones to bit 3 and its unused bits");
     reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
     reg_check(REG_IRQ_STATUS, 32'h0);
+    stall_require(0, "on an idle block");
 
     // The case, with rejections and malformed words of the bench's own
     load_case("reject");
@@ -2698,7 +3211,7 @@
       end
     note($sformatf("reject case with %0d entries of the bench added", entries.size() - count));
 
-    reg_write(REG_IRQ_ENABLE, 32'h3);
+    irq_enable_write(3'h3);
     configure_case();
     start_traffic();
 
@@ -2732,6 +3245,15 @@
       block_disabled = 1'b1;
       note("the rest of the held burst was taken with ENABLE clear");
       repeat (400) @(posedge clk);
+
+      // STALLED, once read, holds its value while disabled; cleared, it stays clear, samples offered or not
+      irq_status_poll("while disabled");
+      reg_write(REG_IRQ_STATUS, 32'(IRQ_STALLED));
+      stall_require(0, "after a clear with ENABLE clear");
+      repeat (100) @(posedge clk);
+      irq_status_poll("while disabled, after a clear of STALLED");
+      note($sformatf("STALLED cleared while disabled, sample_valid %b and sample_ready %b", sample_valid,
+                     sample_ready));
       reg_read(REG_STATUS, data);
       if (data[0] != 1'b0 || data[2] != 1'b0 || data[7:4] == 4'h0)
         fail($sformatf("STATUS reads %08h while disabled with a burst resident and none in transit", data));
@@ -2762,6 +3284,16 @@
     reg_write(REG_IRQ_STATUS, 32'h2);
     reg_check(REG_IRQ_STATUS, 32'h0);
     repeat (8) @(posedge pclk);
+
+    // STALLED, on its own in IRQ_ENABLE, and cleared with the sample link idle
+    reg_write(REG_IRQ_ENABLE, 32'(IRQ_STALLED));
+    repeat (8) @(posedge pclk);
+    reg_write(REG_IRQ_STATUS, 32'h7);
+    reg_check(REG_IRQ_STATUS, 32'h0);
+    reg_write(REG_IRQ_STATUS, 32'(IRQ_STALLED));
+    reg_check(REG_IRQ_STATUS, 32'h0);
+    stall_require(0, "after a clear with the sample link idle");
+    repeat (8) @(posedge pclk);
     reg_check(REG_REJECT_COUNT, tally_reject);
     note($sformatf("irq followed IRQ_STATUS and IRQ_ENABLE; %0d rejected, %0d malformed words", tally_reject,
                    tally_malformed));
@@ -2777,7 +3309,7 @@
     Entry entry;
     Entry late;
     poll_registers = 1'b0;
-    reg_write(REG_IRQ_ENABLE, 32'h6);
+    irq_enable_write(3'h6);
 
     // The case burst that starts at the tail of a full window
     load_case("tail");
@@ -2890,9 +3422,9 @@
     bit dropped;
     int tail_before;
     poll_registers = 1'b0;
-    reg_write(REG_IRQ_ENABLE, 32'h4);
+    irq_enable_write(3'h4);
     fill_lane();
-    reg_write(REG_IRQ_ENABLE, 32'h4);
+    irq_enable_write(3'h4);
     note("core reset during an APB access, with bursts resident");
 
     // Assert the core reset in the first access cycle of a read
@@ -2937,7 +3469,7 @@
 
     // Preset and resume
     note("preset and resume after the core reset");
-    reg_write(REG_IRQ_ENABLE, 32'h4);
+    irq_enable_write(3'h4);
     load_case("small");
     configure_case();
     start_traffic();
@@ -2953,7 +3485,7 @@
     int sent;
     Entry entry;
     note("core reset with residual_ready and dec_est_ready held low and the window full");
-    reg_write(REG_IRQ_ENABLE, 32'h6);
+    irq_enable_write(3'h6);
     load_case("small");
     exact_residuals = 1'b0;
     partial_run = 1'b1;
@@ -2991,7 +3523,7 @@
     repeat (200) @(posedge clk);
 
     // The next case runs bit for bit from an empty window
-    reg_write(REG_IRQ_ENABLE, 32'h4);
+    irq_enable_write(3'h4);
     load_case("small");
     configure_case();
     start_traffic();
@@ -3075,9 +3607,9 @@
     bit slverr;
     bit dropped;
     int length;
-    logic [2:0] enable_before;
+    logic [3:0] enable_before;
     poll_registers = 1'b0;
-    reg_write(REG_IRQ_ENABLE, 32'h4);
+    irq_enable_write(3'h4);
     load_case("small");
     configure_case();
     start_traffic();
@@ -3090,7 +3622,7 @@
     note($sformatf("APB reset in each of the %0d cycles of an access", length));
     for (int point = 0; point < length; point++) begin
       enable_before = irq_enable_model;
-      value = (point & 1) ? 32'h5 : 32'h4;
+      value = (point & 1) ? 32'h5 : 32'hC;
       irq_hold++;
       fork
         begin
@@ -3115,17 +3647,18 @@
         fail($sformatf("the first access after the APB reset at point %0d returned %08h, apb_slverr %b", point,
                        rdata, slverr));
       reg_read(REG_IRQ_ENABLE, rdata);
-      if (point[1] && rdata[2:0] != enable_before && rdata != value)
-        fail($sformatf("IRQ_ENABLE reads %08h after a dropped write of %08h over %03b", rdata, value, enable_before));
-      if (!point[1] && rdata[2:0] != enable_before)
+      if (point[1] && rdata[3:0] != enable_before && rdata != value)
+        fail($sformatf("IRQ_ENABLE reads %08h after a dropped write of %08h over %04b", rdata, value, enable_before));
+      if (!point[1] && rdata[3:0] != enable_before)
         fail($sformatf("IRQ_ENABLE reads %08h after a dropped read", rdata));
-      irq_enable_model = rdata[2:0];
+      irq_enable_model = rdata[3:0];
+      stall_enable_from = rdata[3] ? $realtime : STALL_NEVER;
       irq_settle_until = $realtime + irq_margin_ns();
       irq_hold--;
       repeat ($urandom_range(7)) @(posedge pclk);
     end
     note("APB reset alone in the middle of traffic");
-    reg_write(REG_IRQ_ENABLE, 32'h4);
+    irq_enable_write(3'h4);
     wait_traffic();
     finish_case();
   endtask
@@ -3141,7 +3674,7 @@
     note($sformatf("minimum reset length %0.1f ns", length));
 
     // Core reset alone, with a burst resident in lane 3
-    reg_write(REG_IRQ_ENABLE, 32'h4);
+    irq_enable_write(3'h4);
     load_case("small");
     case_lane_enable = 'hC;
     configure_case();
@@ -3159,7 +3692,7 @@
     check_reset_values("after the shortest core reset");
 
     // APB reset alone, in traffic, with a burst resident in lane 2
-    reg_write(REG_IRQ_ENABLE, 32'h4);
+    irq_enable_write(3'h4);
     load_case("small");
     case_lane_enable = 'h6;
     configure_case();
@@ -3172,7 +3705,7 @@
     presetn = 1'b1;
     note("APB reset alone at the minimum length");
     reg_check(REG_ID, ID_VALUE, "after the shortest APB reset");
-    reg_check(REG_IRQ_ENABLE, 32'h4, "after the shortest APB reset");
+    reg_check(REG_IRQ_ENABLE, {28'h0, irq_enable_model}, "after the shortest APB reset");
     reg_check(REG_CTRL, (case_lane_enable << 4) | 1, "after the shortest APB reset");
     poll_once();
     wait_answers();
@@ -3190,7 +3723,7 @@
     note("both resets together at the minimum length");
     repeat (4) @(posedge pclk);
     check_reset_values("after the shortest joint reset");
-    reg_write(REG_IRQ_ENABLE, 32'h4);
+    irq_enable_write(3'h4);
     load_case("small");
     partial_run = 1'b0;
     configure_case();
@@ -3212,7 +3745,7 @@
   // Extreme settings and values, bit for bit against the reference model's cases, on lane 0 alone, and then the
   // lane choice
   task automatic test_limits();
-    reg_write(REG_IRQ_ENABLE, 32'h4);
+    irq_enable_write(3'h4);
     poll_registers = 1'b1;
     note("clipped samples with GAIN_SHIFT 0, so that gains and subtractions saturate, and first frequencies at both ends");
     run_case("limits");
@@ -3476,10 +4009,27 @@
     block_disabled = 1'b0;
     core_reset_seen = 1'b0;
     irq_status_model = 3'b000;
-    irq_enable_model = 3'b000;
+    irq_enable_model = 4'b0000;
     irq_settle_until = 0.0;
     irq_hold = 0;
     irq_unsure = 0;
+    stall_paths = stall_one(1'b0, 1'b0, 1'b0);
+    stall_access = STALL_IDLE;
+    stall_valid_changed = -1.0;
+    stall_set_from = STALL_NEVER;
+    stall_enable_from = STALL_NEVER;
+    presetn_settled_at = STALL_NEVER;
+    stall_refusals = 0;
+    stall_refusal_cycle = -1;
+    stall_unsure_cycles = 0;
+    stall_rises = 0;
+    stall_reads = 0;
+    stall_read_ones = 0;
+    stall_irq_decided = 0;
+    stall_irq_high = 0;
+    stall_irq_held = 0;
+    stall_irq_next = 1'b1;
+    stall_trace = $test$plusargs("stall_trace");
     apb_cycles_min = 1 << 30;
     apb_cycles_max = 0;
     residual_ready_mode = READY_HIGH;
--- a/tb/baraboo_tb_pkg.sv
+++ b/tb/baraboo_tb_pkg.sv
@@ -18,11 +18,14 @@
   localparam logic [11:0] REG_REJECT_COUNT    = 12'h028;
   localparam logic [11:0] REG_MALFORMED_COUNT = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'hBA5C0100;
+  // Revision 1.1 (revision 1.0 reads 0xBA5C0100)
+  localparam logic [31:0] ID_VALUE = 32'hBA5C0101;
 
   localparam logic [2:0] IRQ_MALFORMED = 3'b001;
   localparam logic [2:0] IRQ_REJECTED  = 3'b010;
   localparam logic [2:0] IRQ_DONE      = 3'b100;
+  // IRQ_STATUS bit 3, STALLED, which the bench predicts from the sample link (revision 1.1)
+  localparam logic [3:0] IRQ_STALLED   = 4'b1000;
 
   // Window and burst geometry
   localparam int INDEX_MASK = (1 << 24) - 1;
