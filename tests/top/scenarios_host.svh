// ===========================================================================
// scenarios_host.svh : block read ends and host port corner cases
// ===========================================================================

localparam logic [15:0] USB_HOST_STICKY = 16'h0014;
localparam logic [15:0] USB_BUS_CLEAN   = 16'h0018;
localparam logic [15:0] USB_TIMEOUTS    = 16'h001C;

localparam int HOST_STICKY_TIMEOUT_SYS = 1 << 1;
localparam int HOST_STICKY_REFUSED_SYS = 1 << 9;

// Words that the bridge buffers, the word held by the block read engine
// and the FIFO room granted to clk_sys, with one burst in flight
localparam int READ_AHEAD = 480 + 32 + 8;

// ---------------------------------------------------------------------------
// Events inside a block read
// ---------------------------------------------------------------------------

// The host port executes one request at a time, so no register write can
// reach the design while a block read streams. These two give the design
// exactly what the write would: the one-cycle ARM pulse of a TRACE_CONTROL
// write, and the clk_sys bit of SYS_RESET set in the register itself. Each
// change is forced as a constant on the falling edge, because Verilator
// follows a forced expression one edge late.
task automatic force_trace_arm();
    @(negedge clk_sys);
    force dut.cmd_trace_arm = 1'b1;
    @(negedge clk_sys);
    force dut.cmd_trace_arm = 1'b0;
    @(negedge clk_sys);
    release dut.cmd_trace_arm;
endtask

task automatic force_sys_reset_bit();
    @(negedge clk_usb);
    force dut.u_host.u_regs.sw_hold = 7'h01;
endtask

// Released before the host's own write of SYS_RESET clears the bit
task automatic release_sys_reset_bit();
    @(negedge clk_usb);
    release dut.u_host.u_regs.sw_hold;
endtask

// ---------------------------------------------------------------------------
// Checks of one response
// ---------------------------------------------------------------------------

// Header, count, words and trailer: 7 bytes and 4 a word
task automatic block_expect(input string what, input byte unsigned status, input byte unsigned trailer,
                            input int count, input byte unsigned want_status, input byte unsigned want_trailer);
    int want_bytes;

    want_bytes = want_status == OK ? 7 + 4 * count : 6;
    if (status != want_status || (want_status == OK && trailer != want_trailer))
        tb_fail(longint'($time), $sformatf("%s: status 0x%02x, trailer 0x%02x, expected 0x%02x and 0x%02x", what, status,
                                           trailer, want_status, want_trailer));
    if (u_usb.block_bytes != want_bytes || (want_status == OK && u_usb.block_words.size() != count))
        tb_fail(longint'($time), $sformatf("%s: %0d bytes with %0d words, expected %0d bytes with %0d words", what,
                                           u_usb.block_bytes, u_usb.block_words.size(), want_bytes,
                                           want_status == OK ? count : 0));
endtask

// A read ended early: the words up to the end equal the reference, every
// word after it is zero, and the end lies between the words that the host
// had when the event came and those that the design could have read ahead
task automatic block_expect_cut(input string what, input logic [31:0] reference[$], input int before_event);
    int  kept;
    int  nonzero;

    kept = 0;
    while (kept < reference.size() && u_usb.block_words[kept] == reference[kept])
        kept++;
    if (perturb == "early")
        kept--;
    nonzero = 0;
    for (int i = kept; i < u_usb.block_words.size(); i++)
        if (u_usb.block_words[i] != 0) begin
            if (nonzero++ == 0)
                tb_fail(longint'($time), $sformatf("%s: word %0d is 0x%08x after the end at word %0d, expected zero (reference 0x%08x)",
                                                   what, i, u_usb.block_words[i], kept, reference[i]));
        end
    tb_note(longint'($time), $sformatf("%s: %0d words read before the end, %0d when the event came, %0d zero words after it",
                                       what, kept, before_event, reference.size() - kept));
    if (kept < before_event || kept > before_event + READ_AHEAD || kept >= reference.size())
        tb_fail(longint'($time), $sformatf("%s: the data ends after %0d of %0d words, the host had %0d when the event came",
                                           what, kept, reference.size(), before_event));
endtask

// Starts a block read and, once the host has `words` of its words, an ARM
// (event 0) or a clk_sys reset (event 1)
task automatic block_read_until(input logic [31:0] address, input int count, input int words,
                                input int event_kind, output byte unsigned status, output byte unsigned trailer,
                                output int seen, output longint event_ps);
    fork
        sdram_read(address, count, status, trailer);
        begin
            while (!(u_usb.block_open && u_usb.block_words.size() >= words))
                @(posedge clk_usb);
            seen     = u_usb.block_words.size();
            event_ps = longint'($time);
            if (event_kind == 0)
                force_trace_arm();
            else
                force_sys_reset_bit();
        end
    join
