// ===========================================================================
// scenarios_loss.svh : sensor losses at the product's time limits
// ===========================================================================

localparam logic [15:0] SYS_FRAMES_R       = 16'h1044;
localparam logic [15:0] SYS_UNPAIRED_L     = 16'h1068;
localparam logic [15:0] SYS_UNPAIRED_R     = 16'h106C;
localparam logic [15:0] USB_RANGE          = 16'h0024;
localparam logic [15:0] CORE_STICKY        = 16'h3014;
localparam logic [15:0] CORE_FRAMES_DONE   = 16'h3040;
localparam logic [15:0] CORE_UNDERRUNS     = 16'h3044;

localparam int LOSS_CLOCK = 0;
localparam int LOSS_LINE  = 1;
localparam int LOSS_BLANK = 2;
localparam int LOSS_SKIP  = 3;

// Window allowance of the trigger generator, in clk_sys cycles
localparam int LOSS_ALLOWANCE = 4 * ((CLOCK_TIMEOUT + 255) / 256) + 8;

// Values of the FPGA top and of the register reset
localparam int PRODUCT_PERIOD  = 2_083_333;
localparam int PRODUCT_LATENCY = 1_500_000;

// ---------------------------------------------------------------------------
// Probes
// ---------------------------------------------------------------------------

// Taken inside the design while loss_probing is set
bit          loss_probing = 1'b0;
longint      loss_sticky_ps [8];
longint      loss_lost_rise_ps [2];
longint      loss_lost_fall_ps [2];
longint      loss_start_after_ps = 0;
longint      loss_first_start [2];
string       loss_starts [2];
int          loss_good_ends [2];
int          loss_resets = 0;
int          loss_status_falls = 0;

task automatic loss_probes_clear();
    foreach (loss_sticky_ps[b])
        loss_sticky_ps[b] = -1;
    for (int e = 0; e < 2; e++) begin
        loss_lost_rise_ps[e] = -1;
        loss_lost_fall_ps[e] = -1;
        loss_first_start[e]  = -1;
    end
endtask

