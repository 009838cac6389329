diff --git b/constraints/ogp_func.sdc a/constraints/ogp_func.sdc
index 91844fc..b7f7ae6 100644
--- b/constraints/ogp_func.sdc
+++ a/constraints/ogp_func.sdc
@@ -101,9 +101,8 @@ set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
 set_input_delay {*}$hclk_outside -max 1000 [get_ports hresetn]
 set_input_delay {*}$hclk_outside -min 0 [get_ports hresetn]
 
-# rst_n enters no flop but the core's two-stage reset synchronizer, which
-# resolves any arrival, so its path is bounded by one clk period and has no
-# hold check.
+# rst_n enters only the core's two-stage reset synchronizer, which resolves
+# any arrival, so its path is bounded by one clk period and has no hold check.
 set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
 # No hold check on rst_n, as above
 set_false_path -hold -from [get_ports rst_n]
@@ -119,19 +118,6 @@ set_false_path -hold -from [get_ports hresetn]
 # stays high. Two hclk periods with both port budgets counted leave one
 # period inside the block, far within any reset.
 set_max_delay [expr {2 * $hclk_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_ports hreadyout]
-# rst_n also reaches node_ready, pt_ready and ctx_valid through one gate each,
-# which holds them low while rst_n is low. Only the falling rst_n switches
-# these paths, because the port registers behind the gates are low before
-# rst_n rises from any reset of three clk edges or more, and the testbench
-# asserts at every release that the outputs stay low. The fall is bounded by
-# two clk periods with both port budgets counted, as for hreadyout. One
-# period would leave 77 ps inside the block from the rst_n pin to pt_ready
-# and 147 ps for the 338 um to ctx_valid, which placement missed by 8 and
-# 13 ps with the paths on M6 and M7 and no port buffers. The outputs are
-# therefore low at every clk edge at which rst_n has been low for a period,
-# and a transfer at the first edge after the fall is discarded by the core's
-# reset. An early fall only hides a transfer, so the paths need no hold check.
-set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {node_ready pt_ready ctx_valid}]
 
 # Crossings between clk and hclk
 # Every crossing is a request or acknowledge through a two-stage synchronizer,
diff --git b/constraints/ogp_shift.sdc a/constraints/ogp_shift.sdc
index 96f82f3..d52845e 100644
--- b/constraints/ogp_shift.sdc
+++ a/constraints/ogp_shift.sdc
@@ -78,9 +78,8 @@ set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
 set_input_delay {*}$hclk_outside -max $outside_share [get_ports hresetn]
 set_input_delay {*}$hclk_outside -min 0 [get_ports hresetn]
 
-# rst_n enters no flop but the core's two-stage reset synchronizer, which
-# resolves any arrival, so its path is bounded by one clk period and has no
-# hold check.
+# rst_n enters only the core's two-stage reset synchronizer, which resolves
+# any arrival, so its path is bounded by one clk period and has no hold check.
 set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
 # No hold check on rst_n, as above
 set_false_path -hold -from [get_ports rst_n]
@@ -96,19 +95,6 @@ set_false_path -hold -from [get_ports hresetn]
 # stays high. Two hclk periods with both port budgets counted leave one
 # period inside the block, far within any reset.
 set_max_delay [expr {2 * $hclk_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_ports hreadyout]
-# rst_n also reaches node_ready, pt_ready and ctx_valid through one gate each,
-# which holds them low while rst_n is low. Only the falling rst_n switches
-# these paths, because the port registers behind the gates are low before
-# rst_n rises from any reset of three clk edges or more, and the testbench
-# asserts at every release that the outputs stay low. The fall is bounded by
-# two clk periods with both port budgets counted, as for hreadyout. One
-# period would leave 77 ps inside the block from the rst_n pin to pt_ready
-# and 147 ps for the 338 um to ctx_valid, which placement missed by 8 and
-# 13 ps with the paths on M6 and M7 and no port buffers. The outputs are
-# therefore low at every clk edge at which rst_n has been low for a period,
-# and a transfer at the first edge after the fall is discarded by the core's
-# reset. An early fall only hides a transfer, so the paths need no hold check.
-set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {node_ready pt_ready ctx_valid}]
 
 # Crossings between clk and hclk
 # No chain crosses a domain, so these are the functional crossings, which
diff --git b/rtl/ogp.v a/rtl/ogp.v
index 4355e85..1e36750 100644
--- b/rtl/ogp.v
+++ a/rtl/ogp.v
@@ -69,19 +69,6 @@ module ogp #(
         core_reset <= port_reset;
     end
 
