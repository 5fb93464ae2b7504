// ===========================================================================
// trigger_gen.sv : sensor trigger, trigger count and slot counter
// ===========================================================================

module trigger_gen #(
    parameter int PULSE_CYCLES  = 125,
    parameter int CLOCK_TIMEOUT = 8000
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] cfg_trigger_period,
    input  logic [31:0] cfg_latency_limit,
    input  logic        cfg_trigger_enable,
    input  logic [31:0] cfg_trigger_preset,
    input  logic        cmd_trigger_preset,

    output logic        trig_l,
    output logic        trig_r,

    output logic        trigger,
    output logic        preset,
    output logic [31:0] trigger_count,
    output logic [1:0]  trigger_slot,
    output logic        window_open,
    output logic        window_close
);

    localparam int PW = $clog2(PULSE_CYCLES + 1);

    // Cycles that a frame start spends between the FV pin and the head of
    // the frame intake: three PCLK cycles at the slowest clock that the
    // watchdog accepts, and the FIFO pointer synchronizer and read. Two
    // more cover the pin stages, because TRIG rises two cycles after the
    // window opens and the window is specified from TRIG.
    localparam int ALLOWANCE = 4 * ((CLOCK_TIMEOUT + 255) / 256) + 8 + 2;

    // ---------------------------------------------------------------------
    // Period
    // ---------------------------------------------------------------------

    // The last count of a period is kept in a register, so the compare is
    // one carry chain. A period of 0 acts as 1.
    logic [31:0] elapsed;
    logic [31:0] last_count;
    logic        settled;

    wire period_done = cfg_trigger_enable && settled && elapsed >= last_count;

    // No trigger in the first CLOCK_TIMEOUT cycles after reset. By then the
    // watchdogs have released the captures, or flagged a missing clock.
    localparam int SW = $clog2(CLOCK_TIMEOUT + 1);

    logic [SW-1:0] settle_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= '0;
            settled      <= 1'b0;
        end else if (!settled) begin
            settle_count <= settle_count + 1'b1;
            settled      <= settle_count == SW'(CLOCK_TIMEOUT - 1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            elapsed    <= '0;
            last_count <= '1;
            trigger    <= 1'b0;
        end else begin
            last_count <= cfg_trigger_period == '0 ? '0 : cfg_trigger_period - 1'b1;
            trigger    <= period_done;
            if (!cfg_trigger_enable || period_done) elapsed <= '0;
            else                                    elapsed <= elapsed + 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    // Count, slot and preset
    // ---------------------------------------------------------------------

    // A preset command is applied in the next cycle without a trigger, so
    // the count never takes both in one cycle and the trigger keeps its own
    // count. The applied preset is a register, as it fans out widely.
    logic preset_wait;

    wire preset_due = cmd_trigger_preset || preset_wait;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            preset        <= 1'b0;
            preset_wait   <= 1'b0;
            trigger_count <= '0;
            trigger_slot  <= '0;
        end else begin
            preset      <= preset_due && !period_done;
            preset_wait <= preset_due && period_done;

            if (preset)       trigger_count <= cfg_trigger_preset;
            else if (trigger) trigger_count <= trigger_count + 1'b1;
            if (trigger) trigger_slot <= (trigger_slot == 2'd2) ? 2'd0 : trigger_slot + 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    // Trigger pins
    // ---------------------------------------------------------------------

    // The pulse is formed in pulse_high and passes one more register per
    // pin before the pin register. The pins are on the far side of the
    // device, and the stages give the placer flops to bridge the distance
    // with. A pin rises three cycles after trigger.
    logic [PW-1:0] pulse;
    logic          pulse_high;
    logic          trig_l_stage;
    logic          trig_r_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse        <= '0;
            pulse_high   <= 1'b0;
            trig_l_stage <= 1'b0;
            trig_r_stage <= 1'b0;
            trig_l       <= 1'b0;
            trig_r       <= 1'b0;
        end else begin
            if (trigger)           pulse <= PW'(PULSE_CYCLES);
            else if (pulse != '0)  pulse <= pulse - 1'b1;
            pulse_high   <= trigger || pulse > PW'(1);
            trig_l_stage <= pulse_high;
            trig_r_stage <= pulse_high;
            trig_l       <= trig_l_stage;
            trig_r       <= trig_r_stage;
        end
    end

    // ---------------------------------------------------------------------
    // Latency window
    // ---------------------------------------------------------------------

    // The window of a trigger opens in the cycle after it, two cycles ahead
    // of the TRIG pins, and stays open for the limit plus the allowance.
    // window_close marks the last cycle of a window, which is the cycle of
    // the next trigger if that comes first. A preset command shuts the
    // window at once without window_close, so that no frame start is
    // tagged with the count that it replaces and the watchdog sees no
    // missed window. A trigger in that time opens none.
    logic [31:0] span;
    logic [31:0] remaining;
    logic        last_cycle;
    logic        shut;

    assign window_close = window_open && (trigger || last_cycle);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span        <= 32'(ALLOWANCE);
            shut        <= 1'b1;
            remaining   <= '0;
            last_cycle  <= 1'b0;
            window_open <= 1'b0;
        end else begin
            span <= cfg_latency_limit + 32'(ALLOWANCE);
            shut <= cfg_latency_limit == '0;
            if (preset_due) begin
                window_open <= 1'b0;
            end else if (trigger) begin
                remaining   <= span;
                last_cycle  <= 1'b0;
                window_open <= !shut;
            end else if (window_open) begin
                remaining   <= remaining - 1'b1;
                last_cycle  <= remaining == 32'd2;
                window_open <= !last_cycle;
            end
        end
    end

endmodule
