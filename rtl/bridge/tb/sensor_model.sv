`timescale 1ns / 1ps
// ===========================================================================
// sensor_model.sv : triggered image sensor with fault controls
// ===========================================================================

module sensor_model #(
    parameter int EYE         = 0,
    parameter int WIDTH       = 128,
    parameter int HEIGHT      = 64,
    parameter int LINE_TOTAL  = 160,
    parameter int FV_LEAD     = 20
) (
    input  logic       pclk,
    input  logic       trig,

    // Fault and timing controls, changed by the testbench
    input  int         latency_cycles,
    input  logic       cable_ok,
    input  logic       skip_next,
    input  int         short_line,

    output logic [7:0] d,
    output logic       lv,
    output logic       fv,
    output int         triggers,
    output int         frames_sent
);

    function automatic logic [7:0] pixel_value(input int trigger_index, input int line, input int i);
        return 8'(trigger_index * 37 + line * 11 + i * 5 + EYE * 151 + (i >> 3));
    endfunction

    logic trig_prev = 1'b0;
    int   pending   = 0;
    int   countdown = -1;
    int   frame_id  = 0;
    int   cycle     = 0;
    int   line      = 0;
    int   column    = 0;
    logic busy      = 1'b0;

    initial begin
        triggers    = 0;
        frames_sent = 0;
        d  = '0;
        lv = 1'b0;
        fv = 1'b0;
    end

    // The trigger is sampled on PCLK. A frame whose latency ends during the
    // readout of the previous one starts right after it.
    // Triggers are counted even while PCLK is stopped, so the frame index
    // stays equal to the trigger count of the design.
    always @(posedge trig) triggers = triggers + 1;

    always @(posedge pclk) begin
        trig_prev <= trig;
        if (trig && !trig_prev) begin
            if (skip_next) begin
                // ignored trigger
            end else if (countdown < 0) begin
                countdown = latency_cycles;
                pending   = triggers;
            end
        end

        if (countdown > 0) begin
            countdown = countdown - 1;
        end else if (countdown == 0 && !busy) begin
            busy      = 1'b1;
            frame_id  = pending;
            cycle     = 0;
            countdown = -1;
        end

        if (busy) begin
            automatic int in_line  = (cycle - FV_LEAD) % LINE_TOTAL;
            automatic int row      = (cycle - FV_LEAD) / LINE_TOTAL;
            automatic int length   = (row == short_line) ? WIDTH - 4 : WIDTH;
            automatic logic active = cycle >= FV_LEAD && row < HEIGHT && in_line < length;
            fv <= cable_ok && cycle < FV_LEAD + (HEIGHT - 1) * LINE_TOTAL + WIDTH + 2;
            lv <= cable_ok && active;
            d  <= active ? pixel_value(frame_id, row, in_line) : 8'h00;
            cycle = cycle + 1;
            if (cycle >= FV_LEAD + HEIGHT * LINE_TOTAL) begin
                busy = 1'b0;
                frames_sent = frames_sent + 1;
            end
        end else begin
            fv <= 1'b0;
            lv <= 1'b0;
            d  <= 8'h00;
        end
    end

endmodule
