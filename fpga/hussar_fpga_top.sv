// ===========================================================================
// hussar_fpga_top.sv : ECP5 top level, clocks and I/O cells
// ===========================================================================

module hussar_fpga_top (
    // Oscillator and board
    input  logic        osc_clk,
    input  logic        board_rst_n,
    output logic        board_status,

    // Left sensor
    input  logic        sensor_l_pclk,
    input  logic [7:0]  sensor_l_d,
    input  logic        sensor_l_lv,
    input  logic        sensor_l_fv,
    output logic        sensor_l_trig,

    // Right sensor
    input  logic        sensor_r_pclk,
    input  logic [7:0]  sensor_r_d,
    input  logic        sensor_r_lv,
    input  logic        sensor_r_fv,
    output logic        sensor_r_trig,

    // Sensor I2C
    inout  wire         sensor_scl,
    inout  wire         sensor_sda,

    // SDRAM
    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq,

    // RGMII and PHY management
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        phy_mdc,
    inout  wire         phy_mdio,
    output logic        phy_rst_n,

    // USB FIFO bridge
    input  logic        usb_clkout,
    inout  wire  [7:0]  usb_d,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n
);

    // -----------------------------------------------------------------------
    // Sizes
    // -----------------------------------------------------------------------

    // The full-size values, which only a testbench overrides. They are
    // declared here rather than in a parameter list, because the constraint
    // check reads the port list of the module header.
    parameter int WIDTH          = 1280;
    parameter int HEIGHT         = 800;
    parameter int COARSE_DISP    = 70;
    parameter int LINE_CYCLES    = 2000;
    parameter int BLANK_LINES    = 33;
    parameter int POWERUP_CYCLES = 25000;
    parameter int CLOCK_TIMEOUT  = 8000;
    parameter int LINE_TIMEOUT   = 6400;
    parameter int PULSE_CYCLES   = 125;
    parameter int STATUS_TIMEOUT = 1 << 22;
    parameter int POWER_ON_BITS  = 18;

    // Host request gap limit in clk_usb cycles
    parameter int REQUEST_GAP_CYCLES = 1 << 20;

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------

    logic clk_sys, clk_sdram_phase, clk_core, clk_tx;
    logic pll_lock;

    // The loop filter attributes take the values that the vendor PLL
    // generator writes. CLKOS is set 180 degrees after CLKOP, so the SDRAM
    // clock edge falls between two clk_sys edges.
    /* verilator lint_off PINCONNECTEMPTY */
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .CLKI_DIV        (1),
        .CLKFB_DIV       (5),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (4),
        .CLKOP_CPHASE    (3),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (4),
        .CLKOS_CPHASE    (5),
        .CLKOS_FPHASE    (0),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS2_DIV      (10),
        .CLKOS2_CPHASE   (9),
        .CLKOS2_FPHASE   (0),
        .CLKOS3_ENABLE   ("ENABLED"),
        .CLKOS3_DIV      (4),
        .CLKOS3_CPHASE   (3),
        .CLKOS3_FPHASE   (0),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED")
    ) u_pll (
        .CLKI         (osc_clk),
        .CLKFB        (clk_sys),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (clk_sys),
        .CLKOS        (clk_sdram_phase),
        .CLKOS2       (clk_core),
        .CLKOS3       (clk_tx),
        .LOCK         (pll_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // -----------------------------------------------------------------------
    // Power-on
    // -----------------------------------------------------------------------

    // Configuration clears the counter, and the PHY needs its reset for at
    // least 10 ms after power-up, which 2^18 oscillator cycles cover. Only
    // a testbench shortens the count.
    logic [POWER_ON_BITS:0] power_count;
    logic                   por_n;

    initial power_count = '0;

    always_ff @(posedge osc_clk)
        if (!power_count[POWER_ON_BITS])
            power_count <= power_count + 1'b1;

    assign por_n = power_count[POWER_ON_BITS];

    // -----------------------------------------------------------------------
    // Sensor input registers
    // -----------------------------------------------------------------------

    logic [7:0] pix_l_data, pix_r_data;
    logic       pix_l_lv, pix_l_fv, pix_r_lv, pix_r_fv;

    always_ff @(posedge sensor_l_pclk) begin
        pix_l_data <= sensor_l_d;
        pix_l_lv   <= sensor_l_lv;
        pix_l_fv   <= sensor_l_fv;
    end

    always_ff @(posedge sensor_r_pclk) begin
        pix_r_data <= sensor_r_d;
        pix_r_lv   <= sensor_r_lv;
        pix_r_fv   <= sensor_r_fv;
    end

    // -----------------------------------------------------------------------
    // Sensor I2C
    // -----------------------------------------------------------------------

    logic scl_in, scl_low, sda_in, sda_low;

    BB u_scl (.I(1'b0), .T(!scl_low), .O(scl_in), .B(sensor_scl));
    BB u_sda (.I(1'b0), .T(!sda_low), .O(sda_in), .B(sensor_sda));

    // -----------------------------------------------------------------------
    // SDRAM
    // -----------------------------------------------------------------------

    logic [31:0] sdram_dq_out, sdram_dq_in;
    logic        sdram_dq_oe;

    ODDRX1F u_sdram_clk (
        .SCLK (clk_sdram_phase),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sdram_clk)
    );

    for (genvar i = 0; i < 32; i++) begin : g_sdram_dq
        BB u_dq (.I(sdram_dq_out[i]), .T(!sdram_dq_oe), .O(sdram_dq_in[i]), .B(sdram_dq[i]));
    end

    // -----------------------------------------------------------------------
    // RGMII transmit
    // -----------------------------------------------------------------------

    logic [3:0] txd_rise, txd_fall;
    logic       txctl_rise, txctl_fall;

    ODDRX1F u_txc (
        .SCLK (clk_tx),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (rgmii_txc)
    );

    ODDRX1F u_tx_ctl (
        .SCLK (clk_tx),
        .RST  (1'b0),
        .D0   (txctl_rise),
        .D1   (txctl_fall),
        .Q    (rgmii_tx_ctl)
    );

    for (genvar i = 0; i < 4; i++) begin : g_txd
        ODDRX1F u_txd (
            .SCLK (clk_tx),
            .RST  (1'b0),
            .D0   (txd_rise[i]),
            .D1   (txd_fall[i]),
            .Q    (rgmii_txd[i])
        );
    end

    // -----------------------------------------------------------------------
    // RGMII receive
    // -----------------------------------------------------------------------

    // RX_DELAY taps on the data inputs offset the insertion delay of the RXC
    // clock tree, as the receive budget of the interface document derives.
    localparam int RX_DELAY = 30;

    logic [4:0] rx_pins, rx_delayed, rx_rise, rx_fall;

    assign rx_pins = {rgmii_rx_ctl, rgmii_rxd};

    for (genvar i = 0; i < 5; i++) begin : g_rx
        (* keep *)
        DELAYG #(
            .DEL_MODE  ("USER_DEFINED"),
            .DEL_VALUE (RX_DELAY)
        ) u_delay (
            .A (rx_pins[i]),
            .Z (rx_delayed[i])
        );

        (* keep *)
        IDDRX1F u_iddr (
            .D    (rx_delayed[i]),
            .SCLK (rgmii_rxc),
            .RST  (1'b0),
            .Q0   (rx_rise[i]),
            .Q1   (rx_fall[i])
        );
    end

    // -----------------------------------------------------------------------
    // PHY management
    // -----------------------------------------------------------------------

    logic mdio_in, mdio_out, mdio_oe;

    BB u_mdio (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(phy_mdio));

    // -----------------------------------------------------------------------
    // USB FIFO bridge
    // -----------------------------------------------------------------------

    // The inputs pass a fixed delay in their input cells, because the
    // bridge's shortest clock-to-out is less than the CLKOUT tree delay
    // (section 7.4 of the interface document).
    localparam int USB_DELAY = 80;

    logic [7:0] usb_d_out, usb_d_pin, usb_d_in;
    logic       usb_d_oe, usb_rxf_delayed, usb_txe_delayed;

    for (genvar i = 0; i < 8; i++) begin : g_usb_d
        BB u_d (.I(usb_d_out[i]), .T(!usb_d_oe), .O(usb_d_pin[i]), .B(usb_d[i]));

        DELAYG #(
            .DEL_MODE  ("USER_DEFINED"),
            .DEL_VALUE (USB_DELAY)
        ) u_delay (
            .A (usb_d_pin[i]),
            .Z (usb_d_in[i])
        );
    end

    DELAYG #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (USB_DELAY)
    ) u_rxf_delay (
        .A (usb_rxf_n),
        .Z (usb_rxf_delayed)
    );

    DELAYG #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (USB_DELAY)
    ) u_txe_delay (
        .A (usb_txe_n),
        .Z (usb_txe_delayed)
    );

    // -----------------------------------------------------------------------
    // Subsystem
    // -----------------------------------------------------------------------

    hussar_subsystem #(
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

        .REQUEST_GAP_CYCLES (REQUEST_GAP_CYCLES)
    ) u_subsystem (
        .clk_osc          (osc_clk),
        .clk_usb          (usb_clkout),
        .clk_sys          (clk_sys),
        .clk_sdram_phase  (clk_sdram_phase),
        .clk_core         (clk_core),
        .clk_tx           (clk_tx),
        .clk_rx           (rgmii_rxc),
        .clk_pix_l        (sensor_l_pclk),
        .clk_pix_r        (sensor_r_pclk),
        .por_n            (por_n),
        .pll_lock         (pll_lock),
        .board_rst_n      (board_rst_n),
        .pix_l_data       (pix_l_data),
        .pix_l_lv         (pix_l_lv),
        .pix_l_fv         (pix_l_fv),
        .pix_l_trig       (sensor_l_trig),
        .pix_r_data       (pix_r_data),
        .pix_r_lv         (pix_r_lv),
        .pix_r_fv         (pix_r_fv),
        .pix_r_trig       (sensor_r_trig),
        .i2c_scl_in       (scl_in),
        .i2c_scl_low      (scl_low),
        .i2c_sda_in       (sda_in),
        .i2c_sda_low      (sda_low),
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
        .rgmii_rxd_rise   (rx_rise[3:0]),
        .rgmii_rxd_fall   (rx_fall[3:0]),
        .rgmii_rxctl_rise (rx_rise[4]),
        .rgmii_rxctl_fall (rx_fall[4]),
        .phy_mdc          (phy_mdc),
        .phy_mdio_in      (mdio_in),
        .phy_mdio_out     (mdio_out),
        .phy_mdio_oe      (mdio_oe),
        .phy_rst_n        (phy_rst_n),
        .usb_d_in         (usb_d_in),
        .usb_d_out        (usb_d_out),
        .usb_d_oe         (usb_d_oe),
        .usb_rxf_n        (usb_rxf_delayed),
        .usb_txe_n        (usb_txe_delayed),
        .usb_rd_n         (usb_rd_n),
        .usb_wr_n         (usb_wr_n),
        .usb_oe_n         (usb_oe_n),
        .status           (board_status)
    );

endmodule
