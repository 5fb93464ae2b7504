// ===========================================================================
// scenarios_host_gap.svh : requests cut short at the host port
// ===========================================================================

localparam int          STICKY_DISCARD    = 1 << 17;

// Cycles of RXF# high that the bridge model and the FPGA's read handshake
// add to a pause of the byte queue: RXF# is registered, and OE# leads RD#
// by one cycle. A gap this far from the limit must fall clearly on its side.
localparam int          GAP_MARGIN        = 8;

// ---------------------------------------------------------------------------
// One request in two parts
// ---------------------------------------------------------------------------

// The first `cut` bytes of a frame go to the bridge, then the byte queue
// stays empty for `gap` clk_usb cycles from the cycle in which the FPGA took
// the last of them, then `rest` follows. The access process is held for the
// whole sequence, so no other request can fill the gap. A request that
// must be answered is registered with the bridge model, which checks every
// response against the requests in order.
task automatic cut_request(input byte unsigned frame[$], input int cut, input int gap, input byte unsigned rest[$],
                           input bit answered, output int held);
    longint taken;

    while (access_busy)
        @(access_done);
    access_busy = 1'b1;
    while (!u_usb.idle())
        @(posedge clk_usb);
    if (answered)
        u_usb.expect_request(8'h02, frame[2]);
    taken = u_usb.bytes_in;
    for (int i = 0; i < cut; i++)
        u_usb.to_fpga.push_back(frame[i]);
    while (u_usb.bytes_in < taken + longint'(cut))
        @(posedge clk_usb);
    held = 0;
    while (held < gap) begin
        @(posedge clk_usb);
        held++;
    end
    foreach (rest[i])
        u_usb.to_fpga.push_back(rest[i]);
    access_busy = 1'b0;
    ->access_done;
endtask

function automatic void write_frame(input byte unsigned tag, input logic [15:0] address, input logic [31:0] value,
                                    output byte unsigned frame[$]);
    frame = {8'hA5, 8'h02, tag, 8'd6, address[7:0], address[15:8], value[7:0], value[15:8], value[23:16],
             value[31:24]};
endfunction

// Status request after the cut, answered with HOST_STICKY's flag in bit 16
task automatic gap_status(input string what, input logic [31:0] expected);
    byte unsigned tag, status;
    logic [31:0]  word;

    while (access_busy)
        @(access_done);
    access_busy = 1'b1;
    tag = u_usb.issue(8'h04, 16'h0, 32'h0);
    u_usb.collect(tag, status, word);
    access_busy = 1'b0;
    ->access_done;
    if (status != OK || word != expected)
        tb_fail(longint'($time), $sformatf("host gap, %s: status request answered 0x%02x with word 0x%08x, expected 0x%08x",
                                           what, status, word, expected));
endtask

task automatic gap_counters(input string what, input logic [31:0] discards_before, input int cut,
                            input bit flagged);
    logic [31:0] discards, sticky;

    reg_read(USB_DISCARDS, discards);
    reg_read(USB_HOST_STICKY, sticky);
    tb_note(longint'($time), $sformatf("host gap, %s: DISCARDS %0d to %0d, HOST_STICKY 0x%05x", what, discards_before,
                                       discards, sticky));
    if (discards != discards_before + 32'(cut))
        tb_fail(longint'($time), $sformatf("host gap, %s: DISCARDS rose from %0d to %0d, expected by %0d", what,
                                           discards_before, discards, cut));
    if ((sticky & STICKY_DISCARD) != (flagged ? STICKY_DISCARD : 0))
        tb_fail(longint'($time), $sformatf("host gap, %s: HOST_STICKY 0x%05x, DISCARD expected %0d", what, sticky,
                                           flagged));
    if (flagged)
        reg_write(USB_HOST_STICKY, STICKY_DISCARD);
endtask

// ---------------------------------------------------------------------------
// Scenario
// ---------------------------------------------------------------------------

