// ===========================================================================
// match_seeded.sv : seeded matcher of one level, both references
// ===========================================================================

module match_seeded #(
    parameter int  WIDTH      = 1280,
    parameter int  HEIGHT     = 800,
    parameter int  DMAX       = 256,
    parameter int  BANK_WORDS = 32,
    parameter int  SEED_WORDS = WIDTH / 2,
    localparam int SEED_BITS  = $clog2(SEED_WORDS)
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 abort,

    // Transform stream
    input  logic                 in_row_start,
    input  logic [9:0]           in_row,
    input  logic                 in_valid,
    input  logic [29:0]          in_left,
    input  logic [29:0]          in_right,

    // Coarser disparity rows, left reference
    output logic [3:0]           seed_left_re,
    output logic [SEED_BITS-1:0] seed_left_column,
    input  logic [8:0]           seed_left_rows [4],

    // Coarser disparity rows, right reference
    output logic [3:0]           seed_right_re,
    output logic [SEED_BITS-1:0] seed_right_column,
    input  logic [8:0]           seed_right_rows [4],

    // Results
    output logic                 busy,
    output logic                 left_valid,
    output logic [9:0]           left_row,
    output logic [10:0]          left_column,
    output logic [8:0]           left_disparity,
    output logic                 left_none,
    output logic                 right_valid,
    output logic [9:0]           right_row,
    output logic [10:0]          right_column,
    output logic [8:0]           right_disparity,
    output logic                 right_none
);

    // The right reference trails the stream by DMAX+19 columns, so every
    // candidate of its window has been written when it is read.
    localparam int RIGHT_DELAY = DMAX + 19;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic        word_valid;
    logic        word_first;
    logic [9:0]  row;
    logic [10:0] column;
    logic [29:0] left_word;
    logic [29:0] right_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_first <= 1'b0;
            row        <= '0;
            column     <= '0;
        end else begin
            word_valid <= in_valid;
            word_first <= in_valid && in_row_start;
            if (in_valid) begin
                column <= in_row_start ? 11'd0 : column + 11'd1;
                if (in_row_start)
                    row <= in_row;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            left_word  <= in_left;
            right_word <= in_right;
        end
    end

    // ------------------------------------------------------------------------
    // Both references
    // ------------------------------------------------------------------------

    logic left_busy;
    logic right_busy;

    match_search #(
        .WIDTH       (WIDTH),
        .HEIGHT      (HEIGHT),
        .DMAX        (DMAX),
        .BANK_WORDS  (BANK_WORDS),
        .OWN_WORDS   (16),
        .START_DELAY (0),
        .REVERSE     (1'b0),
        .SEED_WORDS  (SEED_WORDS)
    ) u_left (
        .clk              (clk),
        .rst_n            (rst_n),
        .abort            (abort),
        .write_valid      (word_valid),
        .write_column     (column),
        .write_other      (right_word),
        .write_own        (left_word),
        .start            (word_first),
        .start_row        (row),
        .seed_re          (seed_left_re),
        .seed_column      (seed_left_column),
        .seed_rows        (seed_left_rows),
        .busy             (left_busy),
        .result_valid     (left_valid),
        .result_row       (left_row),
        .result_column    (left_column),
        .result_disparity (left_disparity),
        .result_none      (left_none)
    );

    match_search #(
        .WIDTH       (WIDTH),
        .HEIGHT      (HEIGHT),
        .DMAX        (DMAX),
        .BANK_WORDS  (BANK_WORDS),
        .OWN_WORDS   (512),
        .START_DELAY (RIGHT_DELAY),
        .REVERSE     (1'b1),
        .SEED_WORDS  (SEED_WORDS)
    ) u_right (
        .clk              (clk),
        .rst_n            (rst_n),
        .abort            (abort),
        .write_valid      (word_valid),
        .write_column     (column),
        .write_other      (left_word),
        .write_own        (right_word),
        .start            (word_first),
        .start_row        (row),
        .seed_re          (seed_right_re),
        .seed_column      (seed_right_column),
        .seed_rows        (seed_right_rows),
        .busy             (right_busy),
        .result_valid     (right_valid),
        .result_row       (right_row),
        .result_column    (right_column),
        .result_disparity (right_disparity),
        .result_none      (right_none)
    );

    assign busy = in_valid || word_valid || left_busy || right_busy;

endmodule
