// ===========================================================================
// capture.sv : sensor capture and word packing, pixel domain
// ===========================================================================

module capture
    import bridge_pkg::capture_word_t;
#(
    parameter int WIDTH        = 1280,
    parameter int HEIGHT       = 800,
    parameter int LINE_TIMEOUT = 6400
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [7:0]  pix_d,
    input  logic        pix_lv,
    input  logic        pix_fv,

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
    // reset waiting for a frame start that clk_sys has released. Its third
    // stage matches the input stage below, so the request keeps its timing
    // against FV.
    cdc_bit_sync #(.STAGES(3), .RESET_VALUE(1'b1)) u_resync_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (resync_req),
        .q     (resync)
    );

    assign resync_ack = resync;

    // ---------------------------------------------------------------------
    // Input stage
    // ---------------------------------------------------------------------

    // D, LV and FV are registered once more next to the capture logic,
    // because the I/O registers sit at the edge of the device and their
    // outputs would otherwise cross it inside the frame checks.
    logic [7:0] in_d;
    logic       in_lv;
    logic       in_fv;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_d  <= '0;
            in_lv <= 1'b0;
            in_fv <= 1'b0;
        end else begin
            in_d  <= pix_d;
            in_lv <= pix_lv;
            in_fv <= pix_fv;
        end
    end

    // ---------------------------------------------------------------------
    // Frame and line checks
    // ---------------------------------------------------------------------

    typedef enum logic [1:0] {WAIT_LOW, WAIT_RISE, FRAME, SKIP} state_t;

    state_t      state;
    logic        fv_prev;
    logic        lv_prev;
    logic [10:0] pixel;
    logic [9:0]  line;
    logic [23:0] packed_low;
    logic        marker_pending;
    logic        marker_bad;
    logic        room;

    // Count compares, registered with the counters from their next values,
    // so that no compare lies in front of the frame decisions
    //   pixel_full  pixel = WIDTH
    //   pixel_last  pixel = WIDTH - 1
    //   line_full   line = HEIGHT
    //   line_last   line = HEIGHT - 1
    logic        pixel_full;
    logic        pixel_last;
    logic        line_full;
    logic        line_last;

    wire line_ends   = lv_prev && !(in_lv && in_fv);
    wire line_short  = line_ends && !pixel_full;
    wire line_start  = in_fv && in_lv && !lv_prev;
    wire too_many    = line_start && line_full;
    wire too_long    = in_fv && in_lv && pixel_full;
    wire frame_ends  = !in_fv;
    wire lines_wrong = frame_ends && !(line_ends ? line_last : line_full);

    // The frame start marker goes into the FIFO register in the cycle after
    // FV is seen high, so clk_sys times the frame from FV and not from its
    // first line. A frame whose marker finds the end marker before it still
    // waiting is skipped as malformed, as it could not be announced.
    wire frame_opens = state == WAIT_RISE && !resync && in_fv && !fv_prev;
    wire announced   = frame_opens && room && !marker_pending;
    wire unannounced = frame_opens && !announced;

    wire word_due    = state == FRAME && in_fv && in_lv && !too_many && !too_long &&
                       pixel[1:0] == 2'd3;
    wire word_lost   = word_due && (marker_pending || !room);
    wire malformed   = state == FRAME &&
                       (line_short || too_many || too_long || lines_wrong || word_lost);

    // ---------------------------------------------------------------------
    // End markers
    // ---------------------------------------------------------------------

    // A marker that finds no room waits for it. A pixel word that falls due
    // meanwhile is lost, which ends that frame too.
    wire end_good   = state == FRAME && frame_ends && !malformed;
    wire marker_due = end_good || malformed || (state == FRAME && resync);
    wire marker_out = marker_pending && room;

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
            pixel_full <= 11'(WIDTH) == 11'd0;
            pixel_last <= 11'(WIDTH - 1) == 11'd0;
            line       <= '0;
            line_full  <= 10'(HEIGHT) == 10'd0;
            line_last  <= 10'(HEIGHT - 1) == 10'd0;
            packed_low <= '0;
        end else begin
            fv_prev <= in_fv;
            lv_prev <= in_lv && in_fv;

            if (resync) begin
                state <= WAIT_LOW;
            end else begin
                case (state)
                    WAIT_LOW:  if (!in_fv) state <= WAIT_RISE;
                    WAIT_RISE: if (in_fv && !fv_prev) state <= state_t'(room && !marker_pending ? FRAME : SKIP);
                    FRAME: begin
                        if (malformed)       state <= state_t'(frame_ends ? WAIT_RISE : SKIP);
                        else if (frame_ends) state <= WAIT_RISE;
                    end
                    SKIP: if (frame_ends) state <= WAIT_RISE;
                endcase
            end

            // Pixel and line counters
            if (in_lv && in_fv) begin
                pixel      <= pixel + 1'b1;
                pixel_full <= pixel_last;
                pixel_last <= pixel == 11'(WIDTH - 2);
                case (pixel[1:0])
                    2'd0:    packed_low[7:0]   <= in_d;
                    2'd1:    packed_low[15:8]  <= in_d;
                    2'd2:    packed_low[23:16] <= in_d;
                    default: ;
                endcase
            end else begin
                pixel      <= '0;
                pixel_full <= 11'(WIDTH) == 11'd0;
                pixel_last <= 11'(WIDTH - 1) == 11'd0;
            end

            if (line_ends) begin
                line      <= line + 1'b1;
                line_full <= line_last;
                line_last <= line == 10'(HEIGHT - 2);
            end else if (frame_opens) begin
                line      <= '0;
                line_full <= 10'(HEIGHT) == 10'd0;
                line_last <= 10'(HEIGHT - 1) == 10'd0;
            end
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
            end else if (line_ends && line + 1'b1 >= 10'(HEIGHT)) begin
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

    // The FIFO is written from a register, so the path from the pin
    // registers to the block RAM is cut once. A word finds room when the
    // register is empty or drains in the same cycle. The register loads in
    // every cycle with room, which keeps the frame decisions out of its
    // enable. A word loaded without load is never valid.
    capture_word_t word;
    capture_word_t out_word;
    logic          out_valid;

    always_comb begin
        word = '0;
        if (marker_out) begin
            word.bad       = marker_bad;
            word.frame_end = 1'b1;
        end else if (frame_opens) begin
            word.frame_start = 1'b1;
            word.frame_end   = 1'b1;
        end else begin
            word.line_end = pixel_last;
            word.data     = {in_d, packed_low};
        end
    end

    wire load = marker_out || announced || (word_due && !malformed);

    assign room = !out_valid || fifo_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_word  <= '0;
        end else begin
            if (room) out_word <= word;
            out_valid <= load || (out_valid && !fifo_ready);
        end
    end

    assign fifo_valid = out_valid;
    assign fifo_data  = out_word;

    // ---------------------------------------------------------------------
    // Status and events
    // ---------------------------------------------------------------------

    // Registered, so each leaves on a flop, a cycle after its cause
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame    <= 1'b0;
            evt_frame   <= 1'b0;
            evt_bad     <= 1'b0;
            evt_overrun <= 1'b0;
        end else begin
            in_frame    <= state == FRAME;
            evt_frame   <= frame_opens;
            evt_bad     <= (marker_due && (!end_good || resync)) || unannounced;
            evt_overrun <= word_lost || unannounced;
        end
    end

endmodule
