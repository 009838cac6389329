// Bank set state probe
`timescale 1ns/1ps

module ogp_bank_state_probe;

    localparam [2:0] CLEARING = 3'd0;
    localparam [2:0] BUILDING = 3'd2;
    localparam [2:0] ACTIVE = 3'd4;
    localparam integer REPORTED = 10;

    longint edge_count = 0;
    longint mismatches = 0;
    longint active_edges = 0;
    longint building_edges = 0;
    longint clearing_edges = 0;

    wire [2:0] state0 = ogp_tb.dut.u_tile_ctrl.g_set[0].state;
    wire [2:0] state1 = ogp_tb.dut.u_tile_ctrl.g_set[1].state;

    wire [1:0] active = {state1 == ACTIVE, state0 == ACTIVE};
    wire [1:0] building = {state1 == BUILDING, state0 == BUILDING};
    wire [1:0] clearing = {state1 == CLEARING, state0 == CLEARING};

    // Gather every bank's copies
    wire [5:0] copies [0:7];

    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            assign copies[b] = {ogp_tb.dut.g_bank[b].u_bank.active, ogp_tb.dut.g_bank[b].u_bank.building,
                                ogp_tb.dut.g_bank[b].u_bank.clearing};
        end
    endgenerate

    // Compare at every clk edge, on the values that the edge samples, so that
    // both sides are what the previous edge loaded. An unknown copy matches
    // only an unknown decode, as before the first reset.
    always @(posedge ogp_tb.clk) begin
        edge_count++;
        active_edges += (active !== 2'b00 && !$isunknown(active));
        building_edges += (building !== 2'b00 && !$isunknown(building));
        clearing_edges += (clearing !== 2'b00 && !$isunknown(clearing));
        for (int bank = 0; bank < 8; bank++) begin
            if (copies[bank] !== {active, building, clearing}) begin
                mismatches++;
                if (mismatches <= REPORTED) begin
                    $error("bank_state_probe: ERROR at clk edge %0d (%0t) bank %0d holds active %b building %b clearing %b, the set states %0d %0d decode to %b %b %b",
                           edge_count, $time, bank, copies[bank][5:4], copies[bank][3:2], copies[bank][1:0],
                           state1, state0, active, building, clearing);
                end
            end
        end
    end

    final begin
        $display("bank_state_probe: %0d clk edges, 8 banks, %0d mismatches; a set active at %0d edges, building at %0d, clearing at %0d",
                 edge_count, mismatches, active_edges, building_edges, clearing_edges);
        if (edge_count == 0) begin
            $error("bank_state_probe: ERROR no clk edge seen");
        end
    end

endmodule
