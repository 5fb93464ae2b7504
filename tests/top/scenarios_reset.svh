// ===========================================================================
// scenarios_reset.svh : reset controller scenarios with traffic
// ===========================================================================

// ---------------------------------------------------------------------------
// Reset controller figures
// ---------------------------------------------------------------------------

// Filters and release stages in clk_osc cycles, and the release stage of
// each domain index
localparam int FILTER_LOCK_LOSS   = 32;
localparam int FILTER_LOCK_STABLE = 256;
localparam int FILTER_BOARD       = 32;
localparam int STAGE_STEP         = 4;
localparam int STAGE_FIRST        = 2;
localparam int DOMAIN_STAGE [8]   = '{4, 0, 0, 1, 2, 2, 3, 3};

// ---------------------------------------------------------------------------
// Domain reset watch
// ---------------------------------------------------------------------------

// clk_osc edges, numbered from 1, with the times of the last four
int     osc_edge_count = 0;
longint osc_edge_ps [4];

always @(posedge clk_osc) begin
    osc_edge_count++;
    osc_edge_ps[osc_edge_count % 4] = longint'($time);
end

function automatic real domain_period_ps(input int domain);
    case (domain)
        0:       return u_usb.u_clock.period_ps;
        1:       return u_clk_sys.period_ps;
        2:       return u_clk_phase.period_ps;
        3:       return u_clk_core.period_ps;
        4:       return u_clk_tx.period_ps;
        5:       return u_rx.u_clock.period_ps;
        6:       return u_clk_pix_l.period_ps;
        default: return u_clk_pix_r.period_ps;
    endcase
endfunction

function automatic string domain_label(input int domain);
    case (domain)
        0:       return "usb";
        1:       return "sys";
        2:       return "sdram_phase";
        3:       return "core";
        4:       return "tx";
        5:       return "rx";
        6:       return "pix_l";
        7:       return "pix_r";
        default: return "sys_por";
    endcase
endfunction

// A domain leaves reset on the second edge of its own clock after its
// request register rises in clk_osc, so the request rose at the one clk_osc
// edge that lies between the two own edges before the release. The clocks
// of these scenarios do not drift, so those edges are one and two periods
// back. -1 when no clk_osc edge lies there.
function automatic int request_edge_of(input int clock, input longint at);
    longint early, late;

    early = at - longint'(2.0 * domain_period_ps(clock)) - 3;
    late  = at - longint'(domain_period_ps(clock)) + 3;
    for (int back = 0; back < 4; back++)
        if (osc_edge_count - back >= 1 && osc_edge_ps[(osc_edge_count - back) % 4] > early &&
            osc_edge_ps[(osc_edge_count - back) % 4] < late)
            return osc_edge_count - back;
    return -1;
endfunction

// The eight domain resets and sys_por_rst_n (index 8) as the DUT forms them
int     domain_asserts       [9];
int     domain_releases      [9];
int     domain_assert_edge   [9];
int     domain_request_edge  [9];
longint domain_assert_ps     [9];
longint domain_release_ps    [9];
int     domain_forwarded_at  [9];
int     status_falls = 0;
longint status_rise_ps = 0;

initial
    for (int i = 0; i < 9; i++) begin
        domain_asserts[i]  = 0;
        domain_releases[i] = 0;
    end

for (genvar i = 0; i < 9; i++) begin : g_domain_watch
    logic rst_n;

    if (i == 8) begin : g_power
        assign rst_n = dut.sys_por_rst_n;
    end else begin : g_domain
        assign rst_n = dut.domain_rst_n[i];
    end

    always @(negedge rst_n) begin
        domain_asserts[i]++;
        domain_assert_edge[i] = osc_edge_count;
        domain_assert_ps[i]   = longint'($time);
    end

    always @(posedge rst_n) begin
        domain_releases[i]++;
        domain_request_edge[i] = request_edge_of(i == 8 ? 1 : i, longint'($time));
        domain_release_ps[i]   = longint'($time);
        domain_forwarded_at[i] = tb_forwarded();
    end
end

always @(negedge status) status_falls++;
always @(posedge status) status_rise_ps = longint'($time);

// Sum of assertions and releases of each reset, to see which moved
typedef int reset_moves_t [9];

function automatic reset_moves_t reset_moves();
    reset_moves_t moves;

    for (int i = 0; i < 9; i++)
        moves[i] = domain_asserts[i] + domain_releases[i];
    return moves;
endfunction

function automatic logic [8:0] resets_moved(input reset_moves_t earlier);
    logic [8:0] moved;

    for (int i = 0; i < 9; i++)
        moved[i] = domain_asserts[i] + domain_releases[i] != earlier[i];
    return moved;
endfunction

// Every trigger with the model's count, to find the first after a release
typedef struct {
    longint      time_ps;
    int unsigned count;
} trigger_entry_t;

trigger_entry_t trigger_log [$];

always @(trigger_seen) trigger_log.push_back('{time_ps: longint'($time), count: tb_count()});

