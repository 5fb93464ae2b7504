// ===========================================================================
// scenarios_slots.svh : slot table tests from the protocol models
// ===========================================================================

// ---------------------------------------------------------------------------
// Common tasks
// ---------------------------------------------------------------------------

function automatic int unsigned last_forwarded();
    return tb_forwarded() > 0 ? tb_forwarded_count(tb_forwarded() - 1) : 0;
endfunction

function automatic bit was_forwarded(input int unsigned count);
    for (int i = 0; i < tb_forwarded(); i++)
        if (tb_forwarded_count(i) == count)
            return 1'b1;
    return 1'b0;
endfunction

// First forwarded count after the given one, or the given one if none
function automatic int unsigned forwarded_next(input int unsigned count);
    for (int i = 0; i < tb_forwarded(); i++)
        if (int'(tb_forwarded_count(i) - count) > 0)
            return tb_forwarded_count(i);
    return count;
endfunction

task automatic wait_forwarded_count(input int unsigned count, input real frames);
    longint deadline;

    deadline = longint'($time) + longint'(frames * real'(FRAME_PS));
    while (!was_forwarded(count) && longint'($time) < deadline)
        #(US);
    if (!was_forwarded(count))
        tb_fail(longint'($time), $sformatf("frame %0d not forwarded within %.1f frame times", count, frames));
endtask

task automatic wait_count(input int unsigned count);
    while (tb_count() != count)
        #(100000);
endtask

// Both eyes have ended their frame of the count or a later one
task automatic wait_pair_sent(input int unsigned count);
    while (!(int'(u_sensor_l.last_done - count) >= 0 && int'(u_sensor_r.last_done - count) >= 0))
        @(posedge clk_sys);
endtask

function automatic longint next_trigger_ps();
    return trig_times.size() != 0 ? trig_times[$] + FRAME_PS : longint'($time);
endfunction

// Replay held back without losing a line: clk_core stops for 7 us after
// every 4 us while core_slow is set. A stop stays under the 8 x LINE_CYCLES
// clk_sys cycles after which the clk_sys side withdraws a line request.
bit core_slow = 1'b0;

task automatic slow_core();
    core_slow = 1'b1;
    while (core_slow) begin
        #(4 * US);
        u_clk_core.running = 1'b0;
        #(7 * US);
        u_clk_core.running = 1'b1;
    end
endtask

task automatic slow_core_until_forwarded(input int unsigned count, input real frames);
    fork
        slow_core();
    join_none
    wait_forwarded_count(count, frames);
    core_slow = 1'b0;
    #(8 * US);
endtask

// Time from a usb-local write to its answer
task automatic usb_latency(output longint latency);
    longint since;

    since = longint'($time);
    reg_write(USB_SCRATCH, 32'h5107_0001);
    latency = longint'($time) - since;
endtask

// ---------------------------------------------------------------------------
// Counterexample 1: the trigger retires a slot and ages last together
// ---------------------------------------------------------------------------

// Pair n is the last taken. Pairs n + 2 and n + 3 are made bad, so that
// pair n + 1 is the only complete one when trigger n + 4 ages last. The
// replay is kept idle by a clk_core reset from the end of pair n and
// released at trigger n + 4, once in each of three rounds at offsets
// around it. Pair n + 1 must never be replayed.
task automatic run_trigger_retire();
    int unsigned n;
    longint      latency;
    longint      offset[3] = '{-200000, 0, 200000};

    bring_up();
    wait_forwarded(1, 6.0);
    usb_latency(latency);
    foreach (offset[round]) begin
        n = last_forwarded() + 2;
        u_sensor_l.bad_counts.push_back(n + 2);
        u_sensor_l.bad_counts.push_back(n + 3);
        wait_forwarded_count(n, 6.0);
        reg_write(USB_SYS_RESET, 32'h8);
        wait_count(n + 3);
        wait_ps(next_trigger_ps() - longint'($time) - latency + offset[round]);
        reg_write(USB_SYS_RESET, 32'h0);
        tb_note(longint'($time), $sformatf("round %0d: replay released at trigger %0d, offset %0d ns, last %0d",
                                           round, n + 4, offset[round] / 1000, n));
        wait_frames(3.5);
        if (was_forwarded(n + 1))
            tb_fail(longint'($time), $sformatf("pair %0d, one count after last %0d, was replayed", n + 1, n));
        if (forwarded_next(n) != n + 4)
            tb_fail(longint'($time), $sformatf("pair %0d replayed after %0d, expected %0d", forwarded_next(n), n,
                                               n + 4));
    end
    finish_run(4, 0);
endtask

// ---------------------------------------------------------------------------
// Counterexample 2: a select in the cycles before the aging trigger
// ---------------------------------------------------------------------------

// PCLK cycles from the trigger to FV that make the right frame end the
// given time before the next TRIG rise. The sensor sees TRIG one and a half
// cycles late on average.
function automatic int right_latency_for_end(input longint lead_ps);
    real frame_cycles;

    frame_cycles = real'(u_sensor_r.fv_lead + u_sensor_r.height * u_sensor_r.line_total + u_sensor_r.fv_tail);
    frame_cycles = frame_cycles + 1.5;
    return int'($floor(real'(FRAME_PS - lead_ps) / u_clk_pix_r.period_ps - frame_cycles));
endfunction

// Pair m is the last taken and the left frame of m + 2 is malformed, so the
// reader has nothing to take until pair m + 3 completes. The right eye ends
// its frames just before the next trigger, at five distances, so the select
// of pair m + 3 falls in the cycles around trigger m + 4, which ages last.
// clk_core is reset as soon as LAST_FRAME shows the pair. That pair must
// never be replayed, and the next one taken is m + 5.
task automatic run_trigger_after_select();
    int unsigned m;
    longint      lead[5] = '{500000, 250000, 140000, 110000, 80000};
    int unsigned next_step = perturb == "cut" ? 4 : 2;

    bring_up();
    wait_forwarded(1, 6.0);
    foreach (lead[round]) begin
        logic [31:0] previous, taken;
        longint      since;
        longint      aging;

        m = last_forwarded() + 2;
        u_sensor_r.latency = right_latency_for_end(lead[round]);
        u_sensor_l.bad_counts.push_back(m + 2);
        wait_forwarded_count(m, 6.0);
        wait_count(m + 3);

        // Pair m + 3 starts in the core soon after trigger m + 4
        reg_read(CORE_LAST_FRAME, previous);
        taken = previous;
        since = longint'($time);
        while (taken == previous && longint'($time) < since + 2 * FRAME_PS)
            reg_read(CORE_LAST_FRAME, taken);
        reg_write(USB_SYS_RESET, 32'h8);
        #(2 * US);
        reg_write(USB_SYS_RESET, 32'h0);
        aging = trig_times.size() > int'(m + 3) ? trig_times[m + 3] : 0;
        tb_note(longint'($time), $sformatf("round %0d: right frame %0d ended %.3f us before trigger %0d, pair %0d cut",
                                           round, m + 3, real'(aging - u_sensor_r.last_end) / 1.0e6, m + 4, taken));
        if (taken == previous) begin
            tb_fail(longint'($time), $sformatf("round %0d: no pair started within two frame times of trigger %0d",
                                               round, m + 3));
            continue;
        end
        if (taken != m + 3)
            tb_fail(longint'($time), $sformatf("round %0d: pair %0d started after pair %0d, expected %0d", round, taken,
                                               m, m + 3));
        wait_frames(4.0);
        if (was_forwarded(taken))
            tb_fail(longint'($time), $sformatf("pair %0d, cut in its first lines, was replayed again", taken));
        if (forwarded_next(taken) != taken + next_step)
            tb_fail(longint'($time), $sformatf("pair %0d replayed after the cut of pair %0d, expected %0d",
                                               forwarded_next(taken), taken, taken + next_step));
    end
    finish_run(4, 0);
endtask

// ---------------------------------------------------------------------------
// Planted bug: no line guard
// ---------------------------------------------------------------------------

// The replay of pair n is slowed until the writer of frame n + 3 reaches a
// line that the replay has not read. The writer drops that frame, pair n
// is forwarded intact, and pair n + 3 is never replayed.
task automatic run_guard_drop();
    int unsigned n;
    logic [31:0] left, right;

    bring_up();
    wait_forwarded(1, 6.0);
    wait_forwarded(tb_forwarded() + 1, 4.0);
    n = last_forwarded() + 2;
    wait_pair_sent(n);
    tb_note(longint'($time), $sformatf("replay of pair %0d slowed", n));
    slow_core_until_forwarded(n, 8.0);
    reg_read(SYS_DROPS_L, left);
    reg_read(SYS_DROPS_R, right);
    tb_note(longint'($time), $sformatf("dropped by the writer: %0d left, %0d right", left, right));
    if (left + right == 0)
        tb_fail(longint'($time), "no frame dropped by the line guard");
    wait_frames(4.0);
    if (!was_forwarded(n))
        tb_fail(longint'($time), $sformatf("pair %0d, read while frame %0d was written, was not forwarded", n,
                                           n + 3));
    if (was_forwarded(n + 3))
        tb_fail(longint'($time), $sformatf("pair %0d, dropped by the guard, was replayed", n + 3));
    finish_run(3, 0);
endtask

// ---------------------------------------------------------------------------
// Planted bug: abort without drain
// ---------------------------------------------------------------------------

// As above, and clk_core is reset when the writer of frame n + 3 is a line
// short of the line that the replay reads. The line read in flight ends
// before the slot is let go, so every later frame matches the model.
task automatic run_abort_mid_read();
    int unsigned n;
    int          reader;

    bring_up();
    wait_forwarded(1, 6.0);
    wait_forwarded(tb_forwarded() + 1, 4.0);
    n = last_forwarded() + 2;
    wait_pair_sent(n);
    fork
        slow_core();
    join_none
    reader = 0;
    while (!(u_sensor_l.key[31:0] == n + 3 && u_sensor_l.phase != PHASE_IDLE && u_sensor_l.line >= reader - 1) &&
           !was_forwarded(n)) begin
        #(US);
        reader = tb_open_row() + 26;
    end
    core_slow = 1'b0;
    tb_note(longint'($time), $sformatf("clk_core reset with writer %0d at line %0d and the replay near line %0d",
                                       n + 3, u_sensor_l.line, reader));
    reg_write(USB_SYS_RESET, 32'h8);
    #(2 * US);
    reg_write(USB_SYS_RESET, 32'h0);
    wait_frames(6.0);
    if (forwarded_after(n) < 1)
        tb_fail(longint'($time), "no frame forwarded after the reset");
    finish_run(3, 0);
endtask

// ---------------------------------------------------------------------------
// Planted bug: last never dropped, and the preset rule
// ---------------------------------------------------------------------------

// Index of a count in the list of forwarded frames, or -1
function automatic int forwarded_index(input int unsigned count);
    for (int i = 0; i < tb_forwarded(); i++)
        if (tb_forwarded_count(i) == count)
            return i;
    return -1;
endfunction

task automatic preset_count(input int unsigned value);
    reg_write(SYS_PRESET, value);
    reg_write(SYS_CONTROL, 32'h2);
    tb_count_restart($time, value);
endtask

// After a pair is replayed with the ring idle, the count is preset to 2^31
// past it. The preset frees the ring, so that pair is never taken again and
// the first pair after the preset is the next one forwarded. The count is
// then preset again while the replay holds pair j and both eyes write frame
// j + 2, to j itself. Frame j + 2 is dropped in both eyes, pair j ends as
// usual, and pair j + 1 of the new count, one past the pair held, is the
// next one forwarded.
task automatic run_last_aging();
    int unsigned last, preset, held, expected;
    int          index;
    logic [31:0] drops_left, drops_right, left, right;

    bring_up();
    wait_forwarded(2, 8.0);
    stop_triggers();
    wait_frames(3.5);
    last   = last_forwarded();
    preset = last + 32'h8000_0000;
    index  = tb_forwarded();
    preset_count(preset);
    start_triggers();
    wait_triggers(6);
    if (tb_forwarded() <= index || tb_forwarded_count(index) != preset + 1)
        tb_fail(longint'($time), $sformatf("frame %0d forwarded first after the preset to %0d past %0d, expected %0d",
                                           tb_forwarded() > index ? tb_forwarded_count(index) : 0, 32'h8000_0000,
                                           last, preset + 1));

    // Preset with frames in flight
    wait_open_row(HEIGHT / 4, 4.0);
    held = tb_open_count();
    while (!(u_sensor_l.key[31:0] == held + 2 && u_sensor_l.phase == PHASE_ACTIVE && u_sensor_l.line >= 4 &&
             u_sensor_r.key[31:0] == held + 2 && u_sensor_r.phase == PHASE_ACTIVE))
        @(posedge clk_sys);
    reg_read(SYS_DROPS_L, drops_left);
    reg_read(SYS_DROPS_R, drops_right);
    tb_note(longint'($time), $sformatf("count preset to %0d with pair %0d on the link and frame %0d at line %0d", held,
                                       held, held + 2, u_sensor_l.line));
    preset_count(held);
    expected = perturb == "preset" ? held + 3 : held + 1;
    wait_frames(4.0);
    reg_read(SYS_DROPS_L, left);
    reg_read(SYS_DROPS_R, right);
    if (left != drops_left + 1 || right != drops_right + 1)
        tb_fail(longint'($time), $sformatf("DROPS_L and _R rose by %0d and %0d at the preset, expected 1 and 1",
                                           left - drops_left, right - drops_right));
    index = forwarded_index(held);
    if (index < 0)
        tb_fail(longint'($time), $sformatf("pair %0d, held by the replay at the preset, was not forwarded", held));
    else if (tb_forwarded() <= index + 1 || tb_forwarded_count(index + 1) != expected)
        tb_fail(longint'($time), $sformatf("frame %0d forwarded after pair %0d and the preset to %0d, expected %0d",
                                           tb_forwarded() > index + 1 ? tb_forwarded_count(index + 1) : 0, held,
                                           held, expected));
    finish_run(5, 0);
endtask
