// ===========================================================================
// trigger_gen.sv : sensor trigger, trigger count and slot counter
// ===========================================================================

module trigger_gen #(
    parameter int PULSE_CYCLES = 125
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
    output logic [31:0] trigger_count,
    output logic [1:0]  trigger_slot,
    output logic        window_open,
    output logic        window_close
);

    localparam int PW = $clog2(PULSE_CYCLES + 1);

    // ---------------------------------------------------------------------
    // Period
    // ---------------------------------------------------------------------

    logic [31:0] elapsed;

    wire period_done = cfg_trigger_enable && elapsed + 32'd1 >= cfg_trigger_period;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            elapsed <= '0;
            trigger <= 1'b0;
        end else begin
            trigger <= period_done;
            if (!cfg_trigger_enable || period_done) elapsed <= '0;
            else                                    elapsed <= elapsed + 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    // Count and slot
    // ---------------------------------------------------------------------

    // A preset in the cycle of a trigger wins, and the trigger keeps its slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_count <= '0;
            trigger_slot  <= '0;
        end else begin
            if (cmd_trigger_preset) trigger_count <= cfg_trigger_preset;
            else if (trigger)       trigger_count <= trigger_count + 1'b1;
            if (trigger) trigger_slot <= (trigger_slot == 2'd2) ? 2'd0 : trigger_slot + 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    // Trigger pins
    // ---------------------------------------------------------------------

    logic [PW-1:0] pulse;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse  <= '0;
            trig_l <= 1'b0;
            trig_r <= 1'b0;
        end else begin
            if (trigger)           pulse <= PW'(PULSE_CYCLES);
            else if (pulse != '0)  pulse <= pulse - 1'b1;
            trig_l <= trigger || pulse > PW'(1);
            trig_r <= trigger || pulse > PW'(1);
        end
    end

    // ---------------------------------------------------------------------
    // Latency window
    // ---------------------------------------------------------------------

    // The window of a trigger opens in the cycle after it and stays open for
    // cfg_latency_limit cycles. window_close marks the last cycle of a
    // window, which is the cycle of the next trigger if that comes first.
    // The window counts down, so its end needs no carry chain.
    logic [31:0] remaining;

    wire expiring = remaining == 32'd1;

    assign window_close = window_open && (trigger || expiring);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining   <= '0;
            window_open <= 1'b0;
        end else if (trigger) begin
            remaining   <= cfg_latency_limit;
            window_open <= cfg_latency_limit != '0;
        end else if (window_open) begin
            remaining   <= remaining - 1'b1;
            window_open <= !expiring;
        end
    end

endmodule
