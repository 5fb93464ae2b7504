// ===========================================================================
// scenarios_regs.svh : register fields driven through both values
// ===========================================================================

import "DPI-C" function void tb_link_addresses(input longint unsigned mac, input int unsigned ip,
                                               input longint unsigned dest_mac, input int unsigned dest_ip,
                                               input int unsigned ports);

// ---------------------------------------------------------------------------
// Registers
// ---------------------------------------------------------------------------

localparam logic [15:0] TX_MAC_LOW         = 16'h4020;
localparam logic [15:0] TX_MAC_HIGH        = 16'h4024;
localparam logic [15:0] TX_IP_ADDRESS      = 16'h4028;
localparam logic [15:0] TX_UDP_PORTS       = 16'h402C;
localparam logic [15:0] TX_DEST_IP         = 16'h4030;
localparam logic [15:0] TX_DEST_MAC_LOW    = 16'h4034;
localparam logic [15:0] TX_DEST_MAC_HIGH   = 16'h4038;
localparam logic [15:0] TX_ROWS_BROKEN     = 16'h4050;
localparam logic [15:0] SYS_PAIRS_PASSED   = 16'h1064;

localparam logic [31:0] LATENCY_CLAMP      = 32'd1_950_000;

// ---------------------------------------------------------------------------
// Network addresses
// ---------------------------------------------------------------------------

typedef struct {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [31:0] ports;       // destination port in 31:16, source port in 15:0
    logic [31:0] dest_ip;
    logic [47:0] dest_mac;
} net_addresses_t;

function automatic net_addresses_t reset_addresses();
    net_addresses_t value;

    value.mac      = 48'h0200_0000_0001;
    value.ip       = 32'hC0A8_010A;
    value.ports    = 32'h1388_1388;
    value.dest_ip  = 32'hC0A8_0101;
    value.dest_mac = 48'hFFFF_FFFF_FFFF;
    return value;
endfunction

function automatic net_addresses_t flipped_addresses(input net_addresses_t value);
    net_addresses_t flipped;

    flipped.mac      = ~value.mac;
    flipped.ip       = ~value.ip;
    flipped.ports    = ~value.ports;
    flipped.dest_ip  = ~value.dest_ip;
    flipped.dest_mac = ~value.dest_mac;
    return flipped;
endfunction

