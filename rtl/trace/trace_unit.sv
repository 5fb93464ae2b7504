// ===========================================================================
// trace_unit.sv : trace capture, crossing and ring writer
// ===========================================================================

module trace_unit #(
    parameter int WIDTH      = 1280,
    parameter int HEIGHT     = 800,
    parameter int RING_WORDS = 15_204_352
) (
    // clk_core side
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic [2:0]  cfg_trace_select,
    input  logic        cfg_trace_enable,
    input  logic [10:0] cfg_trace_x0,
    input  logic [10:0] cfg_trace_x1,
    input  logic [9:0]  cfg_trace_y0,
    input  logic [9:0]  cfg_trace_y1,
    input  logic [3:0]  cfg_trace_decimation,
    input  logic [31:0] cfg_trace_frame,
    input  logic        in_frame_start,
    input  logic        in_frame_abort,
    input  logic        in_line_start,
    input  logic [31:0] in_frame_count,
    input  logic        in_pixel_valid,
    input  logic [7:0]  in_pixel_left,
    input  logic [7:0]  in_pixel_right,
    input  logic        tap_coarse_left_valid,
    input  logic [8:0]  tap_coarse_left,
    input  logic        tap_coarse_right_valid,
    input  logic [8:0]  tap_coarse_right,
    input  logic        tap_half_left_valid,
    input  logic [9:0]  tap_half_left,
    input  logic        tap_half_right_valid,
    input  logic [9:0]  tap_half_right,
    input  logic        tap_full_left_valid,
    input  logic [9:0]  tap_full_left,
    input  logic        tap_full_right_valid,
    input  logic [9:0]  tap_full_right,
    input  logic        out_valid,
    input  logic [15:0] out_word,
    input  logic        out_row_start,
    input  logic [9:0]  out_row,
    input  logic        out_frame_end,
    input  logic        evt_underrun,
    input  logic        evt_abort,
    output logic        evt_trace_lost,

    // clk_sys side
    input  logic        clk_sys,
    input  logic        sys_rst_n,
    input  logic        cmd_trace_arm,
    input  logic        cmd_trace_stop,
    input  logic        cmd_trace_force,
    input  logic [5:0]  cfg_trace_trigger,
    input  logic [23:0] cfg_trace_post_count,
    input  logic        cfg_trace_events,
    input  logic        evt_loss_l,
    input  logic        evt_loss_r,
    input  logic        evt_drop_l,
    input  logic        evt_drop_r,
    output logic        trace_running,
    output logic        trace_triggered,
    output logic        trace_wrapped,
    output logic [25:0] trace_start_addr,
    output logic [25:0] trace_trig_addr,
    output logic [25:0] trace_end_addr,
    output logic [25:0] trace_write_addr,
    output logic        evt_trace_word,
    output logic        trace_arm,

    // SDRAM client 3
    output logic        req_valid,
    input  logic        req_ready,
    output logic [18:0] req_addr,
    input  logic        wr_pop,
    output logic [31:0] wr_data
);

    // Rows are counted from the valid strobes and the output rows carry
    // their number, so the line and frame-end strobes are not needed.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_strobes = in_line_start ^ out_frame_end;
    /* verilator lint_on UNUSEDSIGNAL */

    // ---------------------------------------------------------------------
    // Capture, clk_core
    // ---------------------------------------------------------------------

    logic        capture_valid;
    logic        capture_ready;
    logic [31:0] capture_data;

    trace_capture #(
        .WIDTH  (WIDTH),
        .HEIGHT (HEIGHT)
    ) u_capture (
        .clk                    (clk_core),
        .rst_n                  (core_rst_n),
        .cfg_trace_select       (cfg_trace_select),
        .cfg_trace_enable       (cfg_trace_enable),
        .cfg_trace_x0           (cfg_trace_x0),
        .cfg_trace_x1           (cfg_trace_x1),
        .cfg_trace_y0           (cfg_trace_y0),
        .cfg_trace_y1           (cfg_trace_y1),
        .cfg_trace_decimation   (cfg_trace_decimation),
        .cfg_trace_frame        (cfg_trace_frame),
        .in_frame_start         (in_frame_start),
        .in_frame_abort         (in_frame_abort),
        .in_frame_count         (in_frame_count),
        .in_pixel_valid         (in_pixel_valid),
        .in_pixel_left          (in_pixel_left),
        .in_pixel_right         (in_pixel_right),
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
        .tap_full_right         (tap_full_right),
        .out_valid              (out_valid),
        .out_word               (out_word),
        .out_row_start          (out_row_start),
        .out_row                (out_row),
        .w_valid                (capture_valid),
        .w_ready                (capture_ready),
        .w_data                 (capture_data),
        .evt_lost               (evt_trace_lost)
    );

    // ---------------------------------------------------------------------
    // Crossings
    // ---------------------------------------------------------------------

    logic        word_valid;
    logic        word_ready;
    logic [31:0] word_data;
    logic        core_event;

    cdc_fifo #(
        .DEPTH (512),
        .WIDTH (32)
    ) u_fifo (
        .wclk    (clk_core),
        .wrst_n  (core_rst_n),
        .w_valid (capture_valid),
        .w_ready (capture_ready),
        .w_data  (capture_data),
        .rclk    (clk_sys),
        .rrst_n  (sys_rst_n),
        .r_valid (word_valid),
        .r_ready (word_ready),
        .r_data  (word_data)
    );

    // An event merged into a waiting one still triggers and is written
    // once. One that times out was sent to a writer in reset, which has no
    // capture running, so src_lost needs no action here.
    /* verilator lint_off PINCONNECTEMPTY */
    cdc_pulse u_core_event (
        .src_clk   (clk_core),
        .src_rst_n (core_rst_n),
        .src_pulse (evt_underrun || evt_abort),
        .src_busy  (),
        .src_lost  (),
        .dst_clk   (clk_sys),
        .dst_rst_n (sys_rst_n),
        .dst_pulse (core_event)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ---------------------------------------------------------------------
    // Writer, clk_sys
    // ---------------------------------------------------------------------

    trace_writer #(.RING_WORDS(RING_WORDS)) u_writer (
        .clk                  (clk_sys),
        .rst_n                (sys_rst_n),
        .cmd_trace_arm        (cmd_trace_arm),
        .cmd_trace_stop       (cmd_trace_stop),
        .cmd_trace_force      (cmd_trace_force),
        .cfg_trace_trigger    (cfg_trace_trigger),
        .cfg_trace_post_count (cfg_trace_post_count),
        .cfg_trace_events     (cfg_trace_events),
        .evt_loss_l           (evt_loss_l),
        .evt_loss_r           (evt_loss_r),
        .evt_drop_l           (evt_drop_l),
        .evt_drop_r           (evt_drop_r),
        .evt_core             (core_event),
        .r_valid              (word_valid),
        .r_ready              (word_ready),
        .r_data               (word_data),
        .trace_running        (trace_running),
        .trace_triggered      (trace_triggered),
        .trace_wrapped        (trace_wrapped),
        .trace_start_addr     (trace_start_addr),
        .trace_trig_addr      (trace_trig_addr),
        .trace_end_addr       (trace_end_addr),
        .trace_write_addr     (trace_write_addr),
        .evt_trace_word       (evt_trace_word),
        .trace_arm            (trace_arm),
        .req_valid            (req_valid),
        .req_ready            (req_ready),
        .req_addr             (req_addr),
        .wr_pop               (wr_pop),
        .wr_data              (wr_data)
    );

endmodule
