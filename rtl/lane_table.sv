// Lane burst table

module lane_table (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    output logic        free_any,
    output logic [4:0]  free_slot,
    output logic        loader_grant,
    input  logic [4:0]  load_slot,
    input  logic        header_write,
    input  logic [7:0]  header_tag,
    input  logic [3:0]  header_passes,
    input  logic        start_write,
    input  logic [23:0] load_start,
    input  logic        frequency_write,
    input  logic [15:0] load_frequency,
    input  logic        load_push,
    input  logic        pass_write,
    input  logic [4:0]  pass_slot,
    input  logic [15:0] pass_frequency,
    input  logic [3:0]  pass_done,
    input  logic        pass_push,
    input  logic        pop,
    output logic        queued,
    output logic [4:0]  head_slot,
    input  logic        finish,
    input  logic [4:0]  finish_slot,
    output logic        finished_any,
    output logic [4:0]  finished_slot,
    input  logic        release_slot,
    input  logic [4:0]  released_slot,
    input  logic        pass_read,
    input  logic [4:0]  pass_read_slot,
    input  logic        readout_read,
    input  logic [4:0]  readout_read_slot,
    output logic        readout_grant,
    output logic [12:0] read_start,
    output logic [15:0] read_frequency,
    output logic [3:0]  read_passes,
    output logic [3:0]  read_done,
    output logic [7:0]  read_tag,
    output logic        busy,
    output logic        oldest_valid,
    output logic [23:0] oldest_start
);

    logic [7:0]  tag_q       [32];
    logic [3:0]  passes_q    [32];
    logic [23:0] start_q     [32];
    logic [15:0] frequency_q [32];
    logic [3:0]  done_q      [32];
    logic [31:0] valid_q;
    logic [31:0] held_q;
    logic [31:0] finished_q;
    logic [15:0] frequency_bus;
    logic [3:0]  done_bus;
    logic [4:0]  state_slot;
    logic [4:0]  queue_q     [32];
    logic [4:0]  head_q;
    logic [4:0]  tail_q;
    logic [5:0]  count_q;
    logic        push;
    logic [4:0]  push_slot;
    logic [4:0]  read_slot;
    logic        read_load;
    logic        read_clk;
    logic        sweep;
    logic [4:0]  sweep_q;
    logic        running_valid_q;
    logic [23:0] running_q;
    logic        running_valid_next;
    logic [23:0] running_next;
    logic [23:0] candidate;
    logic        candidate_held;

    // Give the sequencer the write port and the queue first, so the loader waits a cycle
    assign loader_grant = ~pass_write & ~pass_push;

    // Find the lowest free and the lowest finished slot
    always_comb begin
        free_slot     = '0;
        finished_slot = '0;
        for (int slot = 31; slot >= 0; slot--) begin
            if (!valid_q[slot]) begin
                free_slot = 5'(slot);
            end
            if (finished_q[slot]) begin
                finished_slot = 5'(slot);
            end
        end
    end

    assign free_any     = ~&valid_q;
    assign finished_any = |finished_q;
    assign busy         = |valid_q;

    // Entry fields, one clock gate for each group
    assign frequency_bus = pass_write ? pass_frequency : load_frequency;
    assign done_bus      = pass_write ? pass_done : 4'd0;
    assign state_slot    = pass_write ? pass_slot : load_slot;

    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
        logic        header_clk;
        logic        start_clk;
        logic        state_clk;
        logic [7:0]  tag_entry_q;
        logic [3:0]  passes_entry_q;
        logic [23:0] start_entry_q;
        logic [15:0] frequency_entry_q;
        logic [3:0]  done_entry_q;

        clock_gate u_header_gate (
            .clk         (clk),
            .enable      (header_write && load_slot == 5'(entry)),
            .test_enable (scan_en),
            .gated_clk   (header_clk)
        );

        always_ff @(posedge header_clk or negedge rst_n) begin
            if (!rst_n) begin
                tag_entry_q    <= '0;
                passes_entry_q <= '0;
            end else begin
                tag_entry_q    <= header_tag;
                passes_entry_q <= header_passes;
            end
        end

        clock_gate u_start_gate (
            .clk         (clk),
            .enable      (start_write && load_slot == 5'(entry)),
            .test_enable (scan_en),
            .gated_clk   (start_clk)
        );

        always_ff @(posedge start_clk or negedge rst_n) begin
            if (!rst_n) begin
                start_entry_q <= '0;
            end else begin
                start_entry_q <= load_start;
            end
        end

        clock_gate u_state_gate (
            .clk         (clk),
            .enable      ((pass_write | frequency_write) && state_slot == 5'(entry)),
            .test_enable (scan_en),
            .gated_clk   (state_clk)
        );

        always_ff @(posedge state_clk or negedge rst_n) begin
            if (!rst_n) begin
                frequency_entry_q <= '0;
                done_entry_q      <= '0;
            end else begin
                frequency_entry_q <= frequency_bus;
                done_entry_q      <= done_bus;
            end
        end

        assign tag_q[entry]       = tag_entry_q;
        assign passes_q[entry]    = passes_entry_q;
        assign start_q[entry]     = start_entry_q;
        assign frequency_q[entry] = frequency_entry_q;
        assign done_q[entry]      = done_entry_q;
    end

    // Slot flags: allocated, holding the fence, estimates waiting
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q    <= '0;
            held_q     <= '0;
            finished_q <= '0;
        end else begin
            for (int slot = 0; slot < 32; slot++) begin
                if (header_write && load_slot == 5'(slot)) begin
                    valid_q[slot] <= 1'b1;
                end else if (release_slot && released_slot == 5'(slot)) begin
                    valid_q[slot] <= 1'b0;
                end
                if (start_write && load_slot == 5'(slot)) begin
                    held_q[slot] <= 1'b1;
                end else if (finish && finish_slot == 5'(slot)) begin
                    held_q[slot] <= 1'b0;
                end
                if (finish && finish_slot == 5'(slot)) begin
                    finished_q[slot] <= 1'b1;
                end else if (release_slot && released_slot == 5'(slot)) begin
                    finished_q[slot] <= 1'b0;
                end
            end
        end
    end

    // Run queue of slots in load order
    assign push      = pass_push | load_push;
    assign push_slot = pass_push ? pass_slot : load_slot;
    assign queued    = count_q != 6'd0;
    assign head_slot = queue_q[head_q];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q  <= '0;
            tail_q  <= '0;
            count_q <= '0;
            for (int place = 0; place < 32; place++) begin
                queue_q[place] <= '0;
            end
        end else begin
            if (push) begin
                queue_q[tail_q] <= push_slot;
                tail_q          <= tail_q + 5'd1;
            end
            if (pop) begin
                head_q <= head_q + 5'd1;
            end
            count_q <= count_q + 6'(push) - 6'(pop);
        end
    end

    // Share one read port: the sequencer first, then the readout, else the fence sweep
    assign readout_grant = ~pass_read;
    assign read_load     = pass_read | readout_read;
    assign read_slot     = pass_read ? pass_read_slot : readout_read ? readout_read_slot : sweep_q;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_start     <= '0;
            read_frequency <= '0;
            read_passes    <= '0;
            read_done      <= '0;
            read_tag       <= '0;
        end else begin
            read_start     <= start_q[read_slot][12:0];
            read_frequency <= frequency_q[read_slot];
            read_passes    <= passes_q[read_slot];
            read_done      <= done_q[read_slot];
            read_tag       <= tag_q[read_slot];
        end
    end

    // Sweep the held starts for the oldest one; a start being loaded takes the comparator first
    assign sweep          = ~read_load & ~start_write;
    assign candidate      = start_write ? load_start : start_q[read_slot];
    assign candidate_held = start_write | held_q[read_slot];

    function automatic logic older(input logic [23:0] first, input logic [23:0] second);
        return 1'(24'(first - second) >> 23);
    endfunction

    always_comb begin
        running_valid_next = running_valid_q;
        running_next       = running_q;
        if ((sweep | start_write) && candidate_held && (!running_valid_q || older(candidate, running_q))) begin
            running_valid_next = 1'b1;
            running_next       = candidate;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_q         <= '0;
            running_valid_q <= 1'b0;
            running_q       <= '0;
            oldest_valid    <= 1'b0;
            oldest_start    <= '0;
        end else if (start_write) begin
            running_valid_q <= running_valid_next;
            running_q       <= running_next;
            oldest_valid    <= 1'b1;
            if (!oldest_valid || older(load_start, oldest_start)) begin
                oldest_start <= load_start;
            end
        end else if (sweep) begin
            sweep_q <= sweep_q + 5'd1;
            if (sweep_q == 5'd31) begin
                running_valid_q <= 1'b0;
                oldest_valid    <= running_valid_next;
                oldest_start    <= running_next;
            end else begin
                running_valid_q <= running_valid_next;
                running_q       <= running_next;
            end
        end
    end

endmodule
