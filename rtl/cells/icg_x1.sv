// ===========================================================================
// icg_x1.sv : integrated clock gate, behavioural model
// ===========================================================================

module icg_x1 (
  input  logic CK,
  input  logic E,
  input  logic SE,
  output logic GCK
);

  logic enable_latched;

  always_latch
    if (!CK)
      enable_latched = E | SE;

  assign GCK = CK & enable_latched;

endmodule
