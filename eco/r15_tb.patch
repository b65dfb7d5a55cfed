--- a/tb/baraboo_tb.sv
+++ b/tb/baraboo_tb.sv
@@ -4714,6 +4714,573 @@
     finish_case();
   endtask
 
+  // HEAD write with an accepted burst held in the dispatch (release 1.5). A write of HEAD empties the window, so it
+  // ends with apb_slverr while ENABLE is set, a lane is busy or the dispatch is busy (Interface, Registers), and so
+  // do writes of CODE and GAIN_SHIFT, which the held burst would run with. With no lane enabled, the dispatch takes
+  // an accepted single-pass burst's header and start word and holds the rest; ENABLE is cleared under it, and
+  // HEAD, CODE and GAIN_SHIFT are written. Once lane 0 is enabled, the burst runs exactly once, and its estimates
+  // and every residual follow the bench's model.
+  localparam int PRESET_HELD_HEAD = 24'h3C_5A00;
+  localparam int PRESET_HELD_OFFSET = 2000;
+  localparam int PRESET_HELD_FIRST = 2 * WINDOW_WORDS;
+  localparam int PRESET_HELD_LATER = 20000;
+  int preset_held_errors;
+
+  task automatic preset_held_fail(input string message);
+    preset_held_errors++;
+    fail({"preset held case: ", message});
+  endtask
+
+  // Refused write and read back
+  task automatic preset_held_refused(input logic [11:0] address, input logic [31:0] data, input logic [31:0] kept);
+    logic [31:0] rdata;
+    bit slverr;
+    bit dropped;
+    apb(1'b1, address, data, rdata, slverr, dropped);
+    if (dropped || !slverr)
+      preset_held_fail($sformatf("the write of %08h to %s ended without apb_slverr, with an accepted burst held in the dispatch",
+                                 data, register_name(address)));
+    else
+      note($sformatf("preset held case: the write of %08h to %s ended with apb_slverr", data, register_name(address)));
+    reg_read(address, rdata);
+    if (rdata != kept)
+      preset_held_fail($sformatf("%s reads %08h after the refused write of %08h, expected %08h", register_name(address),
+                                 rdata, data, kept));
+  endtask
+
+  task automatic test_preset_held();
+    logic [31:0] data;
+    longint started;
+    int start;
+    int new_head;
+    Entry burst;
+    preset_held_errors = 0;
+    irq_enable_write(3'h4);
+    poll_registers = 1'b0;
+
+    // Place one single-pass burst in the first window and take the samples and replica of the workload
+    load_case("workload");
+    case_name = "preset held";
+    cfg_preset = PRESET_HELD_HEAD;
+    build_tails(cfg_samples);
+    case_lane_enable = 0;
+    exact_residuals = 1'b0;
+    residual_ready_mode = READY_HIGH;
+    estimate_ready_mode = READY_HIGH;
+    entries.delete();
+    start = (cfg_preset + PRESET_HELD_OFFSET) & INDEX_MASK;
+    burst = bench_burst(0, start, 1, PRESET_HELD_FIRST, 1'b0, 1'b0);
+    entries.push_back(burst);
+    renumber_entries();
+    n_samples = PRESET_HELD_FIRST + PRESET_HELD_LATER;
+    n_residuals = residuals_after(cfg_preset, n_samples);
+    // Aim the refused HEAD 200 samples before the burst, 2^21 samples on
+    new_head = (start - 200 + 24'h20_0000) & INDEX_MASK;
+    note($sformatf("preset held case: HEAD %06h, a burst at %06h held with no lane enabled, then HEAD %06h written",
+                   cfg_preset, start, new_head));
+    model_entries();
+
+    // Fill the window with ENABLE set and no lane enabled
+    configure_case();
+    start_traffic();
+    sample_stop_at = PRESET_HELD_FIRST;
+    started = cycle;
+    while (!(burst.start_sent && samples_sent >= PRESET_HELD_FIRST) && !traffic_abort && cycle - started < 40000)
+      @(posedge clk);
+    repeat (100) @(posedge clk);
+    if (!burst.start_sent)
+      preset_held_fail("the burst's start word was not taken");
+    if (dec_sym_valid !== 1'b1 || dec_sym_ready !== 1'b0)
+      preset_held_fail($sformatf("dec_sym_valid %b and dec_sym_ready %b 100 cycles after the start word: the dispatch does not hold the burst",
+                                 dec_sym_valid, dec_sym_ready));
+    note($sformatf("preset held case: %0d samples sent, the burst held after its start word at cycle %0d",
+                   samples_sent, burst.start_cycle));
+
+    // Clear ENABLE under the held burst
+    reg_write(REG_CTRL, 32'h0);
+    block_disabled = 1'b1;
+    reg_read(REG_STATUS, data);
+    if (data != 32'h6)
+      preset_held_fail($sformatf("STATUS reads %08h with ENABLE clear, the window full and the burst held, expected 00000006",
+                                 data));
+
+    // Write CODE, GAIN_SHIFT and HEAD, each of which must be refused
+    preset_held_refused(REG_CODE, cfg_code ^ 32'h0000_5A5A, cfg_code);
+    preset_held_refused(REG_GAIN_SHIFT, cfg_gain_shift ^ 32'h0000_0005, cfg_gain_shift);
+    preset_held_refused(REG_HEAD, new_head, (cfg_preset + PRESET_HELD_FIRST) & INDEX_MASK);
+    reg_read(REG_TAIL, data);
+    if (data != cfg_preset)
+      preset_held_fail($sformatf("TAIL reads %08h after the refused write of HEAD, expected %08h", data, cfg_preset));
+
+    // End the case where a write was taken: the window no longer holds what the burst and the model need
+    if (preset_held_errors > 0) begin
+      note($sformatf("preset held case: %0d errors with the burst held; the case ends here", preset_held_errors));
+      abort_traffic();
+      collecting = 1'b0;
+      return;
+    end
+
+    // Enable lane 0 and let the burst and the later samples run
+    case_lane_enable = 'h1;
+    burst.lane = 0;
+    lane_pointer = 1;
+    lane_resident[0] = 1;
+    block_disabled = 1'b0;
+    reg_write(REG_CTRL, 32'h11);
+    sample_stop_at = 1 << 30;
+    note("preset held case: lane 0 enabled, the burst and 20,000 more samples follow");
+    wait_traffic();
+    finish_case();
+    if (tally_done != 1 || !burst.accepted)
+      preset_held_fail($sformatf("the held burst completed %0d times, not once", tally_done));
+    note($sformatf("preset held case: the burst completed once, %0d residuals compared with the model, %0d errors",
+                   residual_count, preset_held_errors));
+  endtask
+
+  // APB reset in the first cycles of a write (release 1.5). An APB reset drops the access in progress, and a dropped
+  // write may or may not take effect, but the core never performs an access on a changed address or data
+  // (Interface, Clocks and resets; Where requests meet). A master in reset holds apb_sel and apb_enable low and may
+  // drive anything else, here a write of CODE. Each step writes IRQ_ENABLE from an idle bus and drops presetn a
+  // whole number of nanoseconds after the write's first pclk edge, up to two pclk periods after it, at every phase of
+  // clk against pclk that the clocks repeat; CODE must keep its value, and IRQ_ENABLE must read its old value or
+  // the one written. With clk at the 125 MHz grade's 8.0 ns, the core takes the request and performs the write
+  // before the pclk edge at which a bridge that opens its holding registers in the reset would take the master's
+  // new address, so a fault of that kind shows only with a slower clk, such as the base grade's 8.5 ns.
+  localparam logic [31:0] RESET_WRITE_CODE = 32'h0000_0B3D;
+  localparam logic [31:0] RESET_WRITE_VALUE = 32'h0000_001F;
+  localparam logic [31:0] RESET_DRIVEN_DATA = 32'h0000_AE84;
+  localparam int RESET_WRITE_OFFSETS = 49;
+  localparam int RESET_WRITE_IDLE_EDGES = 6;
+  int reset_write_errors;
+
+  // Phases of clk against pclk
+  function automatic int clock_phases();
+    real ratio;
+    for (int count = 1; count <= 32; count++) begin
+      ratio = count * PCLK_PERIOD_NS / clk_period_ns;
+      if (ratio - $floor(ratio) < 1.0e-6 || $ceil(ratio) - ratio < 1.0e-6)
+        return count;
+    end
+    return 32;
+  endfunction
+
+  task automatic reset_write_fail(input string message);
+    reset_write_errors++;
+    fail({"APB reset write case: ", message});
+  endtask
+
+  // One dropped write of IRQ_ENABLE
+  task automatic reset_write_step(input int offset, output bit taken);
+    logic [31:0] rdata;
+    logic [4:0] enable_before;
+    bit slverr;
+    bit dropped;
+    enable_before = irq_enable_model;
+    irq_hold++;
+    fork
+      begin
+        apb(1'b1, REG_IRQ_ENABLE, RESET_WRITE_VALUE, rdata, slverr, dropped, 1'b1);
+      end
+      begin
+        #(PCLK_PERIOD_NS - APB_DRIVE_NS + offset);
+        presetn = 1'b0;
+        apb_sel = 1'b0;
+        apb_enable = 1'b0;
+        apb_write = 1'b1;
+        apb_addr = REG_CODE;
+        apb_wdata = RESET_DRIVEN_DATA;
+      end
+    join
+    #(minimum_reset_ns());
+    presetn = 1'b1;
+
+    // Read CODE in the first access after the reset, then IRQ_ENABLE
+    repeat (2) @(posedge pclk);
+    reg_read(REG_CODE, rdata);
+    if (rdata != RESET_WRITE_CODE) begin
+      reset_write_fail($sformatf("CODE reads %08h after an APB reset %0d ns after the first pclk edge of a write of IRQ_ENABLE, with the master driving %08h to CODE in the reset; expected %08h",
+                                 rdata, offset, RESET_DRIVEN_DATA, RESET_WRITE_CODE));
+      reg_write(REG_CODE, RESET_WRITE_CODE);
+    end
+    reg_read(REG_IRQ_ENABLE, rdata);
+    taken = rdata[4:0] == RESET_WRITE_VALUE[4:0];
+    if (rdata[4:0] != enable_before && !taken)
+      reset_write_fail($sformatf("IRQ_ENABLE reads %08h after a write of %08h dropped %0d ns after its first pclk edge, over %05b",
+                                 rdata, RESET_WRITE_VALUE, offset, enable_before));
+    irq_enable_model = rdata[4:0];
+    stall_enable_from = rdata[3] ? $realtime : STALL_NEVER;
+    idle_enable_from = rdata[4] ? $realtime : STALL_NEVER;
+    irq_settle_until = $realtime + irq_margin_ns();
+    irq_hold--;
+    if (irq_enable_model != enable_before)
+      reg_write(REG_IRQ_ENABLE, {27'h0, enable_before});
+  endtask
+
+  task automatic test_apb_reset_write();
+    int phases;
+    int taken_count;
+    int steps;
+    bit taken;
+    reset_write_errors = 0;
+    taken_count = 0;
+    steps = 0;
+    phases = clock_phases();
+    poll_registers = 1'b0;
+    reg_write(REG_CODE, RESET_WRITE_CODE);
+    reg_write(REG_IRQ_ENABLE, 32'h0);
+    note($sformatf("APB reset write case: a write of IRQ_ENABLE dropped 1 to %0d ns after its first pclk edge, at each of %0d phases of clk",
+                   RESET_WRITE_OFFSETS, phases));
+    for (int offset = 1; offset <= RESET_WRITE_OFFSETS; offset++) begin
+      for (int phase = 0; phase < phases; phase++) begin
+        // Let the bridge drain the last access, then start the write in the setup cycle of a pclk edge of the phase
+        repeat (RESET_WRITE_IDLE_EDGES) @(posedge pclk);
+        do begin
+          @(posedge pclk);
+          #(0.1);
+        end while (pclk_edges % phases != phase);
+        #(APB_DRIVE_NS - 0.1);
+        reset_write_step(offset, taken);
+        steps++;
+        taken_count += taken;
+      end
+      if (offset % 10 == 0)
+        note($sformatf("APB reset write case: %0d resets, %0d dropped writes took effect, %0d errors", steps,
+                       taken_count, reset_write_errors));
+    end
+    reg_check(REG_CODE, RESET_WRITE_CODE, "at the end of the APB reset write case");
+    note($sformatf("APB reset write case: %0d resets, %0d dropped writes took effect, %0d errors", steps, taken_count,
+                   reset_write_errors));
+  endtask
+
+  // ENABLE cleared under a burst whose header was taken (release 1.5). Clearing CTRL.ENABLE stops new headers
+  // after any burst whose header was already taken, and once a header is taken, the next six words belong to its
+  // burst (Interface, Window; Burst format). With the window full and the decoder's valid held high, an accepted
+  // burst A is followed at once by a burst B and a burst C of no passes, and in one kind by a malformed word between
+  // A and B. B is accepted, outside the window or of no passes. A write clears CTRL.ENABLE at a point that moves
+  // against A's header in steps of two clk cycles, the kinds on alternate cycles: from before A's header, through
+  // A's load into its lane while B's first words wait in the port, to C's header. With ENABLE clear, every burst
+  // whose header was transferred must be taken whole, each word within CLEAR_WORD_BOUND cycles of the one before,
+  // and the port must then refuse the next header; a malformed word transferred before the clear must be dropped
+  // and counted. ENABLE is then set again, and every burst is judged and answered as usual. Options: +clear_first=N
+  // and +clear_last=N, the range of A's release, and +clear_stride=N.
+  localparam int CLEAR_KINDS = 4;
+  localparam int CLEAR_KIND_ACCEPTED = 0;
+  localparam int CLEAR_KIND_OUTSIDE = 1;
+  localparam int CLEAR_KIND_NO_PASSES = 2;
+  localparam int CLEAR_KIND_MALFORMED = 3;
+  localparam int CLEAR_LANES = 'hF;
+  localparam int CLEAR_FIRST_SAMPLES = 2 * WINDOW_WORDS;
+  localparam int CLEAR_WRITE_EDGES = 16;
+  localparam int CLEAR_LAST_DELAY = 64;
+  localparam int CLEAR_WORD_BOUND = 100;
+  localparam int CLEAR_HOLD_CYCLES = 200;
+  int clear_first_delay;
+  int clear_last_delay;
+  int clear_errors;
+  longint clear_longest_wait;
+
+  // Port transfers and A's release
+  bit clear_watch = 1'b0;
+  int clear_words;
+  longint clear_transfer[32];
+  longint clear_release_edge = -1;
+  int clear_release_index;
+
+  always @(posedge clk) begin
+    if (clear_watch && rst_n && dec_sym_valid && dec_sym_ready && clear_words < 32) begin
+      clear_transfer[clear_words] = cycle;
+      clear_words++;
+    end
+    if (clear_release_edge >= 0 && cycle >= clear_release_edge) begin
+      entry_release = clear_release_index;
+      clear_release_edge = -1;
+    end
+  end
+
+  function automatic string clear_kind_text(int kind);
+    case (kind)
+      CLEAR_KIND_ACCEPTED: return "B accepted";
+      CLEAR_KIND_OUTSIDE:  return "B outside the window";
+      CLEAR_KIND_NO_PASSES: return "B of no passes";
+      default:             return "a malformed word before B";
+    endcase
+  endfunction
+
+  task automatic clear_fail(input string message);
+    clear_errors++;
+    fail({"enable clear case: ", message});
+  endtask
+
+  // Words of a step's stream
+  function automatic int clear_stream_words(int kind);
+    return kind == CLEAR_KIND_MALFORMED ? 22 : 21;
+  endfunction
+
+  // Header boundaries of a step's stream
+  function automatic bit clear_boundary(int kind, int words);
+    int junk;
+    junk = kind == CLEAR_KIND_MALFORMED ? 1 : 0;
+    return words == 0 || words == 7 || words == 7 + junk || words == 14 + junk || words == clear_stream_words(kind);
+  endfunction
+
+  function automatic string clear_place(int kind, int words);
+    int junk;
+    junk = kind == CLEAR_KIND_MALFORMED ? 1 : 0;
+    if (words < 7)
+      return $sformatf("A word %0d", words);
+    if (words < 7 + junk)
+      return "the malformed word";
+    if (words < 14 + junk)
+      return $sformatf("B word %0d", words - 7 - junk);
+    return $sformatf("C word %0d", words - 14 - junk);
+  endfunction
+
+  // Tags from a pool, each taken again once its burst is answered. The tags above the pool stay free for the bench's
+  // own choice, which never takes a tag twice.
+  localparam int CLEAR_TAGS = 160;
+  int clear_next_tag;
+
+  function automatic void clear_retag(Entry burst);
+    bit used[CLEAR_TAGS];
+    foreach (entries[i])
+      if (entries[i].is_burst && !entries[i].answered && entries[i].tag < CLEAR_TAGS)
+        used[entries[i].tag] = 1'b1;
+    for (int attempt = 0; attempt < CLEAR_TAGS; attempt++) begin
+      clear_next_tag = (clear_next_tag + 1) % CLEAR_TAGS;
+      if (!used[clear_next_tag] && by_tag[clear_next_tag] == null) begin
+        burst.tag = clear_next_tag[7:0];
+        burst.words[0][23:16] = burst.tag;
+        return;
+      end
+    end
+    fail("enable clear case: no free tag in the pool");
+  endfunction
+
+  // Append an entry right behind the one before
+  function automatic void clear_add(Entry entry);
+    entry.delay = 0;
+    entry.ready = CLEAR_FIRST_SAMPLES;
+    entry.index = entries.size();
+    if (entry.is_burst)
+      clear_retag(entry);
+    entries.push_back(entry);
+  endfunction
+
+  // Entries of one step, A first
+  function automatic Entry clear_entries(int kind, int start);
+    Entry first;
+    first = bench_burst(0, start, 1, 0, 1'b0, 1'b0);
+    first.hold_before = 1'b1;
+    clear_add(first);
+    if (kind == CLEAR_KIND_MALFORMED)
+      clear_add(junk_entry(1, 0));
+    case (kind)
+      CLEAR_KIND_ACCEPTED:  clear_add(bench_burst(1, start + 6, 1, 0, 1'b0, 1'b0));
+      CLEAR_KIND_OUTSIDE:   clear_add(bench_burst(1, cfg_preset + CLEAR_FIRST_SAMPLES + 64, 1, 0, 1'b1, 1'b0));
+      default:              clear_add(bench_burst(1, start + 6, 0, 0, 1'b1, 1'b1));
+    endcase
+    clear_add(bench_burst(2, start + 12, 0, 0, 1'b1, 1'b1));
+    return first;
+  endfunction
+
+  // A's start in the window
+  function automatic int clear_start(int step);
+    return (cfg_preset + 200 + 8 * ((step * 41) % 600)) & INDEX_MASK;
+  endfunction
+
+  // One step: A released delay cycles after a pclk edge, and ENABLE cleared by a write that starts CLEAR_WRITE_EDGES
+  // pclk edges after that edge
+  task automatic clear_step(input int kind, input int delay, input Entry first, output bit stopped);
+    logic [31:0] data;
+    int words_before;
+    int words_after;
+    int taken;
+    longint last_word;
+    stopped = 1'b0;
+    clear_words = 0;
+    clear_watch = 1'b1;
+
+    // Take a pclk edge of one phase of clk as the reference, so that the write reaches the core at one point
+    repeat (2) @(posedge pclk);
+    do begin
+      @(posedge pclk);
+      #(0.1);
+    end while (pclk_edges % clock_phases() != 0);
+    clear_release_index = first.index;
+    clear_release_edge = cycle + delay;
+    repeat (CLEAR_WRITE_EDGES) @(posedge pclk);
+    words_before = clear_words;
+    reg_write(REG_CTRL, CLEAR_LANES << 4);
+    words_after = clear_words;
+    block_disabled = 1'b1;
+
+    // Wait until no word has moved for the bound
+    last_word = cycle;
+    taken = clear_words;
+    while (cycle - last_word < CLEAR_WORD_BOUND && !traffic_abort) begin
+      @(posedge clk);
+      if (clear_words != taken) begin
+        taken = clear_words;
+        last_word = cycle;
+      end
+    end
+    if (!clear_boundary(kind, clear_words)) begin
+      clear_fail($sformatf("%s, point %0d: %s waited %0d cycles at the port with ENABLE clear (%0d words taken before the write, %0d before its apb_ready, %0d in all)",
+                           clear_kind_text(kind), delay, clear_place(kind, clear_words), cycle - last_word, words_before,
+                           words_after, clear_words));
+      stopped = 1'b1;
+    end
+
+    // Check that the port refuses the next header while ENABLE is clear, unless the whole stream was taken
+    if (!stopped && clear_words < clear_stream_words(kind)) begin
+      taken = clear_words;
+      repeat (CLEAR_HOLD_CYCLES) @(posedge clk);
+      if (dec_sym_valid !== 1'b1)
+        clear_fail($sformatf("%s, point %0d: the decoder offers no word after %0d words", clear_kind_text(kind),
+                             delay, taken));
+      if (clear_words != taken)
+        clear_fail($sformatf("%s, point %0d: %s was transferred with ENABLE clear", clear_kind_text(kind), delay,
+                             clear_place(kind, taken)));
+    end
+
+    // Check the malformed count and STATUS while ENABLE is clear
+    reg_read(REG_MALFORMED_COUNT, data);
+    if (data != tally_malformed)
+      clear_fail($sformatf("%s, point %0d: MALFORMED_COUNT reads %0d with ENABLE clear, after %0d malformed words transferred",
+                           clear_kind_text(kind), delay, data, tally_malformed));
+    reg_read(REG_STATUS, data);
+    if (data[0] != 1'b0)
+      clear_fail($sformatf("%s, point %0d: STATUS reads %08h after ENABLE was cleared", clear_kind_text(kind), delay,
+                           data));
+
+    // Keep the longest wait inside a burst
+    for (int word = 1; word < clear_words; word++)
+      if (!clear_boundary(kind, word) && clear_transfer[word] - clear_transfer[word - 1] > clear_longest_wait)
+        clear_longest_wait = clear_transfer[word] - clear_transfer[word - 1];
+    note($sformatf("enable clear case: %s, point %0d: %0d words before the write, %0d before its apb_ready, %0d with ENABLE clear up to %s",
+                   clear_kind_text(kind), delay, words_before, words_after, clear_words,
+                   clear_words == clear_stream_words(kind) ? "the end" : clear_place(kind, clear_words)));
+    clear_watch = 1'b0;
+
+    // Set ENABLE again
+    block_disabled = 1'b0;
+    reg_write(REG_CTRL, (CLEAR_LANES << 4) | 1);
+  endtask
+
+  task automatic test_enable_clear();
+    Entry first;
+    Entry next;
+    int kinds[$];
+    int delays[$];
+    int stride;
+    int steps;
+    int stops;
+    bit stopped;
+    clear_errors = 0;
+    clear_longest_wait = 0;
+    if (!$value$plusargs("clear_first=%d", clear_first_delay))
+      clear_first_delay = 0;
+    if (!$value$plusargs("clear_last=%d", clear_last_delay))
+      clear_last_delay = CLEAR_LAST_DELAY;
+    if (!$value$plusargs("clear_stride=%d", stride))
+      stride = 2;
+    irq_enable_write(3'h7);
+    poll_registers = 1'b0;
+
+    // Steps of each kind, every other cycle, the kinds on alternate cycles
+    for (int kind = 0; kind < CLEAR_KINDS; kind++)
+      for (int delay = clear_first_delay + (stride > 1 ? kind % 2 : 0); delay <= clear_last_delay; delay += stride) begin
+        kinds.push_back(kind);
+        delays.push_back(delay);
+      end
+
+    // Fill the window, with the first step's bursts waiting
+    load_case("workload");
+    case_name = "enable clear";
+    case_lane_enable = CLEAR_LANES;
+    exact_residuals = 1'b0;
+    partial_run = 1'b1;
+    residual_ready_mode = READY_HIGH;
+    estimate_ready_mode = READY_HIGH;
+    entries.delete();
+    clear_next_tag = 0;
+    first = clear_entries(kinds[0], clear_start(0));
+    n_samples = CLEAR_FIRST_SAMPLES;
+    n_residuals = 0;
+    note($sformatf("enable clear case: %0d steps, A released %0d to %0d cycles after a pclk edge and ENABLE cleared by a write from the %0dth pclk edge after it",
+                   kinds.size(), clear_first_delay, clear_last_delay, CLEAR_WRITE_EDGES + 1));
+    configure_case();
+    start_traffic();
+
+    // Add each step's bursts while the one before holds A
+    steps = 0;
+    stops = 0;
+    foreach (kinds[step]) begin
+      while (entry_waiting != first.index && !traffic_abort)
+        @(posedge clk);
+      if (traffic_abort)
+        break;
+      if (step + 1 < kinds.size())
+        next = clear_entries(kinds[step + 1], clear_start(step + 1));
+      clear_step(kinds[step], delays[step], first, stopped);
+      steps++;
+      stops += stopped;
+      if (step + 1 == kinds.size() || kinds[step + 1] != kinds[step])
+        note($sformatf("enable clear case: %s done, %0d steps, %0d errors", clear_kind_text(kinds[step]), steps,
+                       clear_errors));
+      first = next;
+    end
+
+    // Let every burst be answered
+    wait_answers();
+    finish_case();
+    note($sformatf("enable clear case: %0d steps, %0d with a burst stopped mid-way, a word inside a burst waited %0d cycles at most, %0d errors",
+                   steps, stops, clear_longest_wait, clear_errors));
+  endtask
+
+  // Release 1.5's cases in host runs. Each case runs first in its host run, on the block as the power-on reset
+  // left it, so that it runs alike in its host run and alone; both resets then clear the block for the host's own
+  // test. +r15_case_only ends the run after the case.
+  string fault_case;
+  bit fault_case_start = 1'b0;
+  bit fault_case_done = 1'b0;
+
+  // Case of each host run
+  function automatic string fault_case_of(string test);
+    case (test)
+      "reset_core": return "preset_held";
+      "overlap":    return "enable_clear";
+      "reset_apb":  return "apb_reset_write";
+      default:      return "";
+    endcase
+  endfunction
+
+  // Reset the block and the bench's per-case state after a case, as a run starts
+  task automatic fault_case_reset();
+    // Stop the case's traffic and watches
+    abort_traffic();
+    collecting = 1'b0;
+    clear_watch = 1'b0;
+    clear_release_edge = -1;
+    note($sformatf("%s case ended, %0d errors in the run so far; both resets again for test %s", fault_case,
+                   error_count, test_name));
+    // Apply both resets as at power-on
+    power_on_reset();
+    // Restore the stimulus options and interrupt enables of a new run
+    residual_ready_mode = READY_HIGH;
+    estimate_ready_mode = READY_HIGH;
+    residual_duty = 60;
+    estimate_duty = 60;
+    input_gaps = 1'b0;
+    poll_registers = 1'b0;
+    ready_stall = 0;
+    estimate_stall = 0;
+    samples_sent = 0;
+    stall_irq_next = 1'b1;
+    idle_irq_next = 1'b1;
+    check_reset_values($sformatf("after the resets that follow the %s case", fault_case));
+  endtask
+
   // Main sequence
   bit setup_done = 1'b0;
   bit test_done = 1'b0;
@@ -4812,6 +5379,20 @@
     power_on_reset();
     check_reset_values("after the power-on reset");
     drain_case.run();
+    // Run release 1.5's case of a host run first, or the case alone with +r15_case_only
+    fault_case = fault_case_of(test_name);
+    if (fault_case == "" && $test$plusargs("r15_case_only")) begin
+      fail($sformatf("+r15_case_only: test %s holds no release 1.5 case", test_name));
+      finish_bench();
+    end
+    if (fault_case != "") begin
+      note($sformatf("release 1.5 case %s first in test %s", fault_case, test_name));
+      fault_case_start = 1'b1;
+      wait (fault_case_done);
+      if ($test$plusargs("r15_case_only"))
+        finish_bench();
+      fault_case_reset();
+    end
     // The IDLE case after the power-on reset of the workload run, or of any run given +idle_case
     if (test_name == "workload" || $test$plusargs("idle_case") || $test$plusargs("idle_case_only")) begin
       idle_case_start = 1'b1;
@@ -4835,6 +5416,30 @@
   end
 
   initial begin
+    wait (fault_case_start);
+    if (fault_case == "preset_held") begin
+      test_preset_held();
+      fault_case_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (fault_case_start);
+    if (fault_case == "enable_clear") begin
+      test_enable_clear();
+      fault_case_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (fault_case_start);
+    if (fault_case == "apb_reset_write") begin
+      test_apb_reset_write();
+      fault_case_done = 1'b1;
+    end
+  end
+
+  initial begin
     wait (setup_done);
     if (test_name == "workload") begin
       test_workload();
