// Lookup lane
module ogp_lane #(
    parameter SPAN = 3
) (
    input  wire               clk,
    input  wire               core_reset,

    input  wire [SPAN-1:0]    select,
    input  wire [SPAN*64-1:0] bank_data,
    input  wire [SPAN*29-1:0] bank_request,

    output wire               write_valid,
    output wire [5:0]         write_address,
    output wire               write_hit,
    output wire [7:0]         write_occupancy
);

    integer i;

    // Select the returned word and its request
    reg [63:0] word_select;
    reg [28:0] request_select;

    always @* begin
        word_select = 64'd0;
        request_select = 29'd0;
        for (i = 0; i < SPAN; i = i + 1) begin
            word_select = word_select | ({64{select[i]}} & bank_data[64*i +: 64]);
            request_select = request_select | ({29{select[i]}} & bank_request[29*i +: 29]);
        end
    end

    reg        returned;
    reg [63:0] word;
    reg [22:0] tag;
    reg [5:0]  address;

    always @(posedge clk) begin
        if (core_reset) begin
            returned <= 1'b0;
        end else begin
            returned <= |select;
        end
    end

    always @(posedge clk) begin
        word <= word_select;
        tag <= request_select[22:0];
        address <= request_select[28:23];
    end

    // Compare both ways, way 0 first
    wire way0_hit = word[31] & (word[30:8] == tag);
    wire way1_hit = word[63] & (word[62:40] == tag);

    assign write_valid = returned;
    assign write_address = address;
    assign write_hit = way0_hit | way1_hit;
    assign write_occupancy = way0_hit ? word[7:0] : (way1_hit ? word[39:32] : 8'd0);

endmodule
