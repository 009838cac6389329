// Register interface, bus side
module ogp_regs_bus #(
    parameter LANES = 6,
    parameter PIPES = 4
) (
    input  wire         hclk,
    input  wire         bus_reset,
    input  wire         hresetn,
    input  wire         scan_en,
    input  wire         hsel,
    input  wire [11:2]  haddr,
    input  wire         htrans_active,
    input  wire         hwrite,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         push_request,
    input  wire         push_ack_sync,
    output wire [334:0] push_hold,
    input  wire [1:0]   used_gray_sync,
    output wire         snapshot_request,
    input  wire         snapshot_ack_sync,
    input  wire [191:0] counter_hold,
    input  wire         notice_request_sync,
    output wire         notice_ack
);

    localparam [9:0] ADDR_ID = 10'h000;
    localparam [9:0] ADDR_STATUS = 10'h001;
    localparam [9:0] ADDR_COMMAND = 10'h002;
    localparam [9:0] ADDR_PARAMS = 10'h003;
    localparam [9:0] ADDR_ROT0 = 10'h004;
    localparam [9:0] ADDR_TX = 10'h00D;
    localparam [9:0] ADDR_ORIGIN_X = 10'h010;
    localparam [9:0] ADDR_QUANT = 10'h013;
    localparam [9:0] ADDR_SEED = 10'h014;
    localparam [9:0] ADDR_MISSES = 10'h020;

    localparam [31:0] ID_VALUE = 32'h4F475001;
    localparam [3:0] LANES_FIELD = LANES;
    localparam [3:0] PIPES_FIELD = PIPES;

    // Data phase. It is taken from every address phase, in reset too, so
    // that a transfer that arrives in the last cycles of the synchronized
    // reset is held with wait states and completed afterwards. Such a
    // transfer waits two cycles at most, so one still waiting after four
    // is dropped. That clears a data phase left by the power-up state,
    // which would otherwise hold itself through the reset when hready is
    // fed back from hreadyout.
    reg       data_phase;
    reg       data_write;
    reg [9:0] data_addr;
    reg [1:0] reset_waits;

    wire reset_wait = data_phase && bus_reset;

    always @(posedge hclk) begin
        if (!reset_wait) begin
            reset_waits <= 2'd0;
        end else if (reset_waits != 2'd3) begin
            reset_waits <= reset_waits + 2'd1;
        end
    end

    always @(posedge hclk) begin
        if (hready) begin
            data_phase <= hsel && htrans_active;
            data_write <= hwrite;
            data_addr <= haddr;
        end else if (reset_waits == 2'd3) begin
            data_phase <= 1'b0;
        end
    end

    // The ready output is high whenever hresetn is low, from power-up and
    // before any hclk edge, as the bus protocol asks of a slave in reset.
    // The data phase and the synchronized reset are unknown at power-up, so
    // the port itself overrides them. Once hresetn is high, a transfer that
    // arrives while the synchronized reset still holds gets wait states.
    assign hreadyout = !(reset_wait && hresetn);

    wire bus_write = data_phase && data_write && !bus_reset;
    wire status_write = bus_write && data_addr == ADDR_STATUS;
    wire command_write = bus_write && data_addr == ADDR_COMMAND;

    // Configuration registers
    wire [161:0] rotation;
    wire [71:0]  translation;
    wire [59:0]  origin;
    reg  [4:0]   shift;
    reg  [3:0]   levels;
    reg  [31:0]  seed;

    wire config_write = bus_write && data_addr >= ADDR_ROT0 && data_addr <= ADDR_SEED;
    wire config_clk;

    ogp_clock_gate u_config_gate (
        .clk(hclk),
        .enable(config_write || bus_reset),
        .test_enable(scan_en),
        .gated_clk(config_clk)
    );

    genvar index;
    generate
        for (index = 0; index < 9; index = index + 1) begin : g_rotation
            reg [17:0] value;

            always @(posedge config_clk) begin
                if (bus_reset) begin
                    value <= (index % 4 == 0) ? 18'h10000 : 18'h00000;
                end else if (bus_write && data_addr == ADDR_ROT0 + index) begin
                    value <= hwdata[17:0];
                end
            end

            assign rotation[18*index +: 18] = value;
        end

        for (index = 0; index < 3; index = index + 1) begin : g_axis
            reg [23:0] shift_value;
            reg [19:0] origin_value;

            always @(posedge config_clk) begin
                if (bus_reset) begin
                    shift_value <= 24'd0;
                end else if (bus_write && data_addr == ADDR_TX + index) begin
                    shift_value <= hwdata[23:0];
                end
            end

            always @(posedge config_clk) begin
                if (bus_reset) begin
                    origin_value <= 20'd0;
                end else if (bus_write && data_addr == ADDR_ORIGIN_X + index) begin
                    origin_value <= hwdata[19:0];
                end
            end

            assign translation[24*index +: 24] = shift_value;
            assign origin[20*index +: 20] = origin_value;
        end
    endgenerate

    always @(posedge config_clk) begin
        if (bus_reset) begin
            shift <= 5'd0;
            levels <= 4'd10;
        end else if (bus_write && data_addr == ADDR_QUANT) begin
            shift <= hwdata[4:0];
            levels <= hwdata[11:8];
        end
    end

    always @(posedge config_clk) begin
        if (bus_reset) begin
            seed <= 32'd0;
        end else if (bus_write && data_addr == ADDR_SEED) begin
            seed <= hwdata;
        end
    end

    // Settling after the bus reset. A request cut by the reset can still
    // be taken by the core, and its acknowledge and queue count take a few
    // cycles to arrive, so new requests and free entries wait 7 cycles.
    reg [2:0] settle_count;

    always @(posedge hclk) begin
        if (bus_reset) begin
            settle_count <= 3'd7;
        end else if (settle_count != 3'd0) begin
            settle_count <= settle_count - 3'd1;
        end
    end

    wire settling = settle_count != 3'd0;

    // Core reset notice: cancel the push and note the reset
    reg notice_ack_q;

    always @(posedge hclk) begin
        if (bus_reset) begin
            notice_ack_q <= 1'b0;
        end else begin
            notice_ack_q <= notice_request_sync;
        end
    end

    assign notice_ack = notice_ack_q;

    wire notice_start = notice_request_sync && !notice_ack_q;

    // Free configuration entries. The core shows a full queue until its
    // notice has ended, and an invalid Gray code reads as full too.
    reg push_busy;

    wire [1:0] free_in_core = used_gray_sync[1] ? 2'd0 : (used_gray_sync[0] ? 2'd1 : 2'd2);
    wire push_blocked = push_busy || settling;
    wire [1:0] free_entries = push_blocked ? 2'd0 : free_in_core;

    wire push_command = command_write && hwdata[0];
    wire push_accept = push_command && free_entries != 2'd0 && !notice_start;
    wire push_reject = push_command && !push_accept;

    // Push requester
    reg push_request_q;
    reg push_release;

    always @(posedge hclk) begin
        if (bus_reset || notice_start) begin
            push_busy <= 1'b0;
            push_request_q <= 1'b0;
            push_release <= 1'b0;
        end else if (push_accept) begin
            push_busy <= 1'b1;
        end else if (push_busy && !push_request_q && !push_release && !push_ack_sync) begin
            push_request_q <= 1'b1;
        end else if (push_request_q && push_ack_sync) begin
            push_request_q <= 1'b0;
            push_release <= 1'b1;
        end else if (push_release && !push_ack_sync) begin
            push_busy <= 1'b0;
            push_release <= 1'b0;
        end
    end

    assign push_request = push_request_q;

    // Push holding register, left alone by the bus reset
    wire push_hold_clk;
    reg [334:0] push_hold_q;

    ogp_clock_gate u_push_hold_gate (
        .clk(hclk),
        .enable(push_accept),
        .test_enable(scan_en),
        .gated_clk(push_hold_clk)
    );

    always @(posedge push_hold_clk) begin
        push_hold_q <= {seed, levels, shift, origin, translation, rotation};
    end

    assign push_hold = push_hold_q;

    // Snapshot requester
    reg snapshot_busy;
    reg snapshot_request_q;

    wire snapshot_command = command_write && hwdata[1];
    wire snapshot_capture = snapshot_request_q && snapshot_ack_sync;

    always @(posedge hclk) begin
        if (bus_reset) begin
            snapshot_busy <= 1'b0;
        end else if (snapshot_capture) begin
            snapshot_busy <= 1'b0;
        end else if (snapshot_command) begin
            snapshot_busy <= 1'b1;
        end
    end

    always @(posedge hclk) begin
        if (bus_reset) begin
            snapshot_request_q <= 1'b0;
        end else if (snapshot_capture) begin
            snapshot_request_q <= 1'b0;
        end else if (snapshot_busy && !snapshot_ack_sync && !settling) begin
            snapshot_request_q <= 1'b1;
        end
    end

    assign snapshot_request = snapshot_request_q;

    // Snapshot registers
    wire snapshot_clk;
    reg [191:0] snapshot;

    ogp_clock_gate u_snapshot_gate (
        .clk(hclk),
        .enable(snapshot_capture || bus_reset),
        .test_enable(scan_en),
        .gated_clk(snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        if (bus_reset) begin
            snapshot <= 192'd0;
        end else begin
            snapshot <= counter_hold;
        end
    end

    // Sticky status bits, where a new event wins over a clear
    reg core_reset_seen;
    reg push_rejected;

    always @(posedge hclk) begin
        if (bus_reset) begin
            core_reset_seen <= 1'b0;
        end else if (notice_start) begin
            core_reset_seen <= 1'b1;
        end else if (status_write && hwdata[8]) begin
            core_reset_seen <= 1'b0;
        end
    end

    always @(posedge hclk) begin
        if (bus_reset) begin
            push_rejected <= 1'b0;
        end else if (push_reject) begin
            push_rejected <= 1'b1;
        end else if (status_write && hwdata[9]) begin
            push_rejected <= 1'b0;
        end
    end

    // Read data
    wire [31:0] status = {22'd0, push_rejected, core_reset_seen, 4'd0, snapshot_busy, push_busy, free_entries};
    wire [31:0] params = {20'd0, PIPES_FIELD, 4'd0, LANES_FIELD};

    reg [31:0] read_data;

    always @(*) begin
        case (data_addr)
            ADDR_ID: read_data = ID_VALUE;
            ADDR_STATUS: read_data = status;
            ADDR_PARAMS: read_data = params;
            ADDR_ROT0: read_data = {14'd0, rotation[17:0]};
            ADDR_ROT0 + 10'd1: read_data = {14'd0, rotation[35:18]};
            ADDR_ROT0 + 10'd2: read_data = {14'd0, rotation[53:36]};
            ADDR_ROT0 + 10'd3: read_data = {14'd0, rotation[71:54]};
            ADDR_ROT0 + 10'd4: read_data = {14'd0, rotation[89:72]};
            ADDR_ROT0 + 10'd5: read_data = {14'd0, rotation[107:90]};
            ADDR_ROT0 + 10'd6: read_data = {14'd0, rotation[125:108]};
            ADDR_ROT0 + 10'd7: read_data = {14'd0, rotation[143:126]};
            ADDR_ROT0 + 10'd8: read_data = {14'd0, rotation[161:144]};
            ADDR_TX: read_data = {8'd0, translation[23:0]};
            ADDR_TX + 10'd1: read_data = {8'd0, translation[47:24]};
            ADDR_TX + 10'd2: read_data = {8'd0, translation[71:48]};
            ADDR_ORIGIN_X: read_data = {12'd0, origin[19:0]};
            ADDR_ORIGIN_X + 10'd1: read_data = {12'd0, origin[39:20]};
            ADDR_ORIGIN_X + 10'd2: read_data = {12'd0, origin[59:40]};
            ADDR_QUANT: read_data = {20'd0, levels, 3'd0, shift};
            ADDR_SEED: read_data = seed;
            ADDR_MISSES: read_data = snapshot[31:0];
            ADDR_MISSES + 10'd1: read_data = snapshot[63:32];
            ADDR_MISSES + 10'd2: read_data = snapshot[95:64];
            ADDR_MISSES + 10'd3: read_data = snapshot[127:96];
            ADDR_MISSES + 10'd4: read_data = snapshot[159:128];
            ADDR_MISSES + 10'd5: read_data = snapshot[191:160];
            default: read_data = 32'd0;
        endcase
    end

    assign hrdata = read_data;

endmodule
