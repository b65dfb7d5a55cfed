// Lane replica generator

module lane_replica #(
    parameter int TAPS = 16
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic [15:0]        code,
    input  logic [15:0]        symbol_data,
    input  logic               capture_first,
    input  logic               capture_second,
    input  logic               window_load,
    input  logic               window_advance,
    input  logic               window_last,
    input  logic               start,
    input  logic               mode,
    input  logic               odd,
    output logic signed [10:0] replica_i,
    output logic signed [10:0] replica_q,
    output logic [2:0]         tag
);

    // Chip c + d meets tap TAPS/2 + e - 2d at sample 2c + e, so the delay line spans d = FIRST to LAST
    localparam int HALF      = TAPS / 2;
    localparam int FIRST     = -((HALF - 1) / 2);
    localparam int LAST      = (HALF + 1) / 2;
    localparam int POSITIONS = LAST - FIRST + 1;

    function automatic int coefficient(input int distance, input int parity);
        int index;
        index = HALF + parity - 2 * distance;
        if (index < 0 || index >= TAPS) begin
            return 0;
        end
        return baraboo_taps_pkg::tap(TAPS, index);
    endfunction

    // Look up a chip by its index in the segment, as a zero flag and the signs of Q and I
    function automatic logic [2:0] chip_at(
        input logic signed [8:0] index,
        input logic [15:0]       previous,
        input logic [15:0]       current,
        input logic [15:0]       following,
        input logic              previous_zero,
        input logic              following_zero,
        input logic [15:0]       spreading
    );
        logic [15:0] word;
        logic        zero;
        logic [1:0]  symbol;
        logic        chip;
        if (index < 0) begin
            word = previous;
            zero = previous_zero;
        end else if (index > 9'sd127) begin
            word = following;
            zero = following_zero;
        end else begin
            word = current;
            zero = 1'b0;
        end
        symbol = word[{index[6:4], 1'b0} +: 2];
        chip = spreading[index[3:0]];
        return {zero, symbol[1] ^ chip, symbol[0] ^ chip};
    endfunction

    logic [15:0]          first_q;
    logic [15:0]          second_q;
    logic [15:0]          previous_q;
    logic [15:0]          current_q;
    logic [15:0]          following_q;
    logic                 previous_zero_q;
    logic                 following_zero_q;
    logic                 first_clk;
    logic                 second_clk;
    logic                 window_clk;
    logic                 line_clk;
    logic                 line_enable;
    logic [POSITIONS-1:0] zero_q;
    logic [POSITIONS-1:0] negative_i_q;
    logic [POSITIONS-1:0] negative_q_q;
    logic signed [8:0]    index_q;
    logic [2:0]           incoming;
    logic [7:0]           count_q;
    logic                 active_q;
    logic                 mode_q;
    logic                 odd_q;
    logic                 parity;
    logic signed [11:0]   sum_i;
    logic signed [11:0]   sum_q;

    // Stage the symbol words read ahead
    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (capture_first),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q <= '0;
        end else begin
            first_q <= symbol_data;
        end
    end

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (capture_second),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_q <= '0;
        end else begin
            second_q <= symbol_data;
        end
    end

    // Hold the symbol words of the segment and its neighbours
    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_load | window_advance),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_q       <= '0;
            current_q        <= '0;
            following_q      <= '0;
            previous_zero_q  <= 1'b1;
            following_zero_q <= 1'b1;
        end else if (window_load) begin
            previous_q       <= '0;
            current_q        <= first_q;
            following_q      <= second_q;
            previous_zero_q  <= 1'b1;
            following_zero_q <= 1'b0;
        end else begin
            previous_q       <= current_q;
            current_q        <= following_q;
            following_q      <= first_q;
            previous_zero_q  <= 1'b0;
            following_zero_q <= window_last;
        end
    end

    // Count the samples of a stream
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q  <= '0;
            active_q <= 1'b0;
            mode_q   <= 1'b0;
            odd_q    <= 1'b0;
        end else if (start) begin
            count_q  <= '0;
            active_q <= 1'b1;
            mode_q   <= mode;
            odd_q    <= odd;
        end else if (active_q) begin
            count_q  <= count_q + 8'd1;
            active_q <= count_q != 8'd255;
        end
    end

    assign parity = count_q[0];

    // Load the chip delay line at once, then shift one chip after every odd sample
    assign line_enable = start | (active_q & parity);
    assign incoming = chip_at(index_q, previous_q, current_q, following_q, previous_zero_q, following_zero_q,
                              code);

    clock_gate u_line_gate (
        .clk         (clk),
        .enable      (line_enable),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            zero_q       <= '1;
            negative_i_q <= '0;
            negative_q_q <= '0;
            index_q      <= '0;
        end else if (start) begin
            for (int position = 0; position < POSITIONS; position++) begin
                logic [2:0] chip;
                chip = chip_at(9'(FIRST + position), previous_q, current_q, following_q, previous_zero_q,
                               following_zero_q, code);
                zero_q[position]       <= chip[2];
                negative_q_q[position] <= chip[1];
                negative_i_q[position] <= chip[0];
            end
            index_q <= 9'(LAST + 1);
        end else begin
            zero_q       <= {incoming[2], zero_q[POSITIONS-1:1]};
            negative_q_q <= {incoming[1], negative_q_q[POSITIONS-1:1]};
            negative_i_q <= {incoming[0], negative_i_q[POSITIONS-1:1]};
            index_q      <= index_q + 9'sd1;
        end
    end

    // Add the signed taps of the chips, picked by the parity of the sample
    always_comb begin
        sum_i = '0;
        sum_q = '0;
        for (int position = 0; position < POSITIONS; position++) begin
            logic signed [11:0] weight;
            weight = parity ? 12'(coefficient(FIRST + position, 1)) : 12'(coefficient(FIRST + position, 0));
            if (!zero_q[position]) begin
                sum_i = negative_i_q[position] ? sum_i - weight : sum_i + weight;
                sum_q = negative_q_q[position] ? sum_q - weight : sum_q + weight;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replica_i <= '0;
            replica_q <= '0;
            tag       <= '0;
        end else begin
            replica_i <= 11'(sum_i);
            replica_q <= 11'(sum_q);
            tag       <= {mode_q, parity ^ odd_q, active_q};
        end
    end

endmodule
