// ===========================================================================
// tb_fpga_x.sv : FPGA top level, four-state run with traffic
// ===========================================================================

`timescale 1ps / 1ps

module tb_fpga_x #(
    parameter int WIDTH          = 128,
    parameter int HEIGHT         = 16,
    parameter int COARSE_DISP    = 8,
    parameter int LINE_CYCLES    = 200,
    parameter int BLANK_LINES    = 33,
    parameter int POWERUP_CYCLES = 100,
    parameter int CLOCK_TIMEOUT  = 2000,
    parameter int LINE_TIMEOUT   = 640,
    parameter int PULSE_CYCLES   = 125,
    parameter int STATUS_TIMEOUT = 50331,
    parameter int REQUEST_GAP_CYCLES = 12583,
    parameter int POWER_ON_BITS  = 7,
    parameter int RUN_US         = 400
);

    // -----------------------------------------------------------------------
    // Registers and addresses
    // -----------------------------------------------------------------------

    localparam logic [15:0] USB_VERSION   = 16'h0004;
    localparam logic [15:0] USB_SCRATCH   = 16'h0008;
    localparam logic [15:0] SYS_PERIOD    = 16'h1020;
    localparam logic [15:0] SYS_ENABLE    = 16'h1028;
    localparam logic [15:0] SYS_FRAMES_L  = 16'h1040;
    localparam logic [15:0] SYS_FRAMES_R  = 16'h1044;
    localparam logic [15:0] I2C_TIMING    = 16'h10C0;
    localparam logic [15:0] I2C_COMMAND   = 16'h10C4;
    localparam logic [15:0] I2C_STATUS    = 16'h10C8;

    localparam logic [31:0] VERSION_VALUE = 32'h0004_0300;
    localparam logic [31:0] SCRATCH_VALUE = 32'hC0DE_5A3C;

    localparam logic [47:0] OWN_MAC       = 48'h0200_0000_0001;
    localparam logic [31:0] OWN_IP        = 32'hC0A8_010A;
    localparam logic [47:0] HOST_MAC      = 48'h0200_0000_0042;
    localparam logic [31:0] HOST_IP       = 32'hC0A8_0101;

    localparam logic [6:0]  I2C_ADDRESS   = 7'h10;

    // First trigger 4 us after clk_sys leaves reset, then the trigger is disabled
    localparam int TRIGGER_CYCLES = 500;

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

    logic        board_status, sensor_l_trig, sensor_r_trig;
    logic [7:0]  sensor_l_d, sensor_r_d;
    logic        sensor_l_lv, sensor_l_fv, sensor_r_lv, sensor_r_fv;
    wire         sensor_scl, sensor_sda, phy_mdio;
    logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;
    logic        rgmii_txc, rgmii_tx_ctl, rgmii_rx_ctl;
    logic [3:0]  rgmii_txd, rgmii_rxd;
    logic        phy_mdc, phy_rst_n;
    logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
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
        .POWER_ON_BITS  (POWER_ON_BITS),

        .REQUEST_GAP_CYCLES (REQUEST_GAP_CYCLES)
    ) dut (
        .osc_clk       (osc_clk),
        .board_rst_n   (1'b1),
        .board_status  (board_status),
        .sensor_l_pclk (sensor_l_pclk),
        .sensor_l_d    (sensor_l_d),
        .sensor_l_lv   (sensor_l_lv),
        .sensor_l_fv   (sensor_l_fv),
        .sensor_l_trig (sensor_l_trig),
        .sensor_r_pclk (sensor_r_pclk),
        .sensor_r_d    (sensor_r_d),
        .sensor_r_lv   (sensor_r_lv),
        .sensor_r_fv   (sensor_r_fv),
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
        .rgmii_rx_ctl  (rgmii_rx_ctl),
        .rgmii_rxd     (rgmii_rxd),
        .phy_mdc       (phy_mdc),
        .phy_mdio      (phy_mdio),
        .phy_rst_n     (phy_rst_n),
        .usb_clkout    (usb_clkout),
        .usb_d         (usb_d),
        .usb_rxf_n     (usb_rxf_n),
        .usb_txe_n     (usb_txe_n),
        .usb_rd_n      (usb_rd_n),
        .usb_wr_n      (usb_wr_n),
        .usb_oe_n      (usb_oe_n)
    );

    // -----------------------------------------------------------------------
    // SDRAM
    // -----------------------------------------------------------------------

    // Device clock 3 ns after the pin and read data 5.4 + 1.0 ns back, as in
    // the smoke test. The device clock starts four edges after the pin, once
    // the controller's reset has reached its registers.
    localparam int SDRAM_CLOCK_PS = 3000;
    localparam int SDRAM_READ_PS  = 6400;

    logic        device_clock = 1'b0;
    logic        device_clock_on = 1'b0;
    int          device_clock_count = 0;
    logic        sdram_lapse = 1'b1;
    logic [31:0] model_dq, read_dq;
    logic        model_dq_driven, read_driven = 1'b0;
    logic [15:0] sdram_fired;
    int          sdram_errors;

    always @(negedge sdram_clk)
        if (device_clock_count < 4)
            device_clock_count++;
        else
            device_clock_on <= 1'b1;

    always @(sdram_clk)
        device_clock <= #(SDRAM_CLOCK_PS) sdram_clk && device_clock_on;

    sdram_model #(
        .POWERUP_CYCLES (POWERUP_CYCLES),
        .TABLE_BITS     (13)
    ) u_sdram (
        .clk           (device_clock),
        .cke           (sdram_cke),
        .cs_n          (sdram_cs_n),
        .ras_n         (sdram_ras_n),
        .cas_n         (sdram_cas_n),
        .we_n          (sdram_we_n),
        .ba            (sdram_ba),
        .a             (sdram_a),
        .dqm           (sdram_dqm),
        .dq_in         (sdram_dq),
        .dq_in_driven  (dut.sdram_dq_oe),
        .dq_out        (model_dq),
        .dq_out_driven (model_dq_driven),
        .lapse_allowed (sdram_lapse),
        .clear         (1'b0),
        .fired         (sdram_fired),
        .errors        (sdram_errors)
    );

    always @(model_dq or model_dq_driven) begin
        read_dq     <= #(SDRAM_READ_PS) model_dq;
        read_driven <= #(SDRAM_READ_PS) model_dq_driven;
    end

    assign sdram_dq = read_driven === 1'b1 ? read_dq : 32'bz;

    // -----------------------------------------------------------------------
    // Sensors, bridge chip, PHY and sensor I2C
    // -----------------------------------------------------------------------

    tb_x_sensor #(.EYE(0), .WIDTH(WIDTH), .HEIGHT(HEIGHT)) u_sensor_l (
        .pclk (sensor_l_pclk),
        .trig (sensor_l_trig),
        .data (sensor_l_d),
        .lv   (sensor_l_lv),
        .fv   (sensor_l_fv)
    );

    tb_x_sensor #(.EYE(1), .WIDTH(WIDTH), .HEIGHT(HEIGHT)) u_sensor_r (
        .pclk (sensor_r_pclk),
        .trig (sensor_r_trig),
        .data (sensor_r_d),
        .lv   (sensor_r_lv),
        .fv   (sensor_r_fv)
    );

    tb_x_usb u_usb (
        .clkout      (usb_clkout),
        .d           (usb_d),
        .fpga_drives (dut.usb_d_oe),
        .rxf_n       (usb_rxf_n),
        .txe_n       (usb_txe_n),
        .rd_n        (usb_rd_n),
        .wr_n        (usb_wr_n),
        .oe_n        (usb_oe_n)
    );

    tb_x_rgmii_in u_phy_rx (
        .rxc    (rgmii_rxc),
        .rxd    (rgmii_rxd),
        .rx_ctl (rgmii_rx_ctl)
    );

    tb_x_rgmii_out u_phy_tx (
        .txc    (rgmii_txc),
        .txd    (rgmii_txd),
        .tx_ctl (rgmii_tx_ctl)
    );

    logic i2c_sda_low;

    tb_x_i2c #(.ADDRESS(I2C_ADDRESS)) u_i2c (
        .scl     (sensor_scl),
        .sda     (sensor_sda),
        .sda_low (i2c_sda_low)
    );

    assign sensor_sda = i2c_sda_low ? 1'b0 : 1'bz;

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
    // Scenario
    // -----------------------------------------------------------------------

    int  errors = 0;
    bit  arp_done = 1'b0;

    task automatic fail(input string message);
        errors++;
        $display("ERROR: %0t ps: %0s", $time, message);
    endtask

    // One byte, then I2C_STATUS until BUSY clears
    task automatic i2c_command(input logic [7:0] value, input bit start, input bit stop);
        logic [31:0] status;
        int          polls;

        u_usb.write(I2C_COMMAND, {21'd0, 1'b1, stop, start, value});
        polls = 0;
        do begin
            u_usb.read(I2C_STATUS, status);
            polls++;
        end while (status[0] !== 1'b0 && polls < 64);
        if (status[4:0] !== 5'b0)
            fail($sformatf("i2c: byte 0x%02x ends with I2C_STATUS 0x%08x", value, status));
    endtask

    task automatic i2c_write(input logic [15:0] register, input logic [15:0] value);
        logic [7:0]  expected [5];
        logic [31:0] status;

        expected[0] = {I2C_ADDRESS, 1'b0};
        expected[1] = register[15:8];
        expected[2] = register[7:0];
        expected[3] = value[15:8];
        expected[4] = value[7:0];

        // SCL low and high of 8 clk_sys cycles, so that the five bytes take
        // about 7 us in place of 450 us at the 100 kHz reset value
        u_usb.write(I2C_TIMING, {16'd8, 16'd8});
        i2c_command(expected[0], 1'b1, 1'b0);
        i2c_command(expected[1], 1'b0, 1'b0);
        i2c_command(expected[2], 1'b0, 1'b0);
        i2c_command(expected[3], 1'b0, 1'b0);
        i2c_command(expected[4], 1'b0, 1'b1);

        u_usb.read(I2C_STATUS, status);
        if (status[5] !== 1'b0)
            fail("i2c: the bus is still owned after STOP");
        if (u_i2c.starts != 1 || u_i2c.stops != 1 || u_i2c.count != 5)
            fail($sformatf("i2c: slave saw %0d START, %0d STOP and %0d bytes, expected 1, 1 and 5",
                           u_i2c.starts, u_i2c.stops, u_i2c.count));
        for (int i = 0; i < 5; i++)
            if (u_i2c.bytes[i] !== expected[i])
                fail($sformatf("i2c: byte %0d is 0x%02x, expected 0x%02x", i, u_i2c.bytes[i], expected[i]));
        $display("i2c: write of 0x%04x to register 0x%04x at address 0x%02x, %0d bytes acknowledged",
                 value, register, I2C_ADDRESS, u_i2c.count);
    endtask

    task automatic arp_exchange();
        u_phy_rx.send_arp_request(HOST_MAC, HOST_IP, OWN_IP);
        wait (u_phy_tx.arp_replies != 0);
        if (u_phy_tx.reply_mac(0) !== HOST_MAC || u_phy_tx.reply_mac(6) !== OWN_MAC ||
            u_phy_tx.reply_mac(22) !== OWN_MAC || u_phy_tx.reply_ip(28) !== OWN_IP ||
            u_phy_tx.reply_mac(32) !== HOST_MAC || u_phy_tx.reply_ip(38) !== HOST_IP)
            fail($sformatf("arp: reply to %012x from %012x, sender %012x %08x, target %012x %08x",
                           u_phy_tx.reply_mac(0), u_phy_tx.reply_mac(6), u_phy_tx.reply_mac(22),
                           u_phy_tx.reply_ip(28), u_phy_tx.reply_mac(32), u_phy_tx.reply_ip(38)));
        else
            $display("arp: reply at %0d ns, %08x is at %012x", $time / 1000, u_phy_tx.reply_ip(28),
                     u_phy_tx.reply_mac(22));
        arp_done = 1'b1;
    endtask

    // The SDRAM checks apply from the end of the controller's power-up
    // sequence, which the smoke test allows 1,100 cycles.
    task automatic scenario();
        wait (board_status === 1'b1);
        $display("every domain out of reset at %0d ns", $time / 1000);
        u_usb.checking = 1'b1;
        fork
            begin
                #(longint'(POWERUP_CYCLES + 1100) * 8000);
                sdram_lapse = 1'b0;
            end
            arp_exchange();
        join_none

        u_usb.check(USB_VERSION, VERSION_VALUE, "VERSION");
        u_usb.write(USB_SCRATCH, SCRATCH_VALUE);
        u_usb.check(USB_SCRATCH, SCRATCH_VALUE, "SCRATCH");

        u_usb.write(SYS_PERIOD, TRIGGER_CYCLES);
        wait (sensor_l_trig === 1'b1);
        $display("trigger at %0d ns", $time / 1000);
        u_usb.write(SYS_ENABLE, 0);

        i2c_write(16'h301A, 16'h10DC);

        wait (u_sensor_l.frames != 0 && u_sensor_r.frames != 0);
        $display("frames sent by %0d ns, %0d and %0d pixels", $time / 1000, u_sensor_l.pixels,
                 u_sensor_r.pixels);
        wait (commands[3'b101] != 0);
        $display("replay reads from %0d ns", $time / 1000);
        u_usb.check(SYS_FRAMES_L, 1, "FRAMES_L");
        u_usb.check(SYS_FRAMES_R, 1, "FRAMES_R");

        wait (u_phy_tx.frame_ends != 0);
        $display("end of the disparity frame at %0d ns, %0d data packets", $time / 1000, u_phy_tx.data_packets);
        if (u_phy_tx.data_packets != 2 * HEIGHT || u_phy_tx.aborts != 0)
            fail($sformatf("rgmii: %0d data packets and %0d aborts, expected %0d and none", u_phy_tx.data_packets,
                           u_phy_tx.aborts, 2 * HEIGHT));
        wait (arp_done);
    endtask

    // -----------------------------------------------------------------------
    // Verdict
    // -----------------------------------------------------------------------

    int watch_errors, samples, bits, groups;
    bit stopped = 1'b0;

    task automatic tally(input string name, input int pin_errors, input int pin_samples, input int width);
        watch_errors += pin_errors;
        samples      += pin_samples;
        bits         += width;
        groups++;
        if (pin_samples == 0 && !stopped) begin
            $display("ERROR: not exercised: %0s", name);
            errors++;
        end
    endtask

    function automatic int unknown_count();
        return x_phy_rst.errors + x_status.errors + x_rd.errors + x_wr.errors + x_oe.errors + x_usb_oe.errors +
               x_trig_l.errors + x_trig_r.errors + x_cke.errors + x_cs.errors + x_ras.errors + x_cas.errors +
               x_we.errors + x_dqm.errors + x_dq_oe.errors + x_scl.errors + x_sda.errors + x_mdc.errors +
               x_mdio.errors + x_sdram_clk.errors + x_txc.errors + x_tx_ctl.errors + x_ba.errors + x_a.errors +
               x_dq.errors + x_txd.errors + x_usb_d.errors;
    endfunction

    task automatic verdict();
        watch_errors = 0; samples = 0; bits = 0; groups = 0;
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
        errors += watch_errors + u_usb.errors + u_phy_tx.bad_frames + u_phy_tx.out_of_order;

        $display("power-on count ends at %0d ns, PLL locks at %0d ns", por_time / 1000, lock_time / 1000);
        for (int i = 0; i < 8; i++)
            if (released[i])
                $display("domain %0d leaves reset at %0d ns", i, release_time[i] / 1000);
            else
                fail($sformatf("domain %0d is still in reset", i));
        if (lock_time == 0 || por_time == 0)
            fail("power-on count or PLL lock not seen");
        if (sdram_errors != 0)
            fail($sformatf("the SDRAM model reported %0d errors", sdram_errors));

        $display("SDRAM commands: %0d precharge, %0d refresh, %0d mode, %0d activate, %0d read, %0d write",
                 commands[3'b010], commands[3'b001], commands[3'b000], commands[3'b011], commands[3'b101],
                 commands[3'b100]);
        $display("USB: %0d bytes to the FPGA, %0d bytes back", u_usb.bytes_in, u_usb.from_count);
        $display("RGMII: %0d bytes sent in %0d frames, %0d ARP replies, %0d frames received",
                 tx_bytes, u_phy_tx.frames, u_phy_tx.arp_replies, u_phy_rx.frames);
        $display("watched %0d pins in %0d groups, %0d samples in %0d us%0s", bits, groups, samples, $time / 1000000,
                 stopped ? ", stopped early" : "");
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    endtask

    // -----------------------------------------------------------------------
    // Run
    // -----------------------------------------------------------------------

    // The run stops 1 us after the first unknown pin value or failed check,
    // or at the limit
    initial begin
        fork
            begin
                scenario();
                #(1000000);
            end
            begin
                #(longint'(RUN_US) * 1000000);
                fail($sformatf("the scenario did not end within %0d us", RUN_US));
            end
            begin
                while (unknown_count() + errors + u_usb.errors + u_phy_tx.bad_frames + u_phy_tx.out_of_order == 0)
                    #(100000);
                #(1000000);
                stopped = 1'b1;
            end
        join_any
        verdict();
    end

endmodule
