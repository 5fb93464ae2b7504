// ===========================================================================
// depth_core.sv : disparity core top level
// ===========================================================================

module depth_core #(
    parameter int WIDTH       = 1280,
    parameter int HEIGHT      = 800,
    parameter int COARSE_DISP = 64
) (
    input  logic        clk_core,
    input  logic        core_rst_n,

    // Replay stream
    input  logic        in_line_start,
    input  logic        in_frame_start,
    input  logic [31:0] in_frame_count,
    input  logic        in_frame_abort,
    input  logic        in_pixel_valid,
    input  logic [7:0]  in_pixel_left,
    input  logic [7:0]  in_pixel_right,

    // Configuration
    input  logic [3:0]  cfg_lr_threshold,
    input  logic [3:0]  cfg_median_threshold,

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

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk_div;
    logic div_ph;
    logic clk_coarse;
    logic clk_half;
    logic coarse_clock_enable;
    logic half_clock_enable;

    ckdiv2_x1 u_divider (
        .CK  (clk_core),
        .RN  (core_rst_n),
        .CKO (clk_div),
        .PH  (div_ph)
    );

    icg_x1 u_coarse_gate (
        .CK  (clk_div),
        .E   (coarse_clock_enable),
        .SE  (1'b0),
        .GCK (clk_coarse)
    );

    icg_x1 u_half_gate (
        .CK  (clk_core),
        .E   (half_clock_enable),
        .SE  (1'b0),
        .GCK (clk_half)
    );

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------

    // The divided domain shares the core reset. The divider is held by the
    // same reset, so the first clk_div edge comes a full clk_core cycle after
    // the release.
    logic        period_start;
    logic [9:0]  period_index;
    logic        frame_active;
    logic        full_row_start;
    logic [9:0]  full_row;
    logic        full_valid;
    logic [29:0] full_left;
    logic [29:0] full_right;
    logic        half_row_start;
    logic [9:0]  half_row;
    logic        half_valid;
    logic [29:0] half_left;
    logic [29:0] half_right;
    logic        quarter_row_start;
    logic [9:0]  quarter_row;
    logic        quarter_valid;
    logic [29:0] quarter_left;
    logic [29:0] quarter_right;

    depth_front #(
        .WIDTH  (WIDTH),
        .HEIGHT (HEIGHT)
    ) u_front (
        .clk_core          (clk_core),
        .rst_n             (core_rst_n),
        .clk_div           (clk_div),
        .div_ph            (div_ph),
        .div_rst_n         (core_rst_n),
        .in_line_start     (in_line_start),
        .in_frame_start    (in_frame_start),
        .in_frame_abort    (in_frame_abort),
        .in_pixel_valid    (in_pixel_valid),
        .in_pixel_left     (in_pixel_left),
        .in_pixel_right    (in_pixel_right),
        .period_start      (period_start),
        .period_index      (period_index),
        .frame_active      (frame_active),
        .full_row_start    (full_row_start),
        .full_row          (full_row),
        .full_valid        (full_valid),
        .full_left         (full_left),
        .full_right        (full_right),
        .half_row_start    (half_row_start),
        .half_row          (half_row),
        .half_valid        (half_valid),
        .half_left         (half_left),
        .half_right        (half_right),
        .quarter_row_start (quarter_row_start),
        .quarter_row       (quarter_row),
        .quarter_valid     (quarter_valid),
        .quarter_left      (quarter_left),
        .quarter_right     (quarter_right)
    );

    // ------------------------------------------------------------------------
    // Matchers and output
    // ------------------------------------------------------------------------

    depth_match #(
        .WIDTH       (WIDTH),
        .HEIGHT      (HEIGHT),
        .COARSE_DISP (COARSE_DISP)
    ) u_match (
        .clk_core               (clk_core),
        .rst_n                  (core_rst_n),
        .clk_div                (clk_div),
        .div_ph                 (div_ph),
        .div_rst_n              (core_rst_n),
        .clk_coarse             (clk_coarse),
        .clk_half               (clk_half),
        .coarse_clock_enable    (coarse_clock_enable),
        .half_clock_enable      (half_clock_enable),
        .in_frame_start         (in_frame_start),
        .in_frame_count         (in_frame_count),
        .in_frame_abort         (in_frame_abort),
        .cfg_lr_threshold       (cfg_lr_threshold),
        .cfg_median_threshold   (cfg_median_threshold),
        .period_start           (period_start),
        .period_index           (period_index),
        .frame_active           (frame_active),
        .full_row_start         (full_row_start),
        .full_row               (full_row),
        .full_valid             (full_valid),
        .full_left              (full_left),
        .full_right             (full_right),
        .half_row_start         (half_row_start),
        .half_row               (half_row),
        .half_valid             (half_valid),
        .half_left              (half_left),
        .half_right             (half_right),
        .quarter_row_start      (quarter_row_start),
        .quarter_row            (quarter_row),
        .quarter_valid          (quarter_valid),
        .quarter_left           (quarter_left),
        .quarter_right          (quarter_right),
        .out_valid              (out_valid),
        .out_word               (out_word),
        .out_row_start          (out_row_start),
        .out_row                (out_row),
        .out_frame_end          (out_frame_end),
        .out_frame_count        (out_frame_count),
        .out_frame_abort        (out_frame_abort),
        .tap_coarse_left_valid  (tap_coarse_left_valid),
        .tap_coarse_left        (tap_coarse_left),
        .tap_coarse_right_valid (tap_coarse_right_valid),
        .tap_coarse_right       (tap_coarse_right),
        .tap_half_left_valid    (tap_half_left_valid),
        .tap_half_left          (tap_half_left),
        .tap_half_right_valid   (tap_half_right_valid),
        .tap_half_right         (tap_half_right),
        .tap_full_left_valid    (tap_full_left_valid),
        .tap_full_left          (tap_full_left),
        .tap_full_right_valid   (tap_full_right_valid),
        .tap_full_right         (tap_full_right)
    );

endmodule
