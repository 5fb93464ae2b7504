// ===========================================================================
// scenarios.svh : scenario list of the top-level testbench
// ===========================================================================

// ---------------------------------------------------------------------------
// Register map
// ---------------------------------------------------------------------------

localparam logic [15:0] USB_ID             = 16'h0000;
localparam logic [15:0] USB_SCRATCH        = 16'h0008;
localparam logic [15:0] USB_SYS_RESET      = 16'h000C;
localparam logic [15:0] USB_RESET_STATUS   = 16'h0010;
localparam logic [15:0] USB_DISCARDS       = 16'h0020;
localparam logic [15:0] SYS_SCRATCH        = 16'h1000;
localparam logic [15:0] SYS_CONTROL        = 16'h1004;
localparam logic [15:0] SYS_STATUS         = 16'h1010;
localparam logic [15:0] SYS_STICKY         = 16'h1014;
localparam logic [15:0] SYS_PERIOD         = 16'h1020;
localparam logic [15:0] SYS_LATENCY        = 16'h1024;
localparam logic [15:0] SYS_ENABLE         = 16'h1028;
localparam logic [15:0] SYS_COUNT          = 16'h102C;
localparam logic [15:0] SYS_PRESET         = 16'h1030;
localparam logic [15:0] SYS_FRAMES_L       = 16'h1040;
localparam logic [15:0] SYS_DROPS_L        = 16'h1048;
localparam logic [15:0] SYS_DROPS_R        = 16'h104C;
localparam logic [15:0] SYS_UNTAGGED_L     = 16'h1050;
localparam logic [15:0] SYS_UNTAGGED_R     = 16'h1054;
localparam logic [15:0] SYS_LOSSES_L       = 16'h1058;
localparam logic [15:0] SYS_LOSSES_R       = 16'h105C;
localparam logic [15:0] SYS_PAIRS_REPLAYED = 16'h1060;
localparam logic [15:0] SYS_SDRAM_CYCLES   = 16'h1080;
localparam logic [15:0] SYS_SDRAM_BUSY     = 16'h1084;
localparam logic [15:0] SYS_SDRAM_DATA     = 16'h1088;
localparam logic [15:0] SYS_GRANTS_TRACE   = 16'h109C;
localparam logic [15:0] SYS_GRANTS_HOST    = 16'h10A0;
localparam logic [15:0] CORE_SCRATCH       = 16'h3000;
localparam logic [15:0] CORE_THRESHOLDS    = 16'h3020;
localparam logic [15:0] CORE_ABORTS        = 16'h3048;
localparam logic [15:0] CORE_LAST_FRAME    = 16'h304C;
localparam logic [15:0] TX_SCRATCH         = 16'h4000;
localparam logic [15:0] TX_FORWARDED       = 16'h4040;
localparam logic [15:0] TX_PACKETS         = 16'h4044;
localparam logic [15:0] TX_ABORTS          = 16'h4048;
localparam logic [15:0] TX_STATUS_PACKETS  = 16'h404C;
localparam logic [15:0] PIX_L              = 16'h6000;
localparam logic [15:0] PIX_R              = 16'h7000;
localparam logic [15:0] PIX_SCRATCH        = 16'h0000;
localparam logic [15:0] PIX_STATUS         = 16'h0010;
localparam logic [15:0] PIX_GEOMETRY       = 16'h0020;
localparam logic [15:0] PIX_BAD_FRAMES     = 16'h0044;
localparam logic [15:0] SYS_I2C_TIMING     = 16'h10C0;
localparam logic [15:0] SYS_I2C_COMMAND    = 16'h10C4;
localparam logic [15:0] SYS_I2C_STATUS     = 16'h10C8;
localparam logic [15:0] SYS_I2C_TIMEOUT    = 16'h10CC;
localparam logic [15:0] SYS_MDIO_COMMAND   = 16'h10E0;
localparam logic [15:0] SYS_MDIO_DATA      = 16'h10E4;
localparam logic [15:0] SYS_MDIO_STATUS    = 16'h10E8;
localparam logic [15:0] SYS_PHY_CONTROL    = 16'h10EC;
localparam logic [15:0] TX_STATUS          = 16'h4010;
localparam logic [15:0] TX_ARP_REPLIES     = 16'h4054;
localparam logic [15:0] TX_ARP_DROPS       = 16'h4058;
localparam logic [15:0] RX_SCRATCH         = 16'h5000;
localparam logic [15:0] RX_CONTROL         = 16'h5004;
localparam logic [15:0] RX_STATUS          = 16'h5010;
localparam logic [15:0] RX_STICKY          = 16'h5014;
localparam logic [15:0] RX_FRAMES          = 16'h5040;
localparam logic [15:0] RX_FCS_ERRORS      = 16'h5044;
localparam logic [15:0] RX_DROPS           = 16'h5048;
localparam logic [15:0] RX_ARP_REQUESTS    = 16'h504C;