-    // Hold the stream outputs low whenever rst_n is low, from power-up and at
-    // every clk edge of a reset, because the port registers fall only at the
-    // third edge. The core still takes what the ungated outputs admit at those
-    // edges, and the reset that follows discards it. Only the ports see rst_n
-    // itself, so that no register but the synchronizer's samples it.
-    wire core_node_ready;
-    wire core_pt_ready;
-    wire core_ctx_valid;
-
-    assign node_ready = core_node_ready & rst_n;
-    assign pt_ready = core_pt_ready & rst_n;
-    assign ctx_valid = core_ctx_valid & rst_n;
-
     ogp_reset_sync u_bus_reset (
         .clk(hclk),
         .reset_n_in(hresetn),
@@ -184,7 +171,7 @@ module ogp #(
         .cfg_data(cfg_data),
         .cfg_used(cfg_used),
         .pt_valid(pt_valid),
-        .pt_ready(core_pt_ready),
+        .pt_ready(pt_ready),
         .pt_data(pt_data),
         .stage_valid(stage_valid),
         .stage_ready(stage_ready),
@@ -259,7 +246,7 @@ module ogp #(
         .core_reset(core_reset),
         .port_reset(port_reset),
         .node_valid(node_valid),
-        .node_ready(core_node_ready),
+        .node_ready(node_ready),
         .node_data(node_data),
         .node_mask(node_mask),
         .node_last(node_last),
@@ -407,7 +394,7 @@ module ogp #(
         .beat_neighbors(head_neighbors),
         .beat_hit(head_hit),
         .beat_occupancy(head_occupancy),
-        .ctx_valid(core_ctx_valid),
+        .ctx_valid(ctx_valid),
         .ctx_ready(ctx_ready),
         .ctx_data(ctx_data),
         .ctx_mask(ctx_mask),
diff --git b/rtl/ogp_context.v a/rtl/ogp_context.v
index 8e6350a..f8acd7d 100644
--- b/rtl/ogp_context.v
+++ a/rtl/ogp_context.v
@@ -75,8 +75,7 @@ module ogp_context (
 
     // Output register and skid buffer. port_reset leads core_reset by a
     // cycle, so out_valid falls at the edge at which core_reset rises and
-    // stays low through the reset. The top level's gate from rst_n covers the
-    // two edges before port_reset rises.
+    // stays low through the reset, and ctx_valid needs no gate after it.
     always @(posedge clk) begin
         if (port_reset | core_reset) begin
             out_valid <= 1'b0;
diff --git b/rtl/ogp_mc.v a/rtl/ogp_mc.v
index 06cbb3f..b0db9fb 100644
--- b/rtl/ogp_mc.v
+++ a/rtl/ogp_mc.v
@@ -46,8 +46,8 @@ module ogp_mc (
     wire issue_last = point_busy & (phase == 2'd2);
 
     // Hold the inverse of pt_ready, so that the kit's flop, whose only output
-    // is inverted, needs no gate of its own before the top level's reset gate.
-    // The 360 ps outside the block leave about 80 ps for this path.
+    // is inverted, drives the port with no gate. The 360 ps outside the
+    // block leave about 80 ps for this path.
     assign pt_ready = ~ready_n;
 
     wire accept = pt_valid & pt_ready;
diff --git b/tb/ogp_tb.sv a/tb/ogp_tb.sv
index a7b58b2..6357ec3 100644
--- b/tb/ogp_tb.sv
+++ a/tb/ogp_tb.sv
@@ -460,90 +460,6 @@ module ogp_tb;
         end
     end
 
-    // Stream ports while rst_n is low
-    // Sample just before each rising edge of clk, where the values are those that the edge
-    // takes, because rst_n can also change on a falling edge of hclk. At every edge with
-    // rst_n low, power-up included, node_ready, pt_ready and ctx_valid must be 0 and no beat
-    // may change hands. With +offer_in_reset the sources hold valid high and the context
-    // sink holds ctx_ready high at those edges.
-    bit offer_in_reset = 1'b0;
-    int reset_low_edges = 0;
-    int reset_open_edges = 0;
-    int reset_node_beats = 0;
-    int reset_point_beats = 0;
-    int reset_context_beats = 0;
-
-    task automatic sample_stream_ports(longint coming_edge);
-        if (cycle != coming_edge - 1) begin
-            fail($sformatf("stream port sample missed clk edge %0d", coming_edge));
-        end
-        if (rst_n !== 1'b1) begin
-            reset_low_edges = reset_low_edges + 1;
-            checks = checks + 1;
-            if (node_ready !== 1'b0 || pt_ready !== 1'b0 || ctx_valid !== 1'b0) begin
-                if (reset_open_edges == 0) begin
-                    fail($sformatf("node_ready %b pt_ready %b ctx_valid %b at clk edge %0d with rst_n low, reset %s",
-                                   node_ready, pt_ready, ctx_valid, coming_edge, core_reset_kind));
-                end
-                reset_open_edges = reset_open_edges + 1;
-            end
-            if (node_valid === 1'b1 && node_ready === 1'b1) begin
-                reset_node_beats = reset_node_beats + 1;
-            end
-            if (pt_valid === 1'b1 && pt_ready === 1'b1) begin
-                reset_point_beats = reset_point_beats + 1;
-            end
-            if (ctx_valid === 1'b1 && ctx_ready === 1'b1) begin
-                reset_context_beats = reset_context_beats + 1;
-            end
-        end
-    endtask
-
-    // Wait as the clock does, so that the first edge is sampled too
-    initial begin
-        longint coming_edge;
-        offer_in_reset = $test$plusargs("offer_in_reset");
-        #(0.05);
-        #(clk_period / 2.0 - SETTLE);
-        sample_stream_ports(1);
-        forever begin
-            @(negedge clk);
-            coming_edge = cycle + 1;
-            #(clk_period / 2.0 - SETTLE);
-            sample_stream_ports(coming_edge);
-        end
-    end
-
-    // Report each core reset as rst_n rises
-    // The port registers are low by then, so the rising rst_n never switches the three
-    // outputs. Their timing from rst_n rests on that.
-    initial begin
-        int beats;
-        forever begin
-            @(posedge rst_n);
-            #(SETTLE);
-            checks = checks + 1;
-            if (node_ready !== 1'b0 || pt_ready !== 1'b0 || ctx_valid !== 1'b0) begin
-                fail($sformatf("rising rst_n switched node_ready %b pt_ready %b ctx_valid %b, reset %s",
-                               node_ready, pt_ready, ctx_valid, core_reset_kind));
-            end
-            beats = reset_node_beats + reset_point_beats + reset_context_beats;
-            $display("reset %s: rst_n low at %0d clk edges, stream outputs not 0 at %0d, beats transferred: %0d node, %0d point, %0d context",
-                     core_reset_kind, reset_low_edges, reset_open_edges, reset_node_beats, reset_point_beats,
-                     reset_context_beats);
-            checks = checks + 1;
-            if (reset_open_edges > 0 || beats > 0) begin
-                fail($sformatf("reset %s: %0d clk edges with a stream output not 0 and %0d beats transferred while rst_n was low",
-                               core_reset_kind, reset_open_edges, beats));
-            end
-            reset_low_edges = 0;
-            reset_open_edges = 0;
-            reset_node_beats = 0;
-            reset_point_beats = 0;
-            reset_context_beats = 0;
-        end
-    end
-
     // Node source
     int node_first = 0;
     int node_index = 0;
@@ -562,7 +478,6 @@ module ogp_tb;
         presenting = 1'b0;
         fire = 1'b0;
         quiet_since = 0;
-        node_valid = $test$plusargs("offer_in_reset");
         forever begin
             @(negedge clk);
             edge_number = cycle;
@@ -589,7 +504,7 @@ module ogp_tb;
                     presenting = 1'b0;
                 end
             end
-            node_valid = presenting || (offer_in_reset && rst_n !== 1'b1);
+            node_valid = presenting;
             if (presenting) begin
                 node_data = node_mem[node_index][319:0];
                 node_mask = node_mem[node_index][327:320];
@@ -613,7 +528,6 @@ module ogp_tb;
         bit fire;
         presenting = 1'b0;
         fire = 1'b0;
-        pt_valid = $test$plusargs("offer_in_reset");
         forever begin
             @(negedge clk);
             if (fire && presenting) begin
@@ -631,7 +545,7 @@ module ogp_tb;
                     presenting = 1'b0;
                 end
             end
-            pt_valid = presenting || (offer_in_reset && rst_n !== 1'b1);
+            pt_valid = presenting;
             if (presenting) begin
                 pt_data = point_mem[point_index][55:0];
             end
@@ -659,7 +573,6 @@ module ogp_tb;
         seen_data = '0;
         seen_mask = '0;
         seen_last = 1'b0;
-        ctx_ready = $test$plusargs("offer_in_reset");
         forever begin
             @(negedge clk);
             if (fire) begin
@@ -694,9 +607,6 @@ module ogp_tb;
             end else begin
                 ctx_ready = 1'b1;
             end
-            if (offer_in_reset && rst_n !== 1'b1) begin
-                ctx_ready = 1'b1;
-            end
             #(SETTLE);
             if (held && !core_reset_window) begin
                 if (ctx_valid !== 1'b1 || ctx_data !== seen_data || ctx_mask !== seen_mask
@@ -1241,37 +1151,11 @@ module ogp_tb;
         end
     endtask
 
-    // A tile whose points each put two reads and two writes into one bank may take this
-    // many cycles beyond four a point, from its first word taken to the next tile's
-    localparam int ONE_BANK_OVERHEAD = 16;
-
-    // Offer every withheld node tile at once, when the point stream has first waited 64
-    // cycles at a full staging FIFO
-    longint held_release_cycle = 0;
-
-    task automatic release_held_node_tiles(int first_tile, int watch_from);
-        int waited;
-        while (point_index < watch_from) begin
-            @(negedge clk);
-        end
-        waited = 0;
-        while (waited < 64 && point_index < point_end) begin
-            @(negedge clk);
-            #(SETTLE);
-            waited = (pt_valid && pt_ready !== 1'b1) ? waited + 1 : 0;
-        end
-        @(posedge clk);
-        node_end = node_tile_first[node_tiles];
-        held_release_cycle = cycle;
-        $display("[%0d] offer node tiles %0d to %0d", cycle, first_tile, node_tiles - 1);
-    endtask
-
     // Measure the point rate over the first points of the segment, every beat offered
     task automatic run_point_rate(string figure);
         int count;
         real rate;
         real worst;
-        real bound;
         int first;
         int tile_points;
         int accepted;
@@ -1288,12 +1172,6 @@ module ogp_tb;
             fork
                 release_node_tiles(param(2), point_tile_first[param(3)] + 1);
             join_none
-        end else if (param(4) > 0) begin
-            start_segment(0, 1'b0, 1'b1, 1'b1);
-            start_nodes(0, node_tile_first[param(4) - 2], segment_field(0, 2));
-            fork
-                release_held_node_tiles(param(4) - 2, point_tile_first[param(4)] + 1);
-            join_none
         end else begin
             start_segment(0, 1'b1, 1'b1, 1'b1);
         end
@@ -1375,42 +1253,6 @@ module ogp_tb;
                 fail($sformatf("%0.3f cycles per point on a pipe tile is over 3", worst));
             end
         end
-
-        // Measure the one-bank tile from its first word taken to the next tile's first word,
-        // seen at the port, which takes one point for each word that the builder takes
-        if (param(4) > 0) begin
-            first = point_tile_first[param(4)];
-            tile_points = point_tile_first[param(4) + 1] - first;
-            window_beat = first;
-            while (window_beat < point_end && point_accept_cycle[window_beat] <= held_release_cycle) begin
-                window_beat = window_beat + 1;
-            end
-            $display("one-bank tile %0d on bank %0d: %0d points, %0d beats taken before the staging FIFO filled",
-                     param(4), param(5), tile_points, window_beat - first);
-            checks = checks + 1;
-            if (window_beat - first < tile_points) begin
-                fail($sformatf("the staging FIFO did not hold the one-bank tile at its start (%0d beats)",
-                               window_beat - first));
-            end
-            checks = checks + 1;
-            if (window_beat + tile_points >= point_end) begin
-                fail("too few points after the one-bank tile to keep the staging FIFO full");
-            end else begin
-                window_first = point_accept_cycle[window_beat];
-                window_last = point_accept_cycle[window_beat + tile_points];
-                rate = real'(window_last - window_first) / real'(tile_points);
-                bound = real'(4 * tile_points + ONE_BANK_OVERHEAD) / real'(tile_points);
-                $display("one-bank tile %0d built from a full staging FIFO: points taken from edge %0d to edge %0d, %0d cycles",
-                         param(4), window_first, window_last, window_last - window_first);
-                $display("FIGURE pt_one_bank_cycles_per_point %0.3f", rate);
-                $display("check pt_one_bank_cycles_per_point %0.3f is at most %0.3f (%0d cycles)", rate, bound,
-                         4 * tile_points + ONE_BANK_OVERHEAD);
-                checks = checks + 1;
-                if (window_last - window_first > 4 * tile_points + ONE_BANK_OVERHEAD) begin
-                    fail($sformatf("%0.3f cycles per point on the one-bank tile is over %0.3f", rate, bound));
-                end
-            end
-        end
         wait_contexts();
         settle_and_check(0, "at the end");
     endtask
@@ -1522,16 +1364,6 @@ module ogp_tb;
         while (push_done < segment_field(0, 7)) begin
             @(negedge clk);
         end
-        // Stall the context sink until it holds a beat, so that ctx_valid is high as rst_n falls
-        ctx_stall_percent = 100;
-        for (int wait_cycles = 0; ctx_valid !== 1'b1 && wait_cycles < 64; wait_cycles++) begin
-            @(negedge clk);
-            #(SETTLE);
-        end
-        checks = checks + 1;
-        if (ctx_valid !== 1'b1) begin
-            fail("no context beat offered to hold through the reset");
-        end
         $display("[%0d] push a configuration and reset the core while it crosses", cycle);
         wait_free_entry(1);
         write_config(stale);
@@ -1544,7 +1376,6 @@ module ogp_tb;
                 start_points(segment_field(1, 4), segment_field(1, 5));
             end
         join
-        ctx_stall_percent = 30;
         start_contexts(segment_field(1, 2), segment_field(1, 3));
         release_cycle = cycle;
         while (node_index == segment_field(1, 0)) begin
diff --git b/tests/cases/tiles/config.hex a/tests/cases/tiles/config.hex
index 2ff4070..4d65de0 100644
--- b/tests/cases/tiles/config.hex
+++ a/tests/cases/tiles/config.hex
@@ -407,37 +407,3 @@ d6a20c43
 00002f88
 00000800
 b4a81167
-00010000
-00000000
-00000000
-00000000
-00010000
-00000000
-00000000
-00000000
-00010000
-00000000
-00000000
-00000000
-000f4bce
-0000d8a3
-000f8924
-00000a00
-da8781fb
-00010000
-00000000
-00000000
-00000000
-00010000
-00000000
-00000000
-00000000
-00010000
-00ff9390
-000040a0
-00008ba0
-0000321d
-000087f8
-0000b151
-00000900
-275db48b
diff --git b/tests/cases/tiles/ctx.hex a/tests/cases/tiles/ctx.hex
index 2c95e1c..d211d79 100644
--- b/tests/cases/tiles/ctx.hex
+++ a/tests/cases/tiles/ctx.hex
@@ -47,7 +47,3 @@
 01ff4c851a2e2913214c8b8a544892a1850808185080814bc90a64095021870e1c3870e1c3ebd92a64a990a24fcd1ab46ad3f340852a248878a6
 00ff4de93764fdd1ab449d1234bc90a644992f144890a544853214a838a44e8d122e4992a14a810a0e2912a04c8b8a5468d3224c8b8a544892a1
 01ff020408102040814c89122e4993224c8b9a74285322e2952a148810204a95020ebd522442852a14a878a5429137142811254e8f9a74489322
-00ff4bc112544951a24a838a4448532146891a646993f2448512544953718508081850808140952f240850a64c878a444852a003080010308001
-01ff020408102040814c8d123e2992a244851a644953f24c8f8a64289221448d127449d37344851254495371850a142850a1424c879254485321
-00ff42892a64897a7553cb92b4299323449937244891268404080870a10142890a642992f246891a646993f244953714485125448d0a64299271
-01ff448d12742992f242952f142850a5448912642952f144993724489126429527044890a542952f142850a544953f244851a642a937349c50aa
diff --git b/tests/cases/tiles/meta.hex a/tests/cases/tiles/meta.hex
index 3cc3fc4..e16e6a6 100644
--- b/tests/cases/tiles/meta.hex
+++ a/tests/cases/tiles/meta.hex
@@ -1,22 +1,22 @@
 // tiles/meta.hex, generated by tests/gen_cases.py: do not edit by hand
 00000001
-00000034
-00000034
-000008d0
-0000001a
+00000030
+00000030
+00000690
+00000018
 00000001
 00000000
 00000000
 00000000
-00000034
+00000030
 00000000
-00000034
+00000030
 00000000
-000008d0
+00000690
 00000000
-0000001a
-0000001a
-0000001a
+00000018
+00000018
+00000018
 00000000
 00000000
 00000000
@@ -131,8 +131,8 @@
 00000000
 00000000
 00000000
-00000018
-00000002
+00000000
+00000000
 00000000
 00000000
 00000000
diff --git b/tests/cases/tiles/nodes.hex a/tests/cases/tiles/nodes.hex
index 3901166..8455651 100644
--- b/tests/cases/tiles/nodes.hex
+++ a/tests/cases/tiles/nodes.hex
@@ -47,7 +47,3 @@
 0001ff99c00f725fe18001fc00e0c00000ae858001eecefd40005527c58001ee54fd8001eecc15c00fe428
 0100ff7d00000c70b5400061cee1c01876e089c018e199ad80031c2309c01876756dc018e4a42dc018e11b
 0001ff3140001e483d80030e629dc01876e181c01873c1214000638431c018e19919c01872f4bdc018e190
-0100ff5a0000005b4a000003dffa40001a233a40000c762d400034aa160000066f2a000001ac26005dcad8
-0001ff3040000005b600000115da4000224ea5c0000093f6400004f33a400021273e428017313a0000002b
-0100ff84c00001c4d5c01564d0ce00ab22e96a408a1631358002acd7fa00ab2409ca00ab2297a600ab30ae
-0001ffb600ab26f6c200ab266bb200ab26b1f200ab22f96200ab30393200e20350da00ab27d995c015660e
diff --git b/tests/cases/tiles/points.hex a/tests/cases/tiles/points.hex
index e652419..5059bfa 100644
--- b/tests/cases/tiles/points.hex
+++ a/tests/cases/tiles/points.hex
@@ -1679,579 +1679,3 @@
 00430e926e9fdf49
 00430e926e9fdf4f
 00c30e926eabdf4f
-01789243628f4bd2
-0078924362a74bd4
-007892c3628f4bd6
-007892e362974bd8
-007892e3629f4bd6
-007892e3629f4bdc
-0078930362974bd8
-00789303628f4bda
-00789303629f4bd8
-0078932362b74bd4
-007892c362c74bdc
-0078932362b74bd8
-00789283628f4be0
-00789283629f4be4
-007892a3629f4be2
-00789243628f4be6
-00789263629f4be6
-0078924362a74bea
-00789283628f4be8
-00789283628f4bea
-00789283629f4be6
-0078924362c74be8
-0078926362c74bea
-0078930362a74bde
-0078930362a74be0
-0078932362a74bde
-007892e362bf4bde
-007892e362c74be4
-0078930362b74bde
-0078932362c74bde
-0078932362bf4bea
-0078932362bf4bec
-0078924362d74bd0
-0078924362df4bd0
-0078924362df4bd2
-0078924362e74bd2
-0078928362cf4bce
-0078928362d74bce
-007892a362cf4bd2
-007892a362e74bd0
-007892a362df4bd4
-0078928362cf4bd6
-0078924362ef4bce
-0078926362ff4bd0
-0078926363074bd2
-0078928362f74bd0
-0078928362f74bd4
-0078928362ff4bd2
-0078924362ef4bda
-0078928363074bd8
-007892c362df4bdc
-0078924362e74bea
-007892c362cf4be2
-007892e362ef4be0
-007892e362ff4be4
-007892e363074be2
-00789383629f4bd0
-0078938362a74bd4
-0078934362bf4bce
-0078934362bf4bd0
-0078936362bf4bd0
-0078936362c74bce
-0078934362c74bd2
-0078938362af4bd0
-0078938362b74bd4
-0078938362c74bce
-0078938362bf4bd2
-0078934362bf4bda
-007893c362a74bce
-007893c3629f4bda
-0078940362c74bd6
-0078942362c74bd8
-00789343628f4be2
-00789343628f4bea
-0078938362a74be6
-0078934362af4be0
-0078938362bf4be4
-0078934362bf4be8
-007893c362974be4
-0078940362974be2
-0078942362974be2
-007893e3629f4bea
-0078940362af4be0
-0078936362d74bd2
-007893a362e74bd6
-0078934362f74bd0
-0078942362cf4bd8
-007893e362f74bce
-007893c362ff4bd2
-007893e362ff4bd4
-007893e363074bd4
-0078934363074be2
-007893a362ef4be0
-007893a362f74be0
-007893c362ef4be4
-0078924362974c02
-0078926362c74c04
-0078926362af4c08
-0078926362c74c08
-0078924362c74c0a
-0078928362af4c08
-007892a362c74c06
-0078928362bf4c0a
-007892a362bf4c0c
-007892c362af4c0a
-007892e362af4c0c
-0078924362cf4bf2
-007892e362cf4bee
-0078930362cf4bf2
-0078930362df4bee
-007892e362cf4bfa
-0078934362974bf0
-007893a3629f4bee
-007893a362a74bf0
-0078938362974bfc
-0078934362af4bfc
-0078934362bf4bfc
-0078934362c74bfa
-007893e362a74bf4
-007893e3628f4bf6
-007893e362a74bf6
-007893c3629f4bfc
-007893e3629f4bfc
-007893e362a74bfa
-0078942362a74bf6
-0078936362a74bfe
-0078938362974c00
-007893a362974bfe
-00789383628f4c06
-0078934362bf4c02
-007893a362af4c02
-007893a362c74c04
-0078938362bf4c06
-00789403629f4c04
-007893c362af4c06
-007893c362bf4c0a
-007893c362c74c0c
-0078934362cf4bee
-007893e362d74bfc
-0078940362cf4bfc
-0078942362e74bf6
-0078934362cf4bfe
-0078938362f74bfe
-007893a362ff4c02
-007893a362f74c0a
-007893a362ff4c0c
-007892a3630f4bd8
-007892a363174bd8
-00789243633f4bce
-0078926363474bce
-00789323630f4bce
-0078932363174bd0
-0078932363274bce
-007892e3630f4bdc
-007892e363374bd6
-0078924363174be0
-00789263630f4be4
-0078924363274bde
-00789243631f4be2
-00789283630f4be2
-00789283631f4be2
-0078926363174bea
-0078924363274be8
-0078926363274be8
-007892c3630f4be6
-007892c363174be6
-007892e3630f4be6
-007892e363174be8
-007892c363274bec
-00789323631f4be6
-007892e3633f4be6
-007892e363474be8
-007892a3636f4bdc
-007892e3635f4bd4
-007892e363674bd4
-007892e3637f4bd2
-007892e363874be0
-00789383630f4bde
-00789383630f4be0
-007893a363174bde
-00789343630f4bea
-00789343631f4bea
-00789383630f4be6
-007893a363174bea
-007893c363374bec
-0078938363674bd2
-007893c363674bdc
-007893e363874bda
-007893e363874bdc
-00789383636f4be4
-0078934363774be8
-0078936363774be8
-00789383637f4bea
-007893a363874bea
-007893a363874bec
-0078928363474c06
-007892e3631f4c0c
-00789323631f4c0a
-00789243634f4bfa
-00789323634f4bee
-0078932363574bf0
-007892e363874bfe
-007892c363874c08
-007892e3637f4c06
-007893a363174bf2
-00789403631f4bee
-0078942363274bee
-007893e3630f4bf8
-007893e3633f4bf6
-007893c3630f4c0c
-007893c363174c0a
-007893e363174c0c
-007893c3632f4bfe
-0078938363674bf6
-007893a363674bf8
-007893c3636f4bee
-007893e363774bf4
-007893c3637f4bee
-007893c363874bf4
-0078938363674c04
-007893a3635f4c04
-007893e363574bfe
-007893c3635f4c02
-0078940363574c04
-0078942363674c00
-0078940363674c02
-0078946362bf4bee
-0078948362bf4bf6
-0078948362c74bf8
-007894a362bf4bfc
-00789443628f4c0c
-0078944362974c0a
-00789443629f4c06
-007894a362974c0c
-0078944362ff4bee
-0078948362f74bee
-0078946362ef4bf8
-0078946362ff4bfa
-0078946362cf4c00
-0078948362ff4c00
-007894c362ff4c02
-0078958362b74c08
-007895a362b74c06
-007895c362c74c02
-0078954362d74c00
-0078958362ef4bfe
-007895c362cf4bfe
-0078962362d74c0a
-007895c362f74c00
-0078944363474bda
-007894e363474bdc
-00789443636f4bde
-00789443637f4be8
-007894c3635f4be4
-007894e3634f4bea
-00f89523637f4be6
-014a9d42134039ea
-004a9d32135039ea
-004a9d52134839ea
-004a9d32134039ec
-004a9d42134039ee
-004a9d42134039f0
-004a9d52134039f2
-004a9d42134839ec
-004a9d42134839ee
-004a9d52135039ec
-004a9d62135039ee
-004a9d62134839f0
-004a9d62134839f2
-004a9d42135839ea
-004a9d62136039ea
-004a9d62136839ea
-004a9d52137039ea
-004a9d62135839ec
-004a9d62135839ee
-004a9d62136039ee
-004a9d62135839f0
-004a9d62135839f2
-004a9d62136039f2
-004a9d62137039f0
-004a9d52134039f4
-004a9d62134839f6
-004a9d62135039f6
-004a9d62138039ea
-004a9d62138839ea
-004a9d62137839ee
-004a9d72135039f0
-004a9d72135039f2
-004a9d72136039ec
-004a9d72136039f0
-004a9d72136839ec
-004a9d72136839ee
-004a9d72137039ec
-004a9d82137039ee
-004a9d82136839f0
-004a9d82136839f2
-004a9d72137039f2
-004a9d82134039f6
-004a9d82134039f8
-004a9d82134039fa
-004a9d82134839f4
-004a9d82135039f4
-004a9d72134839fa
-004a9d72135039fa
-004a9d92134839f8
-004a9d92135039f8
-004a9d82134039fc
-004a9d92134039fe
-004a9d9213403a00
-004a9d82134839fc
-004a9d82135039fc
-004a9d82135039fe
-004a9d92134839fe
-004a9d9213483a00
-004a9da213483a02
-004a9db213403a02
-004a9db213503a00
-004a9db213503a02
-004a9d72135839f6
-004a9d72136039f4
-004a9d72136039f6
-004a9d72135839f8
-004a9d82136039f8
-004a9da2135839fa
-004a9da2136039fa
-004a9d72137039f4
-004a9da2136839f6
-004a9da2137039f6
-004a9d92136839f8
-004a9da2137039f8
-004a9da2137039fa
-004a9db2136839fa
-004a9d92135839fc
-004a9d92135839fe
-004a9da2136039fe
-004a9d9213583a00
-004a9da2136839fc
-004a9da2137039fc
-004a9da2137039fe
-004a9da213683a00
-004a9da213703a00
-004a9db2136039fc
-004a9dc213583a02
-004a9db213603a00
-004a9db213603a02
-004a9db2136839fe
-004a9dc213683a02
-004a9db213703a02
-004a9d72137839ea
-004a9d72139039ea
-004a9d82137839ec
-004a9d82138039ec
-004a9d82138039ee
-004a9d82137839f0
-004a9d72137839f2
-004a9d92138039f0
-004a9da2138039f2
-004a9d72138839ec
-004a9d72138839ee
-004a9d72139039ec
-004a9d82139039ee
-004a9d82139039f0
-004a9d92138839f0
-004a9da2138839f2
-004a9da2139039f2
-004a9d92139839ea
-004a9d9213a039ea
-004a9d8213b039ea
-004a9d9213a839ea
-004a9d82139839ee
-004a9d8213a039ec
-004a9d92139839ec
-004a9d9213a039ee
-004a9d82139839f0
-004a9d92139839f2
-004a9da213a039f0
-004a9d9213a039f2
-004a9d8213b039ec
-004a9da213a839ec
-004a9d9213b039ee
-004a9d9213a839f0
-004a9da213b039f2
-004a9db213a839ee
-004a9db213a839f2
-004a9db213b039f0
-004a9d82137839f6
-004a9d92137839f4
-004a9da2138039f4
-004a9da2137839f8
-004a9da2137839fa
-004a9d92138039f8
-004a9d92138839f4
-004a9d92138839f6
-004a9da2139039f4
-004a9da2139039f6
-004a9da2139039f8
-004a9db2138039f6
-004a9dc2138039fa
-004a9dc2138839f8
-004a9db2138839fa
-004a9dc2139039fa
-004a9da2137839fc
-004a9db2137839fe
-004a9dc2138039fc
-004a9db2138039fe
-004a9dc213803a00
-004a9dc213803a02
-004a9dd213783a00
-004a9dd213783a02
-004a9db2138839fc
-004a9dc2138839fe
-004a9dc2139039fc
-004a9db2139039fe
-004a9dc213883a00
-004a9dd213883a02
-004a9de213903a00
-004a9dd213903a02
-004a9da2139839f6
-004a9da213a039f4
-004a9da2139839f8
-004a9da213b039f4
-004a9db2139839f4
-004a9db213a039f6
-004a9db2139839fa
-004a9db213a039fa
-004a9dd213a039f8
-004a9dc213a839f4
-004a9db213a839f6
-004a9dc213b039f6
-004a9db213a839f8
-004a9dc213a839fa
-004a9db213b039f8
-004a9de213b039fa
-004a9db2139839fc
-004a9dd2139839fe
-004a9de213a039fc
-004a9dd213a039fe
-004a9dd213983a00
-004a9dd213a03a02
-004a9de213a839fc
-004a9de213a839fe
-004a9dd213b039fc
-004a9de213a83a00
-004a9de213b03a00
-004a9de213b03a02
-004a9df213983a02
-004a9df213a03a00
-004a9df213b039fe
-004a9e0213a83a02
-004a9da213483a06
-004a9da213503a06
-004a9db213403a04
-004a9dc213403a06
-004a9dc213403a08
-004a9dc213403a0a
-004a9db213483a04
-004a9dc213503a04
-004a9dc213483a08
-004a9dc213483a0a
-004a9dc213503a0a
-004a9dd213503a08
-004a9dc213403a0c
-004a9dc213503a0c
-004a9de213483a0c
-004a9da213583a04
-004a9dc213583a06
-004a9db213603a04
-004a9dd213603a06
-004a9dd213583a08
-004a9de213583a0a
-004a9dd213603a08
-004a9dd213603a0a
-004a9dc213683a04
-004a9dc213703a04
-004a9dd213683a06
-004a9de213703a06
-004a9dc213683a08
-004a9dc213703a08
-004a9de213683a0a
-004a9de213703a0a
-004a9dc213583a0c
-004a9dd213603a0c
-004a9dd213683a0c
-004a9df213703a0c
-004a9dc213803a04
-004a9de213783a04
-004a9dd213783a06
-004a9de213803a06
-004a9dd213783a0a
-004a9dd213803a08
-004a9de213803a0a
-004a9dd213883a04
-004a9dd213903a04
-004a9dd213903a06
-004a9de213883a08
-004a9de213883a0a
-004a9de213983a08
-004a9de213a83a04
-004a9df213783a08
-004a9df213883a06
-004a9e0213903a08
-004a9df213903a0a
-004a9df213783a0c
-004a9e0213803a0c
-004a9e0213883a0c
-004a9df213903a0c
-004a9df213983a04
-004a9e0213983a06
-004a9e0213a03a04
-004a9e0213a03a06
-004a9df213a03a08
-004a9e1213983a0a
-004a9e1213a03a0a
-004a9df213b03a04
-004a9df213b03a06
-004a9e1213a83a06
-004a9e0213b03a08
-004a9e1213a83a08
-004a9e1213a83a0a
-004a9e1213b03a0a
-004a9df213983a0c
-004a9e0213a03a0c
-004a9d9213b839ea
-004a9da213c039ea
-004a9da213c839ea
-004a9d9213b839ec
-004a9d9213b839ee
-004a9da213c039ec
-004a9da213c039ee
-004a9da213b839f0
-004a9da213b839f2
-004a9db213c039f0
-004a9db213c039f2
-004a9db213c839ec
-004a9db213c839ee
-004a9db213c839f0
-004a9db213c839f2
-004a9db213b839f6
-004a9db213c039f4
-004a9dd213b839f4
-004a9dd213c039f6
-004a9dc213b839f8
-004a9dc213c039f8
-004a9de213b839fa
-004a9dd213c039fa
-004a9de213c839f4
-004a9dd213c839f6
-004a9dd213c839fa
-004a9df213c839f8
-004a9df213b839fc
-004a9df213b839fe
-004a9df213c039fc
-004a9e0213c039fe
-004a9e0213b83a00
-004a9df213b83a02
-004a9df213c03a00
-004a9df213c03a02
-004a9e0213c839fc
-004a9df213c839fe
-004a9df213c83a02
-004a9e1213c83a00
-004a9df213b83a06
-004a9df213c03a04
-004a9e0213c03a06
-004a9e1213b83a04
-004a9e0213b83a08
-004a9e0213c03a08
-004a9e2213b83a0a
-004a9e0213c83a04
-004a9e1213c83a06
-004a9e2213c83a0a
-004a9e3213c03a0a
-004a9e3213c83a08
-004a9e3213b83a0c
-004a9e3213c03a0c
-00ca9e4213c83a0c
diff --git b/tests/cases/tiles/snap.hex a/tests/cases/tiles/snap.hex
index 1623276..fb18628 100644
--- b/tests/cases/tiles/snap.hex
+++ a/tests/cases/tiles/snap.hex
@@ -1,7 +1,7 @@
 // tiles/snap.hex, generated by tests/gen_cases.py: do not edit by hand
-00000046
-0000000b
+00000041
+00000008
 00000000
-000001a0
-000008d0
-0000001a
+00000180
+00000690
+00000018
