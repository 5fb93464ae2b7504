// ===========================================================================
// tb_host_x.sv : four-state check of outputs after reset
// ===========================================================================

`timescale 1ns / 1ps

module tb_host_x;

    logic clk_osc = 0, clk_usb = 0, clk_sys = 0, clk_core = 0, clk_tx = 0, clk_pix = 0;
    logic por_n = 0;

    always #20.0  clk_osc = !clk_osc;
    always #8.333 clk_usb = !clk_usb;
    always #4.0   clk_sys = !clk_sys;
    always #10.0  clk_core = !clk_core;
    always #4.1   clk_tx = !clk_tx;
    always #6.25  clk_pix = !clk_pix;

    // ---------------------------------------------------------------------
    // Host port with every register file, inputs idle
    // ---------------------------------------------------------------------

    logic [7:0]  usb_d_out;
    logic        usb_d_oe, usb_rd_n, usb_wr_n, usb_oe_n;
    logic [7:0]  domain_rst_n;
    logic        sdram_rst_n, rx_rst_n, sys_por_rst_n;
    logic [31:0] cfg_trigger_period, cfg_latency_limit, cfg_trigger_preset;
    logic        cfg_trigger_enable, cmd_trigger_preset;
    logic [15:0] cfg_i2c_low, cfg_i2c_high;
    logic [31:0] cfg_i2c_timeout;
    logic        mdio_cmd_valid, mdio_cmd_write, cfg_phy_reset;
    logic [4:0]  mdio_cmd_register, mdio_cmd_phy;
    logic [15:0] cfg_mdio_data;
    logic        cmd_trace_arm, cmd_trace_stop, cmd_trace_force, cfg_trace_events;
    logic [5:0]  cfg_trace_trigger;
    logic [23:0] cfg_trace_post_count;
    logic        i2c_cmd_valid;
    logic [7:0]  i2c_cmd_data;
    logic [4:0]  i2c_cmd_flags;
    logic [3:0]  cfg_lr_threshold, cfg_median_threshold;
    logic [47:0] cfg_mac, cfg_dest_mac;
    logic [31:0] cfg_ip, cfg_dest_ip;
    logic [15:0] cfg_udp_source, cfg_udp_dest;
    logic [10:0] cfg_width_l, cfg_width_r;
    logic [9:0]  cfg_height_l, cfg_height_r;
    logic [7:0]  sys_sticky;
    logic [6:0][31:0] sys_counts;
    logic        read_req_valid;
    logic [2:0]  cfg_trace_select;
    logic        cfg_trace_enable;
    logic [10:0] cfg_trace_x0, cfg_trace_x1;
    logic [9:0]  cfg_trace_y0, cfg_trace_y1;
    logic [3:0]  cfg_trace_decimation;
    logic [31:0] cfg_trace_frame;
    logic [18:0] read_req_addr;

    host_ooc u_host (
        .clk_osc (clk_osc), .clk_usb (clk_usb), .clk_sys (clk_sys), .clk_sdram_phase (clk_sys),
        .clk_core (clk_core), .clk_tx (clk_tx), .clk_rx (clk_tx),
        .clk_pix_l (clk_pix), .clk_pix_r (clk_pix),
        .por_n (por_n), .pll_lock (1'b1), .board_rst_n (1'b1),
        .usb_d_in (8'h00), .usb_d_out (usb_d_out), .usb_d_oe (usb_d_oe),
        .usb_rxf_n (1'b1), .usb_txe_n (1'b1), .usb_rd_n (usb_rd_n),
        .usb_wr_n (usb_wr_n), .usb_oe_n (usb_oe_n),
        .domain_rst_n (domain_rst_n), .sdram_rst_n (sdram_rst_n), .rx_rst_n (rx_rst_n),
        .sys_por_rst_n (sys_por_rst_n),
        .cfg_trigger_period (cfg_trigger_period), .cfg_latency_limit (cfg_latency_limit),
        .cfg_trigger_enable (cfg_trigger_enable), .cfg_trigger_preset (cfg_trigger_preset),
        .cmd_trigger_preset (cmd_trigger_preset), .trigger_count (32'd0),
        .sys_events (14'd0), .sys_sticky (sys_sticky), .sys_counts (sys_counts),
        .sdram_busy (1'b0), .sdram_data (1'b0),
        .sdram_refresh (1'b0), .sdram_grant (5'd0), .sdram_wait (16'd0),
        .trace_running (1'b0), .trace_arm (1'b0), .read_req_valid (read_req_valid),
        .read_req_ready (1'b0), .read_req_addr (read_req_addr), .read_rd_valid (1'b0),
        .read_rd_data (32'd0),
        .cfg_i2c_low (cfg_i2c_low), .cfg_i2c_high (cfg_i2c_high), .cfg_i2c_timeout (cfg_i2c_timeout),
        .i2c_cmd_valid (i2c_cmd_valid), .i2c_cmd_data (i2c_cmd_data), .i2c_cmd_flags (i2c_cmd_flags),
        .i2c_status (14'd0),
        .mdio_cmd_valid (mdio_cmd_valid), .mdio_cmd_register (mdio_cmd_register),
        .mdio_cmd_phy (mdio_cmd_phy), .mdio_cmd_write (mdio_cmd_write),
        .cfg_mdio_data (cfg_mdio_data), .cfg_phy_reset (cfg_phy_reset), .mdio_status (19'd0),
        .cmd_trace_arm (cmd_trace_arm), .cmd_trace_stop (cmd_trace_stop),
        .cmd_trace_force (cmd_trace_force), .cfg_trace_trigger (cfg_trace_trigger),
        .cfg_trace_post_count (cfg_trace_post_count), .cfg_trace_events (cfg_trace_events),
        .trace_triggered (1'b0), .trace_wrapped (1'b0), .trace_addresses ('0),
        .evt_trace_word (1'b0),
        .cfg_lr_threshold (cfg_lr_threshold), .cfg_median_threshold (cfg_median_threshold),
        .core_busy (1'b0), .last_frame_count (32'd0), .core_events (3'd0),
        .cfg_trace_select (cfg_trace_select), .cfg_trace_enable (cfg_trace_enable),
        .cfg_trace_x0 (cfg_trace_x0), .cfg_trace_x1 (cfg_trace_x1),
        .cfg_trace_y0 (cfg_trace_y0), .cfg_trace_y1 (cfg_trace_y1),
        .cfg_trace_decimation (cfg_trace_decimation), .cfg_trace_frame (cfg_trace_frame),
        .evt_trace_lost (1'b0),
        .cfg_mac (cfg_mac), .cfg_ip (cfg_ip), .cfg_udp_source (cfg_udp_source),
        .cfg_udp_dest (cfg_udp_dest), .cfg_dest_ip (cfg_dest_ip), .cfg_dest_mac (cfg_dest_mac),
        .link_up (1'b0), .rx_clock (1'b0), .tx_events (7'd0),
        .rx_link (1'b0), .rx_duplex (1'b0), .rx_speed (2'd0), .rx_events (4'd0),
        .cfg_width_l (cfg_width_l), .cfg_height_l (cfg_height_l), .pix_l_events (5'd0),
        .cfg_width_r (cfg_width_r), .cfg_height_r (cfg_height_r), .pix_r_events (5'd0)
    );

    // ---------------------------------------------------------------------
    // Async FIFO with both sides reset
    // ---------------------------------------------------------------------

    logic        w_ready, r_valid;
    logic [35:0] r_data;

    cdc_fifo #(.DEPTH(512), .WIDTH(36)) u_fifo (
        .wclk (clk_pix), .wrst_n (domain_rst_n[6]), .w_valid (1'b0), .w_ready (w_ready),
        .w_data (36'd0),
        .rclk (clk_sys), .rrst_n (domain_rst_n[1]), .r_valid (r_valid), .r_ready (1'b1),
        .r_data (r_data)
    );

    // ---------------------------------------------------------------------
    // Check
    // ---------------------------------------------------------------------

    int errors = 0;

    // Reduction XOR is unknown when any bit is unknown
    task automatic check(input string name, input logic parity);
        if (parity === 1'bx) begin
            errors++;
            $display("ERROR: %s is unknown", name);
        end
    endtask

    // The controller holds every domain until lock has been high for 256
    // clk_osc cycles after power-on, 10.24 us
    initial begin
        #200 por_n = 1'b1;
        #12500;
        check("usb strobes",       ^({usb_d_oe, usb_rd_n, usb_wr_n, usb_oe_n}));
        check("resets",            ^({domain_rst_n, sdram_rst_n, rx_rst_n, sys_por_rst_n}));
        check("trigger config",    ^({cfg_trigger_period, cfg_latency_limit,
                                               cfg_trigger_enable, cfg_trigger_preset,
                                               cmd_trigger_preset}));
        check("i2c command",       ^({cfg_i2c_low, cfg_i2c_high, cfg_i2c_timeout, i2c_cmd_valid,
                                      i2c_cmd_data, i2c_cmd_flags}));
        check("mdio command",      ^({mdio_cmd_valid, mdio_cmd_register, mdio_cmd_phy,
                                      mdio_cmd_write, cfg_mdio_data, cfg_phy_reset}));
        check("trace command",     ^({cmd_trace_arm, cmd_trace_stop, cmd_trace_force,
                                      cfg_trace_trigger, cfg_trace_post_count, cfg_trace_events}));
        check("core config",       ^({cfg_lr_threshold, cfg_median_threshold}));
        check("trace config",      ^({cfg_trace_select, cfg_trace_enable, cfg_trace_x0, cfg_trace_x1,
                                      cfg_trace_y0, cfg_trace_y1, cfg_trace_decimation,
                                      cfg_trace_frame}));
        check("network config",    ^({cfg_mac, cfg_ip, cfg_udp_source, cfg_udp_dest,
                                               cfg_dest_ip, cfg_dest_mac}));
        check("geometry",          ^({cfg_width_l, cfg_height_l, cfg_width_r, cfg_height_r}));
        check("status fields",     ^({sys_sticky, sys_counts}));
        check("fifo flags",        ^({w_ready, r_valid}));
        check("block read request", ^({read_req_valid, read_req_addr}));
        if (domain_rst_n !== 8'hFF) begin
            errors++;
            $display("ERROR: domains still in reset: %b", domain_rst_n);
        end
        if (w_ready !== 1'b1) begin
            errors++;
            $display("ERROR: FIFO pointer reset did not complete");
        end
        if (errors == 0) $display("PASS");
        else             $display("FAIL");
        $finish;
    end

endmodule
