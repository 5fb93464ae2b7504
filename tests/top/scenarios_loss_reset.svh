// ===========================================================================
// scenarios_loss_reset.svh : cable pulled right after a clk_sys reset
// ===========================================================================

// Triggers before the reset, the period from the enable to the first
// trigger after it, and the SDRAM power-up wait of the FPGA top
localparam int RESET_AFTER_COUNT  = 4;
localparam int RESET_FIRST_PERIOD = 2000;
localparam int PRODUCT_POWERUP    = 25_000;

// ---------------------------------------------------------------------------
// Probes
// ---------------------------------------------------------------------------

// Frame writer requests after the reset
bit          reset_recording = 1'b0;
string       reset_requests [2];
bit          reset_open [2];
int unsigned reset_started [2];
int unsigned reset_taken [2][$];

task automatic reset_writer_clear();
    for (int e = 0; e < 2; e++) begin
        reset_requests[e] = "";
        reset_open[e]     = 1'b0;
        reset_taken[e].delete();
    end
endtask

// Counts whose START the table took and whose END_GOOD followed it. The
// line guard requests of each line are left out of the log.
task automatic reset_writer_taken(input int eye, input bridge_pkg::table_op_t op, input logic [31:0] count);
    case (op)
        bridge_pkg::OP_START: begin
            reset_requests[eye] = {reset_requests[eye], $sformatf(" start %0d", count)};
            reset_open[eye]     = 1'b1;
            reset_started[eye]  = count;
        end
        bridge_pkg::OP_END_GOOD: begin
            reset_requests[eye] = {reset_requests[eye], " good"};
            if (reset_open[eye])
                reset_taken[eye].push_back(reset_started[eye]);
            reset_open[eye] = 1'b0;
        end
        bridge_pkg::OP_END_BAD: begin
            reset_requests[eye] = {reset_requests[eye], " bad"};
            reset_open[eye]     = 1'b0;
        end
        default: ;
    endcase
endtask

always @(posedge clk_sys)
    if (reset_recording) begin
        if (dut.u_bridge.writer_req[0] && dut.u_bridge.writer_taken[0])
            reset_writer_taken(0, dut.u_bridge.writer_op[0], dut.u_bridge.writer_count[0]);
        if (dut.u_bridge.writer_req[1] && dut.u_bridge.writer_taken[1])
            reset_writer_taken(1, dut.u_bridge.writer_op[1], dut.u_bridge.writer_count[1]);
    end

// Delay from the right TRIG pin to the right FV pin, over every frame
longint direct_trig_ps  = -1;
longint direct_delay_ps = -1;
int     direct_frames   = 0;

always @(posedge pix_r_trig)
    direct_trig_ps = longint'($time);

