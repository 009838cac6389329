// Lookup window and bank arbitration
module ogp_arbiter #(
    parameter LANES = 6
) (
    input  wire                       clk,
    input  wire                       core_reset,
    input  wire [5:0]                 set_state,

    input  wire [271:0]               window_hash,
    input  wire [63:0]                window_banks,
    input  wire [27:0]                window_pairs,
    input  wire                       incoming_valid,
    input  wire [7:0]                 incoming_lookup,
    input  wire                       incoming_last,
    input  wire [2:0]                 incoming_tile,
    input  wire [2:0]                 incoming_index,
    output wire                       advance,

    output wire [7:0]                 lookup_ce,
    output wire [63:0]                lookup_addr,
    output wire [7:0]                 lookup_set,
    output wire [LANES*(9-LANES)-1:0] lane_select,
    output reg  [231:0]               request,

    output reg  [1:0]                 window_activate,
    output reg  [1:0]                 window_release,
    output reg  [7:0]                 skip_done,
    output wire                       idle
);

    // The youngest window position is the hasher output itself
    localparam WINDOW = (LANES == 7) ? 3 : 2;
    localparam HEAD = WINDOW - 1;
    localparam NODES = 8 * WINDOW;
    localparam TREE = (WINDOW == 3) ? 32 : 16;
    localparam SPAN = 9 - LANES;
    localparam [3:0] LANE_COUNT = LANES[3:0];
    localparam LAST = SPAN - 1;
    localparam [2:0] LAST_OFFSET = LAST[2:0];
    localparam [2:0] BUILT = 3'd3;

    genvar n;
    genvar b;
    genvar k;
    integer i;
    integer j;
    integer pair;

    // Window positions
    reg [HEAD*272-1:0] held_hash;
    reg [HEAD*64-1:0]  held_banks;
    reg [HEAD*28-1:0]  held_pairs;
    reg [WINDOW-1:0]   present;
    reg [NODES-1:0]    pending;
    reg [NODES-1:0]    requesting;
    reg [WINDOW-1:0]   last;
    reg [WINDOW*3-1:0] tile;
    reg [WINDOW*3-1:0] index;
    reg [WINDOW-1:0]   eligible;
    reg [WINDOW-1:0]   marked;

    wire [NODES*34-1:0] node_hash = {window_hash, held_hash};
    wire [NODES*8-1:0]  node_banks = {window_banks, held_banks};

    // Split requests by bank
    wire [8*NODES-1:0] bank_request;
    wire [8*NODES-1:0] older_request;
    wire [8*NODES-1:0] winner;
    wire [7:0]         bank_busy;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            for (n = 0; n < NODES; n = n + 1) begin : g_node
                assign bank_request[b*NODES+n] = requesting[n] & node_banks[8*n+b];
            end

            // Find the oldest requester
            assign older_request[b*NODES] = 1'b0;
            for (n = 1; n < NODES; n = n + 1) begin : g_prefix
                assign older_request[b*NODES+n] = |bank_request[b*NODES +: n];
            end
            assign winner[b*NODES +: NODES] = bank_request[b*NODES +: NODES] & ~older_request[b*NODES +: NODES];
        end
    endgenerate

    // Drive the macro address straight from the window. Every bank with a
    // request is read, granted or not, so that the lane limit stays off the
    // enable path. A read that gets no lane is dropped. The address is taken
    // by a tree of two-way selects, older half first, which is shallower
    // than a one-hot select behind the oldest-requester search. The set of
    // the node's tile goes with the address, because the tiles of both sets
    // can be active at once.
    wire [63:0] address_select;
    wire [7:0]  set_select;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_address
            wire [2*TREE-2:0]     tree_valid;
            wire [9*(2*TREE-1)-1:0] tree_address;

            for (n = 0; n < TREE; n = n + 1) begin : g_leaf
                if (n < NODES) begin : g_node
                    assign tree_valid[TREE-1+n] = bank_request[b*NODES+n];
                    assign tree_address[9*(TREE-1+n) +: 9] = {tile[3*(n/8)], node_hash[34*n+3 +: 8]};
                end else begin : g_pad
                    assign tree_valid[TREE-1+n] = 1'b0;
                    assign tree_address[9*(TREE-1+n) +: 9] = 9'd0;
                end
            end

            for (n = 0; n < TREE - 1; n = n + 1) begin : g_join
                assign tree_valid[n] = tree_valid[2*n+1] | tree_valid[2*n+2];
                assign tree_address[9*n +: 9] = tree_valid[2*n+1] ? tree_address[9*(2*n+1) +: 9] : tree_address[9*(2*n+2) +: 9];
            end

            assign address_select[8*b +: 8] = tree_address[7:0];
            assign set_select[b] = tree_address[8];
            assign bank_busy[b] = tree_valid[0];
        end
    endgenerate

    assign lookup_ce = bank_busy;
    assign lookup_addr = address_select;
    assign lookup_set = set_select;

    // A winner is granted when fewer than LANES banks have an older
    // requester, since each of those banks has an older winner
    reg [NODES-1:0] within_limit;
    reg [3:0]       banks_ahead;

    always @* begin
        for (j = 0; j < NODES; j = j + 1) begin
            banks_ahead = 4'd0;
            for (i = 0; i < 8; i = i + 1) begin
                banks_ahead = banks_ahead + {3'd0, older_request[i*NODES+j]};
            end
            within_limit[j] = banks_ahead < LANE_COUNT;
        end
    end

    reg [NODES-1:0] served;
    reg [7:0]       granted;

    always @* begin
        served = {NODES{1'b0}};
        granted = 8'd0;
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < NODES; j = j + 1) begin
                served[j] = served[j] | (winner[i*NODES+j] & within_limit[j]);
                granted[i] = granted[i] | (winner[i*NODES+j] & within_limit[j]);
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

    reg [7:0] granted_bank;

    always @(posedge clk) begin
        request <= request_select;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            granted_bank <= 8'd0;
        end else begin
            granted_bank <= granted;
        end
    end

    // Pick the lanes in the cycle after the grant, beside the returns.
    // Lane k serves one of banks k to k+SPAN-1. Bank b goes to lane b less
    // the ungranted banks below it, capped at SPAN-1, which keeps the
    // assignment one to one.
    reg [3:0]     skipped;
    reg [8*3-1:0] shift;

    always @* begin
        skipped = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            shift[3*i +: 3] = (skipped > {1'b0, LAST_OFFSET}) ? LAST_OFFSET : skipped[2:0];
            skipped = skipped + {3'd0, ~granted_bank[i]};
        end
    end

    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            for (b = 0; b < SPAN; b = b + 1) begin : g_choice
                localparam [2:0] OFFSET = b;
                assign lane_select[k*SPAN+b] = granted_bank[k+b] & (shift[3*(k+b) +: 3] == OFFSET);
            end
        end
    endgenerate

    // The oldest beat is done when every pending node of it is granted this
    // cycle, that is when no two share a bank and there are at most LANES.
    // This is worked out from registers, not from the grants, because it
    // enables the hashers and the window shift.
    reg       oldest_conflict;
    reg [3:0] oldest_count;

    always @* begin
        oldest_conflict = 1'b0;
        oldest_count = 4'd0;
        pair = 0;
        for (i = 0; i < 8; i = i + 1) begin
            oldest_count = oldest_count + {3'd0, pending[i]};
            for (j = i + 1; j < 8; j = j + 1) begin
                oldest_conflict = oldest_conflict | (pending[i] & pending[j] & held_pairs[pair]);
                pair = pair + 1;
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
    // Node tiles are activated in order, each as soon as its set is built,
    // without waiting for its beats, so that a tile's first beat finds its
    // set active. The set built next always belongs to the next tile, since
    // a set is cleared only after the tile two earlier has been released.
    // The release goes out two cycles after the last grant of the tile's
    // last beat, once that read has returned. Window nodes request only
    // while their set is active, which starts one cycle after the pulse,
    // with the set state.
    reg [2:0] next_tile;
    reg [1:0] set_open;
    reg [1:0] set_active;
    reg [1:0] release_pending;

    wire [2:0] next_state = next_tile[0] ? set_state[5:3] : set_state[2:0];
    wire activate_now = (next_state == BUILT) & ~set_open[next_tile[0]];
    wire [1:0] activate_set = {activate_now & next_tile[0], activate_now & ~next_tile[0]};
    wire [1:0] release_now = {2{oldest_done & last[0]}} & {tile[0], ~tile[0]};

    wire [1:0] active_next = window_activate | (set_active & ~release_now);

    always @(posedge clk) begin
        if (core_reset) begin
            next_tile <= 3'd0;
            set_open <= 2'b00;
            set_active <= 2'b00;
            release_pending <= 2'b00;
            window_activate <= 2'b00;
            window_release <= 2'b00;
        end else begin
            next_tile <= next_tile + {2'd0, activate_now};
            set_open <= activate_set | (set_open & ~release_pending);
            set_active <= active_next;
            release_pending <= release_now;
            window_activate <= activate_set;
            window_release <= release_pending;
        end
    end

    // Slots without a lookup
    // A beat's slots without a lookup are marked done three edges after the
    // first cycle in which the beat is in the window with its set ACTIVE,
    // which is the edge at which the lanes write the nodes granted in that
    // cycle. A beat granted in one cycle therefore leaves at edge 9 at every
    // window depth, with or without lookups, and no slot is marked before its
    // tile's set is ACTIVE. Each beat is marked once, and both stages are
    // cleared by a core reset, so that no mark reaches a later beat that
    // takes the same reorder entry.
    reg [7:0] first_active;
    reg [7:0] skip_mark;

    always @* begin
        first_active = 8'd0;
        for (i = 0; i < WINDOW; i = i + 1) begin
            if (eligible[i] & ~marked[i]) begin
                first_active = first_active | (8'd1 << index[3*i +: 3]);
            end
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            skip_mark <= 8'd0;
            skip_done <= 8'd0;
        end else begin
            skip_mark <= first_active;
            skip_done <= skip_mark;
        end
    end

    // Next window contents
    reg [WINDOW-1:0]   present_next;
    reg [NODES-1:0]    pending_next;
    reg [WINDOW-1:0]   last_next;
    reg [WINDOW*3-1:0] tile_next;
    reg [WINDOW*3-1:0] index_next;
    reg [WINDOW-1:0]   eligible_next;
    reg [WINDOW-1:0]   marked_next;
    reg [NODES-1:0]    requesting_next;

    always @* begin
        for (i = 0; i < HEAD; i = i + 1) begin
            if (shift_down[i]) begin
                present_next[i] = present[i+1];
                pending_next[8*i +: 8] = pending_after[8*(i+1) +: 8];
                last_next[i] = last[i+1];
                tile_next[3*i +: 3] = tile[3*(i+1) +: 3];
                index_next[3*i +: 3] = index[3*(i+1) +: 3];
                marked_next[i] = marked[i+1] | eligible[i+1];
            end else begin
                present_next[i] = present[i];
                pending_next[8*i +: 8] = pending_after[8*i +: 8];
                last_next[i] = last[i];
                tile_next[3*i +: 3] = tile[3*i +: 3];
                index_next[3*i +: 3] = index[3*i +: 3];
                marked_next[i] = marked[i] | eligible[i];
            end
        end
        if (advance) begin
            present_next[HEAD] = incoming_valid;
            pending_next[8*HEAD +: 8] = incoming_valid ? incoming_lookup : 8'd0;
            last_next[HEAD] = incoming_last;
            tile_next[3*HEAD +: 3] = incoming_tile;
            index_next[3*HEAD +: 3] = incoming_index;
            marked_next[HEAD] = 1'b0;
        end else begin
            present_next[HEAD] = present[HEAD];
            pending_next[8*HEAD +: 8] = pending_after[8*HEAD +: 8];
            last_next[HEAD] = last[HEAD];
            tile_next[3*HEAD +: 3] = tile[3*HEAD +: 3];
            index_next[3*HEAD +: 3] = index[3*HEAD +: 3];
            marked_next[HEAD] = marked[HEAD] | eligible[HEAD];
        end
        for (i = 0; i < WINDOW; i = i + 1) begin
            eligible_next[i] = present_next[i] & active_next[tile_next[3*i]];
        end
        for (j = 0; j < NODES; j = j + 1) begin
            requesting_next[j] = pending_next[j] & eligible_next[j / 8];
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            present <= {WINDOW{1'b0}};
            pending <= {NODES{1'b0}};
            eligible <= {WINDOW{1'b0}};
            marked <= {WINDOW{1'b0}};
            requesting <= {NODES{1'b0}};
        end else begin
            present <= present_next;
            pending <= pending_next;
            eligible <= eligible_next;
            marked <= marked_next;
            requesting <= requesting_next;
        end
    end

    always @(posedge clk) begin
        last <= last_next;
        tile <= tile_next;
        index <= index_next;
    end

    // Move the held hashes down with their beats, with the bank decode and
    // the same-bank pairs that the last hash stage registered
    generate
        for (k = 0; k < HEAD; k = k + 1) begin : g_hold
            always @(posedge clk) begin
                if (shift_down[k]) begin
                    held_hash[272*k +: 272] <= node_hash[272*(k+1) +: 272];
                end
            end

            if (k + 1 == HEAD) begin : g_from_hashers
                always @(posedge clk) begin
                    if (shift_down[k]) begin
                        held_banks[64*k +: 64] <= window_banks;
                        held_pairs[28*k +: 28] <= window_pairs;
                    end
                end
            end else begin : g_from_held
                always @(posedge clk) begin
                    if (shift_down[k]) begin
                        held_banks[64*k +: 64] <= held_banks[64*(k+1) +: 64];
                        held_pairs[28*k +: 28] <= held_pairs[28*(k+1) +: 28];
                    end
                end
            end
        end
    endgenerate

    // Keep the clock running for an activation that is due, too
    assign idle = ~(|present) & ~(|pending) & ~(|requesting) & ~(|eligible) & ~(|granted_bank) & ~(|release_pending)
                & ~(|window_activate) & ~(|window_release) & ~(|skip_mark) & ~(|skip_done) & ~activate_now;

endmodule
