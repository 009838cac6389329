// Builder bank queue
module ogp_builder_queue #(
    parameter DEPTH = 6
) (
    input  wire         clk,
    input  wire         busy_clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         enqueue,
    input  wire [3:0]   select,
    input  wire [135:0] entries,
    output wire         fits,

    input  wire         dequeue,
    output wire         head_valid,
    output wire [33:0]  head
);

    reg  [34*DEPTH-1:0] slots;
    reg  [3:0]          count;
    reg  [3:0]          free;

    // Rank the selected entries in group order
    wire [3:0] rank0 = 4'd0;
    wire [3:0] rank1 = {3'd0, select[0]};
    wire [3:0] rank2 = rank1 + {3'd0, select[1]};
    wire [3:0] rank3 = rank2 + {3'd0, select[2]};
    wire [3:0] incoming = rank3 + {3'd0, select[3]};

    // Admit a group only when all of its entries fit. The free count is taken
    // before this cycle's dequeue, to keep the issue logic off this path.
    assign fits = incoming <= free;

    wire [3:0] base = count - {3'd0, dequeue};
    wire [3:0] count_next = enqueue ? base + incoming : base;

    wire [3:0] position0 = base + rank0;
    wire [3:0] position1 = base + rank1;
    wire [3:0] position2 = base + rank2;
    wire [3:0] position3 = base + rank3;

    // Gate the slots
    wire slots_clk;

    ogp_clock_gate u_slots_gate (
        .clk(clk),
        .enable((enqueue & (|select)) | dequeue),
        .test_enable(scan_en),
        .gated_clk(slots_clk)
    );

    // Shift toward the head and write new entries behind the survivors
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : slot
            wire [33:0] behind;

            if (index < DEPTH - 1) begin : inner
                assign behind = slots[34*index+67:34*index+34];
            end else begin : tail
                assign behind = slots[34*index+33:34*index];
            end

            always @(posedge slots_clk) begin
                if (enqueue & select[0] & (position0 == index)) begin
                    slots[34*index+33:34*index] <= entries[33:0];
                end else if (enqueue & select[1] & (position1 == index)) begin
                    slots[34*index+33:34*index] <= entries[67:34];
                end else if (enqueue & select[2] & (position2 == index)) begin
                    slots[34*index+33:34*index] <= entries[101:68];
                end else if (enqueue & select[3] & (position3 == index)) begin
                    slots[34*index+33:34*index] <= entries[135:102];
                end else if (dequeue) begin
                    slots[34*index+33:34*index] <= behind;
                end
            end
        end
    endgenerate

    always @(posedge busy_clk) begin
        if (core_reset) begin
            count <= 4'd0;
            free <= DEPTH;
        end else begin
            count <= count_next;
            free <= DEPTH - count_next;
        end
    end

    assign head_valid = count != 4'd0;
    assign head = slots[33:0];

endmodule
