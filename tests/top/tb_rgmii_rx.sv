// ===========================================================================
// tb_rgmii_rx.sv : PHY receive side of the RGMII transmit pins
// ===========================================================================

`timescale 1ps / 1ps

module tb_rgmii_rx (
    input  logic       txc,
    input  logic [3:0] txd_rise,
    input  logic [3:0] txd_fall,
    input  logic       txctl_rise,
    input  logic       txctl_fall
);

    import "DPI-C" function void tb_rgmii_byte(input byte unsigned value);
    import "DPI-C" function void tb_rgmii_end(input longint unsigned start_ps, input int gap);
    import "DPI-C" function void tb_fail(input longint unsigned time_ps, input string message);

    bit     in_frame = 1'b0;
    int     idle     = -1;
    longint start    = 0;
    longint frames   = 0;
    longint bytes    = 0;
    int     errors_er = 0;

    // The PHY takes the halves that the DDR cells put on the pins in the
    // cycle before this edge.
    always @(posedge txc) begin
        if (txctl_rise !== txctl_fall) begin
            if (errors_er < 5)
                tb_fail(longint'($time), "rgmii: TX_CTL halves differ, TX_ER asserted");
            errors_er++;
        end
        if (txctl_rise === 1'b1) begin
            if (!in_frame) begin
                in_frame = 1'b1;
                start    = longint'($time);
            end
            tb_rgmii_byte({txd_fall, txd_rise});
            bytes++;
        end else begin
            if (in_frame) begin
                in_frame = 1'b0;
                tb_rgmii_end(start, idle);
                frames++;
                idle = 0;
            end
            if (idle >= 0)
                idle++;
        end
    end

endmodule
