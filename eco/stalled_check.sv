// STALLED next-state check

module stalled_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] events,
  input logic [3:0] cleared,
  input logic [3:0] irq_status_q
);
  timeunit 1ns;
  timeprecision 1ps;

  logic stall;
  logic clear;
  logic expected_q;
  logic coincident_q;
  bit reset_seen_q = 1'b0;
  bit armed_q = 1'b0;
  longint coincidences = 0;
  longint edges_checked = 0;

  assign stall = events[3];
  assign clear = cleared[3];

  // Sample before the edge, as the register does, and judge its new value at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen_q <= 1'b1;
      armed_q <= 1'b0;
    end else begin
      if (armed_q) begin
        edges_checked <= edges_checked + 1;
        if (coincident_q) begin
          coincidences <= coincidences + 1;
          assert (irq_status_q[3] === 1'b1)
          else $error("stalled check: STALLED is %b after a stall event met a clear of bit 3", irq_status_q[3]);
        end
        assert (irq_status_q[3] === expected_q)
        else $error("stalled check: STALLED is %b where its next-state rule gives %b", irq_status_q[3], expected_q);
      end

      // Take the rule for bit 3 from the event, the clear and the present value
      expected_q <= stall | (irq_status_q[3] & ~clear);
      coincident_q <= stall & clear;
      armed_q <= reset_seen_q;
    end
  end

  final
    $display("stalled check: %0d coincident stall and clear cycles, %0d edges checked", coincidences, edges_checked);

endmodule

// Bind into the register file
bind register_file stalled_check u_stalled_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .events       (events),
  .cleared      (cleared),
  .irq_status_q (irq_status_q)
);
