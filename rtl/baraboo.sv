// Baraboo-SIC top level

module baraboo (
    input  logic        clk,
    input  logic        pclk,
    input  logic        rst_n,
    input  logic        presetn,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [19:0] scan_in,
    output logic [19:0] scan_out,
    input  logic        sample_valid,
    output logic        sample_ready,
    input  logic [31:0] sample_data,
    output logic        residual_valid,
    input  logic        residual_ready,
    output logic [31:0] residual_data,
    input  logic        dec_sym_valid,
    output logic        dec_sym_ready,
    input  logic [31:0] dec_sym_data,
    output logic        dec_est_valid,
    input  logic        dec_est_ready,
    output logic [63:0] dec_est_data,
    input  logic [11:0] apb_addr,
    input  logic        apb_sel,
    input  logic        apb_enable,
    input  logic        apb_write,
    input  logic [31:0] apb_wdata,
    output logic [31:0] apb_rdata,
    output logic        apb_ready,
    output logic        apb_slverr,
    output logic        irq
);

    logic             core_clk;
    logic             bus_clk;
    logic             core_rst_n;
    logic             apb_rst_n;

    logic [3:0]       edge_count;
    logic             slot_read;
    logic [3:0][2:0]  slot_bank;

    logic [3:0]       lane_req_valid;
    logic [3:0]       lane_req_sub;
    logic [3:0][8:0]  lane_req_row;
    logic [3:0]       lane_sub_valid;
    logic [3:0][1:0]  lane_sub_mask;
    logic [3:0][63:0] lane_sub_data;
    logic [3:0]       lane_rd_valid;
    logic [3:0][63:0] lane_rd_data;
    logic [3:0]       load_valid;
    logic [3:0]       load_ready;
    logic [31:0]      load_data;
    logic [3:0]       lane_free;
    logic [3:0]       lane_busy;
    logic [3:0]       est_valid;
    logic [3:0]       est_ready;
    logic [3:0][63:0] est_data;
    logic [3:0]       oldest_valid;
    logic [3:0][23:0] oldest_start;
    logic [3:0][3:0]  lane_scan_out;

    logic [7:0]       bank_owner_valid;
    logic [7:0]       bank_owner_sub;
    logic [7:0][8:0]  bank_owner_row;
    logic [7:0]       bank_sub_valid;
    logic [7:0][1:0]  bank_sub_mask;
    logic [7:0][63:0] bank_sub_data;
    logic [7:0]       bank_read_valid;
    logic [7:0][63:0] bank_read_data;
    logic [7:0]       evict_taken;
    logic [7:0]       evict_data_valid;
    logic [7:0][63:0] evict_data;
    logic [7:0]       pending_load;
    logic [8:0]       pending_row;
    logic [63:0]      pending_data;
    logic [7:0]       pending_busy;
    logic             evict_valid;
    logic [2:0]       evict_bank;
    logic [8:0]       evict_row;

    logic             queued_sample_valid;
    logic [31:0]      queued_sample;
    logic [2:0]       queued_sample_count;
    logic             sample_pop;
    logic             sample_arrival;
    logic             queued_word_valid;
    logic [31:0]      queued_word;
    logic             word_pop;
    logic             word_open;
    logic [4:0]       word_held_valid;
    logic [4:0][31:0] word_held_data;

    logic             accept_valid;
    logic [23:0]      accept_start;
    logic             start_held;
    logic             accept_done;
    logic             accept_granted;
    logic             transit_release;

    logic             enable;
    logic [3:0]       lane_enable;
    logic [15:0]      code;
    logic [3:0]       gain_shift;
    logic             preset;
    logic [23:0]      preset_index;
    logic [23:0]      head;
    logic [23:0]      tail;
    logic             full;
    logic             dispatch_busy;
    logic             malformed;
    logic             rejected;
    logic             done;

    logic             request;
    logic [11:0]      hold_addr;
    logic             hold_write;
    logic [23:0]      hold_wdata;
    logic             acknowledge;
    logic [31:0]      core_rdata;
    logic             core_slverr;
    logic             core_alive;
    logic             core_irq;

    // Drive each clock trunk from one buffer next to its pin
    clock_buffer u_clk_root (
        .clk_in  (clk),
        .clk_out (core_clk)
    );

    clock_buffer u_pclk_root (
        .clk_in  (pclk),
        .clk_out (bus_clk)
    );

    // Leave the chains to the layout flow, which stitches them
    assign scan_out = 20'd0;

    reset_control u_reset (
        .clk        (core_clk),
        .pclk       (bus_clk),
        .rst_n      (rst_n),
        .presetn    (presetn),
        .test_mode  (test_mode),
        .core_rst_n (core_rst_n),
        .apb_rst_n  (apb_rst_n)
    );

    slot_counter u_slot (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .edge_count (edge_count),
        .slot_read  (slot_read),
        .slot_bank  (slot_bank)
    );

    // Sample and decoder inputs
    receive_queue #(
        .WIDTH (32),
        .DEPTH (4)
    ) u_sample_port (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .port_valid (sample_valid),
        .port_ready (sample_ready),
        .port_data  (sample_data),
        .open       (enable),
        .flush      (preset),
        .out_valid  (queued_sample_valid),
        .out_data   (queued_sample),
        .out_pop    (sample_pop),
        .arrival    (sample_arrival),
        .count      (queued_sample_count),
        .held_valid (),
        .held_data  ()
    );

    receive_queue #(
        .WIDTH (32),
        .DEPTH (4)
    ) u_decoder_port (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .port_valid (dec_sym_valid),
        .port_ready (dec_sym_ready),
        .port_data  (dec_sym_data),
        .open       (word_open),
        .flush      (1'b0),
        .out_valid  (queued_word_valid),
        .out_data   (queued_word),
        .out_pop    (word_pop),
        .arrival    (),
        .count      (),
        .held_valid (word_held_valid),
        .held_data  (word_held_data)
    );

    sample_unit u_sample (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .odd_edge         (edge_count[0]),
        .enable           (enable),
        .preset           (preset),
        .preset_index     (preset_index),
        .sample_valid     (queued_sample_valid),
        .sample_data      (queued_sample),
        .sample_count     (queued_sample_count),
        .sample_pop       (sample_pop),
        .sample_arrival   (sample_arrival),
        .pending_load     (pending_load),
        .pending_row      (pending_row),
        .pending_data     (pending_data),
        .pending_busy     (pending_busy),
        .evict_valid      (evict_valid),
        .evict_bank       (evict_bank),
        .evict_row        (evict_row),
        .evict_taken      (evict_taken),
        .evict_data_valid (evict_data_valid),
        .evict_data       (evict_data),
        .oldest_valid     (oldest_valid),
        .oldest_start     (oldest_start),
        .accept_valid     (accept_valid),
        .accept_start     (accept_start),
        .start_held       (start_held),
        .word_held_valid  (word_held_valid),
        .word_held_data   (word_held_data),
        .accept_done      (accept_done),
        .accept_granted   (accept_granted),
        .transit_release  (transit_release),
        .residual_valid   (residual_valid),
        .residual_ready   (residual_ready),
        .residual_data    (residual_data),
        .head             (head),
        .tail             (tail),
        .full             (full)
    );

    // Window banks
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
        window_bank u_bank (
            .clk              (core_clk),
            .rst_n            (core_rst_n),
            .scan_en          (scan_en),
            .odd_edge         (edge_count[0]),
            .owner_valid      (bank_owner_valid[bank]),
            .owner_sub        (bank_owner_sub[bank]),
            .owner_row        (bank_owner_row[bank]),
            .sub_valid        (bank_sub_valid[bank]),
            .sub_mask         (bank_sub_mask[bank]),
            .sub_data         (bank_sub_data[bank]),
            .evict_valid      (evict_valid && evict_bank == 3'(bank)),
            .evict_row        (evict_row),
            .evict_taken      (evict_taken[bank]),
            .evict_data_valid (evict_data_valid[bank]),
            .evict_data       (evict_data[bank]),
            .pending_load     (pending_load[bank]),
            .pending_row      (pending_row),
            .pending_data     (pending_data),
            .pending_busy     (pending_busy[bank]),
            .read_valid       (bank_read_valid[bank]),
            .read_data        (bank_read_data[bank])
        );
    end

    bank_crossbar u_crossbar (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .edge_count       (edge_count),
        .lane_req_valid   (lane_req_valid),
        .lane_req_sub     (lane_req_sub),
        .lane_req_row     (lane_req_row),
        .lane_sub_valid   (lane_sub_valid),
        .lane_sub_mask    (lane_sub_mask),
        .lane_sub_data    (lane_sub_data),
        .lane_rd_valid    (lane_rd_valid),
        .lane_rd_data     (lane_rd_data),
        .bank_owner_valid (bank_owner_valid),
        .bank_owner_sub   (bank_owner_sub),
        .bank_owner_row   (bank_owner_row),
        .bank_sub_valid   (bank_sub_valid),
        .bank_sub_mask    (bank_sub_mask),
        .bank_sub_data    (bank_sub_data),
        .bank_read_valid  (bank_read_valid),
        .bank_read_data   (bank_read_data)
    );

    dispatch u_dispatch (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .enable          (enable),
        .lane_enable     (lane_enable),
        .word_valid      (queued_word_valid),
        .word_data       (queued_word),
        .word_pop        (word_pop),
        .word_open       (word_open),
        .accept_valid    (accept_valid),
        .accept_start    (accept_start),
        .start_held      (start_held),
        .accept_done     (accept_done),
        .accept_granted  (accept_granted),
        .transit_release (transit_release),
        .lane_free       (lane_free),
        .load_valid      (load_valid),
        .load_ready      (load_ready),
        .load_data       (load_data),
        .est_valid       (est_valid),
        .est_ready       (est_ready),
        .est_data        (est_data),
        .dec_est_valid   (dec_est_valid),
        .dec_est_ready   (dec_est_ready),
        .dec_est_data    (dec_est_data),
        .malformed       (malformed),
        .rejected        (rejected),
        .done            (done),
        .busy            (dispatch_busy)
    );

    // Register access
    apb_bridge u_apb (
        .pclk        (bus_clk),
        .rst_n       (apb_rst_n),
        .scan_en     (scan_en),
        .apb_addr    (apb_addr),
        .apb_sel     (apb_sel),
        .apb_enable  (apb_enable),
        .apb_write   (apb_write),
        .apb_wdata   (apb_wdata),
        .apb_rdata   (apb_rdata),
        .apb_ready   (apb_ready),
        .apb_slverr  (apb_slverr),
        .irq         (irq),
        .request     (request),
        .hold_addr   (hold_addr),
        .hold_write  (hold_write),
        .hold_wdata  (hold_wdata),
        .acknowledge (acknowledge),
        .core_rdata  (core_rdata),
        .core_slverr (core_slverr),
        .core_alive  (core_alive),
        .core_irq    (core_irq)
    );

    register_file u_registers (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .request       (request),
        .hold_addr     (hold_addr),
        .hold_write    (hold_write),
        .hold_wdata    (hold_wdata),
        .acknowledge   (acknowledge),
        .read_data     (core_rdata),
        .read_error    (core_slverr),
        .alive         (core_alive),
        .irq           (core_irq),
        .enable        (enable),
        .lane_enable   (lane_enable),
        .code          (code),
        .gain_shift    (gain_shift),
        .preset        (preset),
        .preset_index  (preset_index),
        .head          (head),
        .tail          (tail),
        .full          (full),
        .dispatch_busy (dispatch_busy),
        .lane_busy     (lane_busy),
        .malformed     (malformed),
        .rejected      (rejected),
        .done          (done)
    );

    // Lanes
    lane u_lane0 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (lane_scan_out[0]),
        .slot_read      (slot_read),
        .slot_bank      (slot_bank[0]),
        .req_valid      (lane_req_valid[0]),
        .req_sub        (lane_req_sub[0]),
        .req_row        (lane_req_row[0]),
        .sub_valid      (lane_sub_valid[0]),
        .sub_mask       (lane_sub_mask[0]),
        .sub_data       (lane_sub_data[0]),
        .rd_valid       (lane_rd_valid[0]),
        .rd_data        (lane_rd_data[0]),
        .load_valid     (load_valid[0]),
        .load_ready     (load_ready[0]),
        .load_data      (load_data),
        .lane_free      (lane_free[0]),
        .lane_busy      (lane_busy[0]),
        .est_valid      (est_valid[0]),
        .est_ready      (est_ready[0]),
        .est_data       (est_data[0]),
        .oldest_valid   (oldest_valid[0]),
        .oldest_start   (oldest_start[0]),
        .cfg_code       (code),
        .cfg_gain_shift (gain_shift)
    );

    lane u_lane1 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (lane_scan_out[1]),
        .slot_read      (slot_read),
        .slot_bank      (slot_bank[1]),
        .req_valid      (lane_req_valid[1]),
        .req_sub        (lane_req_sub[1]),
        .req_row        (lane_req_row[1]),
        .sub_valid      (lane_sub_valid[1]),
        .sub_mask       (lane_sub_mask[1]),
        .sub_data       (lane_sub_data[1]),
        .rd_valid       (lane_rd_valid[1]),
        .rd_data        (lane_rd_data[1]),
        .load_valid     (load_valid[1]),
        .load_ready     (load_ready[1]),
        .load_data      (load_data),
        .lane_free      (lane_free[1]),
        .lane_busy      (lane_busy[1]),
        .est_valid      (est_valid[1]),
        .est_ready      (est_ready[1]),
        .est_data       (est_data[1]),
        .oldest_valid   (oldest_valid[1]),
        .oldest_start   (oldest_start[1]),
        .cfg_code       (code),
        .cfg_gain_shift (gain_shift)
    );

    lane u_lane2 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (lane_scan_out[2]),
        .slot_read      (slot_read),
        .slot_bank      (slot_bank[2]),
        .req_valid      (lane_req_valid[2]),
        .req_sub        (lane_req_sub[2]),
        .req_row        (lane_req_row[2]),
        .sub_valid      (lane_sub_valid[2]),
        .sub_mask       (lane_sub_mask[2]),
        .sub_data       (lane_sub_data[2]),
        .rd_valid       (lane_rd_valid[2]),
        .rd_data        (lane_rd_data[2]),
        .load_valid     (load_valid[2]),
        .load_ready     (load_ready[2]),
        .load_data      (load_data),
        .lane_free      (lane_free[2]),
        .lane_busy      (lane_busy[2]),
        .est_valid      (est_valid[2]),
        .est_ready      (est_ready[2]),
        .est_data       (est_data[2]),
        .oldest_valid   (oldest_valid[2]),
        .oldest_start   (oldest_start[2]),
        .cfg_code       (code),
        .cfg_gain_shift (gain_shift)
    );

    lane u_lane3 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (4'd0),
        .scan_out       (lane_scan_out[3]),
        .slot_read      (slot_read),
        .slot_bank      (slot_bank[3]),
        .req_valid      (lane_req_valid[3]),
        .req_sub        (lane_req_sub[3]),
        .req_row        (lane_req_row[3]),
        .sub_valid      (lane_sub_valid[3]),
        .sub_mask       (lane_sub_mask[3]),
        .sub_data       (lane_sub_data[3]),
        .rd_valid       (lane_rd_valid[3]),
        .rd_data        (lane_rd_data[3]),
        .load_valid     (load_valid[3]),
        .load_ready     (load_ready[3]),
        .load_data      (load_data),
        .lane_free      (lane_free[3]),
        .lane_busy      (lane_busy[3]),
        .est_valid      (est_valid[3]),
        .est_ready      (est_ready[3]),
        .est_data       (est_data[3]),
        .oldest_valid   (oldest_valid[3]),
        .oldest_start   (oldest_start[3]),
        .cfg_code       (code),
        .cfg_gain_shift (gain_shift)
    );

endmodule
