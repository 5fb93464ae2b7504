// ===========================================================================
// depth_match.sv : matchers, validation and output stream of the core
// ===========================================================================

module depth_match #(
    parameter int WIDTH       = 1280,
    parameter int HEIGHT      = 800,
    parameter int COARSE_DISP = 64
) (
    input  logic        clk_core,
    input  logic        rst_n,
    input  logic        clk_div,
    input  logic        div_ph,
    input  logic        div_rst_n,

    // Gated clocks
    input  logic        clk_coarse,
    input  logic        clk_half,
    output logic        coarse_clock_enable,
    output logic        half_clock_enable,

    // Frame and configuration
    input  logic        in_frame_start,
    input  logic [31:0] in_frame_count,
    input  logic        in_frame_abort,
    input  logic [3:0]  cfg_lr_threshold,
    input  logic [3:0]  cfg_median_threshold,

    // Line periods
    input  logic        period_start,
    input  logic [9:0]  period_index,
    input  logic        frame_active,

    // Full stream
    input  logic        full_row_start,
    input  logic [9:0]  full_row,
    input  logic        full_valid,
    input  logic [29:0] full_left,
    input  logic [29:0] full_right,

    // Half stream
    input  logic        half_row_start,
    input  logic [9:0]  half_row,
    input  logic        half_valid,
    input  logic [29:0] half_left,
    input  logic [29:0] half_right,

    // Quarter stream, clk_div
    input  logic        quarter_row_start,
    input  logic [9:0]  quarter_row,
    input  logic        quarter_valid,
    input  logic [29:0] quarter_left,
    input  logic [29:0] quarter_right,

    // Output stream
    output logic        out_valid,
    output logic [15:0] out_word,
    output logic        out_row_start,
    output logic [9:0]  out_row,
    output logic        out_frame_end,
    output logic [31:0] out_frame_count,
    output logic        out_frame_abort,

    // Trace taps, bit 9 of half and full is the no-candidate flag
    output logic        tap_coarse_left_valid,
    output logic [8:0]  tap_coarse_left,
    output logic        tap_coarse_right_valid,
    output logic [8:0]  tap_coarse_right,
    output logic        tap_half_left_valid,
    output logic [9:0]  tap_half_left,
    output logic        tap_half_right_valid,
    output logic [9:0]  tap_half_right,
    output logic        tap_full_left_valid,
    output logic [9:0]  tap_full_left,
    output logic        tap_full_right_valid,
    output logic [9:0]  tap_full_right
);

    localparam int N = COARSE_DISP;

    // Half banks stay in distributed RAM while the window and the right
    // reference lag fit 16 words a bank.
    localparam int HALF_BANK_WORDS = (2 * N + 48 <= 256) ? 16 : 32;

    localparam logic [9:0] COARSE_FIRST = 10'd16;
    localparam logic [9:0] COARSE_LAST  = 10'(HEIGHT + 12);
    localparam logic [9:0] HALF_FIRST   = 10'd21;
    localparam logic [9:0] HALF_LAST    = 10'(HEIGHT + 19);
    localparam logic [9:0] OUT_FIRST    = 10'd26;
    localparam logic [9:0] OUT_LAST     = 10'(HEIGHT + 25);
    localparam logic [9:0] LAST_ROW     = 10'(HEIGHT - 1);

    if (WIDTH % 4 != 0 || WIDTH < 64 || WIDTH > 1280 || HEIGHT % 4 != 0 || HEIGHT < 16 || HEIGHT > 996 ||
        N < 8 || N > 115) begin : g_size_check
        $error("depth_match: unsupported size %0dx%0d with %0d coarse disparities", WIDTH, HEIGHT, N);
    end

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    logic        frame_open;
    logic        rows_out;
    logic        frame_done;
    logic [3:0]  lr_threshold;
    logic [3:0]  median_threshold;
    logic        first_period;

    assign first_period = period_start && frame_active && period_index == '0;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            lr_threshold     <= 4'd1;
            median_threshold <= 4'd2;
            out_frame_count  <= '0;
        end else if (in_frame_start) begin
            lr_threshold     <= cfg_lr_threshold;
            median_threshold <= cfg_median_threshold;
            out_frame_count  <= in_frame_count;
        end
    end

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            frame_open      <= 1'b0;
            rows_out        <= 1'b0;
            frame_done      <= 1'b0;
            out_frame_abort <= 1'b0;
        end else begin
            out_frame_abort <= in_frame_abort && frame_open && (rows_out || out_row_start) && !frame_done;
            if (in_frame_abort) begin
                frame_open <= 1'b0;
            end else if (first_period) begin
                frame_open <= 1'b1;
                rows_out   <= 1'b0;
                frame_done <= 1'b0;
            end else begin
                if (out_row_start)
                    rows_out <= 1'b1;
                if (out_frame_end) begin
                    frame_open <= 1'b0;
                    frame_done <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Engine periods
    // ------------------------------------------------------------------------

    logic       open_now;
    logic       coarse_period;
    logic       half_period;
    logic       validate_start;
    logic [9:0] validate_row;

    assign open_now = first_period || (frame_open && !in_frame_abort);

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            coarse_period  <= 1'b0;
            half_period    <= 1'b0;
            validate_start <= 1'b0;
            validate_row   <= '0;
        end else begin
            validate_start <= 1'b0;
            if (in_frame_abort) begin
                coarse_period <= 1'b0;
                half_period   <= 1'b0;
            end else if (period_start) begin
                coarse_period  <= open_now && period_index[1:0] == 2'd0 &&
                                  period_index >= COARSE_FIRST && period_index <= COARSE_LAST;
                half_period    <= open_now && period_index[0] &&
                                  period_index >= HALF_FIRST && period_index <= HALF_LAST;
                validate_start <= open_now && period_index >= OUT_FIRST && period_index <= OUT_LAST;
                validate_row   <= period_index - OUT_FIRST;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Quarter input and coarse matcher, clk_div
    // ------------------------------------------------------------------------

    logic        quarter_stage_valid;
    logic        quarter_stage_row_start;
    logic [9:0]  quarter_stage_row;
    logic [29:0] quarter_stage_left;
    logic [29:0] quarter_stage_right;

    always_ff @(posedge clk_div or negedge div_rst_n) begin
        if (!div_rst_n) begin
            quarter_stage_valid     <= 1'b0;
            quarter_stage_row_start <= 1'b0;
            quarter_stage_row       <= '0;
        end else begin
            quarter_stage_valid     <= quarter_valid;
            quarter_stage_row_start <= quarter_row_start;
            quarter_stage_row       <= quarter_row;
        end
    end

    always_ff @(posedge clk_div) begin
        quarter_stage_left  <= quarter_left;
        quarter_stage_right <= quarter_right;
    end

    logic        coarse_busy;
    logic [9:0]  coarse_row;
    logic        coarse_left_valid;
    logic [10:0] coarse_left_column;
    logic [8:0]  coarse_left_disparity;
    logic        coarse_right_valid;
    logic [10:0] coarse_right_column;
    logic [8:0]  coarse_right_disparity;

    match_coarse #(
        .WIDTH       (WIDTH / 4),
        .COARSE_DISP (N)
    ) u_coarse (
        .clk             (clk_coarse),
        .rst_n           (div_rst_n),
        .in_row_start    (quarter_stage_row_start),
        .in_row          (quarter_stage_row),
        .in_valid        (quarter_stage_valid),
        .in_left         (quarter_stage_left),
        .in_right        (quarter_stage_right),
        .busy            (coarse_busy),
        .row             (coarse_row),
        .left_valid      (coarse_left_valid),
        .left_column     (coarse_left_column),
        .left_disparity  (coarse_left_disparity),
        .right_valid     (coarse_right_valid),
        .right_column    (coarse_right_column),
        .right_disparity (coarse_right_disparity)
    );

    // The enable changes only on clk_core edges where div_ph is high, on
    // which clk_div falls, so the gate samples a settled value. A word on
    // the quarter port or in the stage opens the gate even outside the
    // coarse periods, so gating never drops one.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            coarse_clock_enable <= 1'b0;
        else if (div_ph)
            coarse_clock_enable <= coarse_period || quarter_valid || quarter_stage_valid || coarse_busy;
    end

    // ------------------------------------------------------------------------
    // Coarse disparity rows
    // ------------------------------------------------------------------------

    logic [3:0] seed_half_left_re;
    logic [8:0] seed_half_left_column;
    logic [8:0] seed_half_left_rows [4];
    logic [3:0] seed_half_right_re;
    logic [8:0] seed_half_right_column;
    logic [8:0] seed_half_right_rows [4];

    match_rows #(
        .WORDS (320),
        .ROWS  (4)
    ) u_coarse_left (
        .wclk            (clk_coarse),
        .we              (coarse_left_valid),
        .write_slot      (coarse_row[1:0]),
        .write_column    (coarse_left_column[8:0]),
        .write_disparity (coarse_left_disparity),
        .rclk            (clk_half),
        .re              (seed_half_left_re),
        .read_column     (seed_half_left_column),
        .read_disparity  (seed_half_left_rows)
    );

    match_rows #(
        .WORDS (320),
        .ROWS  (4)
    ) u_coarse_right (
        .wclk            (clk_coarse),
        .we              (coarse_right_valid),
        .write_slot      (coarse_row[1:0]),
        .write_column    (coarse_right_column[8:0]),
        .write_disparity (coarse_right_disparity),
        .rclk            (clk_half),
        .re              (seed_half_right_re),
        .read_column     (seed_half_right_column),
        .read_disparity  (seed_half_right_rows)
    );

    // ------------------------------------------------------------------------
    // Half input and half matcher, gated clk_core
    // ------------------------------------------------------------------------

    logic        half_stage_valid;
    logic        half_stage_row_start;
    logic [9:0]  half_stage_row;
    logic [29:0] half_stage_left;
    logic [29:0] half_stage_right;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            half_stage_valid     <= 1'b0;
            half_stage_row_start <= 1'b0;
            half_stage_row       <= '0;
        end else begin
            half_stage_valid     <= half_valid;
            half_stage_row_start <= half_row_start;
            half_stage_row       <= half_row;
        end
    end

    always_ff @(posedge clk_core) begin
        half_stage_left  <= half_left;
        half_stage_right <= half_right;
    end

    logic        half_busy;
    logic        half_left_valid;
    logic [9:0]  half_left_row;
    logic [10:0] half_left_column;
    logic [8:0]  half_left_disparity;
    logic        half_left_none;
    logic        half_right_valid;
    logic [9:0]  half_right_row;
    logic [10:0] half_right_column;
    logic [8:0]  half_right_disparity;
    logic        half_right_none;

    match_seeded #(
        .WIDTH      (WIDTH / 2),
        .HEIGHT     (HEIGHT / 2),
        .DMAX       (2 * N),
        .BANK_WORDS (HALF_BANK_WORDS),
        .SEED_WORDS (320)
    ) u_half (
        .clk               (clk_half),
        .rst_n             (rst_n),
        .abort             (in_frame_abort),
        .in_row_start      (half_stage_row_start),
        .in_row            (half_stage_row),
        .in_valid          (half_stage_valid),
        .in_left           (half_stage_left),
        .in_right          (half_stage_right),
        .seed_left_re      (seed_half_left_re),
        .seed_left_column  (seed_half_left_column),
        .seed_left_rows    (seed_half_left_rows),
        .seed_right_re     (seed_half_right_re),
        .seed_right_column (seed_half_right_column),
        .seed_right_rows   (seed_half_right_rows),
        .busy              (half_busy),
        .left_valid        (half_left_valid),
        .left_row          (half_left_row),
        .left_column       (half_left_column),
        .left_disparity    (half_left_disparity),
        .left_none         (half_left_none),
        .right_valid       (half_right_valid),
        .right_row         (half_right_row),
        .right_column      (half_right_column),
        .right_disparity   (half_right_disparity),
        .right_none        (half_right_none)
    );

    // A word on the half port opens the gate for the stage's next edge, and
    // the matcher keeps it open while busy, so gating never drops a result.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n)
            half_clock_enable <= 1'b0;
        else
            half_clock_enable <= half_period || half_valid || half_stage_valid || half_busy;
    end

    // ------------------------------------------------------------------------
    // Half disparity rows
    // ------------------------------------------------------------------------

    logic [3:0] seed_full_left_re;
    logic [9:0] seed_full_left_column;
    logic [8:0] seed_full_left_rows [4];
    logic [3:0] seed_full_right_re;
    logic [9:0] seed_full_right_column;
    logic [8:0] seed_full_right_rows [4];

    match_rows #(
        .WORDS (640),
        .ROWS  (4)
    ) u_half_left (
        .wclk            (clk_half),
        .we              (half_left_valid),
        .write_slot      (half_left_row[1:0]),
        .write_column    (half_left_column[9:0]),
        .write_disparity (half_left_disparity),
        .rclk            (clk_core),
        .re              (seed_full_left_re),
        .read_column     (seed_full_left_column),
        .read_disparity  (seed_full_left_rows)
    );

    match_rows #(
        .WORDS (640),
        .ROWS  (4)
    ) u_half_right (
        .wclk            (clk_half),
        .we              (half_right_valid),
        .write_slot      (half_right_row[1:0]),
        .write_column    (half_right_column[9:0]),
        .write_disparity (half_right_disparity),
        .rclk            (clk_core),
        .re              (seed_full_right_re),
        .read_column     (seed_full_right_column),
        .read_disparity  (seed_full_right_rows)
    );

    // ------------------------------------------------------------------------
    // Full matcher
    // ------------------------------------------------------------------------

    logic        full_busy;
    logic        full_left_valid;
    logic [9:0]  full_left_row;
    logic [10:0] full_left_column;
    logic [8:0]  full_left_disparity;
    logic        full_left_none;
    logic        full_right_valid;
    logic [9:0]  full_right_row;
    logic [10:0] full_right_column;
    logic [8:0]  full_right_disparity;
    logic        full_right_none;

    match_seeded #(
        .WIDTH      (WIDTH),
        .HEIGHT     (HEIGHT),
        .DMAX       (4 * N),
        .BANK_WORDS (32),
        .SEED_WORDS (640)
    ) u_full (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .abort             (in_frame_abort),
        .in_row_start      (full_row_start),
        .in_row            (full_row),
        .in_valid          (full_valid),
        .in_left           (full_left),
        .in_right          (full_right),
        .seed_left_re      (seed_full_left_re),
        .seed_left_column  (seed_full_left_column),
        .seed_left_rows    (seed_full_left_rows),
        .seed_right_re     (seed_full_right_re),
        .seed_right_column (seed_full_right_column),
        .seed_right_rows   (seed_full_right_rows),
        .busy              (full_busy),
        .left_valid        (full_left_valid),
        .left_row          (full_left_row),
        .left_column       (full_left_column),
        .left_disparity    (full_left_disparity),
        .left_none         (full_left_none),
        .right_valid       (full_right_valid),
        .right_row         (full_right_row),
        .right_column      (full_right_column),
        .right_disparity   (full_right_disparity),
        .right_none        (full_right_none)
    );

    // ------------------------------------------------------------------------
    // Validation and output stream
    // ------------------------------------------------------------------------

    logic validate_first;
    logic validate_last;

    match_validate #(
        .WIDTH  (WIDTH),
        .HEIGHT (HEIGHT)
    ) u_validate (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .left_valid       (full_left_valid),
        .left_row         (full_left_row),
        .left_column      (full_left_column),
        .left_disparity   (full_left_disparity),
        .right_valid      (full_right_valid),
        .right_row        (full_right_row),
        .right_column     (full_right_column),
        .right_disparity  (full_right_disparity),
        .start            (validate_start && !in_frame_abort),
        .start_row        (validate_row),
        .stop             (in_frame_abort),
        .lr_threshold     (lr_threshold),
        .median_threshold (median_threshold),
        .out_valid        (out_valid),
        .out_word         (out_word),
        .out_first        (validate_first),
        .out_last         (validate_last)
    );

    assign out_row_start = validate_first;
    assign out_row       = validate_row;
    assign out_frame_end = validate_last && validate_row == LAST_ROW;

    // Rows need only their slot bits, columns fit their buffers, and the full
    // matcher runs ungated
    logic unused_bits;
    assign unused_bits = ^{coarse_row[9:2], coarse_left_column[10:9], coarse_right_column[10:9],
                           half_left_row[9:2], half_left_column[10], half_right_row[9:2],
                           half_right_column[10], full_busy};

    // ------------------------------------------------------------------------
    // Trace taps
    // ------------------------------------------------------------------------

    // Coarse results hold for two clk_core cycles and are taken in the first,
    // while div_ph is high, so each leaves as a single-cycle word.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            tap_coarse_left_valid  <= 1'b0;
            tap_coarse_right_valid <= 1'b0;
            tap_half_left_valid    <= 1'b0;
            tap_half_right_valid   <= 1'b0;
        end else begin
            tap_coarse_left_valid  <= div_ph && coarse_left_valid;
            tap_coarse_right_valid <= div_ph && coarse_right_valid;
            tap_half_left_valid    <= half_left_valid;
            tap_half_right_valid   <= half_right_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        tap_coarse_left  <= coarse_left_disparity;
        tap_coarse_right <= coarse_right_disparity;
        tap_half_left    <= {half_left_none, half_left_disparity};
        tap_half_right   <= {half_right_none, half_right_disparity};
    end

    assign tap_full_left_valid  = full_left_valid;
    assign tap_full_left        = {full_left_none, full_left_disparity};
    assign tap_full_right_valid = full_right_valid;
    assign tap_full_right       = {full_right_none, full_right_disparity};

endmodule
