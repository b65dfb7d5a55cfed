// Dispatch busy proof

module busy_proof (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [3:0]       lane_enable,
    input  logic             dec_sym_valid,
    input  logic [31:0]      dec_sym_data,
    input  logic             accept_done,
    input  logic             accept_granted,
    input  logic [3:0]       lane_free,
    input  logic [3:0]       load_ready,
    input  logic [3:0]       est_valid,
    input  logic [3:0][63:0] est_data,
    input  logic             dec_est_ready
);

    localparam logic [7:0] MARKER = 8'hB5;

    logic             dec_sym_ready;
    logic             queued_word_valid;
    logic [31:0]      queued_word;
    logic             word_pop;
    logic             word_open;
    logic             port_open;
    logic [2:0]       queued_count;
    logic [4:0]       word_held_valid;
    logic [4:0][31:0] word_held_data;
    logic             accept_valid;
    logic [23:0]      accept_start;
    logic             start_held;
    logic             transit_release;
    logic [3:0]       load_valid;
    logic [31:0]      load_data;
    logic [3:0]       est_ready;
    logic             dec_est_valid;
    logic [63:0]      dec_est_data;
    logic             malformed;
    logic             rejected;
    logic             done;
    logic             busy;

    // Decoder port and dispatch, connected as in the top
    receive_queue #(
        .WIDTH (32),
        .DEPTH (4)
    ) u_decoder_port (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .port_valid (dec_sym_valid),
        .port_ready (dec_sym_ready),
        .port_data  (dec_sym_data),
        .open       (port_open),
        .flush      (1'b0),
        .out_valid  (queued_word_valid),
        .out_data   (queued_word),
        .out_pop    (word_pop),
        .arrival    (),
        .count      (queued_count),
        .held_valid (word_held_valid),
        .held_data  (word_held_data),
        .refused    ()
    );

    dispatch u_dispatch (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .enable          (enable),
        .lane_enable     (lane_enable),
        .word_valid      (queued_word_valid),
        .word_data       (queued_word),
        .word_pop        (word_pop),
        .word_open       (word_open),
        .word_arrival    (word_held_valid[4]),
        .word_arriving   (word_held_data[4]),
        .port_ready      (dec_sym_ready),
        .port_open       (port_open),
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
        .busy            (busy)
    );

    // Start in reset, which may come again at any time as the core reset may, and keep the functional mode. Every
    // other input is left free: the decoder, the registers, the sample unit's judgment and the lanes may do
    // anything, what the interface forbids included, so that no assumption on them can hide a failure.
    logic started = 1'b0;
    always_ff @(posedge clk) started <= 1'b1;
    always_comb if (!started) assume (!rst_n);
    always_comb assume (!scan_en);

    // Place of the next word on dec_sym, by the burst format alone, and the bursts held
    logic [2:0] place_q;
    logic       header_transfer;
    logic       burst_finish;
    logic [2:0] pending_q;

    assign header_transfer = dec_sym_valid & dec_sym_ready & (place_q == 3'd0) & (dec_sym_data[31:24] == MARKER);

    // Take a burst as finished at the edge where the dispatch's finish returns its count to 0: after the hold that
    // follows the last load word, which STATUS bit 2 spans on a loaded burst (interface, Registers), or at the
    // edge after the last word of a rejected burst is taken and dropped. The finish is the one way out of a
    // burst, and a core reset drops every burst with the count.
    assign burst_finish = u_dispatch.finish;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            place_q <= 3'd0;
            pending_q <= 3'd0;
        end else begin
            if (dec_sym_valid && dec_sym_ready) begin
                if (place_q == 3'd0) begin
                    place_q <= dec_sym_data[31:24] == MARKER ? 3'd1 : 3'd0;
                end else if (place_q == 3'd6) begin
                    place_q <= 3'd0;
                end else begin
                    place_q <= place_q + 3'd1;
                end
            end
            pending_q <= pending_q + 3'(header_transfer) - 3'(burst_finish);
        end
    end

    // Walk the words in the port's queue from the dispatch's place, counting the headers among them
    logic [2:0] queue_place;
    logic [1:0] queued_headers;
    logic [1:0] slot;
    logic [2:0] expected_pending;

    always_comb begin
        queue_place = u_dispatch.count_q == 3'd7 ? 3'd0 : u_dispatch.count_q;
        queued_headers = 2'd0;
        for (int offset = 0; offset < 4; offset++) begin
            slot = u_decoder_port.read_q + 2'(offset);
            if (3'(offset) < queued_count) begin
                if (queue_place == 3'd0) begin
                    if (word_held_data[slot][31:24] == MARKER) begin
                        queue_place = 3'd1;
                        queued_headers = queued_headers + 2'd1;
                    end
                end else if (queue_place == 3'd6) begin
                    queue_place = 3'd0;
                end else begin
                    queue_place = queue_place + 3'd1;
                end
            end
        end

        expected_pending = 3'(u_dispatch.count_q != 3'd0) + 3'(queued_headers)
            + 3'(word_held_valid[4] && u_dispatch.arrival_count_q == 3'd0 && word_held_data[4][31:24] == MARKER);
    end

    always_comb begin
        // Busy spans every burst held, and only those
        if (pending_q != 3'd0)
            burst_busy: assert (busy);
        if (busy)
            busy_held: assert (pending_q != 3'd0);

        // Strengthen the induction: the port's queue keeps its room and pointers, the own place is the RTL's, the
        // places agree along the queue, every burst held is in the dispatch or waits in the port, and a burst
        // ends only when full
        queue_room: assert (4'(queued_count) + 4'(word_held_valid[4]) + 4'(u_decoder_port.ready_q) <= 4'd4);
        queue_pointers: assert (u_decoder_port.write_q == u_decoder_port.read_q + queued_count[1:0]);
        own_place: assert (place_q == u_dispatch.arrival_count_d);
        queue_places: assert (queue_place == u_dispatch.arrival_count_q);
        pending_split: assert (pending_q == expected_pending);
        finish_full: assert (!u_dispatch.finish || u_dispatch.count_q == 3'd7);
        hold_full: assert (!u_dispatch.holding_q || u_dispatch.count_q == 3'd7);
        last_load_full: assert (!(|u_dispatch.load_valid_q && u_dispatch.sent_q == 3'd6)
            || u_dispatch.count_q == 3'd7);
    end

endmodule
