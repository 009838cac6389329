// Keyed node hash
module ogp_hash (
    input  wire        clk,
    input  wire        enable,
    input  wire [33:0] key,
    input  wire        parity,
    input  wire [63:0] seeds,
    output wire [33:0] hash,
    output wire [33:0] next_hash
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

    // Select the round key from the seed of the beat's set
    // Each stage reads the seed again by the parity that travels with the
    // beat. A set's seed changes only when a new tile starts in it, which
    // needs the set empty, so no beat in the stages sees the change.
    function automatic [16:0] round_key;
        input [63:0]  set_seeds;
        input         set_parity;
        input integer round;
        reg   [31:0]  seed;
        begin
            seed = set_parity ? set_seeds[63:32] : set_seeds[31:0];
            case (round)
                0: round_key = seed[16:0];
                1: round_key = seed[31:15];
                2: round_key = seed[16:0] ^ 17'h0B5A3;
                default: round_key = seed[31:15] ^ 17'h1C6E5;
            endcase
        end
    endfunction

    // Hash one round a stage
    reg  [135:0] stage_q;
    reg  [2:0]   parity_q;

    wire [135:0] stage_in = {stage_q[101:0], key};
    wire [3:0]   parity_in = {parity_q, parity};

    wire [135:0] stage_next;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_round
            wire [16:0] left = stage_in[34*s+33 -: 17];
            wire [16:0] right = stage_in[34*s+16 -: 17];

            assign stage_next[34*s+33 -: 34] = {right, left ^ round_function(right, round_key(seeds, parity_in[s], s))};

            always @(posedge clk) begin
                if (enable) begin
                    stage_q[34*s+33 -: 34] <= stage_next[34*s+33 -: 34];
                end
            end

            if (s < 3) begin : g_parity
                always @(posedge clk) begin
                    if (enable) begin
                        parity_q[s] <= parity_in[s];
                    end
                end
            end
        end
    endgenerate

    assign hash = stage_q[135:102];

    // Give the last round's result too, so that a user can register logic
    // of the hash at the edge at which the hash itself is registered
    assign next_hash = stage_next[135:102];

endmodule
