// ===========================================================================
// tb_x_rgmii_out.sv : PHY receive side of the RGMII transmit pins
// ===========================================================================

`timescale 1ps / 1ps

// The PHY delays TXC internally and samples TXD and TX_CTL that long after
// each TXC edge, the rising half first. A frame is checked for its
// preamble and FCS, and an ARP reply is kept for the testbench.
module tb_x_rgmii_out #(
    parameter int SKEW_PS = 2000
) (
    input  logic       txc,
    input  logic [3:0] txd,
    input  logic       tx_ctl
);

    int frames         = 0;
    int bad_frames     = 0;
    int arp_replies    = 0;
    int status_packets = 0;
    int data_packets   = 0;
    int frame_ends     = 0;
    int aborts         = 0;
    int out_of_order   = 0;

    // Segment of the next data packet, row times two plus segment
    int next_segment = 0;

    // Last ARP reply, from the destination MAC on
    logic [7:0] reply [64];

    // -----------------------------------------------------------------------
    // Byte assembly
    // -----------------------------------------------------------------------

    logic [7:0] received [2048];
    int         length   = 0;
    bit         in_frame = 1'b0;
    logic [3:0] rise_d;
    logic       rise_ctl;

    always @(posedge txc) begin
        #(SKEW_PS);
        rise_d   = txd;
        rise_ctl = tx_ctl;
    end

    always @(negedge txc) begin
        #(SKEW_PS);
        if (rise_ctl === 1'b1) begin
            if (!in_frame) begin
                in_frame = 1'b1;
                length   = 0;
            end
            if (length < 2048)
                received[length] = {txd, rise_d};
            length++;
        end else if (in_frame) begin
            in_frame = 1'b0;
            frame_end();
        end
    end

    // -----------------------------------------------------------------------
    // Frame checks
    // -----------------------------------------------------------------------

    function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] value);
        crc = crc ^ 32'(value);
        for (int b = 0; b < 8; b++)
            crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        return crc;
    endfunction

    task automatic frame_end();
        logic [31:0] crc, fcs;
        int          start;
        bit          good;

        frames++;
        good = length >= 8 + 64 && length <= 2048 && received[7] === 8'hD5;
        for (int i = 0; i < 7 && good; i++)
            good = received[i] === 8'h55;

        start = 8;
        crc   = 32'hFFFF_FFFF;
        if (good)
            for (int i = start; i < length - 4; i++)
                crc = crc32_step(crc, received[i]);
        for (int i = 0; i < 4; i++)
            fcs[8*i +: 8] = received[length - 4 + i];
        if (!good || fcs !== ~crc) begin
            bad_frames++;
            $display("ERROR: %0t ps: rgmii: frame %0d of %0d bytes with a bad preamble or FCS", $time, frames,
                     length);
            return;
        end

        // EtherType 0x0806, operation 2
        if (received[start + 12] === 8'h08 && received[start + 13] === 8'h06 &&
            received[start + 20] === 8'h00 && received[start + 21] === 8'h02) begin
            for (int i = 0; i < 64; i++)
                reply[i] = received[start + i];
            arp_replies++;
        end

        // Packet header at offset 42: magic, version, flags, count, row, segment
        if (received[start + 12] === 8'h08 && received[start + 13] === 8'h00 &&
            {received[start + 42], received[start + 43]} === 16'h4853)
            packet({received[start + 50], received[start + 51]}, received[start + 52], received[start + 45]);
    endtask

    task automatic packet(input logic [15:0] row, input logic [7:0] segment, input logic [7:0] flags);
        if (flags[2]) begin
            status_packets++;
        end else if (flags[1]) begin
            aborts++;
            next_segment = 0;
        end else begin
            data_packets++;
            if (2 * int'(row) + int'(segment) != next_segment) begin
                out_of_order++;
                $display("ERROR: %0t ps: rgmii: row %0d segment %0d, expected row %0d segment %0d", $time, row,
                         segment, next_segment / 2, next_segment % 2);
            end
            next_segment = 2 * int'(row) + int'(segment) + 1;
            if (flags[0]) begin
                frame_ends++;
                next_segment = 0;
            end
        end
    endtask

    function automatic logic [47:0] reply_mac(input int offset);
        logic [47:0] mac;

        for (int i = 0; i < 6; i++)
            mac[8*(5 - i) +: 8] = reply[offset + i];
        return mac;
    endfunction

    function automatic logic [31:0] reply_ip(input int offset);
        logic [31:0] ip;

        for (int i = 0; i < 4; i++)
            ip[8*(3 - i) +: 8] = reply[offset + i];
        return ip;
    endfunction

endmodule
