// ===========================================================================
// ODDRX1F.sv : ECP5 output DDR register model
// ===========================================================================

`timescale 1ps / 1ps

// D0 and D1 are taken on the rising SCLK edge. The pin shows D0 while SCLK
// is high and D1 while it is low.
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
    parameter string GSR = "ENABLED"
) (
    input  logic SCLK,
    input  logic RST,
    input  logic D0,
    input  logic D1,
    output logic Q
);

    logic rise_half, fall_half;

    always_ff @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_half <= 1'b0;
            fall_half <= 1'b0;
        end else begin
            rise_half <= D0;
            fall_half <= D1;
        end

    assign Q = SCLK ? rise_half : fall_half;

endmodule
/* verilator lint_on UNUSEDPARAM */
