// Builder read-modify-write pipe
module ogp_builder_pipe #(
    parameter DEPTH = 6
) (
    input  wire         clk,
    input  wire         busy_clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         building,

    input  wire         enqueue,
    input  wire [3:0]   group_valid,
    input  wire [3:0]   group_bank,
    input  wire [135:0] group_entries,
    output wire         fits,
    output wire         idle,
    output wire         quiet,
    output wire         overflow,

    output wire [1:0]   bank_ce,
    output wire [1:0]   bank_we,
    output wire [15:0]  bank_addr,
    output wire [127:0] bank_wdata,
    input  wire [127:0] bank_rdata
);

    // Bank queues
    wire        fits0;
    wire        fits1;
    wire        head_valid0;
    wire        head_valid1;
    wire [33:0] head0;
    wire [33:0] head1;
    wire        dequeue0;
    wire        dequeue1;

    ogp_builder_queue #(.DEPTH(DEPTH)) u_queue0 (
        .clk(clk),
        .busy_clk(busy_clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .enqueue(enqueue),
        .select(group_valid & ~group_bank),
        .entries(group_entries),
        .fits(fits0),
        .dequeue(dequeue0),
        .head_valid(head_valid0),
        .head(head0)
    );

    ogp_builder_queue #(.DEPTH(DEPTH)) u_queue1 (
        .clk(clk),
        .busy_clk(busy_clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .enqueue(enqueue),
        .select(group_valid & group_bank),
        .entries(group_entries),
        .fits(fits1),
        .dequeue(dequeue1),
        .head_valid(head_valid1),
        .head(head1)
    );

    assign fits = fits0 & fits1;

    // Write stage and the word written before it
    reg         write_valid;
    reg         write_changed;
    reg         write_bank;
    reg  [7:0]  write_addr;
    reg  [63:0] write_word;
    reg  [63:0] last_word;

    wire write_bank0 = write_changed & ~write_bank;
    wire write_bank1 = write_changed & write_bank;

    // Issue one read a cycle, never to the bank being written
    reg  last_pick;

    wire ready0 = building & head_valid0 & ~write_bank0;
    wire ready1 = building & head_valid1 & ~write_bank1;
    wire pick1 = ready1 & (~ready0 | ~last_pick);
    wire issue = ready0 | ready1;

    assign dequeue0 = ready0 & ~pick1;
    assign dequeue1 = pick1;

    always @(posedge busy_clk) begin
        if (core_reset) begin
            last_pick <= 1'b0;
        end else if (issue) begin
            last_pick <= pick1;
        end
    end

    // Return stage
    reg         return_valid;
    reg         return_bank;
    reg  [33:0] return_entry;

    always @(posedge busy_clk) begin
        return_bank <= pick1;
        return_entry <= pick1 ? head1 : head0;
    end

    // Modify stage
    reg         modify_valid;
    reg         modify_bank;
    reg  [33:0] modify_entry;
    reg  [63:0] modify_rdata;
    reg         forward_write;
    reg         forward_last;

    wire [7:0] return_addr = return_entry[33:26];
    wire [7:0] modify_addr = modify_entry[33:26];

    // Compare a cycle ahead with the two writes that the read could not see
    always @(posedge busy_clk) begin
        modify_bank <= return_bank;
        modify_entry <= return_entry;
        modify_rdata <= return_bank ? bank_rdata[127:64] : bank_rdata[63:0];
        forward_write <= modify_valid & (modify_bank == return_bank) & (modify_addr == return_addr);
        forward_last <= write_valid & (write_bank == return_bank) & (write_addr == return_addr);
    end

    wire [63:0] base = forward_write ? write_word : (forward_last ? last_word : modify_rdata);
    wire [22:0] tag = modify_entry[25:3];
    wire [7:0]  child_bit = 8'd1 << modify_entry[2:0];
    wire [31:0] way0 = base[31:0];
    wire [31:0] way1 = base[63:32];
    wire [31:0] fresh = {1'b1, tag, child_bit};

    wire hit0 = way0[31] & (way0[30:8] == tag);
    wire hit1 = way1[31] & (way1[30:8] == tag);
    wire full = ~hit0 & ~hit1 & way0[31] & way1[31];
    wire fill0 = ~hit0 & ~hit1 & ~way0[31];
    wire fill1 = ~hit0 & ~hit1 & way0[31] & ~way1[31];
    wire set0 = hit0 & ((way0[7:0] & child_bit) == 8'd0);
    wire set1 = ~hit0 & hit1 & ((way1[7:0] & child_bit) == 8'd0);

    wire [31:0] new_way0 = fill0 ? fresh : (way0 | (hit0 ? {24'd0, child_bit} : 32'd0));
    wire [31:0] new_way1 = fill1 ? fresh : (way1 | ((~hit0 & hit1) ? {24'd0, child_bit} : 32'd0));

    always @(posedge busy_clk) begin
        write_bank <= modify_bank;
        write_addr <= modify_addr;
        write_word <= {new_way1, new_way0};
        last_word <= write_word;
    end

    reg overflow_q;

    // Skip the write when the word does not change, which frees the bank for a read
    always @(posedge busy_clk) begin
        if (core_reset) begin
            return_valid <= 1'b0;
            modify_valid <= 1'b0;
            write_valid <= 1'b0;
            write_changed <= 1'b0;
            overflow_q <= 1'b0;
        end else begin
            return_valid <= issue;
            modify_valid <= return_valid;
            write_valid <= modify_valid;
            write_changed <= modify_valid & (fill0 | fill1 | set0 | set1);
            overflow_q <= modify_valid & full;
        end
    end

    assign overflow = overflow_q;
    assign idle = ~head_valid0 & ~head_valid1 & ~return_valid & ~modify_valid & ~write_changed;
    assign quiet = ~write_valid & ~overflow_q;

    // Bank ports
    assign bank_ce[0] = write_bank0 | dequeue0;
    assign bank_we[0] = write_bank0;
    assign bank_addr[7:0] = write_bank0 ? write_addr : head0[33:26];
    assign bank_wdata[63:0] = write_word;
    assign bank_ce[1] = write_bank1 | dequeue1;
    assign bank_we[1] = write_bank1;
    assign bank_addr[15:8] = write_bank1 ? write_addr : head1[33:26];
    assign bank_wdata[127:64] = write_word;

endmodule
