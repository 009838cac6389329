// Store bank, one macro per set
module ogp_bank (
    input  wire        clk,
    input  wire [5:0]  set_state,

    input  wire        lookup_ce,
    input  wire [7:0]  lookup_addr,
    output wire [63:0] lookup_rdata,

    input  wire        build_ce,
    input  wire        build_we,
    input  wire [7:0]  build_addr,
    input  wire [63:0] build_wdata,
    output wire [63:0] build_rdata,

    input  wire [1:0]  clear_ce,
    input  wire [7:0]  clear_addr
);

    localparam [2:0] CLEARING = 3'd0;
    localparam [2:0] BUILDING = 3'd2;
    localparam [2:0] ACTIVE = 3'd4;

    wire [127:0] read_data;

    genvar set;
    generate
        for (set = 0; set < 2; set = set + 1) begin : g_set
            wire [2:0] state = set_state[3*set +: 3];
            wire is_active = state == ACTIVE;
            wire is_building = state == BUILDING;
            wire is_clearing = state == CLEARING;

            // Steer the macro to the user of its set
            wire       ce = (is_active & lookup_ce) | (is_building & build_ce) | (is_clearing & clear_ce[set]);
            wire       we = (is_building & build_we) | is_clearing;
            wire [7:0] addr = is_active ? lookup_addr : (is_building ? build_addr : clear_addr);
            wire [63:0] wdata = is_building ? build_wdata : 64'd0;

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
    wire lookup_from_set1 = set_state[5:3] == ACTIVE;
    wire build_from_set1 = set_state[5:3] == BUILDING;

    assign lookup_rdata = lookup_from_set1 ? read_data[127:64] : read_data[63:0];
    assign build_rdata = build_from_set1 ? read_data[127:64] : read_data[63:0];

endmodule