always @(dut.status_sticky)
    if (loss_probing)
        for (int b = 0; b < 8; b++)
            if (dut.status_sticky[b] === 1'b1 && loss_sticky_ps[b] < 0)
                loss_sticky_ps[b] = longint'($time);

always @(dut.sensor_lost_l)
    if (loss_probing) begin
        if (dut.sensor_lost_l === 1'b1 && loss_lost_rise_ps[0] < 0)
            loss_lost_rise_ps[0] = longint'($time);
        if (dut.sensor_lost_l === 1'b0 && loss_lost_rise_ps[0] >= 0 && loss_lost_fall_ps[0] < 0)
            loss_lost_fall_ps[0] = longint'($time);
    end

always @(dut.sensor_lost_r)
    if (loss_probing) begin
        if (dut.sensor_lost_r === 1'b1 && loss_lost_rise_ps[1] < 0)
            loss_lost_rise_ps[1] = longint'($time);
        if (dut.sensor_lost_r === 1'b0 && loss_lost_rise_ps[1] >= 0 && loss_lost_fall_ps[1] < 0)
            loss_lost_fall_ps[1] = longint'($time);
    end

always @(dut.domain_rst_n)
    if (loss_probing && dut.domain_rst_n !== 8'hFF) begin
        loss_resets++;
        tb_fail(longint'($time), $sformatf("loss: domain_rst_n 0x%02x, a domain went into reset", dut.domain_rst_n));
    end

always @(negedge status)
    if (loss_probing)
        loss_status_falls++;

// Requests that the slot table takes from each frame writer
task automatic loss_writer_taken(input int eye, input bridge_pkg::table_op_t op, input logic [31:0] count);
    if (op == bridge_pkg::OP_START) begin
        loss_starts[eye] = {loss_starts[eye], $sformatf(" %0d", count)};
        if (loss_first_start[eye] < 0 && longint'($time) > loss_start_after_ps)
            loss_first_start[eye] = longint'(count);
    end else if (op == bridge_pkg::OP_END_GOOD) begin
        loss_good_ends[eye]++;
    end
endtask

always @(posedge clk_sys)
    if (loss_probing) begin
        if (dut.u_bridge.writer_req[0] && dut.u_bridge.writer_taken[0])
            loss_writer_taken(0, dut.u_bridge.writer_op[0], dut.u_bridge.writer_count[0]);
        if (dut.u_bridge.writer_req[1] && dut.u_bridge.writer_taken[1])
            loss_writer_taken(1, dut.u_bridge.writer_op[1], dut.u_bridge.writer_count[1]);
    end

// ---------------------------------------------------------------------------
// Status packets
// ---------------------------------------------------------------------------

// Every status packet while the triggers run. A status packet takes about
// 1 us on the wire, and the watch polls every 0.5 us, so none is missed.
bit     loss_watching = 1'b0;
int     loss_status_seen = 0;
int     loss_status_checked = 0;
longint loss_status_before [12];
longint loss_status_losses [2];

task automatic loss_status_watch();
    longint field [12];
    int     number;

    loss_status_seen = tb_status_packets();
    loss_status_losses = '{-1, -1};
    while (loss_watching) begin
        #(US / 2);
        number = tb_status_packets();
        if (number == loss_status_seen)
            continue;
        if (number > loss_status_seen + 1)
            tb_fail(longint'($time), $sformatf("loss: %0d status packets arrived within 0.5 us, the watch missed one",
                                               number - loss_status_seen));
        loss_status_seen = number;
        for (int f = 0; f < 12; f++)
            field[f] = tb_status_field(f);
        if (field[1] != 0)
            tb_fail(longint'($time), $sformatf("loss: status packet %0d has link flags 0x%x while the triggers run",
                                               number, field[1]));
        if (loss_status_checked > 0)
            for (int f = 2; f < 12; f++)
                if (field[f] < loss_status_before[f])
                    tb_fail(longint'($time), $sformatf("loss: status packet %0d field %0d fell from %0d to %0d",
                                                       number, f, loss_status_before[f], field[f]));
        for (int e = 0; e < 2; e++)
            if (field[0][e] && loss_status_losses[e] < 0)
                loss_status_losses[e] = field[2 + e];
        loss_status_before = field;
        loss_status_checked++;
    end
endtask

// ---------------------------------------------------------------------------
// Start
// ---------------------------------------------------------------------------

// The full build runs at the FPGA top's values and leaves TRIGGER_PERIOD,
// LATENCY_LIMIT and TRIGGER_ENABLE at their reset values, so triggers run
// from the clk_sys reset. The short frame must program its scaled period
// and limit.
task automatic loss_bring_up();
    logic [31:0] range;
    bit          product;
    string       kind;

    power_up();
    sensors_setup();
    reg_check(USB_ID, 32'h4853_5052, "ID");
    reg_check(PIX_L + PIX_GEOMETRY, (HEIGHT << 16) | WIDTH, "left GEOMETRY");
    reg_check(PIX_R + PIX_GEOMETRY, (HEIGHT << 16) | WIDTH, "right GEOMETRY");
    reg_read(USB_RANGE, range);
    product = TRIGGER_PERIOD == PRODUCT_PERIOD;
    if (product) begin
        reg_check(SYS_PERIOD, PRODUCT_PERIOD, "TRIGGER_PERIOD at reset");
        reg_check(SYS_LATENCY, PRODUCT_LATENCY, "LATENCY_LIMIT at reset");
        reg_check(SYS_ENABLE, 1, "TRIGGER_ENABLE at reset");
        latency_limit = PRODUCT_LATENCY;
    end else begin
        reg_write(SYS_ENABLE, 0);
        reg_write(SYS_PERIOD, TRIGGER_PERIOD);
        reg_write(SYS_LATENCY, latency_limit);
        trig_last = -1;
        reg_write(SYS_ENABLE, 1);
    end
    expect_period = TRIGGER_PERIOD;
    tb_thresholds(lr_threshold, median_threshold);
    kind = "scaled";
    if (product)
        kind = "product";
    tb_note(longint'($time), {$sformatf("loss: %s values, CLOCK_TIMEOUT %0d, LINE_TIMEOUT %0d, STATUS_TIMEOUT %0d, ",
                                        kind, CLOCK_TIMEOUT, LINE_TIMEOUT, STATUS_TIMEOUT),
                              $sformatf("TRIGGER_PERIOD %0d, LATENCY_LIMIT %0d, RANGE 0x%08x, PCLK %.1f and %.1f ps",
                                        TRIGGER_PERIOD, latency_limit, range, u_clk_pix_l.period_ps,
                                        u_clk_pix_r.period_ps)});
    if ($test$plusargs("product") && !(product && WIDTH == 1280 && HEIGHT == 800 && CLOCK_TIMEOUT == 8000 &&
                                       LINE_TIMEOUT == 6400 && PULSE_CYCLES == 125 && STATUS_TIMEOUT == (1 << 22)))
        tb_fail(longint'($time), "loss: +product given, but the build differs from the FPGA top's values");

    // Probes and the status watch from the first trigger's status packet on
    loss_wait_count(1);
    #(20 * US);
    loss_probes_clear();
    loss_start_after_ps = longint'($time);
    loss_probing  = 1'b1;
    loss_watching = 1'b1;
    fork
        loss_status_watch();
    join_none
endtask

task automatic loss_wait_until(input longint time_ps);
    if (time_ps > longint'($time))
        #(time_ps - longint'($time));
endtask

task automatic loss_wait_count(input int unsigned count);
    while (tb_count() < count)
        @(trigger_seen);
endtask

// Sensor waits in steps of a quarter line, then on clk_sys
task automatic loss_wait_line(input int eye, input int line);
    longint step;

    step = longint'(real'(WIDTH * 5 / 4) * (eye ? u_clk_pix_r.period_ps : u_clk_pix_l.period_ps) / 4.0);
    if (eye) begin
        while (!(u_sensor_r.phase == PHASE_ACTIVE && u_sensor_r.line == line))
            #(step);
    end else begin
        while (!(u_sensor_l.phase == PHASE_ACTIVE && u_sensor_l.line == line))
            #(step);
    end
endtask

task automatic loss_wait_frame_end(input int eye);
    loss_wait_line(eye, HEIGHT - 1);
    if (eye) begin
        while (u_sensor_r.phase != PHASE_IDLE)
            @(posedge clk_sys);
    end else begin
        while (u_sensor_l.phase != PHASE_IDLE)
            @(posedge clk_sys);
    end
endtask

// One long half period holds the clock. A stopped tb_clock would leave a
// wait on its running flag pending, which Verilator evaluates in every
// scheduling iteration of the stop.
task automatic loss_pclk_hold(input int eye, input longint hold_ps);
    real period;

    period = eye ? u_clk_pix_r.period_ps : u_clk_pix_l.period_ps;
    if (eye)
        u_clk_pix_r.period_ps = 2.0 * real'(hold_ps);
    else
        u_clk_pix_l.period_ps = 2.0 * real'(hold_ps);
    #(longint'(period));
    if (eye)
        u_clk_pix_r.period_ps = period;
    else
        u_clk_pix_l.period_ps = period;
endtask

// ---------------------------------------------------------------------------
// Measurement
// ---------------------------------------------------------------------------

function automatic string loss_us(input longint delay_ps);
    if (delay_ps < 0)
        return "never";
    return $sformatf("%.3f us", real'(delay_ps) / 1.0e6);
endfunction

// Time from the loss to the flag, to STICKY.LOSS in the register and over
// USB, and to the first status packets that show SENSOR_LOST and
// STICKY.LOSS. The flag must come within the bounds of the kind of loss,
// counted from the reference (the stop, the pull or the trigger), and
// every time must stay within one frame time.
task automatic loss_measure(input string what, input int eye, input longint since, input longint reference,
                            input longint earliest_ps, input longint latest_ps);
    logic [31:0] value;
    longint      deadline, read_ps, packet_ps, lost_packet_ps, flag_ps, sticky_ps;
    string       from;

    deadline = since + FRAME_PS + FRAME_PS / 2;
    read_ps  = -1;
    while (read_ps < 0 && longint'($time) < deadline) begin
        reg_read(SYS_STICKY, value);
        if (value[eye])
            read_ps = longint'($time);
        else
            #(2 * US);
    end
    packet_ps = tb_status_after(since, 1 << eye);
    lost_packet_ps = tb_status_after(since, 1 << (8 + eye));
    while ((packet_ps < 0 || lost_packet_ps < 0) && longint'($time) < deadline) begin
        #(US);
        packet_ps = tb_status_after(since, 1 << eye);
        lost_packet_ps = tb_status_after(since, 1 << (8 + eye));
    end
    flag_ps   = loss_lost_rise_ps[eye];
    sticky_ps = loss_sticky_ps[eye];

    from = "loss";
    if (reference != since)
        from = "trigger";
    tb_note(longint'($time), {$sformatf("loss: %s: flagged %s, STICKY.LOSS %s (probe), read over USB %s, ", what,
                                        loss_us(flag_ps < 0 ? -1 : flag_ps - since),
                                        loss_us(sticky_ps < 0 ? -1 : sticky_ps - since),
                                        loss_us(read_ps < 0 ? -1 : read_ps - since)),
                              $sformatf("status packet %s with STICKY.LOSS and %s with SENSOR_LOST after the loss, ",
                                        loss_us(packet_ps < 0 ? -1 : packet_ps - since),
                                        loss_us(lost_packet_ps < 0 ? -1 : lost_packet_ps - since)),
                              $sformatf("one frame time is %s", loss_us(FRAME_PS))});
    if (reference != since)
        tb_note(longint'($time), $sformatf("loss: %s: flagged %s after the trigger that found it", what,
                                           loss_us(flag_ps < 0 ? -1 : flag_ps - reference)));
    tb_note(longint'($time), $sformatf("loss: %s: the flag must come %s to %s after the %s", what, loss_us(earliest_ps),
                                       loss_us(latest_ps), from));

    if (flag_ps < 0 || sticky_ps < 0 || read_ps < 0 || packet_ps < 0 || lost_packet_ps < 0) begin
        tb_fail(longint'($time), $sformatf("loss: %s not seen everywhere within 1.5 frame times", what));
        return;
    end
    if (flag_ps - reference < earliest_ps || flag_ps - reference > latest_ps)
        tb_fail(longint'($time), $sformatf("loss: %s flagged %s after the %s, outside %s to %s", what,
                                           loss_us(flag_ps - reference), from,
                                           loss_us(earliest_ps), loss_us(latest_ps)));
    if (sticky_ps - flag_ps > 2 * 8000)
        tb_fail(longint'($time), $sformatf("loss: %s: STICKY.LOSS %s after the flag", what, loss_us(sticky_ps - flag_ps)));
    if (packet_ps - since > FRAME_PS || read_ps - since > FRAME_PS || lost_packet_ps - since > FRAME_PS)
        tb_fail(longint'($time), $sformatf("loss: %s reported more than one frame time after the loss", what));
    if (packet_ps - sticky_ps > 12 * US || packet_ps < sticky_ps)
        tb_fail(longint'($time), $sformatf("loss: %s: status packet %s after STICKY.LOSS rose, within 12 us required",
                                           what, loss_us(packet_ps - sticky_ps)));
endtask

// ---------------------------------------------------------------------------
// Scenario
// ---------------------------------------------------------------------------

// One loss of the given kind in the frame of trigger 3, then no host
// action. The pairs from the first lost count up to the first trigger after
// the fault ends must be missing, and capture must resume with that
// trigger's frame.
task automatic loss_run(input int kind, input int eye);
    string       what, side, partner;
    longint      since, reference, earliest, latest, resumed_ps, found, counted_from;
    longint      core_edges, division_edges;
    bit          counting;
    int unsigned lost, resume;
    int          triggers_in, packets_in, other;
    int          earlier;
    logic [31:0] value, frames_before [2], done_before, done_after, core_sticky;
    logic [31:0] losses [2], drops [2], untagged [2], unpaired [2], passed, frames [2];
    real         pclk_ps;

    side    = "left";
    partner = "right";
    if (eye) begin
        side    = "right";
        partner = "left";
    end
    other   = 1 - eye;
    pclk_ps = eye ? u_clk_pix_r.period_ps : u_clk_pix_l.period_ps;
    lost    = 3;
    loss_bring_up();

    // Counters before the loss, and the sticky flags cleared
    loss_wait_count(lost - 1);
    reg_read(SYS_FRAMES_L, frames_before[0]);
    reg_read(SYS_FRAMES_R, frames_before[1]);
    reg_read(CORE_FRAMES_DONE, done_before);
    reg_write(SYS_STICKY, 32'hFF);
    loss_probes_clear();
    loss_status_losses = '{-1, -1};
    if (kind == LOSS_SKIP) begin
        if (eye)
            u_sensor_r.skip = 1;
        else
            u_sensor_l.skip = 1;
    end

    // Loss
    case (kind)
        LOSS_CLOCK: begin
            what = {side, " PCLK stopped mid-frame for two frame times"};
            loss_wait_count(lost);
            loss_wait_line(eye, HEIGHT / 2);
            wait_mid_line(eye);
            since = longint'($time);
            reference = since;
            fork
                loss_pclk_hold(eye, 2 * FRAME_PS);
            join_none
            earliest = longint'(CLOCK_TIMEOUT) * 8000 - longint'(256.0 * pclk_ps);
            latest   = longint'(256.0 * pclk_ps) + longint'(CLOCK_TIMEOUT + 4) * 8000;
        end
        LOSS_LINE: begin
            what = {side, " cable pulled mid-frame"};
            loss_wait_count(lost);
            loss_wait_line(eye, HEIGHT / 2);
            wait_mid_line(eye);
            since = longint'($time);
            reference = since;
            if (eye)
                u_sensor_r.unplugged = 1'b1;
            else
                u_sensor_l.unplugged = 1'b1;
            earliest = longint'(real'(LINE_TIMEOUT - WIDTH) * pclk_ps);
            latest   = longint'(real'(LINE_TIMEOUT) * pclk_ps) + 5 * 8000;
        end
        LOSS_BLANK: begin
            what = {side, " cable pulled in vertical blanking"};
            loss_wait_frame_end(eye);
            since = longint'($time);
            if (eye)
                u_sensor_r.unplugged = 1'b1;
            else
                u_sensor_l.unplugged = 1'b1;
            loss_wait_count(lost);
            reference = trig_times[lost - 1];
            earliest  = longint'(latency_limit + LOSS_ALLOWANCE) * 8000;
            latest    = longint'(latency_limit + LOSS_ALLOWANCE + 4) * 8000;
        end
        default: begin
            what = {side, " sensor skipped a trigger"};
            loss_wait_count(lost);
            since = trig_times[lost - 1];
            reference = since;
            earliest  = longint'(latency_limit + LOSS_ALLOWANCE) * 8000;
            latest    = longint'(latency_limit + LOSS_ALLOWANCE + 4) * 8000;
        end
    endcase
    counted_from = longint'($time);
    core_edges = u_clk_core.edges;
    counting = 1'b1;
    division_edges = 0;
    fork
        while (counting) begin
            @(posedge dut.u_core.clk_div);
            division_edges++;
        end
    join_none
    loss_start_after_ps = since;
    loss_first_start    = '{-1, -1};
    tb_note(longint'($time), $sformatf("loss: %s at trigger count %0d", what, tb_count()));
    loss_measure(what, eye, since, reference, earliest, latest);

    // The fault ends without any host action
    case (kind)
        LOSS_CLOCK: loss_wait_until(since + 2 * FRAME_PS + US);
        LOSS_LINE: begin
            loss_wait_until(since + FRAME_PS);
            if (eye)
                u_sensor_r.unplugged = 1'b0;
            else
                u_sensor_l.unplugged = 1'b0;
        end
        LOSS_BLANK: begin
            if (eye)
                u_sensor_r.unplugged = 1'b0;
            else
                u_sensor_l.unplugged = 1'b0;
        end
        default: ;
    endcase
    resume = tb_count() + 1;
    tb_note(longint'($time), $sformatf("loss: %s: fault over at trigger count %0d, capture expected from %0d", what,
                                       tb_count(), resume));

    // Domains and link while the eye was lost, up to the resuming trigger
    reg_check(USB_RESET_STATUS, 0, "RESET_STATUS while the eye is lost");
    reg_check(TX_STATUS, 3, "tx STATUS (LINK_UP, RX_CLOCK) while the eye is lost");
    reg_read(SYS_STATUS, value);
    if (!value[eye])
        tb_fail(longint'($time), $sformatf("loss: SENSOR_LOST of the %s eye clear before capture resumed", side));
    loss_wait_count(resume);
    resumed_ps = longint'($time);
    counting = 1'b0;
    core_edges = u_clk_core.edges - core_edges;
    triggers_in = 0;
    foreach (trig_times[i])
        if (trig_times[i] >= since && trig_times[i] < resumed_ps)
            triggers_in++;
    packets_in = 0;
    found = tb_status_after(since, 0);
    while (found >= 0 && found < resumed_ps) begin
        packets_in++;
        found = tb_status_after(found + 1, 0);
    end
    reg_read(CORE_FRAMES_DONE, done_after);
    tb_note(longint'($time), {$sformatf("loss: %s: %.1f us from the loss to trigger %0d, clk_core %0d edges ", what,
                                        real'(resumed_ps - since) / 1.0e6, resume, core_edges),
                              $sformatf("(%0d expected), clk_div in the core %0d, core frames done %0d, ",
                                        (resumed_ps - counted_from) / 20000, division_edges, done_after - done_before),
                              $sformatf("%0d status packets for %0d triggers", packets_in, triggers_in)});
    if (core_edges < (resumed_ps - counted_from) / 20000 - 2 ||
        division_edges < (resumed_ps - counted_from) / 40000 - 2)
        tb_fail(longint'($time), "loss: clk_core or its divided clock stopped while the eye was lost");
    if (done_after == done_before)
        tb_fail(longint'($time), "loss: the core finished no frame while the eye was lost");
    if (packets_in < triggers_in + 1)
        tb_fail(longint'($time), $sformatf("loss: %0d status packets for %0d triggers and the loss", packets_in,
                                           triggers_in));

    // Three triggers retire every lost frame's slot
    loss_wait_count(resume + 2);
    #(40 * US);
    reg_read(SYS_LOSSES_L, losses[0]);
    reg_read(SYS_LOSSES_R, losses[1]);
    reg_read(SYS_DROPS_L, drops[0]);
    reg_read(SYS_DROPS_R, drops[1]);
    reg_read(SYS_UNTAGGED_L, untagged[0]);
    reg_read(SYS_UNTAGGED_R, untagged[1]);
    reg_read(SYS_UNPAIRED_L, unpaired[0]);
    reg_read(SYS_UNPAIRED_R, unpaired[1]);
    reg_read(SYS_PAIRS_PASSED, passed);
    reg_read(SYS_FRAMES_L, frames[0]);
    reg_read(SYS_FRAMES_R, frames[1]);
    tb_note(longint'($time), {$sformatf("loss: %s: LOSSES %0d %0d, DROPS %0d %0d, UNTAGGED %0d %0d, ", what,
                                        losses[0], losses[1], drops[0], drops[1], untagged[0], untagged[1]),
                              $sformatf("UNPAIRED %0d %0d, PAIRS_PASSED %0d, FRAMES %0d %0d (%0d %0d before the loss)",
                                        unpaired[0], unpaired[1], passed, frames[0], frames[1], frames_before[0],
                                        frames_before[1])});
    if (losses[eye] != 1 || losses[other] != 0)
        tb_fail(longint'($time), $sformatf("loss: LOSSES %0d and %0d, one loss of the %s eye expected", losses[0],
                                           losses[1], side));
    if (drops[0] != 0 || drops[1] != 0 || untagged[0] != 0 || untagged[1] != 0 || passed != 0)
        tb_fail(longint'($time), "loss: DROPS, UNTAGGED and PAIRS_PASSED must stay 0");
    if (unpaired[other] != resume - lost || unpaired[eye] != 0)
        tb_fail(longint'($time), $sformatf("loss: UNPAIRED %0d and %0d, expected %0d for the %s eye only", unpaired[0],
                                           unpaired[1], resume - lost, partner));
    for (int e = 0; e < 2; e++)
        if (frames[e] != loss_good_ends[e] || frames[e] <= frames_before[e])
            tb_fail(longint'($time), $sformatf("loss: FRAMES of eye %0d is %0d, %0d good frame ends since the first trigger",
                                               e, frames[e], loss_good_ends[e]));

    // Flags and the counts of the status packet of the last trigger
    reg_check(SYS_STICKY, (1 << eye) | (1 << (6 + other)), "STICKY");
    reg_check(SYS_STATUS, 0, "STATUS after capture resumed");
    if (tb_status_field(0) != ((1 << eye) | (1 << (6 + other))) || tb_status_field(2) != losses[0] ||
        tb_status_field(3) != losses[1] || tb_status_field(4) != drops[0] || tb_status_field(5) != drops[1] ||
        tb_status_field(6) != untagged[0] || tb_status_field(7) != untagged[1] || tb_status_field(8) != passed ||
        tb_status_field(12) != resume + 2)
        tb_fail(longint'($time), {$sformatf("loss: status packet of trigger %0d: flags 0x%04x, losses %0d %0d, ",
                                            tb_status_field(12), tb_status_field(0), tb_status_field(2),
                                            tb_status_field(3)),
                                  $sformatf("drops %0d %0d, untagged %0d %0d, passed %0d, differ from the registers",
                                            tb_status_field(4), tb_status_field(5), tb_status_field(6),
                                            tb_status_field(7), tb_status_field(8))});
    if (loss_status_losses[eye] != 1)
        tb_fail(longint'($time), $sformatf("loss: the first status packet with STICKY.LOSS counts %0d %s losses, expected 1",
                                           loss_status_losses[eye], side));

    // Capture resumed at the first frame after the fault, in the lost eye
    tb_note(longint'($time), $sformatf("loss: %s: flag fell %s after the loss, frames started left%s, right%s", what,
                                       loss_us(loss_lost_fall_ps[eye] < 0 ? -1 : loss_lost_fall_ps[eye] - since),
                                       loss_starts[0], loss_starts[1]));
    if (loss_first_start[eye] != longint'(resume))
        tb_fail(longint'($time), $sformatf("loss: the %s eye's first frame after the loss has count %0d, expected %0d",
                                           side, loss_first_start[eye], resume));
    if (loss_lost_fall_ps[eye] < resumed_ps || loss_lost_fall_ps[eye] > resumed_ps + FRAME_PS)
        tb_fail(longint'($time), $sformatf("loss: SENSOR_LOST of the %s eye fell %s after trigger %0d", side,
                                           loss_us(loss_lost_fall_ps[eye] - resumed_ps), resume));

    // The pair of the resuming trigger is forwarded, with every lost pair
    // missing, and then the pair two counts on
    loss_watching = 1'b0;
    stop_triggers();
    wait_forwarded_count(resume + 2, 4.0);
    #(20 * US);
    earlier = 0;
    for (int i = 0; i < tb_forwarded(); i++) begin
        if (int'(tb_forwarded_count(i) - lost) < 0)
            earlier++;
        else if (int'(tb_forwarded_count(i) - resume) < 0)
            tb_fail(longint'($time), $sformatf("loss: pair %0d forwarded, its frames were lost", tb_forwarded_count(i)));
    end
    if (earlier < 1)
        tb_fail(longint'($time), "loss: no pair captured before the loss was forwarded");
    if (forwarded_next(lost - 1) != resume || forwarded_next(resume) != resume + 2)
        tb_fail(longint'($time), $sformatf("loss: pairs %0d and %0d forwarded after the loss, expected %0d and %0d",
                                           forwarded_next(lost - 1), forwarded_next(resume), resume, resume + 2));

    // No domain reset: the pin, RESET_STATUS and counters since power-on
    reg_check(USB_RESET_STATUS, 0, "RESET_STATUS");
    reg_check(CORE_UNDERRUNS, 0, "UNDERRUNS");
    reg_check(CORE_ABORTS, 0, "core ABORTS");
    reg_read(CORE_STICKY, core_sticky);
    if (core_sticky != 0 || tb_aborts() != 0 || loss_status_falls != 0 || loss_resets != 0)
        tb_fail(longint'($time), $sformatf("loss: core STICKY 0x%x, %0d abort packets, status pin fell %0d times",
                                           core_sticky, tb_aborts(), loss_status_falls));
    reg_check(SYS_COUNT, tb_count(), "TRIGGER_COUNT");
    reg_check(TX_FORWARDED, tb_forwarded(), "PAIRS_FORWARDED");
    reg_check(TX_ABORTS, tb_aborts(), "ABORTS_SENT");
    reg_check(TX_STATUS_PACKETS, tb_status_packets(), "STATUS_PACKETS");
    tb_note(longint'($time), $sformatf("loss: %s: %0d status packets checked, none with a link flag or a falling count",
                                       what, loss_status_checked));
    loss_probing = 1'b0;
    if (sdram_errors != 0)
        tb_fail(longint'($time), $sformatf("the SDRAM model reported %0d errors", sdram_errors));
    if (tb_finish(longint'($time), scenario, 3, 0) == 0)
        $display("PASS");
    else
        $display("FAIL: %0d errors", tb_errors());
    $finish;
endtask

// ---------------------------------------------------------------------------
// Loss with the link idle
// ---------------------------------------------------------------------------

// First status packet after the loss that shows either flag of the eye.
// The watch polls every 0.5 us, as the status watch does.
longint loss_idle_fields [13];
bit     loss_idle_found = 1'b0;
bit     loss_idle_done  = 1'b0;

task automatic loss_idle_watch(input int eye, input longint deadline);
    int seen;
    int number;

    seen = tb_status_packets();
    while (!loss_idle_found && longint'($time) < deadline) begin
        #(US / 2);
        number = tb_status_packets();
        if (number == seen)
            continue;
        if (number > seen + 1)
            tb_fail(longint'($time), $sformatf("loss: %0d status packets arrived within 0.5 us, the watch missed one",
                                               number - seen));
        seen = number;
        if ((tb_status_field(0) & ((1 << eye) | (1 << (8 + eye)))) != 0) begin
            for (int f = 0; f < 13; f++)
                loss_idle_fields[f] = tb_status_field(f);
            loss_idle_found = 1'b1;
        end
    end
    loss_idle_done = 1'b1;
endtask

// Short frame only. The triggers stop and the last pair leaves, then the
// left PCLK stops, so that the snapshot of the loss finds the link idle and
// is sent at once instead of being replaced by a later one. Its packet must
// show SENSOR_LOST, STICKY.LOSS and the loss in LOSSES together.
task automatic run_loss_idle_link();
    string       what;
    longint      since, first_ps, lost_ps, sticky_ps, deadline;
    int unsigned resume;
    int          preceding;
    logic [31:0] losses [2];

    what = "left PCLK stopped with the link idle";
    loss_bring_up();
    loss_wait_count(3);
    loss_watching = 1'b0;
    stop_triggers();
    wait_frames(3.2);
    reg_write(SYS_STICKY, 32'hFF);
    loss_probes_clear();

    // Loss
    since = longint'($time);
    fork
        loss_pclk_hold(0, 4 * longint'(CLOCK_TIMEOUT) * 8000);
        loss_idle_watch(0, since + FRAME_PS);
    join_none
    tb_note(longint'($time), $sformatf("loss: %s at trigger count %0d", what, tb_count()));
    loss_measure(what, 0, since, since,
                 longint'(CLOCK_TIMEOUT) * 8000 - longint'(256.0 * u_clk_pix_l.period_ps),
                 longint'(256.0 * u_clk_pix_l.period_ps) + longint'(CLOCK_TIMEOUT + 4) * 8000);
    while (!loss_idle_done)
        #(US);

    // The first packet that shows the loss
    lost_ps   = tb_status_after(since, 1 << 8);
    sticky_ps = tb_status_after(since, 1);
    first_ps  = lost_ps;
    if (first_ps < 0 || (sticky_ps >= 0 && sticky_ps < first_ps))
        first_ps = sticky_ps;
    preceding = first_ps < 0 ? 0 : tb_packets_between(first_ps - 3 * US, first_ps);
    if (!loss_idle_found || first_ps < 0) begin
        tb_fail(longint'($time), $sformatf("loss: %s, no status packet shows the loss within one frame time", what));
    end else begin
        tb_note(longint'($time), {$sformatf("loss: %s: first status packet with the loss %s after the flag, ", what,
                                            loss_us(first_ps - loss_lost_rise_ps[0])),
                                  $sformatf("%0d packets in the 3 us before it, flags 0x%04x, losses %0d %0d",
                                            preceding, loss_idle_fields[0], loss_idle_fields[2], loss_idle_fields[3])});
        if (preceding != 0)
            tb_fail(longint'($time), $sformatf("loss: %s, the link was not idle before the first status packet", what));
        if (loss_idle_fields[0] != 16'h0101 || loss_idle_fields[2] != 1 || loss_idle_fields[3] != 0)
            tb_fail(longint'($time), $sformatf("loss: %s, the first status packet has flags 0x%04x and losses %0d %0d, %s",
                                               what, loss_idle_fields[0], loss_idle_fields[2], loss_idle_fields[3],
                                               "expected 0x0101 and 1 0"));
    end

    // Capture resumes with the triggers
    loss_wait_until(since + 4 * longint'(CLOCK_TIMEOUT) * 8000 + US);
    start_triggers();
    resume = tb_count() + 1;
    deadline = longint'($time) + 8 * FRAME_PS;
    while (forwarded_after(resume - 1) == 0 && longint'($time) < deadline)
        #(US);
    if (forwarded_after(resume - 1) == 0)
        tb_fail(longint'($time), $sformatf("loss: no pair from trigger %0d on forwarded within 8 frame times", resume));
    reg_read(SYS_LOSSES_L, losses[0]);
    reg_read(SYS_LOSSES_R, losses[1]);
    if (losses[0] != 1 || losses[1] != 0)
        tb_fail(longint'($time), $sformatf("loss: LOSSES %0d and %0d, one loss of the left eye expected", losses[0],
                                           losses[1]));
    reg_check(SYS_STATUS, 0, "STATUS after capture resumed");
    loss_probing = 1'b0;
    finish_run(3, 0);
endtask

task automatic run_loss_pclk_mid();
    loss_run(LOSS_CLOCK, 0);
endtask

task automatic run_loss_cable_mid();
    loss_run(LOSS_LINE, 1);
endtask

task automatic run_loss_cable_blank();
    loss_run(LOSS_BLANK, 0);
endtask

task automatic run_loss_trigger_skip();
    loss_run(LOSS_SKIP, 1);
endtask

`TB_SCENARIO(loss_pclk_mid)
`TB_SCENARIO(loss_cable_mid)
`TB_SCENARIO(loss_cable_blank)
`TB_SCENARIO(loss_trigger_skip)
`TB_SCENARIO(loss_idle_link)
