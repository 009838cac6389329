// Two-stage bit synchronizer
module ogp_sync_bit (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);

    // No reset on either stage, so that nothing but the foreign bit reaches
    // the first stage. The output is defined two cycles after the source is.
    reg sync_stage1;
    reg sync_stage2;

    always @(posedge clk) begin
        sync_stage1 <= data_in;
        sync_stage2 <= sync_stage1;
    end

    assign data_out = sync_stage2;

endmodule
