// ===========================================================================
// tb_rgmii_pins.sv : PHY receive side on the RGMII pins
// ===========================================================================

`timescale 1ps / 1ps

// The PHY delays TXC internally and samples TXD and TX_CTL on both of its
// edges, the rising half first. Each byte goes on to the receiver of the
// subsystem testbench once both halves are in.
module tb_rgmii_pins #(
    parameter int SKEW_PS = 2000
) (
    input  logic       txc,
    input  logic [3:0] txd,
    input  logic       tx_ctl
);

    logic [3:0] rise_d, fall_d;
    logic       rise_ctl, fall_ctl;
    logic       byte_clock = 1'b0;

    always @(posedge txc) begin
        #(SKEW_PS);
        rise_d   = txd;
        rise_ctl = tx_ctl;
    end

    always @(negedge txc) begin
        #(SKEW_PS);
        fall_d   = txd;
        fall_ctl = tx_ctl;
    end

    // Half the skew after the next rising edge, when both halves of the
    // byte before it have been sampled
    always @(txc)
        byte_clock <= #(SKEW_PS / 2) txc;

    tb_rgmii_rx u_receiver (
        .txc        (byte_clock),
        .txd_rise   (rise_d),
        .txd_fall   (fall_d),
        .txctl_rise (rise_ctl),
        .txctl_fall (fall_ctl)
    );

endmodule
