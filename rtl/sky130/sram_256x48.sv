// Lane store, 256 words of 48 bits

module sram_256x48 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [47:0] wdata,
    output logic [47:0] rdata
);

    // Split the word 32 and 16, leaving the top half of the second macro unwritten
    logic [31:0] high_rdata;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_low (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (4'b1111),
        .addr0  (addr),
        .din0   (wdata[31:0]),
        .dout0  (rdata[31:0]),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  ()
    );

    sky130_sram_1kbyte_1rw1r_32x256_8 u_high (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (4'b0011),
        .addr0  (addr),
        .din0   ({16'd0, wdata[47:32]}),
        .dout0  (high_rdata),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  ()
    );

    assign rdata[47:32] = high_rdata[15:0];

endmodule