// Status packet flags: clk_sys STICKY in 7:0, STATUS in 15:8
localparam int FLAG_LOSS_L = 1 << 0;
localparam int FLAG_LOSS_R = 1 << 1;

localparam int PHASE_IDLE   = 0;
localparam int PHASE_ACTIVE = 2;

localparam byte unsigned OK          = 8'h00;
localparam byte unsigned TIMEOUT     = 8'h01;
localparam byte unsigned IN_RESET    = 8'h02;
localparam byte unsigned BAD_ADDRESS = 8'h04;

// One frame time is one trigger period of the reduced frame, and every
// time of the full frame scales with it.
localparam longint FRAME_PS  = longint'(TRIGGER_PERIOD) * 8000;
localparam real    SCALE     = real'(FRAME_PS) / 16.6667e9;
localparam longint US        = 1000000;

// ---------------------------------------------------------------------------
// Settings
// ---------------------------------------------------------------------------

string  scenario = "main";
int     seed = 1;
longint limit_ps = 0;
int     lr_threshold = 1;
int     median_threshold = 2;
int     latency_limit = int'(64'd1500000 * TRIGGER_PERIOD / 2083333);
bit     counters_exact = 1'b1;
string  pattern = "texture";
string  scenes = "";
string  perturb = "";
int     run_triggers = 14;

// ---------------------------------------------------------------------------
// Register access
// ---------------------------------------------------------------------------

// Every access runs in this one process. Verilator inlines tasks at each
// call, and the host protocol inlined at several hundred calls made one
// scenario function too large to compile in reasonable time. The handoff
// uses events, because Verilator evaluates a waiting wait() again in every
// scheduling iteration.
bit           access_write   = 1'b0;
logic [15:0]  access_address = '0;
logic [31:0]  access_value   = '0;
logic [31:0]  access_result  = '0;
byte unsigned access_status  = 8'h00;
bit           access_busy    = 1'b0;
event         access_request;
event         access_done;

initial forever begin
    @(access_request);
    if (access_write)
        u_usb.write(access_address, access_value, access_status);
    else
        u_usb.read(access_address, access_result, access_status);
    ->access_done;
end

// Every access takes several usb cycles, so the caller is waiting for
// access_done before it fires.
task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                          output logic [31:0] result, output byte unsigned status);
    while (access_busy)
        @(access_done);
    access_busy    = 1'b1;
    access_write   = write;
    access_address = address;
    access_value   = value;
    ->access_request;
    @(access_done);
    result      = access_result;
    status      = access_status;
    access_busy = 1'b0;
endtask

