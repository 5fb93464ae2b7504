// ===========================================================================
// match_coarse.sv : full-range quarter matcher, both references
// ===========================================================================

module match_coarse #(
    parameter int WIDTH       = 320,
    parameter int COARSE_DISP = 64
) (
    input  logic        clk,
    input  logic        rst_n,

    // Quarter stream
    input  logic        in_row_start,
    input  logic [9:0]  in_row,
    input  logic        in_valid,
    input  logic [29:0] in_left,
    input  logic [29:0] in_right,

    // Results
    output logic        busy,
    output logic [9:0]  row,
    output logic        left_valid,
    output logic [10:0] left_column,
    output logic [8:0]  left_disparity,
    output logic        right_valid,
    output logic [10:0] right_column,
    output logic [8:0]  right_disparity
);

    localparam int N          = COARSE_DISP;
    localparam int CANDIDATES = N + 1;
    localparam int DISP_BITS  = $clog2(CANDIDATES);
    localparam int FLUSH_BITS = $clog2(CANDIDATES + 1);
    localparam int COST_DELAY = 3;
    localparam int TREE_DELAY = ($clog2(CANDIDATES) + 1) / 2;

    localparam logic [10:0] LAST_COLUMN = 11'(WIDTH - 1);
    localparam logic [10:0] END_COLUMN  = 11'(WIDTH);
    localparam logic [10:0] RIGHT_LAG   = 11'(N);
    localparam logic [7:0]  SUM_OFF     = 8'd255;
    localparam logic [5:0]  TERM_OFF    = 6'd63;

    if (N < 8 || N > 128 || WIDTH < N) begin : g_size_check
        $error("match_coarse: unsupported size, WIDTH %0d COARSE_DISP %0d", WIDTH, N);
    end

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    // One step per input column, then N+1 flush steps. The first flush step
    // completes the sum of the last column, and the others carry the last
    // right-reference pixels through the diagonal.
    logic                  step_valid;
    logic [10:0]           step_column;
    logic [FLUSH_BITS-1:0] flush_left;
    logic [10:0]           next_column;

    assign next_column = in_row_start ? 11'd0 : step_column + 11'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid  <= 1'b0;
            step_column <= '0;
            flush_left  <= '0;
            row         <= '0;
        end else if (in_valid) begin
            step_valid  <= 1'b1;
            step_column <= next_column;
            flush_left  <= (next_column == LAST_COLUMN) ? FLUSH_BITS'(CANDIDATES) : '0;
            if (in_row_start)
                row <= in_row;
        end else if (flush_left != '0) begin
            step_valid  <= 1'b1;
            step_column <= step_column + 11'd1;
            flush_left  <= flush_left - 1'b1;
        end else begin
            step_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Right-word shift register
    // ------------------------------------------------------------------------

    logic [29:0]           own;
    logic [29:0]           other [CANDIDATES];
    logic [CANDIDATES-1:0] in_image;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            own      <= in_left;
            other[0] <= in_right;
            for (int d = 1; d < CANDIDATES; d++)
                other[d] <= other[d-1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            in_image <= '0;
        else if (in_valid)
            in_image <= in_row_start ? CANDIDATES'(1) : {in_image[CANDIDATES-2:0], 1'b1};
    end

    // ------------------------------------------------------------------------
    // Cost units
    // ------------------------------------------------------------------------

    logic [5:0] cost [CANDIDATES];

    for (genvar d = 0; d < CANDIDATES; d++) begin : g_cost
        match_cost u_cost (
            .clk   (clk),
            .own   (own),
            .other (other[d]),
            .off   (!in_image[d]),
            .cost  (cost[d])
        );
    end

    logic [COST_DELAY-1:0] cost_valid;
    logic [10:0]           cost_column [COST_DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cost_valid <= '0;
        else
            cost_valid <= {cost_valid[COST_DELAY-2:0], step_valid};
    end

    always_ff @(posedge clk) begin
        cost_column[0] <= step_column;
        for (int s = 1; s < COST_DELAY; s++)
            cost_column[s] <= cost_column[s-1];
    end

    // ------------------------------------------------------------------------
    // Three-pixel sums
    // ------------------------------------------------------------------------

    // The cost step of column t completes the sum of column x = t-1. Its
    // term at x-1 repeats the centre at x = 0, its term at x+1 repeats the
    // centre at x = W-1, and a centre term off the image makes the sum 255,
    // as do the flush steps beyond the last column.
    logic                  sum_step;
    logic [10:0]           sum_column;
    logic                  sum_first;
    logic                  sum_last;
    logic                  sum_beyond;
    logic [5:0]            term_centre [CANDIDATES];
    logic [5:0]            term_before [CANDIDATES];
    logic                  sum_valid;
    logic                  sum_left;
    logic [10:0]           sum_x;
    logic [7:0]            sum [CANDIDATES];

    assign sum_step   = cost_valid[COST_DELAY-1];
    assign sum_column = cost_column[COST_DELAY-1];

    // Column decodes one cycle early, because they reach every sum bit
    always_ff @(posedge clk) begin
        sum_first  <= cost_column[COST_DELAY-2] == 11'd1;
        sum_last   <= cost_column[COST_DELAY-2] == END_COLUMN;
        sum_beyond <= cost_column[COST_DELAY-2] > END_COLUMN;
    end

    always_ff @(posedge clk) begin
        if (sum_step) begin
            for (int d = 0; d < CANDIDATES; d++) begin
                term_before[d] <= term_centre[d];
                term_centre[d] <= cost[d];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int d = 0; d < CANDIDATES; d++) begin
            if (term_centre[d] == TERM_OFF || sum_beyond)
                sum[d] <= SUM_OFF;
            else
                sum[d] <= 8'(sum_first ? term_centre[d] : term_before[d]) + 8'(term_centre[d]) +
                          8'(sum_last ? term_centre[d] : cost[d]);
        end
        sum_x <= sum_column - 11'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_left  <= 1'b0;
        end else begin
            sum_valid <= sum_step && sum_column != '0;
            sum_left  <= sum_step && sum_column != '0 && sum_column <= END_COLUMN;
        end
    end

    // ------------------------------------------------------------------------
    // Left reference, argmin over all disparities
    // ------------------------------------------------------------------------

    logic [CANDIDATES*8-1:0]         tree_keys;
    logic [CANDIDATES*DISP_BITS-1:0] tree_tags;
    logic [7:0]                      tree_sum;
    logic [DISP_BITS-1:0]            tree_disparity;

    for (genvar d = 0; d < CANDIDATES; d++) begin : g_leaf
        assign tree_keys[d*8 +: 8]                 = sum[d];
        assign tree_tags[d*DISP_BITS +: DISP_BITS] = DISP_BITS'(d);
    end

    match_argmin #(
        .COUNT            (CANDIDATES),
        .KEY_BITS         (8),
        .TAG_BITS         (DISP_BITS),
        .LEVELS_PER_STAGE (2)
    ) u_tree (
        .clk  (clk),
        .keys (tree_keys),
        .tags (tree_tags),
        .key  (tree_sum),
        .tag  (tree_disparity)
    );

    logic [TREE_DELAY-1:0] tree_valid;
    logic [10:0]           tree_column [TREE_DELAY];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tree_valid <= '0;
        else
            tree_valid <= TREE_DELAY'({tree_valid, sum_left});
    end

    always_ff @(posedge clk) begin
        tree_column[0] <= sum_x;
        for (int s = 1; s < TREE_DELAY; s++)
            tree_column[s] <= tree_column[s-1];
    end

    logic unused_sum;
    assign unused_sum = ^tree_sum;

    assign left_valid     = tree_valid[TREE_DELAY-1];
    assign left_column    = tree_column[TREE_DELAY-1];
    assign left_disparity = 9'(tree_disparity);

    // ------------------------------------------------------------------------
    // Right reference, diagonal running minimum
    // ------------------------------------------------------------------------

    // Entry d holds the best candidate so far of right pixel x-d, where x is
    // the column of the last sum. A later disparity replaces it only when
    // strictly cheaper, so ties stay with the lower disparity. Sums beyond
    // the last column are 255 and never replace one inside.
    logic [7:0]           run_sum       [CANDIDATES];
    logic [DISP_BITS-1:0] run_disparity [CANDIDATES];

    always_ff @(posedge clk) begin
        if (sum_valid) begin
            run_sum[0]       <= sum[0];
            run_disparity[0] <= '0;
            for (int d = 1; d < CANDIDATES; d++) begin
                if (sum[d] < run_sum[d-1]) begin
                    run_sum[d]       <= sum[d];
                    run_disparity[d] <= DISP_BITS'(d);
                end else begin
                    run_sum[d]       <= run_sum[d-1];
                    run_disparity[d] <= run_disparity[d-1];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            right_valid  <= 1'b0;
            right_column <= '0;
        end else begin
            right_valid  <= sum_valid && sum_x >= RIGHT_LAG;
            right_column <= sum_x - RIGHT_LAG;
        end
    end

    assign right_disparity = 9'(run_disparity[N]);

    assign busy = step_valid || flush_left != '0 || cost_valid != '0 || sum_valid || tree_valid != '0 ||
                  right_valid;

endmodule
