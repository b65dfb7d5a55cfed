// Lane correlator and scaler

module lane_correlator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               read_valid,
    input  logic [63:0]        read_data,
    input  logic signed [11:0] replica_i,
    input  logic signed [11:0] replica_q,
    input  logic [2:0]         replica_tag,
    input  logic               clear,
    input  logic signed [15:0] gain_new_i,
    input  logic signed [15:0] gain_new_q,
    input  logic signed [15:0] gain_old_i,
    input  logic signed [15:0] gain_old_q,
    input  logic               bypass,
    input  logic signed [16:0] rotated_i,
    input  logic signed [16:0] rotated_q,
    input  logic               rotated_valid,
    output logic signed [39:0] sum_i,
    output logic signed [39:0] sum_q,
    output logic [63:0]        sub_data,
    output logic [1:0]         sub_mask
);

    logic [31:0]        upper_q;
    logic               upper_clk;
    logic               term_clk;
    logic signed [15:0] lower_read_i;
    logic signed [15:0] lower_read_q;
    logic signed [15:0] upper_read_i;
    logic signed [15:0] upper_read_q;
    logic signed [16:0] term_i_q;
    logic signed [16:0] term_q_q;
    logic signed [15:0] old_i;
    logic signed [15:0] old_q;
    logic               subtract;
    logic               upper;
    logic signed [16:0] operand_i;
    logic signed [16:0] operand_q;
    logic signed [28:0] ii_q;
    logic signed [28:0] qq_q;
    logic signed [28:0] iq_q;
    logic signed [28:0] qi_q;
    logic [2:0]         tag1_q;
    logic signed [29:0] product_i_q;
    logic signed [29:0] product_q_q;
    logic [2:0]         tag2_q;
    logic               accumulate;
    logic               sum_clk;
    logic signed [15:0] scaled_i;
    logic signed [15:0] scaled_q;
    logic [31:0]        lower_q;
    logic               lower_valid_q;
    logic               lower_clk;

    // Keep the upper sample of a read word for the second multiply
    clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (upper_clk)
    );

    always_ff @(posedge upper_clk or negedge rst_n) begin
        if (!rst_n) begin
            upper_q <= '0;
        end else begin
            upper_q <= read_data[63:32];
        end
    end

    // Form the gain term g' - q of the subtraction, q saturated or bypassed
    function automatic logic signed [15:0] saturate17(input logic signed [16:0] value);
        if (value > 17'sd32767) begin
            return 16'sh7fff;
        end
        if (value < -17'sd32768) begin
            return -16'sh8000;
        end
        return 16'(value);
    endfunction

    assign old_i = bypass ? gain_old_i : saturate17(rotated_i);
    assign old_q = bypass ? gain_old_q : saturate17(rotated_q);

    clock_gate u_term_gate (
        .clk         (clk),
        .enable      (rotated_valid),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk or negedge rst_n) begin
        if (!rst_n) begin
            term_i_q <= '0;
            term_q_q <= '0;
        end else begin
            term_i_q <= 17'(gain_new_i) - 17'(old_i);
            term_q_q <= 17'(gain_new_q) - 17'(old_q);
        end
    end

    // Choose the read sample in the correlation and the gain term in the subtraction
    assign subtract     = replica_tag[2];
    assign upper        = replica_tag[1];
    assign lower_read_i = read_data[15:0];
    assign lower_read_q = read_data[31:16];
    assign upper_read_i = upper_q[15:0];
    assign upper_read_q = upper_q[31:16];

    always_comb begin
        if (subtract) begin
            operand_i = term_i_q;
            operand_q = term_q_q;
        end else if (upper) begin
            operand_i = 17'(upper_read_i);
            operand_q = 17'(upper_read_q);
        end else begin
            operand_i = 17'(lower_read_i);
            operand_q = 17'(lower_read_q);
        end
    end

    // Form the four products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ii_q   <= '0;
            qq_q   <= '0;
            iq_q   <= '0;
            qi_q   <= '0;
            tag1_q <= '0;
        end else begin
            ii_q   <= 29'(operand_i) * 29'(replica_i);
            qq_q   <= 29'(operand_q) * 29'(replica_q);
            iq_q   <= 29'(operand_i) * 29'(replica_q);
            qi_q   <= 29'(operand_q) * 29'(replica_i);
            tag1_q <= replica_tag;
        end
    end

    // Combine them as r conj(u) in the correlation and as u (g' - q) in the subtraction
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i_q <= '0;
            product_q_q <= '0;
            tag2_q      <= '0;
        end else if (tag1_q[2]) begin
            product_i_q <= 30'(ii_q) - 30'(qq_q);
            product_q_q <= 30'(qi_q) + 30'(iq_q);
            tag2_q      <= tag1_q;
        end else begin
            product_i_q <= 30'(ii_q) + 30'(qq_q);
            product_q_q <= 30'(qi_q) - 30'(iq_q);
            tag2_q      <= tag1_q;
        end
    end

    // Accumulate the correlation
    assign accumulate = tag2_q[0] & ~tag2_q[2];

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (clear | accumulate),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= '0;
            sum_q <= '0;
        end else if (clear) begin
            sum_i <= '0;
            sum_q <= '0;
        end else begin
            sum_i <= sum_i + 40'(product_i_q);
            sum_q <= sum_q + 40'(product_q_q);
        end
    end

    // Round and saturate the subtrahend
    function automatic logic signed [15:0] scale(input logic signed [29:0] value);
        logic signed [29:0] rounded;
        logic signed [17:0] shifted;
        rounded = value + 30'sd2048;
        shifted = 18'(rounded >>> 12);
        if (shifted > 18'sd32767) begin
            return 16'sh7fff;
        end
        if (shifted < -18'sd32768) begin
            return -16'sh8000;
        end
        return 16'(shifted);
    endfunction

    assign scaled_i = scale(product_i_q);
    assign scaled_q = scale(product_q_q);

    // Hold the lower sample of a word until its upper sample is scaled
    clock_gate u_lower_gate (
        .clk         (clk),
        .enable      (tag2_q[0] | lower_valid_q),
        .test_enable (scan_en),
        .gated_clk   (lower_clk)
    );

    always_ff @(posedge lower_clk or negedge rst_n) begin
        if (!rst_n) begin
            lower_q       <= '0;
            lower_valid_q <= 1'b0;
        end else begin
            lower_q       <= {scaled_q, scaled_i};
            lower_valid_q <= tag2_q[0] & tag2_q[2] & ~tag2_q[1];
        end
    end

    // Pair the samples of a word for the subtrahend register
    assign sub_data = {scaled_q, scaled_i, lower_q};
    assign sub_mask = {tag2_q[0] & tag2_q[2] & tag2_q[1], lower_valid_q};

endmodule
