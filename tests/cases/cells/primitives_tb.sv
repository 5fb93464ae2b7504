// ===========================================================================
// primitives_tb.sv : ECP5 primitive models against the clock table
// ===========================================================================

`timescale 1ps / 1ps

module primitives_tb;

  int errors = 0;

  task automatic expect_near(input string what, input real value, input real target,
                             input real tolerance);
    if (value < target - tolerance || value > target + tolerance) begin
      errors++;
      $display("FAIL %s: %0.1f, expected %0.1f", what, value, target);
    end else begin
      $display("ok   %s: %0.1f", what, value);
    end
  endtask

  // -------------------------------------------------------------------------
  // PLL with the clock table settings, 25 MHz in
  // -------------------------------------------------------------------------

  logic clk_oscillator = 1'b0;
  logic pll_reset      = 1'b0;
  logic phase_step     = 1'b0;
  logic clk_sys;
  logic clk_sdram_phase;
  logic clk_core;
  logic clk_tx;
  logic locked;

  always #20000 clk_oscillator = ~clk_oscillator;

  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_DIV     (4),
    .CLKOP_CPHASE  (3),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (4),
    .CLKOS_CPHASE  (4),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (10),
    .CLKOS2_CPHASE (9),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (4),
    .CLKOS3_CPHASE (3)
  ) u_pll (
    .CLKI(clk_oscillator), .CLKFB(clk_sys), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(phase_step), .PHASELOADREG(1'b0), .STDBY(1'b0),
    .PLLWAKESYNC(1'b0), .RST(pll_reset), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(clk_sys), .CLKOS(clk_sdram_phase),
    .CLKOS2(clk_core), .CLKOS3(clk_tx), .LOCK(locked), .INTLOCK(), .REFCLK(),
    .CLKINTFB()
  );

  // Rising edge times
  realtime sys_edge;
  realtime phase_edge;
  realtime core_edge;
  realtime tx_edge;
  int      sys_count;
  int      core_count;
  int      core_aligned;

  // Edges are counted in the window (window_start, window_end], so the
  // order of processes at a shared instant does not matter.
  realtime window_start = 0.0;
  realtime window_end   = 0.0;

  function automatic bit in_window();
    return $realtime > window_start && $realtime <= window_end;
  endfunction

  always @(posedge clk_sys) begin
    sys_edge = $realtime;
    if (in_window())
      sys_count = sys_count + 1;
  end
  realtime oscillator_edge;

  always @(posedge clk_oscillator)  oscillator_edge = $realtime;
  always @(posedge clk_sdram_phase) phase_edge      = $realtime;
  always @(posedge clk_tx)          tx_edge    = $realtime;
  // Every second clk_core edge coincides with a clk_sys edge
  always @(posedge clk_core) begin
    core_edge = $realtime;
    if (in_window()) begin
      core_count = core_count + 1;
      #1;
      if (sys_edge == core_edge)
        core_aligned = core_aligned + 1;
    end
  end

  function automatic real lag(input realtime late, input realtime early, input real period);
    real difference = late - early;
    while (difference < 0.0)
      difference = difference + period;
    while (difference >= period)
      difference = difference - period;
    return difference;
  endfunction

  // -------------------------------------------------------------------------
  // DDR loop: ODDR on clk_sys, delay, IDDR on the 90 degree clock
  // -------------------------------------------------------------------------

  logic       first_bit  = 1'b0;
  logic       second_bit = 1'b0;
  logic       pad;
  logic       pad_delayed;
  logic       captured_first;
  logic       captured_second;
  logic [1:0] sent [$];
  int         pairs_checked = 0;
  bit         ddr_running   = 1'b1;

  ODDRX1F u_oddr (.SCLK(clk_sys), .RST(!locked), .D0(first_bit), .D1(second_bit), .Q(pad));

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(8)) u_delay (.A(pad), .Z(pad_delayed));

  IDDRX1F u_iddr (.D(pad_delayed), .SCLK(clk_sdram_phase), .RST(!locked),
                  .Q0(captured_first), .Q1(captured_second));

  int unsigned seed = 32'd7;

  always @(posedge clk_sys)
    if (locked && ddr_running) begin
      seed       = seed * 32'd1103515245 + 32'd12345;
      first_bit  <= seed[20];
      second_bit <= seed[21];
      sent.push_back({seed[20], seed[21]});
    end

  // Pair n leaves the ODDR after the edge that took it, is sampled by the
  // 90 degree clock and shows at the IDDR output two of its edges later.
  always @(posedge clk_sdram_phase)
    if (locked && ddr_running && sent.size() > 3) begin
      if ({captured_first, captured_second} !== sent[0]) begin
        errors++;
        $display("FAIL DDR pair %0d: got %b, sent %b", pairs_checked,
                 {captured_first, captured_second}, sent[0]);
      end
      void'(sent.pop_front());
      pairs_checked++;
    end

  // -------------------------------------------------------------------------
  // Bidirectional buffer
  // -------------------------------------------------------------------------

  logic buffer_in    = 1'b0;
  logic buffer_float = 1'b0;
  logic buffer_out;
  logic far_drive    = 1'b0;
  logic far_value    = 1'b0;
  wire  bus;

  BB u_bb (.I(buffer_in), .T(buffer_float), .O(buffer_out), .B(bus));

  assign bus = far_drive ? far_value : 1'bz;

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    realtime start;
    realtime delay_edge;
    sys_count    = 0;
    core_count   = 0;
    core_aligned = 0;

    // Lock after the steady input
    #1000;
    if (locked !== 1'b0) begin
      errors++;
      $display("FAIL LOCK high before any input edge");
    end
    wait (locked);
    $display("ok   LOCK after %0.1f us", $realtime / 1.0e6);

    // Periods over 100 cycles of clk_core
    repeat (2) @(posedge clk_core);
    window_start = $realtime;
    window_end   = window_start + 2.0e6;
    #2.0e6;
    #2;
    expect_near("clk_core cycles in 2 us", real'(core_count), 100.0, 0.5);
    expect_near("clk_core period ps", (core_edge - window_start) / 100.0, 20000.0, 0.5);
    expect_near("clk_sys cycles in 2 us", real'(sys_count), 250.0, 0.5);
    @(posedge clk_tx);
    expect_near("clk_sys lag to the oscillator ps", lag(sys_edge, oscillator_edge, 8000.0), 0.0, 0.5);
    expect_near("clk_tx lag to clk_sys ps", lag(tx_edge, sys_edge, 8000.0), 0.0, 0.5);
    expect_near("clk_core edges on a clk_sys edge", real'(core_aligned), 50.0, 0.5);
    @(posedge clk_sdram_phase);
    expect_near("clk_sdram_phase lag ps", lag(phase_edge, sys_edge, 8000.0), 2000.0, 0.5);

    // One phase step on CLKOS
    phase_step = 1'b1;
    #100 phase_step = 1'b0;
    repeat (4) @(posedge clk_sdram_phase);
    expect_near("clk_sdram_phase lag after a step ps", lag(phase_edge, sys_edge, 8000.0),
                2250.0, 0.5);

    // Fixed delay
    @(posedge pad);
    start = $realtime;
    @(posedge pad_delayed);
    delay_edge = $realtime;
    expect_near("DELAYG delay ps", delay_edge - start, 200.0, 0.5);

    // Buffer both ways
    buffer_in = 1'b1;
    #10;
    if (bus !== 1'b1 || buffer_out !== 1'b1) begin
      errors++;
      $display("FAIL BB drive: pad %b, O %b", bus, buffer_out);
    end
    buffer_float = 1'b1;
    #10;
    if (bus !== 1'bz) begin
      errors++;
      $display("FAIL BB release: pad %b", bus);
    end
    far_drive = 1'b1;
    far_value = 1'b0;
    #10;
    if (buffer_out !== 1'b0) begin
      errors++;
      $display("FAIL BB receive: O %b", buffer_out);
    end

    // Reset drops lock and stops the outputs, release locks again
    ddr_running = 1'b0;
    pll_reset   = 1'b1;
    #1000;
    if (locked !== 1'b0) begin
      errors++;
      $display("FAIL LOCK during RST");
    end
    start = $realtime;
    #50000;
    if (sys_edge > start) begin
      errors++;
      $display("FAIL clk_sys runs during RST");
    end
    pll_reset = 1'b0;
    wait (locked);
    $display("ok   LOCK again after RST");

    if (pairs_checked < 100) begin
      errors++;
      $display("FAIL only %0d DDR pairs checked", pairs_checked);
    end else begin
      $display("ok   %0d DDR pairs through ODDRX1F, DELAYG and IDDRX1F", pairs_checked);
    end

    if (errors != 0)
      $fatal(1, "primitives_tb: %0d failures", errors);
    $display("primitives_tb: PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "primitives_tb: timeout");
  end

endmodule
