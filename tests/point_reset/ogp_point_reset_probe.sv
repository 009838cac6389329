// Point slots through core reset
`timescale 1ns/1ps

module ogp_point_reset_probe;

    localparam integer REPORTED = 10;

    wire        clk = ogp_tb.clk;
    wire        core_reset = ogp_tb.dut.u_mc.core_reset;
    wire        input_valid = ogp_tb.dut.u_mc.input_valid;
    wire        buffer_valid = ogp_tb.dut.u_mc.buffer_valid;
    wire        accept = ogp_tb.dut.u_mc.pt_valid & ogp_tb.dut.u_mc.pt_ready;
    wire [55:0] pt_data = ogp_tb.dut.u_mc.pt_data;
    wire        take = ogp_tb.dut.u_mc.take;
    wire        head_first = ogp_tb.dut.u_mc.head_first;
    wire [55:0] head_data = ogp_tb.dut.u_mc.head_data;
    wire        stage_pop = ogp_tb.dut.u_mc.stage_valid & ogp_tb.dut.u_mc.stage_ready;
    wire [63:0] stage_word = ogp_tb.dut.u_mc.stage_word;

    longint edge_count = 0;
    longint resets = 0;
    longint slot_checks = 0;
    longint held_at_reset = 0;
    longint accepted = 0;
    longint taken = 0;
    longint words = 0;
    longint discarded = 0;
    longint slot_misses = 0;
    longint stream_misses = 0;
    int     reset_edges = 0;

    // Beats accepted since the last reset, oldest first, the beats that the
    // resets discarded, and a tag for each beat taken since the last reset,
    // its top bit set for a beat not accepted since then
    logic [55:0] waiting [$];
    logic [55:0] stale [$];
    logic [3:0]  pipeline [$];

    function automatic void miss(string kind, string text);
        if (kind == "slots") begin
            slot_misses++;
        end else begin
            stream_misses++;
        end
        if (slot_misses + stream_misses <= REPORTED) begin
            $error("point_reset_probe: ERROR %s at clk edge %0d (%0t) %s", kind, edge_count, $time, text);
        end
    endfunction

    function automatic bit was_discarded(logic [55:0] data);
        foreach (stale[index]) begin
            if (stale[index] === data) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Sample at every clk edge the values that the edge loads from, as the
    // registers see them
    always @(posedge clk) begin
        edge_count++;

        // Check both valid bits at the first edge after the reset took effect
        // and at the first edge after it ended
        if (reset_edges == 1 || (reset_edges > 0 && core_reset !== 1'b1)) begin
            slot_checks++;
            if (input_valid !== 1'b0 || buffer_valid !== 1'b0) begin
                miss("slots", $sformatf("input register valid %b, buffer valid %b, %0d edges after core reset %0d took effect",
                               input_valid, buffer_valid, reset_edges, resets));
            end
        end

        if (core_reset === 1'b1) begin
            // Discard what the reset discards
            if (reset_edges == 0) begin
                resets++;
                held_at_reset += (input_valid === 1'b1) + (buffer_valid === 1'b1);
                discarded += waiting.size();
                foreach (waiting[index]) begin
                    stale.push_back(waiting[index]);
                end
                waiting.delete();
                pipeline.delete();
            end
            reset_edges++;
        end else begin
            reset_edges = 0;

            // Match each take against the oldest beat accepted since the reset
            if (take === 1'b1 && resets > 0) begin
                taken++;
                if (waiting.size() == 0) begin
                    miss("stream", $sformatf("point register took %014h with no beat accepted since core reset %0d%s", head_data,
                                   resets, was_discarded(head_data) ? ", a beat accepted before it" : ""));
                    pipeline.push_back({1'b1, head_first, head_data[55:54]});
                end else if (waiting[0] !== head_data) begin
                    miss("stream", $sformatf("point register took %014h where the oldest beat accepted since core reset %0d is %014h%s",
                                   head_data, resets, waiting[0],
                                   was_discarded(head_data) ? ", the taken one accepted before it" : ""));
                    pipeline.push_back({1'b1, head_first, head_data[55:54]});
                end else begin
                    void'(waiting.pop_front());
                    pipeline.push_back({1'b0, head_first, head_data[55:54]});
                end
            end

            // Check each staging word that leaves motion compensation
            if (stage_pop === 1'b1 && resets > 0) begin
                words++;
                if (pipeline.size() == 0) begin
                    miss("stream", $sformatf("staging word %016h left with no point taken since core reset %0d", stage_word, resets));
                end else begin
                    if (pipeline[0][3]) begin
                        miss("stream", $sformatf("staging word %016h left from a point not accepted since core reset %0d",
                                       stage_word, resets));
                    end else if (stage_word[63:61] !== pipeline[0][2:0]) begin
                        miss("stream", $sformatf("staging word %016h carries flags %b, its point was taken with %b",
                                       stage_word, stage_word[63:61], pipeline[0][2:0]));
                    end
                    void'(pipeline.pop_front());
                end
            end

            if (accept === 1'b1) begin
                accepted++;
                waiting.push_back(pt_data);
            end
        end
    end

    final begin
        $display("point_reset_probe: %0d clk edges, %0d core resets, %0d slot checks with %0d misses, %0d beats held in the slots at a reset, %0d accepted beats discarded, %0d beats accepted, %0d taken and %0d staging words after a reset with %0d misses",
                 edge_count, resets, slot_checks, slot_misses, held_at_reset, discarded, accepted, taken, words, stream_misses);
        if (edge_count == 0) begin
            $error("point_reset_probe: ERROR no clk edge seen");
        end else if (resets == 0) begin
            $error("point_reset_probe: ERROR no core reset seen");
        end
    end

endmodule
