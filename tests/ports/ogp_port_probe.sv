// Output trace probe
`timescale 1ns/1ps

module ogp_port_probe;

    integer trace;
    integer edge_count = 0;

    initial begin
        string path;
        if (!$value$plusargs("port_trace=%s", path)) begin
            $display("port_probe: ERROR no +port_trace=FILE given");
            $fatal(1);
        end
        trace = $fopen(path, "w");
        if (trace == 0) begin
            $display("port_probe: ERROR cannot open %s", path);
            $fatal(1);
        end
    end

    // Write every output just after each edge, once the edge has settled
    always @(posedge ogp_tb.clk) begin
        #0.05;
        edge_count = edge_count + 1;
        $fdisplay(trace, "c %0d %b %b %b %b %h %h %h", edge_count, ogp_tb.dut.node_ready, ogp_tb.dut.pt_ready,
                  ogp_tb.dut.ctx_valid, ogp_tb.dut.ctx_last, ogp_tb.dut.ctx_mask, ogp_tb.dut.ctx_data,
                  ogp_tb.dut.scan_out);
    end

    always @(posedge ogp_tb.hclk) begin
        #0.05;
        $fdisplay(trace, "h %0d %b %b %h", edge_count, ogp_tb.dut.hreadyout, ogp_tb.dut.hresp, ogp_tb.dut.hrdata);
    end

    final begin
        $fclose(trace);
    end

endmodule
