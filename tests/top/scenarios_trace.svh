// ===========================================================================
// scenarios_trace.svh : trace capture, readback and block read scenarios
// ===========================================================================

import "DPI-C" function void tb_trace_setup(input int width, input int height, input int coarse_disp,
                                            input int ring_words, input int seed, input string pattern,
                                            input string scenes, input int lr, input int median,
                                            input string perturb);
import "DPI-C" function void tb_trace_config(input int unsigned after_count, input int select, input int enable,
                                             input int x0, input int x1, input int y0, input int y1,
                                             input int decimation, input int unsigned frame);
import "DPI-C" function void tb_trace_frame(input int unsigned count, input int cut);
import "DPI-C" function void tb_trace_word(input int unsigned address, input int unsigned word);
import "DPI-C" function void tb_trace_forget();
import "DPI-C" function int tb_trace_check(input string label, input int unsigned start, input int unsigned trig,
                                           input int unsigned stop, input int status, input int unsigned from,
                                           input longint post, input longint first_count, input longint last_count,
                                           input int gaps);
import "DPI-C" function longint tb_trace_first(input int what);
import "DPI-C" function longint tb_trace_frame_seen(input int last);
import "DPI-C" function int tb_trace_events(input int code);
import "DPI-C" function longint tb_trace_gap_total();
import "DPI-C" function longint tb_trace_gap_markers();
import "DPI-C" function longint tb_trace_core_written();
import "DPI-C" function longint tb_trace_core_offered();
import "DPI-C" function int tb_slot_check(input int unsigned base, input int words, input int eye,
                                          input int unsigned newest);

// ---------------------------------------------------------------------------
// Registers
// ---------------------------------------------------------------------------

localparam logic [15:0] SYS_GRANTS_BASE        = 16'h1090;
localparam logic [15:0] SYS_TRACE_CONTROL      = 16'h1100;
localparam logic [15:0] SYS_TRACE_STATUS       = 16'h1104;
localparam logic [15:0] SYS_TRACE_TRIGGER      = 16'h1108;
localparam logic [15:0] SYS_TRACE_POST_COUNT   = 16'h1110;
localparam logic [15:0] SYS_TRACE_START_ADDR   = 16'h1114;
localparam logic [15:0] SYS_TRACE_TRIG_ADDR    = 16'h1118;
localparam logic [15:0] SYS_TRACE_END_ADDR     = 16'h111C;
localparam logic [15:0] SYS_TRACE_WRITE_ADDR   = 16'h1120;
localparam logic [15:0] SYS_TRACE_EVENTS       = 16'h1124;
localparam logic [15:0] SYS_TRACE_WORDS        = 16'h1128;
localparam logic [15:0] CORE_TRACE_STICKY      = 16'h3014;
localparam logic [15:0] CORE_TRACE_UNDERRUNS   = 16'h3044;
localparam logic [15:0] CORE_TRACE_SOURCE      = 16'h3100;
localparam logic [15:0] CORE_TRACE_WINDOW_X    = 16'h3104;
localparam logic [15:0] CORE_TRACE_WINDOW_Y    = 16'h3108;
localparam logic [15:0] CORE_TRACE_DECIMATION  = 16'h310C;
localparam logic [15:0] CORE_TRACE_FRAME       = 16'h3110;
localparam logic [15:0] CORE_TRACE_LOST        = 16'h3140;

localparam logic [31:0] TRACE_ARM   = 32'h1;
localparam logic [31:0] TRACE_STOP  = 32'h2;
localparam logic [31:0] TRACE_FORCE = 32'h4;

