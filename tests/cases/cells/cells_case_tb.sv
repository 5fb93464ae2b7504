// ===========================================================================
// cells_case_tb.sv : cycle trace of cells_case for RTL and netlist
// ===========================================================================

module cells_case_tb;

  localparam int CYCLES = 6000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        gate_request;
  logic        divided_gate_request;
  logic [7:0]  data;
  logic [15:0] core_sum;
  logic [15:0] gated_sum;
  logic [15:0] divided_sum;
  logic [15:0] divided_view;
  logic [7:0]  small_word;
  logic [15:0] large_word;
  logic [7:0]  large_address;

  cells_case dut (.*);

  always #5 clk = ~clk;

  int unsigned seed = 32'd2024;

  function automatic int unsigned random_value();
    seed = seed * 32'd1103515245 + 32'd12345;
    return seed >> 8;
  endfunction

  initial begin
    int    trace;
    string trace_name;
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "cells_case.trace";
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "cells_case_tb: cannot open %s", trace_name);

    rst_n                = 1'b0;
    gate_request         = 1'b0;
    divided_gate_request = 1'b0;
    data                 = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Stimulus and trace, both at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $fdisplay(trace, "%0d %h %h %h %h %h %h %h", cycle, core_sum, gated_sum, divided_sum,
                divided_view, small_word, large_word, large_address);
      gate_request         = random_value() % 4 != 0;
      divided_gate_request = random_value() % 3 != 0;
      data                 = 8'(random_value());
      if (cycle == CYCLES / 2)
        rst_n = 1'b0;
      if (cycle == CYCLES / 2 + 2)
        rst_n = 1'b1;
    end
    $fclose(trace);

`ifndef NETLIST
    if (cells_pkg::sram_errors != 0)
      $fatal(1, "cells_case_tb: %0d SRAM model errors", cells_pkg::sram_errors);
`endif
    $display("cells_case_tb: %0d cycles traced to %s", CYCLES, trace_name);
    $finish;
  end

endmodule
