// ===========================================================================
// match_median.sv : sliding 3x3 median of a disparity row window
// ===========================================================================

module match_median (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       stop,

    // One column of three rows per valid cycle
    input  logic       in_valid,
    input  logic       in_first,
    input  logic [8:0] in_top,
    input  logic [8:0] in_middle,
    input  logic [8:0] in_bottom,

    // Window of the centre column, two cycles after its right neighbour
    output logic       window_valid,
    output logic [8:0] window_centre,

    // Median, four cycles after the window
    output logic       median_valid,
    output logic [8:0] median
);

    function automatic logic [8:0] smaller(input logic [8:0] a, input logic [8:0] b);
        return (a < b) ? a : b;
    endfunction

    function automatic logic [8:0] larger(input logic [8:0] a, input logic [8:0] b);
        return (a < b) ? b : a;
    endfunction

    // ------------------------------------------------------------------------
    // Column sort
    // ------------------------------------------------------------------------

    logic       sort_valid;
    logic       sort_first;
    logic [8:0] sort_low;
    logic [8:0] sort_other;
    logic [8:0] sort_high;
    logic [8:0] sort_middle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sort_valid <= 1'b0;
            sort_first <= 1'b0;
        end else begin
            sort_valid <= in_valid && !stop;
            sort_first <= in_first;
        end
    end

    always_ff @(posedge clk) begin
        sort_low    <= smaller(in_top, in_middle);
        sort_other  <= smaller(larger(in_top, in_middle), in_bottom);
        sort_high   <= larger(larger(in_top, in_middle), in_bottom);
        sort_middle <= in_middle;
    end

    // ------------------------------------------------------------------------
    // Window of three sorted columns
    // ------------------------------------------------------------------------

    // The first column of a row fills the whole window, which replicates the
    // edge column. The last column is fed twice by the caller.
    logic [8:0] window_low    [3];
    logic [8:0] window_median [3];
    logic [8:0] window_high   [3];
    logic [8:0] window_raw    [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_valid <= 1'b0;
        else
            window_valid <= sort_valid && !sort_first && !stop;
    end

    always_ff @(posedge clk) begin
        if (sort_valid) begin
            for (int c = 0; c < 2; c++) begin
                window_low[c]    <= sort_first ? smaller(sort_low, sort_other) : window_low[c+1];
                window_median[c] <= sort_first ? larger(sort_low, sort_other)  : window_median[c+1];
                window_high[c]   <= sort_first ? sort_high                     : window_high[c+1];
                window_raw[c]    <= sort_first ? sort_middle                   : window_raw[c+1];
            end
            window_low[2]    <= smaller(sort_low, sort_other);
            window_median[2] <= larger(sort_low, sort_other);
            window_high[2]   <= sort_high;
            window_raw[2]    <= sort_middle;
        end
    end

    assign window_centre = window_raw[1];

    // ------------------------------------------------------------------------
    // Median of nine
    // ------------------------------------------------------------------------

    // The median of nine is the median of the largest column minimum, the
    // median of the column medians and the smallest column maximum.
    logic       test_valid;
    logic [8:0] test_low_pair;
    logic [8:0] test_low_last;
    logic [8:0] test_high_pair;
    logic [8:0] test_high_last;
    logic [8:0] test_median_small;
    logic [8:0] test_median_large;
    logic [8:0] test_median_last;
    logic       merge_valid;
    logic [8:0] merge_low;
    logic [8:0] merge_median;
    logic [8:0] merge_high;
    logic       final_valid;
    logic [8:0] final_small;
    logic [8:0] final_large;
    logic [8:0] final_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_valid   <= 1'b0;
            merge_valid  <= 1'b0;
            final_valid  <= 1'b0;
            median_valid <= 1'b0;
        end else begin
            test_valid   <= window_valid && !stop;
            merge_valid  <= test_valid && !stop;
            final_valid  <= merge_valid && !stop;
            median_valid <= final_valid && !stop;
        end
    end

    always_ff @(posedge clk) begin
        test_low_pair     <= larger(window_low[0], window_low[1]);
        test_low_last     <= window_low[2];
        test_high_pair    <= smaller(window_high[0], window_high[1]);
        test_high_last    <= window_high[2];
        test_median_small <= smaller(window_median[0], window_median[1]);
        test_median_large <= larger(window_median[0], window_median[1]);
        test_median_last  <= window_median[2];

        merge_low    <= larger(test_low_pair, test_low_last);
        merge_median <= larger(test_median_small, smaller(test_median_large, test_median_last));
        merge_high   <= smaller(test_high_pair, test_high_last);

        final_small <= smaller(merge_low, merge_median);
        final_large <= larger(merge_low, merge_median);
        final_high  <= merge_high;

        median <= larger(final_small, smaller(final_large, final_high));
    end

endmodule
