// Lookup window and bank arbitration
module ogp_arbiter #(
    parameter LANES = 6
) (
    input  wire                       clk,
    input  wire                       core_reset,
    input  wire [5:0]                 set_state,

    input  wire [271:0]               window_hash,
    input  wire                       incoming_valid,
    input  wire [7:0]                 incoming_lookup,
    input  wire                       incoming_first,
    input  wire                       incoming_last,
    input  wire [2:0]                 incoming_tile,
    input  wire [2:0]                 incoming_index,
    output wire                       advance,

    output wire [7:0]                 lookup_ce,
    output wire [63:0]                lookup_addr,
    output wire [LANES*(9-LANES)-1:0] lane_grant,
    output reg  [231:0]               request,

    output reg                        window_activate,
    output reg                        window_release
);

    // The youngest window position is the hasher output itself
    localparam WINDOW = (LANES == 7) ? 3 : 2;
    localparam HEAD = WINDOW - 1;
    localparam NODES = 8 * WINDOW;
    localparam SPAN = 9 - LANES;
    localparam [3:0] LANE_COUNT = LANES[3:0];
    localparam LAST = SPAN - 1;
    localparam [2:0] LAST_OFFSET = LAST[2:0];
    localparam [2:0] BUILT = 3'd3;

    genvar n;
    genvar b;
    genvar c;
    genvar k;
    integer i;
    integer j;

    // Window positions
    reg [HEAD*272-1:0] held_hash;
    reg [WINDOW-1:0]   present;
    reg [NODES-1:0]    pending;
    reg [WINDOW-1:0]   first;
    reg [WINDOW-1:0]   last;
    reg [WINDOW*3-1:0] tile;
    reg [WINDOW*3-1:0] index;
    reg [WINDOW-1:0]   eligible;

    wire [NODES*34-1:0] node_hash = {window_hash, held_hash};

    // Split requests by bank
    wire [NODES-1:0]   node_request;
    wire [8*NODES-1:0] bank_request;
    wire [8*NODES-1:0] older_request;
    wire [8*NODES-1:0] winner;
    wire [7:0]         bank_busy;

    generate
        for (n = 0; n < NODES; n = n + 1) begin : g_node
            assign node_request[n] = pending[n] & eligible[n / 8];
            for (b = 0; b < 8; b = b + 1) begin : g_bank
                localparam [2:0] BANK = b;
                assign bank_request[b*NODES+n] = node_request[n] & (node_hash[34*n +: 3] == BANK);
            end
        end

        // Find the oldest requester of each bank
        for (b = 0; b < 8; b = b + 1) begin : g_oldest
            assign older_request[b*NODES] = 1'b0;
            for (n = 1; n < NODES; n = n + 1) begin : g_prefix
                assign older_request[b*NODES+n] = |bank_request[b*NODES +: n];
            end
            assign winner[b*NODES +: NODES] = bank_request[b*NODES +: NODES] & ~older_request[b*NODES +: NODES];
            assign bank_busy[b] = |bank_request[b*NODES +: NODES];
        end
    endgenerate

    // Drive the macro address straight from the winner. Every bank with a
    // request is read, granted or not, so that the lane limit stays off the
    // enable path. A read that gets no lane is dropped.
    reg [63:0] address_select;

    always @* begin
        address_select = 64'd0;
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < NODES; j = j + 1) begin
                address_select[8*i +: 8] = address_select[8*i +: 8] | ({8{winner[i*NODES+j]}} & node_hash[34*j+3 +: 8]);
            end
        end
    end

    assign lookup_ce = bank_busy;
    assign lookup_addr = address_select;

    // Order the busy banks by the age of their winners, with
    // precedes[8*b+c] set when bank c's winner is older than bank b's
    wire [63:0] precedes;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_order_row
            assign precedes[9*b] = 1'b0;
            for (c = b + 1; c < 8; c = c + 1) begin : g_order_column
                wire c_first = |(winner[b*NODES +: NODES] & older_request[c*NODES +: NODES]);
                assign precedes[8*b+c] = c_first;
                assign precedes[8*c+b] = bank_busy[b] & ~c_first;
            end
        end
    endgenerate

    // Grant the oldest LANES winners
    reg [7:0] granted;
    reg [3:0] rank;

    always @* begin
        for (i = 0; i < 8; i = i + 1) begin
            rank = 4'd0;
            for (j = 0; j < 8; j = j + 1) begin
                rank = rank + {3'd0, precedes[8*i+j]};
            end
            granted[i] = bank_busy[i] & (rank < LANE_COUNT);
        end
    end

    // Lane k serves one of banks k to k+SPAN-1. Bank b goes to lane b less
    // the ungranted banks below it, capped at SPAN-1, which keeps the
    // assignment one to one.
    reg [3:0]      skipped;
    reg [8*3-1:0]  shift;

    always @* begin
        skipped = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            shift[3*i +: 3] = (skipped > {1'b0, LAST_OFFSET}) ? LAST_OFFSET : skipped[2:0];
            skipped = skipped + {3'd0, ~granted[i]};
        end
    end

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            for (c = 0; c < SPAN; c = c + 1) begin : g_choice
                localparam [2:0] OFFSET = c;
                assign lane_grant[k*SPAN+c] = granted[k+c] & (shift[3*(k+c) +: 3] == OFFSET);
            end
        end
    endgenerate

    // Nodes served this cycle
    reg [NODES-1:0] served;

    always @* begin
        for (j = 0; j < NODES; j = j + 1) begin
            served[j] = 1'b0;
            for (i = 0; i < 8; i = i + 1) begin
                served[j] = served[j] | (winner[i*NODES+j] & granted[i]);
            end
        end
    end

    wire [NODES-1:0] pending_after = pending & ~served;

    // Latch each bank's request for its lane: {beat index, slot, tag}
    reg [231:0] request_select;

    always @* begin
        request_select = 232'd0;
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < NODES; j = j + 1) begin
                request_select[29*i +: 29] = request_select[29*i +: 29]
                    | ({29{winner[i*NODES+j]}} & {index[3*(j/8) +: 3], j[2:0], node_hash[34*j+11 +: 23]});
            end
        end
    end

    always @(posedge clk) begin
        request <= request_select;
    end

    // The oldest beat is done when every pending node of it is granted this
    // cycle, that is when no two share a bank and there are at most LANES.
    // This is worked out from the registers, not from the grants, because
    // it enables the hashers and the window shift.
    reg       oldest_conflict;
    reg [3:0] oldest_count;

    always @* begin
        oldest_conflict = 1'b0;
        oldest_count = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            oldest_count = oldest_count + {3'd0, pending[i]};
            for (j = i + 1; j < 8; j = j + 1) begin
                oldest_conflict = oldest_conflict | (pending[i] & pending[j] & (held_hash[34*i +: 3] == held_hash[34*j +: 3]));
            end
        end
    end

    wire oldest_done = present[0] & eligible[0] & ~oldest_conflict & (oldest_count <= LANE_COUNT);

    // Close the gap at the lowest free position
    wire [WINDOW-1:0] vacate;
    wire [WINDOW-1:0] shift_down;

    assign vacate[0] = ~present[0] | oldest_done;
    assign shift_down[0] = vacate[0];

    generate
        for (k = 1; k < WINDOW; k = k + 1) begin : g_vacate
            assign vacate[k] = ~present[k];
            assign shift_down[k] = shift_down[k-1] | vacate[k];
        end
    endgenerate

    assign advance = shift_down[HEAD];

    // Tile activation and release
    reg       tile_open;
    reg       tile_active;
    reg [2:0] active_tile;
    reg       release_pending;

    wire [2:0] oldest_state = tile[0] ? set_state[5:3] : set_state[2:0];
    wire activate_now = present[0] & first[0] & ~tile_open & (oldest_state == BUILT);
    wire release_now = oldest_done & last[0];

    wire active_next = window_activate | (tile_active & ~release_now);

    always @(posedge clk) begin
        if (activate_now) begin
            active_tile <= tile[2:0];
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            tile_open <= 1'b0;
            tile_active <= 1'b0;
            release_pending <= 1'b0;
            window_activate <= 1'b0;
            window_release <= 1'b0;
        end else begin
            tile_open <= activate_now | (tile_open & ~release_pending);
            tile_active <= active_next;
            release_pending <= release_now;
            window_activate <= activate_now;
            window_release <= release_pending;
        end
    end

    // Next window contents
    reg [WINDOW-1:0]   present_next;
    reg [NODES-1:0]    pending_next;
    reg [WINDOW-1:0]   first_next;
    reg [WINDOW-1:0]   last_next;
    reg [WINDOW*3-1:0] tile_next;
    reg [WINDOW*3-1:0] index_next;
    reg [WINDOW-1:0]   eligible_next;

    always @* begin
        for (i = 0; i < HEAD; i = i + 1) begin
            if (shift_down[i]) begin
                present_next[i] = present[i+1];
                pending_next[8*i +: 8] = pending_after[8*(i+1) +: 8];
                first_next[i] = first[i+1];
                last_next[i] = last[i+1];
                tile_next[3*i +: 3] = tile[3*(i+1) +: 3];
                index_next[3*i +: 3] = index[3*(i+1) +: 3];
            end else begin
                present_next[i] = present[i];
                pending_next[8*i +: 8] = pending_after[8*i +: 8];
                first_next[i] = first[i];
                last_next[i] = last[i];
                tile_next[3*i +: 3] = tile[3*i +: 3];
                index_next[3*i +: 3] = index[3*i +: 3];
            end
        end
        if (advance) begin
            present_next[HEAD] = incoming_valid;
            pending_next[8*HEAD +: 8] = incoming_valid ? incoming_lookup : 8'd0;
            first_next[HEAD] = incoming_first;
            last_next[HEAD] = incoming_last;
            tile_next[3*HEAD +: 3] = incoming_tile;
            index_next[3*HEAD +: 3] = incoming_index;
        end else begin
            present_next[HEAD] = present[HEAD];
            pending_next[8*HEAD +: 8] = pending_after[8*HEAD +: 8];
            first_next[HEAD] = first[HEAD];
            last_next[HEAD] = last[HEAD];
            tile_next[3*HEAD +: 3] = tile[3*HEAD +: 3];
            index_next[3*HEAD +: 3] = index[3*HEAD +: 3];
        end
        for (i = 0; i < WINDOW; i = i + 1) begin
            eligible_next[i] = active_next & present_next[i] & (tile_next[3*i +: 3] == active_tile);
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            present <= {WINDOW{1'b0}};
            pending <= {NODES{1'b0}};
            eligible <= {WINDOW{1'b0}};
        end else begin
            present <= present_next;
            pending <= pending_next;
            eligible <= eligible_next;
        end
    end

    always @(posedge clk) begin
        first <= first_next;
        last <= last_next;
        tile <= tile_next;
        index <= index_next;
    end

    // Move the held hashes down with their beats
    generate
        for (k = 0; k < HEAD; k = k + 1) begin : g_hold
            always @(posedge clk) begin
                if (shift_down[k]) begin
                    held_hash[272*k +: 272] <= node_hash[272*(k+1) +: 272];
                end
            end
        end
    endgenerate

endmodule
