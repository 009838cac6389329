// Point slots through core reset
`timescale 1ns/1ps

module ogp_point_reset_probe;

    localparam integer REPORTED = 10;

    wire        clk = ogp_tb.clk;
    wire        core_reset = ogp_tb.dut.u_mc.core_reset;
    wire        input_valid = ogp_tb.dut.u_mc.input_valid;
    wire        buffer_valid = ogp_tb.dut.u_mc.buffer_valid;
    wire [55:0] input_data = ogp_tb.dut.u_mc.input_data;
    wire [55:0] buffer_data = ogp_tb.dut.u_mc.buffer_data;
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
    longint held_input = 0;
    longint held_buffer = 0;
    longint held_dropped = 0;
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

    // Beats held in the slots when the last reset took effect
    logic [55:0] held [$];

    // Stall the take at each core reset in a directed case
    ogp_point_stall_probe u_stall ();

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

    // Count the beats held at the last reset that were never taken after it
    function automatic void count_dropped();
        held_dropped += held.size();
        held.delete();
    endfunction

    // Mark a beat taken out of order if it was held at the reset
    function automatic string held_taken(logic [55:0] data);
        foreach (held[index]) begin
            if (held[index] === data) begin
                held.delete(index);
                return ", a beat held in a slot when the reset took effect";
            end
        end
        return was_discarded(data) ? ", a beat accepted before it" : "";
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
                count_dropped();
                if (input_valid === 1'b1) begin
                    held_input++;
                    held.push_back(input_data);
                end
                if (buffer_valid === 1'b1) begin
                    held_buffer++;
                    held.push_back(buffer_data);
                end
                held_at_reset += int'(input_valid === 1'b1) + int'(buffer_valid === 1'b1);
                $display("point_reset_probe: core reset %0d took effect at clk edge %0d with %0d held, input register valid %b, buffer valid %b",
                         resets, edge_count, int'(input_valid === 1'b1) + int'(buffer_valid === 1'b1), input_valid, buffer_valid);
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
                                   resets, held_taken(head_data)));
                    pipeline.push_back({1'b1, head_first, head_data[55:54]});
                end else if (waiting[0] !== head_data) begin
                    miss("stream", $sformatf("point register took %014h where the oldest beat accepted since core reset %0d is %014h%s",
                                   head_data, resets, waiting[0], held_taken(head_data)));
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
        count_dropped();
        $display("point_reset_probe: %0d clk edges, %0d core resets, %0d slot checks with %0d misses, %0d beats held in the slots at a reset (%0d in the input register, %0d in the buffer) and %0d of them dropped, %0d accepted beats discarded, %0d beats accepted, %0d taken and %0d staging words after a reset with %0d misses",
                 edge_count, resets, slot_checks, slot_misses, held_at_reset, held_input, held_buffer, held_dropped, discarded,
                 accepted, taken, words, stream_misses);
        if (edge_count == 0) begin
            $error("point_reset_probe: ERROR no clk edge seen");
        end else if (resets == 0) begin
            $error("point_reset_probe: ERROR no core reset seen");
        end

        // Fail a directed case that left no beat in its slot
        if (u_stall.case_name != "") begin
            $display("point_reset_probe: case %s stalled the take at %0d core resets, %0d beats held in the input register and %0d in the buffer when they took effect",
                     u_stall.case_name, u_stall.stalls, u_stall.held_input, u_stall.held_buffer);
            if (u_stall.stalls == 0) begin
                $error("point_reset_probe: ERROR case %s saw no core reset to stall", u_stall.case_name);
            end else if (u_stall.case_name == "register" && u_stall.held_input == 0) begin
                $error("point_reset_probe: ERROR case register held no beat in the input register at a stalled reset");
            end else if (u_stall.case_name == "buffer" && u_stall.held_buffer == 0) begin
                $error("point_reset_probe: ERROR case buffer held no beat in the buffer at a stalled reset");
            end
        end
    end

endmodule

// Take stall before each core reset
module ogp_point_stall_probe;

    wire clk = ogp_tb.clk;
    wire rst_n = ogp_tb.rst_n;
    wire core_reset = ogp_tb.dut.u_mc.core_reset;
    wire input_valid = ogp_tb.dut.u_mc.input_valid;
    wire buffer_valid = ogp_tb.dut.u_mc.buffer_valid;

    string  case_name = "";
    longint stalls = 0;
    longint held_input = 0;
    longint held_buffer = 0;

    // Hold the point register busy from the fall of rst_n through the edge
    // at which core_reset takes effect. The forces act only while rst_n is
    // low, when the top level holds pt_ready low, so the testbench sees the
    // same port traffic as without them. The register case also lets the
    // port take a second beat after a transfer, as a queued configuration
    // entry would, so that a beat waits in the input register behind the
    // buffer's.
    initial begin
        if ($value$plusargs("point_stall=%s", case_name)) begin
            if (case_name != "buffer" && case_name != "register") begin
                $error("point_reset_probe: ERROR point_stall=%s is not buffer or register", case_name);
                case_name = "";
            end
        end
        if (case_name != "") begin
            $display("point_reset_probe: case %s, the take is stalled from each fall of rst_n until core_reset takes effect", case_name);
            forever begin
                @(negedge rst_n);
                force ogp_tb.dut.u_mc.point_free = 1'b0;
                if (case_name == "register") begin
                    force ogp_tb.dut.u_mc.config_next = 1'b1;
                end
                stalls++;

                // Release after the first edge with core_reset high
                @(posedge clk);
                while (core_reset !== 1'b1) begin
                    @(posedge clk);
                end
                held_input += (input_valid === 1'b1);
                held_buffer += (buffer_valid === 1'b1);
                @(negedge clk);
                release ogp_tb.dut.u_mc.point_free;
                release ogp_tb.dut.u_mc.config_next;
            end
        end
    end

endmodule
