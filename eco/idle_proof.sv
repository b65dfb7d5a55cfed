// IDLE proof on the register file

module idle_proof (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic        request,
    input logic [11:0] hold_addr,
    input logic        hold_write,
    input logic [23:0] hold_wdata,
    input logic [23:0] head,
    input logic [23:0] tail,
    input logic        full,
    input logic        dispatch_busy,
    input logic [3:0]  lane_busy,
    input logic        malformed,
    input logic        rejected,
    input logic        done,
    input logic        refused
);

    logic        acknowledge;
    logic [31:0] read_data;
    logic        read_error;
    logic        alive;
    logic        irq;
    logic        enable;
    logic [3:0]  lane_enable;
    logic [15:0] code;
    logic [3:0]  gain_shift;
    logic        preset;
    logic [23:0] preset_index;

    register_file dut (.*);

    // Start in reset and keep the functional mode
    logic started = 1'b0;
    always_ff @(posedge clk) started <= 1'b1;
    always_comb if (!started) assume (!rst_n);
    always_comb assume (!scan_en);

    // Take busy as STATUS reads it, with the proof's own copy of the cycle before, and the rule for bit 4 from
    // the values before each edge
    logic status_busy;
    logic status_busy_q;
    logic expected_q;
    logic old_q;
    logic drain_q;
    logic coincident_q;
    logic armed_q;
    logic first_q;

    assign status_busy = dispatch_busy | (|dut.lane_busy_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_busy_q <= 1'b0;
            expected_q <= 1'b0;
            old_q <= 1'b0;
            drain_q <= 1'b0;
            coincident_q <= 1'b0;
            armed_q <= 1'b0;
            first_q <= 1'b0;
        end else begin
            expected_q <= (dut.busy_last_q & ~dut.busy) | (dut.irq_status_q[4] & ~dut.cleared[4]);
            old_q <= dut.irq_status_q[4];
            drain_q <= status_busy_q & ~status_busy;
            coincident_q <= status_busy_q & ~status_busy & dut.cleared[4];
            status_busy_q <= status_busy;
            first_q <= ~armed_q;
            armed_q <= 1'b1;
        end
    end

    // Judge the new value of bit 4 between edges
    always_comb begin
        if (armed_q) begin
            next_state: assert (dut.irq_status_q[4] == expected_q);
            rises_at_drain: assert (!(dut.irq_status_q[4] && !old_q) || drain_q);
            drain_sets: assert (!drain_q || dut.irq_status_q[4]);
            drain_wins: assert (!coincident_q || dut.irq_status_q[4]);
            first_edge_clear: assert (!first_q || !dut.irq_status_q[4]);
        end

        // Strengthen the induction: until the first edge out of reset the bit and both copies of busy are clear,
        // so that edge starts from a clear bit and no drain
        if (!armed_q)
            unarmed_clear: assert (!dut.irq_status_q[4] && !dut.busy_last_q && !status_busy_q);
        if (first_q)
            first_edge_start: assert (armed_q && !old_q && !drain_q && !expected_q);
        if (!rst_n)
            reset_clear: assert (!dut.irq_status_q[4]);
        if (started)
            own_copy: assert (status_busy_q == dut.busy_last_q);
    end

endmodule

// Tie cells of the revision wrapper, which reach only the read data
module sg13g2_tiehi (
    output logic L_HI
);
    assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
    output logic L_LO
);
    assign L_LO = 1'b0;
endmodule
