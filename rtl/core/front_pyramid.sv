// ===========================================================================
// front_pyramid.sv : input pixels, half and quarter downscale
// ===========================================================================

module front_pyramid #(
    parameter int WIDTH        = 1280,
    parameter int FULL_BITS    = 15,
    parameter int HALF_BITS    = 13,
    parameter int QUARTER_BITS = 10
) (
    input  logic                    clk,
    input  logic                    rst_n,

    // Replay pixels
    input  logic                    in_line_start,
    input  logic                    in_pixel_valid,
    input  logic [7:0]              in_pixel_left,
    input  logic [7:0]              in_pixel_right,

    // Row modes, held from the third cycle of a line period
    input  logic                    write_full,
    input  logic                    sum_full,
    input  logic                    make_half,
    input  logic                    sum_half,
    input  logic                    make_quarter,
    input  logic [FULL_BITS-1:0]    full_base,
    input  logic [HALF_BITS-1:0]    half_base,
    input  logic [QUARTER_BITS-1:0] quarter_base,

    // Pixel delay writes, both eyes
    output logic                    full_we,
    output logic [FULL_BITS-1:0]    full_wa,
    output logic [15:0]             full_wd,
    output logic                    half_we,
    output logic [HALF_BITS-1:0]    half_wa,
    output logic [15:0]             half_wd,
    output logic                    quarter_we,
    output logic [QUARTER_BITS-1:0] quarter_wa,
    output logic [15:0]             quarter_wd
);

    localparam logic [10:0] COLUMNS = 11'(WIDTH);

    function automatic logic [7:0] mean(input logic [8:0] upper, input logic [8:0] lower);
        logic [9:0] total;
        total = {1'b0, upper} + {1'b0, lower} + 10'd2;
        return 8'(total >> 2);
    endfunction

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    logic [10:0] column_count;
    logic [10:0] column_next;

    logic        input_valid;
    logic [10:0] input_column;
    logic [7:0]  input_left;
    logic [7:0]  input_right;

    logic        pixel_valid;
    logic [10:0] pixel_column;
    logic [7:0]  pixel_left;
    logic [7:0]  pixel_right;

    assign column_next = in_line_start ? 11'd0 : column_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_count <= '0;
            input_valid  <= 1'b0;
            pixel_valid  <= 1'b0;
        end else begin
            if (in_pixel_valid && column_next != 11'h7ff)
                column_count <= column_next + 1'b1;
            else
                column_count <= column_next;
            input_valid <= in_pixel_valid;
            pixel_valid <= input_valid && input_column < COLUMNS;
        end
    end

    always_ff @(posedge clk) begin
        input_column <= column_next;
        input_left   <= in_pixel_left;
        input_right  <= in_pixel_right;
        pixel_column <= input_column;
        pixel_left   <= input_left;
        pixel_right  <= input_right;
    end

    // ------------------------------------------------------------------------
    // Full pixel delay
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            full_we <= 1'b0;
        else
            full_we <= pixel_valid && write_full;
    end

    always_ff @(posedge clk) begin
        full_wa <= full_base + FULL_BITS'(pixel_column);
        full_wd <= {pixel_right, pixel_left};
    end

    // ------------------------------------------------------------------------
    // Half rows
    // ------------------------------------------------------------------------

    // Even rows store the horizontal pair sums, odd rows add their own pair
    // sums to them.
    logic        row_sum_we;
    logic [9:0]  row_sum_wa;
    logic [17:0] row_sum_wd;
    logic        row_sum_re;
    logic [9:0]  row_sum_ra;
    logic [17:0] row_sum_rd;

    sram2p_640x18 u_row_sums (
        .WCLK (clk),
        .WE   (row_sum_we),
        .WA   (row_sum_wa),
        .WD   (row_sum_wd),
        .RCLK (clk),
        .RE   (row_sum_re),
        .RA   (row_sum_ra),
        .RD   (row_sum_rd)
    );

    logic [7:0]  pixel_pair_left;
    logic [7:0]  pixel_pair_right;
    logic [8:0]  pixel_sum_left;
    logic [8:0]  pixel_sum_right;
    logic        pixel_odd;

    assign pixel_odd       = pixel_column[0];
    assign pixel_sum_left  = {1'b0, pixel_pair_left} + {1'b0, pixel_left};
    assign pixel_sum_right = {1'b0, pixel_pair_right} + {1'b0, pixel_right};

    logic        block_valid;
    logic [9:0]  block_column;
    logic [17:0] block_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_sum_we  <= 1'b0;
            row_sum_re  <= 1'b0;
            block_valid <= 1'b0;
        end else begin
            row_sum_we  <= pixel_valid && pixel_odd && sum_full;
            row_sum_re  <= pixel_valid && !pixel_odd && make_half;
            block_valid <= pixel_valid && pixel_odd && make_half;
        end
    end

    always_ff @(posedge clk) begin
        if (pixel_valid && !pixel_odd) begin
            pixel_pair_left  <= pixel_left;
            pixel_pair_right <= pixel_right;
        end
        row_sum_wa   <= pixel_column[10:1];
        row_sum_wd   <= {pixel_sum_right, pixel_sum_left};
        row_sum_ra   <= pixel_column[10:1];
        block_column <= pixel_column[10:1];
        block_sum    <= {pixel_sum_right, pixel_sum_left};
    end

    logic       half_valid;
    logic [9:0] half_column;
    logic [7:0] half_left;
    logic [7:0] half_right;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            half_valid <= 1'b0;
        else
            half_valid <= block_valid;
    end

    always_ff @(posedge clk) begin
        half_column <= block_column;
        half_left   <= mean(row_sum_rd[8:0], block_sum[8:0]);
        half_right  <= mean(row_sum_rd[17:9], block_sum[17:9]);
    end

    // ------------------------------------------------------------------------
    // Half pixel delay
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            half_we <= 1'b0;
        else
            half_we <= half_valid;
    end

    always_ff @(posedge clk) begin
        half_wa <= half_base + HALF_BITS'(half_column);
        half_wd <= {half_right, half_left};
    end

    // ------------------------------------------------------------------------
    // Quarter rows
    // ------------------------------------------------------------------------

    logic        half_sum_we;
    logic [8:0]  half_sum_wa;
    logic [17:0] half_sum_wd;
    logic        half_sum_re;
    logic [8:0]  half_sum_ra;
    logic [17:0] half_sum_rd;

    sram2p_320x18 u_half_sums (
        .WCLK (clk),
        .WE   (half_sum_we),
        .WA   (half_sum_wa),
        .WD   (half_sum_wd),
        .RCLK (clk),
        .RE   (half_sum_re),
        .RA   (half_sum_ra),
        .RD   (half_sum_rd)
    );

    logic [7:0] half_pair_left;
    logic [7:0] half_pair_right;
    logic [8:0] half_sum_left;
    logic [8:0] half_sum_right;
    logic       half_odd;

    assign half_odd       = half_column[0];
    assign half_sum_left  = {1'b0, half_pair_left} + {1'b0, half_left};
    assign half_sum_right = {1'b0, half_pair_right} + {1'b0, half_right};

    logic        quad_valid;
    logic [8:0]  quad_column;
    logic [17:0] quad_sum;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_sum_we <= 1'b0;
            half_sum_re <= 1'b0;
            quad_valid  <= 1'b0;
        end else begin
            half_sum_we <= half_valid && half_odd && sum_half;
            half_sum_re <= half_valid && !half_odd && make_quarter;
            quad_valid  <= half_valid && half_odd && make_quarter;
        end
    end

    always_ff @(posedge clk) begin
        if (half_valid && !half_odd) begin
            half_pair_left  <= half_left;
            half_pair_right <= half_right;
        end
        half_sum_wa <= half_column[9:1];
        half_sum_wd <= {half_sum_right, half_sum_left};
        half_sum_ra <= half_column[9:1];
        quad_column <= half_column[9:1];
        quad_sum    <= {half_sum_right, half_sum_left};
    end

    // ------------------------------------------------------------------------
    // Quarter pixel buffer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            quarter_we <= 1'b0;
        else
            quarter_we <= quad_valid;
    end

    always_ff @(posedge clk) begin
        quarter_wa <= quarter_base + QUARTER_BITS'(quad_column);
        quarter_wd <= {mean(half_sum_rd[17:9], quad_sum[17:9]), mean(half_sum_rd[8:0], quad_sum[8:0])};
    end

endmodule
