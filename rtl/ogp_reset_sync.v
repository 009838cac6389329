// Reset synchronizer
module ogp_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    output wire reset_out
);

    // The raw reset is sampled as data by the first stage only, because the
    // scan flops have no reset pin. Both stages hold the active-low level, so
    // that no gate stands between the port and the first stage.
    reg reset_n_stage1;
    reg reset_n_stage2;

    always @(posedge clk) begin
        reset_n_stage1 <= reset_n_in;
        reset_n_stage2 <= reset_n_stage1;
    end

    assign reset_out = ~reset_n_stage2;

endmodule
