// ===========================================================================
// tb_front.sv : depth_front with its clock divider
// ===========================================================================

module tb_front #(
    parameter int WIDTH  = 1280,
    parameter int HEIGHT = 800
) (
    input  logic        clk_core,
    input  logic        rst_n,
    output logic        clk_div,

    input  logic        in_line_start,
    input  logic        in_frame_start,
    input  logic        in_frame_abort,
    input  logic        in_pixel_valid,
    input  logic [7:0]  in_pixel_left,
    input  logic [7:0]  in_pixel_right,

    output logic        period_start,
    output logic [9:0]  period_index,
    output logic        frame_active,

    output logic        full_row_start,
    output logic [9:0]  full_row,
    output logic        full_valid,
    output logic [29:0] full_left,
    output logic [29:0] full_right,
    output logic        half_row_start,
    output logic [9:0]  half_row,
    output logic        half_valid,
    output logic [29:0] half_left,
    output logic [29:0] half_right,
    output logic        quarter_row_start,
    output logic [9:0]  quarter_row,
    output logic        quarter_valid,
    output logic [29:0] quarter_left,
    output logic [29:0] quarter_right,

    output logic [31:0] sram_errors
);

    logic div_ph;

    ckdiv2_x1 u_divider (
        .CK  (clk_core),
        .RN  (rst_n),
        .CKO (clk_div),
        .PH  (div_ph)
    );

    depth_front #(
        .WIDTH  (WIDTH),
        .HEIGHT (HEIGHT)
    ) u_front (
        .div_rst_n (rst_n),
        .*
    );

    assign sram_errors = cells_pkg::sram_errors;

endmodule
