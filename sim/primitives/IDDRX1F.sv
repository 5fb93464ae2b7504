// ===========================================================================
// IDDRX1F.sv : ECP5 input DDR register, simulation model
// ===========================================================================

`timescale 1ps / 1ps

// D is sampled on both SCLK edges. On each rising edge Q0 takes the sample of
// the previous rising edge and Q1 the sample of the falling edge after it,
// so Q0 holds the earlier bit of the pair.

/* verilator lint_off UNUSEDPARAM */
// Reason: GSR is part of the primitive's interface and has no effect here.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  logic rising_sample;
  logic falling_sample;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      rising_sample <= 1'b0;
      Q0            <= 1'b0;
      Q1            <= 1'b0;
    end else begin
      rising_sample <= D;
      Q0            <= rising_sample;
      Q1            <= falling_sample;
    end

  always_ff @(negedge SCLK or posedge RST)
    if (RST)
      falling_sample <= 1'b0;
    else
      falling_sample <= D;

endmodule
/* verilator lint_on UNUSEDPARAM */
