// ===========================================================================
// EHXPLLL.sv : ECP5 PLL model, static phases
// ===========================================================================

`timescale 1ps / 1ps

// Only the parameters that set frequency and phase have an effect. The loop
// filter, trim and dynamic phase inputs are accepted and ignored. The lock
// bookkeeping is timing code that must update at once, so it uses blocking
// assignments on the clock edge, and its delays follow the measured input
// period, which is not known statically.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module EHXPLLL #(
    parameter int    CLKI_DIV         = 1,
    parameter int    CLKFB_DIV        = 1,
    parameter int    CLKOP_DIV        = 8,
    parameter int    CLKOS_DIV        = 8,
    parameter int    CLKOS2_DIV       = 8,
    parameter int    CLKOS3_DIV       = 8,
    parameter        CLKOP_ENABLE     = "ENABLED",
    parameter        CLKOS_ENABLE     = "DISABLED",
    parameter        CLKOS2_ENABLE    = "DISABLED",
    parameter        CLKOS3_ENABLE    = "DISABLED",
    parameter int    CLKOP_CPHASE     = 0,
    parameter int    CLKOS_CPHASE     = 0,
    parameter int    CLKOS2_CPHASE    = 0,
    parameter int    CLKOS3_CPHASE    = 0,
    parameter int    CLKOP_FPHASE     = 0,
    parameter int    CLKOS_FPHASE     = 0,
    parameter int    CLKOS2_FPHASE    = 0,
    parameter int    CLKOS3_FPHASE    = 0,
    parameter        FEEDBK_PATH      = "CLKOP",
    parameter        CLKOP_TRIM_POL   = "RISING",
    parameter int    CLKOP_TRIM_DELAY = 0,
    parameter        CLKOS_TRIM_POL   = "RISING",
    parameter int    CLKOS_TRIM_DELAY = 0,
    parameter        OUTDIVIDER_MUXA  = "DIVA",
    parameter        OUTDIVIDER_MUXB  = "DIVB",
    parameter        OUTDIVIDER_MUXC  = "DIVC",
    parameter        OUTDIVIDER_MUXD  = "DIVD",
    parameter int    PLL_LOCK_MODE    = 0,
    parameter int    PLL_LOCK_DELAY   = 200,
    parameter        STDBY_ENABLE     = "DISABLED",
    parameter        REFIN_RESET      = "DISABLED",
    parameter        SYNC_ENABLE      = "DISABLED",
    parameter        INT_LOCK_STICKY  = "ENABLED",
    parameter        DPHASE_SOURCE    = "DISABLED",
    parameter        PLLRST_ENA       = "DISABLED",
    parameter        INTFB_WAKE       = "DISABLED",
    parameter int    LOCK_CYCLES      = 64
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

    // -----------------------------------------------------------------------
    // Divider settings
    // -----------------------------------------------------------------------

    localparam int FEEDBACK_OUTPUT_DIV = FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV :
                                         FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                                         FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;


    function automatic int divide_of(input int i);
        return i == 0 ? CLKOP_DIV : i == 1 ? CLKOS_DIV : i == 2 ? CLKOS2_DIV : CLKOS3_DIV;
    endfunction
    function automatic int cphase_of(input int i);
        return i == 0 ? CLKOP_CPHASE : i == 1 ? CLKOS_CPHASE : i == 2 ? CLKOS2_CPHASE : CLKOS3_CPHASE;
    endfunction
    function automatic int fphase_of(input int i);
        return i == 0 ? CLKOP_FPHASE : i == 1 ? CLKOS_FPHASE : i == 2 ? CLKOS2_FPHASE : CLKOS3_FPHASE;
    endfunction
    function automatic bit enable_of(input int i);
        return i == 0 ? CLKOP_ENABLE == "ENABLED" : i == 1 ? CLKOS_ENABLE == "ENABLED" : i == 2 ? CLKOS2_ENABLE == "ENABLED" : CLKOS3_ENABLE == "ENABLED";
    endfunction

    initial
        if (!(FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "CLKOS3"))
            $error("EHXPLLL: feedback path %s is not modelled", FEEDBK_PATH);

    // -----------------------------------------------------------------------
    // Input period and lock
    // -----------------------------------------------------------------------

    // The PLL locks after LOCK_CYCLES input periods that agree within 0.1%,
    // and loses lock on RST, on a period that differs or on a missing edge.
    realtime input_period;
    realtime last_edge;
    realtime vco_period;
    realtime origin;
    int      steady;
    int      epoch;
    logic    locked;

    initial begin
        input_period = 0.0;
        last_edge    = -1.0;
        vco_period   = 0.0;
        origin       = 0.0;
        steady       = 0;
        epoch        = 0;
        locked       = 1'b0;
    end

    function automatic bit same_period(input realtime measured);
        return input_period > 0.0 && measured > 0.999 * input_period && measured < 1.001 * input_period;
    endfunction

    task automatic drop_lock();
        steady = 0;
        if (locked) begin
            locked = 1'b0;
            epoch  = epoch + 1;
        end
    endtask

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            drop_lock();
            last_edge = -1.0;
        end else begin
            if (last_edge >= 0.0) begin
                if (same_period($realtime - last_edge))
                    steady = steady + 1;
                else
                    drop_lock();
                input_period = $realtime - last_edge;
            end
            last_edge = $realtime;
            if (!locked && steady >= LOCK_CYCLES) begin
                vco_period = input_period * CLKI_DIV / (CLKFB_DIV * FEEDBACK_OUTPUT_DIV);
                if (vco_period < 1250.0 || vco_period > 2500.0)
                    $error("EHXPLLL: VCO at %.1f MHz, outside 400 to 800 MHz", 1.0e6 / vco_period);
                origin = $realtime;
                locked = 1'b1;
            end
        end
    end

    always begin
        wait (locked);
        #(2.0 * input_period);
        if (locked && $realtime - last_edge > 1.5 * input_period)
            drop_lock();
    end

    assign LOCK     = locked;
    assign INTLOCK  = locked;
    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

    // -----------------------------------------------------------------------
    // Outputs
    // -----------------------------------------------------------------------

    // An output is delayed by (CPHASE - DIV + 1 + FPHASE / 8) VCO periods
    // against the feedback, so CPHASE = DIV - 1 is zero phase. Every output
    // starts from the input edge that completed the lock.
    logic [3:0] clock;

    assign {CLKOS3, CLKOS2, CLKOS, CLKOP} = clock;

    for (genvar i = 0; i < 4; i++) begin : g_output
        always begin
            realtime period, offset, next_edge;
            int      own_epoch;

            clock[i] = 1'b0;
            wait (locked);
            own_epoch = epoch;
            period    = vco_period * divide_of(i);
            offset    = vco_period * (cphase_of(i) - divide_of(i) + 1 + fphase_of(i) / 8.0);
            while (offset < 0.0)
                offset = offset + period;
            next_edge = origin + offset;
            while (enable_of(i) && locked && epoch == own_epoch) begin
                #(next_edge - $realtime);
                if (!locked || epoch != own_epoch)
                    break;
                clock[i] = 1'b1;
                #(period / 2.0);
                clock[i] = 1'b0;
                next_edge = next_edge + period;
            end
            if (!enable_of(i))
                wait (!locked);
        end
    end

endmodule
/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
