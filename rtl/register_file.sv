// Register file, core side of the APB crossing

module register_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        request,
    input  logic [11:0] hold_addr,
    input  logic        hold_write,
    input  logic [23:0] hold_wdata,
    output logic        acknowledge,
    output logic [31:0] read_data,
    output logic        read_error,
    output logic        alive,
    output logic        irq,
    output logic        enable,
    output logic [3:0]  lane_enable,
    output logic [15:0] code,
    output logic [3:0]  gain_shift,
    output logic        preset,
    output logic [23:0] preset_index,
    input  logic [23:0] head,
    input  logic [23:0] tail,
    input  logic        full,
    input  logic        dispatch_busy,
    input  logic [3:0]  lane_busy,
    input  logic        malformed,
    input  logic        rejected,
    input  logic        done
);

    localparam logic [31:0] IDENTIFIER = 32'hBA5C0100;

    localparam logic [9:0] INDEX_ID = 10'd0;
    localparam logic [9:0] INDEX_CTRL = 10'd1;
    localparam logic [9:0] INDEX_STATUS = 10'd2;
    localparam logic [9:0] INDEX_HEAD = 10'd3;
    localparam logic [9:0] INDEX_TAIL = 10'd4;
    localparam logic [9:0] INDEX_CODE = 10'd5;
    localparam logic [9:0] INDEX_GAIN_SHIFT = 10'd6;
    localparam logic [9:0] INDEX_IRQ_STATUS = 10'd7;
    localparam logic [9:0] INDEX_IRQ_ENABLE = 10'd8;
    localparam logic [9:0] INDEX_DONE_COUNT = 10'd9;
    localparam logic [9:0] INDEX_REJECT_COUNT = 10'd10;
    localparam logic [9:0] INDEX_MALFORMED_COUNT = 10'd11;

    logic        request_sync;
    logic        armed_q;
    logic        acknowledge_q;
    logic        alive_q;
    logic        access;
    logic [9:0]  index;
    logic        read_only;
    logic        locked;
    logic        error;
    logic        write;
    logic [31:0] value;
    logic        response_clk;
    logic [31:0] read_data_q;
    logic        read_error_q;

    logic        control_clk;
    logic        enable_q;
    logic [3:0]  lane_enable_q;
    logic        code_clk;
    logic [15:0] code_q;
    logic        gain_clk;
    logic [3:0]  gain_shift_q;
    logic        preset_clk;
    logic [23:0] preset_index_q;
    logic        preset_q;
    logic        irq_enable_clk;
    logic [2:0]  irq_enable_q;
    logic [2:0]  irq_status_q;
    logic [2:0]  events;
    logic [2:0]  cleared;
    logic        irq_q;
    logic [3:0]  lane_busy_q;
    logic [2:0]  count_clk;
    logic [31:0] done_count_q;
    logic [31:0] reject_count_q;
    logic [31:0] malformed_count_q;

    // Leave the request copy out of reset, so that a request still high from before a core reset never reads as
    // low and arms the core for a stale access
    synchronizer u_request_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (request),
        .q     (request_sync)
    );

    // Perform an access once on the rise of the request, and only after the request was seen low since reset
    assign access = request_sync & armed_q & ~acknowledge_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_q <= 1'b0;
            acknowledge_q <= 1'b0;
            alive_q <= 1'b0;
        end else begin
            alive_q <= 1'b1;
            if (!request_sync) begin
                armed_q <= 1'b1;
                acknowledge_q <= 1'b0;
            end else if (access) begin
                acknowledge_q <= 1'b1;
            end
        end
    end

    // Decode the held address, which stays unchanged while the request is high
    assign index = hold_addr[11:2];
    assign write = hold_write;
    assign read_only = index == INDEX_ID || index == INDEX_STATUS || index == INDEX_TAIL
                       || index == INDEX_DONE_COUNT || index == INDEX_REJECT_COUNT || index == INDEX_MALFORMED_COUNT;
    assign locked = index == INDEX_HEAD || index == INDEX_CODE || index == INDEX_GAIN_SHIFT;
    assign error = hold_addr[1:0] != 2'd0
                   || index > INDEX_MALFORMED_COUNT
                   || (write && read_only)
                   || (write && locked && (enable_q || lane_busy_q != 4'd0));

    always_comb begin
        case (index)
            INDEX_ID: value = IDENTIFIER;
            INDEX_CTRL: value = {24'd0, lane_enable_q, 3'd0, enable_q};
            INDEX_STATUS: value = {24'd0, lane_busy_q, 1'b0, dispatch_busy, full, enable_q};
            INDEX_HEAD: value = {8'd0, head};
            INDEX_TAIL: value = {8'd0, tail};
            INDEX_CODE: value = {16'd0, code_q};
            INDEX_GAIN_SHIFT: value = {28'd0, gain_shift_q};
            INDEX_IRQ_STATUS: value = {29'd0, irq_status_q};
            INDEX_IRQ_ENABLE: value = {29'd0, irq_enable_q};
            INDEX_DONE_COUNT: value = done_count_q;
            INDEX_REJECT_COUNT: value = reject_count_q;
            INDEX_MALFORMED_COUNT: value = malformed_count_q;
            default: value = 32'd0;
        endcase
    end

    // Hold the response for the pclk side, read as zero on an error or a write
    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        read_data_q <= (error || write) ? 32'd0 : value;
        read_error_q <= error;
    end

    // Write the configuration. Every gate below is also open during reset, so that its registers see a clock edge in
    // reset and take their reset values even in a two-state simulation that starts with the reset already low.
    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (~rst_n || (access && write && !error && index == INDEX_CTRL)),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            lane_enable_q <= 4'hF;
        end else begin
            enable_q <= hold_wdata[0];
            lane_enable_q <= hold_wdata[7:4];
        end
    end

    clock_gate u_code_gate (
        .clk         (clk),
        .enable      (~rst_n || (access && write && !error && index == INDEX_CODE)),
        .test_enable (scan_en),
        .gated_clk   (code_clk)
    );

    always_ff @(posedge code_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_q <= 16'h0B3D;
        end else begin
            code_q <= hold_wdata[15:0];
        end
    end

    clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (~rst_n || (access && write && !error && index == INDEX_GAIN_SHIFT)),
        .test_enable (scan_en),
        .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_shift_q <= 4'hF;
        end else begin
            gain_shift_q <= hold_wdata[3:0];
        end
    end

    clock_gate u_irq_enable_gate (
        .clk         (clk),
        .enable      (~rst_n || (access && write && !error && index == INDEX_IRQ_ENABLE)),
        .test_enable (scan_en),
        .gated_clk   (irq_enable_clk)
    );

    always_ff @(posedge irq_enable_clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable_q <= 3'd0;
        end else begin
            irq_enable_q <= hold_wdata[2:0];
        end
    end

    // Pass a head write to the sample unit one edge later, with its own copy of the index
    clock_gate u_preset_gate (
        .clk         (clk),
        .enable      (~rst_n || (access && write && !error && index == INDEX_HEAD)),
        .test_enable (scan_en),
        .gated_clk   (preset_clk)
    );

    always_ff @(posedge preset_clk or negedge rst_n) begin
        if (!rst_n) begin
            preset_index_q <= 24'd0;
        end else begin
            preset_index_q <= hold_wdata[23:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preset_q <= 1'b0;
            lane_busy_q <= 4'd0;
        end else begin
            preset_q <= access && write && !error && index == INDEX_HEAD;
            lane_busy_q <= lane_busy;
        end
    end

    // Set status bits on events and clear them by writing ones; an event in the same cycle wins
    assign events = {done, rejected, malformed};
    assign cleared = (access && write && !error && index == INDEX_IRQ_STATUS) ? hold_wdata[2:0] : 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status_q <= 3'd0;
            irq_q <= 1'b0;
        end else begin
            irq_status_q <= (irq_status_q & ~cleared) | events;
            irq_q <= |(irq_status_q & irq_enable_q);
        end
    end

    // Count events
    for (genvar counter = 0; counter < 3; counter++) begin : g_count_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (~rst_n | events[counter]),
            .test_enable (scan_en),
            .gated_clk   (count_clk[counter])
        );
    end

    always_ff @(posedge count_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            malformed_count_q <= 32'd0;
        end else begin
            malformed_count_q <= malformed_count_q + 32'd1;
        end
    end

    always_ff @(posedge count_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            reject_count_q <= 32'd0;
        end else begin
            reject_count_q <= reject_count_q + 32'd1;
        end
    end

    always_ff @(posedge count_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            done_count_q <= 32'd0;
        end else begin
            done_count_q <= done_count_q + 32'd1;
        end
    end

    assign acknowledge = acknowledge_q;
    assign read_data = read_data_q;
    assign read_error = read_error_q;
    assign alive = alive_q;
    assign irq = irq_q;
    assign enable = enable_q;
    assign lane_enable = lane_enable_q;
    assign code = code_q;
    assign gain_shift = gain_shift_q;
    assign preset = preset_q;
    assign preset_index = preset_index_q;

endmodule
