// Tile-first flags of taken points
`timescale 1ns/1ps

module ogp_point_first_probe;

    localparam integer REPORTED = 10;

    wire        clk = ogp_tb.clk;
    wire        core_reset = ogp_tb.dut.u_mc.core_reset;
    wire        accept = ogp_tb.dut.u_mc.pt_valid & ogp_tb.dut.u_mc.pt_ready;
    wire [55:0] pt_data = ogp_tb.dut.u_mc.pt_data;
    wire        take = ogp_tb.dut.u_mc.take;
    wire        head_first = ogp_tb.dut.u_mc.head_first;
    wire [55:0] head_data = ogp_tb.dut.u_mc.head_data;
    wire        stage_pop = ogp_tb.dut.u_mc.stage_valid & ogp_tb.dut.u_mc.stage_ready;
    wire [63:0] stage_word = ogp_tb.dut.u_mc.stage_word;
    wire        tile_push = ogp_tb.dut.u_mc.tile_valid & ogp_tb.dut.u_mc.tile_ready;

    // Internal terms, read only to count how often the stream reaches a held
    // beat whose first flag differs from the input register's
    wire        pt_ready = ogp_tb.dut.u_mc.pt_ready;
    wire        input_valid = ogp_tb.dut.u_mc.input_valid;
    wire        input_first = ogp_tb.dut.u_mc.input_first;
    wire        input_moves = ogp_tb.dut.u_mc.input_moves;
    wire        buffer_valid = ogp_tb.dut.u_mc.buffer_valid;
    wire        buffer_first = ogp_tb.dut.u_mc.buffer_first;
    wire        take_buffer = ogp_tb.dut.u_mc.take_buffer;
    wire        tile_first = ogp_tb.dut.u_mc.tile_first;

    longint edge_count = 0;
    longint resets = 0;
    longint accepted = 0;
    longint taken = 0;
    longint taken_first = 0;
    longint words = 0;
    longint tiles = 0;
    longint tile_words = 0;
    longint moved_changed = 0;
    longint held_changed = 0;
    longint first_misses = 0;
    longint order_misses = 0;

    // Beats accepted since the last reset with the first flag that the
    // stream gives each, and the flags of each beat taken
    logic [56:0] waiting [$];
    logic [2:0]  pipeline [$];
    bit          next_first = 1'b1;
    bit          word_first = 1'b1;
    bit          in_reset = 1'b0;

    // Stall the take behind a tile's last beat in the directed case
    ogp_point_first_stall u_stall ();

    function automatic void miss(string kind, string text);
        if (kind == "first") begin
            first_misses++;
        end else begin
            order_misses++;
        end
        if (first_misses + order_misses <= REPORTED) begin
            $error("point_first_probe: ERROR %s at clk edge %0d (%0t) %s", kind, edge_count, $time, text);
        end
    endfunction

    // Sample at every clk edge the values that the edge loads from
    always @(posedge clk) begin
        edge_count++;

        if (core_reset === 1'b1) begin
            if (!in_reset) begin
                resets++;
            end
            in_reset = 1'b1;
            waiting.delete();
            pipeline.delete();
            next_first = 1'b1;
            word_first = 1'b1;
        end else begin
            in_reset = 1'b0;

            // Count the edges at which a held beat's first flag differs from
            // the flag in the input register, first when the beat moves into
            // the buffer, then when it stays there
            if (pt_ready === 1'b1 && input_moves === 1'b1 && input_first !== tile_first) begin
                moved_changed++;
            end
            if (buffer_valid === 1'b1 && take_buffer !== 1'b1 && input_moves !== 1'b1 && buffer_first !== input_first) begin
                held_changed++;
            end

            // Match each take against the oldest beat accepted since the reset
            if (take === 1'b1) begin
                taken++;
                if (head_first === 1'b1) begin
                    taken_first++;
                end
                if (waiting.size() == 0) begin
                    miss("order", $sformatf("point register took %014h with no beat waiting", head_data));
                end else begin
                    if (waiting[0][55:0] !== head_data) begin
                        miss("order", $sformatf("point register took %014h where the oldest beat is %014h", head_data, waiting[0][55:0]));
                    end else if (head_first !== waiting[0][56]) begin
                        miss("first", $sformatf("point register took %014h with first flag %b, the stream gives it %b",
                                       head_data, head_first, waiting[0][56]));
                    end
                    pipeline.push_back({waiting[0][56], waiting[0][55:54]});
                    void'(waiting.pop_front());
                end
            end

            // Check each staging word's flags and the tile boundary before it
            if (stage_pop === 1'b1) begin
                words++;
                if (stage_word[63] === 1'b1) begin
                    tiles++;
                end
                if (stage_word[63] !== word_first) begin
                    miss("first", $sformatf("staging word %016h has first flag %b after a word with last flag %b",
                                   stage_word, stage_word[63], word_first));
                end
                if (pipeline.size() == 0) begin
                    miss("order", $sformatf("staging word %016h left with no point taken", stage_word));
                end else begin
                    if (stage_word[63:61] !== pipeline[0]) begin
                        miss("first", $sformatf("staging word %016h carries flags %b, the stream gives its beat %b",
                                       stage_word, stage_word[63:61], pipeline[0]));
                    end
                    void'(pipeline.pop_front());
                end
                word_first = stage_word[62];
            end

            if (tile_push === 1'b1) begin
                tile_words++;
            end

            if (accept === 1'b1) begin
                accepted++;
                waiting.push_back({next_first, pt_data});
                next_first = pt_data[55];
            end
        end
    end

    final begin
        $display("point_first_probe: %0d clk edges, %0d core resets, %0d beats accepted, %0d taken (%0d as first beats), %0d staging words in %0d tiles, %0d tile words, %0d misses of a first flag or tile boundary and %0d of order",
                 edge_count, resets, accepted, taken, taken_first, words, tiles, tile_words, first_misses, order_misses);
        $display("point_first_probe: %0d cycles with a tile's last beat alone in the input register and pt_ready high, %0d beats moved into the buffer as the input register loaded another first flag, %0d edges with such a beat held",
                 u_stall.openings, moved_changed, held_changed);
        if (edge_count == 0) begin
            $error("point_first_probe: ERROR no clk edge seen");
        end else if (taken == 0) begin
            $error("point_first_probe: ERROR no point taken");
        end

        // Fail a directed case that held no beat past the edge after it
        // moved into the buffer
        if (u_stall.edges > 0) begin
            $display("point_first_probe: case last stalled the take %0d times for %0d edges",
                     u_stall.stalls, u_stall.edges);
            if (held_changed == 0) begin
                $error("point_first_probe: ERROR case last held no beat in the buffer while the input register's first flag differed");
            end
        end
    end

endmodule

// Take stall behind a tile's last beat
module ogp_point_first_stall;

    wire        clk = ogp_tb.clk;
    wire        core_reset = ogp_tb.dut.u_mc.core_reset;
    wire        pt_ready = ogp_tb.dut.u_mc.pt_ready;
    wire        input_valid = ogp_tb.dut.u_mc.input_valid;
    wire        input_first = ogp_tb.dut.u_mc.input_first;
    wire [55:0] input_data = ogp_tb.dut.u_mc.input_data;
    wire        buffer_valid = ogp_tb.dut.u_mc.buffer_valid;

    int     edges = 0;
    longint stalls = 0;
    longint openings = 0;

    // Hold the point register busy for the next edges when a tile's last
    // beat, not also its first, waits alone in the input register with
    // pt_ready high. The input register then loads the next beat's first
    // flag while the last beat moves into the buffer and waits there. The
    // force only delays takes, so the testbench result still counts.
    initial begin
        if ($value$plusargs("point_first_stall=%d", edges)) begin
            if (edges < 1) begin
                $error("point_first_probe: ERROR point_first_stall=%0d is not a count of edges", edges);
                edges = 0;
            end
        end
        if (edges > 0) begin
            $display("point_first_probe: case last, the take is stalled for %0d edges behind each tile's last beat that waits alone with pt_ready high",
                     edges);
        end
        forever begin
            @(negedge clk);
            if (core_reset === 1'b0 && pt_ready === 1'b1 && input_valid === 1'b1 && buffer_valid === 1'b0
                    && input_first === 1'b0 && input_data[55] === 1'b1) begin
                openings++;
                if (edges > 0) begin
                    force ogp_tb.dut.u_mc.point_free = 1'b0;
                    stalls++;
                    repeat (edges) begin
                        @(negedge clk);
                    end
                    release ogp_tb.dut.u_mc.point_free;
                end
            end
        end
    end

endmodule
