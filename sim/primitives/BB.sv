// ===========================================================================
// BB.sv : ECP5 bidirectional buffer, simulation model
// ===========================================================================

`timescale 1ps / 1ps

// T high releases the pad, T low drives I onto it. O always follows the pad.

module BB (
  input  logic I,
  input  logic T,
  output logic O,
  inout  wire  B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
