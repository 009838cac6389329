// Reorder buffer of eight beats
module ogp_reorder #(
    parameter LANES = 6
) (
    input  wire               clk,
    input  wire               lookup_clk,
    input  wire               core_reset,
    input  wire               scan_en,

    output wire               alloc_ready,
    output wire [2:0]         alloc_index,
    input  wire               alloc_fill,
    input  wire               alloc_valid,
    input  wire [7:0]         alloc_mask,
    input  wire [7:0]         alloc_lookup,
    input  wire               alloc_last,
    input  wire [47:0]        alloc_neighbors,

    input  wire [7:0]         skip_done,

    input  wire [LANES-1:0]   write_valid,
    input  wire [LANES*6-1:0] write_address,
    input  wire [LANES-1:0]   write_hit,
    input  wire [LANES*8-1:0] write_occupancy,

    output wire               head_valid,
    input  wire               head_ready,
    output wire [7:0]         head_mask,
    output wire               head_last,
    output wire [47:0]        head_neighbors,
    output wire [7:0]         head_hit,
    output wire [63:0]        head_occupancy,
    output wire               idle
);

    integer entry;
    integer slot;
    integer lane;

    // Entries
    reg [7:0]   used;
    reg [63:0]  mask;
    reg [63:0]  lookup;
    reg [7:0]   last;
    reg [383:0] neighbors;
    reg [63:0]  done;

    // Each entry's results load on the clock of its own gate
    /* verilator lint_off MULTIDRIVEN */
    reg [63:0]  hit;
    reg [511:0] occupancy;
    /* verilator lint_on MULTIDRIVEN */

    reg [2:0] tail;
    reg [7:0] head;

    assign alloc_index = tail;
    assign alloc_ready = ~used[tail];

    wire release_head = head_valid & head_ready;

    // Fill the free tail entry from the input register every cycle, so that
    // the late take only moves the tail
    wire [7:0] fill;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_fill
            localparam [2:0] ENTRY = e;
            assign fill[e] = alloc_fill & ~used[e] & (tail == ENTRY);
        end
    endgenerate

    // Decode the lane writes by entry and slot
    reg [63:0]  write_select;
    reg [63:0]  write_hit_select;
    reg [511:0] write_occupancy_select;

    always @* begin
        write_select = 64'd0;
        write_hit_select = 64'd0;
        write_occupancy_select = 512'd0;
        for (slot = 0; slot < 64; slot = slot + 1) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (write_valid[lane] && write_address[6*lane +: 6] == slot[5:0]) begin
                    write_select[slot] = 1'b1;
                    write_hit_select[slot] = write_hit_select[slot] | write_hit[lane];
                    write_occupancy_select[8*slot +: 8] = write_occupancy_select[8*slot +: 8] | write_occupancy[8*lane +: 8];
                end
            end
        end
    end

    // Write the lookup results, through a clock gate for each entry
    genvar r;
    genvar w;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_result
            wire result_clk;

            ogp_clock_gate u_result_gate (
                .clk(clk),
                .enable(|write_select[8*r +: 8]),
                .test_enable(scan_en),
                .gated_clk(result_clk)
            );

            for (w = 0; w < 8; w = w + 1) begin : g_slot
                always @(posedge result_clk) begin
                    if (write_select[8*r+w]) begin
                        hit[8*r+w] <= write_hit_select[8*r+w];
                        occupancy[64*r+8*w +: 8] <= write_occupancy_select[64*r+8*w +: 8];
                    end
                end
            end
        end
    endgenerate

    // Open an entry for each hashed beat
    always @(posedge lookup_clk) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            if (fill[entry]) begin
                mask[8*entry +: 8] <= alloc_mask;
                lookup[8*entry +: 8] <= alloc_lookup;
                last[entry] <= alloc_last;
                neighbors[48*entry +: 48] <= alloc_neighbors;
            end
        end
    end

    // Mark slots done as lanes write, and those with no lookup when the
    // window marks the entry, which it does only while the beat's set is
    // active, so that no context beat goes out before its tile is built
    always @(posedge lookup_clk) begin
        for (entry = 0; entry < 8; entry = entry + 1) begin
            if (fill[entry]) begin
                done[8*entry +: 8] <= 8'd0;
            end else if (skip_done[entry]) begin
                done[8*entry +: 8] <= done[8*entry +: 8] | write_select[8*entry +: 8] | ~lookup[8*entry +: 8];
            end else begin
                done[8*entry +: 8] <= done[8*entry +: 8] | write_select[8*entry +: 8];
            end
        end
    end

    always @(posedge lookup_clk) begin
        if (core_reset) begin
            used <= 8'd0;
            tail <= 3'd0;
            head <= 8'd1;
        end else begin
            for (entry = 0; entry < 8; entry = entry + 1) begin
                if (alloc_valid && tail == entry[2:0]) begin
                    used[entry] <= 1'b1;
                end else if (release_head && head[entry]) begin
                    used[entry] <= 1'b0;
                end
            end
            if (alloc_valid) begin
                tail <= tail + 3'd1;
            end
            if (release_head) begin
                head <= {head[6:0], head[7]};
            end
        end
    end

    // Release the head entry once all its slots are done
    reg [7:0]  head_used;
    reg [7:0]  head_lookup;
    reg [7:0]  head_done;
    reg [7:0]  head_mask_select;
    reg        head_last_select;
    reg [47:0] head_neighbors_select;
    reg [7:0]  head_hit_select;
    reg [63:0] head_result;

    always @* begin
        head_used = 8'd0;
        head_lookup = 8'd0;
        head_done = 8'd0;
        head_mask_select = 8'd0;
        head_last_select = 1'b0;
        head_neighbors_select = 48'd0;
        head_hit_select = 8'd0;
        head_result = 64'd0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            head_used[entry] = head[entry] & used[entry];
            head_lookup = head_lookup | ({8{head[entry]}} & lookup[8*entry +: 8]);
            head_done = head_done | ({8{head[entry]}} & done[8*entry +: 8]);
            head_mask_select = head_mask_select | ({8{head[entry]}} & mask[8*entry +: 8]);
            head_last_select = head_last_select | (head[entry] & last[entry]);
            head_neighbors_select = head_neighbors_select | ({48{head[entry]}} & neighbors[48*entry +: 48]);
            head_hit_select = head_hit_select | ({8{head[entry]}} & hit[8*entry +: 8]);
            head_result = head_result | ({64{head[entry]}} & occupancy[64*entry +: 64]);
        end
    end

    assign head_valid = (|head_used) & (&head_done);
    assign idle = used == 8'd0;
    assign head_mask = head_mask_select;
    assign head_last = head_last_select;
    assign head_neighbors = head_neighbors_select;
    assign head_hit = head_hit_select & head_lookup;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            assign head_occupancy[8*s +: 8] = head_result[8*s +: 8] & {8{head_lookup[s]}};
        end
    endgenerate

endmodule
