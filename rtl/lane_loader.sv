// Lane burst loader

module lane_loader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load_valid,
    input  logic [31:0] load_data,
    output logic        load_ready,
    input  logic        free_any,
    input  logic [4:0]  free_slot,
    input  logic        table_grant,
    output logic [4:0]  slot,
    output logic        header_write,
    output logic [7:0]  header_tag,
    output logic [3:0]  header_passes,
    output logic        start_write,
    output logic [23:0] start,
    output logic        frequency_write,
    output logic [15:0] frequency,
    output logic        push,
    output logic        symbol_write,
    output logic [7:0]  symbol_address,
    output logic [15:0] symbol_data,
    input  logic        symbol_grant,
    output logic        estimate_write,
    output logic [7:0]  estimate_address,
    output logic [47:0] estimate_data,
    input  logic        estimate_grant
);

    logic        ready_last_q;
    logic        transfer;
    logic        pending_q;
    logic        current;
    logic [2:0]  word_q;
    logic        upper_q;
    logic [4:0]  slot_q;
    logic        filling_q;
    logic [2:0]  fill_q;
    logic [15:0] initial_q;
    logic        finishing_q;
    logic        symbol_word;
    logic [1:0]  symbol_pair;
    logic        done;
    logic        finishing_next;
    logic        accept;

    // A word arrives at an edge where load_ready was high, and stays in the input register until the next one
    assign transfer = load_valid & ready_last_q;
    assign current  = transfer | pending_q;

    // Write the header, start and frequency into the table, the symbols into the store
    assign symbol_word     = word_q >= 3'd3;
    assign symbol_pair     = 2'(word_q - 3'd3);
    assign slot            = (word_q == 3'd0) & ~finishing_q ? free_slot : slot_q;
    assign header_write    = current & (word_q == 3'd0) & table_grant;
    assign header_tag      = load_data[23:16];
    assign header_passes   = load_data[15:12];
    assign start_write     = current & (word_q == 3'd1) & table_grant;
    assign start           = load_data[23:0];
    assign frequency_write = current & (word_q == 3'd2) & table_grant;
    assign frequency       = load_data[15:0];
    assign symbol_write    = current & symbol_word;
    assign symbol_address  = {slot_q, symbol_pair, upper_q};
    assign symbol_data     = upper_q ? load_data[31:16] : load_data[15:0];

    assign done = current & (symbol_word ? (upper_q & symbol_grant) : table_grant);

    // Preset the stored gain and frequency of every segment
    assign estimate_write   = filling_q;
    assign estimate_address = {slot_q, fill_q};
    assign estimate_data    = {32'd0, initial_q};

    // Queue the burst once its words and presets are in
    assign push           = finishing_q & ~filling_q & table_grant;
    assign finishing_next = (finishing_q & ~push) | (done & (word_q == 3'd6));

    // Offer ready for one cycle at a time, so that a sender that sees it a cycle late never sends twice
    assign accept = (~current | done) & ~finishing_next & ~load_ready
                  & ((done ? word_q != 3'd6 : word_q != 3'd0) | free_any);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_ready   <= 1'b0;
            ready_last_q <= 1'b0;
            pending_q    <= 1'b0;
            word_q       <= '0;
            upper_q      <= 1'b0;
            slot_q       <= '0;
            filling_q    <= 1'b0;
            fill_q       <= '0;
            initial_q    <= '0;
            finishing_q  <= 1'b0;
        end else begin
            load_ready   <= accept;
            ready_last_q <= load_ready;
            pending_q    <= current & ~done;
            finishing_q  <= finishing_next;
            if (header_write) begin
                slot_q <= free_slot;
            end
            if (symbol_write && symbol_grant) begin
                upper_q <= ~upper_q;
            end
            if (done) begin
                word_q <= word_q == 3'd6 ? 3'd0 : word_q + 3'd1;
            end
            if (frequency_write) begin
                initial_q <= load_data[15:0];
                filling_q <= 1'b1;
                fill_q    <= '0;
            end else if (filling_q && estimate_grant) begin
                fill_q    <= fill_q + 3'd1;
                filling_q <= fill_q != 3'd7;
            end
        end
    end

endmodule
