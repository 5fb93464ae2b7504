// ===========================================================================
// rst_ctrl.sv : per-domain reset generation
// ===========================================================================

module rst_ctrl #(
    parameter int SELF_CYCLES = 16
) (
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
    output logic [7:0] domain_rst_n
);

    localparam int CW = $clog2(SELF_CYCLES + 1);

    wire hard_n = por_n && pll_lock && board_rst_n;

    // ---------------------------------------------------------------------
    // Host port reset of its own domain
    // ---------------------------------------------------------------------

    // The reset bit of the usb domain lives in a register of that domain,
    // so it clears itself as soon as the reset asserts. A counter outside
    // that reset holds it for SELF_CYCLES cycles instead, and the hold is
    // a flop so that no decode glitch reaches the reset pin.
    logic          usb_hard_rst_n;
    logic [CW-1:0] self_count;
    logic          self_hold;

    cdc_reset_sync u_usb_hard (
        .clk    (clk_usb),
        .arst_n (hard_n),
        .rst_n  (usb_hard_rst_n)
    );

    always_ff @(posedge clk_usb or negedge usb_hard_rst_n) begin
        if (!usb_hard_rst_n) begin
            self_count <= '0;
            self_hold  <= 1'b0;
        end else if (self_count != '0) begin
            self_count <= self_count - 1'b1;
            self_hold  <= self_count != CW'(1);
        end else if (sw_reset[0]) begin
            self_count <= CW'(SELF_CYCLES);
            self_hold  <= 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    // Domain synchronizers
    // ---------------------------------------------------------------------

    logic [7:0] source_n;
    logic [7:0] domain_clk;

    assign source_n[0]   = hard_n && !self_hold;
    assign source_n[7:1] = {7{hard_n}} & ~sw_reset[7:1];

    assign domain_clk = {clk_pix_r, clk_pix_l, clk_rx, clk_tx,
                         clk_core, clk_sdram_phase, clk_sys, clk_usb};

    for (genvar i = 0; i < 8; i++) begin : g_domain
        cdc_reset_sync u_sync (
            .clk    (domain_clk[i]),
            .arst_n (source_n[i]),
            .rst_n  (domain_rst_n[i])
        );
    end

    assign usb_rst_n   = domain_rst_n[0];
    assign sys_rst_n   = domain_rst_n[1];
    assign sdram_rst_n = domain_rst_n[2];
    assign core_rst_n  = domain_rst_n[3];
    assign tx_rst_n    = domain_rst_n[4];
    assign rx_rst_n    = domain_rst_n[5];
    assign pix_l_rst_n = domain_rst_n[6];
    assign pix_r_rst_n = domain_rst_n[7];

endmodule
