// ===========================================================================
// EHXPLLL.sv : ECP5 PLL, simulation model
// ===========================================================================

`timescale 1ps / 1ps

// Outputs start LOCK_CYCLES steady input periods after reset, all from one
// origin. The phase of an output is (CPHASE - DIV + 1 + FPHASE / 8) VCO
// periods, and each rising edge of PHASESTEP moves the output that PHASESEL
// picks by an eighth of a VCO period, later with PHASEDIR low.

/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
// Reason: the primitive's full parameter and port list is kept so that any
// instance of the FPGA top level elaborates, and the model ignores the trim,
// mux, wake and feedback details it has no use for. The lock bookkeeping is
// procedural timing code, not logic, and updates at once on purpose. Its
// delays follow the measured input period and are never known statically.
module EHXPLLL #(
  parameter int    CLKI_DIV         = 1,
  parameter int    CLKFB_DIV        = 1,
  parameter int    CLKOP_DIV        = 8,
  parameter int    CLKOS_DIV        = 8,
  parameter int    CLKOS2_DIV       = 8,
  parameter int    CLKOS3_DIV       = 8,
  parameter string CLKOP_ENABLE     = "ENABLED",
  parameter string CLKOS_ENABLE     = "DISABLED",
  parameter string CLKOS2_ENABLE    = "DISABLED",
  parameter string CLKOS3_ENABLE    = "DISABLED",
  parameter int    CLKOP_CPHASE     = 0,
  parameter int    CLKOS_CPHASE     = 0,
  parameter int    CLKOS2_CPHASE    = 0,
  parameter int    CLKOS3_CPHASE    = 0,
  parameter int    CLKOP_FPHASE     = 0,
  parameter int    CLKOS_FPHASE     = 0,
  parameter int    CLKOS2_FPHASE    = 0,
  parameter int    CLKOS3_FPHASE    = 0,
  parameter string FEEDBK_PATH      = "CLKOP",
  parameter string CLKOP_TRIM_POL   = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL   = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA  = "DIVA",
  parameter string OUTDIVIDER_MUXB  = "DIVB",
  parameter string OUTDIVIDER_MUXC  = "DIVC",
  parameter string OUTDIVIDER_MUXD  = "DIVD",
  parameter int    PLL_LOCK_MODE    = 0,
  parameter int    PLL_LOCK_DELAY   = 200,
  parameter string STDBY_ENABLE     = "DISABLED",
  parameter string REFIN_RESET      = "DISABLED",
  parameter string SYNC_ENABLE      = "DISABLED",
  parameter string INT_LOCK_STICKY  = "ENABLED",
  parameter string DPHASE_SOURCE    = "DISABLED",
  parameter string PLLRST_ENA       = "DISABLED",
  parameter string INTFB_WAKE       = "DISABLED",
  parameter int    LOCK_CYCLES      = 32
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // -------------------------------------------------------------------------
  // Feedback divider
  // -------------------------------------------------------------------------

  function automatic int feedback_divider();
    case (FEEDBK_PATH)
      "CLKOP", "INT_OP":   return CLKOP_DIV;
      "CLKOS", "INT_OS":   return CLKOS_DIV;
      "CLKOS2", "INT_OS2": return CLKOS2_DIV;
      "CLKOS3", "INT_OS3": return CLKOS3_DIV;
      default:             return 1;
    endcase
  endfunction

  localparam int FEEDBACK_DIV = feedback_divider();

  // -------------------------------------------------------------------------
  // Input period and lock
  // -------------------------------------------------------------------------

  realtime input_period;
  realtime last_edge;
  realtime vco_period;
  realtime origin;
  int      steady_edges;
  int      epoch;
  logic    running;

  initial begin
    input_period = 0.0;
    last_edge    = -1.0;
    vco_period   = 0.0;
    origin       = 0.0;
    steady_edges = 0;
    epoch        = 0;
    running      = 1'b0;
  end

  always @(posedge CLKI or posedge RST or posedge STDBY) begin
    if (RST || STDBY) begin
      steady_edges = 0;
      last_edge    = -1.0;
    end else begin
      if (last_edge >= 0.0) begin
        if (input_period > 0.0 && ($realtime - last_edge) > 0.999 * input_period &&
            ($realtime - last_edge) < 1.001 * input_period)
          steady_edges = steady_edges + 1;
        else
          steady_edges = 0;
        input_period = $realtime - last_edge;
      end
      last_edge = $realtime;
    end
    if (!running && steady_edges >= LOCK_CYCLES) begin
      vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
      origin     = $realtime;
      running    = 1'b1;
    end else if (running && steady_edges == 0) begin
      running = 1'b0;
      epoch   = epoch + 1;
    end
  end

  // Lost input clock, seen as no edge for four periods
  always begin
    wait (running);
    #(4.0 * input_period);
    if (running && $realtime - last_edge > 3.5 * input_period) begin
      running      = 1'b0;
      steady_edges = 0;
      epoch        = epoch + 1;
    end
  end

  assign LOCK     = running;
  assign INTLOCK  = running;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // -------------------------------------------------------------------------
  // Dynamic phase steps, in eighths of a VCO period
  // -------------------------------------------------------------------------

  int steps [4];

  initial
    steps = '{0, 0, 0, 0};

  always @(posedge PHASESTEP)
    steps[{PHASESEL1, PHASESEL0}] = steps[{PHASESEL1, PHASESEL0}] + (PHASEDIR ? -1 : 1);

  // -------------------------------------------------------------------------
  // Outputs
  // -------------------------------------------------------------------------

  logic [3:0] outputs;

  assign CLKOS  = outputs[0];
  assign CLKOS2 = outputs[1];
  assign CLKOS3 = outputs[2];
  assign CLKOP  = outputs[3];

  for (genvar i = 0; i < 4; i++) begin : output_divider
    localparam int DIVIDER = i == 0 ? CLKOS_DIV : i == 1 ? CLKOS2_DIV : i == 2 ? CLKOS3_DIV : CLKOP_DIV;
    localparam int CPHASE  = i == 0 ? CLKOS_CPHASE : i == 1 ? CLKOS2_CPHASE :
                             i == 2 ? CLKOS3_CPHASE : CLKOP_CPHASE;
    localparam int FPHASE  = i == 0 ? CLKOS_FPHASE : i == 1 ? CLKOS2_FPHASE :
                             i == 2 ? CLKOS3_FPHASE : CLKOP_FPHASE;
    localparam bit ENABLED = i == 0 ? CLKOS_ENABLE == "ENABLED" : i == 1 ? CLKOS2_ENABLE == "ENABLED" :
                             i == 2 ? CLKOS3_ENABLE == "ENABLED" : CLKOP_ENABLE == "ENABLED";

    always begin
      realtime period;
      realtime offset;
      realtime edge_time;
      int      my_epoch;
      longint  count;
      outputs[i] = 1'b0;
      wait (running);
      my_epoch = epoch;
      period   = vco_period * DIVIDER;
      count    = 0;
      while (ENABLED && running && epoch == my_epoch) begin
        offset = vco_period * (CPHASE - DIVIDER + 1 + (FPHASE + steps[i]) / 8.0);
        while (offset < 0.0)
          offset = offset + period;
        edge_time = origin + offset + count * period;
        if (edge_time > $realtime)
          #(edge_time - $realtime);
        if (!running || epoch != my_epoch)
          break;
        outputs[i] = 1'b1;
        #(DIVIDER == 1 ? period / 2.0 : vco_period * ((DIVIDER + 1) / 2));
        outputs[i] = 1'b0;
        count = count + 1;
      end
      if (!ENABLED)
        wait (!running);
    end
  end

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
