// ===========================================================================
// reset_top.sv : reset controller with one counter per domain
// ===========================================================================

module reset_top (
    input  logic       clk_osc,
    input  logic       por_n,
    input  logic       pll_lock,
    input  logic       board_rst_n,
    input  logic [7:0] sw_reset,
    input  logic [7:0] clocks,
    output logic [7:0] counts,
    output logic       sys_por_rst_n
);

    logic [7:0] domain_rst_n;

    /* verilator lint_off PINCONNECTEMPTY */
    rst_ctrl u_rst_ctrl (
        .clk_osc         (clk_osc),
        .por_n           (por_n),
        .pll_lock        (pll_lock),
        .board_rst_n     (board_rst_n),
        .sw_reset        (sw_reset),
        .clk_usb         (clocks[0]),
        .clk_sys         (clocks[1]),
        .clk_sdram_phase (clocks[2]),
        .clk_core        (clocks[3]),
        .clk_tx          (clocks[4]),
        .clk_rx          (clocks[5]),
        .clk_pix_l       (clocks[6]),
        .clk_pix_r       (clocks[7]),
        .usb_rst_n       (),
        .sys_rst_n       (),
        .sdram_rst_n     (),
        .core_rst_n      (),
        .tx_rst_n        (),
        .rx_rst_n        (),
        .pix_l_rst_n     (),
        .pix_r_rst_n     (),
        .domain_rst_n    (domain_rst_n),
        .sys_por_rst_n   (sys_por_rst_n)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Domain loads
    for (genvar i = 0; i < 8; i++) begin : g_domain
        logic [3:0] count;

        always_ff @(posedge clocks[i] or negedge domain_rst_n[i]) begin
            if (!domain_rst_n[i]) count <= '0;
            else                  count <= count + 1'b1;
        end

        assign counts[i] = count[3];
    end

endmodule
