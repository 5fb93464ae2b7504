// ===========================================================================
// tb_clock.sv : clock source with drift and stop
// ===========================================================================

`timescale 1ps / 1ps

module tb_clock #(
    parameter int PERIOD_PS = 8000,
    parameter int PHASE_PS  = 0,
    parameter bit RUNNING   = 1'b1
) (
    output logic clk
);

    // Changed by the scenario at any time
    real    period_ps   = real'(PERIOD_PS);
    real    drift_ppm   = 0.0;
    real    drift_us    = 150.0;
    real    drift_phase = 0.0;
    bit     running     = RUNNING;
    longint edges       = 0;

    real carry_ps = 0.0;

    // Half period, following a sine of drift_ppm peak deviation. The
    // fraction of a picosecond is carried so the mean period stays exact.
    function automatic longint half_period();
        real    scale;
        real    half;
        longint whole;

        scale = 1.0;
        if (drift_ppm != 0.0)
            scale = 1.0 + drift_ppm * 1.0e-6 * $sin(6.283185307 * $realtime / (drift_us * 1.0e6) + drift_phase);
        half     = period_ps * 0.5 * scale + carry_ps;
        whole    = longint'($floor(half));
        carry_ps = half - real'(whole);
        return whole;
    endfunction

    initial begin
        clk = 1'b0;
        if (running && PHASE_PS > 0)
            #(PHASE_PS);
        forever begin
            if (!running) begin
                clk = 1'b0;
                wait (running);
                if (edges == 0 && PHASE_PS > 0)
                    #(PHASE_PS);
            end
            clk = 1'b1;
            edges = edges + 1;
            #(half_period());
            clk = 1'b0;
            #(half_period());
        end
    end

endmodule
