// Stream beat probe
`timescale 1ns/1ps

module ogp_beat_probe;

    localparam real SETTLE = 0.01;

    integer trace = 0;
    longint edge_count = 0;
    longint reset_first = 0;
    longint reset_last = 0;
    bit broken = 1'b0;

    initial begin
        string path;
        if (!$value$plusargs("beat_trace=%s", path)) begin
            $display("beat_probe: ERROR no +beat_trace=FILE given");
            $fatal(1);
        end
        trace = $fopen(path, "w");
        if (trace == 0) begin
            $display("beat_probe: ERROR cannot open %s", path);
            $fatal(1);
        end
    end

    // Write the beats that a clk edge takes, and close a reset at its first edge with rst_n high
    // Beats taken at an edge with rst_n low are written before the reset closes, so they fall
    // in the segment that the reset ends, because the core discards them with it.
    task automatic sample(longint coming_edge);
        if (ogp_tb.cycle != coming_edge - 1) begin
            $display("beat_probe: ERROR missed clk edge %0d", coming_edge);
            broken = 1'b1;
            $fatal(1);
        end
        edge_count = coming_edge;
        if ($isunknown({ogp_tb.node_valid, ogp_tb.node_ready, ogp_tb.pt_valid, ogp_tb.pt_ready,
                        ogp_tb.ctx_valid, ogp_tb.ctx_ready, ogp_tb.rst_n})) begin
            $fdisplay(trace, "unknown %0d %b%b %b%b %b%b %b", coming_edge, ogp_tb.node_valid, ogp_tb.node_ready,
                      ogp_tb.pt_valid, ogp_tb.pt_ready, ogp_tb.ctx_valid, ogp_tb.ctx_ready, ogp_tb.rst_n);
        end
        if (ogp_tb.rst_n === 1'b1 && reset_first != 0) begin
            $fdisplay(trace, "reset %0d %0d", reset_first, reset_last);
            reset_first = 0;
        end
        if (ogp_tb.node_valid === 1'b1 && ogp_tb.node_ready === 1'b1) begin
            $fdisplay(trace, "node %0d %b %h %h", coming_edge, ogp_tb.node_last, ogp_tb.node_mask, ogp_tb.node_data);
        end
        if (ogp_tb.pt_valid === 1'b1 && ogp_tb.pt_ready === 1'b1) begin
            $fdisplay(trace, "point %0d %h", coming_edge, ogp_tb.pt_data);
        end
        if (ogp_tb.ctx_valid === 1'b1 && ogp_tb.ctx_ready === 1'b1) begin
            $fdisplay(trace, "context %0d %b %h %h", coming_edge, ogp_tb.ctx_last, ogp_tb.ctx_mask, ogp_tb.ctx_data);
        end
        if (ogp_tb.rst_n !== 1'b1) begin
            if (reset_first == 0) begin
                reset_first = coming_edge;
            end
            reset_last = coming_edge;
        end
    endtask

    // Sample 10 ps before each rising edge of clk, as the testbench's stream checks do
    // rst_n can change on a falling edge of hclk, and the values there are those that the edge takes.
    initial begin
        longint coming_edge;
        #(0.05);
        #(ogp_tb.clk_period / 2.0 - SETTLE);
        sample(1);
        forever begin
            @(negedge ogp_tb.clk);
            coming_edge = ogp_tb.cycle + 1;
            #(ogp_tb.clk_period / 2.0 - SETTLE);
            sample(coming_edge);
        end
    end

    // Close a reset still open at the end, then mark the trace whole
    final begin
        if (trace != 0) begin
            if (reset_first != 0) begin
                $fdisplay(trace, "reset %0d %0d", reset_first, reset_last);
            end
            if (!broken) begin
                $fdisplay(trace, "end %0d", edge_count);
            end
            $fclose(trace);
        end
    end

endmodule
