// Baraboo top-level testbench

module baraboo_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import baraboo_tb_pkg::*;

  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_ENTRIES = 128;
  localparam int MAX_REPLICA = MAX_ENTRIES * BURST_SAMPLES;
  localparam real PCLK_PERIOD_NS = 25.0;
  localparam real PCLK_PHASE_NS = 3.217;
  localparam longint STALL_CYCLES = 120000;
  localparam int APB_TIMEOUT_CYCLES = 64;
  localparam real APB_DRIVE_NS = PCLK_PERIOD_NS / 2.0;

  // Lane schedule of the present design, in cycles of clk. A pass takes eight segments of 264 slots. The next
  // pass on a busy lane starts at the first slot of its start bank from RESTART_CYCLES after the last one
  // started (two more after an odd start), and a burst's first estimate word leaves COMPLETION_CYCLES after its
  // last pass started, when the estimate port was free. The interface leaves the order of lanes free, so a change
  // of these latencies fails the exact check and leaves the order-free rule standing.
  localparam int PASS_CYCLES = 4224;
  localparam int RESTART_CYCLES = 4218;
  localparam int COMPLETION_CYCLES = 4232;
  localparam int REQUEUE_CYCLES = 3998;
  localparam int SETUP_DEADLINE = 4208;
  localparam int LOAD_MIN = 10;
  localparam int LOAD_MAX = 48;
  localparam int LOAD_COLLISION = 30;
  localparam int IDLE_START = 34;
  localparam int IDLE_SPREAD = 32;
  localparam longint UNKNOWN_SPREAD = 64'd1 << 40;
  localparam int SUBTRACTION_OFFSET = 266;
  localparam int SEGMENT_STEP = 272;
  // Most orders of the sweeps on shared samples that one exact check replays
  localparam int MAX_ORDERS = 64;

  // Ready modes of the two outputs
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Start kinds of an entry
  localparam int START_FIXED = 0;
  localparam int START_FUTURE = 1;
  localparam int START_BEFORE_PRESET = 2;
  localparam int START_LOWER_ONLY = 3;

  class Entry;
    int index;
    bit is_burst;
    logic [31:0] words[7];
    int ready;
    int delay;
    int case_row;
    int replica_row;
    logic [7:0] tag;
    int passes;
    int start;
    int start_kind;
    bit expect_reject;
    bit expect_reason;
    bit exact;
    bit modelled;
    logic [63:0] model_words[8];
    bit tight;
    bit hold_before;
    bit hold_after_header;
    bit future_gate;
    int gate_limit;
    bit header_sent;
    bit start_sent;
    bit all_sent;
    longint header_cycle;
    longint start_cycle;
    longint last_cycle;
    longint stall_at_last;
    bit registered;
    bit answered;
    bit accepted;
    longint first_estimate_cycle;
    bit completion_clear;
    longint done_cycle;
    logic [63:0] got[8];
    int lane = -1;
    int replay_gain_i[8];
    int replay_gain_q[8];
    int replay_freq[8];
    int replay_carried;
    int replay_step;
    int replay_new_i;
    int replay_new_q;
    int replay_new_freq;
  endclass

  // One pass of a burst on its lane, with its start cycle as the bench derives it
  class Pass;
    Entry entry;
    int number;
    longint start;
    longint spread;
    bit follows;
    bit known_order;
  endclass

  // Clocks
  real clk_period_ns;
  real drive_delay;
  logic clk;
  logic pclk;

  // Ports
  logic rst_n;
  logic presetn;
  logic sample_valid;
  logic sample_ready;
  logic [31:0] sample_data;
  logic residual_valid;
  logic residual_ready;
  logic [31:0] residual_data;
  logic dec_sym_valid;
  logic dec_sym_ready;
  logic [31:0] dec_sym_data;
  logic dec_est_valid;
  logic dec_est_ready;
  logic [63:0] dec_est_data;
  logic [11:0] apb_addr;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic irq;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  baraboo dut (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .sample_valid   (sample_valid),
    .sample_ready   (sample_ready),
    .sample_data    (sample_data),
    .residual_valid (residual_valid),
    .residual_ready (residual_ready),
    .residual_data  (residual_data),
    .dec_sym_valid  (dec_sym_valid),
    .dec_sym_ready  (dec_sym_ready),
    .dec_sym_data   (dec_sym_data),
    .dec_est_valid  (dec_est_valid),
    .dec_est_ready  (dec_est_ready),
    .dec_est_data   (dec_est_data),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench state
  string test_name;
  int error_count;
  int error_limit;
  longint cycle;
  longint last_progress;
  realtime timeout_ns;

  // Case files
  logic [32:0] config_mem[16];
  logic [32:0] sample_mem[MAX_SAMPLES];
  logic [32:0] burst_mem[MAX_ENTRIES * 8];
  logic [64:0] estimate_mem[MAX_ENTRIES * 8];
  logic [32:0] residual_mem[MAX_SAMPLES];
  logic [32:0] replica_mem[MAX_REPLICA];

  string case_name;
  int cfg_preset;
  int cfg_code;
  int cfg_gain_shift;
  int cfg_lane_enable;
  int cfg_samples;
  int cfg_entries;
  int cfg_residuals;
  int cfg_flags;
  int cfg_taps;
  int case_lane_enable;
  int n_samples;
  int n_residuals;
  bit exact_residuals;
  bit partial_run;
  Entry entries[$];
  int next_tag;
  string single_lane_cases[2] = '{"single_even", "single_odd"};

  // Traffic state
  bit traffic_abort;
  int threads_alive;
  bit entries_finished;
  int samples_sent;
  int sample_stop_at;
  longint sample_cycle[MAX_SAMPLES];
  int tail_after[MAX_SAMPLES + 1];
  int residual_count;
  logic [31:0] residual_got[MAX_SAMPLES];
  int residual_errors;
  bit collecting;
  Entry by_tag[256];
  Entry group_entry;
  int group_segment;
  int outstanding;
  longint estimate_stalls;
  longint done_cycles[$];
  int tight_count;
  int tight_tried;
  int entry_waiting;
  int entry_release;
  bit header_expected;

  // Lane choice and estimate port history since the last core reset
  int lane_pointer;
  int lane_resident[4];
  longint last_estimate_word;
  longint last_estimate_stall;

  // Counts since the last core reset, as the bench saw them
  int tally_done;
  int tally_reject;
  int tally_malformed;

  // Stimulus options
  int residual_ready_mode;
  int estimate_ready_mode;
  int residual_duty;
  int estimate_duty;
  bit input_gaps;
  bit poll_registers;
  int ready_stall;
  int estimate_stall;

  // Block state the bench tracks
  bit core_quiet;
  bit block_disabled;
  bit core_reset_seen;
  logic [2:0] irq_status_model;
  logic [2:0] irq_enable_model;
  realtime irq_settle_until;
  int irq_hold;
  int irq_unsure;
  int apb_cycles_min;
  int apb_cycles_max;
  int apb_last_cycles;
  int lanes_seen;

  // Reference model of isolated bursts
  int model_i[MAX_SAMPLES];
  int model_q[MAX_SAMPLES];
  bit model_residuals;
  int model_errors;

  // Replay of the reference in the block's order
  int replay_i[MAX_SAMPLES];
  int replay_q[MAX_SAMPLES];
  int exact_runs;

  // Order-free rule
  int subtract_i[MAX_SAMPLES];
  int subtract_q[MAX_SAMPLES];
  int pass_sum[MAX_SAMPLES];
  int covers[MAX_SAMPLES];

  // Messages
  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR [%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
    if (error_count == error_limit)
      $display("ERROR further messages suppressed");
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  function automatic int irq_margin_ns();
    return int'(4 * PCLK_PERIOD_NS + 6 * clk_period_ns + 1.0);
  endfunction

  // Clock generation
  initial begin
    string text;
    clk_period_ns = 8.5;
    if ($value$plusargs("period_ns=%s", text))
      clk_period_ns = text.atoreal();
    drive_delay = clk_period_ns / 2.0;
    clk = 1'b0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Inputs change at the falling edge. A process that resumes at the rising edge and writes with <= would race
  // the design's flops in Verilator, which commits such writes before it runs them, and the falling edge adds no
  // time step of its own.
  task automatic align();
    @(posedge clk);
    #(drive_delay);
  endtask

  // Output ready drivers
  initial begin
    forever begin
      align();
      if (ready_stall > 0)
        ready_stall--;
      else if (residual_ready_mode == READY_RANDOM && $urandom_range(999) == 0)
        ready_stall = $urandom_range(300, 40);
      case (residual_ready_mode)
        READY_HIGH: residual_ready = 1'b1;
        READY_LOW:  residual_ready = 1'b0;
        default:    residual_ready = ready_stall == 0 && $urandom_range(99) < residual_duty;
      endcase
      if (estimate_stall > 0)
        estimate_stall--;
      else if (estimate_ready_mode == READY_RANDOM && $urandom_range(499) == 0)
        estimate_stall = $urandom_range(200, 20);
      case (estimate_ready_mode)
        READY_HIGH: dec_est_ready = 1'b1;
        READY_LOW:  dec_est_ready = 1'b0;
        default:    dec_est_ready = estimate_stall == 0 && $urandom_range(99) < estimate_duty;
      endcase
    end
  end

  // Link rules at every clock edge
  logic previous_residual_valid;
  logic previous_residual_ready;
  logic [31:0] previous_residual_data;
  logic previous_estimate_valid;
  logic previous_estimate_ready;
  logic [63:0] previous_estimate_data;

  always @(negedge rst_n)
    core_reset_seen = 1'b1;

  always @(posedge clk) begin
    if (cycle >= 2 && (!rst_n || core_quiet)) begin
      if (sample_ready)
        fail("sample_ready high while the core is in reset or not yet enabled");
      if (dec_sym_ready)
        fail("dec_sym_ready high while the core is in reset or not yet enabled");
      if (residual_valid)
        fail("residual_valid high while the core is in reset or not yet enabled");
      if (dec_est_valid)
        fail("dec_est_valid high while the core is in reset or not yet enabled");
    end
    if (rst_n && !core_reset_seen) begin
      if (previous_residual_valid && !previous_residual_ready) begin
        if (!residual_valid)
          fail("residual_valid fell before its transfer");
        else if (residual_data != previous_residual_data)
          fail($sformatf("residual_data changed from %08h to %08h before its transfer", previous_residual_data,
                         residual_data));
      end
      if (previous_estimate_valid && !previous_estimate_ready) begin
        if (!dec_est_valid)
          fail("dec_est_valid fell before its transfer");
        else if (dec_est_data != previous_estimate_data)
          fail($sformatf("dec_est_data changed from %016h to %016h before its transfer", previous_estimate_data,
                         dec_est_data));
      end
    end
    if (block_disabled && sample_valid && sample_ready)
      fail("a sample was taken while CTRL.ENABLE was clear");
    if (block_disabled && dec_sym_valid && dec_sym_ready && header_expected)
      fail("a header was taken while CTRL.ENABLE was clear");
    core_reset_seen = 1'b0;
    previous_residual_valid = residual_valid;
    previous_residual_ready = residual_ready;
    previous_residual_data = residual_data;
    previous_estimate_valid = dec_est_valid;
    previous_estimate_ready = dec_est_ready;
    previous_estimate_data = dec_est_data;
  end

  // Residual collector
  always @(posedge clk) begin
    if (residual_valid && residual_ready && rst_n) begin
      last_progress = cycle;
      if (!collecting) begin
        fail($sformatf("residual %08h outside a case", residual_data));
      end else if (!partial_run && residual_count >= n_residuals) begin
        fail($sformatf("residual %0d (%08h) beyond the %0d that the case leaves", residual_count, residual_data,
                       n_residuals));
      end else begin
        residual_got[residual_count] = residual_data;
        if (exact_residuals && residual_count < cfg_residuals && residual_data != residual_mem[residual_count][31:0]) begin
          residual_errors++;
          if (residual_errors <= 8)
            fail($sformatf("%s residual %0d (sample %06h) is %08h, expected %08h", case_name, residual_count,
                           (cfg_preset + residual_count) & INDEX_MASK, residual_data,
                           residual_mem[residual_count][31:0]));
        end
        if (model_residuals && residual_data != pack_sample(model_i[residual_count], model_q[residual_count])) begin
          model_errors++;
          if (model_errors <= 8)
            fail($sformatf("%s residual %0d (sample %06h) is %08h, the model gives %08h", case_name, residual_count,
                           (cfg_preset + residual_count) & INDEX_MASK, residual_data,
                           pack_sample(model_i[residual_count], model_q[residual_count])));
        end
        residual_count++;
      end
    end
  end

  // Estimate collector
  always @(posedge clk) begin
    if (!dec_est_ready || group_entry != null || (dec_est_valid && !dec_est_data[52]))
      estimate_stalls++;
    if (dec_est_valid && dec_est_ready && rst_n) begin
      last_progress = cycle;
      take_estimate(dec_est_data);
      last_estimate_word = cycle;
    end
    if (dec_est_valid && !dec_est_ready)
      last_estimate_stall = cycle;
  end

  function automatic void take_estimate(logic [63:0] word);
    logic [7:0] tag;
    Entry entry;
    tag = word[63:56];
    entry = by_tag[tag];
    if (!collecting) begin
      fail($sformatf("estimate word outside a case: %s", estimate_text(word)));
      return;
    end
    if (word[52]) begin
      if (group_entry != null)
        fail($sformatf("rejection word inside the eight words of tag %02h: %s", group_entry.tag,
                       estimate_text(word)));
      if (entry == null) begin
        fail($sformatf("rejection word for no outstanding burst: %s", estimate_text(word)));
        return;
      end
      if (!entry.expect_reject)
        fail($sformatf("burst %0d (tag %02h, start %06h) was rejected, expected accepted: %s", entry.index,
                       tag, entry.start, estimate_text(word)));
      else if (word != rejection_word(tag, entry.expect_reason))
        fail($sformatf("rejection word of burst %0d is %016h, expected %016h", entry.index, word,
                       rejection_word(tag, entry.expect_reason)));
      if (entry.all_sent && cycle - entry.last_cycle > 64 + (estimate_stalls - entry.stall_at_last))
        fail($sformatf("rejection of tag %02h left %0d cycles after its last word (%0d stalled)", tag,
                       cycle - entry.last_cycle, estimate_stalls - entry.stall_at_last));
      entry.answered = 1'b1;
      entry.done_cycle = cycle;
      by_tag[tag] = null;
      outstanding--;
      tally_reject++;
      irq_event(IRQ_REJECTED);
      if (entry.expect_reject)
        irq_unsure--;
      return;
    end
    if (group_entry == null) begin
      if (entry == null) begin
        fail($sformatf("estimate word for no outstanding burst: %s", estimate_text(word)));
        return;
      end
      if (entry.expect_reject)
        fail($sformatf("burst %0d (tag %02h) returned estimates, expected rejection reason %0d", entry.index,
                       tag, entry.expect_reason));
      group_entry = entry;
      group_segment = 0;
      entry.first_estimate_cycle = cycle;

      // A word that left the port two cycles before, a stall, or a burst loaded into the same lane just before
      // may have held this one back
      entry.completion_clear = cycle - last_estimate_word > 2 && cycle - last_estimate_stall > 8;
      foreach (entries[i])
        if (entries[i] != entry && entries[i].lane == entry.lane && entries[i].all_sent &&
            entries[i].last_cycle >= cycle - LOAD_COLLISION && entries[i].last_cycle <= cycle - 6)
          entry.completion_clear = 1'b0;
    end else if (tag != group_entry.tag) begin
      fail($sformatf("estimate of tag %02h inside the eight words of tag %02h: %s", tag, group_entry.tag,
                     estimate_text(word)));
      return;
    end
    entry = group_entry;
    if (word[55:53] != group_segment[2:0])
      fail($sformatf("tag %02h word %0d has segment %0d", tag, group_segment, word[55:53]));
    if (word[52:48] != 5'd0)
      fail($sformatf("tag %02h segment %0d has flag or reserved bits set: %s", tag, group_segment,
                     estimate_text(word)));
    entry.got[group_segment] = word;
    if (entry.exact && word != estimate_mem[entry.case_row * 8 + group_segment][63:0])
      fail($sformatf("%s burst %0d segment %0d: %s, expected %s", case_name, entry.index, group_segment,
                     estimate_text(word), estimate_text(estimate_mem[entry.case_row * 8 + group_segment][63:0])));
    if (entry.modelled && word != entry.model_words[group_segment])
      fail($sformatf("%s burst %0d segment %0d: %s, the model gives %s", case_name, entry.index, group_segment,
                     estimate_text(word), estimate_text(entry.model_words[group_segment])));
    group_segment++;
    if (group_segment == 8) begin
      check_frequencies(entry);
      entry.answered = 1'b1;
      entry.accepted = 1'b1;
      entry.done_cycle = cycle;
      by_tag[tag] = null;
      group_entry = null;
      if (entry.lane >= 0 && lane_resident[entry.lane] > 0)
        lane_resident[entry.lane]--;
      outstanding--;
      tally_done++;
      done_cycles.push_back(cycle);
      irq_event(IRQ_DONE);
    end
  endfunction

  // The frequencies of a burst's estimate words follow from its own reported gains. Segments 0 and 1 of the last
  // pass take the carried frequency, which is the first frequency after a single pass, and every later segment
  // takes the estimate formed from the two segments before it.
  function automatic void check_frequencies(Entry entry);
    int freq[8];
    int total;
    int expected;
    for (int k = 0; k < 8; k++)
      freq[k] = int'($signed(entry.got[k][47:32]));
    if (freq[0] != freq[1])
      fail($sformatf("tag %02h segments 0 and 1 report frequencies %0d and %0d, not one carried frequency",
                     entry.tag, freq[0], freq[1]));
    if (entry.passes == 1 && freq[0] != signed16(int'(entry.words[2][15:0])))
      fail($sformatf("tag %02h of a single pass reports frequency %0d in segment 0, its first frequency is %0d",
                     entry.tag, freq[0], signed16(int'(entry.words[2][15:0]))));
    for (int k = 1; k < 7; k++) begin
      total = freq[k - 1] + freq[k];
      expected = saturate((128 * total + signed16(cordic_angle(int'($signed(entry.got[k][15:0])),
                                                              int'($signed(entry.got[k][31:16]))) -
                                                 cordic_angle(int'($signed(entry.got[k - 1][15:0])),
                                                              int'($signed(entry.got[k - 1][31:16]))) -
                                                 128 * total)) >>> 8);
      if (freq[k + 1] != expected)
        fail($sformatf("tag %02h segment %0d reports frequency %0d, the gains of segments %0d and %0d give %0d",
                       entry.tag, k + 1, freq[k + 1], k - 1, k, expected));
    end
  endfunction

  // Interrupt model
  function automatic void irq_event(logic [2:0] bits);
    irq_status_model = irq_status_model | bits;
    irq_settle_until = $realtime + irq_margin_ns();
  endfunction

  // Outputs are judged from the second edge on, once the reset has acted on a random start state
  int pclk_edges = 0;
  always @(posedge pclk) begin
    pclk_edges++;
    if (pclk_edges < 2) begin
    end else if (!presetn) begin
      if (apb_ready)
        fail("apb_ready high during the APB reset");
      if (irq)
        fail("irq high during the APB reset");
    end else if (irq_hold == 0 && irq_unsure <= 0 && $realtime > irq_settle_until) begin
      if (irq !== |(irq_status_model & irq_enable_model))
        fail($sformatf("irq is %b with IRQ_STATUS %03b and IRQ_ENABLE %03b", irq, irq_status_model,
                       irq_enable_model));
    end
  end

  always @(negedge presetn)
    irq_settle_until = $realtime + 1.0e9;

  always @(posedge presetn)
    irq_settle_until = $realtime + 8 * PCLK_PERIOD_NS;

  // Watchdog
  initial begin
    #1;
    while ($realtime < timeout_ns)
      #(10000.0);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    finish_bench();
  end

  task automatic finish_bench();
    note($sformatf("APB access length %0d to %0d pclk cycles", apb_cycles_min, apb_cycles_max));
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, error_count);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  // APB master: one access, run by the bus process below
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output bit slverr, output bit dropped, input bit immediate = 1'b0);
    int count;
    bit irq_register;
    irq_register = write && (address == REG_IRQ_STATUS || address == REG_IRQ_ENABLE);
    rdata = 32'h0;
    slverr = 1'b0;
    dropped = 1'b0;
    if (!immediate) begin
      @(posedge pclk);
      #(APB_DRIVE_NS);
    end
    if (!presetn) begin
      dropped = 1'b1;
      return;
    end
    if (irq_register)
      irq_hold++;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(posedge pclk or negedge presetn);
    if (presetn)
      #(APB_DRIVE_NS);
    if (!presetn) begin
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      dropped = 1'b1;
    end else begin
      apb_enable = 1'b1;
      count = 0;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn) begin
          apb_sel = 1'b0;
          apb_enable = 1'b0;
          dropped = 1'b1;
          break;
        end
        count++;
        if (apb_ready) begin
          rdata = apb_rdata;
          slverr = apb_slverr;
          break;
        end
        if (count > APB_TIMEOUT_CYCLES) begin
          fail($sformatf("APB %s of %s got no apb_ready in %0d cycles", write ? "write" : "read",
                         register_name(address), count));
          dropped = 1'b1;
          break;
        end
      end
      if (presetn) begin
        #(APB_DRIVE_NS);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = $urandom;
        apb_addr = $urandom;
        apb_wdata = $urandom;
      end
      if (!dropped) begin
        last_progress = cycle;
        apb_last_cycles = count + 1;
        if (count + 1 < apb_cycles_min)
          apb_cycles_min = count + 1;
        if (count + 1 > apb_cycles_max)
          apb_cycles_max = count + 1;
      end
    end
    if (irq_register) begin
      irq_hold--;
      if (!slverr && !dropped) begin
        if (address == REG_IRQ_ENABLE)
          irq_enable_model = data[2:0];
        else
          irq_status_model = irq_status_model & ~data[2:0];
      end
      irq_settle_until = $realtime + irq_margin_ns();
    end
    if (!write && slverr && rdata != 32'h0)
      fail($sformatf("read of %s ended with apb_slverr and returned %08h, not 0", register_name(address), rdata));
  endtask

  // The bus process and the work process
  // Each call site of a task is compiled into its caller, so an APB access written out at several hundred call
  // sites, and the case loader and checks at tens, made the bench's compiled model over a hundred megabytes. Callers
  // therefore hand their access or their zero-time work to one process, in the order of their tickets, and wait
  // for it; it runs in the same time step, and the access keeps its timing.
  bit bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_data;
  bit bus_immediate;
  logic [31:0] bus_rdata;
  bit bus_slverr;
  bit bus_dropped;
  int bus_tickets = 0;
  int bus_posted = 0;
  int bus_finished = 0;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output bit slverr, output bit dropped, input bit immediate = 1'b0);
    int ticket;
    ticket = bus_tickets;
    bus_tickets++;
    wait (bus_finished == ticket);
    bus_write = write;
    bus_address = address;
    bus_data = data;
    bus_immediate = immediate;
    bus_posted = ticket + 1;
    wait (bus_finished == ticket + 1);
    rdata = bus_rdata;
    slverr = bus_slverr;
    dropped = bus_dropped;
  endtask

  initial begin
    forever begin
      wait (bus_posted > bus_finished);
      apb_transfer(bus_write, bus_address, bus_data, bus_rdata, bus_slverr, bus_dropped, bus_immediate);
      bus_finished++;
    end
  end

  typedef enum int {JOB_LOAD_CASE, JOB_MODEL_ENTRIES, JOB_CHECK_ORDER_FREE, JOB_CHECK_EXACT} job_t;
  job_t job_kind;
  string job_text;
  int job_tickets = 0;
  int job_posted = 0;
  int job_finished = 0;

  task automatic run_job(input job_t kind, input string text);
    int ticket;
    ticket = job_tickets;
    job_tickets++;
    wait (job_finished == ticket);
    job_kind = kind;
    job_text = text;
    job_posted = ticket + 1;
    wait (job_finished == ticket + 1);
  endtask

  initial begin
    forever begin
      wait (job_posted > job_finished);
      case (job_kind)
        JOB_LOAD_CASE: load_case_now(job_text);
        JOB_MODEL_ENTRIES: model_entries_now();
        JOB_CHECK_ORDER_FREE: check_order_free_now(job_text);
        JOB_CHECK_EXACT: check_exact_now(job_text);
        default: fail($sformatf("unknown job %0d", job_kind));
      endcase
      job_finished++;
    end
  end

  task automatic load_case(input string name);
    run_job(JOB_LOAD_CASE, name);
  endtask

  task automatic model_entries();
    run_job(JOB_MODEL_ENTRIES, "");
  endtask

  task automatic check_order_free(input string label);
    run_job(JOB_CHECK_ORDER_FREE, label);
  endtask

  task automatic check_exact(input string label);
    run_job(JOB_CHECK_EXACT, label);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit dropped;
    apb(1'b1, address, data, rdata, slverr, dropped);
    if (slverr || dropped)
      fail($sformatf("write of %08h to %s ended with apb_slverr", data, register_name(address)));
  endtask

  task automatic reg_write_error(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit dropped;
    apb(1'b1, address, data, rdata, slverr, dropped);
    if (!slverr)
      fail($sformatf("write of %08h to %s ended without apb_slverr", data, register_name(address)));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit dropped;
    apb(1'b0, address, 32'h0, data, slverr, dropped);
    if (slverr || dropped)
      fail($sformatf("read of %s ended with apb_slverr", register_name(address)));
  endtask

  task automatic reg_read_error(input logic [11:0] address);
    logic [31:0] data;
    bit slverr;
    bit dropped;
    apb(1'b0, address, 32'h0, data, slverr, dropped);
    if (!slverr)
      fail($sformatf("read of %s ended without apb_slverr (data %08h)", register_name(address), data));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string context_text = "");
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected)
      fail($sformatf("%s reads %08h, expected %08h %s", register_name(address), data, expected, context_text));
  endtask

  task automatic check_reset_values(input string context_text);
    logic [11:0] address;
    for (int offset = 0; offset <= 'h2C; offset += 4) begin
      address = offset[11:0];
      reg_check(address, reset_value(address), context_text);
    end
  endtask

  // Resets
  task automatic core_reset_effects();
    traffic_abort = 1'b1;
    sample_valid = 1'b0;
    dec_sym_valid = 1'b0;
    core_quiet = 1'b1;
    block_disabled = 1'b0;
    collecting = 1'b0;
    tally_done = 0;
    tally_reject = 0;
    tally_malformed = 0;
    irq_status_model = 3'b000;
    irq_enable_model = 3'b000;
    irq_unsure = 0;
    irq_settle_until = $realtime + 4 * PCLK_PERIOD_NS + 1.0;
    for (int tag = 0; tag < 256; tag++)
      by_tag[tag] = null;
    group_entry = null;
    outstanding = 0;
    header_expected = 1'b1;
    model_residuals = 1'b0;
    lane_pointer = 0;
    for (int lane = 0; lane < 4; lane++)
      lane_resident[lane] = 0;
    last_estimate_word = -1000;
    last_estimate_stall = -1000;
  endtask

  task automatic wait_threads();
    while (threads_alive > 0)
      @(posedge clk);
    traffic_abort = 1'b0;
  endtask

  function automatic real minimum_reset_ns();
    real length;
    length = 100.0;
    if (12 * clk_period_ns > length)
      length = 12 * clk_period_ns;
    if (4 * PCLK_PERIOD_NS > length)
      length = 4 * PCLK_PERIOD_NS;
    return length;
  endfunction

  task automatic power_on_reset();
    // Raise both resets for an instant first, so that they fall and clear the flops at once from any start
    // state, as at power-on, and not only at the first clock edge
    rst_n = 1'b1;
    presetn = 1'b1;
    #(0.001);
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_effects();
    repeat (20) @(posedge clk);
    #(1.3);
    presetn = 1'b1;
    #(7.1);
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    wait_threads();
    note("resets released");
  endtask

  // Case files
  task automatic load_case_now(input string name);
    string folder;
    int running_ready;
    int own_residuals;
    int malformed_words;
    int rejected;
    int accepted;
    bit tag_used[256];
    Entry entry;

    case_name = name;
    model_residuals = 1'b0;
    folder = {"tests/cases/", name, "/"};
    note($sformatf("loading case %s", folder));
    for (int i = 0; i < 16; i++)
      config_mem[i] = {1'b1, 32'h0};
    $readmemh({folder, "config.hex"}, config_mem);
    for (int i = 0; i < 16; i++)
      if (config_mem[i][32])
        fail($sformatf("%s: config.hex has no line %0d", name, i));
    cfg_preset = int'(config_mem[0][31:0]);
    cfg_code = int'(config_mem[1][31:0]);
    cfg_gain_shift = int'(config_mem[2][31:0]);
    cfg_lane_enable = int'(config_mem[3][31:0]);
    cfg_samples = int'(config_mem[4][31:0]);
    cfg_entries = int'(config_mem[5][31:0]);
    cfg_residuals = int'(config_mem[6][31:0]);
    cfg_flags = int'(config_mem[7][31:0]);
    cfg_taps = int'(config_mem[8][31:0]);
    if (cfg_preset > INDEX_MASK || cfg_code > 'hFFFF || cfg_gain_shift > 15 || cfg_lane_enable > 15 ||
        cfg_lane_enable == 0 || cfg_samples > MAX_SAMPLES || cfg_samples < 1 || cfg_entries > MAX_ENTRIES ||
        cfg_residuals > cfg_samples || cfg_flags > 7) begin
      fail($sformatf("%s: config.hex holds values out of range", name));
      finish_bench();
    end
    for (int i = 12; i < 16; i++)
      if (config_mem[i][31:0] != 32'h0)
        fail($sformatf("%s: config.hex line %0d is %08h, not 0", name, i, config_mem[i][31:0]));

    for (int i = 0; i < cfg_samples; i++)
      sample_mem[i] = {1'b1, 32'h0};
    $readmemh({folder, "samples.hex"}, sample_mem, 0, cfg_samples - 1);
    for (int i = 0; i < cfg_samples; i++)
      if (sample_mem[i][32]) begin
        fail($sformatf("%s: samples.hex ends at line %0d of %0d", name, i, cfg_samples));
        break;
      end
    if (cfg_entries > 0) begin
      for (int i = 0; i < cfg_entries * 8; i++) begin
        burst_mem[i] = {1'b1, 32'h0};
        estimate_mem[i] = {1'b1, 64'h0};
      end
      $readmemh({folder, "bursts.hex"}, burst_mem, 0, cfg_entries * 8 - 1);
      $readmemh({folder, "expect_est.hex"}, estimate_mem, 0, cfg_entries * 8 - 1);
      for (int i = 0; i < cfg_entries * 8; i++)
        if (burst_mem[i][32] || estimate_mem[i][64]) begin
          fail($sformatf("%s: bursts.hex or expect_est.hex ends at line %0d of %0d", name, i, cfg_entries * 8));
          break;
        end
      for (int i = 0; i < cfg_entries * BURST_SAMPLES; i++)
        replica_mem[i] = {1'b1, 32'h0};
      $readmemh({folder, "replica.hex"}, replica_mem, 0, cfg_entries * BURST_SAMPLES - 1);
      for (int i = 0; i < cfg_entries * BURST_SAMPLES; i++)
        if (replica_mem[i][32]) begin
          fail($sformatf("%s: replica.hex ends at line %0d of %0d", name, i, cfg_entries * BURST_SAMPLES));
          break;
        end
    end
    if (cfg_residuals > 0) begin
      for (int i = 0; i < cfg_residuals; i++)
        residual_mem[i] = {1'b1, 32'h0};
      $readmemh({folder, "expect_res.hex"}, residual_mem, 0, cfg_residuals - 1);
      for (int i = 0; i < cfg_residuals; i++)
        if (residual_mem[i][32]) begin
          fail($sformatf("%s: expect_res.hex ends at line %0d of %0d", name, i, cfg_residuals));
          break;
        end
    end

    // Entries in the order of the link
    entries.delete();
    running_ready = 0;
    malformed_words = 0;
    rejected = 0;
    accepted = 0;
    for (int tag = 0; tag < 256; tag++)
      tag_used[tag] = 1'b0;
    for (int row = 0; row < cfg_entries; row++) begin
      entry = new();
      for (int word = 0; word < 7; word++)
        entry.words[word] = burst_mem[row * 8 + word][31:0];
      if (int'(burst_mem[row * 8 + 7][31:0]) > running_ready)
        running_ready = int'(burst_mem[row * 8 + 7][31:0]);
      entry.ready = running_ready;
      entry.delay = 32;
      entry.case_row = row;
      entry.replica_row = row;
      entry.is_burst = entry.words[0][31:24] == MARKER;
      if (entry.is_burst) begin
        entry.tag = entry.words[0][23:16];
        entry.passes = int'(entry.words[0][15:12]);
        entry.start = int'(entry.words[1][23:0]);
        entry.start_kind = START_FIXED;
        entry.expect_reject = estimate_mem[row * 8][52];
        entry.expect_reason = estimate_mem[row * 8][51];
        entry.exact = !cfg_flags[0];
        if (tag_used[entry.tag])
          fail($sformatf("%s: tag %02h is used twice", name, entry.tag));
        tag_used[entry.tag] = 1'b1;
        if (entry.expect_reject) begin
          rejected++;
          if (estimate_mem[row * 8][63:0] != rejection_word(entry.tag, entry.expect_reason))
            fail($sformatf("%s: entry %0d has rejection word %016h", name, row, estimate_mem[row * 8][63:0]));
          if (entry.expect_reason != (entry.passes == 0))
            fail($sformatf("%s: entry %0d has %0d passes and rejection reason %0d", name, row, entry.passes,
                           entry.expect_reason));
        end else begin
          accepted++;
          for (int k = 0; k < 8; k++)
            if (estimate_mem[row * 8 + k][63:56] != entry.tag || estimate_mem[row * 8 + k][55:53] != k)
              fail($sformatf("%s: entry %0d estimate %0d is %016h", name, row, k, estimate_mem[row * 8 + k][63:0]));
        end
      end else begin
        entry.passes = 7;
        for (int word = 0; word < 7; word++) begin
          if (entry.words[word][31:24] == MARKER)
            fail($sformatf("%s: entry %0d has a header in word %0d", name, row, word));
          malformed_words++;
        end
      end
      entries.push_back(entry);
    end
    for (int tag = 255; tag >= 0; tag--)
      if (!tag_used[tag]) begin
        next_tag = tag;
        break;
      end

    // Cross-checks of the case files
    own_residuals = residuals_after(cfg_preset, cfg_samples);
    if (own_residuals != cfg_residuals)
      fail($sformatf("%s: the window leaves %0d residuals after %0d samples, config.hex says %0d", name,
                     own_residuals, cfg_samples, cfg_residuals));
    if (int'(config_mem[9][31:0]) != malformed_words || int'(config_mem[10][31:0]) != rejected ||
        int'(config_mem[11][31:0]) != accepted)
      fail($sformatf("%s: config.hex counts %0d malformed, %0d rejected, %0d accepted; the entries give %0d, %0d, %0d",
                     name, config_mem[9][31:0], config_mem[10][31:0], config_mem[11][31:0], malformed_words,
                     rejected, accepted));

    build_tails(cfg_samples);
    case_lane_enable = cfg_lane_enable;
    n_samples = cfg_samples;
    n_residuals = cfg_residuals;
    exact_residuals = !cfg_flags[0];
    partial_run = 1'b0;
    residual_ready_mode = cfg_flags[1] ? READY_RANDOM : READY_HIGH;
    estimate_ready_mode = cfg_flags[2] ? READY_RANDOM : READY_HIGH;
    for (int i = 0; i < entries.size(); i++)
      entries[i].index = i;
    note($sformatf("case %s: preset %06h, CODE %04h, GAIN_SHIFT %0d, LANE_EN %01h, %0d samples, %0d entries (%0d accepted, %0d rejected, %0d malformed words), %0d residuals, flags %0d, TAPS %0d",
                   name, cfg_preset, cfg_code, cfg_gain_shift, cfg_lane_enable, cfg_samples, cfg_entries, accepted,
                   rejected, malformed_words, cfg_residuals, cfg_flags, cfg_taps));
  endtask

  // Tail after each number of samples has entered the window, with evictions on demand
  function automatic void build_tails(int count);
    int tail;
    int index;
    tail = cfg_preset;
    tail_after[0] = tail;
    for (int i = 0; i < count; i++) begin
      index = (cfg_preset + i) & INDEX_MASK;
      if ((index & 1) == 0 && word_distance(index, tail) == WINDOW_WORDS)
        tail = ((tail | 1) + 1) & INDEX_MASK;
      tail_after[i + 1] = tail;
    end
  endfunction

  // Residuals that on-demand eviction leaves after count samples from a preset
  function automatic int residuals_after(int preset, int count);
    int tail;
    int index;
    tail = preset;
    for (int i = 0; i < count; i++) begin
      index = (preset + i) & INDEX_MASK;
      if ((index & 1) == 0 && word_distance(index, tail) == WINDOW_WORDS)
        tail = ((tail | 1) + 1) & INDEX_MASK;
    end
    return index_offset(tail, preset);
  endfunction

  // Bench bursts built from a case burst's words and replica
  function automatic Entry bench_burst(int donor, int start, int passes, int ready, bit expect_reject,
                                       bit expect_reason);
    Entry entry;
    entry = new();
    for (int word = 0; word < 7; word++)
      entry.words[word] = burst_mem[donor * 8 + word][31:0];
    entry.is_burst = 1'b1;
    entry.tag = fresh_tag();
    entry.passes = passes;
    entry.words[0][23:16] = entry.tag;
    entry.words[0][15:12] = passes[3:0];
    entry.start = start & INDEX_MASK;
    entry.words[1][23:0] = entry.start[23:0];
    entry.start_kind = START_FIXED;
    entry.ready = ready;
    entry.delay = 32;
    entry.case_row = -1;
    entry.replica_row = donor;
    entry.expect_reject = expect_reject;
    entry.expect_reason = expect_reason;
    entry.exact = 1'b0;
    return entry;
  endfunction

  function automatic logic [7:0] fresh_tag();
    bit used;
    logic [7:0] tag;
    for (int attempt = 0; attempt < 256; attempt++) begin
      used = 1'b0;
      foreach (entries[i])
        if (entries[i].is_burst && entries[i].tag == next_tag[7:0])
          used = 1'b1;
      if (by_tag[next_tag] != null)
        used = 1'b1;
      if (!used) begin
        tag = next_tag[7:0];
        next_tag = (next_tag + 255) & 255;
        return tag;
      end
      next_tag = (next_tag + 255) & 255;
    end
    fail("no free tag");
    return 8'hFF;
  endfunction

  function automatic Entry junk_entry(int count, int ready);
    Entry entry;
    entry = new();
    entry.is_burst = 1'b0;
    for (int word = 0; word < 7; word++) begin
      entry.words[word] = $urandom;
      if (entry.words[word][31:24] == MARKER)
        entry.words[word][31:24] = 8'h5B;
    end
    entry.passes = count;
    entry.ready = ready;
    entry.delay = 32;
    entry.case_row = -1;
    entry.replica_row = -1;
    return entry;
  endfunction

  function automatic void renumber_entries();
    int running;
    running = 0;
    foreach (entries[i]) begin
      entries[i].index = i;
      if (entries[i].ready > running)
        running = entries[i].ready;
      entries[i].ready = running;
    end
  endfunction

  // A resident burst whose fence could hold the window full before the word of index enters
  function automatic bit fence_near(int index);
    for (int tag = 0; tag < 256; tag++)
      if (by_tag[tag] != null && !by_tag[tag].expect_reject &&
          word_distance(index, by_tag[tag].start) >= WINDOW_WORDS - 16)
        return 1'b1;
    return 1'b0;
  endfunction

  // Samples that a waiting burst allows
  function automatic bit sample_allowed(int position);
    int index;
    index = (cfg_preset + position) & INDEX_MASK;
    foreach (entries[i]) begin
      if (entries[i].ready > position)
        break;
      if (!entries[i].is_burst || entries[i].start_sent)
        continue;
      if (!entries[i].expect_reject && entries[i].start_kind == START_FIXED &&
          word_distance(index, entries[i].start) >= WINDOW_WORDS)
        return 1'b0;
      if (entries[i].future_gate && position >= entries[i].gate_limit)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Sample driver
  task automatic sample_thread();
    bit transferred;
    threads_alive++;
    forever begin
      @(posedge clk);
      if (traffic_abort) begin
        sample_valid = 1'b0;
        break;
      end
      if (sample_valid && sample_ready) begin
        sample_cycle[samples_sent] = cycle;
        samples_sent++;
        last_progress = cycle;
        transferred = 1'b1;
      end else begin
        transferred = !sample_valid;
      end
      #(drive_delay);
      if (traffic_abort) begin
        sample_valid = 1'b0;
        break;
      end
      if (transferred) begin
        if (samples_sent < n_samples && samples_sent < sample_stop_at && sample_allowed(samples_sent) &&
            (!input_gaps || $urandom_range(99) < 80)) begin
          sample_valid = 1'b1;
          sample_data = sample_mem[samples_sent][31:0];
        end else begin
          sample_valid = 1'b0;
          sample_data = $urandom;
        end
      end
    end
    threads_alive--;
  endtask

  // Burst link driver
  // Called a little after an edge; returns a little after the edge of the transfer
  task automatic send_word(input logic [31:0] word, output longint transfer_cycle, output bit aborted);
    aborted = 1'b0;
    dec_sym_valid = 1'b1;
    dec_sym_data = word;
    forever begin
      @(posedge clk);
      if (traffic_abort) begin
        dec_sym_valid = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (dec_sym_ready)
        break;
    end
    transfer_cycle = cycle;
    last_progress = cycle;
    #(drive_delay);
    dec_sym_valid = 1'b0;
    dec_sym_data = $urandom;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      if (traffic_abort)
        return;
      align();
    end
  endtask

  task automatic entry_thread();
    Entry entry;
    longint transfer_cycle;
    longint completing_cycle;
    bit aborted;
    int completing;
    int position;
    bit tight;
    threads_alive++;
    aborted = 1'b0;
    align();
    for (int i = 0; i < entries.size() && !aborted; i++) begin
      entry = entries[i];
      while (samples_sent < entry.ready && !traffic_abort)
        align();
      if (traffic_abort)
        break;

      // Resolve starts that depend on the window
      if (entry.start_kind == START_FUTURE) begin
        entry.start = (cfg_preset + samples_sent + 2 * WINDOW_WORDS) & INDEX_MASK;
        entry.future_gate = 1'b1;
        entry.gate_limit = samples_sent + 2 * WINDOW_WORDS;
      end else if (entry.start_kind == START_BEFORE_PRESET) begin
        entry.start = (cfg_preset - 2) & INDEX_MASK;
      end else if (entry.start_kind == START_LOWER_ONLY) begin
        position = samples_sent + 2;
        if (((cfg_preset + position) & 1) == 0)
          position++;
        sample_stop_at = position;
        while (samples_sent < position && !traffic_abort)
          align();
        wait_cycles(40);
        entry.start = (cfg_preset + position - BURST_SAMPLES) & INDEX_MASK;
      end
      if (entry.is_burst) begin
        entry.words[1][23:0] = entry.start[23:0];
        completing = index_offset((entry.start + BURST_SAMPLES - 1) | 1, cfg_preset);
        tight = 1'b0;
        if (!entry.expect_reject && completing < n_samples) begin
          while (samples_sent <= completing && !traffic_abort)
            align();
          tight = entry.tight && residual_ready_mode == READY_HIGH &&
                  !fence_near((cfg_preset + completing) & INDEX_MASK) &&
                  index_offset(tail_after[completing + 1], cfg_preset) <= residual_count + 8;
          // Samples that a full window holds in the input queue are not in it yet
          while (residual_count < index_offset(tail_after[completing + 1], cfg_preset) && !traffic_abort)
            align();
        end
        if (tight) begin
          completing_cycle = sample_cycle[completing];
          while (cycle < completing_cycle + 23 && !traffic_abort)
            align();
        end else begin
          wait_cycles(entry.delay);
        end
      end else begin
        wait_cycles(entry.delay);
      end
      if (entry.hold_before) begin
        entry_waiting = i;
        while (entry_release != i && !traffic_abort)
          align();
      end
      if (traffic_abort)
        break;

      if (!entry.is_burst) begin
        for (int word = 0; word < entry.passes && word < 7 && !aborted; word++) begin
          send_word(entry.words[word], transfer_cycle, aborted);
          if (!aborted) begin
            tally_malformed++;
            irq_event(IRQ_MALFORMED);
          end
          if (input_gaps && !aborted)
            wait_cycles($urandom_range(3));
        end
        entry.all_sent = !aborted;
        continue;
      end

      for (int word = 0; word < 7 && !aborted; word++) begin
        if (word == 1 && tight)
          while (cycle < completing_cycle + 24 && !traffic_abort)
            align();
        send_word(entry.words[word], transfer_cycle, aborted);
        if (aborted)
          break;
        if (word == 0) begin
          header_expected = 1'b0;
          entry.header_sent = 1'b1;
          entry.header_cycle = transfer_cycle;
          if (entry.hold_after_header) begin
            entry_waiting = i;
            while (entry_release != i && !traffic_abort)
              align();
          end
        end
        if (word == 1) begin
          entry.start_sent = 1'b1;
          entry.start_cycle = transfer_cycle;
          if (tight && transfer_cycle == completing_cycle + 24)
            tight_count++;
          if (tight)
            tight_tried++;
          if (by_tag[entry.tag] != null)
            fail($sformatf("bench sent tag %02h while it was outstanding", entry.tag));
          by_tag[entry.tag] = entry;
          entry.registered = 1'b1;
          outstanding++;
          if (entry.expect_reject)
            irq_unsure++;
          else
            entry.lane = choose_lane();
          if (entry.start_kind == START_LOWER_ONLY)
            sample_stop_at = 1 << 30;
        end
        if (word == 6) begin
          header_expected = 1'b1;
          entry.all_sent = 1'b1;
          entry.last_cycle = transfer_cycle;
          entry.stall_at_last = estimate_stalls;
        end
        if (input_gaps && word < 6 && $urandom_range(3) == 0)
          wait_cycles($urandom_range(5));
      end
    end
    entries_finished = !traffic_abort;
    threads_alive--;
  endtask

  // Case flow
  task automatic configure_case(input bit clear_status = 1'b1);
    logic [31:0] data;
    block_disabled = 1'b0;
    reg_write(REG_CTRL, case_lane_enable << 4);
    reg_write(REG_CODE, cfg_code);
    reg_write(REG_GAIN_SHIFT, cfg_gain_shift);
    reg_write(REG_HEAD, cfg_preset);
    reg_check(REG_CODE, cfg_code);
    reg_check(REG_GAIN_SHIFT, cfg_gain_shift);
    reg_check(REG_HEAD, cfg_preset, "after the preset");
    reg_check(REG_TAIL, cfg_preset, "after the preset");
    reg_check(REG_CTRL, case_lane_enable << 4);
    if (clear_status)
      reg_write(REG_IRQ_STATUS, 32'h7);
    block_disabled = 1'b1;
  endtask

  // The drivers start before ENABLE is set, so that a sample offered early is counted when it is taken
  task automatic start_traffic();
    logic [31:0] data;
    wait_threads();
    samples_sent = 0;
    sample_stop_at = 1 << 30;
    residual_count = 0;
    residual_errors = 0;
    model_errors = 0;
    entries_finished = 1'b0;
    group_entry = null;
    outstanding = 0;
    done_cycles.delete();
    entry_waiting = -1;
    entry_release = -1;
    header_expected = 1'b1;
    collecting = 1'b1;
    last_progress = cycle;
    fork
      sample_thread();
      entry_thread();
    join_none
    @(posedge clk);
    core_quiet = 1'b0;
    block_disabled = 1'b0;
    reg_write(REG_CTRL, (case_lane_enable << 4) | 1);
    reg_read(REG_STATUS, data);
    if (data[0] != 1'b1 || data[3] != 1'b0 || data[31:8] != 24'h0)
      fail($sformatf("STATUS reads %08h after the enable", data));
  endtask

  function automatic bit traffic_done();
    return entries_finished && outstanding == 0 && samples_sent >= n_samples &&
           (partial_run || residual_count >= n_residuals);
  endfunction

  function automatic void report_stall();
    int waiting;
    waiting = -1;
    foreach (entries[i])
      if (!entries[i].all_sent && waiting < 0)
        waiting = i;
    fail($sformatf("%s: no progress for %0d cycles: %0d of %0d samples, %0d of %0d residuals, entry %0d waiting, %0d outstanding, sample_ready %b, dec_sym_ready %b",
                   case_name, cycle - last_progress, samples_sent, n_samples, residual_count, n_residuals, waiting,
                   outstanding, sample_ready, dec_sym_ready));
  endfunction

  task automatic poll_once();
    logic [31:0] status;
    logic [31:0] head;
    logic [31:0] tail;
    int sent_before;
    int residuals_before;
    int head_offset;
    int tail_offset;
    reg_read(REG_STATUS, status);
    lanes_seen |= status[7:4];
    if (!block_disabled && status[0] != 1'b1)
      fail($sformatf("STATUS %08h shows the block disabled", status));
    if ((status[7:4] & ~case_lane_enable[3:0]) != 4'h0)
      fail($sformatf("STATUS %08h shows a busy lane that LANE_EN %01h does not enable", status,
                     case_lane_enable));
    if (status[31:8] != 24'h0 || status[3] != 1'b0)
      fail($sformatf("STATUS %08h has unused bits set", status));
    sent_before = samples_sent;
    reg_read(REG_HEAD, head);
    head_offset = index_offset(int'(head), cfg_preset);
    if (head[31:24] != 8'h0 || head_offset + 3 < sent_before || head_offset > samples_sent)
      fail($sformatf("HEAD reads %08h with %0d to %0d samples sent from %06h", head, sent_before, samples_sent,
                     cfg_preset));
    sent_before = samples_sent;
    residuals_before = residual_count;
    reg_read(REG_TAIL, tail);
    tail_offset = index_offset(int'(tail), cfg_preset);
    if (tail[31:24] != 8'h0 || tail_offset < residuals_before || tail_offset > samples_sent ||
        tail_offset + 2 * WINDOW_WORDS + 4 < sent_before)
      fail($sformatf("TAIL reads %08h with %0d residuals and %0d to %0d samples from %06h", tail,
                     residuals_before, sent_before, samples_sent, cfg_preset));
  endtask

  task automatic wait_traffic(input longint limit_cycles = 0);
    longint polled_progress;
    longint next_poll;
    longint next_report;
    longint started;
    started = cycle;
    next_poll = cycle + 1500;
    next_report = cycle + 10000;
    while (!traffic_done()) begin
      @(posedge clk);
      if (cycle - last_progress > STALL_CYCLES) begin
        report_stall();
        abort_traffic();
        return;
      end
      if (limit_cycles > 0 && cycle - started > limit_cycles) begin
        fail($sformatf("%s did not finish in %0d cycles", case_name, limit_cycles));
        abort_traffic();
        return;
      end
      if (cycle >= next_report) begin
        note($sformatf("%s: %0d/%0d samples, %0d/%0d residuals, %0d done, %0d rejected, %0d outstanding", case_name,
                       samples_sent, n_samples, residual_count, n_residuals, done_cycles.size(), tally_reject,
                       outstanding));
        next_report = cycle + 10000;
      end
      // Poll without counting the accesses as progress, so that a lost burst still shows as a stall
      if (poll_registers && cycle >= next_poll) begin
        polled_progress = last_progress;
        poll_once();
        last_progress = polled_progress;
        next_poll = cycle + 1500 + $urandom_range(500);
      end
    end
  endtask

  // End a case early once every burst sent is answered; the residuals received so far are still checked
  task automatic wait_answers();
    partial_run = 1'b1;
    while (!(entries_finished && outstanding == 0) && !traffic_abort && cycle - last_progress < STALL_CYCLES)
      @(posedge clk);
    if (!(entries_finished && outstanding == 0))
      report_stall();
  endtask

  task automatic abort_traffic();
    traffic_abort = 1'b1;
    sample_valid = 1'b0;
    dec_sym_valid = 1'b0;
    wait_threads();
  endtask

  function automatic int gain_magnitude(logic [63:0] word);
    int part_i;
    int part_q;
    part_i = int'($signed(word[15:0]));
    part_q = int'($signed(word[31:16]));
    if (part_i < 0)
      part_i = -part_i;
    if (part_q < 0)
      part_q = -part_q;
    return part_i > part_q ? part_i : part_q;
  endfunction

  // Reference model of isolated bursts, as the specification's signal processing defines it
  task automatic model_start();
    for (int i = 0; i < cfg_samples; i++) begin
      model_i[i] = sample_i(sample_mem[i][31:0]);
      model_q[i] = sample_q(sample_mem[i][31:0]);
    end
    model_residuals = 1'b1;
  endtask

  task automatic model_burst(Entry entry);
    int base;
    int position;
    int carried;
    int step;
    int new_freq;
    int old_freq;
    int total;
    int new_i;
    int new_q;
    int q_i;
    int q_q;
    int e_i;
    int e_q;
    int d_i;
    int d_q;
    int gain_i[8];
    int gain_q[8];
    int freq[8];
    int u_i[SEGMENT_SAMPLES];
    int u_q[SEGMENT_SAMPLES];
    longint acc_i;
    longint acc_q;
    logic [31:0] replica;
    base = index_offset(entry.start, cfg_preset);
    carried = signed16(int'(entry.words[2][15:0]));
    for (int k = 0; k < 8; k++) begin
      gain_i[k] = 0;
      gain_q[k] = 0;
      freq[k] = carried;
    end
    for (int pass = 0; pass < entry.passes; pass++) begin
      step = carried;
      for (int k = 0; k < 8; k++) begin
        new_freq = k < 2 ? carried : step;
        old_freq = freq[k];

        // Rotate the replica and correlate
        acc_i = 0;
        acc_q = 0;
        for (int n = 0; n < SEGMENT_SAMPLES; n++) begin
          replica = replica_mem[entry.replica_row * BURST_SAMPLES + k * SEGMENT_SAMPLES + n][31:0];
          rotate(sample_i(replica), sample_q(replica), segment_phase(new_freq, n), u_i[n], u_q[n]);
          position = base + k * SEGMENT_SAMPLES + n;
          acc_i += longint'(model_i[position]) * u_i[n] + longint'(model_q[position]) * u_q[n];
          acc_q += longint'(model_q[position]) * u_i[n] - longint'(model_i[position]) * u_q[n];
        end
        new_i = saturate(gain_i[k] + (acc_i >>> cfg_gain_shift));
        new_q = saturate(gain_q[k] + (acc_q >>> cfg_gain_shift));

        // Subtract the new replica less the old one
        for (int n = 0; n < SEGMENT_SAMPLES; n++) begin
          q_i = gain_i[k];
          q_q = gain_q[k];
          if (new_freq != old_freq) begin
            rotate(gain_i[k], gain_q[k], segment_phase(old_freq - new_freq, n), q_i, q_q);
            q_i = saturate(q_i);
            q_q = saturate(q_q);
          end
          e_i = new_i - q_i;
          e_q = new_q - q_q;
          d_i = saturate(round_shift(longint'(u_i[n]) * e_i - longint'(u_q[n]) * e_q, 12));
          d_q = saturate(round_shift(longint'(u_i[n]) * e_q + longint'(u_q[n]) * e_i, 12));
          position = base + k * SEGMENT_SAMPLES + n;
          model_i[position] = saturate(longint'(model_i[position]) - d_i);
          model_q[position] = saturate(longint'(model_q[position]) - d_q);
        end

        // Store, then estimate the frequency from the last two segments
        gain_i[k] = new_i;
        gain_q[k] = new_q;
        freq[k] = new_freq;
        if (k >= 1) begin
          total = freq[k - 1] + freq[k];
          step = saturate((128 * total + signed16(cordic_angle(gain_i[k], gain_q[k]) -
                                                  cordic_angle(gain_i[k - 1], gain_q[k - 1]) - 128 * total)) >>> 8);
        end
      end
      carried = step;
    end
    for (int k = 0; k < 8; k++)
      entry.model_words[k] = estimate_word(entry.tag, k, freq[k], gain_i[k], gain_q[k]);
    entry.modelled = 1'b1;
  endtask

  // Model every accepted burst of the entries, which must cover no window word twice
  task automatic model_entries_now();
    int first_word[$];
    int last_word[$];
    int low;
    int high;
    model_start();
    foreach (entries[i]) begin
      if (!entries[i].is_burst || entries[i].expect_reject)
        continue;
      low = index_offset(entries[i].start, cfg_preset) >> 1;
      high = (index_offset(entries[i].start, cfg_preset) + BURST_SAMPLES - 1) >> 1;
      foreach (first_word[j])
        if (low <= last_word[j] && high >= first_word[j])
          fail($sformatf("%s: burst %0d shares window words with another, so the model cannot judge it",
                         case_name, i));
      first_word.push_back(low);
      last_word.push_back(high);
      if (index_offset(entries[i].start, cfg_preset) + BURST_SAMPLES > cfg_samples)
        fail($sformatf("%s: burst %0d lies beyond the case's samples", case_name, i));
      model_burst(entries[i]);
    end
  endtask

  // Order-free rule over the residuals received, with the estimates the block reported
  task automatic check_order_free_now(input string label);
    int covered;
    int worst;
    int failures;
    int position;
    int d_i;
    int d_q;
    int expected_i;
    int expected_q;
    int error_i;
    int error_q;
    int limit;
    logic [31:0] replica;
    Entry entry;
    for (int i = 0; i < residual_count; i++) begin
      subtract_i[i] = 0;
      subtract_q[i] = 0;
      pass_sum[i] = 0;
      covers[i] = 0;
    end
    foreach (entries[e]) begin
      entry = entries[e];
      if (!entry.is_burst || !entry.accepted)
        continue;
      for (int n = 0; n < BURST_SAMPLES; n++) begin
        position = index_offset(entry.start + n, cfg_preset);
        if (position >= residual_count)
          continue;
        replica = replica_mem[entry.replica_row * BURST_SAMPLES + n][31:0];
        final_subtraction(replica, int'($signed(entry.got[n >> 8][47:32])), n & 255,
                          int'($signed(entry.got[n >> 8][15:0])), int'($signed(entry.got[n >> 8][31:16])), d_i, d_q);
        subtract_i[position] += d_i;
        subtract_q[position] += d_q;
        pass_sum[position] += (entry.passes - 1) * (4 + gain_magnitude(entry.got[n >> 8]) / 256);
        covers[position]++;
      end
    end
    covered = 0;
    worst = 0;
    failures = 0;
    for (int i = 0; i < residual_count; i++) begin
      expected_i = saturate(longint'(sample_i(sample_mem[i][31:0])) - subtract_i[i]);
      expected_q = saturate(longint'(sample_q(sample_mem[i][31:0])) - subtract_q[i]);
      error_i = sample_i(residual_got[i]) - expected_i;
      error_q = sample_q(residual_got[i]) - expected_q;
      if (error_i < 0)
        error_i = -error_i;
      if (error_q < 0)
        error_q = -error_q;
      limit = pass_sum[i];
      if (covers[i] > 0)
        covered++;
      if (error_i > worst)
        worst = error_i;
      if (error_q > worst)
        worst = error_q;
      if (error_i > limit || error_q > limit) begin
        failures++;
        if (failures <= 8)
          fail($sformatf("%s residual %0d (sample %06h) is (%0d, %0d), order-free value (%0d, %0d) within %0d", label,
                         i, (cfg_preset + i) & INDEX_MASK, sample_i(residual_got[i]), sample_q(residual_got[i]),
                         expected_i, expected_q, limit));
      end
    end
    note($sformatf("%s: order-free rule over %0d residuals, %0d covered, largest deviation %0d, %0d outside", label,
                   residual_count, covered, worst, failures));
  endtask

  // Lane that the dispatch chooses for an accepted burst, by the pointer rule of the interface
  function automatic int choose_lane();
    int lane;
    int enabled;
    enabled = 0;
    for (int step = 0; step < 4; step++)
      if (case_lane_enable[step])
        enabled++;
    if (lane_pointer >= 0)
      for (int step = 0; step < 4; step++) begin
        lane = (lane_pointer + step) % 4;
        if (case_lane_enable[lane] && lane_resident[lane] < 32) begin
          lane_pointer = (lane + 1) % 4;
          lane_resident[lane]++;
          return lane;
        end
      end

    // Every enabled lane is full, so the choice waits for the first slot freed
    if (enabled == 1) begin
      for (lane = 0; lane < 4; lane++)
        if (case_lane_enable[lane]) begin
          lane_pointer = (lane + 1) % 4;
          lane_resident[lane]++;
          return lane;
        end
    end
    lane_pointer = -1;
    return -1;
  endfunction

  function automatic longint grid_at_or_after(longint value, int residue);
    return value + ((residue - value) & 15);
  endfunction

  function automatic longint grid_at_or_before(longint value, int residue);
    return value - ((value - residue) & 15);
  endfunction

  function automatic int burst_word(Entry entry);
    return word_distance(entry.start, cfg_preset);
  endfunction

  function automatic int restart_cycles(Entry entry);
    return RESTART_CYCLES + 2 * (entry.start & 1);
  endfunction

  function automatic longint sweep_key(Pass pass, int segment, bit subtraction);
    return pass.start - 2 * burst_word(pass.entry) + SEGMENT_STEP * segment + (subtraction ? SUBTRACTION_OFFSET : 0);
  endfunction

  function automatic int anchor_phase(Pass pass);
    longint start;
    start = pass.entry.first_estimate_cycle - COMPLETION_CYCLES - 2 * (pass.entry.start & 1);
    return int'((start - 2 * burst_word(pass.entry) + 4 * pass.entry.lane) & 15);
  endfunction

  function automatic bit samples_shared(Entry first, Entry second);
    int low;
    int high;
    low = index_offset(first.start, cfg_preset);
    high = index_offset(second.start, cfg_preset);
    return low < high + BURST_SAMPLES && high < low + BURST_SAMPLES;
  endfunction

  // Passes of every accepted burst, in lane order, with start cycles from the estimate port and the lane schedule
  task automatic derive_schedule(ref Pass passes[$], output bit derived);
    Entry on_lane[$];
    Pass lane_passes[4][$];
    Pass waiting[$];
    Pass current;
    Pass next;
    int load;
    int phase;
    int residue;
    int rounds;
    int known;
    int votes[16];
    bit changed;
    bit unsure_order;
    bit unsure_follow;
    longint expected;
    derived = 1'b1;
    passes.delete();
    foreach (entries[i])
      if (entries[i].is_burst && entries[i].accepted && entries[i].lane < 0) begin
        fail($sformatf("%s: the lane of burst %0d is not known, so its order cannot be derived", case_name, i));
        derived = 1'b0;
        return;
      end

    // Run each lane's queue, which a burst joins when loaded and again after each pass but its last
    for (int lane = 0; lane < 4; lane++) begin
      on_lane.delete();
      foreach (entries[i])
        if (entries[i].is_burst && entries[i].accepted && entries[i].lane == lane)
          on_lane.push_back(entries[i]);
      waiting.delete();
      current = null;
      load = 0;
      unsure_order = 1'b0;
      forever begin
        unsure_follow = 1'b0;
        if (current != null) begin
          while (load < on_lane.size() &&
                 on_lane[load].last_cycle + LOAD_MAX < current.start - current.spread + REQUEUE_CYCLES) begin
            next = new();
            next.entry = on_lane[load];
            waiting.push_back(next);
            load++;
          end
          if (current.number + 1 < current.entry.passes) begin
            if (load < on_lane.size() &&
                on_lane[load].last_cycle + LOAD_MIN <= current.start + current.spread + REQUEUE_CYCLES)
              unsure_order = 1'b1;
            next = new();
            next.entry = current.entry;
            next.number = current.number + 1;
            waiting.push_back(next);
          end
          while (load < on_lane.size() &&
                 on_lane[load].last_cycle + LOAD_MAX < current.start - current.spread + SETUP_DEADLINE) begin
            next = new();
            next.entry = on_lane[load];
            waiting.push_back(next);
            load++;
          end
          if (waiting.size() == 0 && load < on_lane.size() &&
              on_lane[load].last_cycle + LOAD_MIN <= current.start + current.spread + SETUP_DEADLINE)
            unsure_follow = 1'b1;
        end
        if (waiting.size() > 0) begin
          next = waiting.pop_front();
          next.start = current.start + PASS_CYCLES;
          next.spread = current.spread + 16;
          next.follows = 1'b1;
        end else if (load < on_lane.size()) begin
          next = new();
          next.entry = on_lane[load];
          load++;
          next.start = next.entry.last_cycle + IDLE_START;
          next.spread = IDLE_SPREAD;
          if (current != null && next.start < current.start + PASS_CYCLES) begin
            next.start = current.start + PASS_CYCLES;
            next.spread = current.spread + IDLE_SPREAD;
          end
          next.follows = 1'b0;
        end else begin
          break;
        end
        if (unsure_follow)
          next.spread += IDLE_SPREAD;
        next.known_order = !unsure_order;
        lane_passes[lane].push_back(next);
        passes.push_back(next);
        current = next;
      end
    end

    // Last passes whose first estimate word met a free port start COMPLETION_CYCLES before it. A lane reads
    // its first word in a slot where that word's bank is its correlation bank, so every such start lies on one
    // phase of the slot schedule, and a start off that phase was held back after all.
    for (int i = 0; i < 16; i++)
      votes[i] = 0;
    foreach (passes[i])
      if (passes[i].number == passes[i].entry.passes - 1 && passes[i].entry.completion_clear)
        votes[anchor_phase(passes[i])]++;
    phase = -1;
    for (int i = 0; i < 16; i++)
      if (votes[i] > 0 && (phase < 0 || votes[i] > votes[phase]))
        phase = i;
    for (int i = 0; i < 16; i++)
      if (phase >= 0 && i != phase && votes[i] > 0)
        note($sformatf("%s: %0d bursts finished off the slot phase of %0d others, so their estimates were held back",
                       case_name, votes[i], votes[phase]));
    foreach (passes[i])
      if (passes[i].number == passes[i].entry.passes - 1 && passes[i].entry.completion_clear &&
          anchor_phase(passes[i]) == phase) begin
        passes[i].start = passes[i].entry.first_estimate_cycle - COMPLETION_CYCLES - 2 * (passes[i].entry.start & 1);
        passes[i].spread = 0;
      end

    // Carry the known starts along passes that ran back to back
    rounds = 0;
    do begin
      changed = 1'b0;
      for (int lane = 0; lane < 4 && phase >= 0; lane++)
        for (int j = 0; j + 1 < lane_passes[lane].size(); j++) begin
          current = lane_passes[lane][j];
          next = lane_passes[lane][j + 1];
          if (!next.follows || !next.known_order)
            continue;
          residue = (phase + 2 * burst_word(next.entry) - 4 * lane) & 15;
          expected = grid_at_or_after(current.start + restart_cycles(current.entry), residue);
          if (current.spread == 0 && next.spread != 0) begin
            next.start = expected;
            next.spread = 0;
            changed = 1'b1;
          end else if (current.spread != 0 && next.spread == 0) begin
            residue = (phase + 2 * burst_word(current.entry) - 4 * lane) & 15;
            current.start = grid_at_or_before(next.start - restart_cycles(current.entry), residue);
            current.spread = 0;
            changed = 1'b1;
          end else if (current.spread == 0 && next.spread == 0 && next.start != expected && rounds == 0) begin
            note($sformatf("%s: on lane %0d, burst %0d started a pass %0d cycles after burst %0d, later than back to back",
                           case_name, lane, next.entry.index, next.start - current.start, current.entry.index));
          end
        end
      rounds++;
    end while (changed && rounds < 1000);

    // Keep the passes of each lane in their order where the starts are estimates
    for (int lane = 0; lane < 4; lane++)
      for (int j = 1; j < lane_passes[lane].size(); j++)
        if (lane_passes[lane][j].spread != 0 &&
            lane_passes[lane][j].start < lane_passes[lane][j - 1].start + RESTART_CYCLES)
          lane_passes[lane][j].start = lane_passes[lane][j - 1].start + RESTART_CYCLES;
    foreach (passes[i])
      if (!passes[i].known_order)
        passes[i].spread = UNKNOWN_SPREAD;
    known = 0;
    foreach (passes[i])
      if (passes[i].spread == 0)
        known++;
    note($sformatf("%s: %0d passes, %0d with start cycles derived from the estimate port and the lane schedule",
                   case_name, passes.size(), known));
  endtask

  // Check that every two sweeps of different lanes that meet on a sample have a known order. Pairs of passes whose
  // starts are known too loosely to order such sweeps are returned in open_a and open_b (indices into passes).
  task automatic check_orders(ref Pass passes[$], output bit derived, ref int open_a[$], ref int open_b[$]);
    longint margin;
    longint closest;
    int low_a;
    int low_b;
    bit open;
    derived = 1'b1;
    open_a.delete();
    open_b.delete();
    closest = UNKNOWN_SPREAD;
    foreach (passes[a])
      foreach (passes[b]) begin
        if (b <= a || !samples_shared(passes[a].entry, passes[b].entry))
          continue;
        if (passes[a].entry.lane == passes[b].entry.lane) begin
          if (!passes[a].known_order || !passes[b].known_order) begin
            fail($sformatf("%s: the order of the passes of bursts %0d and %0d on lane %0d is not known", case_name,
                           passes[a].entry.index, passes[b].entry.index, passes[a].entry.lane));
            derived = 1'b0;
          end
          continue;
        end
        low_a = index_offset(passes[a].entry.start, cfg_preset);
        low_b = index_offset(passes[b].entry.start, cfg_preset);
        open = 1'b0;
        for (int ka = 0; ka < 8; ka++)
          for (int kb = 0; kb < 8; kb++) begin
            if (low_a + SEGMENT_SAMPLES * ka >= low_b + SEGMENT_SAMPLES * (kb + 1) ||
                low_b + SEGMENT_SAMPLES * kb >= low_a + SEGMENT_SAMPLES * (ka + 1))
              continue;
            for (int kinds = 1; kinds < 4; kinds++) begin
              margin = sweep_key(passes[a], ka, kinds[0]) - sweep_key(passes[b], kb, kinds[1]);
              if (margin < 0)
                margin = -margin;
              if (margin < closest)
                closest = margin;
              if (margin <= passes[a].spread + passes[b].spread && !open) begin
                note($sformatf("%s: bursts %0d and %0d on lanes %0d and %0d meet in segments %0d and %0d %0d cycles apart, and their starts are known only to %0d cycles, so each order that their starts allow is replayed",
                               case_name, passes[a].entry.index, passes[b].entry.index, passes[a].entry.lane,
                               passes[b].entry.lane, ka, kb, margin, passes[a].spread + passes[b].spread));
                open = 1'b1;
              end
            end
          end
        if (open) begin
          if (passes[a].spread >= UNKNOWN_SPREAD || passes[b].spread >= UNKNOWN_SPREAD) begin
            fail($sformatf("%s: bursts %0d and %0d on lanes %0d and %0d share samples and the lane order of one is not known",
                           case_name, passes[a].entry.index, passes[b].entry.index, passes[a].entry.lane,
                           passes[b].entry.lane));
            derived = 1'b0;
          end
          open_a.push_back(a);
          open_b.push_back(b);
        end
      end
    if (closest < UNKNOWN_SPREAD)
      note($sformatf("%s: sweeps of two lanes meet on shared samples %0d cycles apart at the closest", case_name,
                     closest));
  endtask

  // Correlation of one segment against the replayed window
  function automatic void replay_correlation(Entry entry, int segment);
    int base;
    int position;
    int u_i;
    int u_q;
    longint acc_i;
    longint acc_q;
    logic [31:0] replica;
    if (segment == 0)
      entry.replay_step = entry.replay_carried;
    entry.replay_new_freq = segment < 2 ? entry.replay_carried : entry.replay_step;
    base = index_offset(entry.start, cfg_preset) + segment * SEGMENT_SAMPLES;
    acc_i = 0;
    acc_q = 0;
    for (int n = 0; n < SEGMENT_SAMPLES; n++) begin
      replica = replica_mem[entry.replica_row * BURST_SAMPLES + segment * SEGMENT_SAMPLES + n][31:0];
      rotate(sample_i(replica), sample_q(replica), segment_phase(entry.replay_new_freq, n), u_i, u_q);
      position = base + n;
      acc_i += longint'(replay_i[position]) * u_i + longint'(replay_q[position]) * u_q;
      acc_q += longint'(replay_q[position]) * u_i - longint'(replay_i[position]) * u_q;
    end
    entry.replay_new_i = saturate(entry.replay_gain_i[segment] + (acc_i >>> cfg_gain_shift));
    entry.replay_new_q = saturate(entry.replay_gain_q[segment] + (acc_q >>> cfg_gain_shift));
  endfunction

  // Subtraction of one segment, then its store and the frequency estimate
  function automatic void replay_subtraction(Entry entry, int segment);
    int base;
    int position;
    int u_i;
    int u_q;
    int q_i;
    int q_q;
    int d_i;
    int d_q;
    int total;
    int old_freq;
    logic [31:0] replica;
    old_freq = entry.replay_freq[segment];
    base = index_offset(entry.start, cfg_preset) + segment * SEGMENT_SAMPLES;
    for (int n = 0; n < SEGMENT_SAMPLES; n++) begin
      replica = replica_mem[entry.replica_row * BURST_SAMPLES + segment * SEGMENT_SAMPLES + n][31:0];
      rotate(sample_i(replica), sample_q(replica), segment_phase(entry.replay_new_freq, n), u_i, u_q);
      q_i = entry.replay_gain_i[segment];
      q_q = entry.replay_gain_q[segment];
      if (entry.replay_new_freq != old_freq) begin
        rotate(entry.replay_gain_i[segment], entry.replay_gain_q[segment],
               segment_phase(old_freq - entry.replay_new_freq, n), q_i, q_q);
        q_i = saturate(q_i);
        q_q = saturate(q_q);
      end
      d_i = saturate(round_shift(longint'(u_i) * (entry.replay_new_i - q_i) -
                                 longint'(u_q) * (entry.replay_new_q - q_q), 12));
      d_q = saturate(round_shift(longint'(u_i) * (entry.replay_new_q - q_q) +
                                 longint'(u_q) * (entry.replay_new_i - q_i), 12));
      position = base + n;
      replay_i[position] = saturate(longint'(replay_i[position]) - d_i);
      replay_q[position] = saturate(longint'(replay_q[position]) - d_q);
    end
    entry.replay_gain_i[segment] = entry.replay_new_i;
    entry.replay_gain_q[segment] = entry.replay_new_q;
    entry.replay_freq[segment] = entry.replay_new_freq;
    if (segment >= 1) begin
      total = entry.replay_freq[segment - 1] + entry.replay_freq[segment];
      entry.replay_step = saturate((128 * total + signed16(cordic_angle(entry.replay_gain_i[segment],
                                                                        entry.replay_gain_q[segment]) -
                                                           cordic_angle(entry.replay_gain_i[segment - 1],
                                                                        entry.replay_gain_q[segment - 1]) -
                                                           128 * total)) >>> 8);
    end
    if (segment == 7)
      entry.replay_carried = entry.replay_step;
  endfunction

  // Exact check: the reference replayed in the order in which the lanes' sweeps met each shared sample, which
  // is the order of their read edges. Each sweep reads or writes one word a slot, so two sweeps keep one order
  // over all the words they share, given by the key of sweep_key.

  function automatic bit listed(int values[$], int value);
    foreach (values[i])
      if (values[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // Order of the sweeps that meet on shared samples, as signs of their key differences, with the moved passes'
  // starts shifted; two shifts with one signature replay alike
  task automatic order_signature(ref Pass passes[$], ref int moved[$], input longint shift_0, input longint shift_1,
                                 output string signature);
    longint difference;
    int m;
    int low_m;
    int low_o;
    signature = "";
    for (int n = 0; n < moved.size(); n++) begin
      m = moved[n];
      passes[m].start += (n == 0) ? shift_0 : shift_1;
    end
    for (int n = 0; n < moved.size(); n++) begin
      m = moved[n];
      foreach (passes[o]) begin
        if (o == m || passes[o].entry.lane == passes[m].entry.lane || !samples_shared(passes[m].entry, passes[o].entry))
          continue;
        low_m = index_offset(passes[m].entry.start, cfg_preset);
        low_o = index_offset(passes[o].entry.start, cfg_preset);
        for (int km = 0; km < 8; km++)
          for (int ko = 0; ko < 8; ko++) begin
            if (low_m + SEGMENT_SAMPLES * km >= low_o + SEGMENT_SAMPLES * (ko + 1) ||
                low_o + SEGMENT_SAMPLES * ko >= low_m + SEGMENT_SAMPLES * (km + 1))
              continue;
            for (int kinds = 1; kinds < 4; kinds++) begin
              difference = sweep_key(passes[m], km, kinds[0]) - sweep_key(passes[o], ko, kinds[1]);
              signature = {signature, difference < 0 ? "<" : (difference > 0 ? ">" : (m < o ? "[" : "]"))};
            end
          end
      end
    end
    for (int n = 0; n < moved.size(); n++) begin
      m = moved[n];
      passes[m].start -= (n == 0) ? shift_0 : shift_1;
    end
  endtask

  // Replay the window from the input samples in the order of the sweeps' keys, and compare the estimates and
  // residuals bit for bit; the differences are printed only when report is set
  task automatic replay_in_order(ref Pass passes[$], input string label, input bit report, output int differ,
                                 output int words);
    longint order[$];
    Pass pass;
    Entry entry;
    int sweep;
    logic [63:0] word;

    // Sort the sweeps by key
    foreach (passes[p])
      for (int segment = 0; segment < 8; segment++)
        for (int kind = 0; kind < 2; kind++)
          order.push_back(((sweep_key(passes[p], segment, kind[0]) + (64'd1 << 40)) << 16) |
                          longint'(p * 16 + segment * 2 + kind));
    order.sort();

    // Replay from the input samples
    for (int i = 0; i < cfg_samples; i++) begin
      replay_i[i] = sample_i(sample_mem[i][31:0]);
      replay_q[i] = sample_q(sample_mem[i][31:0]);
    end
    foreach (passes[p]) begin
      entry = passes[p].entry;
      entry.replay_carried = signed16(int'(entry.words[2][15:0]));
      entry.replay_step = entry.replay_carried;
      for (int k = 0; k < 8; k++) begin
        entry.replay_gain_i[k] = 0;
        entry.replay_gain_q[k] = 0;
        entry.replay_freq[k] = entry.replay_carried;
      end
    end
    foreach (order[i]) begin
      sweep = int'(order[i] & 16'hFFFF);
      pass = passes[sweep / 16];
      if (sweep % 2 == 0)
        replay_correlation(pass.entry, (sweep % 16) / 2);
      else
        replay_subtraction(pass.entry, (sweep % 16) / 2);
    end

    // Compare the estimates and residuals bit for bit
    differ = 0;
    words = 0;
    foreach (entries[i]) begin
      if (!entries[i].is_burst || !entries[i].accepted)
        continue;
      for (int k = 0; k < 8; k++) begin
        word = estimate_word(entries[i].tag, k, entries[i].replay_freq[k], entries[i].replay_gain_i[k],
                             entries[i].replay_gain_q[k]);
        words++;
        if (entries[i].got[k] != word) begin
          differ++;
          if (report && differ <= 8)
            fail($sformatf("%s burst %0d (lane %0d) segment %0d: %s, the replay in the lanes' order gives %s", label, i,
                           entries[i].lane, k, estimate_text(entries[i].got[k]), estimate_text(word)));
        end
      end
    end
    for (int i = 0; i < residual_count; i++)
      if (residual_got[i] != pack_sample(replay_i[i], replay_q[i])) begin
        differ++;
        if (report && differ <= 8)
          fail($sformatf("%s residual %0d (sample %06h) is %08h, the replay in the lanes' order gives %08h", label, i,
                         (cfg_preset + i) & INDEX_MASK, residual_got[i], pack_sample(replay_i[i], replay_q[i])));
      end
  endtask

  // Exact check of the estimates and residuals against the reference replayed in the lanes' order. Where two lanes'
  // sweeps meet on shared samples closer than their derived starts are known, every order that the starts allow
  // (each moved pass shifted over its whole spread) is replayed, and the check passes when one of them gives every
  // word bit for bit; it fails if none does, or if more than two passes or too many orders are open.
  task automatic check_exact_now(input string label);
    Pass passes[$];
    int open_a[$];
    int open_b[$];
    int moved[$];
    longint shift_0[$];
    longint shift_1[$];
    bit seen[string];
    string signature;
    string bursts;
    bit derived;
    bit ordered;
    longint spread_0;
    longint spread_1;
    int differ;
    int words;
    int best;
    int best_differ;
    int replayed;
    foreach (entries[i])
      if (entries[i].is_burst && entries[i].registered && !entries[i].expect_reject && !entries[i].answered) begin
        note($sformatf("%s: exact check not made, burst %0d has no estimates", label, i));
        return;
      end
    derive_schedule(passes, derived);
    check_orders(passes, ordered, open_a, open_b);
    if (!derived || !ordered)
      return;

    // Passes to move: of each open pair, the one with the looser start
    foreach (open_a[i]) begin
      if (passes[open_a[i]].spread == 0 && passes[open_b[i]].spread == 0)
        continue;
      if (passes[open_a[i]].spread >= passes[open_b[i]].spread) begin
        if (!listed(moved, open_a[i]))
          moved.push_back(open_a[i]);
        if (passes[open_b[i]].spread > 0 && !listed(moved, open_b[i]))
          moved.push_back(open_b[i]);
      end else begin
        if (!listed(moved, open_b[i]))
          moved.push_back(open_b[i]);
        if (passes[open_a[i]].spread > 0 && !listed(moved, open_a[i]))
          moved.push_back(open_a[i]);
      end
    end
    if (moved.size() > 2) begin
      fail($sformatf("%s: %0d passes have starts too loose to order their sweeps on shared samples, more than the two whose orders the bench replays",
                     label, moved.size()));
      return;
    end

    // Shifts that give distinct orders of the sweeps on shared samples
    spread_0 = moved.size() > 0 ? passes[moved[0]].spread : 0;
    spread_1 = moved.size() > 1 ? passes[moved[1]].spread : 0;
    for (longint d0 = -spread_0; d0 <= spread_0; d0++)
      for (longint d1 = -spread_1; d1 <= spread_1; d1++) begin
        if (moved.size() == 0)
          signature = "";
        else
          order_signature(passes, moved, d0, d1, signature);
        if (seen.exists(signature))
          continue;
        seen[signature] = 1'b1;
        shift_0.push_back(d0);
        shift_1.push_back(d1);
        if (shift_0.size() > MAX_ORDERS) begin
          fail($sformatf("%s: more than %0d orders of the sweeps on shared samples are open", label, MAX_ORDERS));
          return;
        end
      end

    // Replay each order, keeping the one with the fewest differences
    best = 0;
    best_differ = -1;
    replayed = 0;
    foreach (shift_0[c]) begin
      replayed++;
      for (int n = 0; n < moved.size(); n++)
        passes[moved[n]].start += (n == 0) ? shift_0[c] : shift_1[c];
      replay_in_order(passes, label, 1'b0, differ, words);
      for (int n = 0; n < moved.size(); n++)
        passes[moved[n]].start -= (n == 0) ? shift_0[c] : shift_1[c];
      if (best_differ < 0 || differ < best_differ) begin
        best = c;
        best_differ = differ;
      end
      if (differ == 0)
        break;
    end
    bursts = "";
    foreach (moved[n])
      bursts = {bursts, $sformatf(" %0d (lane %0d, start known to %0d cycles, shifted %0d)", passes[moved[n]].entry.index,
                                  passes[moved[n]].entry.lane, passes[moved[n]].spread,
                                  (n == 0) ? shift_0[best] : shift_1[best])};
    if (moved.size() > 0)
      note($sformatf("%s: %0d orders of the sweeps on shared samples are open, from the starts of burst%s%s; %0d replayed",
                     label, shift_0.size(), moved.size() > 1 ? "s" : "", bursts, replayed));
    if (best_differ != 0) begin
      for (int n = 0; n < moved.size(); n++)
        passes[moved[n]].start += (n == 0) ? shift_0[best] : shift_1[best];
      replay_in_order(passes, label, 1'b1, differ, words);
      for (int n = 0; n < moved.size(); n++)
        passes[moved[n]].start -= (n == 0) ? shift_0[best] : shift_1[best];
    end
    exact_runs++;
    note($sformatf("%s: exact check of %0d estimate words and %0d residuals in the lanes' order, %0d differ", label,
                   words, residual_count, best_differ));
  endtask

  task automatic finish_case(input bit disable_after = 1'b1);
    logic [31:0] data;
    int head_expected;
    int tail_expected;
    int window_words;
    repeat (300) @(posedge clk);
    abort_traffic();
    if (exact_residuals)
      note($sformatf("%s: %0d residuals compared bit for bit, %0d differ", case_name, residual_count,
                     residual_errors));
    if (model_residuals)
      note($sformatf("%s: %0d residuals compared with the model, %0d differ", case_name, residual_count,
                     model_errors));
    check_order_free(case_name);
    if (!partial_run)
      check_exact(case_name);
    foreach (entries[i])
      if (entries[i].is_burst && !entries[i].answered && (entries[i].registered || !partial_run))
        fail($sformatf("%s: burst %0d (tag %02h) got no answer", case_name, i, entries[i].tag));
    if (!partial_run) begin
      head_expected = (cfg_preset + n_samples) & INDEX_MASK;
      tail_expected = (cfg_preset + n_residuals) & INDEX_MASK;
      reg_check(REG_HEAD, head_expected, "at the end of the case");
      reg_check(REG_TAIL, tail_expected, "at the end of the case");
      window_words = word_distance(head_expected, tail_expected);
      reg_check(REG_STATUS, {30'h0, window_words == WINDOW_WORDS, 1'b1}, "at the end of the case");
    end
    reg_check(REG_DONE_COUNT, tally_done);
    reg_check(REG_REJECT_COUNT, tally_reject);
    reg_check(REG_MALFORMED_COUNT, tally_malformed);
    reg_check(REG_IRQ_STATUS, irq_status_model);
    if (disable_after) begin
      reg_write(REG_CTRL, case_lane_enable << 4);
      block_disabled = 1'b1;
      reg_read(REG_STATUS, data);
      if (data[0] != 1'b0)
        fail($sformatf("STATUS reads %08h after ENABLE was cleared", data));
    end
    collecting = 1'b0;
    note($sformatf("%s finished: %0d samples, %0d residuals, %0d bursts done, %0d rejected, %0d malformed words",
                   case_name, samples_sent, residual_count, done_cycles.size(), tally_reject, tally_malformed));
  endtask

  task automatic run_case(input string name, input int lanes = -1);
    load_case(name);
    if (lanes > 0)
      case_lane_enable = lanes;
    configure_case();
    start_traffic();
    wait_traffic();
    finish_case();
  endtask

  function automatic real mean_completion_cycles();
    if (done_cycles.size() < 2)
      return 0.0;
    return real'(done_cycles[done_cycles.size() - 1] - done_cycles[0]) / real'(done_cycles.size() - 1);
  endfunction

  // Scenarios
  task automatic test_workload();
    real mean;
    real rate;
    longint first_cycle;
    reg_write(REG_IRQ_ENABLE, 32'h7);
    poll_registers = 1'b1;
    lanes_seen = 0;
    load_case("workload");
    configure_case();
    first_cycle = cycle;
    $display("FIGURE workload_from_ns %0.0f", $realtime);
    start_traffic();
    wait_traffic();
    $display("FIGURE workload_to_ns %0.0f", $realtime);
    finish_case();
    mean = mean_completion_cycles();
    if (done_cycles.size() < 8 || mean <= 0.0) begin
      fail($sformatf("workload completed %0d bursts, too few to measure", done_cycles.size()));
    end else begin
      rate = 1.0e9 / (mean * clk_period_ns);
      note($sformatf("workload: %0d completions, mean %0.1f cycles apart, %0d cycles in all", done_cycles.size(),
                     mean, cycle - first_cycle));
      $display("FIGURE bursts_per_s %0d", longint'(rate));
      if (mean > 1.0e9 / (109000.0 * 8.5))
        fail($sformatf("four lanes complete a burst every %0.1f cycles, more than the %0.1f that 109,000 per second at 8.5 ns needs",
                       mean, 1.0e9 / (109000.0 * 8.5)));
    end
    if (lanes_seen != 'hF)
      fail($sformatf("STATUS showed busy lanes %01h during the workload, not all four", lanes_seen));
  endtask

  task automatic test_single_lane();
    real interval_sum;
    int interval_count;
    int tight_wanted;
    real mean;
    interval_sum = 0.0;
    interval_count = 0;
    tight_count = 0;
    tight_tried = 0;
    tight_wanted = 0;
    reg_write(REG_IRQ_ENABLE, 32'h4);
    poll_registers = 1'b1;
    foreach (single_lane_cases[c]) begin
      load_case(single_lane_cases[c]);
      if (c == 1) begin
        case_lane_enable = 'h9;
        note("single_odd runs on lanes 0 and 3; burst_cycles comes from single_even alone");
      end
      foreach (entries[i])
        if (entries[i].is_burst) begin
          entries[i].tight = 1'b1;
          tight_wanted++;
        end
      configure_case();
      start_traffic();
      wait_traffic();
      finish_case();
      if (c == 0 && done_cycles.size() >= 2) begin
        interval_sum += real'(done_cycles[done_cycles.size() - 1] - done_cycles[0]);
        interval_count += done_cycles.size() - 1;
        note($sformatf("%s: mean %0.1f cycles between completions", case_name, mean_completion_cycles()));
      end
    end
    note($sformatf("%0d of %0d bursts were sent for the 24-cycle latency point, %0d of them met it exactly",
                   tight_tried, tight_wanted, tight_count));
    if (tight_count == 0)
      fail("no start word met the 24-cycle latency point, so the latency check did not run");
    if (interval_count < 5) begin
      fail("too few completions to measure burst_cycles");
    end else begin
      mean = interval_sum / interval_count;
      $display("FIGURE burst_cycles %0d", longint'(mean + 0.5));
      if (mean > 4300.0)
        fail($sformatf("a single lane completes a burst every %0.1f cycles, more than 4,300", mean));
    end
    full_table();
  endtask

  // Lane 0 alone holds 32 overlapping single-pass bursts, one in every slot of its table, and a 33rd waits in the
  // dispatch for the first slot freed. Every burst has its own first frequency. The estimates are held back for a
  // while, so that finished bursts wait in the table, and single passes make the order-free rule exact, so every
  // residual and every estimate of every slot is checked.
  task automatic full_table();
    localparam int BURSTS = 33;
    localparam int SPACING = 70;
    localparam int HOLD_CYCLES = 10000;
    int start;
    longint started;
    logic [31:0] status;
    Entry burst;
    load_case("small");
    case_lane_enable = 'h1;
    exact_residuals = 1'b0;
    entries.delete();
    for (int i = 0; i < BURSTS; i++) begin
      start = 64 + SPACING * i + (i & 1);
      burst = bench_burst(i & 1, cfg_preset + start, 1, start + BURST_SAMPLES + 1, 1'b0, 1'b0);
      burst.words[2][15:0] = burst.words[2][15:0] + 16'(3 * i - 48);
      burst.delay = 0;
      entries.push_back(burst);
    end
    renumber_entries();
    n_samples = index_offset(entries[BURSTS - 1].start, cfg_preset) + BURST_SAMPLES + 2 * WINDOW_WORDS + 2;
    n_residuals = residuals_after(cfg_preset, n_samples);
    if (n_samples > cfg_samples)
      fail($sformatf("%s holds %0d samples, the full table needs %0d", case_name, cfg_samples, n_samples));
    note($sformatf("%0d overlapping single-pass bursts on lane 0, %0d samples apart, one for every table slot and one more",
                   BURSTS, SPACING));
    configure_case();
    start_traffic();

    // Check that all 32 slots are taken before the first burst finishes
    started = cycle;
    while (!entries[BURSTS - 2].all_sent && !traffic_abort && cycle - started < 20000)
      align();
    if (!entries[BURSTS - 2].all_sent || done_cycles.size() != 0)
      fail($sformatf("lane 0 held %0d bursts at once, %0d done, not every slot of its table", outstanding,
                     done_cycles.size()));
    else
      note($sformatf("%0d bursts resident on lane 0 at cycle %0d", outstanding, cycle - started));
    reg_read(REG_STATUS, status);
    if (status[7:4] != 4'h1)
      fail($sformatf("STATUS reads %08h with lane 0 full", status));

    // Hold the estimates back while the first bursts finish
    estimate_ready_mode = READY_LOW;
    repeat (HOLD_CYCLES) @(posedge clk);
    note($sformatf("dec_est_ready held low for %0d cycles; burst %0d %s", HOLD_CYCLES, BURSTS - 1,
                   entries[BURSTS - 1].all_sent ? "was taken meanwhile" : "still waits"));
    estimate_ready_mode = READY_RANDOM;
    estimate_duty = 60;
    wait_traffic();
    finish_case();
    estimate_ready_mode = READY_HIGH;
  endtask

  task automatic test_passes_freq();
    reg_write(REG_IRQ_ENABLE, 32'h4);
    poll_registers = 1'b1;
    run_case("passes_freq", 'hF);
    off_frequency_passes();
  endtask

  // Bursts placed away from their own signal, with first frequencies far outside the pull-in range, never lock. Their
  // frequency estimates change on every pass, so the gain rotators work on every segment of every later pass. The
  // bench's model gives the exact results.
  task automatic off_frequency_passes();
    localparam int PASSES = 10;
    int offsets[4] = '{2000, -1500, 3100, -2600};
    Entry burst;
    load_case("passes_freq");
    exact_residuals = 1'b0;
    entries.delete();
    for (int i = 0; i < 4; i++) begin
      burst = bench_burst(i, cfg_preset + i * BURST_SAMPLES, PASSES, (i + 1) * BURST_SAMPLES + 1, 1'b0, 1'b0);
      burst.words[2][15:0] = burst.words[2][15:0] + offsets[i][15:0];
      entries.push_back(burst);
    end
    renumber_entries();
    n_samples = index_offset(entries[3].start, cfg_preset) + BURST_SAMPLES + 2 * WINDOW_WORDS + 2;
    n_residuals = residuals_after(cfg_preset, n_samples);
    note($sformatf("four bursts of %0d passes, one a lane, first frequencies moved by %0d, %0d, %0d and %0d units",
                   PASSES, offsets[0], offsets[1], offsets[2], offsets[3]));
    model_entries();
    configure_case();
    start_traffic();
    wait_traffic();
    finish_case();
  endtask

  task automatic test_backpressure();
    reg_write(REG_IRQ_ENABLE, 32'h6);
    load_case("single_odd");
    case_lane_enable = 'h3;
    residual_ready_mode = READY_RANDOM;
    estimate_ready_mode = READY_RANDOM;
    residual_duty = 70;
    estimate_duty = 40;
    input_gaps = 1'b1;
    poll_registers = 1'b1;
    configure_case();
    start_traffic();
    wait_traffic();
    finish_case();
  endtask

  task automatic test_wrap();
    poll_registers = 1'b1;
    reg_write(REG_IRQ_ENABLE, 32'h4);
    run_case("wrap", 'h6);
    run_case("wrap_odd", 'hC);
  endtask

  // Pairs on the same words, sent back to back with a few cycles between them
  task automatic test_overlap();
    int start;
    Entry first;
    Entry second;
    poll_registers = 1'b1;
    reg_write(REG_IRQ_ENABLE, 32'h4);
    note("overlap on one lane; two lanes on shared words follow with identical starts, and the workload has them too");
    run_case("overlap", 1);

    // Pairs from the fourth on are judged while the window is full and the tail moves. The second burst of each
    // pair follows the first after a gap of its own, so that its start word is judged at a different point of the
    // first burst's load.
    note("six pairs of bursts on shared words, each pair on two lanes and 0 to 5 cycles apart");
    load_case("workload");
    exact_residuals = 1'b0;
    begin
      Entry pairs[$];
      for (int pair = 0; pair < 6; pair++) begin
        start = (cfg_preset + 600 + 2100 * pair + (pair & 1)) & INDEX_MASK;
        first = bench_burst(2 * pair, start, 1, index_offset(start + BURST_SAMPLES - 1, cfg_preset) + 2, 1'b0,
                            1'b0);
        second = bench_burst(2 * pair + 1, start, 1, first.ready, 1'b0, 1'b0);
        second.delay = pair;
        pairs.push_back(first);
        pairs.push_back(second);
      end
      entries = pairs;
    end
    renumber_entries();
    n_samples = index_offset(entries[entries.size() - 1].start, cfg_preset) + BURST_SAMPLES + 2 * WINDOW_WORDS + 64;
    n_residuals = residuals_after(cfg_preset, n_samples);
    configure_case();
    start_traffic();
    wait_traffic();
    finish_case();
  endtask

  task automatic test_reject();
    logic [31:0] data;
    Entry entry;
    int count;
    check_reset_values("before any access");

    // Error responses on an idle block
    reg_read_error(12'h001);
    reg_read_error(12'h002);
    reg_read_error(12'h003);
    reg_write_error(12'h005, 32'h1);
    reg_check(REG_CTRL, 32'hF0, "after a misaligned write");
    reg_read_error(12'h030);
    reg_read_error(12'hFFC);
    reg_write_error(12'h030, 32'h1);
    for (int offset = 0; offset <= 'h2C; offset += 4)
      if (read_only(offset[11:0])) begin
        reg_write_error(offset[11:0], 32'hFFFF_FFFF);
        reg_check(offset[11:0], reset_value(offset[11:0]), "after a write to a read-only register");
      end

    // Unused bits
    reg_write(REG_CTRL, 32'hFFFF_FF0E);
    reg_check(REG_CTRL, 32'h0000_0000, "after writing ones to its unused bits");
    reg_write(REG_CTRL, 32'h0000_00F0);
    reg_write(REG_CODE, 32'hABCD_1234);
    reg_check(REG_CODE, 32'h0000_1234);
    reg_write(REG_GAIN_SHIFT, 32'hFFFF_FFF3);
    reg_check(REG_GAIN_SHIFT, 32'h0000_0003);
    reg_write(REG_HEAD, 32'hFF12_3457);
    reg_check(REG_HEAD, 32'h0012_3457);
    reg_check(REG_TAIL, 32'h0012_3457);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
    reg_check(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_IRQ_STATUS, 32'h0);

    // The case, with rejections and malformed words of the bench's own
    load_case("reject");
    poll_registers = 1'b1;
    estimate_ready_mode = READY_RANDOM;
    estimate_duty = 70;
    count = entries.size();
    entry = bench_burst(0, 0, 0, entries[2].ready, 1'b1, 1'b1);
    entry.start = entries[0].start;
    entry.words[1][23:0] = entry.start[23:0];
    entries.insert(3, entry);
    entry = bench_burst(0, 0, 1, entries[3].ready, 1'b1, 1'b0);
    entry.start_kind = START_FUTURE;
    entries.insert(4, entry);
    entries.insert(5, junk_entry(1, entries[4].ready));
    entry = bench_burst(0, 0, 1, entries[5].ready, 1'b1, 1'b0);
    entry.start_kind = START_BEFORE_PRESET;
    entries.insert(6, entry);
    entry = bench_burst(0, 0, 1, entries[6].ready, 1'b1, 1'b0);
    entry.start_kind = START_LOWER_ONLY;
    entries.insert(7, entry);
    renumber_entries();

    // Hold a later accepted burst after its header, to disable the block under it
    for (int i = 8; i < entries.size(); i++)
      if (entries[i].is_burst && !entries[i].expect_reject && entries[i].case_row >= 0) begin
        entries[i].hold_after_header = 1'b1;
        note($sformatf("burst %0d (tag %02h) will be held after its header", i, entries[i].tag));
        break;
      end
    note($sformatf("reject case with %0d entries of the bench added", entries.size() - count));

    reg_write(REG_IRQ_ENABLE, 32'h3);
    configure_case();
    start_traffic();

    // Registers that a running block refuses
    reg_write_error(REG_HEAD, 32'h0000_0100);
    reg_write_error(REG_CODE, 32'h0000_5555);
    reg_write_error(REG_GAIN_SHIFT, 32'h0000_0001);
    reg_check(REG_CODE, cfg_code, "after a refused write");
    reg_check(REG_GAIN_SHIFT, cfg_gain_shift, "after a refused write");
    poll_once();

    // Clear ENABLE under a burst whose header was taken
    while (entry_waiting < 0 && !traffic_done() && !traffic_abort)
      @(posedge clk);
    if (entry_waiting >= 0) begin
      entry = entries[entry_waiting];

      // The dispatch holds a burst in transit from its header on
      reg_read(REG_STATUS, data);
      if (data[2] != 1'b1 || data[0] != 1'b1)
        fail($sformatf("STATUS reads %08h with the header of burst %0d taken and its other words held", data,
                       entry.index));
      else
        note($sformatf("STATUS reads %08h with the header of burst %0d taken, dispatch busy", data, entry.index));
      reg_write(REG_CTRL, case_lane_enable << 4);
      note($sformatf("ENABLE cleared after the header of burst %0d", entry.index));
      entry_release = entry.index;
      while (!entry.all_sent && !traffic_abort)
        @(posedge clk);
      repeat (4) @(posedge clk);
      block_disabled = 1'b1;
      note("the rest of the held burst was taken with ENABLE clear");
      repeat (400) @(posedge clk);
      reg_read(REG_STATUS, data);
      if (data[0] != 1'b0 || data[2] != 1'b0 || data[7:4] == 4'h0)
        fail($sformatf("STATUS reads %08h while disabled with a burst resident and none in transit", data));
      reg_write_error(REG_CODE, 32'h0000_5555);
      reg_write_error(REG_HEAD, 32'h0000_0100);
      reg_check(REG_CODE, cfg_code, "after a write refused for a busy lane");
      block_disabled = 1'b0;
      reg_write(REG_CTRL, (case_lane_enable << 4) | 1);
    end else begin
      fail("no burst was held after its header");
    end
    wait_traffic();
    finish_case();

    // Interrupt status and enables
    if (irq_status_model != 3'b111)
      fail($sformatf("the bench expected all three IRQ_STATUS bits, model %03b", irq_status_model));
    reg_write(REG_IRQ_ENABLE, 32'h4);
    repeat (8) @(posedge pclk);
    reg_write(REG_IRQ_STATUS, 32'h4);
    reg_check(REG_IRQ_STATUS, 32'h3);
    repeat (8) @(posedge pclk);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    repeat (8) @(posedge pclk);
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'h1);
    repeat (8) @(posedge pclk);
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_check(REG_IRQ_STATUS, 32'h0);
    repeat (8) @(posedge pclk);
    reg_check(REG_REJECT_COUNT, tally_reject);
    note($sformatf("irq followed IRQ_STATUS and IRQ_ENABLE; %0d rejected, %0d malformed words", tally_reject,
                   tally_malformed));
  endtask

  task automatic test_tail();
    logic [31:0] data;
    logic [31:0] tail;
    logic [31:0] head;
    int tail_index;
    int old_index;
    int held;
    Entry entry;
    Entry late;
    poll_registers = 1'b0;
    reg_write(REG_IRQ_ENABLE, 32'h6);

    // The case burst that starts at the tail of a full window
    load_case("tail");
    held = -1;
    foreach (entries[i])
      if (entries[i].is_burst && !entries[i].expect_reject &&
          index_offset(entries[i].start, cfg_preset) + 2 * WINDOW_WORDS == entries[i].ready)
        held = i;
    if (held < 0) begin
      fail("the tail case has no burst at the tail of a full window");
      return;
    end
    entry = bench_burst(entries[held].case_row, entries[held].start - 2, 1, entries[held].ready, 1'b1, 1'b0);
    entry.hold_before = 1'b1;
    entries.insert(held, entry);
    renumber_entries();
    configure_case();
    start_traffic();
    while (entry_waiting != held && !traffic_abort && !traffic_done())
      @(posedge clk);
    while (residual_count < index_offset(tail_after[samples_sent], cfg_preset) && !traffic_abort)
      @(posedge clk);
    residual_ready_mode = READY_LOW;
    repeat (200) @(posedge clk);
    reg_read(REG_STATUS, data);
    if (data[1] != 1'b1)
      fail($sformatf("STATUS reads %08h with the window full", data));
    reg_check(REG_TAIL, entries[held + 1].start, "with the window full and residual_ready low");
    note($sformatf("window full at tail %06h; a burst at %06h must be rejected and one at the tail accepted",
                   entries[held + 1].start, entry.start));
    entry_release = held;
    while (!entries[held + 1].start_sent && !traffic_abort)
      @(posedge clk);
    repeat (100) @(posedge clk);
    residual_ready_mode = READY_RANDOM;

    // Stop once every burst is answered, which is after the tail burst's samples have left
    wait_answers();
    if (residual_count <= index_offset(entries[held + 1].start, cfg_preset) + BURST_SAMPLES)
      fail($sformatf("only %0d residuals left before the end, not past the tail burst", residual_count));
    finish_case();

    // A late burst at a tail that residual backpressure set
    note("late burst at the tail that residual backpressure leaves");
    load_case("tail");
    exact_residuals = 1'b0;
    entries.delete();
    residual_ready_mode = READY_HIGH;
    n_samples = cfg_samples;
    n_residuals = cfg_residuals;
    configure_case();
    start_traffic();
    while (samples_sent < 2 * WINDOW_WORDS + 600 && !traffic_abort)
      @(posedge clk);
    residual_ready_mode = READY_LOW;
    held = samples_sent;
    do begin
      held = samples_sent;
      repeat (200) @(posedge clk);
    end while (samples_sent != held && !traffic_abort);
    reg_read(REG_STATUS, data);
    if (data[1] != 1'b1)
      fail($sformatf("STATUS reads %08h with the window full and residual_ready low", data));
    reg_read(REG_TAIL, tail);
    reg_check(REG_TAIL, tail, "a second time while stalled");
    reg_check(REG_HEAD, (cfg_preset + samples_sent) & INDEX_MASK, "while stalled");
    tail_index = int'(tail);
    if (word_distance((cfg_preset + samples_sent) & INDEX_MASK, tail_index) < WINDOW_WORDS ||
        index_offset((cfg_preset + samples_sent) & INDEX_MASK, tail_index) > 2 * WINDOW_WORDS + 4)
      fail($sformatf("TAIL %06h and HEAD %06h do not describe a full window and input queue while stalled",
                     tail_index, (cfg_preset + samples_sent) & INDEX_MASK));
    old_index = (cfg_preset + residual_count) & INDEX_MASK;
    if (old_index == tail_index)
      old_index = (tail_index - 1) & INDEX_MASK;
    note($sformatf("stalled with %0d samples, %0d residuals left, TAIL %06h; bursts at %06h and %06h follow",
                   samples_sent, residual_count, tail_index, old_index, tail_index));
    entry = bench_burst(0, old_index, 1, 0, 1'b1, 1'b0);
    late = bench_burst(0, tail_index, 1, 0, 1'b0, 1'b0);
    if (index_offset(tail_index, cfg_preset) + BURST_SAMPLES + 2 * WINDOW_WORDS + 64 < n_samples)
      n_samples = index_offset(tail_index, cfg_preset) + BURST_SAMPLES + 2 * WINDOW_WORDS + 64;
    n_residuals = residuals_after(cfg_preset, n_samples);
    send_more_entries(entry, late);
    while (!late.start_sent && !traffic_abort)
      @(posedge clk);
    repeat (50) @(posedge clk);
    residual_ready_mode = READY_RANDOM;
    wait_traffic();
    finish_case();
  endtask

  // Start a second entry thread for entries added to a running case
  task automatic send_more_entries(input Entry first, input Entry second);
    entries_finished = 1'b0;
    entries.push_back(first);
    entries.push_back(second);
    renumber_entries();
    first.ready = samples_sent;
    second.ready = samples_sent;
    fork
      entry_thread();
    join_none
    @(posedge clk);
  endtask

  // Core reset alone in the middle of traffic
  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] rdata;
    bit slverr;
    bit dropped;
    int tail_before;
    poll_registers = 1'b0;
    reg_write(REG_IRQ_ENABLE, 32'h4);
    fill_lane();
    reg_write(REG_IRQ_ENABLE, 32'h4);
    note("core reset during an APB access, with bursts resident");

    // Assert the core reset in the first access cycle of a read
    fork
      begin
        apb(1'b0, REG_ID, 32'h0, rdata, slverr, dropped);
      end
      begin
        repeat (2) @(posedge pclk);
        #(4.3);
        if (!apb_sel)
          fail("the access ended before the core reset");
        rst_n = 1'b0;
        core_reset_effects();
      end
    join
    if (!slverr)
      fail($sformatf("an access in progress at the core reset ended without apb_slverr (data %08h)", rdata));
    wait_threads();
    repeat (5) @(posedge pclk);
    apb(1'b1, REG_IRQ_ENABLE, 32'h7, rdata, slverr, dropped);
    if (!slverr)
      fail("a write during the core reset ended without apb_slverr");
    reg_read_error(REG_ID);
    reg_read_error(REG_HEAD);

    // Release just after a pclk edge and start an access in that cycle
    @(posedge pclk);
    #(0.2);
    rst_n = 1'b1;
    apb(1'b1, REG_GAIN_SHIFT, 32'h5, rdata, slverr, dropped, 1'b1);
    note($sformatf("write in the first cycle after the core reset ended %s", slverr ? "with apb_slverr" : "normally"));
    reg_check(REG_GAIN_SHIFT, slverr ? 32'hF : 32'h5, "after the write in the first cycle after the reset");
    reg_write(REG_GAIN_SHIFT, 32'hF);

    // Quiet until preset and enabled, with the next case's first sample offered and held
    align();
    sample_valid = 1'b1;
    sample_data = sample_mem[0][31:0];
    check_reset_values("after the core reset");
    repeat (200) @(posedge clk);

    // Preset and resume
    note("preset and resume after the core reset");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    load_case("small");
    configure_case();
    start_traffic();
    wait_traffic();
    finish_case();
    reset_held_outputs();
  endtask

  // Core reset while both outputs are held: the window full and its residual queue waiting on residual_ready, and
  // the estimates and a rejection word waiting on dec_est_ready. Nothing of it may leave after the reset.
  task automatic reset_held_outputs();
    logic [31:0] status;
    int sent;
    Entry entry;
    note("core reset with residual_ready and dec_est_ready held low and the window full");
    reg_write(REG_IRQ_ENABLE, 32'h6);
    load_case("small");
    exact_residuals = 1'b0;
    partial_run = 1'b1;
    entry = bench_burst(0, cfg_preset + 40, 0, entries[entries.size() - 1].ready, 1'b1, 1'b1);
    entries.push_back(entry);
    renumber_entries();
    configure_case();
    start_traffic();
    residual_ready_mode = READY_LOW;
    estimate_ready_mode = READY_LOW;
    while (!entries_finished && !traffic_abort && cycle - last_progress < STALL_CYCLES)
      @(posedge clk);
    do begin
      sent = samples_sent;
      repeat (200) @(posedge clk);
    end while (samples_sent != sent && !traffic_abort);
    reg_read(REG_STATUS, status);
    if (status[1:0] != 2'b11 || status[7:4] == 4'h0)
      fail($sformatf("STATUS reads %08h with the window full and both outputs held", status));
    if (!residual_valid || !dec_est_valid)
      fail($sformatf("residual_valid %b and dec_est_valid %b with both outputs held", residual_valid, dec_est_valid));
    note($sformatf("held with %0d samples sent, STATUS %08h", samples_sent, status));

    // Reset, then let both outputs go: no word may come out until the next case
    #(1.3);
    rst_n = 1'b0;
    core_reset_effects();
    #(minimum_reset_ns());
    rst_n = 1'b1;
    wait_threads();
    residual_ready_mode = READY_HIGH;
    estimate_ready_mode = READY_HIGH;
    repeat (4) @(posedge pclk);
    check_reset_values("after a core reset with both outputs held");
    repeat (200) @(posedge clk);

    // The next case runs bit for bit from an empty window
    reg_write(REG_IRQ_ENABLE, 32'h4);
    load_case("small");
    configure_case();
    start_traffic();
    wait_traffic();
    finish_case();
  endtask

  // Lane 0 alone takes 32 overlapping bursts, and the dispatch holds one more once it has accepted it. A further
  // start word must wait until one of them has finished.
  task automatic fill_lane();
    localparam int RESIDENT = 32;
    localparam int EARLY_MARGIN = 64;
    Entry burst;
    Entry waiting;
    Entry extra;
    longint first_estimate;
    longint started;
    load_case("small");
    case_lane_enable = 'h1;
    exact_residuals = 1'b0;
    entries.delete();
    for (int i = 0; i < RESIDENT + 2; i++) begin
      burst = bench_burst(i & 1, cfg_preset + 64 + 3 * i, 1, 64 + 3 * i + BURST_SAMPLES + 1, 1'b0, 1'b0);
      burst.delay = i == 0 ? 32 : 0;
      entries.push_back(burst);
    end
    renumber_entries();
    waiting = entries[RESIDENT];
    extra = entries[RESIDENT + 1];
    n_samples = 64 + 3 * (RESIDENT + 1) + BURST_SAMPLES + 2;
    n_residuals = 0;
    partial_run = 1'b1;
    note($sformatf("%0d overlapping bursts for lane 0 alone, one for the dispatch to hold, and one more",
                   RESIDENT));
    configure_case();
    start_traffic();

    // Wait until the 32 bursts are sent
    started = cycle;
    while (!entries[RESIDENT - 1].all_sent && !traffic_abort && cycle - started < 20000)
      align();
    if (!entries[RESIDENT - 1].all_sent) begin
      fail($sformatf("lane 0 took only %0d bursts in %0d cycles", outstanding, cycle - started));
      return;
    end
    note($sformatf("%0d bursts sent in %0d cycles", RESIDENT, cycle - started));

    // Check that the 34th start word waits for the first completion. A lane may free a slot as the estimates move
    // to its readout, a little before they reach dec_est, hence the margin.
    while (tally_done == 0 && !traffic_abort && cycle - started < 40000)
      align();
    first_estimate = -1;
    foreach (entries[i])
      if (entries[i].first_estimate_cycle > 0 &&
          (first_estimate < 0 || entries[i].first_estimate_cycle < first_estimate))
        first_estimate = entries[i].first_estimate_cycle;
    if (first_estimate < 0) begin
      fail("none of the bursts on lane 0 finished");
      return;
    end
    if (extra.start_sent && extra.start_cycle + EARLY_MARGIN < first_estimate)
      fail($sformatf("burst %0d's start word was taken at cycle %0d, %0d cycles before the first of %0d bursts ahead of it finished",
                     RESIDENT + 1, extra.start_cycle, first_estimate - extra.start_cycle, RESIDENT + 1));

    // Check that the freed slot takes the waiting burst
    while (!waiting.all_sent && tally_done < 2 && !traffic_abort && cycle - started < 40000)
      align();
    if (!waiting.all_sent)
      fail($sformatf("burst %0d was not taken after the first of the %0d resident bursts finished", RESIDENT,
                     RESIDENT));
    else
      note($sformatf("burst %0d: start word %0d cycles after the last word of burst %0d, last word %0d cycles after the first estimate word",
                     RESIDENT, waiting.start_cycle - entries[RESIDENT - 1].last_cycle, RESIDENT - 1,
                     waiting.last_cycle - first_estimate));
  endtask

  // APB reset in the middle of traffic and in each cycle of a transfer
  task automatic test_reset_apb();
    logic [31:0] rdata;
    logic [31:0] value;
    bit slverr;
    bit dropped;
    int length;
    logic [2:0] enable_before;
    poll_registers = 1'b0;
    reg_write(REG_IRQ_ENABLE, 32'h4);
    load_case("small");
    configure_case();
    start_traffic();
    while (done_cycles.size() < 1 && !traffic_abort)
      @(posedge clk);

    // Length of an undisturbed access
    apb(1'b0, REG_ID, 32'h0, rdata, slverr, dropped);
    length = apb_last_cycles;
    note($sformatf("APB reset in each of the %0d cycles of an access", length));
    for (int point = 0; point < length; point++) begin
      enable_before = irq_enable_model;
      value = (point & 1) ? 32'h5 : 32'h4;
      irq_hold++;
      fork
        begin
          apb(point[1], point[1] ? REG_IRQ_ENABLE : REG_ID, value, rdata, slverr, dropped);
        end
        begin
          repeat (point + 1) @(posedge pclk);
          #(2.9 + 0.8 * point);
          presetn = 1'b0;
        end
      join
      if (!dropped && point + 1 < length)
        fail($sformatf("the access ended before the APB reset in its cycle %0d", point));
      if (!dropped)
        note($sformatf("the access ended before the APB reset in its last cycle %0d", point));
      #(minimum_reset_ns() + 17.0);
      @(posedge pclk);
      #(0.2);
      presetn = 1'b1;
      apb(1'b0, REG_ID, 32'h0, rdata, slverr, dropped, 1'b1);
      if (slverr || dropped || rdata != ID_VALUE)
        fail($sformatf("the first access after the APB reset at point %0d returned %08h, apb_slverr %b", point,
                       rdata, slverr));
      reg_read(REG_IRQ_ENABLE, rdata);
      if (point[1] && rdata[2:0] != enable_before && rdata != value)
        fail($sformatf("IRQ_ENABLE reads %08h after a dropped write of %08h over %03b", rdata, value, enable_before));
      if (!point[1] && rdata[2:0] != enable_before)
        fail($sformatf("IRQ_ENABLE reads %08h after a dropped read", rdata));
      irq_enable_model = rdata[2:0];
      irq_settle_until = $realtime + irq_margin_ns();
      irq_hold--;
      repeat ($urandom_range(7)) @(posedge pclk);
    end
    note("APB reset alone in the middle of traffic");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    wait_traffic();
    finish_case();
  endtask

  // Both resets at the minimum length, alone and together
  task automatic test_reset_both();
    logic [31:0] rdata;
    bit slverr;
    bit dropped;
    real length;
    length = minimum_reset_ns();
    poll_registers = 1'b0;
    note($sformatf("minimum reset length %0.1f ns", length));

    // Core reset alone, with a burst resident in lane 3
    reg_write(REG_IRQ_ENABLE, 32'h4);
    load_case("small");
    case_lane_enable = 'hC;
    configure_case();
    start_traffic();
    while (done_cycles.size() < 1 && !traffic_abort)
      @(posedge clk);
    #(3.7);
    rst_n = 1'b0;
    core_reset_effects();
    #(length);
    rst_n = 1'b1;
    wait_threads();
    note("core reset alone at the minimum length");
    repeat (4) @(posedge pclk);
    check_reset_values("after the shortest core reset");

    // APB reset alone, in traffic, with a burst resident in lane 2
    reg_write(REG_IRQ_ENABLE, 32'h4);
    load_case("small");
    case_lane_enable = 'h6;
    configure_case();
    start_traffic();
    while (done_cycles.size() < 1 && !traffic_abort)
      @(posedge clk);
    #(1.9);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
    note("APB reset alone at the minimum length");
    reg_check(REG_ID, ID_VALUE, "after the shortest APB reset");
    reg_check(REG_IRQ_ENABLE, 32'h4, "after the shortest APB reset");
    reg_check(REG_CTRL, (case_lane_enable << 4) | 1, "after the shortest APB reset");
    poll_once();
    wait_answers();
    finish_case(1'b0);

    // Both together
    #(2.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_effects();
    #(length);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_threads();
    note("both resets together at the minimum length");
    repeat (4) @(posedge pclk);
    check_reset_values("after the shortest joint reset");
    reg_write(REG_IRQ_ENABLE, 32'h4);
    load_case("small");
    partial_run = 1'b0;
    configure_case();
    start_traffic();
    while (done_cycles.size() < 1 && !traffic_abort)
      @(posedge clk);
    partial_run = 1'b1;
    abort_traffic();
    repeat (2000) begin
      if (outstanding == 0)
        break;
      @(posedge clk);
    end
    while (outstanding > 0 && cycle - last_progress < STALL_CYCLES)
      @(posedge clk);
    finish_case();
  endtask

  // Extreme settings and values, bit for bit against the reference model's cases, on lane 0 alone, and then the
  // lane choice
  task automatic test_limits();
    reg_write(REG_IRQ_ENABLE, 32'h4);
    poll_registers = 1'b1;
    note("clipped samples with GAIN_SHIFT 0, so that gains and subtractions saturate, and first frequencies at both ends");
    run_case("limits");
    note("the largest pass count, CODE 0 and GAIN_SHIFT 14, with first frequencies at both ends");
    run_case("limits_passes");
    lane_order(1);
  endtask

  // Each accepted burst goes to the first enabled lane at or after a pointer that moves past each lane chosen.
  // The bench sends one burst at a time and reads the chosen lane's busy flag in STATUS, while LANE_EN changes
  // between bursts.
  task automatic lane_order(input int pointer);
    localparam int BURSTS = 7;
    int masks[BURSTS] = '{'hD, 'hD, 'hD, 'hD, 'h2, 'h9, 'h9};
    int chosen[BURSTS];
    int start;
    int lane;
    logic [31:0] status;
    logic [3:0] idle;
    Entry burst;
    poll_registers = 1'b0;
    load_case("passes_freq");
    exact_residuals = 1'b0;
    entries.delete();
    for (int i = 0; i < BURSTS; i++) begin
      start = i * (BURST_SAMPLES + 2) + (i & 1);
      burst = bench_burst(i, cfg_preset + start, 1, start + BURST_SAMPLES + 2, 1'b0, 1'b0);
      burst.hold_before = 1'b1;
      entries.push_back(burst);
    end
    renumber_entries();
    n_samples = index_offset(entries[BURSTS - 1].start, cfg_preset) + BURST_SAMPLES + 2 * WINDOW_WORDS + 2;
    n_residuals = residuals_after(cfg_preset, n_samples);
    model_entries();
    case_lane_enable = masks[0];
    note($sformatf("%0d bursts one at a time, LANE_EN %01h, %01h and %01h, the pointer at lane %0d", BURSTS, masks[0],
                   masks[4], masks[5], pointer));
    configure_case();
    start_traffic();
    for (int i = 0; i < BURSTS && !traffic_abort; i++) begin
      while (entry_waiting != i && !traffic_abort)
        @(posedge clk);
      if (masks[i] != case_lane_enable) begin
        case_lane_enable = masks[i];
        reg_write(REG_CTRL, (case_lane_enable << 4) | 1);
      end

      // Predict the lane from the pointer
      lane = pointer;
      while (((case_lane_enable >> lane) & 1) == 0)
        lane = (lane + 1) % 4;
      chosen[i] = lane;
      pointer = (lane + 1) % 4;
      entry_release = i;
      while (!entries[i].start_sent && !traffic_abort)
        @(posedge clk);
      repeat (60) @(posedge clk);

      // Lanes whose bursts have all been answered are idle
      idle = 4'hF;
      for (int j = 0; j <= i; j++)
        if (!entries[j].answered)
          idle[chosen[j]] = 1'b0;
      reg_read(REG_STATUS, status);
      if (!status[4 + chosen[i]])
        fail($sformatf("burst %0d with LANE_EN %01h should be on lane %0d, STATUS reads %08h", i, case_lane_enable,
                       chosen[i], status));
      if ((status[7:4] & idle) != 4'h0)
        fail($sformatf("STATUS reads %08h after burst %0d, with lanes %04b idle", status, i, idle));
    end
    wait_traffic();
    finish_case();
    note($sformatf("lanes chosen: %0d %0d %0d %0d %0d %0d %0d", chosen[0], chosen[1], chosen[2], chosen[3], chosen[4],
                   chosen[5], chosen[6]));
  endtask

  // While every enabled lane is full, the dispatch still takes the next header and start word and judges the burst
  // at the start word's transfer. Lane 0 alone is filled with 32 overlapping bursts, once with a burst whose
  // samples have not arrived sent right behind them, and once with a burst of no passes offered after the
  // dispatch has gone idle. Both must be rejected before any resident burst finishes.
  task automatic test_full_lanes();
    Entry late;
    longint offered;
    note("a burst not yet in the window, sent behind 32 bursts that fill lane 0");
    full_lane_entries(3000, 1, late);
    late.delay = 0;
    configure_case();
    start_traffic();
    while (!late.start_sent && !traffic_abort)
      @(posedge clk);
    note($sformatf("start word of burst %0d (samples %0d to %0d) taken with %0d samples sent", late.index, late.start,
                   late.start + BURST_SAMPLES - 1, samples_sent));
    while (!late.answered && !traffic_abort && tally_done < 2)
      @(posedge clk);
    if (!late.answered || late.accepted)
      fail($sformatf("burst %0d, whose samples were not in the window when its start word was taken, was not rejected before the resident bursts finished",
                     late.index));
    full_lane_reset();

    note("a burst of no passes offered once lane 0 is full and the dispatch idle");
    full_lane_entries(64, 0, late);
    late.hold_before = 1'b1;
    configure_case();
    start_traffic();
    while (entry_waiting != late.index && !traffic_abort)
      @(posedge clk);
    repeat (200) @(posedge clk);
    offered = cycle;
    entry_release = late.index;
    while (!late.answered && !traffic_abort && tally_done == 0)
      @(posedge clk);
    if (late.start_sent)
      note($sformatf("start word taken %0d cycles after it was offered", late.start_cycle - offered));
    if (!late.answered)
      fail($sformatf("burst %0d of no passes, offered with lane 0 full, was not rejected before a resident burst finished (start word %s)",
                     late.index, late.start_sent ? "taken" : "not taken"));
    full_lane_reset();
  endtask

  // Lane 0 alone with 32 overlapping single-pass bursts, then one to be rejected
  task automatic full_lane_entries(input int offset, input int passes, output Entry late);
    localparam int RESIDENT = 32;
    Entry burst;
    load_case("small");
    case_lane_enable = 'h1;
    exact_residuals = 1'b0;
    entries.delete();
    for (int i = 0; i < RESIDENT; i++) begin
      burst = bench_burst(i & 1, cfg_preset + 64 + 3 * i, 1, 64 + 3 * i + BURST_SAMPLES + 1, 1'b0, 1'b0);
      burst.delay = i == 0 ? 32 : 0;
      entries.push_back(burst);
    end
    late = bench_burst(0, cfg_preset + offset, passes, entries[RESIDENT - 1].ready, 1'b1, passes == 0);
    entries.push_back(late);
    renumber_entries();
    n_samples = 64 + 3 * RESIDENT + 3 * BURST_SAMPLES;
    n_residuals = 0;
    partial_run = 1'b1;
  endtask

  task automatic full_lane_reset();
    #(1.3);
    rst_n = 1'b0;
    core_reset_effects();
    #(minimum_reset_ns());
    rst_n = 1'b1;
    wait_threads();
    repeat (4) @(posedge pclk);
    check_reset_values("after the core reset that ends a full lane");
  endtask

  // The order-free rule on the reference model's own residuals and estimates, with no traffic
  task automatic test_rules();
    string names[12] = '{"single_even", "single_odd", "passes_freq", "reject", "wrap", "wrap_odd", "overlap",
                         "workload", "tail", "small", "limits", "limits_passes"};
    foreach (names[c]) begin
      load_case(names[c]);
      foreach (entries[i])
        if (entries[i].is_burst && !entries[i].expect_reject) begin
          entries[i].accepted = 1'b1;
          for (int k = 0; k < 8; k++)
            entries[i].got[k] = estimate_mem[entries[i].case_row * 8 + k][63:0];
        end
      for (int i = 0; i < cfg_residuals; i++)
        residual_got[i] = residual_mem[i][31:0];
      residual_count = cfg_residuals;
      check_order_free({names[c], " reference"});
      if (!cfg_flags[0])
        check_model();
    end
  endtask

  // The bench's model against the reference model's files of an exact case
  task automatic check_model();
    int differ;
    model_entries();
    differ = 0;
    foreach (entries[i])
      if (entries[i].modelled)
        for (int k = 0; k < 8; k++)
          if (entries[i].model_words[k] != estimate_mem[entries[i].case_row * 8 + k][63:0]) begin
            differ++;
            if (differ <= 8)
              fail($sformatf("%s burst %0d segment %0d: the model gives %s, the file %s", case_name, i, k,
                             estimate_text(entries[i].model_words[k]),
                             estimate_text(estimate_mem[entries[i].case_row * 8 + k][63:0])));
          end
    for (int i = 0; i < cfg_residuals; i++)
      if (pack_sample(model_i[i], model_q[i]) != residual_mem[i][31:0]) begin
        differ++;
        if (differ <= 8)
          fail($sformatf("%s residual %0d: the model gives %08h, the file %08h", case_name, i,
                         pack_sample(model_i[i], model_q[i]), residual_mem[i][31:0]));
      end
    model_residuals = 1'b0;
    note($sformatf("%s: the model and the case files differ in %0d words", case_name, differ));
  endtask

  // Any case by name. Options: +lanes=HEX (LANE_EN), +passes=N, +freq_offset=N (added to every first frequency),
  // +gain_shift=N, and +model to judge every burst by the bench's model instead of the case files.
  task automatic test_case();
    string name;
    int lanes;
    int value;
    bit changed;
    if (!$value$plusargs("case=%s", name)) begin
      fail("test=case needs +case=NAME");
      return;
    end
    poll_registers = 1'b1;
    load_case(name);
    if ($value$plusargs("lanes=%h", lanes))
      case_lane_enable = lanes;

    // Change the bursts or the gain shift
    changed = 1'b0;
    if ($value$plusargs("passes=%d", value)) begin
      changed = 1'b1;
      foreach (entries[i])
        if (entries[i].is_burst && !entries[i].expect_reject) begin
          entries[i].words[0][15:12] = value[3:0];
          entries[i].passes = value;
        end
    end
    if ($value$plusargs("freq_offset=%d", value)) begin
      changed = 1'b1;
      foreach (entries[i])
        entries[i].words[2][15:0] = entries[i].words[2][15:0] + value[15:0];
    end
    if ($value$plusargs("gain_shift=%d", value)) begin
      changed = 1'b1;
      cfg_gain_shift = value;
    end

    // Drop the case files' results where they no longer apply
    if (changed || $test$plusargs("model")) begin
      exact_residuals = 1'b0;
      foreach (entries[i])
        entries[i].exact = 1'b0;
    end
    if ($test$plusargs("model"))
      model_entries();
    configure_case();
    start_traffic();
    wait_traffic();
    finish_case();
  endtask

  // Main sequence
  bit setup_done = 1'b0;
  bit test_done = 1'b0;
  initial begin
    error_count = 0;
    if (!$value$plusargs("max_errors=%d", error_limit))
      error_limit = 60;
    cycle = 0;
    threads_alive = 0;
    traffic_abort = 1'b0;
    collecting = 1'b0;
    core_quiet = 1'b1;
    block_disabled = 1'b0;
    core_reset_seen = 1'b0;
    irq_status_model = 3'b000;
    irq_enable_model = 3'b000;
    irq_settle_until = 0.0;
    irq_hold = 0;
    irq_unsure = 0;
    apb_cycles_min = 1 << 30;
    apb_cycles_max = 0;
    residual_ready_mode = READY_HIGH;
    estimate_ready_mode = READY_HIGH;
    residual_duty = 60;
    estimate_duty = 60;
    input_gaps = 1'b0;
    poll_registers = 1'b0;
    ready_stall = 0;
    estimate_stall = 0;
    outstanding = 0;
    samples_sent = 0;
    header_expected = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    sample_valid = 1'b0;
    sample_data = 32'h0;
    dec_sym_valid = 1'b0;
    dec_sym_data = 32'h0;
    residual_ready = 1'b0;
    dec_est_ready = 1'b0;
    apb_addr = 12'h0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'h0;
    timeout_ns = 4.0e6;
    build_sine_table();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    #(0.001);
    note($sformatf("test %s, clk period %0.3f ns, pclk period %0.1f ns", test_name, clk_period_ns, PCLK_PERIOD_NS));
    power_on_reset();
    check_reset_values("after the power-on reset");
    setup_done = 1'b1;
    wait (test_done);
    note($sformatf("test %s ended", test_name));
    finish_bench();
  end

  // One process for each test
  // Each test runs in a process of its own, so that the simulator compiles each test apart instead of one
  // function holding every test, which took over twenty minutes to compile.
  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "single_lane") begin
      test_single_lane();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "passes_freq") begin
      test_passes_freq();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reject") begin
      test_reject();
      full_lane_reset();
      test_full_lanes();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "tail") begin
      test_tail();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "overlap") begin
      test_overlap();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "wrap") begin
      test_wrap();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_apb") begin
      test_reset_apb();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "limits") begin
      test_limits();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "full_lanes") begin
      test_full_lanes();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "case") begin
      test_case();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "rules") begin
      test_rules();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (setup_done);
    if (!(test_name inside {"rules", "workload", "single_lane", "passes_freq", "reject", "tail", "backpressure", "overlap", "wrap", "reset_core", "reset_apb", "reset_both", "limits", "full_lanes", "case"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1'b1;
    end
  end

endmodule
