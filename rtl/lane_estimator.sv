// Lane gain and frequency estimator

module lane_estimator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic [3:0]         gain_shift,
    input  logic [2:0]         segment,
    input  logic               capture,
    input  logic [47:0]        stored_data,
    input  logic               pass_start,
    input  logic [15:0]        pass_frequency,
    input  logic               advance,
    input  logic               update,
    input  logic signed [39:0] sum_i,
    input  logic signed [39:0] sum_q,
    output logic signed [15:0] gain_new_i,
    output logic signed [15:0] gain_new_q,
    output logic signed [15:0] gain_old_i,
    output logic signed [15:0] gain_old_q,
    output logic [15:0]        frequency,
    output logic [16:0]        offset,
    output logic               bypass,
    output logic [47:0]        store_data,
    output logic [15:0]        carried
);

    localparam logic [4:0] STEP_IDLE        = 5'd0;
    localparam logic [4:0] STEP_SETUP       = 5'd1;
    localparam logic [4:0] STEP_ROTATE      = 5'd2;
    localparam logic [4:0] STEP_LAST        = STEP_ROTATE + 5'(baraboo_taps_pkg::ANGLE_COUNT - 1);
    localparam logic [4:0] STEP_DIFFERENCE  = STEP_LAST + 5'd1;
    localparam logic [4:0] STEP_UNEXPLAINED = STEP_LAST + 5'd2;
    localparam logic [4:0] STEP_FREQUENCY   = STEP_LAST + 5'd3;

    logic [15:0]        stored_frequency_q;
    logic               stored_clk;
    logic               gain_clk;
    logic               frequency_clk;
    logic               frequency_enable;
    logic [15:0]        next_frequency_q;
    logic [15:0]        previous_frequency_q;
    logic [15:0]        previous_angle_q;
    logic               history_clk;
    logic [4:0]         step_q;
    logic               cordic_clk;
    logic signed [23:0] x_q;
    logic signed [23:0] y_q;
    logic [15:0]        z_q;
    logic [3:0]         shift;
    logic [15:0]        step_angle;
    logic signed [23:0] x_start;
    logic signed [23:0] y_start;
    logic signed [16:0] total_q;
    logic [15:0]        difference_q;
    logic [15:0]        unexplained_q;
    logic signed [15:0] current_value;
    logic signed [15:0] previous_value;
    logic signed [15:0] stored_value;
    logic signed [15:0] unexplained_value;
    logic signed [23:0] scaled_total;
    logic signed [24:0] estimate_sum;
    logic signed [16:0] estimate_shifted;
    logic signed [15:0] estimate;

    // Hold the stored gain and frequency of the segment
    clock_gate u_stored_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (stored_clk)
    );

    always_ff @(posedge stored_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_old_i         <= '0;
            gain_old_q         <= '0;
            stored_frequency_q <= '0;
        end else begin
            gain_old_i         <= stored_data[47:32];
            gain_old_q         <= stored_data[31:16];
            stored_frequency_q <= stored_data[15:0];
        end
    end

    // Update the gain from the correlation
    function automatic logic signed [15:0] correct(input logic signed [15:0] gain,
                                                   input logic signed [39:0] correlation,
                                                   input logic [3:0] shift_amount);
        logic signed [40:0] total;
        total = 41'(gain) + 41'(correlation >>> shift_amount);
        if (total > 41'sd32767) begin
            return 16'sh7fff;
        end
        if (total < -41'sd32768) begin
            return -16'sh8000;
        end
        return 16'(total);
    endfunction

    clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (scan_en),
        .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_new_i <= '0;
            gain_new_q <= '0;
        end else begin
            gain_new_i <= correct(gain_old_i, sum_i, gain_shift);
            gain_new_q <= correct(gain_old_q, sum_q, gain_shift);
        end
    end

    // Step through the CORDIC angle of the new gain, then the frequency estimate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_q <= STEP_IDLE;
        end else if (update) begin
            step_q <= STEP_SETUP;
        end else if (step_q == STEP_FREQUENCY) begin
            step_q <= STEP_IDLE;
        end else if (step_q != STEP_IDLE) begin
            step_q <= step_q + 5'd1;
        end
    end

    assign shift      = 4'(step_q - STEP_ROTATE);
    assign step_angle = 16'(baraboo_taps_pkg::angle(int'(shift)));
    assign x_start    = {{4{gain_new_i[15]}}, gain_new_i, 4'd0};
    assign y_start    = {{4{gain_new_q[15]}}, gain_new_q, 4'd0};

    clock_gate u_cordic_gate (
        .clk         (clk),
        .enable      (step_q != STEP_IDLE),
        .test_enable (scan_en),
        .gated_clk   (cordic_clk)
    );

    always_ff @(posedge cordic_clk or negedge rst_n) begin
        if (!rst_n) begin
            x_q           <= '0;
            y_q           <= '0;
            z_q           <= '0;
            total_q       <= '0;
            difference_q  <= '0;
            unexplained_q <= '0;
        end else if (step_q == STEP_SETUP) begin
            if (x_start < 0) begin
                x_q <= -x_start;
                y_q <= -y_start;
                z_q <= 16'h8000;
            end else begin
                x_q <= x_start;
                y_q <= y_start;
                z_q <= 16'h0000;
            end
        end else if (step_q <= STEP_LAST) begin
            if (y_q >= 0) begin
                x_q <= x_q + (y_q >>> shift);
                y_q <= y_q - (x_q >>> shift);
                z_q <= z_q + step_angle;
            end else begin
                x_q <= x_q - (y_q >>> shift);
                y_q <= y_q + (x_q >>> shift);
                z_q <= z_q - step_angle;
            end
        end else if (step_q == STEP_DIFFERENCE) begin
            total_q      <= 17'(previous_value) + 17'(current_value);
            difference_q <= z_q - previous_angle_q;
        end else if (step_q == STEP_UNEXPLAINED) begin
            unexplained_q <= difference_q - {total_q[8:0], 7'd0};
        end
    end

    // Form sat((128 S + D) >>> 8)
    assign current_value     = frequency;
    assign previous_value    = previous_frequency_q;
    assign stored_value      = stored_frequency_q;
    assign unexplained_value = unexplained_q;
    assign scaled_total      = {total_q, 7'd0};
    assign estimate_sum      = 25'(scaled_total) + 25'(unexplained_value);
    assign estimate_shifted  = 17'(estimate_sum >>> 8);
    assign estimate          = estimate_shifted > 17'sd32767 ? 16'sh7fff
                             : estimate_shifted < -17'sd32768 ? -16'sh8000
                             : 16'(estimate_shifted);

    // Keep the angle and frequency of the segment for the next one
    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (step_q == STEP_FREQUENCY),
        .test_enable (scan_en),
        .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_angle_q     <= '0;
            previous_frequency_q <= '0;
            carried              <= '0;
        end else begin
            previous_angle_q     <= z_q;
            previous_frequency_q <= frequency;
            if (segment != 3'd0) begin
                carried <= estimate;
            end
        end
    end

    // Track the frequency of this segment and the next
    assign frequency_enable = pass_start | advance
                            | (step_q == STEP_FREQUENCY && segment != 3'd0 && segment != 3'd7);

    clock_gate u_frequency_gate (
        .clk         (clk),
        .enable      (frequency_enable),
        .test_enable (scan_en),
        .gated_clk   (frequency_clk)
    );

    always_ff @(posedge frequency_clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency        <= '0;
            next_frequency_q <= '0;
        end else if (pass_start) begin
            frequency        <= pass_frequency;
            next_frequency_q <= pass_frequency;
        end else if (advance) begin
            frequency <= next_frequency_q;
        end else begin
            next_frequency_q <= estimate;
        end
    end

    // Offer the gain rotator its frequency offset, and the store its word
    assign offset     = 17'(stored_value) - 17'(current_value);
    assign store_data = {gain_new_i, gain_new_q, frequency};

    // Compare the frequencies a cycle ahead, since both settle long before the subtraction stream
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bypass <= 1'b0;
        end else begin
            bypass <= stored_frequency_q == frequency;
        end
    end

endmodule
