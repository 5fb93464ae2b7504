// ===========================================================================
// rst_ctrl.sv : filtered, registered per-domain reset requests
// ===========================================================================

module rst_ctrl #(
    parameter int LOCK_LOSS_CYCLES   = 32,
    parameter int LOCK_STABLE_CYCLES = 256,
    parameter int BOARD_MIN_CYCLES   = 32,
    parameter int RELEASE_STEP       = 4,
    parameter int SELF_CYCLES        = 8
) (
    input  logic       clk_osc,
    input  logic       por_n,
    input  logic       pll_lock,
    input  logic       board_rst_n,
    input  logic [7:0] sw_reset,

    input  logic       clk_usb,
    input  logic       clk_sys,
    input  logic       clk_sdram_phase,
    input  logic       clk_core,
    input  logic       clk_tx,
    input  logic       clk_rx,
    input  logic       clk_pix_l,
    input  logic       clk_pix_r,

    output logic       usb_rst_n,
    output logic       sys_rst_n,
    output logic       sdram_rst_n,
    output logic       core_rst_n,
    output logic       tx_rst_n,
    output logic       rx_rst_n,
    output logic       pix_l_rst_n,
    output logic       pix_r_rst_n,
    output logic [7:0] domain_rst_n,
    output logic       sys_por_rst_n
);

    localparam int FILTER_MAX = (LOCK_STABLE_CYCLES > LOCK_LOSS_CYCLES) ?
                                ((LOCK_STABLE_CYCLES > BOARD_MIN_CYCLES) ? LOCK_STABLE_CYCLES : BOARD_MIN_CYCLES) :
                                ((LOCK_LOSS_CYCLES > BOARD_MIN_CYCLES) ? LOCK_LOSS_CYCLES : BOARD_MIN_CYCLES);
    localparam int FW         = $clog2(FILTER_MAX + 1);
    localparam int LAST_STAGE = 4;
    localparam int RELEASE_END = LAST_STAGE * RELEASE_STEP;
    localparam int RW         = $clog2(RELEASE_END + 1);
    localparam int SW         = $clog2(SELF_CYCLES + 1);

    // Release stage per domain, three bits each, index as domain_rst_n
    localparam logic [23:0] STAGE = {3'd3, 3'd3, 3'd2, 3'd2, 3'd1, 3'd0, 3'd0, 3'd4};

    // ---------------------------------------------------------------------
    // Oscillator domain reset and input synchronizers
    // ---------------------------------------------------------------------

    logic osc_rst_n;

    cdc_reset_sync u_osc_sync (
        .clk    (clk_osc),
        .arst_n (por_n),
        .rst_n  (osc_rst_n)
    );

    logic lock_seen, board_seen_n;

    cdc_bit_sync #(.WIDTH(2), .RESET_VALUE(2'b10)) u_pin_sync (
        .clk   (clk_osc),
        .rst_n (osc_rst_n),
        .d     ({board_rst_n, pll_lock}),
        .q     ({board_seen_n, lock_seen})
    );

    // Host requests. The self reset of the usb domain is decoded from
    // several usb registers, so it is registered there before it crosses.
    logic       self_request;
    logic [7:1] host_seen;
    logic       self_seen;

    always_ff @(posedge clk_usb or negedge usb_rst_n) begin
        if (!usb_rst_n) self_request <= 1'b0;
        else            self_request <= sw_reset[0];
    end

    cdc_bit_sync #(.WIDTH(8)) u_host_sync (
        .clk   (clk_osc),
        .rst_n (osc_rst_n),
        .d     ({sw_reset[7:1], self_request}),
        .q     ({host_seen, self_seen})
    );

    // ---------------------------------------------------------------------
    // Lock and board reset filters
    // ---------------------------------------------------------------------

    // Each filter changes its output only after its input has held the
    // other level for a whole window, so a short pulse on either pin
    // resets nothing.
    logic          lock_good;
    logic [FW-1:0] lock_count;
    logic          board_held;
    logic [FW-1:0] board_count;

    wire [FW-1:0] lock_window = lock_good ? FW'(LOCK_LOSS_CYCLES - 1) : FW'(LOCK_STABLE_CYCLES - 1);

    always_ff @(posedge clk_osc or negedge osc_rst_n) begin
        if (!osc_rst_n) begin
            lock_good  <= 1'b0;
            lock_count <= '0;
        end else if (lock_seen == lock_good) begin
            lock_count <= '0;
        end else if (lock_count == lock_window) begin
            lock_good  <= lock_seen;
            lock_count <= '0;
        end else begin
            lock_count <= lock_count + 1'b1;
        end
    end

    always_ff @(posedge clk_osc or negedge osc_rst_n) begin
        if (!osc_rst_n) begin
            board_held  <= 1'b0;
            board_count <= '0;
        end else if (board_seen_n != board_held) begin
            board_count <= '0;
        end else if (board_count == FW'(BOARD_MIN_CYCLES - 1)) begin
            board_held  <= !board_seen_n;
            board_count <= '0;
        end else begin
            board_count <= board_count + 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    // Release sequence
    // ---------------------------------------------------------------------

    logic          hard;
    logic          unlocked;
    logic [RW-1:0] release_count;

    always_ff @(posedge clk_osc or negedge osc_rst_n) begin
        if (!osc_rst_n) begin
            hard          <= 1'b1;
            unlocked      <= 1'b1;
            release_count <= '0;
        end else begin
            hard     <= !lock_good || board_held;
            unlocked <= !lock_good;
            if (hard)
                release_count <= '0;
            else if (release_count != RW'(RELEASE_END))
                release_count <= release_count + 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    // Self reset hold of the usb domain
    // ---------------------------------------------------------------------

    logic          self_seen_last;
    logic [SW-1:0] self_count;

    always_ff @(posedge clk_osc or negedge osc_rst_n) begin
        if (!osc_rst_n) begin
            self_seen_last <= 1'b0;
            self_count     <= '0;
        end else begin
            self_seen_last <= self_seen;
            if (self_seen && !self_seen_last)
                self_count <= SW'(SELF_CYCLES);
            else if (self_count != '0)
                self_count <= self_count - 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    // Domain requests and synchronizers
    // ---------------------------------------------------------------------

    logic [7:0] host_hold;
    logic [7:0] domain_clk;

    assign host_hold  = {host_seen, self_count != '0};
    assign domain_clk = {clk_pix_r, clk_pix_l, clk_rx, clk_tx,
                         clk_core, clk_sdram_phase, clk_sys, clk_usb};

    // request is the only driver of its synchronizer's reset and has no
    // logic behind it, so the floorplan script can move it beside the
    // synchronizer after placement. It is held active high, which the
    // register's async reset pin takes without an inverter. The routed
    // delay between the two is the crossing that the check bounds.
    for (genvar i = 0; i < 8; i++) begin : g_domain
        logic request_next;
        logic stage_open;
        (* keep *) logic request;

        if (STAGE[3*i +: 3] == 3'd0) begin : g_first
            assign stage_open = 1'b1;
        end else begin : g_later
            assign stage_open = release_count >= RW'(STAGE[3*i +: 3] * RELEASE_STEP);
        end

        always_ff @(posedge clk_osc or negedge osc_rst_n) begin
            if (!osc_rst_n) begin
                request_next <= 1'b1;
                request      <= 1'b1;
            end else begin
                request_next <= hard || !stage_open || host_hold[i];
                request      <= request_next;
            end
        end

        cdc_reset_sync u_sync (
            .clk    (domain_clk[i]),
            .arst_n (!request),
            .rst_n  (domain_rst_n[i])
        );
    end

    // Power-on and lock only, for the MDIO frame sequencer
    logic power_next;
    (* keep *) logic power_request;

    always_ff @(posedge clk_osc or negedge osc_rst_n) begin
        if (!osc_rst_n) begin
            power_next    <= 1'b1;
            power_request <= 1'b1;
        end else begin
            power_next    <= unlocked;
            power_request <= power_next;
        end
    end

    cdc_reset_sync u_power_sync (
        .clk    (clk_sys),
        .arst_n (!power_request),
        .rst_n  (sys_por_rst_n)
    );

    assign usb_rst_n   = domain_rst_n[0];
    assign sys_rst_n   = domain_rst_n[1];
    assign sdram_rst_n = domain_rst_n[2];
    assign core_rst_n  = domain_rst_n[3];
    assign tx_rst_n    = domain_rst_n[4];
    assign rx_rst_n    = domain_rst_n[5];
    assign pix_l_rst_n = domain_rst_n[6];
    assign pix_r_rst_n = domain_rst_n[7];

endmodule
