// ===========================================================================
// net_framer.sv : row records into segments and packet queue
// ===========================================================================

module net_framer
    import net_pkg::*;
#(
    parameter int WIDTH = 1280
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cfg_enable,

    input  logic        fifo_valid,
    output logic        fifo_ready,
    input  logic [35:0] fifo_data,

    output logic        buffer_we,
    output logic [11:0] buffer_wa,
    output logic [15:0] buffer_wd,

    output logic        queue_valid,
    output segment_t    queue_head,
    input  logic        queue_pop,

    output logic [15:0] rows_broken,
    output logic        evt_overrun
);

    localparam int CW      = $clog2(WIDTH + 1);
    localparam int SEGMENT = WIDTH / 2;

    initial begin
        if (WIDTH < 4 || WIDTH % 4 != 0 || 6 * SEGMENT > 4096)
            $fatal(1, "net_framer: WIDTH %0d is not a multiple of 4 up to 1364", WIDTH);
    end

    typedef enum logic [1:0] {
        EXPECT_HEAD,
        EXPECT_ROW,
        EXPECT_PIXELS,
        EXPECT_END
    } expect_t;

    expect_t       expect_kind;
    logic          half;
    logic [CW-1:0] word_count;
    logic [11:0]   write_pointer;
    logic [11:0]   commit_pointer;
    logic [31:0]   head_count;
    logic          same_frame;
    logic [9:0]    row_number;
    logic          open;
    logic [31:0]   open_count;
    logic [9:0]    next_row;

    // ---------------------------------------------------------------------
    // Packet queue
    // ---------------------------------------------------------------------

    segment_t   queue [4];
    logic [2:0] queue_read;
    logic [2:0] queue_write;
    logic       push;
    segment_t   push_entry;
    logic       pushed;
    segment_t   pushed_entry;

    logic       room_three;
    logic       room_four;

    wire [2:0] queue_used = queue_write - queue_read;
    wire       queue_take = queue_pop && queue_valid;
    wire [2:0] used_kept  = queue_write + {2'b00, pushed} - queue_read;

    // Entries are written a cycle after they are decided, and a slot is
    // kept for the one on its way. The two fill tests are registered from
    // the next pointers, so the decision sees flops only. The pop arrives
    // from the MAC, so the tests for either outcome are formed from local
    // flops and the pop only selects one.
    wire queue_free = pushed ? room_three : room_four;

    assign queue_valid = queue_used != 3'd0;
    assign queue_head  = queue[queue_read[1:0]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read  <= '0;
            queue_write <= '0;
            pushed      <= 1'b0;
            room_three  <= 1'b1;
            room_four   <= 1'b1;
        end else begin
            pushed     <= push;
            room_three <= queue_take ? (used_kept <= 3'd3) : (used_kept < 3'd3);
            room_four  <= queue_take ? (used_kept <= 3'd4) : (used_kept < 3'd4);
            if (queue_take) queue_read  <= queue_read + 1'b1;
            if (pushed)     queue_write <= queue_write + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        pushed_entry <= push_entry;
        if (pushed) queue[queue_write[1:0]] <= pushed_entry;
    end

    // ---------------------------------------------------------------------
    // Entry decode
    // ---------------------------------------------------------------------

    // The FIFO output comes straight from the slow SRAM output, so it is
    // caught every cycle by a register with no other load, which can sit
    // next to the block, and then lands in a second one. The FIFO is read
    // only when both are empty, at most every third cycle, which is still
    // faster than the bridge writes.
    logic        caught_valid;
    logic [35:0] caught;
    logic        landed;
    logic [35:0] landing;
    logic        entry_valid;
    logic [31:0] entry;
    logic        consume;
    logic        row_zero;
    logic        segment_last;
    logic        entry_pixels;
    logic        entry_end;
    logic        entry_row;
    logic        entry_head;
    logic        entry_match;
    logic        entry_broken;
    logic        entry_abort;
    logic        entry_lost;
    logic        entry_same;

    // An entry moves on only into an empty entry register, so the decode
    // does not drive the entry enables. The landing register fills at most
    // every third cycle, so this costs a cycle only after a wait for the
    // queue. The entry is decoded from the landing register as it moves,
    // which is exact because the record state changes only when an entry
    // is taken, so it holds from the move until the entry is consumed.
    wire move = landed && !entry_valid;

    assign fifo_ready = !landed && !caught_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            caught_valid <= 1'b0;
            landed       <= 1'b0;
            entry_valid  <= 1'b0;
        end else begin
            caught_valid <= fifo_ready && fifo_valid;
            landed       <= caught_valid || (landed && !move);
            if (move)         entry_valid <= 1'b1;
            else if (consume) entry_valid <= 1'b0;
        end
    end

    wire [3:0] kind = landing[35:32];

    wire pixels_ok  = kind == ENTRY_PIXELS && expect_kind == EXPECT_PIXELS;
    wire end_ok     = kind == ENTRY_END && expect_kind == EXPECT_END;
    wire row_ok     = kind == ENTRY_ROW && expect_kind == EXPECT_ROW;
    wire starts_ok  = expect_kind == EXPECT_HEAD &&
                      (kind == ENTRY_HEAD || kind == ENTRY_ABORT || kind == ENTRY_RESTART);

    // Any entry that breaks the record grammar closes the open frame, and a
    // stray entry outside a record is harmless only while no frame is open.
    wire fits      = pixels_ok || end_ok || row_ok || starts_ok;
    wire broken    = !fits && (expect_kind != EXPECT_HEAD || open);
    wire row_match = open && same_frame && landing[9:0] == next_row;

    // An ABORT entry closes the open frame whatever its count. It can be a
    // later frame than the aborted one only after refused entries, and that
    // frame is then lost as well.
    wire abort_open = broken || (row_ok && !row_match && open) ||
                      ((kind == ENTRY_ABORT || kind == ENTRY_RESTART) && open);

    always_ff @(posedge clk) begin
        caught <= fifo_data;
        if (caught_valid) landing <= caught;
        if (move) begin
            entry        <= landing[31:0];
            row_zero     <= landing[9:0] == 10'd0;
            entry_pixels <= pixels_ok;
            entry_end    <= end_ok;
            entry_row    <= row_ok;
            entry_head   <= kind == ENTRY_HEAD;
            entry_match  <= row_match;
            entry_broken <= broken;
            entry_abort  <= abort_open && open;
            entry_lost   <= (broken || (row_ok && !row_match)) && open;
            entry_same   <= landing[31:0] == open_count;
        end
    end

    wire [31:0] data = entry;

    wire segment_done = entry_pixels && half && segment_last;
    wire row_opens    = row_zero && cfg_enable;

    // Every entry except a pixel word inside a segment may push one queue
    // entry, so it waits for a free slot.
    wire may_push = !entry_pixels || segment_done;
    wire go       = entry_valid && (!may_push || queue_free);

    assign consume = go && (!entry_pixels || half);

    // Buffer writes are registered, so the decode stays off the SRAM pins.
    // A word is read at the earliest when its queue entry has reached the
    // MAC, several cycles after the write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) buffer_we <= 1'b0;
        else        buffer_we <= go && entry_pixels;
    end

    always_ff @(posedge clk) begin
        buffer_wa <= write_pointer;
        buffer_wd <= half ? data[31:16] : data[15:0];
    end

    // ---------------------------------------------------------------------
    // Queue entries
    // ---------------------------------------------------------------------

    // Queue entry fields
    assign push = go && (entry_abort || segment_done || entry_end);

    always_comb begin
        push_entry.abort_frame  = entry_abort;
        push_entry.end_of_frame = entry_end && data[0];
        push_entry.segment      = entry_end;
        push_entry.row          = row_number;
        push_entry.count        = open_count;
    end

    // ---------------------------------------------------------------------
    // Record state
    // ---------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_broken <= '0;
            evt_overrun <= 1'b0;
        end else begin
            evt_overrun <= go && entry_lost;
            if (entry_lost && go) rows_broken <= rows_broken + 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_kind    <= EXPECT_HEAD;
            half           <= 1'b0;
            word_count     <= '0;
            segment_last   <= 1'b0;
            write_pointer  <= '0;
            commit_pointer <= '0;
            head_count     <= '0;
            same_frame     <= 1'b0;
            row_number     <= '0;
            open           <= 1'b0;
            open_count     <= '0;
            next_row       <= '0;
        end else if (go) begin
            if (entry_pixels) begin
                half          <= !half;
                word_count    <= word_count + 1'b1;
                segment_last  <= word_count == CW'(SEGMENT - 2);
                write_pointer <= write_pointer + 1'b1;
                if (segment_done) commit_pointer <= write_pointer + 1'b1;
                if (half && word_count == CW'(WIDTH - 1)) expect_kind <= EXPECT_END;
            end else begin
                half         <= 1'b0;
                word_count   <= '0;
                segment_last <= 1'b0;

                // A cut record gives back its uncommitted words
                if (entry_broken) begin
                    write_pointer <= commit_pointer;
                    expect_kind   <= EXPECT_HEAD;
                end
                if (entry_abort) open <= 1'b0;

                if (entry_end) begin
                    commit_pointer <= write_pointer;
                    next_row       <= next_row + 1'b1;
                    expect_kind    <= EXPECT_HEAD;
                    if (data[0]) open <= 1'b0;
                end

                if (entry_row) begin
                    row_number  <= data[9:0];
                    expect_kind <= EXPECT_HEAD;
                    if (entry_match) begin
                        expect_kind <= EXPECT_PIXELS;
                    end else if (row_opens) begin
                        open        <= 1'b1;
                        open_count  <= head_count;
                        next_row    <= '0;
                        expect_kind <= EXPECT_PIXELS;
                    end
                end

                if (entry_head) begin
                    head_count  <= data;
                    same_frame  <= entry_same;
                    expect_kind <= EXPECT_ROW;
                end
            end
        end
    end

endmodule
