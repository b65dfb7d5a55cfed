// Lane symbol and estimate stores

module lane_store (
    input  logic        clk,
    input  logic        pass_symbol_read,
    input  logic [7:0]  pass_symbol_address,
    input  logic        load_symbol_write,
    input  logic [7:0]  load_symbol_address,
    input  logic [15:0] load_symbol_data,
    output logic        load_symbol_grant,
    output logic [15:0] symbol_data,
    input  logic        pass_estimate_read,
    input  logic        pass_estimate_write,
    input  logic [7:0]  pass_estimate_address,
    input  logic [47:0] pass_estimate_data,
    input  logic        load_estimate_write,
    input  logic [7:0]  load_estimate_address,
    input  logic [47:0] load_estimate_data,
    output logic        load_estimate_grant,
    input  logic        readout_estimate_read,
    input  logic [7:0]  readout_estimate_address,
    output logic        readout_estimate_grant,
    output logic [47:0] estimate_data
);

    logic        symbol_enable;
    logic        symbol_write;
    logic [7:0]  symbol_address;
    logic        estimate_enable;
    logic        estimate_write;
    logic        estimate_pass;
    logic [7:0]  estimate_address;
    logic [47:0] estimate_write_data;

    // Give the symbol store to the pass first and to the loader in the other cycles
    assign load_symbol_grant = ~pass_symbol_read;
    assign symbol_enable     = pass_symbol_read | load_symbol_write;
    assign symbol_write      = ~pass_symbol_read & load_symbol_write;
    assign symbol_address    = pass_symbol_read ? pass_symbol_address : load_symbol_address;

    sram_256x16 u_symbols (
        .clk    (clk),
        .enable (symbol_enable),
        .write  (symbol_write),
        .addr   (symbol_address),
        .wdata  (load_symbol_data),
        .rdata  (symbol_data)
    );

    // Give the estimate store to the pass first, then to the loader, then to the readout
    assign estimate_pass          = pass_estimate_read | pass_estimate_write;
    assign load_estimate_grant    = ~estimate_pass;
    assign readout_estimate_grant = ~estimate_pass & ~load_estimate_write;
    assign estimate_enable        = estimate_pass | load_estimate_write | readout_estimate_read;
    assign estimate_write         = estimate_pass ? pass_estimate_write : load_estimate_write;
    assign estimate_address       = estimate_pass ? pass_estimate_address
                                  : load_estimate_write ? load_estimate_address
                                  : readout_estimate_address;
    assign estimate_write_data    = estimate_pass ? pass_estimate_data : load_estimate_data;

    sram_256x48 u_estimates (
        .clk    (clk),
        .enable (estimate_enable),
        .write  (estimate_write),
        .addr   (estimate_address),
        .wdata  (estimate_write_data),
        .rdata  (estimate_data)
    );

endmodule
