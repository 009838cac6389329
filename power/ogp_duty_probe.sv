// Register enable probe
`define DUT ogp_tb.dut
`define BUILDER ogp_tb.dut.u_builder
`define PIPE(p) ogp_tb.dut.u_builder.rmw[p].u_pipe
`define NODE ogp_tb.dut.u_node_in
`define ARBITER ogp_tb.dut.u_arbiter
`define REORDER ogp_tb.dut.u_reorder
`define CONTEXT ogp_tb.dut.u_context
`define MC ogp_tb.dut.u_mc
`define STAGE ogp_tb.dut.u_stage
`define TILE ogp_tb.dut.u_tile_ctrl
`define BUS ogp_tb.dut.u_regs.u_bus
`define LANE(k) ogp_tb.dut.g_lane[k].u_lane

module ogp_duty_probe;

    integer trace;
    integer edge_count = 0;
    string  line;

    initial begin
        string path;
        if (!$value$plusargs("duty_trace=%s", path)) begin
            $display("duty_probe: ERROR no +duty_trace=FILE given");
            $fatal(1);
        end
        trace = $fopen(path, "w");
        if (trace == 0) begin
            $display("duty_probe: ERROR cannot open %s", path);
            $fatal(1);
        end
        $display("duty_probe: tracing enables to %s", path);
    end

    // Count the set bits, unknown if any bit is unknown
    function automatic integer ones(input logic [63:0] bits);
        integer total;
        total = 0;
        for (int index = 0; index < 64; index++) begin
            if ($isunknown(bits[index])) begin
                return 'x;
            end
            total = total + (bits[index] ? 1 : 0);
        end
        return total;
    endfunction

    function automatic string field(input string name, input integer value, input integer total);
        if ($isunknown(value)) begin
            return $sformatf(" %s=x/%0d", name, total);
        end
        return $sformatf(" %s=%0d/%0d", name, value, total);
    endfunction

    // Builder registers by kind: with a reset, loaded under an enable, and
    // loaded every cycle or under an enable that stays high while idle
    function automatic logic [255:0] builder_control();
        return {`BUILDER.tile_write, `BUILDER.tile_read, `BUILDER.tile_count, `BUILDER.state, `BUILDER.parity,
                `BUILDER.building, `BUILDER.buffer_count, `BUILDER.difference_valid, `BUILDER.quantized_valid,
                `BUILDER.count_dropped_q, `BUILDER.previous_valid, `BUILDER.generator_valid, `BUILDER.key_valid,
                `BUILDER.hashing_valid, `BUILDER.hashed_valid, `BUILDER.count_overflows_q,
                `PIPE(0).last_pick, `PIPE(0).return_valid, `PIPE(0).modify_valid, `PIPE(0).write_valid,
                `PIPE(0).write_changed, `PIPE(0).overflow_q, `PIPE(0).u_queue0.count, `PIPE(0).u_queue0.free,
                `PIPE(0).u_queue1.count, `PIPE(0).u_queue1.free,
                `PIPE(1).last_pick, `PIPE(1).return_valid, `PIPE(1).modify_valid, `PIPE(1).write_valid,
                `PIPE(1).write_changed, `PIPE(1).overflow_q, `PIPE(1).u_queue0.count, `PIPE(1).u_queue0.free,
                `PIPE(1).u_queue1.count, `PIPE(1).u_queue1.free,
                `PIPE(2).last_pick, `PIPE(2).return_valid, `PIPE(2).modify_valid, `PIPE(2).write_valid,
                `PIPE(2).write_changed, `PIPE(2).overflow_q, `PIPE(2).u_queue0.count, `PIPE(2).u_queue0.free,
                `PIPE(2).u_queue1.count, `PIPE(2).u_queue1.free,
                `PIPE(3).last_pick, `PIPE(3).return_valid, `PIPE(3).modify_valid, `PIPE(3).write_valid,
                `PIPE(3).write_changed, `PIPE(3).overflow_q, `PIPE(3).u_queue0.count, `PIPE(3).u_queue0.free,
                `PIPE(3).u_queue1.count, `PIPE(3).u_queue1.free};
    endfunction

    function automatic logic [4095:0] builder_held();
        return {`BUILDER.tile_entry0, `BUILDER.tile_entry1, `BUILDER.tile_entry2, `BUILDER.tile_entry3,
                `BUILDER.origin_x, `BUILDER.origin_y, `BUILDER.origin_z, `BUILDER.shift, `BUILDER.levels,
                `BUILDER.level_mask, `BUILDER.seed, `BUILDER.buffer0, `BUILDER.buffer1,
                `BUILDER.difference_first, `BUILDER.difference_point, `BUILDER.difference_saturated,
                `BUILDER.difference_x, `BUILDER.difference_y, `BUILDER.difference_z,
                `BUILDER.quantized_first, `BUILDER.quantized_insert, `BUILDER.quantized_code,
                `BUILDER.previous_code, `BUILDER.generator_code,
                `PIPE(0).u_queue0.slots, `PIPE(0).u_queue1.slots, `PIPE(1).u_queue0.slots, `PIPE(1).u_queue1.slots,
                `PIPE(2).u_queue0.slots, `PIPE(2).u_queue1.slots, `PIPE(3).u_queue0.slots, `PIPE(3).u_queue1.slots};
    endfunction

    function automatic logic [2047:0] builder_free();
        return {`BUILDER.generator_index, `BUILDER.keys, `BUILDER.key_children, `BUILDER.hashing_children,
                `BUILDER.hashed_children,
                `BUILDER.key_slot[0].u_hash.left2_q, `BUILDER.key_slot[0].u_hash.right2_q,
                `BUILDER.key_slot[0].u_hash.key2_q, `BUILDER.key_slot[0].u_hash.key3_q, `BUILDER.key_slot[0].u_hash.hash_q,
                `BUILDER.key_slot[1].u_hash.left2_q, `BUILDER.key_slot[1].u_hash.right2_q,
                `BUILDER.key_slot[1].u_hash.key2_q, `BUILDER.key_slot[1].u_hash.key3_q, `BUILDER.key_slot[1].u_hash.hash_q,
                `BUILDER.key_slot[2].u_hash.left2_q, `BUILDER.key_slot[2].u_hash.right2_q,
                `BUILDER.key_slot[2].u_hash.key2_q, `BUILDER.key_slot[2].u_hash.key3_q, `BUILDER.key_slot[2].u_hash.hash_q,
                `BUILDER.key_slot[3].u_hash.left2_q, `BUILDER.key_slot[3].u_hash.right2_q,
                `BUILDER.key_slot[3].u_hash.key2_q, `BUILDER.key_slot[3].u_hash.key3_q, `BUILDER.key_slot[3].u_hash.hash_q,
                `PIPE(0).return_bank, `PIPE(0).return_entry, `PIPE(0).modify_bank, `PIPE(0).modify_entry,
                `PIPE(0).modify_rdata, `PIPE(0).forward_write, `PIPE(0).forward_last, `PIPE(0).write_bank,
                `PIPE(0).write_addr, `PIPE(0).write_word, `PIPE(0).last_word,
                `PIPE(1).return_bank, `PIPE(1).return_entry, `PIPE(1).modify_bank, `PIPE(1).modify_entry,
                `PIPE(1).modify_rdata, `PIPE(1).forward_write, `PIPE(1).forward_last, `PIPE(1).write_bank,
                `PIPE(1).write_addr, `PIPE(1).write_word, `PIPE(1).last_word,
                `PIPE(2).return_bank, `PIPE(2).return_entry, `PIPE(2).modify_bank, `PIPE(2).modify_entry,
                `PIPE(2).modify_rdata, `PIPE(2).forward_write, `PIPE(2).forward_last, `PIPE(2).write_bank,
                `PIPE(2).write_addr, `PIPE(2).write_word, `PIPE(2).last_word,
                `PIPE(3).return_bank, `PIPE(3).return_entry, `PIPE(3).modify_bank, `PIPE(3).modify_entry,
                `PIPE(3).modify_rdata, `PIPE(3).forward_write, `PIPE(3).forward_last, `PIPE(3).write_bank,
                `PIPE(3).write_addr, `PIPE(3).write_word, `PIPE(3).last_word};
    endfunction

    // Lookup side registers by kind: node input, window, lanes, reorder buffer and context former
    function automatic logic [255:0] lookup_control();
        return {`NODE.ready, `NODE.main_valid, `NODE.skid_valid, `NODE.tile_first, `NODE.tile, `NODE.activated,
                `NODE.incoming_valid,
                `ARBITER.present, `ARBITER.pending, `ARBITER.requesting, `ARBITER.oldest_eligible,
                `ARBITER.granted_bank, `ARBITER.tile_open, `ARBITER.tile_active, `ARBITER.release_pending,
                `ARBITER.window_activate, `ARBITER.window_release,
                `LANE(0).returned, `LANE(1).returned, `LANE(2).returned, `LANE(3).returned,
                `LANE(4).returned, `LANE(5).returned, `LANE(6).returned,
                `REORDER.used, `REORDER.tail, `REORDER.head,
                `CONTEXT.skid_valid, `CONTEXT.out_valid, `CONTEXT.out_mask, `CONTEXT.out_last, `CONTEXT.counted};
    endfunction

    function automatic logic [2047:0] lookup_held();
        return {`NODE.skid_data, `NODE.skid_mask, `NODE.skid_last, `ARBITER.active_tile,
                `REORDER.mask, `REORDER.lookup, `REORDER.last, `REORDER.neighbors, `REORDER.hit,
                `REORDER.occupancy, `REORDER.done,
                `CONTEXT.skid_mask, `CONTEXT.skid_last, `CONTEXT.skid_neighbors, `CONTEXT.skid_hit,
                `CONTEXT.skid_occupancy, `CONTEXT.counted_mask, `CONTEXT.counted_hit};
    endfunction

    function automatic logic [4095:0] lookup_free();
        return {`NODE.main_data, `NODE.main_mask, `NODE.main_last,
                `NODE.g_slot[0].u_hash.left2_q, `NODE.g_slot[0].u_hash.right2_q, `NODE.g_slot[0].u_hash.key2_q,
                `NODE.g_slot[0].u_hash.key3_q, `NODE.g_slot[0].u_hash.hash_q,
                `NODE.g_slot[1].u_hash.left2_q, `NODE.g_slot[1].u_hash.right2_q, `NODE.g_slot[1].u_hash.key2_q,
                `NODE.g_slot[1].u_hash.key3_q, `NODE.g_slot[1].u_hash.hash_q,
                `NODE.g_slot[2].u_hash.left2_q, `NODE.g_slot[2].u_hash.right2_q, `NODE.g_slot[2].u_hash.key2_q,
                `NODE.g_slot[2].u_hash.key3_q, `NODE.g_slot[2].u_hash.hash_q,
                `NODE.g_slot[3].u_hash.left2_q, `NODE.g_slot[3].u_hash.right2_q, `NODE.g_slot[3].u_hash.key2_q,
                `NODE.g_slot[3].u_hash.key3_q, `NODE.g_slot[3].u_hash.hash_q,
                `NODE.g_slot[4].u_hash.left2_q, `NODE.g_slot[4].u_hash.right2_q, `NODE.g_slot[4].u_hash.key2_q,
                `NODE.g_slot[4].u_hash.key3_q, `NODE.g_slot[4].u_hash.hash_q,
                `NODE.g_slot[5].u_hash.left2_q, `NODE.g_slot[5].u_hash.right2_q, `NODE.g_slot[5].u_hash.key2_q,
                `NODE.g_slot[5].u_hash.key3_q, `NODE.g_slot[5].u_hash.hash_q,
                `NODE.g_slot[6].u_hash.left2_q, `NODE.g_slot[6].u_hash.right2_q, `NODE.g_slot[6].u_hash.key2_q,
                `NODE.g_slot[6].u_hash.key3_q, `NODE.g_slot[6].u_hash.hash_q,
                `NODE.g_slot[7].u_hash.left2_q, `NODE.g_slot[7].u_hash.right2_q, `NODE.g_slot[7].u_hash.key2_q,
                `NODE.g_slot[7].u_hash.key3_q, `NODE.g_slot[7].u_hash.hash_q,
                `NODE.incoming_lookup, `NODE.incoming_first, `NODE.incoming_last, `NODE.incoming_tile,
                `NODE.incoming_index,
                `ARBITER.held_hash, `ARBITER.held_banks, `ARBITER.held_pairs, `ARBITER.first, `ARBITER.last,
                `ARBITER.tile, `ARBITER.index, `ARBITER.request,
                `LANE(0).word, `LANE(0).tag, `LANE(0).address, `LANE(1).word, `LANE(1).tag, `LANE(1).address,
                `LANE(2).word, `LANE(2).tag, `LANE(2).address, `LANE(3).word, `LANE(3).tag, `LANE(3).address,
                `LANE(4).word, `LANE(4).tag, `LANE(4).address, `LANE(5).word, `LANE(5).tag, `LANE(5).address,
                `LANE(6).word, `LANE(6).tag, `LANE(6).address,
                `CONTEXT.out_data};
    endfunction

    // Motion compensation and staging registers by kind
    function automatic logic [63:0] mc_control();
        return {`MC.tile_first, `MC.point_busy, `MC.phase, `MC.pending, `MC.tile_pending, `MC.count_points_q,
                `MC.ready_n, `MC.write_slot, `MC.read_slot, `MC.entry_count, `MC.s1_valid, `MC.s2_valid,
                `MC.s3_valid, `MC.s4_valid, `MC.queue_write, `MC.queue_read, `MC.queue_count};
    endfunction

    function automatic logic [1535:0] mc_held();
        return {`MC.entry0, `MC.entry1, `MC.active, `MC.point, `MC.point_flags, `MC.assembly_x, `MC.assembly_y,
                `MC.assembly_saturated, `MC.queue0, `MC.queue1, `MC.queue2};
    endfunction

    function automatic logic [1023:0] mc_free();
        return {`MC.s1_coefs, `MC.s1_point, `MC.s1_translation, `MC.s1_row, `MC.s1_flags,
                `MC.s2_low, `MC.s2_middle, `MC.s2_high, `MC.s2_translation, `MC.s2_row, `MC.s2_flags,
                `MC.s3_products, `MC.s3_translation, `MC.s3_row, `MC.s3_flags,
                `MC.s4_coordinate, `MC.s4_saturated, `MC.s4_row, `MC.s4_flags};
    endfunction

    function automatic logic [63:0] stage_control();
        return {`STAGE.write_pointer, `STAGE.read_pointer, `STAGE.stored, `STAGE.total, `STAGE.read_pending,
                `STAGE.output_count};
    endfunction

    function automatic logic [255:0] stage_held();
        return {`STAGE.read_odd, `STAGE.queue0, `STAGE.queue1, `STAGE.queue2};
    endfunction

    // Whole-unit idle conditions, each an expression of existing signals
    wire core_running = ~`DUT.core_reset & ~`DUT.port_reset;

    wire pipes_quiet = ~`PIPE(0).write_valid & ~`PIPE(1).write_valid & ~`PIPE(2).write_valid
                     & ~`PIPE(3).write_valid & ~`PIPE(0).overflow_q & ~`PIPE(1).overflow_q
                     & ~`PIPE(2).overflow_q & ~`PIPE(3).overflow_q;

    wire builder_idle = core_running & (`BUILDER.state == 3'd0) & (`BUILDER.tile_count == 3'd0)
                      & ~`DUT.tile_valid & ~`BUILDER.building & (`BUILDER.parity_state != 3'd2)
                      & `BUILDER.drained & pipes_quiet & ~`BUILDER.count_dropped_q
                      & (`BUILDER.count_overflows_q == 3'd0);

    wire mc_idle = core_running & ~`MC.point_busy & ~`MC.s1_valid & ~`MC.s2_valid & ~`MC.s3_valid
                 & ~`MC.s4_valid & (`MC.queue_count == 2'd0) & ~`DUT.pt_valid & ~`DUT.cfg_push
                 & ~`MC.tile_pending & ~`MC.count_points_q
                 & (`MC.ready_n == (`MC.tile_first & ~`MC.config_next));

    wire stage_idle = core_running & ~`STAGE.write_issue & ~`STAGE.read_issue & ~`STAGE.build_pop
                    & ~`STAGE.read_pending;

    wire lanes_quiet = ~`LANE(0).returned & ~`LANE(1).returned & ~`LANE(2).returned & ~`LANE(3).returned
                     & ~`LANE(4).returned & ~`LANE(5).returned & ~`LANE(6).returned;

    wire lookup_idle = core_running & ~`DUT.node_valid & `NODE.ready & ~`NODE.main_valid & ~`NODE.skid_valid
                     & ~`NODE.incoming_valid & (`ARBITER.present == 0) & (`ARBITER.pending == 0)
                     & (`ARBITER.requesting == 0) & ~`ARBITER.oldest_eligible & (`ARBITER.granted_bank == 8'd0)
                     & ~`ARBITER.release_pending & ~`ARBITER.window_activate & ~`ARBITER.window_release
                     & lanes_quiet & (`REORDER.used == 8'd0)
                     & ~`CONTEXT.skid_valid & ~`CONTEXT.out_valid & ~`CONTEXT.counted;

    // Register values before each edge, compared after it
    logic [255:0]  builder_control_before;
    logic [4095:0] builder_held_before;
    logic [2047:0] builder_free_before;
    logic [255:0]  lookup_control_before;
    logic [2047:0] lookup_held_before;
    logic [4095:0] lookup_free_before;
    logic [63:0]   mc_control_before;
    logic [1535:0] mc_held_before;
    logic [1023:0] mc_free_before;
    logic [63:0]   stage_control_before;
    logic [255:0]  stage_held_before;

    // Sample the enables as the edge takes them
    always @(posedge ogp_tb.clk) begin
        edge_count = edge_count + 1;
        line = $sformatf("c %0d", edge_count);

        // Builder enables
        line = {line, field("builder_tile_entry", ones({`BUILDER.tile_push & (`BUILDER.tile_write == 2'd0),
                                                         `BUILDER.tile_push & (`BUILDER.tile_write == 2'd1),
                                                         `BUILDER.tile_push & (`BUILDER.tile_write == 2'd2),
                                                         `BUILDER.tile_push & (`BUILDER.tile_write == 2'd3)}), 4)};
        line = {line, field("builder_start_tile", ones({`BUILDER.start_tile}), 1)};
        line = {line, field("builder_buffer", ones({(`BUILDER.word_accept & (`BUILDER.buffer_slot == 2'd0)) | `BUILDER.buffer_pop,
                                                     `BUILDER.word_accept & (`BUILDER.buffer_slot == 2'd1)}), 2)};
        line = {line, field("builder_word_accept", ones({`BUILDER.word_accept}), 1)};
        line = {line, field("builder_buffer_pop", ones({`BUILDER.buffer_pop}), 1)};
        line = {line, field("builder_difference_move", ones({`BUILDER.difference_move}), 1)};
        line = {line, field("builder_previous_load", ones({`BUILDER.quantized_take & `BUILDER.quantized_insert}), 1)};
        line = {line, field("builder_quantized_take", ones({`BUILDER.quantized_take}), 1)};
        line = {line, field("builder_hash_advance", ones({`BUILDER.hash_advance}), 1)};
        line = {line, field("builder_key_in", ones({`BUILDER.hash_advance & `BUILDER.generator_valid}), 1)};
        line = {line, field("builder_hash1_in", ones({`BUILDER.hash_advance & (|`BUILDER.key_valid)}), 1)};
        line = {line, field("builder_hash2_in", ones({`BUILDER.hash_advance & (|`BUILDER.hashing_valid)}), 1)};
        line = {line, field("builder_queue_load", ones({
            (`PIPE(0).enqueue & (|`PIPE(0).u_queue0.select)) | `PIPE(0).dequeue0,
            (`PIPE(0).enqueue & (|`PIPE(0).u_queue1.select)) | `PIPE(0).dequeue1,
            (`PIPE(1).enqueue & (|`PIPE(1).u_queue0.select)) | `PIPE(1).dequeue0,
            (`PIPE(1).enqueue & (|`PIPE(1).u_queue1.select)) | `PIPE(1).dequeue1,
            (`PIPE(2).enqueue & (|`PIPE(2).u_queue0.select)) | `PIPE(2).dequeue0,
            (`PIPE(2).enqueue & (|`PIPE(2).u_queue1.select)) | `PIPE(2).dequeue1,
            (`PIPE(3).enqueue & (|`PIPE(3).u_queue0.select)) | `PIPE(3).dequeue0,
            (`PIPE(3).enqueue & (|`PIPE(3).u_queue1.select)) | `PIPE(3).dequeue1}), 8)};
        line = {line, field("builder_return_in", ones({`PIPE(0).issue, `PIPE(1).issue, `PIPE(2).issue, `PIPE(3).issue}), 4)};
        line = {line, field("builder_modify_in", ones({`PIPE(0).return_valid, `PIPE(1).return_valid,
                                                        `PIPE(2).return_valid, `PIPE(3).return_valid}), 4)};
        line = {line, field("builder_write_in", ones({`PIPE(0).modify_valid, `PIPE(1).modify_valid,
                                                       `PIPE(2).modify_valid, `PIPE(3).modify_valid}), 4)};
        line = {line, field("builder_last_in", ones({`PIPE(0).write_valid, `PIPE(1).write_valid,
                                                      `PIPE(2).write_valid, `PIPE(3).write_valid}), 4)};

        // Node input enables
        line = {line, field("node_main_load", ones({`NODE.take | ~`NODE.main_valid}), 1)};
        line = {line, field("node_main_beat", ones({(`NODE.take | ~`NODE.main_valid) & (`NODE.skid_valid | `NODE.accept)}), 1)};
        line = {line, field("node_skid_load", ones({~`NODE.skid_valid & `NODE.accept & `NODE.main_valid & ~`NODE.take}), 1)};
        line = {line, field("node_advance", ones({`NODE.advance}), 1)};
        line = {line, field("node_hash1_in", ones({`NODE.advance & `NODE.take}), 1)};
        line = {line, field("node_hash2_in", ones({`NODE.advance & `NODE.incoming_valid}), 1)};

        // Window and lane enables
        line = {line, field("arbiter_shift", ones({`ARBITER.shift_down[0], `ARBITER.shift_down[1]}), 2)};
        line = {line, field("arbiter_shift_in", ones({`ARBITER.shift_down[0] & `ARBITER.present[1],
                                                       `ARBITER.shift_down[1] & `ARBITER.present[2]}), 2)};
        line = {line, field("arbiter_bank_busy", ones({`ARBITER.bank_busy}), 8)};
        line = {line, field("arbiter_present", ones({|`ARBITER.present}), 1)};
        line = {line, field("lane_select", ones({|`LANE(0).select, |`LANE(1).select, |`LANE(2).select, |`LANE(3).select,
                                                  |`LANE(4).select, |`LANE(5).select, |`LANE(6).select}), 7)};

        // Reorder buffer enables
        line = {line, field("reorder_fill", ones({`REORDER.fill}), 8)};
        line = {line, field("reorder_alloc", ones({`REORDER.alloc_valid}), 1)};
        line = {line, field("reorder_fill_take", ones({`REORDER.fill & {8{`REORDER.alloc_valid}}}), 8)};
        line = {line, field("reorder_write", ones({`REORDER.write_select}), 64)};
        line = {line, field("reorder_write_entry", ones({
            |`REORDER.write_select[7:0],   |`REORDER.write_select[15:8],  |`REORDER.write_select[23:16],
            |`REORDER.write_select[31:24], |`REORDER.write_select[39:32], |`REORDER.write_select[47:40],
            |`REORDER.write_select[55:48], |`REORDER.write_select[63:56]}), 8)};
        line = {line, field("reorder_done_change", ones({
            `REORDER.fill[0] | (|`REORDER.write_select[7:0]),   `REORDER.fill[1] | (|`REORDER.write_select[15:8]),
            `REORDER.fill[2] | (|`REORDER.write_select[23:16]), `REORDER.fill[3] | (|`REORDER.write_select[31:24]),
            `REORDER.fill[4] | (|`REORDER.write_select[39:32]), `REORDER.fill[5] | (|`REORDER.write_select[47:40]),
            `REORDER.fill[6] | (|`REORDER.write_select[55:48]), `REORDER.fill[7] | (|`REORDER.write_select[63:56])}), 8)};
        line = {line, field("reorder_used", ones({|`REORDER.used}), 1)};

        // Context former enables
        line = {line, field("context_out_free", ones({`CONTEXT.out_free}), 1)};
        line = {line, field("context_out_load", ones({`CONTEXT.out_load}), 1)};
        line = {line, field("context_skid_load", ones({`CONTEXT.take & ~`CONTEXT.out_free}), 1)};
        line = {line, field("context_take", ones({`CONTEXT.take}), 1)};

        // Motion compensation enables
        line = {line, field("mc_entry", ones({`MC.push_entry & ~`MC.write_slot, `MC.push_entry & `MC.write_slot}), 2)};
        line = {line, field("mc_active", ones({`MC.pop_entry}), 1)};
        line = {line, field("mc_accept", ones({`MC.accept}), 1)};
        line = {line, field("mc_s1_in", ones({`MC.point_busy}), 1)};
        line = {line, field("mc_s2_in", ones({`MC.s1_valid}), 1)};
        line = {line, field("mc_s3_in", ones({`MC.s2_valid}), 1)};
        line = {line, field("mc_s4_in", ones({`MC.s3_valid}), 1)};
        line = {line, field("mc_assembly", ones({`MC.s4_valid & (`MC.s4_row == 2'd0), `MC.s4_valid & (`MC.s4_row == 2'd1)}), 2)};
        line = {line, field("mc_queue", ones({`MC.word_done & (`MC.queue_write == 2'd0), `MC.word_done & (`MC.queue_write == 2'd1),
                                               `MC.word_done & (`MC.queue_write == 2'd2)}), 3)};

        // Staging FIFO enables
        line = {line, field("stage_queue", ones({(`STAGE.read_pending & (`STAGE.queue_slot == 2'd0)) | `STAGE.build_pop,
                                                  (`STAGE.read_pending & (`STAGE.queue_slot == 2'd1)) | `STAGE.build_pop,
                                                  `STAGE.read_pending & (`STAGE.queue_slot == 2'd2)}), 3)};
        line = {line, field("stage_move", ones({`STAGE.write_issue | `STAGE.read_issue | `STAGE.build_pop}), 1)};

        // Set and counter enables
        line = {line, field("tile_counter_step", ones({`TILE.misses_step != 4'd0, `TILE.overflows_step != 3'd0,
                                                        `TILE.dropped_step, `TILE.nodes_step != 4'd0,
                                                        `TILE.points_step, `TILE.tiles_step}), 6)};
        line = {line, field("tile_set_start", ones({`TILE.g_set[0].start_ok, `TILE.g_set[1].start_ok}), 2)};
        line = {line, field("tile_clearing", ones({`TILE.any_clearing}), 1)};
        line = {line, field("tile_dirty", ones({`TILE.g_set[0].state == 3'd5, `TILE.g_set[1].state == 3'd5}), 2)};
        line = {line, field("regs_hold", ones({ogp_tb.dut.u_regs.u_core.snapshot_take}), 1)};

        // Whole-unit idle conditions
        line = {line, field("builder_idle", ones({builder_idle}), 1)};
        line = {line, field("mc_idle", ones({mc_idle}), 1)};
        line = {line, field("stage_idle", ones({stage_idle}), 1)};
        line = {line, field("lookup_idle", ones({lookup_idle}), 1)};
        $fdisplay(trace, "%s", line);

        builder_control_before = builder_control();
        builder_held_before = builder_held();
        builder_free_before = builder_free();
        lookup_control_before = lookup_control();
        lookup_held_before = lookup_held();
        lookup_free_before = lookup_free();
        mc_control_before = mc_control();
        mc_held_before = mc_held();
        mc_free_before = mc_free();
        stage_control_before = stage_control();
        stage_held_before = stage_held();
    end

    // Record which register kinds the edge changed, once they have settled
    always @(negedge ogp_tb.clk) begin
        if (edge_count > 0) begin
            line = $sformatf("d %0d", edge_count);
            line = {line, field("builder_control_changed", builder_control() !== builder_control_before, 1)};
            line = {line, field("builder_held_changed", builder_held() !== builder_held_before, 1)};
            line = {line, field("builder_free_changed", builder_free() !== builder_free_before, 1)};
            line = {line, field("lookup_control_changed", lookup_control() !== lookup_control_before, 1)};
            line = {line, field("lookup_held_changed", lookup_held() !== lookup_held_before, 1)};
            line = {line, field("lookup_free_changed", lookup_free() !== lookup_free_before, 1)};
            line = {line, field("mc_control_changed", mc_control() !== mc_control_before, 1)};
            line = {line, field("mc_held_changed", mc_held() !== mc_held_before, 1)};
            line = {line, field("mc_free_changed", mc_free() !== mc_free_before, 1)};
            line = {line, field("stage_control_changed", stage_control() !== stage_control_before, 1)};
            line = {line, field("stage_held_changed", stage_held() !== stage_held_before, 1)};
            $fdisplay(trace, "%s", line);
        end
    end

    // Sample the bus side's enables on hclk, with the clk edge count for the windows
    always @(posedge ogp_tb.hclk) begin
        $fdisplay(trace, "h %0d%s%s%s%s", edge_count,
                  field("regs_config_write", ones({`BUS.bus_write && (`BUS.data_addr >= 10'h004) && (`BUS.data_addr <= 10'h014)}), 1),
                  field("regs_push_accept", ones({`BUS.push_accept}), 1),
                  field("regs_snapshot_capture", ones({`BUS.snapshot_capture || `BUS.bus_reset}), 1),
                  field("regs_hready", ones({`BUS.hready}), 1));
    end

    final begin
        $fclose(trace);
        $display("duty_probe: %0d clk edges traced", edge_count);
    end

endmodule
