// ===========================================================================
// front_transform.sv : 7x7 rank and census engine, both eyes
// ===========================================================================

module front_transform #(
    parameter int WIDTH       = 1280,
    parameter int SOURCE_BITS = 15,
    parameter int LINE_BITS   = 11
) (
    input  logic                   clk,
    input  logic                   rst_n,

    // Row command
    input  logic                   start,
    input  logic                   abort,
    input  logic [9:0]             row,
    input  logic                   first,
    input  logic                   fetch,
    input  logic                   emit,
    input  logic [SOURCE_BITS-1:0] source_base,

    // New row, both eyes
    output logic                   source_re,
    output logic [SOURCE_BITS-1:0] source_ra,
    input  logic [15:0]            source_rd,

    // Window lines
    output logic                   line_re,
    output logic [LINE_BITS-1:0]   line_ra,
    input  logic [95:0]            line_rd,
    output logic                   line_we,
    output logic [LINE_BITS-1:0]   line_wa,
    output logic [95:0]            line_wd,

    // Stream
    output logic                   row_start,
    output logic [9:0]             row_number,
    output logic                   valid,
    output logic [29:0]            left,
    output logic [29:0]            right
);

    localparam int FEEDS      = WIDTH + 6;
    localparam int FEED_BITS  = $clog2(FEEDS);

    localparam logic [FEED_BITS-1:0] LAST_FEED   = FEED_BITS'(FEEDS - 1);
    localparam logic [FEED_BITS-1:0] FIRST_READ  = FEED_BITS'(3);
    localparam logic [FEED_BITS-1:0] LAST_READ   = FEED_BITS'(WIDTH + 1);
    localparam logic [FEED_BITS-1:0] FIRST_SPAN  = FEED_BITS'(6);

    // ------------------------------------------------------------------------
    // Feed sequencer
    // ------------------------------------------------------------------------

    // A row is fed as WIDTH + 6 columns: column 0 four times, then columns 1
    // to WIDTH-1, then column WIDTH-1 three more times. The repeats are reads
    // skipped while the macro outputs hold, which gives the border
    // replication with no multiplexer in the window.
    logic                 busy;
    logic [FEED_BITS-1:0] feed;
    logic                 row_first;
    logic                 row_fetch;
    logic                 row_emit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy       <= 1'b0;
            feed       <= '0;
            row_first  <= 1'b0;
            row_fetch  <= 1'b0;
            row_emit   <= 1'b0;
            row_number <= '0;
            line_re    <= 1'b0;
            line_ra    <= '0;
            source_re  <= 1'b0;
            source_ra  <= '0;
        end else if (abort) begin
            busy      <= 1'b0;
            line_re   <= 1'b0;
            source_re <= 1'b0;
        end else if (start) begin
            busy       <= 1'b1;
            feed       <= '0;
            row_first  <= first;
            row_fetch  <= fetch;
            row_emit   <= emit;
            row_number <= row;
            line_re    <= 1'b1;
            line_ra    <= '0;
            source_re  <= fetch;
            source_ra  <= source_base;
        end else if (busy) begin
            if (feed == LAST_FEED)
                busy <= 1'b0;
            feed <= feed + 1'b1;

            line_re   <= feed >= FIRST_READ && feed <= LAST_READ;
            source_re <= row_fetch && feed >= FIRST_READ && feed <= LAST_READ;
            if (line_re)
                line_ra <= line_ra + 1'b1;
            if (line_re)
                source_ra <= source_ra + 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Fetched column
    // ------------------------------------------------------------------------

    logic                 fetched_shift;
    logic                 fetched_fresh;
    logic [LINE_BITS-1:0] fetched_column;
    logic [FEED_BITS-1:0] fetched_feed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetched_shift  <= 1'b0;
            fetched_fresh  <= 1'b0;
            fetched_column <= '0;
            fetched_feed   <= '0;
        end else begin
            fetched_shift  <= busy && !abort;
            fetched_fresh  <= line_re && !abort;
            fetched_column <= line_ra;
            fetched_feed   <= feed;
        end
    end

    // Past the last image row the newest line entry stands in for the row
    // that is not read.
    logic [15:0]  newest;
    logic [111:0] column;

    assign newest = row_fetch ? source_rd : line_rd[95:80];
    assign column = {newest, line_rd};

    // ------------------------------------------------------------------------
    // Window line write-back
    // ------------------------------------------------------------------------

    // The first row of a frame fills all six entries with row 0, which
    // replicates the top border for the rows that follow.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_we <= 1'b0;
            line_wa <= '0;
        end else begin
            line_we <= fetched_fresh && !abort;
            line_wa <= fetched_column;
        end
    end

    always_ff @(posedge clk) begin
        if (row_first)
            line_wd <= {6{newest}};
        else
            line_wd <= {newest, line_rd[95:16]};
    end

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------

    logic [111:0] columns [7];
    logic         window_valid;
    logic         window_first;

    always_ff @(posedge clk) begin
        if (fetched_shift) begin
            for (int i = 0; i < 6; i++)
                columns[i] <= columns[i+1];
            columns[6] <= column;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
            window_first <= 1'b0;
        end else begin
            window_valid <= fetched_shift && row_emit && fetched_feed >= FIRST_SPAN && !abort;
            window_first <= fetched_feed == FIRST_SPAN;
        end
    end

    logic [391:0] window_left;
    logic [391:0] window_right;

    always_comb begin
        for (int dy = 0; dy < 7; dy++) begin
            for (int dx = 0; dx < 7; dx++) begin
                window_left[8*(7*dy + dx) +: 8]  = columns[dx][16*dy +: 8];
                window_right[8*(7*dy + dx) +: 8] = columns[dx][16*dy + 8 +: 8];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Rank and census
    // ------------------------------------------------------------------------

    front_census u_census_left (
        .clk    (clk),
        .rst_n  (rst_n),
        .window (window_left),
        .word   (left)
    );

    front_census u_census_right (
        .clk    (clk),
        .rst_n  (rst_n),
        .window (window_right),
        .word   (right)
    );

    logic [1:0] stage_valid;
    logic [1:0] stage_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_first <= '0;
            valid       <= 1'b0;
            row_start   <= 1'b0;
        end else if (abort) begin
            stage_valid <= '0;
            stage_first <= '0;
            valid       <= 1'b0;
            row_start   <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[0], window_valid};
            stage_first <= {stage_first[0], window_valid && window_first};
            valid       <= stage_valid[1];
            row_start   <= stage_first[1];
        end
    end

endmodule
