// Staging FIFO
module ogp_stage (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        scan_en,

    input  wire        stage_valid,
    output wire        stage_ready,
    input  wire [63:0] stage_word,

    output wire        build_valid,
    input  wire        build_ready,
    output wire [63:0] build_word
);

    reg  [7:0] write_pointer;
    reg  [7:0] read_pointer;
    reg  [8:0] stored;
    reg  [8:0] total;
    reg        read_pending;
    reg        read_odd;
    reg  [1:0] output_count;

    assign stage_ready = ~total[8];

    wire write_issue = stage_valid & stage_ready;
    wire build_pop = build_valid & build_ready;

    // Prefetch while the output queue has room for every read in flight
    wire read_wanted = (stored != 9'd0) & ({1'b0, output_count} + {2'b00, read_pending} < 3'd3);

    // Give the macro to the write and hold the read a cycle. Motion
    // compensation has no slack for a stalled word at one point every three
    // cycles, while the reads still get two cycles in three from a backlog.
    wire collision = write_issue & (read_pointer[0] == write_pointer[0]);
    wire read_issue = read_wanted & ~collision;

    // Even and odd macros
    wire        even_ce = (write_issue & ~write_pointer[0]) | (read_issue & ~read_pointer[0]);
    wire        even_we = write_issue & ~write_pointer[0];
    wire [6:0]  even_addr = even_we ? write_pointer[7:1] : read_pointer[7:1];
    wire        odd_ce = (write_issue & write_pointer[0]) | (read_issue & read_pointer[0]);
    wire        odd_we = write_issue & write_pointer[0];
    wire [6:0]  odd_addr = odd_we ? write_pointer[7:1] : read_pointer[7:1];
    wire [63:0] even_rdata;
    wire [63:0] odd_rdata;

    ogp_sram_128x64 u_even (
        .clk(clk),
        .ce(even_ce),
        .we(even_we),
        .addr(even_addr),
        .wdata(stage_word),
        .rdata(even_rdata)
    );

    ogp_sram_128x64 u_odd (
        .clk(clk),
        .ce(odd_ce),
        .we(odd_we),
        .addr(odd_addr),
        .wdata(stage_word),
        .rdata(odd_rdata)
    );

    // Pointers and counts
    always @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            stored <= 9'd0;
            total <= 9'd0;
            read_pending <= 1'b0;
        end else begin
            if (write_issue) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (read_issue) begin
                read_pointer <= read_pointer + 8'd1;
            end
            stored <= stored + {8'd0, write_issue} - {8'd0, read_issue};
            total <= total + {8'd0, write_issue} - {8'd0, build_pop};
            read_pending <= read_issue;
        end
    end

    always @(posedge clk) begin
        if (read_issue) begin
            read_odd <= read_pointer[0];
        end
    end

    // Output queue
    wire [63:0] read_word = read_odd ? odd_rdata : even_rdata;
    wire [1:0]  queue_slot = output_count - {1'b0, build_pop};

    reg  [63:0] queue0;
    reg  [63:0] queue1;
    reg  [63:0] queue2;

    wire queue0_clk;
    wire queue1_clk;
    wire queue2_clk;

    ogp_clock_gate u_queue0_gate (
        .clk(clk),
        .enable((read_pending & (queue_slot == 2'd0)) | build_pop),
        .test_enable(scan_en),
        .gated_clk(queue0_clk)
    );

    ogp_clock_gate u_queue1_gate (
        .clk(clk),
        .enable((read_pending & (queue_slot == 2'd1)) | build_pop),
        .test_enable(scan_en),
        .gated_clk(queue1_clk)
    );

    ogp_clock_gate u_queue2_gate (
        .clk(clk),
        .enable(read_pending & (queue_slot == 2'd2)),
        .test_enable(scan_en),
        .gated_clk(queue2_clk)
    );

    always @(posedge queue0_clk) begin
        if (read_pending & (queue_slot == 2'd0)) begin
            queue0 <= read_word;
        end else begin
            queue0 <= queue1;
        end
    end

    always @(posedge queue1_clk) begin
        if (read_pending & (queue_slot == 2'd1)) begin
            queue1 <= read_word;
        end else begin
            queue1 <= queue2;
        end
    end

    always @(posedge queue2_clk) begin
        queue2 <= read_word;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            output_count <= 2'd0;
        end else begin
            output_count <= queue_slot + {1'b0, read_pending};
        end
    end

    assign build_valid = output_count != 2'd0;
    assign build_word = queue0;

endmodule