// The build sets the ring size of the design under test
localparam int          RING_WORDS = `TB_TRACE_RING_WORDS;
localparam logic [31:0] RING_BASE  = 32'h0060_0000;
localparam logic [31:0] RING_TOP   = RING_BASE + 32'(4 * RING_WORDS);
localparam logic [31:0] SDRAM_TOP  = 32'h0400_0000;
localparam int          READ_WORDS = 65504;    // largest whole number of bursts in one block read

localparam byte unsigned BAD_COMMAND = 8'h03;
localparam byte unsigned BUSY        = 8'h06;

localparam int STREAM_PIXELS = 0;
localparam int STREAM_COARSE = 1;
localparam int STREAM_HALF   = 2;
localparam int STREAM_FULL   = 3;
localparam int STREAM_OUTPUT = 4;

// Query codes of tb_trace_first
localparam int FIRST_MATCH = 0;
localparam int FIRST_GAP   = 6;

// ---------------------------------------------------------------------------
// Block reads
// ---------------------------------------------------------------------------

// A block read takes the register access process's turn, so that no
// register access waits behind a long response and times out in the host
// model.
logic [31:0]  block_address = '0;
int           block_count   = 0;
byte unsigned block_status, block_trailer;
event         block_request;
event         block_done;

initial forever begin
    @(block_request);
    u_usb.block_read(block_address, block_count, block_status, block_trailer);
    ->block_done;
end

task automatic sdram_read(input logic [31:0] address, input int count, output byte unsigned status,
                          output byte unsigned trailer);
    while (access_busy)
        @(access_done);
    access_busy   = 1'b1;
    block_address = address;
    block_count   = count;
    ->block_request;
    @(block_done);
    status      = block_status;
    trailer     = block_trailer;
    access_busy = 1'b0;
    ->access_done;
endtask

function automatic longint ring_words(input logic [31:0] from, input logic [31:0] to);
    return to >= from ? longint'(to - from) / 4 : longint'(RING_TOP - from + to - RING_BASE) / 4;
endfunction

// Address `words` past `address` in the ring
function automatic logic [31:0] ring_address(input logic [31:0] address, input int words);
    return RING_BASE + 32'((longint'(address - RING_BASE) + 4 * longint'(words)) % (4 * longint'(RING_WORDS)));
endfunction

// Words of the ring from `from` up to `to`, excluded, handed to the
// readback checks. Every block read ends at the top of the ring, and the
// next one starts at its base. A host that reads on past the top (the
// planted fault "top") gets words from above the ring instead.
task automatic ring_read(input logic [31:0] from, input logic [31:0] to);
    logic [31:0]  address;
    longint       left;
    int           chunk;
    byte unsigned status, trailer;

    address = from;
    left    = ring_words(from, to);
    while (left > 0) begin
        chunk = left < READ_WORDS ? int'(left) : READ_WORDS;
        if (longint'(chunk) > longint'(RING_TOP - address) / 4 && perturb != "top")
            chunk = int'((RING_TOP - address) / 4);
        sdram_read(address, chunk, status, trailer);
        if (status != OK || trailer != OK) begin
            tb_fail(longint'($time), $sformatf("block read of %0d words at 0x%07x: status 0x%02x, trailer 0x%02x",
                                               chunk, address, status, trailer));
            return;
        end
        if (perturb == "block")
            void'(u_usb.block_words.pop_back());
        if (u_usb.block_words.size() != chunk) begin
            tb_fail(longint'($time), $sformatf("block read of %0d words at 0x%07x returned %0d", chunk, address,
                                               u_usb.block_words.size()));
            return;
        end
        foreach (u_usb.block_words[i])
            tb_trace_word(ring_address(address, i), u_usb.block_words[i]);
        address = ring_address(address, chunk);
        left -= chunk;
    end
endtask

// ---------------------------------------------------------------------------
// Capture settings
// ---------------------------------------------------------------------------

task automatic trace_setup();
    tb_trace_setup(WIDTH, HEIGHT, COARSE_DISP, RING_WORDS, seed, pattern, scenes, lr_threshold, median_threshold,
                   perturb);
endtask

// Polls LAST_FRAME until the core starts its next frame
task automatic wait_core_frame(output logic [31:0] count);
    logic [31:0] earlier;
    longint      deadline;

    reg_read(CORE_LAST_FRAME, earlier);
    count    = earlier;
    deadline = longint'($time) + 4 * FRAME_PS;
    while (count == earlier && longint'($time) < deadline) begin
        #(FRAME_PS / 100);
        reg_read(CORE_LAST_FRAME, count);
    end
    if (count == earlier)
        tb_fail(longint'($time), $sformatf("trace: no frame started in the core after frame %0d", earlier));
endtask

// Settings written while one frame runs apply from the next frame started.
// Both reads of LAST_FRAME must agree, or the frame that takes the new
// settings is not known.
task automatic trace_program(input int select, input bit enable, input int x0, input int x1, input int y0,
                             input int y1, input int decimation, input logic [31:0] frame);
    logic [31:0] earlier, now;

    reg_read(CORE_LAST_FRAME, earlier);
    reg_write(CORE_TRACE_WINDOW_X, (32'(x1) << 16) | 32'(x0));
    reg_write(CORE_TRACE_WINDOW_Y, (32'(y1) << 16) | 32'(y0));
    reg_write(CORE_TRACE_DECIMATION, 32'(decimation - 1));
    reg_write(CORE_TRACE_FRAME, frame);
    reg_write(CORE_TRACE_SOURCE, (32'(enable) << 4) | 32'(select));
    reg_read(CORE_LAST_FRAME, now);
    if (now != earlier)
        tb_fail(longint'($time), $sformatf("trace: settings written while frame %0d started after %0d", now,
                                           earlier));
    tb_trace_config(now, select, enable, x0, x1, y0, y1, decimation, frame);
endtask

task automatic trace_off();
    trace_program(STREAM_PIXELS, 1'b0, 0, WIDTH - 1, 0, HEIGHT - 1, 1, 0);
endtask

task automatic trace_control(input logic [31:0] value);
    reg_write(SYS_TRACE_CONTROL, value);
endtask

task automatic trace_arm(input logic [5:0] mask, input logic [31:0] post, input bit events);
    reg_write(SYS_TRACE_TRIGGER, 32'(mask));
    reg_write(SYS_TRACE_POST_COUNT, post);
    reg_write(SYS_TRACE_EVENTS, 32'(events));
    trace_control(TRACE_ARM);
endtask

// Waits for TRACE_STATUS to show the bits of the mask, or RUNNING to fall
// when the mask is zero
task automatic trace_wait_status(input logic [2:0] mask, input real frames, input string what,
                                 output logic [31:0] status);
    longint deadline;

    deadline = longint'($time) + longint'(frames * real'(FRAME_PS));
    reg_read(SYS_TRACE_STATUS, status);
    while ((mask == 0 ? status[0] : (status[2:0] & mask) != mask) && longint'($time) < deadline) begin
        #(FRAME_PS / 50);
        reg_read(SYS_TRACE_STATUS, status);
    end
    if (mask == 0 ? status[0] : (status[2:0] & mask) != mask)
        tb_fail(longint'($time), $sformatf("trace: %s not seen within %.1f frame times, TRACE_STATUS 0x%x", what,
                                           frames, status));
endtask

// ---------------------------------------------------------------------------
// Readback
// ---------------------------------------------------------------------------

typedef struct {
    logic [31:0] status;
    logic [31:0] start;
    logic [31:0] trig;
    logic [31:0] stop;
    logic [31:0] write;
} trace_state_t;

task automatic trace_state(output trace_state_t state);
    reg_read(SYS_TRACE_STATUS, state.status);
    reg_read(SYS_TRACE_START_ADDR, state.start);
    reg_read(SYS_TRACE_TRIG_ADDR, state.trig);
    reg_read(SYS_TRACE_END_ADDR, state.stop);
    reg_read(SYS_TRACE_WRITE_ADDR, state.write);
endtask

// The last 64 frames that the core has taken, with the ones that it cut.
// Each lookup of a forwarded frame walks the whole link record, so a run of
// thousands of frames must not list them all.
task automatic trace_frames();
    logic [31:0] last;
    int          forwarded, aborts;
    int unsigned count;
    bit          listed;

    reg_read(CORE_LAST_FRAME, last);
    listed    = last == 0;
    forwarded = tb_forwarded();
    for (int i = forwarded > 64 ? forwarded - 64 : 0; i < forwarded; i++) begin
        count = tb_forwarded_count(i);
        tb_trace_frame(count, 0);
        listed |= count == last;
    end
    aborts = tb_aborts();
    for (int i = 0; i < aborts; i++) begin
        count = tb_abort_count(i);
        tb_trace_frame(count, 1);
        listed |= count == last;
    end
    if (!listed)
        tb_trace_frame(last, 0);
endtask

// Reads the data of the last capture from `from` (the oldest valid word
// unless from_trigger) to TRACE_END_ADDR and checks it against the model
task automatic trace_readback(input string label, input trace_state_t state, input bit from_trigger,
                              input longint post, input longint first_count, input longint last_count,
                              input bit gaps);
    logic [31:0] from;
    longint      since;
    int          problems;

    from  = from_trigger ? state.trig : state.status[2] ? state.stop : state.start;
    since = longint'($time);
    tb_trace_forget();
    ring_read(from, state.stop);
    trace_frames();
    tb_note(longint'($time), $sformatf("trace %s: %0d words read back in %.1f us", label, ring_words(from, state.stop),
                                       real'(longint'($time) - since) / 1.0e6));
    problems = tb_trace_check(label, state.start, state.trig, state.stop, int'(state.status), from, post,
                              first_count, last_count, int'(gaps));
    if (problems != 0)
        tb_note(longint'($time), $sformatf("trace %s: %0d problems in the data read back", label, problems));
endtask

// TRACE_TRIG_ADDR against the first word of the triggering kind in the data
// read back
task automatic trace_check_trigger(input string label, input trace_state_t state, input int what);
    longint first;

    first = tb_trace_first(what);
    if (perturb == "trig" && first >= 0)
        first += 4;
    if (!state.status[1])
        tb_fail(longint'($time), $sformatf("trace %s: TRACE_STATUS 0x%x, not triggered", label, state.status));
    else if (first < 0)
        tb_fail(longint'($time), $sformatf("trace %s: no triggering word (kind %0d) in the data read back", label,
                                           what));
    else if (longint'(state.trig) != first)
        tb_fail(longint'($time), $sformatf("trace %s: TRACE_TRIG_ADDR 0x%07x, first triggering word at 0x%07x", label,
                                           state.trig, first));
    else
        tb_note(longint'($time), $sformatf("trace %s: TRACE_TRIG_ADDR 0x%07x is the first triggering word", label,
                                           state.trig));
endtask

task automatic counter_check(input logic [15:0] address, input logic [31:0] earlier, input string name);
    logic [31:0] value;

    reg_read(address, value);
    if (value != earlier)
        tb_fail(longint'($time), $sformatf("%s moved from %0d to %0d", name, earlier, value));
endtask

// ---------------------------------------------------------------------------
// Every source through a window with decimation
// ---------------------------------------------------------------------------

// One capture over five frames, each frame with another source, read back
// whole and compared word for word. The third frame's count is TRACE_FRAME,
// so its row markers carry the match bit with no trigger enabled.
task automatic run_trace_sources();
    logic [31:0]  frame, words_before, words_after;
    trace_state_t state;
    int           first;

    trace_setup();
    power_up();
    sensors_setup();
    configure();
    trace_program(STREAM_PIXELS, 1'b1, 5, 60, 3, 50, 3, 5);
    reg_read(SYS_TRACE_WORDS, words_before);
    trace_arm(6'h00, 0, 1'b0);
    start_triggers();

    wait_core_frame(frame);
    first = int'(frame);
    trace_program(STREAM_COARSE, 1'b1, 1, WIDTH / 4 - 2, 0, HEIGHT / 4 - 1, 2, 5);
    wait_core_frame(frame);
    trace_program(STREAM_HALF, 1'b1, 10, WIDTH / 2 - 14, 4, HEIGHT / 2 - 3, 4, 5);
    wait_core_frame(frame);
    trace_program(STREAM_FULL, 1'b1, 0, WIDTH - 28, 10, HEIGHT - 4, 5, 5);
    wait_core_frame(frame);
    trace_program(STREAM_OUTPUT, 1'b1, 20, WIDTH - 1, 0, HEIGHT - 1, 7, 5);
    wait_core_frame(frame);
    trace_off();
    wait_core_frame(frame);
    trace_control(TRACE_STOP);
    trace_wait_status(3'b000, 1.0, "end of the capture", state.status);

    trace_state(state);
    if (state.status[1] || state.status[2])
        tb_fail(longint'($time), $sformatf("trace sources: TRACE_STATUS 0x%x after a stop without trigger",
                                           state.status));
    if (state.write != state.stop)
        tb_fail(longint'($time), $sformatf("trace sources: TRACE_WRITE_ADDR 0x%07x, TRACE_END_ADDR 0x%07x",
                                           state.write, state.stop));
    reg_read(SYS_TRACE_WORDS, words_after);
    if (longint'(words_after - words_before) != ring_words(state.start, state.stop))
        tb_fail(longint'($time), $sformatf("trace sources: TRACE_WORDS rose by %0d, the capture holds %0d words",
                                           words_after - words_before, ring_words(state.start, state.stop)));
    wait_frames(1.0);
    trace_readback("sources", state, 1'b0, -1, first, first + 8, 1'b0);
    finish_run(4, 2);
endtask

// ---------------------------------------------------------------------------
// Each trigger source
// ---------------------------------------------------------------------------

// Waits for the trigger, then for the post-trigger count to run out, or
// stops the capture a tenth of a frame time after the trigger
task automatic trace_end_after_trigger(input string label, input real frames, input bit stop,
                                       output trace_state_t state);
    logic [31:0] status;

    trace_wait_status(3'b010, frames, {label, " trigger"}, status);
    if (stop) begin
        #(FRAME_PS / 10);
        trace_control(TRACE_STOP);
    end
    trace_wait_status(3'b000, 2.0, {label, " end of the capture"}, status);
    trace_state(state);
endtask

// Clock stop of clk_core longer than the line request's withdrawal, in the
// middle of a replayed frame: the next line is not offered and the replay
// underruns.
task automatic core_clock_gap(input longint gap_ps, output logic [31:0] frame);
    wait_core_frame(frame);
    #(FRAME_PS / 4);
    u_clk_core.running = 1'b0;
    #(gap_ps);
    u_clk_core.running = 1'b1;
endtask

task automatic run_trace_triggers();
    logic [31:0]  frame, earlier, value;
    trace_state_t state;
    int unsigned  n;
    longint       gap_ps;

    counters_exact = 1'b0;
    trace_setup();
    power_up();
    sensors_setup();
    configure();
    trace_program(STREAM_PIXELS, 1'b1, 0, WIDTH - 1, 0, HEIGHT - 1, 8, 0);
    start_triggers();
    wait_forwarded(1, 6.0);

    // Bit 0: the first row marker of the frame whose count is TRACE_FRAME.
    // The word that triggers counts as the first of the post-trigger words.
    wait_core_frame(frame);
    trace_program(STREAM_PIXELS, 1'b1, 0, WIDTH - 1, 0, HEIGHT - 1, 8, frame + 4);
    trace_arm(6'h01, 40, 1'b1);
    trace_end_after_trigger("frame count", 6.0, 1'b0, state);
    trace_readback("frame count", state, 1'b0, 40, -1, -1, 1'b0);
    trace_check_trigger("frame count", state, FIRST_MATCH);

    // Bits 1 and 2: a sensor cable pulled mid-frame. The other sources'
    // events still enter the ring.
    clear_sticky();
    trace_arm(6'h02, 32'h00FF_FFFF, 1'b1);
    wait_mid_line(0);
    u_sensor_l.unplugged = 1'b1;
    trace_end_after_trigger("loss left", 2.0, 1'b1, state);
    u_sensor_l.unplugged = 1'b0;
    trace_readback("loss left", state, 1'b0, -1, -1, -1, 1'b0);
    trace_check_trigger("loss left", state, 1);
    wait_frames(4.0);

    trace_arm(6'h04, 32'h00FF_FFFF, 1'b1);
    wait_mid_line(1);
    u_sensor_r.unplugged = 1'b1;
    trace_end_after_trigger("loss right", 2.0, 1'b1, state);
    u_sensor_r.unplugged = 1'b0;
    trace_readback("loss right", state, 1'b0, -1, -1, -1, 1'b0);
    trace_check_trigger("loss right", state, 2);
    wait_frames(4.0);

    // Bit 3: the line guard drops a frame written into the slot that a
    // slowed replay still reads
    wait_forwarded(tb_forwarded() + 1, 6.0);
    trace_arm(6'h08, 32'h00FF_FFFF, 1'b1);
    n = last_forwarded() + 2;
    wait_pair_sent(n);
    slow_core_until_forwarded(n, 8.0);
    trace_end_after_trigger("frame drop", 2.0, 1'b1, state);
    trace_readback("frame drop", state, 1'b0, -1, -1, -1, 1'b0);
    trace_check_trigger("frame drop", state, 3);
    wait_frames(3.0);

    // Bit 4: a replay underrun
    wait_forwarded(tb_forwarded() + 1, 6.0);
    reg_read(CORE_TRACE_UNDERRUNS, earlier);
    trace_arm(6'h10, 32'h00FF_FFFF, 1'b1);
    gap_ps = longint'(20 * LINE_CYCLES) * 8000;
    core_clock_gap(gap_ps, frame);
    tb_trace_frame(frame, 1);
    trace_end_after_trigger("underrun", 2.0, 1'b1, state);
    reg_read(CORE_TRACE_UNDERRUNS, value);
    if (value == earlier)
        tb_fail(longint'($time), $sformatf("trace underrun: UNDERRUNS still %0d after clk_core stopped for %.1f us",
                                           value, real'(gap_ps) / 1.0e6));
    wait_frames(1.0);
    trace_readback("underrun", state, 1'b0, -1, -1, -1, 1'b0);
    trace_check_trigger("underrun", state, 4);
    wait_frames(3.0);

    // Bit 5: the first gap marker of a window too wide for the capture
    wait_core_frame(frame);
    trace_program(STREAM_FULL, 1'b1, 0, WIDTH - 1, 0, HEIGHT - 1, 1, 0);
    trace_arm(6'h20, 24, 1'b0);
    wait_core_frame(frame);
    trace_off();
    trace_end_after_trigger("overflow", 2.0, 1'b0, state);
    wait_core_frame(frame);
    trace_readback("overflow", state, 1'b0, 24, -1, -1, 1'b1);
    trace_check_trigger("overflow", state, FIRST_GAP);

    finish_run(3, 0);
endtask

// ---------------------------------------------------------------------------
// Design review S2: a second capture that triggers early
// ---------------------------------------------------------------------------

// The first capture writes stream 0 over the whole frame until it has
// written the ring once and set WRAPPED. A second capture is armed while it
// runs and triggers on the next frame but one. The valid data from the
// oldest word holds only the second capture, while the ring beyond
// TRACE_END_ADDR still holds words of the first. The build shortens the
// ring, because the full ring would take about 1,840 replayed frames.
task automatic run_trace_rearm();
    logic [31:0]  frame, first_end, status, post_max, words_armed, words_before, words_after;
    trace_state_t first, second, armed, beyond;
    int           armed_frame, match;
    longint       frame_words, deadline, seen;
    bit           failed;

    trace_setup();
    power_up();
    sensors_setup();
    configure();

    // Clamp of the post-trigger count
    reg_write(SYS_TRACE_POST_COUNT, 32'hFFFF_FFFF);
    reg_read(SYS_TRACE_POST_COUNT, post_max);
    if (post_max != 32'(RING_WORDS - 32))
        tb_fail(longint'($time), $sformatf("trace rearm: TRACE_POST_COUNT reads %0d after 0xffffffff, the ring holds %0d words",
                                           post_max, RING_WORDS));

    // First capture until WRAPPED. TRACE_WORDS is read on both sides of
    // TRACE_STATUS, so the flag must be set once the earlier count reaches
    // the ring size and clear while the later one is below it.
    trace_program(STREAM_PIXELS, 1'b1, 0, WIDTH - 1, 0, HEIGHT - 1, 1, 0);
    reg_read(SYS_TRACE_END_ADDR, first_end);
    reg_read(SYS_TRACE_WORDS, words_armed);
    trace_arm(6'h00, 0, 1'b0);
    start_triggers();

    frame_words = longint'(HEIGHT) * (WIDTH + 1);
    deadline    = longint'($time) + (2 * (longint'(RING_WORDS) / frame_words) + 8) * FRAME_PS;
    failed      = 1'b0;
    do begin
        #(FRAME_PS / 50);
        reg_read(SYS_TRACE_WORDS, words_before);
        reg_read(SYS_TRACE_STATUS, status);
        reg_read(SYS_TRACE_WORDS, words_after);
        if (!status[2] && words_before - words_armed >= 32'(RING_WORDS)) begin
            tb_fail(longint'($time), $sformatf("trace rearm: WRAPPED clear after %0d words, the ring holds %0d",
                                               words_before - words_armed, RING_WORDS));
            failed = 1'b1;
        end
        if (status[2] && words_after - words_armed < 32'(RING_WORDS)) begin
            tb_fail(longint'($time), $sformatf("trace rearm: WRAPPED set after %0d words, the ring holds %0d",
                                               words_after - words_armed, RING_WORDS));
            failed = 1'b1;
        end
    end while (!status[2] && !failed && longint'($time) < deadline);
    if (!status[2] && !failed)
        tb_fail(longint'($time), $sformatf("trace rearm: WRAPPED not set within %0d frame times, TRACE_STATUS 0x%x",
                                           (deadline - longint'($time)) / FRAME_PS, status));
    tb_note(longint'($time), $sformatf("trace rearm: the first capture has wrapped the ring of %0d words, WRAPPED seen after %0d to %0d words",
                                       RING_WORDS, words_before - words_armed, words_after - words_armed));

    // Second capture, armed mid-frame while the first runs, triggered by the
    // first row marker of the frame after next
    wait_core_frame(frame);
    armed_frame = int'(frame);
    match       = int'(frame) + 4;
    trace_program(STREAM_PIXELS, 1'b1, 0, WIDTH / 2 - 1, 0, HEIGHT - 1, 2, match);
    #(FRAME_PS / 4);
    trace_state(first);
    if (!first.status[0] || first.status[1] || !first.status[2])
        tb_fail(longint'($time), $sformatf("trace rearm: TRACE_STATUS 0x%x while the wrapped first capture runs",
                                           first.status));
    trace_arm(6'h01, 3 * (WIDTH / 2 + 1), 1'b0);
    trace_state(armed);
    if (armed.stop != first_end)
        tb_fail(longint'($time), $sformatf("trace rearm: TRACE_END_ADDR 0x%07x after the second ARM, was 0x%07x",
                                           armed.stop, first_end));
    if (armed.status[2])
        tb_fail(longint'($time), $sformatf("trace rearm: TRACE_STATUS 0x%x, WRAPPED still set after ARM",
                                           armed.status));
    if ((armed.start - RING_BASE) % 128 != 0 || armed.start < RING_BASE || armed.start >= RING_TOP ||
        ring_words(first.write, armed.start) > ring_words(first.write, armed.write))
        tb_fail(longint'($time), $sformatf("trace rearm: TRACE_START_ADDR 0x%07x, the write address was 0x%07x before the ARM and 0x%07x after it",
                                           armed.start, first.write, armed.write));
    trace_wait_status(3'b010, 6.0, "trigger of the second capture", status);
    trace_wait_status(3'b000, 1.0, "end of the second capture", status);
    trace_state(second);
    tb_note(longint'($time), $sformatf("trace rearm: second capture from 0x%07x to 0x%07x, trigger 0x%07x, TRACE_STATUS 0x%x",
                                       second.start, second.stop, second.trig, second.status));
    if (second.start != armed.start)
        tb_fail(longint'($time), $sformatf("trace rearm: TRACE_START_ADDR moved from 0x%07x to 0x%07x", armed.start,
                                           second.start));
    if (second.status[2])
        tb_fail(longint'($time), $sformatf("trace rearm: TRACE_STATUS 0x%x, WRAPPED set after a short capture",
                                           second.status));

    // Valid data from TRACE_START_ADDR, as WRAPPED is clear. It must begin
    // in the frame that ran at the ARM.
    trace_readback("second capture", second, 1'b0, 3 * (WIDTH / 2 + 1), -1, -1, 1'b0);
    trace_check_trigger("second capture", second, FIRST_MATCH);
    if (ring_words(second.start, second.trig) == 0)
        tb_fail(longint'($time), "trace rearm: no pre-trigger data in the second capture");
    seen = tb_trace_frame_seen(0);
    if (seen != longint'(armed_frame))
        tb_fail(longint'($time), $sformatf("trace rearm: the second capture's first row marker is of frame %0d, armed in frame %0d",
                                           seen, armed_frame));

    // The ring beyond TRACE_END_ADDR holds the first capture, from frames
    // ahead of the ARM, which a readback that took WRAPPED as set would
    // include
    beyond.status = 32'h0;
    beyond.start  = second.stop;
    beyond.trig   = second.stop;
    beyond.stop   = RING_BASE + 32'((4 * (ring_words(RING_BASE, second.stop) + 512)) % (4 * RING_WORDS));
    beyond.write  = second.write;
    trace_readback("first capture beyond TRACE_END_ADDR", beyond, 1'b0, -1, -1, -1, 1'b0);
    seen = tb_trace_frame_seen(1);
    if (seen < 0 || int'(armed_frame - int'(seen)) <= 0)
        tb_fail(longint'($time), $sformatf("trace rearm: the words beyond TRACE_END_ADDR end in frame %0d, expected a frame before %0d",
                                           seen, armed_frame));
    finish_run(3, 2);
endtask

// ---------------------------------------------------------------------------
// Readback across the top of the ring
// ---------------------------------------------------------------------------

// A first capture of stream 0 over the whole frame runs the write address
// up to within half a frame of the top of the ring and stops. A second
// capture, armed where the first stopped, triggers two replayed frames
// later, so its valid data runs over the top of the ring and on from its
// base. The readback splits there and is compared word for word.
task automatic run_trace_ring_top();
    logic [31:0]  frame, write_address;
    trace_state_t first, second;
    int           match;
    longint       frame_words, deadline, post, below, above;

    trace_setup();
    power_up();
    sensors_setup();
    configure();
    frame_words = longint'(HEIGHT) * (WIDTH + 1);
    trace_program(STREAM_PIXELS, 1'b1, 0, WIDTH - 1, 0, HEIGHT - 1, 1, 0);
    trace_arm(6'h00, 0, 1'b0);
    start_triggers();

    // First capture up to the last half frame below the top
    deadline = longint'($time) + (2 * (longint'(RING_WORDS) / frame_words) + 6) * FRAME_PS;
    reg_read(SYS_TRACE_WRITE_ADDR, write_address);
    while (longint'(RING_TOP - write_address) / 4 > frame_words / 2 && longint'($time) < deadline) begin
        #(FRAME_PS / 50);
        reg_read(SYS_TRACE_WRITE_ADDR, write_address);
    end
    trace_control(TRACE_STOP);
    trace_wait_status(3'b000, 1.0, "end of the first capture", first.status);
    trace_state(first);
    below = longint'(RING_TOP - first.stop) / 4;
    tb_note(longint'($time), $sformatf("trace ring top: first capture from 0x%07x to 0x%07x, %0d words below the top at 0x%07x",
                                       first.start, first.stop, below, RING_TOP));
    if (below > frame_words / 2 || first.status[2])
        tb_fail(longint'($time), $sformatf("trace ring top: the first capture stopped at 0x%07x, TRACE_STATUS 0x%x, expected within %0d words below 0x%07x",
                                           first.stop, first.status, frame_words / 2, RING_TOP));

    // Second capture across the top
    wait_core_frame(frame);
    match = int'(frame) + 4;
    post  = 3 * (WIDTH + 1);
    trace_program(STREAM_PIXELS, 1'b1, 0, WIDTH - 1, 0, HEIGHT - 1, 1, match);
    trace_arm(6'h01, 32'(post), 1'b0);
    trace_wait_status(3'b010, 6.0, "trigger of the second capture", second.status);
    trace_wait_status(3'b000, 1.0, "end of the second capture", second.status);
    trace_state(second);
    below = longint'(RING_TOP - second.start) / 4;
    above = longint'(second.stop - RING_BASE) / 4;
    tb_note(longint'($time), $sformatf("trace ring top: second capture from 0x%07x to 0x%07x, trigger 0x%07x, %0d words below the top and %0d from the base",
                                       second.start, second.stop, second.trig, below, above));
    if (second.start != first.stop)
        tb_fail(longint'($time), $sformatf("trace ring top: TRACE_START_ADDR 0x%07x, the first capture stopped at 0x%07x",
                                           second.start, first.stop));
    if (second.status[2] || second.stop >= second.start)
        tb_fail(longint'($time), $sformatf("trace ring top: TRACE_STATUS 0x%x, data from 0x%07x to 0x%07x does not run over the top",
                                           second.status, second.start, second.stop));
    trace_readback("ring top", second, 1'b0, post, -1, -1, 1'b0);
    trace_check_trigger("ring top", second, FIRST_MATCH);
    finish_run(3, 2);
endtask

// ---------------------------------------------------------------------------
// Overflow
// ---------------------------------------------------------------------------

// Both references of the full level over the whole frame offer
// 2 x (WIDTH + 1) words in each line period of LINE_CYCLES cycles, more than
// the capture's one word a cycle. Words are lost and counted, gap markers
// stand for them, and the core output does not change.
task automatic run_trace_overflow();
    logic [31:0]  frame, lost_before, lost_after, sticky;
    trace_state_t state;
    int           traced;
    longint       offered, written, gaps;

    trace_setup();
    bring_up();
    wait_forwarded(1, 6.0);
    reg_write(CORE_TRACE_STICKY, 32'h4);
    reg_read(CORE_TRACE_LOST, lost_before);
    reg_read(CORE_TRACE_STICKY, sticky);
    if (sticky[2])
        tb_fail(longint'($time), "trace overflow: STICKY.TRACE_OVERFLOW set earlier any trace");

    wait_core_frame(frame);
    trace_program(STREAM_FULL, 1'b1, 0, WIDTH - 1, 0, HEIGHT - 1, 1, 0);
    traced = int'(frame) + 2;
    trace_arm(6'h00, 0, 1'b0);
    wait_core_frame(frame);
    trace_off();
    if (frame != traced)
        tb_fail(longint'($time), $sformatf("trace overflow: frame %0d started, expected %0d", frame, traced));
    wait_core_frame(frame);
    trace_control(TRACE_STOP);
    trace_wait_status(3'b000, 1.0, "end of the capture", state.status);
    trace_state(state);
    #(20 * US);
    reg_read(CORE_TRACE_LOST, lost_after);
    reg_read(CORE_TRACE_STICKY, sticky);

    trace_readback("overflow", state, 1'b0, -1, traced, traced, 1'b1);
    gaps    = tb_trace_gap_total();
    written = tb_trace_core_written();
    offered = tb_trace_core_offered();
    tb_note(longint'($time), $sformatf("trace overflow: %0d words offered, %0d written, %0d lost in %0d gap markers, TRACE_LOST %0d",
                                       offered, written, gaps, tb_trace_gap_markers(), lost_after - lost_before));
    if (!sticky[2])
        tb_fail(longint'($time), "trace overflow: STICKY.TRACE_OVERFLOW not set");
    if (tb_trace_gap_markers() == 0)
        tb_fail(longint'($time), "trace overflow: no gap marker in the ring");
    if (written + gaps != offered)
        tb_fail(longint'($time), $sformatf("trace overflow: %0d words written and %0d in gap markers, %0d offered",
                                           written, gaps, offered));
    if (longint'(lost_after - lost_before) != gaps)
        tb_fail(longint'($time), $sformatf("trace overflow: TRACE_LOST rose by %0d, the gap markers count %0d",
                                           lost_after - lost_before, gaps));
    finish_run(4, 2);
endtask

// ---------------------------------------------------------------------------
// Block read
// ---------------------------------------------------------------------------

// Refused requests, "busy" during a capture, then a pair slot and a long
// read of the ring while both sensors and the replay run. No frame may be
// dropped or cut by the reads.
task automatic run_block_read();
    byte unsigned status, trailer, tag;
    logic [31:0]  drops_l, drops_r, underruns, aborts, grants_before, grants_after, unused, newest;
    longint       since, elapsed;
    int           words;

    trace_setup();
    bring_up();
    wait_forwarded(1, 6.0);

    // Requests refused by the host port
    sdram_read(RING_BASE, 0, status, trailer);
    if (status != BAD_COMMAND)
        tb_fail(longint'($time), $sformatf("block read of zero words: status 0x%02x, expected bad command", status));
    sdram_read(RING_BASE + 2, 8, status, trailer);
    if (status != BAD_ADDRESS)
        tb_fail(longint'($time), $sformatf("block read at 0x%07x: status 0x%02x, expected bad address",
                                           RING_BASE + 2, status));
    sdram_read(SDRAM_TOP - 64, 17, status, trailer);
    if (status != BAD_ADDRESS)
        tb_fail(longint'($time), $sformatf("block read past 64 MiB: status 0x%02x, expected bad address", status));
    sdram_read(SDRAM_TOP - 64, 16, status, trailer);
    if (status != OK || trailer != OK)
        tb_fail(longint'($time), $sformatf("block read ending at 64 MiB: status 0x%02x, trailer 0x%02x", status,
                                           trailer));
    while (access_busy)
        @(access_done);
    access_busy = 1'b1;
    tag = 8'h77;
    u_usb.send_bytes('{8'hA5, 8'h03, tag, 8'h05, 8'h00, 8'h00, 8'h60, 8'h00, 8'h01});
    u_usb.expect_request(8'h03, tag);
    u_usb.collect(tag, status, unused);
    access_busy = 1'b0;
    ->access_done;
    if (status != BAD_COMMAND)
        tb_fail(longint'($time), $sformatf("block read with a 5-byte payload: status 0x%02x, expected bad command",
                                           status));

    // Busy while a capture runs, whatever the address
    trace_arm(6'h00, 0, 1'b0);
    sdram_read(32'h0, 32, status, trailer);
    if (status != BUSY)
        tb_fail(longint'($time), $sformatf("block read during a capture: status 0x%02x, expected busy", status));
    trace_control(TRACE_STOP);
    trace_wait_status(3'b000, 1.0, "end of the capture", unused);
    sdram_read(32'h0, 32, status, trailer);
    if (status != OK || trailer != OK)
        tb_fail(longint'($time), $sformatf("block read after the stop: status 0x%02x, trailer 0x%02x", status,
                                           trailer));

    // Reads during full traffic
    reg_read(SYS_DROPS_L, drops_l);
    reg_read(SYS_DROPS_R, drops_r);
    reg_read(CORE_TRACE_UNDERRUNS, underruns);
    reg_read(CORE_ABORTS, aborts);
    reg_read(SYS_GRANTS_BASE + 16, grants_before);
    words = 0;
    since = longint'($time);
    for (int slot = 0; slot < 3; slot++)
        for (int eye = 0; eye < 2; eye++) begin
            logic [31:0] base;

            base = 32'((2 * slot + eye) << 20);
            tb_trace_forget();
            sdram_read(base, WIDTH * HEIGHT / 4, status, trailer);
            newest = tb_count();
            if (status != OK || trailer != OK) begin
                tb_fail(longint'($time), $sformatf("block read of slot %0d eye %0d: status 0x%02x, trailer 0x%02x",
                                                   slot, eye, status, trailer));
                continue;
            end
            foreach (u_usb.block_words[i])
                tb_trace_word(base + 32'(4 * i), u_usb.block_words[i]);
            void'(tb_slot_check(base, u_usb.block_words.size(), eye, newest));
            words += WIDTH * HEIGHT / 4;
        end
    tb_trace_forget();
    ring_read(RING_BASE, RING_BASE + 4 * READ_WORDS);
    words += READ_WORDS;
    elapsed = longint'($time) - since;
    reg_read(SYS_GRANTS_BASE + 16, grants_after);
    tb_note(longint'($time), $sformatf("block read: %0d words in %.1f us, %.1f MB/s, %0d host grants", words,
                                       real'(elapsed) / 1.0e6, 4.0 * real'(words) / (real'(elapsed) / 1.0e6),
                                       grants_after - grants_before));
    if (longint'(grants_after - grants_before) < words / 32)
        tb_fail(longint'($time), $sformatf("block read: %0d host grants for %0d words", grants_after - grants_before,
                                           words));
    counter_check(SYS_DROPS_L, drops_l, "DROPS_L");
    counter_check(SYS_DROPS_R, drops_r, "DROPS_R");
    counter_check(CORE_TRACE_UNDERRUNS, underruns, "UNDERRUNS");
    counter_check(CORE_ABORTS, aborts, "ABORTS");
    finish_run(4, 2);
endtask

// ---------------------------------------------------------------------------
// Stalls with the trace at its full rate
// ---------------------------------------------------------------------------

// The stalls of run_stalls while stream 0 is traced at the 50 MB/s that the
// trace may use: 500 words in each 40 us line period, scaled to the line of
// LINE_CYCLES, row marker included. The trace writer competes with the
// forced bursts on client 4 and with both capture ports and the replay. No
// trace word, frame or line may be lost, and the capture read back must
// equal the model.
task automatic run_stalls_trace();
    logic [31:0]  frame, value, grants_before, grants_after, words_before, words_after;
    trace_state_t state;
    int           first, row_words;

    row_words = 500 * LINE_CYCLES / 2000;
    u_usb.stall_rx = 35;
    u_usb.stall_tx = 35;
    trace_setup();
    power_up();
    sensors_setup();
    configure();
    trace_program(STREAM_PIXELS, 1'b1, 0, row_words - 2, 0, HEIGHT - 1, 1, 0);
    reg_read(SYS_TRACE_WORDS, words_before);
    trace_arm(6'h00, 0, 1'b0);
    start_triggers();
    wait_core_frame(frame);
    first = int'(frame);
    reg_read(SYS_GRANTS_TRACE, grants_before);

    stall_traffic(10);

    // The frame running now is the last one traced
    trace_off();
    wait_core_frame(frame);
    trace_control(TRACE_STOP);
    trace_wait_status(3'b000, 1.0, "end of the capture", state.status);
    trace_state(state);
    reg_read(SYS_GRANTS_TRACE, grants_after);
    reg_read(SYS_TRACE_WORDS, words_after);
    tb_note(longint'($time), $sformatf("stalls trace: %0d words written in %0d grants of the trace writer, %0d words a row",
                                       words_after - words_before, grants_after - grants_before, row_words));
    if (state.status[2])
        tb_fail(longint'($time), $sformatf("stalls trace: TRACE_STATUS 0x%x, the capture wrapped", state.status));
    if (longint'(words_after - words_before) != ring_words(state.start, state.stop))
        tb_fail(longint'($time), $sformatf("stalls trace: TRACE_WORDS rose by %0d, the capture holds %0d words",
                                           words_after - words_before, ring_words(state.start, state.stop)));

    // Nothing lost anywhere under the load
    reg_read(CORE_TRACE_LOST, value);
    if (value != 0)
        tb_fail(longint'($time), $sformatf("stalls trace: TRACE_LOST %0d", value));
    reg_read(CORE_TRACE_STICKY, value);
    if (value != 0)
        tb_fail(longint'($time), $sformatf("stalls trace: core STICKY 0x%x", value));
    counter_check(CORE_TRACE_UNDERRUNS, 0, "UNDERRUNS");
    counter_check(CORE_ABORTS, 0, "ABORTS");
    counter_check(SYS_DROPS_L, 0, "DROPS_L");
    counter_check(SYS_DROPS_R, 0, "DROPS_R");

    trace_readback("stalls", state, 1'b0, -1, first, int'(frame) - 1, 1'b0);
    finish_run(4, 2);
endtask

// ---------------------------------------------------------------------------
// Full-length run with the trace at 50 MB/s
// ---------------------------------------------------------------------------

// Stream 0 over 498 columns of every row, one row marker and 498 data words
// a line period, from the first replayed pair on. The capture triggers on
// the third replayed pair and holds that whole frame after the trigger,
// which is read back while the sensors and the replay go on.
task automatic run_trace_full();
    logic [31:0]  frame, cycles, busy, data, status, value;
    logic [31:0]  grants[5];
    logic [31:0]  drops_l, drops_r;
    trace_state_t state;
    int           x1, match;
    longint       post;
    real          seconds;
    string        names[5] = '{"capture left", "capture right", "replay", "trace writer", "host read"};
    real          budget[5] = '{61.4, 61.4, 61.4, 50.0, 0.0};

    x1    = WIDTH >= 498 ? 497 : WIDTH / 2 - 1;
    post  = longint'(HEIGHT) * (x1 + 2);
    match = 5;
    trace_setup();
    power_up();
    sensors_setup();
    configure();
    trace_program(STREAM_PIXELS, 1'b1, 0, x1, 0, HEIGHT - 1, 1, match);
    trace_arm(6'h01, 32'(post), 1'b0);
    start_triggers();

    // SDRAM statistics over the replay of the captured pairs
    wait_core_frame(frame);
    reg_write(SYS_CONTROL, 32'h4);
    trace_wait_status(3'b010, 8.0, "trigger on the third replayed pair", status);
    trace_wait_status(3'b000, 3.0, "end of the capture", status);
    reg_read(SYS_SDRAM_CYCLES, cycles);
    reg_read(SYS_SDRAM_BUSY, busy);
    reg_read(SYS_SDRAM_DATA, data);
    for (int client = 0; client < 5; client++)
        reg_read(SYS_GRANTS_BASE + 16'(4 * client), grants[client]);
    seconds = real'(cycles) * 8.0e-9;
    $display("sdram: window of %.3f ms, data in %.1f%% of %0d cycles (SDRAM_DATA / SDRAM_CYCLES), busy %.1f%%, efficiency %.1f%% of busy cycles",
             seconds * 1.0e3, 100.0 * real'(data) / real'(cycles), cycles, 100.0 * real'(busy) / real'(cycles),
             100.0 * real'(data) / real'(busy));
    begin
        real total;

        total = 0.0;
        for (int client = 0; client < 5; client++) begin
            real rate;

            rate  = real'(grants[client]) * 128.0 / seconds / 1.0e6;
            total += rate;
            $display("sdram share: %-13s %8.1f MB/s, %0d grants, budget %.1f MB/s", names[client], rate,
                     grants[client], budget[client]);
        end
        $display("sdram share: all clients   %8.1f MB/s, %.1f%% of the 350 MB/s of the budget, demand 234.3 MB/s (67%%)",
                 total, 100.0 * total / 350.0);
    end

    // The whole post-trigger data, read back during traffic
    trace_state(state);
    reg_read(SYS_DROPS_L, drops_l);
    reg_read(SYS_DROPS_R, drops_r);
    trace_readback("full length", state, 1'b1, post, match, match, 1'b0);
    trace_check_trigger("full length", state, FIRST_MATCH);

    reg_read(CORE_TRACE_LOST, value);
    if (value != 0)
        tb_fail(longint'($time), $sformatf("trace full length: TRACE_LOST %0d", value));
    reg_read(CORE_TRACE_STICKY, value);
    if (value != 0)
        tb_fail(longint'($time), $sformatf("trace full length: core STICKY 0x%x", value));
    reg_read(CORE_TRACE_UNDERRUNS, value);
    if (value != 0)
        tb_fail(longint'($time), $sformatf("trace full length: UNDERRUNS %0d", value));
    reg_read(CORE_ABORTS, value);
    if (value != 0)
        tb_fail(longint'($time), $sformatf("trace full length: ABORTS %0d", value));
    counter_check(SYS_DROPS_L, drops_l, "DROPS_L");
    counter_check(SYS_DROPS_R, drops_r, "DROPS_R");
    if (drops_l != 0 || drops_r != 0)
        tb_fail(longint'($time), $sformatf("trace full length: DROPS_L %0d, DROPS_R %0d", drops_l, drops_r));

    if (triggers < run_triggers)
        wait_triggers(run_triggers - triggers);
    finish_run(run_triggers / 2 - 2, 2);
endtask

`TB_SCENARIO(trace_sources)
`TB_SCENARIO(trace_triggers)
`TB_SCENARIO(trace_rearm)
`TB_SCENARIO(trace_overflow)
`TB_SCENARIO(block_read)
`TB_SCENARIO(trace_full)
`TB_SCENARIO(stalls_trace)
`TB_SCENARIO(trace_ring_top)
