// Store bank, one macro per set
module ogp_bank (
    input  wire        clk,
    input  wire [1:0]  set_active_next,
    input  wire [1:0]  set_building_next,
    input  wire [1:0]  set_clearing_next,

    input  wire        lookup_ce,
    input  wire [7:0]  lookup_addr,
    input  wire        lookup_set,
    output wire [63:0] lookup_rdata,

    input  wire        build_ce,
    input  wire        build_we,
    input  wire [7:0]  build_addr,
    input  wire [63:0] build_wdata,
    output wire [63:0] build_rdata,

    input  wire [7:0]  clear_addr
);

    // Keep each bank's own copy of the decoded set states. Synthesis may join
    // equal registers, and one shared copy would put the load tree back on
    // the macro paths.
    (* keep *) reg [1:0] active;
    (* keep *) reg [1:0] building;
    (* keep *) reg [1:0] clearing;

    always @(posedge clk) begin
        active <= set_active_next;
        building <= set_building_next;
        clearing <= set_clearing_next;
    end

    wire [127:0] read_data;

    // Record the set of each lookup, which steers its read data
    reg read_set;

    always @(posedge clk) begin
        read_set <= lookup_set;
    end

    genvar set;
    generate
        for (set = 0; set < 2; set = set + 1) begin : g_set
            // Steer the macro to the user of its set
            localparam [0:0] SET = set;

            wire       ce = (active[set] & lookup_ce & (lookup_set == SET)) | (building[set] & build_ce) | clearing[set];
            wire       we = (building[set] & build_we) | clearing[set];
            wire [7:0] addr = active[set] ? lookup_addr : (building[set] ? build_addr : clear_addr);
            wire [63:0] wdata = building[set] ? build_wdata : 64'd0;

            ogp_sram_256x64 u_sram (
                .clk(clk),
                .ce(ce),
                .we(we),
                .addr(addr),
                .wdata(wdata),
                .rdata(read_data[64*set +: 64])
            );
        end
    endgenerate

    // Return each set's read data to its user
    assign lookup_rdata = read_set ? read_data[127:64] : read_data[63:0];
    assign build_rdata = building[1] ? read_data[127:64] : read_data[63:0];

endmodule
