// ===========================================================================
// match_validate.sv : left-right check, median test and output words
// ===========================================================================

module match_validate #(
    parameter int WIDTH  = 1280,
    parameter int HEIGHT = 800
) (
    input  logic        clk,
    input  logic        rst_n,

    // Full-level disparities
    input  logic        left_valid,
    input  logic [9:0]  left_row,
    input  logic [10:0] left_column,
    input  logic [8:0]  left_disparity,
    input  logic        right_valid,
    input  logic [9:0]  right_row,
    input  logic [10:0] right_column,
    input  logic [8:0]  right_disparity,

    // Row command
    input  logic        start,
    input  logic [9:0]  start_row,
    input  logic        stop,
    input  logic [3:0]  lr_threshold,
    input  logic [3:0]  median_threshold,

    // Output words
    output logic        out_valid,
    output logic [15:0] out_word,
    output logic        out_first,
    output logic        out_last
);

    localparam logic [10:0] LAST_COLUMN = 11'(WIDTH - 1);
    localparam logic [10:0] READS       = 11'(WIDTH + 1);
    localparam logic [9:0]  LAST_ROW    = 10'(HEIGHT - 1);

    if (WIDTH < 16 || WIDTH > 1280) begin : g_size_check
        $error("match_validate: unsupported WIDTH %0d", WIDTH);
    end

    function automatic logic [1:0] modulo3(input logic [9:0] value);
        logic [1:0] remainder;
        remainder = 2'd0;
        for (int i = 9; i >= 0; i--) begin
            case ({remainder, value[i]})
                3'b000:  remainder = 2'd0;
                3'b001:  remainder = 2'd1;
                3'b010:  remainder = 2'd2;
                3'b011:  remainder = 2'd0;
                3'b100:  remainder = 2'd1;
                3'b101:  remainder = 2'd2;
                default: remainder = 2'd0;
            endcase
        end
        return remainder;
    endfunction

    function automatic logic [9:0] distance(input logic [8:0] a, input logic [8:0] b);
        return (a < b) ? 10'(b - a) : 10'(a - b);
    endfunction

    // ------------------------------------------------------------------------
    // Disparity rows
    // ------------------------------------------------------------------------

    // Left rows take slot f mod 4 and right rows slot f mod 3. Validation of
    // row f reads left rows f-1 to f+1 and right row f while row f+2 is
    // written, so a slot is never read in a period in which it is written.
    logic        left_we;
    logic [1:0]  left_write_slot;
    logic [10:0] left_write_column;
    logic [8:0]  left_write_disparity;
    logic        right_we;
    logic [1:0]  right_write_slot;
    logic [10:0] right_write_column;
    logic [8:0]  right_write_disparity;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_we  <= 1'b0;
            right_we <= 1'b0;
        end else begin
            left_we  <= left_valid;
            right_we <= right_valid;
        end
    end

    always_ff @(posedge clk) begin
        left_write_slot       <= left_row[1:0];
        left_write_column     <= left_column;
        left_write_disparity  <= left_disparity;
        right_write_slot      <= modulo3(right_row);
        right_write_column    <= right_column;
        right_write_disparity <= right_disparity;
    end

    // Slots take the low row bits only
    logic unused_row;
    assign unused_row = ^left_row[9:2];

    logic [3:0]  left_re;
    logic [10:0] left_read_column;
    logic [8:0]  left_read [4];
    logic [2:0]  right_re;
    logic [10:0] right_read_column;
    logic [8:0]  right_read [3];

    match_rows #(
        .WORDS (1280),
        .ROWS  (4)
    ) u_left_rows (
        .wclk            (clk),
        .we              (left_we),
        .write_slot      (left_write_slot),
        .write_column    (left_write_column),
        .write_disparity (left_write_disparity),
        .rclk            (clk),
        .re              (left_re),
        .read_column     (left_read_column),
        .read_disparity  (left_read)
    );

    match_rows #(
        .WORDS (1280),
        .ROWS  (3)
    ) u_right_rows (
        .wclk            (clk),
        .we              (right_we),
        .write_slot      (right_write_slot),
        .write_column    (right_write_column),
        .write_disparity (right_write_disparity),
        .rclk            (clk),
        .re              (right_re),
        .read_column     (right_read_column),
        .read_disparity  (right_read)
    );

    // ------------------------------------------------------------------------
    // Row sequencer
    // ------------------------------------------------------------------------

    // Columns 0 to WIDTH-1 are read, then the last one again for the median
    // window. Rows above and below the image map to the slot of the edge row.
    logic        reading;
    logic [10:0] read_count;
    logic [1:0]  top_slot;
    logic [1:0]  middle_slot;
    logic [1:0]  bottom_slot;
    logic [1:0]  right_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading     <= 1'b0;
            read_count  <= '0;
            top_slot    <= '0;
            middle_slot <= '0;
            bottom_slot <= '0;
            right_slot  <= '0;
        end else if (stop) begin
            reading <= 1'b0;
        end else if (start) begin
            reading     <= 1'b1;
            read_count  <= '0;
            top_slot    <= (start_row == '0) ? start_row[1:0] : start_row[1:0] - 2'd1;
            middle_slot <= start_row[1:0];
            bottom_slot <= (start_row == LAST_ROW) ? start_row[1:0] : start_row[1:0] + 2'd1;
            right_slot  <= modulo3(start_row);
        end else if (reading) begin
            reading    <= read_count != READS - 11'd1;
            read_count <= read_count + 11'd1;
        end
    end

    always_comb begin
        for (int s = 0; s < 4; s++)
            left_re[s] = reading && (2'(s) == top_slot || 2'(s) == middle_slot || 2'(s) == bottom_slot);
    end

    assign left_read_column = (read_count > LAST_COLUMN) ? LAST_COLUMN : read_count;

    logic       read_valid;
    logic       read_first;
    logic       pick_valid;
    logic       pick_first;
    logic [8:0] pick_top;
    logic [8:0] pick_middle;
    logic [8:0] pick_bottom;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            pick_valid <= 1'b0;
        end else begin
            read_valid <= reading && !stop;
            pick_valid <= read_valid && !stop;
        end
    end

    always_ff @(posedge clk) begin
        read_first  <= read_count == '0;
        pick_first  <= read_first;
        pick_top    <= left_read[top_slot];
        pick_middle <= left_read[middle_slot];
        pick_bottom <= left_read[bottom_slot];
    end

    // ------------------------------------------------------------------------
    // Median window
    // ------------------------------------------------------------------------

    logic       window_valid;
    logic [8:0] window_disparity;
    logic       median_valid;
    logic [8:0] median;

    match_median u_median (
        .clk           (clk),
        .rst_n         (rst_n),
        .stop          (stop),
        .in_valid      (pick_valid),
        .in_first      (pick_first),
        .in_top        (pick_top),
        .in_middle     (pick_middle),
        .in_bottom     (pick_bottom),
        .window_valid  (window_valid),
        .window_centre (window_disparity),
        .median_valid  (median_valid),
        .median        (median)
    );

    // ------------------------------------------------------------------------
    // Left-right check
    // ------------------------------------------------------------------------

    // A pixel has no candidate in its window exactly when its disparity
    // exceeds its column, so codes 1 and 2 share this one compare.
    logic [10:0] window_column;
    logic [11:0] view_column;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            window_column <= '0;
        else if (start)
            window_column <= '0;
        else if (window_valid)
            window_column <= window_column + 11'd1;
    end

    assign view_column       = {1'b0, window_column} - {3'b0, window_disparity};
    assign right_read_column = view_column[10:0];

    always_comb begin
        for (int s = 0; s < 3; s++)
            right_re[s] = window_valid && !view_column[11] && right_slot == 2'(s);
    end

    // Column, disparity, no-candidate flag and the right disparity, kept in
    // step with the median
    localparam int LAG = 4;

    logic [10:0] lag_column    [LAG];
    logic [8:0]  lag_disparity [LAG];
    logic        lag_none      [LAG];
    logic [8:0]  right_value;
    logic        lr_fail;
    logic        lr_fail_held;

    always_ff @(posedge clk) begin
        lag_column[0]    <= window_column;
        lag_disparity[0] <= window_disparity;
        lag_none[0]      <= view_column[11];
        for (int s = 1; s < LAG; s++) begin
            lag_column[s]    <= lag_column[s-1];
            lag_disparity[s] <= lag_disparity[s-1];
            lag_none[s]      <= lag_none[s-1];
        end
        right_value  <= right_read[right_slot];
        lr_fail      <= distance(right_value, lag_disparity[1]) > 10'(lr_threshold);
        lr_fail_held <= lr_fail;
    end

    // ------------------------------------------------------------------------
    // Output word
    // ------------------------------------------------------------------------

    logic       median_fail;
    logic [2:0] reason;
    logic [8:0] disparity;
    logic [10:0] column;

    assign disparity   = lag_disparity[LAG-1];
    assign column      = lag_column[LAG-1];
    assign median_fail = distance(median, disparity) > 10'(median_threshold);

    always_comb begin
        if (lag_none[LAG-1])
            reason = 3'd1;
        else if (lr_fail_held)
            reason = 3'd3;
        else if (median_fail)
            reason = 3'd4;
        else
            reason = 3'd0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_first <= 1'b0;
            out_last  <= 1'b0;
            out_word  <= '0;
        end else begin
            out_valid <= median_valid && !stop;
            out_first <= median_valid && !stop && column == '0;
            out_last  <= median_valid && !stop && column == LAST_COLUMN;
            out_word  <= {reason == 3'd0, reason, 3'b000, disparity};
        end
    end

endmodule
