// Clock buffer

module clock_buffer (
    input  logic clk_in,
    output logic clk_out
);

    // Use the strongest buffer within the fanout limit of 8, since the kit has no clock buffer of its own
    sg13g2_buf_8 u_cell (
        .A (clk_in),
        .X (clk_out)
    );

endmodule
