// ===========================================================================
// tb_fpga.sv : FPGA top level on its pins, smoke test
// ===========================================================================

`timescale 1ps / 1ps

// The drive enables of the two bidirectional buses are the only signals
// taken from inside the DUT. A netlist run names its own nets here.
`ifndef TB_USB_D_DRIVEN
`define TB_USB_D_DRIVEN dut.usb_d_oe
`endif
`ifndef TB_SDRAM_DQ_DRIVEN
`define TB_SDRAM_DQ_DRIVEN dut.sdram_dq_oe
`endif

module tb_fpga #(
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
    parameter int REQUEST_GAP_CYCLES = 12583,
    parameter int TRIGGER_PERIOD = 25000,
    parameter int POWER_ON_BITS  = 7
);

    import "DPI-C" function void tb_setup(input int width, input int height, input int coarse_disp, input int seed,
                                          input string pattern, input string scenes, input string perturb);
    import "DPI-C" function void tb_thresholds(input int lr, input int median);
    import "DPI-C" function void tb_fail(input longint unsigned time_ps, input string message);
    import "DPI-C" function void tb_note(input longint unsigned time_ps, input string message);
    import "DPI-C" function longint unsigned tb_trigger(input longint unsigned time_ps);
    import "DPI-C" function int tb_forwarded();
    import "DPI-C" function int unsigned tb_count();
    import "DPI-C" function int tb_open_row();
    import "DPI-C" function int tb_status_packets();
    import "DPI-C" function int tb_finish(input longint unsigned time_ps, input string scenario,
                                          input int min_forwarded, input int step);

    // -----------------------------------------------------------------------
    // Board clocks
    // -----------------------------------------------------------------------

    logic osc_clk, sensor_l_pclk, sensor_r_pclk, rgmii_rxc;

    tb_clock #(.PERIOD_PS(40000))                 u_osc       (.clk(osc_clk));
    tb_clock #(.PERIOD_PS(8000), .PHASE_PS(1700)) u_clk_rx    (.clk(rgmii_rxc));
    tb_clock #(.PERIOD_PS(17857), .PHASE_PS(3100)) u_clk_pix_l (.clk(sensor_l_pclk));
    tb_clock #(.PERIOD_PS(17391), .PHASE_PS(900)) u_clk_pix_r (.clk(sensor_r_pclk));

    // -----------------------------------------------------------------------
    // Pins
    // -----------------------------------------------------------------------

    logic        board_rst_n = 1'b1;
    logic        board_status;
    logic [7:0]  sensor_l_d, sensor_r_d;
    logic        sensor_l_lv, sensor_l_fv, sensor_l_trig;
    logic        sensor_r_lv, sensor_r_fv, sensor_r_trig;
    wire         sensor_scl, sensor_sda;
    logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;
    logic        rgmii_txc, rgmii_tx_ctl;
    logic [3:0]  rgmii_txd;
    logic        phy_mdc, phy_rst_n;
    wire         phy_mdio;
    logic        usb_clkout, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
    wire  [7:0]  usb_d;

    pullup (sensor_scl);
    pullup (sensor_sda);
    pullup (phy_mdio);

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------

    // A netlist is synthesized at the sizes of this testbench and takes no
    // parameters.
`ifdef TB_NETLIST
    hussar_fpga_top dut (
`else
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
`endif
        .osc_clk       (osc_clk),
        .board_rst_n   (board_rst_n),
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
        .rgmii_rx_ctl  (1'b0),
        .rgmii_rxd     (4'h0),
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

    // The device clock and the read data take the delays of section 1.5 of
    // the interface document, 3 ns from the FPGA and 5.4 + 1.0 ns back, so
    // that a read word reaches the capture register on the clk_sys edge
    // that the controller expects. The device clock starts four edges after
    // the pin, once the controller's reset has reached its registers.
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
        .TABLE_BITS     (20)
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
        .dq_in_driven  (`TB_SDRAM_DQ_DRIVEN),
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

    assign sdram_dq = read_driven ? read_dq : 32'bz;

    // -----------------------------------------------------------------------
    // Sensors, host and PHY
    // -----------------------------------------------------------------------

    longint unsigned trigger_key = 0;

    tb_sensor #(.EYE(0)) u_sensor_l (
        .pclk        (sensor_l_pclk),
        .trig        (sensor_l_trig),
        .trigger_key (trigger_key),
        .data        (sensor_l_d),
        .lv          (sensor_l_lv),
        .fv          (sensor_l_fv)
    );

    tb_sensor #(.EYE(1)) u_sensor_r (
        .pclk        (sensor_r_pclk),
        .trig        (sensor_r_trig),
        .trigger_key (trigger_key),
        .data        (sensor_r_d),
        .lv          (sensor_r_lv),
        .fv          (sensor_r_fv)
    );

    logic [7:0] bridge_d;

    tb_usb_host u_usb (
        .clkout (usb_clkout),
        .d_in   (bridge_d),
        .d_out  (usb_d),
        .d_oe   (`TB_USB_D_DRIVEN),
        .rxf_n  (usb_rxf_n),
        .txe_n  (usb_txe_n),
        .rd_n   (usb_rd_n),
        .wr_n   (usb_wr_n),
        .oe_n   (usb_oe_n)
    );

    assign usb_d = usb_oe_n ? 8'bz : bridge_d;

    tb_rgmii_pins u_phy (
        .txc    (rgmii_txc),
        .txd    (rgmii_txd),
        .tx_ctl (rgmii_tx_ctl)
    );

    // -----------------------------------------------------------------------
    // Triggers
    // -----------------------------------------------------------------------

    int triggers = 0;

    always @(posedge sensor_l_trig) begin
        trigger_key = tb_trigger(longint'($time));
        triggers++;
    end

    always @(sensor_l_trig or sensor_r_trig)
        #(1000) if (sensor_l_trig !== sensor_r_trig)
            tb_fail(longint'($time), "trigger: TRIG pins differ");

    // -----------------------------------------------------------------------
    // Register access
    // -----------------------------------------------------------------------

    localparam logic [15:0] USB_ID        = 16'h0000;
    localparam logic [15:0] USB_SCRATCH   = 16'h0008;
    localparam logic [15:0] SYS_SCRATCH   = 16'h1000;
    localparam logic [15:0] SYS_CONTROL   = 16'h1004;
    localparam logic [15:0] SYS_PERIOD    = 16'h1020;
    localparam logic [15:0] SYS_LATENCY   = 16'h1024;
    localparam logic [15:0] SYS_ENABLE    = 16'h1028;
    localparam logic [15:0] SYS_COUNT     = 16'h102C;
    localparam logic [15:0] TX_FORWARDED  = 16'h4040;
    localparam logic [15:0] PIX_GEOMETRY  = 16'h0020;
    localparam logic [15:0] PIX_L         = 16'h6000;
    localparam logic [15:0] PIX_R         = 16'h7000;

    task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
        byte unsigned status;

        u_usb.write(address, value, status);
        if (status != 8'h00)
            tb_fail(longint'($time), $sformatf("write of 0x%08x to 0x%04x: status %0d", value, address, status));
    endtask

    task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string name);
        logic [31:0]  value;
        byte unsigned status;

        u_usb.read(address, value, status);
        if (status != 8'h00 || value != expected)
            tb_fail(longint'($time), $sformatf("%s (0x%04x) reads 0x%08x with status %0d, expected 0x%08x", name,
                                               address, value, status, expected));
    endtask

    // -----------------------------------------------------------------------
    // Scenario
    // -----------------------------------------------------------------------

    // Times at the scale of the short frame, as in the subsystem testbench
    localparam longint FRAME_PS = longint'(TRIGGER_PERIOD) * 8000;
    localparam real    SCALE    = real'(FRAME_PS) / 16.6667e9;
    localparam longint US       = 1000000;

    int    seed = 1;
    string perturb = "";

    // The PLL outputs that leave on pins: SDRAM clock (CLKOS) and TXC
    // (CLKOS3), both 125 MHz, the SDRAM clock 180 degrees later
    task automatic check_clocks();
        realtime tx_edge, tx_period, sdram_edge;

        @(posedge rgmii_txc);
        tx_edge = $realtime;
        @(posedge rgmii_txc);
        tx_period = $realtime - tx_edge;
        tx_edge   = $realtime;
        @(posedge sdram_clk);
        sdram_edge = $realtime;
        if (tx_period != 8000.0 || sdram_edge - tx_edge != 4000.0)
            tb_fail(longint'($time), $sformatf("clocks: TXC period %.0f ps, SDRAM clock %.0f ps after TXC",
                                               tx_period, sdram_edge - tx_edge));
    endtask

    // The power-on count of the full-size netlist alone takes 10.5 ms, so
    // the wait is twice the count and never less than 50 us, which the PLL
    // lock and the domain releases of the short count need.
    localparam longint POWER_ON_PS = (longint'(1) << POWER_ON_BITS) * 40000;

    task automatic power_up();
        longint deadline;

        deadline = 2 * POWER_ON_PS > 50 * US ? 2 * POWER_ON_PS : 50 * US;
        while (board_status !== 1'b1 && longint'($time) < deadline)
            #(100000);
        if (board_status !== 1'b1) begin
            tb_fail(longint'($time), "board status stays low after power-on");
            return;
        end
        tb_note(longint'($time), "every domain out of reset");
        u_usb.checking = 1'b1;
        fork
            begin
                #(longint'(POWERUP_CYCLES + 1100) * 8000);
                sdram_lapse = 1'b0;
            end
        join_none
    endtask

    task automatic sensors_setup();
        u_sensor_l.width      = WIDTH;
        u_sensor_r.width      = WIDTH;
        u_sensor_l.height     = HEIGHT;
        u_sensor_r.height     = HEIGHT;
        u_sensor_l.line_total = WIDTH * 5 / 4;
        u_sensor_r.line_total = WIDTH * 5 / 4;
        u_sensor_l.latency    = int'(0.5e9 * SCALE / u_clk_pix_l.period_ps) - 3;
        u_sensor_r.latency    = int'(0.7e9 * SCALE / u_clk_pix_r.period_ps) - 3;
    endtask

    // One trigger, so one pair of frames, and its disparity frame on the
    // link compared with the model
    task automatic run_smoke();
        longint deadline;
        int     errors;

        power_up();
        check_clocks();
        sensors_setup();

        reg_check(USB_ID, 32'h4853_5052, "ID");
        reg_write(USB_SCRATCH, 32'h1234_5678);
        reg_check(USB_SCRATCH, 32'h1234_5678, "usb SCRATCH");
        reg_write(SYS_SCRATCH, 32'h0BAD_CAFE);
        reg_check(SYS_SCRATCH, 32'h0BAD_CAFE, "sys SCRATCH");

        reg_write(SYS_ENABLE, 0);
        reg_write(SYS_PERIOD, TRIGGER_PERIOD);
        reg_write(SYS_LATENCY, int'(64'd1500000 * TRIGGER_PERIOD / 2083333));
        reg_check(PIX_L + PIX_GEOMETRY, (HEIGHT << 16) | WIDTH, "left GEOMETRY");
        reg_check(PIX_R + PIX_GEOMETRY, (HEIGHT << 16) | WIDTH, "right GEOMETRY");
        tb_thresholds(1, 2);
        reg_write(SYS_CONTROL, 32'h4);
        reg_write(SYS_ENABLE, 1);
        wait (triggers >= 1);
        reg_write(SYS_ENABLE, 0);

        deadline = longint'($time) + 4 * FRAME_PS;
        while (tb_forwarded() < 1 && longint'($time) < deadline)
            #(US);
        #(FRAME_PS);

        reg_check(SYS_COUNT, tb_count(), "TRIGGER_COUNT");
        reg_check(TX_FORWARDED, tb_forwarded(), "PAIRS_FORWARDED");
        if (sdram_errors != 0)
            tb_fail(longint'($time), $sformatf("the SDRAM model reported %0d errors", sdram_errors));
        errors = tb_finish(longint'($time), "fpga_smoke", 1, 0);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    endtask

    // -----------------------------------------------------------------------
    // Progress
    // -----------------------------------------------------------------------

    // With +progress_us=N a line every N us of simulated time, so that a run
    // stopped from outside shows how far it got. Off by default.
    task automatic report_progress(input longint interval_us);
        string line;

        forever begin
            #(interval_us * US);
            line = $sformatf("progress: board status %b, %0d triggers, sensor frames %0d and %0d", board_status,
                             triggers, u_sensor_l.frames_started, u_sensor_r.frames_started);
            line = {line, $sformatf(", %0d packets, %0d status packets, open frame at row %0d, %0d frames forwarded",
                                    u_phy.u_receiver.frames, tb_status_packets(), tb_open_row(), tb_forwarded())};
            tb_note(longint'($time), line);
        end
    endtask

    initial begin
        longint limit_us, progress_us;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("perturb=%s", perturb));
        if (!$value$plusargs("limit_us=%d", limit_us))
            limit_us = 10 * FRAME_PS / US;
        void'($urandom(seed));
        tb_setup(WIDTH, HEIGHT, COARSE_DISP, seed, "texture", "", perturb);
        fork
            begin
                #(limit_us * US);
                tb_fail(longint'($time), $sformatf("scenario did not end within %0d us", limit_us));
                void'(tb_finish(longint'($time), "fpga_smoke", 0, 0));
                $display("FAIL: time limit");
                $finish;
            end
        join_none
        if ($value$plusargs("progress_us=%d", progress_us) && progress_us > 0)
            fork
                report_progress(progress_us);
            join_none
        run_smoke();
    end

endmodule
