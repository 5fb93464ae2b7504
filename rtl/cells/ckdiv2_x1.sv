// ===========================================================================
// ckdiv2_x1.sv : divide-by-two clock divider, behavioural model
// ===========================================================================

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
