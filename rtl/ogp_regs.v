// Register interface
module ogp_regs #(
    parameter LANES = 6,
    parameter PIPES = 4
) (
    input  wire         hclk,
    input  wire         bus_reset,
    input  wire         hresetn,
    input  wire         clk,
    input  wire         core_reset,
    input  wire         hsel,
    // Every access is a word access, so the byte address, transfer kind,
    // size, burst and protection bits are not read
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [2:0]   hburst,
    input  wire [3:0]   hprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,
    output wire         cfg_push,
    output wire [334:0] cfg_data,
    input  wire [1:0]   cfg_used,
    input  wire [191:0] counters,
    input  wire         scan_en
);

    assign hresp = 1'b0;

    // Handshake bits, named by the domain that drives them
    wire       push_request;
    wire       push_ack;
    wire       snapshot_request;
    wire       snapshot_ack;
    wire       notice_request;
    wire       notice_ack;
    wire [1:0] used_gray;

    wire       push_request_sync;
    wire       push_ack_sync;
    wire       snapshot_request_sync;
    wire       snapshot_ack_sync;
    wire       notice_request_sync;
    wire       notice_ack_sync;
    wire [1:0] used_gray_sync;

    wire [191:0] counter_hold;

    ogp_regs_bus #(
        .LANES(LANES),
        .PIPES(PIPES)
    ) u_bus (
        .hclk(hclk),
        .bus_reset(bus_reset),
        .hresetn(hresetn),
        .scan_en(scan_en),
        .hsel(hsel),
        .haddr(haddr[11:2]),
        .htrans_active(htrans[1]),
        .hwrite(hwrite),
        .hwdata(hwdata),
        .hready(hready),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .push_request(push_request),
        .push_ack_sync(push_ack_sync),
        .push_hold(cfg_data),
        .used_gray_sync(used_gray_sync),
        .snapshot_request(snapshot_request),
        .snapshot_ack_sync(snapshot_ack_sync),
        .counter_hold(counter_hold),
        .notice_request_sync(notice_request_sync),
        .notice_ack(notice_ack)
    );

    ogp_regs_core u_core (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .push_request_sync(push_request_sync),
        .push_ack(push_ack),
        .cfg_push(cfg_push),
        .cfg_used(cfg_used),
        .used_gray(used_gray),
        .snapshot_request_sync(snapshot_request_sync),
        .snapshot_ack(snapshot_ack),
        .counters(counters),
        .counter_hold(counter_hold),
        .notice_request(notice_request),
        .notice_ack_sync(notice_ack_sync)
    );

    // Into the core
    ogp_sync_bit u_sync_push_request (
        .clk(clk),
        .data_in(push_request),
        .data_out(push_request_sync)
    );

    ogp_sync_bit u_sync_snapshot_request (
        .clk(clk),
        .data_in(snapshot_request),
        .data_out(snapshot_request_sync)
    );

    ogp_sync_bit u_sync_notice_ack (
        .clk(clk),
        .data_in(notice_ack),
        .data_out(notice_ack_sync)
    );

    // Into the bus side
    ogp_sync_bit u_sync_push_ack (
        .clk(hclk),
        .data_in(push_ack),
        .data_out(push_ack_sync)
    );

    ogp_sync_bit u_sync_snapshot_ack (
        .clk(hclk),
        .data_in(snapshot_ack),
        .data_out(snapshot_ack_sync)
    );

    ogp_sync_bit u_sync_notice_request (
        .clk(hclk),
        .data_in(notice_request),
        .data_out(notice_request_sync)
    );

    ogp_sync_bit u_sync_used_gray0 (
        .clk(hclk),
        .data_in(used_gray[0]),
        .data_out(used_gray_sync[0])
    );

    ogp_sync_bit u_sync_used_gray1 (
        .clk(hclk),
        .data_in(used_gray[1]),
        .data_out(used_gray_sync[1])
    );

endmodule
