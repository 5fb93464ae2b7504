// ===========================================================================
// tb_match.sv : depth_match with its clock cells
// ===========================================================================

module tb_match #(
    parameter int WIDTH       = 1280,
    parameter int HEIGHT      = 800,
    parameter int COARSE_DISP = 64
) (
    input  logic        clk_core,
    input  logic        rst_n,
    output logic        clk_div,

    input  logic        in_frame_start,
    input  logic [31:0] in_frame_count,
    input  logic        in_frame_abort,
    input  logic [3:0]  cfg_lr_threshold,
    input  logic [3:0]  cfg_median_threshold,

    input  logic        period_start,
    input  logic [9:0]  period_index,
    input  logic        frame_active,

    input  logic        full_row_start,
    input  logic [9:0]  full_row,
    input  logic        full_valid,
    input  logic [29:0] full_left,
    input  logic [29:0] full_right,
    input  logic        half_row_start,
    input  logic [9:0]  half_row,
    input  logic        half_valid,
    input  logic [29:0] half_left,
    input  logic [29:0] half_right,

    // Quarter words, taken on the next divided edge
    input  logic        quarter_next_row_start,
    input  logic [9:0]  quarter_next_row,
    input  logic        quarter_next_valid,
    input  logic [29:0] quarter_next_left,
    input  logic [29:0] quarter_next_right,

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

    // Clock cells as the core top level connects them
    logic div_ph;
    logic clk_coarse;
    logic clk_half;
    logic coarse_clock_enable;
    logic half_clock_enable;

    ckdiv2_x1 u_divider (
        .CK  (clk_core),
        .RN  (rst_n),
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

    // Quarter stream in the divided domain
    logic        quarter_row_start;
    logic [9:0]  quarter_row;
    logic        quarter_valid;
    logic [29:0] quarter_left;
    logic [29:0] quarter_right;

    always_ff @(posedge clk_div or negedge rst_n)
        if (!rst_n) begin
            quarter_row_start <= 1'b0;
            quarter_row       <= '0;
            quarter_valid     <= 1'b0;
            quarter_left      <= '0;
            quarter_right     <= '0;
        end else begin
            quarter_row_start <= quarter_next_row_start;
            quarter_row       <= quarter_next_row;
            quarter_valid     <= quarter_next_valid;
            quarter_left      <= quarter_next_left;
            quarter_right     <= quarter_next_right;
        end

    depth_match #(
        .WIDTH       (WIDTH),
        .HEIGHT      (HEIGHT),
        .COARSE_DISP (COARSE_DISP)
    ) u_match (
        .div_rst_n (rst_n),
        .*
    );

    assign sram_errors = cells_pkg::sram_errors;

endmodule
