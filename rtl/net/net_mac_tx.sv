// ===========================================================================
// net_mac_tx.sv : packet scheduling, headers, CRC-32 and byte stream
// ===========================================================================

module net_mac_tx
    import net_pkg::*;
#(
    parameter int WIDTH = 1280
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        cfg_enable,
    input  logic [47:0] cfg_mac,
    input  logic [31:0] cfg_ip,
    input  logic [47:0] cfg_dest_mac,
    input  logic [31:0] cfg_dest_ip,
    input  logic [15:0] cfg_udp_source,
    input  logic [15:0] cfg_udp_dest,

    input  logic        queue_valid,
    input  segment_t    queue_head,
    output logic        queue_pop,

    input  logic        status_due,
    input  snapshot_t   status_snapshot,
    input  logic [15:0] status_link_flags,
    input  logic [15:0] rows_broken,
    output logic        status_taken,

    input  logic        reply_valid,
    input  logic [47:0] reply_mac,
    input  logic [31:0] reply_ip,
    output logic        reply_pop,

    output logic        buffer_re,
    output logic [11:0] buffer_ra,
    input  logic [15:0] buffer_rd,

    output logic        tx_en,
    output logic [7:0]  tx_data,

    output logic        evt_packet,
    output logic        evt_pair_forwarded,
    output logic        evt_abort_sent,
    output logic        evt_status_packet,
    output logic        evt_arp_reply
);

    localparam int SEGMENT     = WIDTH / 2;
    localparam int DATA_BYTES  = 2 * SEGMENT;
    localparam int FIXED_BYTES = HEADER_BYTES + STATUS_BYTES;
    localparam int FIXED_WORDS = (FIXED_BYTES + 7) / 8;
    localparam int ARP_WORDS   = 5;

    // Untagged frames of at most 1,518 bytes with the FCS
    initial begin
        if (WIDTH < 4 || WIDTH % 4 != 0 || HEADER_BYTES + DATA_BYTES > 1514)
            $fatal(1, "net_mac_tx: WIDTH %0d is not a multiple of 4 up to 1456", WIDTH);
    end

    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_PREAMBLE,
        PHASE_FRAME,
        PHASE_FCS,
        PHASE_GAP
    } phase_t;

    typedef enum logic [1:0] {
        OUT_IDLE,
        OUT_PREAMBLE,
        OUT_FRAME,
        OUT_FCS
    } out_t;

    phase_t      phase;
    logic [10:0] count;
    logic [10:0] frame_second_last;
    logic        last_next;
    logic        is_data;
    logic        is_abort;
    logic        is_status;
    logic        is_arp;
    logic        end_of_frame;
    logic [15:0] next_identification;
    logic [31:0] frames_forwarded;
    logic [15:0] frames_aborted;

    // Fields held for one packet
    logic [47:0] dst_mac;
    logic [47:0] src_mac;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [15:0] ip_length;
    logic [15:0] udp_length;
    logic [15:0] identification;
    logic [15:0] checksum;
    logic [31:0] trigger_count;
    logic [9:0]  row;
    logic        segment;
    logic [15:0] first_column;
    logic [15:0] pixel_count;
    logic [8*STATUS_BYTES-1:0] status_payload;

    // ---------------------------------------------------------------------
    // Packet choice
    // ---------------------------------------------------------------------

    // The requests are registered, because the packet is chosen in the
    // idle cycle that also ends the gap. Neither can fall before it is
    // taken, except by cfg_enable, which is then a cycle late.
    logic want_status;
    logic want_queue;
    logic want_arp;
    logic wanted;

    wire pick_status = want_status;
    wire pick_queue  = !want_status && want_queue;
    wire pick_arp    = !want_status && !want_queue && want_arp;
    wire pick_data   = pick_queue && !queue_head.abort_frame;

    wire idle        = phase == PHASE_IDLE;
    wire take_status = idle && pick_status;
    wire take_queue  = idle && pick_queue;
    wire take_arp    = idle && pick_arp;
    wire start       = idle && wanted;

    assign status_taken = take_status;
    assign reply_pop    = take_arp;

    // The queue head is popped a cycle after it is taken, so that the
    // choice and the framer's fill flags fall in separate cycles. The head
    // has been read by then, and the next choice is a packet later. Any
    // request is also registered as one flag, which leaves the start a
    // single gate after the phase.
    wire next_status = status_due && cfg_enable && !status_taken;
    wire next_queue  = queue_valid && !take_queue && !queue_pop;
    wire next_arp    = reply_valid && cfg_enable && !reply_pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            want_status <= 1'b0;
            want_queue  <= 1'b0;
            want_arp    <= 1'b0;
            wanted      <= 1'b0;
            queue_pop   <= 1'b0;
        end else begin
            want_status <= next_status;
            want_queue  <= next_queue;
            want_arp    <= next_arp;
            wanted      <= next_status || next_queue || next_arp;
            queue_pop   <= take_queue;
        end
    end

    // The fields follow the packet that would be chosen in every idle
    // cycle, which leaves them the values of the cycle that starts the
    // packet, as an enable on start would, and keeps the packet choice off
    // the enables of the field flops.
    always_ff @(posedge clk) begin
        if (idle) begin
            dst_mac        <= pick_arp ? reply_mac : cfg_dest_mac;
            src_mac        <= cfg_mac;
            src_ip         <= cfg_ip;
            dst_ip         <= pick_arp ? reply_ip : cfg_dest_ip;
            src_port       <= cfg_udp_source;
            dst_port       <= cfg_udp_dest;
            identification <= next_identification;
            trigger_count  <= pick_status ? status_snapshot.trigger_count : queue_head.count;
            row            <= pick_data ? queue_head.row : 10'd0;
            segment        <= pick_data && queue_head.segment;
            first_column   <= (pick_data && queue_head.segment) ? 16'(SEGMENT) : 16'd0;
            pixel_count    <= pick_data ? 16'(SEGMENT) : 16'd0;

            if (pick_data) begin
                ip_length  <= 16'(44 + DATA_BYTES);
                udp_length <= 16'(24 + DATA_BYTES);
            end else if (pick_queue) begin
                ip_length  <= 16'd44;
                udp_length <= 16'd24;
            end else begin
                ip_length  <= 16'(44 + STATUS_BYTES);
                udp_length <= 16'(24 + STATUS_BYTES);
            end

            // Zero outside a status packet, which also gives the abort
            // packet its padding
            status_payload <= '0;
            if (pick_status)
                status_payload <= {status_snapshot.flags, status_link_flags,
                                   status_snapshot.losses_left, status_snapshot.losses_right,
                                   status_snapshot.drops_left, status_snapshot.drops_right,
                                   status_snapshot.untagged_left, status_snapshot.untagged_right,
                                   status_snapshot.pairs_passed,
                                   frames_forwarded, frames_aborted, rows_broken};
        end
    end

    // ---------------------------------------------------------------------
    // Byte sequence
    // ---------------------------------------------------------------------

    // The end of each phase is decoded a cycle early into 'last', so the
    // counter compare stays off the counter's own path.
    logic last;

    always_comb begin
        case (phase)
            PHASE_PREAMBLE: last_next = count == 11'd6;
            PHASE_FRAME:    last_next = count == frame_second_last;
            PHASE_FCS:      last_next = count == 11'd2;
            PHASE_GAP:      last_next = count == 11'(GAP_BYTES - 3);
            default:        last_next = 1'b0;
        endcase
    end

    // The packet's kind and length are loaded when it starts and read only
    // while it runs, so they need no reset. A start falls in an idle cycle,
    // so the picks stand for the takes.
    wire pick_abort = pick_queue && queue_head.abort_frame;

    always_ff @(posedge clk) begin
        if (start) begin
            is_data      <= pick_data;
            is_abort     <= pick_abort;
            is_status    <= pick_status;
            is_arp       <= pick_arp;
            end_of_frame <= pick_data && queue_head.end_of_frame;
            if (pick_data)                   frame_second_last <= 11'(HEADER_BYTES + DATA_BYTES - 2);
            else if (pick_abort || pick_arp) frame_second_last <= 11'(MIN_FRAME - 2);
            else                             frame_second_last <= 11'(FIXED_BYTES - 2);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase               <= PHASE_IDLE;
            count               <= '0;
            last                <= 1'b0;
            next_identification <= '0;
            frames_forwarded    <= '0;
            frames_aborted      <= '0;
            evt_packet          <= 1'b0;
            evt_pair_forwarded  <= 1'b0;
            evt_abort_sent      <= 1'b0;
            evt_status_packet   <= 1'b0;
            evt_arp_reply       <= 1'b0;
        end else begin
            evt_packet         <= 1'b0;
            evt_pair_forwarded <= 1'b0;
            evt_abort_sent     <= 1'b0;
            evt_status_packet  <= 1'b0;
            evt_arp_reply      <= 1'b0;
            count <= (last || phase == PHASE_IDLE) ? '0 : count + 1'b1;
            last  <= last_next;
            case (phase)
                PHASE_IDLE: if (start) begin
                    phase <= PHASE_PREAMBLE;
                    if (!pick_arp) next_identification <= next_identification + 1'b1;
                end
                PHASE_PREAMBLE: if (last) phase <= PHASE_FRAME;
                PHASE_FRAME:    if (last) phase <= PHASE_FCS;
                PHASE_FCS: if (last) begin
                    phase              <= PHASE_GAP;
                    evt_packet         <= is_data;
                    evt_pair_forwarded <= is_data && end_of_frame;
                    evt_abort_sent     <= is_abort;
                    evt_status_packet  <= is_status;
                    evt_arp_reply      <= is_arp;
                    if (is_data && end_of_frame) frames_forwarded <= frames_forwarded + 1'b1;
                    if (is_abort)                frames_aborted   <= frames_aborted + 1'b1;
                end
                // The idle cycle that follows is the last byte of the gap
                default: if (last) phase <= PHASE_IDLE;
            endcase
        end
    end

    // ---------------------------------------------------------------------
    // IPv4 header checksum
    // ---------------------------------------------------------------------

    // The seven header words are summed one a cycle from the packet start,
    // then folded twice, before the checksum is sent at frame offset 24.
    // Each word is registered before the adder, so the select and the carry
    // chain fall in separate cycles.
    logic [3:0]  step;
    logic [15:0] term;
    logic [15:0] addend;
    logic [18:0] sum;
    logic [16:0] fold;

    always_comb begin
        case (step[2:0])
            3'd0:    term = IP_CONSTANT_SUM;
            3'd1:    term = ip_length;
            3'd2:    term = identification;
            3'd3:    term = src_ip[31:16];
            3'd4:    term = src_ip[15:0];
            3'd5:    term = dst_ip[31:16];
            3'd6:    term = dst_ip[15:0];
            default: term = 16'h0000;
        endcase
    end

    always_ff @(posedge clk) begin
        if (idle)                              step <= '0;
        else if (step != 4'd15)                step <= step + 1'b1;

        addend <= term;
        if (idle)                              sum <= '0;
        else if (step != 4'd0 && step < 4'd8)  sum <= sum + 19'(addend);

        if (step == 4'd8)                      fold     <= 17'(sum[15:0]) + 17'(sum[18:16]);
        if (step == 4'd9)                      checksum <= ~(fold[15:0] + 16'(fold[16]));
    end

    // ---------------------------------------------------------------------
    // Payload reads
    // ---------------------------------------------------------------------

    // A word is read three cycles before its first byte and passes two
    // registers, the first of which has no other load and can sit next to
    // the SRAM. The SRAM output is slow and the four blocks are spread out.
    logic        reading;
    logic        in_payload;
    logic        read_issued;
    logic        fetch_done;
    logic [15:0] fetched;
    logic [15:0] word;

    wire read_now = reading && count[0];

    assign buffer_re = read_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading     <= 1'b0;
            in_payload  <= 1'b0;
            read_issued <= 1'b0;
            fetch_done  <= 1'b0;
            buffer_ra   <= '0;
        end else begin
            read_issued <= read_now;
            fetch_done  <= read_issued;
            if (read_now) buffer_ra <= buffer_ra + 1'b1;

            // Frame offsets 55 to 54 + DATA_BYTES read, 58 onwards send
            if (phase == PHASE_FRAME && is_data && count == 11'(HEADER_BYTES - 4))
                reading <= 1'b1;
            else if (count == 11'(HEADER_BYTES - 4 + DATA_BYTES))
                reading <= 1'b0;
            if (phase == PHASE_FRAME && is_data && count == 11'(HEADER_BYTES - 1))
                in_payload <= 1'b1;
            else if (count == 11'(HEADER_BYTES - 1 + DATA_BYTES))
                in_payload <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        fetched <= buffer_rd;
        if (fetch_done) word <= fetched;
    end

    // ---------------------------------------------------------------------
    // Frame bytes
    // ---------------------------------------------------------------------

    logic [7:0] flags;

    always_comb begin
        flags                    = '0;
        flags[FLAG_END_OF_FRAME] = end_of_frame;
        flags[FLAG_ABORT]        = is_abort;
        flags[FLAG_STATUS]       = is_status;
    end

    // Whole 8-byte words, the bytes after the status payload unused
    wire [64*FIXED_WORDS-1:0] fixed = {
        dst_mac, src_mac, 16'h0800,
        8'h45, 8'h00, ip_length, identification, 16'h4000, 8'd64, 8'd17, checksum, src_ip, dst_ip,
        src_port, dst_port, udp_length, 16'h0000,
        MAGIC, VERSION, flags, trigger_count, 6'b0, row, 7'b0, segment, 8'h00, first_column, pixel_count,
        status_payload, {8*(8*FIXED_WORDS-FIXED_BYTES){1'b0}}
    };

    // ARP reply, words 1 to 5 after the shared first word, then padding
    wire [64*ARP_WORDS-1:0] arp = {
        src_mac[31:0], 16'h0806, 16'h0001,
        16'h0800, 8'd6, 8'd4, 16'h0002, src_mac[47:32],
        src_mac[31:0], src_ip,
        dst_mac, dst_ip[31:16],
        dst_ip[15:0], 48'h0
    };

    // The fixed bytes are picked in two registered steps, word then byte,
    // from an offset that runs two cycles ahead of the frame offset. The
    // word is chosen by a one-hot register, which keeps the select short.
    // An ARP reply shares word 0 and then moves to its own one-hot register.
    logic [6:0]  ahead;
    logic        ahead_first;
    logic        ahead_lane;
    logic [FIXED_WORDS-1:0] word_hot;
    logic [ARP_WORDS-1:0]   arp_hot;
    logic [63:0] fixed_pick;
    logic [63:0] fixed_word;
    logic [2:0]  fixed_lane;
    logic [7:0]  fixed_byte;

    // At most one bit of word_hot and arp_hot together is set, so the words
    // are merged by AND-OR. A priority select of the 18 words was mapped to
    // a long LUT chain, the slowest clk_tx path.
    always_comb begin
        fixed_pick = '0;
        for (int i = 0; i < FIXED_WORDS; i++)
            fixed_pick |= {64{word_hot[i]}} & fixed[64*(FIXED_WORDS-1-i) +: 64];
        for (int i = 0; i < ARP_WORDS; i++)
            fixed_pick |= {64{arp_hot[i]}} & arp[64*(ARP_WORDS-1-i) +: 64];
    end

    // The word steps are decoded from the offset a cycle early, into
    // ahead_first (ahead is 0x7F) and ahead_lane (a word's last byte), so
    // that the counter's carry chain stays off the word registers. All of
    // them are held clear while the MAC is idle rather than cleared by the
    // start, which is the later signal, and the idle cycle that starts a
    // packet leaves them as the start did.
    always_ff @(posedge clk) begin
        ahead       <= idle ? 7'(-6) : ahead + 1'b1;
        ahead_first <= !idle && ahead == 7'h7E;
        ahead_lane  <= !idle && ahead[2:0] == 3'd6;

        if (idle) begin
            word_hot <= '0;
            arp_hot  <= '0;
        end else if (ahead_first) begin
            word_hot <= FIXED_WORDS'(1);
        end else if (ahead_lane) begin
            word_hot <= is_arp ? '0 : word_hot << 1;
            arp_hot  <= {arp_hot[ARP_WORDS-2:0], is_arp && word_hot[0]};
        end

        fixed_word <= fixed_pick;
        fixed_lane <= ahead[2:0];
        fixed_byte <= fixed_word[8*(7 - 32'(fixed_lane)) +: 8];
    end

`ifndef SYNTHESIS
    // The AND-OR above holds only while at most one word is selected. The
    // selects have no reset and are held clear while the MAC is idle. The
    // check reads a named vector, because Icarus evaluates $onehot0 of a
    // concatenation wrongly.
    wire [FIXED_WORDS+ARP_WORDS-1:0] word_selects = {word_hot, arp_hot};

    always_ff @(posedge clk) begin
        if (phase != PHASE_IDLE)
            assert ($onehot0(word_selects))
            else $error("net_mac_tx: word_hot %b and arp_hot %b select more than one header word",
                        word_hot, arp_hot);
    end
`endif

    logic [7:0] a_byte;
    out_t       a_kind;

    always_comb begin
        a_kind = OUT_IDLE;
        a_byte = 8'h00;
        case (phase)
            PHASE_PREAMBLE: begin
                a_kind = OUT_PREAMBLE;
                a_byte = (count == 11'd7) ? 8'hD5 : 8'h55;
            end
            PHASE_FRAME: begin
                a_kind = OUT_FRAME;
                if (in_payload) a_byte = count[0] ? word[7:0] : word[15:8];
                else            a_byte = fixed_byte;
            end
            PHASE_FCS: a_kind = OUT_FCS;
            default: ;
        endcase
    end

    // ---------------------------------------------------------------------
    // FCS and output
    // ---------------------------------------------------------------------

    out_t        b_kind;
    logic [7:0]  b_byte;
    logic [1:0]  b_index;
    logic [31:0] crc;

    // The byte, its index and the CRC are read only after a preamble, which
    // restarts the CRC, so only the kind and the outputs are reset.
    always_ff @(posedge clk) begin
        b_byte  <= a_byte;
        b_index <= count[1:0];
        case (b_kind)
            OUT_PREAMBLE: crc <= '1;
            OUT_FRAME:    crc <= crc32_byte(crc, b_byte);
            default: ;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_kind  <= OUT_IDLE;
            tx_en   <= 1'b0;
            tx_data <= '0;
        end else begin
            b_kind <= a_kind;
            tx_en  <= b_kind != OUT_IDLE;
            case (b_kind)
                OUT_PREAMBLE: tx_data <= b_byte;
                OUT_FRAME:    tx_data <= b_byte;
                OUT_FCS:      tx_data <= ~crc[8*b_index +: 8];
                default:      tx_data <= 8'h00;
            endcase
        end
    end

endmodule
