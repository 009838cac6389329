// Alpamayo-OGP top-level testbench
`timescale 1ns/1ps

module ogp_tb;

    // Case file layout
    localparam int NODE_DEPTH = 1024;
    localparam int CONTEXT_DEPTH = 1024;
    localparam int POINT_DEPTH = 32768;
    localparam int CONFIG_DEPTH = 1024;
    localparam int SNAPSHOT_DEPTH = 64;
    localparam int META_DEPTH = 256;
    localparam int REGISTER_DEPTH = 256;
    localparam int TILE_DEPTH = 256;
    localparam int SEGMENT_BASE = 8;
    localparam int SEGMENT_STRIDE = 16;
    localparam int PARAM_BASE = 128;
    localparam int CONFIG_WORDS = 17;

    // Register map
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_STATUS = 12'h004;
    localparam logic [11:0] ADDR_COMMAND = 12'h008;
    localparam logic [11:0] ADDR_PARAMS = 12'h00C;
    localparam logic [11:0] ADDR_ROT0 = 12'h010;
    localparam logic [11:0] ADDR_ORIGIN_X = 12'h040;
    localparam logic [11:0] ADDR_QUANT = 12'h04C;
    localparam logic [11:0] ADDR_SEED = 12'h050;
    localparam logic [11:0] ADDR_COUNTERS = 12'h080;
    localparam logic [31:0] ID_VALUE = 32'h4F475001;
    localparam logic [31:0] COMMAND_PUSH = 32'h1;
    localparam logic [31:0] COMMAND_SNAPSHOT = 32'h2;
    localparam logic [31:0] STATUS_SEEN = 32'h100;
    localparam logic [31:0] STATUS_REJECTED = 32'h200;

    // Stream numbers for the random generators
    localparam int STREAM_NODE = 0;
    localparam int STREAM_POINT = 1;
    localparam int STREAM_CONTEXT = 2;
    localparam int STREAM_BUS = 3;

    // Inputs change on falling edges and outputs are sampled just after them, so
    // the design never sees a testbench change on the edge that samples it
    localparam real SETTLE = 0.01;

    // Clocks
    real clk_period = 0.727;
    real hclk_period = 2.0;
    logic clk = 1'b0;
    logic hclk = 1'b0;
    longint cycle = 0;
    longint hcycle = 0;
    real clk_rise_time = 0.0;
    real hclk_rise_time = 0.0;

    initial begin
        string text;
        text = "";
        if ($value$plusargs("period_ns=%s", text)) begin
            clk_period = text.atoreal();
        end
        #(0.05);
        forever begin
            #(clk_period / 2.0);
            if (!clk) begin
                clk_rise_time = $realtime;
            end
            clk = ~clk;
            if (clk) begin
                cycle = cycle + 1;
            end
        end
    end

    initial begin
        #(0.31);
        forever begin
            #(hclk_period / 2.0);
            if (!hclk) begin
                hclk_rise_time = $realtime;
            end
            hclk = ~hclk;
            if (hclk) begin
                hcycle = hcycle + 1;
            end
        end
    end

    // Design under test
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;
    logic node_valid = 1'b0;
    wire node_ready;
    logic [319:0] node_data = '0;
    logic [7:0] node_mask = '0;
    logic node_last = 1'b0;
    wire ctx_valid;
    logic ctx_ready = 1'b0;
    wire [447:0] ctx_data;
    wire [7:0] ctx_mask;
    wire ctx_last;
    logic pt_valid = 1'b0;
    wire pt_ready;
    logic [55:0] pt_data = '0;
    logic hsel = 1'b0;
    logic [11:0] haddr = '0;
    logic [1:0] htrans = 2'b00;
    logic hwrite = 1'b0;
    logic [2:0] hsize = 3'b010;
    logic [2:0] hburst = 3'b000;
    logic [3:0] hprot = 4'b0011;
    logic [31:0] hwdata = '0;
    wire hready;
    wire [31:0] hrdata;
    wire hreadyout;
    wire hresp;
    logic scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;

    // Single slave, so the bus ready is the slave's own
    assign hready = hreadyout;

    ogp dut (
        .clk(clk),
        .rst_n(rst_n),
        .hclk(hclk),
        .hresetn(hresetn),
        .node_valid(node_valid),
        .node_ready(node_ready),
        .node_data(node_data),
        .node_mask(node_mask),
        .node_last(node_last),
        .ctx_valid(ctx_valid),
        .ctx_ready(ctx_ready),
        .ctx_data(ctx_data),
        .ctx_mask(ctx_mask),
        .ctx_last(ctx_last),
        .pt_valid(pt_valid),
        .pt_ready(pt_ready),
        .pt_data(pt_data),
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
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Results
    int errors = 0;
    int checks = 0;
    string test_name = "";
    longint watchdog_cycles = 200000;

    function automatic void fail(string message);
        errors = errors + 1;
        $display("[%0d] ERROR %s", cycle, message);
        if (errors >= 25) begin
            $display("too many errors, stopping");
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    function automatic void expect_word(string what, logic [31:0] got, logic [31:0] expected);
        checks = checks + 1;
        if (got !== expected) begin
            fail($sformatf("%s: got %08h, expected %08h", what, got, expected));
        end
    endfunction

    initial begin
        forever begin
            @(negedge clk);
            if (cycle > watchdog_cycles) begin
                $display("[%0d] ERROR watchdog: run %s did not finish in %0d cycles",
                         cycle, test_name, watchdog_cycles);
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // Random numbers, one xorshift generator per stream
    int unsigned random_state [0:3];

    function automatic int unsigned draw(int stream);
        int unsigned value;
        value = random_state[stream];
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        random_state[stream] = value;
        return value;
    endfunction

    function automatic bit chance(int stream, int percent);
        return (draw(stream) % 100) < percent;
    endfunction

    // Case data
    logic [343:0] node_mem [0:NODE_DEPTH-1];
    logic [463:0] ctx_mem [0:CONTEXT_DEPTH-1];
    logic [63:0] point_mem [0:POINT_DEPTH-1];
    logic [31:0] config_mem [0:CONFIG_DEPTH-1];
    logic [31:0] snap_mem [0:SNAPSHOT_DEPTH-1];
    logic [31:0] meta_mem [0:META_DEPTH-1];
    logic [31:0] register_mem [0:REGISTER_DEPTH-1];

    int node_tile_first [0:TILE_DEPTH];
    int point_tile_first [0:TILE_DEPTH];
    int node_tiles = 0;
    int point_tiles = 0;

    function automatic int segment_field(int segment, int field);
        return int'(meta_mem[SEGMENT_BASE + SEGMENT_STRIDE * segment + field]);
    endfunction

    function automatic int param(int index);
        return int'(meta_mem[PARAM_BASE + index]);
    endfunction

    function automatic int point_tile_of(int beat);
        int tile;
        tile = 0;
        while (tile + 1 < point_tiles && point_tile_first[tile + 1] <= beat) begin
            tile = tile + 1;
        end
        return tile;
    endfunction

    task automatic load_case();
        string folder;
        folder = {"tests/cases/", test_name, "/"};
        $display("load case files from %s", folder);
        $readmemh({folder, "meta.hex"}, meta_mem);
        $readmemh({folder, "nodes.hex"}, node_mem);
        $readmemh({folder, "ctx.hex"}, ctx_mem);
        $readmemh({folder, "points.hex"}, point_mem);
        $readmemh({folder, "config.hex"}, config_mem);
        $readmemh({folder, "snap.hex"}, snap_mem);
        $readmemh({folder, "regs.hex"}, register_mem);
        if (meta_mem[1] > NODE_DEPTH || meta_mem[2] > CONTEXT_DEPTH || meta_mem[3] > POINT_DEPTH
            || meta_mem[4] * CONFIG_WORDS > CONFIG_DEPTH || meta_mem[5] * 6 > SNAPSHOT_DEPTH
            || meta_mem[6] * 4 > REGISTER_DEPTH) begin
            fail("case files are larger than the testbench memories");
            $display("BENCH FAIL");
            $finish;
        end
        node_tiles = 0;
        for (int beat = 0; beat < int'(meta_mem[1]); beat++) begin
            if (node_mem[beat][336] && node_tiles < TILE_DEPTH) begin
                node_tile_first[node_tiles] = beat;
                node_tiles = node_tiles + 1;
            end
        end
        node_tile_first[node_tiles] = int'(meta_mem[1]);
        point_tiles = 0;
        for (int beat = 0; beat < int'(meta_mem[3]); beat++) begin
            if (point_mem[beat][56] && point_tiles < TILE_DEPTH) begin
                point_tile_first[point_tiles] = beat;
                point_tiles = point_tiles + 1;
            end
        end
        point_tile_first[point_tiles] = int'(meta_mem[3]);
        $display("case %s: %0d segments, %0d node beats in %0d tiles, %0d point beats in %0d tiles, %0d configurations, %0d snapshots",
                 test_name, meta_mem[0], meta_mem[1], node_tiles, meta_mem[3], point_tiles,
                 meta_mem[4], meta_mem[5]);
    endtask

    // Reset windows, in which some checks stand aside or outputs must be quiet
    bit core_reset_window = 1'b1;
    bit core_quiet_check = 1'b0;
    int hclk_since_reset = 0;

    initial begin
        forever begin
            @(negedge clk);
            #(SETTLE);
            if (core_quiet_check) begin
                checks = checks + 1;
                if (node_ready !== 1'b0 || pt_ready !== 1'b0 || ctx_valid !== 1'b0) begin
                    fail($sformatf("core in reset but node_ready %b pt_ready %b ctx_valid %b",
                                   node_ready, pt_ready, ctx_valid));
                end
            end
        end
    end

    // Bus ready at each rising edge of hclk
    // Sample just before each rising edge, where hresetn has the value that the edge takes.
    // bus_ready_due holds from the first edge that sees hresetn low to the release. The
    // check below holds hreadyout high in that window, and the check that follows it holds
    // it high at every sample with hresetn low, from time zero.
    int bus_low_edges = 0;
    bit bus_ready_due = 1'b0;

    function automatic void sample_bus_ready();
        if (hresetn !== 1'b1) begin
            bus_low_edges = bus_low_edges + 1;
        end else begin
            bus_low_edges = 0;
        end
        bus_ready_due = bus_low_edges >= 1;
    endfunction

    initial begin
        #(0.31);
        #(hclk_period / 2.0 - SETTLE);
        sample_bus_ready();
        forever begin
            @(negedge hclk);
            #(hclk_period / 2.0 - SETTLE);
            sample_bus_ready();
        end
    end

    // Bus outputs in reset
    // Sample from time zero, after both edges of hclk and after each fall of hresetn.
    // hreadyout is held high in the window above, and high at every sample with hresetn low,
    // because it follows hresetn without waiting for a clock edge (specification, Unit
    // interfaces; interface description, Resets). hresp is OKAY at every sample.
    function automatic void check_bus_outputs(string when);
        checks = checks + 1;
        if (!hresetn && bus_ready_due && hreadyout !== 1'b1) begin
            fail($sformatf("hreadyout %b while hresetn is low, %s", hreadyout, when));
        end
        checks = checks + 1;
        if (!hresetn && hreadyout !== 1'b1) begin
            fail($sformatf("hreadyout %b does not follow hresetn low, %s", hreadyout, when));
        end
        if (hresp !== 1'b0) begin
            fail($sformatf("hresp %b is not OKAY, %s", hresp, when));
        end
    endfunction

    initial begin
        #(SETTLE);
        check_bus_outputs("at time zero");
        forever begin
            @(posedge hclk);
            #(SETTLE);
            check_bus_outputs($sformatf("after rising hclk edge %0d", hcycle));
        end
    end

    initial begin
        forever begin
            @(negedge hresetn);
            #(SETTLE);
            check_bus_outputs($sformatf("after hresetn fell, %0.3f ns after hclk edge %0d",
                                        $realtime - hclk_rise_time, hcycle));
        end
    end

    // Ready as hresetn rises
    // Values sampled after a falling edge are those that the next rising edge takes, because
    // hresetn rises no later than the falling edge. The edge before the release saw hresetn low, so
    // hreadyout is high at the first edge that sees it high, even with a transfer offered.
    logic hresetn_sampled = 1'b0;

    initial begin
        #(SETTLE);
        hresetn_sampled = hresetn;
        forever begin
            @(negedge hclk);
            #(SETTLE);
            check_bus_outputs($sformatf("after falling hclk edge %0d", hcycle));
            if (hresetn === 1'b1 && hresetn_sampled !== 1'b1) begin
                checks = checks + 1;
                if (hreadyout !== 1'b1) begin
                    fail($sformatf("hreadyout %b at the first hclk edge that sees hresetn high, edge %0d",
                                   hreadyout, hcycle + 1));
                end
            end
            hresetn_sampled = hresetn;
            if (hresetn) begin
                hclk_since_reset = hclk_since_reset + 1;
            end else begin
                hclk_since_reset = 0;
            end
        end
    end

    // Outputs after each reset
    // Trace each reset from its assertion (edge 0) to eight rising edges after the first edge
    // that sees it released, sampling just after every rising edge of the output's clock. The
    // lines give the edge from which each output stays known and, where the output has a
    // level in reset, the edge from which it holds that level until the release.
    string core_reset_kind = "power-up";
    string bus_reset_kind = "power-up";
    string core_output_names [0:6] = '{"node_ready", "pt_ready", "ctx_valid", "ctx_data", "ctx_mask",
                                        "ctx_last", "scan_out[14:0]"};
    string bus_output_names [0:3] = '{"hreadyout", "hresp", "hrdata", "scan_out[15]"};

    function automatic string trace_line(string kind, string clock, string name, int known_from,
                                         int level_from, string level, int release_edge, int edges);
        string text;
        if (known_from >= edges) begin
            text = $sformatf("still unknown at edge %0d", edges - 1);
        end else begin
            text = $sformatf("known from edge %0d", known_from);
        end
        if (level != "") begin
            if (level_from >= release_edge) begin
                text = {text, $sformatf(", not %s by the release", level)};
            end else begin
                text = {text, $sformatf(", %s from edge %0d", level, level_from)};
            end
        end
        return $sformatf("reset %s, %s: %s %s, released at edge %0d", kind, clock, name, text, release_edge);
    endfunction

    initial begin
        int edges;
        int release_edge;
        int known_from [0:6];
        int level_from [0:6];
        bit [6:0] unknown;
        bit [2:0] raised;
        #(SETTLE);
        forever begin
            edges = 0;
            release_edge = -1;
            for (int index = 0; index < 7; index++) begin
                known_from[index] = 0;
                level_from[index] = 0;
            end
            while (release_edge < 0 || edges < release_edge + 8) begin
                unknown = {$isunknown(scan_out[14:0]), $isunknown(ctx_last), $isunknown(ctx_mask),
                           $isunknown(ctx_data), $isunknown(ctx_valid), $isunknown(pt_ready),
                           $isunknown(node_ready)};
                raised = {ctx_valid !== 1'b0, pt_ready !== 1'b0, node_ready !== 1'b0};
                for (int index = 0; index < 7; index++) begin
                    if (unknown[index]) begin
                        known_from[index] = edges + 1;
                    end
                    if (index < 3 && release_edge < 0 && raised[index]) begin
                        level_from[index] = edges + 1;
                    end
                end
                @(posedge clk);
                #(SETTLE);
                edges = edges + 1;
                if (release_edge < 0 && rst_n) begin
                    release_edge = edges;
                end
            end
            for (int index = 0; index < 7; index++) begin
                $display("%s", trace_line(core_reset_kind, "clk", core_output_names[index], known_from[index],
                                          level_from[index], index < 3 ? "low" : "", release_edge, edges));
            end
            wait (rst_n === 1'b1);
            @(negedge rst_n);
            #(SETTLE);
        end
    end

    initial begin
        int edges;
        int release_edge;
        int known_from [0:3];
        int level_from [0:3];
        bit [3:0] unknown;
        bit [1:0] off_level;
        #(SETTLE);
        forever begin
            edges = 0;
            release_edge = -1;
            for (int index = 0; index < 4; index++) begin
                known_from[index] = 0;
                level_from[index] = 0;
            end
            while (release_edge < 0 || edges < release_edge + 8) begin
                unknown = {$isunknown(scan_out[15]), $isunknown(hrdata), $isunknown(hresp), $isunknown(hreadyout)};
                off_level = {hresp !== 1'b0, hreadyout !== 1'b1};
                for (int index = 0; index < 4; index++) begin
                    if (unknown[index]) begin
                        known_from[index] = edges + 1;
                    end
                    if (index < 2 && release_edge < 0 && off_level[index]) begin
                        level_from[index] = edges + 1;
                    end
                end
                @(posedge hclk);
                #(SETTLE);
                edges = edges + 1;
                if (release_edge < 0 && hresetn) begin
                    release_edge = edges;
                end
            end
            for (int index = 0; index < 4; index++) begin
                $display("%s", trace_line(bus_reset_kind, "hclk", bus_output_names[index], known_from[index],
                                          level_from[index], index == 0 ? "high" : (index == 1 ? "OKAY" : ""),
                                          release_edge, edges));
            end
            wait (hresetn === 1'b1);
            @(negedge hresetn);
            #(SETTLE);
        end
    end

    // Stream ports while rst_n is low
    // Sample just before each rising edge of clk, where the values are those that the edge
    // takes, because rst_n can also change on a falling edge of hclk. The port registers
    // take the core reset at the third edge that sees rst_n low, so at the first three such
    // edges node_ready, pt_ready and ctx_valid may still be high (unknown at power-up), and
    // the reset discards a beat that changes hands there. From the fourth such edge until
    // rst_n rises they must be 0 and no beat may change hands. With +offer_in_reset the
    // sources hold valid high and the context sink holds ctx_ready high at those edges.
    localparam int RESET_OPEN_EDGES = 3;
    bit offer_in_reset = 1'b0;
    int reset_low_edges = 0;
    int reset_open_edges = 0;
    int reset_node_beats = 0;
    int reset_point_beats = 0;
    int reset_context_beats = 0;
    int reset_early_beats = 0;

    task automatic sample_stream_ports(longint coming_edge);
        if (cycle != coming_edge - 1) begin
            fail($sformatf("stream port sample missed clk edge %0d", coming_edge));
        end
        if (rst_n !== 1'b1 && reset_low_edges < RESET_OPEN_EDGES) begin
            reset_low_edges = reset_low_edges + 1;
            if (node_valid === 1'b1 && node_ready === 1'b1) begin
                reset_early_beats = reset_early_beats + 1;
            end
            if (pt_valid === 1'b1 && pt_ready === 1'b1) begin
                reset_early_beats = reset_early_beats + 1;
            end
            if (ctx_valid === 1'b1 && ctx_ready === 1'b1) begin
                reset_early_beats = reset_early_beats + 1;
            end
        end else if (rst_n !== 1'b1) begin
            reset_low_edges = reset_low_edges + 1;
            checks = checks + 1;
            if (node_ready !== 1'b0 || pt_ready !== 1'b0 || ctx_valid !== 1'b0) begin
                if (reset_open_edges == 0) begin
                    fail($sformatf("node_ready %b pt_ready %b ctx_valid %b at clk edge %0d with rst_n low, reset %s",
                                   node_ready, pt_ready, ctx_valid, coming_edge, core_reset_kind));
                end
                reset_open_edges = reset_open_edges + 1;
            end
            if (node_valid === 1'b1 && node_ready === 1'b1) begin
                reset_node_beats = reset_node_beats + 1;
            end
            if (pt_valid === 1'b1 && pt_ready === 1'b1) begin
                reset_point_beats = reset_point_beats + 1;
            end
            if (ctx_valid === 1'b1 && ctx_ready === 1'b1) begin
                reset_context_beats = reset_context_beats + 1;
            end
        end
    endtask

    // Tile order at the ports
    // Count the point tiles whose last beat has been taken and the node tile of the next
    // context beat, both from the first edge that sees rst_n high after a core reset. A
    // context beat of node tile t must not be taken before the last beat of point tile t.
    // Beats at edges with rst_n low belong to no tile, because the reset discards them.
    int order_point_tiles = 0;
    int order_node_tile = 0;
    int order_errors = 0;

    task automatic track_tile_order(longint coming_edge);
        if (rst_n !== 1'b1) begin
            order_point_tiles = 0;
            order_node_tile = 0;
            return;
        end
        if (pt_valid === 1'b1 && pt_ready === 1'b1 && pt_data[55] === 1'b1) begin
            order_point_tiles = order_point_tiles + 1;
        end
        if (ctx_valid === 1'b1 && ctx_ready === 1'b1) begin
            checks = checks + 1;
            if (order_node_tile >= order_point_tiles) begin
                order_errors = order_errors + 1;
                if (order_errors <= 8) begin
                    fail($sformatf("context beat of node tile %0d (mask %02h) taken at clk edge %0d before the last beat of point tile %0d",
                                   order_node_tile, ctx_mask, coming_edge, order_node_tile));
                end
            end
            if (ctx_last === 1'b1) begin
                order_node_tile = order_node_tile + 1;
            end
        end
    endtask

    // Wait as the clock does, so that the first edge is sampled too
    initial begin
        longint coming_edge;
        offer_in_reset = $test$plusargs("offer_in_reset");
        #(0.05);
        #(clk_period / 2.0 - SETTLE);
        sample_stream_ports(1);
        track_tile_order(1);
        forever begin
            @(negedge clk);
            coming_edge = cycle + 1;
            #(clk_period / 2.0 - SETTLE);
            sample_stream_ports(coming_edge);
            track_tile_order(coming_edge);
        end
    end

    // Report each core reset as rst_n rises
    // The port registers are low by then, so the rising rst_n never switches the three
    // outputs. Their timing from rst_n rests on that.
    initial begin
        int beats;
        forever begin
            @(posedge rst_n);
            #(SETTLE);
            checks = checks + 1;
            if (node_ready !== 1'b0 || pt_ready !== 1'b0 || ctx_valid !== 1'b0) begin
                fail($sformatf("rising rst_n switched node_ready %b pt_ready %b ctx_valid %b, reset %s",
                               node_ready, pt_ready, ctx_valid, core_reset_kind));
            end
            beats = reset_node_beats + reset_point_beats + reset_context_beats;
            $display("reset %s: %0d beats at the first %0d clk edges with rst_n low, discarded by the reset",
                     core_reset_kind, reset_early_beats, RESET_OPEN_EDGES);
            $display("reset %s: rst_n low at %0d clk edges, stream outputs not 0 at %0d, beats transferred: %0d node, %0d point, %0d context",
                     core_reset_kind, reset_low_edges, reset_open_edges, reset_node_beats, reset_point_beats,
                     reset_context_beats);
            checks = checks + 1;
            if (reset_open_edges > 0 || beats > 0) begin
                fail($sformatf("reset %s: %0d clk edges with a stream output not 0 and %0d beats transferred while rst_n was low",
                               core_reset_kind, reset_open_edges, beats));
            end
            reset_low_edges = 0;
            reset_early_beats = 0;
            reset_open_edges = 0;
            reset_node_beats = 0;
            reset_point_beats = 0;
            reset_context_beats = 0;
        end
    end

    // Output changes away from the rising edge of their clock
    // The testbench's clocks are ideal, so a register output changes in the time step of
    // the edge. A change more than a tenth of a period after the last rising edge did not
    // come from a register of that clock.
    int edge_errors = 0;

    function automatic void check_output_edge(string name, string clock, real since_edge, real period);
        checks = checks + 1;
        if ($realtime > 0.0 && since_edge > period / 10.0) begin
            edge_errors = edge_errors + 1;
            if (edge_errors <= 8) begin
                fail($sformatf("%s changed %0.3f ns after the rising %s edge, at %0.3f ns (rst_n %b hresetn %b)",
                               name, since_edge, clock, $realtime, rst_n, hresetn));
            end
        end
    endfunction

    initial begin
        forever begin
            @(node_ready or pt_ready or ctx_valid);
            check_output_edge($sformatf("node_ready %b pt_ready %b ctx_valid %b", node_ready, pt_ready, ctx_valid),
                              "clk", $realtime - clk_rise_time, clk_period);
        end
    end

    // hreadyout may also change while hresetn is low, when every master on the bus is in
    // reset (interface description, Resets)
    initial begin
        forever begin
            @(hreadyout);
            if (hresetn !== 1'b0) begin
                check_output_edge($sformatf("hreadyout %b", hreadyout), "hclk", $realtime - hclk_rise_time, hclk_period);
            end
        end
    end

    // Node source
    int node_first = 0;
    int node_index = 0;
    int node_end = 0;
    int node_gap_percent = 0;
    bit node_single = 1'b0;
    bit node_flush = 1'b0;
    int node_to_context = 0;
    longint node_accept_cycle [0:NODE_DEPTH-1];

    initial begin
        bit presenting;
        bit fire;
        longint edge_number;
        longint quiet_since;
        presenting = 1'b0;
        fire = 1'b0;
        quiet_since = 0;
        node_valid = $test$plusargs("offer_in_reset");
        forever begin
            @(negedge clk);
            edge_number = cycle;
            if (fire && presenting) begin
                node_accept_cycle[node_index] = edge_number;
                node_index = node_index + 1;
                presenting = 1'b0;
                quiet_since = edge_number;
            end
            if (node_flush) begin
                presenting = 1'b0;
                node_flush = 1'b0;
            end
            if (!presenting && node_index < node_end) begin
                presenting = 1'b1;
                if (node_gap_percent > 0 && chance(STREAM_NODE, node_gap_percent)) begin
                    presenting = 1'b0;
                end
                if (node_single && node_index > node_first && ctx_index <= node_index - 1 + node_to_context) begin
                    presenting = 1'b0;
                    quiet_since = edge_number;
                end
                if (node_single && edge_number < quiet_since + 4) begin
                    presenting = 1'b0;
                end
            end
            node_valid = presenting || (offer_in_reset && rst_n !== 1'b1);
            if (presenting) begin
                node_data = node_mem[node_index][319:0];
                node_mask = node_mem[node_index][327:320];
                node_last = node_mem[node_index][328];
            end
            #(SETTLE);
            fire = node_valid && node_ready === 1'b1;
        end
    end

    // Point source
    int point_index = 0;
    int point_end = 0;
    int point_hold = 1 << 30;
    int point_gap_percent = 0;
    bit point_flush = 1'b0;
    longint point_accept_cycle [0:POINT_DEPTH-1];

    initial begin
        bit presenting;
        bit fire;
        presenting = 1'b0;
        fire = 1'b0;
        pt_valid = $test$plusargs("offer_in_reset");
        forever begin
            @(negedge clk);
            if (fire && presenting) begin
                point_accept_cycle[point_index] = cycle;
                point_index = point_index + 1;
                presenting = 1'b0;
            end
            if (point_flush) begin
                presenting = 1'b0;
                point_flush = 1'b0;
            end
            if (!presenting && point_index < point_end && point_index < point_hold) begin
                presenting = 1'b1;
                if (point_gap_percent > 0 && chance(STREAM_POINT, point_gap_percent)) begin
                    presenting = 1'b0;
                end
            end
            pt_valid = presenting || (offer_in_reset && rst_n !== 1'b1);
            if (presenting) begin
                pt_data = point_mem[point_index][55:0];
            end
            #(SETTLE);
            fire = pt_valid && pt_ready === 1'b1;
        end
    end

    // Context sink and checker
    int ctx_index = 0;
    int ctx_end = 0;
    int ctx_stall_percent = 0;
    int ctx_tile_errors = 0;
    longint ctx_accept_cycle [0:CONTEXT_DEPTH-1];

    initial begin
        bit fire;
        bit held;
        logic [447:0] seen_data;
        logic [7:0] seen_mask;
        logic seen_last;
        logic [463:0] expected;
        fire = 1'b0;
        held = 1'b0;
        seen_data = '0;
        seen_mask = '0;
        seen_last = 1'b0;
        ctx_ready = $test$plusargs("offer_in_reset");
        forever begin
            @(negedge clk);
            if (fire) begin
                if (ctx_index < ctx_end) begin
                    expected = ctx_mem[ctx_index];
                    checks = checks + 1;
                    if (seen_data !== expected[447:0] || seen_mask !== expected[455:448]
                        || seen_last !== expected[456]) begin
                        ctx_tile_errors = ctx_tile_errors + 1;
                        fail($sformatf("context beat %0d: got mask %02h last %b, expected mask %02h last %b",
                                       ctx_index, seen_mask, seen_last, expected[455:448], expected[456]));
                        for (int slot = 0; slot < 8; slot++) begin
                            if (seen_data[56*slot +: 56] !== expected[56*slot +: 56]) begin
                                $display("    slot %0d: got %014h, expected %014h", slot,
                                         seen_data[56*slot +: 56], expected[56*slot +: 56]);
                            end
                        end
                    end
                    ctx_accept_cycle[ctx_index] = cycle;
                    if (expected[456]) begin
                        $display("[%0d] check context tile ending at beat %0d: %0s", cycle, ctx_index,
                                 ctx_tile_errors == 0 ? "every beat matches" : "MISMATCH");
                        ctx_tile_errors = 0;
                    end
                    ctx_index = ctx_index + 1;
                end else if (!core_reset_window) begin
                    fail($sformatf("unexpected context beat, mask %02h last %b", seen_mask, seen_last));
                end
            end
            if (ctx_index < ctx_end && ctx_stall_percent > 0) begin
                ctx_ready = !chance(STREAM_CONTEXT, ctx_stall_percent);
            end else begin
                ctx_ready = 1'b1;
            end
            if (offer_in_reset && rst_n !== 1'b1) begin
                ctx_ready = 1'b1;
            end
            #(SETTLE);
            if (held && !core_reset_window) begin
                if (ctx_valid !== 1'b1 || ctx_data !== seen_data || ctx_mask !== seen_mask
                    || ctx_last !== seen_last) begin
                    fail("context beat changed or withdrawn while ctx_ready was low");
                end
            end
            held = ctx_valid === 1'b1 && ctx_ready === 1'b0;
            fire = ctx_valid === 1'b1 && ctx_ready === 1'b1;
            seen_data = ctx_data;
            seen_mask = ctx_mask;
            seen_last = ctx_last;
        end
    end

    // Stream control, changed on rising edges because the sources read it on falling ones
    // Flush first, so that no handshake is pending when the index moves
    task automatic start_nodes(int first, int count, int context_first);
        @(posedge clk);
        node_end = node_index;
        node_flush = 1'b1;
        repeat (2) @(posedge clk);
        node_first = first;
        node_index = first;
        node_end = first + count;
        node_to_context = context_first - first;
    endtask

    task automatic start_points(int first, int count);
        @(posedge clk);
        point_end = point_index;
        point_flush = 1'b1;
        repeat (2) @(posedge clk);
        point_index = first;
        point_end = first + count;
    endtask

    task automatic start_contexts(int first, int count);
        @(posedge clk);
        ctx_index = first;
        ctx_end = first + count;
    endtask

    task automatic stop_streams();
        @(posedge clk);
        node_end = node_index;
        point_end = point_index;
        node_flush = 1'b1;
        point_flush = 1'b1;
    endtask

    task automatic set_point_hold(int beat);
        @(posedge clk);
        point_hold = beat;
    endtask

    task automatic wait_contexts();
        while (ctx_index < ctx_end) begin
            @(negedge clk);
        end
    endtask

    task automatic wait_points();
        while (point_index < point_end) begin
            @(negedge clk);
        end
    endtask

    task automatic wait_clk(int count);
        repeat (count) @(posedge clk);
    endtask

    // AHB-Lite master, one pipelined sequence of transfers at a time
    bit ahb_busy = 1'b0;
    int op_count = 0;
    bit op_write [0:31];
    bit op_select [0:31];
    logic [1:0] op_trans [0:31];
    logic [2:0] op_size [0:31];
    logic [11:0] op_addr [0:31];
    logic [31:0] op_wdata [0:31];
    logic [31:0] op_rdata [0:31];
    longint op_hcycle [0:31];

    function automatic void op_clear();
        op_count = 0;
    endfunction

    function automatic void op_add(bit write, logic [11:0] addr, logic [31:0] wdata);
        op_write[op_count] = write;
        op_select[op_count] = 1'b1;
        op_trans[op_count] = 2'b10;
        op_size[op_count] = 3'b010;
        op_addr[op_count] = addr;
        op_wdata[op_count] = wdata;
        op_rdata[op_count] = '0;
        op_count = op_count + 1;
    endfunction

    task automatic drive_address(int index);
        if (index < 0) begin
            hsel = 1'b0;
            htrans = 2'b00;
            hwrite = 1'b0;
            hsize = 3'b010;
        end else begin
            hsel = op_select[index];
            htrans = op_trans[index];
            hwrite = op_write[index];
            hsize = op_size[index];
            haddr = op_addr[index];
        end
        hburst = 3'b000;
        hprot = 4'b0011;
    endtask

    // Call on a falling edge of hclk: the first address phase ends at the next rising edge
    // With ahb_shares_reset set, the master is in reset while hresetn is low, as a master
    // on the block's bus is: it drops its data phase, drives IDLE, and presents the same
    // transfer again after the release.
    bit ahb_shares_reset = 1'b0;

    task automatic ahb_run_now();
        int presented;
        int data_op;
        bit ready;
        bit in_reset;
        presented = 0;
        data_op = -1;
        in_reset = 1'b0;
        drive_address(0);
        while (presented >= 0 || data_op >= 0) begin
            #(SETTLE);
            ready = hreadyout === 1'b1;
            if (ready && data_op >= 0 && !op_write[data_op]) begin
                op_rdata[data_op] = hrdata;
            end
            if (!ready && hresetn && hclk_since_reset > 4) begin
                fail("wait state outside reset");
            end
            @(negedge hclk);
            if (ahb_shares_reset && hresetn !== 1'b1) begin
                data_op = -1;
                in_reset = 1'b1;
                drive_address(-1);
            end else if (in_reset) begin
                in_reset = 1'b0;
                drive_address(presented);
            end else if (ready) begin
                data_op = presented;
                if (presented >= 0) begin
                    op_hcycle[presented] = hcycle;
                end
                if (presented >= 0 && presented + 1 < op_count) begin
                    presented = presented + 1;
                end else begin
                    presented = -1;
                end
                if (data_op >= 0 && op_write[data_op]) begin
                    hwdata = op_wdata[data_op];
                end
                drive_address(presented);
            end
        end
    endtask

    task automatic ahb_acquire();
        while (ahb_busy) begin
            @(negedge hclk);
        end
        ahb_busy = 1'b1;
        @(negedge hclk);
    endtask

    task automatic ahb_release();
        ahb_busy = 1'b0;
    endtask

    task automatic ahb_run();
        ahb_acquire();
        ahb_run_now();
        ahb_release();
    endtask

    task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
        ahb_acquire();
        op_clear();
        op_add(1'b1, addr, data);
        ahb_run_now();
        ahb_release();
    endtask

    task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
        ahb_acquire();
        op_clear();
        op_add(1'b0, addr, '0);
        ahb_run_now();
        data = op_rdata[0];
        ahb_release();
    endtask

    task automatic expect_register(string name, logic [11:0] addr, logic [31:0] expected);
        logic [31:0] value;
        ahb_read(addr, value);
        $display("check %s at %03h reads %08h", name, addr, expected);
        expect_word(name, value, expected);
    endtask

    // Configuration pushes
    int lanes = 0;
    int pipes = 0;
    int push_done = 0;
    bit push_lockstep = 1'b0;
    int push_delay_percent = 0;
    int push_first_tile = 0;

    task automatic wait_free_entry(int needed);
        logic [31:0] status;
        status = '0;
        ahb_read(ADDR_STATUS, status);
        while (int'(status[1:0]) < needed) begin
            repeat (4) @(posedge hclk);
            ahb_read(ADDR_STATUS, status);
        end
    endtask

    task automatic write_config(int index);
        ahb_acquire();
        op_clear();
        for (int word = 0; word < CONFIG_WORDS; word++) begin
            op_add(1'b1, ADDR_ROT0 + 12'(4 * word), config_mem[CONFIG_WORDS * index + word]);
        end
        ahb_run_now();
        ahb_release();
    endtask

    task automatic push_config(int index);
        wait_free_entry(1);
        write_config(index);
        ahb_acquire();
        op_clear();
        op_add(1'b1, ADDR_COMMAND, COMMAND_PUSH);
        op_add(1'b0, ADDR_STATUS, '0);
        ahb_run_now();
        ahb_release();
        $display("[%0d] push configuration %0d", cycle, index);
        checks = checks + 1;
        if (op_rdata[1][1:0] != 2'd0) begin
            fail($sformatf("free entries read %0d right after a push", op_rdata[1][1:0]));
        end
        if (op_rdata[1][9]) begin
            fail("push rejected with a free entry shown");
        end
    endtask

    task automatic run_pusher(int first, int count);
        for (int index = first; index < first + count; index++) begin
            if (push_lockstep) begin
                while (point_index < point_tile_first[push_first_tile + index - first]) begin
                    @(negedge clk);
                end
                repeat (draw(STREAM_BUS) % 24) @(posedge hclk);
            end
            push_config(index);
            push_done = push_done + 1;
        end
    endtask

    // Counter snapshots
    logic [31:0] snapshot_values [0:5];
    string counter_names [0:5] = '{"MISSES", "OVERFLOWS", "DROPPED", "NODES", "POINTS", "TILES"};

    task automatic read_counters();
        ahb_acquire();
        op_clear();
        for (int index = 0; index < 6; index++) begin
            op_add(1'b0, ADDR_COUNTERS + 12'(4 * index), '0);
        end
        ahb_run_now();
        for (int index = 0; index < 6; index++) begin
            snapshot_values[index] = op_rdata[index];
        end
        ahb_release();
    endtask

    task automatic wait_snapshot_done();
        logic [31:0] status;
        int polls;
        polls = 0;
        status = 32'h8;
        while (status[3] && polls < 2000) begin
            ahb_read(ADDR_STATUS, status);
            polls = polls + 1;
        end
        if (status[3]) begin
            fail("snapshot busy never cleared");
        end
    endtask

    task automatic take_snapshot();
        ahb_acquire();
        op_clear();
        op_add(1'b1, ADDR_COMMAND, COMMAND_SNAPSHOT);
        op_add(1'b0, ADDR_STATUS, '0);
        ahb_run_now();
        ahb_release();
        checks = checks + 1;
        if (!op_rdata[1][3]) begin
            fail("snapshot busy did not read 1 right after the command");
        end
        wait_snapshot_done();
        read_counters();
    endtask

    function automatic bit snapshot_matches(int index);
        for (int counter = 0; counter < 6; counter++) begin
            if (snapshot_values[counter] !== snap_mem[6 * index + counter]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic compare_snapshot(int index, string when);
        $display("[%0d] check counters %s against snapshot %0d", cycle, when, index);
        for (int counter = 0; counter < 6; counter++) begin
            $display("    %-9s %0d (expected %0d)", counter_names[counter], snapshot_values[counter],
                     snap_mem[6 * index + counter]);
            expect_word(counter_names[counter], snapshot_values[counter], snap_mem[6 * index + counter]);
        end
    endtask

    task automatic wait_built_tiles(int tiles);
        take_snapshot();
        while (int'(snapshot_values[5]) < tiles) begin
            wait_clk(200);
            take_snapshot();
        end
        $display("[%0d] %0d tiles built", cycle, snapshot_values[5]);
    endtask

    task automatic settle_and_check(int index, string when);
        wait_built_tiles(int'(snap_mem[6 * index + 5]));
        wait_clk(400);
        take_snapshot();
        compare_snapshot(index, when);
    endtask

    // Segments
    task automatic start_segment(int segment, bit nodes, bit points, bit contexts);
        if (contexts) begin
            start_contexts(segment_field(segment, 2), segment_field(segment, 3));
        end
        if (nodes) begin
            start_nodes(segment_field(segment, 0), segment_field(segment, 1), segment_field(segment, 2));
        end
        if (points) begin
            start_points(segment_field(segment, 4), segment_field(segment, 5));
        end
        $display("[%0d] start segment %0d", cycle, segment);
    endtask

    task automatic push_segment(int segment);
        push_first_tile = point_tile_of(segment_field(segment, 4));
        run_pusher(segment_field(segment, 6), segment_field(segment, 7));
    endtask

    // Resets
    task automatic core_reset(int low_cycles);
        @(negedge clk);
        core_reset_kind = "rst_n alone";
        rst_n = 1'b0;
        core_reset_window = 1'b1;
        $display("[%0d] assert rst_n", cycle);
        stop_streams();
        repeat (2) @(posedge clk);
        $display("check node_ready, pt_ready and ctx_valid stay low while the core is in reset");
        core_quiet_check = 1'b1;
        repeat (low_cycles - 3) @(negedge clk);
        rst_n = 1'b1;
        $display("[%0d] release rst_n", cycle);
        repeat (2) @(posedge clk);
        core_quiet_check = 1'b0;
        repeat (4) @(posedge clk);
        core_reset_window = 1'b0;
    endtask

    task automatic clear_core_reset_seen();
        logic [31:0] status;
        int polls;
        polls = 0;
        status = '0;
        while ((!status[8] || status[1:0] != 2'd2) && polls < 1000) begin
            ahb_read(ADDR_STATUS, status);
            polls = polls + 1;
        end
        $display("[%0d] check core reset seen and two free entries: STATUS %08h", cycle, status);
        expect_word("STATUS after a core reset", status, 32'h0000_0102);
        ahb_write(ADDR_STATUS, STATUS_SEEN);
        ahb_read(ADDR_STATUS, status);
        expect_word("STATUS after clearing core reset seen", status & 32'h0000_0103, 32'h0000_0002);
    endtask

    task automatic start_up();
        logic [31:0] value;
        $display("[%0d] power-up reset", cycle);
        $display("check hreadyout is high while hresetn is low once the bus side has taken the reset, and hresp stays OKAY");
        rst_n = 1'b0;
        hresetn = 1'b0;
        fork
            begin
                repeat (3) @(posedge clk);
                $display("check node_ready, pt_ready and ctx_valid stay low while the core is in reset");
                core_quiet_check = 1'b1;
            end
        join_none
        repeat (12) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        $display("[%0d] release hresetn", cycle);
        repeat (6) @(posedge hclk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("[%0d] release rst_n", cycle);
        repeat (2) @(posedge clk);
        core_quiet_check = 1'b0;
        repeat (4) @(posedge clk);
        core_reset_window = 1'b0;
        ahb_read(ADDR_ID, value);
        $display("check ID reads %08h", ID_VALUE);
        expect_word("ID", value, ID_VALUE);
        ahb_read(ADDR_PARAMS, value);
        lanes = int'(value[3:0]);
        pipes = int'(value[11:8]);
        $display("PARAMS %08h: %0d lanes, %0d builder pipes", value, lanes, pipes);
        $display("FIGURE lanes %0d", lanes);
        checks = checks + 1;
        if (lanes < 3 || lanes > 7 || pipes < 2 || pipes > 4 || (value & 32'hFFFF_F0F0) != 0) begin
            fail($sformatf("PARAMS %08h is out of range", value));
        end
        clear_core_reset_seen();
    endtask

    // Runs
    task automatic run_workload();
        int segment_nodes;
        int first;
        int last;
        int nodes;
        real rate;
        first = segment_field(0, 0);
        last = first + segment_field(0, 1) - 1;
        fork
            push_segment(0);
        join_none
        start_segment(0, 1'b0, 1'b1, 1'b1);
        wait_built_tiles(1);
        compare_snapshot(param(0), "after the reference tile is built");
        start_nodes(first, segment_field(0, 1), segment_field(0, 2));
        wait_contexts();
        nodes = 0;
        for (int beat = first; beat <= last; beat++) begin
            for (int slot = 0; slot < 8; slot++) begin
                nodes = nodes + int'(node_mem[beat][320 + slot]);
            end
        end
        rate = real'(nodes) / real'(ctx_accept_cycle[segment_field(0, 2) + last - first] - node_accept_cycle[first]);
        $display("%0d nodes from edge %0d to edge %0d", nodes, node_accept_cycle[first],
                 ctx_accept_cycle[segment_field(0, 2) + last - first]);
        $display("FIGURE nodes_per_cycle %0.3f", rate);
        $display("check nodes_per_cycle %0.3f against two thirds of %0d lanes", rate, lanes);
        checks = checks + 1;
        if (rate * 3.0 < real'(2 * lanes)) begin
            fail($sformatf("nodes_per_cycle %0.3f is below %0.3f", rate, real'(2 * lanes) / 3.0));
        end
        settle_and_check(1, "at the end");
    endtask

    // Each beat's own edge (specification, Lookup latency)
    // A beat whose lookups all fall on distinct banks is granted in one cycle when it has at
    // most LANES lookups, none included, and its context beat is accepted at edge 9; each
    // further grant cycle adds an edge. The case gives each beat's lookups, its valid slots
    // below the level count, in flag bits 4 to 7, with flag bit 2 set.
    longint one_grant_largest = 0;
    int one_grant_beats = 0;

    function automatic void check_own_edge(int beat, longint latency);
        int lookups;
        int grants;
        longint due;
        checks = checks + 1;
        if (node_mem[beat][338] !== 1'b1) begin
            fail($sformatf("beat %0d of the latency run has no lookup count", beat));
            return;
        end
        lookups = int'(node_mem[beat][343:340]);
        grants = lookups == 0 ? 1 : (lookups + lanes - 1) / lanes;
        due = 8 + grants;
        $display("check beat %0d, mask %02h, %0d lookups: accepted at edge %0d, due at edge %0d",
                 beat, node_mem[beat][327:320], lookups, latency, due);
        if (latency != due) begin
            fail($sformatf("beat %0d, mask %02h, %0d lookups on distinct banks, accepted at edge %0d, not %0d",
                           beat, node_mem[beat][327:320], lookups, latency, due));
        end
        if (lookups <= lanes) begin
            one_grant_beats = one_grant_beats + 1;
            if (latency > one_grant_largest) begin
                one_grant_largest = latency;
            end
        end
    endfunction

    task automatic run_latency();
        int first;
        int count;
        longint latency;
        longint largest;
        first = segment_field(0, 0);
        count = segment_field(0, 1);
        fork
            push_segment(0);
        join_none
        start_segment(0, 1'b0, 1'b1, 1'b1);
        wait_built_tiles(1);
        node_single = 1'b1;
        start_nodes(first, count, segment_field(0, 2));
        wait_contexts();
        largest = 0;
        for (int beat = first; beat < first + count; beat++) begin
            latency = ctx_accept_cycle[beat + node_to_context] - node_accept_cycle[beat];
            $display("beat %0d mask %02h: latency %0d cycles%0s", beat, node_mem[beat][327:320], latency,
                     node_mem[beat][337] ? "" : " (activates the set, not measured)");
            if (node_mem[beat][337] && latency > largest) begin
                largest = latency;
            end
            if (node_mem[beat][337]) begin
                check_own_edge(beat, latency);
            end
        end
        $display("FIGURE latency_cycles %0d", largest);
        $display("check latency_cycles %0d is at most 10", largest);
        checks = checks + 1;
        if (largest > 10) begin
            fail($sformatf("latency %0d cycles is over 10", largest));
        end
        settle_and_check(0, "at the end");
    endtask

    // Report the intervals between accepted points that are longer than three cycles
    task automatic report_point_gaps(int first, int count);
        int gaps;
        longint interval;
        gaps = 0;
        for (int beat = first + 1; beat < first + count; beat++) begin
            interval = point_accept_cycle[beat] - point_accept_cycle[beat - 1];
            if (interval > 3) begin
                gaps = gaps + 1;
                if (gaps <= 12) begin
                    $display("    %0d cycles before point %0d (tile %0d, beat %0d of the tile) at edge %0d",
                             interval, beat, point_tile_of(beat), beat - point_tile_first[point_tile_of(beat)],
                             point_accept_cycle[beat]);
                end
            end
        end
        $display("    %0d intervals over three cycles", gaps);
    endtask

    // Offer each withheld node tile once the point stream has waited 64 cycles at a full
    // staging FIFO, or once every point is in
    longint node_release_cycle [0:TILE_DEPTH];

    task automatic release_node_tiles(int first_tile, int watch_from);
        int waited;
        int taken;
        while (point_index < watch_from) begin
            @(negedge clk);
        end
        for (int tile = first_tile; tile < node_tiles; tile++) begin
            waited = 0;
            taken = point_index;
            while (point_index == taken && point_index < point_end && tile > first_tile) begin
                @(negedge clk);
            end
            while (waited < 64 && point_index < point_end) begin
                @(negedge clk);
                #(SETTLE);
                waited = (pt_valid && pt_ready !== 1'b1) ? waited + 1 : 0;
            end
            @(posedge clk);
            node_end = node_tile_first[tile + 1];
            node_release_cycle[tile] = cycle;
            $display("[%0d] offer node tile %0d", cycle, tile);
        end
    endtask

    // A tile whose points each put two reads and two writes into one bank may take this
    // many cycles beyond four a point, from its first word taken to the next tile's
    localparam int ONE_BANK_OVERHEAD = 16;

    // Offer every withheld node tile at once, when the point stream has first waited 64
    // cycles at a full staging FIFO
    longint held_release_cycle = 0;

    task automatic release_held_node_tiles(int first_tile, int watch_from);
        int waited;
        while (point_index < watch_from) begin
            @(negedge clk);
        end
        waited = 0;
        while (waited < 64 && point_index < point_end) begin
            @(negedge clk);
            #(SETTLE);
            waited = (pt_valid && pt_ready !== 1'b1) ? waited + 1 : 0;
        end
        @(posedge clk);
        node_end = node_tile_first[segment_field(0, 8)];
        held_release_cycle = cycle;
        $display("[%0d] offer node tiles %0d to %0d", cycle, first_tile, segment_field(0, 8) - 1);
    endtask

    // Measure the point rate over the first points of the segment, every beat offered
    task automatic run_point_rate(string figure);
        int count;
        real rate;
        real worst;
        real bound;
        int first;
        int tile_points;
        int accepted;
        longint window_first;
        longint window_last;
        int window_beat;
        count = param(0);
        fork
            push_segment(0);
        join_none
        if (param(2) > 0) begin
            start_segment(0, 1'b0, 1'b1, 1'b1);
            start_nodes(0, node_tile_first[param(2)], segment_field(0, 2));
            fork
                release_node_tiles(param(2), point_tile_first[param(3)] + 1);
            join_none
        end else if (param(4) > 0) begin
            start_segment(0, 1'b0, 1'b1, 1'b1);
            start_nodes(0, node_tile_first[param(4) - 2], segment_field(0, 2));
            fork
                release_held_node_tiles(param(4) - 2, point_tile_first[param(4)] + 1);
            join_none
        end else begin
            start_segment(0, 1'b1, 1'b1, 1'b1);
        end
        wait_points();
        $display("[%0d] every point accepted", cycle);
        rate = real'(point_accept_cycle[count - 1] - point_accept_cycle[0]) / real'(count);
        $display("%0d points from edge %0d to edge %0d", count, point_accept_cycle[0],
                 point_accept_cycle[count - 1]);
        report_point_gaps(0, count);
        $display("FIGURE %s %0.3f", figure, rate);
        $display("check %s %0.3f is at most 3", figure, rate);
        checks = checks + 1;
        if (rate > 3.0) begin
            fail($sformatf("%0.3f cycles per point is over 3", rate));
        end

        // Measure each crowded tile on its own
        if (param(1) > 0) begin
            worst = 0.0;
            for (int tile = param(1); tile < (param(2) > 0 ? param(2) : point_tiles); tile++) begin
                first = point_tile_first[tile];
                tile_points = point_tile_first[tile + 1] - first;
                rate = real'(point_accept_cycle[first + tile_points - 1] - point_accept_cycle[first])
                       / real'(tile_points);
                $display("crowded tile %0d: %0d points from edge %0d, %0.3f cycles per point", tile,
                         tile_points, point_accept_cycle[first], rate);
                report_point_gaps(first, tile_points);
                if (rate > worst) begin
                    worst = rate;
                end
            end
            $display("FIGURE pt_crowded_cycles_per_point %0.3f", worst);
            $display("check pt_crowded_cycles_per_point %0.3f is at most 3", worst);
            checks = checks + 1;
            if (worst > 3.0) begin
                fail($sformatf("%0.3f cycles per point on a crowded tile is over 3", worst));
            end
        end

        // Measure the points taken while each pipe tile is built from a full staging FIFO,
        // from the release of its set to the wait for the next one
        if (param(2) > 0) begin
            while (node_end < segment_field(0, 1)) begin
                @(negedge clk);
            end
            worst = 0.0;
            for (int tile = param(3); tile < point_tiles; tile++) begin
                accepted = 0;
                window_first = 0;
                window_last = 0;
                window_beat = 0;
                for (int beat = point_tile_first[param(3)]; beat < point_end; beat++) begin
                    if (point_accept_cycle[beat] > node_release_cycle[tile - 2]
                        && point_accept_cycle[beat] <= node_release_cycle[tile - 1]) begin
                        if (accepted == 0) begin
                            window_first = point_accept_cycle[beat];
                            window_beat = beat;
                        end
                        window_last = point_accept_cycle[beat];
                        accepted = accepted + 1;
                    end
                end
                rate = accepted > 1 ? real'(window_last - window_first) / real'(accepted) : 0.0;
                $display("pipe tile %0d built from a full staging FIFO: %0d points taken from edge %0d, %0.3f cycles per point",
                         tile, accepted, window_first, rate);
                report_point_gaps(window_beat, accepted);
                checks = checks + 1;
                if (accepted < 256) begin
                    fail($sformatf("only %0d points taken while pipe tile %0d was built", accepted, tile));
                end
                if (rate > worst) begin
                    worst = rate;
                end
            end
            $display("FIGURE pt_pipe_cycles_per_point %0.3f", worst);
            $display("check pt_pipe_cycles_per_point %0.3f is at most 3", worst);
            checks = checks + 1;
            if (worst > 3.0) begin
                fail($sformatf("%0.3f cycles per point on a pipe tile is over 3", worst));
            end
        end

        // Measure the one-bank tile from its first word taken to the next tile's first word,
        // seen at the port, which takes one point for each word that the builder takes
        if (param(4) > 0) begin
            first = point_tile_first[param(4)];
            tile_points = point_tile_first[param(4) + 1] - first;
            window_beat = first;
            while (window_beat < point_end && point_accept_cycle[window_beat] <= held_release_cycle) begin
                window_beat = window_beat + 1;
            end
            $display("one-bank tile %0d on bank %0d: %0d points, %0d beats taken before the staging FIFO filled",
                     param(4), param(5), tile_points, window_beat - first);
            checks = checks + 1;
            if (window_beat - first < tile_points) begin
                fail($sformatf("the staging FIFO did not hold the one-bank tile at its start (%0d beats)",
                               window_beat - first));
            end
            checks = checks + 1;
            if (window_beat + tile_points >= point_end) begin
                fail("too few points after the one-bank tile to keep the staging FIFO full");
            end else begin
                window_first = point_accept_cycle[window_beat];
                window_last = point_accept_cycle[window_beat + tile_points];
                rate = real'(window_last - window_first) / real'(tile_points);
                bound = real'(4 * tile_points + ONE_BANK_OVERHEAD) / real'(tile_points);
                $display("one-bank tile %0d built from a full staging FIFO: points taken from edge %0d to edge %0d, %0d cycles",
                         param(4), window_first, window_last, window_last - window_first);
                $display("FIGURE pt_one_bank_cycles_per_point %0.3f", rate);
                $display("check pt_one_bank_cycles_per_point %0.3f is at most %0.3f (%0d cycles)", rate, bound,
                         4 * tile_points + ONE_BANK_OVERHEAD);
                checks = checks + 1;
                if (window_last - window_first > 4 * tile_points + ONE_BANK_OVERHEAD) begin
                    fail($sformatf("%0.3f cycles per point on the one-bank tile is over %0.3f", rate, bound));
                end
            end
        end
        wait_contexts();
        settle_and_check(0, "at the end");
    endtask

    task automatic run_stalls();
        node_gap_percent = 20;
        point_gap_percent = 30;
        ctx_stall_percent = 45;
        fork
            push_segment(0);
        join_none
        start_segment(0, 1'b1, 1'b1, 1'b1);
        wait_contexts();
        wait_points();
        $display("[%0d] every context beat arrived in order", cycle);
        ctx_stall_percent = 0;
        settle_and_check(0, "at the end");
    endtask

    task automatic run_plain(int node_gap, int point_gap, int stall);
        node_gap_percent = node_gap;
        point_gap_percent = point_gap;
        ctx_stall_percent = stall;
        fork
            push_segment(0);
        join_none
        start_segment(0, 1'b1, 1'b1, 1'b1);
        wait_contexts();
        wait_points();
        ctx_stall_percent = 0;
        settle_and_check(0, "at the end");
    endtask

    // Withhold the node stream until the point stream stops at a full tile queue
    task automatic run_empty();
        int waiting;
        waiting = param(0);
        fork
            push_segment(0);
        join_none
        start_segment(0, 1'b0, 1'b1, 1'b1);
        wait_built_tiles(2);
        while (push_done <= waiting) begin
            @(negedge clk);
        end
        wait_clk(100);
        $display("[%0d] check the point stream waits at the first beat of tile %0d with no node beat offered",
                 cycle, waiting);
        @(negedge clk);
        #(SETTLE);
        expect_word("point beats accepted", 32'(point_index), 32'(point_tile_first[waiting]));
        checks = checks + 1;
        if (pt_ready !== 1'b0) begin
            fail("pt_ready is high at a first beat while the tile queue is full");
        end

        // Run the rest with gaps and stalls
        node_gap_percent = 15;
        point_gap_percent = 15;
        ctx_stall_percent = 25;
        start_nodes(segment_field(0, 0), segment_field(0, 1), segment_field(0, 2));
        wait_contexts();
        wait_points();
        ctx_stall_percent = 0;
        settle_and_check(0, "at the end");
    endtask

    // Each node tile is offered before its point tile, and each push waits for its tile's first point
    task automatic run_config();
        int tile;
        push_lockstep = 1'b1;
        ctx_stall_percent = 20;
        set_point_hold(point_tile_first[2]);
        fork
            push_segment(0);
        join_none
        start_segment(0, 1'b1, 1'b1, 1'b1);
        for (tile = 2; tile < point_tiles; tile++) begin
            while (node_index < node_tile_first[tile]) begin
                @(negedge clk);
            end
            $display("[%0d] node tile %0d offered ahead of its points", cycle, tile);
            wait_clk(60);
            set_point_hold(point_tile_first[tile + 1]);
        end
        wait_contexts();
        wait_points();
        ctx_stall_percent = 0;
        settle_and_check(0, "at the end");
    endtask

    task automatic run_core_reset();
        logic [31:0] status;
        longint release_cycle;
        int stale;
        bit zeros;
        stale = param(0);
        ctx_stall_percent = 30;
        node_gap_percent = 10;

        // Mid-traffic reset with a push in flight
        fork
            push_segment(0);
        join_none
        start_segment(0, 1'b1, 1'b1, 1'b1);
        while (node_index < segment_field(0, 0) + param(1)) begin
            @(negedge clk);
        end
        while (push_done < segment_field(0, 7)) begin
            @(negedge clk);
        end
        // Stall the context sink until it holds a beat, so that ctx_valid is high as rst_n falls
        ctx_stall_percent = 100;
        for (int wait_cycles = 0; ctx_valid !== 1'b1 && wait_cycles < 64; wait_cycles++) begin
            @(negedge clk);
            #(SETTLE);
        end
        checks = checks + 1;
        if (ctx_valid !== 1'b1) begin
            fail("no context beat offered to hold through the reset");
        end
        $display("[%0d] push a configuration and reset the core while it crosses", cycle);
        wait_free_entry(1);
        write_config(stale);
        ahb_write(ADDR_COMMAND, COMMAND_PUSH);
        fork
            core_reset(14);
            begin
                wait_clk(5);
                start_nodes(segment_field(1, 0), segment_field(1, 1), segment_field(1, 2));
                start_points(segment_field(1, 4), segment_field(1, 5));
            end
        join
        ctx_stall_percent = 30;
        start_contexts(segment_field(1, 2), segment_field(1, 3));
        release_cycle = cycle;
        while (node_index == segment_field(1, 0)) begin
            @(negedge clk);
        end
        $display("[%0d] first node beat after the reset accepted at edge %0d", cycle,
                 node_accept_cycle[segment_field(1, 0)]);
        wait_clk(8);
        clear_core_reset_seen();
        ahb_read(ADDR_STATUS, status);
        expect_word("free entries before the new pushes", status & 32'h3, 32'h2);
        push_segment(1);
        wait_contexts();
        wait_points();
        settle_and_check(0, "after the first reset");

        // Reset at rest with a snapshot in flight
        $display("[%0d] request a snapshot and reset the core while it crosses", cycle);
        ahb_write(ADDR_COMMAND, COMMAND_SNAPSHOT);
        core_reset(14);
        wait_snapshot_done();
        read_counters();
        zeros = 1'b1;
        for (int counter = 0; counter < 6; counter++) begin
            zeros = zeros && snapshot_values[counter] == 0;
        end
        checks = checks + 1;
        if (zeros) begin
            $display("check snapshot cut by the reset: all counters zero, taken after the reset");
        end else if (snapshot_matches(0)) begin
            $display("check snapshot cut by the reset: counters from before the reset");
        end else begin
            compare_snapshot(0, "cut by the reset (all zero is also accepted)");
        end
        clear_core_reset_seen();
        fork
            push_segment(2);
        join_none
        start_segment(2, 1'b1, 1'b1, 1'b1);
        wait_contexts();
        wait_points();
        ctx_stall_percent = 0;
        settle_and_check(1, "after the second reset");
    endtask

    task automatic bus_reset(int low_cycles);
        @(negedge hclk);
        bus_reset_kind = "hresetn alone";
        hresetn = 1'b0;
        $display("[%0d] assert hresetn", cycle);
        repeat (low_cycles) @(negedge hclk);
        hresetn = 1'b1;
        $display("[%0d] release hresetn", cycle);
    endtask

    task automatic both_resets(int low_cycles);
        @(negedge hclk);
        core_reset_kind = "both resets";
        bus_reset_kind = "both resets";
        rst_n = 1'b0;
        hresetn = 1'b0;
        core_reset_window = 1'b1;
        $display("[%0d] assert rst_n and hresetn together", cycle);
        fork
            begin
                repeat (3) @(posedge clk);
                core_quiet_check = 1'b1;
            end
        join_none
        repeat (low_cycles) @(negedge hclk);
        rst_n = 1'b1;
        hresetn = 1'b1;
        $display("[%0d] release rst_n and hresetn together", cycle);
        repeat (2) @(posedge clk);
        core_quiet_check = 1'b0;
        repeat (4) @(posedge clk);
        core_reset_window = 1'b0;
    endtask

    task automatic run_bus_reset();
        logic [31:0] value;
        int tile2;
        int tile4;
        bit landed;
        tile2 = point_tile_first[2];
        tile4 = point_tile_first[4];
        ctx_stall_percent = 20;
        node_gap_percent = 10;
        set_point_hold(tile4);
        start_segment(0, 1'b1, 1'b1, 1'b1);
        push_config(0);
        push_config(1);

        // Reset during a push, with traffic running
        while (point_index < tile2) begin
            @(negedge clk);
        end
        wait_clk(20);
        $display("[%0d] push configuration 2 and reset the register interface while it crosses", cycle);
        write_config(2);
        ahb_acquire();
        op_clear();
        op_add(1'b1, ADDR_COMMAND, COMMAND_PUSH);
        ahb_run_now();
        @(negedge hclk);
        bus_reset_kind = "hresetn alone";
        hresetn = 1'b0;
        $display("[%0d] assert hresetn", cycle);
        repeat (3) @(negedge hclk);
        hresetn = 1'b1;
        $display("[%0d] release hresetn and write SEED in the next cycle", cycle);
        op_clear();
        op_add(1'b1, ADDR_SEED, param(0));
        op_add(1'b0, ADDR_SEED, '0);
        op_add(1'b0, ADDR_ROT0, '0);
        op_add(1'b0, ADDR_QUANT, '0);
        op_add(1'b0, ADDR_ORIGIN_X, '0);
        ahb_run_now();
        ahb_release();
        $display("check the first write after hresetn and the reset values");
        expect_word("SEED written in the first cycle", op_rdata[1], param(0));
        expect_word("ROT0 after hresetn", op_rdata[2], 32'h0001_0000);
        expect_word("QUANT after hresetn", op_rdata[3], 32'h0000_0A00);
        expect_word("ORIGIN_X after hresetn", op_rdata[4], 32'h0);
        repeat (40) @(posedge hclk);
        ahb_read(ADDR_STATUS, value);
        expect_word("STATUS sticky bits after hresetn", value & (STATUS_SEEN | STATUS_REJECTED), 32'h0);
        landed = point_index > tile2 || value[1:0] != 2'd2;
        $display("[%0d] the cut push %0s", cycle, landed ? "reached the core" : "was lost, push it again");
        if (!landed) begin
            push_config(2);
        end
        push_config(3);

        // Reset during a snapshot, with one point counted between the two snapshots
        while (ctx_index < segment_field(0, 2) + node_tile_first[4] - segment_field(0, 0) || point_index < tile4) begin
            @(negedge clk);
        end
        settle_and_check(0, "before the snapshot reset");
        push_config(4);
        wait_free_entry(1);
        $display("[%0d] request a snapshot and reset the register interface while it crosses", cycle);
        ahb_acquire();
        op_clear();
        op_add(1'b1, ADDR_COMMAND, COMMAND_SNAPSHOT);
        ahb_run_now();
        @(negedge hclk);
        bus_reset_kind = "hresetn alone";
        hresetn = 1'b0;
        $display("[%0d] assert hresetn", cycle);
        repeat (2) @(negedge hclk);
        set_point_hold(tile4 + 1);
        @(negedge hclk);
        hresetn = 1'b1;
        $display("[%0d] release hresetn and request a snapshot in the next cycle", cycle);
        op_clear();
        op_add(1'b1, ADDR_COMMAND, COMMAND_SNAPSHOT);
        ahb_run_now();
        ahb_release();
        wait_snapshot_done();
        read_counters();
        compare_snapshot(1, "from the snapshot after hresetn");
        set_point_hold(1 << 30);
        wait_contexts();
        wait_points();
        ctx_stall_percent = 0;
        settle_and_check(2, "at the end");

        // Reset again while the first write after hresetn waits
        // hresetn is high for one hclk edge only, so the write arrives while the synchronized
        // reset holds and hresetn falls again during its wait state. hreadyout must rise with
        // hresetn low, which from a start of zeros is the only way to open a data phase that the
        // bus reset would hold.
        ahb_acquire();
        bus_reset_kind = "hresetn alone";
        hresetn = 1'b0;
        $display("[%0d] assert hresetn", cycle);
        repeat (4) @(negedge hclk);
        hresetn = 1'b1;
        $display("[%0d] release hresetn for one hclk edge with a write of SEED in it", cycle);
        op_clear();
        op_add(1'b1, ADDR_SEED, 32'h5EED_0001);
        fork
            ahb_run_now();
            begin
                @(negedge hclk);
                hresetn = 1'b0;
                $display("[%0d] assert hresetn while the write waits", cycle);
            end
        join
        repeat (3) @(negedge hclk);
        hresetn = 1'b1;
        $display("[%0d] release hresetn", cycle);
        op_clear();
        op_add(1'b0, ADDR_SEED, '0);
        op_add(1'b1, ADDR_SEED, param(0));
        op_add(1'b0, ADDR_SEED, '0);
        ahb_run_now();
        ahb_release();
        expect_word("SEED after a write cut by hresetn", op_rdata[0], 32'h0);
        expect_word("SEED written after the second release", op_rdata[2], param(0));
    endtask

    task automatic check_register_values(string when);
        logic [31:0] value;
        for (int entry = 0; entry < int'(meta_mem[6]); entry++) begin
            if (register_mem[4 * entry + 1] == 1) begin
                ahb_read(register_mem[4 * entry][11:0], value);
                expect_word($sformatf("%03h %s", register_mem[4 * entry][11:0], when), value,
                            register_mem[4 * entry + 2]);
            end
        end
    endtask

    task automatic run_registers();
        logic [31:0] value;
        logic [31:0] status_before;
        logic [11:0] addr;
        int entries;
        bit second_taken;

        // Reset values and access types
        for (int entry = 0; entry < int'(meta_mem[6]); entry++) begin
            logic [31:0] reset_value;
            logic [31:0] mask;
            int access;
            addr = register_mem[4 * entry][11:0];
            access = int'(register_mem[4 * entry + 1]);
            reset_value = register_mem[4 * entry + 2];
            mask = register_mem[4 * entry + 3];
            case (access)
                0: begin
                    if (addr != ADDR_PARAMS) begin
                        expect_register("read-only reset value", addr, reset_value);
                        ahb_write(addr, 32'hFFFF_FFFF);
                        expect_register("read-only after a write", addr, reset_value);
                    end else begin
                        ahb_read(addr, status_before);
                        ahb_write(addr, 32'h0);
                        expect_register("PARAMS after a write", addr, status_before);
                    end
                end
                1: begin
                    expect_register("reset value", addr, reset_value);
                    ahb_write(addr, 32'hFFFF_FFFF);
                    expect_register("all ones", addr, mask);
                    ahb_write(addr, 32'hA5C3_5A3C);
                    expect_register("pattern", addr, 32'hA5C3_5A3C & mask);
                    ahb_write(addr, 32'h0);
                    expect_register("zero", addr, 32'h0);
                    ahb_write(addr, reset_value);
                end
                2: begin
                    ahb_write(addr, 32'h0);
                    expect_register("COMMAND reads 0", addr, 32'h0);
                end
                3: begin
                    expect_register("STATUS at rest", addr, 32'h0000_0002);
                    ahb_write(addr, 32'hFFFF_FCFF);
                    expect_register("STATUS after writing non-sticky bits", addr, 32'h0000_0002);
                end
                default: begin
                    ahb_write(addr, 32'hFFFF_FFFF);
                    expect_register("unlisted address", addr, 32'h0);
                end
            endcase
        end
        check_register_values("untouched by writes elsewhere");

        // Sizes and selects that must not matter
        $display("check a byte write is taken as a word write");
        ahb_acquire();
        op_clear();
        op_add(1'b1, ADDR_SEED | 12'h1, 32'h1234_5678);
        op_size[0] = 3'b000;
        op_add(1'b1, ADDR_ORIGIN_X | 12'h2, 32'hFFF1_2345);
        op_size[1] = 3'b001;
        op_add(1'b0, ADDR_SEED | 12'h3, '0);
        op_size[2] = 3'b000;
        op_add(1'b0, ADDR_ORIGIN_X, '0);
        ahb_run_now();
        ahb_release();
        expect_word("SEED after a byte write", op_rdata[2], 32'h1234_5678);
        expect_word("ORIGIN_X after a halfword write", op_rdata[3], 32'h0001_2345);
        $display("check unselected and idle transfers do nothing");
        ahb_acquire();
        op_clear();
        op_add(1'b1, ADDR_SEED, 32'hDEAD_BEEF);
        op_select[0] = 1'b0;
        op_add(1'b1, ADDR_SEED, 32'hFEED_F00D);
        op_trans[1] = 2'b00;
        op_add(1'b0, ADDR_SEED, '0);
        ahb_run_now();
        ahb_release();
        expect_word("SEED after unselected and idle writes", op_rdata[2], 32'h1234_5678);
        ahb_write(ADDR_SEED, 32'h0);
        ahb_write(ADDR_ORIGIN_X, 32'h0);

        // Two pushes five cycles apart
        $display("[%0d] two pushes five hclk cycles apart", cycle);
        ahb_acquire();
        op_clear();
        op_add(1'b1, ADDR_COMMAND, COMMAND_PUSH);
        for (int index = 0; index < 4; index++) begin
            op_add(1'b0, ADDR_STATUS, '0);
        end
        op_add(1'b1, ADDR_COMMAND, COMMAND_PUSH);
        op_add(1'b0, ADDR_STATUS, '0);
        ahb_run_now();
        ahb_release();
        expect_word("pushes five cycles apart", 32'(op_hcycle[5] - op_hcycle[0]), 32'd5);
        expect_word("free entries right after the first push", op_rdata[1] & 32'h3, 32'h0);
        status_before = op_rdata[4];
        repeat (60) @(posedge hclk);
        ahb_read(ADDR_STATUS, value);
        $display("STATUS %08h before the second push, %08h after both settled", status_before, value);
        second_taken = !value[9];
        entries = second_taken ? 2 : 1;
        checks = checks + 1;
        if (value[3:0] != (second_taken ? 4'h0 : 4'h1)) begin
            fail($sformatf("STATUS %08h does not match %0d queued entries", value, entries));
        end
        if (status_before[1:0] != 2'd0 && !second_taken) begin
            fail("second push rejected although free entries showed room");
        end
        $display("check the second push was %0s", second_taken ? "accepted" : "rejected and flagged");
        if (!second_taken) begin
            ahb_write(ADDR_STATUS, STATUS_REJECTED);
            expect_register("STATUS after clearing push rejected", ADDR_STATUS, 32'h0000_0001);
        end

        // Empty point tiles use up the queued entries
        for (int tile = 0; tile < entries; tile++) begin
            point_mem[tile] = 64'h0080_0000_0000_0000;
        end
        start_points(0, entries);
        wait_points();
        take_snapshot();
        while (int'(snapshot_values[5]) < entries) begin
            wait_clk(100);
            take_snapshot();
        end
        $display("check counters after %0d empty tiles", entries);
        for (int counter = 0; counter < 6; counter++) begin
            expect_word(counter_names[counter], snapshot_values[counter], counter == 5 ? entries : 0);
        end
        expect_register("STATUS with the queue empty", ADDR_STATUS, 32'h0000_0002);

        // Register-interface reset alone
        for (int word = 0; word < CONFIG_WORDS; word++) begin
            ahb_write(ADDR_ROT0 + 12'(4 * word), 32'h0000_0005 + word);
        end
        bus_reset(4);
        repeat (4) @(posedge hclk);
        check_register_values("after hresetn");
        expect_register("STATUS after hresetn", ADDR_STATUS, 32'h0000_0002);
        for (int counter = 0; counter < 6; counter++) begin
            expect_register("snapshot after hresetn", ADDR_COUNTERS + 12'(4 * counter), 32'h0);
        end
        take_snapshot();
        $display("check the core kept its counters through hresetn");
        expect_word("TILES after hresetn", snapshot_values[5], entries);

        // Both resets together
        for (int word = 0; word < CONFIG_WORDS; word++) begin
            ahb_write(ADDR_ROT0 + 12'(4 * word), 32'h0000_0009 + word);
        end
        both_resets(6);
        $display("check the registers and counters after both resets");
        expect_register("ID after both resets", ADDR_ID, ID_VALUE);
        check_register_values("after both resets");
        clear_core_reset_seen();
        take_snapshot();
        $display("check every counter is cleared by both resets");
        for (int counter = 0; counter < 6; counter++) begin
            expect_word(counter_names[counter], snapshot_values[counter], 0);
        end
    endtask

    task automatic run_directed();
        set_point_hold(point_tile_first[2]);
        start_segment(0, 1'b0, 1'b1, 1'b0);
        push_config(0);
        push_config(1);
        wait_built_tiles(2);
        compare_snapshot(0, "with two tiles built before any node");
        start_contexts(segment_field(0, 2), segment_field(0, 3));
        start_nodes(segment_field(0, 0), segment_field(0, 1), segment_field(0, 2));
        set_point_hold(1 << 30);
        run_pusher(2, segment_field(0, 7) - 2);
        wait_contexts();
        wait_points();
        settle_and_check(1, "at the end");
    endtask

    // First beats of node tiles whose sets were built long before
    // Each single tile is offered 1,000 cycles after its point tile was built, and each pair
    // of one-beat tiles 1,000 cycles after both of its point tiles were built, in consecutive
    // cycles. A beat with more lookups than lanes needs a second grant and is not measured.
    localparam int BUILT_WAIT_CYCLES = 1000;

    task automatic offer_first_beats(int tile, int count, inout longint largest, inout int measured);
        int first;
        int beats;
        int context_first;
        int lookups;
        longint latency;
        first = node_tile_first[tile];
        beats = node_tile_first[tile + count] - first;
        context_first = first - segment_field(1, 0) + segment_field(1, 2);
        $display("[%0d] offer node tiles %0d to %0d, %0d beats", cycle, tile, tile + count - 1, beats);
        start_nodes(first, beats, context_first);
        while (ctx_index < context_first + beats) begin
            @(negedge clk);
        end
        for (int beat = first; beat < first + beats; beat++) begin
            lookups = $countones(node_mem[beat][327:320]);
            latency = ctx_accept_cycle[beat - first + context_first] - node_accept_cycle[beat];
            $display("first beat of node tile %0d, mask %02h, %0d lookups on distinct banks, taken at edge %0d: latency %0d cycles%0s",
                     tile + beat - first, node_mem[beat][327:320], lookups, node_accept_cycle[beat], latency,
                     lookups > lanes ? " (more lookups than lanes, not measured)" : "");
            if (lookups <= lanes) begin
                measured = measured + 1;
                if (latency > largest) begin
                    largest = latency;
                end
            end
            check_own_edge(beat, latency);
        end
    endtask

    task automatic run_first_latency();
        int tile;
        int entry;
        int points;
        int measured;
        longint largest;
        tile = segment_field(0, 8);
        entry = segment_field(1, 6);
        largest = 0;
        measured = 0;
        node_single = 1'b0;
        start_contexts(segment_field(1, 2), segment_field(1, 3));

        // Single tiles
        for (int single = 0; single < param(0); single++) begin
            push_config(entry);
            entry = entry + 1;
            points = point_tile_first[tile + 1] - point_tile_first[tile];
            start_points(point_tile_first[tile], points);
            wait_points();
            wait_built_tiles(tile + 1);
            wait_clk(BUILT_WAIT_CYCLES);
            offer_first_beats(tile, 1, largest, measured);
            tile = tile + 1;
        end

        // Pairs offered back to back
        for (int pair = 0; pair < param(1); pair++) begin
            push_config(entry);
            push_config(entry + 1);
            entry = entry + 2;
            points = point_tile_first[tile + 2] - point_tile_first[tile];
            start_points(point_tile_first[tile], points);
            wait_points();
            wait_built_tiles(tile + 2);
            wait_clk(BUILT_WAIT_CYCLES);
            offer_first_beats(tile, 2, largest, measured);
            tile = tile + 2;
        end
        $display("FIGURE first_latency_cycles %0d", largest);
        $display("check first_latency_cycles %0d is at most 10, over %0d first beats", largest, measured);
        checks = checks + 1;
        if (measured == 0) begin
            fail("no first beat was measured");
        end
        if (largest > 10) begin
            fail($sformatf("first-beat latency %0d cycles is over 10", largest));
        end
        settle_and_check(1, "after the first beats");
    endtask

    // Beats with slots without a lookup
    // The third segment's node tile, at level count 10, is offered one beat at a time once its
    // point tile has been built: a first beat of eight lookups, then beats with slots outside
    // the mask, with slots at levels from the level count up, and with no lookup at all, and
    // a last beat of eight lookups. Each beat is offered into an empty window with ctx_ready
    // high and is held to its own edge, and the largest latency of the beats with at most
    // LANES lookups over the whole run is the figure one_grant_latency_cycles.
    task automatic run_edge_beats();
        int tile;
        int first;
        int beats;
        int context_first;
        longint latency;
        tile = segment_field(0, 8) + segment_field(1, 8);
        first = segment_field(2, 0);
        beats = segment_field(2, 1);
        context_first = segment_field(2, 2);
        node_single = 1'b1;
        start_contexts(context_first, segment_field(2, 3));
        push_config(segment_field(2, 6));
        start_points(segment_field(2, 4), segment_field(2, 5));
        wait_points();
        wait_built_tiles(tile + 1);
        $display("[%0d] offer node tile %0d, %0d beats one at a time", cycle, tile, beats);
        start_nodes(first, beats, context_first);
        while (ctx_index < context_first + beats) begin
            @(negedge clk);
        end
        for (int beat = first; beat < first + beats; beat++) begin
            latency = ctx_accept_cycle[beat - first + context_first] - node_accept_cycle[beat];
            $display("beat %0d of node tile %0d, mask %02h: latency %0d cycles", beat, tile,
                     node_mem[beat][327:320], latency);
            check_own_edge(beat, latency);
        end
        $display("FIGURE one_grant_latency_cycles %0d", one_grant_largest);
        $display("check one_grant_latency_cycles %0d is 9, over %0d beats with at most %0d lookups",
                 one_grant_largest, one_grant_beats, lanes);
        checks = checks + 1;
        if (one_grant_beats == 0) begin
            fail("no beat with at most LANES lookups was measured");
        end
        settle_and_check(2, "after the beats without lookups");
    endtask

    // Write each configuration ahead of its push, which then waits only for a free entry.
    // A tile of 512 nodes takes about 100 clk cycles, which at 1.6 GHz is less than the
    // 17 writes of a configuration on the bus.
    task automatic run_early_pusher(int first, int count);
        for (int index = first; index < first + count; index++) begin
            write_config(index);
            wait_free_entry(1);
            ahb_acquire();
            op_clear();
            op_add(1'b1, ADDR_COMMAND, COMMAND_PUSH);
            op_add(1'b0, ADDR_STATUS, '0);
            ahb_run_now();
            ahb_release();
            $display("[%0d] push configuration %0d", cycle, index);
            checks = checks + 1;
            if (op_rdata[1][9]) begin
                fail("push rejected with a free entry shown");
            end
            push_done = push_done + 1;
        end
    endtask

    // Rate across node tiles of 512 nodes
    // Every tile has one point, so the builder is quick and the rate is set by the lookups
    // and the turn of the sets. The window runs from the last context beat of the second
    // tile to the last context beat of the last tile but one.
    task automatic run_tile_rate();
        int first_tile;
        int tiles;
        int node_base;
        int context_base;
        int first;
        int last;
        int nodes;
        longint previous;
        longint window_first;
        longint window_last;
        real rate;
        first_tile = segment_field(0, 8);
        tiles = segment_field(1, 8);
        node_base = segment_field(1, 0);
        context_base = segment_field(1, 2);
        node_gap_percent = 0;
        point_gap_percent = 0;
        ctx_stall_percent = 0;
        node_single = 1'b0;
        $display("[%0d] %0d node tiles of %0d beats behind point tiles of one point", cycle, tiles,
                 node_tile_first[first_tile + 1] - node_tile_first[first_tile]);
        fork
            run_early_pusher(segment_field(1, 6), segment_field(1, 7));
        join_none
        start_segment(1, 1'b1, 1'b1, 1'b1);
        wait_contexts();
        wait_points();

        // Report each tile, then count the window
        nodes = 0;
        previous = 0;
        for (int tile = 0; tile < tiles; tile++) begin
            first = node_tile_first[first_tile + tile] - node_base + context_base;
            last = node_tile_first[first_tile + tile + 1] - 1 - node_base + context_base;
            $display("rate tile %0d (node tile %0d): context beats from edge %0d to edge %0d, %0d cycles after the tile before",
                     tile, first_tile + tile, ctx_accept_cycle[first], ctx_accept_cycle[last],
                     tile == 0 ? 0 : ctx_accept_cycle[first] - previous);
            previous = ctx_accept_cycle[last];
            if (tile == 1) begin
                window_first = ctx_accept_cycle[last];
            end
            if (tile >= 2 && tile < tiles - 1) begin
                window_last = ctx_accept_cycle[last];
                for (int beat = node_tile_first[first_tile + tile]; beat < node_tile_first[first_tile + tile + 1]; beat++) begin
                    nodes = nodes + $countones(node_mem[beat][327:320]);
                end
            end
        end
        rate = real'(nodes) / real'(window_last - window_first);
        $display("%0d nodes of rate tiles 2 to %0d from edge %0d to edge %0d", nodes, tiles - 2, window_first, window_last);
        $display("FIGURE tile_nodes_per_cycle %0.3f", rate);
        $display("check tile_nodes_per_cycle %0.3f against two thirds of %0d lanes", rate, lanes);
        checks = checks + 1;
        if (rate * 3.0 < real'(2 * lanes)) begin
            fail($sformatf("tile_nodes_per_cycle %0.3f is below %0.3f", rate, real'(2 * lanes) / 3.0));
        end
        settle_and_check(1, "after the tiles of 512 nodes");
    endtask

    // Node tiles whose head beats need no lookup
    // After both resets and the clear of both sets, each tile's configuration is pushed and
    // the first beat of its point tile sent, and the rest of the point tile is held for 100
    // cycles while the node tile is offered. The tile order check must see no context beat
    // of the tile before its last point beat.
    task automatic run_first_tiles();
        int tile;
        int beats;
        int context_first;
        both_resets(6);
        clear_core_reset_seen();
        wait_clk(300);
        tile = segment_field(0, 8);
        start_contexts(segment_field(1, 2), segment_field(1, 3));
        for (int index = 0; index < segment_field(1, 8); index++) begin
            push_config(segment_field(1, 6) + index);
            set_point_hold(point_tile_first[tile] + 1);
            start_points(point_tile_first[tile], point_tile_first[tile + 1] - point_tile_first[tile]);
            while (point_index <= point_tile_first[tile]) begin
                @(negedge clk);
            end
            beats = node_tile_first[tile + 1] - node_tile_first[tile];
            context_first = node_tile_first[tile] - segment_field(1, 0) + segment_field(1, 2);
            $display("[%0d] first point beat of tile %0d taken, hold the other %0d and offer node tile %0d (%0d beats, first mask %02h)",
                     cycle, index, point_tile_first[tile + 1] - point_tile_first[tile] - 1, index, beats,
                     node_mem[node_tile_first[tile]][327:320]);
            start_nodes(node_tile_first[tile], beats, context_first);
            wait_clk(100);
            set_point_hold(1 << 30);
            wait_points();
            while (ctx_index < context_first + beats) begin
                @(negedge clk);
            end
            $display("[%0d] last point beat of tile %0d taken at edge %0d, first context beat at edge %0d",
                     cycle, index, point_accept_cycle[point_tile_first[tile + 1] - 1], ctx_accept_cycle[context_first]);
            wait_clk(300);
            tile = tile + 1;
        end
        settle_and_check(2, "after the tiles with heads without lookups");
    endtask

    // Core reset between clk edges
    // rst_n falls 0.3 of a period after a rising edge, at which node_ready, pt_ready and
    // ctx_valid are all high, and rises 0.7 of a period after one.
    task automatic core_reset_between_edges(int low_cycles);
        core_reset_kind = "rst_n alone, between edges";
        rst_n = 1'b0;
        core_reset_window = 1'b1;
        $display("[%0d] assert rst_n %0.3f ns after a rising clk edge, node_ready %b pt_ready %b ctx_valid %b",
                 cycle, $realtime - clk_rise_time, node_ready, pt_ready, ctx_valid);
        stop_streams();
        repeat (2) @(posedge clk);
        core_quiet_check = 1'b1;
        repeat (low_cycles - 3) @(posedge clk);
        #(0.7 * clk_period);
        rst_n = 1'b1;
        $display("[%0d] release rst_n %0.3f ns after a rising clk edge", cycle, $realtime - clk_rise_time);
        repeat (2) @(posedge clk);
        core_quiet_check = 1'b0;
        repeat (4) @(posedge clk);
        core_reset_window = 1'b0;
    endtask

    task automatic run_core_reset_between_edges();
        int pushed;
        bit busy;
        pushed = push_done;
        ctx_stall_percent = 30;
        node_gap_percent = 0;
        fork
            push_segment(3);
        join_none
        start_segment(3, 1'b1, 1'b1, 1'b1);
        while (node_index < segment_field(3, 0) + 20 || push_done < pushed + segment_field(3, 7)) begin
            @(negedge clk);
        end

        // Find a cycle with all three stream outputs high
        busy = 1'b0;
        for (int attempt = 0; attempt < 400 && !busy; attempt++) begin
            @(posedge clk);
            #(0.3 * clk_period);
            busy = node_valid && pt_valid && node_ready === 1'b1 && pt_ready === 1'b1 && ctx_valid === 1'b1;
        end
        checks = checks + 1;
        if (!busy) begin
            fail("no cycle with node_ready, pt_ready and ctx_valid all high to reset in");
        end
        fork
            core_reset_between_edges(12);
            begin
                wait_clk(5);
                start_nodes(segment_field(4, 0), segment_field(4, 1), segment_field(4, 2));
                start_points(segment_field(4, 4), segment_field(4, 5));
            end
        join
        start_contexts(segment_field(4, 2), segment_field(4, 3));
        while (node_index == segment_field(4, 0)) begin
            @(negedge clk);
        end
        $display("[%0d] first node beat after the reset accepted at edge %0d", cycle,
                 node_accept_cycle[segment_field(4, 0)]);
        clear_core_reset_seen();
        push_segment(4);
        wait_contexts();
        wait_points();
        ctx_stall_percent = 0;
        settle_and_check(2, "after the reset between edges");
    endtask

    // Register-interface reset between hclk edges
    // A master that shares the bus reset issues reads of ID and writes of SEED, drives IDLE
    // while hresetn is low and goes on after each release. hresetn falls and rises 0.3 of a
    // period after a rising edge, and falls again while a transfer after the release waits.
    // A rise 600 ps after the edge lies within the 1.0 ns input delay of a release on an
    // hclk edge, and before the falling edge at which the check of hreadyout as hresetn
    // rises samples it. Only reads whose address and data phases both lie outside the reset
    // are checked.
    task automatic run_bus_reset_between_edges();
        longint first_low;
        longint last_low;
        bit dropped;
        logic [31:0] value;
        ahb_acquire();
        op_clear();
        for (int index = 0; index < 32; index++) begin
            if (index % 2 == 0) begin
                op_add(1'b0, ADDR_ID, '0);
            end else begin
                op_add(1'b1, ADDR_SEED, 32'h5EED_0100 + index);
            end
        end
        $display("[%0d] reset the register interface between hclk edges while transfers continue", cycle);
        first_low = 0;
        last_low = 0;
        ahb_shares_reset = 1'b1;
        fork
            ahb_run_now();
            begin
                repeat (4) @(posedge hclk);
                #(0.3 * hclk_period);
                bus_reset_kind = "hresetn alone, between edges";
                hresetn = 1'b0;
                first_low = hcycle + 1;
                $display("[%0d] assert hresetn %0.3f ns after a rising hclk edge", cycle, $realtime - hclk_rise_time);
                repeat (5) @(posedge hclk);
                #(0.3 * hclk_period);
                hresetn = 1'b1;
                $display("[%0d] release hresetn %0.3f ns after a rising hclk edge", cycle,
                         $realtime - hclk_rise_time);
                dropped = 1'b0;
                for (int edges = 0; edges < 4 && !dropped; edges++) begin
                    @(posedge hclk);
                    #(0.3 * hclk_period);
                    if (hreadyout !== 1'b1) begin
                        hresetn = 1'b0;
                        dropped = 1'b1;
                    end
                end
                if (!dropped) begin
                    hresetn = 1'b0;
                end
                $display("[%0d] assert hresetn %0.3f ns after a rising hclk edge, %0s", cycle, $realtime - hclk_rise_time,
                         dropped ? "while a transfer after the release waits" : "with no transfer waiting");
                repeat (5) @(posedge hclk);
                #(0.3 * hclk_period);
                last_low = hcycle;
                hresetn = 1'b1;
                $display("[%0d] release hresetn %0.3f ns after a rising hclk edge", cycle,
                         $realtime - hclk_rise_time);
            end
        join
        ahb_shares_reset = 1'b0;
        ahb_release();

        // Check the reads outside the reset and the last write
        $display("check ID on reads outside the reset, hclk edges %0d to %0d", first_low, last_low);
        for (int index = 0; index + 1 < 32; index += 2) begin
            if (op_hcycle[index + 1] < first_low || op_hcycle[index] > last_low) begin
                expect_word($sformatf("ID read at hclk edge %0d", op_hcycle[index]), op_rdata[index], ID_VALUE);
            end
        end
        checks = checks + 1;
        if (op_hcycle[31] <= last_low) begin
            fail("the transfers ended before the last release of hresetn");
        end
        ahb_read(ADDR_SEED, value);
        expect_word("SEED written after the last release", value, op_wdata[31]);
    endtask

    // Main sequence
    initial begin
        int unsigned seed;
        seed = 1;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        for (int index = 0; index < test_name.len(); index++) begin
            seed = seed * 31 + int'(test_name[index]);
        end
        for (int stream = 0; stream < 4; stream++) begin
            random_state[stream] = seed ^ (32'h9E37_79B9 * (stream + 1));
            if (random_state[stream] == 0) begin
                random_state[stream] = 1;
            end
        end
        $display("run %s, clk period %0.3f ns, hclk period %0.3f ns", test_name, clk_period, hclk_period);
        load_case();
        $display("check every context beat in order against the reference model, and that a stalled beat holds");
        start_up();
        case (test_name)
            "workload": run_workload();
            "latency": begin
                run_latency();
                run_first_latency();
                run_edge_beats();
            end
            "points": run_point_rate("pt_cycles_per_point");
            "tiles": begin
                run_point_rate("pt_short_tiles_cycles_per_point");
                run_tile_rate();
            end
            "stalls": run_stalls();
            "empty": run_empty();
            "overflow": run_plain(0, 0, 0);
            "config": run_config();
            "core_reset": begin
                run_core_reset();
                run_core_reset_between_edges();
            end
            "bus_reset": begin
                run_bus_reset();
                run_bus_reset_between_edges();
            end
            "registers": run_registers();
            "directed": begin
                run_directed();
                run_first_tiles();
            end
            default: fail($sformatf("no run named %s", test_name));
        endcase
        wait_clk(100);
        if (ctx_index != ctx_end) begin
            fail($sformatf("%0d context beats never arrived", ctx_end - ctx_index));
        end
        $display("FIGURE cycles %0d", cycle);
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
