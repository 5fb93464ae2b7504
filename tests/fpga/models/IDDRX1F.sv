// ===========================================================================
// IDDRX1F.sv : ECP5 input DDR register model
// ===========================================================================

`timescale 1ps / 1ps

// D is sampled on both SCLK edges. Each rising edge presents one pair, the
// sample of the rising edge before it on Q0 and of the falling edge
// between them on Q1.
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
    parameter string GSR = "ENABLED"
) (
    input  logic D,
    input  logic SCLK,
    input  logic RST,
    output logic Q0,
    output logic Q1
);

    logic rise_sample, fall_sample;

    always_ff @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_sample <= 1'b0;
            Q0          <= 1'b0;
            Q1          <= 1'b0;
        end else begin
            rise_sample <= D;
            Q0          <= rise_sample;
            Q1          <= fall_sample;
        end

    always_ff @(negedge SCLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;

endmodule
/* verilator lint_on UNUSEDPARAM */
