// Bank slot counter

module slot_counter (
    input  logic            clk,
    input  logic            rst_n,
    output logic [3:0]      edge_count,
    output logic            slot_read,
    output logic [3:0][2:0] slot_bank
);

    logic [3:0]      count_q;
    logic            slot_read_q;
    logic [3:0][2:0] slot_bank_q;
    logic [2:0]      coming_slot;

    // Count edges from reset, so the first edge after reset is the read edge of slot 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 4'd0;
        end else begin
            count_q <= count_q + 4'd1;
        end
    end

    assign edge_count = count_q;

    // Describe edge t + 4 at edge t, so the lanes sample a picture of edge t + 3
    assign coming_slot = count_q[3:1] + 3'd2;

    // Reset values describe edge 3, the first edge a lane samples them for
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_read_q <= 1'b0;
            for (int lane = 0; lane < 4; lane++) begin
                slot_bank_q[lane] <= 3'(1 + 2 * lane);
            end
        end else begin
            slot_read_q <= ~count_q[0];
            for (int lane = 0; lane < 4; lane++) begin
                slot_bank_q[lane] <= coming_slot + 3'(2 * lane);
            end
        end
    end

    assign slot_read = slot_read_q;
    assign slot_bank = slot_bank_q;

endmodule
