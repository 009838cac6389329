// Octree builder
module ogp_builder (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,

    input  wire         tile_valid,
    output wire         tile_ready,
    input  wire [100:0] tile_word,

    input  wire         build_valid,
    output wire         build_ready,
    input  wire [63:0]  build_word,

    input  wire [5:0]   set_state,
    output wire         build_start,
    output wire [31:0]  build_seed,
    output wire [3:0]   build_levels,
    output wire         build_done,

    output wire [7:0]   build_ce,
    output wire [7:0]   build_we,
    output wire [63:0]  build_addr,
    output wire [511:0] build_wdata,
    input  wire [511:0] build_rdata,

    output wire         count_dropped,
    output wire [2:0]   count_overflows
);

    // Entries per bank queue. Four or more, or a group of four on one bank never enters.
    localparam QUEUE_DEPTH = 6;

    localparam IDLE = 3'd0;
    localparam START = 3'd1;
    localparam RUN = 3'd2;
    localparam DRAIN = 3'd3;
    localparam DONE = 3'd4;

    localparam SET_EMPTY = 3'd1;
    localparam SET_BUILDING = 3'd2;

    // Tile queue
    reg  [100:0] tile_entry0;
    reg  [100:0] tile_entry1;
    reg  [100:0] tile_entry2;
    reg  [100:0] tile_entry3;
    reg  [1:0]   tile_write;
    reg  [1:0]   tile_read;
    reg  [2:0]   tile_count;
    reg  [100:0] tile_head;

    assign tile_ready = ~tile_count[2];

    wire tile_push = tile_valid & tile_ready;

    wire tile_entry0_clk;
    wire tile_entry1_clk;
    wire tile_entry2_clk;
    wire tile_entry3_clk;

    ogp_clock_gate u_tile_entry0_gate (
        .clk(clk),
        .enable(tile_push & (tile_write == 2'd0)),
        .test_enable(scan_en),
        .gated_clk(tile_entry0_clk)
    );

    ogp_clock_gate u_tile_entry1_gate (
        .clk(clk),
        .enable(tile_push & (tile_write == 2'd1)),
        .test_enable(scan_en),
        .gated_clk(tile_entry1_clk)
    );

    ogp_clock_gate u_tile_entry2_gate (
        .clk(clk),
        .enable(tile_push & (tile_write == 2'd2)),
        .test_enable(scan_en),
        .gated_clk(tile_entry2_clk)
    );

    ogp_clock_gate u_tile_entry3_gate (
        .clk(clk),
        .enable(tile_push & (tile_write == 2'd3)),
        .test_enable(scan_en),
        .gated_clk(tile_entry3_clk)
    );

    always @(posedge tile_entry0_clk) begin
        tile_entry0 <= tile_word;
    end

    always @(posedge tile_entry1_clk) begin
        tile_entry1 <= tile_word;
    end

    always @(posedge tile_entry2_clk) begin
        tile_entry2 <= tile_word;
    end

    always @(posedge tile_entry3_clk) begin
        tile_entry3 <= tile_word;
    end

    always @(*) begin
        case (tile_read)
            2'd0: tile_head = tile_entry0;
            2'd1: tile_head = tile_entry1;
            2'd2: tile_head = tile_entry2;
            default: tile_head = tile_entry3;
        endcase
    end

    // Builder clock, stopped while idle
    wire busy_clk;

    // Tile sequence
    reg  [2:0] state;
    reg        parity;
    reg        building;

    wire [2:0] parity_state = parity ? set_state[5:3] : set_state[2:0];
    wire       start_tile = (state == IDLE) & (tile_count != 3'd0) & (parity_state == SET_EMPTY);
    wire       drained;
    wire       word_accept;

    always @(posedge busy_clk) begin
        if (core_reset) begin
            tile_write <= 2'd0;
            tile_read <= 2'd0;
            tile_count <= 3'd0;
        end else begin
            if (tile_push) begin
                tile_write <= tile_write + 2'd1;
            end
            if (start_tile) begin
                tile_read <= tile_read + 2'd1;
            end
            tile_count <= tile_count + {2'd0, tile_push} - {2'd0, start_tile};
        end
    end

    always @(posedge busy_clk) begin
        if (core_reset) begin
            state <= IDLE;
            parity <= 1'b0;
            building <= 1'b0;
        end else begin
            building <= parity_state == SET_BUILDING;
            case (state)
                IDLE: begin
                    if (start_tile) begin
                        state <= START;
                    end
                end
                START: begin
                    state <= RUN;
                end
                RUN: begin
                    if (word_accept & build_word[62]) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (drained) begin
                        state <= DONE;
                    end
                end
                default: begin
                    state <= IDLE;
                    parity <= ~parity;
                end
            endcase
        end
    end

    assign build_start = state == START;
    assign build_done = state == DONE;

    // Tile parameters
    reg  [19:0] origin_x;
    reg  [19:0] origin_y;
    reg  [19:0] origin_z;
    reg  [4:0]  shift;
    reg  [3:0]  levels;
    reg  [19:0] outside_mask;
    reg  [31:0] seed;

    wire [3:0] levels_field = tile_head[68:65];
    wire [3:0] levels_used = (levels_field == 4'd0) ? 4'd1 : ((levels_field > 4'd10) ? 4'd10 : levels_field);
    wire [5:0] inside_bits = {2'd0, levels_used} + {1'b0, tile_head[64:60]};

    // Mark the difference bits that put a point outside the tile
    // A difference of N + S bits or more is outside once shifted, so the bound
    // check needs no shifter in the joined stage.
    reg  [19:0] outside_bits;
    integer     mask_index;

    always @(*) begin
        for (mask_index = 0; mask_index < 20; mask_index = mask_index + 1) begin
            outside_bits[mask_index] = mask_index >= inside_bits;
        end
    end

    wire parameters_clk;

    ogp_clock_gate u_parameters_gate (
        .clk(clk),
        .enable(start_tile),
        .test_enable(scan_en),
        .gated_clk(parameters_clk)
    );

    always @(posedge parameters_clk) begin
        origin_x <= tile_head[19:0];
        origin_y <= tile_head[39:20];
        origin_z <= tile_head[59:40];
        shift <= tile_head[64:60];
        levels <= levels_used;
        outside_mask <= outside_bits;
        seed <= tile_head[100:69];
    end

    assign build_seed = seed;
    assign build_levels = levels;

    // Input buffer, so that build_ready comes from registers alone
    reg  [62:0] buffer0;
    reg  [62:0] buffer1;
    reg  [1:0]  buffer_count;

    wire quantized_free;
    wire buffer_pop = (buffer_count != 2'd0) & quantized_free;
    wire [1:0] buffer_slot = buffer_count - {1'b0, buffer_pop};

    assign build_ready = (state == RUN) & ~buffer_count[1];
    assign word_accept = build_valid & build_ready;

    // Keep every field but last, which has done its work at the accept
    wire [62:0] buffer_word = {build_word[63], build_word[61:0]};

    wire buffer0_clk;
    wire buffer1_clk;

    ogp_clock_gate u_buffer0_gate (
        .clk(clk),
        .enable((word_accept & (buffer_slot == 2'd0)) | buffer_pop),
        .test_enable(scan_en),
        .gated_clk(buffer0_clk)
    );

    ogp_clock_gate u_buffer1_gate (
        .clk(clk),
        .enable(word_accept & (buffer_slot == 2'd1)),
        .test_enable(scan_en),
        .gated_clk(buffer1_clk)
    );

    always @(posedge buffer0_clk) begin
        if (word_accept & (buffer_slot == 2'd0)) begin
            buffer0 <= buffer_word;
        end else begin
            buffer0 <= buffer1;
        end
    end

    always @(posedge buffer1_clk) begin
        buffer1 <= buffer_word;
    end

    always @(posedge busy_clk) begin
        if (core_reset) begin
            buffer_count <= 2'd0;
        end else begin
            buffer_count <= buffer_slot + {1'b0, word_accept};
        end
    end

    // Subtract the tile origin
    wire [20:0] difference_x = {buffer0[19], buffer0[19:0]} - {origin_x[19], origin_x};
    wire [20:0] difference_y = {buffer0[39], buffer0[39:20]} - {origin_y[19], origin_y};
    wire [20:0] difference_z = {buffer0[59], buffer0[59:40]} - {origin_z[19], origin_z};

    // Check the tile bounds
    wire in_tile = ((difference_x & {1'b1, outside_mask}) == 21'd0) & ((difference_y & {1'b1, outside_mask}) == 21'd0)
                 & ((difference_z & {1'b1, outside_mask}) == 21'd0);
    wire insert = buffer0[61] & ~buffer0[60] & in_tile;

    // Shift to the cell
    wire signed [20:0] cell_x = $signed(difference_x) >>> shift;
    wire signed [20:0] cell_y = $signed(difference_y) >>> shift;
    wire signed [20:0] cell_z = $signed(difference_z) >>> shift;

    // Interleave the Morton code
    reg  [29:0] code;
    integer bit_index;

    always @(*) begin
        for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin
            code[3*bit_index] = cell_x[bit_index];
            code[3*bit_index+1] = cell_y[bit_index];
            code[3*bit_index+2] = cell_z[bit_index];
        end
    end

    // Quantized point stage
    reg         quantized_valid;
    reg         quantized_first;
    reg         quantized_insert;
    reg  [29:0] quantized_code;
    reg         count_dropped_q;

    wire generator_accept;
    wire quantized_take = quantized_valid & generator_accept;

    assign quantized_free = ~quantized_valid | generator_accept;

    always @(posedge busy_clk) begin
        if (core_reset) begin
            quantized_valid <= 1'b0;
            count_dropped_q <= 1'b0;
        end else begin
            if (buffer_pop) begin
                quantized_valid <= 1'b1;
            end else if (quantized_take) begin
                quantized_valid <= 1'b0;
            end
            count_dropped_q <= buffer_pop & buffer0[61] & ~insert;
        end
    end

    always @(posedge busy_clk) begin
        if (buffer_pop) begin
            quantized_first <= buffer0[62];
            quantized_insert <= insert;
            quantized_code <= code;
        end
    end

    assign count_dropped = count_dropped_q;

    // Find the deepest common ancestor with the previous inserted point
    reg         previous_valid;
    reg  [29:0] previous_code;
    reg  [3:0]  highest_group;
    integer     group;

    wire [29:0] code_difference = quantized_code ^ previous_code;

    always @(*) begin
        highest_group = 4'd0;
        for (group = 0; group < 10; group = group + 1) begin
            if (code_difference[3*group+:3] != 3'd0) begin
                highest_group = group[3:0];
            end
        end
    end

    // Forget the previous path at a tile's first beat
    wire       previous_used = previous_valid & ~quantized_first;
    wire       has_work = quantized_insert & (~previous_used | (code_difference != 30'd0));
    wire [3:0] first_index = previous_used ? highest_group : levels - 4'd1;

    always @(posedge busy_clk) begin
        if (core_reset) begin
            previous_valid <= 1'b0;
        end else if (quantized_take & quantized_insert) begin
            previous_valid <= 1'b1;
        end else if (quantized_take & quantized_first) begin
            previous_valid <= 1'b0;
        end
    end

    always @(posedge busy_clk) begin
        if (quantized_take & quantized_insert) begin
            previous_code <= quantized_code;
        end
    end

    // Level generator, four levels a cycle from coarse to fine
    // The code is held shifted up by the levels already issued, so every slot
    // takes its parent and child at fixed bits and round 0 follows the
    // register with no multiplexer in between.
    reg         generator_valid;
    reg  [3:0]  generator_index;
    reg  [56:0] generator_code;

    wire hash_advance;
    wire generator_last = generator_index < 4'd4;

    assign generator_accept = ~generator_valid | (hash_advance & generator_last);

    always @(posedge busy_clk) begin
        if (core_reset) begin
            generator_valid <= 1'b0;
        end else if (quantized_take) begin
            generator_valid <= has_work;
        end else if (hash_advance & generator_last) begin
            generator_valid <= 1'b0;
        end
    end

    always @(posedge busy_clk) begin
        if (quantized_take) begin
            generator_index <= first_index;
            generator_code <= aligned_code(quantized_code, first_index);
        end else if (hash_advance) begin
            generator_index <= generator_index - 4'd4;
            generator_code <= generator_code << 12;
        end
    end

    function automatic [56:0] aligned_code;
        input [29:0] value;
        input [3:0]  index;
        begin
            case (index)
                4'd0: aligned_code = {value, 27'd0};
                4'd1: aligned_code = {3'd0, value, 24'd0};
                4'd2: aligned_code = {6'd0, value, 21'd0};
                4'd3: aligned_code = {9'd0, value, 18'd0};
                4'd4: aligned_code = {12'd0, value, 15'd0};
                4'd5: aligned_code = {15'd0, value, 12'd0};
                4'd6: aligned_code = {18'd0, value, 9'd0};
                4'd7: aligned_code = {21'd0, value, 6'd0};
                4'd8: aligned_code = {24'd0, value, 3'd0};
                default: aligned_code = {27'd0, value};
            endcase
        end
    endfunction

    // Hashers and the hashed group
    // The level generator drives round 0 directly. The seed register changes
    // only at a tile start, which follows a drain that covers every hash
    // stage, so no key in the stages sees two seeds.
    wire [3:0]   generator_active;
    wire [11:0]  generator_children;
    reg  [11:0]  hashing_valid;
    reg  [35:0]  hashing_children;
    reg  [3:0]   hashed_valid;
    reg  [11:0]  hashed_children;
    wire [135:0] hashes;
    wire [135:0] group_entries;
    wire [3:0]   pipe_fits;

    wire [38:0] generator_parents = {3'd0, generator_code[56:21]};

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : key_slot
            wire [4:0]  remaining = {1'b0, generator_index} - slot;
            wire [3:0]  index = remaining[3:0];
            wire [3:0]  level = levels - 4'd1 - index;
            wire [29:0] parent = generator_parents[38-3*slot -: 30];

            assign generator_active[slot] = generator_valid & ~remaining[4];
            assign generator_children[3*slot+2:3*slot] = generator_code[29-3*slot -: 3];

            ogp_hash u_hash (
                .clk(busy_clk),
                .enable(hash_advance),
                .key({level, parent}),
                .parity(1'b0),
                .seeds({2{seed}}),
                .hash(hashes[34*slot+33:34*slot])
            );

            assign group_entries[34*slot+33:34*slot] = {hashes[34*slot+10:34*slot+3], hashes[34*slot+33:34*slot+11], hashed_children[3*slot+2:3*slot]};
        end
    endgenerate

    // Track each slot through rounds 0 to 2, then the hashed group
    always @(posedge busy_clk) begin
        if (core_reset) begin
            hashing_valid <= 12'd0;
            hashed_valid <= 4'd0;
        end else if (hash_advance) begin
            hashing_valid <= {hashing_valid[7:0], generator_active};
            hashed_valid <= hashing_valid[11:8];
        end
    end

    always @(posedge busy_clk) begin
        if (hash_advance) begin
            hashing_children <= {hashing_children[23:0], generator_children};
            hashed_children <= hashing_children[35:24];
        end
    end

    // Hold the hashers while any bank queue lacks room for the whole group
    wire group_present = hashed_valid != 4'd0;
    wire group_fits = &pipe_fits;

    assign hash_advance = ~group_present | group_fits;

    wire enqueue = group_present & group_fits;

    // Read-modify-write pipes, pipe p on banks 2p and 2p+1
    wire [3:0] pipe_idle;
    wire [3:0] pipe_quiet;
    wire [3:0] pipe_overflow;
    wire [3:0] group_bank = {hashes[102], hashes[68], hashes[34], hashes[0]};

    genvar pipe;
    generate
        for (pipe = 0; pipe < 4; pipe = pipe + 1) begin : rmw
            wire [3:0] group_pipe;

            assign group_pipe[0] = hashes[2:1] == pipe;
            assign group_pipe[1] = hashes[36:35] == pipe;
            assign group_pipe[2] = hashes[70:69] == pipe;
            assign group_pipe[3] = hashes[104:103] == pipe;

            ogp_builder_pipe #(.DEPTH(QUEUE_DEPTH)) u_pipe (
                .clk(clk),
                .busy_clk(busy_clk),
                .core_reset(core_reset),
                .scan_en(scan_en),
                .building(building),
                .enqueue(enqueue),
                .group_valid(hashed_valid & group_pipe),
                .group_bank(group_bank),
                .group_entries(group_entries),
                .fits(pipe_fits[pipe]),
                .idle(pipe_idle[pipe]),
                .quiet(pipe_quiet[pipe]),
                .overflow(pipe_overflow[pipe]),
                .bank_ce(build_ce[2*pipe+1:2*pipe]),
                .bank_we(build_we[2*pipe+1:2*pipe]),
                .bank_addr(build_addr[16*pipe+15:16*pipe]),
                .bank_wdata(build_wdata[128*pipe+127:128*pipe]),
                .bank_rdata(build_rdata[128*pipe+127:128*pipe])
            );
        end
    endgenerate

    // Every write of the tile has landed once all stages are empty
    assign drained = (buffer_count == 2'd0) & ~quantized_valid & ~generator_valid & (hashing_valid == 12'd0) & (hashed_valid == 4'd0) & (&pipe_idle);

    reg [2:0] count_overflows_q;

    always @(posedge busy_clk) begin
        if (core_reset) begin
            count_overflows_q <= 3'd0;
        end else begin
            count_overflows_q <= {2'd0, pipe_overflow[0]} + {2'd0, pipe_overflow[1]} + {2'd0, pipe_overflow[2]} + {2'd0, pipe_overflow[3]};
        end
    end

    assign count_overflows = count_overflows_q;

    // Stop the other registers while the builder is idle, when none of them
    // would change but the generator index and the hash stages. Those follow
    // hash_advance, and no stage takes them while its valid is low.
    wire idle = (state == IDLE) & (tile_count == 3'd0) & ~tile_valid & ~building & (parity_state != SET_BUILDING)
              & drained & (&pipe_quiet) & ~count_dropped_q & (count_overflows_q == 3'd0);

    ogp_clock_gate u_busy_gate (
        .clk(clk),
        .enable(~idle | core_reset),
        .test_enable(scan_en),
        .gated_clk(busy_clk)
    );

endmodule
