// ===========================================================================
// rgmii_tb.sv : RGMII frame source, frame builders and ARP reply check
// ===========================================================================

`timescale 1ps / 1ps

module rgmii_tb;

    import "DPI-C" function void capture_byte(input byte unsigned value);
    import "DPI-C" function int capture_end();
    import "DPI-C" function int frame_fcs_ok(input int index);
    import "DPI-C" function int frame_is_arp(input int index);
    import "DPI-C" function int find_reply(input int from);
    import "DPI-C" function int reply_problems(input int index, input longint unsigned own_mac,
                                               input int unsigned own_ip, input longint unsigned requester_mac,
                                               input int unsigned requester_ip);
    import "DPI-C" function int unsigned crc_check_value();

    typedef byte unsigned bytes_t[$];

    localparam int FCS_GOOD = 0;
    localparam int FCS_BAD  = 1;

    localparam logic [47:0] OWN_MAC       = 48'h02_00_00_00_00_01;
    localparam logic [31:0] OWN_IP        = 32'hC0A8_010A;
    localparam logic [47:0] REQUESTER_MAC = 48'h00_1B_21_3C_4D_5E;
    localparam logic [31:0] REQUESTER_IP  = 32'hC0A8_0101;

    // -----------------------------------------------------------------------
    // Source
    // -----------------------------------------------------------------------

    int         ppm = 0;
    logic       clock_on = 1'b1;
    logic       clk_rx;
    logic [3:0] rxd_rise, rxd_fall;
    logic       rxctl_rise, rxctl_fall;

    tb_rgmii_source u_source (
        .ppm        (ppm),
        .clock_on   (clock_on),
        .clk_rx     (clk_rx),
        .rxd_rise   (rxd_rise),
        .rxd_fall   (rxd_fall),
        .rxctl_rise (rxctl_rise),
        .rxctl_fall (rxctl_fall)
    );

    int failures = 0;

    task automatic fail(input string message);
        failures++;
        $display("ERROR %0t ps: %s", $time, message);
    endtask

    // -----------------------------------------------------------------------
    // Expected frames
    // -----------------------------------------------------------------------

    byte unsigned expected[$];
    int           expected_lengths[$];
    int           expected_errors[$];
    int           expected_fcs[$];
    longint       expected_starts[$];

    function automatic void send(input bytes_t frame, input int fcs = FCS_GOOD, input int error_at = -1,
                                 input longint start_ps = 0);
        logic [31:0] crc;
        int          length;

        u_source.send(frame, fcs, error_at, start_ps);
        for (int i = 0; i < 7; i++)
            expected.push_back(8'h55);
        expected.push_back(8'hD5);
        foreach (frame[i])
            expected.push_back(frame[i]);
        crc = u_source.crc32(frame) ^ (fcs == FCS_BAD ? 32'h0000_0100 : 32'h0);
        for (int i = 0; i < 4; i++)
            expected.push_back(crc[8*i +: 8]);
        expected_lengths.push_back(8 + frame.size() + 4);
        expected_errors.push_back(error_at);
        expected_fcs.push_back(fcs == FCS_GOOD);
        expected_starts.push_back(start_ps);
    endfunction

    // -----------------------------------------------------------------------
    // Capture, as the receive path samples the halves
    // -----------------------------------------------------------------------

    bytes_t pins;
    int     errors_at[$];
    bit     in_frame = 1'b0;
    int     idle = 1 << 20;
    int     gaps[$];
    int     captured = 0;
    int     compared = 0;
    int     last_index = -1;
    longint last_start = 0;
    logic [3:0] status_expected = 4'b1101;
    int     status_wrong = 0;

    always @(posedge clk_rx) begin
        if (rxctl_rise) begin
            if (!in_frame) begin
                in_frame   = 1'b1;
                last_start = $time;
                gaps.push_back(idle);
                pins.delete();
                errors_at.delete();
            end
            pins.push_back({rxd_fall, rxd_rise});
            capture_byte({rxd_fall, rxd_rise});
            if (!rxctl_fall)
                errors_at.push_back(pins.size() - 1);
            idle = 0;
        end else begin
            if (in_frame) begin
                in_frame   = 1'b0;
                last_index = capture_end();
                captured++;
                compare_frame();
            end
            if (rxctl_fall || rxd_rise !== status_expected || rxd_fall !== status_expected)
                status_wrong++;
            if (idle < (1 << 20))
                idle++;
        end
    end

    task automatic compare_frame();
        int length, error_at, fcs;
        longint start_ps;

        if (expected_lengths.size() == 0) begin
            fail("frame captured that was never sent");
            return;
        end
        length   = expected_lengths.pop_front();
        error_at = expected_errors.pop_front();
        fcs      = expected_fcs.pop_front();
        start_ps = expected_starts.pop_front();
        if (pins.size() != length)
            fail($sformatf("frame %0d: %0d bytes on the pins, %0d sent", last_index, pins.size(), length));
        for (int i = 0; i < length; i++) begin
            if (i < pins.size() && pins[i] != expected[0]) begin
                fail($sformatf("frame %0d: byte %0d is 0x%02x, the builder made 0x%02x", last_index, i, pins[i],
                               expected[0]));
                i = length;
            end
            void'(expected.pop_front());
        end
        if (error_at < 0 && errors_at.size() != 0)
            fail($sformatf("frame %0d: RX_ER in byte %0d", last_index, errors_at[0]));
        if (error_at >= 0 && (errors_at.size() != 1 || errors_at[0] != error_at))
            fail($sformatf("frame %0d: RX_ER in %0d bytes, expected in byte %0d only", last_index,
                           errors_at.size(), error_at));
        if (frame_fcs_ok(last_index) != fcs)
            fail($sformatf("frame %0d: independent FCS check says %0d, expected %0d", last_index,
                           frame_fcs_ok(last_index), fcs));
        if (last_start < start_ps)
            fail($sformatf("frame %0d started at %0d ps, before %0d ps", last_index, last_start, start_ps));
        compared++;
    endtask

    task automatic drain();
        wait (u_source.idle() && expected_lengths.size() == 0);
        repeat (4) @(posedge clk_rx);
    endtask

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------

    task automatic measure_period(input int offset, input real expected_ps);
        longint first;
        real    mean;

        ppm = offset;
        repeat (3) @(posedge clk_rx);
        first = $time;
        repeat (10000) @(posedge clk_rx);
        mean = real'($time - first) / 10000.0;
        if (mean < expected_ps - 0.01 || mean > expected_ps + 0.01)
            fail($sformatf("clk_rx at %0d ppm: mean period %.3f ps, expected %.3f ps", offset, mean, expected_ps));
        else
            $display("clk_rx at %0d ppm: mean period %.3f ps", offset, mean);
    endtask

    function automatic bytes_t payload_of(input int length);
        bytes_t data;

        for (int i = 0; i < length; i++)
            data.push_back(8'(i ^ 8'h3C));
        return data;
    endfunction

    bytes_t frame, request, reply;
    int     index, problems, edges, gaps_before, good_reply;
    longint at;

    always @(posedge clk_rx) edges++;

    initial begin
        #100000;

        // CRC of the check string in both implementations
        frame = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
        if (u_source.crc32(frame) != 32'hCBF4_3926 || crc_check_value() != 32'hCBF4_3926)
            fail($sformatf("CRC-32 of 123456789: 0x%08x and 0x%08x, expected 0xcbf43926", u_source.crc32(frame),
                           crc_check_value()));

        // Clock at 0 and +-100 ppm
        measure_period(0, 8000.0);
        measure_period(100, 8000.0 / 1.0001);
        measure_period(-100, 8000.0 / 0.9999);
        ppm = 0;

        // Builders, each frame compared byte by byte
        request = u_source.arp_request(REQUESTER_MAC, REQUESTER_IP, OWN_IP);
        if (request.size() != 60 || request[12] != 8'h08 || request[13] != 8'h06 || request[21] != 8'd1 ||
            request[38] != 8'hC0 || request[41] != 8'h0A || request[0] != 8'hFF)
            fail($sformatf("ARP request of %0d bytes with wrong fields", request.size()));
        send(request);
        send(u_source.ethernet_frame(OWN_MAC, REQUESTER_MAC, 16'h0800, payload_of(100)));
        send(u_source.runt_frame(OWN_MAC, REQUESTER_MAC, 60));
        send(u_source.oversize_frame(OWN_MAC, REQUESTER_MAC, 1522));
        send(u_source.ethernet_frame(OWN_MAC, REQUESTER_MAC, 16'h0800, payload_of(46)), FCS_BAD);
        send(u_source.ethernet_frame(OWN_MAC, REQUESTER_MAC, 16'h0800, payload_of(46)), FCS_GOOD, 30);
        drain();
        if (frame_fcs_ok(4) == 0)
            $display("bad case frame with a corrupted FCS: flagged by the independent FCS check");
        else
            fail("frame with a corrupted FCS passes the independent FCS check");
        if (frame_is_arp(0) != 1 || find_reply(0) != -1)
            fail("the ARP request is not told apart from a reply");
        if (compared != 6)
            fail($sformatf("%0d frames compared, expected 6", compared));
        $display("builders: %0d frames compared, runt %0d and oversize %0d bytes with the FCS", compared, 60, 1522);

        // Back to back at the minimum gap, then at 20
        gaps_before = gaps.size();
        repeat (3)
            send(u_source.runt_frame(OWN_MAC, REQUESTER_MAC, 64));
        drain();
        u_source.gap_bytes = 20;
        repeat (2)
            send(u_source.runt_frame(OWN_MAC, REQUESTER_MAC, 64));
        drain();
        u_source.gap_bytes = 12;
        if (gaps[gaps_before + 1] != 12 || gaps[gaps_before + 2] != 12 || gaps[gaps_before + 4] != 20)
            fail($sformatf("gaps of %0d, %0d and %0d cycles, expected 12, 12 and 20", gaps[gaps_before + 1],
                           gaps[gaps_before + 2], gaps[gaps_before + 4]));

        // A frame held for a chosen time, seen on the pins one edge after
        // the source's first edge at or after it
        at = $time + 1234567;
        send(u_source.runt_frame(OWN_MAC, REQUESTER_MAC, 64), FCS_GOOD, -1, at);
        drain();
        if (last_start < at || last_start > at + 16000)
            fail($sformatf("frame for %0d ps started at %0d ps", at, last_start));

        // Clock stopped for 2 us in the middle of a frame
        send(u_source.oversize_frame(OWN_MAC, REQUESTER_MAC, 1600));
        wait (u_source.sending);
        repeat (100) @(posedge clk_rx);
        clock_on = 1'b0;
        #100000;
        edges = 0;
        #2000000;
        if (edges != 0 || clk_rx !== 1'b0)
            fail($sformatf("%0d clk_rx edges while stopped", edges));
        clock_on = 1'b1;
        drain();

        // In-band status follows the link
        if (status_wrong != 0)
            fail($sformatf("%0d idle cycles without the in-band status 4'b1101", status_wrong));
        status_wrong     = 0;
        u_source.link_up = 1'b0;
        status_expected  = 4'b1100;
        repeat (20) @(posedge clk_rx);
        u_source.link_up = 1'b1;
        status_expected  = 4'b1101;
        repeat (20) @(posedge clk_rx);
        if (status_wrong > 2)
            fail($sformatf("%0d idle cycles with the wrong in-band status after the link changed, 2 expected",
                           status_wrong));

        // ARP reply checker on a good reply
        reply = u_source.arp_frame(REQUESTER_MAC, 16'd2, OWN_MAC, OWN_IP, REQUESTER_MAC, REQUESTER_IP);
        send(reply);
        drain();
        good_reply = last_index;
        problems = reply_problems(last_index, OWN_MAC, OWN_IP, REQUESTER_MAC, REQUESTER_IP);
        if (problems != 0 || find_reply(0) != last_index)
            fail($sformatf("good ARP reply: %0d problems, found at %0d", problems, find_reply(0)));
        else
            $display("good ARP reply: no problem");

        // and on corrupted ones, each of which must be flagged
        check_bad_reply(u_source.arp_frame(REQUESTER_MAC, 16'd1, OWN_MAC, OWN_IP, REQUESTER_MAC, REQUESTER_IP),
                        FCS_GOOD, "operation 1");
        check_bad_reply(u_source.arp_frame(REQUESTER_MAC, 16'd2, OWN_MAC, OWN_IP, REQUESTER_MAC, 32'hC0A8_0102),
                        FCS_GOOD, "wrong target IP");
        check_bad_reply(u_source.arp_frame(REQUESTER_MAC, 16'd2, REQUESTER_MAC, OWN_IP, REQUESTER_MAC,
                                           REQUESTER_IP), FCS_GOOD, "requester's MAC as the source");
        check_bad_reply(reply, FCS_BAD, "bad FCS");
        check_bad_reply(u_source.arp_frame(REQUESTER_MAC, 16'd2, OWN_MAC, OWN_IP, REQUESTER_MAC, REQUESTER_IP,
                                           1'b0), FCS_GOOD, "not padded");
        frame = reply;
        frame[50] = 8'hEE;
        check_bad_reply(frame, FCS_GOOD, "stale padding");
        frame = reply;
        frame[12] = 8'h08;
        frame[13] = 8'h00;
        check_bad_reply(frame, FCS_GOOD, "IPv4 ethertype");

        $display("rgmii_tb: %0d frames sent, %0d captured and compared, %0d failures", u_source.frames_sent,
                 compared, failures);
        if (compared != captured || captured != u_source.frames_sent)
            fail("captured, compared and sent counts differ");
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL %0d", failures);
        $finish;
    end

    task automatic check_bad_reply(input bytes_t frame, input int fcs, input string what);
        int problems;

        send(frame, fcs);
        drain();
        problems = reply_problems(last_index, OWN_MAC, OWN_IP, REQUESTER_MAC, REQUESTER_IP);
        if (problems == 0)
            fail($sformatf("ARP reply with %s passes the checker", what));
        else
            $display("bad ARP reply with %s: flagged, %0d problems", what, problems);
    endtask

endmodule
