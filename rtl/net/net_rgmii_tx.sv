// ===========================================================================
// net_rgmii_tx.sv : RGMII transmit nibbles for the DDR output cells
// ===========================================================================

module net_rgmii_tx (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       tx_en,
    input  logic [7:0] tx_data,

    output logic [3:0] txd_rise,
    output logic [3:0] txd_fall,
    output logic       txctl_rise,
    output logic       txctl_fall
);

    // TX_ER is never asserted, because a packet starts only with its whole
    // payload buffered, so the falling-edge TX_CTL equals TX_EN.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            txd_rise   <= '0;
            txd_fall   <= '0;
            txctl_rise <= 1'b0;
            txctl_fall <= 1'b0;
        end else begin
            txd_rise   <= tx_data[3:0];
            txd_fall   <= tx_data[7:4];
            txctl_rise <= tx_en;
            txctl_fall <= tx_en;
        end
    end

endmodule
