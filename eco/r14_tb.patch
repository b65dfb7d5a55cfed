--- a/tb/baraboo_tb_pkg.sv
+++ b/tb/baraboo_tb_pkg.sv
@@ -18,14 +18,16 @@
   localparam logic [11:0] REG_REJECT_COUNT    = 12'h028;
   localparam logic [11:0] REG_MALFORMED_COUNT = 12'h02C;
 
-  // Revision 1.1 (revision 1.0 reads 0xBA5C0100)
-  localparam logic [31:0] ID_VALUE = 32'hBA5C0101;
+  // Revision 1.2 (revision 1.0 reads 0xBA5C0100 and revision 1.1 0xBA5C0101)
+  localparam logic [31:0] ID_VALUE = 32'hBA5C0102;
 
   localparam logic [2:0] IRQ_MALFORMED = 3'b001;
   localparam logic [2:0] IRQ_REJECTED  = 3'b010;
   localparam logic [2:0] IRQ_DONE      = 3'b100;
   // IRQ_STATUS bit 3, STALLED, which the bench predicts from the sample link (revision 1.1)
   localparam logic [3:0] IRQ_STALLED   = 4'b1000;
+  // IRQ_STATUS bit 4, IDLE, which the bench predicts from the data links and the reads of STATUS (revision 1.2)
+  localparam logic [4:0] IRQ_IDLE      = 5'b10000;
 
   // Window and burst geometry
   localparam int INDEX_MASK = (1 << 24) - 1;
--- a/tb/baraboo_tb.sv
+++ b/tb/baraboo_tb.sv
@@ -93,6 +93,8 @@
     int replay_new_i;
     int replay_new_q;
     int replay_new_freq;
+    int busy_epoch = -1;
+    int busy_phase = 0;
   endclass
 
   // One pass of a burst on its lane, with its start cycle as the bench derives it
@@ -265,7 +267,7 @@
   bit block_disabled;
   bit core_reset_seen;
   logic [2:0] irq_status_model;
-  logic [3:0] irq_enable_model;
+  logic [4:0] irq_enable_model;
   realtime irq_settle_until;
   int irq_hold;
   int irq_unsure;
@@ -483,6 +485,10 @@
                        cycle - entry.last_cycle, estimate_stalls - entry.stall_at_last));
       entry.answered = 1'b1;
       entry.done_cycle = cycle;
+      if (entry.all_sent)
+        busy_end(entry, cycle);
+      else
+        busy_release(entry, cycle);
       by_tag[tag] = null;
       outstanding--;
       tally_reject++;
@@ -502,6 +508,7 @@
       group_entry = entry;
       group_segment = 0;
       entry.first_estimate_cycle = cycle;
+      busy_release(entry, cycle);
 
       // A word that left the port two cycles before, a stall, or a burst loaded into the same lane just before
       // may have held this one back
@@ -541,6 +548,7 @@
       entry.answered = 1'b1;
       entry.accepted = 1'b1;
       entry.done_cycle = cycle;
+      busy_end(entry, cycle);
       by_tag[tag] = null;
       group_entry = null;
       if (entry.lane >= 0 && lane_resident[entry.lane] > 0)
@@ -864,25 +872,327 @@
   always @(negedge rst_n)
     stall_reset();
 
