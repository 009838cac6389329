// Alpamayo-OGP scan shift on the final netlist
`timescale 1ns/1ps

module ogp_scan_tb;

    localparam int CHAINS = 16;
    localparam int BUS_CHAIN = 15;
    localparam int MAX_CYCLES = 8192;
    localparam real PERIOD = 10.0;

    // Bits compared past the longest chain, and the least a measured length needs
    localparam int CHECKED_BITS = 600;
    localparam int MATCH_BITS = 64;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;

    int lengths [CHAINS];
    bit inverted [CHAINS];
    bit loaded [CHAINS];
    bit pattern [CHAINS][MAX_CYCLES];
    logic observed [CHAINS][MAX_CYCLES];
    int cycles;
    int failures = 0;

    wire node_ready;
    wire ctx_valid;
    wire [447:0] ctx_data;
    wire [7:0] ctx_mask;
    wire ctx_last;
    wire pt_ready;
    wire [31:0] hrdata;
    wire hreadyout;
    wire hresp;

    // Hold both resets and every functional input quiet while shifting
    ogp dut (
        .clk(clk),
        .rst_n(1'b0),
        .hclk(hclk),
        .hresetn(1'b0),
        .node_valid(1'b0),
        .node_ready(node_ready),
        .node_data(320'd0),
        .node_mask(8'd0),
        .node_last(1'b0),
        .ctx_valid(ctx_valid),
        .ctx_ready(1'b0),
        .ctx_data(ctx_data),
        .ctx_mask(ctx_mask),
        .ctx_last(ctx_last),
        .pt_valid(1'b0),
        .pt_ready(pt_ready),
        .pt_data(56'd0),
        .hsel(1'b0),
        .haddr(12'd0),
        .htrans(2'b00),
        .hwrite(1'b0),
        .hsize(3'b010),
        .hburst(3'b000),
        .hprot(4'b0011),
        .hwdata(32'd0),
        .hready(1'b1),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Read the chain table
    // Each line gives a chain, its flop count, 1 where scan_out returns the
    // complement of scan_in, and the clock it shifts on.
    task automatic read_chains();
        string path;
        string line;
        string clock_name;
        int channel;
        int chain;
        int length;
        int flag;
        int fields;

        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan: no chain table, give +chains=FILE");
        end
        channel = $fopen(path, "r");
        if (channel == 0) begin
            $fatal(1, "scan: cannot read the chain table %s", path);
        end
        while ($fgets(line, channel)) begin
            if (line.len() == 0 || line[0] == "#" || line == "\n") begin
                continue;
            end
            fields = $sscanf(line, "%d %d %d %s", chain, length, flag, clock_name);
            if (fields != 4 || chain < 0 || chain >= CHAINS || length < 1 || length >= MAX_CYCLES - CHECKED_BITS
                    || flag < 0 || flag > 1) begin
                $fatal(1, "scan: unreadable line in %s: %s", path, line);
            end
            if (loaded[chain]) begin
                $fatal(1, "scan: chain %0d appears twice in %s", chain, path);
            end
            if (clock_name != (chain == BUS_CHAIN ? "hclk" : "clk")) begin
                $fatal(1, "scan: chain %0d is listed on %s", chain, clock_name);
            end
            lengths[chain] = length;
            inverted[chain] = flag[0];
            loaded[chain] = 1'b1;
        end
        $fclose(channel);
        for (int c = 0; c < CHAINS; c++) begin
            if (!loaded[c]) begin
                $fatal(1, "scan: chain %0d is missing from %s", c, path);
            end
        end
        $display("scan: read 16 chains from %s", path);
    endtask

    // Fill each chain's pattern from a 32-bit LFSR with its own seed
    task automatic make_patterns();
        logic [31:0] state;

        for (int c = 0; c < CHAINS; c++) begin
            state = 32'h1 + 32'h9e3779b9 * c;
            for (int n = 0; n < MAX_CYCLES; n++) begin
                pattern[c][n] = state[0];
                state = state[0] ? (state >> 1) ^ 32'h80200003 : state >> 1;
            end
        end
    endtask

    // Find the shortest length and sense that explain what a chain returned
    function automatic int measured_length(int c, output bit sense);
        for (int length = 1; length <= cycles - MATCH_BITS; length++) begin
            for (int flip = 0; flip < 2; flip++) begin
                bit matched = 1'b1;
                for (int n = length; n < cycles && matched; n++) begin
                    if (observed[c][n] !== (pattern[c][n - length] ^ flip[0])) begin
                        matched = 1'b0;
                    end
                end
                if (matched) begin
                    sense = flip[0];
                    return length;
                end
            end
        end
        sense = 1'b0;
        return 0;
    endfunction

    initial begin
        int longest;
        int checked;
        int mismatches;
        int first_mismatch;
        int found;
        bit found_sense;
        string clock_label;
        string sense_label;

        read_chains();
        make_patterns();
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            longest = lengths[c] > longest ? lengths[c] : longest;
        end
        cycles = longest + CHECKED_BITS;
        $display("scan: shifting %0d cycles at %.0f ns, scan_en held high", cycles, PERIOD);

        // Shift with clk rising at a quarter period and hclk at half
        // Each cycle records scan_out and drives the next bit with both
        // clocks low, after n rising edges of each.
        for (int n = 0; n < cycles; n++) begin
            #(PERIOD / 10);
            for (int c = 0; c < CHAINS; c++) begin
                observed[c][n] = scan_out[c];
                scan_in[c] = pattern[c][n];
            end
            #(PERIOD * 0.15) clk = 1'b1;
            #(PERIOD / 4) hclk = 1'b1;
            #(PERIOD / 4) clk = 1'b0;
            #(PERIOD / 4) hclk = 1'b0;
            if ((n + 1) % 500 == 0) begin
                $display("scan: %0d of %0d cycles", n + 1, cycles);
            end
        end

        // Compare each chain's output with its input one chain length later
        for (int c = 0; c < CHAINS; c++) begin
            checked = 0;
            mismatches = 0;
            first_mismatch = -1;
            for (int n = lengths[c]; n < cycles; n++) begin
                checked++;
                if (observed[c][n] !== (pattern[c][n - lengths[c]] ^ inverted[c])) begin
                    mismatches++;
                    if (first_mismatch < 0) begin
                        first_mismatch = n;
                    end
                end
            end
            clock_label = c == BUS_CHAIN ? "hclk" : "clk ";
            sense_label = inverted[c] ? "inverted" : "not inverted";
            if (checked > 0 && mismatches == 0) begin
                $display("scan: chain %2d on %s %5d flops, %s, %0d bits compared, pass",
                         c, clock_label, lengths[c], sense_label, checked);
            end else begin
                failures++;
                found = measured_length(c, found_sense);
                $display("scan: chain %2d on %s %5d flops, %s, %0d of %0d bits wrong from cycle %0d, FAIL",
                         c, clock_label, lengths[c], sense_label, mismatches, checked, first_mismatch);
                if (found > 0) begin
                    $display("scan: chain %2d returns its input after %0d cycles, %s",
                             c, found, found_sense ? "inverted" : "not inverted");
                end else begin
                    $display("scan: chain %2d never returns its input", c);
                end
            end
        end

        if (failures > 0) begin
            $fatal(1, "SCAN SHIFT FAIL: %0d of 16 chains", failures);
        end
        $display("SCAN SHIFT PASS: 16 chains");
        $finish;
    end

endmodule
