// ===========================================================================
// depth_front.sv : core front end, pyramid and transform streams
// ===========================================================================

module depth_front #(
    parameter int WIDTH  = 1280,
    parameter int HEIGHT = 800
) (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        clk_div,
    input  logic        div_ph,
    input  logic        div_rst_n,

    // Replay stream
    input  logic        in_line_start,
    input  logic        in_frame_start,
    input  logic        in_frame_abort,
    input  logic        in_pixel_valid,
    input  logic [7:0]  in_pixel_left,
    input  logic [7:0]  in_pixel_right,

    // Line periods
    output logic        period_start,
    output logic [9:0]  period_index,
    output logic        frame_active,

    // Full stream
    output logic        full_row_start,
    output logic [9:0]  full_row,
    output logic        full_valid,
    output logic [29:0] full_left,
    output logic [29:0] full_right,

    // Half stream
    output logic        half_row_start,
    output logic [9:0]  half_row,
    output logic        half_valid,
    output logic [29:0] half_left,
    output logic [29:0] half_right,

    // Quarter stream, clk_div
    output logic        quarter_row_start,
    output logic [9:0]  quarter_row,
    output logic        quarter_valid,
    output logic [29:0] quarter_left,
    output logic [29:0] quarter_right
);

    localparam int HALF_WIDTH     = WIDTH / 2;
    localparam int QUARTER_WIDTH  = WIDTH / 4;

    // Stream periods of row 0 at each level
    localparam int FULL_OFFSET    = 24;
    localparam int HALF_OFFSET    = 21;
    localparam int QUARTER_OFFSET = 16;

    // A pixel delay holds every row from the one read, three below the
    // output row, to the one written in the same period.
    localparam int FULL_SLOTS     = FULL_OFFSET - 2;
    localparam int HALF_SLOTS     = (HALF_OFFSET - 5) / 2;

    localparam int FULL_BITS      = 15;
    localparam int HALF_BITS      = 13;
    localparam int QUARTER_BITS   = 10;

    // frame_active spans the shortest frame that the replay may send, which
    // ends two periods after the period of the last output row.
    localparam int OUTPUT_OFFSET  = FULL_OFFSET + 2;
    localparam int FRAME_PERIODS  = HEIGHT + OUTPUT_OFFSET + 2;

    if (WIDTH % 4 != 0 || WIDTH < 16 || WIDTH > 1280 ||
        HEIGHT % 4 != 0 || HEIGHT < 16 || FRAME_PERIODS > 1024) begin : g_size_check
        $error("depth_front: unsupported image size %0dx%0d", WIDTH, HEIGHT);
    end

    // The quarter buffer alternates two slots, which holds only for the
    // quarter offset of 16.
    if (FULL_SLOTS * WIDTH > 28160 || HALF_SLOTS * HALF_WIDTH > 5120 || FULL_OFFSET < 4 ||
        HALF_OFFSET % 2 != 1 || HALF_OFFSET < 9 || QUARTER_OFFSET != 16) begin : g_schedule_check
        $error("depth_front: stream offsets do not fit the row buffers");
    end

    // ------------------------------------------------------------------------
    // Line periods
    // ------------------------------------------------------------------------

    localparam logic [9:0] LAST_PERIOD = 10'(FRAME_PERIODS - 1);

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            period_start <= 1'b0;
            period_index <= '0;
            frame_active <= 1'b0;
        end else begin
            period_start <= in_line_start;
            if (in_line_start && in_frame_start) begin
                frame_active <= 1'b1;
                period_index <= '0;
            end else if (in_frame_abort) begin
                frame_active <= 1'b0;
            end else if (in_line_start && frame_active) begin
                if (period_index == LAST_PERIOD)
                    frame_active <= 1'b0;
                else
                    period_index <= period_index + 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row schedule
    // ------------------------------------------------------------------------

    // Each engine reads the row three below its output row, so it starts
    // three rows early at its own level and fetches no row past the last.
    localparam logic [9:0] ROWS          = 10'(HEIGHT);
    localparam logic [9:0] FULL_FIRST    = 10'(FULL_OFFSET - 3);
    localparam logic [9:0] FULL_EMIT     = 10'(FULL_OFFSET);
    localparam logic [9:0] FULL_LAST     = 10'(HEIGHT - 1 + FULL_OFFSET);
    localparam logic [9:0] FULL_FETCH    = 10'(HEIGHT - 1 + FULL_OFFSET - 3);
    localparam logic [9:0] HALF_FIRST    = 10'(HALF_OFFSET - 6);
    localparam logic [9:0] HALF_EMIT     = 10'(HALF_OFFSET);
    localparam logic [9:0] HALF_LAST     = 10'(HEIGHT - 2 + HALF_OFFSET);
    localparam logic [9:0] HALF_FETCH    = 10'(HEIGHT - 2 + HALF_OFFSET - 6);
    localparam logic [9:0] QUARTER_FIRST = 10'(QUARTER_OFFSET - 12);
    localparam logic [9:0] QUARTER_EMIT  = 10'(QUARTER_OFFSET);
    localparam logic [9:0] QUARTER_LAST  = 10'(HEIGHT - 4 + QUARTER_OFFSET);
    localparam logic [9:0] QUARTER_FETCH = 10'(HEIGHT - 4 + QUARTER_OFFSET - 12);

    localparam logic [FULL_BITS-1:0]    FULL_STEP    = FULL_BITS'(WIDTH);
    localparam logic [FULL_BITS-1:0]    FULL_TOP     = FULL_BITS'((FULL_SLOTS - 1) * WIDTH);
    localparam logic [HALF_BITS-1:0]    HALF_STEP    = HALF_BITS'(HALF_WIDTH);
    localparam logic [HALF_BITS-1:0]    HALF_TOP     = HALF_BITS'((HALF_SLOTS - 1) * HALF_WIDTH);
    localparam logic [QUARTER_BITS-1:0] QUARTER_STEP = QUARTER_BITS'(QUARTER_WIDTH);

    logic [9:0] period;
    logic       active;

    assign period = period_index;
    assign active = frame_active && !in_frame_abort;

    // Pyramid modes and pixel delay slots
    logic                    write_full;
    logic                    sum_full;
    logic                    make_half;
    logic                    sum_half;
    logic                    make_quarter;
    logic [FULL_BITS-1:0]    full_write_base;
    logic [FULL_BITS-1:0]    full_read_base;
    logic [HALF_BITS-1:0]    half_write_base;
    logic [HALF_BITS-1:0]    half_read_base;
    logic [QUARTER_BITS-1:0] quarter_write_base;
    logic [QUARTER_BITS-1:0] quarter_read_base;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            write_full         <= 1'b0;
            sum_full           <= 1'b0;
            make_half          <= 1'b0;
            sum_half           <= 1'b0;
            make_quarter       <= 1'b0;
            full_write_base    <= '0;
            full_read_base     <= '0;
            half_write_base    <= '0;
            half_read_base     <= '0;
            quarter_write_base <= '0;
            quarter_read_base  <= '0;
        end else if (in_frame_abort) begin
            write_full   <= 1'b0;
            sum_full     <= 1'b0;
            make_half    <= 1'b0;
            sum_half     <= 1'b0;
            make_quarter <= 1'b0;
        end else if (period_start) begin
            write_full   <= active && period < ROWS;
            sum_full     <= active && period < ROWS && !period[0];
            make_half    <= active && period < ROWS && period[0];
            sum_half     <= active && period < ROWS && period[1:0] == 2'd1;
            make_quarter <= active && period < ROWS && period[1:0] == 2'd3;

            // Row f is written to slot f mod FULL_SLOTS and row f-FULL_SLOTS+1
            // is read from the next slot, so a read never meets a write.
            if (period == '0) begin
                full_write_base <= '0;
                full_read_base  <= FULL_STEP;
            end else begin
                full_write_base <= (full_write_base == FULL_TOP) ? '0 : full_write_base + FULL_STEP;
                full_read_base  <= (full_read_base == FULL_TOP)  ? '0 : full_read_base + FULL_STEP;
            end

            // Half row h is written to slot h mod HALF_SLOTS in period 2h+1
            // and read HALF_SLOTS-1 half rows later from the next slot.
            if (period == '0) begin
                half_write_base <= '0;
                half_read_base  <= HALF_STEP;
            end else if (!period[0]) begin
                half_write_base <= (half_write_base == HALF_TOP) ? '0 : half_write_base + HALF_STEP;
                half_read_base  <= (half_read_base == HALF_TOP)  ? '0 : half_read_base + HALF_STEP;
            end

            quarter_write_base <= period[2] ? QUARTER_STEP : '0;
            quarter_read_base  <= period[2] ? '0 : QUARTER_STEP;
        end
    end

    // Engine commands, one cycle after period_start
    logic       full_start;
    logic [9:0] full_row_next;
    logic       full_first;
    logic       full_fetch;
    logic       full_emit;
    logic       half_start;
    logic [9:0] half_row_next;
    logic       half_first;
    logic       half_fetch;
    logic       half_emit;
    logic       quarter_due;
    logic [9:0] quarter_row_next;
    logic       quarter_first_next;
    logic       quarter_fetch_next;
    logic       quarter_emit_next;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            full_start         <= 1'b0;
            full_row_next      <= '0;
            full_first         <= 1'b0;
            full_fetch         <= 1'b0;
            full_emit          <= 1'b0;
            half_start         <= 1'b0;
            half_row_next      <= '0;
            half_first         <= 1'b0;
            half_fetch         <= 1'b0;
            half_emit          <= 1'b0;
            quarter_due        <= 1'b0;
            quarter_row_next   <= '0;
            quarter_first_next <= 1'b0;
            quarter_fetch_next <= 1'b0;
            quarter_emit_next  <= 1'b0;
        end else begin
            full_start  <= period_start && active && period >= FULL_FIRST && period <= FULL_LAST;
            half_start  <= period_start && active && period[0] && period >= HALF_FIRST && period <= HALF_LAST;
            quarter_due <= period_start && active && period[1:0] == 2'd0 &&
                           period >= QUARTER_FIRST && period <= QUARTER_LAST;
            if (period_start) begin
                full_row_next      <= period - FULL_EMIT;
                full_first         <= period == FULL_FIRST;
                full_fetch         <= period <= FULL_FETCH;
                full_emit          <= period >= FULL_EMIT;
                half_row_next      <= (period - HALF_EMIT) >> 1;
                half_first         <= period == HALF_FIRST;
                half_fetch         <= period <= HALF_FETCH;
                half_emit          <= period >= HALF_EMIT;
                quarter_row_next   <= (period - QUARTER_EMIT) >> 2;
                quarter_first_next <= period == QUARTER_FIRST;
                quarter_fetch_next <= period <= QUARTER_FETCH;
                quarter_emit_next  <= period >= QUARTER_EMIT;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Quarter commands to clk_div
    // ------------------------------------------------------------------------

    // These registers change only on clk_core edges where div_ph is high, on
    // which clk_div falls, so the divided domain samples them one clk_core
    // cycle after they settle, in simulation and in the FPGA build alike. A
    // request waits at most one cycle for such an edge.
    logic                    quarter_pending;
    logic                    quarter_kill_pending;
    logic                    quarter_start;
    logic                    quarter_abort;
    logic [9:0]              quarter_row_command;
    logic                    quarter_first;
    logic                    quarter_fetch;
    logic                    quarter_emit;
    logic [QUARTER_BITS-1:0] quarter_base;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            quarter_pending      <= 1'b0;
            quarter_kill_pending <= 1'b0;
            quarter_start        <= 1'b0;
            quarter_abort        <= 1'b0;
            quarter_row_command  <= '0;
            quarter_first        <= 1'b0;
            quarter_fetch        <= 1'b0;
            quarter_emit         <= 1'b0;
            quarter_base         <= '0;
        end else if (div_ph) begin
            quarter_start        <= (quarter_due || quarter_pending) && !in_frame_abort;
            quarter_abort        <= quarter_kill_pending || in_frame_abort;
            quarter_pending      <= 1'b0;
            quarter_kill_pending <= 1'b0;
            if (quarter_due || quarter_pending) begin
                quarter_row_command <= quarter_row_next;
                quarter_first       <= quarter_first_next;
                quarter_fetch       <= quarter_fetch_next;
                quarter_emit        <= quarter_emit_next;
                quarter_base        <= quarter_read_base;
            end
        end else begin
            if (in_frame_abort) begin
                quarter_pending      <= 1'b0;
                quarter_kill_pending <= 1'b1;
            end else if (quarter_due) begin
                quarter_pending <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pyramid
    // ------------------------------------------------------------------------

    logic                    full_we;
    logic [FULL_BITS-1:0]    full_wa;
    logic [15:0]             full_wd;
    logic                    half_we;
    logic [HALF_BITS-1:0]    half_wa;
    logic [15:0]             half_wd;
    logic                    quarter_we;
    logic [QUARTER_BITS-1:0] quarter_wa;
    logic [15:0]             quarter_wd;

    front_pyramid #(
        .WIDTH        (WIDTH),
        .FULL_BITS    (FULL_BITS),
        .HALF_BITS    (HALF_BITS),
        .QUARTER_BITS (QUARTER_BITS)
    ) u_pyramid (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .in_line_start  (in_line_start),
        .in_pixel_valid (in_pixel_valid),
        .in_pixel_left  (in_pixel_left),
        .in_pixel_right (in_pixel_right),
        .write_full     (write_full),
        .sum_full       (sum_full),
        .make_half      (make_half),
        .sum_half       (sum_half),
        .make_quarter   (make_quarter),
        .full_base      (full_write_base),
        .half_base      (half_write_base),
        .quarter_base   (quarter_write_base),
        .full_we        (full_we),
        .full_wa        (full_wa),
        .full_wd        (full_wd),
        .half_we        (half_we),
        .half_wa        (half_wa),
        .half_wd        (half_wd),
        .quarter_we     (quarter_we),
        .quarter_wa     (quarter_wa),
        .quarter_wd     (quarter_wd)
    );

    // ------------------------------------------------------------------------
    // Pixel delays
    // ------------------------------------------------------------------------

    logic                    full_re;
    logic [FULL_BITS-1:0]    full_ra;
    logic [15:0]             full_rd;
    logic                    half_re;
    logic [HALF_BITS-1:0]    half_ra;
    logic [15:0]             half_rd;
    logic                    quarter_re;
    logic [QUARTER_BITS-1:0] quarter_ra;
    logic [15:0]             quarter_rd;

    sram2p_28160x16 u_full_delay (
        .WCLK (clk_core),
        .WE   (full_we),
        .WA   (full_wa),
        .WD   (full_wd),
        .RCLK (clk_core),
        .RE   (full_re),
        .RA   (full_ra),
        .RD   (full_rd)
    );

    sram2p_5120x16 u_half_delay (
        .WCLK (clk_core),
        .WE   (half_we),
        .WA   (half_wa),
        .WD   (half_wd),
        .RCLK (clk_core),
        .RE   (half_re),
        .RA   (half_ra),
        .RD   (half_rd)
    );

    // Quarter row q is written in period 4q+3 and read from clk_div in period
    // 4q+4, and no quarter row is written in a period in which one is read,
    // so no read meets a write in progress.
    sram2p_640x16 u_quarter_buffer (
        .WCLK (clk_core),
        .WE   (quarter_we),
        .WA   (quarter_wa),
        .WD   (quarter_wd),
        .RCLK (clk_div),
        .RE   (quarter_re),
        .RA   (quarter_ra),
        .RD   (quarter_rd)
    );

    // ------------------------------------------------------------------------
    // Full transform
    // ------------------------------------------------------------------------

    logic        full_line_re;
    logic [10:0] full_line_ra;
    logic [95:0] full_line_rd;
    logic        full_line_we;
    logic [10:0] full_line_wa;
    logic [95:0] full_line_wd;

    sram2p_1280x96 u_full_lines (
        .WCLK (clk_core),
        .WE   (full_line_we),
        .WA   (full_line_wa),
        .WD   (full_line_wd),
        .RCLK (clk_core),
        .RE   (full_line_re),
        .RA   (full_line_ra),
        .RD   (full_line_rd)
    );

    front_transform #(
        .WIDTH       (WIDTH),
        .SOURCE_BITS (FULL_BITS),
        .LINE_BITS   (11)
    ) u_full_transform (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .start       (full_start),
        .abort       (in_frame_abort),
        .row         (full_row_next),
        .first       (full_first),
        .fetch       (full_fetch),
        .emit        (full_emit),
        .source_base (full_read_base),
        .source_re   (full_re),
        .source_ra   (full_ra),
        .source_rd   (full_rd),
        .line_re     (full_line_re),
        .line_ra     (full_line_ra),
        .line_rd     (full_line_rd),
        .line_we     (full_line_we),
        .line_wa     (full_line_wa),
        .line_wd     (full_line_wd),
        .row_start   (full_row_start),
        .row_number  (full_row),
        .valid       (full_valid),
        .left        (full_left),
        .right       (full_right)
    );

    // ------------------------------------------------------------------------
    // Half transform
    // ------------------------------------------------------------------------

    logic        half_line_re;
    logic [9:0]  half_line_ra;
    logic [95:0] half_line_rd;
    logic        half_line_we;
    logic [9:0]  half_line_wa;
    logic [95:0] half_line_wd;

    sram2p_640x96 u_half_lines (
        .WCLK (clk_core),
        .WE   (half_line_we),
        .WA   (half_line_wa),
        .WD   (half_line_wd),
        .RCLK (clk_core),
        .RE   (half_line_re),
        .RA   (half_line_ra),
        .RD   (half_line_rd)
    );

    front_transform #(
        .WIDTH       (HALF_WIDTH),
        .SOURCE_BITS (HALF_BITS),
        .LINE_BITS   (10)
    ) u_half_transform (
        .clk         (clk_core),
        .rst_n       (rst_n),
        .start       (half_start),
        .abort       (in_frame_abort),
        .row         (half_row_next),
        .first       (half_first),
        .fetch       (half_fetch),
        .emit        (half_emit),
        .source_base (half_read_base),
        .source_re   (half_re),
        .source_ra   (half_ra),
        .source_rd   (half_rd),
        .line_re     (half_line_re),
        .line_ra     (half_line_ra),
        .line_rd     (half_line_rd),
        .line_we     (half_line_we),
        .line_wa     (half_line_wa),
        .line_wd     (half_line_wd),
        .row_start   (half_row_start),
        .row_number  (half_row),
        .valid       (half_valid),
        .left        (half_left),
        .right       (half_right)
    );

    // ------------------------------------------------------------------------
    // Quarter transform, clk_div
    // ------------------------------------------------------------------------

    logic        quarter_line_re;
    logic [8:0]  quarter_line_ra;
    logic [95:0] quarter_line_rd;
    logic        quarter_line_we;
    logic [8:0]  quarter_line_wa;
    logic [95:0] quarter_line_wd;

    sram2p_320x96 u_quarter_lines (
        .WCLK (clk_div),
        .WE   (quarter_line_we),
        .WA   (quarter_line_wa),
        .WD   (quarter_line_wd),
        .RCLK (clk_div),
        .RE   (quarter_line_re),
        .RA   (quarter_line_ra),
        .RD   (quarter_line_rd)
    );

    front_transform #(
        .WIDTH       (QUARTER_WIDTH),
        .SOURCE_BITS (QUARTER_BITS),
        .LINE_BITS   (9)
    ) u_quarter_transform (
        .clk         (clk_div),
        .rst_n       (div_rst_n),
        .start       (quarter_start),
        .abort       (quarter_abort),
        .row         (quarter_row_command),
        .first       (quarter_first),
        .fetch       (quarter_fetch),
        .emit        (quarter_emit),
        .source_base (quarter_base),
        .source_re   (quarter_re),
        .source_ra   (quarter_ra),
        .source_rd   (quarter_rd),
        .line_re     (quarter_line_re),
        .line_ra     (quarter_line_ra),
        .line_rd     (quarter_line_rd),
        .line_we     (quarter_line_we),
        .line_wa     (quarter_line_wa),
        .line_wd     (quarter_line_wd),
        .row_start   (quarter_row_start),
        .row_number  (quarter_row),
        .valid       (quarter_valid),
        .left        (quarter_left),
        .right       (quarter_right)
    );

endmodule
