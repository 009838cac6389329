// Alpamayo-OGP occupancy predictor
module ogp #(
    parameter LANES = 7
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    input  wire         node_valid,
    output wire         node_ready,
    input  wire [319:0] node_data,
    input  wire [7:0]   node_mask,
    input  wire         node_last,

    output wire         ctx_valid,
    input  wire         ctx_ready,
    output wire [447:0] ctx_data,
    output wire [7:0]   ctx_mask,
    output wire         ctx_last,

    input  wire         pt_valid,
    output wire         pt_ready,
    input  wire [55:0]  pt_data,

    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [2:0]   hburst,
    input  wire [3:0]   hprot,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,

    input  wire         scan_en,
    // Scan chains are stitched in the layout
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    localparam SPAN = 9 - LANES;

    // Read-modify-write pipes of the builder, shown in PARAMS
    localparam PIPES = 4;

    assign scan_out = 16'd0;

    // Resets
    wire port_reset;
    wire bus_reset;
    reg  core_reset;

    ogp_reset_sync u_core_reset (
        .clk(clk),
        .reset_n_in(rst_n),
        .reset_out(port_reset)
    );

    // Retime the core reset. The synchronizer output clears only the port
    // ready and valid registers, and this copy, a cycle later, resets the
    // rest of the core, so that no port output waits on the reset net.
    always @(posedge clk) begin
        core_reset <= port_reset;
    end

    // The stream outputs come straight from their port registers, which
    // switch only on clk edges and fall at the edge at which core_reset
    // rises. The core takes what they admit at the edges before it.

    ogp_reset_sync u_bus_reset (
        .clk(hclk),
        .reset_n_in(hresetn),
        .reset_out(bus_reset)
    );

    // Register interface
    wire         cfg_push;
    wire [334:0] cfg_data;
    wire [1:0]   cfg_used;
    wire [191:0] counters;

    ogp_regs #(
        .LANES(LANES),
        .PIPES(PIPES)
    ) u_regs (
        .hclk(hclk),
        .bus_reset(bus_reset),
        .hresetn(hresetn),
        .clk(clk),
        .core_reset(core_reset),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hburst(hburst),
        .hprot(hprot),
        .hwdata(hwdata),
        .hready(hready),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .cfg_push(cfg_push),
        .cfg_data(cfg_data),
        .cfg_used(cfg_used),
        .counters(counters),
        .scan_en(scan_en)
    );

    // Sets and counters
    wire [5:0]  set_state;
    wire [1:0]  set_active_next;
    wire [1:0]  set_building_next;
    wire [1:0]  set_clearing_next;
    wire [63:0] set_seed;
    wire [7:0]  set_levels;
    wire [7:0]  clear_addr;

    wire        build_start;
    wire [31:0] build_seed;
    wire [3:0]  build_levels;
    wire        build_done;
    wire [1:0]  window_activate;
    wire [1:0]  window_release;
    wire [7:0]  build_ce;
    wire [7:0]  build_we;
    wire [63:0] build_addr;

    wire        count_points;
    wire        count_dropped;
    wire [2:0]  count_overflows;
    wire [3:0]  count_nodes;
    wire [3:0]  count_misses;

    ogp_tile_ctrl u_tile_ctrl (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .build_start(build_start),
        .build_seed(build_seed),
        .build_levels(build_levels),
        .build_done(build_done),
        .window_activate(window_activate),
        .window_release(window_release),
        .build_we(build_we),
        .build_addr(build_addr),
        .count_points(count_points),
        .count_dropped(count_dropped),
        .count_overflows(count_overflows),
        .count_nodes(count_nodes),
        .count_misses(count_misses),
        .set_state(set_state),
        .set_active_next(set_active_next),
        .set_building_next(set_building_next),
        .set_clearing_next(set_clearing_next),
        .set_seed(set_seed),
        .set_levels(set_levels),
        .clear_addr(clear_addr),
        .counters(counters)
    );

    // Point path
    wire         stage_valid;
    wire         stage_ready;
    wire [63:0]  stage_word;
    wire         tile_valid;
    wire         tile_ready;
    wire [100:0] tile_word;
    wire         build_valid;
    wire         build_ready;
    wire [63:0]  build_word;

    ogp_mc u_mc (
        .clk(clk),
        .core_reset(core_reset),
        .port_reset(port_reset),
        .scan_en(scan_en),
        .cfg_push(cfg_push),
        .cfg_data(cfg_data),
        .cfg_used(cfg_used),
        .pt_valid(pt_valid),
        .pt_ready(pt_ready),
        .pt_data(pt_data),
        .stage_valid(stage_valid),
        .stage_ready(stage_ready),
        .stage_word(stage_word),
        .tile_valid(tile_valid),
        .tile_ready(tile_ready),
        .tile_word(tile_word),
        .count_points(count_points)
    );

    ogp_stage u_stage (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .stage_valid(stage_valid),
        .stage_ready(stage_ready),
        .stage_word(stage_word),
        .build_valid(build_valid),
        .build_ready(build_ready),
        .build_word(build_word)
    );

    wire [511:0] build_wdata;
    wire [511:0] build_rdata;

    ogp_builder u_builder (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .tile_valid(tile_valid),
        .tile_ready(tile_ready),
        .tile_word(tile_word),
        .build_valid(build_valid),
        .build_ready(build_ready),
        .build_word(build_word),
        .set_state(set_state),
        .build_start(build_start),
        .build_seed(build_seed),
        .build_levels(build_levels),
        .build_done(build_done),
        .build_ce(build_ce),
        .build_we(build_we),
        .build_addr(build_addr),
        .build_wdata(build_wdata),
        .build_rdata(build_rdata),
        .count_dropped(count_dropped),
        .count_overflows(count_overflows)
    );

    // Lookup side clock
    wire lookup_clk;
    wire node_idle;
    wire arbiter_idle;
    wire reorder_idle;
    wire context_idle;

    // Node input and hashers
    wire         alloc_ready;
    wire [2:0]   alloc_index;
    wire         alloc_fill;
    wire         alloc_valid;
    wire [7:0]   alloc_mask;
    wire [7:0]   alloc_lookup;
    wire         alloc_last;
    wire [47:0]  alloc_neighbors;

    wire         advance;
    wire [271:0] window_hash;
    wire [63:0]  window_banks;
    wire [27:0]  window_pairs;
    wire         incoming_valid;
    wire [7:0]   incoming_lookup;
    wire         incoming_last;
    wire [2:0]   incoming_tile;
    wire [2:0]   incoming_index;

    ogp_node_in u_node_in (
        .clk(clk),
        .lookup_clk(lookup_clk),
        .core_reset(core_reset),
        .port_reset(port_reset),
        .scan_en(scan_en),
        .node_valid(node_valid),
        .node_ready(node_ready),
        .node_data(node_data),
        .node_mask(node_mask),
        .node_last(node_last),
        .set_state(set_state),
        .set_seed(set_seed),
        .set_levels(set_levels),
        .window_activate(window_activate),
        .alloc_ready(alloc_ready),
        .alloc_index(alloc_index),
        .alloc_fill(alloc_fill),
        .alloc_valid(alloc_valid),
        .alloc_mask(alloc_mask),
        .alloc_lookup(alloc_lookup),
        .alloc_last(alloc_last),
        .alloc_neighbors(alloc_neighbors),
        .advance(advance),
        .window_hash(window_hash),
        .window_banks(window_banks),
        .window_pairs(window_pairs),
        .incoming_valid(incoming_valid),
        .incoming_lookup(incoming_lookup),
        .incoming_last(incoming_last),
        .incoming_tile(incoming_tile),
        .incoming_index(incoming_index),
        .idle(node_idle)
    );

    // Window and bank arbitration
    wire [7:0]              lookup_ce;
    wire [63:0]             lookup_addr;
    wire [7:0]              lookup_set;
    wire [7:0]              skip_done;
    wire [LANES*SPAN-1:0]   lane_select;
    wire [231:0]            request;

    ogp_arbiter #(
        .LANES(LANES)
    ) u_arbiter (
        .clk(lookup_clk),
        .core_reset(core_reset),
        .set_state(set_state),
        .window_hash(window_hash),
        .window_banks(window_banks),
        .window_pairs(window_pairs),
        .incoming_valid(incoming_valid),
        .incoming_lookup(incoming_lookup),
        .incoming_last(incoming_last),
        .incoming_tile(incoming_tile),
        .incoming_index(incoming_index),
        .advance(advance),
        .lookup_ce(lookup_ce),
        .lookup_addr(lookup_addr),
        .lookup_set(lookup_set),
        .lane_select(lane_select),
        .request(request),
        .window_activate(window_activate),
        .window_release(window_release),
        .skip_done(skip_done),
        .idle(arbiter_idle)
    );

    // Store banks
    wire [511:0] lookup_rdata;

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            ogp_bank u_bank (
                .clk(clk),
                .set_active_next(set_active_next),
                .set_building_next(set_building_next),
                .set_clearing_next(set_clearing_next),
                .lookup_ce(lookup_ce[b]),
                .lookup_addr(lookup_addr[8*b +: 8]),
                .lookup_set(lookup_set[b]),
                .lookup_rdata(lookup_rdata[64*b +: 64]),
                .build_ce(build_ce[b]),
                .build_we(build_we[b]),
                .build_addr(build_addr[8*b +: 8]),
                .build_wdata(build_wdata[64*b +: 64]),
                .build_rdata(build_rdata[64*b +: 64]),
                .clear_addr(clear_addr)
            );
        end
    endgenerate

    // Lookup lanes, lane k serving banks k to k+SPAN-1
    wire [LANES-1:0]   write_valid;
    wire [LANES*6-1:0] write_address;
    wire [LANES-1:0]   write_hit;
    wire [LANES*8-1:0] write_occupancy;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            ogp_lane #(
                .SPAN(SPAN)
            ) u_lane (
                .clk(lookup_clk),
                .core_reset(core_reset),
                .select(lane_select[SPAN*k +: SPAN]),
                .bank_data(lookup_rdata[64*k +: 64*SPAN]),
                .bank_request(request[29*k +: 29*SPAN]),
                .write_valid(write_valid[k]),
                .write_address(write_address[6*k +: 6]),
                .write_hit(write_hit[k]),
                .write_occupancy(write_occupancy[8*k +: 8])
            );
        end
    endgenerate

    // Reorder buffer and context port
    wire         head_valid;
    wire         head_ready;
    wire [7:0]   head_mask;
    wire         head_last;
    wire [47:0]  head_neighbors;
    wire [7:0]   head_hit;
    wire [63:0]  head_occupancy;

    ogp_reorder #(
        .LANES(LANES)
    ) u_reorder (
        .clk(clk),
        .lookup_clk(lookup_clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .alloc_ready(alloc_ready),
        .alloc_index(alloc_index),
        .alloc_fill(alloc_fill),
        .alloc_valid(alloc_valid),
        .alloc_mask(alloc_mask),
        .alloc_lookup(alloc_lookup),
        .alloc_last(alloc_last),
        .alloc_neighbors(alloc_neighbors),
        .skip_done(skip_done),
        .write_valid(write_valid),
        .write_address(write_address),
        .write_hit(write_hit),
        .write_occupancy(write_occupancy),
        .head_valid(head_valid),
        .head_ready(head_ready),
        .head_mask(head_mask),
        .head_last(head_last),
        .head_neighbors(head_neighbors),
        .head_hit(head_hit),
        .head_occupancy(head_occupancy),
        .idle(reorder_idle)
    );

    ogp_context u_context (
        .clk(clk),
        .lookup_clk(lookup_clk),
        .core_reset(core_reset),
        .port_reset(port_reset),
        .scan_en(scan_en),
        .beat_valid(head_valid),
        .beat_ready(head_ready),
        .beat_mask(head_mask),
        .beat_last(head_last),
        .beat_neighbors(head_neighbors),
        .beat_hit(head_hit),
        .beat_occupancy(head_occupancy),
        .ctx_valid(ctx_valid),
        .ctx_ready(ctx_ready),
        .ctx_data(ctx_data),
        .ctx_mask(ctx_mask),
        .ctx_last(ctx_last),
        .count_nodes(count_nodes),
        .count_misses(count_misses),
        .idle(context_idle)
    );

    // Stop the lookup side while no beat is held or in flight between the
    // input register and the context output register, which stay on clk
    wire lookup_idle = node_idle & arbiter_idle & ~(|write_valid) & reorder_idle & context_idle;

    ogp_clock_gate u_lookup_gate (
        .clk(clk),
        .enable(~lookup_idle | core_reset),
        .test_enable(scan_en),
        .gated_clk(lookup_clk)
    );

endmodule