// A write cut after its sixth byte, the address, while frames run. Below
// the limit the write completes with its own value bytes. Above it the
// partial request is dropped and counted, and neither the status request
// that follows, as the client's resynchronization sends it, nor the stale
// value bytes of the cut write may complete it. The cut writes go to
// TRIGGER_PERIOD, so a completed one would also break the trigger check.
task automatic run_host_gap();
    byte unsigned frame[$], rest[$], none[$];
    byte unsigned status;
    logic [31:0]  limit, discards, unused;
    int           held;

    bring_up();
    wait_triggers(2);
    reg_read(USB_REQUEST_GAP, limit);
    tb_note(longint'($time), $sformatf("host gap: REQUEST_GAP %0d clk_usb cycles, REQUEST_GAP_CYCLES %0d", limit,
                                       REQUEST_GAP_CYCLES));
    if (limit != 32'(REQUEST_GAP_CYCLES))
        tb_fail(longint'($time), $sformatf("host gap: REQUEST_GAP reads %0d, the build's REQUEST_GAP_CYCLES is %0d",
                                           limit, REQUEST_GAP_CYCLES));

    // Just below the limit: the write completes with its own bytes
    reg_write(SYS_SCRATCH, 32'h1111_1111);
    reg_read(USB_DISCARDS, discards);
    write_frame(8'hC1, SYS_SCRATCH, 32'h600D_0001, frame);
    rest = frame[6:9];
    cut_request(frame, 6, int'(limit) - GAP_MARGIN, rest, 1'b1, held);
    u_usb.collect(8'hC1, status, unused);
    if (status != OK)
        tb_fail(longint'($time), $sformatf("host gap: write resumed after %0d cycles answered 0x%02x", held, status));
    reg_check(SYS_SCRATCH, 32'h600D_0001, "sys SCRATCH after a write resumed below the gap limit");
    gap_counters("below the limit", discards, 0, 1'b0);

    // Just above the limit, then the status request of a resynchronization
    reg_read(USB_DISCARDS, discards);
    write_frame(8'hC2, SYS_PERIOD, 32'(TRIGGER_PERIOD + 1), frame);
    cut_request(frame, 6, int'(limit) + GAP_MARGIN, none, 1'b0, held);
    gap_status("after a cut write", 32'h0001_0000);
    reg_check(SYS_PERIOD, TRIGGER_PERIOD, "TRIGGER_PERIOD after a write cut above the gap limit");
    gap_counters("above the limit", discards, 6, 1'b1);

    // Above the limit, then the stale value bytes of the cut write. They
    // hold no sync byte and are dropped as well.
    reg_read(USB_DISCARDS, discards);
    write_frame(8'hC3, SYS_PERIOD, 32'h0012_3456, frame);
    rest = frame[6:9];
    cut_request(frame, 6, int'(limit) + GAP_MARGIN, rest, 1'b0, held);
    gap_status("after the stale bytes", 32'h0001_0000);
    reg_check(SYS_PERIOD, TRIGGER_PERIOD, "TRIGGER_PERIOD after stale bytes of a cut write");
    gap_counters("above the limit with stale bytes", discards, 10, 1'b1);

    // Far below the limit with the bridge stalled at random, as a busy host
    // would leave it
    u_usb.stall_rx = 30;
    reg_read(USB_DISCARDS, discards);
    write_frame(8'hC4, SYS_SCRATCH, 32'h600D_0002, frame);
    rest = frame[6:9];
    cut_request(frame, 6, int'(limit) / 2, rest, 1'b1, held);
    u_usb.collect(8'hC4, status, unused);
    u_usb.stall_rx = 0;
    if (status != OK)
        tb_fail(longint'($time), $sformatf("host gap: write resumed after %0d stalled cycles answered 0x%02x", held,
                                           status));
    reg_check(SYS_SCRATCH, 32'h600D_0002, "sys SCRATCH after a write resumed at half the gap limit");
    gap_counters("half the limit, bridge stalled", discards, 0, 1'b0);

    wait_triggers(4);
    finish_run(3, 2);
endtask

`TB_SCENARIO(host_gap)