function automatic bit trigger_after(input longint since, output int unsigned count, output longint time_ps);
    foreach (trigger_log[i])
        if (trigger_log[i].time_ps > since) begin
            count   = trigger_log[i].count;
            time_ps = trigger_log[i].time_ps;
            return 1'b1;
        end
    return 1'b0;
endfunction

// ---------------------------------------------------------------------------
// Pins
// ---------------------------------------------------------------------------

// Moves 15 ns past a clk_osc edge and gives the number of the first edge
// that samples a pin set then. A width of whole clk_osc periods from there
// is sampled by exactly that many edges.
task automatic osc_align(output int first);
    @(posedge clk_osc);
    #(15000);
    first = osc_edge_count + 1;
endtask

task automatic hard_pin(input bit board, input logic level);
    if (board)
        board_rst_n = level;
    else
        pll_lock = level;
endtask

// A pulse shorter than the filter, with register accesses in flight: no
// domain reset and no sys_por_rst_n may move, and the board status stays
// high
task automatic short_hard_pulse(input bit board, input int cycles);
    reset_moves_t earlier;
    logic [8:0]   moved;
    logic [31:0]  value;
    int           falls, first;
    string        pin, what;

    pin     = "PLL lock";
    if (board)
        pin = "board_rst_n";
    what    = $sformatf("%s low for %0d clk_osc cycles (%.2f us)", pin, cycles,
                        real'(cycles) * u_clk_osc.period_ps / 1.0e6);
    earlier = reset_moves();
    falls   = status_falls;
    fork
        begin
            osc_align(first);
            hard_pin(board, 1'b0);
            #(longint'(cycles) * longint'(u_clk_osc.period_ps));
            hard_pin(board, 1'b1);
        end
        begin
            reg_read(SYS_SCRATCH, value);
            reg_read(CORE_SCRATCH, value);
            reg_read(PIX_L + PIX_SCRATCH, value);
            reg_read(TX_PACKETS, value);
        end
    join
    repeat (FILTER_LOCK_LOSS + FILTER_BOARD + 20)
        @(posedge clk_osc);
    moved = resets_moved(earlier);
    if (moved != 0 || status_falls != falls || dut.domain_rst_n !== 8'hFF || status !== 1'b1)
        tb_fail(longint'($time), $sformatf("%s: resets 0x%03x moved, board status fell %0d times", what, moved,
                                           status_falls - falls));
    else
        tb_note(longint'($time), $sformatf("%s: no domain reset, sys_por_rst_n and board status stayed high", what));
endtask

// A lock loss or board reset of width_ps. Every domain resets within the
// filter, and once the pin is back for the end window the domains leave
// reset in the stages of the release order. The models are told of the
// clk_sys, clk_tx and clk_usb resets when the resets assert. The PLL
// clocks run on throughout, so each domain leaves reset on its own edges.
task automatic hard_reset(input bit board, input longint width_ps, output longint released);
    int     fall, rise, window, ending, waited, zero, power_moves;
    longint since, rise_ps;
    string  what, stages;

    what        = "lock loss";
    if (board)
        what = "board reset";
    what        = $sformatf("%s for %.2f us", what, real'(width_ps) / 1.0e6);
    window      = board ? FILTER_BOARD : FILTER_LOCK_LOSS;
    ending      = board ? FILTER_BOARD : FILTER_LOCK_STABLE;
    power_moves = domain_asserts[8] + domain_releases[8];
    released    = 0;

    // Pin low: every domain in reset. A packet or an SDRAM write burst that
    // the reset cuts ends as the reset asserts, so the link and SDRAM models
    // are told before the pin falls.
    expect_period = 0;
    trig_cut      = 1'b1;
    osc_align(fall);
    since       = longint'($time);
    sdram_lapse = 1'b1;
    tb_excuse(since, since + width_ps + 3 * FRAME_PS);
    tb_tx_cut(since + width_ps + 40 * US);
    hard_pin(board, 1'b0);
    waited = 0;
    while (dut.domain_rst_n !== 8'h00 && waited < window + 12) begin
        @(posedge clk_osc);
        waited++;
    end
    if (dut.domain_rst_n !== 8'h00) begin
        tb_fail(longint'($time), $sformatf("%s: resets 0x%02x %0d clk_osc cycles after the pin fell", what,
                                           dut.domain_rst_n, waited));
        return;
    end
    tb_count_restart(longint'($time), 0);
    tb_tx_reset(longint'($time));
    u_usb.may_lose_pending();
    for (int i = 0; i < 8; i++)
        if (domain_assert_edge[i] - fall < window || domain_assert_edge[i] - fall > window + 6)
            tb_fail(longint'($time), $sformatf("%s: %s reset asserted %0d clk_osc cycles after the pin, filter %0d",
                                               what, domain_label(i), domain_assert_edge[i] - fall, window));
    if (status !== 1'b0)
        tb_fail(longint'($time), $sformatf("%s: board status high with every domain in reset", what));
    if (board ? domain_asserts[8] + domain_releases[8] != power_moves : dut.sys_por_rst_n !== 1'b0)
        tb_fail(longint'($time), $sformatf("%s: sys_por_rst_n %b", what, dut.sys_por_rst_n));
    tb_note(longint'($time), $sformatf("%s: every domain in reset %0d clk_osc cycles (%.2f us) after the pin fell",
                                       what, domain_assert_edge[1] - fall,
                                       real'(domain_assert_ps[1] - since) / 1.0e6));

    // Pin back after the width, on the same clk_osc phase
    #(since + width_ps - longint'($time));
    rise    = osc_edge_count + 1;
    rise_ps = longint'($time);
    hard_pin(board, 1'b1);
    waited = 0;
    while ((dut.domain_rst_n !== 8'hFF || (!board && dut.sys_por_rst_n !== 1'b1)) && waited < ending + 40) begin
        @(posedge clk_osc);
        waited++;
    end
    #(1000);
    if (dut.domain_rst_n !== 8'hFF || dut.sys_por_rst_n !== 1'b1) begin
        tb_fail(longint'($time), $sformatf("%s: resets 0x%02x, sys_por_rst_n %b, %0d clk_osc cycles after the pin rose",
                                           what, dut.domain_rst_n, dut.sys_por_rst_n, waited));
        return;
    end

    // Release order, each stage STAGE_STEP cycles after the one before
    zero   = domain_request_edge[1];
    stages = "";
    for (int i = 0; i < 8; i++) begin
        if (domain_request_edge[i] < 0)
            tb_fail(longint'($time), $sformatf("%s: %s left reset without a clk_osc edge between its last two edges",
                                               what, domain_label(i)));
        else if (domain_request_edge[i] - zero != STAGE_STEP * DOMAIN_STAGE[i])
            tb_fail(longint'($time), $sformatf("%s: %s released %0d clk_osc cycles after stage 0, stage %0d is due after %0d",
                                               what, domain_label(i), domain_request_edge[i] - zero, DOMAIN_STAGE[i],
                                               STAGE_STEP * DOMAIN_STAGE[i]));
        stages = {stages, $sformatf(" %s %0d (%.3f us)", domain_label(i), domain_request_edge[i] - rise,
                                    real'(domain_release_ps[i] - rise_ps) / 1.0e6)};
    end
    if (zero - rise < ending + 1 || zero - rise > ending + STAGE_FIRST + 3)
        tb_fail(longint'($time), $sformatf("%s: stage 0 released %0d clk_osc cycles after the pin rose, %0d to %0d expected",
                                           what, zero - rise, ending + 1, ending + STAGE_FIRST + 3));
    if (status_rise_ps != domain_release_ps[0] || status !== 1'b1)
        tb_fail(longint'($time), $sformatf("%s: board status rose %.3f us after the pin, the usb domain left reset at %.3f us",
                                           what, real'(status_rise_ps - rise_ps) / 1.0e6,
                                           real'(domain_release_ps[0] - rise_ps) / 1.0e6));

    // sys_por_rst_n goes with stage 0 after a lock loss and never moves for
    // the board pin
    if (board && domain_asserts[8] + domain_releases[8] != power_moves)
        tb_fail(longint'($time), $sformatf("%s: sys_por_rst_n moved", what));
    if (!board && (domain_request_edge[8] - zero < -1 || domain_request_edge[8] - zero > 1))
        tb_fail(longint'($time), $sformatf("%s: sys_por_rst_n released %0d clk_osc cycles after stage 0", what,
                                           domain_request_edge[8] - zero));
    tb_note(longint'($time), $sformatf("%s: requests released, clk_osc cycles after the pin rose (domain out of reset):%s",
                                       what, stages));
    if (!board)
        tb_note(longint'($time), $sformatf("%s: sys_por_rst_n released %0d clk_osc cycles after the pin rose (%.3f us)",
                                           what, domain_request_edge[8] - rise,
                                           real'(domain_release_ps[8] - rise_ps) / 1.0e6));
    released = domain_release_ps[1];
    fork
        sdram_init_window();
    join_none
endtask

// ---------------------------------------------------------------------------
// Capture after a reset
// ---------------------------------------------------------------------------

// Capture resumes at the first frame start after a trigger that follows a
// reset (sections 3.10 and 10.5 of the specification). Both eyes must write
// that pair whole, FRAMES_L and FRAMES_R rising by one over its frames, and
// the first pair forwarded from then on, equal to the model, must be that
// one or the next, as the replay takes every second pair.
task automatic capture_resumes(input string what, input longint released, input int forwarded_before);
    logic [31:0] left_before, right_before, left_after, right_after;
    int unsigned first, count;
    longint      first_ps, deadline;
    bit          found;

    deadline = longint'($time) + 3 * FRAME_PS;
    while (!trigger_after(released, first, first_ps) && longint'($time) < deadline)
        #(US);
    if (!trigger_after(released, first, first_ps)) begin
        tb_fail(longint'($time), $sformatf("%s: no trigger within three frame times of the release", what));
        return;
    end
    if (longint'($time) < first_ps + 30 * US)
        #(first_ps + 30 * US - longint'($time));
    if (u_sensor_l.last_done == first || u_sensor_r.last_done == first)
        tb_fail(longint'($time), $sformatf("%s: pair %0d already sent when its capture was to be counted", what,
                                           first));
    reg_read(SYS_FRAMES_L, left_before);
    reg_read(SYS_FRAMES_L + 4, right_before);
    deadline = first_ps + 2 * FRAME_PS;
    while (!(u_sensor_l.last_done == first && u_sensor_r.last_done == first) && longint'($time) < deadline)
        #(US);
    #(20 * US);
    reg_read(SYS_FRAMES_L, left_after);
    reg_read(SYS_FRAMES_L + 4, right_after);
    if (left_after - left_before != 1 || right_after - right_before != 1)
        tb_fail(longint'($time), $sformatf("%s: pair %0d, the first after the release, written as %0d left and %0d right frames",
                                           what, first, left_after - left_before, right_after - right_before));

    deadline = longint'($time) + 6 * FRAME_PS;
    found    = 1'b0;
    while (!found && longint'($time) < deadline) begin
        for (int i = forwarded_before; i < tb_forwarded() && !found; i++) begin
            count = tb_forwarded_count(i);
            found = int'(count - first) >= 0;
        end
        if (!found)
            #(10 * US);
    end
    if (!found)
        tb_fail(longint'($time), $sformatf("%s: no pair from %0d on forwarded within six frame times", what, first));
    else if (count != first && count != first + 1)
        tb_fail(longint'($time), $sformatf("%s: pair %0d forwarded first after the release, capture resumed at pair %0d",
                                           what, count, first));
    else
        tb_note(longint'($time), $sformatf("%s: pair %0d triggered %.1f us after the release and written whole, pair %0d forwarded",
                                           what, first, real'(first_ps - released) / 1.0e6, count));
endtask

// ---------------------------------------------------------------------------
// Lock glitches
// ---------------------------------------------------------------------------

// Lock glitches of 0.8 us and of one clk_osc cycle less than the filter,
// mid-frame with the trace capturing and register accesses in flight.
// Nothing resets, the forwarded pairs go on every second count, every
// counter on the link matches, and the trace read back equals the model.
task automatic run_reset_lock_glitch();
    logic [31:0]  frame;
    trace_state_t state;
    int           first, forwarded;

    trace_setup();
    power_up();
    sensors_setup();
    configure();
    trace_program(STREAM_PIXELS, 1'b1, 0, WIDTH - 1, 0, HEIGHT - 1, 8, 0);
    trace_arm(6'h00, 0, 1'b0);
    start_triggers();
    wait_core_frame(frame);
    first = int'(frame);
    wait_forwarded(2, 6.0);

    forwarded = tb_forwarded();
    wait_open_row(HEIGHT / 3, 4.0);
    short_hard_pulse(1'b0, 20);
    wait_frames(1.0);
    wait_open_row(HEIGHT / 2, 4.0);
    short_hard_pulse(1'b0, FILTER_LOCK_LOSS - 1);
    wait_frames(3.0);
    if (tb_forwarded() < forwarded + 2)
        tb_fail(longint'($time), $sformatf("lock glitch: %0d frames forwarded over four frame times after the glitches",
                                           tb_forwarded() - forwarded));
    if (tb_aborts() != 0)
        tb_fail(longint'($time), $sformatf("lock glitch: %0d abort packets", tb_aborts()));

    trace_off();
    wait_core_frame(frame);
    trace_control(TRACE_STOP);
    trace_wait_status(3'b000, 1.0, "end of the capture", state.status);
    trace_state(state);
    trace_readback("lock glitch", state, 1'b0, -1, first, int'(frame) - 1, 1'b0);
    finish_run(4, 2);
endtask

// ---------------------------------------------------------------------------
// Lock loss
// ---------------------------------------------------------------------------

// Lock lost for 5 us mid-frame: every domain resets, leaves reset in the
// release order once lock has been back for its window, and capture and
// forwarding resume after the host has configured the triggers again
task automatic run_reset_lock_loss();
    longint released;
    int     forwarded;

    counters_exact = 1'b0;
    bring_up();
    wait_forwarded(2, 6.0);
    wait_open_row(HEIGHT / 3, 4.0);
    hard_reset(1'b0, 5 * US, released);
    forwarded = domain_forwarded_at[1];
    configure();
    start_triggers();
    capture_resumes("lock loss", released, forwarded);
    wait_forwarded(tb_forwarded() + 2, 6.0);
    finish_run(4, 0);
endtask

// ---------------------------------------------------------------------------
// Board reset
// ---------------------------------------------------------------------------

// Board reset pulses of 0.8 us and of one cycle less than the filter reset
// nothing. One of 3 us resets every domain but the MDIO frame sequencer,
// and the domains leave reset in order once the pin has been high for its
// window.
task automatic run_reset_board_pulse();
    longint released;
    int     forwarded;

    counters_exact = 1'b0;
    bring_up();
    wait_forwarded(2, 6.0);
    forwarded = tb_forwarded();
    wait_open_row(HEIGHT / 3, 4.0);
    short_hard_pulse(1'b1, 20);
    wait_frames(1.0);
    short_hard_pulse(1'b1, FILTER_BOARD - 1);
    wait_frames(2.0);
    if (tb_forwarded() < forwarded + 2 || tb_aborts() != 0)
        tb_fail(longint'($time), $sformatf("board pulse: %0d frames forwarded and %0d abort packets around the short pulses",
                                           tb_forwarded() - forwarded, tb_aborts()));

    wait_open_row(HEIGHT / 2, 4.0);
    hard_reset(1'b1, 3 * US, released);
    forwarded = domain_forwarded_at[1];
    configure();
    start_triggers();
    capture_resumes("board reset", released, forwarded);
    wait_forwarded(tb_forwarded() + 2, 6.0);
    finish_run(4, 0);
endtask

// ---------------------------------------------------------------------------
// Host resets with traffic
// ---------------------------------------------------------------------------

// One domain reset by SYS_RESET with the accesses of reset_alone. Only that
// domain may move, and capture must resume with the first trigger after
// its release.
task automatic host_reset(input int domain, input logic [15:0] scratch, input bit has_registers,
                          input longint hold_ps);
    reset_moves_t earlier;
    logic [8:0]   moved;
    string        what;

    what    = $sformatf("host reset of %s", domain_label(domain));
    earlier = reset_moves();
    if (domain == 0)
        reset_usb();
    else
        reset_alone(domain, scratch, has_registers, hold_ps);
    if (domain == 1)
        reconfigure_sys();
    moved = resets_moved(earlier);
    if (moved != 9'(1) << domain || domain_asserts[domain] + domain_releases[domain] != earlier[domain] + 2)
        tb_fail(longint'($time), $sformatf("%s: resets 0x%03x moved, %s %0d times", what, moved,
                                           domain_label(domain), domain_asserts[domain] + domain_releases[domain] -
                                           earlier[domain]));
    else
        tb_note(longint'($time), $sformatf("%s: held %.2f us, no other domain moved", what,
                                           real'(domain_release_ps[domain] - domain_assert_ps[domain]) / 1.0e6));
    capture_resumes(what, domain_release_ps[domain], domain_forwarded_at[domain]);
endtask

// Each domain reset in turn by the host while frames, packets and a trace
// capture run. The capture spans every reset but those of clk_sys and
// clk_usb and is read back against the model. A clk_core reset returns
// the trace settings to their defaults, so they are written again. The
// frames that the clk_core and clk_tx resets cut are passed to the trace
// check as cut.
task automatic run_reset_host_traffic();
    logic [31:0]  frame, core_cut, tx_cut, value;
    trace_state_t state;
    int           first;

    counters_exact = 1'b0;
    trace_setup();
    power_up();
    sensors_setup();
    configure();
    trace_program(STREAM_PIXELS, 1'b1, 0, WIDTH - 1, 0, HEIGHT - 1, 8, 0);
    trace_arm(6'h00, 0, 1'b0);
    start_triggers();
    wait_core_frame(frame);
    first = int'(frame);
    wait_forwarded(1, 6.0);

    wait_mid_line(0);
    host_reset(6, PIX_L + PIX_SCRATCH, 1'b1, 20 * US);
    wait_open_row(HEIGHT / 3, 4.0);
    reg_read(CORE_LAST_FRAME, core_cut);
    host_reset(3, CORE_SCRATCH, 1'b1, 5 * US);
    tb_trace_config(core_cut, STREAM_PIXELS, 0, 0, WIDTH - 1, 0, HEIGHT - 1, 1, 0);
    trace_program(STREAM_PIXELS, 1'b1, 0, WIDTH - 1, 0, HEIGHT - 1, 8, 0);
    wait_open_row(HEIGHT / 4, 4.0);
    reg_read(CORE_LAST_FRAME, tx_cut);
    host_reset(4, TX_SCRATCH, 1'b1, 5 * US);
    host_reset(5, RX_SCRATCH, 1'b1, 5 * US);
    host_reset(2, 16'h0000, 1'b0, 2 * US);
    wait_mid_line(1);
    host_reset(7, PIX_R + PIX_SCRATCH, 1'b1, 20 * US);
    reg_read(SYS_TRACE_STATUS, value);
    if (!value[0])
        tb_fail(longint'($time), $sformatf("host resets: TRACE_STATUS 0x%x, the capture stopped", value));

    // The capture over six domain resets
    trace_off();
    wait_core_frame(frame);
    trace_control(TRACE_STOP);
    trace_wait_status(3'b000, 1.0, "end of the capture", state.status);
    trace_state(state);
    tb_trace_frame(core_cut, 1);
    tb_trace_frame(tx_cut, 1);
    trace_readback("host resets", state, 1'b0, -1, first, int'(frame) - 1, 1'b0);

    // clk_sys clears a running capture, clk_usb leaves it running
    trace_arm(6'h00, 0, 1'b0);
    wait_open_row(HEIGHT / 2, 4.0);
    host_reset(1, SYS_SCRATCH, 1'b1, 5 * US);
    reg_read(SYS_TRACE_STATUS, value);
    if (value[0])
        tb_fail(longint'($time), $sformatf("host reset of sys: TRACE_STATUS 0x%x, the capture still runs", value));
    trace_arm(6'h00, 0, 1'b0);
    host_reset(0, 16'h0000, 1'b0, 0);
    reg_read(SYS_TRACE_STATUS, value);
    if (!value[0])
        tb_fail(longint'($time), $sformatf("host reset of usb: TRACE_STATUS 0x%x, the capture stopped", value));
    trace_control(TRACE_STOP);
    wait_forwarded(tb_forwarded() + 1, 5.0);
    finish_run(4, 0);
endtask

`TB_SCENARIO(reset_lock_glitch)
`TB_SCENARIO(reset_lock_loss)
`TB_SCENARIO(reset_board_pulse)
`TB_SCENARIO(reset_host_traffic)
