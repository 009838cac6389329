// Register interface, core side
module ogp_regs_core (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         scan_en,
    input  wire         push_request_sync,
    output wire         push_ack,
    output wire         cfg_push,
    input  wire [1:0]   cfg_used,
    output wire [1:0]   used_gray,
    input  wire         snapshot_request_sync,
    output wire         snapshot_ack,
    input  wire [191:0] counters,
    output wire [191:0] counter_hold,
    output wire         notice_request,
    input  wire         notice_ack_sync
);

    // Reset notice to the bus side. Both responders stay silent from the
    // reset until the bus side answers. It drops the push request on the
    // edge that raises its acknowledge, so a push from before the reset is
    // seen low here no later than the cycle that ends the notice.
    reg notice_pending;
    reg notice_request_q;

    always @(posedge clk) begin
        if (core_reset) begin
            notice_pending <= 1'b1;
            notice_request_q <= 1'b0;
        end else if (notice_request_q && notice_ack_sync) begin
            notice_pending <= 1'b0;
            notice_request_q <= 1'b0;
        end else if (notice_pending && !notice_ack_sync) begin
            notice_request_q <= 1'b1;
        end
    end

    assign notice_request = notice_request_q;

    wire responding = !notice_pending && !core_reset;

    // Push responder, acknowledging a cycle after the push so that the
    // queue count moves first
    reg push_taken;
    reg push_ack_q;

    assign cfg_push = push_request_sync && !push_taken && responding;

    always @(posedge clk) begin
        if (core_reset) begin
            push_taken <= 1'b0;
        end else if (cfg_push) begin
            push_taken <= 1'b1;
        end else if (!push_request_sync) begin
            push_taken <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            push_ack_q <= 1'b0;
        end else begin
            push_ack_q <= push_taken;
        end
    end

    assign push_ack = push_ack_q;

    // Queue count in Gray code (0, 1, 3), moved one step a cycle so that
    // only one bit changes at a time. It reads full while the notice is
    // pending.
    reg [1:0] used_gray_q;

    wire [1:0] used_target = notice_pending ? 2'd2 : cfg_used;
    wire [1:0] used_shown = {used_gray_q[1], used_gray_q[0] & ~used_gray_q[1]};

    always @(posedge clk) begin
        if (core_reset) begin
            used_gray_q <= 2'b11;
        end else if (used_target > used_shown) begin
            used_gray_q <= {used_gray_q[0], 1'b1};
        end else if (used_target < used_shown) begin
            used_gray_q <= {1'b0, used_gray_q[1]};
        end
    end

    assign used_gray = used_gray_q;

    // Snapshot responder
    reg snapshot_ack_q;

    wire snapshot_take = snapshot_request_sync && !snapshot_ack_q && responding;

    always @(posedge clk) begin
        if (core_reset) begin
            snapshot_ack_q <= 1'b0;
        end else if (snapshot_take) begin
            snapshot_ack_q <= 1'b1;
        end else if (!snapshot_request_sync) begin
            snapshot_ack_q <= 1'b0;
        end
    end

    assign snapshot_ack = snapshot_ack_q;

    // Counter holding register, left alone by the core reset
    wire hold_clk;
    reg [191:0] counter_hold_q;

    ogp_clock_gate u_hold_gate (
        .clk(clk),
        .enable(snapshot_take),
        .test_enable(scan_en),
        .gated_clk(hold_clk)
    );

    always @(posedge hold_clk) begin
        counter_hold_q <= counters;
    end

    assign counter_hold = counter_hold_q;

endmodule