endtask

// ---------------------------------------------------------------------------
// Block read ends
// ---------------------------------------------------------------------------

// Every status and trailer of a block read, each followed by an access that
// works: "timeout" with clk_sys stopped before or in the start handshake, a
// "timeout" trailer with the SDRAM held by the phase reset, then, on a ring
// holding a capture compared with the model, a read ended by ARM ("busy")
// and one ended by a clk_sys reset ("in reset"), and a read refused while
// clk_sys is held in reset.
task automatic run_block_read_end();
    byte unsigned status, trailer;
    logic [31:0]  frame, value, timeouts;
    logic [31:0]  reference[$];
    trace_state_t state, armed;
    longint       since, elapsed, event_ps;
    int           traced, seen, count;

    counters_exact = 1'b0;
    trace_setup();
    power_up();
    sensors_setup();
    configure();
    while (sdram_lapse)
        @(posedge clk_sys);

    // clk_sys stopped: the request is not taken within 1,024 clk_usb cycles
    reg_read(USB_TIMEOUTS, timeouts);
    u_clk_sys.running = 1'b0;
    since = longint'($time);
    sdram_read(RING_BASE, 32, status, trailer);
    elapsed = longint'($time) - since;
    block_expect("block read with clk_sys stopped", status, trailer, 32, TIMEOUT, TIMEOUT);
    if (elapsed < 1024 * 16667)
        tb_fail(longint'($time), $sformatf("block read with clk_sys stopped answered after %.3f us", real'(elapsed) / 1.0e6));
    u_clk_sys.running = 1'b1;
    #(2 * US);
    reg_read(USB_HOST_STICKY, value);
    if ((value & (HOST_STICKY_TIMEOUT_SYS | HOST_STICKY_REFUSED_SYS)) != HOST_STICKY_TIMEOUT_SYS)
        tb_fail(longint'($time), $sformatf("HOST_STICKY 0x%05x after the block read timed out", value));
    reg_check(USB_TIMEOUTS, timeouts + 1, "TIMEOUTS after the block read timed out");
    reg_write(USB_HOST_STICKY, value);
    tb_note(longint'($time), $sformatf("block read with clk_sys stopped: timeout after %.3f us", real'(elapsed) / 1.0e6));
    sdram_read(RING_BASE, 32, status, trailer);
    block_expect("block read after clk_sys returned", status, trailer, 32, OK, OK);

    // clk_sys stopped just after it acknowledged a request: that read times
    // out waiting for its status, and the next one waits for the start
    // handshake to close until it times out as well
    fork
        sdram_read(RING_BASE, 32, status, trailer);
        begin
            while (dut.u_host.u_read.taken !== 1'b1)
                @(posedge clk_sys);
            @(posedge clk_sys);
            u_clk_sys.running = 1'b0;
        end
    join
    block_expect("block read with clk_sys stopped after the request", status, trailer, 32, TIMEOUT, TIMEOUT);
    sdram_read(RING_BASE, 32, status, trailer);
    block_expect("block read behind it", status, trailer, 32, TIMEOUT, TIMEOUT);
    u_clk_sys.running = 1'b1;
    #(2 * US);
    reg_check(USB_TIMEOUTS, timeouts + 3, "TIMEOUTS after three block reads timed out");
    reg_read(USB_HOST_STICKY, value);
    if ((value & (HOST_STICKY_TIMEOUT_SYS | HOST_STICKY_REFUSED_SYS)) != HOST_STICKY_TIMEOUT_SYS)
        tb_fail(longint'($time), $sformatf("HOST_STICKY 0x%05x after the block reads timed out", value));
    reg_write(USB_HOST_STICKY, value);
    sdram_read(RING_BASE, 32, status, trailer);
    block_expect("block read after clk_sys returned again", status, trailer, 32, OK, OK);

    // The SDRAM grants nothing while clk_sdram_phase is held in reset, so
    // no word comes. The refresh lapses, and the memory holds nothing yet.
    sdram_lapse = 1'b1;
    reg_write(USB_SYS_RESET, 32'h4);
    since = longint'($time);
    sdram_read(RING_BASE, 64, status, trailer);
    elapsed = longint'($time) - since;
    block_expect("block read with the SDRAM held", status, trailer, 64, OK, TIMEOUT);
    foreach (u_usb.block_words[i])
        if (u_usb.block_words[i] != 0) begin
            tb_fail(longint'($time), $sformatf("block read with the SDRAM held: word %0d is 0x%08x", i,
                                               u_usb.block_words[i]));
            break;
        end
    tb_note(longint'($time), $sformatf("block read with the SDRAM held: timeout trailer after %.3f us",
                                       real'(elapsed) / 1.0e6));
    reg_write(USB_SYS_RESET, 0);
    sdram_init_window();
    sdram_read(RING_BASE, 64, status, trailer);
    block_expect("block read after the SDRAM hold", status, trailer, 64, OK, OK);

    // A capture of one whole frame of stream 0, compared with the model
    start_triggers();
    wait_forwarded(1, 6.0);
    wait_core_frame(frame);
    trace_program(STREAM_PIXELS, 1'b1, 0, WIDTH - 1, 0, HEIGHT - 1, 1, 0);
    traced = int'(frame) + 2;
    trace_arm(6'h00, 0, 1'b0);
    wait_core_frame(frame);
    trace_off();
    wait_core_frame(frame);
    trace_control(TRACE_STOP);
    trace_wait_status(3'b000, 1.0, "end of the capture", state.status);
    trace_state(state);
    trace_readback("block read reference", state, 1'b0, -1, traced, traced, 1'b0);
    count = 2048;
    sdram_read(state.start, count, status, trailer);
    block_expect("reference read", status, trailer, count, OK, OK);
    reference = u_usb.block_words;

    // ARM a quarter into the read: "busy" trailer, zero words after the end
    block_read_until(state.start, count, count / 4, 0, status, trailer, seen, event_ps);
    block_expect("block read ended by ARM", status, trailer, count, OK, BUSY);
    block_expect_cut("block read ended by ARM", reference, seen);
    trace_state(armed);
    if (!armed.status[0] || armed.start != state.stop)
        tb_fail(longint'($time), $sformatf("ARM in a block read: TRACE_STATUS 0x%x, TRACE_START_ADDR 0x%07x, expected a capture from 0x%07x",
                                           armed.status, armed.start, state.stop));
    sdram_read(state.start, count, status, trailer);
    block_expect("block read while the capture runs", status, trailer, count, BUSY, BUSY);
    trace_control(TRACE_STOP);
    trace_wait_status(3'b000, 1.0, "end of the capture armed in the read", value);
    sdram_read(state.start, count, status, trailer);
    block_expect("block read after the stop", status, trailer, count, OK, OK);
    foreach (reference[i])
        if (u_usb.block_words[i] != reference[i]) begin
            tb_fail(longint'($time), $sformatf("block read after the stop: word %0d is 0x%08x, 0x%08x before", i,
                                               u_usb.block_words[i], reference[i]));
            break;
        end

    // clk_sys reset a quarter into the read: "in reset" trailer. The SDRAM
    // contents are not relied on after it.
    since = longint'($time);
    tb_excuse(since, since + 4 * FRAME_PS);
    trig_cut    = 1'b1;
    sdram_lapse = 1'b1;
    block_read_until(state.start, count, count / 4, 1, status, trailer, seen, event_ps);
    tb_count_restart(event_ps, 0);
    block_expect("block read ended by a clk_sys reset", status, trailer, count, OK, IN_RESET);
    block_expect_cut("block read ended by a clk_sys reset", reference, seen);

    // A read while the bit still holds clk_sys in reset is refused at once
    reg_check(USB_SYS_RESET, 32'h2, "SYS_RESET while it holds clk_sys");
    sdram_read(state.start, count, status, trailer);
    block_expect("block read with clk_sys in reset", status, trailer, count, IN_RESET, IN_RESET);
    reg_read(USB_HOST_STICKY, value);
    if ((value & (HOST_STICKY_TIMEOUT_SYS | HOST_STICKY_REFUSED_SYS)) != HOST_STICKY_REFUSED_SYS)
        tb_fail(longint'($time), $sformatf("HOST_STICKY 0x%05x after the block read was refused in reset", value));
    release_sys_reset_bit();
    reg_write(USB_SYS_RESET, 0);
    tb_note(longint'($time), $sformatf("clk_sys held in reset for %.3f us", real'(longint'($time) - event_ps) / 1.0e6));
    sdram_init_window();
    reconfigure_sys();
    reg_check(SYS_SCRATCH, 0, "sys SCRATCH after the reset");

    // The next reads return the pair slots that the sensors write after
    // the reset
    wait_forwarded(tb_forwarded() + 1, 8.0);
    wait_triggers(4);
    for (int slot = 0; slot < 3; slot++)
        for (int eye = 0; eye < 2; eye++) begin
            logic [31:0] base;

            base = 32'((2 * slot + eye) << 20);
            tb_trace_forget();
            sdram_read(base, WIDTH * HEIGHT / 4, status, trailer);
            block_expect($sformatf("block read of slot %0d eye %0d after the reset", slot, eye), status, trailer,
                         WIDTH * HEIGHT / 4, OK, OK);
            foreach (u_usb.block_words[i])
                tb_trace_word(base + 32'(4 * i), u_usb.block_words[i]);
            void'(tb_slot_check(base, u_usb.block_words.size(), eye, tb_count()));
        end
    finish_run(2, 0);
endtask

// ---------------------------------------------------------------------------
// Register map
// ---------------------------------------------------------------------------

task automatic access_expect(input bit write, input logic [15:0] address, input byte unsigned expected,
                             input string what);
    logic [31:0]  unused;
    byte unsigned status;

    reg_access(write, address, 32'h0, unused, status);
    if (status != expected)
        tb_fail(longint'($time), $sformatf("%s of 0x%04x (%s): status 0x%02x, expected 0x%02x", write ? "write" : "read",
                                           address, what, status, expected));
endtask

// The status command against RESET_STATUS, BUS_CLEAN and HOST_STICKY
task automatic status_word_expect(input logic [31:0] expected, input string what);
    byte unsigned tag, status;
    logic [31:0]  word, in_reset, clean, sticky;

    while (access_busy)
        @(access_done);
    access_busy = 1'b1;
    tag = u_usb.issue(8'h04, 16'h0, 32'h0);
    u_usb.collect(tag, status, word);
    access_busy = 1'b0;
    ->access_done;
    reg_read(USB_RESET_STATUS, in_reset);
    reg_read(USB_BUS_CLEAN, clean);
    reg_read(USB_HOST_STICKY, sticky);
    if (status != OK || word != expected)
        tb_fail(longint'($time), $sformatf("status command %s: status 0x%02x, word 0x%08x, expected 0x%08x", what,
                                           status, word, expected));
    if (word != {15'd0, sticky != 0, ~clean[7:0], in_reset[7:0]})
        tb_fail(longint'($time), $sformatf("status command %s: word 0x%08x, RESET_STATUS 0x%02x, BUS_CLEAN 0x%02x, HOST_STICKY 0x%05x",
                                           what, word, in_reset, clean, sticky));
endtask

// Reset values and access types of the register map that no other
// scenario reads or writes, every kind of bad address, and the status
// command, before the first trigger. The network addresses are written
// with their reset values, because the link checker expects those. Then
// frames run with the thresholds back at their defaults.
task automatic run_register_map();
    logic [31:0] frames_done;

    power_up();
    sensors_setup();
    configure();

    // Status command, with clk_rx held in reset and a refused access
    status_word_expect(32'h0, "after power-on");
    reg_write(USB_SYS_RESET, 32'h20);
    status_word_expect(32'h0000_2020, "with clk_rx in reset");
    access_expect(1'b0, RX_SCRATCH, IN_RESET, "clk_rx in reset");
    status_word_expect(32'h0001_2020, "after an access refused in reset");
    reg_write(USB_HOST_STICKY, 32'h3_FFFF);
    reg_write(USB_SYS_RESET, 0);
    #(US);
    status_word_expect(32'h0, "after the release");

    // Bad addresses: bit 15, domain 2, misaligned, unmapped in each domain,
    // a write to a read-only register
    access_expect(1'b0, 16'h8000, BAD_ADDRESS, "bit 15");
    access_expect(1'b1, 16'hF000, BAD_ADDRESS, "bit 15");
    access_expect(1'b0, 16'h2000, BAD_ADDRESS, "clk_sdram_phase");
    access_expect(1'b0, 16'h1002, BAD_ADDRESS, "misaligned");
    access_expect(1'b1, 16'h3001, BAD_ADDRESS, "misaligned");
    access_expect(1'b0, 16'h0040, BAD_ADDRESS, "unmapped usb");
    access_expect(1'b0, 16'h100C, BAD_ADDRESS, "unmapped sys");
    access_expect(1'b0, 16'h3008, BAD_ADDRESS, "unmapped core");
    access_expect(1'b0, 16'h4100, BAD_ADDRESS, "unmapped tx");
    access_expect(1'b0, 16'h5008, BAD_ADDRESS, "unmapped rx");
    access_expect(1'b0, PIX_L + 16'h008, BAD_ADDRESS, "unmapped pix");
    access_expect(1'b1, USB_ID, BAD_ADDRESS, "ID is read-only");
    access_expect(1'b1, RX_FRAMES, BAD_ADDRESS, "RX_FRAMES is read-only");
    reg_check(USB_ID, 32'h4853_5052, "ID after a write");

    // Coarse range of the build and the top of the full-resolution range
    reg_check(16'h0024, 32'((4 * COARSE_DISP - 1) << 16 | COARSE_DISP), "RANGE");
    access_expect(1'b1, 16'h0024, BAD_ADDRESS, "RANGE is read-only");

    // Core registers
    reg_check(CORE_SCRATCH + 16'h0004, 0, "core CONTROL");
    reg_check(CORE_SCRATCH + 16'h0010, 0, "core STATUS before the first frame");
    reg_check(CORE_SCRATCH + 16'h0014, 0, "core STICKY");
    reg_check(CORE_THRESHOLDS, 32'h201, "THRESHOLDS");
    reg_check(CORE_SCRATCH + 16'h0040, 0, "FRAMES_DONE");
    reg_write(CORE_THRESHOLDS, 32'h0000_0305);
    reg_check(CORE_THRESHOLDS, 32'h0000_0305, "THRESHOLDS after a write");
    reg_write(CORE_THRESHOLDS, 32'hFFFF_F201);
    reg_check(CORE_THRESHOLDS, 32'h201, "THRESHOLDS after a write with unused bits set");

    // Pixel registers of both eyes
    for (int eye = 0; eye < 2; eye++) begin
        logic [15:0] base;

        base = eye ? PIX_R : PIX_L;
        reg_check(base + 16'h004, 0, "pix CONTROL");
        reg_check(base + 16'h014, 0, "pix STICKY");
        reg_check(base + 16'h040, 0, "pix FRAMES");
        reg_check(base + 16'h048, 0, "pix OVERRUNS");
        reg_write(base + 16'h014, 32'h3);
        reg_write(base + 16'h004, 32'h1);
        reg_check(base + PIX_BAD_FRAMES, 0, "pix BAD_FRAMES after CLEAR_COUNTERS");
    end

    // Transmit registers
    reg_check(TX_SCRATCH + 16'h0004, 0, "tx CONTROL");
    reg_check(TX_SCRATCH + 16'h0014, 0, "tx STICKY");
    reg_check(TX_SCRATCH + 16'h0020, 32'h0000_0001, "MAC_LOW");
    reg_check(TX_SCRATCH + 16'h0024, 32'h0000_0200, "MAC_HIGH");
    reg_check(TX_SCRATCH + 16'h0028, 32'hC0A8_010A, "IP_ADDRESS");
    reg_check(TX_SCRATCH + 16'h002C, 32'h1388_1388, "UDP_PORTS");
    reg_check(TX_SCRATCH + 16'h0030, 32'hC0A8_0101, "DEST_IP");
    reg_check(TX_SCRATCH + 16'h0034, 32'hFFFF_FFFF, "DEST_MAC_LOW");
    reg_check(TX_SCRATCH + 16'h0038, 32'h0000_FFFF, "DEST_MAC_HIGH");
    reg_check(TX_SCRATCH + 16'h0050, 0, "ROWS_BROKEN");
    reg_write(TX_SCRATCH + 16'h0020, 32'h0000_0001);
    reg_write(TX_SCRATCH + 16'h0024, 32'hFFFF_0200);
    reg_write(TX_SCRATCH + 16'h0028, 32'hC0A8_010A);
    reg_write(TX_SCRATCH + 16'h002C, 32'h1388_1388);
    reg_write(TX_SCRATCH + 16'h0030, 32'hC0A8_0101);
    reg_write(TX_SCRATCH + 16'h0034, 32'hFFFF_FFFF);
    reg_write(TX_SCRATCH + 16'h0038, 32'hFFFF_FFFF);
    reg_check(TX_SCRATCH + 16'h0024, 32'h0000_0200, "MAC_HIGH after a write with unused bits set");
    reg_check(TX_SCRATCH + 16'h0038, 32'h0000_FFFF, "DEST_MAC_HIGH after a write with unused bits set");
    reg_write(TX_SCRATCH + 16'h0014, 32'h3);
    reg_check(TX_SCRATCH + 16'h0014, 0, "tx STICKY after a clear");

    start_triggers();
    wait_triggers(8);
    reg_read(CORE_SCRATCH + 16'h0040, frames_done);
    if (frames_done == 0)
        tb_fail(longint'($time), "FRAMES_DONE still 0 after eight triggers");
    finish_run(3, 2);
endtask

`TB_SCENARIO(block_read_end)
`TB_SCENARIO(register_map)
