// ===========================================================================
// icg_x1.sv : clock gate wrapper for the FPGA build
// ===========================================================================

// Synthesis keeps this cell as a black box, and syn/clock_convert.py moves
// every register on GCK to CK with E as its enable. The body serves only
// simulation of the FPGA sources, with E sampled at the falling edge.
module icg_x1 (
  input  logic CK,
  input  logic E,
  input  logic SE,
  output logic GCK
);

  logic enable_sampled;

  always_ff @(negedge CK)
    enable_sampled <= E | SE;

  assign GCK = CK & enable_sampled;

endmodule
