// ===========================================================================
// rx_tb.sv : RGMII receive path and ARP responder of net_top
// ===========================================================================

`timescale 1ps / 1ps

// Polled on clk_tx, because Verilator 5.046 miscompiles a wait on a call
// into the source model
`define RX_UNTIL(condition) while (!(condition)) @(posedge clk_tx)

module rx_tb_wire #(
    parameter int PORT = 0
) (
    input  logic       clk_tx,
    input  logic [3:0] txd_rise,
    input  logic [3:0] txd_fall,
    input  logic       txctl_rise,
    input  logic       txctl_fall
);

    import "DPI-C" function void wire_byte(input int port, input byte unsigned value, input longint time_ps);
    import "DPI-C" function void wire_end(input int port);

    int     length    = 0;
    int     tx_errors = 0;
    longint packets   = 0;

    always @(posedge clk_tx) begin
        if (txctl_rise !== txctl_fall)
            tx_errors++;
        if (txctl_rise === 1'b1) begin
            wire_byte(PORT, {txd_fall, txd_rise}, longint'($time));
            length++;
        end else begin
            if (length != 0) begin
                wire_end(PORT);
                packets++;
            end
            length = 0;
        end
    end

endmodule

module rx_tb;

    import "DPI-C" function void set_own(input longint mac, input int ip);
    import "DPI-C" function void expect_reply(input longint mac, input int ip);
    import "DPI-C" function void set_strict(input int on);
    import "DPI-C" function int replies_seen();
    import "DPI-C" function int packets_delayed();
    import "DPI-C" function int wire_failures();
    import "DPI-C" function int wire_close();

    typedef byte unsigned bytes_t[$];

    localparam int WIDTH          = 64;
    localparam int STATUS_TIMEOUT = 1 << 14;

    localparam int FCS_GOOD = 0;
    localparam int FCS_BAD  = 1;

    localparam logic [47:0] OWN_MAC       = 48'h02_48_53_00_00_01;
    localparam logic [31:0] OWN_IP        = 32'hC0A8_0A02;
    localparam logic [47:0] OTHER_MAC     = 48'h02_48_53_00_00_07;
    localparam logic [47:0] MULTICAST_MAC = 48'h01_00_5E_00_00_FB;
    localparam logic [47:0] BROADCAST     = 48'hFFFF_FFFF_FFFF;
    localparam logic [31:0] OTHER_IP      = 32'hC0A8_0A03;
    localparam logic [47:0] HOST_MAC      = 48'h00_1B_21_3C_4D_00;
    localparam logic [31:0] HOST_IP       = 32'hC0A8_0A40;

    localparam longint US = 1000000;

    int failures = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 60)
            $display("ERROR %0t ps: %s", $time, message);
    endtask

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------

    logic clk_tx, clk_sys, clk_core, clk_rx_reference;

    tb_clock #(.PERIOD_PS(8000),  .PHASE_PS(1000)) u_clock_tx        (.clk(clk_tx));
    tb_clock #(.PERIOD_PS(8016),  .PHASE_PS(2300)) u_clock_sys       (.clk(clk_sys));
    tb_clock #(.PERIOD_PS(10000), .PHASE_PS(700))  u_clock_core      (.clk(clk_core));
    tb_clock #(.PERIOD_PS(7998),  .PHASE_PS(3100)) u_clock_reference (.clk(clk_rx_reference));

    logic tx_rst_n   = 1'b0;
    logic sys_rst_n  = 1'b0;
    logic core_rst_n = 1'b0;
    logic rx_rst_n   = 1'b0;

    // -----------------------------------------------------------------------
    // Receive source, with pins the bench can take over
    // -----------------------------------------------------------------------

    int         ppm      = 0;
    logic       clock_on = 1'b1;
    logic       clk_rx;
    logic [3:0] source_rxd_rise, source_rxd_fall;
    logic       source_rxctl_rise, source_rxctl_fall;

    tb_rgmii_source u_source (
        .ppm        (ppm),
        .clock_on   (clock_on),
        .clk_rx     (clk_rx),
        .rxd_rise   (source_rxd_rise),
        .rxd_fall   (source_rxd_fall),
        .rxctl_rise (source_rxctl_rise),
        .rxctl_fall (source_rxctl_fall)
    );

    logic       raw_on = 1'b0;
    logic [3:0] raw_rxd_rise = '0, raw_rxd_fall = '0;
    logic       raw_rxctl_rise = 1'b0, raw_rxctl_fall = 1'b0;

    logic [3:0] rxd_rise, rxd_fall;
    logic       rxctl_rise, rxctl_fall;

    assign rxd_rise   = raw_on ? raw_rxd_rise   : source_rxd_rise;
    assign rxd_fall   = raw_on ? raw_rxd_fall   : source_rxd_fall;
    assign rxctl_rise = raw_on ? raw_rxctl_rise : source_rxctl_rise;
    assign rxctl_fall = raw_on ? raw_rxctl_fall : source_rxctl_fall;

    // -----------------------------------------------------------------------
    // Core, status and configuration inputs, shared by both units
    // -----------------------------------------------------------------------

    logic        core_valid = 1'b0;
    logic [15:0] core_word = '0;
    logic        core_row_start = 1'b0;
    logic [9:0]  core_row = '0;
    logic        core_frame_end = 1'b0;
    logic [31:0] core_frame_count = '0;
    logic        core_frame_abort = 1'b0;

    logic        sys_trigger = 1'b0;
    logic [31:0] sys_trigger_count = 32'd1;
    logic [15:0] sys_status_flags = '0;
    logic [31:0] sys_counter [7];

    initial
        for (int i = 0; i < 7; i++)
            sys_counter[i] = 32'h0001_0003 * (i + 1);

    logic        cfg_enable     = 1'b1;
    logic [47:0] cfg_dest_mac   = 48'h02_48_53_00_00_02;
    logic [31:0] cfg_dest_ip    = 32'hC0A8_0A01;
    logic [15:0] cfg_udp_source = 16'h4853;
    logic [15:0] cfg_udp_dest   = 16'd5000;

    // -----------------------------------------------------------------------
    // Unit under test and the reference unit that receives nothing
    // -----------------------------------------------------------------------

    logic [3:0] txd_rise [2];
    logic [3:0] txd_fall [2];
    logic       txctl_rise [2];
    logic       txctl_fall [2];
    logic       evt_packet [2];
    logic       unused_events [2][4];

    logic       rx_evt_frame, rx_evt_fcs_error, rx_evt_drop, rx_evt_arp_request;
    logic       rx_link, rx_duplex;
    logic [1:0] rx_speed;
    logic       evt_arp_reply, evt_arp_drop, link_up, rx_clock;

    logic       reference_rx_unused [8];
    logic [1:0] reference_speed_unused;

    net_top #(
        .WIDTH          (WIDTH),
        .STATUS_TIMEOUT (STATUS_TIMEOUT)
    ) u_dut (
        .clk_core           (clk_core),
        .core_rst_n         (core_rst_n),
        .core_valid         (core_valid),
        .core_word          (core_word),
        .core_row_start     (core_row_start),
        .core_row           (core_row),
        .core_frame_end     (core_frame_end),
        .core_frame_count   (core_frame_count),
        .core_frame_abort   (core_frame_abort),
        .clk_sys            (clk_sys),
        .sys_rst_n          (sys_rst_n),
        .sys_trigger        (sys_trigger),
        .sys_trigger_count  (sys_trigger_count),
        .sys_status_flags   (sys_status_flags),
        .sys_losses_left    (sys_counter[0]),
        .sys_losses_right   (sys_counter[1]),
        .sys_drops_left     (sys_counter[2]),
        .sys_drops_right    (sys_counter[3]),
        .sys_untagged_left  (sys_counter[4]),
        .sys_untagged_right (sys_counter[5]),
        .sys_pairs_passed   (sys_counter[6]),
        .clk_tx             (clk_tx),
        .tx_rst_n           (tx_rst_n),
        .cfg_enable         (cfg_enable),
        .cfg_mac            (OWN_MAC),
        .cfg_ip             (OWN_IP),
        .cfg_dest_mac       (cfg_dest_mac),
        .cfg_dest_ip        (cfg_dest_ip),
        .cfg_udp_source     (cfg_udp_source),
        .cfg_udp_dest       (cfg_udp_dest),
        .evt_packet         (evt_packet[0]),
        .evt_pair_forwarded (unused_events[0][0]),
        .evt_abort_sent     (unused_events[0][1]),
        .evt_status_packet  (unused_events[0][2]),
        .evt_overrun        (unused_events[0][3]),
        .txd_rise           (txd_rise[0]),
        .txd_fall           (txd_fall[0]),
        .txctl_rise         (txctl_rise[0]),
        .txctl_fall         (txctl_fall[0]),
        .clk_rx             (clk_rx),
        .rx_rst_n           (rx_rst_n),
        .rxd_rise           (rxd_rise),
        .rxd_fall           (rxd_fall),
        .rxctl_rise         (rxctl_rise),
        .rxctl_fall         (rxctl_fall),
        .rx_evt_frame       (rx_evt_frame),
        .rx_evt_fcs_error   (rx_evt_fcs_error),
        .rx_evt_drop        (rx_evt_drop),
        .rx_evt_arp_request (rx_evt_arp_request),
        .rx_link            (rx_link),
        .rx_duplex          (rx_duplex),
        .rx_speed           (rx_speed),
        .evt_arp_reply      (evt_arp_reply),
        .evt_arp_drop       (evt_arp_drop),
        .link_up            (link_up),
        .rx_clock           (rx_clock)
    );

    net_top #(
        .WIDTH          (WIDTH),
        .STATUS_TIMEOUT (STATUS_TIMEOUT)
    ) u_reference (
        .clk_core           (clk_core),
        .core_rst_n         (core_rst_n),
        .core_valid         (core_valid),
        .core_word          (core_word),
        .core_row_start     (core_row_start),
        .core_row           (core_row),
        .core_frame_end     (core_frame_end),
        .core_frame_count   (core_frame_count),
        .core_frame_abort   (core_frame_abort),
        .clk_sys            (clk_sys),
        .sys_rst_n          (sys_rst_n),
        .sys_trigger        (sys_trigger),
        .sys_trigger_count  (sys_trigger_count),
        .sys_status_flags   (sys_status_flags),
        .sys_losses_left    (sys_counter[0]),
        .sys_losses_right   (sys_counter[1]),
        .sys_drops_left     (sys_counter[2]),
        .sys_drops_right    (sys_counter[3]),
        .sys_untagged_left  (sys_counter[4]),
        .sys_untagged_right (sys_counter[5]),
        .sys_pairs_passed   (sys_counter[6]),
        .clk_tx             (clk_tx),
        .tx_rst_n           (tx_rst_n),
        .cfg_enable         (cfg_enable),
        .cfg_mac            (OWN_MAC),
        .cfg_ip             (OWN_IP),
        .cfg_dest_mac       (cfg_dest_mac),
        .cfg_dest_ip        (cfg_dest_ip),
        .cfg_udp_source     (cfg_udp_source),
        .cfg_udp_dest       (cfg_udp_dest),
        .evt_packet         (evt_packet[1]),
        .evt_pair_forwarded (unused_events[1][0]),
        .evt_abort_sent     (unused_events[1][1]),
        .evt_status_packet  (unused_events[1][2]),
        .evt_overrun        (unused_events[1][3]),
        .txd_rise           (txd_rise[1]),
        .txd_fall           (txd_fall[1]),
        .txctl_rise         (txctl_rise[1]),
        .txctl_fall         (txctl_fall[1]),
        .clk_rx             (clk_rx_reference),
        .rx_rst_n           (1'b1),
        .rxd_rise           (4'b1101),
        .rxd_fall           (4'b1101),
        .rxctl_rise         (1'b0),
        .rxctl_fall         (1'b0),
        .rx_evt_frame       (reference_rx_unused[0]),
        .rx_evt_fcs_error   (reference_rx_unused[1]),
        .rx_evt_drop        (reference_rx_unused[2]),
        .rx_evt_arp_request (reference_rx_unused[3]),
        .rx_link            (reference_rx_unused[4]),
        .rx_duplex          (reference_rx_unused[5]),
        .rx_speed           (reference_speed_unused),
        .evt_arp_reply      (reference_rx_unused[6]),
        .evt_arp_drop       (reference_rx_unused[7]),
        .link_up            (),
        .rx_clock           ()
    );

    rx_tb_wire #(.PORT(0)) u_wire_dut (
        .clk_tx     (clk_tx),
        .txd_rise   (txd_rise[0]),
        .txd_fall   (txd_fall[0]),
        .txctl_rise (txctl_rise[0]),
        .txctl_fall (txctl_fall[0])
    );

    rx_tb_wire #(.PORT(1)) u_wire_reference (
        .clk_tx     (clk_tx),
        .txd_rise   (txd_rise[1]),
        .txd_fall   (txd_fall[1]),
        .txctl_rise (txctl_rise[1]),
        .txctl_fall (txctl_fall[1])
    );

    // -----------------------------------------------------------------------
    // Event counts
    // -----------------------------------------------------------------------

    int count_frames = 0, count_fcs = 0, count_drops = 0, count_requests = 0;
    int count_replies = 0, count_arp_drops = 0, count_packets = 0;

    always @(posedge clk_rx) begin
        count_frames   += int'(rx_evt_frame);
        count_fcs      += int'(rx_evt_fcs_error);
        count_drops    += int'(rx_evt_drop);
        count_requests += int'(rx_evt_arp_request);
    end

    always @(posedge clk_tx) begin
        count_replies   += int'(evt_arp_reply);
        count_arp_drops += int'(evt_arp_drop);
        count_packets   += int'(evt_packet[1]);
    end

    int mark_frames, mark_fcs, mark_drops, mark_requests, mark_replies, mark_arp_drops, mark_seen;

    task automatic mark();
        mark_frames    = count_frames;
        mark_fcs       = count_fcs;
        mark_drops     = count_drops;
        mark_requests  = count_requests;
        mark_replies   = count_replies;
        mark_arp_drops = count_arp_drops;
        mark_seen      = replies_seen();
    endtask

    // Differences since the mark, against the rows of the receive table
    task automatic expect_counts(input string name, input int frames, input int fcs_errors, input int drops,
                                 input int requests, input int replies, input int arp_drops);
        string got;

        got = $sformatf("frames %0d, FCS errors %0d, drops %0d, requests %0d, replies %0d (%0d on the wire), ARP drops %0d",
                        count_frames - mark_frames, count_fcs - mark_fcs, count_drops - mark_drops,
                        count_requests - mark_requests, count_replies - mark_replies, replies_seen() - mark_seen,
                        count_arp_drops - mark_arp_drops);
        if (count_frames - mark_frames != frames || count_fcs - mark_fcs != fcs_errors ||
            count_drops - mark_drops != drops || count_requests - mark_requests != requests ||
            count_replies - mark_replies != replies || replies_seen() - mark_seen != replies ||
            count_arp_drops - mark_arp_drops != arp_drops)
            fail($sformatf("%s: %s, expected frames %0d, FCS errors %0d, drops %0d, requests %0d, replies %0d, ARP drops %0d",
                           name, got, frames, fcs_errors, drops, requests, replies, arp_drops));
        else
            $display("case %-34s %s", name, got);
    endtask

    // -----------------------------------------------------------------------
    // In-band status, RX_CLOCK and LINK_UP monitors
    // -----------------------------------------------------------------------

    // Status seen on the idle pins in the last six cycles. A change of the
    // unit's status must be to one of these.
    logic [3:0] pin_status [6];
    bit         pin_idle [6];
    logic [3:0] held_status = '0;
    bit         held_valid = 1'b0;
    int         status_jumps = 0;

    always @(posedge clk_rx) begin
        logic [3:0] now;
        bit         seen;

        for (int i = 5; i > 0; i--) begin
            pin_status[i] = pin_status[i - 1];
            pin_idle[i]   = pin_idle[i - 1];
        end
        pin_status[0] = rxd_rise;
        pin_idle[0]   = !rxctl_rise && !rxctl_fall && rxd_rise == rxd_fall;

        now = {rx_duplex, rx_speed, rx_link};
        if (rx_rst_n && held_valid && now != held_status) begin
            seen = 1'b0;
            for (int i = 0; i < 6; i++)
                seen |= pin_idle[i] && pin_status[i] == now;
            if (!seen) begin
                status_jumps++;
                if (status_jumps <= 5)
                    fail($sformatf("in-band status became %b, not seen on idle pins in the last six cycles", now));
            end
        end
        held_status = now;
        held_valid  = rx_rst_n;
    end

    // RX_CLOCK must stay up while RXC runs, 2 us after RXC starts or clk_tx
    // leaves reset
    int running_cycles = 0;
    int clock_drops = 0;

    always @(posedge clk_tx) begin
        running_cycles = (clock_on && tx_rst_n) ? running_cycles + 1 : 0;
        if (running_cycles > 250 && rx_clock !== 1'b1) begin
            clock_drops++;
            if (clock_drops <= 3)
                fail("RX_CLOCK low while RXC runs");
        end
    end

    task automatic expect_link(input string name, input logic clock, input logic link);
        if (rx_clock !== clock || link_up !== link)
            fail($sformatf("%s: RX_CLOCK %b and LINK_UP %b, expected %b and %b", name, rx_clock, link_up, clock,
                           link));
        else
            $display("case %-34s RX_CLOCK %b, LINK_UP %b", name, rx_clock, link_up);
    endtask

    task automatic expect_status(input string name, input logic [3:0] status);
        if ({rx_duplex, rx_speed, rx_link} !== status)
            fail($sformatf("%s: in-band status %b, expected %b", name, {rx_duplex, rx_speed, rx_link}, status));
        else
            $display("case %-34s in-band status %b%b%b%b", name, status[3], status[2], status[1], status[0]);
    endtask

    // -----------------------------------------------------------------------
    // Core stream
    // -----------------------------------------------------------------------

    bit          stream_busy = 1'b0;
    longint      stream_start = 0;
    int unsigned frame_count = 32'd100;

    function automatic logic [15:0] pixel(input int unsigned count, input int row, input int column);
        int unsigned h;

        h = count * 32'h9E37_79B1 ^ row * 32'h85EB_CA77 ^ column * 32'hC2B2_AE3D;
        h ^= h >> 15;
        return h[15:0];
    endfunction

    // One frame of rows, each WIDTH words from its first cycle
    task automatic stream_frame(input int rows, input int line_cycles);
        stream_busy = 1'b1;
        @(posedge clk_core);
        stream_start = $time;
        for (int row = 0; row < rows; row++)
            for (int cycle = 0; cycle < line_cycles; cycle++) begin
                core_valid       <= cycle < WIDTH;
                core_word        <= pixel(frame_count, row, cycle);
                core_row_start   <= cycle == 0;
                core_row         <= 10'(row);
                core_frame_end   <= row == rows - 1 && cycle == WIDTH - 1;
                core_frame_count <= frame_count;
                @(posedge clk_core);
            end
        core_valid     <= 1'b0;
        core_row_start <= 1'b0;
        core_frame_end <= 1'b0;
        frame_count += 2;
        stream_busy = 1'b0;
    endtask

    // -----------------------------------------------------------------------
    // Frames
    // -----------------------------------------------------------------------

    int hosts = 0;

    function automatic logic [47:0] host_mac(input int index);
        return HOST_MAC + 48'(index);
    endfunction

    function automatic logic [31:0] host_ip(input int index);
        return HOST_IP + 32'(index);
    endfunction

    // A request from a new host, answered or not
    function automatic bytes_t request(input bit answered, input logic [31:0] target_ip = OWN_IP,
                                       input logic [47:0] dest_mac = BROADCAST);
        bytes_t frame;

        hosts++;
        frame = u_source.arp_frame(dest_mac, 16'd1, host_mac(hosts), host_ip(hosts), 48'h0, target_ip);
        if (answered)
            expect_reply(longint'(host_mac(hosts)), int'(host_ip(hosts)));
        return frame;
    endfunction

    function automatic bytes_t sized(input logic [47:0] dest_mac, input int length);
        return u_source.sized_frame(dest_mac, host_mac(0), length);
    endfunction

    // Raw bytes on the pins with the given RX_DV and RX_ER, then idle status
    task automatic raw_send(input bytes_t framed, input bit dv = 1'b1, input bit er = 1'b0);
        `RX_UNTIL(u_source.idle());
        repeat (16) @(posedge clk_rx);
        foreach (framed[i]) begin
            raw_on         <= 1'b1;
            raw_rxd_rise   <= framed[i][3:0];
            raw_rxd_fall   <= framed[i][7:4];
            raw_rxctl_rise <= dv;
            raw_rxctl_fall <= dv ^ er;
            @(posedge clk_rx);
        end
        raw_rxd_rise   <= {u_source.full_duplex, u_source.speed, u_source.link_up};
        raw_rxd_fall   <= {u_source.full_duplex, u_source.speed, u_source.link_up};
        raw_rxctl_rise <= 1'b0;
        raw_rxctl_fall <= 1'b0;
        repeat (16) @(posedge clk_rx);
        raw_on <= 1'b0;
        @(posedge clk_rx);
    endtask

    function automatic bytes_t framed(input int preamble, input bit delimiter, input bytes_t frame);
        bytes_t data;
        logic [31:0] crc;

        repeat (preamble)
            data.push_back(8'h55);
        if (delimiter)
            data.push_back(8'hD5);
        foreach (frame[i])
            data.push_back(frame[i]);
        crc = u_source.crc32(frame);
        for (int i = 0; i < 4; i++)
            data.push_back(crc[8*i +: 8]);
        return data;
    endfunction

    // -----------------------------------------------------------------------
    // Waits
    // -----------------------------------------------------------------------

    // Until the source and stream are done, the crossing has settled and
    // both transmit sides have been idle for 400 cycles
    task automatic settle();
        int     quiet;
        longint limit;

        `RX_UNTIL(u_source.idle() && !raw_on && !stream_busy);
        #(2 * US);
        quiet = 0;
        limit = $time + 300 * US;
        while (quiet < 400 && $time < limit) begin
            @(posedge clk_tx);
            quiet = (txctl_rise[0] || txctl_rise[1]) ? 0 : quiet + 1;
        end
        if (quiet < 400)
            fail("transmit never went idle");
    endtask

    task automatic source_wait();
        `RX_UNTIL(u_source.idle());
        repeat (4) @(posedge clk_rx);
    endtask

    // -----------------------------------------------------------------------
    // Transmit activity seen from the receive side
    // -----------------------------------------------------------------------

    // Frames that end on the receive pins while the reference sends
    int ends_while_sending = 0;
    bit rx_dv_before = 1'b0;

    always @(posedge clk_rx) begin
        if (rx_dv_before && !rxctl_rise && txctl_rise[1])
            ends_while_sending++;
        rx_dv_before = rxctl_rise;
    end

    // Longest idle run of the reference inside the burst window

    bit window_on = 1'b0;
    int window_idle = 0;
    int window_longest = 0;

    always @(posedge clk_tx) begin
        window_idle = txctl_rise[1] ? 0 : window_idle + 1;
        if (window_on && window_idle > window_longest)
            window_longest = window_idle;
    end

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------

    bytes_t frame;
    int     packets_before, ends_before;
    longint at;

    initial begin
        set_own(longint'(OWN_MAC), int'(OWN_IP));

        #(1 * US);
        tx_rst_n   = 1'b1;
        sys_rst_n  = 1'b1;
        core_rst_n = 1'b1;
        @(negedge clk_rx);
        rx_rst_n = 1'b1;
        repeat (10) @(posedge clk_sys);
        sys_trigger <= 1'b1;
        @(posedge clk_sys);
        sys_trigger <= 1'b0;
        #(20 * US);
        settle();

        // Link and in-band status
        expect_link("link up after reset", 1'b1, 1'b1);
        expect_status("in-band status after reset", 4'b1101);
        u_source.link_up = 1'b0;
        #(1 * US);
        expect_status("link down in-band", 4'b1100);
        expect_link("link down in-band", 1'b1, 1'b0);
        u_source.link_up     = 1'b1;
        u_source.speed       = 2'b01;
        u_source.full_duplex = 1'b0;
        #(1 * US);
        expect_status("100 Mb/s half duplex", 4'b0011);
        expect_link("link up again", 1'b1, 1'b1);
        u_source.speed       = 2'b10;
        u_source.full_duplex = 1'b1;
        #(1 * US);
        expect_status("1000 Mb/s full duplex", 4'b1101);

        // RX_ER without RX_DV is no status and no frame
        mark();
        frame.delete();
        repeat (20)
            frame.push_back(8'h00);
        raw_send(frame, 1'b0, 1'b1);
        expect_status("RX_ER without RX_DV", 4'b1101);
        settle();
        expect_counts("RX_ER without RX_DV", 0, 0, 0, 0, 0, 0);

        // ARP requests answered and not
        mark();
        u_source.send(request(1'b1));
        settle();
        expect_counts("ARP request, own IP", 1, 0, 0, 1, 1, 0);

        mark();
        u_source.send(request(1'b1, OWN_IP, OWN_MAC));
        settle();
        expect_counts("ARP request to own MAC", 1, 0, 0, 1, 1, 0);

        mark();
        u_source.send(request(1'b0, OTHER_IP));
        settle();
        expect_counts("ARP request, other IP", 1, 0, 0, 0, 0, 0);

        mark();
        u_source.send(request(1'b0, OWN_IP, OTHER_MAC));
        settle();
        expect_counts("ARP request to another MAC", 0, 0, 0, 0, 0, 0);

        mark();
        hosts++;
        u_source.send(u_source.arp_frame(BROADCAST, 16'd2, host_mac(hosts), host_ip(hosts), OWN_MAC, OWN_IP));
        frame = request(1'b0);
        frame[15] = 8'h06;
        u_source.send(frame);
        frame = request(1'b0);
        frame[19] = 8'h06;
        u_source.send(frame);
        settle();
        expect_counts("ARP reply and malformed requests", 3, 0, 0, 0, 0, 0);

        // Address filter
        mark();
        u_source.send(sized(OTHER_MAC, 100));
        u_source.send(sized(MULTICAST_MAC, 100));
        settle();
        expect_counts("other MAC and multicast", 0, 0, 0, 0, 0, 0);

        mark();
        u_source.send(sized(BROADCAST, 100));
        u_source.send(sized(OWN_MAC, 100));
        settle();
        expect_counts("broadcast and own MAC", 2, 0, 0, 0, 0, 0);

        // Checks
        mark();
        u_source.send(sized(OWN_MAC, 100), FCS_BAD);
        u_source.send(request(1'b0), FCS_BAD);
        settle();
        expect_counts("bad FCS", 0, 2, 0, 0, 0, 0);

        mark();
        u_source.send(sized(OWN_MAC, 100), FCS_GOOD, 40);
        u_source.send(request(1'b0), FCS_GOOD, 60);
        settle();
        expect_counts("RX_ER mid-frame", 0, 2, 0, 0, 0, 0);

        mark();
        u_source.send(sized(OWN_MAC, 63));
        u_source.send(sized(OWN_MAC, 63), FCS_BAD);
        settle();
        expect_counts("runt of 63 bytes", 0, 0, 2, 0, 0, 0);

        mark();
        u_source.send(sized(OWN_MAC, 64));
        settle();
        expect_counts("64 bytes", 1, 0, 0, 0, 0, 0);

        mark();
        u_source.send(sized(OWN_MAC, 1519));
        u_source.send(sized(OWN_MAC, 1519), FCS_BAD);
        settle();
        expect_counts("oversize of 1,519 bytes", 0, 0, 2, 0, 0, 0);

        mark();
        u_source.send(sized(OWN_MAC, 1518));
        settle();
        expect_counts("1,518 bytes", 1, 0, 0, 0, 0, 0);

        // Preamble and delimiter
        mark();
        raw_send(framed(1, 1'b1, sized(OWN_MAC, 100)));
        raw_send(framed(12, 1'b1, sized(OWN_MAC, 100)));
        settle();
        expect_counts("preamble of 1 and 12 bytes", 2, 0, 0, 0, 0, 0);

        mark();
        raw_send(framed(7, 1'b0, sized(OWN_MAC, 100)));
        raw_send(framed(0, 1'b1, sized(OWN_MAC, 100)));
        raw_send(framed(0, 1'b0, sized(OWN_MAC, 100)));
        settle();
        expect_counts("no delimiter, no preamble", 0, 3, 0, 0, 0, 0);

        // Two requests back to back on an idle link
        mark();
        u_source.send(request(1'b1));
        u_source.send(request(1'b1));
        settle();
        expect_counts("two requests back to back", 2, 0, 0, 2, 2, 0);

        // A reply waits while cfg_enable is clear
        mark();
        @(negedge clk_tx);
        cfg_enable = 1'b0;
        u_source.send(request(1'b1));
        source_wait();
        #(10 * US);
        if (replies_seen() != mark_seen)
            fail("reply sent while cfg_enable is clear");
        @(negedge clk_tx);
        cfg_enable = 1'b1;
        settle();
        expect_counts("request while disabled", 1, 0, 0, 1, 1, 0);

        // Requests while data packets are sent, one a row of 6 us, from
        // 1.2 us before the row start to the row start in steps of 0.2 us,
        // so that some replies are on the wire when a segment is ready
        mark();
        packets_before = packets_delayed();
        ends_before = ends_while_sending;
        stream_start = 0;
        fork
            stream_frame(8, 600);
        join_none
        `RX_UNTIL(stream_busy && stream_start != 0);
        at = stream_start;
        for (int row = 1; row < 8; row++)
            u_source.send(request(1'b1), FCS_GOOD, -1, at + row * 6 * US + (row - 7) * US / 5);
        settle();
        expect_counts("requests during data packets", 7, 0, 0, 7, 7, 0);
        if (ends_while_sending == ends_before)
            fail("requests during data packets: no request arrived while a packet was sent");
        if (packets_delayed() == packets_before)
            fail("requests during data packets: no data packet was held back by a reply");
        else
            $display("case %-34s %0d packets held back by a reply", "requests during data packets",
                     packets_delayed() - packets_before);

        // Six requests while data packets wait: four replies fill the
        // queue and two are dropped in clk_tx
        mark();
        packets_before = count_packets;
        fork
            stream_frame(8, WIDTH + 8);
        join_none
        `RX_UNTIL(count_packets >= packets_before + 2);
        window_longest = 0;
        window_on = 1'b1;
        for (int i = 0; i < 6; i++)
            u_source.send(request(i < 4));
        source_wait();
        #(1 * US);
        window_on = 1'b0;
        if (window_longest > 12)
            fail($sformatf("burst of six: the data queue ran empty during the burst (idle run of %0d cycles)",
                           window_longest));
        settle();
        expect_counts("six requests while data waits", 6, 0, 0, 6, 4, 2);

        // A clk_tx reset empties the reply queue, so requests queued behind
        // data packets are never answered
        mark();
        set_strict(1);
        packets_before = count_packets;
        fork
            stream_frame(8, WIDTH + 8);
        join_none
        `RX_UNTIL(count_packets >= packets_before + 2);
        u_source.send(request(1'b0));
        u_source.send(request(1'b0));
        source_wait();
        #(1 * US);
        if (replies_seen() != mark_seen)
            fail("clk_tx reset with queued replies: a reply left before the reset");
        @(negedge clk_tx);
        tx_rst_n = 1'b0;
        repeat (20) @(posedge clk_tx);
        @(negedge clk_tx);
        tx_rst_n = 1'b1;
        settle();
        set_strict(0);
        expect_counts("clk_tx reset with queued replies", 2, 0, 0, 2, 0, 0);

        // Clock offsets
        for (int sign = 1; sign >= -1; sign -= 2) begin
            ppm = 100 * sign;
            #(1 * US);
            mark();
            u_source.send(request(1'b1));
            u_source.send(sized(OWN_MAC, 1518));
            u_source.send(sized(OWN_MAC, 64));
            u_source.send(sized(OWN_MAC, 63));
            u_source.send(sized(OWN_MAC, 1519));
            u_source.send(sized(OWN_MAC, 200), FCS_BAD);
            settle();
            expect_counts($sformatf("RXC at %0d ppm", ppm), 3, 1, 2, 1, 1, 0);
        end
        ppm = 0;

        // RXC stopped in the middle of a frame. The PHY drops the rest of
        // the frame, so the source queue is emptied while the clock is off.
        // Packets must leave exactly as from the reference until the
        // requests after the restart.
        for (int cut = 0; cut < 2; cut++) begin
            mark();
            set_strict(1);
            fork
                stream_frame(8, 400);
            join_none
            #(3 * US);
            u_source.send(sized(OWN_MAC, 300));
            `RX_UNTIL(u_source.sending);
            repeat (cut == 0 ? 100 : 30) @(posedge clk_rx);
            @(negedge clk_rx);
            clock_on = 1'b0;
            u_source.symbols.delete();
            u_source.sending = 1'b0;
            #(4 * US);
            expect_link("RXC stopped 4 us", 1'b1, 1'b1);
            #(8 * US);
            expect_link("RXC stopped 12 us", 1'b0, 1'b0);
            clock_on = 1'b1;
            #(2 * US);
            expect_link("RXC running again", 1'b1, 1'b1);
            `RX_UNTIL(!stream_busy);
            settle();
            set_strict(0);
            u_source.send(request(1'b1));
            u_source.send(sized(OWN_MAC, 100));
            settle();
            if (cut == 0)
                expect_counts("RXC stopped after 100 bytes", 2, 1, 0, 1, 1, 0);
            else
                expect_counts("RXC stopped after 30 bytes", 2, 0, 1, 1, 1, 0);
        end

        // clk_rx reset alone in the middle of a frame
        mark();
        set_strict(1);
        fork
            stream_frame(8, 400);
        join_none
        #(3 * US);
        u_source.send(sized(OWN_MAC, 300));
        `RX_UNTIL(u_source.sending);
        repeat (80) @(posedge clk_rx);
        @(negedge clk_rx);
        rx_rst_n = 1'b0;
        repeat (3) @(posedge clk_rx);
        #1000;
        expect_status("in clk_rx reset", 4'b0000);
        repeat (7) @(posedge clk_rx);
        @(negedge clk_rx);
        rx_rst_n = 1'b1;
        source_wait();
        repeat (20) @(posedge clk_rx);
        expect_status("after clk_rx reset", 4'b1101);
        `RX_UNTIL(!stream_busy);
        settle();
        expect_counts("clk_rx reset mid-frame", 0, 0, 0, 0, 0, 0);
        set_strict(0);
        u_source.send(request(1'b1));
        u_source.send(sized(OWN_MAC, 100));
        settle();
        expect_counts("frames after clk_rx reset", 2, 0, 0, 1, 1, 0);

        // clk_tx in reset: the first request times out in the crossing and
        // the second finds it busy, both counted in RX_DROPS
        mark();
        set_strict(1);
        @(negedge clk_tx);
        tx_rst_n = 1'b0;
        #(1 * US);
        u_source.send(request(1'b0));
        u_source.send(request(1'b0));
        source_wait();
        #(12 * US);
        @(negedge clk_tx);
        tx_rst_n = 1'b1;
        settle();
        expect_counts("requests while clk_tx in reset", 2, 0, 2, 1, 0, 0);
        set_strict(0);
        mark();
        u_source.send(request(1'b1));
        settle();
        expect_counts("request after clk_tx reset", 1, 0, 0, 1, 1, 0);

        // Results
        settle();
        if (u_wire_dut.tx_errors != 0)
            fail($sformatf("TX_ER asserted in %0d cycles", u_wire_dut.tx_errors));
        void'(wire_close());
        failures += wire_failures();
        $display("rx_tb: %0d frames sent, %0d packets of the unit, %0d of the reference", u_source.frames_sent,
                 u_wire_dut.packets, u_wire_reference.packets);
        if (failures == 0) begin
            $display("PASS");
            $finish;
        end else begin
            $display("FAIL %0d", failures);
            $fatal(1, "rx_tb: %0d failures", failures);
        end
    end

    // Whole run limit
    initial begin
        #(20000 * US);
        fail("time limit");
        $display("FAIL %0d", failures);
        $fatal(1, "rx_tb: time limit");
    end

endmodule
