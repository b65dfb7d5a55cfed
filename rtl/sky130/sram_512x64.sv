// Window bank, 512 words of 64 bits

module sram_512x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask,
    output logic [63:0] rdata
);

    // Take each macro's byte mask from its half, since the bank always writes whole halves
    logic [3:0] low_mask;
    logic [3:0] high_mask;

    assign low_mask  = {4{wmask[0]}};
    assign high_mask = {4{wmask[32]}};

    // Use the read-write port alone, with active-low select and write enable
    sky130_sram_2kbyte_1rw1r_32x512_8 u_low (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (low_mask),
        .addr0  (addr),
        .din0   (wdata[31:0]),
        .dout0  (rdata[31:0]),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_high (
        .clk0   (clk),
        .csb0   (~enable),
        .web0   (~write),
        .wmask0 (high_mask),
        .addr0  (addr),
        .din0   (wdata[63:32]),
        .dout0  (rdata[63:32]),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  ()
    );

endmodule
