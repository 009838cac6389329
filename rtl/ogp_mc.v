// Motion compensation
module ogp_mc (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         port_reset,
    input  wire         scan_en,

    input  wire         cfg_push,
    input  wire [334:0] cfg_data,
    output wire [1:0]   cfg_used,

    input  wire         pt_valid,
    output wire         pt_ready,
    input  wire [55:0]  pt_data,

    output wire         stage_valid,
    input  wire         stage_ready,
    output wire [63:0]  stage_word,

    output wire         tile_valid,
    input  wire         tile_ready,
    output wire [100:0] tile_word,

    output wire         count_points
);

    // Configuration queue
    reg  [334:0] entry0;
    reg  [334:0] entry1;
    reg          write_slot;
    reg          read_slot;
    reg  [1:0]   entry_count;
    reg  [334:0] active;

    // Point input
    reg          tile_first;
    reg          input_valid;
    reg          input_first;
    reg  [55:0]  input_data;
    reg          buffer_valid;
    reg          buffer_first;
    reg  [55:0]  buffer_data;
    reg          point_busy;
    reg  [1:0]   phase;
    reg  [53:0]  point;
    reg  [2:0]   point_flags;
    reg  [1:0]   pending;
    reg          tile_pending;
    reg          count_points_q;
    reg          ready_n;

    wire issue_last = point_busy & (phase == 2'd2);

    // Hold the inverse of pt_ready, so that the kit's flop, whose only output
    // is inverted, needs no gate of its own before the top level's reset gate.
    // The 360 ps outside the block leave about 80 ps for this path.
    assign pt_ready = ~ready_n;

    wire accept = pt_valid & ~ready_n;
    wire push_entry = cfg_push & (entry_count != 2'd2);
    wire stage_pop = stage_valid & stage_ready;

    // Take the oldest held beat, the buffer's before the input register's
    wire        head_valid = buffer_valid | input_valid;
    wire        head_first = buffer_valid ? buffer_first : input_first;
    wire [55:0] head_data = buffer_valid ? buffer_data : input_data;

    // Admit a beat into the point register only while the output queue can
    // take its word, so the pipeline never stalls, and a first beat only with
    // a configuration entry and room in the builder's tile queue
    wire config_room = (entry_count != 2'd0) & tile_ready & ~tile_pending;
    wire point_free = ~point_busy | issue_last;
    wire take = head_valid & point_free & (pending != 2'd3) & (~head_first | config_room);
    wire pop_entry = take & head_first;

    // Move an input beat that is not taken into the buffer
    wire take_buffer = take & buffer_valid;
    wire take_input = take & ~buffer_valid;
    wire input_held = input_valid & ~take_input;
    wire input_moves = input_held & (~buffer_valid | take_buffer);
    wire buffer_next = (buffer_valid & ~take_buffer) | input_moves;

    // Next state of the admission terms
    wire [1:0] entries_next = entry_count + {1'b0, push_entry} - {1'b0, pop_entry};
    wire       first_held = (buffer_valid & ~take_buffer & buffer_first) | (input_held & input_first);

    // A push can fill the builder's tile queue, so the queue is taken as full
    // in the cycle of a push. Only one first beat is held at a time, because
    // tile_ready shows room for one tile word.
    wire config_next = (entries_next != 2'd0) & tile_ready & ~tile_pending & ~pop_entry & ~first_held;

    // Decide pt_ready from the slots, one value for an edge with a transfer
    // and one without, so that pt_valid only selects. After a transfer it
    // falls unless a first beat could follow, since pt_data[55] is not yet
    // registered.
    wire ready_idle = ~buffer_next & (~tile_first | config_next);
    wire ready_after = ~buffer_next & ~tile_first & config_next;

    // Because port_reset leads core_reset by a cycle, pt_ready falls at the
    // edge at which core_reset rises and stays low through the reset, which
    // leaves no configuration entry.
    always @(posedge clk) begin
        if (port_reset | core_reset) begin
            ready_n <= 1'b1;
        end else begin
            ready_n <= ~(accept ? ready_after : ready_idle);
        end
    end

    // Clear both slots in a core reset, so a beat transferred at an edge with
    // rst_n low is never built after the reset
    always @(posedge clk) begin
        if (core_reset) begin
            input_valid <= 1'b0;
            buffer_valid <= 1'b0;
        end else begin
            input_valid <= accept | (input_held & ~input_moves);
            buffer_valid <= buffer_next;
        end
    end

    // Load the input data whenever pt_ready is high, because the slot is then
    // empty or being emptied, so that pt_valid drives only the valid bit
    always @(posedge clk) begin
        if (~ready_n) begin
            input_data <= pt_data;
            input_first <= tile_first;
        end
        if (input_moves) begin
            buffer_data <= input_data;
            buffer_first <= input_first;
        end
    end

    // Gate the clocks of the entry registers, which load once per tile
    wire entry0_clk;
    wire entry1_clk;
    wire active_clk;

    ogp_clock_gate u_entry0_gate (
        .clk(clk),
        .enable(push_entry & ~write_slot),
        .test_enable(scan_en),
        .gated_clk(entry0_clk)
    );

    ogp_clock_gate u_entry1_gate (
        .clk(clk),
        .enable(push_entry & write_slot),
        .test_enable(scan_en),
        .gated_clk(entry1_clk)
    );

    ogp_clock_gate u_active_gate (
        .clk(clk),
        .enable(pop_entry),
        .test_enable(scan_en),
        .gated_clk(active_clk)
    );

    // Store pushed entries
    always @(posedge entry0_clk) begin
        entry0 <= cfg_data;
    end

    always @(posedge entry1_clk) begin
        entry1 <= cfg_data;
    end

    // Track queue occupancy
    always @(posedge clk) begin
        if (core_reset) begin
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            entry_count <= 2'd0;
        end else begin
            if (push_entry) begin
                write_slot <= ~write_slot;
            end
            if (pop_entry) begin
                read_slot <= ~read_slot;
            end
            entry_count <= entry_count + {1'b0, push_entry} - {1'b0, pop_entry};
        end
    end

    // Pop the tile's entry at its first beat
    always @(posedge active_clk) begin
        active <= read_slot ? entry1 : entry0;
    end

    // Send the builder part once per tile
    always @(posedge clk) begin
        if (core_reset) begin
            tile_pending <= 1'b0;
        end else if (pop_entry) begin
            tile_pending <= 1'b1;
        end else if (tile_ready) begin
            tile_pending <= 1'b0;
        end
    end

    assign tile_valid = tile_pending;
    assign tile_word = active[334:234];
    assign cfg_used = entry_count;

    // Follow tile boundaries at the port
    always @(posedge clk) begin
        if (core_reset) begin
            tile_first <= 1'b1;
        end else if (accept) begin
            tile_first <= pt_data[55];
        end
    end

    // Capture the taken beat
    always @(posedge clk) begin
        if (take) begin
            point <= head_data[53:0];
            point_flags <= {head_first, head_data[55], head_data[54]};
        end
    end

    // Step through the three output rows
    always @(posedge clk) begin
        if (core_reset) begin
            point_busy <= 1'b0;
            phase <= 2'd0;
        end else if (take) begin
            point_busy <= 1'b1;
            phase <= 2'd0;
        end else if (issue_last) begin
            point_busy <= 1'b0;
            phase <= 2'd0;
        end else if (point_busy) begin
            phase <= phase + 2'd1;
        end
    end

    // Count beats from the take to the output queue
    always @(posedge clk) begin
        if (core_reset) begin
            pending <= 2'd0;
        end else begin
            pending <= pending + {1'b0, take} - {1'b0, stage_pop};
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            count_points_q <= 1'b0;
        end else begin
            count_points_q <= take & head_data[54];
        end
    end

    assign count_points = count_points_q;

    // Select the row of the current phase
    reg  [53:0] row_coefs;
    reg  [23:0] row_translation;

    always @(*) begin
        case (phase)
            2'd0: begin
                row_coefs = active[53:0];
                row_translation = active[185:162];
            end
            2'd1: begin
                row_coefs = active[107:54];
                row_translation = active[209:186];
            end
            default: begin
                row_coefs = active[161:108];
                row_translation = active[233:210];
            end
        endcase
    end

    // Pipeline clock
    wire pipeline_clk;

    // Stage 1: operands
    reg  [53:0] s1_coefs;
    reg  [53:0] s1_point;
    reg  [23:0] s1_translation;
    reg  [1:0]  s1_row;
    reg  [2:0]  s1_flags;
    reg         s1_valid;

    always @(posedge pipeline_clk) begin
        s1_coefs <= row_coefs;
        s1_point <= point;
        s1_translation <= row_translation;
        s1_row <= phase;
        s1_flags <= point_flags;
    end

    // Stage 2: partial products
    reg  [74:0] s2_low;
    reg  [74:0] s2_middle;
    reg  [74:0] s2_high;
    reg  [23:0] s2_translation;
    reg  [1:0]  s2_row;
    reg  [2:0]  s2_flags;
    reg         s2_valid;

    // Stage 3: products
    reg  [113:0] s3_products;
    reg  [23:0]  s3_translation;
    reg  [1:0]   s3_row;
    reg  [2:0]   s3_flags;
    reg          s3_valid;

    // Split each 18x18 product into three 18x6 parts, because a full multiply
    // does not fit in one cycle at the slow corner
    genvar lane;
    generate
        for (lane = 0; lane < 3; lane = lane + 1) begin : multiplier
            wire signed [17:0] coef = s1_coefs[18*lane+17:18*lane];
            wire signed [6:0]  operand_low = {1'b0, s1_point[18*lane+5:18*lane]};
            wire signed [6:0]  operand_middle = {1'b0, s1_point[18*lane+11:18*lane+6]};
            wire signed [5:0]  operand_high = s1_point[18*lane+17:18*lane+12];
            wire signed [24:0] part_low = coef * operand_low;
            wire signed [24:0] part_middle = coef * operand_middle;
            wire signed [24:0] part_high = coef * operand_high;

            always @(posedge pipeline_clk) begin
                s2_low[25*lane+24:25*lane] <= part_low;
                s2_middle[25*lane+24:25*lane] <= part_middle;
                s2_high[25*lane+24:25*lane] <= part_high;
            end

            wire [24:0] low = s2_low[25*lane+24:25*lane];
            wire [24:0] middle = s2_middle[25*lane+24:25*lane];
            wire [24:0] high = s2_high[25*lane+24:25*lane];
            wire [37:0] product = {{13{low[24]}}, low} + {{7{middle[24]}}, middle, 6'd0} + {{1{high[24]}}, high, 12'd0};

            always @(posedge pipeline_clk) begin
                s3_products[38*lane+37:38*lane] <= product;
            end
        end
    endgenerate

    always @(posedge pipeline_clk) begin
        s2_translation <= s1_translation;
        s2_row <= s1_row;
        s2_flags <= s1_flags;
        s3_translation <= s2_translation;
        s3_row <= s2_row;
        s3_flags <= s2_flags;
    end

    // Stage 4: sum, round and saturate
    wire [37:0] translation_term = {{2{s3_translation[23]}}, s3_translation, 12'd0};
    wire [37:0] accumulator = s3_products[37:0] + s3_products[75:38] + s3_products[113:76] + translation_term + 38'd32768;
    wire [15:0] unused_fraction = accumulator[15:0];
    wire        overflow = (accumulator[37:35] != 3'b000) & (accumulator[37:35] != 3'b111);
    wire [19:0] saturated = accumulator[37] ? 20'h80000 : 20'h7FFFF;
    wire [19:0] coordinate = overflow ? saturated : accumulator[35:16];

    reg  [19:0] s4_coordinate;
    reg         s4_saturated;
    reg  [1:0]  s4_row;
    reg  [2:0]  s4_flags;
    reg         s4_valid;

    always @(posedge pipeline_clk) begin
        s4_coordinate <= coordinate;
        s4_saturated <= overflow;
        s4_row <= s3_row;
        s4_flags <= s3_flags;
    end

    always @(posedge pipeline_clk) begin
        if (core_reset) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
        end else begin
            s1_valid <= point_busy;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
        end
    end

    // Stop the pipeline while no point is in it. The point register stays
    // on clk, because it takes the beat.
    wire pipeline_idle = ~point_busy & ~s1_valid & ~s2_valid & ~s3_valid & ~s4_valid;

    ogp_clock_gate u_pipeline_gate (
        .clk(clk),
        .enable(~pipeline_idle | core_reset),
        .test_enable(scan_en),
        .gated_clk(pipeline_clk)
    );

    // Assemble the staging word
    reg  [19:0] assembly_x;
    reg  [19:0] assembly_y;
    reg         assembly_saturated;

    always @(posedge pipeline_clk) begin
        if (s4_valid & (s4_row == 2'd0)) begin
            assembly_x <= s4_coordinate;
            assembly_saturated <= s4_saturated;
        end
        if (s4_valid & (s4_row == 2'd1)) begin
            assembly_y <= s4_coordinate;
            assembly_saturated <= assembly_saturated | s4_saturated;
        end
    end

    wire        word_done = s4_valid & (s4_row == 2'd2);
    wire [63:0] word = {s4_flags, assembly_saturated | s4_saturated, s4_coordinate, assembly_y, assembly_x};

    // Output queue, read by pointer so that stage_ready only moves the pointer
    reg  [63:0] queue0;
    reg  [63:0] queue1;
    reg  [63:0] queue2;
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [1:0]  queue_count;

    wire queue0_clk;
    wire queue1_clk;
    wire queue2_clk;

    ogp_clock_gate u_queue0_gate (
        .clk(clk),
        .enable(word_done & (queue_write == 2'd0)),
        .test_enable(scan_en),
        .gated_clk(queue0_clk)
    );

    ogp_clock_gate u_queue1_gate (
        .clk(clk),
        .enable(word_done & (queue_write == 2'd1)),
        .test_enable(scan_en),
        .gated_clk(queue1_clk)
    );

    ogp_clock_gate u_queue2_gate (
        .clk(clk),
        .enable(word_done & (queue_write == 2'd2)),
        .test_enable(scan_en),
        .gated_clk(queue2_clk)
    );

    always @(posedge queue0_clk) begin
        queue0 <= word;
    end

    always @(posedge queue1_clk) begin
        queue1 <= word;
    end

    always @(posedge queue2_clk) begin
        queue2 <= word;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queue_count <= 2'd0;
        end else begin
            if (word_done) begin
                queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
            end
            if (stage_pop) begin
                queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
            end
            queue_count <= queue_count + {1'b0, word_done} - {1'b0, stage_pop};
        end
    end

    assign stage_valid = queue_count != 2'd0;
    assign stage_word = (queue_read == 2'd0) ? queue0 : ((queue_read == 2'd1) ? queue1 : queue2);

endmodule
