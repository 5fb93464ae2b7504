// ===========================================================================
// DELAYG.sv : ECP5 fixed input delay, simulation model
// ===========================================================================

`timescale 1ps / 1ps

// USER_DEFINED mode delays A by DEL_VALUE taps of TAP_PS each. Every other
// mode is modelled as zero delay. The tap size is the model's assumption and
// can be overridden, because timing closure uses the routed figures.

module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0,
  parameter TAP_PS    = 25
) (
  input  logic A,
  output logic Z
);

  localparam int DELAY_PS = DEL_MODE == "USER_DEFINED" ? DEL_VALUE * TAP_PS : 0;

  // Transport delay, so pulses shorter than the delay still pass
  always @(A)
    Z <= #(DELAY_PS) A;

endmodule
