// ===========================================================================
// capture.sv : sensor capture and word packing, pixel domain
// ===========================================================================

module capture
    import bridge_pkg::capture_word_t;
#(
    parameter int LINE_TIMEOUT = 6400
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [7:0]  pix_d,
    input  logic        pix_lv,
    input  logic        pix_fv,

    input  logic [10:0] cfg_width,
    input  logic [9:0]  cfg_height,

    input  logic        resync_req,
    output logic        resync_ack,
    output logic        presence,
    output logic        alive,
    output logic        stalled,

    output logic        fifo_valid,
    input  logic        fifo_ready,
    output logic [35:0] fifo_data,

    output logic        in_frame,
    output logic        resync,
    output logic        evt_frame,
    output logic        evt_bad,
    output logic        evt_overrun
);

    // ---------------------------------------------------------------------
    // Presence toggle and resynchronization request
    // ---------------------------------------------------------------------

    logic [7:0] divider;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divider  <= '0;
            presence <= 1'b0;
            alive    <= 1'b0;
        end else begin
            divider  <= divider + 1'b1;
            presence <= presence ^ (divider == 8'hFF);
            alive    <= 1'b1;
        end
    end

    // The request synchronizer resets high, so the capture leaves its own
    // reset waiting for a frame start that clk_sys has released.
    cdc_bit_sync #(.RESET_VALUE(1'b1)) u_resync_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (resync_req),
        .q     (resync)
    );

    assign resync_ack = resync;

    // ---------------------------------------------------------------------
    // Frame and line checks
    // ---------------------------------------------------------------------

    typedef enum logic [1:0] {WAIT_LOW, WAIT_RISE, FRAME, SKIP} state_t;

    state_t      state;
    logic        fv_prev;
    logic        lv_prev;
    logic [10:0] pixel;
    logic [9:0]  line;
    logic        first_word;
    logic [23:0] packed_low;
    logic        marker_pending;
    logic        marker_bad;

    wire line_ends   = lv_prev && !(pix_lv && pix_fv);
    wire line_short  = line_ends && pixel != cfg_width;
    wire line_start  = pix_fv && pix_lv && !lv_prev;
    wire too_many    = line_start && line == cfg_height;
    wire too_long    = pix_fv && pix_lv && pixel == cfg_width;
    wire frame_ends  = !pix_fv;
    wire lines_wrong = frame_ends && (line + 10'(line_ends) != cfg_height);

    wire word_due    = state == FRAME && pix_fv && pix_lv && !too_many && !too_long &&
                       pixel[1:0] == 2'd3;
    wire word_lost   = word_due && (marker_pending || !fifo_ready);
    wire malformed   = state == FRAME &&
                       (line_short || too_many || too_long || lines_wrong || word_lost);

    // ---------------------------------------------------------------------
    // End markers
    // ---------------------------------------------------------------------

    // A marker that meets a full FIFO waits for it. A pixel word due in the
    // same cycle is lost, which ends that frame too.
    wire end_good   = state == FRAME && frame_ends && !malformed;
    wire marker_due = end_good || malformed || (state == FRAME && resync);
    wire marker_out = marker_pending && fifo_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_pending <= 1'b0;
            marker_bad     <= 1'b0;
        end else if (marker_due) begin
            marker_pending <= 1'b1;
            marker_bad     <= !end_good || resync;
        end else if (marker_out) begin
            marker_pending <= 1'b0;
        end
    end

    // ---------------------------------------------------------------------
    // Frame state
    // ---------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= WAIT_LOW;
            fv_prev    <= 1'b0;
            lv_prev    <= 1'b0;
            pixel      <= '0;
            line       <= '0;
            first_word <= 1'b0;
            packed_low <= '0;
        end else begin
            fv_prev <= pix_fv;
            lv_prev <= pix_lv && pix_fv;

            if (resync) begin
                state <= WAIT_LOW;
            end else begin
                case (state)
                    WAIT_LOW:  if (!pix_fv) state <= WAIT_RISE;
                    WAIT_RISE: if (pix_fv && !fv_prev) begin
                        state      <= FRAME;
                        line       <= '0;
                        first_word <= 1'b1;
                    end
                    FRAME: begin
                        if (malformed)       state <= frame_ends ? WAIT_RISE : SKIP;
                        else if (frame_ends) state <= WAIT_RISE;
                    end
                    SKIP: if (frame_ends) state <= WAIT_RISE;
                endcase
            end

            // Pixel and line counters
            if (pix_lv && pix_fv) begin
                pixel <= pixel + 1'b1;
                case (pixel[1:0])
                    2'd0:    packed_low[7:0]   <= pix_d;
                    2'd1:    packed_low[15:8]  <= pix_d;
                    2'd2:    packed_low[23:16] <= pix_d;
                    default: ;
                endcase
            end else begin
                pixel <= '0;
            end
            if (line_ends) line <= line + 1'b1;
            if (word_due && !word_lost) first_word <= 1'b0;
        end
    end

    // ---------------------------------------------------------------------
    // Line watch
    // ---------------------------------------------------------------------

    // Lines are expected from a frame start until the programmed count has
    // been seen, whatever becomes of FV, so a cable pulled mid-frame shows
    // up as lines that stop.
    localparam int TW = $clog2(LINE_TIMEOUT + 1);

    logic          expecting;
    logic [TW-1:0] idle;

    wire frame_opens = state == WAIT_RISE && !resync && pix_fv && !fv_prev;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expecting <= 1'b0;
            idle      <= '0;
            stalled   <= 1'b0;
        end else begin
            if (resync) begin
                expecting <= 1'b0;
            end else if (frame_opens) begin
                expecting <= 1'b1;
            end else if (line_ends && line + 1'b1 >= cfg_height) begin
                expecting <= 1'b0;
            end

            if (frame_opens || line_start)  idle <= '0;
            else if (idle != TW'(LINE_TIMEOUT)) idle <= idle + 1'b1;

            stalled <= expecting && !resync && !frame_opens && idle == TW'(LINE_TIMEOUT);
        end
    end

    // ---------------------------------------------------------------------
    // FIFO words
    // ---------------------------------------------------------------------

    capture_word_t word;

    always_comb begin
        word       = '0;
        fifo_valid = 1'b0;
        if (marker_out) begin
            fifo_valid     = 1'b1;
            word.bad       = marker_bad;
            word.frame_end = 1'b1;
        end else if (word_due && !malformed) begin
            fifo_valid       = 1'b1;
            word.line_end    = pixel == cfg_width - 11'd1;
            word.frame_start = first_word;
            word.data        = {pix_d, packed_low};
        end
    end

    assign fifo_data = word;

    // ---------------------------------------------------------------------
    // Status and events
    // ---------------------------------------------------------------------

    assign in_frame    = state == FRAME;
    assign evt_frame   = frame_opens;
    assign evt_bad     = marker_due && (!end_good || resync);
    assign evt_overrun = word_lost;

endmodule
