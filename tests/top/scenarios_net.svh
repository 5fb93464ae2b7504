// ===========================================================================
// scenarios_net.svh : receive path, ARP and receive clock scenarios
// ===========================================================================

// ---------------------------------------------------------------------------
// Addresses
// ---------------------------------------------------------------------------

localparam logic [47:0] OWN_MAC   = 48'h0200_0000_0001;
localparam logic [31:0] OWN_IP    = 32'hC0A8_010A;
localparam logic [47:0] OTHER_MAC = 48'h0200_0000_0099;

localparam int FCS_GOOD = 0;
localparam int FCS_BAD  = 1;

typedef byte unsigned frame_bytes_t[$];

// In-band status of the PHY model: full duplex, 1000 Mb/s, link up
localparam logic [31:0] RX_STATUS_UP = 32'hD;

// One reply with its preamble and gap, 84 byte times, and the jitter of a
// frame's packets against the trigger, seen as up to a few clk_tx cycles
localparam longint REPLY_PS  = 84 * 8000;
localparam longint JITTER_PS = 12 * 8000;

// ---------------------------------------------------------------------------
// Requests and replies
// ---------------------------------------------------------------------------

int rx_requests = 0;

function automatic logic [47:0] requester_mac(input int index);
    return 48'h02AB_CD00_0000 | 48'(index);
endfunction

function automatic logic [31:0] requester_ip(input int index);
    return 32'hC0A8_0164 + 32'(index);
endfunction

// An ARP request for the own IP, which the link checker then expects to be
// answered to this requester
function automatic void arp_send(input int index, input int fcs = FCS_GOOD);
    if (fcs == FCS_GOOD)
        tb_arp_expect(requester_mac(index), requester_ip(index));
    u_rx.send(u_rx.arp_request(requester_mac(index), requester_ip(index), OWN_IP), fcs);
    rx_requests++;
endfunction

task automatic wait_rx_idle();
    while (!u_rx.idle())
        #(100000);
endtask

