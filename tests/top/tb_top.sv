// ===========================================================================
// tb_top.sv : subsystem testbench, clocks, pin models and scenarios
// ===========================================================================

`timescale 1ps / 1ps

`include "dut_parameters.svh"

module tb_top #(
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
    parameter int TRIGGER_PERIOD = 25000
);

    import "DPI-C" function void tb_setup(input int width, input int height, input int coarse_disp, input int seed,
                                          input string pattern, input string scenes, input string perturb);
    import "DPI-C" function void tb_thresholds(input int lr, input int median);
    import "DPI-C" function longint unsigned tb_trigger(input longint unsigned time_ps);
    import "DPI-C" function void tb_count_restart(input longint unsigned time_ps, input int unsigned count);
    import "DPI-C" function void tb_tx_reset(input longint unsigned time_ps);
    import "DPI-C" function void tb_tx_cut(input longint unsigned until_ps);
    import "DPI-C" function void tb_excuse(input longint unsigned from_ps, input longint unsigned to_ps);
    import "DPI-C" function void tb_fail(input longint unsigned time_ps, input string message);
    import "DPI-C" function void tb_note(input longint unsigned time_ps, input string message);
    import "DPI-C" function int tb_errors();
    import "DPI-C" function int tb_forwarded();
    import "DPI-C" function int unsigned tb_forwarded_count(input int index);
    import "DPI-C" function int tb_aborts();
    import "DPI-C" function int unsigned tb_abort_count(input int index);
    import "DPI-C" function int tb_pairs_whole();
    import "DPI-C" function int tb_status_packets();
    import "DPI-C" function int tb_frame_open();
    import "DPI-C" function int unsigned tb_count();
    import "DPI-C" function int tb_open_row();
    import "DPI-C" function int unsigned tb_open_count();
    import "DPI-C" function longint tb_status_after(input longint unsigned from_ps, input int mask);
    import "DPI-C" function longint tb_status_field(input int field);
    import "DPI-C" function int tb_finish(input longint unsigned time_ps, input string scenario,
                                          input int min_forwarded, input int step);
    import "DPI-C" function void tb_model_messages(input int count);
    import "DPI-C" function void tb_arp_expect(input longint unsigned mac, input int unsigned ip);
    import "DPI-C" function int tb_arp_replies();
    import "DPI-C" function longint tb_arp_answered(input int unsigned ip);
    import "DPI-C" function int tb_packets_between(input longint unsigned from_ps, input longint unsigned to_ps);
    import "DPI-C" function void tb_core_start(input longint unsigned time_ps, input int unsigned count);
    import "DPI-C" function int tb_data_delay_check(input int unsigned reference_count, input longint unsigned from_ps,
                                                    input longint unsigned to_ps, input longint allowance_ps);

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------

    // The PLL clocks start together when it locks, from one origin, as on
    // the FPGA.
    logic clk_osc, clk_sys, clk_sdram_phase, clk_core, clk_tx, clk_rx, clk_pix_l, clk_pix_r, clk_usb;

    tb_clock #(.PERIOD_PS(40000), .PHASE_PS(7300))             u_clk_osc   (.clk(clk_osc));
    tb_clock #(.PERIOD_PS(8000), .RUNNING(0))                  u_clk_sys   (.clk(clk_sys));
    tb_clock #(.PERIOD_PS(8000), .PHASE_PS(4000), .RUNNING(0)) u_clk_phase (.clk(clk_sdram_phase));
    tb_clock #(.PERIOD_PS(20000), .RUNNING(0))                 u_clk_core  (.clk(clk_core));
    tb_clock #(.PERIOD_PS(8000), .RUNNING(0))                  u_clk_tx    (.clk(clk_tx));
    tb_clock #(.PERIOD_PS(17857), .PHASE_PS(3100)) u_clk_pix_l (.clk(clk_pix_l));
    tb_clock #(.PERIOD_PS(17391), .PHASE_PS(900)) u_clk_pix_r (.clk(clk_pix_r));

    // -----------------------------------------------------------------------
    // Reset sources and board
    // -----------------------------------------------------------------------

    logic por_n       = 1'b1;
    logic pll_lock    = 1'b1;
    logic board_rst_n = 1'b1;
    logic status;

    always @(posedge pll_lock) begin
        u_clk_sys.running   = 1'b1;
        u_clk_phase.running = 1'b1;
        u_clk_core.running  = 1'b1;
        u_clk_tx.running    = 1'b1;
    end

    // -----------------------------------------------------------------------
    // Pins
    // -----------------------------------------------------------------------

    logic [7:0]  pix_l_data, pix_r_data;
    logic        pix_l_lv, pix_l_fv, pix_r_lv, pix_r_fv;
    logic        pix_l_trig, pix_r_trig;
    logic        i2c_scl_low, i2c_sda_low, i2c_scl, i2c_sda;
    logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    logic [31:0] sdram_dq_out, sdram_dq_in, model_dq;
    logic        sdram_dq_oe, model_dq_driven;
    logic [3:0]  txd_rise, txd_fall;
    logic        txctl_rise, txctl_fall;
    logic        phy_mdc, phy_mdio_out, phy_mdio_oe, phy_rst_n, phy_mdio;
    logic [3:0]  rxd_rise, rxd_fall;
    logic        rxctl_rise, rxctl_fall;
    logic [7:0]  usb_d_in, usb_d_out;
    logic        usb_d_oe, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;

    // -----------------------------------------------------------------------
    // Device under test
    // -----------------------------------------------------------------------

    hussar_subsystem #(
        `TB_DUT_PARAMETERS
    ) dut (
        .clk_osc          (clk_osc),
        .clk_usb          (clk_usb),
        .clk_sys          (clk_sys),
        .clk_sdram_phase  (clk_sdram_phase),
        .clk_core         (clk_core),
        .clk_tx           (clk_tx),
        .clk_rx           (clk_rx),
        .clk_pix_l        (clk_pix_l),
        .clk_pix_r        (clk_pix_r),
        .por_n            (por_n),
        .pll_lock         (pll_lock),
        .board_rst_n      (board_rst_n),
        .pix_l_data       (pix_l_data),
        .pix_l_lv         (pix_l_lv),
        .pix_l_fv         (pix_l_fv),
        .pix_l_trig       (pix_l_trig),
        .pix_r_data       (pix_r_data),
        .pix_r_lv         (pix_r_lv),
        .pix_r_fv         (pix_r_fv),
        .pix_r_trig       (pix_r_trig),
        .i2c_scl_in       (i2c_scl),
        .i2c_scl_low      (i2c_scl_low),
        .i2c_sda_in       (i2c_sda),
        .i2c_sda_low      (i2c_sda_low),
        .sdram_cke        (sdram_cke),
        .sdram_cs_n       (sdram_cs_n),
        .sdram_ras_n      (sdram_ras_n),
        .sdram_cas_n      (sdram_cas_n),
        .sdram_we_n       (sdram_we_n),
        .sdram_ba         (sdram_ba),
        .sdram_a          (sdram_a),
        .sdram_dqm        (sdram_dqm),
        .sdram_dq_out     (sdram_dq_out),
        .sdram_dq_oe      (sdram_dq_oe),
        .sdram_dq_in      (sdram_dq_in),
        .rgmii_txd_rise   (txd_rise),
        .rgmii_txd_fall   (txd_fall),
        .rgmii_txctl_rise (txctl_rise),
        .rgmii_txctl_fall (txctl_fall),
        .rgmii_rxd_rise   (rxd_rise),
        .rgmii_rxd_fall   (rxd_fall),
        .rgmii_rxctl_rise (rxctl_rise),
        .rgmii_rxctl_fall (rxctl_fall),
        .phy_mdc          (phy_mdc),
        .phy_mdio_in      (phy_mdio),
        .phy_mdio_out     (phy_mdio_out),
        .phy_mdio_oe      (phy_mdio_oe),
        .phy_rst_n        (phy_rst_n),
        .usb_d_in         (usb_d_in),
        .usb_d_out        (usb_d_out),
        .usb_d_oe         (usb_d_oe),
        .usb_rxf_n        (usb_rxf_n),
        .usb_txe_n        (usb_txe_n),
        .usb_rd_n         (usb_rd_n),
        .usb_wr_n         (usb_wr_n),
        .usb_oe_n         (usb_oe_n),
        .status           (status)
    );

    // -----------------------------------------------------------------------
    // SDRAM
    // -----------------------------------------------------------------------

    // The device samples on the clk_sys edge that ends each command cycle,
    // the convention of the controller's own testbench.
    logic        sdram_lapse = 1'b1;
    logic        sdram_clock;
    logic        sdram_clock_on = 1'b0;
    int          sdram_clock_count = 0;

    // The first clk_sys edges meet the random initial state before the
    // asynchronous reset has had an event to act on, so the device clock
    // starts four cycles later.
    always @(negedge clk_sys)
        if (sdram_clock_count < 4)
            sdram_clock_count++;
        else
            sdram_clock_on <= 1'b1;

    assign sdram_clock = clk_sys && sdram_clock_on;
    logic [15:0] sdram_fired;
    int          sdram_errors;
    logic [31:0] dq_noise = 32'hC3A5_0F96;

    sdram_model #(
        .POWERUP_CYCLES (POWERUP_CYCLES),
        .TABLE_BITS     (20)
    ) u_sdram (
        .clk           (sdram_clock),
        .cke           (sdram_cke),
        .cs_n          (sdram_cs_n),
        .ras_n         (sdram_ras_n),
        .cas_n         (sdram_cas_n),
        .we_n          (sdram_we_n),
        .ba            (sdram_ba),
        .a             (sdram_a),
        .dqm           (sdram_dqm),
        .dq_in         (sdram_dq_out),
        .dq_in_driven  (sdram_dq_oe),
        .dq_out        (model_dq),
        .dq_out_driven (model_dq_driven),
        .lapse_allowed (sdram_lapse),
        .clear         (1'b0),
        .fired         (sdram_fired),
        .errors        (sdram_errors)
    );

    always @(posedge clk_sys)
        dq_noise <= {dq_noise[30:0], dq_noise[31] ^ dq_noise[28]};

    assign sdram_dq_in = model_dq_driven ? model_dq : dq_noise;

    // Stall load on the SDRAM. Saturating read bursts are forced onto
    // client 4, the host block read, which no scenario uses while the load
    // is on. They take bus time from the capture, replay and trace writer
    // clients, as a block read running at once with them would, and change
    // no word of the memory. Verilator follows a forced expression only one
    // edge late, so each change is forced as a constant, on the falling
    // edge. The request stays up through the cycle of req_ready, and the
    // port is released to the block read engine between bursts.
    bit     sdram_load = 1'b0;
    bit     load_valid = 1'b0;
    bit     load_taken = 1'b0;
    int     load_bank  = 0;
    longint load_grants = 0;

    // The planted fault "load" puts the bursts on client 3 instead, the
    // trace writer's port, as before the trace unit existed
    bit     load_on_trace = 1'b0;

    always @(negedge clk_sys) begin
        if (load_taken) begin
            load_valid = 1'b0;
            load_taken = 1'b0;
            load_grants++;
            if (load_on_trace) begin
                release dut.sdram_req_valid[3];
                release dut.sdram_req_addr[3];
            end else begin
                release dut.sdram_req_valid[4];
                release dut.sdram_req_addr[4];
            end
        end else if (load_valid && (load_on_trace ? dut.sdram_req_ready[3] : dut.sdram_req_ready[4]) === 1'b1) begin
            load_taken = 1'b1;
        end else if (!load_valid && sdram_load) begin
            load_valid = 1'b1;
            load_bank  = (load_bank + 1) % 4;
            if (load_on_trace) begin
                case (load_bank)
                    0: force dut.sdram_req_addr[3] = 19'd49152;
                    1: force dut.sdram_req_addr[3] = 19'd49168;
                    2: force dut.sdram_req_addr[3] = 19'd49184;
                    default: force dut.sdram_req_addr[3] = 19'd49200;
                endcase
                force dut.sdram_req_valid[3] = 1'b1;
            end else begin
                case (load_bank)
                    0: force dut.sdram_req_addr[4] = 19'd49152;
                    1: force dut.sdram_req_addr[4] = 19'd49168;
                    2: force dut.sdram_req_addr[4] = 19'd49184;
                    default: force dut.sdram_req_addr[4] = 19'd49200;
                endcase
                force dut.sdram_req_valid[4] = 1'b1;
            end
        end
    end

    // Waits until no forced burst is pending, so that the block read
    // engine owns its port again
    task automatic sdram_load_off();
        sdram_load = 1'b0;
        while (load_valid)
            @(negedge clk_sys);
        @(negedge clk_sys);
    endtask

    // No command may reach the device while clk_sdram_phase is held in
    // reset. The scenario marks the hold, since the testbench sees no
    // domain reset directly.
    bit     phase_hold = 1'b0;
    longint phase_hold_commands = 0;

    always @(posedge clk_sys)
        if (phase_hold && sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111)
            phase_hold_commands++;

    // -----------------------------------------------------------------------
    // Sensors
    // -----------------------------------------------------------------------

    longint unsigned trigger_key = 0;

    tb_sensor #(.EYE(0)) u_sensor_l (
        .pclk        (clk_pix_l),
        .trig        (pix_l_trig),
        .trigger_key (trigger_key),
        .data        (pix_l_data),
        .lv          (pix_l_lv),
        .fv          (pix_l_fv)
    );

    tb_sensor #(.EYE(1)) u_sensor_r (
        .pclk        (clk_pix_r),
        .trig        (pix_r_trig),
        .trigger_key (trigger_key),
        .data        (pix_r_data),
        .lv          (pix_r_lv),
        .fv          (pix_r_fv)
    );

    // -----------------------------------------------------------------------
    // Host and link
    // -----------------------------------------------------------------------

    tb_usb_host u_usb (
        .clkout (clk_usb),
        .d_in   (usb_d_in),
        .d_out  (usb_d_out),
        .d_oe   (usb_d_oe),
        .rxf_n  (usb_rxf_n),
        .txe_n  (usb_txe_n),
        .rd_n   (usb_rd_n),
        .wr_n   (usb_wr_n),
        .oe_n   (usb_oe_n)
    );

    tb_rgmii_rx u_phy (
        .txc        (clk_tx),
        .txd_rise   (txd_rise),
        .txd_fall   (txd_fall),
        .txctl_rise (txctl_rise),
        .txctl_fall (txctl_fall)
    );

    // -----------------------------------------------------------------------
    // Sensor I2C, PHY management and PHY receive side
    // -----------------------------------------------------------------------

    // Both sensors share the bus with the master
    logic [1:0]  sensor_scl_low, sensor_sda_low;
    int          i2c_mode_khz = 100;
    int          i2c_transactions [2];
    int          i2c_violations [2];
    logic [15:0] i2c_fired [2];

    // A device that holds a line low against the master, set by the scenario
    logic        i2c_hold_scl = 1'b0;
    logic        i2c_hold_sda = 1'b0;

    tb_i2c_bus #(.DRIVERS(3), .RISE_PS(300000)) u_i2c_bus (
        .scl_low      ({sensor_scl_low, i2c_scl_low}),
        .sda_low      ({sensor_sda_low, i2c_sda_low}),
        .hold_scl_low (i2c_hold_scl),
        .hold_sda_low (i2c_hold_sda),
        .scl          (i2c_scl),
        .sda          (i2c_sda)
    );

    tb_i2c_sensor #(.ADDRESS(7'h10), .CHIP_ID(16'h0219), .NAME("left sensor")) u_i2c_l (
        .scl          (i2c_scl),
        .sda          (i2c_sda),
        .scl_low      (sensor_scl_low[0]),
        .sda_low      (sensor_sda_low[0]),
        .mode_khz     (i2c_mode_khz),
        .transactions (i2c_transactions[0]),
        .violations   (i2c_violations[0]),
        .fired        (i2c_fired[0])
    );

    tb_i2c_sensor #(.ADDRESS(7'h36), .CHIP_ID(16'h5640), .NAME("right sensor")) u_i2c_r (
        .scl          (i2c_scl),
        .sda          (i2c_sda),
        .scl_low      (sensor_scl_low[1]),
        .sda_low      (sensor_sda_low[1]),
        .mode_khz     (i2c_mode_khz),
        .transactions (i2c_transactions[1]),
        .violations   (i2c_violations[1]),
        .fired        (i2c_fired[1])
    );

    bit          phy_present = 1'b1;
    int          mdio_frames;
    int          mdio_violations;
    logic [15:0] mdio_fired;

    tb_mdio_phy #(.PHY_ADDRESS(5'd1)) u_mdio (
        .mdc        (phy_mdc),
        .mdio_out   (phy_mdio_out),
        .mdio_oe    (phy_mdio_oe),
        .rst_n      (phy_rst_n),
        .present    (phy_present),
        .mdio       (phy_mdio),
        .frames     (mdio_frames),
        .violations (mdio_violations),
        .fired      (mdio_fired)
    );

    int rx_ppm      = 0;
    bit rx_clock_on = 1'b1;

    tb_rgmii_source #(.PHASE_PS(1700)) u_rx (
        .ppm        (rx_ppm),
        .clock_on   (rx_clock_on),
        .clk_rx     (clk_rx),
        .rxd_rise   (rxd_rise),
        .rxd_fall   (rxd_fall),
        .rxctl_rise (rxctl_rise),
        .rxctl_fall (rxctl_fall)
    );

    // -----------------------------------------------------------------------
    // Model checks
    // -----------------------------------------------------------------------

    // Every violation that a model reports fails the scenario, except the
    // checks that a scenario names in the excuse mask of that model for
    // an event that breaks the bus on purpose, such as a reset mid-byte.
    // The models print their first 20 violations each as $error, and the
    // simulation loop counts those messages apart from any other.
    int          model_seen [3] = '{0, 0, 0};
    logic [15:0] model_excused [3] = '{16'h0, 16'h0, 16'h0};
    int          model_excused_count [3] = '{0, 0, 0};

    task automatic model_report(input int index, input string name, input int violations, input logic [15:0] fired);
        int          added, printed;
        logic [15:0] unexpected;

        added = violations - model_seen[index];
        if (added <= 0)
            return;
        printed = (violations < 20 ? violations : 20) - (model_seen[index] < 20 ? model_seen[index] : 20);
        model_seen[index] = violations;
        tb_model_messages(printed);
        unexpected = fired & ~model_excused[index];
        if (unexpected != 0)
            tb_fail(longint'($time), $sformatf("%s: %0d model violations, checks 0x%04x fired", name, added, fired));
        else begin
            model_excused_count[index] += added;
            tb_note(longint'($time), $sformatf("%s: %0d model violations of excused checks 0x%04x", name, added,
                                               fired));
        end
        case (index)
            0:       u_i2c_l.clear_fired();
            1:       u_i2c_r.clear_fired();
            default: u_mdio.clear_fired();
        endcase
    endtask

    // The device pins hold their random initial state until the power-on
    // reset, so the models check from the end of power-on, as the USB host
    // model does.
    initial begin
        u_i2c_l.checking = 1'b0;
        u_i2c_r.checking = 1'b0;
        u_mdio.checking  = 1'b0;
    end

    always @(i2c_violations[0]) model_report(0, "i2c left sensor 0x10", i2c_violations[0], i2c_fired[0]);
    always @(i2c_violations[1]) model_report(1, "i2c right sensor 0x36", i2c_violations[1], i2c_fired[1]);
    always @(mdio_violations)   model_report(2, "mdio phy 1", mdio_violations, mdio_fired);

    // -----------------------------------------------------------------------
    // Trigger monitor
    // -----------------------------------------------------------------------

    // Both TRIG pins rise together and stay high for PULSE_CYCLES. Every
    // rise is a trigger whose count the testbench keeps as the design does.
    logic    trig_l_before = 1'b0, trig_r_before = 1'b0;
    int      trig_high = 0;
    longint  trig_cycle = 0, trig_last = -1;
    int      triggers = 0;
    int      expect_period = 0;
    bit      trig_cut = 1'b0;
    bit      trig_hold = 1'b0;
    longint  trig_times[$];
    event    trigger_seen;

    always @(posedge clk_sys) begin
        trig_cycle++;
        if (pix_l_trig !== trig_l_before || pix_r_trig !== trig_r_before)
            if (pix_l_trig !== pix_r_trig)
                tb_fail(longint'($time), $sformatf("trigger: TRIG pins differ, left %b right %b", pix_l_trig,
                                                   pix_r_trig));
        if (pix_l_trig === 1'b1 && trig_l_before !== 1'b1) begin
            trigger_key = tb_trigger(longint'($time));
            if (expect_period != 0 && trig_last >= 0 && trig_cycle - trig_last != expect_period)
                tb_fail(longint'($time), $sformatf("trigger: %0d cycles after the one before, expected %0d",
                                                   trig_cycle - trig_last, expect_period));
            trig_last = trig_cycle;
            trig_times.push_back(longint'($time));
            triggers++;
            ->trigger_seen;
            trig_high = 0;
            trig_cut  = 1'b0;
        end
        if (pix_l_trig === 1'b1)
            trig_high++;
        if (pix_l_trig !== 1'b1 && trig_l_before === 1'b1 && trig_high != PULSE_CYCLES && !trig_cut &&
            !trig_hold)
            tb_fail(longint'($time), $sformatf("trigger: TRIG high for %0d cycles, expected %0d", trig_high,
                                               PULSE_CYCLES));
        trig_l_before = pix_l_trig;
        trig_r_before = pix_r_trig;
    end

    // -----------------------------------------------------------------------
    // Core frame starts
    // -----------------------------------------------------------------------

    // The core takes THRESHOLDS as it starts a frame, which the checker
    // needs when they change while frames flow
    always @(posedge clk_core)
        if (dut.replay_frame_start === 1'b1)
            tb_core_start(longint'($time), dut.replay_frame_count);

    // -----------------------------------------------------------------------
    // Scenarios
    // -----------------------------------------------------------------------

    `include "scenarios.svh"
    `include "scenarios_regs.svh"
    `include "scenarios_link.svh"
    `include "scenarios_loss.svh"
    `include "scenarios_loss_reset.svh"
    `include "scenarios_host_gap.svh"

endmodule