always @(posedge pix_r_fv)
    if (u_sensor_r.direct_trigger && direct_trig_ps >= 0) begin
        if (longint'($time) - direct_trig_ps > direct_delay_ps)
            direct_delay_ps = longint'($time) - direct_trig_ps;
        direct_frames++;
        direct_trig_ps = -1;
    end

task automatic reset_watch_start();
    loss_status_checked = 0;
    loss_watching       = 1'b1;
    fork
        loss_status_watch();
    join_none
endtask

// ---------------------------------------------------------------------------
// Scenario
// ---------------------------------------------------------------------------

// The right sensor raises FV at the first PCLK edge after TRIG throughout.
// After the frames of trigger RESET_AFTER_COUNT, clk_sys is reset by
// SYS_RESET or by the board pin, and the left cable is pulled as soon as
// the reset ends. The host programs a short period to the first trigger
// and then the frame period. The left eye must be flagged when the window
// of that first trigger closes, within one frame time of the pull, and the
// right eye must never be flagged and must have the frames of the first
// trigger and the two after it taken.
task automatic loss_reset_run(input bit board);
    string       what, how;
    longint      pulled, released, first_ps, deadline, sdram_wait;
    longint      flag_ps, lost_after_ps, right_lost_ps;
    bit          product;
    int          forwarded_before;
    logic [31:0] value, status_value, sticky, frames [2], losses [2], untagged [2], drops [2];

    how = "SYS_RESET";
    if (board)
        how = "the board reset pin";
    what = {"left cable pulled after a clk_sys reset by ", how};
    product = TRIGGER_PERIOD == PRODUCT_PERIOD;
    u_sensor_r.direct_trigger = 1'b1;
    loss_bring_up();

    // Before the reset: every trigger followed by both eyes, none lost
    loss_wait_count(RESET_AFTER_COUNT);
    #(20 * US);
    reg_read(SYS_FRAMES_L, frames[0]);
    reg_read(SYS_FRAMES_R, frames[1]);
    reg_read(SYS_LOSSES_L, losses[0]);
    reg_read(SYS_LOSSES_R, losses[1]);
    reg_read(SYS_UNTAGGED_R, untagged[1]);
    reg_read(SYS_STATUS, status_value);
    reg_read(SYS_STICKY, sticky);
    tb_note(longint'($time), {$sformatf("loss: %s: before the reset at trigger count %0d, FRAMES %0d %0d, ", what,
                                        tb_count(), frames[0], frames[1]),
                              $sformatf("LOSSES %0d %0d, UNTAGGED_R %0d, STATUS 0x%x, STICKY 0x%02x", losses[0],
                                        losses[1], untagged[1], status_value, sticky)});
    if (frames[0] != RESET_AFTER_COUNT - 1 || frames[1] != RESET_AFTER_COUNT - 1)
        tb_fail(longint'($time), $sformatf("loss: %s: FRAMES %0d and %0d for %0d triggers, %0d each expected", what,
                                           frames[0], frames[1], RESET_AFTER_COUNT - 1, RESET_AFTER_COUNT - 1));
    if (losses[0] != 0 || losses[1] != 0 || untagged[1] != 0 || status_value != 0 || sticky[1:0] != 0 ||
        loss_lost_rise_ps[1] >= 0 || tb_status_after(0, FLAG_LOSS_R) >= 0 || tb_status_after(0, FLAG_LOSS_R << 8) >= 0)
        tb_fail(longint'($time), $sformatf("loss: %s: an eye was flagged lost before the reset, right flag %s", what,
                                           loss_us(loss_lost_rise_ps[1])));

    // Reset in the blanking after both frames of the last trigger, once the
    // capture FIFOs have drained
    loss_wait_frame_end(0);
    if (u_sensor_r.phase != PHASE_IDLE)
        tb_fail(longint'($time), $sformatf("loss: %s: the right sensor is in a frame at the reset", what));
    #(2 * US);
    forwarded_before = tb_forwarded();
    loss_watching = 1'b0;
    loss_probing  = 1'b0;
    expect_period = 0;
    sdram_lapse   = 1'b1;
    if (board) begin
        hard_reset(1'b1, 3 * US, released);
    end else begin
        reg_write(USB_SYS_RESET, 32'h2);
        tb_count_restart(longint'($time), 0);
        #(2 * US);
        reg_write(USB_SYS_RESET, 0);
    end

    // Left cable pulled
    pulled = longint'($time);
    u_sensor_l.unplugged = 1'b1;
    if (!board) begin
        deadline = pulled + 2 * US;
        while (dut.domain_rst_n[1] !== 1'b1 && longint'($time) < deadline)
            @(posedge clk_sys);
        if (dut.domain_rst_n[1] !== 1'b1) begin
            tb_fail(longint'($time), $sformatf("loss: %s: clk_sys still in reset 2 us after the release", what));
            return;
        end
        released = domain_release_ps[1];
        fork
            sdram_init_window();
        join_none
    end
    loss_probes_clear();
    reset_writer_clear();
    loss_start_after_ps = pulled;
    loss_probing        = 1'b1;
    reset_recording     = 1'b1;
    tb_note(longint'($time), $sformatf("loss: %s: pulled %.3f us after clk_sys left reset, %0d pairs forwarded before",
                                       what, real'(pulled - released) / 1.0e6, forwarded_before));

    // The transmit reset of the board pin sets the restart flag in the
    // first status packet, so the watch starts after that one.
    if (board) begin
        deadline = pulled + FRAME_PS;
        while (tb_status_after(released, 0) < 0 && longint'($time) < deadline)
            #(US);
        if (tb_status_after(released, 0) < 0)
            tb_fail(longint'($time), $sformatf("loss: %s: no status packet within one frame time", what));
        #(US);
    end
    reset_watch_start();

    // Registers at their reset values, no eye lost yet
    reg_check(SYS_PERIOD, PRODUCT_PERIOD, "TRIGGER_PERIOD after the reset");
    reg_check(SYS_LATENCY, PRODUCT_LATENCY, "LATENCY_LIMIT after the reset");
    reg_check(SYS_ENABLE, 1, "TRIGGER_ENABLE after the reset");
    reg_check(SYS_COUNT, 0, "TRIGGER_COUNT after the reset");
    reg_check(SYS_STATUS, 0, "STATUS after the reset");

    // Triggers once the SDRAM of the FPGA top would have initialized,
    // scaled, and not before the build's own initialization ends
    sdram_wait = longint'(real'(PRODUCT_POWERUP) * SCALE);
    if (sdram_wait < POWERUP_CYCLES + 1100)
        sdram_wait = POWERUP_CYCLES + 1100;
    loss_wait_until(released + sdram_wait * 8000);
    reg_write(SYS_ENABLE, 0);
    reg_write(SYS_PERIOD, RESET_FIRST_PERIOD);
    if (!product)
        reg_write(SYS_LATENCY, latency_limit);
    trig_last = -1;
    reg_write(SYS_ENABLE, 1);
    loss_wait_count(1);
    first_ps = trig_times[$];
    reg_write(SYS_PERIOD, TRIGGER_PERIOD);
    expect_period = TRIGGER_PERIOD;
    tb_note(longint'($time), $sformatf("loss: %s: first trigger %.3f us after the release and %.3f us after the pull",
                                       what, real'(first_ps - released) / 1.0e6, real'(first_ps - pulled) / 1.0e6));

    // Left eye flagged when the first window closes
    loss_measure(what, 0, pulled, first_ps, longint'(latency_limit + LOSS_ALLOWANCE) * 8000,
                 longint'(latency_limit + LOSS_ALLOWANCE + 4) * 8000);
    flag_ps = loss_lost_rise_ps[0];
    if (flag_ps < 0) begin
        loss_wait_until(pulled + 2 * FRAME_PS + FRAME_PS / 2);
        flag_ps = loss_lost_rise_ps[0];
    end
    tb_note(longint'($time), $sformatf("loss: %s: flagged %s after the pull and %s after the first trigger", what,
                                       loss_us(flag_ps < 0 ? -1 : flag_ps - pulled),
                                       loss_us(flag_ps < 0 ? -1 : flag_ps - first_ps)));
    if (flag_ps < 0 || flag_ps - pulled > FRAME_PS)
        tb_fail(longint'($time), $sformatf("loss: %s: flagged %s after the pull, within one frame time (%s) required",
                                           what, loss_us(flag_ps < 0 ? -1 : flag_ps - pulled), loss_us(FRAME_PS)));

    // Right eye: the frames of counts 1 to 3 taken, never flagged
    loss_wait_count(3);
    loss_wait_frame_end(1);
    #(40 * US);
    reg_read(SYS_STATUS, status_value);
    reg_read(SYS_STICKY, sticky);
    reg_read(SYS_LOSSES_L, losses[0]);
    reg_read(SYS_LOSSES_R, losses[1]);
    reg_read(SYS_FRAMES_L, frames[0]);
    reg_read(SYS_FRAMES_R, frames[1]);
    reg_read(SYS_UNTAGGED_L, untagged[0]);
    reg_read(SYS_UNTAGGED_R, untagged[1]);
    reg_read(SYS_DROPS_L, drops[0]);
    reg_read(SYS_DROPS_R, drops[1]);
    right_lost_ps = tb_status_after(released, FLAG_LOSS_R);
    lost_after_ps = tb_status_after(released, FLAG_LOSS_R << 8);
    if (lost_after_ps < 0 || (right_lost_ps >= 0 && right_lost_ps < lost_after_ps))
        lost_after_ps = right_lost_ps;
    tb_note(longint'($time), {$sformatf("loss: %s: at trigger count %0d, STATUS 0x%x, STICKY 0x%02x, LOSSES %0d %0d, ",
                                        what, tb_count(), status_value, sticky, losses[0], losses[1]),
                              $sformatf("FRAMES %0d %0d, UNTAGGED %0d %0d, DROPS %0d %0d, right flag %s, ",
                                        frames[0], frames[1], untagged[0], untagged[1], drops[0], drops[1],
                                        loss_us(loss_lost_rise_ps[1] < 0 ? -1 : loss_lost_rise_ps[1] - pulled)),
                              $sformatf("requests left%s, right%s", reset_requests[0], reset_requests[1])});
    if (status_value != 32'h1 || sticky[1:0] != 2'b01 || losses[0] != 1 || losses[1] != 0)
        tb_fail(longint'($time), $sformatf("loss: %s: STATUS 0x%x, STICKY 0x%02x, LOSSES %0d %0d, one left loss expected",
                                           what, status_value, sticky, losses[0], losses[1]));
    if (loss_lost_rise_ps[1] >= 0 || loss_sticky_ps[1] >= 0 || lost_after_ps >= 0)
        tb_fail(longint'($time), $sformatf("loss: %s: right eye flagged lost %s after the pull, status packet %s", what,
                                           loss_us(loss_lost_rise_ps[1] < 0 ? -1 : loss_lost_rise_ps[1] - pulled),
                                           loss_us(lost_after_ps < 0 ? -1 : lost_after_ps - pulled)));
    if (loss_status_losses[0] != 1)
        tb_fail(longint'($time), $sformatf("loss: %s: the first status packet with STICKY.LOSS counts %0d losses",
                                           what, loss_status_losses[0]));
    if (reset_taken[1].size() < 3 || reset_taken[1][0] != 1 || reset_taken[1][1] != 2 || reset_taken[1][2] != 3 ||
        frames[1] != reset_taken[1].size() || untagged[1] != 0 || drops[1] != 0)
        tb_fail(longint'($time), $sformatf("loss: %s: right frames%s, FRAMES_R %0d, counts 1, 2 and 3 expected", what,
                                           reset_requests[1], frames[1]));
    if (reset_requests[0] != "" || frames[0] != 0)
        tb_fail(longint'($time), $sformatf("loss: %s: left frames after the pull%s, FRAMES_L %0d", what,
                                           reset_requests[0], frames[0]));

    // End without waiting for pairs, as none can form
    loss_watching   = 1'b0;
    loss_probing    = 1'b0;
    reset_recording = 1'b0;
    stop_triggers();
    #(20 * US);
    reg_check(SYS_COUNT, tb_count(), "TRIGGER_COUNT");
    reg_read(SYS_STATUS, value);
    if (value != 32'h1)
        tb_fail(longint'($time), $sformatf("loss: %s: STATUS 0x%x at the end, the left eye alone lost expected", what,
                                           value));
    tb_note(longint'($time), $sformatf("loss: %s: %0d status packets checked after the reset, right FV %.3f ns %s",
                                       what, loss_status_checked, real'(direct_delay_ps) / 1.0e3,
                                       $sformatf("after TRIG at most in %0d frames", direct_frames)));
    if (direct_frames < RESET_AFTER_COUNT + 3 || direct_delay_ps < 0 ||
        real'(direct_delay_ps) >= u_clk_pix_r.period_ps)
        tb_fail(longint'($time), $sformatf("loss: %s: right FV up to %.3f ns after TRIG in %0d frames, %s", what,
                                           real'(direct_delay_ps) / 1.0e3, direct_frames,
                                           "under one PCLK cycle required"));
    if (sdram_errors != 0)
        tb_fail(longint'($time), $sformatf("the SDRAM model reported %0d errors", sdram_errors));
    if (tb_finish(longint'($time), scenario, 1, 0) == 0)
        $display("PASS");
    else
        $display("FAIL: %0d errors", tb_errors());
    $finish;
endtask

task automatic run_loss_reset();
    loss_reset_run(1'b0);
endtask

task automatic run_loss_reset_board();
    loss_reset_run(1'b1);
endtask

`TB_SCENARIO(loss_reset)
`TB_SCENARIO(loss_reset_board)
