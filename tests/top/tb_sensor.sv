// ===========================================================================
// tb_sensor.sv : triggered image sensor with fault injection
// ===========================================================================

`timescale 1ps / 1ps

module tb_sensor #(
    parameter int EYE = 0
) (
    input  logic            pclk,
    input  logic            trig,
    input  longint unsigned trigger_key,
    output logic [7:0]      data,
    output logic            lv,
    output logic            fv
);

    import "DPI-C" function byte unsigned tb_pixel(input int eye, input longint unsigned key, input int x,
                                                   input int y);
    import "DPI-C" function void tb_sensor_frame(input int eye, input longint unsigned key, input int outcome,
                                                 input longint unsigned time_ps);

    localparam int STARTED     = 0;
    localparam int GOOD        = 1;
    localparam int MALFORMED   = 2;
    localparam int INTERRUPTED = 3;
    localparam int SKIPPED     = 4;
    localparam int UNPLUGGED   = 5;

    // -----------------------------------------------------------------------
    // Settings, changed by the scenario
    // -----------------------------------------------------------------------

    int  width      = 128;
    int  height     = 64;
    int  line_total = 160;
    int  fv_lead    = 24;
    int  fv_tail    = 24;
    int  min_gap    = 16;
    int  latency    = 64;     // PCLK cycles from the trigger to FV
    bit  direct_trigger = 1'b0;   // FV at the first PCLK edge with TRIG high

    // Faults
    bit  unplugged  = 1'b0;   // FV, LV and D low, triggers lost
    int  skip       = 0;      // triggers to ignore
    int  bad_line   = -1;     // line of the next frame with bad_length pixels
    int  bad_length = 0;
    int unsigned bad_counts[$];   // trigger counts whose frames get a short line
    real stop_limit_ps = 1.0e6;

    // Counts for the scenario
    int  frames_started = 0;
    int  frames_good    = 0;
    int unsigned last_done = 0;   // count of the last frame that ended
    longint      last_end  = 0;   // time at which it ended

    // -----------------------------------------------------------------------
    // Triggers
    // -----------------------------------------------------------------------

    typedef struct {
        longint          start;
        longint unsigned key;
    } pending_t;

    pending_t queue[$];
    longint   cycle = 0;
    logic [2:0] trig_sync = '0;

    // -----------------------------------------------------------------------
    // Frame generator
    // -----------------------------------------------------------------------

    typedef enum int { IDLE, LEAD, ACTIVE, BLANK, TAIL } phase_t;

    phase_t          phase = IDLE;
    longint unsigned key   = 0;
    int              gap   = 1 << 20;
    int              line  = 0;
    int              x     = 0;
    int              count = 0;
    int              length = 0;
    bit              broken = 1'b0;
    bit              malformed = 1'b0;
    int              frame_bad_line = -1;
    int              frame_bad_length = 0;
    logic [31:0]     noise = 32'h1234_5678;
    real             last_edge = 0.0;

    logic [7:0] data_out = '0;
    logic       lv_out = 1'b0;
    logic       fv_out = 1'b0;
    logic       fv_early = 1'b0;

    assign data = unplugged ? 8'h00 : data_out;
    assign lv   = unplugged ? 1'b0 : lv_out;
    assign fv   = unplugged ? 1'b0 : fv_out || fv_early;

    function automatic int line_length(input int index);
        return index == frame_bad_line ? frame_bad_length : width;
    endfunction

    task automatic end_frame();
        int outcome;

        outcome = broken ? INTERRUPTED : malformed ? MALFORMED : GOOD;
        tb_sensor_frame(EYE, key, outcome, longint'($time));
        if (outcome == GOOD)
            frames_good++;
        last_done = key[31:0];
        last_end  = longint'($time);
        phase = IDLE;
        gap   = 0;
    endtask

    always @(posedge pclk) begin
        cycle = cycle + 1;
        noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};

        // A long gap between edges is a stopped clock
        if (phase != IDLE && $realtime - last_edge > stop_limit_ps)
            broken = 1'b1;
        last_edge = $realtime;
        if (phase != IDLE && unplugged)
            broken = 1'b1;

        // Trigger, seen through two flops
        trig_sync = {trig_sync[1:0], trig};
        if (trig_sync[1] && !trig_sync[2]) begin
            if (unplugged) begin
                tb_sensor_frame(EYE, trigger_key, UNPLUGGED, longint'($time));
            end else if (skip > 0) begin
                skip = skip - 1;
                tb_sensor_frame(EYE, trigger_key, SKIPPED, longint'($time));
            end else begin
                queue.push_back('{start: direct_trigger ? cycle : cycle + latency, key: trigger_key});
            end
        end

        // Frame timing
        case (phase)
            IDLE: begin
                gap = gap + 1;
                if (queue.size() != 0 && cycle >= queue[0].start && gap >= min_gap) begin
                    key              = queue[0].key;
                    void'(queue.pop_front());
                    phase            = LEAD;
                    count            = 0;
                    line             = 0;
                    broken           = unplugged;
                    malformed        = 1'b0;
                    frame_bad_line   = bad_line;
                    frame_bad_length = bad_length;
                    bad_line         = -1;
                    foreach (bad_counts[i])
                        if (bad_counts[i] == key[31:0]) begin
                            frame_bad_line   = height / 2;
                            frame_bad_length = width - 4;
                        end
                    frames_started++;
                    tb_sensor_frame(EYE, key, STARTED, longint'($time));
                end
            end
            LEAD: begin
                count = count + 1;
                if (count >= fv_lead) begin
                    phase  = ACTIVE;
                    x      = 0;
                    count  = 0;
                    length = line_length(line);
                    if (length != width)
                        malformed = 1'b1;
                end
            end
            ACTIVE: begin
                x     = x + 1;
                count = count + 1;
                if (x >= length)
                    phase = BLANK;
            end
            BLANK: begin
                count = count + 1;
                if (count >= line_total) begin
                    line = line + 1;
                    if (line >= height) begin
                        phase = TAIL;
                        count = 0;
                    end else begin
                        phase  = ACTIVE;
                        x      = 0;
                        count  = 0;
                        length = line_length(line);
                        if (length != width)
                            malformed = 1'b1;
                    end
                end
            end
            TAIL: begin
                count = count + 1;
                if (count >= fv_tail)
                    end_frame();
            end
            default: phase = IDLE;
        endcase

        // Pins for the next cycle. A direct trigger raises FV at the first
        // edge that sees TRIG high, and its frame starts at the next edge,
        // where the trigger is taken as usual. The testbench sets the key up
        // to one clk_sys cycle after TRIG rises, which is known by then.
        fv_out   <= phase != IDLE;
        fv_early <= direct_trigger && trig_sync[0] && !trig_sync[1] && phase == IDLE && queue.size() == 0 &&
                    gap + 1 >= min_gap && !unplugged && skip == 0;
        lv_out   <= phase == ACTIVE;
        if (phase == ACTIVE)
            data_out <= x < width ? tb_pixel(EYE, key, x, line) : noise[7:0];
        else
            data_out <= noise[15:8];
    end

endmodule
