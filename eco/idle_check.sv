// IDLE next-state check

module idle_check (
  input logic       clk,
  input logic       rst_n,
  input logic       dispatch_busy,
  input logic [3:0] lane_busy_q,
  input logic       busy,
  input logic       busy_last_q,
  input logic [4:0] cleared,
  input logic [4:0] irq_status_q
);
  timeunit 1ns;
  timeprecision 1ps;

  logic status_busy;
  logic status_busy_q;
  logic drain;
  logic clear;
  logic old_q;
  logic expected_q;
  logic drain_q;
  logic coincident_q;
  logic first_q;
  bit reset_seen_q = 1'b0;
  bit in_reset_q = 1'b0;
  bit armed_q = 1'b0;
  longint coincidences = 0;
  longint drains = 0;
  longint resets = 0;
  longint edges_checked = 0;

  // Take busy as STATUS reads it, and keep the check's own copy of the cycle before. A cycle in reset counts as
  // not busy, so that no edge out of a core reset can be taken for a drain.
  assign status_busy = dispatch_busy | (|lane_busy_q);
  assign drain = status_busy_q & ~status_busy;
  assign clear = cleared[4];

  // Sample before the edge, as the register does, and judge its new value at the next edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // Check the bit at every clock edge inside a core reset. The fall of the reset itself is left out, since the
      // register takes its reset value in that same time step.
      if (in_reset_q) begin
        edges_checked <= edges_checked + 1;
        assert (irq_status_q[4] === 1'b0)
        else $error("idle check: IDLE is %b during a core reset", irq_status_q[4]);
      end else begin
        resets <= resets + 1;
      end
      reset_seen_q <= 1'b1;
      in_reset_q <= 1'b1;
      armed_q <= 1'b0;
      status_busy_q <= 1'b0;
    end else begin
      if (armed_q) begin
        edges_checked <= edges_checked + 1;
        assert (irq_status_q[4] === expected_q)
        else $error("idle check: IDLE is %b where its next-state rule gives %b", irq_status_q[4], expected_q);
        if (irq_status_q[4] === 1'b1 && old_q === 1'b0) begin
          assert (drain_q)
          else $error("idle check: IDLE rose at an edge that did not end the first cycle clear of busy after a busy one");
        end
        if (drain_q) begin
          drains <= drains + 1;
          assert (irq_status_q[4] === 1'b1)
          else $error("idle check: IDLE is %b after a drain", irq_status_q[4]);
        end
        if (coincident_q) begin
          coincidences <= coincidences + 1;
          assert (irq_status_q[4] === 1'b1)
          else $error("idle check: IDLE is %b after a drain met a clear of bit 4", irq_status_q[4]);
        end
        if (first_q) begin
          assert (irq_status_q[4] === 1'b0)
          else $error("idle check: IDLE is %b after the first edge out of a core reset", irq_status_q[4]);
        end
      end

      // Take the rule for bit 4 from the drain, the clear and the present value
      expected_q <= (busy_last_q & ~busy) | (irq_status_q[4] & ~clear);
      old_q <= irq_status_q[4];
      drain_q <= drain;
      coincident_q <= drain & clear;
      first_q <= in_reset_q;
      status_busy_q <= status_busy;
      in_reset_q <= 1'b0;
      armed_q <= reset_seen_q;
    end
  end

  final
    $display("idle check: %0d coincident drain and clear cycles, %0d drains, %0d core resets, %0d edges checked",
             coincidences, drains, resets, edges_checked);

endmodule

// Bind into the register file
bind register_file idle_check u_idle_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .dispatch_busy (dispatch_busy),
  .lane_busy_q   (lane_busy_q),
  .busy          (busy),
  .busy_last_q   (busy_last_q),
  .cleared       (cleared),
  .irq_status_q  (irq_status_q)
);
