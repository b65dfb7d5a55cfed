--- a/tb/baraboo_tb.sv
+++ b/tb/baraboo_tb.sv
@@ -5281,6 +5281,351 @@
     check_reset_values($sformatf("after the resets that follow the %s case", fault_case));
   endtask
 
+  // Header waiting at the port behind a rejected burst (release 1.6). A burst whose header the dec_sym port has
+  // transferred is work of the block from that transfer on, and IDLE is set only at the first cycle without a busy
+  // bit after one with it (Interface, Registers; Window). A rejected burst A, its start word far ahead of the window,
+  // is followed right away by an accepted single-pass burst B, so that B's header is transferred while the dispatch
+  // still drops A's words: IDLE must stay clear until B has drained. In the first form no lane is enabled and B waits
+  // in the dispatch, once behind an A outside the window and once behind an A of no passes; with ENABLE then clear,
+  // a write of HEAD must end with apb_slverr. In the second form every lane is enabled and a write that clears ENABLE
+  // starts 0 to 39 clk cycles after A's header, each offset a step. IRQ_ENABLE holds IDLE alone, so that irq shows
+  // the cycle at which IDLE was set.
+  localparam int BUSY_HEADER_OFFSETS = 40;
+  localparam int BUSY_HEADER_STEPS = BUSY_HEADER_OFFSETS + 8;
+  localparam int BUSY_HEADER_HELD_CYCLES = 200;
+  localparam int BUSY_HEADER_READ_CYCLES = 300;
+  localparam int BUSY_HEADER_DRAIN_CYCLES = 40;
+  localparam int BUSY_HEADER_WAIT_CYCLES = 20000;
+  localparam int BUSY_HEADER_AHEAD = 24'h40_0000;
+  localparam string BUSY_HEADER_HOST = "reject";
+  int busy_header_errors;
+  int busy_header_unjudged;
+  int busy_header_steps;
+
+  // irq and the write of CTRL, seen from the pins
+  bit busy_header_watch = 1'b0;
+  longint busy_header_irq_cycle;
+  longint busy_header_write_cycle;
+
+  always @(posedge pclk)
+    if (busy_header_watch && presetn && irq === 1'b1 && busy_header_irq_cycle < 0)
+      busy_header_irq_cycle = cycle;
+
+  always @(posedge clk)
+    if (busy_header_watch && apb_sel === 1'b1 && apb_write === 1'b1 && apb_addr === REG_CTRL &&
+        busy_header_write_cycle < 0)
+      busy_header_write_cycle = cycle;
+
+  task automatic busy_header_fail(input string message);
+    busy_header_errors++;
+    fail({"busy header case: ", message});
+  endtask
+
+  // Append an entry right behind the one before, once the window is full
+  function automatic void busy_header_add(Entry entry);
+    entry.delay = 0;
+    entry.ready = 2 * WINDOW_WORDS;
+    entry.index = entries.size();
+    entries.push_back(entry);
+  endfunction
+
+  // Queue A, held before its header, and B right behind it
+  function automatic Entry busy_header_pair(int step, bit no_passes);
+    Entry first;
+    int start;
+    start = (cfg_preset + 16 + 64 * step) & INDEX_MASK;
+    if (no_passes)
+      first = bench_burst(0, start, 0, 0, 1'b1, 1'b1);
+    else
+      first = bench_burst(0, cfg_preset + 2 * WINDOW_WORDS + BUSY_HEADER_AHEAD, 1, 0, 1'b1, 1'b0);
+    first.hold_before = 1'b1;
+    busy_header_add(first);
+    busy_header_add(bench_burst(1, start, 1, 0, 1'b0, 1'b0));
+    return first;
+  endfunction
+
+  function automatic string busy_header_trace(Entry first, Entry second);
+    return $sformatf("A's header at cycle %0d and last word at %0d, B's header at %0d and start word at %0d, irq high from %s",
+                     first.header_cycle, first.last_cycle, second.header_cycle, second.start_cycle,
+                     busy_header_irq_cycle < 0 ? "no cycle" : $sformatf("cycle %0d", busy_header_irq_cycle));
+  endfunction
+
+  // Read a register and compare it whole
+  task automatic busy_header_expect(input logic [11:0] address, input logic [31:0] expected, input string point,
+                                    input string when, input Entry first, input Entry second,
+                                    input logic [31:0] mask = 32'hFFFF_FFFF);
+    logic [31:0] data;
+    reg_read(address, data);
+    if ((data & mask) != (expected & mask)) begin
+      if (address == REG_IRQ_STATUS && data[4] && !expected[4])
+        busy_header_fail($sformatf("%s: IRQ_STATUS reads %08h %s, expected %08h: IDLE set while B was work of the block (%s)",
+                                   point, data, when, expected, busy_header_trace(first, second)));
+      else
+        busy_header_fail($sformatf("%s: %s reads %08h %s, expected %08h (%s)", point, register_name(address), data,
+                                   when, expected, busy_header_trace(first, second)));
+    end
+  endtask
+
+  // Clear IRQ_STATUS with the block idle, and watch irq from then on
+  task automatic busy_header_clear(input string point);
+    logic [31:0] data;
+    reg_write(REG_IRQ_STATUS, 32'h1F);
+    reg_read(REG_IRQ_STATUS, data);
+    if (data != 32'h0)
+      busy_header_fail($sformatf("%s: IRQ_STATUS reads %08h after the clear, expected 00000000", point, data));
+    repeat (5) @(posedge pclk);
+    busy_header_irq_cycle = -1;
+    busy_header_write_cycle = -1;
+    busy_header_watch = 1'b1;
+  endtask
+
+  // Wait until B has been answered
+  task automatic busy_header_wait_answer(input string point, input Entry second);
+    longint started;
+    started = cycle;
+    while (!second.answered && !traffic_abort && cycle - started < BUSY_HEADER_WAIT_CYCLES)
+      @(posedge clk);
+    if (!second.answered)
+      busy_header_fail($sformatf("%s: B (tag %02h) got no answer in %0d cycles", point, second.tag,
+                                 BUSY_HEADER_WAIT_CYCLES));
+    repeat (BUSY_HEADER_DRAIN_CYCLES) @(posedge clk);
+  endtask
+
+  // Check IDLE after B's drain, and that irq stayed low until B's first estimate word
+  task automatic busy_header_drained(input string point, input bit enabled, input bit judged, input Entry first,
+                                     input Entry second);
+    busy_header_wait_answer(point, second);
+    busy_header_expect(REG_IRQ_STATUS, 32'h16, point, "after B drained", first, second);
+    busy_header_expect(REG_STATUS, {30'h0, 1'b1, enabled}, point, "after B drained", first, second);
+    if (judged && busy_header_irq_cycle >= 0 && busy_header_irq_cycle < second.first_estimate_cycle)
+      busy_header_fail($sformatf("%s: IDLE set while B was work of the block: irq high at cycle %0d, before B's first estimate word at %0d (%s)",
+                                 point, busy_header_irq_cycle, second.first_estimate_cycle,
+                                 busy_header_trace(first, second)));
+    if (busy_header_irq_cycle < 0)
+      busy_header_fail($sformatf("%s: irq stayed low with IDLE set and enabled", point));
+    busy_header_watch = 1'b0;
+  endtask
+
+  // Write HEAD while B is work of the block, which must be refused
+  task automatic busy_header_locked(input string point);
+    logic [31:0] rdata;
+    logic [31:0] head;
+    bit slverr;
+    bit dropped;
+    reg_read(REG_HEAD, head);
+    apb(1'b1, REG_HEAD, (head + 32'h1000) & INDEX_MASK, rdata, slverr, dropped);
+    if (dropped || !slverr)
+      busy_header_fail($sformatf("%s: the write of HEAD with B held ended without apb_slverr", point));
+    reg_read(REG_HEAD, rdata);
+    if (rdata != head)
+      busy_header_fail($sformatf("%s: HEAD reads %08h after the refused write, expected %08h", point, rdata, head));
+  endtask
+
+  // First form: no lane enabled, B held in the dispatch behind A
+  task automatic busy_header_held(input Entry first, input bit no_passes);
+    Entry second;
+    string point;
+    longint started;
+    int pointer;
+    bit judged;
+    second = entries[first.index + 1];
+    point = no_passes ? "held, A of no passes" : "held, A outside the window";
+    case_lane_enable = 0;
+    reg_write(REG_CTRL, 32'h01);
+    busy_header_clear(point);
+    pointer = lane_pointer;
+
+    // Release A and let the port take B's header and start word
+    entry_release = first.index;
+    started = cycle;
+    while (!second.start_sent && !traffic_abort && cycle - started < BUSY_HEADER_WAIT_CYCLES)
+      @(posedge clk);
+    repeat (BUSY_HEADER_HELD_CYCLES) @(posedge clk);
+    if (!second.start_sent || second.all_sent || dec_sym_valid !== 1'b1 || dec_sym_ready !== 1'b0)
+      busy_header_fail($sformatf("%s: the port did not hold B after its start word (dec_sym_valid %b, dec_sym_ready %b)",
+                                 point, dec_sym_valid, dec_sym_ready));
+    judged = second.header_cycle == first.last_cycle + 1;
+    if (!judged)
+      busy_header_unjudged++;
+
+    // STATUS and IDLE with B held
+    busy_header_expect(REG_STATUS, 32'h07, point, "with B held", first, second);
+    busy_header_expect(REG_IRQ_STATUS, 32'h02, point,
+                       $sformatf("%0d cycles after B's start word", BUSY_HEADER_HELD_CYCLES), first, second,
+                       judged ? 32'hFFFF_FFFF : ~32'(IRQ_IDLE));
+
+    // Clear ENABLE and write HEAD
+    block_disabled = 1'b1;
+    reg_write(REG_CTRL, 32'h0);
+    busy_header_expect(REG_STATUS, 32'h06, point, "with ENABLE clear and B held", first, second);
+    busy_header_locked(point);
+    busy_header_expect(REG_IRQ_STATUS, 32'h02, point, "after the refused write of HEAD", first, second,
+                       judged ? 32'hFFFF_FFFF : ~32'(IRQ_IDLE));
+
+    // Enable every lane and ENABLE, and let B run
+    case_lane_enable = 'hF;
+    lane_pointer = pointer;
+    second.lane = choose_lane();
+    block_disabled = 1'b0;
+    reg_write(REG_CTRL, 32'hF1);
+    repeat (BUSY_HEADER_READ_CYCLES) @(posedge clk);
+    busy_header_expect(REG_STATUS, 32'h03 | (32'h10 << second.lane), point, "with B on its lane", first, second);
+    busy_header_expect(REG_IRQ_STATUS, 32'h02, point, "with B on its lane", first, second,
+                       judged ? 32'hFFFF_FFFF : ~32'(IRQ_IDLE));
+    busy_header_drained(point, 1'b1, judged, first, second);
+    busy_header_steps++;
+    note($sformatf("busy header case: %s: B held %0d cycles, IDLE set at its drain from lane %0d, irq from cycle %0d, %0d errors",
+                   point, BUSY_HEADER_HELD_CYCLES, second.lane, busy_header_irq_cycle, busy_header_errors));
+  endtask
+
+  // Second form: ENABLE cleared by a write that starts offset clk cycles after A's header. Returns the offset that
+  // the step met.
+  task automatic busy_header_cleared(input Entry first, input int offset, input int lead, input int write_edges,
+                                     output int met);
+    Entry second;
+    string point;
+    bit judged;
+    bit taken;
+    second = entries[first.index + 1];
+    point = $sformatf("offset %0d", offset);
+    busy_header_clear(point);
+
+    // Release A so that its header comes offset cycles ahead of the write's first edge
+    repeat (2) @(posedge pclk);
+    do begin
+      @(posedge pclk);
+      #(0.1);
+    end while (pclk_edges % clock_phases() != 0);
+    clear_release_index = first.index;
+    clear_release_edge = cycle + lead - offset;
+    repeat (write_edges - 1) @(posedge pclk);
+    #(0.1);
+    reg_write(REG_CTRL, 32'hF0);
+    block_disabled = 1'b1;
+    met = first.header_sent ? int'(busy_header_write_cycle - first.header_cycle) : -1000;
+    point = $sformatf("offset %0d", met);
+    repeat (BUSY_HEADER_READ_CYCLES) @(posedge clk);
+
+    // B taken before the clear acted: it runs while disabled, and the block is busy throughout
+    taken = second.header_sent;
+    if (taken) begin
+      judged = second.header_cycle == first.last_cycle + 1;
+      if (!judged)
+        busy_header_unjudged++;
+      busy_header_expect(REG_IRQ_STATUS, 32'h02, point,
+                         $sformatf("%0d cycles after the write of CTRL", BUSY_HEADER_READ_CYCLES), first, second,
+                         judged ? 32'hFFFF_FFFF : ~32'(IRQ_IDLE));
+      busy_header_expect(REG_STATUS, 32'h02 | (32'h10 << second.lane), point, "with B on its lane and ENABLE clear",
+                         first, second);
+      busy_header_locked(point);
+      busy_header_drained(point, 1'b0, judged, first, second);
+      block_disabled = 1'b0;
+      reg_write(REG_CTRL, 32'hF1);
+    end else begin
+      // B left at the port: A drained alone, and B runs once ENABLE is set again
+      busy_header_expect(REG_IRQ_STATUS, 32'h12, point, "with B left at the port", first, second);
+      busy_header_expect(REG_STATUS, 32'h02, point, "with B left at the port", first, second);
+      busy_header_watch = 1'b0;
+      block_disabled = 1'b0;
+      reg_write(REG_CTRL, 32'hF1);
+      busy_header_wait_answer(point, second);
+      busy_header_expect(REG_IRQ_STATUS, 32'h16, point, "after B drained", first, second);
+    end
+    busy_header_steps++;
+    if (taken)
+      note($sformatf("busy header case: offset %0d: B's header %0d cycles after A's, B on lane %0d with ENABLE clear, IDLE set at its drain, irq from cycle %0d, %0d errors",
+                     met, second.header_cycle - first.header_cycle, second.lane, busy_header_irq_cycle,
+                     busy_header_errors));
+    else
+      note($sformatf("busy header case: offset %0d: B left at the port until ENABLE was set again, IDLE set at A's drain, irq from cycle %0d, %0d errors",
+                     met, busy_header_irq_cycle, busy_header_errors));
+  endtask
+
+  task automatic test_busy_header();
+    Entry first;
+    Entry next;
+    bit covered[BUSY_HEADER_OFFSETS];
+    int missing;
+    int offset;
+    int lead;
+    int met;
+    int write_edges;
+    busy_header_errors = 0;
+    busy_header_unjudged = 0;
+    busy_header_steps = 0;
+    poll_registers = 1'b0;
+    reg_write(REG_IRQ_ENABLE, 32'h10);
+
+    // Fill the window from the workload's HEAD with no lane enabled, the first pair waiting
+    load_case("workload");
+    case_name = "busy header";
+    if (cfg_preset % 2 != 0)
+      busy_header_fail($sformatf("the workload's HEAD %06h is odd", cfg_preset));
+    case_lane_enable = 0;
+    exact_residuals = 1'b0;
+    partial_run = 1'b1;
+    residual_ready_mode = READY_HIGH;
+    estimate_ready_mode = READY_HIGH;
+    entries.delete();
+    first = busy_header_pair(0, 1'b0);
+    n_samples = 2 * WINDOW_WORDS;
+    n_residuals = 0;
+    note($sformatf("busy header case: HEAD %06h, %0d samples, B held behind A with no lane enabled, then ENABLE cleared 0 to %0d cycles after A's header",
+                   cfg_preset, n_samples, BUSY_HEADER_OFFSETS - 1));
+    configure_case();
+    start_traffic();
+
+    // First form, behind A outside the window and behind A of no passes
+    for (int step = 0; step < 2 && !traffic_abort; step++) begin
+      while (entry_waiting != first.index && !traffic_abort)
+        @(posedge clk);
+      next = busy_header_pair(step + 1, step == 0);
+      busy_header_held(first, step == 1);
+      first = next;
+    end
+
+    // Second form, one offset a step; the lead from A's release to the write's first edge is taken from the step
+    // before, as the phases of the clocks give it
+    write_edges = int'($ceil((BUSY_HEADER_OFFSETS + 16) * clk_period_ns / PCLK_PERIOD_NS)) + 1;
+    lead = int'($floor((write_edges * PCLK_PERIOD_NS + APB_DRIVE_NS) / clk_period_ns)) - 2;
+    for (int step = 2; step < 2 + BUSY_HEADER_STEPS && !traffic_abort; step++) begin
+      offset = -1;
+      for (int point = 0; point < BUSY_HEADER_OFFSETS && offset < 0; point++)
+        if (!covered[point])
+          offset = point;
+      if (offset < 0)
+        break;
+      while (entry_waiting != first.index && !traffic_abort)
+        @(posedge clk);
+      if (traffic_abort)
+        break;
+      next = busy_header_pair(step + 1, 1'b0);
+      busy_header_cleared(first, offset, lead, write_edges, met);
+      if (met >= 0 && met < BUSY_HEADER_OFFSETS)
+        covered[met] = 1'b1;
+      if (met > -1000)
+        lead += met - offset;
+      first = next;
+    end
+    missing = 0;
+    foreach (covered[point])
+      if (!covered[point])
+        missing++;
+    if (missing > 0)
+      busy_header_fail($sformatf("%0d offsets of the write from 0 to %0d cycles were not reached", missing,
+                                 BUSY_HEADER_OFFSETS - 1));
+
+    // Every B was answered in its step, and the last pair stays held before A
+    busy_header_watch = 1'b0;
+    finish_case();
+    note($sformatf("busy header case: %0d steps, %0d offsets of the clear, %0d points not judged, %0d errors",
+                   busy_header_steps, BUSY_HEADER_OFFSETS - missing, busy_header_unjudged, busy_header_errors));
+  endtask
+
+  // Release 1.6's case runs first in its host run, as release 1.5's cases do; +r16_case_only ends the run after it
+  bit busy_header_start = 1'b0;
+  bit busy_header_done = 1'b0;
+
   // Main sequence
   bit setup_done = 1'b0;
   bit test_done = 1'b0;
@@ -5393,6 +5738,20 @@
         finish_bench();
       fault_case_reset();
     end
+    // Run release 1.6's case first in its host run, or the case alone with +r16_case_only
+    if (test_name != BUSY_HEADER_HOST && $test$plusargs("r16_case_only")) begin
+      fail($sformatf("+r16_case_only: test %s holds no release 1.6 case", test_name));
+      finish_bench();
+    end
+    if (test_name == BUSY_HEADER_HOST) begin
+      fault_case = "busy_header";
+      note($sformatf("release 1.6 case %s first in test %s", fault_case, test_name));
+      busy_header_start = 1'b1;
+      wait (busy_header_done);
+      if ($test$plusargs("r16_case_only"))
+        finish_bench();
+      fault_case_reset();
+    end
     // The IDLE case after the power-on reset of the workload run, or of any run given +idle_case
     if (test_name == "workload" || $test$plusargs("idle_case") || $test$plusargs("idle_case_only")) begin
       idle_case_start = 1'b1;
@@ -5440,6 +5799,12 @@
   end
 
   initial begin
+    wait (busy_header_start);
+    test_busy_header();
+    busy_header_done = 1'b1;
+  end
+
+  initial begin
     wait (setup_done);
     if (test_name == "workload") begin
       test_workload();
