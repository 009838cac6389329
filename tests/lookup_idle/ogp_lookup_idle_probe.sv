// Lookup clock gate probe
// The lookup side is quiet at a clk edge when the core is out of reset, scan
// is off, no node beat is offered and every node beat accepted since the last
// core reset has left as a context beat. Once the lookup side has been quiet
// for QUIET_EDGES edges in a row, its clock gate must have closed at one of
// them. Set activations and releases keep the gate open for a few edges, far
// fewer than QUIET_EDGES.
`timescale 1ns/1ps

module ogp_lookup_idle_probe;

    localparam integer QUIET_EDGES = 64;
    localparam integer REPORTED = 10;

    longint edge_count = 0;
    longint nodes_in = 0;
    longint contexts_out = 0;
    longint quiet_run = 0;
    longint stretches = 0;
    longint open_stretches = 0;
    longint closed_edges = 0;
    bit closed_in_run = 1'b0;
    bit quiet;

    wire gate_enable = ogp_tb.dut.u_lookup_gate.enable;

    always @(posedge ogp_tb.clk) begin
        edge_count++;
        if (ogp_tb.rst_n !== 1'b1 || ogp_tb.dut.core_reset !== 1'b0) begin
            nodes_in = 0;
            contexts_out = 0;
            quiet_run = 0;
            closed_in_run = 1'b0;
        end else begin
            // The counts hold the beats that changed hands before this edge
            quiet = nodes_in == contexts_out && ogp_tb.node_valid !== 1'b1 && ogp_tb.scan_en === 1'b0;
            if (quiet) begin
                quiet_run++;
                if (gate_enable === 1'b0) begin
                    closed_in_run = 1'b1;
                    closed_edges++;
                end
                if (quiet_run == QUIET_EDGES) begin
                    stretches++;
                    if (!closed_in_run) begin
                        open_stretches++;
                        if (open_stretches <= REPORTED) begin
                            $error("lookup_idle_probe: ERROR the lookup clock gate stayed open (enable %b) through %0d quiet clk edges up to edge %0d (%0t)",
                                   gate_enable, QUIET_EDGES, edge_count, $time);
                        end
                    end
                end
            end else begin
                quiet_run = 0;
                closed_in_run = 1'b0;
            end
            nodes_in += (ogp_tb.node_valid === 1'b1 && ogp_tb.node_ready === 1'b1);
            contexts_out += (ogp_tb.ctx_valid === 1'b1 && ogp_tb.ctx_ready === 1'b1);
        end
    end

    final begin
        $display("lookup_idle_probe: %0d clk edges, %0d quiet stretches of %0d edges, %0d with the gate open throughout, gate closed at %0d quiet edges",
                 edge_count, stretches, QUIET_EDGES, open_stretches, closed_edges);
        if (edge_count == 0) begin
            $error("lookup_idle_probe: ERROR no clk edge seen");
        end
    end

endmodule
