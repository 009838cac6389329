// Alpamayo-OGP four-state check after reset
`timescale 1ns/1ps

module ogp_four_state_tb;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;
    int unknowns = 0;
    int samples = 0;

    always #(0.3635) clk = ~clk;

    initial begin
        #(0.31);
        forever #(1.0) hclk = ~hclk;
    end

    wire node_ready;
    wire ctx_valid;
    wire [447:0] ctx_data;
    wire [7:0] ctx_mask;
    wire ctx_last;
    wire pt_ready;
    wire [31:0] hrdata;
    wire hreadyout;
    wire hresp;
    wire [15:0] scan_out;

    ogp dut (
        .clk(clk),
        .rst_n(rst_n),
        .hclk(hclk),
        .hresetn(hresetn),
        .node_valid(1'b0),
        .node_ready(node_ready),
        .node_data(320'd0),
        .node_mask(8'd0),
        .node_last(1'b0),
        .ctx_valid(ctx_valid),
        .ctx_ready(1'b1),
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
        .hready(hreadyout),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .scan_en(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    // Sample the control outputs in mid-cycle
    task automatic sample(string when);
        samples = samples + 1;
        if ($isunknown({node_ready, ctx_valid, pt_ready, ctx_last, ctx_mask})) begin
            unknowns = unknowns + 1;
            $display("unknown core output %s: node_ready %b ctx_valid %b pt_ready %b ctx_last %b ctx_mask %b",
                     when, node_ready, ctx_valid, pt_ready, ctx_last, ctx_mask);
        end
        if ($isunknown({hreadyout, hresp})) begin
            unknowns = unknowns + 1;
            $display("unknown bus output %s: hreadyout %b hresp %b", when, hreadyout, hresp);
        end
    endtask

    initial begin
        $display("hold both resets for 12 hclk cycles");
        repeat (12) @(posedge hclk);
        hresetn = 1'b1;
        repeat (4) @(posedge hclk);
        rst_n = 1'b1;
        $display("resets released, sampling control outputs for 600 core cycles");
        repeat (600) begin
            @(negedge clk);
            sample("after reset");
        end
        $display("%0d samples, %0d with an unknown control output", samples, unknowns);
        if (unknowns != 0) begin
            $error("control outputs unknown after reset");
            $display("FOUR-STATE FAIL");
        end else begin
            $display("FOUR-STATE PASS");
        end
        $finish;
    end

endmodule
