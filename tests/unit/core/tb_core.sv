// ===========================================================================
// tb_core.sv : depth_core with the SRAM error count
// ===========================================================================

module tb_core #(
    parameter int WIDTH       = 1280,
    parameter int HEIGHT      = 800,
    parameter int COARSE_DISP = 64
) (
    input  logic        clk_core,
    input  logic        core_rst_n,

    input  logic        in_line_start,
    input  logic        in_frame_start,
    input  logic [31:0] in_frame_count,
    input  logic        in_frame_abort,
    input  logic        in_pixel_valid,
    input  logic [7:0]  in_pixel_left,
    input  logic [7:0]  in_pixel_right,
    input  logic [3:0]  cfg_lr_threshold,
    input  logic [3:0]  cfg_median_threshold,

    output logic        out_valid,
    output logic [15:0] out_word,
    output logic        out_row_start,
    output logic [9:0]  out_row,
    output logic        out_frame_end,
    output logic [31:0] out_frame_count,
    output logic        out_frame_abort,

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
    output logic [9:0]  tap_full_right,

    output logic [31:0] sram_errors
);

    depth_core #(
        .WIDTH       (WIDTH),
        .HEIGHT      (HEIGHT),
        .COARSE_DISP (COARSE_DISP)
    ) u_core (.*);

    assign sram_errors = cells_pkg::sram_errors;

endmodule