// Waits for the reply to a requester. A reply to one of several requests
// sent back to back may start before the last of them has ended.
task automatic arp_expect_reply(input int index, input longint request_end, input longint limit_ps);
    longint answered;

    answered = tb_arp_answered(requester_ip(index));
    while (answered < 0 && longint'($time) < request_end + limit_ps) begin
        #(US);
        answered = tb_arp_answered(requester_ip(index));
    end
    if (answered < 0)
        tb_fail(longint'($time), $sformatf("arp: no reply to requester %0d within %.1f us of its request", index,
                                           real'(limit_ps) / 1.0e6));
    else
        tb_note(longint'($time), $sformatf("arp: requester %0d answered %.3f us after the request ended", index,
                                           real'(answered - request_end) / 1.0e6));
endtask

// Waits until a data packet is on the wire in the middle of a frame
task automatic wait_data_on_wire(input int row);
    wait_open_row(row, 4.0);
    while (!u_phy.in_frame)
        @(posedge clk_tx);
endtask

task automatic rx_counters(input string what, input int frames, input int fcs_errors, input int drops,
                           input int requests);
    reg_check(RX_FRAMES, frames, {what, ": RX_FRAMES"});
    reg_check(RX_FCS_ERRORS, fcs_errors, {what, ": RX_FCS_ERRORS"});
    reg_check(RX_DROPS, drops, {what, ": RX_DROPS"});
    reg_check(RX_ARP_REQUESTS, requests, {what, ": ARP_REQUESTS"});
endtask

// Data packets timed against the second forwarded frame, which no other
// traffic than status packets has touched
function automatic int unsigned reference_frame();
    return tb_forwarded() > 1 ? tb_forwarded_count(1) : 0;
endfunction

task automatic check_delays(input string what, input longint from_ps, input longint to_ps, input longint allowance);
    if (tb_data_delay_check(reference_frame(), from_ps, to_ps, allowance) != 0)
        tb_fail(longint'($time), $sformatf("%s: data packets delayed beyond %.3f us", what,
                                           real'(allowance) / 1.0e6));
endtask

// ---------------------------------------------------------------------------
// ARP
// ---------------------------------------------------------------------------

// Requests for the own IP in the middle of a data packet, two back to back
// and six back to back while data packets wait. Every request is answered
// or counted as dropped once, and a reply delays a data packet by its own
// 84 byte times at most.
task automatic run_arp();
    longint start_ps, request_end, longest;
    int     answered, burst_answered;
    logic [31:0] replies, drops, requests, rx_drops;

    bring_up();
    wait_forwarded(2, 8.0);
    start_ps = longint'($time);
    check_delays("arp, before any request", 0, start_ps, JITTER_PS);

    // One request while a data packet is on the wire
    wait_data_on_wire(HEIGHT / 4);
    arp_send(0);
    wait_rx_idle();
    request_end = u_rx.last_end_ps;
    arp_expect_reply(0, request_end, 22 * US);

    // Two back to back
    wait_data_on_wire(HEIGHT / 2);
    arp_send(1);
    arp_send(2);
    wait_rx_idle();
    request_end = u_rx.last_end_ps;
    arp_expect_reply(1, request_end, 22 * US);
    arp_expect_reply(2, request_end, 22 * US);
    if (tb_arp_answered(requester_ip(1)) > tb_arp_answered(requester_ip(2)))
        tb_fail(longint'($time), "arp: back-to-back requests answered out of order");

    // Six back to back while a frame is being sent. The queue holds four,
    // and a reply leaves only when no data packet waits.
    wait_forwarded(tb_forwarded() + 1, 4.0);
    wait_data_on_wire(HEIGHT / 3);
    for (int i = 3; i < 9; i++)
        arp_send(i);
    wait_rx_idle();
    request_end = u_rx.last_end_ps;
    #(60 * US);
    burst_answered = 0;
    longest = 0;
    for (int i = 3; i < 9; i++)
        if (tb_arp_answered(requester_ip(i)) >= 0) begin
            burst_answered++;
            if (tb_arp_answered(requester_ip(i)) - request_end > longest)
                longest = tb_arp_answered(requester_ip(i)) - request_end;
        end
    tb_note(longint'($time), $sformatf("arp: burst of six, %0d answered, the last %.3f us after the burst",
                                       burst_answered, real'(longest) / 1.0e6));
    if (burst_answered < 4)
        tb_fail(longint'($time), $sformatf("arp: %0d of a burst of six answered, the queue holds four",
                                           burst_answered));

    // Counters: every request accepted, passed to the queue, and either
    // answered or dropped by the full queue
    answered = tb_arp_replies();
    reg_read(TX_ARP_REPLIES, replies);
    reg_read(TX_ARP_DROPS, drops);
    reg_read(RX_ARP_REQUESTS, requests);
    reg_read(RX_DROPS, rx_drops);
    tb_note(longint'($time), $sformatf("arp: %0d sent, ARP_REQUESTS %0d, RX_DROPS %0d, ARP_REPLIES %0d, ARP_DROPS %0d",
                                       rx_requests, requests, rx_drops, replies, drops));
    reg_check(RX_FRAMES, rx_requests, "RX_FRAMES");
    reg_check(RX_FCS_ERRORS, 0, "RX_FCS_ERRORS");
    if (requests != rx_requests || rx_drops != 0)
        tb_fail(longint'($time), $sformatf("arp: ARP_REQUESTS %0d, RX_DROPS %0d for %0d requests 84 bytes apart",
                                           requests, rx_drops, rx_requests));
    if (replies != answered || replies + drops != requests || drops != 6 - burst_answered)
        tb_fail(longint'($time), $sformatf("arp: ARP_REPLIES %0d, ARP_DROPS %0d, %0d replies on the link, %0d requests",
                                           replies, drops, answered, requests));

    // Timing of every data packet sent while requests were answered
    check_delays("arp", start_ps, longint'($time), REPLY_PS + JITTER_PS);
    finish_run(4, 2);
endtask

// ---------------------------------------------------------------------------
// ARP crossing busy
// ---------------------------------------------------------------------------

// A request for the own IP that must not be answered. A reply to it fails
// the link checker.
function automatic void arp_send_unanswered(input int index);
    u_rx.send(u_rx.arp_request(requester_mac(index), requester_ip(index), OWN_IP));
    rx_requests++;
endfunction

// Stops clk_tx between two packets on the wire
task automatic tx_clock_stop(output longint stopped);
    while (u_phy.in_frame)
        @(posedge clk_tx);
    @(posedge clk_tx);
    u_clk_tx.running = 1'b0;
    stopped = longint'($time);
endtask

// Requests 84 byte times apart, which legal frames cannot beat, find the
// crossing busy only when clk_tx is slow to take the first. With clk_tx
// stopped, the second request is dropped and counted, and the first is
// answered once clk_tx runs again. Stopped beyond the crossing's 1,024
// clk_rx cycles, or held in reset, the first is lost and counted as well.
// Every request is either answered or counted once as dropped.
task automatic run_arp_busy();
    longint       stopped, request_end, first_end, since;
    int           sent;
    byte unsigned status;
    logic [31:0]  unused, replies, arp_drops, rx_drops;

    // STATUS_PACKETS restarts at the clk_tx reset
    counters_exact = 1'b0;
    power_up();
    sensors_setup();
    configure();

    // Crossing free
    arp_send(0);
    wait_rx_idle();
    arp_expect_reply(0, u_rx.last_end_ps, 22 * US);
    rx_counters("one request", 1, 0, 0, 1);

    // clk_tx stopped for a few microseconds: the second request of a pair
    // finds the first still crossing
    tx_clock_stop(stopped);
    sent = u_rx.frames_sent;
    arp_send(1);
    arp_send_unanswered(2);
    while (u_rx.frames_sent == sent)
        @(posedge clk_rx);
    first_end = u_rx.last_end_ps;
    wait_rx_idle();
    request_end = u_rx.last_end_ps;
    #(US);
    u_clk_tx.running = 1'b1;
    tb_note(longint'($time), $sformatf("arp: clk_tx stopped for %.3f us, second request ended %.3f us after the first",
                                       real'(longint'($time) - stopped) / 1.0e6,
                                       real'(request_end - first_end) / 1.0e6));
    if (longint'($time) - first_end > 6 * US)
        tb_fail(longint'($time), $sformatf("arp: clk_tx ran again %.3f us after the first request, the crossing gives up after 8.2 us",
                                           real'(longint'($time) - first_end) / 1.0e6));
    rx_counters("second request while the first crosses", 3, 0, 1, 2);
    arp_expect_reply(1, request_end, 22 * US);
    if (perturb == "busy")
        arp_expect_reply(2, request_end, 22 * US);
    #(30 * US);
    reg_check(TX_ARP_REPLIES, 2, "ARP_REPLIES after the busy crossing");
    reg_check(TX_ARP_DROPS, 0, "ARP_DROPS after the busy crossing");

    // clk_tx stopped for 12 us: the first request is lost when the crossing
    // gives up, and the one behind it finds the crossing busy
    tx_clock_stop(stopped);
    arp_send_unanswered(3);
    arp_send_unanswered(4);
    wait_rx_idle();
    #(12 * US);
    rx_counters("clk_tx stopped past the crossing's limit", 5, 0, 3, 3);
    u_clk_tx.running = 1'b1;
    #(30 * US);
    reg_check(TX_ARP_REPLIES, 2, "ARP_REPLIES after the lost request");

    // clk_tx held in reset: the same, through SYS_RESET
    since = longint'($time);
    tb_excuse(since, since + FRAME_PS);
    tb_tx_cut(since + 60 * US);
    reg_access(1'b1, USB_SYS_RESET, 32'h10, unused, status);
    tb_tx_reset($time);
    arp_send_unanswered(5);
    arp_send_unanswered(6);
    wait_rx_idle();
    #(12 * US);
    rx_counters("clk_tx in reset", 7, 0, 5, 4);
    reg_write(USB_SYS_RESET, 0);
    #(30 * US);
    reg_check(TX_ARP_REPLIES, 0, "ARP_REPLIES after the clk_tx reset");

    // A request now is answered, also while frames are sent
    arp_send(7);
    wait_rx_idle();
    arp_expect_reply(7, u_rx.last_end_ps, 22 * US);
    start_triggers();
    wait_forwarded(1, 6.0);
    wait_data_on_wire(HEIGHT / 4);
    arp_send(8);
    wait_rx_idle();
    arp_expect_reply(8, u_rx.last_end_ps, 22 * US);
    rx_counters("requests after the clk_tx reset", 9, 0, 5, 6);

    reg_read(TX_ARP_REPLIES, replies);
    reg_read(TX_ARP_DROPS, arp_drops);
    reg_read(RX_DROPS, rx_drops);
    tb_note(longint'($time), $sformatf("arp: %0d requests, %0d replies on the link, RX_DROPS %0d, ARP_DROPS %0d",
                                       rx_requests, tb_arp_replies(), rx_drops, arp_drops));
    if (tb_arp_replies() + rx_drops + arp_drops != rx_requests)
        tb_fail(longint'($time), $sformatf("arp: %0d replies and %0d drops for %0d requests", tb_arp_replies(),
                                           rx_drops + arp_drops, rx_requests));
    if (replies != 2)
        tb_fail(longint'($time), $sformatf("arp: ARP_REPLIES %0d since the clk_tx reset, expected 2", replies));
    finish_run(2, 2);
endtask

// ---------------------------------------------------------------------------
// Receive errors
// ---------------------------------------------------------------------------

task automatic run_rx_errors();
    frame_bytes_t payload;
    logic [31:0] value;

    bring_up();
    wait_forwarded(1, 6.0);
    reg_check(RX_STATUS, RX_STATUS_UP, "rx STATUS");
    rx_counters("before any frame", 0, 0, 0, 0);
    for (int i = 0; i < 46; i++)
        payload.push_back(8'(i));

    // Bad FCS, RX_ER, and a bad FCS to another MAC
    u_rx.send(u_rx.ethernet_frame(OWN_MAC, OTHER_MAC, 16'h0800, payload), FCS_BAD);
    u_rx.send(u_rx.ethernet_frame(OWN_MAC, OTHER_MAC, 16'h0800, payload), FCS_GOOD, 30);
    u_rx.send(u_rx.ethernet_frame(OTHER_MAC, requester_mac(1), 16'h0800, payload), FCS_BAD);
    arp_send(2, FCS_BAD);

    // Runts and oversize frames on both sides of the limits
    u_rx.send(u_rx.runt_frame(OWN_MAC, OTHER_MAC, 63));
    u_rx.send(u_rx.runt_frame(OWN_MAC, OTHER_MAC, 60));
    u_rx.send(u_rx.oversize_frame(OWN_MAC, OTHER_MAC, 1519));
    u_rx.send(u_rx.oversize_frame(OWN_MAC, OTHER_MAC, 1522));
    u_rx.send(u_rx.sized_frame(OWN_MAC, OTHER_MAC, 64));
    u_rx.send(u_rx.sized_frame(OWN_MAC, OTHER_MAC, 1518));

    // Another MAC is ignored, broadcasts and ARP frames that are not a
    // request for the own IP are accepted and not answered
    u_rx.send(u_rx.ethernet_frame(OTHER_MAC, requester_mac(1), 16'h0800, payload));
    u_rx.send(u_rx.ethernet_frame(48'hFFFF_FFFF_FFFF, requester_mac(1), 16'h0800, payload));
    u_rx.send(u_rx.arp_request(requester_mac(3), requester_ip(3), OWN_IP + 1));
    u_rx.send(u_rx.arp_frame(OWN_MAC, 16'd2, requester_mac(4), requester_ip(4), OWN_MAC, OWN_IP));
    arp_send(5);
    wait_rx_idle();
    arp_expect_reply(5, u_rx.last_end_ps, 22 * US);
    #(10 * US);
    rx_counters("after the error frames", 6, 4, 4, 1);
    if (tb_arp_replies() != 1)
        tb_fail(longint'($time), $sformatf("arp: %0d replies, only one request was good and for the own IP",
                                           tb_arp_replies()));
    reg_check(TX_ARP_REPLIES, 1, "ARP_REPLIES");

    // Sticky flags and the counter clear
    reg_check(RX_STICKY, 3, "rx STICKY");
    reg_write(RX_STICKY, 1);
    reg_check(RX_STICKY, 2, "rx STICKY after clearing FCS_ERROR");
    reg_write(RX_STICKY, 2);
    reg_check(RX_STICKY, 0, "rx STICKY after clearing DROP");
    reg_write(RX_CONTROL, 1);
    rx_counters("after CLEAR_COUNTERS", 0, 0, 0, 0);
    reg_read(RX_STATUS, value);
    if (value != RX_STATUS_UP)
        tb_fail(longint'($time), $sformatf("rx STATUS 0x%08x after the error frames", value));

    wait_frames(1.0);
    finish_run(3, 2);
endtask

// ---------------------------------------------------------------------------
// Receive clock
// ---------------------------------------------------------------------------

// RXC 100 ppm fast and slow with requests answered, then stopped in the
// middle of a frame and restarted
task automatic run_rx_clock();
    logic [31:0]  value;
    byte unsigned status;
    longint       stop_ps, restart_ps, seen_ps;
    longint       bytes_at;

    bring_up();
    wait_forwarded(2, 8.0);
    reg_check(TX_STATUS, 3, "tx STATUS with RXC running");

    rx_ppm = 100;
    for (int i = 0; i < 3; i++)
        arp_send(i);
    wait_rx_idle();
    for (int i = 0; i < 3; i++)
        arp_expect_reply(i, u_rx.last_end_ps, 22 * US);
    rx_ppm = -100;
    for (int i = 3; i < 6; i++)
        arp_send(i);
    wait_rx_idle();
    for (int i = 3; i < 6; i++)
        arp_expect_reply(i, u_rx.last_end_ps, 22 * US);
    rx_ppm = 0;
    rx_counters("RXC at +100 and -100 ppm", 6, 0, 0, 6);

    // In-band link down and up again
    u_rx.link_up = 1'b0;
    #(5 * US);
    reg_check(RX_STATUS, RX_STATUS_UP & ~32'h1, "rx STATUS with the link down");
    reg_check(TX_STATUS, 2, "tx STATUS with the link down");
    u_rx.link_up = 1'b1;
    #(5 * US);
    reg_check(TX_STATUS, 3, "tx STATUS with the link up again");

    // RXC stops 200 bytes into a 1000-byte frame, and the PHY drops the
    // rest of that frame
    wait_data_on_wire(HEIGHT / 4);
    bytes_at = u_rx.bytes_sent;
    u_rx.send(u_rx.sized_frame(OWN_MAC, OTHER_MAC, 1000));
    while (u_rx.bytes_sent < bytes_at + 200)
        @(posedge clk_rx);
    rx_clock_on = 1'b0;
    stop_ps = longint'($time);
    @(posedge clk_tx);
    u_rx.symbols.delete();
    u_rx.starts.delete();
    u_rx.sending = 1'b0;

    #(12 * US);
    reg_check(TX_STATUS, 0, "tx STATUS with RXC stopped");
    reg_access(1'b0, RX_FRAMES, '0, value, status);
    if (status != TIMEOUT)
        tb_fail(longint'($time), $sformatf("rx: read with RXC stopped answered %0d, expected timeout", status));
    reg_access(1'b1, RX_SCRATCH, 32'h1234_5678, value, status);
    if (status != TIMEOUT)
        tb_fail(longint'($time), $sformatf("rx: write with RXC stopped answered %0d, expected timeout", status));
    #(20 * US);
    if (tb_packets_between(stop_ps, longint'($time)) == 0)
        tb_fail(longint'($time), "rx: no packet sent while RXC was stopped");
    check_delays("rx, RXC stopped", stop_ps, longint'($time), JITTER_PS);

    // Restart: RX_CLOCK and LINK_UP within about 1 us, registers answer
    rx_clock_on = 1'b1;
    restart_ps = longint'($time);
    seen_ps = -1;
    while (seen_ps < 0 && longint'($time) < restart_ps + 5 * US) begin
        reg_read(TX_STATUS, value);
        if (value == 3)
            seen_ps = longint'($time);
    end
    if (seen_ps < 0)
        tb_fail(longint'($time), $sformatf("rx: tx STATUS 0x%08x 5 us after RXC returned", value));
    else
        tb_note(longint'($time), $sformatf("rx: RX_CLOCK and LINK_UP read 1 %.3f us after RXC returned",
                                           real'(seen_ps - restart_ps) / 1.0e6));
    if (seen_ps - restart_ps > 2 * US)
        tb_fail(longint'($time), "rx: RX_CLOCK and LINK_UP later than 2 us after RXC returned");
    #(2 * US);
    reg_check(RX_SCRATCH, 0, "rx SCRATCH after the timed-out write");
    rx_counters("after RXC returned", 6, 1, 0, 6);

    arp_send(6);
    wait_rx_idle();
    arp_expect_reply(6, u_rx.last_end_ps, 22 * US);
    rx_counters("request after RXC returned", 7, 1, 0, 7);
    reg_check(TX_ARP_REPLIES, 7, "ARP_REPLIES");
    check_delays("rx_clock", 0, stop_ps, REPLY_PS + JITTER_PS);
    finish_run(4, 2);
endtask

// ---------------------------------------------------------------------------
// Receive reset
// ---------------------------------------------------------------------------

// clk_rx reset alone in the middle of a frame, with rx accesses right
// behind the release. The receive path starts clean, and transmit runs on.
task automatic run_rx_reset();
    byte unsigned tag_reset, tag_held, tag_release, tag_first, tag_frames;
    byte unsigned status_reset, status_held, status_release, status_first, status_frames;
    logic [31:0]  unused, held, first, frames, value;
    longint       since, bytes_at;

    bring_up();
    wait_forwarded(2, 8.0);
    reg_write(RX_SCRATCH, 32'hCAFE_0005);
    arp_send(0);
    wait_rx_idle();
    arp_expect_reply(0, u_rx.last_end_ps, 22 * US);
    rx_counters("before the reset", 1, 0, 0, 1);

    // Reset 300 bytes into a 1000-byte frame
    wait_data_on_wire(HEIGHT / 4);
    bytes_at = u_rx.bytes_sent;
    u_rx.send(u_rx.sized_frame(OWN_MAC, OTHER_MAC, 1000));
    while (u_rx.bytes_sent < bytes_at + 300)
        @(posedge clk_rx);
    since     = longint'($time);
    tag_reset = u_usb.issue_write(USB_SYS_RESET, 32'h20);
    tag_held  = u_usb.issue_read(RX_SCRATCH);
    u_usb.collect(tag_reset, status_reset, unused);
    u_usb.collect(tag_held, status_held, held);
    if (status_reset != OK || status_held != IN_RESET)
        tb_fail(longint'($time), $sformatf("rx: reset write answered %0d, read in reset answered %0d", status_reset,
                                           status_held));
    reg_read(USB_RESET_STATUS, value);
    if (value[5] !== 1'b1)
        tb_fail(longint'($time), $sformatf("rx: RESET_STATUS 0x%02x with clk_rx held in reset", value));
    #(12 * US);
    reg_check(TX_STATUS, 0, "tx STATUS with clk_rx in reset");
    #(5 * US);

    // Release with two reads right behind it
    tag_release = u_usb.issue_write(USB_SYS_RESET, 0);
    tag_first   = u_usb.issue_read(RX_SCRATCH);
    tag_frames  = u_usb.issue_read(RX_FRAMES);
    u_usb.collect(tag_release, status_release, unused);
    u_usb.collect(tag_first, status_first, first);
    u_usb.collect(tag_frames, status_frames, frames);
    tb_note(longint'($time), $sformatf("rx: first reads after the release answered %0d and %0d", status_first,
                                       status_frames));
    if (status_release != OK)
        tb_fail(longint'($time), $sformatf("rx: release write status %0d", status_release));
    if (!(status_first == IN_RESET || (status_first == OK && first == 0)))
        tb_fail(longint'($time), $sformatf("rx: first SCRATCH read after the reset: status %0d, value 0x%08x",
                                           status_first, first));
    if (!(status_frames == IN_RESET || (status_frames == OK && frames == 0)))
        tb_fail(longint'($time), $sformatf("rx: RX_FRAMES read after the reset: status %0d, value %0d",
                                           status_frames, frames));

    // The rest of the cut frame is not counted, and the next request is
    // answered. The reply queue and the tx counters are not touched.
    wait_rx_idle();
    #(5 * US);
    rx_counters("after the clk_rx reset", 0, 0, 0, 0);
    reg_check(RX_SCRATCH, 0, "rx SCRATCH after the reset");
    reg_check(RX_STATUS, RX_STATUS_UP, "rx STATUS after the cut frame");
    reg_check(TX_STATUS, 3, "tx STATUS after the reset");
    check_delays("rx_reset", since, longint'($time), JITTER_PS);
    arp_send(1);
    wait_rx_idle();
    arp_expect_reply(1, u_rx.last_end_ps, 22 * US);
    rx_counters("request after the reset", 1, 0, 0, 1);
    reg_check(TX_ARP_REPLIES, 2, "ARP_REPLIES after the clk_rx reset");
    finish_run(4, 2);
endtask

`TB_SCENARIO(arp)
`TB_SCENARIO(arp_busy)
`TB_SCENARIO(rx_errors)
`TB_SCENARIO(rx_clock)
`TB_SCENARIO(rx_reset)
