// ===========================================================================
// bad_clock.sv : clocks made in logic, rejected by the clock check
// ===========================================================================

module bad_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic data,
  output logic divided_q,
  output logic gated_q
);

  logic half;
  logic clk_gated;

  // Divider built from a register instead of ckdiv2_x1
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      half <= 1'b0;
    else
      half <= ~half;

  always_ff @(posedge half or negedge rst_n)
    if (!rst_n)
      divided_q <= 1'b0;
    else
      divided_q <= data;

  // Gate built from an AND instead of icg_x1
  assign clk_gated = clk & enable;

  always_ff @(posedge clk_gated or negedge rst_n)
    if (!rst_n)
      gated_q <= 1'b0;
    else
      gated_q <= data;

endmodule
