// ===========================================================================
// net_tb_top.sv : net_top with the SRAM error count exposed
// ===========================================================================

module net_tb_top #(
    parameter int WIDTH          = 64,
    parameter int STATUS_TIMEOUT = 1 << 14
) (
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        core_valid,
    input  logic [15:0] core_word,
    input  logic        core_row_start,
    input  logic [9:0]  core_row,
    input  logic        core_frame_end,
    input  logic [31:0] core_frame_count,
    input  logic        core_frame_abort,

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

    output int unsigned sram_errors
);

    // The receive side is idle and its outputs are left open
    /* verilator lint_off PINCONNECTEMPTY */
    net_top #(
        .WIDTH          (WIDTH),
        .STATUS_TIMEOUT (STATUS_TIMEOUT)
    ) u_net (
        .clk_rx             (1'b0),
        .rx_rst_n           (1'b0),
        .rxd_rise           (4'h0),
        .rxd_fall           (4'h0),
        .rxctl_rise         (1'b0),
        .rxctl_fall         (1'b0),
        .evt_arp_reply      (),
        .evt_arp_drop       (),
        .link_up            (),
        .rx_clock           (),
        .rx_evt_frame       (),
        .rx_evt_fcs_error   (),
        .rx_evt_drop        (),
        .rx_evt_arp_request (),
        .rx_link            (),
        .rx_duplex          (),
        .rx_speed           (),
        .*
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign sram_errors = cells_pkg::sram_errors;

endmodule