task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0]  unused;
    byte unsigned status;

    reg_access(1'b1, address, value, unused, status);
    if (status != OK)
        tb_fail(longint'($time), $sformatf("write of 0x%08x to 0x%04x: status %0d", value, address, status));
endtask

task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    byte unsigned status;

    reg_access(1'b0, address, '0, value, status);
    if (status != OK)
        tb_fail(longint'($time), $sformatf("read of 0x%04x: status %0d", address, status));
endtask

task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;

    reg_read(address, value);
    if (value != expected)
        tb_fail(longint'($time), $sformatf("%s (0x%04x) reads %0d (0x%08x), expected %0d", name, address, value,
                                           value, expected));
endtask

// ---------------------------------------------------------------------------
// Time
// ---------------------------------------------------------------------------

task automatic wait_ps(input longint delay);
    #(delay);
endtask

task automatic wait_frames(input real frames);
    #(longint'(frames * real'(FRAME_PS)));
endtask

task automatic wait_triggers(input int number);
    int target;

    target = triggers + number;
    while (triggers < target)
        @(trigger_seen);
endtask

// Polls the scoreboard, which lives on the C++ side
task automatic wait_forwarded(input int number, input real frames);
    longint deadline;

    deadline = longint'($time) + longint'(frames * real'(FRAME_PS));
    while (tb_forwarded() < number && longint'($time) < deadline)
        #(US);
    if (tb_forwarded() < number)
        tb_fail(longint'($time), $sformatf("%0d frames forwarded, expected %0d within %.1f frame times",
                                           tb_forwarded(), number, frames));
endtask

// Waits for an open frame on the link that has sent the given row
task automatic wait_open_row(input int row, input real frames);
    longint deadline;

    deadline = longint'($time) + longint'(frames * real'(FRAME_PS));
    while (tb_open_row() < row && longint'($time) < deadline)
        #(100000);
    if (tb_open_row() < row)
        tb_fail(longint'($time), $sformatf("no frame reached row %0d on the link", row));
endtask

// ---------------------------------------------------------------------------
// Start and configuration
// ---------------------------------------------------------------------------

task automatic sdram_init_window();
    sdram_lapse = 1'b1;
    #(longint'(POWERUP_CYCLES + 1100) * 8000);
    sdram_lapse = 1'b0;
endtask

task automatic power_up();
    longint deadline;

    #(1000);
    por_n    = 1'b0;
    pll_lock = 1'b0;
    #(200000);
    pll_lock = 1'b1;
    #(300000);
    por_n    = 1'b1;
    #(200000);
    u_usb.checking    = 1'b1;
    u_i2c_l.checking  = 1'b1;
    u_i2c_r.checking  = 1'b1;
    u_mdio.checking   = 1'b1;
    deadline    = longint'($time) + 20 * US;
    while (status !== 1'b1 && longint'($time) < deadline)
        #(100000);
    if (status !== 1'b1)
        tb_fail(longint'($time), "board status stays low after power-on");
    fork
        sdram_init_window();
    join_none
endtask

function automatic int pclk_cycles(input int eye, input real time_ps);
    real period;

    period = eye ? u_clk_pix_r.period_ps : u_clk_pix_l.period_ps;
    return int'(time_ps / period);
endfunction

// Trigger-to-FV latency of an eye, given at the full-frame scale
task automatic set_latency(input int eye, input real full_ms);
    int cycles;

    cycles = pclk_cycles(eye, full_ms * 1.0e9 * SCALE) - 3;
    if (cycles < 1)
        cycles = 1;
    if (eye)
        u_sensor_r.latency = cycles;
    else
        u_sensor_l.latency = cycles;
endtask

task automatic sensors_setup();
    u_sensor_l.width      = WIDTH;
    u_sensor_r.width      = WIDTH;
    u_sensor_l.height     = HEIGHT;
    u_sensor_r.height     = HEIGHT;
    u_sensor_l.line_total = WIDTH * 5 / 4;
    u_sensor_r.line_total = WIDTH * 5 / 4;
    set_latency(0, 0.5);
    set_latency(1, 0.7);
endtask

task automatic configure();
    reg_check(USB_ID, 32'h4853_5052, "ID");
    reg_write(SYS_ENABLE, 0);
    reg_write(SYS_PERIOD, TRIGGER_PERIOD);
    reg_write(SYS_LATENCY, latency_limit);
    reg_check(PIX_L + PIX_GEOMETRY, (HEIGHT << 16) | WIDTH, "left GEOMETRY");
    reg_check(PIX_R + PIX_GEOMETRY, (HEIGHT << 16) | WIDTH, "right GEOMETRY");
    if (lr_threshold != 1 || median_threshold != 2)
        reg_write(CORE_THRESHOLDS, (median_threshold << 8) | lr_threshold);
    tb_thresholds(lr_threshold, median_threshold);
endtask

task automatic start_triggers();
    reg_write(SYS_CONTROL, 32'h4);
    trig_last     = -1;
    expect_period = perturb == "period" ? TRIGGER_PERIOD + 1 : TRIGGER_PERIOD;
    reg_write(SYS_ENABLE, 1);
endtask

task automatic stop_triggers();
    reg_write(SYS_ENABLE, 0);
    expect_period = 0;
endtask

task automatic bring_up();
    power_up();
    sensors_setup();
    configure();
    start_triggers();
endtask

// ---------------------------------------------------------------------------
// End of a scenario
// ---------------------------------------------------------------------------

// The last pair can still be in the replay and the core three frame times
// after its trigger.
task automatic finish_run(input int min_forwarded, input int step);
    logic [31:0] cycles, busy, data;
    int          errors;

    reg_read(SYS_SDRAM_CYCLES, cycles);
    reg_read(SYS_SDRAM_BUSY, busy);
    reg_read(SYS_SDRAM_DATA, data);
    if (busy != 0)
        $display("sdram: data in %.1f%% of %0d cycles, busy %.1f%%, efficiency %.1f%% of busy cycles",
                 100.0 * real'(data) / real'(cycles), cycles, 100.0 * real'(busy) / real'(cycles),
                 100.0 * real'(data) / real'(busy));
    stop_triggers();
    wait_frames(3.2);
    reg_check(SYS_COUNT, tb_count(), "TRIGGER_COUNT");
    if (counters_exact) begin
        reg_check(TX_FORWARDED, tb_forwarded(), "PAIRS_FORWARDED");
        reg_check(TX_ABORTS, tb_aborts(), "ABORTS_SENT");
        reg_check(TX_STATUS_PACKETS, tb_status_packets(), "STATUS_PACKETS");
    end
    if (sdram_errors != 0)
        tb_fail(longint'($time), $sformatf("the SDRAM model reported %0d errors", sdram_errors));
    errors = tb_finish(longint'($time), scenario, min_forwarded, step);
    if (errors == 0)
        $display("PASS");
    else
        $display("FAIL: %0d errors", errors);
    $finish;
endtask

// ---------------------------------------------------------------------------
// Scenarios
// ---------------------------------------------------------------------------

// Both eyes, clean, every second pair forwarded in count order
task automatic run_main();
    bring_up();
    wait_triggers(run_triggers);
    finish_run(run_triggers / 2 - 2, 2);
endtask

// Register traffic and bus stalls on every side while frames flow: the
// USB bridge holds RXF# and TXE# high at random, and saturating read bursts
// on the block read's SDRAM client come and go.
task automatic stall_traffic(input int rounds);
    logic [31:0]  value, host_before, host_after, trace_before, trace_after;
    longint       bursts;
    byte unsigned status;

    // Bytes ahead of a sync byte are dropped and counted, and an unknown
    // command is skipped by its length
    u_usb.send_bytes('{8'h00, 8'h3C});
    u_usb.send_bytes('{8'hA5, 8'h7F, 8'h66, 8'h02, 8'h12, 8'h34});
    u_usb.expect_request(8'h7F, 8'h66);
    u_usb.collect(8'h66, status, value);
    if (status != 8'h03)
        tb_fail(longint'($time), $sformatf("unknown command answered with status %0d", status));
    reg_check(USB_DISCARDS, 2, "DISCARDS");

    reg_read(SYS_GRANTS_HOST, host_before);
    reg_read(SYS_GRANTS_TRACE, trace_before);
    bursts = load_grants;
    repeat (rounds) begin
        sdram_load = $urandom_range(3) != 0;
        reg_write(SYS_SCRATCH, $urandom);
        reg_read(SYS_STATUS, value);
        reg_write(CORE_SCRATCH, $urandom);
        reg_read(PIX_L + PIX_STATUS, value);
        reg_read(PIX_R + PIX_STATUS, value);
        reg_read(TX_PACKETS, value);
        wait_frames(1.0);
    end
    sdram_load_off();

    // The load went to the block read's client and to no other
    reg_read(SYS_GRANTS_HOST, host_after);
    reg_read(SYS_GRANTS_TRACE, trace_after);
    bursts = load_grants - bursts;
    tb_note(longint'($time), $sformatf("stalls: %0d bursts forced on client %0d, GRANTS_HOST rose by %0d, GRANTS_TRACE by %0d",
                                       bursts, load_on_trace ? 3 : 4, host_after - host_before,
                                       trace_after - trace_before));
    if (bursts == 0 || longint'(host_after - host_before) != bursts)
        tb_fail(longint'($time), $sformatf("stalls: GRANTS_HOST rose by %0d for %0d forced bursts",
                                           host_after - host_before, bursts));
endtask

task automatic run_stalls();
    logic [31:0] value;

    u_usb.stall_rx = 35;
    u_usb.stall_tx = 35;
    load_on_trace  = perturb == "load";
    bring_up();
    stall_traffic(10);
    reg_read(SYS_GRANTS_TRACE, value);
    if (value != 0)
        tb_fail(longint'($time), $sformatf("stalls: GRANTS_TRACE %0d with the trace idle", value));
    sdram_load = 1'b1;
    finish_run(4, 2);
endtask

// Pixel clocks far apart and drifting, receive clock drifting
task automatic run_drift();
    u_clk_pix_l.period_ps = 16000.0;
    u_clk_pix_r.period_ps = 17800.0;
    u_clk_pix_l.drift_ppm = 4000.0;
    u_clk_pix_r.drift_ppm = 3000.0;
    u_clk_pix_r.drift_us  = 90.0;
    u_rx.u_clock.drift_ppm = 200.0;
    u_usb.u_clock.drift_ppm = 500.0;
    bring_up();
    wait_triggers(12);
    finish_run(4, 2);
endtask

// Main path on the edge pattern of design review R9
task automatic run_edges();
    bring_up();
    wait_triggers(10);
    finish_run(3, 2);
endtask

// ---------------------------------------------------------------------------
// Dispatch
// ---------------------------------------------------------------------------

// One process per scenario, so that each compiles into a function of its
// own rather than all into one. A scenario file lists its own scenarios
// with TB_SCENARIO after its tasks.
bit dispatched = 1'b0;
bit scenario_found = 1'b0;

`define TB_SCENARIO(name) \
    initial begin \
        wait (dispatched); \
        if (scenario == `"name`") begin \
            scenario_found = 1'b1; \
            run_``name(); \
        end \
    end

`include "scenarios_slots.svh"
`include "scenarios_faults.svh"
`include "scenarios_periph.svh"
`include "scenarios_net.svh"
`include "scenarios_trace.svh"
`include "scenarios_host.svh"
`include "scenarios_reset.svh"

// ---------------------------------------------------------------------------
// Start
// ---------------------------------------------------------------------------

initial begin
    longint limit_us;
    int     pclk_ps;

    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pattern=%s", pattern));
    void'($value$plusargs("scenes=%s", scenes));
    void'($value$plusargs("perturb=%s", perturb));
    void'($value$plusargs("triggers=%d", run_triggers));
    if ($value$plusargs("pclk_l_ps=%d", pclk_ps))
        u_clk_pix_l.period_ps = real'(pclk_ps);
    if ($value$plusargs("pclk_r_ps=%d", pclk_ps))
        u_clk_pix_r.period_ps = real'(pclk_ps);
    if (scenario == "edges")
        pattern = "edges";
    if (!$value$plusargs("limit_us=%d", limit_us))
        limit_us = 60 * FRAME_PS / US;
    limit_ps = limit_us * US;
    void'($urandom(seed));
    tb_setup(WIDTH, HEIGHT, COARSE_DISP, seed, pattern, scenes, perturb);
    $display("scenario %s, seed %0d, frame time %.1f us, latency limit %0d cycles", scenario, seed,
             real'(FRAME_PS) / 1.0e6, latency_limit);

    fork
        begin
            #(limit_ps);
            tb_fail(longint'($time), $sformatf("scenario did not end within %0d us", limit_us));
            void'(tb_finish(longint'($time), scenario, 0, 0));
            $display("FAIL: time limit");
            $finish;
        end
    join_none

    dispatched = 1'b1;
    #(1);
    if (!scenario_found) begin
        tb_fail(0, $sformatf("unknown scenario %s", scenario));
        $display("FAIL: unknown scenario");
        $finish;
    end
end

`TB_SCENARIO(main)
`TB_SCENARIO(stalls)
`TB_SCENARIO(drift)
`TB_SCENARIO(edges)
`TB_SCENARIO(drops)
`TB_SCENARIO(pclk_stop)
`TB_SCENARIO(domain_resets)
`TB_SCENARIO(count_wrap)
`TB_SCENARIO(long_latency)
`TB_SCENARIO(loss_status)
`TB_SCENARIO(abort)
`TB_SCENARIO(latency_skew)
`TB_SCENARIO(smoke)
`TB_SCENARIO(trigger_retire)
`TB_SCENARIO(trigger_after_select)
`TB_SCENARIO(guard_drop)
`TB_SCENARIO(abort_mid_read)
`TB_SCENARIO(last_aging)
