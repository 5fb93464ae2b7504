// ===========================================================================
// host_ooc.sv : host port with every register file, for timing alone
// ===========================================================================

module host_ooc
    import host_pkg::reg_req_t, host_pkg::reg_rsp_t;
(
    input  logic        clk_usb,
    input  logic        clk_sys,
    input  logic        clk_sdram_phase,
    input  logic        clk_core,
    input  logic        clk_tx,
    input  logic        clk_rx,
    input  logic        clk_pix_l,
    input  logic        clk_pix_r,
    input  logic        por_n,
    input  logic        pll_lock,
    input  logic        board_rst_n,

    // Bridge
    input  logic [7:0]  usb_d_in,
    output logic [7:0]  usb_d_out,
    output logic        usb_d_oe,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,

    // Resets of domains without registers
    output logic [7:0]  domain_rst_n,
    output logic        sdram_rst_n,
    output logic        rx_rst_n,

    // clk_sys units
    output logic [31:0] cfg_trigger_period,
    output logic [31:0] cfg_latency_limit,
    output logic        cfg_trigger_enable,
    output logic [31:0] cfg_trigger_preset,
    output logic        cmd_trigger_preset,
    input  logic [31:0] trigger_count,
    input  logic [13:0] sys_events,
    output logic [7:0]  sys_sticky,
    output logic [6:0][15:0] sys_counts,
    input  logic        sdram_busy,
    input  logic        sdram_data,
    input  logic        sdram_refresh,
    input  logic [4:0]  sdram_grant,
    input  logic [15:0] sdram_wait,
    output logic [15:0] cfg_i2c_divider,
    output logic        i2c_cmd_valid,
    output logic [7:0]  i2c_cmd_data,
    output logic [4:0]  i2c_cmd_flags,
    input  logic [10:0] i2c_status,

    // clk_core units
    output logic [3:0]  cfg_lr_threshold,
    output logic [3:0]  cfg_median_threshold,
    input  logic        core_busy,
    input  logic [31:0] last_frame_count,
    input  logic [2:0]  core_events,

    // clk_tx units
    output logic [47:0] cfg_mac,
    output logic [31:0] cfg_ip,
    output logic [15:0] cfg_udp_source,
    output logic [15:0] cfg_udp_dest,
    output logic [31:0] cfg_dest_ip,
    output logic [47:0] cfg_dest_mac,
    input  logic        link_up,
    input  logic [4:0]  tx_events,

    // Pixel units
    output logic [10:0] cfg_width_l,
    output logic [9:0]  cfg_height_l,
    input  logic [4:0]  pix_l_events,
    output logic [10:0] cfg_width_r,
    output logic [9:0]  cfg_height_r,
    input  logic [4:0]  pix_r_events
);

    logic [7:0] sw_reset;
    logic       usb_rst_n, sys_rst_n, core_rst_n;
    logic       tx_rst_n, pix_l_rst_n, pix_r_rst_n;
    reg_req_t   sys_req, core_req, tx_req, pix_l_req, pix_r_req;
    reg_rsp_t   sys_rsp, core_rsp, tx_rsp, pix_l_rsp, pix_r_rsp;

    rst_ctrl u_rst_ctrl (
        .por_n           (por_n),
        .pll_lock        (pll_lock),
        .board_rst_n     (board_rst_n),
        .sw_reset        (sw_reset),
        .clk_usb         (clk_usb),
        .clk_sys         (clk_sys),
        .clk_sdram_phase (clk_sdram_phase),
        .clk_core        (clk_core),
        .clk_tx          (clk_tx),
        .clk_rx          (clk_rx),
        .clk_pix_l       (clk_pix_l),
        .clk_pix_r       (clk_pix_r),
        .usb_rst_n       (usb_rst_n),
        .sys_rst_n       (sys_rst_n),
        .sdram_rst_n     (sdram_rst_n),
        .core_rst_n      (core_rst_n),
        .tx_rst_n        (tx_rst_n),
        .rx_rst_n        (rx_rst_n),
        .pix_l_rst_n     (pix_l_rst_n),
        .pix_r_rst_n     (pix_r_rst_n),
        .domain_rst_n    (domain_rst_n)
    );

    host_port u_host (
        .clk           (clk_usb),
        .rst_n         (usb_rst_n),
        .usb_d_in      (usb_d_in),
        .usb_d_out     (usb_d_out),
        .usb_d_oe      (usb_d_oe),
        .usb_rxf_n     (usb_rxf_n),
        .usb_txe_n     (usb_txe_n),
        .usb_rd_n      (usb_rd_n),
        .usb_wr_n      (usb_wr_n),
        .usb_oe_n      (usb_oe_n),
        .domain_rst_n  (domain_rst_n),
        .sw_reset      (sw_reset),
        .sys_bus_req   (sys_req),
        .sys_bus_rsp   (sys_rsp),
        .core_bus_req  (core_req),
        .core_bus_rsp  (core_rsp),
        .tx_bus_req    (tx_req),
        .tx_bus_rsp    (tx_rsp),
        .pix_l_bus_req (pix_l_req),
        .pix_l_bus_rsp (pix_l_rsp),
        .pix_r_bus_req (pix_r_req),
        .pix_r_bus_rsp (pix_r_rsp)
    );

    regs_sys u_sys (
        .clk                (clk_sys),
        .rst_n              (sys_rst_n),
        .bus_req            (sys_req),
        .bus_rsp            (sys_rsp),
        .cfg_trigger_period (cfg_trigger_period),
        .cfg_latency_limit  (cfg_latency_limit),
        .cfg_trigger_enable (cfg_trigger_enable),
        .cfg_trigger_preset (cfg_trigger_preset),
        .cmd_trigger_preset (cmd_trigger_preset),
        .trigger_count      (trigger_count),
        .sensor_lost_l      (sys_events[0]),
        .sensor_lost_r      (sys_events[1]),
        .evt_frame_l        (sys_events[2]),
        .evt_frame_r        (sys_events[3]),
        .evt_drop_l         (sys_events[4]),
        .evt_drop_r         (sys_events[5]),
        .evt_untagged_l     (sys_events[6]),
        .evt_untagged_r     (sys_events[7]),
        .evt_loss_l         (sys_events[8]),
        .evt_loss_r         (sys_events[9]),
        .evt_pair_replayed  (sys_events[10]),
        .evt_pair_passed    (sys_events[11]),
        .evt_unpaired_l     (sys_events[12]),
        .evt_unpaired_r     (sys_events[13]),
        .status_sticky       (sys_sticky),
        .status_losses_l     (sys_counts[0]),
        .status_losses_r     (sys_counts[1]),
        .status_drops_l      (sys_counts[2]),
        .status_drops_r      (sys_counts[3]),
        .status_untagged_l   (sys_counts[4]),
        .status_untagged_r   (sys_counts[5]),
        .status_pairs_passed (sys_counts[6]),
        .sdram_busy         (sdram_busy),
        .sdram_data         (sdram_data),
        .sdram_refresh      (sdram_refresh),
        .sdram_grant        (sdram_grant),
        .sdram_wait         (sdram_wait),
        .cfg_i2c_divider    (cfg_i2c_divider),
        .i2c_cmd_valid      (i2c_cmd_valid),
        .i2c_cmd_data       (i2c_cmd_data),
        .i2c_cmd_start      (i2c_cmd_flags[0]),
        .i2c_cmd_stop       (i2c_cmd_flags[1]),
        .i2c_cmd_write      (i2c_cmd_flags[2]),
        .i2c_cmd_read       (i2c_cmd_flags[3]),
        .i2c_cmd_nack       (i2c_cmd_flags[4]),
        .i2c_busy           (i2c_status[0]),
        .i2c_nack           (i2c_status[1]),
        .i2c_lost           (i2c_status[2]),
        .i2c_rdata          (i2c_status[10:3])
    );

    regs_core u_core (
        .clk                  (clk_core),
        .rst_n                (core_rst_n),
        .bus_req              (core_req),
        .bus_rsp              (core_rsp),
        .cfg_lr_threshold     (cfg_lr_threshold),
        .cfg_median_threshold (cfg_median_threshold),
        .core_busy            (core_busy),
        .last_frame_count     (last_frame_count),
        .evt_frame_done       (core_events[0]),
        .evt_underrun         (core_events[1]),
        .evt_abort            (core_events[2])
    );

    regs_tx u_tx (
        .clk                (clk_tx),
        .rst_n              (tx_rst_n),
        .bus_req            (tx_req),
        .bus_rsp            (tx_rsp),
        .cfg_mac            (cfg_mac),
        .cfg_ip             (cfg_ip),
        .cfg_udp_source     (cfg_udp_source),
        .cfg_udp_dest       (cfg_udp_dest),
        .cfg_dest_ip        (cfg_dest_ip),
        .cfg_dest_mac       (cfg_dest_mac),
        .link_up            (link_up),
        .evt_pair_forwarded (tx_events[0]),
        .evt_packet         (tx_events[1]),
        .evt_abort_sent     (tx_events[2]),
        .evt_status_packet  (tx_events[3]),
        .evt_overrun        (tx_events[4])
    );

    regs_pix u_pix_l (
        .clk         (clk_pix_l),
        .rst_n       (pix_l_rst_n),
        .bus_req     (pix_l_req),
        .bus_rsp     (pix_l_rsp),
        .cfg_width   (cfg_width_l),
        .cfg_height  (cfg_height_l),
        .in_frame    (pix_l_events[0]),
        .resync      (pix_l_events[1]),
        .evt_frame   (pix_l_events[2]),
        .evt_bad     (pix_l_events[3]),
        .evt_overrun (pix_l_events[4])
    );

    regs_pix u_pix_r (
        .clk         (clk_pix_r),
        .rst_n       (pix_r_rst_n),
        .bus_req     (pix_r_req),
        .bus_rsp     (pix_r_rsp),
        .cfg_width   (cfg_width_r),
        .cfg_height  (cfg_height_r),
        .in_frame    (pix_r_events[0]),
        .resync      (pix_r_events[1]),
        .evt_frame   (pix_r_events[2]),
        .evt_bad     (pix_r_events[3]),
        .evt_overrun (pix_r_events[4])
    );

endmodule
