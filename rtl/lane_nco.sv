// Lane phase ramp and phasor table

module lane_nco (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               start,
    input  logic [16:0]        frequency,
    output logic signed [11:0] cosine,
    output logic signed [11:0] sine,
    output logic               valid
);

    logic [16:0] phase_q;
    logic [16:0] step_q;
    logic [7:0]  count_q;
    logic        active_q;
    logic        ramp_clk;
    logic [1:0]  quadrant;
    logic [6:0]  remainder;
    logic [10:0] direct;
    logic [10:0] mirror;
    logic [10:0] sine_magnitude;
    logic [10:0] cosine_magnitude;
    logic        sine_negative;
    logic        cosine_negative;
    logic signed [11:0] sine_positive;
    logic signed [11:0] cosine_positive;

    // Start the ramp at -255 v about the segment centre, with the half step of the phase rounding folded in
    clock_gate u_ramp_gate (
        .clk         (clk),
        .enable      (start | active_q),
        .test_enable (scan_en),
        .gated_clk   (ramp_clk)
    );

    always_ff @(posedge ramp_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q  <= '0;
            step_q   <= '0;
            count_q  <= '0;
            active_q <= 1'b0;
        end else if (start) begin
            phase_q  <= frequency - {frequency[8:0], 8'd0} + 17'd128;
            step_q   <= {frequency[15:0], 1'b0};
            count_q  <= '0;
            active_q <= 1'b1;
        end else begin
            phase_q  <= phase_q + step_q;
            count_q  <= count_q + 8'd1;
            active_q <= count_q != 8'd255;
        end
    end

    // Look up both quarter-wave entries of the remainder
    assign quadrant  = phase_q[16:15];
    assign remainder = phase_q[14:8];
    assign direct    = 11'(baraboo_taps_pkg::phasor(int'(remainder)));
    assign mirror    = 11'(baraboo_taps_pkg::phasor(baraboo_taps_pkg::PHASOR_SIZE - 1 - int'(remainder)));

    // Pick the entry and sign of each part by quadrant
    assign sine_magnitude   = quadrant[0] ? mirror : direct;
    assign cosine_magnitude = quadrant[0] ? direct : mirror;
    assign sine_negative    = quadrant[1];
    assign cosine_negative  = quadrant[1] ^ quadrant[0];
    assign sine_positive    = {1'b0, sine_magnitude};
    assign cosine_positive  = {1'b0, cosine_magnitude};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine <= '0;
            sine   <= '0;
            valid  <= 1'b0;
        end else begin
            cosine <= cosine_negative ? -cosine_positive : cosine_positive;
            sine   <= sine_negative ? -sine_positive : sine_positive;
            valid  <= active_q;
        end
    end

endmodule
