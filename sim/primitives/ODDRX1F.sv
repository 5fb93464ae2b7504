// ===========================================================================
// ODDRX1F.sv : ECP5 output DDR register, simulation model
// ===========================================================================

`timescale 1ps / 1ps

// D0 and D1 are taken on the rising SCLK edge. Q shows D0 while SCLK is high
// and D1 while it is low, so D0 leaves first.

/* verilator lint_off UNUSEDPARAM */
// Reason: GSR is part of the primitive's interface and has no effect here.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic first;
  logic second;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  assign Q = SCLK ? first : second;

endmodule
/* verilator lint_on UNUSEDPARAM */
