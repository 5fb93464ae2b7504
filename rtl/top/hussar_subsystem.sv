// ===========================================================================
// hussar_subsystem.sv : depth subsystem between the I/O ring and pins
// ===========================================================================

module hussar_subsystem
    import host_pkg::reg_req_t, host_pkg::reg_rsp_t;
#(
    parameter int WIDTH          = 1280,
    parameter int HEIGHT         = 800,
    parameter int COARSE_DISP    = 70,
    parameter int LINE_CYCLES    = 2000,
    parameter int BLANK_LINES    = 33,
    parameter int POWERUP_CYCLES = 25000,
    parameter int CLOCK_TIMEOUT  = 8000,
    parameter int LINE_TIMEOUT   = 6400,
    parameter int PULSE_CYCLES   = 125,
    parameter int STATUS_TIMEOUT = 1 << 22,

    // Host request gap limit in clk_usb cycles
    parameter int REQUEST_GAP_CYCLES = 1 << 20,

    // Trace ring in words, which only a testbench shortens
    parameter int TRACE_RING_WORDS = 15_204_352
) (
    // Clocks and reset sources
    input  logic        clk_osc,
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

    // Sensors, registered in the I/O ring on their own PCLK
    input  logic [7:0]  pix_l_data,
    input  logic        pix_l_lv,
    input  logic        pix_l_fv,
    output logic        pix_l_trig,
    input  logic [7:0]  pix_r_data,
    input  logic        pix_r_lv,
    input  logic        pix_r_fv,
    output logic        pix_r_trig,

    // Sensor I2C, open drain
    input  logic        i2c_scl_in,
    output logic        i2c_scl_low,
    input  logic        i2c_sda_in,
    output logic        i2c_sda_low,

    // SDRAM
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    output logic [31:0] sdram_dq_out,
    output logic        sdram_dq_oe,
    input  logic [31:0] sdram_dq_in,

    // RGMII, both halves of every clock cycle
    output logic [3:0]  rgmii_txd_rise,
    output logic [3:0]  rgmii_txd_fall,
    output logic        rgmii_txctl_rise,
    output logic        rgmii_txctl_fall,
    input  logic [3:0]  rgmii_rxd_rise,
    input  logic [3:0]  rgmii_rxd_fall,
    input  logic        rgmii_rxctl_rise,
    input  logic        rgmii_rxctl_fall,

    // PHY management
    output logic        phy_mdc,
    input  logic        phy_mdio_in,
    output logic        phy_mdio_out,
    output logic        phy_mdio_oe,
    output logic        phy_rst_n,

    // USB FIFO bridge
    input  logic [7:0]  usb_d_in,
    output logic [7:0]  usb_d_out,
    output logic        usb_d_oe,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n,

    // Board
    output logic        status
);

    // -----------------------------------------------------------------------
    // Resets
    // -----------------------------------------------------------------------

    logic [7:0] sw_reset;
    // Bits 4 and 5 equal tx_rst_n and rx_rst_n, which reach the logic
    // through leaves only
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] domain_rst_n;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       usb_rst_n, sys_rst_n, core_rst_n, tx_rst_n, rx_rst_n;
    logic       pix_l_rst_n, pix_r_rst_n;
    logic       sdram_rst_n;
    logic       sys_por_rst_n;

    rst_ctrl u_rst_ctrl (
        .clk_osc         (clk_osc),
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
        .domain_rst_n    (domain_rst_n),
        .sys_por_rst_n   (sys_por_rst_n)
    );

    // The clk_tx reset reaches its logic through one register per block,
    // for the tx registers here and for the blocks of the output bridge in
    // net_top, so its synchronizer drives these leaves and nothing else.
    // The host and the board pin see the leaf of the tx registers, which
    // leaves reset on the same edge as every other leaf.
    // The clk_rx reset is distributed in the same way, with the leaf of
    // the rx registers here and the others in net_top. Each leaf holds its
    // reset high, so that synthesis folds the inversion into the reset pins.
    logic       regs_tx_reset, regs_rx_reset;
    logic       regs_tx_rst_n, regs_rx_rst_n;
    logic [7:0] domain_leaf_rst_n;

    (* keep *) always_ff @(posedge clk_tx or negedge tx_rst_n) begin
        if (!tx_rst_n) regs_tx_reset <= 1'b1;
        else           regs_tx_reset <= 1'b0;
    end

    (* keep *) always_ff @(posedge clk_rx or negedge rx_rst_n) begin
        if (!rx_rst_n) regs_rx_reset <= 1'b1;
        else           regs_rx_reset <= 1'b0;
    end

    assign regs_tx_rst_n = !regs_tx_reset;
    assign regs_rx_rst_n = !regs_rx_reset;

    assign domain_leaf_rst_n = {domain_rst_n[7:6], regs_rx_rst_n, regs_tx_rst_n, domain_rst_n[3:0]};

    // A domain whose clock is missing stays in reset, so the pin shows that
    // every clock runs as well.
    assign status = &domain_leaf_rst_n;

    // The PHY follows power-on and PHY_CONTROL.RESET only, so that no
    // domain reset drops the link.
    logic cfg_phy_reset;

    assign phy_rst_n = por_n && !cfg_phy_reset;

    // -----------------------------------------------------------------------
    // Host port and register bus
    // -----------------------------------------------------------------------

    reg_req_t sys_req, core_req, tx_req, rx_req, pix_l_req, pix_r_req;
    reg_rsp_t sys_rsp, core_rsp, tx_rsp, rx_rsp, pix_l_rsp, pix_r_rsp;

    logic        trace_running, trace_arm;
    logic        read_req_valid;
    logic [18:0] read_req_addr;
    // Only the replay and the block read take read data, and only the
    // capture ports and the trace writer pop write data.
    logic [4:0]       sdram_req_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0]       sdram_wr_pop, sdram_rd_valid;
    logic [4:0][31:0] sdram_rd_data;
    /* verilator lint_on UNUSEDSIGNAL */

    host_port #(
        .COARSE_DISP        (COARSE_DISP),
        .TRACE_RING_WORDS   (TRACE_RING_WORDS),
        .REQUEST_GAP_CYCLES (REQUEST_GAP_CYCLES)
    ) u_host (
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
        .domain_rst_n  (domain_leaf_rst_n),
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
        .pix_r_bus_rsp (pix_r_rsp),
        .rx_bus_req    (rx_req),
        .rx_bus_rsp    (rx_rsp),
        .clk_sys       (clk_sys),
        .trace_running (trace_running),
        .trace_arm     (trace_arm),
        .req_valid     (read_req_valid),
        .req_ready     (sdram_req_ready[4]),
        .req_addr      (read_req_addr),
        .rd_valid      (sdram_rd_valid[4]),
        .rd_data       (sdram_rd_data[4])
    );

    // -----------------------------------------------------------------------
    // Input bridge
    // -----------------------------------------------------------------------

    logic [10:0] cfg_width_l, cfg_width_r;
    logic [9:0]  cfg_height_l, cfg_height_r;
    logic        pix_in_frame_l, pix_resync_l, pix_evt_frame_l, pix_evt_bad_l, pix_evt_overrun_l;
    logic        pix_in_frame_r, pix_resync_r, pix_evt_frame_r, pix_evt_bad_r, pix_evt_overrun_r;

    logic [31:0] cfg_trigger_period, cfg_latency_limit, cfg_trigger_preset;
    logic        cfg_trigger_enable, cmd_trigger_preset;
    logic        trigger;
    logic [31:0] trigger_count;
    logic        sensor_lost_l, sensor_lost_r;
    logic        evt_frame_l, evt_frame_r, evt_drop_l, evt_drop_r;
    logic        evt_untagged_l, evt_untagged_r, evt_loss_l, evt_loss_r;
    logic        evt_unpaired_l, evt_unpaired_r;
    logic        evt_pair_replayed, evt_pair_passed;

    logic [2:0]       bridge_req_valid, bridge_req_ready, bridge_req_write;
    logic [2:0][18:0] bridge_req_addr;
    logic [1:0]       bridge_wr_pop;
    logic [1:0][31:0] bridge_wr_data;

    logic        replay_line_start, replay_frame_start, replay_frame_abort;
    logic        replay_valid;
    logic [31:0] replay_frame_count;
    logic [7:0]  replay_left, replay_right;
    logic        core_busy;
    logic [31:0] last_frame_count;
    logic        evt_underrun, evt_abort;


    input_bridge #(
        .WIDTH         (WIDTH),
        .HEIGHT        (HEIGHT),
        .BLANK_LINES   (BLANK_LINES),
        .LINE_CYCLES   (LINE_CYCLES),
        .LINE_TIMEOUT  (LINE_TIMEOUT),
        .CLOCK_TIMEOUT (CLOCK_TIMEOUT),
        .PULSE_CYCLES  (PULSE_CYCLES)
    ) u_bridge (
        .clk_pix_l          (clk_pix_l),
        .pix_l_rst_n        (pix_l_rst_n),
        .pix_l_d            (pix_l_data),
        .pix_l_lv           (pix_l_lv),
        .pix_l_fv           (pix_l_fv),
        .cfg_width_l        (cfg_width_l),
        .cfg_height_l       (cfg_height_l),
        .pix_in_frame_l     (pix_in_frame_l),
        .pix_resync_l       (pix_resync_l),
        .pix_evt_frame_l    (pix_evt_frame_l),
        .pix_evt_bad_l      (pix_evt_bad_l),
        .pix_evt_overrun_l  (pix_evt_overrun_l),
        .clk_pix_r          (clk_pix_r),
        .pix_r_rst_n        (pix_r_rst_n),
        .pix_r_d            (pix_r_data),
        .pix_r_lv           (pix_r_lv),
        .pix_r_fv           (pix_r_fv),
        .cfg_width_r        (cfg_width_r),
        .cfg_height_r       (cfg_height_r),
        .pix_in_frame_r     (pix_in_frame_r),
        .pix_resync_r       (pix_resync_r),
        .pix_evt_frame_r    (pix_evt_frame_r),
        .pix_evt_bad_r      (pix_evt_bad_r),
        .pix_evt_overrun_r  (pix_evt_overrun_r),
        .clk_sys            (clk_sys),
        .sys_rst_n          (sys_rst_n),
        .trig_l             (pix_l_trig),
        .trig_r             (pix_r_trig),
        .cfg_trigger_period (cfg_trigger_period),
        .cfg_latency_limit  (cfg_latency_limit),
        .cfg_trigger_enable (cfg_trigger_enable),
        .cfg_trigger_preset (cfg_trigger_preset),
        .cmd_trigger_preset (cmd_trigger_preset),
        .trigger            (trigger),
        .trigger_count      (trigger_count),
        .sensor_lost_l      (sensor_lost_l),
        .sensor_lost_r      (sensor_lost_r),
        .evt_frame_l        (evt_frame_l),
        .evt_frame_r        (evt_frame_r),
        .evt_drop_l         (evt_drop_l),
        .evt_drop_r         (evt_drop_r),
        .evt_untagged_l     (evt_untagged_l),
        .evt_untagged_r     (evt_untagged_r),
        .evt_loss_l         (evt_loss_l),
        .evt_loss_r         (evt_loss_r),
        .evt_unpaired_l     (evt_unpaired_l),
        .evt_unpaired_r     (evt_unpaired_r),
        .evt_pair_replayed  (evt_pair_replayed),
        .evt_pair_passed    (evt_pair_passed),
        .req_valid          (bridge_req_valid),
        .req_ready          (bridge_req_ready),
        .req_write          (bridge_req_write),
        .req_addr           (bridge_req_addr),
        .wr_pop             (bridge_wr_pop),
        .wr_data            (bridge_wr_data),
        .rd_valid           (sdram_rd_valid[2]),
        .rd_data            (sdram_rd_data[2]),
        .clk_core           (clk_core),
        .core_rst_n         (core_rst_n),
        .in_line_start      (replay_line_start),
        .in_frame_start     (replay_frame_start),
        .in_frame_count     (replay_frame_count),
        .in_frame_abort     (replay_frame_abort),
        .in_pixel_valid     (replay_valid),
        .in_pixel_left      (replay_left),
        .in_pixel_right     (replay_right),
        .core_busy          (core_busy),
        .last_frame_count   (last_frame_count),
        .evt_underrun       (evt_underrun),
        .evt_abort          (evt_abort)
    );

    assign bridge_req_ready = sdram_req_ready[2:0];
    assign bridge_wr_pop    = sdram_wr_pop[1:0];

    // -----------------------------------------------------------------------
    // Sensor I2C and PHY management
    // -----------------------------------------------------------------------

    logic [15:0] cfg_i2c_low, cfg_i2c_high;
    logic [31:0] cfg_i2c_timeout;
    logic        i2c_cmd_valid, i2c_cmd_start, i2c_cmd_stop;
    logic        i2c_cmd_write, i2c_cmd_read, i2c_cmd_nack;
    logic [7:0]  i2c_cmd_data;
    logic        i2c_busy, i2c_nack, i2c_lost, i2c_timeout, i2c_rejected, i2c_owned;
    logic [7:0]  i2c_rdata;

    i2c_master u_i2c (
        .clk         (clk_sys),
        .rst_n       (sys_rst_n),
        .cfg_low     (cfg_i2c_low),
        .cfg_high    (cfg_i2c_high),
        .cfg_timeout (cfg_i2c_timeout),
        .cmd_valid   (i2c_cmd_valid),
        .cmd_data    (i2c_cmd_data),
        .cmd_start   (i2c_cmd_start),
        .cmd_stop    (i2c_cmd_stop),
        .cmd_write   (i2c_cmd_write),
        .cmd_read    (i2c_cmd_read),
        .cmd_nack    (i2c_cmd_nack),
        .busy        (i2c_busy),
        .nack        (i2c_nack),
        .lost        (i2c_lost),
        .timeout     (i2c_timeout),
        .rejected    (i2c_rejected),
        .owned       (i2c_owned),
        .rdata       (i2c_rdata),
        .scl_in      (i2c_scl_in),
        .sda_in      (i2c_sda_in),
        .scl_low     (i2c_scl_low),
        .sda_low     (i2c_sda_low)
    );

    logic        mdio_cmd_valid, mdio_cmd_write;
    logic [4:0]  mdio_cmd_register, mdio_cmd_phy;
    logic [15:0] cfg_mdio_data;
    logic        mdio_busy, mdio_absent, mdio_rejected;
    logic [15:0] mdio_rdata;

    mdio_master u_mdio (
        .clk          (clk_sys),
        .rst_n        (sys_rst_n),
        .por_rst_n    (sys_por_rst_n),
        .cmd_valid    (mdio_cmd_valid),
        .cmd_register (mdio_cmd_register),
        .cmd_phy      (mdio_cmd_phy),
        .cmd_write    (mdio_cmd_write),
        .cmd_data     (cfg_mdio_data),
        .busy         (mdio_busy),
        .absent       (mdio_absent),
        .rejected     (mdio_rejected),
        .rdata        (mdio_rdata),
        .mdc          (phy_mdc),
        .mdio_in      (phy_mdio_in),
        .mdio_out     (phy_mdio_out),
        .mdio_oe      (phy_mdio_oe)
    );

    // -----------------------------------------------------------------------
    // System registers
    // -----------------------------------------------------------------------

    logic        cmd_trace_arm, cmd_trace_stop, cmd_trace_force, cfg_trace_events;
    logic [5:0]  cfg_trace_trigger;
    logic [23:0] cfg_trace_post_count;
    logic        trace_triggered, trace_wrapped, evt_trace_word;
    logic [25:0] trace_start_addr, trace_trig_addr, trace_end_addr, trace_write_addr;

    logic        sdram_busy, sdram_data, sdram_refresh;
    logic [4:0]  sdram_grant;
    logic [15:0] sdram_wait;
    logic [7:0]  status_sticky;
    logic [31:0] status_losses_l, status_losses_r, status_drops_l, status_drops_r;
    logic [31:0] status_untagged_l, status_untagged_r, status_pairs_passed;

    regs_sys #(.TRACE_RING_WORDS(TRACE_RING_WORDS)) u_regs_sys (
        .clk                 (clk_sys),
        .rst_n               (sys_rst_n),
        .bus_req             (sys_req),
        .bus_rsp             (sys_rsp),
        .cfg_trigger_period  (cfg_trigger_period),
        .cfg_latency_limit   (cfg_latency_limit),
        .cfg_trigger_enable  (cfg_trigger_enable),
        .cfg_trigger_preset  (cfg_trigger_preset),
        .cmd_trigger_preset  (cmd_trigger_preset),
        .trigger_count       (trigger_count),
        .sensor_lost_l       (sensor_lost_l),
        .sensor_lost_r       (sensor_lost_r),
        .evt_frame_l         (evt_frame_l),
        .evt_frame_r         (evt_frame_r),
        .evt_drop_l          (evt_drop_l),
        .evt_drop_r          (evt_drop_r),
        .evt_untagged_l      (evt_untagged_l),
        .evt_untagged_r      (evt_untagged_r),
        .evt_loss_l          (evt_loss_l),
        .evt_loss_r          (evt_loss_r),
        .evt_unpaired_l      (evt_unpaired_l),
        .evt_unpaired_r      (evt_unpaired_r),
        .evt_pair_replayed   (evt_pair_replayed),
        .evt_pair_passed     (evt_pair_passed),
        .status_sticky       (status_sticky),
        .status_losses_l     (status_losses_l),
        .status_losses_r     (status_losses_r),
        .status_drops_l      (status_drops_l),
        .status_drops_r      (status_drops_r),
        .status_untagged_l   (status_untagged_l),
        .status_untagged_r   (status_untagged_r),
        .status_pairs_passed (status_pairs_passed),
        .sdram_busy          (sdram_busy),
        .sdram_data          (sdram_data),
        .sdram_refresh       (sdram_refresh),
        .sdram_grant         (sdram_grant),
        .sdram_wait          (sdram_wait),
        .cfg_i2c_low          (cfg_i2c_low),
        .cfg_i2c_high         (cfg_i2c_high),
        .cfg_i2c_timeout      (cfg_i2c_timeout),
        .i2c_cmd_valid        (i2c_cmd_valid),
        .i2c_cmd_data         (i2c_cmd_data),
        .i2c_cmd_start        (i2c_cmd_start),
        .i2c_cmd_stop         (i2c_cmd_stop),
        .i2c_cmd_write        (i2c_cmd_write),
        .i2c_cmd_read         (i2c_cmd_read),
        .i2c_cmd_nack         (i2c_cmd_nack),
        .i2c_busy             (i2c_busy),
        .i2c_nack             (i2c_nack),
        .i2c_lost             (i2c_lost),
        .i2c_timeout          (i2c_timeout),
        .i2c_rejected         (i2c_rejected),
        .i2c_owned            (i2c_owned),
        .i2c_rdata            (i2c_rdata),
        .mdio_cmd_valid       (mdio_cmd_valid),
        .mdio_cmd_register    (mdio_cmd_register),
        .mdio_cmd_phy         (mdio_cmd_phy),
        .mdio_cmd_write       (mdio_cmd_write),
        .cfg_mdio_data        (cfg_mdio_data),
        .mdio_busy            (mdio_busy),
        .mdio_absent          (mdio_absent),
        .mdio_rejected        (mdio_rejected),
        .mdio_rdata           (mdio_rdata),
        .cfg_phy_reset        (cfg_phy_reset),
        .cmd_trace_arm        (cmd_trace_arm),
        .cmd_trace_stop       (cmd_trace_stop),
        .cmd_trace_force      (cmd_trace_force),
        .cfg_trace_trigger    (cfg_trace_trigger),
        .cfg_trace_post_count (cfg_trace_post_count),
        .cfg_trace_events     (cfg_trace_events),
        .trace_running        (trace_running),
        .trace_triggered      (trace_triggered),
        .trace_wrapped        (trace_wrapped),
        .trace_start_addr     (trace_start_addr),
        .trace_trig_addr      (trace_trig_addr),
        .trace_end_addr       (trace_end_addr),
        .trace_write_addr     (trace_write_addr),
        .evt_trace_word       (evt_trace_word)
    );

    // -----------------------------------------------------------------------
    // SDRAM controller
    // -----------------------------------------------------------------------

    // Clients in arbiter order: capture left, capture right, replay, trace
    // writer, host block read
    logic [4:0]       sdram_req_valid, sdram_req_write;
    logic [4:0][18:0] sdram_req_addr;
    logic [4:0][31:0] sdram_wr_data;
    logic             trace_req_valid;
    logic [18:0]      trace_req_addr;
    logic [31:0]      trace_wr_data;

    assign sdram_req_valid = {read_req_valid, trace_req_valid, bridge_req_valid};
    assign sdram_req_write = {2'b01, bridge_req_write};
    assign sdram_req_addr  = {read_req_addr, trace_req_addr, bridge_req_addr};
    assign sdram_wr_data   = {32'd0, trace_wr_data, 32'd0, bridge_wr_data};

    // The controller grants nothing before its initialization has finished,
    // so init_done needs no consumer.
    /* verilator lint_off UNUSEDSIGNAL */
    logic sdram_init_done;
    /* verilator lint_on UNUSEDSIGNAL */

    // The phase domain holds no logic, because the read capture runs in
    // clk_sys, but the controller issues no command while it is in reset.
    logic sdram_phase_ready;

    cdc_bit_sync u_phase_sync (
        .clk   (clk_sys),
        .rst_n (sys_rst_n),
        .d     (sdram_rst_n),
        .q     (sdram_phase_ready)
    );

    // The controller's registers include those in the SDRAM pins' I/O
    // cells on the far side of the device, so it takes its reset from a
    // synchronizer of its own, which the placer puts near them. It leaves
    // reset two cycles after the rest of clk_sys and asserts it with it.
    logic sdram_ctrl_rst_n;

    cdc_reset_sync u_sdram_reset (
        .clk    (clk_sys),
        .arst_n (sys_rst_n),
        .rst_n  (sdram_ctrl_rst_n)
    );

    sdram_ctrl #(.POWERUP_CYCLES(POWERUP_CYCLES)) u_sdram (
        .clk_sys      (clk_sys),
        .sys_rst_n    (sdram_ctrl_rst_n),
        .phase_hold   (!sdram_phase_ready),
        .req_valid    (sdram_req_valid),
        .req_ready    (sdram_req_ready),
        .req_write    (sdram_req_write),
        .req_addr     (sdram_req_addr),
        .wr_pop       (sdram_wr_pop),
        .wr_data      (sdram_wr_data),
        .rd_valid     (sdram_rd_valid),
        .rd_data      (sdram_rd_data),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .sdram_dqm    (sdram_dqm),
        .sdram_dq_out (sdram_dq_out),
        .sdram_dq_oe  (sdram_dq_oe),
        .sdram_dq_in  (sdram_dq_in),
        .init_done    (sdram_init_done),
        .stat_grant   (sdram_grant),
        .stat_busy    (sdram_busy),
        .stat_data    (sdram_data),
        .stat_refresh (sdram_refresh),
        .stat_wait    (sdram_wait)
    );

    // -----------------------------------------------------------------------
    // Disparity core
    // -----------------------------------------------------------------------

    logic [3:0]  cfg_lr_threshold, cfg_median_threshold;
    logic [2:0]  cfg_trace_select;
    logic        cfg_trace_enable;
    logic [10:0] cfg_trace_x0, cfg_trace_x1;
    logic [9:0]  cfg_trace_y0, cfg_trace_y1;
    logic [3:0]  cfg_trace_decimation;
    logic [31:0] cfg_trace_frame;
    logic        evt_trace_lost;
    logic        core_out_valid, core_row_start, core_frame_end, core_frame_abort;
    logic [15:0] core_word;
    logic [9:0]  core_row;
    logic [31:0] core_frame_count;

    logic       tap_coarse_left_valid, tap_coarse_right_valid;
    logic [8:0] tap_coarse_left, tap_coarse_right;
    logic       tap_half_left_valid, tap_half_right_valid;
    logic [9:0] tap_half_left, tap_half_right;
    logic       tap_full_left_valid, tap_full_right_valid;
    logic [9:0] tap_full_left, tap_full_right;

    depth_core #(
        .WIDTH       (WIDTH),
        .HEIGHT      (HEIGHT),
        .COARSE_DISP (COARSE_DISP)
    ) u_core (
        .clk_core               (clk_core),
        .core_rst_n             (core_rst_n),
        .in_line_start          (replay_line_start),
        .in_frame_start         (replay_frame_start),
        .in_frame_count         (replay_frame_count),
        .in_frame_abort         (replay_frame_abort),
        .in_pixel_valid         (replay_valid),
        .in_pixel_left          (replay_left),
        .in_pixel_right         (replay_right),
        .cfg_lr_threshold       (cfg_lr_threshold),
        .cfg_median_threshold   (cfg_median_threshold),
        .out_valid              (core_out_valid),
        .out_word               (core_word),
        .out_row_start          (core_row_start),
        .out_row                (core_row),
        .out_frame_end          (core_frame_end),
        .out_frame_count        (core_frame_count),
        .out_frame_abort        (core_frame_abort),
        .tap_coarse_left_valid  (tap_coarse_left_valid),
        .tap_coarse_left        (tap_coarse_left),
        .tap_coarse_right_valid (tap_coarse_right_valid),
        .tap_coarse_right       (tap_coarse_right),
        .tap_half_left_valid    (tap_half_left_valid),
        .tap_half_left          (tap_half_left),
        .tap_half_right_valid   (tap_half_right_valid),
        .tap_half_right         (tap_half_right),
        .tap_full_left_valid    (tap_full_left_valid),
        .tap_full_left          (tap_full_left),
        .tap_full_right_valid   (tap_full_right_valid),
        .tap_full_right         (tap_full_right)
    );

    regs_core u_regs_core (
        .clk                  (clk_core),
        .rst_n                (core_rst_n),
        .bus_req              (core_req),
        .bus_rsp              (core_rsp),
        .cfg_lr_threshold     (cfg_lr_threshold),
        .cfg_median_threshold (cfg_median_threshold),
        .core_busy            (core_busy),
        .last_frame_count     (last_frame_count),
        .evt_frame_done       (core_out_valid && core_frame_end),
        .evt_underrun         (evt_underrun),
        .evt_abort            (evt_abort),
        .cfg_trace_select     (cfg_trace_select),
        .cfg_trace_enable     (cfg_trace_enable),
        .cfg_trace_x0         (cfg_trace_x0),
        .cfg_trace_x1         (cfg_trace_x1),
        .cfg_trace_y0         (cfg_trace_y0),
        .cfg_trace_y1         (cfg_trace_y1),
        .cfg_trace_decimation (cfg_trace_decimation),
        .cfg_trace_frame      (cfg_trace_frame),
        .evt_trace_lost       (evt_trace_lost)
    );

    // -----------------------------------------------------------------------
    // Trace
    // -----------------------------------------------------------------------

    trace_unit #(
        .WIDTH      (WIDTH),
        .HEIGHT     (HEIGHT),
        .RING_WORDS (TRACE_RING_WORDS)
    ) u_trace (
        .clk_core               (clk_core),
        .core_rst_n             (core_rst_n),
        .cfg_trace_select       (cfg_trace_select),
        .cfg_trace_enable       (cfg_trace_enable),
        .cfg_trace_x0           (cfg_trace_x0),
        .cfg_trace_x1           (cfg_trace_x1),
        .cfg_trace_y0           (cfg_trace_y0),
        .cfg_trace_y1           (cfg_trace_y1),
        .cfg_trace_decimation   (cfg_trace_decimation),
        .cfg_trace_frame        (cfg_trace_frame),
        .in_frame_start         (replay_frame_start),
        .in_frame_abort         (replay_frame_abort),
        .in_line_start          (replay_line_start),
        .in_frame_count         (replay_frame_count),
        .in_pixel_valid         (replay_valid),
        .in_pixel_left          (replay_left),
        .in_pixel_right         (replay_right),
        .tap_coarse_left_valid  (tap_coarse_left_valid),
        .tap_coarse_left        (tap_coarse_left),
        .tap_coarse_right_valid (tap_coarse_right_valid),
        .tap_coarse_right       (tap_coarse_right),
        .tap_half_left_valid    (tap_half_left_valid),
        .tap_half_left          (tap_half_left),
        .tap_half_right_valid   (tap_half_right_valid),
        .tap_half_right         (tap_half_right),
        .tap_full_left_valid    (tap_full_left_valid),
        .tap_full_left          (tap_full_left),
        .tap_full_right_valid   (tap_full_right_valid),
        .tap_full_right         (tap_full_right),
        .out_valid              (core_out_valid),
        .out_word               (core_word),
        .out_row_start          (core_row_start),
        .out_row                (core_row),
        .out_frame_end          (core_frame_end),
        .evt_underrun           (evt_underrun),
        .evt_abort              (evt_abort),
        .evt_trace_lost         (evt_trace_lost),
        .clk_sys                (clk_sys),
        .sys_rst_n              (sys_rst_n),
        .cmd_trace_arm          (cmd_trace_arm),
        .cmd_trace_stop         (cmd_trace_stop),
        .cmd_trace_force        (cmd_trace_force),
        .cfg_trace_trigger      (cfg_trace_trigger),
        .cfg_trace_post_count   (cfg_trace_post_count),
        .cfg_trace_events       (cfg_trace_events),
        .evt_loss_l             (evt_loss_l),
        .evt_loss_r             (evt_loss_r),
        .evt_drop_l             (evt_drop_l),
        .evt_drop_r             (evt_drop_r),
        .trace_running          (trace_running),
        .trace_triggered        (trace_triggered),
        .trace_wrapped          (trace_wrapped),
        .trace_start_addr       (trace_start_addr),
        .trace_trig_addr        (trace_trig_addr),
        .trace_end_addr         (trace_end_addr),
        .trace_write_addr       (trace_write_addr),
        .evt_trace_word         (evt_trace_word),
        .trace_arm              (trace_arm),
        .req_valid              (trace_req_valid),
        .req_ready              (sdram_req_ready[3]),
        .req_addr               (trace_req_addr),
        .wr_pop                 (sdram_wr_pop[3]),
        .wr_data                (trace_wr_data)
    );

    // -----------------------------------------------------------------------
    // Output bridge and Ethernet transmit
    // -----------------------------------------------------------------------

    logic [47:0] cfg_mac, cfg_dest_mac;
    logic [31:0] cfg_ip, cfg_dest_ip;
    logic [15:0] cfg_udp_source, cfg_udp_dest;
    logic        evt_packet, evt_pair_forwarded, evt_abort_sent;
    logic        evt_status_packet, evt_overrun;
    logic        evt_arp_reply, evt_arp_drop, link_up, rx_clock;
    logic        rx_evt_frame, rx_evt_fcs_error, rx_evt_drop, rx_evt_arp_request;
    logic        rx_link, rx_duplex;
    logic [1:0]  rx_speed;

    // The transmit registers have no enable field, so the link is always
    // enabled.
    logic [15:0] status_flags;

    // The snapshot inputs are delayed to keep step with the counters, which
    // show an event from the second cycle after its pulse, as STICKY does.
    // sensor_lost rises with evt_loss and takes two registers. The trigger
    // count steps a cycle after its pulse, so both take one.
    logic [1:0]  lost_seen;
    logic [1:0]  snapshot_lost;
    logic        snapshot_trigger;
    logic [31:0] snapshot_trigger_count;

    always_ff @(posedge clk_sys or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            lost_seen              <= '0;
            snapshot_lost          <= '0;
            snapshot_trigger       <= 1'b0;
            snapshot_trigger_count <= '0;
        end else begin
            lost_seen              <= {sensor_lost_r, sensor_lost_l};
            snapshot_lost          <= lost_seen;
            snapshot_trigger       <= trigger;
            snapshot_trigger_count <= trigger_count;
        end
    end

    assign status_flags = {6'd0, snapshot_lost, status_sticky};

    net_top #(
        .WIDTH          (WIDTH),
        .STATUS_TIMEOUT (STATUS_TIMEOUT)
    ) u_net (
        .clk_core           (clk_core),
        .core_rst_n         (core_rst_n),
        .core_valid         (core_out_valid),
        .core_word          (core_word),
        .core_row_start     (core_row_start),
        .core_row           (core_row),
        .core_frame_end     (core_frame_end),
        .core_frame_count   (core_frame_count),
        .core_frame_abort   (core_frame_abort),
        .clk_sys            (clk_sys),
        .sys_rst_n          (sys_rst_n),
        .sys_trigger        (snapshot_trigger),
        .sys_trigger_count  (snapshot_trigger_count),
        .sys_status_flags   (status_flags),
        .sys_losses_left    (status_losses_l),
        .sys_losses_right   (status_losses_r),
        .sys_drops_left     (status_drops_l),
        .sys_drops_right    (status_drops_r),
        .sys_untagged_left  (status_untagged_l),
        .sys_untagged_right (status_untagged_r),
        .sys_pairs_passed   (status_pairs_passed),
        .clk_tx             (clk_tx),
        .tx_rst_n           (tx_rst_n),
        .cfg_enable         (1'b1),
        .cfg_mac            (cfg_mac),
        .cfg_ip             (cfg_ip),
        .cfg_dest_mac       (cfg_dest_mac),
        .cfg_dest_ip        (cfg_dest_ip),
        .cfg_udp_source     (cfg_udp_source),
        .cfg_udp_dest       (cfg_udp_dest),
        .evt_packet         (evt_packet),
        .evt_pair_forwarded (evt_pair_forwarded),
        .evt_abort_sent     (evt_abort_sent),
        .evt_status_packet  (evt_status_packet),
        .evt_overrun        (evt_overrun),
        .txd_rise           (rgmii_txd_rise),
        .txd_fall           (rgmii_txd_fall),
        .txctl_rise         (rgmii_txctl_rise),
        .txctl_fall         (rgmii_txctl_fall),
        .clk_rx             (clk_rx),
        .rx_rst_n           (rx_rst_n),
        .rxd_rise           (rgmii_rxd_rise),
        .rxd_fall           (rgmii_rxd_fall),
        .rxctl_rise         (rgmii_rxctl_rise),
        .rxctl_fall         (rgmii_rxctl_fall),
        .evt_arp_reply      (evt_arp_reply),
        .evt_arp_drop       (evt_arp_drop),
        .link_up            (link_up),
        .rx_clock           (rx_clock),
        .rx_evt_frame       (rx_evt_frame),
        .rx_evt_fcs_error   (rx_evt_fcs_error),
        .rx_evt_drop        (rx_evt_drop),
        .rx_evt_arp_request (rx_evt_arp_request),
        .rx_link            (rx_link),
        .rx_duplex          (rx_duplex),
        .rx_speed           (rx_speed)
    );

    regs_tx u_regs_tx (
        .clk                (clk_tx),
        .rst_n              (regs_tx_rst_n),
        .bus_req            (tx_req),
        .bus_rsp            (tx_rsp),
        .cfg_mac            (cfg_mac),
        .cfg_ip             (cfg_ip),
        .cfg_udp_source     (cfg_udp_source),
        .cfg_udp_dest       (cfg_udp_dest),
        .cfg_dest_ip        (cfg_dest_ip),
        .cfg_dest_mac       (cfg_dest_mac),
        .link_up            (link_up),
        .rx_clock           (rx_clock),
        .evt_pair_forwarded (evt_pair_forwarded),
        .evt_packet         (evt_packet),
        .evt_abort_sent     (evt_abort_sent),
        .evt_status_packet  (evt_status_packet),
        .evt_overrun        (evt_overrun),
        .evt_arp_reply      (evt_arp_reply),
        .evt_arp_drop       (evt_arp_drop)
    );

    regs_rx u_regs_rx (
        .clk             (clk_rx),
        .rst_n           (regs_rx_rst_n),
        .bus_req         (rx_req),
        .bus_rsp         (rx_rsp),
        .link            (rx_link),
        .duplex          (rx_duplex),
        .speed           (rx_speed),
        .evt_frame       (rx_evt_frame),
        .evt_fcs_error   (rx_evt_fcs_error),
        .evt_drop        (rx_evt_drop),
        .evt_arp_request (rx_evt_arp_request)
    );

    // -----------------------------------------------------------------------
    // Pixel registers
    // -----------------------------------------------------------------------

    regs_pix #(.WIDTH(WIDTH), .HEIGHT(HEIGHT)) u_regs_pix_l (
        .clk         (clk_pix_l),
        .rst_n       (pix_l_rst_n),
        .bus_req     (pix_l_req),
        .bus_rsp     (pix_l_rsp),
        .cfg_width   (cfg_width_l),
        .cfg_height  (cfg_height_l),
        .in_frame    (pix_in_frame_l),
        .resync      (pix_resync_l),
        .evt_frame   (pix_evt_frame_l),
        .evt_bad     (pix_evt_bad_l),
        .evt_overrun (pix_evt_overrun_l)
    );

    regs_pix #(.WIDTH(WIDTH), .HEIGHT(HEIGHT)) u_regs_pix_r (
        .clk         (clk_pix_r),
        .rst_n       (pix_r_rst_n),
        .bus_req     (pix_r_req),
        .bus_rsp     (pix_r_rsp),
        .cfg_width   (cfg_width_r),
        .cfg_height  (cfg_height_r),
        .in_frame    (pix_in_frame_r),
        .resync      (pix_resync_r),
        .evt_frame   (pix_evt_frame_r),
        .evt_bad     (pix_evt_bad_r),
        .evt_overrun (pix_evt_overrun_r)
    );

endmodule
