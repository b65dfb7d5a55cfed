// Reset synchronizers

module reset_control (
    input  logic clk,
    input  logic pclk,
    input  logic rst_n,
    input  logic presetn,
    input  logic test_mode,
    output logic core_rst_n,
    output logic apb_rst_n
);

    reset_synchronizer u_core (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_synchronizer u_apb (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

endmodule
