// ===========================================================================
// net_x_tb.sv : four-state check of the outputs after reset
// ===========================================================================

`timescale 1ns / 1ps

module net_x_tb;

    logic clk_core   = 1'b0;
    logic clk_tx     = 1'b0;
    logic clk_sys    = 1'b0;
    logic core_rst_n = 1'b0;
    logic tx_rst_n   = 1'b0;
    logic sys_rst_n  = 1'b0;

    always #10    clk_core = !clk_core;
    always #4     clk_tx   = !clk_tx;
    always #4.002 clk_sys  = !clk_sys;

    logic [4:0]  events;
    logic [3:0]  txd_rise;
    logic [3:0]  txd_fall;
    logic        txctl_rise;
    logic        txctl_fall;

    // Inputs are tied, so only the status packets of the timer leave
    net_top #(
        .WIDTH          (64),
        .STATUS_TIMEOUT (1024)
    ) u_net (
        .clk_core              (clk_core),
        .core_rst_n            (core_rst_n),
        .core_valid            (1'b0),
        .core_word             (16'h0000),
        .core_row_start        (1'b0),
        .core_row              (10'd0),
        .core_frame_end        (1'b0),
        .core_frame_count      (32'd0),
        .core_frame_abort      (1'b0),
        .clk_sys               (clk_sys),
        .sys_rst_n             (sys_rst_n),
        .sys_trigger           (1'b0),
        .sys_trigger_count     (32'd7),
        .sys_status_flags      (16'h0000),
        .sys_losses_left       (32'd0),
        .sys_losses_right      (32'd0),
        .sys_drops_left        (32'd0),
        .sys_drops_right       (32'd0),
        .sys_untagged_left     (32'd0),
        .sys_untagged_right    (32'd0),
        .sys_pairs_passed      (32'd0),
        .clk_tx                (clk_tx),
        .tx_rst_n              (tx_rst_n),
        .cfg_enable            (1'b1),
        .cfg_mac               (48'h02_48_53_00_00_01),
        .cfg_ip                (32'hC0A8_0A02),
        .cfg_dest_mac          (48'h02_48_53_00_00_02),
        .cfg_dest_ip           (32'hC0A8_0A01),
        .cfg_udp_source        (16'h4853),
        .cfg_udp_dest          (16'd5000),
        .evt_packet            (events[0]),
        .evt_pair_forwarded    (events[1]),
        .evt_abort_sent        (events[2]),
        .evt_status_packet     (events[3]),
        .evt_overrun           (events[4]),
        .txd_rise              (txd_rise),
        .txd_fall              (txd_fall),
        .txctl_rise            (txctl_rise),
        .txctl_fall            (txctl_fall),
        .evt_arp_reply         (),
        .evt_arp_drop          (),
        .link_up               (),
        .rx_clock              (),
        .clk_rx                (1'b0),
        .rx_rst_n              (1'b0),
        .rxd_rise              (4'h0),
        .rxd_fall              (4'h0),
        .rxctl_rise            (1'b0),
        .rxctl_fall            (1'b0),
        .rx_evt_frame          (),
        .rx_evt_fcs_error      (),
        .rx_evt_drop           (),
        .rx_evt_arp_request    (),
        .rx_link               (),
        .rx_duplex             (),
        .rx_speed              ()
    );

    // Unknown outputs and packet starts
    int   unknown = 0;
    int   packets = 0;
    logic txctl_before = 1'b0;

    always @(posedge clk_tx) begin
        if (tx_rst_n) begin
            if ((^{txd_rise, txd_fall, txctl_rise, txctl_fall, events}) === 1'bx)
                unknown++;
            if (txctl_rise && !txctl_before) packets++;
            txctl_before <= txctl_rise;
        end
    end

    initial begin
        #100;
        tx_rst_n   = 1'b1;
        sys_rst_n  = 1'b1;
        core_rst_n = 1'b1;
        #40000;
        $display("unknown output cycles %0d, packets %0d", unknown, packets);
        if (unknown == 0 && packets >= 4) $display("PASSED");
        else                              $display("FAILED");
        $finish;
    end

endmodule
