// Reset synchronizer with test bypass

module reset_synchronizer (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1_q;
    logic stage2_q;

    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // Bypass in test mode through one kit mux, kept as a cell so the reset path stays a single gate
    sky130_fd_sc_hd__mux2_1 u_bypass (
        .A0 (stage2_q),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
