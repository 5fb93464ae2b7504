// ===========================================================================
// tb_rgmii_source.sv : PHY receive side driving the RGMII receive ports
// ===========================================================================

`timescale 1ps / 1ps

module tb_rgmii_source #(
    parameter int PHASE_PS = 1700
) (
    input  int         ppm,
    input  logic       clock_on,
    output logic       clk_rx,
    output logic [3:0] rxd_rise,
    output logic [3:0] rxd_fall,
    output logic       rxctl_rise,
    output logic       rxctl_fall
);

    typedef byte unsigned bytes_t[$];

    localparam int FCS_GOOD = 0;
    localparam int FCS_BAD  = 1;
    localparam int FCS_NONE = 2;    // the frame carries its own FCS, or none

    // -----------------------------------------------------------------------
    // Receive clock
    // -----------------------------------------------------------------------

    // 125 MHz with an offset in ppm, positive for a fast PHY. A stopped
    // clock finishes its period and stays low.
    tb_clock #(.PERIOD_PS(8000), .PHASE_PS(PHASE_PS)) u_clock (.clk(clk_rx));

    initial forever begin
        u_clock.period_ps = 8000.0 * 1.0e6 / (1.0e6 + real'(ppm));
        u_clock.running   = clock_on !== 1'b0;
        @(ppm or clock_on);
    end

    // -----------------------------------------------------------------------
    // Settings, changed by the scenario
    // -----------------------------------------------------------------------

    // In-band status between frames, as the PHY is assumed to send it:
    // RXD[0] link up, RXD[2:1] speed (2'b10 for 1000 Mb/s), RXD[3] full
    // duplex, on both halves, with RX_CTL low.
    bit         link_up     = 1'b1;
    logic [1:0] speed       = 2'b10;
    bit         full_duplex = 1'b1;
    int         gap_bytes   = 12;    // idle cycles at least between frames

    // Counts for the scenario
    int     frames_started = 0;
    int     frames_sent    = 0;
    longint bytes_sent     = 0;
    longint last_start_ps  = 0;
    longint last_end_ps    = 0;

    // -----------------------------------------------------------------------
    // CRC and frame builders
    // -----------------------------------------------------------------------

    function automatic logic [31:0] crc32(input bytes_t data);
        logic [31:0] crc;

        crc = 32'hFFFF_FFFF;
        foreach (data[i]) begin
            crc = crc ^ 32'(data[i]);
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        end
        return ~crc;
    endfunction

    function automatic void put_mac(ref bytes_t data, input logic [47:0] mac);
        for (int i = 5; i >= 0; i--)
            data.push_back(mac[8*i +: 8]);
    endfunction

    function automatic void put_ip(ref bytes_t data, input logic [31:0] ip);
        for (int i = 3; i >= 0; i--)
            data.push_back(ip[8*i +: 8]);
    endfunction

    // Destination MAC up to the end of the payload, padded with zeros to
    // 60 bytes when asked, without the FCS
    function automatic bytes_t ethernet_frame(input logic [47:0] dest_mac, input logic [47:0] source_mac,
                                              input logic [15:0] ethertype, input bytes_t payload,
                                              input bit pad = 1'b1);
        bytes_t data;

        put_mac(data, dest_mac);
        put_mac(data, source_mac);
        data.push_back(ethertype[15:8]);
        data.push_back(ethertype[7:0]);
        foreach (payload[i])
            data.push_back(payload[i]);
        while (pad && data.size() < 60)
            data.push_back(8'h00);
        return data;
    endfunction

    function automatic bytes_t arp_frame(input logic [47:0] dest_mac, input logic [15:0] operation,
                                         input logic [47:0] sender_mac, input logic [31:0] sender_ip,
                                         input logic [47:0] target_mac, input logic [31:0] target_ip,
                                         input bit pad = 1'b1);
        bytes_t payload;

        payload = '{8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04};
        payload.push_back(operation[15:8]);
        payload.push_back(operation[7:0]);
        put_mac(payload, sender_mac);
        put_ip(payload, sender_ip);
        put_mac(payload, target_mac);
        put_ip(payload, target_ip);
        return ethernet_frame(dest_mac, sender_mac, 16'h0806, payload, pad);
    endfunction

    // Who has target_ip, broadcast
    function automatic bytes_t arp_request(input logic [47:0] sender_mac, input logic [31:0] sender_ip,
                                           input logic [31:0] target_ip);
        return arp_frame(48'hFFFF_FFFF_FFFF, 16'd1, sender_mac, sender_ip, 48'h0, target_ip);
    endfunction

    // Counting payload bytes, so that header, payload and FCS make length
    function automatic bytes_t sized_frame(input logic [47:0] dest_mac, input logic [47:0] source_mac,
                                           input int length);
        bytes_t payload;

        for (int i = 0; i < length - 18; i++)
            payload.push_back(8'(i * 37 + 11));
        return ethernet_frame(dest_mac, source_mac, 16'h88B5, payload, 1'b0);
    endfunction

    // Under 64 bytes with the FCS
    function automatic bytes_t runt_frame(input logic [47:0] dest_mac, input logic [47:0] source_mac,
                                          input int length = 60);
        return sized_frame(dest_mac, source_mac, length);
    endfunction

    // Over 1518 bytes with the FCS
    function automatic bytes_t oversize_frame(input logic [47:0] dest_mac, input logic [47:0] source_mac,
                                              input int length = 1522);
        return sized_frame(dest_mac, source_mac, length);
    endfunction

    // -----------------------------------------------------------------------
    // Frame queue
    // -----------------------------------------------------------------------

    typedef struct packed {
        logic       first;
        logic       error;
        logic [7:0] data;
    } symbol_t;

    symbol_t symbols[$];
    longint  starts[$];
    bit      sending = 1'b0;

    // Queues preamble, SFD, frame and FCS. error_at is an index into those
    // framed bytes (0 is the first preamble byte, 8 the first byte of the
    // destination MAC) whose cycle carries RX_ER. The frame starts after
    // the frames queued before it, after the gap, and not before start_ps.
    function automatic void send(input bytes_t frame, input int fcs = FCS_GOOD, input int error_at = -1,
                                 input longint start_ps = 0);
        bytes_t      framed;
        logic [31:0] crc;

        framed = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
        foreach (frame[i])
            framed.push_back(frame[i]);
        if (fcs != FCS_NONE) begin
            crc = crc32(frame);
            if (fcs == FCS_BAD)
                crc = crc ^ 32'h0000_0100;
            for (int i = 0; i < 4; i++)
                framed.push_back(crc[8*i +: 8]);
        end
        foreach (framed[i])
            symbols.push_back('{first: i == 0, error: i == error_at, data: framed[i]});
        starts.push_back(start_ps);
    endfunction

    function automatic bit idle();
        return symbols.size() == 0 && !sending;
    endfunction

    // -----------------------------------------------------------------------
    // Pins
    // -----------------------------------------------------------------------

    int      idle_cycles = 1 << 20;
    symbol_t symbol;

    initial begin
        rxd_rise   = {full_duplex, speed, link_up};
        rxd_fall   = {full_duplex, speed, link_up};
        rxctl_rise = 1'b0;
        rxctl_fall = 1'b0;
    end

    // The halves change after the edge, as the IDDRX1F cells would present
    // them, and rxctl_fall carries RX_DV xor RX_ER.
    always @(posedge clk_rx) begin
        if (symbols.size() != 0 &&
            (!symbols[0].first || (idle_cycles >= gap_bytes && longint'($time) >= starts[0]))) begin
            symbol = symbols.pop_front();
            if (symbol.first) begin
                void'(starts.pop_front());
                frames_started++;
                last_start_ps = $time;
                sending = 1'b1;
            end
            rxd_rise    <= symbol.data[3:0];
            rxd_fall    <= symbol.data[7:4];
            rxctl_rise  <= 1'b1;
            rxctl_fall  <= !symbol.error;
            idle_cycles = 0;
            bytes_sent++;
            if (symbols.size() == 0 || symbols[0].first) begin
                frames_sent++;
                last_end_ps = $time;
                sending = 1'b0;
            end
        end else begin
            rxd_rise    <= {full_duplex, speed, link_up};
            rxd_fall    <= {full_duplex, speed, link_up};
            rxctl_rise  <= 1'b0;
            rxctl_fall  <= 1'b0;
            if (idle_cycles < (1 << 20))
                idle_cycles++;
        end
    end

endmodule
