// ===========================================================================
// tb_fpga_x.sv : FPGA top level, four-state run after reset
// ===========================================================================

`timescale 1ps / 1ps

module tb_fpga_x #(
    parameter int WIDTH          = 128,
    parameter int HEIGHT         = 64,
    parameter int COARSE_DISP    = 8,
    parameter int LINE_CYCLES    = 200,
    parameter int BLANK_LINES    = 33,
    parameter int POWERUP_CYCLES = 100,
    parameter int CLOCK_TIMEOUT  = 2000,
    parameter int LINE_TIMEOUT   = 640,
    parameter int PULSE_CYCLES   = 125,
    parameter int STATUS_TIMEOUT = 50331,
    parameter int POWER_ON_BITS  = 7,
    parameter int RUN_US         = 40
);

    // -----------------------------------------------------------------------
    // Board clocks
    // -----------------------------------------------------------------------

    logic osc_clk = 1'b0, usb_clkout = 1'b0, rgmii_rxc = 1'b0;
    logic sensor_l_pclk = 1'b0, sensor_r_pclk = 1'b0;

    always #20000 osc_clk = !osc_clk;
    always #8333  usb_clkout = !usb_clkout;
    always #4000  rgmii_rxc = !rgmii_rxc;
    always #8929  sensor_l_pclk = !sensor_l_pclk;
    always #8696  sensor_r_pclk = !sensor_r_pclk;

    // -----------------------------------------------------------------------
    // Pins
    // -----------------------------------------------------------------------

    // Sensors send nothing, the bridge chip has no data and no room, and the
    // PHY receives no frame. The data buses of SDRAM and bridge chip float
    // while nobody drives them.
    logic        board_status, sensor_l_trig, sensor_r_trig;
    wire         sensor_scl, sensor_sda, phy_mdio;
    logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;
    logic        rgmii_txc, rgmii_tx_ctl;
    logic [3:0]  rgmii_txd;
    logic        phy_mdc, phy_rst_n;
    logic        usb_rd_n, usb_wr_n, usb_oe_n;
    wire  [7:0]  usb_d;

    pullup (sensor_scl);
    pullup (sensor_sda);
    pullup (phy_mdio);

    hussar_fpga_top #(
        .WIDTH          (WIDTH),
        .HEIGHT         (HEIGHT),
        .COARSE_DISP    (COARSE_DISP),
        .LINE_CYCLES    (LINE_CYCLES),
        .BLANK_LINES    (BLANK_LINES),
        .POWERUP_CYCLES (POWERUP_CYCLES),
        .CLOCK_TIMEOUT  (CLOCK_TIMEOUT),
        .LINE_TIMEOUT   (LINE_TIMEOUT),
        .PULSE_CYCLES   (PULSE_CYCLES),
        .STATUS_TIMEOUT (STATUS_TIMEOUT),
        .POWER_ON_BITS  (POWER_ON_BITS)
    ) dut (
        .osc_clk       (osc_clk),
        .board_rst_n   (1'b1),
        .board_status  (board_status),
        .sensor_l_pclk (sensor_l_pclk),
        .sensor_l_d    (8'h00),
        .sensor_l_lv   (1'b0),
        .sensor_l_fv   (1'b0),
        .sensor_l_trig (sensor_l_trig),
        .sensor_r_pclk (sensor_r_pclk),
        .sensor_r_d    (8'h00),
        .sensor_r_lv   (1'b0),
        .sensor_r_fv   (1'b0),
        .sensor_r_trig (sensor_r_trig),
        .sensor_scl    (sensor_scl),
        .sensor_sda    (sensor_sda),
        .sdram_clk     (sdram_clk),
        .sdram_cke     (sdram_cke),
        .sdram_cs_n    (sdram_cs_n),
        .sdram_ras_n   (sdram_ras_n),
        .sdram_cas_n   (sdram_cas_n),
        .sdram_we_n    (sdram_we_n),
        .sdram_ba      (sdram_ba),
        .sdram_a       (sdram_a),
        .sdram_dqm     (sdram_dqm),
        .sdram_dq      (sdram_dq),
        .rgmii_txc     (rgmii_txc),
        .rgmii_tx_ctl  (rgmii_tx_ctl),
        .rgmii_txd     (rgmii_txd),
        .rgmii_rxc     (rgmii_rxc),
        .rgmii_rx_ctl  (1'b0),
        .rgmii_rxd     (4'h0),
        .phy_mdc       (phy_mdc),
        .phy_mdio      (phy_mdio),
        .phy_rst_n     (phy_rst_n),
        .usb_clkout    (usb_clkout),
        .usb_d         (usb_d),
        .usb_rxf_n     (1'b1),
        .usb_txe_n     (1'b1),
        .usb_rd_n      (usb_rd_n),
        .usb_wr_n      (usb_wr_n),
        .usb_oe_n      (usb_oe_n)
    );

    // -----------------------------------------------------------------------
    // Domains
    // -----------------------------------------------------------------------

    // Domain index of section 2 of the specification: usb, sys, sdram
    // phase, core, tx, rx, left and right pixel clock. A pin is watched from
    // the release of its own domain reset, which is read inside the DUT as
    // are the drive enables. The power-on pins are watched from the first
    // oscillator edge.
    localparam int USB = 0, SYS = 1, PHASE = 2, TX = 4;

    logic [7:0] domain_rst_n;
    logic [7:0] released = '0;
    logic       powered = 1'b0;
    time        release_time [8];
    time        lock_time = 0, por_time = 0;

    assign domain_rst_n = dut.u_subsystem.domain_rst_n;

    for (genvar i = 0; i < 8; i++) begin : g_domain
        always @(domain_rst_n[i])
            if (domain_rst_n[i] === 1'b1 && !released[i]) begin
                released[i]     = 1'b1;
                release_time[i] = $time;
            end
    end

    always @(posedge osc_clk)
        powered = 1'b1;

    always @(posedge dut.pll_lock)
        if (lock_time == 0)
            lock_time = $time;

    always @(posedge phy_rst_n)
        if (por_time == 0)
            por_time = $time;

    // -----------------------------------------------------------------------
    // Control pins
    // -----------------------------------------------------------------------

    tb_x_watch #(.NAME("phy_rst_n"))                          x_phy_rst   (powered, 1'b1, phy_rst_n);
    tb_x_watch #(.NAME("board_status"))                       x_status    (powered, 1'b1, board_status);

    tb_x_watch #(.NAME("usb_rd_n"))                           x_rd        (released[USB], 1'b1, usb_rd_n);
    tb_x_watch #(.NAME("usb_wr_n"))                           x_wr        (released[USB], 1'b1, usb_wr_n);
    tb_x_watch #(.NAME("usb_oe_n"))                           x_oe        (released[USB], 1'b1, usb_oe_n);
    tb_x_watch #(.NAME("usb_d drive enable"))                 x_usb_oe    (released[USB], 1'b1, dut.usb_d_oe);

    tb_x_watch #(.NAME("sensor_l_trig"))                      x_trig_l    (released[SYS], 1'b1, sensor_l_trig);
    tb_x_watch #(.NAME("sensor_r_trig"))                      x_trig_r    (released[SYS], 1'b1, sensor_r_trig);
    tb_x_watch #(.NAME("sdram_cke"))                          x_cke       (released[SYS], 1'b1, sdram_cke);
    tb_x_watch #(.NAME("sdram_cs_n"))                         x_cs        (released[SYS], 1'b1, sdram_cs_n);
    tb_x_watch #(.NAME("sdram_ras_n"))                        x_ras       (released[SYS], 1'b1, sdram_ras_n);
    tb_x_watch #(.NAME("sdram_cas_n"))                        x_cas       (released[SYS], 1'b1, sdram_cas_n);
    tb_x_watch #(.NAME("sdram_we_n"))                         x_we        (released[SYS], 1'b1, sdram_we_n);
    tb_x_watch #(.NAME("sdram_dqm"), .WIDTH(4))               x_dqm       (released[SYS], 1'b1, sdram_dqm);
    tb_x_watch #(.NAME("sdram_dq drive enable"))              x_dq_oe     (released[SYS], 1'b1, dut.sdram_dq_oe);

    // The I2C and MDIO masters run on clk_sys
    tb_x_watch #(.NAME("sensor_scl pull-down"))               x_scl       (released[SYS], 1'b1, dut.scl_low);
    tb_x_watch #(.NAME("sensor_sda pull-down"))               x_sda       (released[SYS], 1'b1, dut.sda_low);
    tb_x_watch #(.NAME("phy_mdc"))                            x_mdc       (released[SYS], 1'b1, phy_mdc);
    tb_x_watch #(.NAME("phy_mdio drive enable"))              x_mdio      (released[SYS], 1'b1, dut.mdio_oe);

    tb_x_watch #(.NAME("sdram_clk"))                          x_sdram_clk (released[PHASE], 1'b1, sdram_clk);

    tb_x_watch #(.NAME("rgmii_txc"))                          x_txc       (released[TX], 1'b1, rgmii_txc);
    tb_x_watch #(.NAME("rgmii_tx_ctl"))                       x_tx_ctl    (released[TX], 1'b1, rgmii_tx_ctl);

    // -----------------------------------------------------------------------
    // Data pins, while they carry something
    // -----------------------------------------------------------------------

    logic sdram_command, rgmii_sending;

    assign sdram_command = !sdram_cs_n;
    assign rgmii_sending = rgmii_tx_ctl;

    tb_x_watch #(.NAME("sdram_ba with a command"), .WIDTH(2)) x_ba        (released[SYS], sdram_command, sdram_ba);
    tb_x_watch #(.NAME("sdram_a with a command"), .WIDTH(13)) x_a         (released[SYS], sdram_command, sdram_a);
    tb_x_watch #(.NAME("sdram_dq while driven"), .WIDTH(32))  x_dq        (released[SYS], dut.sdram_dq_oe, sdram_dq);
    tb_x_watch #(.NAME("rgmii_txd while TX_CTL"), .WIDTH(4))  x_txd       (released[TX], rgmii_sending, rgmii_txd);
    tb_x_watch #(.NAME("usb_d while driven"), .WIDTH(8))      x_usb_d     (released[USB], dut.usb_d_oe, usb_d);

    // -----------------------------------------------------------------------
    // Activity
    // -----------------------------------------------------------------------

    // Commands on the SDRAM clock edge, by {RAS#, CAS#, WE#}
    int commands [8];
    int tx_bytes = 0;

    initial
        for (int i = 0; i < 8; i++)
            commands[i] = 0;

    always @(posedge sdram_clk)
        if (sdram_cs_n === 1'b0 && ^{sdram_ras_n, sdram_cas_n, sdram_we_n} !== 1'bx)
            commands[{sdram_ras_n, sdram_cas_n, sdram_we_n}]++;

    always @(posedge rgmii_txc)
        if (rgmii_tx_ctl === 1'b1)
            tx_bytes++;

    // -----------------------------------------------------------------------
    // Run and verdict
    // -----------------------------------------------------------------------

    int errors, samples, bits, groups;

    task automatic tally(input string name, input int pin_errors, input int pin_samples, input int width);
        errors  += pin_errors;
        samples += pin_samples;
        bits    += width;
        groups++;
        if (pin_samples == 0)
            $display("not exercised: %0s", name);
    endtask

    initial begin
        #(longint'(RUN_US) * 1000000);

        errors = 0; samples = 0; bits = 0; groups = 0;
        tally("phy_rst_n",               x_phy_rst.errors,   x_phy_rst.samples,    1);
        tally("board_status",            x_status.errors,    x_status.samples,     1);
        tally("usb_rd_n",                x_rd.errors,        x_rd.samples,         1);
        tally("usb_wr_n",                x_wr.errors,        x_wr.samples,         1);
        tally("usb_oe_n",                x_oe.errors,        x_oe.samples,         1);
        tally("usb_d drive enable",      x_usb_oe.errors,    x_usb_oe.samples,     1);
        tally("sensor_l_trig",           x_trig_l.errors,    x_trig_l.samples,     1);
        tally("sensor_r_trig",           x_trig_r.errors,    x_trig_r.samples,     1);
        tally("sdram_cke",               x_cke.errors,       x_cke.samples,        1);
        tally("sdram_cs_n",              x_cs.errors,        x_cs.samples,         1);
        tally("sdram_ras_n",             x_ras.errors,       x_ras.samples,        1);
        tally("sdram_cas_n",             x_cas.errors,       x_cas.samples,        1);
        tally("sdram_we_n",              x_we.errors,        x_we.samples,         1);
        tally("sdram_dqm",               x_dqm.errors,       x_dqm.samples,        4);
        tally("sdram_dq drive enable",   x_dq_oe.errors,     x_dq_oe.samples,      1);
        tally("sensor_scl pull-down",    x_scl.errors,       x_scl.samples,        1);
        tally("sensor_sda pull-down",    x_sda.errors,       x_sda.samples,        1);
        tally("phy_mdc",                 x_mdc.errors,       x_mdc.samples,        1);
        tally("phy_mdio drive enable",   x_mdio.errors,      x_mdio.samples,       1);
        tally("sdram_clk",               x_sdram_clk.errors, x_sdram_clk.samples,  1);
        tally("rgmii_txc",               x_txc.errors,       x_txc.samples,        1);
        tally("rgmii_tx_ctl",            x_tx_ctl.errors,    x_tx_ctl.samples,     1);
        tally("sdram_ba with a command", x_ba.errors,        x_ba.samples,         2);
        tally("sdram_a with a command",  x_a.errors,         x_a.samples,         13);
        tally("sdram_dq while driven",   x_dq.errors,        x_dq.samples,        32);
        tally("rgmii_txd while TX_CTL",  x_txd.errors,       x_txd.samples,        4);
        tally("usb_d while driven",      x_usb_d.errors,     x_usb_d.samples,      8);

        $display("power-on count ends at %0d ns, PLL locks at %0d ns", por_time / 1000, lock_time / 1000);
        for (int i = 0; i < 8; i++)
            if (released[i])
                $display("domain %0d leaves reset at %0d ns", i, release_time[i] / 1000);
            else begin
                $display("ERROR: domain %0d is still in reset", i);
                errors++;
            end
        $display("SDRAM commands: %0d precharge, %0d refresh, %0d mode, %0d activate, %0d read, %0d write",
                 commands[3'b010], commands[3'b001], commands[3'b000], commands[3'b011], commands[3'b101],
                 commands[3'b100]);
        $display("RGMII: %0d bytes sent", tx_bytes);
        $display("watched %0d pins in %0d groups, %0d samples in %0d us", bits, groups, samples, RUN_US);
        if (lock_time == 0 || por_time == 0) begin
            $display("ERROR: power-on count or PLL lock not seen");
            errors++;
        end
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    end

endmodule
