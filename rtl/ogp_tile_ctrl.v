// Set states, clear sweep and counters
module ogp_tile_ctrl (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         build_start,
    input  wire [31:0]  build_seed,
    input  wire [3:0]   build_levels,
    input  wire         build_done,
    input  wire         window_activate,
    input  wire         window_release,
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

    // Tile parity of each side
    reg builder_parity;
    reg node_parity;

    // Clear sweep address, shared by both sets
    reg [7:0] sweep_addr;

    wire [1:0] clear_ce;

    wire any_clearing = |clear_ce;
    wire [7:0] sweep_next = any_clearing ? sweep_addr + 8'd1 : sweep_addr;

    always @(posedge clk) begin
        if (core_reset) begin
            sweep_addr <= 8'd0;
        end else begin
            sweep_addr <= sweep_next;
        end
    end

    assign clear_addr = sweep_addr;

    // Set state machines. A start or an activate in the same cycle as the
    // done or release of the tile before it belongs to the next tile, so
    // it takes the parity that the done or release leaves.
    wire [1:0] build_accepted;
    wire [1:0] release_accepted;

    wire builder_next = builder_parity ^ (|build_accepted);
    wire node_next = node_parity ^ (|release_accepted);

    genvar set;
    generate
        for (set = 0; set < 2; set = set + 1) begin : g_set
            reg [2:0]  state;
            reg [31:0] seed;
            reg [3:0]  levels;
            reg [7:0]  sweep_last;

            // Qualify each pulse with the state that expects it
            wire clear_done = state == CLEARING && sweep_addr == sweep_last;
            wire start_ok = build_start && builder_next == set && state == EMPTY;
            wire done_ok = build_done && builder_parity == set && state == BUILDING;
            wire activate_ok = window_activate && node_next == set && state == BUILT;
            wire release_ok = window_release && node_parity == set && state == ACTIVE;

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

            // A sweep that starts while the other set is clearing joins the
            // running address and ends 256 words later, one below its start.
            always @(posedge clk) begin
                if (core_reset) begin
                    sweep_last <= 8'd255;
                end else if (state == DIRTY) begin
                    sweep_last <= sweep_next - 8'd1;
                end
            end

            assign set_state[3*set +: 3] = state;
            assign set_active_next[set] = state_next == ACTIVE;
            assign set_building_next[set] = state_next == BUILDING;
            assign set_clearing_next[set] = state_next == CLEARING;
            assign set_seed[32*set +: 32] = seed;
            assign set_levels[4*set +: 4] = levels;
            assign clear_ce[set] = state == CLEARING;
            assign build_accepted[set] = done_ok;
            assign release_accepted[set] = release_ok;
        end
    endgenerate

    // Advance the parities on accepted pulses only
    always @(posedge clk) begin
        if (core_reset) begin
            builder_parity <= 1'b0;
            node_parity <= 1'b0;
        end else begin
            builder_parity <= builder_next;
            node_parity <= node_next;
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
