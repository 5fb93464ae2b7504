// ===========================================================================
// tb_x_rgmii_in.sv : PHY transmit side on the RGMII receive pins
// ===========================================================================

`timescale 1ps / 1ps

// The PHY delays RXC internally by a quarter period, so every RXC edge lies
// in the middle of its nibble: the low nibble with RX_DV before the rising
// edge, the high nibble with RX_DV xor RX_ER before the falling edge.
// Between frames both halves carry the in-band status with RX_CTL low.
module tb_x_rgmii_in #(
    parameter int QUARTER_PS = 2000
) (
    input  logic       rxc,
    output logic [3:0] rxd,
    output logic       rx_ctl
);

    // Link up, 1000 Mb/s, full duplex
    localparam logic [3:0] IN_BAND = 4'b1101;

    // -----------------------------------------------------------------------
    // Frame builder
    // -----------------------------------------------------------------------

    logic [7:0] wire_bytes [256];
    int         length  = 0;
    bit         pending = 1'b0;
    int         frames  = 0;

    function automatic logic [31:0] crc32_step(input logic [31:0] crc, input logic [7:0] value);
        crc = crc ^ 32'(value);
        for (int b = 0; b < 8; b++)
            crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
        return crc;
    endfunction

    function automatic void put(input logic [7:0] value);
        wire_bytes[length] = value;
        length++;
    endfunction

    function automatic void put_mac(input logic [47:0] mac);
        for (int i = 5; i >= 0; i--)
            put(mac[8*i +: 8]);
    endfunction

    function automatic void put_ip(input logic [31:0] ip);
        for (int i = 3; i >= 0; i--)
            put(ip[8*i +: 8]);
    endfunction

    // Broadcast who-has, padded to 60 bytes, behind preamble and SFD and
    // followed by the FCS
    task automatic send_arp_request(input logic [47:0] sender_mac, input logic [31:0] sender_ip,
                                    input logic [31:0] target_ip);
        logic [31:0] crc;

        wait (!pending);
        length = 0;
        repeat (7)
            put(8'h55);
        put(8'hD5);

        put_mac(48'hFFFF_FFFF_FFFF);
        put_mac(sender_mac);
        put(8'h08);
        put(8'h06);
        put(8'h00);
        put(8'h01);
        put(8'h08);
        put(8'h00);
        put(8'h06);
        put(8'h04);
        put(8'h00);
        put(8'h01);
        put_mac(sender_mac);
        put_ip(sender_ip);
        put_mac(48'h0);
        put_ip(target_ip);
        while (length < 8 + 60)
            put(8'h00);

        crc = 32'hFFFF_FFFF;
        for (int i = 8; i < length; i++)
            crc = crc32_step(crc, wire_bytes[i]);
        crc = ~crc;
        for (int i = 0; i < 4; i++)
            put(crc[8*i +: 8]);
        pending = 1'b1;
    endtask

    // -----------------------------------------------------------------------
    // Pins
    // -----------------------------------------------------------------------

    int         index = 0;
    bit         sending = 1'b0;
    logic [7:0] symbol;

    initial begin
        rxd    = IN_BAND;
        rx_ctl = 1'b0;
        forever begin
            @(negedge rxc);
            #(QUARTER_PS);
            if (!sending && pending) begin
                sending = 1'b1;
                index   = 0;
            end
            if (sending) begin
                symbol = wire_bytes[index];
                rxd    = symbol[3:0];
                rx_ctl = 1'b1;
            end else begin
                rxd    = IN_BAND;
                rx_ctl = 1'b0;
            end

            @(posedge rxc);
            #(QUARTER_PS);
            if (sending) begin
                rxd    = symbol[7:4];
                rx_ctl = 1'b1;
                index++;
                if (index == length) begin
                    sending = 1'b0;
                    pending = 1'b0;
                    frames++;
                end
            end
        end
    end

endmodule