// Waits for the end of a status packet with the triggers stopped and the
// frames drained. The link then stays idle until the stale timeout sends
// the next status packet, STATUS_TIMEOUT cycles later.
task automatic link_gap();
    int     seen;
    longint deadline;

    seen     = tb_status_packets();
    deadline = longint'($time) + 2 * longint'(STATUS_TIMEOUT) * 8000;
    while (tb_status_packets() == seen && longint'($time) < deadline)
        #(US);
    if (tb_status_packets() == seen)
        tb_fail(longint'($time), "addresses: no status packet with the triggers stopped");
    while (u_phy.in_frame)
        @(posedge clk_tx);
endtask

task automatic addresses_write(input net_addresses_t value);
    longint since;

    link_gap();
    since = longint'($time);
    reg_write(TX_MAC_LOW, value.mac[31:0]);
    reg_write(TX_MAC_HIGH, {16'hFFFF, value.mac[47:32]});
    reg_write(TX_IP_ADDRESS, value.ip);
    reg_write(TX_UDP_PORTS, value.ports);
    reg_write(TX_DEST_IP, value.dest_ip);
    reg_write(TX_DEST_MAC_LOW, value.dest_mac[31:0]);
    reg_write(TX_DEST_MAC_HIGH, {16'hFFFF, value.dest_mac[47:32]});
    tb_link_addresses(value.mac, value.ip, value.dest_mac, value.dest_ip, value.ports);
    if (tb_packets_between(since, longint'($time)) != 0)
        tb_fail(longint'($time), "addresses: a packet left while the addresses were written");

    reg_check(TX_MAC_LOW, value.mac[31:0], "MAC_LOW");
    reg_check(TX_MAC_HIGH, {16'd0, value.mac[47:32]}, "MAC_HIGH");
    reg_check(TX_IP_ADDRESS, value.ip, "IP_ADDRESS");
    reg_check(TX_UDP_PORTS, value.ports, "UDP_PORTS");
    reg_check(TX_DEST_IP, value.dest_ip, "DEST_IP");
    reg_check(TX_DEST_MAC_LOW, value.dest_mac[31:0], "DEST_MAC_LOW");
    reg_check(TX_DEST_MAC_HIGH, {16'd0, value.dest_mac[47:32]}, "DEST_MAC_HIGH");
endtask

// Start of the reply to a requester, or -1 after the limit
task automatic arp_wait_reply(input logic [31:0] ip, input longint request_end, input longint limit_ps,
                              output longint answered);
    answered = tb_arp_answered(ip);
    while (answered < 0 && longint'($time) < request_end + limit_ps) begin
        #(US);
        answered = tb_arp_answered(ip);
    end
endtask

// With the own addresses at `now`, a request for the own IP is answered
// from the own MAC, and a request for the previous IP is accepted and not
// used. A frame to the own MAC is accepted, and one to the previous MAC is
// ignored. Round r of the scenario uses requesters 40 + 2r and 41 + 2r.
task automatic addresses_receive(input net_addresses_t now, input net_addresses_t earlier, input int round,
                                 input string what);
    int     asked, stale;
    longint answered;

    asked = 40 + 2 * round;
    stale = asked + 1;
    tb_arp_expect(requester_mac(asked), requester_ip(asked));
    u_rx.send(u_rx.arp_request(requester_mac(asked), requester_ip(asked), now.ip));
    u_rx.send(u_rx.arp_request(requester_mac(stale), requester_ip(stale), earlier.ip));
    u_rx.send(u_rx.sized_frame(now.mac, OTHER_MAC, 64));
    u_rx.send(u_rx.sized_frame(earlier.mac, OTHER_MAC, 64));
    wait_rx_idle();
    arp_wait_reply(requester_ip(asked), u_rx.last_end_ps, 22 * US, answered);
    if (answered < 0)
        tb_fail(longint'($time), $sformatf("addresses %s: no reply to the request for IP 0x%08x", what, now.ip));
    #(10 * US);
    if (tb_arp_answered(requester_ip(stale)) >= 0)
        tb_fail(longint'($time), $sformatf("addresses %s: the request for the previous IP 0x%08x was answered", what,
                                           earlier.ip));
    rx_counters({"addresses ", what}, 3 * (round + 1), 0, 0, round + 1);
    reg_check(TX_ARP_REPLIES, round + 1, {"ARP_REPLIES, addresses ", what});
endtask

// The own MAC and IP, the UDP ports and the destination go to the
// complement of their reset values and back, so every bit of each rises
// and falls. The complement of the own MAC has the group bit set, which
// nothing in the design checks. The addresses change only while the link
// is idle, and data, status and ARP packets then carry the new ones.
task automatic run_net_addresses();
    net_addresses_t home, flipped;

    home    = reset_addresses();
    flipped = flipped_addresses(home);
    power_up();
    sensors_setup();
    configure();

    // Flipped addresses
    addresses_write(flipped);
    addresses_receive(flipped, home, 0, "flipped");
    start_triggers();
    wait_forwarded(2, 8.0);
    stop_triggers();
    wait_frames(3.2);

    // Back to the reset values
    addresses_write(home);
    addresses_receive(home, flipped, 1, "at reset values");
    start_triggers();
    wait_forwarded(tb_forwarded() + 2, 8.0);
    finish_run(4, 0);
endtask

// ---------------------------------------------------------------------------
// ARP reply queue
// ---------------------------------------------------------------------------

localparam logic [47:0] PATTERN_MAC = 48'hA5C3_3C5A_0F96;
localparam logic [31:0] PATTERN_IP  = 32'h5AC3_963C;
localparam int          IDLE_ASKS   = 16;
localparam int          BURST_ASKS  = 12;
localparam int          QUEUE_DEPTH = 4;

// Request j of the idle rounds goes to queue entry j mod 4. Over the four
// rounds that entry holds the pattern, its complement, the pattern with
// bit 8 flipped and the complement of that, so every bit rises and falls.
function automatic logic [47:0] pattern_mac(input int index);
    logic [47:0] value;

    value = PATTERN_MAC ^ 48'(index % 4);
    if ((index / 4) % 2 == 1)
        value = ~value;
    if (index / 4 >= 2)
        value = value ^ 48'h100;
    return value;
endfunction

function automatic logic [31:0] pattern_ip(input int index);
    logic [31:0] value;

    value = PATTERN_IP ^ 32'(index % 4);
    if ((index / 4) % 2 == 1)
        value = ~value;
    if (index / 4 >= 2)
        value = value ^ 32'h100;
    return value;
endfunction

// Requests one at a time on the idle link fill every entry of the queue
// with the patterns, and each is answered. Then twelve back to back while
// a frame is sent, which the link cannot answer as fast as they arrive.
// The first four go into the queue and are answered in order. A request
// that finds the queue full is counted in ARP_DROPS and never answered.
// At the last request at most four wait in the queue, and the replies
// before it made room, so no more than four plus those replies, plus one
// that may start as the last request crosses, are answered.
task automatic run_arp_queue();
    longint      answered, request_end, previous;
    int          replied, before_end, total;
    bit          in_order;
    logic [31:0] replies, drops, rx_drops, requests;

    power_up();
    sensors_setup();
    configure();

    // Patterns through every entry
    for (int j = 0; j < IDLE_ASKS; j++) begin
        tb_arp_expect(pattern_mac(j), pattern_ip(j));
        u_rx.send(u_rx.arp_request(pattern_mac(j), pattern_ip(j), OWN_IP));
        wait_rx_idle();
        arp_wait_reply(pattern_ip(j), u_rx.last_end_ps, 22 * US, answered);
        if (answered < 0)
            tb_fail(longint'($time), $sformatf("arp queue: no reply to requester 0x%012x at 0x%08x on the idle link",
                                               pattern_mac(j), pattern_ip(j)));
    end
    #(5 * US);
    rx_counters("arp queue, idle link", IDLE_ASKS, 0, 0, IDLE_ASKS);
    reg_check(TX_ARP_REPLIES, IDLE_ASKS, "ARP_REPLIES on the idle link");
    reg_check(TX_ARP_DROPS, 0, "ARP_DROPS on the idle link");

    // Burst while a frame is sent
    start_triggers();
    wait_forwarded(1, 6.0);
    wait_data_on_wire(HEIGHT / 3);
    for (int i = 0; i < BURST_ASKS; i++)
        arp_send(100 + i);
    wait_rx_idle();
    request_end = u_rx.last_end_ps;
    #(100 * US);

    replied    = 0;
    before_end = 0;
    previous   = -1;
    in_order   = 1'b1;
    for (int i = 0; i < BURST_ASKS; i++) begin
        answered = tb_arp_answered(requester_ip(100 + i));
        if (answered < 0)
            continue;
        replied++;
        if (answered < request_end)
            before_end++;
        if (answered < previous)
            in_order = 1'b0;
        previous = answered;
    end
    reg_read(TX_ARP_REPLIES, replies);
    reg_read(TX_ARP_DROPS, drops);
    reg_read(RX_DROPS, rx_drops);
    reg_read(RX_ARP_REQUESTS, requests);
    total = IDLE_ASKS + BURST_ASKS;
    tb_note(longint'($time), $sformatf("arp queue: burst of %0d, %0d answered, %0d of them before the burst ended, ARP_DROPS %0d",
                                       BURST_ASKS, replied, before_end, drops));
    rx_counters("arp queue, burst", total, 0, 0, total);
    if (replies != 32'(IDLE_ASKS + replied) || drops != 32'(BURST_ASKS - replied))
        tb_fail(longint'($time), $sformatf("arp queue: ARP_REPLIES %0d and ARP_DROPS %0d, %0d replies on the link for %0d requests",
                                           replies, drops, IDLE_ASKS + replied, total));
    if (replied < QUEUE_DEPTH)
        tb_fail(longint'($time), $sformatf("arp queue: %0d of the burst answered, the queue holds %0d", replied,
                                           QUEUE_DEPTH));
    if (replied > QUEUE_DEPTH + before_end + 1)
        tb_fail(longint'($time), $sformatf("arp queue: %0d of the burst answered, the queue holds %0d and %0d replies left before the burst ended",
                                           replied, QUEUE_DEPTH, before_end));
    if (drops == 0)
        tb_fail(longint'($time), "arp queue: the burst never found the queue full");
    if (!in_order)
        tb_fail(longint'($time), "arp queue: the burst answered out of order");
    finish_run(2, 2);
endtask

// ---------------------------------------------------------------------------
// Trace ring addresses
// ---------------------------------------------------------------------------

// Waits for the next frame in the core and for its words to leave the
// capture, then reads the write address
task automatic trace_settle(output logic [31:0] write_address);
    logic [31:0] frame;

    wait_core_frame(frame);
    #(20 * US);
    reg_read(SYS_TRACE_WRITE_ADDR, write_address);
endtask

// Rows and words a row of stream 0 whose count comes closest to the
// words wanted, one row marker included in every row
task automatic window_for(input longint wanted, output int rows, output int row_words);
    longint best, error;

    best      = -1;
    rows      = HEIGHT;
    row_words = WIDTH + 1;
    if (wanted >= longint'(HEIGHT) * (WIDTH + 1))
        return;
    for (int height = 1; height <= HEIGHT; height++)
        for (int width = 2; width <= WIDTH + 1; width++) begin
            error = longint'(height * width) - wanted;
            if (error < 0)
                error = -error;
            if (best < 0 || error < best) begin
                best      = error;
                rows      = height;
                row_words = width;
            end
        end
endtask

// One traced frame with the window, then one untraced, and the write
// address advanced by the words of the window rule (section 9.5)
task automatic trace_window_frame(input string what, input int x0, input int x1, input int y0, input int y1,
                                  input int decimation, input longint words);
    logic [31:0] frame, earlier, later;

    reg_read(SYS_TRACE_WRITE_ADDR, earlier);
    trace_program(STREAM_PIXELS, 1'b1, x0, x1, y0, y1, decimation, 0);
    wait_core_frame(frame);
    trace_off();
    trace_settle(later);
    if (longint'(ring_words(earlier, later)) != words)
        tb_fail(longint'($time), $sformatf("trace addresses: %s (x %0d to %0d, y %0d to %0d, D %0d) moved the write address from 0x%07x to 0x%07x, %0d words, expected %0d",
                                           what, x0, x1, y0, y1, decimation, earlier, later,
                                           ring_words(earlier, later), words));
endtask

// Three captures set the start and end addresses to the ring base, to
// the last burst of the ring and back, so every address bit that the
// ring covers rises and falls. The first capture runs stream 0 up to the
// burst below the last and is forced to trigger where it approaches it
// with windows of a known size. The second starts in the last burst and
// ends at the base over the top of the ring. The third starts at the base
// with windows that lie beyond the frame and a decimated one. Each is
// read back and compared with the model.
task automatic run_trace_addresses();
    trace_state_t first, second, third;
    logic [31:0]  frame, write_address, words_before, words_after, target;
    longint       frame_words, remaining, partial;
    int           rows, row_words, rounds;

    trace_setup();
    power_up();
    sensors_setup();
    configure();
    frame_words = longint'(HEIGHT) * (WIDTH + 1);
    target      = RING_TOP - 32'(4 * 48);

    // First capture, whole frames to within two of the target
    reg_read(SYS_TRACE_WORDS, words_before);
    trace_program(STREAM_PIXELS, 1'b1, 0, WIDTH - 1, 0, HEIGHT - 1, 1, 0);
    trace_arm(6'h00, 32'hFFFF_FFFF, 1'b0);
    start_triggers();
    do begin
        wait_core_frame(frame);
        reg_read(SYS_TRACE_WRITE_ADDR, write_address);
        remaining = longint'(target - write_address) / 4;
    end while (remaining >= 2 * frame_words + 1000);
    trace_off();
    trace_settle(write_address);
    trace_control(TRACE_FORCE);
    remaining = longint'(target - write_address) / 4;
    tb_note(longint'($time), $sformatf("trace addresses: write address 0x%07x, %0d words below the target 0x%07x",
                                       write_address, remaining, target));

    // Windows of the words left, until the write address is in the burst
    // below the last one
    rounds = 0;
    while (remaining > 16 && rounds < 4) begin
        window_for(remaining, rows, row_words);
        trace_window_frame("landing window", 0, row_words - 2, 0, rows - 1, 1, longint'(rows * row_words));
        reg_read(SYS_TRACE_WRITE_ADDR, write_address);
        remaining = longint'(target) / 4 - longint'(write_address) / 4;
        rounds++;
    end
    if (remaining > 16 || remaining < -15)
        tb_fail(longint'($time), $sformatf("trace addresses: write address 0x%07x is not in the burst below the top",
                                           write_address));
    trace_control(TRACE_STOP);
    trace_wait_status(3'b000, 1.0, "end of the first capture", first.status);
    trace_state(first);
    reg_read(SYS_TRACE_WORDS, words_after);
    if (first.start != RING_BASE || first.stop != RING_TOP - 32'd128 || first.status[2:1] != 2'b01)
        tb_fail(longint'($time), $sformatf("trace addresses: first capture from 0x%07x to 0x%07x, TRACE_STATUS 0x%x, expected 0x%07x to 0x%07x, triggered",
                                           first.start, first.stop, first.status, RING_BASE, RING_TOP - 32'd128));
    if (longint'(words_after - words_before) != ring_words(first.start, first.stop))
        tb_fail(longint'($time), $sformatf("trace addresses: TRACE_WORDS rose by %0d, the first capture holds %0d words",
                                           words_after - words_before, ring_words(first.start, first.stop)));
    trace_readback("last burst", first, 1'b1, -1, -1, -1, 1'b0);

    // Second capture, from the last burst over the top to the base
    wait_core_frame(frame);
    trace_program(STREAM_PIXELS, 1'b1, 0, 9, 5, 5, 1, 0);
    trace_arm(6'h00, 0, 1'b0);
    reg_read(SYS_TRACE_START_ADDR, write_address);
    if (write_address != first.stop)
        tb_fail(longint'($time), $sformatf("trace addresses: TRACE_START_ADDR 0x%07x, the first capture ended at 0x%07x",
                                           write_address, first.stop));
    wait_core_frame(frame);
    trace_off();
    trace_settle(write_address);
    if (write_address != first.stop + 32'd44)
        tb_fail(longint'($time), $sformatf("trace addresses: write address 0x%07x after one row of ten columns from 0x%07x",
                                           write_address, first.stop));
    trace_control(TRACE_STOP);
    trace_wait_status(3'b000, 1.0, "end of the second capture", second.status);
    trace_state(second);
    if (second.start != RING_TOP - 32'd128 || second.stop != RING_BASE || second.status[2:1] != 2'b00)
        tb_fail(longint'($time), $sformatf("trace addresses: second capture from 0x%07x to 0x%07x, TRACE_STATUS 0x%x, expected 0x%07x to 0x%07x",
                                           second.start, second.stop, second.status, RING_TOP - 32'd128, RING_BASE));
    trace_readback("over the top", second, 1'b0, -1, -1, -1, 1'b0);

    // Third capture from the base: windows beyond the frame in x and in
    // y trace nothing, and one at D = 16 traces two columns of one row
    wait_core_frame(frame);
    trace_arm(6'h00, 0, 1'b0);
    trace_window_frame("window beyond the last column", 11'h7E0, 11'h7FF, 0, 10'h3FF, 1, 0);
    trace_window_frame("window beyond the last row", 0, 11'h3FF, 10'h3F0, 10'h3FF, 1, 0);
    partial = 0;
    for (int x = 96; x < WIDTH; x += 16)
        partial++;
    trace_window_frame("decimated window", 96, 11'h3FF, 48, 10'hFF, 16, partial + 1);
    trace_control(TRACE_STOP);
    trace_wait_status(3'b000, 1.0, "end of the third capture", third.status);
    trace_state(third);
    if (third.start != RING_BASE || third.stop != RING_BASE + 32'd128 || third.status[2:1] != 2'b00)
        tb_fail(longint'($time), $sformatf("trace addresses: third capture from 0x%07x to 0x%07x, TRACE_STATUS 0x%x, expected 0x%07x to 0x%07x",
                                           third.start, third.stop, third.status, RING_BASE, RING_BASE + 32'd128));
    trace_readback("from the base", third, 1'b0, -1, -1, -1, 1'b0);
    finish_run(4, 0);
endtask

// ---------------------------------------------------------------------------
// Status packet counters
// ---------------------------------------------------------------------------

localparam int STATUS_ROUNDS = 32;

int status_packets_compared = 0;

// The clk_sys fields of a status packet, in the order of its payload:
// LOSSES_L, LOSSES_R, DROPS_L, DROPS_R, UNTAGGED_L, UNTAGGED_R, PAIRS_PASSED
typedef struct {
    logic [6:0][31:0] counters;
    logic [15:0]      flags;
    logic [31:0]      broken;
} status_reading_t;

function automatic logic [15:0] status_counter_address(input int index);
    case (index)
        0:       return SYS_LOSSES_L;
        1:       return SYS_LOSSES_R;
        2:       return SYS_DROPS_L;
        3:       return SYS_DROPS_R;
        4:       return SYS_UNTAGGED_L;
        5:       return SYS_UNTAGGED_R;
        default: return SYS_PAIRS_PASSED;
    endcase
endfunction

function automatic string status_counter_name(input int index);
    case (index)
        0:       return "losses, left";
        1:       return "losses, right";
        2:       return "drops, left";
        3:       return "drops, right";
        4:       return "untagged, left";
        5:       return "untagged, right";
        default: return "pairs passed";
    endcase
endfunction

task automatic status_read(output status_reading_t reading);
    logic [31:0] status, sticky;

    for (int i = 0; i < 7; i++)
        reg_read(status_counter_address(i), reading.counters[i]);
    reg_read(SYS_STATUS, status);
    reg_read(SYS_STICKY, sticky);
    reading.flags = {status[7:0], sticky[7:0]};
    reg_read(TX_ROWS_BROKEN, reading.broken);
endtask

task automatic status_expect(input string what, input status_reading_t reading, input int index,
                             input logic [31:0] expected);
    if (reading.counters[index] != expected)
        tb_fail(longint'($time), $sformatf("status %s: %s reads %0d, expected %0d", what,
                                           status_counter_name(index), reading.counters[index], expected));
endtask

// Called after a trigger, with the registers read since the counters last
// moved before it. The status packet of that trigger must carry them
// (section 5.4 of the interface document). It is read as soon as it is on
// the link, ahead of any packet that a flag raised after the trigger may
// add.
task automatic status_packet_check(input string what, input status_reading_t reading, input int earlier);
    longint deadline;

    deadline = trig_times[$] + 12 * US;
    while (!(tb_status_packets() > earlier && tb_status_field(12) == longint'(tb_count())) &&
           longint'($time) < deadline)
        #(100000);
    if (tb_status_field(12) != longint'(tb_count())) begin
        tb_fail(longint'($time), $sformatf("status %s: no status packet with trigger count %0d within 12 us", what,
                                           tb_count()));
        return;
    end
    status_packets_compared++;
    for (int i = 0; i < 7; i++)
        if (tb_status_field(2 + i) != longint'(reading.counters[i]))
            tb_fail(longint'($time), $sformatf("status %s: %s field %0d, the register read %0d", what,
                                               status_counter_name(i), tb_status_field(2 + i),
                                               reading.counters[i]));
    if (tb_status_field(0) != longint'(reading.flags))
        tb_fail(longint'($time), $sformatf("status %s: status flags 0x%04x, STATUS and STICKY read 0x%04x", what,
                                           tb_status_field(0), reading.flags));
    if (tb_status_field(1) != 0)
        tb_fail(longint'($time), $sformatf("status %s: link flags 0x%04x", what, tb_status_field(1)));
    if (tb_status_field(9) != longint'(tb_forwarded()) || tb_status_field(10) != longint'(tb_aborts() & 16'hFFFF) ||
        tb_status_field(11) != longint'(reading.broken & 32'hFFFF))
        tb_fail(longint'($time), $sformatf("status %s: frames forwarded %0d, aborted %0d, rows broken %0d, the link saw %0d and %0d, ROWS_BROKEN %0d",
                                           what, tb_status_field(9), tb_status_field(10), tb_status_field(11),
                                           tb_forwarded(), tb_aborts(), reading.broken));
endtask

task automatic status_next_trigger(input string what, input status_reading_t reading);
    int earlier;

    earlier = tb_status_packets();
    wait_triggers(1);
    status_packet_check(what, reading, earlier);
endtask

// Counters and flags cleared in the middle of a trigger period, so that
// the next packet carries zero in every field that they fill
task automatic status_clear(input string what);
    status_reading_t reading;

    #(FRAME_PS / 2);
    reg_write(SYS_CONTROL, 32'h1);
    clear_sticky();
    status_read(reading);
    for (int i = 0; i < 7; i++)
        status_expect({what, ", after CLEAR_COUNTERS"}, reading, i, 0);
    status_next_trigger({what, ", after CLEAR_COUNTERS"}, reading);
endtask

task automatic status_finish();
    logic [31:0] value;

    status_clear("end");
    wait_forwarded(tb_forwarded() + 1, 8.0);
    for (int i = 0; i < 7; i++) begin
        reg_read(status_counter_address(i), value);
        if (value != 0)
            tb_fail(longint'($time), $sformatf("status: %s reads %0d with frames forwarded again",
                                               status_counter_name(i), value));
    end
    tb_note(longint'($time), $sformatf("status: %0d status packets equal to the registers read before their trigger",
                                       status_packets_compared));
    finish_run(2, 0);
endtask

// DROPS_L and _R rise by one at each of 32 count presets while both eyes
// write a tagged frame (section 3.2.1 of the specification), and then
// CLEAR_COUNTERS takes them back to zero. Every status packet carries the
// counters and flags that the registers read before its trigger.
task automatic run_status_drops();
    status_reading_t reading;

    bring_up();
    wait_forwarded(1, 6.0);
    status_clear("start");
    for (int i = 1; i <= STATUS_ROUNDS; i++) begin
        while (!(u_sensor_l.phase == PHASE_ACTIVE && u_sensor_l.line >= 4 && u_sensor_r.phase == PHASE_ACTIVE &&
                 u_sensor_r.line >= 4))
            @(posedge clk_sys);
        preset_count(tb_count());
        #(10 * US);
        status_read(reading);
        status_expect($sformatf("preset %0d", i), reading, 2, 32'(i));
        status_expect($sformatf("preset %0d", i), reading, 3, 32'(i));
        status_next_trigger($sformatf("after preset %0d", i), reading);
    end
    status_finish();
endtask

// UNTAGGED_L and _R rise by one at each of 32 count presets that land
// after a trigger and before the frame starts that follow it, since every
// frame start after a preset is untagged until the next trigger (section
// 3.2.1 of the specification). The preset shuts the latency window, so
// no sensor is reported lost. The write is timed from the USB latency to
// land about 2.5 us after TRIG rises, ahead of the left FV at 6 us. A
// preset that landed ahead of the trigger would move the count that the
// status packet carries, and one after the frame start would drop the
// frame instead.
task automatic run_status_untagged();
    status_reading_t reading;
    longint          latency;
    int unsigned     value;
    int              earlier;

    bring_up();
    wait_forwarded(1, 6.0);
    usb_latency(latency);
    status_clear("start");
    #(FRAME_PS / 2);
    status_read(reading);
    for (int i = 1; i <= STATUS_ROUNDS; i++) begin
        value = tb_count() + 1;
        reg_write(SYS_PRESET, value);
        earlier = tb_status_packets();
        wait_ps(next_trigger_ps() - longint'($time) - latency + 2500000);
        reg_write(SYS_CONTROL, 32'h2);
        tb_count_restart($time, value);
        if (triggers == 0 || longint'($time) - trig_times[$] > 5 * US || tb_count() != value)
            tb_fail(longint'($time), $sformatf("status untagged %0d: preset to %0d answered %.3f us after the trigger of count %0d",
                                               i, value, real'(longint'($time) - trig_times[$]) / 1.0e6, tb_count()));
        status_packet_check($sformatf("untagged frame %0d", i), reading, earlier);
        #(FRAME_PS / 2);
        status_read(reading);
        status_expect($sformatf("untagged frame %0d", i), reading, 4, 32'(i));
        status_expect($sformatf("untagged frame %0d", i), reading, 5, 32'(i));
        status_expect($sformatf("untagged frame %0d", i), reading, 2, 0);
        status_expect($sformatf("untagged frame %0d", i), reading, 3, 0);
    end
    status_finish();
endtask

// ---------------------------------------------------------------------------
// Read-write fields
// ---------------------------------------------------------------------------

// All ones, then zero, then the value to keep, each read back as the
// register map gives it (section 3 of the interface document)
task automatic field_walk(input logic [15:0] address, input logic [31:0] ones, input logic [31:0] keep,
                          input string name);
    reg_write(address, 32'hFFFF_FFFF);
    reg_check(address, ones, {name, " after all ones"});
    reg_write(address, 32'h0);
    reg_check(address, 32'h0, {name, " after zero"});
    reg_write(address, keep);
    reg_check(address, keep, name);
endtask

task automatic field_value(input logic [15:0] address, input logic [31:0] value, input string name);
    reg_write(address, value);
    reg_check(address, value, {name, $sformatf(" after writing 0x%08x", value)});
endtask

// Every read-write register of the usb, sys, core, rx and pixel files
// except TRIGGER_ENABLE and PHY_CONTROL, which would start the triggers or
// reset the PHY, and the network addresses, which net_addresses covers.
// Unused bits read as zero, and LATENCY_LIMIT and TRACE_POST_COUNT are
// clamped, so each also takes a value below its clamp with the low bits
// set. The MDIO command fields take PHY 24 and register 16, where no PHY
// answers. The triggers are stopped throughout, and frames then run with
// the values restored.
task automatic run_register_fields();
    power_up();
    sensors_setup();
    configure();

    // Scratch registers
    field_walk(USB_SCRATCH, 32'hFFFF_FFFF, 0, "usb SCRATCH");
    field_walk(SYS_SCRATCH, 32'hFFFF_FFFF, 0, "sys SCRATCH");
    field_walk(CORE_SCRATCH, 32'hFFFF_FFFF, 0, "core SCRATCH");
    field_walk(TX_SCRATCH, 32'hFFFF_FFFF, 0, "tx SCRATCH");
    field_walk(RX_SCRATCH, 32'hFFFF_FFFF, 0, "rx SCRATCH");
    field_walk(PIX_L + PIX_SCRATCH, 32'hFFFF_FFFF, 0, "left pix SCRATCH");
    field_walk(PIX_R + PIX_SCRATCH, 32'hFFFF_FFFF, 0, "right pix SCRATCH");

    // System registers
    field_walk(SYS_PERIOD, 32'hFFFF_FFFF, TRIGGER_PERIOD, "TRIGGER_PERIOD");
    field_walk(SYS_LATENCY, LATENCY_CLAMP, latency_limit, "LATENCY_LIMIT");
    field_value(SYS_LATENCY, 32'h000F_FFFF, "LATENCY_LIMIT");
    field_value(SYS_LATENCY, latency_limit, "LATENCY_LIMIT");
    field_walk(SYS_PRESET, 32'hFFFF_FFFF, 0, "TRIGGER_PRESET");
    field_walk(SYS_I2C_TIMING, 32'hFFFF_FFFF, 32'h0271_0271, "I2C_TIMING");
    field_walk(SYS_I2C_TIMEOUT, 32'hFFFF_FFFF, 32'd1_250_000, "I2C_TIMEOUT");
    field_walk(SYS_MDIO_DATA, 32'h0000_FFFF, 0, "MDIO_DATA");
    field_walk(SYS_TRACE_TRIGGER, 32'h0000_003F, 0, "TRACE_TRIGGER");
    field_walk(SYS_TRACE_POST_COUNT, 32'(RING_WORDS - 32), 0, "TRACE_POST_COUNT");
    field_value(SYS_TRACE_POST_COUNT, 32'h1F, "TRACE_POST_COUNT");
    field_value(SYS_TRACE_POST_COUNT, 32'h1, "TRACE_POST_COUNT");
    field_value(SYS_TRACE_POST_COUNT, 32'h2, "TRACE_POST_COUNT");
    field_value(SYS_TRACE_POST_COUNT, 32'h0, "TRACE_POST_COUNT");
    field_walk(SYS_TRACE_EVENTS, 32'h1, 0, "TRACE_EVENTS");

    // Core registers
    field_walk(CORE_THRESHOLDS, 32'h0000_0F0F, 32'h0000_0201, "THRESHOLDS");
    field_walk(CORE_TRACE_SOURCE, 32'h0000_0017, 0, "TRACE_SOURCE");
    field_walk(CORE_TRACE_WINDOW_X, 32'h07FF_07FF, 32'h04FF_0000, "TRACE_WINDOW_X");
    field_walk(CORE_TRACE_WINDOW_Y, 32'h03FF_03FF, 32'h031F_0000, "TRACE_WINDOW_Y");
    field_walk(CORE_TRACE_DECIMATION, 32'h0000_000F, 0, "TRACE_DECIMATION");
    field_walk(CORE_TRACE_FRAME, 32'hFFFF_FFFF, 0, "TRACE_FRAME");

    // MDIO command fields
    mdio_check(5'd24, 5'd16, 16'hFFFF, 1'b1, "no PHY at address 24");
    mdio_check(PHY, 5'd2, 16'h001C, 1'b0, "identifier");

    start_triggers();
    wait_triggers(8);
    finish_run(3, 2);
endtask

// ---------------------------------------------------------------------------
// Registers fixed by the build
// ---------------------------------------------------------------------------

localparam logic [15:0] USB_VERSION         = 16'h0004;
localparam logic [15:0] USB_TRACE_RING_BASE = 16'h0028;
localparam logic [15:0] USB_TRACE_RING_END  = 16'h002C;
localparam logic [15:0] USB_REQUEST_GAP     = 16'h0030;

// The checks share the access process with scenario register_map. reg_access
// clears access_busy without a further access_done, so each check waits for
// the bus by polling, and wakes a waiting process once more after its own
// access, to avoid a process that sleeps on the event for good.
task automatic build_turn();
    while (access_busy)
        @(posedge clk_usb);
endtask

task automatic build_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    build_turn();
    reg_check(address, expected, name);
    ->access_done;
endtask

task automatic build_refused(input bit write, input logic [15:0] address, input string what);
    build_turn();
    access_expect(write, address, BAD_ADDRESS, what);
    ->access_done;
endtask

// VERSION, the trace ring's bounds and the request gap limit against the
// ring size and gap limit that the build was given, all read-only. A
// full-size build must also show the values of the FPGA top, where the
// ring runs to the top of the 64 MiB SDRAM.
task automatic build_registers_check();
    logic [31:0] ring_end;

    ring_end = 32'h0060_0000 + 32'(4 * `TB_TRACE_RING_WORDS);
    if (perturb == "build_registers")
        ring_end += 4;
    build_check(USB_VERSION, 32'h0004_0300, "VERSION");
    build_check(USB_TRACE_RING_BASE, 32'h0060_0000, "TRACE_RING_BASE");
    build_check(USB_TRACE_RING_END, ring_end, "TRACE_RING_END");
    build_check(USB_REQUEST_GAP, 32'(REQUEST_GAP_CYCLES), "REQUEST_GAP");
    if (WIDTH == 1280 && HEIGHT == 800) begin
        build_check(USB_TRACE_RING_END, 32'h0400_0000, "TRACE_RING_END of the product");
        build_check(USB_REQUEST_GAP, 32'd1_048_576, "REQUEST_GAP of the product");
    end
    build_refused(1'b1, USB_VERSION, "VERSION is read-only");
    build_refused(1'b1, USB_TRACE_RING_BASE, "TRACE_RING_BASE is read-only");
    build_refused(1'b1, USB_TRACE_RING_END, "TRACE_RING_END is read-only");
    build_refused(1'b1, USB_REQUEST_GAP, "REQUEST_GAP is read-only");
    build_refused(1'b0, 16'h0034, "unmapped usb after REQUEST_GAP");
    build_check(USB_TRACE_RING_END, ring_end, "TRACE_RING_END after a write");
    tb_note(longint'($time), $sformatf("register map: VERSION, TRACE_RING_BASE, TRACE_RING_END 0x%08x and REQUEST_GAP %0d checked",
                                       ring_end, REQUEST_GAP_CYCLES));
endtask

// Scenario register_map runs these beside its own checks from the end of
// power-on
initial begin
    wait (dispatched);
    if (scenario == "register_map") begin
        wait (u_usb.checking);
        build_registers_check();
    end
end

`TB_SCENARIO(net_addresses)
`TB_SCENARIO(arp_queue)
`TB_SCENARIO(trace_addresses)
`TB_SCENARIO(status_drops)
`TB_SCENARIO(status_untagged)
`TB_SCENARIO(register_fields)
