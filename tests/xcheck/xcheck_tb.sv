// Four-state check after reset

module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [31:0] sample_data;
  logic        residual_valid;
  logic        residual_ready = 1'b0;
  logic [31:0] residual_data;
  logic        dec_sym_valid = 1'b0;
  logic        dec_sym_ready;
  logic [31:0] dec_sym_data;
  logic        dec_est_valid;
  logic        dec_est_ready = 1'b0;
  logic [63:0] dec_est_data;
  logic [11:0] apb_addr;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        irq;
  int          errors = 0;

  baraboo dut (.*);

  // Clocks, incommensurate
  always #4.25 clk = ~clk;
  always #12.5 pclk = ~pclk;

  // Check one control output
  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      $display("xcheck: FAIL %s is unknown at %0t", name, $time);
      errors++;
    end
  endtask

  // Hold resets, leave every data input unknown, then release and look
  initial begin
    scan_in = 'x;
    sample_data = 'x;
    dec_sym_data = 'x;
    apb_addr = 'x;
    apb_write = 1'bx;
    apb_wdata = 'x;
    $display("xcheck: resets low for 150 ns, data inputs unknown");
    #150;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("xcheck: resets released");
    repeat (40) @(posedge clk);
    @(negedge pclk);
    check_known("sample_ready", sample_ready);
    check_known("residual_valid", residual_valid);
    check_known("dec_sym_ready", dec_sym_ready);
    check_known("dec_est_valid", dec_est_valid);
    check_known("apb_ready", apb_ready);
    check_known("apb_slverr", apb_slverr);
    check_known("irq", irq);
    $display("xcheck: %0d control outputs unknown", errors);
    if (errors != 0)
      $fatal(1, "xcheck: FAIL");
    $display("xcheck: PASS");
    $finish;
  end
endmodule
