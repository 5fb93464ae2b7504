// ===========================================================================
// ckdiv2_x1.sv : clock divider wrapper for the FPGA build
// ===========================================================================

// Synthesis keeps this cell as a black box, and syn/clock_convert.py moves
// every register on CKO to CK with the enable not PH. Only the phase
// register below is built, so CKO never clocks anything.
module ckdiv2_x1 (
  input  logic CK,
  input  logic RN,
  output logic CKO,
  output logic PH
);

  logic phase;

  always_ff @(posedge CK or negedge RN)
    if (!RN)
      phase <= 1'b0;
    else
      phase <= ~phase;

  assign CKO = phase;
  assign PH  = phase;

endmodule
