// ===========================================================================
// input_bridge.sv : sensor capture, SDRAM ring and replay
// ===========================================================================

module input_bridge
    import bridge_pkg::*;
#(
    parameter int WIDTH         = 1280,
    parameter int HEIGHT        = 800,
    parameter int BLANK_LINES   = 33,
    parameter int LINE_CYCLES   = 2000,
    parameter int LINE_TIMEOUT  = 6400,
    parameter int CLOCK_TIMEOUT = 8000,
    parameter int PULSE_CYCLES  = 125
) (
    // Left pixel domain
    input  logic              clk_pix_l,
    input  logic              pix_l_rst_n,
    input  logic [7:0]        pix_l_d,
    input  logic              pix_l_lv,
    input  logic              pix_l_fv,
    // GEOMETRY is read-only and shows WIDTH and HEIGHT. These inputs are
    // left unconnected inside until the register file stops driving them.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0]       cfg_width_l,
    input  logic [9:0]        cfg_height_l,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic              pix_in_frame_l,
    output logic              pix_resync_l,
    output logic              pix_evt_frame_l,
    output logic              pix_evt_bad_l,
    output logic              pix_evt_overrun_l,

    // Right pixel domain
    input  logic              clk_pix_r,
    input  logic              pix_r_rst_n,
    input  logic [7:0]        pix_r_d,
    input  logic              pix_r_lv,
    input  logic              pix_r_fv,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0]       cfg_width_r,
    input  logic [9:0]        cfg_height_r,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic              pix_in_frame_r,
    output logic              pix_resync_r,
    output logic              pix_evt_frame_r,
    output logic              pix_evt_bad_r,
    output logic              pix_evt_overrun_r,

    // clk_sys: trigger, status and counters
    input  logic              clk_sys,
    input  logic              sys_rst_n,
    output logic              trig_l,
    output logic              trig_r,
    input  logic [31:0]       cfg_trigger_period,
    input  logic [31:0]       cfg_latency_limit,
    input  logic              cfg_trigger_enable,
    input  logic [31:0]       cfg_trigger_preset,
    input  logic              cmd_trigger_preset,
    output logic              trigger,
    output logic [31:0]       trigger_count,
    output logic              sensor_lost_l,
    output logic              sensor_lost_r,
    output logic              evt_frame_l,
    output logic              evt_frame_r,
    output logic              evt_drop_l,
    output logic              evt_drop_r,
    output logic              evt_untagged_l,
    output logic              evt_untagged_r,
    output logic              evt_loss_l,
    output logic              evt_loss_r,
    output logic              evt_unpaired_l,
    output logic              evt_unpaired_r,
    output logic              evt_pair_replayed,
    output logic              evt_pair_passed,

    // clk_sys: SDRAM clients 0 (capture left), 1 (capture right), 2 (replay)
    output logic [2:0]        req_valid,
    input  logic [2:0]        req_ready,
    output logic [2:0]        req_write,
    output logic [2:0][18:0]  req_addr,
    input  logic [1:0]        wr_pop,
    output logic [1:0][31:0]  wr_data,
    input  logic              rd_valid,
    input  logic [31:0]       rd_data,

    // clk_core: replay stream and status
    input  logic              clk_core,
    input  logic              core_rst_n,
    output logic              in_line_start,
    output logic              in_frame_start,
    output logic [31:0]       in_frame_count,
    output logic              in_frame_abort,
    output logic              in_pixel_valid,
    output logic [7:0]        in_pixel_left,
    output logic [7:0]        in_pixel_right,
    output logic              core_busy,
    output logic [31:0]       last_frame_count,
    output logic              evt_underrun,
    output logic              evt_abort
);

    // ---------------------------------------------------------------------
    // Trigger generator
    // ---------------------------------------------------------------------

    logic       window_open;
    logic       window_close;
    logic       preset;
    logic [1:0] trigger_slot;

    trigger_gen #(
        .PULSE_CYCLES  (PULSE_CYCLES),
        .CLOCK_TIMEOUT (CLOCK_TIMEOUT)
    ) u_trigger (
        .clk                (clk_sys),
        .rst_n              (sys_rst_n),
        .cfg_trigger_period (cfg_trigger_period),
        .cfg_latency_limit  (cfg_latency_limit),
        .cfg_trigger_enable (cfg_trigger_enable),
        .cfg_trigger_preset (cfg_trigger_preset),
        .cmd_trigger_preset (cmd_trigger_preset),
        .trig_l             (trig_l),
        .trig_r             (trig_r),
        .trigger            (trigger),
        .preset             (preset),
        .trigger_count      (trigger_count),
        .trigger_slot       (trigger_slot),
        .window_open        (window_open),
        .window_close       (window_close)
    );

    // ---------------------------------------------------------------------
    // Eyes
    // ---------------------------------------------------------------------

    logic [1:0]       clk_pix;
    logic [1:0]       pix_rst_n;
    logic [1:0][7:0]  pix_d;
    logic [1:0]       pix_lv;
    logic [1:0]       pix_fv;
    logic [1:0]       in_frame;
    logic [1:0]       resync;
    logic [1:0]       evt_pix_frame;
    logic [1:0]       evt_bad;
    logic [1:0]       evt_overrun;
    logic [1:0]       sensor_lost;
    logic [1:0]       evt_untagged;
    logic [1:0]       evt_loss;

    assign clk_pix    = {clk_pix_r, clk_pix_l};
    assign pix_rst_n  = {pix_r_rst_n, pix_l_rst_n};
    assign pix_d      = {pix_r_d, pix_l_d};
    assign pix_lv     = {pix_r_lv, pix_l_lv};
    assign pix_fv     = {pix_r_fv, pix_l_fv};

    assign {pix_in_frame_r, pix_in_frame_l}       = in_frame;
    assign {pix_resync_r, pix_resync_l}           = resync;
    assign {pix_evt_frame_r, pix_evt_frame_l}     = evt_pix_frame;
    assign {pix_evt_bad_r, pix_evt_bad_l}         = evt_bad;
    assign {pix_evt_overrun_r, pix_evt_overrun_l} = evt_overrun;
    assign {sensor_lost_r, sensor_lost_l}         = sensor_lost;
    assign {evt_untagged_r, evt_untagged_l}       = evt_untagged;
    assign {evt_loss_r, evt_loss_l}               = evt_loss;

    // Slot table requests of the frame writers
    logic [1:0]  writer_req;
    table_op_t   writer_op    [2];
    logic [1:0]  writer_slot  [2];
    logic [31:0] writer_count [2];
    logic [31:0] writer_next  [2];
    logic [9:0]  writer_line  [2];
    logic [1:0]  writer_taken;
    logic [1:0]  writer_answer;
    logic [1:0]  writer_grant;
    logic [1:0]  writer_drop;
    logic [1:0]  table_drop;

    // A frame that a preset drops is counted by its writer when the table
    // could not see it, and by the table otherwise, never by both
    assign {evt_drop_r, evt_drop_l} = table_drop | writer_drop;

    for (genvar e = 0; e < 2; e++) begin : g_eye

        // Pixel domain
        logic        resync_req;
        logic        resync_ack;
        logic        presence;
        logic        alive;
        logic        stalled;
        logic        capture_valid;
        logic        capture_ready;
        logic [35:0] capture_data;

        capture #(
            .WIDTH        (WIDTH),
            .HEIGHT       (HEIGHT),
            .LINE_TIMEOUT (LINE_TIMEOUT)
        ) u_capture (
            .clk         (clk_pix[e]),
            .rst_n       (pix_rst_n[e]),
            .pix_d       (pix_d[e]),
            .pix_lv      (pix_lv[e]),
            .pix_fv      (pix_fv[e]),
            .resync_req  (resync_req),
            .resync_ack  (resync_ack),
            .presence    (presence),
            .alive       (alive),
            .stalled     (stalled),
            .fifo_valid  (capture_valid),
            .fifo_ready  (capture_ready),
            .fifo_data   (capture_data),
            .in_frame    (in_frame[e]),
            .resync      (resync[e]),
            .evt_frame   (evt_pix_frame[e]),
            .evt_bad     (evt_bad[e]),
            .evt_overrun (evt_overrun[e])
        );

        // Crossing into clk_sys
        logic        fifo_valid;
        logic        fifo_ready;
        logic [35:0] fifo_data;

        cdc_fifo #(.DEPTH(512), .WIDTH(36)) u_fifo (
            .wclk    (clk_pix[e]),
            .wrst_n  (pix_rst_n[e]),
            .w_valid (capture_valid),
            .w_ready (capture_ready),
            .w_data  (capture_data),
            .rclk    (clk_sys),
            .rrst_n  (sys_rst_n),
            .r_valid (fifo_valid),
            .r_ready (fifo_ready),
            .r_data  (fifo_data)
        );

        // Watchdog
        logic discard;
        logic abandon;
        logic frame_tagged;

        sensor_watchdog #(.CLOCK_TIMEOUT(CLOCK_TIMEOUT)) u_watchdog (
            .clk          (clk_sys),
            .rst_n        (sys_rst_n),
            .presence     (presence),
            .alive        (alive),
            .stalled      (stalled),
            .resync_ack   (resync_ack),
            .resync_req   (resync_req),
            .trigger      (trigger),
            .window_close (window_close),
            .frame_tagged (frame_tagged),
            .discard      (discard),
            .abandon      (abandon),
            .sensor_lost  (sensor_lost[e]),
            .evt_loss     (evt_loss[e])
        );

        // Frame intake
        logic        frame_start;
        logic [31:0] frame_count;
        logic [1:0]  frame_slot;
        logic        start_ready;
        logic        word_valid;
        logic        word_ready;
        logic [31:0] word_data;
        logic        word_first;
        logic [9:0]  word_line;
        logic        frame_end;
        logic        frame_good;

        frame_intake #(.WIDTH(WIDTH), .HEIGHT(HEIGHT)) u_intake (
            .clk           (clk_sys),
            .rst_n         (sys_rst_n),
            .fifo_valid    (fifo_valid),
            .fifo_ready    (fifo_ready),
            .fifo_data     (fifo_data),
            .trigger       (trigger),
            .preset        (preset),
            .window_open   (window_open),
            .trigger_count (trigger_count),
            .trigger_slot  (trigger_slot),
            .discard       (discard),
            .abandon       (abandon),
            .frame_tagged  (frame_tagged),
            .frame_start   (frame_start),
            .start_ready   (start_ready),
            .frame_count   (frame_count),
            .frame_slot    (frame_slot),
            .word_valid    (word_valid),
            .word_ready    (word_ready),
            .word_data     (word_data),
            .word_first    (word_first),
            .word_line     (word_line),
            .frame_end     (frame_end),
            .frame_good    (frame_good),
            .evt_untagged  (evt_untagged[e])
        );

        // Frame writer and burst staging
        logic        stage_valid;
        logic        stage_ready;
        logic [31:0] stage_data;
        logic [18:0] stage_addr;
        logic        stage_flush;
        logic        stage_empty;

        frame_writer #(.HEIGHT(HEIGHT), .EYE(e[0])) u_writer (
            .clk           (clk_sys),
            .rst_n         (sys_rst_n),
            .frame_start   (frame_start),
            .frame_count   (frame_count),
            .frame_slot    (frame_slot),
            .start_ready   (start_ready),
            .word_valid    (word_valid),
            .word_ready    (word_ready),
            .word_data     (word_data),
            .word_first    (word_first),
            .word_line     (word_line),
            .frame_end     (frame_end),
            .frame_good    (frame_good),
            .trigger       (trigger),
            .preset        (preset),
            .table_req     (writer_req[e]),
            .table_op      (writer_op[e]),
            .table_slot    (writer_slot[e]),
            .table_count   (writer_count[e]),
            .table_next    (writer_next[e]),
            .table_line    (writer_line[e]),
            .table_taken   (writer_taken[e]),
            .table_answer  (writer_answer[e]),
            .table_grant   (writer_grant[e]),
            .stage_valid   (stage_valid),
            .stage_ready   (stage_ready),
            .stage_data    (stage_data),
            .stage_addr    (stage_addr),
            .stage_flush   (stage_flush),
            .stage_empty   (stage_empty),
            .evt_drop      (writer_drop[e])
        );

        write_stage u_stage (
            .clk       (clk_sys),
            .rst_n     (sys_rst_n),
            .in_valid  (stage_valid),
            .in_ready  (stage_ready),
            .in_data   (stage_data),
            .in_addr   (stage_addr),
            .flush     (stage_flush),
            .req_valid (req_valid[e]),
            .req_ready (req_ready[e]),
            .req_addr  (req_addr[e]),
            .wr_pop    (wr_pop[e]),
            .wr_data   (wr_data[e]),
            .empty     (stage_empty)
        );

        assign req_write[e] = 1'b1;

    end

    // ---------------------------------------------------------------------
    // Slot table
    // ---------------------------------------------------------------------

    logic        reader_req;
    table_op_t   reader_op;
    logic [9:0]  reader_line;
    logic        reader_taken;
    logic        reader_answer;
    logic        reader_found;
    logic [1:0]  reader_slot;
    logic [31:0] reader_count;
    logic        table_changed;
    logic        pair_aborted;

    slot_table u_table (
        .clk             (clk_sys),
        .rst_n           (sys_rst_n),
        .trigger         (trigger),
        .preset          (preset),
        .trigger_count   (trigger_count),
        .trigger_slot    (trigger_slot),
        .writer_req      (writer_req),
        .writer_op       (writer_op),
        .writer_slot     (writer_slot),
        .writer_count    (writer_count),
        .writer_next     (writer_next),
        .writer_line     (writer_line),
        .writer_taken    (writer_taken),
        .writer_answer   (writer_answer),
        .writer_grant    (writer_grant),
        .reader_req      (reader_req),
        .reader_op       (reader_op),
        .reader_line     (reader_line),
        .reader_taken    (reader_taken),
        .reader_answer   (reader_answer),
        .reader_found    (reader_found),
        .reader_slot     (reader_slot),
        .reader_count    (reader_count),
        .changed         (table_changed),
        .pair_aborted    (pair_aborted),
        .evt_frame_l     (evt_frame_l),
        .evt_frame_r     (evt_frame_r),
        .evt_drop_l      (table_drop[0]),
        .evt_drop_r      (table_drop[1]),
        .evt_unpaired_l  (evt_unpaired_l),
        .evt_unpaired_r  (evt_unpaired_r),
        .evt_pair_passed (evt_pair_passed)
    );

    // ---------------------------------------------------------------------
    // Replay
    // ---------------------------------------------------------------------

    logic        buffer_we;
    logic [10:0] buffer_wa;
    logic [31:0] buffer_wd;
    logic        buffer_re;
    logic [10:0] buffer_ra;
    logic [31:0] buffer_rd;
    logic        line_req;
    logic        line_first;
    logic        line_half;
    logic [31:0] line_count;
    logic        line_ack;
    logic        line_refused;

    replay_reader #(
        .WIDTH       (WIDTH),
        .HEIGHT      (HEIGHT),
        .BLANK_LINES (BLANK_LINES),
        .LINE_CYCLES (LINE_CYCLES)
    ) u_reader (
        .clk               (clk_sys),
        .rst_n             (sys_rst_n),
        .table_req         (reader_req),
        .table_op          (reader_op),
        .table_line        (reader_line),
        .table_taken       (reader_taken),
        .table_answer      (reader_answer),
        .table_found       (reader_found),
        .table_slot        (reader_slot),
        .table_count       (reader_count),
        .table_changed     (table_changed),
        .req_valid         (req_valid[2]),
        .req_ready         (req_ready[2]),
        .req_addr          (req_addr[2]),
        .rd_valid          (rd_valid),
        .rd_data           (rd_data),
        .buffer_we         (buffer_we),
        .buffer_wa         (buffer_wa),
        .buffer_wd         (buffer_wd),
        .line_req          (line_req),
        .line_first        (line_first),
        .line_half         (line_half),
        .line_count        (line_count),
        .line_ack          (line_ack),
        .line_refused      (line_refused),
        .evt_pair_replayed (evt_pair_replayed),
        .evt_pair_aborted  (pair_aborted)
    );

    assign req_write[2] = 1'b0;

    // Written in clk_sys, read in clk_core. The handshake keeps the two
    // ports on different halves.
    sram2p_1280x32 u_line_buffer (
        .WCLK (clk_sys),
        .WE   (buffer_we),
        .WA   (buffer_wa),
        .WD   (buffer_wd),
        .RCLK (clk_core),
        .RE   (buffer_re),
        .RA   (buffer_ra),
        .RD   (buffer_rd)
    );

    replay_stream #(
        .WIDTH       (WIDTH),
        .HEIGHT      (HEIGHT),
        .BLANK_LINES (BLANK_LINES),
        .LINE_CYCLES (LINE_CYCLES)
    ) u_stream (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .line_req         (line_req),
        .line_first       (line_first),
        .line_half        (line_half),
        .line_count       (line_count),
        .line_ack         (line_ack),
        .line_refused     (line_refused),
        .buffer_re        (buffer_re),
        .buffer_ra        (buffer_ra),
        .buffer_rd        (buffer_rd),
        .in_line_start    (in_line_start),
        .in_frame_start   (in_frame_start),
        .in_frame_count   (in_frame_count),
        .in_frame_abort   (in_frame_abort),
        .in_pixel_valid   (in_pixel_valid),
        .in_pixel_left    (in_pixel_left),
        .in_pixel_right   (in_pixel_right),
        .busy             (core_busy),
        .last_frame_count (last_frame_count),
        .evt_underrun     (evt_underrun),
        .evt_abort        (evt_abort)
    );

endmodule
