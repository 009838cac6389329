// Set states, clear sweep and counters
module ogp_tile_ctrl (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         build_start,
    input  wire [31:0]  build_seed,
    input  wire [3:0]   build_levels,
    input  wire         build_done,
    input  wire [1:0]   window_activate,
    input  wire [1:0]   window_release,
    input  wire [7:0]   build_we,
    input  wire [63:0]  build_addr,
    input  wire         count_points,
    input  wire         count_dropped,
    input  wire [2:0]   count_overflows,
    input  wire [3:0]   count_nodes,
    input  wire [3:0]   count_misses,
    output wire [5:0]   set_state,
    output wire [1:0]   set_active_next,
    output wire [1:0]   set_building_next,
    output wire [1:0]   set_clearing_next,
    output wire [63:0]  set_seed,
    output wire [7:0]   set_levels,
    output wire [7:0]   clear_addr,
    output wire [191:0] counters
);

    localparam [2:0] CLEARING = 3'd0;
    localparam [2:0] EMPTY = 3'd1;
    localparam [2:0] BUILDING = 3'd2;
    localparam [2:0] BUILT = 3'd3;
    localparam [2:0] ACTIVE = 3'd4;
    localparam [2:0] DIRTY = 3'd5;

    // Tile parity of the builder
    reg builder_parity;

    // Clear sweep, shared by both sets
    // Each set keeps a dirty flag for every group of four addresses that the
    // builder wrote in any bank, and the sweep visits only those groups, so
    // that a set written by a short point tile clears in a few cycles.
    wire [127:0] dirty;
    reg [5:0]   group;
    reg [1:0]   offset;
    reg [1:0]   group_sets;

    wire [1:0] clear_ce;

    wire any_clearing = |clear_ce;
    wire [63:0] wanted = (dirty[63:0] & {64{clear_ce[0]}}) | (dirty[127:64] & {64{clear_ce[1]}});
    wire [63:0] current = 64'd1 << group;
    wire group_wanted = |(wanted & current);

    // Find the lowest set bit of 64 in two levels of eight
    function automatic [5:0] lowest(input [63:0] groups);
        reg [7:0] octets;
        reg [2:0] octet;
        reg [7:0] bits;
        integer index;
        begin
            for (index = 0; index < 8; index = index + 1) begin
                octets[index] = |groups[8*index +: 8];
            end
            octet = lowest8(octets);
            bits = groups[8*octet +: 8];
            lowest = {octet, lowest8(bits)};
        end
    endfunction

    function automatic [2:0] lowest8(input [7:0] bits);
        casez (bits)
            8'b???????1: lowest8 = 3'd0;
            8'b??????10: lowest8 = 3'd1;
            8'b?????100: lowest8 = 3'd2;
            8'b????1000: lowest8 = 3'd3;
            8'b???10000: lowest8 = 3'd4;
            8'b??100000: lowest8 = 3'd5;
            8'b?1000000: lowest8 = 3'd6;
            default: lowest8 = 3'd7;
        endcase
    endfunction

    // Take the groups in address order from the current one and wrap, so
    // that a set joining the sweep never holds back the set already in it.
    // The choices are registered a cycle ahead of their use, because a
    // group takes four cycles and the search is long.
    reg [63:0] above;
    integer position;

    always @* begin
        for (position = 0; position < 64; position = position + 1) begin
            above[position] = position > group;
        end
    end

    wire [63:0] upper = wanted & above;
    reg  [5:0]  first_wanted;
    reg  [5:0]  next_wanted;

    always @(posedge clk) begin
        first_wanted <= lowest(wanted);
        next_wanted <= (|upper) ? lowest(upper) : lowest(wanted & ~current);
    end

    // Step through the four words of a wanted group, and jump over the rest.
    // Only the sets that were clearing at the group's first word count it
    // as cleared, because a set that joins the sweep mid-group missed words.
    wire group_end = any_clearing && group_wanted && offset == 2'd3;

    always @(posedge clk) begin
        if (core_reset) begin
            group <= 6'd0;
            offset <= 2'd0;
            group_sets <= 2'b11;
        end else if (any_clearing) begin
            if (offset == 2'd0 && !group_wanted) begin
                group <= first_wanted;
            end else begin
                if (offset == 2'd0) begin
                    group_sets <= clear_ce;
                end
                offset <= offset + 2'd1;
                if (offset == 2'd3) begin
                    group <= next_wanted;
                end
            end
        end
    end

    assign clear_addr = {group, offset};

    // Register the builder's writes
    reg [7:0]  write_q;
    reg [47:0] write_group_q;

    always @(posedge clk) begin
        if (core_reset) begin
            write_q <= 8'd0;
        end else begin
            write_q <= build_we;
        end
    end

    integer bank;

    always @(posedge clk) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            write_group_q[6*bank +: 6] <= build_addr[8*bank+2 +: 6];
        end
    end

    reg [63:0] written;

    always @* begin
        written = 64'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            if (write_q[bank]) begin
                written = written | (64'd1 << write_group_q[6*bank +: 6]);
            end
        end
    end

    // Set state machines
    // A start in the same cycle as the done of the tile before it belongs
    // to the next tile, so it takes the parity that the done leaves.
    wire [1:0] build_accepted;

    wire builder_next = builder_parity ^ (|build_accepted);

    genvar set;
    generate
        for (set = 0; set < 2; set = set + 1) begin : g_set
            reg [2:0]  state;
            reg [31:0] seed;
            reg [3:0]  levels;

            // Qualify each pulse with the state that expects it
            wire clear_done = state == CLEARING && dirty[64*set +: 64] == 64'd0;
            wire start_ok = build_start && builder_next == set && state == EMPTY;
            wire done_ok = build_done && builder_parity == set && state == BUILDING;
            wire activate_ok = window_activate[set] && state == BUILT;
            wire release_ok = window_release[set] && state == ACTIVE;

            // Decide the next state apart from the register, reset included,
            // because the banks' copies of its decode load from it.
            reg [2:0] state_next;

            always @(*) begin
                if (core_reset) begin
                    state_next = CLEARING;
                end else if (clear_done) begin
                    state_next = EMPTY;
                end else if (start_ok) begin
                    state_next = BUILDING;
                end else if (done_ok) begin
                    state_next = BUILT;
                end else if (activate_ok) begin
                    state_next = ACTIVE;
                end else if (release_ok) begin
                    state_next = DIRTY;
                end else if (state == DIRTY) begin
                    state_next = CLEARING;
                end else begin
                    state_next = state;
                end
            end

            always @(posedge clk) begin
                state <= state_next;
            end

            // Record the build's seed and level count
            wire start_clk;

            ogp_clock_gate u_start_gate (
                .clk(clk),
                .enable(start_ok | core_reset),
                .test_enable(scan_en),
                .gated_clk(start_clk)
            );

            always @(posedge start_clk) begin
                if (core_reset) begin
                    seed <= 32'd0;
                    levels <= 4'd0;
                end else begin
                    seed <= build_seed;
                    levels <= build_levels;
                end
            end

            // Mark the groups that the builder writes, and clear those that
            // the sweep ends. Every group is dirty after a core reset.
            reg [63:0] marks;
            reg        building_q;

            always @(posedge clk) begin
                building_q <= state == BUILDING;
            end

            always @(posedge clk) begin
                if (core_reset) begin
                    marks <= {64{1'b1}};
                end else begin
                    marks <= (marks & ~({64{group_end && group_sets[set] && clear_ce[set]}} & current))
                           | ({64{building_q}} & written);
                end
            end

            assign dirty[64*set +: 64] = marks;

            assign set_state[3*set +: 3] = state;
            assign set_active_next[set] = state_next == ACTIVE;
            assign set_building_next[set] = state_next == BUILDING;
            assign set_clearing_next[set] = state_next == CLEARING;
            assign set_seed[32*set +: 32] = seed;
            assign set_levels[4*set +: 4] = levels;
            assign clear_ce[set] = state == CLEARING;
            assign build_accepted[set] = done_ok;
        end
    endgenerate

    // Advance the parity on accepted pulses only
    always @(posedge clk) begin
        if (core_reset) begin
            builder_parity <= 1'b0;
        end else begin
            builder_parity <= builder_next;
        end
    end

    // Register the increments, which come from far across the block
    reg       points_step;
    reg       dropped_step;
    reg [2:0] overflows_step;
    reg [3:0] nodes_step;
    reg [3:0] misses_step;
    reg       tiles_step;

    always @(posedge clk) begin
        if (core_reset) begin
            points_step <= 1'b0;
            dropped_step <= 1'b0;
            overflows_step <= 3'd0;
            nodes_step <= 4'd0;
            misses_step <= 4'd0;
            tiles_step <= 1'b0;
        end else begin
            points_step <= count_points;
            dropped_step <= count_dropped;
            overflows_step <= count_overflows;
            nodes_step <= count_nodes;
            misses_step <= count_misses;
            tiles_step <= |build_accepted;
        end
    end

    // Counters, wrapping at 2**32
    reg [31:0] misses;
    reg [31:0] overflows;
    reg [31:0] dropped;
    reg [31:0] nodes;
    reg [31:0] points;
    reg [31:0] tiles;

    always @(posedge clk) begin
        if (core_reset) begin
            misses <= 32'd0;
            overflows <= 32'd0;
            dropped <= 32'd0;
            nodes <= 32'd0;
            points <= 32'd0;
            tiles <= 32'd0;
        end else begin
            misses <= misses + {28'd0, misses_step};
            overflows <= overflows + {29'd0, overflows_step};
            dropped <= dropped + {31'd0, dropped_step};
            nodes <= nodes + {28'd0, nodes_step};
            points <= points + {31'd0, points_step};
            tiles <= tiles + {31'd0, tiles_step};
        end
    end

    assign counters = {tiles, points, nodes, dropped, overflows, misses};

endmodule
