// Node port and hashers
module ogp_node_in (
    input  wire         clk,
    input  wire         lookup_clk,
    input  wire         core_reset,
    input  wire         port_reset,
    input  wire         scan_en,

    input  wire         node_valid,
    output wire         node_ready,
    input  wire [319:0] node_data,
    input  wire [7:0]   node_mask,
    input  wire         node_last,

    input  wire [5:0]   set_state,
    input  wire [63:0]  set_seed,
    input  wire [7:0]   set_levels,
    input  wire [1:0]   window_activate,

    input  wire         alloc_ready,
    input  wire [2:0]   alloc_index,
    output wire         alloc_fill,
    output wire         alloc_valid,
    output wire [7:0]   alloc_mask,
    output wire [7:0]   alloc_lookup,
    output wire         alloc_last,
    output wire [47:0]  alloc_neighbors,

    input  wire         advance,
    output wire [271:0] window_hash,
    output reg  [63:0]  window_banks,
    output reg  [27:0]  window_pairs,
    output reg          incoming_valid,
    output reg  [7:0]   incoming_lookup,
    output reg          incoming_last,
    output reg  [2:0]   incoming_tile,
    output reg  [2:0]   incoming_index,
    output wire         idle
);

    localparam [2:0] BUILDING = 3'd2;
    localparam [2:0] BUILT = 3'd3;
    localparam [2:0] ACTIVE = 3'd4;

    // Input register and skid buffer
    reg         ready;
    reg         main_valid;
    reg [319:0] main_data;
    reg [7:0]   main_mask;
    reg         main_last;
    reg         skid_valid;
    reg [319:0] skid_data;
    reg [7:0]   skid_mask;
    reg         skid_last;

    wire accept = node_valid & node_ready;
    wire take;

    assign node_ready = ready;

    // Keep the input register on the ungated clock, so that it takes the
    // first beat while the lookup side is idle and wakes it for the next edge
    always @(posedge clk) begin
        if (core_reset) begin
            main_valid <= 1'b0;
        end else if (take | ~main_valid) begin
            main_valid <= skid_valid | accept;
        end
    end

    always @(posedge lookup_clk) begin
        if (core_reset) begin
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            if (take) begin
                skid_valid <= 1'b0;
            end
        end else if (accept & main_valid & ~take) begin
            skid_valid <= 1'b1;
        end
    end

    // Drive node_ready from a register alone. port_reset leads core_reset by
    // a cycle, so ready falls at the edge at which core_reset rises, and the
    // last cycle of core_reset sets it for the empty buffers at the edge at
    // which core_reset falls. It is low exactly while the buffers are in reset.
    always @(posedge clk) begin
        if (port_reset) begin
            ready <= 1'b0;
        end else if (core_reset) begin
            ready <= 1'b1;
        end else begin
            ready <= ~(skid_valid & ~take) & ~(accept & main_valid & ~take);
        end
    end

    always @(posedge clk) begin
        if (take | ~main_valid) begin
            if (skid_valid) begin
                main_data <= skid_data;
                main_mask <= skid_mask;
                main_last <= skid_last;
            end else begin
                main_data <= node_data;
                main_mask <= node_mask;
                main_last <= node_last;
            end
        end
    end

    // Gate the skid buffer without node_valid, which would leave the port
    // little time ahead of the gate's early clock. The load itself still
    // waits for the beat.
    wire skid_clk;

    ogp_clock_gate u_skid_gate (
        .clk(clk),
        .enable(~skid_valid & ready & main_valid & ~take),
        .test_enable(scan_en),
        .gated_clk(skid_clk)
    );

    always @(posedge skid_clk) begin
        if (~skid_valid & accept & main_valid & ~take) begin
            skid_data <= node_data;
            skid_mask <= node_mask;
            skid_last <= node_last;
        end
    end

    // Tile of the beat in the input register
    reg       tile_first;
    reg [2:0] tile;
    reg [2:0] activated;

    always @(posedge lookup_clk) begin
        if (core_reset) begin
            tile_first <= 1'b1;
            tile <= 3'd0;
            activated <= 3'd0;
        end else begin
            if (take) begin
                tile_first <= main_last;
                tile <= tile + {2'd0, main_last};
            end
            if (|window_activate) begin
                activated <= activated + 3'd1;
            end
        end
    end

    wire [2:0]  state = tile[0] ? set_state[5:3] : set_state[2:0];
    wire [3:0]  levels = tile[0] ? set_levels[7:4] : set_levels[3:0];

    // Hold a tile's first beat until its set holds this tile's seed. Tiles
    // are activated ahead of their beats, up to two tiles ahead of this one,
    // so the count difference runs from -2 to 2. A building or built set is
    // this tile's once the tile two earlier, which used the same set, has
    // been activated. An active set is this tile's once this tile has been.
    wire [2:0] waiting = tile - activated;
    wire built_for_tile = (state == BUILDING || state == BUILT) && (waiting == 3'd0 || waiting == 3'd1);
    wire active_for_tile = state == ACTIVE && (waiting == 3'd7 || waiting == 3'd6);
    wire set_ready = built_for_tile | active_for_tile;
    wire hold = tile_first & ~set_ready;

    assign take = main_valid & advance & ~hold & alloc_ready;

    // A level at or above the level count never hits, so it skips the lookup
    wire [3:0] level_count = (levels == 4'd0) ? 4'd1 : ((levels > 4'd10) ? 4'd10 : levels);

    wire [7:0]   lookup;
    wire [47:0]  neighbors;
    wire [271:0] next_hash;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            assign lookup[s] = main_mask[s] & (main_data[40*s+30 +: 4] < level_count);
            assign neighbors[6*s +: 6] = main_data[40*s+34 +: 6];

            ogp_hash u_hash (
                .clk(lookup_clk),
                .enable(advance),
                .key(main_data[40*s +: 34]),
                .parity(tile[0]),
                .seeds(set_seed),
                .hash(window_hash[34*s +: 34]),
                .next_hash(next_hash[34*s +: 34])
            );
        end
    endgenerate

    // Decode banks in the last hash stage
    // The bank one-hots and same-bank pairs are registered with the hash
    // from the last round's result, so the arbitration starts its cycle at
    // the oldest-requester search.
    integer first_slot;
    integer second_slot;
    integer pair;
    reg [63:0] next_banks;
    reg [27:0] next_pairs;

    always @* begin
        next_banks = 64'd0;
        next_pairs = 28'd0;
        pair = 0;
        for (first_slot = 0; first_slot < 8; first_slot = first_slot + 1) begin
            next_banks[8*first_slot + {29'd0, next_hash[34*first_slot +: 3]}] = 1'b1;
            for (second_slot = first_slot + 1; second_slot < 8; second_slot = second_slot + 1) begin
                next_pairs[pair] = next_hash[34*first_slot +: 3] == next_hash[34*second_slot +: 3];
                pair = pair + 1;
            end
        end
    end

    always @(posedge lookup_clk) begin
        if (advance) begin
            window_banks <= next_banks;
            window_pairs <= next_pairs;
        end
    end

    // Open the beat's reorder entry as it enters the hashers
    assign alloc_fill = main_valid;
    assign alloc_valid = take;
    assign alloc_mask = main_mask;
    assign alloc_lookup = lookup;
    assign alloc_last = main_last;
    assign alloc_neighbors = neighbors;

    // Carry the beat through the first two hash stages
    reg [1:0]  stage_valid;
    reg [15:0] stage_lookup;
    reg [1:0]  stage_last;
    reg [5:0]  stage_tile;
    reg [5:0]  stage_index;

    always @(posedge lookup_clk) begin
        if (core_reset) begin
            stage_valid <= 2'd0;
        end else if (advance) begin
            stage_valid <= {stage_valid[0], take};
        end
    end

    always @(posedge lookup_clk) begin
        if (advance) begin
            stage_lookup <= {stage_lookup[7:0], lookup};
            stage_last <= {stage_last[0], main_last};
            stage_tile <= {stage_tile[2:0], tile};
            stage_index <= {stage_index[2:0], alloc_index};
        end
    end

    // Hand the beat to the window a stage ahead of its hash
    always @(posedge lookup_clk) begin
        if (core_reset) begin
            incoming_valid <= 1'b0;
        end else if (advance) begin
            incoming_valid <= stage_valid[1];
        end
    end

    always @(posedge lookup_clk) begin
        if (advance) begin
            incoming_lookup <= stage_lookup[15:8];
            incoming_last <= stage_last[1];
            incoming_tile <= stage_tile[5:3];
            incoming_index <= stage_index[5:3];
        end
    end

    assign idle = ~main_valid & ~skid_valid & ~(|stage_valid) & ~incoming_valid;

endmodule
