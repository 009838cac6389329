// Keyed node hash
module ogp_hash (
    input  wire        clk,
    input  wire        enable,
    input  wire [33:0] key,
    input  wire [31:0] seed,
    output wire [33:0] hash
);

    function automatic [16:0] rotl;
        input [16:0] value;
        input integer amount;
        begin
            rotl = (value << amount) | (value >> (17 - amount));
        end
    endfunction

    function automatic [16:0] round_function;
        input [16:0] value;
        input [16:0] round_key;
        begin
            round_function = rotl((value ^ round_key) + rotl(value, 6), 3);
        end
    endfunction

    wire [16:0] key0 = seed[16:0];
    wire [16:0] key1 = seed[31:15];
    wire [16:0] key2 = seed[16:0] ^ 17'h0B5A3;
    wire [16:0] key3 = seed[31:15] ^ 17'h1C6E5;

    // Rounds 0 and 1
    wire [16:0] left0 = key[33:17];
    wire [16:0] right0 = key[16:0];
    wire [16:0] right1 = left0 ^ round_function(right0, key0);
    wire [16:0] right2 = right0 ^ round_function(right1, key1);

    reg  [16:0] left2_q;
    reg  [16:0] right2_q;
    reg  [16:0] key2_q;
    reg  [16:0] key3_q;

    always @(posedge clk) begin
        if (enable) begin
            left2_q <= right1;
            right2_q <= right2;
            key2_q <= key2;
            key3_q <= key3;
        end
    end

    // Rounds 2 and 3
    wire [16:0] right3 = left2_q ^ round_function(right2_q, key2_q);
    wire [16:0] right4 = right2_q ^ round_function(right3, key3_q);

    reg  [33:0] hash_q;

    always @(posedge clk) begin
        if (enable) begin
            hash_q <= {right3, right4};
        end
    end

    assign hash = hash_q;

endmodule
