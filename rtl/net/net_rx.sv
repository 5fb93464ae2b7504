// ===========================================================================
// net_rx.sv : RGMII frame receive, checks and ARP request parse
// ===========================================================================

module net_rx
    import net_pkg::crc32_byte;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic [3:0]  rxd_rise,
    input  logic [3:0]  rxd_fall,
    input  logic        rxctl_rise,
    input  logic        rxctl_fall,

    input  logic [47:0] own_mac,
    input  logic [31:0] own_ip,

    output logic        request_valid,
    output logic [47:0] request_mac,
    output logic [31:0] request_ip,
    input  logic        request_busy,
    input  logic        request_lost,

    output logic        evt_frame,
    output logic        evt_fcs_error,
    output logic        evt_drop,
    output logic        evt_arp_request,

    output logic        link,
    output logic        duplex,
    output logic [1:0]  speed
);

    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
    localparam int          MIN_BYTES   = 64;
    localparam int          MAX_BYTES   = 1518;

    typedef enum logic [2:0] {
        STATE_WAIT,
        STATE_IDLE,
        STATE_PREAMBLE,
        STATE_FRAME,
        STATE_DISCARD
    } state_t;

    // ---------------------------------------------------------------------
    // Input registers
    // ---------------------------------------------------------------------

    logic [7:0] data;
    logic       valid;
    logic       error;
    logic       preamble_byte;
    logic       delimiter_byte;

    // RX_DV resets high, so the wait after a reset ends only on a sampled low
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data  <= '0;
            valid <= 1'b1;
            error <= 1'b0;
        end else begin
            data  <= {rxd_fall, rxd_rise};
            valid <= rxctl_rise;
            error <= rxctl_rise ^ rxctl_fall;
        end
    end

    // The input registers sit beside the pins, far from the frame state, so
    // the preamble and delimiter bytes are decoded before them. Each flag
    // also requires RX_DV high and RX_ER low.
    always_ff @(posedge clk) begin
        preamble_byte  <= rxctl_rise && rxctl_fall && {rxd_fall, rxd_rise} == 8'h55;
        delimiter_byte <= rxctl_rise && rxctl_fall && {rxd_fall, rxd_rise} == 8'hD5;
    end

    // ---------------------------------------------------------------------
    // In-band status
    // ---------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link   <= 1'b0;
            speed  <= 2'b00;
            duplex <= 1'b0;
        end else if (!valid && !error) begin
            link   <= data[0];
            speed  <= data[2:1];
            duplex <= data[3];
        end
    end

    // ---------------------------------------------------------------------
    // Frame delimiting
    // ---------------------------------------------------------------------

    state_t      state;
    logic [10:0] count;
    logic [31:0] crc;
    logic        ending;
    logic        bad_start;

    wire in_frame = state == STATE_FRAME && valid;

    // After a reset the path waits for RX_DV low, so that it never starts
    // inside a frame.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= STATE_WAIT;
            ending    <= 1'b0;
            bad_start <= 1'b0;
        end else begin
            ending    <= 1'b0;
            bad_start <= 1'b0;
            case (state)
                STATE_WAIT: if (!valid) state <= STATE_IDLE;
                STATE_IDLE: begin
                    if (preamble_byte) state <= STATE_PREAMBLE;
                    else if (valid)    state <= STATE_DISCARD;
                end
                STATE_PREAMBLE: begin
                    if (!valid) begin
                        state     <= STATE_IDLE;
                        bad_start <= 1'b1;
                    end else if (delimiter_byte) begin
                        state <= STATE_FRAME;
                    end else if (!preamble_byte) begin
                        state <= STATE_DISCARD;
                    end
                end
                STATE_FRAME: if (!valid) begin
                    state  <= STATE_IDLE;
                    ending <= 1'b1;
                end
                default: if (!valid) begin
                    state     <= STATE_IDLE;
                    bad_start <= 1'b1;
                end
            endcase
        end
    end

    // ---------------------------------------------------------------------
    // Byte decode
    // ---------------------------------------------------------------------

    // The delimiter clears the frame state. Every later byte with RX_DV is
    // counted, its offset in 'count', and run through the CRC. Each byte is
    // decoded into registers first, and the frame state takes it one cycle
    // later. Every decoded offset but the last is below 64, which 'head'
    // flags, so the decode reads only the low six bits of the count.
    wire frame_start = state == STATE_PREAMBLE && delimiter_byte;
    wire [5:0] low   = count[5:0];
    logic      head;

    logic       check;
    logic [7:0] expected;
    logic [7:0] own_mac_byte;

    always_comb begin
        case (count[2:0])
            3'd0:    own_mac_byte = own_mac[47:40];
            3'd1:    own_mac_byte = own_mac[39:32];
            3'd2:    own_mac_byte = own_mac[31:24];
            3'd3:    own_mac_byte = own_mac[23:16];
            3'd4:    own_mac_byte = own_mac[15:8];
            default: own_mac_byte = own_mac[7:0];
        endcase
    end

    // EtherType, ARP header and operation, then the target IP. The field
    // flag is decoded apart from the byte, from the offset bits alone, and
    // the byte is left open outside the fields, since it is compared only
    // with the flag set.
    wire arp_header = low[5:2] == 4'd3 || low[5:2] == 4'd4 || low[5:1] == 5'd10;
    wire arp_target = low[5:1] == 5'd19 || low[5:1] == 5'd20;

    logic [7:0] own_ip_byte;

    always_comb begin
        case ({low[3], low[0]})
            2'b00:   own_ip_byte = own_ip[31:24];
            2'b01:   own_ip_byte = own_ip[23:16];
            2'b10:   own_ip_byte = own_ip[15:8];
            default: own_ip_byte = own_ip[7:0];
        endcase
    end

    always_comb begin
        check = head && (arp_header || arp_target);
        if (low[5]) begin
            expected = own_ip_byte;
        end else begin
            case (low)
                6'd12:   expected = 8'h08;
                6'd13:   expected = 8'h06;
                6'd15:   expected = 8'h01;
                6'd16:   expected = 8'h08;
                6'd18:   expected = 8'h06;
                6'd19:   expected = 8'h04;
                6'd21:   expected = 8'h01;
                default: expected = 8'h00;
            endcase
        end
    end

    logic        first;
    logic        take;
    logic [7:0]  byte_data;
    logic        byte_error;
    logic [7:0]  byte_mac;
    logic [7:0]  byte_expected;
    logic        byte_check;
    logic        byte_destination;
    logic        byte_sender_mac;
    logic        byte_sender_ip;
    logic        byte_minimum;
    logic        byte_maximum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            head  <= 1'b1;
            first <= 1'b0;
            take  <= 1'b0;
        end else begin
            first <= frame_start;
            take  <= in_frame;
            if (frame_start)                       count <= '0;
            else if (in_frame && count != '1)      count <= count + 1'b1;

            // The count passes 63 before it can saturate, so 'head' is
            // already clear whenever the count holds.
            if (frame_start)                       head <= 1'b1;
            else if (in_frame && low == 6'h3F)     head <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        byte_data        <= data;
        byte_error       <= error;
        byte_mac         <= own_mac_byte;
        byte_expected    <= expected;
        byte_check       <= check;
        byte_destination <= head && low[5:3] == 3'd0 && !(low[2] && low[1]);
        byte_sender_mac  <= head && (low[5:1] == 5'b01011 || low[5:2] == 4'b0110);
        byte_sender_ip   <= head && low[5:2] == 4'b0111;
        byte_minimum     <= head && low == 6'(MIN_BYTES - 1);
        byte_maximum     <= count == 11'(MAX_BYTES);
    end

    // ---------------------------------------------------------------------
    // Length, CRC and field checks
    // ---------------------------------------------------------------------

    logic long_enough;
    logic too_long;
    logic line_error;
    logic to_own;
    logic to_all;
    logic arp_match;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc         <= '1;
            long_enough <= 1'b0;
            too_long    <= 1'b0;
            line_error  <= 1'b0;
            to_own      <= 1'b0;
            to_all      <= 1'b0;
            arp_match   <= 1'b0;
        end else if (first) begin
            crc         <= '1;
            long_enough <= 1'b0;
            too_long    <= 1'b0;
            line_error  <= 1'b0;
            to_own      <= 1'b1;
            to_all      <= 1'b1;
            arp_match   <= 1'b1;
        end else if (take) begin
            crc <= crc32_byte(crc, byte_data);
            if (byte_minimum) long_enough <= 1'b1;
            if (byte_maximum) too_long    <= 1'b1;
            if (byte_error)   line_error  <= 1'b1;
            if (byte_destination) begin
                if (byte_data != byte_mac) to_own <= 1'b0;
                if (byte_data != 8'hFF)    to_all <= 1'b0;
            end
            if (byte_check && byte_data != byte_expected) arp_match <= 1'b0;
        end
    end

    logic [47:0] sender_mac;
    logic [31:0] sender_ip;

    always_ff @(posedge clk) begin
        if (take && byte_sender_mac) sender_mac <= {sender_mac[39:0], byte_data};
        if (take && byte_sender_ip)  sender_ip  <= {sender_ip[23:0], byte_data};
    end

    // ---------------------------------------------------------------------
    // Judgement
    // ---------------------------------------------------------------------

    // The last byte reaches the frame state in the cycle in which RX_DV is
    // seen low. The residue is compared in the cycle after, and the frame is
    // judged one cycle later. The next delimiter is at least two bytes away,
    // so the frame state is still intact.
    logic residue_ok;
    logic judge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residue_ok <= 1'b0;
            judge      <= 1'b0;
        end else begin
            residue_ok <= crc == CRC_RESIDUE;
            judge      <= ending;
        end
    end

    wire runt      = !long_enough;
    wire fcs_bad   = line_error || !residue_ok;
    wire addressed = to_own || to_all;
    wire good      = judge && !runt && !too_long && !fcs_bad && addressed;
    wire answer    = good && arp_match && !request_busy;
    wire refused   = good && arp_match && request_busy;
    wire dropped   = (judge && (runt || too_long)) || refused;

    // RX_DROPS takes frame drops and lost crossing events, which can meet
    // in one cycle, so one of them is owed to the next cycle.
    logic [1:0] drops_owed;

    wire [1:0] drops_total = 2'(dropped) + 2'(request_lost) + drops_owed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_frame       <= 1'b0;
            evt_fcs_error   <= 1'b0;
            evt_drop        <= 1'b0;
            evt_arp_request <= 1'b0;
            request_valid   <= 1'b0;
            drops_owed      <= '0;
        end else begin
            evt_frame       <= good;
            evt_fcs_error   <= bad_start || (judge && !runt && !too_long && fcs_bad);
            evt_drop        <= drops_total != 2'd0;
            evt_arp_request <= answer;
            request_valid   <= answer;
            drops_owed      <= (drops_total != 2'd0) ? drops_total - 1'b1 : 2'd0;
        end
    end

    assign request_mac = sender_mac;
    assign request_ip  = sender_ip;

endmodule
