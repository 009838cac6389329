// Context former and context port
module ogp_context (
    input  wire         clk,
    input  wire         lookup_clk,
    input  wire         core_reset,
    input  wire         port_reset,
    input  wire         scan_en,

    input  wire         beat_valid,
    output wire         beat_ready,
    input  wire [7:0]   beat_mask,
    input  wire         beat_last,
    input  wire [47:0]  beat_neighbors,
    input  wire [7:0]   beat_hit,
    input  wire [63:0]  beat_occupancy,

    output wire         ctx_valid,
    input  wire         ctx_ready,
    output wire [447:0] ctx_data,
    output wire [7:0]   ctx_mask,
    output wire         ctx_last,

    output reg  [3:0]   count_nodes,
    output reg  [3:0]   count_misses,
    output wire         idle
);

    integer i;

    // Skid buffer, holding the beat before it is formed
    reg         skid_valid;
    reg [7:0]   skid_mask;
    reg         skid_last;
    reg [47:0]  skid_neighbors;
    reg [7:0]   skid_hit;
    reg [63:0]  skid_occupancy;

    reg         out_valid;
    reg [447:0] out_data;
    reg [7:0]   out_mask;
    reg         out_last;

    assign beat_ready = ~skid_valid;

    wire take = beat_valid & ~skid_valid;
    wire out_free = ~out_valid | ctx_ready;

    // Form the contexts of the skid beat or the new one
    wire [7:0]  form_mask = skid_valid ? skid_mask : beat_mask;
    wire        form_last = skid_valid ? skid_last : beat_last;
    wire [47:0] form_neighbors = skid_valid ? skid_neighbors : beat_neighbors;
    wire [7:0]  form_hit = skid_valid ? skid_hit : beat_hit;
    wire [63:0] form_occupancy = skid_valid ? skid_occupancy : beat_occupancy;

    wire [447:0] formed;

    genvar s;
    genvar c;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_slot
            wire       hit = form_hit[s];
            wire [7:0] reference = form_occupancy[8*s +: 8];
            wire [5:0] near = form_neighbors[6*s +: 6];
            for (c = 0; c < 8; c = c + 1) begin : g_child
                localparam [2:0] CHILD = c;
                // Siblings across each face of the child, and the
                // current-frame neighbors on its own side of each axis
                wire [1:0] siblings = {1'b0, reference[c ^ 1]} + {1'b0, reference[c ^ 2]} + {1'b0, reference[c ^ 4]};
                wire       near_x = CHILD[0] ? near[1] : near[0];
                wire       near_y = CHILD[1] ? near[3] : near[2];
                wire       near_z = CHILD[2] ? near[5] : near[4];
                wire [1:0] neighbors = {1'b0, near_x} + {1'b0, near_y} + {1'b0, near_z};
                wire       predicted = hit ? reference[c] : neighbors[1];
                assign formed[56*s+7*c +: 7] = form_mask[s] ? {predicted, hit, reference[c], siblings, neighbors} : 7'd0;
            end
        end
    endgenerate

    // Output register and skid buffer. port_reset leads core_reset by a
    // cycle, so out_valid falls at the edge at which core_reset rises and
    // stays low through the reset.
    always @(posedge clk) begin
        if (port_reset | core_reset) begin
            out_valid <= 1'b0;
        end else if (out_free) begin
            out_valid <= skid_valid | take;
        end
    end

    always @(posedge lookup_clk) begin
        if (core_reset) begin
            skid_valid <= 1'b0;
        end else if (out_free) begin
            skid_valid <= 1'b0;
        end else if (take) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (out_free) begin
            out_data <= formed;
        end
    end

    // Load the mask and last flag with beats only, so that they keep their
    // reset values until the first beat
    wire out_load = out_free & (skid_valid | take);

    always @(posedge clk) begin
        if (core_reset) begin
            out_mask <= 8'd0;
            out_last <= 1'b0;
        end else if (out_load) begin
            out_mask <= form_mask;
            out_last <= form_last;
        end
    end

    // Gate the skid buffer on out_valid instead of out_free, so that ctx_ready
    // stays off the gate's early clock. The load itself still needs out_free low.
    wire skid_clk;

    ogp_clock_gate u_skid_gate (
        .clk(clk),
        .enable(take & out_valid),
        .test_enable(scan_en),
        .gated_clk(skid_clk)
    );

    always @(posedge skid_clk) begin
        if (take & ~out_free) begin
            skid_mask <= beat_mask;
            skid_last <= beat_last;
            skid_neighbors <= beat_neighbors;
            skid_hit <= beat_hit;
            skid_occupancy <= beat_occupancy;
        end
    end

    assign ctx_valid = out_valid;
    assign ctx_data = out_data;
    assign ctx_mask = out_mask;
    assign ctx_last = out_last;

    // Count formed nodes and their misses, a cycle later
    reg       counted;
    reg [7:0] counted_mask;
    reg [7:0] counted_hit;

    always @(posedge lookup_clk) begin
        if (core_reset) begin
            counted <= 1'b0;
        end else begin
            counted <= take;
        end
    end

    always @(posedge lookup_clk) begin
        if (take) begin
            counted_mask <= beat_mask;
            counted_hit <= beat_hit;
        end
    end

    always @* begin
        count_nodes = 4'd0;
        count_misses = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            count_nodes = count_nodes + {3'd0, counted & counted_mask[i]};
            count_misses = count_misses + {3'd0, counted & counted_mask[i] & ~counted_hit[i]};
        end
    end


    assign idle = ~skid_valid & ~counted;

endmodule
