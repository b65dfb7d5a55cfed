// Lane complex rotator

module lane_rotator #(
    parameter int WIDTH     = 16,
    parameter int TAG_WIDTH = 1
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic signed [WIDTH-1:0] x_i,
    input  logic signed [WIDTH-1:0] x_q,
    input  logic signed [11:0]      cosine,
    input  logic signed [11:0]      sine,
    input  logic [TAG_WIDTH-1:0]    tag_in,
    output logic signed [WIDTH:0]   y_i,
    output logic signed [WIDTH:0]   y_q,
    output logic [TAG_WIDTH-1:0]    tag_out
);

    localparam int PRODUCT = WIDTH + 12;

    logic signed [PRODUCT-1:0] i_cos_q;
    logic signed [PRODUCT-1:0] q_sin_q;
    logic signed [PRODUCT-1:0] i_sin_q;
    logic signed [PRODUCT-1:0] q_cos_q;
    logic [TAG_WIDTH-1:0]      tag_q;
    logic signed [PRODUCT-1:0] sum_i;
    logic signed [PRODUCT-1:0] sum_q;

    // Form the four products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            i_cos_q <= '0;
            q_sin_q <= '0;
            i_sin_q <= '0;
            q_cos_q <= '0;
            tag_q   <= '0;
        end else begin
            i_cos_q <= PRODUCT'(x_i) * PRODUCT'(cosine);
            q_sin_q <= PRODUCT'(x_q) * PRODUCT'(sine);
            i_sin_q <= PRODUCT'(x_i) * PRODUCT'(sine);
            q_cos_q <= PRODUCT'(x_q) * PRODUCT'(cosine);
            tag_q   <= tag_in;
        end
    end

    // Sum and round off 11 bits. The magnitude of the phasor keeps the sums inside PRODUCT bits.
    assign sum_i = i_cos_q - q_sin_q + PRODUCT'(1024);
    assign sum_q = i_sin_q + q_cos_q + PRODUCT'(1024);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            y_i     <= '0;
            y_q     <= '0;
            tag_out <= '0;
        end else begin
            y_i     <= (WIDTH + 1)'(sum_i >>> 11);
            y_q     <= (WIDTH + 1)'(sum_q >>> 11);
            tag_out <= tag_q;
        end
    end

endmodule
