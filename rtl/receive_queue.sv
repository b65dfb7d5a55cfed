// Input port with a short queue

module receive_queue #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 4
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic                       port_valid,
    output logic                       port_ready,
    input  logic [WIDTH-1:0]           port_data,
    input  logic                       open,
    input  logic                       flush,
    output logic                       out_valid,
    output logic [WIDTH-1:0]           out_data,
    input  logic                       out_pop,
    output logic                       arrival,
    output logic [$clog2(DEPTH+1)-1:0] count,
    output logic [DEPTH:0]             held_valid,
    output logic [DEPTH:0][WIDTH-1:0]  held_data
);

    localparam int POINTER = $clog2(DEPTH);
    localparam int COUNT = $clog2(DEPTH + 1);

    logic                port_valid_q;
    logic [WIDTH-1:0]    port_data_q;
    logic                ready_q;
    logic                ready_last_q;
    logic                push;
    logic [POINTER-1:0]  write_q;
    logic [POINTER-1:0]  read_q;
    logic [COUNT-1:0]    count_q;
    logic [COUNT-1:0]    count_d;
    logic [COUNT:0]      claim;
    logic [DEPTH-1:0]    entry_clk;
    logic [DEPTH-1:0][WIDTH-1:0] entries;

    // Register the pins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid_q <= 1'b0;
            ready_last_q <= 1'b0;
        end else begin
            port_valid_q <= port_valid;
            ready_last_q <= ready_q;
        end
    end

    always_ff @(posedge clk) begin
        port_data_q <= port_data;
    end

    // Count a word as transferred at the last edge if valid met ready there
    assign push = port_valid_q & ready_last_q & ~flush;

    assign count_d = flush ? '0 : count_q + COUNT'(push) - COUNT'(out_pop);

    // Raise ready only if the queue has room for the word that may be on its way and one more
    assign claim = (COUNT + 1)'(count_d) + (COUNT + 1)'(ready_q) + (COUNT + 1)'(1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            count_q <= '0;
            write_q <= '0;
            read_q <= '0;
        end else begin
            ready_q <= open & ~flush & (claim <= (COUNT + 1)'(DEPTH));
            count_q <= count_d;
            if (flush) begin
                write_q <= '0;
                read_q <= '0;
            end else begin
                write_q <= write_q + POINTER'(push);
                read_q <= read_q + POINTER'(out_pop);
            end
        end
    end

    // Store words behind one clock gate each
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic [WIDTH-1:0] entry_q;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && write_q == POINTER'(entry)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[entry])
        );

        always_ff @(posedge entry_clk[entry]) begin
            entry_q <= port_data_q;
        end

        assign entries[entry] = entry_q;
    end

    // Show every word on its way or waiting, the one in the port register last
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_held
        assign held_valid[entry] = COUNT'(POINTER'(entry) - read_q) < count_q;
        assign held_data[entry] = entries[entry];
    end

    assign held_valid[DEPTH] = push;
    assign held_data[DEPTH] = port_data_q;

    assign port_ready = ready_q;
    assign out_valid = count_q != '0;
    assign out_data = entries[read_q];
    assign arrival = push;
    assign count = count_q;

endmodule
