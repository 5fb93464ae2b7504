// ===========================================================================
// net_top.sv : output bridge, Ethernet transmit and ARP receive
// ===========================================================================

module net_top
    import net_pkg::*;
#(
    parameter int WIDTH          = 1280,
    parameter int STATUS_TIMEOUT = 1 << 22
) (
    // Core output stream
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        core_valid,
    input  logic [15:0] core_word,
    input  logic        core_row_start,
    input  logic [9:0]  core_row,
    input  logic        core_frame_end,
    input  logic [31:0] core_frame_count,
    input  logic        core_frame_abort,

    // Status sources
    input  logic        clk_sys,
    input  logic        sys_rst_n,
    input  logic        sys_trigger,
    input  logic [31:0] sys_trigger_count,
    input  logic [15:0] sys_status_flags,
    input  logic [31:0] sys_losses_left,
    input  logic [31:0] sys_losses_right,
    input  logic [31:0] sys_drops_left,
    input  logic [31:0] sys_drops_right,
    input  logic [31:0] sys_untagged_left,
    input  logic [31:0] sys_untagged_right,
    input  logic [31:0] sys_pairs_passed,

    // Transmit
    input  logic        clk_tx,
    input  logic        tx_rst_n,
    input  logic        cfg_enable,
    input  logic [47:0] cfg_mac,
    input  logic [31:0] cfg_ip,
    input  logic [47:0] cfg_dest_mac,
    input  logic [31:0] cfg_dest_ip,
    input  logic [15:0] cfg_udp_source,
    input  logic [15:0] cfg_udp_dest,
    output logic        evt_packet,
    output logic        evt_pair_forwarded,
    output logic        evt_abort_sent,
    output logic        evt_status_packet,
    output logic        evt_overrun,
    output logic [3:0]  txd_rise,
    output logic [3:0]  txd_fall,
    output logic        txctl_rise,
    output logic        txctl_fall,
    output logic        evt_arp_reply,
    output logic        evt_arp_drop,
    output logic        link_up,
    output logic        rx_clock,

    // Receive
    input  logic        clk_rx,
    input  logic        rx_rst_n,
    input  logic [3:0]  rxd_rise,
    input  logic [3:0]  rxd_fall,
    input  logic        rxctl_rise,
    input  logic        rxctl_fall,
    output logic        rx_evt_frame,
    output logic        rx_evt_fcs_error,
    output logic        rx_evt_drop,
    output logic        rx_evt_arp_request,
    output logic        rx_link,
    output logic        rx_duplex,
    output logic [1:0]  rx_speed
);

    // ---------------------------------------------------------------------
    // Transmit reset leaves
    // ---------------------------------------------------------------------

    // tx_rst_n drives one register per block and nothing else, and each
    // block takes its reset from its own register, which the placer sets
    // beside it. A leaf asserts with tx_rst_n without a clock and is
    // released on the next edge, the same edge for every block. The
    // registers are kept, as synthesis would otherwise merge them. Each
    // leaf holds its reset high, so that synthesis folds the inversion into
    // the reset pins behind it and no gate splits the route to them.
    localparam int TX_LEAVES = 7;

    logic [TX_LEAVES-1:0] tx_leaf_rst_n;
    logic                 fifo_rst_n, framer_rst_n, status_rst_n, arp_rst_n;
    logic                 presence_rst_n, mac_rst_n, rgmii_rst_n;

    for (genvar i = 0; i < TX_LEAVES; i++) begin : g_tx_leaf
        logic held;

        (* keep *) always_ff @(posedge clk_tx or negedge tx_rst_n) begin
            if (!tx_rst_n) held <= 1'b1;
            else           held <= 1'b0;
        end

        assign tx_leaf_rst_n[i] = !held;
    end

    assign {rgmii_rst_n, mac_rst_n, presence_rst_n, arp_rst_n, status_rst_n, framer_rst_n, fifo_rst_n} =
           tx_leaf_rst_n;

    // ---------------------------------------------------------------------
    // Receive reset leaves
    // ---------------------------------------------------------------------

    // rx_rst_n is distributed in the same way, one kept leaf per block
    localparam int RX_LEAVES = 4;

    logic [RX_LEAVES-1:0] rx_leaf_rst_n;
    logic                 own_rst_n, receive_rst_n, request_rst_n, rx_presence_rst_n;

    for (genvar i = 0; i < RX_LEAVES; i++) begin : g_rx_leaf
        logic held;

        (* keep *) always_ff @(posedge clk_rx or negedge rx_rst_n) begin
            if (!rx_rst_n) held <= 1'b1;
            else           held <= 1'b0;
        end

        assign rx_leaf_rst_n[i] = !held;
    end

    assign {rx_presence_rst_n, request_rst_n, receive_rst_n, own_rst_n} = rx_leaf_rst_n;

    // ---------------------------------------------------------------------
    // Bridge and clock crossing
    // ---------------------------------------------------------------------

    logic        bridge_valid;
    logic        bridge_ready;
    logic [35:0] bridge_data;
    logic        entry_valid;
    logic        entry_ready;
    logic [35:0] entry_data;

    net_bridge #(.WIDTH(WIDTH)) u_bridge (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .core_valid       (core_valid),
        .core_word        (core_word),
        .core_row_start   (core_row_start),
        .core_row         (core_row),
        .core_frame_end   (core_frame_end),
        .core_frame_count (core_frame_count),
        .core_frame_abort (core_frame_abort),
        .fifo_valid       (bridge_valid),
        .fifo_ready       (bridge_ready),
        .fifo_data        (bridge_data)
    );

    cdc_fifo #(
        .DEPTH (512),
        .WIDTH (36)
    ) u_fifo (
        .wclk    (clk_core),
        .wrst_n  (core_rst_n),
        .w_valid (bridge_valid),
        .w_ready (bridge_ready),
        .w_data  (bridge_data),
        .rclk    (clk_tx),
        .rrst_n  (fifo_rst_n),
        .r_valid (entry_valid),
        .r_ready (entry_ready),
        .r_data  (entry_data)
    );

    // ---------------------------------------------------------------------
    // Framer and packet buffer
    // ---------------------------------------------------------------------

    logic        buffer_we;
    logic [11:0] buffer_wa;
    logic [15:0] buffer_wd;
    logic        buffer_re;
    logic [11:0] buffer_ra;
    logic [15:0] buffer_rd;
    logic        queue_valid;
    segment_t    queue_head;
    logic        queue_pop;
    logic [15:0] rows_broken;

    net_framer #(.WIDTH(WIDTH)) u_framer (
        .clk         (clk_tx),
        .rst_n       (framer_rst_n),
        .cfg_enable  (cfg_enable),
        .fifo_valid  (entry_valid),
        .fifo_ready  (entry_ready),
        .fifo_data   (entry_data),
        .buffer_we   (buffer_we),
        .buffer_wa   (buffer_wa),
        .buffer_wd   (buffer_wd),
        .queue_valid (queue_valid),
        .queue_head  (queue_head),
        .queue_pop   (queue_pop),
        .rows_broken (rows_broken),
        .evt_overrun (evt_overrun)
    );

    sram2p_4096x16 u_buffer (
        .WCLK (clk_tx),
        .WE   (buffer_we),
        .WA   (buffer_wa),
        .WD   (buffer_wd),
        .RCLK (clk_tx),
        .RE   (buffer_re),
        .RA   (buffer_ra),
        .RD   (buffer_rd)
    );

    // ---------------------------------------------------------------------
    // Status
    // ---------------------------------------------------------------------

    snapshot_t   snapshot;
    logic [15:0] link_flags;
    logic        status_due;
    logic        status_taken;

    net_status #(.TIMEOUT(STATUS_TIMEOUT)) u_status (
        .clk_sys            (clk_sys),
        .sys_rst_n          (sys_rst_n),
        .sys_trigger        (sys_trigger),
        .sys_trigger_count  (sys_trigger_count),
        .sys_status_flags   (sys_status_flags),
        .sys_losses_left    (sys_losses_left),
        .sys_losses_right   (sys_losses_right),
        .sys_drops_left     (sys_drops_left),
        .sys_drops_right    (sys_drops_right),
        .sys_untagged_left  (sys_untagged_left),
        .sys_untagged_right (sys_untagged_right),
        .sys_pairs_passed   (sys_pairs_passed),
        .clk_tx             (clk_tx),
        .tx_rst_n           (status_rst_n),
        .snapshot           (snapshot),
        .link_flags         (link_flags),
        .status_due         (status_due),
        .status_taken       (status_taken)
    );

    // ---------------------------------------------------------------------
    // Receive and ARP
    // ---------------------------------------------------------------------

    // The own addresses cross as quasi-static values, because the host
    // changes them only while the link is idle.
    logic [47:0] rx_own_mac;
    logic [31:0] rx_own_ip;

    cdc_bit_sync #(.WIDTH(80)) u_own_sync (
        .clk   (clk_rx),
        .rst_n (own_rst_n),
        .d     ({cfg_mac, cfg_ip}),
        .q     ({rx_own_mac, rx_own_ip})
    );

    logic        request_valid;
    logic [47:0] request_mac;
    logic [31:0] request_ip;
    logic        request_busy;
    logic        request_lost;

    net_rx u_rx (
        .clk             (clk_rx),
        .rst_n           (receive_rst_n),
        .rxd_rise        (rxd_rise),
        .rxd_fall        (rxd_fall),
        .rxctl_rise      (rxctl_rise),
        .rxctl_fall      (rxctl_fall),
        .own_mac         (rx_own_mac),
        .own_ip          (rx_own_ip),
        .request_valid   (request_valid),
        .request_mac     (request_mac),
        .request_ip      (request_ip),
        .request_busy    (request_busy),
        .request_lost    (request_lost),
        .evt_frame       (rx_evt_frame),
        .evt_fcs_error   (rx_evt_fcs_error),
        .evt_drop        (rx_evt_drop),
        .evt_arp_request (rx_evt_arp_request),
        .link            (rx_link),
        .duplex          (rx_duplex),
        .speed           (rx_speed)
    );

    logic        reply_valid;
    logic [47:0] reply_mac;
    logic [31:0] reply_ip;
    logic        reply_pop;

    net_arp_queue u_arp_queue (
        .clk_rx        (clk_rx),
        .rx_rst_n      (request_rst_n),
        .request_valid (request_valid),
        .request_mac   (request_mac),
        .request_ip    (request_ip),
        .request_busy  (request_busy),
        .request_lost  (request_lost),
        .clk_tx        (clk_tx),
        .tx_rst_n      (arp_rst_n),
        .reply_valid   (reply_valid),
        .reply_mac     (reply_mac),
        .reply_ip      (reply_ip),
        .reply_pop     (reply_pop),
        .evt_arp_drop  (evt_arp_drop)
    );

    net_rx_clock u_rx_clock (
        .clk_rx   (clk_rx),
        .rx_rst_n (rx_presence_rst_n),
        .rx_link  (rx_link),
        .clk_tx   (clk_tx),
        .tx_rst_n (presence_rst_n),
        .rx_clock (rx_clock),
        .link_up  (link_up)
    );

    // ---------------------------------------------------------------------
    // MAC and RGMII
    // ---------------------------------------------------------------------

    logic       tx_en;
    logic [7:0] tx_data;

    net_mac_tx #(.WIDTH(WIDTH)) u_mac (
        .clk                (clk_tx),
        .rst_n              (mac_rst_n),
        .cfg_enable         (cfg_enable),
        .cfg_mac            (cfg_mac),
        .cfg_ip             (cfg_ip),
        .cfg_dest_mac       (cfg_dest_mac),
        .cfg_dest_ip        (cfg_dest_ip),
        .cfg_udp_source     (cfg_udp_source),
        .cfg_udp_dest       (cfg_udp_dest),
        .queue_valid        (queue_valid),
        .queue_head         (queue_head),
        .queue_pop          (queue_pop),
        .status_due         (status_due),
        .status_snapshot    (snapshot),
        .status_link_flags  (link_flags),
        .rows_broken        (rows_broken),
        .status_taken       (status_taken),
        .reply_valid        (reply_valid),
        .reply_mac          (reply_mac),
        .reply_ip           (reply_ip),
        .reply_pop          (reply_pop),
        .buffer_re          (buffer_re),
        .buffer_ra          (buffer_ra),
        .buffer_rd          (buffer_rd),
        .tx_en              (tx_en),
        .tx_data            (tx_data),
        .evt_packet         (evt_packet),
        .evt_pair_forwarded (evt_pair_forwarded),
        .evt_abort_sent     (evt_abort_sent),
        .evt_status_packet  (evt_status_packet),
        .evt_arp_reply      (evt_arp_reply)
    );

    net_rgmii_tx u_rgmii (
        .clk        (clk_tx),
        .rst_n      (rgmii_rst_n),
        .tx_en      (tx_en),
        .tx_data    (tx_data),
        .txd_rise   (txd_rise),
        .txd_fall   (txd_fall),
        .txctl_rise (txctl_rise),
        .txctl_fall (txctl_fall)
    );

endmodule
