// ===========================================================================
// scenarios_link.svh : link mode, host traffic from a socket client
// ===========================================================================

import "DPI-C" function int tb_link_open();
import "DPI-C" function int tb_link_accept(input longint unsigned time_ps, input longint unsigned frame_ps,
                                          input int unsigned period, input int unsigned latency,
                                          input longint unsigned gap_ps);
import "DPI-C" function int tb_link_poll(input longint unsigned time_ps);
import "DPI-C" function int tb_link_byte(output byte unsigned value);
import "DPI-C" function int tb_link_action(output int kind, output int unsigned value);
import "DPI-C" function int tb_link_open_requests();
import "DPI-C" function void tb_link_fpga_byte(input longint unsigned time_ps, input byte unsigned value);

// ---------------------------------------------------------------------------
// Settings
// ---------------------------------------------------------------------------

// The socket is polled every 32 usb cycles (0.53 us), which costs little
// simulation speed
localparam int LINK_POLL_CYCLES  = 32;
localparam int LINK_DRAIN_CYCLES = 8192;

// Actions of the harness, as socket_link.cpp numbers them
localparam int LINK_PERIOD_CHECK  = 1;
localparam int LINK_LATENCY       = 2;
localparam int LINK_TRIGGER_CUT   = 3;
localparam int LINK_SDRAM_HOLD    = 4;
localparam int LINK_SDRAM_RELEASE = 5;
localparam int LINK_PHASE_HOLD    = 6;
localparam int LINK_PHASE_RELEASE = 7;
localparam int LINK_COUNTERS_FREE = 8;

bit link_sys_held   = 1'b0;
bit link_phase_held = 1'b0;

// ---------------------------------------------------------------------------
// Testbench state for the client's writes
// ---------------------------------------------------------------------------

// The SDRAM initializes again after a clk_sys release, and refresh may
// lapse until then. A reset written again inside the window keeps it open.
task automatic link_sdram_window();
    #(longint'(POWERUP_CYCLES + 1100) * 8000);
    if (!link_sys_held)
        sdram_lapse = 1'b0;
endtask

// A grant already running when clk_sdram_phase enters reset may end first
task automatic link_phase_watch();
    #(50 * 8000);
    if (link_phase_held) begin
        phase_hold_commands = 0;
        phase_hold = 1'b1;
    end
endtask

task automatic link_apply(input int kind, input int unsigned value);
    case (kind)
        LINK_PERIOD_CHECK: begin
            expect_period = int'(value);
            trig_last     = -1;
        end
        LINK_LATENCY:
            latency_limit = int'(value);
        LINK_TRIGGER_CUT:
            trig_cut = 1'b1;
        LINK_SDRAM_HOLD: begin
            link_sys_held = 1'b1;
            sdram_lapse   = 1'b1;
        end
        LINK_SDRAM_RELEASE: begin
            link_sys_held = 1'b0;
            fork
                link_sdram_window();
            join_none
        end
        LINK_PHASE_HOLD: begin
            link_phase_held = 1'b1;
            fork
                link_phase_watch();
            join_none
        end
        LINK_PHASE_RELEASE: begin
            link_phase_held = 1'b0;
            if (phase_hold && phase_hold_commands != 0)
                tb_fail(longint'($time), $sformatf("%0d SDRAM commands while clk_sdram_phase was held in reset",
                                                   phase_hold_commands));
            phase_hold = 1'b0;
        end
        LINK_COUNTERS_FREE:
            counters_exact = 1'b0;
        default:
            tb_fail(longint'($time), $sformatf("link: harness action %0d unknown", kind));
    endcase
endtask

// One exchange with the harness: bytes to and from the client, the
// client's waits and the actions of its writes
task automatic link_exchange(output int code);
    byte unsigned value;
    int           kind;
    int unsigned  argument;

    while (u_usb.from_fpga.size() != 0)
        tb_link_fpga_byte(u_usb.from_fpga_ps.pop_front(), u_usb.from_fpga.pop_front());
    code = tb_link_poll(longint'($time));
    while (tb_link_byte(value) != 0)
        u_usb.to_fpga.push_back(value);
    while (tb_link_action(kind, argument) != 0)
        link_apply(kind, argument);
endtask

// The right PCLK stops for the rest of the run, so that the client meets a
// domain without clock
task automatic link_pclk_r_stop(input int stop_us);
    #(longint'(stop_us) * 1000000);
    u_clk_pix_r.running = 1'b0;
    tb_note(longint'($time), "link: right PCLK stopped for the rest of the run");
endtask

// ---------------------------------------------------------------------------
// Scenario
// ---------------------------------------------------------------------------

// Frames flow as in scenario main while a client on the socket drives the
// bridge. After its end message, or a closed connection, the requests
// already sent are answered and the usual final checks run.
task automatic run_link();
    int     code, stall, waited, stop_us;
    longint moved;

    if (tb_link_open() == 0) begin
        finish_run(0, 0);
        return;
    end
    if ($value$plusargs("link_stall=%d", stall)) begin
        u_usb.stall_rx = stall;
        u_usb.stall_tx = stall;
    end
    bring_up();
    if ($value$plusargs("link_pclk_r_stop_us=%d", stop_us))
        fork
            link_pclk_r_stop(stop_us);
        join_none
    while (!u_usb.idle())
        @(posedge clk_usb);
    if (tb_link_accept(longint'($time), FRAME_PS, TRIGGER_PERIOD, latency_limit,
                       longint'(REQUEST_GAP_CYCLES) * 16667) == 0) begin
        finish_run(0, 0);
        return;
    end

    // Client traffic
    u_usb.link_on = 1'b1;
    code = 0;
    while (code == 0) begin
        repeat (LINK_POLL_CYCLES)
            @(posedge clk_usb);
        link_exchange(code);
    end

    // Open requests answered before the testbench takes the bridge back
    waited = 0;
    moved  = u_usb.bytes_in + u_usb.bytes_out;
    while ((u_usb.to_fpga.size() != 0 || tb_link_open_requests() != 0) && waited < LINK_DRAIN_CYCLES) begin
        repeat (LINK_POLL_CYCLES)
            @(posedge clk_usb);
        link_exchange(code);
        waited = u_usb.bytes_in + u_usb.bytes_out != moved ? 0 : waited + LINK_POLL_CYCLES;
        moved  = u_usb.bytes_in + u_usb.bytes_out;
    end
    if (u_usb.to_fpga.size() != 0 || tb_link_open_requests() != 0)
        tb_fail(longint'($time), $sformatf("link: %0d requests of the client unanswered or unfinished at the end, %0d bytes left in the bridge",
                                           tb_link_open_requests(), u_usb.to_fpga.size()));
    u_usb.to_fpga.delete();
    u_usb.link_on = 1'b0;
    finish_run(0, 0);
endtask

`TB_SCENARIO(link)