-  // irq as the model gives it: 0, 1, or STALL_EITHER while STALLED alone decides it and the model is unsure
+  // IDLE (IRQ_STATUS bit 4). The block is busy in a cycle when STATUS would read a busy bit at the edge that ends
+  // the cycle. An edge at which busy falls is a drain, which sets IDLE, also against a clear at that edge, whatever
+  // ENABLE holds. A core reset clears busy and IDLE together, so neither its start nor its end is a drain. Busy is
+  // internal, and the bench bounds it from the links. A header makes the block busy within BUSY_RISE_EDGES edges,
+  // and the burst holds it busy until its start word if it is rejected, or until its first estimate word if it is
+  // accepted. Busy may then fall, and rise again, at any edge until BUSY_TAIL_EDGES edges after the burst's last
+  // word and rejection word, or its last estimate word. With no burst in the block busy is clear. A read of STATUS
+  // samples busy at one edge of its access, as a read of IRQ_STATUS samples IDLE, and both settle what the model
+  // had left open. As for STALLED, bit p of idle_paths is set when state p = {saw1, saw0, done, busy, idle} is
+  // possible: busy is the value that STATUS took at the last edge, done tells that the clear in flight has acted,
+  // and saw0 and saw1 that the read in flight may have sampled 0 or 1.
+  localparam int BUSY_RISE_EDGES = 8;
+  localparam int BUSY_TAIL_EDGES = 32;
+  localparam int IDLE_NONE = 0;
+  localparam int IDLE_CLEAR = 1;
+  localparam int IDLE_READ = 2;
+  localparam int IDLE_READ_BUSY = 3;
+  logic [31:0] idle_paths;
+  int idle_access;
+  // Bursts that hold the block busy, bursts whose end is open, the edge until which the ends of the others are,
+  // the last header, and the value of cycle at the last core reset, before which no event counts
+  int busy_held;
+  int busy_tails;
+  longint busy_tail_until;
+  longint busy_header_edge;
+  Entry busy_header_entry;
+  longint busy_reset_cycle;
+  int busy_epoch;
+  realtime idle_set_from;
+  realtime idle_enable_from;
+  longint idle_unsure_cycles;
+  int idle_sets;
+  int idle_reads;
+  int idle_read_ones;
+  int idle_busy_reads;
+  int idle_busy_read_ones;
+  int idle_irq_decided;
+  int idle_irq_high;
+  int idle_irq_held;
+  bit idle_irq_next;
+  bit idle_trace;
+
+  function automatic int idle_value();
+    bit can_0;
+    bit can_1;
+    can_1 = |(idle_paths & 32'hAAAA_AAAA);
+    can_0 = |(idle_paths & 32'h5555_5555);
+    return can_0 && can_1 ? STALL_EITHER : int'(can_1);
+  endfunction
+
+  function automatic int idle_busy_value();
+    bit can_0;
+    bit can_1;
+    can_1 = |(idle_paths & 32'hCCCC_CCCC);
+    can_0 = |(idle_paths & 32'h3333_3333);
+    return can_0 && can_1 ? STALL_EITHER : int'(can_1);
+  endfunction
+
+  // Each state marked with the value that the read in flight samples in it: busy for STATUS, IDLE for IRQ_STATUS
+  function automatic logic [31:0] idle_mark(logic [31:0] paths);
+    logic [31:0] marked;
+    logic [4:0] p;
+    bit value;
+    marked = 32'h0;
+    for (int i = 0; i < 32; i++)
+      if (paths[i]) begin
+        p = i[4:0];
+        value = idle_access == IDLE_READ_BUSY ? p[1] : p[0];
+        marked[value ? p | 5'b10000 : p | 5'b01000] = 1'b1;
+      end
+    return marked;
+  endfunction
+
+  function automatic void idle_note(int was);
+    int after;
+    after = idle_value();
+    if (after == was)
+      return;
+    if (idle_trace)
+      note($sformatf("IDLE %s -> %s (access %0d, busy %s, %0d bursts held, %0d ends open)", stall_text(was),
+                     stall_text(after), idle_access, stall_text(idle_busy_value()), busy_held, busy_tails));
+    if ($realtime + irq_margin_ns() > irq_settle_until)
+      irq_settle_until = $realtime + irq_margin_ns();
+    if (after == 1) begin
+      idle_set_from = $realtime;
+      idle_sets++;
+    end else begin
+      idle_set_from = STALL_NEVER;
+    end
+  endfunction
+
+  // Busy as the links give it at this edge
+  function automatic bit busy_rising();
+    return busy_header_entry != null && busy_header_entry.busy_phase == 1 &&
+           cycle > busy_header_edge && cycle <= busy_header_edge + BUSY_RISE_EDGES;
+  endfunction
+
+  function automatic bit busy_must();
+    return busy_held > (busy_rising() ? 1 : 0);
+  endfunction
+
+  function automatic bit busy_may_end();
+    return busy_tails > 0 || cycle <= busy_tail_until;
+  endfunction
+
+  // One edge of clk out of reset
+  function automatic void idle_edge();
+    logic [31:0] next;
+    logic [4:0] p;
+    bit must;
+    bit fall;
+    bit rise;
+    bit allowed;
+    bit drain;
+    must = busy_must();
+    fall = !must && busy_may_end();
+    rise = !must && (fall || busy_rising());
+    next = 32'h0;
+    for (int i = 0; i < 32; i++)
+      if (idle_paths[i]) begin
+        p = i[4:0];
+        for (int b = 0; b < 2; b++) begin
+          if (must)
+            allowed = b == 1;
+          else if (busy_held == 0 && !fall)
+            allowed = b == 0;
+          else
+            allowed = b == p[1] || (b == 1 && rise) || (b == 0 && fall);
+          if (!allowed)
+            continue;
+          drain = p[1] && b == 0;
+          next[{p[4:2], b[0], p[0] | drain}] = 1'b1;
+          // The clear acts at this edge and loses against a drain
+          if (idle_access == IDLE_CLEAR && !p[2])
+            next[{p[4:3], 1'b1, b[0], drain}] = 1'b1;
+        end
+      end
+    idle_paths = idle_access == IDLE_READ || idle_access == IDLE_READ_BUSY ? idle_mark(next) : next;
+  endfunction
+
+  // The core in reset: busy and IDLE are 0, and every burst in the block is lost. A clear in flight may have acted
+  // before the reset or act after it; a read in flight may have been answered before it.
+  function automatic void idle_reset();
+    int was;
+    logic [1:0] saw;
+    was = idle_value();
+    saw = 2'b00;
+    for (int i = 0; i < 32; i++)
+      if (idle_paths[i])
+        saw |= i[4:3];
+    idle_paths = 32'h0;
+    idle_paths[{saw, 3'b000}] = 1'b1;
+    idle_paths[{saw, 3'b100}] = 1'b1;
+    if (idle_access == IDLE_READ || idle_access == IDLE_READ_BUSY)
+      idle_paths = idle_mark(idle_paths);
+    busy_held = 0;
+    busy_tails = 0;
+    busy_tail_until = -1;
+    busy_header_entry = null;
+    busy_reset_cycle = cycle;
+    busy_epoch++;
+    idle_note(was);
+  endfunction
+
+  // Events of a burst on the links, at the edge of their transfer
+  function automatic bit busy_counts(Entry entry, longint event_cycle);
+    return rst_n === 1'b1 && event_cycle >= busy_reset_cycle && entry.busy_epoch == busy_epoch;
+  endfunction
+
+  function automatic void busy_header(Entry entry, longint event_cycle);
+    if (rst_n !== 1'b1 || event_cycle < busy_reset_cycle)
+      return;
+    entry.busy_epoch = busy_epoch;
+    entry.busy_phase = 1;
+    busy_held++;
+    busy_header_edge = event_cycle;
+    busy_header_entry = entry;
+  endfunction
+
+  function automatic void busy_release(Entry entry, longint event_cycle);
+    if (!busy_counts(entry, event_cycle) || entry.busy_phase != 1)
+      return;
+    entry.busy_phase = 2;
+    busy_held--;
+    busy_tails++;
+  endfunction
+
+  function automatic void busy_end(Entry entry, longint event_cycle);
+    busy_release(entry, event_cycle);
+    if (!busy_counts(entry, event_cycle) || entry.busy_phase != 2)
+      return;
+    entry.busy_phase = 3;
+    busy_tails--;
+    if (event_cycle + BUSY_TAIL_EDGES > busy_tail_until)
+      busy_tail_until = event_cycle + BUSY_TAIL_EDGES;
+  endfunction
+
+  // An APB access enters its setup cycle
+  function automatic void idle_open(bit write, logic [11:0] address, logic [31:0] data);
+    idle_access = IDLE_NONE;
+    if (write && address == REG_IRQ_STATUS && data[4]) begin
+      idle_access = IDLE_CLEAR;
+    end else if (!write && (address == REG_IRQ_STATUS || address == REG_STATUS)) begin
+      idle_access = address == REG_STATUS ? IDLE_READ_BUSY : IDLE_READ;
+      idle_paths = idle_mark(idle_paths);
+    end
+    if (write && address == REG_IRQ_ENABLE && !(irq_enable_model[4] && data[4]))
+      idle_enable_from = STALL_NEVER;
+  endfunction
+
+  // The access ends, completed or not, as for STALLED
+  function automatic void idle_close(bit completed, logic [31:0] rdata);
+    logic [31:0] kept;
+    logic [4:0] p;
+    logic [1:0] saw;
+    bit value;
+    bit read;
+    int was;
+    was = idle_value();
+    read = idle_access == IDLE_READ || idle_access == IDLE_READ_BUSY;
+    value = idle_access == IDLE_READ_BUSY ? rdata[2] || rdata[7:4] != 4'h0 : rdata[4];
+    kept = 32'h0;
+    saw = 2'b00;
+    for (int i = 0; i < 32; i++)
+      if (idle_paths[i]) begin
+        p = i[4:0];
+        saw |= p[4:3];
+        if (!completed || idle_access == IDLE_NONE || (read ? p[3 + value] : p[2]))
+          kept[p[1:0]] = 1'b1;
+      end
+    if (completed && idle_access == IDLE_READ) begin
+      idle_reads++;
+      idle_read_ones += value;
+    end
+    if (completed && idle_access == IDLE_READ_BUSY) begin
+      idle_busy_reads++;
+      idle_busy_read_ones += value;
+    end
+    if (kept == 32'h0) begin
+      if (idle_access == IDLE_READ)
+        fail($sformatf("IRQ_STATUS reads %08h: IDLE %0d, the bench expects %s through the read (%0d bursts holding the block busy, %0d whose end is open, ends open to cycle %0d)",
+                       rdata, value, saw == 2'b11 ? "0 or 1" : saw[1] ? "1" : "0", busy_held, busy_tails,
+                       busy_tail_until));
+      else if (idle_access == IDLE_READ_BUSY)
+        fail($sformatf("STATUS reads %08h: busy %0d, the bench's IDLE model gives %s through the read (%0d bursts holding the block busy, %0d whose end is open)",
+                       rdata, value, saw == 2'b11 ? "0 or 1" : saw[1] ? "1" : "0", busy_held, busy_tails));
+      else
+        fail("the bench's IDLE model has no state in which the clear acted");
+      // Go on from what the block shows
+      for (int i = 0; i < 32; i++)
+        if (idle_paths[i]) begin
+          p = i[4:0];
+          kept[{idle_access == IDLE_READ_BUSY ? value : p[1], idle_access == IDLE_READ ? value : p[0]}] = 1'b1;
+        end
+    end
+    idle_paths = kept;
+    idle_access = IDLE_NONE;
+    idle_note(was);
+  endfunction
+
+  // The bench's own check that a directed step reached the state it means to test
+  function automatic void idle_require(int value, string context_text);
+    if (idle_value() != value)
+      fail($sformatf("the bench expected IDLE %0d %s, its model gives %s", value, context_text,
+                     stall_text(idle_value())));
+  endfunction
+
+  always @(posedge clk) begin
+    int was;
+    if (rst_n !== 1'b1) begin
+      idle_reset();
+    end else begin
+      was = idle_value();
+      idle_edge();
+      idle_note(was);
+    end
+    if (idle_value() == STALL_EITHER)
+      idle_unsure_cycles++;
+  end
+
+  always @(negedge rst_n)
+    idle_reset();
+
+  // irq as the model gives it: 0, 1, or STALL_EITHER while STALLED or IDLE decides it and the model is unsure
   function automatic int irq_expected();
+    int value;
+    bit unsure;
     if ((irq_status_model & irq_enable_model[2:0]) != 3'b000)
       return 1;
-    if (!irq_enable_model[3])
-      return 0;
-    return stall_value();
+    unsure = 1'b0;
+    if (irq_enable_model[3]) begin
+      value = stall_value();
+      if (value == 1)
+        return 1;
+      unsure |= value == STALL_EITHER;
+    end
+    if (irq_enable_model[4]) begin
+      value = idle_value();
+      if (value == 1)
+        return 1;
+      unsure |= value == STALL_EITHER;
+    end
+    return unsure ? STALL_EITHER : 0;
   endfunction
 
   function automatic string irq_status_text();
-    int value;
-    value = stall_value();
-    return $sformatf("%s%03b", value == STALL_EITHER ? "?" : value == 1 ? "1" : "0", irq_status_model);
+    int idle;
+    int stalled;
+    idle = idle_value();
+    stalled = stall_value();
+    return $sformatf("%s%s%03b", idle == STALL_EITHER ? "?" : idle == 1 ? "1" : "0",
+                     stalled == STALL_EITHER ? "?" : stalled == 1 ? "1" : "0", irq_status_model);
   endfunction
 
   // Outputs are judged from the second edge on, once the reset has acted on a random start state
   int pclk_edges = 0;
+  bit irq_wrong_reported = 1'b0;
+  bit idle_irq_reported = 1'b0;
   always @(posedge pclk) begin
     int expected;
+    bit others_clear;
     pclk_edges++;
     if (pclk_edges < 2) begin
     end else if (!presetn) begin
@@ -892,19 +1202,32 @@
         fail("irq high during the APB reset");
     end else begin
       if (irq_hold == 0 && irq_unsure <= 0 && $realtime > irq_settle_until) begin
+        // Report a wrong irq once until it is right again, so that the errors of the reads after it still show
         expected = irq_expected();
-        if (expected != STALL_EITHER && irq !== expected[0])
-          fail($sformatf("irq is %b with IRQ_STATUS %s and IRQ_ENABLE %04b", irq, irq_status_text(),
-                         irq_enable_model));
-        if (expected != STALL_EITHER && irq_enable_model[3] &&
-            (irq_status_model & irq_enable_model[2:0]) == 3'b000) begin
+        if (expected != STALL_EITHER && irq !== expected[0]) begin
+          if (!irq_wrong_reported)
+            fail($sformatf("irq is %b with IRQ_STATUS %s and IRQ_ENABLE %05b", irq, irq_status_text(),
+                           irq_enable_model));
+          irq_wrong_reported = 1'b1;
+        end else begin
+          irq_wrong_reported = 1'b0;
+        end
+        others_clear = (irq_status_model & irq_enable_model[2:0]) == 3'b000;
+        if (expected != STALL_EITHER && irq_enable_model[3] && others_clear &&
+            !(irq_enable_model[4] && idle_value() != 0)) begin
           stall_irq_decided++;
           if (expected == 1)
             stall_irq_high++;
         end
+        if (expected != STALL_EITHER && irq_enable_model[4] && others_clear &&
+            !(irq_enable_model[3] && stall_value() != 0)) begin
+          idle_irq_decided++;
+          if (expected == 1)
+            idle_irq_high++;
+        end
       end
       // STALLED alone holds irq high, also through writes of the interrupt registers and while rejections are
-      // pending, so a clear that met a refusal must leave no gap
+      // pending, so a clear that met a refusal must leave no gap. IDLE, once sure, does the same.
       if ($realtime > presetn_settled_at && $realtime > stall_set_from + irq_margin_ns() &&
           $realtime > stall_enable_from + irq_margin_ns()) begin
         stall_irq_held++;
@@ -912,6 +1235,14 @@
           fail($sformatf("irq is %b with STALLED set since %0.3f ns and IRQ_ENABLE bit 3 since %0.3f ns", irq,
                          stall_set_from, stall_enable_from));
       end
+      if ($realtime > presetn_settled_at && $realtime > idle_set_from + irq_margin_ns() &&
+          $realtime > idle_enable_from + irq_margin_ns()) begin
+        idle_irq_held++;
+        if (irq !== 1'b1 && !idle_irq_reported)
+          fail($sformatf("irq is %b with IDLE set since %0.3f ns and IRQ_ENABLE bit 4 since %0.3f ns", irq,
+                         idle_set_from, idle_enable_from));
+        idle_irq_reported = irq !== 1'b1;
+      end
     end
   end
 
@@ -940,6 +1271,10 @@
                    stall_refusals, stall_rises, stall_reads, stall_read_ones, stall_unsure_cycles));
     note($sformatf("STALLED: irq checked at %0d pclk edges with STALLED enabled and deciding it (%0d high), and held high by STALLED alone at %0d",
                    stall_irq_decided, stall_irq_high, stall_irq_held));
+    note($sformatf("IDLE: sure set %0d times, %0d reads of IRQ_STATUS checked it (%0d read 1), %0d reads of STATUS checked busy (%0d read busy), the model unsure in %0d cycles",
+                   idle_sets, idle_reads, idle_read_ones, idle_busy_reads, idle_busy_read_ones, idle_unsure_cycles));
+    note($sformatf("IDLE: irq checked at %0d pclk edges with IDLE enabled and deciding it (%0d high), and held high by IDLE alone at %0d",
+                   idle_irq_decided, idle_irq_high, idle_irq_held));
     if (error_count == 0) begin
       $display("BENCH PASS");
       $finish;
@@ -969,6 +1304,7 @@
     if (irq_register)
       irq_hold++;
     stall_open(write, address, data);
+    idle_open(write, address, data);
     apb_sel = 1'b1;
     apb_enable = 1'b0;
     apb_write = write;
@@ -982,6 +1318,7 @@
       apb_enable = 1'b0;
       dropped = 1'b1;
       stall_close(1'b0, 32'h0);
+      idle_close(1'b0, 32'h0);
     end else begin
       apb_enable = 1'b1;
       count = 0;
@@ -1007,6 +1344,7 @@
         end
       end
       stall_close(!dropped && !slverr, rdata);
+      idle_close(!dropped && !slverr, rdata);
       if (presetn) begin
         #(APB_DRIVE_NS);
         apb_sel = 1'b0;
@@ -1028,9 +1366,11 @@
       irq_hold--;
       if (!slverr && !dropped) begin
         if (address == REG_IRQ_ENABLE) begin
-          irq_enable_model = data[3:0];
+          irq_enable_model = data[4:0];
           if (data[3] && stall_enable_from == STALL_NEVER)
             stall_enable_from = $realtime;
+          if (data[4] && idle_enable_from == STALL_NEVER)
+            idle_enable_from = $realtime;
         end else
           irq_status_model = irq_status_model & ~data[2:0];
       end
@@ -1164,11 +1504,12 @@
       fail($sformatf("read of %s ended without apb_slverr (data %08h)", register_name(address), data));
   endtask
 
-  // Bit 3 of IRQ_STATUS is left out here: every read of IRQ_STATUS checks it against the STALLED model
+  // Bits 3 and 4 of IRQ_STATUS are left out here: every read of IRQ_STATUS checks them against the STALLED and
+  // IDLE models
   task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string context_text = "");
     logic [31:0] data;
     logic [31:0] mask;
-    mask = address == REG_IRQ_STATUS ? ~32'(IRQ_STALLED) : 32'hFFFF_FFFF;
+    mask = address == REG_IRQ_STATUS ? ~32'(IRQ_STALLED | IRQ_IDLE) : 32'hFFFF_FFFF;
     reg_read(address, data);
     if ((data & mask) != (expected & mask))
       fail($sformatf("%s reads %08h, expected %08h %s", register_name(address), data, expected & mask,
@@ -1183,11 +1524,15 @@
     end
   endtask
 
-  // IRQ_ENABLE with the scenario's bits 2:0, and STALLED's bit 3 in every other write, starting with it set, so
-  // that every run checks irq with STALLED enabled and most with it disabled too
+  // IRQ_ENABLE with the scenario's bits 2:0, and STALLED's bit 3 and IDLE's bit 4 stepped through 11, 10, 00
+  // and 01 from one write to the next, so that every run checks irq with both enabled and most with each disabled
+  // too
   task automatic irq_enable_write(input logic [2:0] bits);
-    reg_write(REG_IRQ_ENABLE, {28'h0, stall_irq_next, bits});
-    stall_irq_next = !stall_irq_next;
+    bit stalled;
+    reg_write(REG_IRQ_ENABLE, {27'h0, idle_irq_next, stall_irq_next, bits});
+    stalled = stall_irq_next;
+    stall_irq_next = !idle_irq_next;
+    idle_irq_next = stalled;
   endtask
 
   // Resets
@@ -1202,8 +1547,9 @@
     tally_reject = 0;
     tally_malformed = 0;
     irq_status_model = 3'b000;
-    irq_enable_model = 4'b0000;
+    irq_enable_model = 5'b00000;
     stall_enable_from = STALL_NEVER;
+    idle_enable_from = STALL_NEVER;
     irq_unsure = 0;
     irq_settle_until = $realtime + 4 * PCLK_PERIOD_NS + 1.0;
     for (int tag = 0; tag < 256; tag++)
@@ -1713,6 +2059,7 @@
           header_expected = 1'b0;
           entry.header_sent = 1'b1;
           entry.header_cycle = transfer_cycle;
+          busy_header(entry, transfer_cycle);
           if (entry.hold_after_header) begin
             entry_waiting = i;
             while (entry_release != i && !traffic_abort)
@@ -1731,10 +2078,12 @@
           by_tag[entry.tag] = entry;
           entry.registered = 1'b1;
           outstanding++;
-          if (entry.expect_reject)
+          if (entry.expect_reject) begin
             irq_unsure++;
-          else
+            busy_release(entry, transfer_cycle);
+          end else begin
             entry.lane = choose_lane();
+          end
           if (entry.start_kind == START_LOWER_ONLY)
             sample_stop_at = 1 << 30;
         end
@@ -1743,6 +2092,8 @@
           entry.all_sent = 1'b1;
           entry.last_cycle = transfer_cycle;
           entry.stall_at_last = estimate_stalls;
+          if (entry.answered)
+            busy_end(entry, transfer_cycle);
         end
         if (input_gaps && word < 6 && $urandom_range(3) == 0)
           wait_cycles($urandom_range(5));
@@ -1766,7 +2117,7 @@
     reg_check(REG_TAIL, cfg_preset, "after the preset");
     reg_check(REG_CTRL, case_lane_enable << 4);
     if (clear_status) begin
-      reg_write(REG_IRQ_STATUS, 32'hF);
+      reg_write(REG_IRQ_STATUS, 32'h1F);
       reg_check(REG_IRQ_STATUS, 32'h0, "after the clear before the case");
     end
     block_disabled = 1'b1;
@@ -1812,15 +2163,15 @@
     reg_write(REG_IRQ_STATUS, 32'(IRQ_STALLED));
   endtask
 
-  // IRQ_STATUS read while traffic runs. STALLED is checked against the model as in every read; of the other
-  // bits, those that the bench saw set before the read must read 1, and those that a pending event may set are
-  // free.
+  // IRQ_STATUS read while traffic runs. STALLED and IDLE are checked against their models as in every read. Of
+  // the other bits, those that the bench saw set before the read must read 1, and those that a pending event may
+  // set are free.
   task automatic irq_status_poll(input string context_text);
     logic [31:0] data;
     logic [2:0] seen;
     seen = irq_status_model;
     reg_read(REG_IRQ_STATUS, data);
-    if (data[31:4] != 28'h0 || (data[2:0] & seen) != seen)
+    if (data[31:5] != 27'h0 || (data[2:0] & seen) != seen)
       fail($sformatf("IRQ_STATUS reads %08h %s, with bits %03b set before the read", data, context_text, seen));
   endtask
 
@@ -1871,9 +2222,9 @@
         tail_offset + 2 * WINDOW_WORDS + 4 < sent_before)
       fail($sformatf("TAIL reads %08h with %0d residuals and %0d to %0d samples from %06h", tail,
                      residuals_before, sent_before, samples_sent, cfg_preset));
-    // STALLED against the model while the traffic runs, and irq with its enable turned each poll
+    // STALLED and IDLE against their models while the traffic runs, and irq with their enables stepped each poll
     irq_status_poll("while polling");
-    reg_write(REG_IRQ_ENABLE, {28'h0, !irq_enable_model[3], irq_enable_model[2:0]});
+    reg_write(REG_IRQ_ENABLE, {27'h0, irq_enable_model[3], !irq_enable_model[4], irq_enable_model[2:0]});
   endtask
 
   task automatic wait_traffic(input longint limit_cycles = 0);
@@ -2977,7 +3328,7 @@
   // which meets a refusal at its edge, leave STALLED set and irq high without a gap. With ENABLE cleared under the
   // refused sample, a clear holds and nothing sets STALLED; once ENABLE is set again, the refusals set it again.
   // irq falls when bit 3 is disabled. The case then runs to its end against the bench's model. Last, a core reset
-  // with a sample offered through it leaves STALLED clear, and ID reads revision 1.1.
+  // with a sample offered through it leaves STALLED clear, and ID reads the revision.
   task automatic stall_directed();
     localparam int CLEARS = 16;
     logic [31:0] data;
@@ -3024,13 +3375,13 @@
     irq_status_poll("with a sample refused");
     repeat (8) @(posedge pclk);
     if (irq !== 1'b0)
-      fail($sformatf("irq is %b with STALLED set and IRQ_ENABLE %04b", irq, irq_enable_model));
+      fail($sformatf("irq is %b with STALLED set and IRQ_ENABLE %05b", irq, irq_enable_model));
 
     // irq rises with STALLED enabled
     reg_write(REG_IRQ_ENABLE, 32'h3 | 32'(IRQ_STALLED));
     repeat (6) @(posedge pclk);
     if (irq !== 1'b1)
-      fail($sformatf("irq is %b with STALLED set and IRQ_ENABLE %04b", irq, irq_enable_model));
+      fail($sformatf("irq is %b with STALLED set and IRQ_ENABLE %05b", irq, irq_enable_model));
 
     // Clears while the stall goes on: each meets a refusal at its edge and leaves STALLED set, which reads as set
     // after it. The irq check at each pclk edge would see a gap that a clear winning over the refusal leaves, if a
@@ -3056,7 +3407,7 @@
                      sample_valid, sample_ready));
     irq_status_poll("with ENABLE clear and a sample refused");
     if (irq !== 1'b0)
-      fail($sformatf("irq is %b with STALLED clear and IRQ_ENABLE %04b", irq, irq_enable_model));
+      fail($sformatf("irq is %b with STALLED clear and IRQ_ENABLE %05b", irq, irq_enable_model));
     note("STALLED stayed clear for 300 cycles of refusals with ENABLE clear");
 
     // ENABLE set again: the stall goes on and sets STALLED again
@@ -3067,13 +3418,13 @@
     irq_status_poll("once ENABLE is set again");
     repeat (6) @(posedge pclk);
     if (irq !== 1'b1)
-      fail($sformatf("irq is %b with STALLED set again and IRQ_ENABLE %04b", irq, irq_enable_model));
+      fail($sformatf("irq is %b with STALLED set again and IRQ_ENABLE %05b", irq, irq_enable_model));
 
     // STALLED disabled: irq falls, STALLED stays
     reg_write(REG_IRQ_ENABLE, 32'h3);
     repeat (6) @(posedge pclk);
     if (irq !== 1'b0)
-      fail($sformatf("irq is %b with STALLED set and IRQ_ENABLE %04b", irq, irq_enable_model));
+      fail($sformatf("irq is %b with STALLED set and IRQ_ENABLE %05b", irq, irq_enable_model));
     irq_status_poll("with STALLED disabled");
     reg_check(REG_ID, ID_VALUE, "during the stall");
 
@@ -3113,6 +3464,357 @@
     note("STALLED stayed clear through a core reset with a sample offered and after it");
   endtask
 
+  // IDLE, directed (revision 1.2). A single-pass burst on lane 0 drains with ENABLE set: IDLE stays clear while it
+  // is resident, also through a clear, and is set by the drain, irq follows it while IRQ_ENABLE bit 4 is set and
+  // not otherwise, an APB reset leaves it set, and a write of 1 clears it. A second burst drains after ENABLE was
+  // cleared under it, and a core reset then clears IDLE. Bursts of no passes, each held after its header, are then
+  // released so that their drains move across a clear of IDLE one clk cycle at a time, back and forth over the
+  // point where the clear stops coming after the drain, so that several drains meet the clear at the same edge.
+  // Last, an APB reset and a core reset with a header held, and a core reset with a burst resident, leave IDLE
+  // clear. An access follows every reset in the first pclk cycle after its release.
+  localparam int IDLE_CROSSINGS = 6;
+  localparam int IDLE_SWEEP_STEPS = 80;
+  localparam int IDLE_SWEEP_GAP = 100;
+  localparam int IDLE_STREAK = 3;
+  int idle_case_drains;
+  int idle_case_clears;
+  int idle_case_core_resets;
+  int idle_case_apb_resets;
+
+  // One single-pass burst on lane 0, with every sample it needs and no eviction
+  task automatic idle_burst_case();
+    Entry burst;
+    load_case("small");
+    case_lane_enable = 'h1;
+    exact_residuals = 1'b0;
+    entries.delete();
+    burst = bench_burst(0, cfg_preset + 64, 1, 64 + BURST_SAMPLES + 1, 1'b0, 1'b0);
+    entries.push_back(burst);
+    renumber_entries();
+    n_samples = 64 + BURST_SAMPLES + 2;
+    n_residuals = residuals_after(cfg_preset, n_samples);
+  endtask
+
+  // Wait until the burst is resident on lane 0
+  task automatic idle_wait_resident(input string context_text);
+    logic [31:0] data;
+    while (!entries[0].start_sent && !traffic_abort)
+      @(posedge clk);
+    repeat (200) @(posedge clk);
+    reg_read(REG_STATUS, data);
+    if (data[4] != 1'b1)
+      fail($sformatf("IDLE case: STATUS reads %08h with a burst resident on lane 0 %s", data, context_text));
+  endtask
+
+  task automatic idle_clear(input string context_text);
+    reg_write(REG_IRQ_STATUS, 32'(IRQ_IDLE));
+    idle_case_clears++;
+    idle_require(0, context_text);
+  endtask
+
+  task automatic idle_irq_check(input bit expected, input string context_text);
+    repeat (6) @(posedge pclk);
+    if (irq !== expected)
+      fail($sformatf("IDLE case: irq is %b %s, with IRQ_ENABLE %05b", irq, context_text, irq_enable_model));
+  endtask
+
+  // Wait for the burst's drain: its last answer, and the model's tail after it
+  task automatic idle_wait_drain(input string context_text);
+    longint started;
+    started = cycle;
+    while (outstanding > 0 && !traffic_abort && cycle - started < 3 * PASS_CYCLES)
+      @(posedge clk);
+    if (outstanding > 0)
+      fail($sformatf("IDLE case: the burst was not answered in %0d cycles %s", cycle - started, context_text));
+    repeat (BUSY_TAIL_EDGES + 4) @(posedge clk);
+    idle_require(1, context_text);
+    irq_status_poll(context_text);
+    idle_case_drains++;
+  endtask
+
+  // A core reset of the minimum length, released just after a pclk edge, with a read of IRQ_STATUS in that cycle
+  task automatic idle_core_reset(input string context_text);
+    logic [31:0] rdata;
+    bit slverr;
+    bit dropped;
+    #(1.3);
+    rst_n = 1'b0;
+    core_reset_effects();
+    wait_threads();
+    repeat (5) @(posedge pclk);
+    reg_read_error(REG_IRQ_STATUS);
+    if (irq !== 1'b0)
+      fail($sformatf("IDLE case: irq is %b during a core reset %s", irq, context_text));
+    #(minimum_reset_ns());
+    @(posedge pclk);
+    #(0.2);
+    rst_n = 1'b1;
+    apb(1'b0, REG_IRQ_STATUS, 32'h0, rdata, slverr, dropped, 1'b1);
+    idle_case_core_resets++;
+    note($sformatf("IDLE case: core reset %s; the read in the first cycle after it %s", context_text,
+                   slverr ? "ended with apb_slverr" : $sformatf("returned %08h", rdata)));
+    idle_require(0, {"after a core reset ", context_text});
+    irq_status_poll({"after a core reset ", context_text});
+    check_reset_values({"after a core reset ", context_text});
+  endtask
+
+  // An APB reset of the minimum length, released just after a pclk edge, with a read of IRQ_STATUS in that cycle
+  task automatic idle_apb_reset(input int value, input string context_text);
+    logic [31:0] rdata;
+    bit slverr;
+    bit dropped;
+    @(posedge pclk);
+    #(2.9);
+    presetn = 1'b0;
+    #(minimum_reset_ns());
+    @(posedge pclk);
+    #(0.2);
+    presetn = 1'b1;
+    apb(1'b0, REG_IRQ_STATUS, 32'h0, rdata, slverr, dropped, 1'b1);
+    idle_case_apb_resets++;
+    if (slverr || dropped)
+      fail($sformatf("IDLE case: the read in the first cycle after an APB reset %s ended with apb_slverr", context_text));
+    note($sformatf("IDLE case: APB reset %s; the read in the first cycle after it returned %08h", context_text, rdata));
+    idle_require(value, {"after an APB reset ", context_text});
+    reg_check(REG_IRQ_ENABLE, {27'h0, irq_enable_model}, {"after an APB reset ", context_text});
+  endtask
+
+  // The sweep's releases, at the edge of clk that a step sets while it waits for the pclk edges of its clear. (A
+  // fork in the step's task broke the C++ build of the bench in Verilator, which split the fork's code from its
+  // state.)
+  longint idle_release_edge = -1;
+  int idle_release_index;
+  longint idle_released_at;
+
+  always @(posedge clk)
+    if (idle_release_edge >= 0 && cycle >= idle_release_edge) begin
+      idle_released_at = cycle;
+      entry_release = idle_release_index;
+      idle_release_edge = -1;
+    end
+
+  // One burst of the sweep: released R clk edges after a pclk edge, with a clear of IDLE W pclk edges after that
+  // edge, or none. Returns IDLE as read once the model's tail of the drain is over.
+  task automatic idle_sweep_step(input int index, input int release_edges, input int write_edges,
+                                 output bit value, output bit overlap, output longint latency);
+    logic [31:0] data;
+    while (entry_waiting != index && !traffic_abort)
+      @(posedge clk);
+    @(posedge pclk);
+    idle_release_index = index;
+    idle_release_edge = cycle + release_edges;
+    if (write_edges >= 0) begin
+      repeat (write_edges) @(posedge pclk);
+      reg_write(REG_IRQ_STATUS, 32'(IRQ_IDLE));
+      idle_case_clears++;
+    end
+    while (!(entries[index].answered && entries[index].all_sent) && !traffic_abort)
+      @(posedge clk);
+    latency = (entries[index].done_cycle > entries[index].last_cycle ? entries[index].done_cycle :
+               entries[index].last_cycle) - idle_released_at;
+    repeat (BUSY_TAIL_EDGES + 4) @(posedge clk);
+    overlap = idle_value() == STALL_EITHER;
+    reg_read(REG_IRQ_STATUS, data);
+    value = data[4];
+    idle_case_drains++;
+  endtask
+
+  task automatic idle_directed();
+    localparam int BURSTS = IDLE_SWEEP_STEPS + 2;
+    logic [31:0] data;
+    int errors_before;
+    int release_edges;
+    int write_edges;
+    int release_limit;
+    int target;
+    int direction;
+    int streak;
+    int crossings;
+    int steps;
+    int overlaps;
+    int ones;
+    bit coarse;
+    bit value;
+    bit overlap;
+    longint latency;
+    Entry burst;
+    errors_before = error_count;
+    idle_case_drains = 0;
+    idle_case_clears = 0;
+    idle_case_core_resets = 0;
+    idle_case_apb_resets = 0;
+
+    // Drain with ENABLE set
+    note("IDLE case: a single-pass burst on lane 0 drains with ENABLE set, IRQ_ENABLE bit 4 alone set");
+    reg_write(REG_IRQ_ENABLE, 32'(IRQ_IDLE));
+    idle_burst_case();
+    configure_case();
+    idle_require(0, "after the clear before the case");
+    start_traffic();
+    idle_wait_resident("with ENABLE set");
+    irq_status_poll("with a burst resident");
+    idle_clear("after a clear with a burst resident");
+    repeat (100) @(posedge clk);
+    irq_status_poll("after a clear with a burst resident");
+    idle_irq_check(1'b0, "with a burst resident");
+    wait_traffic();
+    idle_wait_drain("after the drain with ENABLE set");
+    idle_irq_check(1'b1, "after the drain");
+
+    // irq with bit 4 disabled and enabled again
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    idle_irq_check(1'b0, "with IDLE set and disabled");
+    reg_write(REG_IRQ_ENABLE, 32'(IRQ_IDLE) | 32'h3);
+    idle_irq_check(1'b1, "with IDLE set and enabled again");
+
+    // An APB reset leaves IDLE set, and irq rises again after it
+    idle_apb_reset(1, "with IDLE set");
+    idle_irq_check(1'b1, "after an APB reset with IDLE set");
+
+    // A write of 0 to bit 4 leaves IDLE set, a write of 1 clears it
+    reg_write(REG_IRQ_STATUS, 32'(IRQ_DONE));
+    idle_require(1, "after a write of 0 to bit 4");
+    reg_check(REG_IRQ_STATUS, 32'h0, "after a write of 0 to IDLE and 1 to DONE");
+    idle_clear("after a write of 1 to IDLE");
+    reg_check(REG_IRQ_STATUS, 32'h0, "after a write of 1 to IDLE");
+    idle_irq_check(1'b0, "after the clear of IDLE");
+    finish_case();
+
+    // Drain with ENABLE clear, then a core reset with IDLE set
+    note("IDLE case: a single-pass burst on lane 0 drains after ENABLE is cleared under it");
+    idle_burst_case();
+    configure_case();
+    start_traffic();
+    idle_wait_resident("before ENABLE is cleared");
+    if (samples_sent < n_samples)
+      fail($sformatf("IDLE case: %0d of %0d samples sent before ENABLE is cleared", samples_sent, n_samples));
+    reg_write(REG_CTRL, case_lane_enable << 4);
+    block_disabled = 1'b1;
+    reg_read(REG_STATUS, data);
+    if (data[0] != 1'b0 || data[4] != 1'b1)
+      fail($sformatf("IDLE case: STATUS reads %08h with ENABLE cleared under a resident burst", data));
+    idle_require(0, "with ENABLE cleared under a resident burst");
+    idle_wait_drain("after the drain with ENABLE clear");
+    reg_check(REG_CTRL, case_lane_enable << 4, "after the drain with ENABLE clear");
+    idle_irq_check(1'b1, "after the drain with ENABLE clear");
+    idle_core_reset("with IDLE set and the block idle");
+
+    // Bursts of no passes, each held after its header
+    note($sformatf("IDLE case: up to %0d bursts of no passes drain across a clear of IDLE", IDLE_SWEEP_STEPS));
+    load_case("small");
+    exact_residuals = 1'b0;
+    entries.delete();
+    for (int i = 0; i < BURSTS; i++) begin
+      burst = bench_burst(0, cfg_preset, 0, 0, 1'b1, 1'b1);
+      burst.hold_after_header = 1'b1;
+      burst.delay = i == 0 ? 32 : IDLE_SWEEP_GAP;
+      entries.push_back(burst);
+    end
+    renumber_entries();
+    n_samples = 0;
+    n_residuals = 0;
+    reg_write(REG_IRQ_ENABLE, 32'(IRQ_IDLE));
+    configure_case();
+    start_traffic();
+    while (entry_waiting != 0 && !traffic_abort)
+      @(posedge clk);
+    reg_read(REG_STATUS, data);
+    if (data[2] != 1'b1)
+      fail($sformatf("IDLE case: STATUS reads %08h with the header of a burst of no passes held", data));
+
+    // Measure the burst's answer from its release, with no clear, and set the clear's lead from it, so that a
+    // release at the pclk edge drains before the clear and a late one after
+    idle_sweep_step(0, 0, -1, value, overlap, latency);
+    if (!value)
+      fail("IDLE case: IDLE reads 0 after a burst of no passes drained with no clear");
+    write_edges = int'($ceil((latency + BUSY_TAIL_EDGES + 6) * clk_period_ns / PCLK_PERIOD_NS));
+    release_limit = int'($ceil((write_edges + 12) * PCLK_PERIOD_NS / clk_period_ns));
+    note($sformatf("IDLE case: a burst of no passes is answered %0d cycles after its release; the clear starts %0d pclk edges after the release's reference edge",
+                   latency, write_edges));
+
+    // Release later in steps of four cycles until the clear comes before the drain, then back and forth by one
+    release_edges = 0;
+    coarse = 1'b1;
+    target = 0;
+    direction = -1;
+    streak = 0;
+    crossings = 0;
+    steps = 0;
+    overlaps = 0;
+    ones = 0;
+    while (crossings < IDLE_CROSSINGS && steps < IDLE_SWEEP_STEPS && !traffic_abort) begin
+      steps++;
+      idle_sweep_step(steps, release_edges, write_edges, value, overlap, latency);
+      overlaps += overlap;
+      ones += value;
+      if (coarse) begin
+        if (value) begin
+          coarse = 1'b0;
+          crossings++;
+          note($sformatf("IDLE case: the clear first comes before the drain at a release %0d cycles after the reference edge",
+                         release_edges));
+        end else if (release_edges >= release_limit) begin
+          fail($sformatf("IDLE case: the clear came after the drain up to a release %0d cycles after the reference edge",
+                         release_edges));
+          break;
+        end else begin
+          release_edges += 4;
+          continue;
+        end
+      end else if (value == target) begin
+        streak++;
+        if (streak == IDLE_STREAK) begin
+          crossings++;
+          note($sformatf("IDLE case: crossing %0d of the drain over the clear ends at a release %0d cycles after the reference edge",
+                         crossings, release_edges));
+          target = !target;
+          direction = -direction;
+          streak = 0;
+        end
+      end else begin
+        streak = 0;
+      end
+      release_edges += direction;
+      if (release_edges < 0)
+        release_edges = 0;
+    end
+    if (crossings < IDLE_CROSSINGS)
+      fail($sformatf("IDLE case: %0d of %0d crossings of the drain over the clear in %0d bursts", crossings,
+                     IDLE_CROSSINGS, steps));
+    note($sformatf("IDLE case: %0d bursts against a clear, %0d read IDLE 1, %0d with the clear and the drain in an order the ports leave open",
+                   steps, ones, overlaps));
+
+    // An APB reset and a core reset, each with the next header held in the dispatch
+    while (entry_waiting != steps + 1 && !traffic_abort)
+      @(posedge clk);
+    reg_read(REG_STATUS, data);
+    if (data[2] != 1'b1)
+      fail($sformatf("IDLE case: STATUS reads %08h with a header held", data));
+    idle_clear("with a header held");
+    idle_apb_reset(0, "with a header held");
+    idle_core_reset("with a header held");
+
+    // A core reset with a burst resident, and IDLE enabled after it
+    note("IDLE case: a core reset with a burst resident on lane 0");
+    reg_write(REG_IRQ_ENABLE, 32'(IRQ_IDLE));
+    idle_burst_case();
+    configure_case();
+    start_traffic();
+    idle_wait_resident("before the core reset");
+    idle_core_reset("with a burst resident");
+    reg_write(REG_IRQ_ENABLE, 32'(IRQ_IDLE));
+    repeat (200) @(posedge clk);
+    irq_status_poll("200 cycles after a core reset with a burst resident");
+    idle_require(0, "200 cycles after a core reset with a burst resident");
+    idle_irq_check(1'b0, "after a core reset with a burst resident");
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    check_reset_values("at the end of the IDLE case");
+
+    note($sformatf("IDLE case: %0d drains (one with ENABLE clear), %0d clears of IDLE, %0d core and %0d APB resets, %0d crossings of a drain over a clear, %0d errors",
+                   idle_case_drains, idle_case_clears, idle_case_core_resets, idle_case_apb_resets, crossings,
+                   error_count - errors_before));
+  endtask
+
   task automatic test_wrap();
     poll_registers = 1'b1;
     irq_enable_write(3'h4);
@@ -3191,10 +3893,11 @@
     reg_check(REG_HEAD, 32'h0012_3457);
     reg_check(REG_TAIL, 32'h0012_3457);
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
-    reg_check(REG_IRQ_ENABLE, 32'h8, "after writing ones to bit 3 and its unused bits");
+    reg_check(REG_IRQ_ENABLE, 32'h18, "after writing ones to bits 4:3 and its unused bits");
     reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
     reg_check(REG_IRQ_STATUS, 32'h0);
     stall_require(0, "on an idle block");
+    idle_require(0, "on an idle block");
 
     // The case, with rejections and malformed words of the bench's own
     load_case("reject");
@@ -3623,7 +4326,7 @@
     bit slverr;
     bit dropped;
     int length;
-    logic [3:0] enable_before;
+    logic [4:0] enable_before;
     poll_registers = 1'b0;
     irq_enable_write(3'h4);
     load_case("small");
@@ -3663,12 +4366,13 @@
         fail($sformatf("the first access after the APB reset at point %0d returned %08h, apb_slverr %b", point,
                        rdata, slverr));
       reg_read(REG_IRQ_ENABLE, rdata);
-      if (point[1] && rdata[3:0] != enable_before && rdata != value)
-        fail($sformatf("IRQ_ENABLE reads %08h after a dropped write of %08h over %04b", rdata, value, enable_before));
-      if (!point[1] && rdata[3:0] != enable_before)
+      if (point[1] && rdata[4:0] != enable_before && rdata != value)
+        fail($sformatf("IRQ_ENABLE reads %08h after a dropped write of %08h over %05b", rdata, value, enable_before));
+      if (!point[1] && rdata[4:0] != enable_before)
         fail($sformatf("IRQ_ENABLE reads %08h after a dropped read", rdata));
-      irq_enable_model = rdata[3:0];
+      irq_enable_model = rdata[4:0];
       stall_enable_from = rdata[3] ? $realtime : STALL_NEVER;
+      idle_enable_from = rdata[4] ? $realtime : STALL_NEVER;
       irq_settle_until = $realtime + irq_margin_ns();
       irq_hold--;
       repeat ($urandom_range(7)) @(posedge pclk);
@@ -3721,7 +4425,7 @@
     presetn = 1'b1;
     note("APB reset alone at the minimum length");
     reg_check(REG_ID, ID_VALUE, "after the shortest APB reset");
-    reg_check(REG_IRQ_ENABLE, {28'h0, irq_enable_model}, "after the shortest APB reset");
+    reg_check(REG_IRQ_ENABLE, {27'h0, irq_enable_model}, "after the shortest APB reset");
     reg_check(REG_CTRL, (case_lane_enable << 4) | 1, "after the shortest APB reset");
     poll_once();
     wait_answers();
@@ -4013,6 +4717,8 @@
   // Main sequence
   bit setup_done = 1'b0;
   bit test_done = 1'b0;
+  bit idle_case_start = 1'b0;
+  bit idle_case_done = 1'b0;
   initial begin
     error_count = 0;
     if (!$value$plusargs("max_errors=%d", error_limit))
@@ -4025,7 +4731,7 @@
     block_disabled = 1'b0;
     core_reset_seen = 1'b0;
     irq_status_model = 3'b000;
-    irq_enable_model = 4'b0000;
+    irq_enable_model = 5'b00000;
     irq_settle_until = 0.0;
     irq_hold = 0;
     irq_unsure = 0;
@@ -4046,6 +4752,28 @@
     stall_irq_held = 0;
     stall_irq_next = 1'b1;
     stall_trace = $test$plusargs("stall_trace");
+    idle_paths = 32'h1;
+    idle_access = IDLE_NONE;
+    busy_held = 0;
+    busy_tails = 0;
+    busy_tail_until = -1;
+    busy_header_edge = -1;
+    busy_header_entry = null;
+    busy_reset_cycle = 0;
+    busy_epoch = 0;
+    idle_set_from = STALL_NEVER;
+    idle_enable_from = STALL_NEVER;
+    idle_unsure_cycles = 0;
+    idle_sets = 0;
+    idle_reads = 0;
+    idle_read_ones = 0;
+    idle_busy_reads = 0;
+    idle_busy_read_ones = 0;
+    idle_irq_decided = 0;
+    idle_irq_high = 0;
+    idle_irq_held = 0;
+    idle_irq_next = 1'b1;
+    idle_trace = $test$plusargs("idle_trace");
     apb_cycles_min = 1 << 30;
     apb_cycles_max = 0;
     residual_ready_mode = READY_HIGH;
@@ -4084,6 +4812,13 @@
     power_on_reset();
     check_reset_values("after the power-on reset");
     drain_case.run();
+    // The IDLE case after the power-on reset of the workload run, or of any run given +idle_case
+    if (test_name == "workload" || $test$plusargs("idle_case") || $test$plusargs("idle_case_only")) begin
+      idle_case_start = 1'b1;
+      wait (idle_case_done);
+      if ($test$plusargs("idle_case_only"))
+        finish_bench();
+    end
     setup_done = 1'b1;
     wait (test_done);
     note($sformatf("test %s ended", test_name));
@@ -4094,6 +4829,12 @@
   // Each test runs in a process of its own, so that the simulator compiles each test apart instead of one
   // function holding every test, which took over twenty minutes to compile.
   initial begin
+    wait (idle_case_start);
+    idle_directed();
+    idle_case_done = 1'b1;
+  end
+
+  initial begin
     wait (setup_done);
     if (test_name == "workload") begin
       test_workload();
