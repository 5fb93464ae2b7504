// ===========================================================================
// host_read.sv : SDRAM block read for the host port
// ===========================================================================

module host_read
    import host_pkg::*;
#(
    parameter int TIMEOUT = 1024,
    parameter int PACE    = 320
) (
    // Host port side, clk_usb
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [23:0] start_address,
    input  logic [15:0] start_count,
    input  logic        sys_in_reset,
    output logic        answer,
    output logic [7:0]  answer_status,
    output logic        byte_valid,
    output logic [7:0]  byte_data,
    output logic        byte_last,
    input  logic        byte_ready,

    // SDRAM side, clk_sys
    input  logic        clk_sys,
    input  logic        sys_rst_n,
    input  logic        trace_running,
    input  logic        trace_arm,
    output logic        req_valid,
    input  logic        req_ready,
    output logic [18:0] req_addr,
    input  logic        rd_valid,
    input  logic [31:0] rd_data
);

    localparam int TW = $clog2(TIMEOUT);
    localparam int PW = $clog2(PACE);

    // Every FIFO entry carries the read's id and one of these kinds
    localparam logic [1:0] K_WORD   = 2'd0;
    localparam logic [1:0] K_LAST   = 2'd1;
    localparam logic [1:0] K_STATUS = 2'd2;
    localparam logic [1:0] K_END    = 2'd3;

    // Room granted to clk_sys, 15 bursts, so a credit count of four bits
    // never wraps onto the count used
    localparam logic [9:0] SPACE = 10'd480;

    function automatic logic [1:0] id_next(input logic [1:0] id);
        return {id[0], ~id[1]};
    endfunction

    // ---------------------------------------------------------------------
    // Crossings
    // ---------------------------------------------------------------------

    logic        launch;
    logic        launch_busy;
    logic        launch_lost;
    logic        taken;
    logic        active;
    logic [3:0]  credit;
    logic        active_sync;
    logic [3:0]  credit_sync;
    logic [1:0]  bundle_id;
    logic [23:0] bundle_address;
    logic [15:0] bundle_count;

    logic        w_valid;
    logic        w_ready;
    logic [35:0] w_data;
    logic        fifo_valid;
    logic        fifo_ready;
    logic [35:0] fifo_data;

    cdc_pulse #(.TIMEOUT(TIMEOUT)) u_start (
        .src_clk   (clk),
        .src_rst_n (rst_n),
        .src_pulse (launch),
        .src_busy  (launch_busy),
        .src_lost  (launch_lost),
        .dst_clk   (clk_sys),
        .dst_rst_n (sys_rst_n),
        .dst_pulse (taken)
    );

    cdc_bit_sync #(.WIDTH(5)) u_level_sync (
        .clk   (clk_sys),
        .rst_n (sys_rst_n),
        .d     ({active, credit}),
        .q     ({active_sync, credit_sync})
    );

    cdc_fifo #(.DEPTH(512), .WIDTH(36)) u_fifo (
        .wclk    (clk_sys),
        .wrst_n  (sys_rst_n),
        .w_valid (w_valid),
        .w_ready (w_ready),
        .w_data  (w_data),
        .rclk    (clk),
        .rrst_n  (rst_n),
        .r_valid (fifo_valid),
        .r_ready (fifo_ready),
        .r_data  (fifo_data)
    );

    // ---------------------------------------------------------------------
    // FIFO output stage, clk_usb
    // ---------------------------------------------------------------------

    // The block RAM sits beside the SDRAM side and its output is slow, so
    // its words pass a stage of two registers before any decision reads
    // them. The FIFO is read while the spare register is free, which keeps
    // the response logic off the RAM's read enable as well.
    logic        r_valid;
    logic        r_ready;
    logic [35:0] r_data;
    logic        spare_valid;
    logic [35:0] spare_data;

    wire stage_take = fifo_valid && !spare_valid;
    wire stage_free = !r_valid || r_ready;

    assign fifo_ready = !spare_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid     <= 1'b0;
            spare_valid <= 1'b0;
        end else if (stage_free) begin
            r_valid     <= spare_valid || stage_take;
            spare_valid <= 1'b0;
        end else if (stage_take) begin
            spare_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_free)      r_data     <= spare_valid ? spare_data : fifo_data;
        else if (stage_take) spare_data <= fifo_data;
    end

    // ---------------------------------------------------------------------
    // Response side, clk_usb
    // ---------------------------------------------------------------------

    typedef enum logic [2:0] {U_IDLE, U_LAUNCH, U_STATUS, U_COUNT, U_WORDS, U_TRAILER} usb_state_t;

    usb_state_t    state;
    logic [1:0]    read_id;
    logic          read_ok;
    logic          ended;
    logic          drained;
    logic [7:0]    end_code;
    logic [15:0]   words_left;
    logic [1:0]    byte_index;
    logic [31:8]   word_hold;
    logic [9:0]    space;
    logic [TW-1:0] timer;

    wire [1:0] entry_kind = r_data[33:32];
    wire       entry_mine = r_valid && r_data[35:34] == read_id;
    wire       entry_word = entry_mine && !entry_kind[1];
    wire       collecting = (state == U_COUNT || state == U_WORDS) && read_ok && !ended && !drained;
    wire       expired    = timer == TW'(TIMEOUT - 1);

    // The first byte of a word takes the word out of the FIFO, so that an
    // early end never cuts a word in half.
    wire word_needed = state == U_WORDS && byte_index == 2'd0;
    wire word_ready  = word_needed && (ended || drained || entry_word);
    wire word_pop    = word_needed && collecting && entry_word && byte_ready;
    wire end_pop     = word_needed && collecting && entry_mine && entry_kind == K_END;
    wire [15:0] count_field = read_ok ? bundle_count : 16'd0;

    // The host port's start comes out of its address range check, so it is
    // registered before it loads the bundle. The address and count hold
    // until the response has been sent.
    logic start_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) start_held <= 1'b0;
        else        start_held <= start;
    end

    assign r_ready = !collecting || !entry_mine || word_pop || end_pop;

    always_comb begin
        byte_valid = 1'b0;
        byte_data  = 8'h00;
        byte_last  = 1'b0;
        case (state)
            U_COUNT: begin
                byte_valid = 1'b1;
                byte_data  = byte_index[0] ? count_field[15:8] : count_field[7:0];
                byte_last  = byte_index[0] && !read_ok;
            end
            U_WORDS: begin
                byte_valid = byte_index != 2'd0 || word_ready;
                case (byte_index)
                    2'd0:    byte_data = (ended || drained) ? 8'h00 : r_data[7:0];
                    2'd1:    byte_data = word_hold[15:8];
                    2'd2:    byte_data = word_hold[23:16];
                    default: byte_data = word_hold[31:24];
                endcase
            end
            U_TRAILER: begin
                byte_valid = 1'b1;
                byte_data  = end_code;
                byte_last  = 1'b1;
            end
            default: ;
        endcase
    end

    wire byte_taken = byte_valid && byte_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= U_IDLE;
            read_id        <= '0;
            read_ok        <= 1'b0;
            ended          <= 1'b0;
            drained        <= 1'b0;
            end_code       <= ST_OK;
            words_left     <= '0;
            byte_index     <= '0;
            word_hold      <= '0;
            space          <= '0;
            timer          <= '0;
            launch         <= 1'b0;
            active         <= 1'b0;
            credit         <= '0;
            bundle_id      <= '0;
            bundle_address <= '0;
            bundle_count   <= '0;
            answer         <= 1'b0;
            answer_status  <= ST_OK;
        end else begin
            launch <= 1'b0;
            answer <= 1'b0;

            if ((state == U_LAUNCH || state == U_STATUS || word_needed) && !word_ready)
                timer <= timer + 1'b1;
            else
                timer <= '0;

            case (state)
                // The bundle is loaded here and held until the next start,
                // which comes only after the handshake has completed.
                U_IDLE: if (start_held) begin
                    byte_index <= '0;
                    ended      <= 1'b0;
                    drained    <= 1'b0;
                    end_code   <= ST_OK;
                    if (sys_in_reset) begin
                        state         <= U_COUNT;
                        read_ok       <= 1'b0;
                        answer        <= 1'b1;
                        answer_status <= ST_IN_RESET;
                    end else begin
                        state          <= U_LAUNCH;
                        read_id        <= id_next(read_id);
                        bundle_id      <= id_next(read_id);
                        bundle_address <= start_address;
                        bundle_count   <= start_count;
                        words_left     <= start_count;
                        credit         <= '0;
                        space          <= SPACE;
                        active         <= 1'b1;
                    end
                end

                U_LAUNCH: begin
                    if (sys_in_reset || expired) begin
                        state         <= U_COUNT;
                        read_ok       <= 1'b0;
                        active        <= 1'b0;
                        answer        <= 1'b1;
                        answer_status <= sys_in_reset ? ST_IN_RESET : ST_TIMEOUT;
                    end else if (!launch_busy) begin
                        state  <= U_STATUS;
                        launch <= 1'b1;
                    end
                end

                U_STATUS: begin
                    if (entry_mine && entry_kind == K_STATUS) begin
                        state         <= U_COUNT;
                        read_ok       <= r_data[7:0] == ST_OK;
                        active        <= r_data[7:0] == ST_OK;
                        answer        <= 1'b1;
                        answer_status <= r_data[7:0];
                    end else if (sys_in_reset || expired || launch_lost) begin
                        state         <= U_COUNT;
                        read_ok       <= 1'b0;
                        active        <= 1'b0;
                        answer        <= 1'b1;
                        answer_status <= sys_in_reset ? ST_IN_RESET : ST_TIMEOUT;
                    end
                end

                U_COUNT: if (byte_taken) begin
                    byte_index <= byte_index + 1'b1;
                    if (byte_index[0]) begin
                        byte_index <= '0;
                        if (read_ok) state <= U_WORDS;
                        else         state <= U_IDLE;
                    end
                end

                U_WORDS: if (byte_taken) begin
                    byte_index <= byte_index + 1'b1;
                    if (byte_index == 2'd0) word_hold <= (ended || drained) ? 24'd0 : r_data[31:8];
                    if (byte_index == 2'd3) begin
                        words_left <= words_left - 1'b1;
                        if (words_left == 16'd1) state <= U_TRAILER;
                    end
                end

                U_TRAILER: if (byte_taken) state <= U_IDLE;

                default: state <= U_IDLE;
            endcase

            // Early ends, the first one wins. Either end withdraws the
            // read, so clk_sys stops requesting bursts.
            if (collecting) begin
                if (end_pop) begin
                    ended    <= 1'b1;
                    active   <= 1'b0;
                    end_code <= r_data[7:0];
                end else if (sys_in_reset) begin
                    ended    <= 1'b1;
                    active   <= 1'b0;
                    end_code <= ST_IN_RESET;
                end else if (word_needed && !word_ready && expired) begin
                    ended    <= 1'b1;
                    active   <= 1'b0;
                    end_code <= ST_TIMEOUT;
                end else if (word_pop && entry_kind == K_LAST) begin
                    drained  <= 1'b1;
                    active   <= 1'b0;
                end
            end

            // Credits, one burst of room at a time
            if (collecting) begin
                if (space >= 10'd32) begin
                    credit <= gray_next(credit);
                    space  <= space - 10'd32 + {9'd0, word_pop};
                end else begin
                    space  <= space + {9'd0, word_pop};
                end
            end
        end
    end

    // ---------------------------------------------------------------------
    // SDRAM side, clk_sys
    // ---------------------------------------------------------------------

    typedef enum logic [1:0] {S_IDLE, S_STATUS, S_READ, S_END} sys_state_t;

    sys_state_t    sys_state;
    logic          pending;
    logic [1:0]    next_id;
    logic [23:0]   next_address;
    logic [15:0]   next_count;
    logic [1:0]    sys_id;
    logic [18:0]   burst_addr;
    logic [11:0]   bursts_left;
    logic [4:0]    skip;
    logic          skipping;
    logic [15:0]   sys_words_left;
    logic          words_remain;
    logic          one_word;
    logic [3:0]    used;
    logic [5:0]    burst_words;
    logic [PW-1:0] pace;

    wire engine_idle = !req_valid && burst_words == '0;
    wire in_range    = rd_valid && !skipping && words_remain;
    wire push_word   = sys_state == S_READ && in_range;
    wire last_word   = push_word && one_word;
    wire [7:0] verdict = (trace_running || trace_arm) ? ST_BUSY : ST_OK;
    wire [11:0] bursts = 12'((17'(next_address[4:0]) + 17'(next_count) + 17'd31) >> 5);

    logic        entry_valid;
    logic [35:0] entry_data;

    always_comb begin
        entry_valid = 1'b0;
        entry_data  = {sys_id, K_WORD, rd_data};
        case (sys_state)
            S_STATUS: begin
                entry_valid = 1'b1;
                entry_data  = {sys_id, K_STATUS, 24'd0, verdict};
            end
            S_READ: begin
                entry_valid = push_word;
                entry_data  = {sys_id, last_word ? K_LAST : K_WORD, rd_data};
            end
            S_END: begin
                entry_valid = 1'b1;
                entry_data  = {sys_id, K_END, 24'd0, ST_BUSY};
            end
            default: ;
        endcase
    end

    // FIFO entry stage. Entries reach the FIFO from this register, so the
    // read data and the state decode never share a cycle with the FIFO's
    // pointer compare. A word finds the stage free, because the credits
    // keep room in the FIFO for every burst requested. Status and end
    // entries wait for it.
    wire entry_free = !w_valid || w_ready;

    always_ff @(posedge clk_sys or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            w_valid <= 1'b0;
            w_data  <= '0;
        end else if (entry_free) begin
            w_valid <= entry_valid;
            w_data  <= entry_data;
        end
    end

    // The start of a read is decided a cycle ahead in the same way. In
    // S_IDLE the engine stays idle and pending stays set, and a new bundle
    // taken in the acting cycle cancels the start, which is decided again.
    logic begin_due;
    logic request_due;

    wire begin_ok    = sys_state == S_IDLE && pending && !taken && engine_idle && !begin_due;
    wire begin_read  = begin_due && !taken;
    wire request_ok  = sys_state == S_READ && engine_idle && !request_due &&
                       bursts_left != '0 && pace == '0 && credit_sync != used;
    wire may_request = request_due && !pending && active_sync && !trace_arm;

    // A new request or a withdrawn one ends the read in progress. Its
    // bursts still complete and their words are dropped. The skip and word
    // counts carry their compares as flags, to keep the counters off the
    // path from rd_valid into the FIFO pointers.
    always_ff @(posedge clk_sys or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            sys_state      <= S_IDLE;
            pending        <= 1'b0;
            next_id        <= '0;
            next_address   <= '0;
            next_count     <= '0;
            sys_id         <= '0;
            burst_addr     <= '0;
            bursts_left    <= '0;
            skip           <= '0;
            skipping       <= 1'b0;
            sys_words_left <= '0;
            words_remain   <= 1'b0;
            one_word       <= 1'b0;
        end else begin
            if (taken) begin
                pending      <= 1'b1;
                next_id      <= bundle_id;
                next_address <= bundle_address;
                next_count   <= bundle_count;
            end

            // Counted when the request is raised, from registered terms
            if (may_request) begin
                burst_addr  <= burst_addr + 1'b1;
                bursts_left <= bursts_left - 1'b1;
            end

            if (push_word) begin
                sys_words_left <= sys_words_left - 1'b1;
                words_remain   <= !one_word;
                one_word       <= sys_words_left == 16'd2;
            end else if (sys_state == S_READ && rd_valid && skipping) begin
                skip     <= skip - 1'b1;
                skipping <= skip != 5'd1;
            end

            case (sys_state)
                S_IDLE: if (begin_read) begin
                    sys_state      <= S_STATUS;
                    pending        <= 1'b0;
                    sys_id         <= next_id;
                    burst_addr     <= next_address[23:5];
                    bursts_left    <= bursts;
                    skip           <= next_address[4:0];
                    skipping       <= next_address[4:0] != '0;
                    sys_words_left <= next_count;
                    words_remain   <= next_count != '0;
                    one_word       <= next_count == 16'd1;
                end

                S_STATUS: if (entry_free) begin
                    if (verdict == ST_OK) sys_state <= S_READ;
                    else                  sys_state <= S_IDLE;
                end

                S_READ: begin
                    if (last_word)                     sys_state <= S_IDLE;
                    else if (trace_arm)                sys_state <= S_END;
                    else if (pending || !active_sync)  sys_state <= S_IDLE;
                end

                S_END: if (entry_free) sys_state <= S_IDLE;

                default: sys_state <= S_IDLE;
            endcase
        end
    end

    // ---------------------------------------------------------------------
    // Burst requests
    // ---------------------------------------------------------------------

    // One burst at a time, at most one every PACE cycles and only with a
    // credit from clk_usb. A request once raised is held until taken.
    //
    // The decision is registered and acted on a cycle later, so the
    // counters and the credit compare never reach the request registers in
    // the same cycle. While the engine is idle its terms can only move
    // towards a request, except the three that end the read, and these are
    // checked again at the request. A due decision is never followed by
    // another, so a request is not raised twice.

    always_ff @(posedge clk_sys or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            begin_due   <= 1'b0;
            request_due <= 1'b0;
            req_valid   <= 1'b0;
            req_addr    <= '0;
            used        <= '0;
            burst_words <= '0;
            pace        <= '0;
        end else begin
            begin_due   <= begin_ok;
            request_due <= request_ok;

            if (pace != '0) pace <= pace - 1'b1;

            if (begin_read) used <= '0;

            if (may_request) begin
                req_valid <= 1'b1;
                req_addr  <= burst_addr;
            end else if (req_ready) begin
                req_valid   <= 1'b0;
                used        <= gray_next(used);
                burst_words <= 6'd32;
                pace        <= PW'(PACE - 1);
            end else if (rd_valid && burst_words != '0) begin
                burst_words <= burst_words - 1'b1;
            end
        end
    end

endmodule
