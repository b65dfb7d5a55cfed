// Lane store, 256 words of 16 bits

module sram_256x16 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [15:0] wdata,
    output logic [15:0] rdata
);

    // Leave the upper half of the macro unwritten and unread
    logic [31:0] macro_rdata;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (4'b0011),
        .addr0  (addr),
        .din0   ({16'd0, wdata}),
        .dout0  (macro_rdata),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (8'd0),
        .dout1  ()
    );

    assign rdata = macro_rdata[15:0];

endmodule
