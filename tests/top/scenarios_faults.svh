// ===========================================================================
// scenarios_faults.svh : fault, reset and design review scenarios
// ===========================================================================

// ---------------------------------------------------------------------------
// Common tasks
// ---------------------------------------------------------------------------

task automatic clear_sticky();
    reg_write(SYS_STICKY, 32'hFF);
endtask

task automatic reconfigure_sys();
    reg_write(SYS_ENABLE, 0);
    reg_write(SYS_PERIOD, TRIGGER_PERIOD);
    reg_write(SYS_LATENCY, latency_limit);
    trig_last     = -1;
    expect_period = TRIGGER_PERIOD;
    reg_write(SYS_ENABLE, 1);
endtask

// Waits for an eye in the middle of a line in the middle of its frame. The
// sensor waits poll on clk_sys, because Verilator evaluates a pending
// wait (expression) again in every scheduling iteration.
task automatic wait_mid_line(input int eye);
    if (eye) begin
        while (!(u_sensor_r.phase == PHASE_ACTIVE && u_sensor_r.line == HEIGHT / 2 && u_sensor_r.x == WIDTH / 2))
            @(posedge clk_sys);
    end else begin
        while (!(u_sensor_l.phase == PHASE_ACTIVE && u_sensor_l.line == HEIGHT / 2 && u_sensor_l.x == WIDTH / 2))
            @(posedge clk_sys);
    end
endtask

// Waits for an eye to end a frame, so that the next moment is blanking
task automatic wait_frame_end(input int eye);
    if (eye) begin
        while (u_sensor_r.phase != PHASE_ACTIVE)
            @(posedge clk_sys);
        while (u_sensor_r.phase != PHASE_IDLE)
            @(posedge clk_sys);
    end else begin
        while (u_sensor_l.phase != PHASE_ACTIVE)
            @(posedge clk_sys);
        while (u_sensor_l.phase != PHASE_IDLE)
            @(posedge clk_sys);
    end
endtask

// Time from a loss to the first status packet that carries it, both as
// the live SENSOR_LOST bit and as the sticky LOSS bit
task automatic measure_status(input string what, input longint since, input int sticky);
    measure_flag({what, ", SENSOR_LOST"}, since, sticky << 8);
    measure_flag({what, ", STICKY.LOSS"}, since, sticky);
endtask

task automatic measure_flag(input string what, input longint since, input int mask);
    longint deadline;
    longint seen;

    deadline = since + FRAME_PS + FRAME_PS / 2;
    seen     = tb_status_after(since, mask);
    while (seen < 0 && longint'($time) < deadline) begin
        #(US);
        seen = tb_status_after(since, mask);
    end
    if (seen < 0) begin
        tb_fail(longint'($time), $sformatf("%s: no status packet with flags 0x%04x within 1.5 frame times", what,
                                           mask));
    end else begin
        tb_note(longint'($time), $sformatf("%s: status packet %.1f us after the loss, one frame time is %.1f us",
                                           what, real'(seen - since) / 1.0e6, real'(FRAME_PS) / 1.0e6));
        if (seen - since > FRAME_PS)
            tb_fail(longint'($time), $sformatf("%s: loss reported %.1f us after it, more than one frame time", what,
                                               real'(seen - since) / 1.0e6));
    end
endtask

// Forwarded frames with a count after the given one, in serial order
function automatic int forwarded_after(input int unsigned count);
    int number;

    number = 0;
    for (int i = 0; i < tb_forwarded(); i++)
        if (int'(tb_forwarded_count(i) - count) > 0)
            number++;
    return number;
endfunction

function automatic bit abort_seen(input int unsigned count);
    for (int i = 0; i < tb_aborts(); i++)
        if (tb_abort_count(i) == count)
            return 1'b1;
    return 1'b0;
endfunction

// ---------------------------------------------------------------------------
// Smoke: host port and link with no frames
// ---------------------------------------------------------------------------

task automatic run_smoke();
    power_up();
    reg_check(USB_ID, 32'h4853_5052, "ID");
    reg_write(USB_SCRATCH, 32'h1234_5678);
    reg_check(USB_SCRATCH, 32'h1234_5678, "usb SCRATCH");
    reg_write(SYS_SCRATCH, 32'h0BAD_CAFE);
    reg_check(SYS_SCRATCH, 32'h0BAD_CAFE, "sys SCRATCH");
    reg_write(CORE_SCRATCH, 32'h5555_AAAA);
    reg_check(CORE_SCRATCH, 32'h5555_AAAA, "core SCRATCH");
    reg_write(TX_SCRATCH, 32'hA5A5_5A5A);
    reg_check(TX_SCRATCH, 32'hA5A5_5A5A, "tx SCRATCH");
    reg_write(PIX_L + PIX_SCRATCH, 32'h0000_0011);
    reg_check(PIX_L + PIX_SCRATCH, 32'h0000_0011, "pix_l SCRATCH");
    reg_write(PIX_R + PIX_SCRATCH, 32'h0000_0022);
    reg_check(PIX_R + PIX_SCRATCH, 32'h0000_0022, "pix_r SCRATCH");
    reg_write(SYS_ENABLE, 0);
    wait_frames(1.0);
    if (tb_status_packets() == 0)
        tb_fail(longint'($time), "no status packet after power-on");
    finish_run(0, 0);
endtask

// ---------------------------------------------------------------------------
// Dropped and malformed frames
// ---------------------------------------------------------------------------

// A frame that a sensor drops or sends malformed drops its pair, and the
// pairs around it are still forwarded in order.
task automatic run_drops();
    logic [31:0] value;

    bring_up();
    wait_triggers(3);
    u_sensor_l.skip = 1;
    wait_triggers(3);
    u_sensor_r.bad_line   = HEIGHT / 3;
    u_sensor_r.bad_length = WIDTH - 4;
    wait_triggers(3);
    u_sensor_l.bad_line   = HEIGHT / 2;
    u_sensor_l.bad_length = WIDTH + 4;
    wait_triggers(3);
    u_sensor_r.bad_line   = HEIGHT - 1;
    u_sensor_r.bad_length = 4;
    wait_triggers(5);

    reg_read(PIX_L + PIX_BAD_FRAMES, value);
    if (value != 1)
        tb_fail(longint'($time), $sformatf("left BAD_FRAMES is %0d, one long line was sent", value));
    reg_read(PIX_R + PIX_BAD_FRAMES, value);
    if (value != 2)
        tb_fail(longint'($time), $sformatf("right BAD_FRAMES is %0d, two short lines were sent", value));
    reg_read(SYS_LOSSES_L, value);
    if (value < 1)
        tb_fail(longint'($time), "left LOSSES is 0 after a trigger with no frame");
    finish_run(3, 0);
endtask

// ---------------------------------------------------------------------------
// R1: pixel clock stopped mid-line and restarted
// ---------------------------------------------------------------------------

task automatic run_pclk_stop();
    logic [31:0]  value;
    longint       stop_ps;
    longint       since;
    int unsigned  restart_count;

    bring_up();
    wait_forwarded(1, 6.0);
    clear_sticky();

    // 5 ms of the full frame at the reduced scale, at least twice the
    // clock timeout so that the stop is seen as a loss
    stop_ps = longint'(5.0e9 * SCALE);
    if (stop_ps < 2 * longint'(CLOCK_TIMEOUT) * 8000)
        stop_ps = 2 * longint'(CLOCK_TIMEOUT) * 8000;
    wait_mid_line(0);
    since = longint'($time);
    u_clk_pix_l.running = 1'b0;
    #(stop_ps);
    u_clk_pix_l.running = 1'b1;
    restart_count = tb_count();
    tb_note(longint'($time), $sformatf("left PCLK restarted after %.1f us, trigger count %0d",
                                       real'(stop_ps) / 1.0e6, restart_count));
    measure_status("left PCLK stopped", since, FLAG_LOSS_L);

    // No host action: capture resumes and pairs are forwarded again
    wait_frames(6.0);
    if (forwarded_after(restart_count) < 1)
        tb_fail(longint'($time), "no frame forwarded after the left PCLK returned");
    reg_check(SYS_LOSSES_L, 1, "LOSSES_L");
    reg_read(SYS_STATUS, value);
    if (value[0])
        tb_fail(longint'($time), "SENSOR_LOST_L still set after the left eye recovered");
    reg_read(SYS_STICKY, value);
    if (!value[0])
        tb_fail(longint'($time), "STICKY.LOSS_L not set by the stop");
    finish_run(3, 0);
endtask

// ---------------------------------------------------------------------------
// R2: each domain reset alone
// ---------------------------------------------------------------------------

// A reset of one domain with two accesses queued behind the reset write,
// which run while it is held, and three behind the release, of which the
// first runs in the first cycles after it. Every access completes once or
// returns an error, and the register then holds exactly what the answers
// say.
task automatic reset_alone(input int domain, input logic [15:0] scratch, input bit has_registers,
                           input longint hold_ps);
    byte unsigned tag_reset, tag_read, tag_held, tag_release, tag_first, tag_write, tag_check;
    byte unsigned status_read, status_held, status_first, status_write, status_check, status;
    logic [31:0]  value_read, value_first, value_check, value, unused;
    logic [31:0]  original, held, after, expected;
    longint       since;

    original = $urandom;
    held   = $urandom;
    after  = $urandom;
    if (has_registers)
        reg_write(scratch, original);
    since = longint'($time);
    if (domain == 1 || domain == 4)
        tb_excuse(since, since + 3 * FRAME_PS);
    if (domain == 4)
        tb_tx_cut(since + hold_ps + 40 * US);
    if (domain == 1) begin
        trig_cut = 1'b1;
        fork
            sdram_init_window();
        join_none
    end

    // Reset, with accesses that run while it is held
    tag_reset = u_usb.issue_write(USB_SYS_RESET, 32'(1) << domain);
    if (has_registers) begin
        tag_read = u_usb.issue_read(scratch);
        tag_held = u_usb.issue_write(scratch, held);
    end
    u_usb.collect(tag_reset, status, unused);
    if (status != OK)
        tb_fail(longint'($time), $sformatf("domain %0d: SYS_RESET write status %0d", domain, status));
    if (domain == 1)
        tb_count_restart($time, 0);
    if (domain == 4)
        tb_tx_reset($time);
    if (has_registers) begin
        u_usb.collect(tag_read, status_read, value_read);
        u_usb.collect(tag_held, status_held, unused);
        if (status_read != IN_RESET || status_held != IN_RESET)
            tb_fail(longint'($time), $sformatf("domain %0d in reset: read status %0d, write status %0d", domain,
                                               status_read, status_held));
    end
    reg_read(USB_RESET_STATUS, value);
    if (!value[domain])
        tb_fail(longint'($time), $sformatf("domain %0d held by SYS_RESET, RESET_STATUS 0x%02x", domain, value));

    // A grant already running may end, and then the SDRAM must stay idle
    if (domain == 2) begin
        #(50 * 8000);
        phase_hold_commands = 0;
        phase_hold = 1'b1;
    end
    #(hold_ps);
    if (domain == 2) begin
        phase_hold = 1'b0;
        if (phase_hold_commands != 0)
            tb_fail(longint'($time), $sformatf("%0d SDRAM commands while clk_sdram_phase was held in reset",
                                               phase_hold_commands));
    end

    // Release, with an access in the first cycles after it
    tag_release = u_usb.issue_write(USB_SYS_RESET, 0);
    if (has_registers) begin
        tag_first = u_usb.issue_read(scratch);
        tag_write = u_usb.issue_write(scratch, after);
        tag_check = u_usb.issue_read(scratch);
    end
    u_usb.collect(tag_release, status, unused);
    if (status != OK)
        tb_fail(longint'($time), $sformatf("domain %0d: release write status %0d", domain, status));
    if (has_registers) begin
        u_usb.collect(tag_first, status_first, value_first);
        u_usb.collect(tag_write, status_write, unused);
        u_usb.collect(tag_check, status_check, value_check);
        tb_note(longint'($time), $sformatf("domain %0d released: read %0d, write %0d, read %0d", domain,
                                           status_first, status_write, status_check));
        if (status_first == OK && value_first != 0)
            tb_fail(longint'($time), $sformatf("domain %0d: first read after release gives 0x%08x, not 0",
                                               domain, value_first));
        if (status_first != OK && status_first != IN_RESET)
            tb_fail(longint'($time), $sformatf("domain %0d: first read after release, status %0d", domain,
                                               status_first));
        if (status_write != OK && status_write != IN_RESET)
            tb_fail(longint'($time), $sformatf("domain %0d: write after release, status %0d", domain,
                                               status_write));
        expected = status_write == OK ? after : 32'h0;
        if (status_check == OK && value_check != expected)
            tb_fail(longint'($time), $sformatf("domain %0d: read after the write gives 0x%08x, expected 0x%08x",
                                               domain, value_check, expected));
        if (status_check != OK && !(status_check == IN_RESET && status_write == IN_RESET))
            tb_fail(longint'($time), $sformatf("domain %0d: read after the write, status %0d", domain,
                                               status_check));
        #(2 * US);
        reg_check(scratch, expected, $sformatf("domain %0d SCRATCH", domain));
    end
    reg_read(USB_RESET_STATUS, value);
    if (value[domain])
        tb_fail(longint'($time), $sformatf("domain %0d still in reset 2 us after release", domain));
endtask

// The usb domain resets itself after answering, and requests sent behind
// the reset may be lost. A write that is answered has landed.
task automatic reset_usb();
    byte unsigned tag_reset, tag_write;
    byte unsigned status, status_write;
    logic [31:0]  unused, pattern, value;

    pattern = $urandom;
    reg_write(USB_SCRATCH, 32'h600D_0001);
    tag_reset = u_usb.issue_write(USB_SYS_RESET, 32'h1);
    tag_write = u_usb.issue_write(USB_SCRATCH, pattern);
    u_usb.collect(tag_reset, status, unused);
    if (status != OK)
        tb_fail(longint'($time), $sformatf("usb: SYS_RESET write status %0d", status));
    u_usb.may_lose_pending();
    u_usb.lenient = 1'b1;
    u_usb.collect(tag_write, status_write, unused, 1'b1);
    #(2 * US);
    u_usb.lenient = 1'b0;
    reg_check(USB_SYS_RESET, 0, "SYS_RESET after the usb reset");

    // An answered write may have landed before the reset, which clears it
    // with every usb register
    reg_read(USB_SCRATCH, value);
    if (value != 0 && !(status_write == OK && value == pattern))
        tb_fail(longint'($time), $sformatf("usb SCRATCH reads 0x%08x after the usb reset, write status %0d", value,
                                           status_write));
endtask

task automatic run_domain_resets();
    logic [31:0]  value;
    byte unsigned status;

    counters_exact = 1'b0;
    bring_up();
    wait_forwarded(1, 6.0);

    // Pixel domains: a loss, the pair dropped, GEOMETRY still the
    // synthesized size and read-only
    wait_mid_line(0);
    reset_alone(6, PIX_L + PIX_SCRATCH, 1'b1, 20 * US);
    reg_check(PIX_L + PIX_GEOMETRY, (HEIGHT << 16) | WIDTH, "left GEOMETRY after its reset");
    reg_access(1'b1, PIX_L + PIX_GEOMETRY, 32'h0190_0280, value, status);
    if (status != BAD_ADDRESS)
        tb_fail(longint'($time), $sformatf("write to left GEOMETRY: status %0d", status));
    reg_check(PIX_L + PIX_GEOMETRY, (HEIGHT << 16) | WIDTH, "left GEOMETRY after a write");
    wait_frames(3.0);
    wait_open_row(HEIGHT / 3, 4.0);
    reset_alone(3, CORE_SCRATCH, 1'b1, 5 * US);
    if (lr_threshold != 1 || median_threshold != 2)
        reg_write(CORE_THRESHOLDS, (median_threshold << 8) | lr_threshold);
    wait_frames(3.0);
    wait_open_row(HEIGHT / 4, 4.0);
    reset_alone(4, TX_SCRATCH, 1'b1, 5 * US);
    wait_frames(2.0);
    reset_alone(5, RX_SCRATCH, 1'b1, 5 * US);
    wait_frames(1.0);
    reset_alone(2, 16'h0000, 1'b0, 2 * US);
    wait_frames(2.0);
    wait_mid_line(1);
    reset_alone(7, PIX_R + PIX_SCRATCH, 1'b1, 20 * US);
    reg_check(PIX_R + PIX_GEOMETRY, (HEIGHT << 16) | WIDTH, "right GEOMETRY after its reset");
    wait_frames(3.0);
    wait_open_row(HEIGHT / 2, 4.0);
    reset_alone(1, SYS_SCRATCH, 1'b1, 5 * US);
    reconfigure_sys();
    wait_frames(4.0);
    reset_usb();
    wait_forwarded(tb_forwarded() + 1, 5.0);
    finish_run(4, 0);
endtask

// ---------------------------------------------------------------------------
// R3: trigger count through its wrap
// ---------------------------------------------------------------------------

task automatic run_count_wrap();
    int after_wrap;
    int before_wrap;

    power_up();
    sensors_setup();
    configure();
    reg_write(SYS_PRESET, 32'hFFFF_FFFA);
    reg_write(SYS_CONTROL, 32'h2);
    tb_count_restart($time, 32'hFFFF_FFFA);
    reg_check(SYS_COUNT, 32'hFFFF_FFFA, "TRIGGER_COUNT after the preset");
    start_triggers();
    wait_triggers(16);

    before_wrap = 0;
    after_wrap  = 0;
    for (int i = 0; i < tb_forwarded(); i++)
        if (tb_forwarded_count(i) >= 32'hFFFF_FFF0)
            before_wrap++;
        else
            after_wrap++;
    if (before_wrap < 1 || after_wrap < 3)
        tb_fail(longint'($time), $sformatf("%0d frames forwarded before the wrap and %0d after it", before_wrap,
                                           after_wrap));
    reg_check(SYS_DROPS_L, 0, "DROPS_L");
    reg_check(SYS_DROPS_R, 0, "DROPS_R");
    finish_run(6, 2);
endtask

// ---------------------------------------------------------------------------
// R4: long trigger-to-FV latency, cable pulled in blanking
// ---------------------------------------------------------------------------

task automatic run_long_latency();
    logic [31:0] value;
    longint      since;
    int          forwarded;

    power_up();
    sensors_setup();
    set_latency(0, 10.0);
    set_latency(1, 10.0);
    configure();
    start_triggers();
    wait_triggers(9);
    reg_read(SYS_STICKY, value);
    if (value[1:0] != 0)
        tb_fail(longint'($time), $sformatf("loss flagged at 10 ms latency, STICKY 0x%02x", value));
    reg_check(SYS_LOSSES_L, 0, "LOSSES_L");
    reg_check(SYS_LOSSES_R, 0, "LOSSES_R");
    reg_check(SYS_UNTAGGED_L, 0, "UNTAGGED_L");
    if (tb_forwarded() < 2)
        tb_fail(longint'($time), $sformatf("%0d frames forwarded at 10 ms latency", tb_forwarded()));

    // Cable pulled in blanking with the latency limit at its default
    forwarded = tb_forwarded();
    set_latency(1, 0.0);
    wait_triggers(2);
    wait_frame_end(1);
    since = longint'($time);
    u_sensor_r.unplugged = 1'b1;
    measure_status("right cable pulled in blanking", since, FLAG_LOSS_R);
    reg_read(SYS_STATUS, value);
    if (!value[1])
        tb_fail(longint'($time), "SENSOR_LOST_R not set with the right cable pulled");
    wait_frames(1.0);
    u_sensor_r.unplugged = 1'b0;
    wait_frames(5.0);
    if (tb_forwarded() <= forwarded)
        tb_fail(longint'($time), "no frame forwarded after the right cable was plugged in again");
    finish_run(3, 0);
endtask

// ---------------------------------------------------------------------------
// R5: time from a loss to the status packet that carries it
// ---------------------------------------------------------------------------

task automatic run_loss_status();
    longint      since;
    longint      stop_ps;
    int unsigned replug;
    logic [31:0] left, right;

    bring_up();
    wait_forwarded(1, 6.0);

    clear_sticky();
    wait_mid_line(0);
    since   = longint'($time);
    stop_ps = 2 * longint'(CLOCK_TIMEOUT) * 8000 + 20 * US;
    u_clk_pix_l.running = 1'b0;
    fork
        begin
            #(stop_ps);
            u_clk_pix_l.running = 1'b1;
        end
    join_none
    measure_status("left PCLK stopped", since, FLAG_LOSS_L);
    wait_frames(4.0);

    clear_sticky();
    wait_mid_line(1);
    since = longint'($time);
    u_sensor_r.unplugged = 1'b1;
    measure_status("right cable pulled mid-frame", since, FLAG_LOSS_R);
    u_sensor_r.unplugged = 1'b0;
    wait_frames(4.0);

    clear_sticky();
    wait_frame_end(0);
    since = longint'($time);
    u_sensor_l.unplugged = 1'b1;
    measure_status("left cable pulled in blanking", since, FLAG_LOSS_L);
    u_sensor_l.unplugged = 1'b0;
    replug = tb_count();
    wait_frames(5.0);
    if (forwarded_after(replug) < 1)
        tb_fail(longint'($time), "no frame forwarded after the last loss");

    // The counters of a status packet taken after a trigger
    wait_triggers(1);
    #(20 * US);
    reg_read(SYS_LOSSES_L, left);
    reg_read(SYS_LOSSES_R, right);
    if (tb_status_field(2) != longint'(left) || tb_status_field(3) != longint'(right))
        tb_fail(longint'($time), $sformatf("status packet counts %0d and %0d losses, LOSSES_L and _R read %0d and %0d",
                                           tb_status_field(2), tb_status_field(3), left, right));
    finish_run(3, 0);
endtask

// ---------------------------------------------------------------------------
// R6: frames cut by a clk_sys and a clk_core reset
// ---------------------------------------------------------------------------

task automatic run_abort();
    int unsigned cut;
    logic [31:0] value;

    bring_up();
    wait_forwarded(1, 6.0);

    // clk_sys reset with the replay in the middle of a frame, whose output
    // row lags the replayed line by 26 periods
    wait_open_row(HEIGHT / 2 > 26 ? HEIGHT / 2 - 26 : 2, 4.0);
    cut = tb_open_count();
    tb_note(longint'($time), $sformatf("clk_sys reset with frame %0d at row %0d on the link", cut, tb_open_row()));
    reset_alone(1, SYS_SCRATCH, 1'b1, 5 * US);
    reconfigure_sys();
    wait_frames(1.0);
    if (!abort_seen(cut))
        tb_fail(longint'($time), $sformatf("frame %0d, cut by the clk_sys reset, has no abort packet", cut));

    // clk_core reset in the middle of a frame
    wait_forwarded(tb_forwarded() + 1, 8.0);
    wait_open_row(HEIGHT / 3, 4.0);
    cut = tb_open_count();
    tb_note(longint'($time), $sformatf("clk_core reset with frame %0d at row %0d on the link", cut, tb_open_row()));
    reset_alone(3, CORE_SCRATCH, 1'b1, 2 * US);
    wait_frames(1.0);
    if (!abort_seen(cut))
        tb_fail(longint'($time), $sformatf("frame %0d, cut by the clk_core reset, has no abort packet", cut));
    reg_read(CORE_ABORTS, value);
    wait_forwarded(tb_forwarded() + 1, 8.0);
    finish_run(3, 0);
endtask

// ---------------------------------------------------------------------------
// R8: eye latencies far apart, and a replay held back
// ---------------------------------------------------------------------------

// The right FV follows TRIG by 12 ms less a fraction of a PCLK cycle, at the
// default latency limit of 12 ms.
task automatic run_latency_skew();
    logic [31:0] value;
    logic [31:0] drops;
    logic [31:0] untagged_left, untagged_right, frames_left, frames_right, losses_left;
    int          clean;
    int unsigned n;

    power_up();
    sensors_setup();
    set_latency(0, 0.0);
    set_latency(1, 12.0);
    configure();
    start_triggers();
    wait_triggers(13);
    reg_check(SYS_DROPS_L, 0, "DROPS_L with latencies 0 and 12 ms");
    reg_check(SYS_DROPS_R, 0, "DROPS_R with latencies 0 and 12 ms");
    reg_check(SYS_LOSSES_R, 0, "LOSSES_R with latencies 0 and 12 ms");
    reg_read(SYS_LOSSES_L, losses_left);
    reg_read(SYS_UNTAGGED_L, untagged_left);
    reg_read(SYS_UNTAGGED_R, untagged_right);
    reg_read(SYS_FRAMES_L, frames_left);
    reg_read(SYS_FRAMES_L + 4, frames_right);
    tb_note(longint'($time), $sformatf("written %0d left, %0d right, untagged %0d left, %0d right, %0d left losses",
                                       frames_left, frames_right, untagged_left, untagged_right, losses_left));

    // The left FV follows TRIG by 2 to 3 PCLK cycles, inside the band in
    // which the capture may or may not see the release of trigger 1 in time
    // (section 10.4 of the specification). Left frame 1 is then taken or
    // lost by the phase of PCLK, so pair 1 or pair 2 is the first complete
    // one, and the frame check skips the window of that trigger, so no loss
    // is flagged either way.
    if (untagged_left != 0 || untagged_right != 0)
        tb_fail(longint'($time), "frames untagged with latencies 0 and 12 ms");
    if (losses_left != 0)
        tb_fail(longint'($time), $sformatf("LOSSES_L is %0d after the first left frame", losses_left));
    if (tb_forwarded() == 0 || (tb_forwarded_count(0) != 1 && tb_forwarded_count(0) != 2))
        tb_fail(longint'($time), $sformatf("first frame forwarded is %0d, pair 1 or 2 is the first complete one",
                                           tb_forwarded_count(0)));
    clean = tb_forwarded();
    if (clean < 4)
        tb_fail(longint'($time), $sformatf("%0d frames forwarded in ten pairs", clean));
    for (int i = 1; i < clean; i++)
        if (tb_forwarded_count(i) - tb_forwarded_count(i - 1) != 2)
            tb_fail(longint'($time), $sformatf("frame %0d forwarded after %0d with latencies 0 and 12 ms",
                                               tb_forwarded_count(i), tb_forwarded_count(i - 1)));

    // The replay is held back, so the writer meets the slot that it reads
    wait_forwarded(tb_forwarded() + 1, 4.0);
    n = last_forwarded() + 2;
    wait_pair_sent(n);
    slow_core_until_forwarded(n, 8.0);
    reg_read(SYS_DROPS_L, drops);
    reg_read(SYS_DROPS_R, value);
    if (drops + value == 0)
        tb_fail(longint'($time), "no frame dropped by the writer while the replay was held");
    tb_note(longint'($time), $sformatf("dropped by the writer: %0d left, %0d right", drops, value));
    wait_frames(4.0);
    if (tb_forwarded() <= clean + 1)
        tb_fail(longint'($time), "no frame forwarded after the held replay");
    finish_run(8, 0);
endtask
