`timescale 1ns / 1ps
// ===========================================================================
// tb_bridge.sv : input bridge from sensors through SDRAM to the replay
// ===========================================================================

// The default is the reduced frame of CI. The full-size run overrides the
// geometry and stops after the steady state (+steady).
module tb_bridge #(
    parameter int WIDTH       = 128,
    parameter int HEIGHT      = 64,
    parameter int BLANK_LINES = 3,
    parameter int LINE_CYCLES = 200,
    parameter int LINE_TOTAL  = 160,
    parameter int SENSOR_ROWS = HEIGHT + 4
);

    localparam int PERIOD  = SENSOR_ROWS * LINE_TOTAL * 25 / 16;
    localparam int LIMIT   = PERIOD * 72 / 100;
    localparam int POWERUP = 100;

    int failures = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 30) $display("ERROR at %0t: %s", $time, message);
    endtask

    // ---------------------------------------------------------------------
    // Clocks
    // ---------------------------------------------------------------------

    logic clk_sys   = 1'b0;
    logic clk_core  = 1'b0;
    logic clk_pix_l = 1'b0;
    logic clk_pix_r = 1'b0;
    logic pix_l_on  = 1'b1;
    real  core_half = 10.0;
    real  pix_l_half = 6.25;
    real  pix_r_half = 6.26;

    always #4.0 clk_sys = !clk_sys;
    always #(core_half) clk_core = !clk_core;
    always #(pix_l_half) if (pix_l_on) clk_pix_l = !clk_pix_l;
    always #(pix_r_half) clk_pix_r = !clk_pix_r;

    // Slow drift of both pixel clocks around 80 MHz
    initial forever begin
        #37us;
        pix_l_half = 6.25 + 0.02 * $sin($realtime / 400000.0);
        pix_r_half = 6.25 + 0.02 * $cos($realtime / 330000.0);
    end

    // ---------------------------------------------------------------------
    // Resets, one per domain
    // ---------------------------------------------------------------------

    logic sys_rst_n   = 1'b1;
    logic core_rst_n  = 1'b1;
    logic pix_l_rst_n = 1'b1;
    logic pix_r_rst_n = 1'b1;

    // Every reset falls once at the start, so the asynchronous resets act
    initial begin
        #1   {sys_rst_n, core_rst_n, pix_l_rst_n, pix_r_rst_n} = '0;
        #200 sys_rst_n = 1'b1;
        #30  core_rst_n = 1'b1;
        #10  pix_l_rst_n = 1'b1;
        #10  pix_r_rst_n = 1'b1;
    end

    // ---------------------------------------------------------------------
    // Sensors and I/O registers
    // ---------------------------------------------------------------------

    logic       trig_l, trig_r;
    int         latency_l = 40;
    int         latency_r = 200;
    logic       cable_l   = 1'b1;
    logic [7:0] sensor_l_d, sensor_r_d;
    logic       sensor_l_lv, sensor_l_fv, sensor_r_lv, sensor_r_fv;
    int         triggers_l, triggers_r, sent_l, sent_r;

    sensor_model #(
        .EYE (0), .WIDTH (WIDTH), .HEIGHT (HEIGHT), .LINE_TOTAL (LINE_TOTAL)
    ) u_sensor_l (
        .pclk (clk_pix_l), .trig (trig_l), .latency_cycles (latency_l), .cable_ok (cable_l),
        .skip_next (1'b0), .short_line (-1), .d (sensor_l_d), .lv (sensor_l_lv),
        .fv (sensor_l_fv), .triggers (triggers_l), .frames_sent (sent_l)
    );

    sensor_model #(
        .EYE (1), .WIDTH (WIDTH), .HEIGHT (HEIGHT), .LINE_TOTAL (LINE_TOTAL)
    ) u_sensor_r (
        .pclk (clk_pix_r), .trig (trig_r), .latency_cycles (latency_r), .cable_ok (1'b1),
        .skip_next (1'b0), .short_line (-1), .d (sensor_r_d), .lv (sensor_r_lv),
        .fv (sensor_r_fv), .triggers (triggers_r), .frames_sent (sent_r)
    );

    logic [7:0] pix_l_d, pix_r_d;
    logic       pix_l_lv, pix_l_fv, pix_r_lv, pix_r_fv;

    always_ff @(posedge clk_pix_l) {pix_l_d, pix_l_lv, pix_l_fv} <= {sensor_l_d, sensor_l_lv, sensor_l_fv};
    always_ff @(posedge clk_pix_r) {pix_r_d, pix_r_lv, pix_r_fv} <= {sensor_r_d, sensor_r_lv, sensor_r_fv};

    // ---------------------------------------------------------------------
    // Design under test
    // ---------------------------------------------------------------------

    logic [31:0] cfg_trigger_preset = '0;
    logic        cmd_trigger_preset = 1'b0;

    logic        trigger;
    logic [31:0] trigger_count;
    logic        sensor_lost_l, sensor_lost_r;
    logic        evt_frame_l, evt_frame_r, evt_drop_l, evt_drop_r;
    logic        evt_untagged_l, evt_untagged_r, evt_loss_l, evt_loss_r;
    logic        evt_pair_replayed, evt_pair_passed, evt_unpaired_l, evt_unpaired_r;
    logic        pix_in_frame_l, pix_resync_l, pix_evt_frame_l, pix_evt_bad_l, pix_evt_overrun_l;
    logic        pix_in_frame_r, pix_resync_r, pix_evt_frame_r, pix_evt_bad_r, pix_evt_overrun_r;

    logic [2:0]       req_valid, req_ready, req_write;
    logic [1:0]       wr_pop;
    logic             rd_valid;
    logic [2:0][18:0] req_addr;
    logic [1:0][31:0] wr_data;
    logic [4:0][31:0] rd_data;
    logic [4:0]       all_ready, all_pop, all_rd_valid;

    logic        in_line_start, in_frame_start, in_frame_abort, in_pixel_valid;
    logic [31:0] in_frame_count;
    logic [7:0]  in_pixel_left, in_pixel_right;
    logic        core_busy, evt_underrun, evt_abort;
    logic [31:0] last_frame_count;

    input_bridge #(
        .WIDTH         (WIDTH),
        .HEIGHT        (HEIGHT),
        .BLANK_LINES   (BLANK_LINES),
        .LINE_CYCLES   (LINE_CYCLES),
        .LINE_TIMEOUT  (4 * LINE_TOTAL),
        .PULSE_CYCLES  (20)
    ) dut (
        .clk_pix_l          (clk_pix_l),
        .pix_l_rst_n        (pix_l_rst_n),
        .pix_l_d            (pix_l_d),
        .pix_l_lv           (pix_l_lv),
        .pix_l_fv           (pix_l_fv),
        .cfg_width_l        (11'(WIDTH)),
        .cfg_height_l       (10'(HEIGHT)),
        .pix_in_frame_l     (pix_in_frame_l),
        .pix_resync_l       (pix_resync_l),
        .pix_evt_frame_l    (pix_evt_frame_l),
        .pix_evt_bad_l      (pix_evt_bad_l),
        .pix_evt_overrun_l  (pix_evt_overrun_l),

        .clk_pix_r          (clk_pix_r),
        .pix_r_rst_n        (pix_r_rst_n),
        .pix_r_d            (pix_r_d),
        .pix_r_lv           (pix_r_lv),
        .pix_r_fv           (pix_r_fv),
        .cfg_width_r        (11'(WIDTH)),
        .cfg_height_r       (10'(HEIGHT)),
        .pix_in_frame_r     (pix_in_frame_r),
        .pix_resync_r       (pix_resync_r),
        .pix_evt_frame_r    (pix_evt_frame_r),
        .pix_evt_bad_r      (pix_evt_bad_r),
        .pix_evt_overrun_r  (pix_evt_overrun_r),

        .clk_sys            (clk_sys),
        .sys_rst_n          (sys_rst_n),
        .trig_l             (trig_l),
        .trig_r             (trig_r),
        .cfg_trigger_period (32'(PERIOD)),
        .cfg_latency_limit  (32'(LIMIT)),
        .cfg_trigger_enable (1'b1),
        .cfg_trigger_preset (cfg_trigger_preset),
        .cmd_trigger_preset (cmd_trigger_preset),
        .trigger            (trigger),
        .trigger_count      (trigger_count),
        .sensor_lost_l      (sensor_lost_l),
        .sensor_lost_r      (sensor_lost_r),
        .evt_frame_l        (evt_frame_l),
        .evt_frame_r        (evt_frame_r),
        .evt_drop_l         (evt_drop_l),
        .evt_drop_r         (evt_drop_r),
        .evt_untagged_l     (evt_untagged_l),
        .evt_untagged_r     (evt_untagged_r),
        .evt_loss_l         (evt_loss_l),
        .evt_loss_r         (evt_loss_r),
        .evt_unpaired_l     (evt_unpaired_l),
        .evt_unpaired_r     (evt_unpaired_r),
        .evt_pair_replayed  (evt_pair_replayed),
        .evt_pair_passed    (evt_pair_passed),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .req_write          (req_write),
        .req_addr           (req_addr),
        .wr_pop             (wr_pop),
        .wr_data            (wr_data),
        .rd_valid           (rd_valid),
        .rd_data            (rd_data[2]),

        .clk_core           (clk_core),
        .core_rst_n         (core_rst_n),
        .in_line_start      (in_line_start),
        .in_frame_start     (in_frame_start),
        .in_frame_count     (in_frame_count),
        .in_frame_abort     (in_frame_abort),
        .in_pixel_valid     (in_pixel_valid),
        .in_pixel_left      (in_pixel_left),
        .in_pixel_right     (in_pixel_right),
        .core_busy          (core_busy),
        .last_frame_count   (last_frame_count),
        .evt_underrun       (evt_underrun),
        .evt_abort          (evt_abort)
    );

    // ---------------------------------------------------------------------
    // SDRAM controller and model
    // ---------------------------------------------------------------------

    logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dq_oe;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    logic [31:0] sdram_dq_out, sdram_dq_in, model_dq;
    logic        model_dq_driven, init_done;
    logic [15:0] model_fired, stat_wait;
    logic [4:0]  stat_grant;
    logic        stat_busy, stat_data, stat_refresh;
    int          model_errors;
    logic        lapse_allowed = 1'b1;

    sdram_ctrl #(.POWERUP_CYCLES (POWERUP)) u_sdram (
        .clk_sys      (clk_sys),
        .sys_rst_n    (sys_rst_n),
        .req_valid    ({2'b00, req_valid}),
        .req_ready    (all_ready),
        .req_write    ({2'b00, req_write}),
        .req_addr     ({38'd0, req_addr}),
        .wr_pop       (all_pop),
        .wr_data      ({96'd0, wr_data}),
        .rd_valid     (all_rd_valid),
        .rd_data      (rd_data),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .sdram_dqm    (sdram_dqm),
        .sdram_dq_out (sdram_dq_out),
        .sdram_dq_oe  (sdram_dq_oe),
        .sdram_dq_in  (sdram_dq_in),
        .init_done    (init_done),
        .stat_grant   (stat_grant),
        .stat_busy    (stat_busy),
        .stat_data    (stat_data),
        .stat_refresh (stat_refresh),
        .stat_wait    (stat_wait)
    );

    assign req_ready = all_ready[2:0];
    assign wr_pop    = all_pop[1:0];
    assign rd_valid  = all_rd_valid[2];

    sdram_model #(.POWERUP_CYCLES (POWERUP), .INIT_REFRESHES (8)) u_model (
        .clk           (clk_sys),
        .cke           (sdram_cke),
        .cs_n          (sdram_cs_n),
        .ras_n         (sdram_ras_n),
        .cas_n         (sdram_cas_n),
        .we_n          (sdram_we_n),
        .ba            (sdram_ba),
        .a             (sdram_a),
        .dqm           (sdram_dqm),
        .dq_in         (sdram_dq_out),
        .dq_in_driven  (sdram_dq_oe),
        .dq_out        (model_dq),
        .dq_out_driven (model_dq_driven),
        .lapse_allowed (lapse_allowed),
        .clear         (1'b0),
        .fired         (model_fired),
        .errors        (model_errors)
    );

    assign sdram_dq_in = model_dq_driven ? model_dq : 32'hDEAD_BEEF;

    // A refresh lapse is allowed only while clk_sys is in reset
    always_ff @(posedge clk_sys) lapse_allowed <= !sys_rst_n || !init_done;

    // ---------------------------------------------------------------------
    // Replay checker
    // ---------------------------------------------------------------------

    function automatic logic [7:0] pixel_value(input int eye, input int trigger_index, input int line,
                                               input int i);
        return 8'(trigger_index * 37 + line * 11 + i * 5 + eye * 151 + (i >> 3));
    endfunction

    // The sensors number triggers from 1 after power-on. A clk_sys reset or
    // a preset moves the design's count, so every trigger records which
    // sensor frame its count stands for.
    int          index_of [logic [31:0]];
    logic [2:0]  trigger_late = '0;

    always_ff @(posedge clk_sys) begin
        trigger_late <= {trigger_late[1:0], trigger};
        if (trigger_late[2]) index_of[trigger_count] = triggers_l;
    end

    int          cycle       = 0;
    int          line_cycle  = 0;
    int          line_number = -1;
    int          pixel_index = 0;
    int          last_start  = -100000;
    logic [31:0] frame_count = '0;
    logic [31:0] last_done   = '0;
    logic        any_done    = 1'b0;
    int          order_epoch = 0;
    int          seen_epoch  = 0;
    int          frames_done = 0;
    bit          started [int];
    logic [31:0] starts [$];
    int          aborts      = 0;
    int          frame_errors = 0;

    always_ff @(posedge clk_core) begin
        cycle <= cycle + 1;
        if (core_rst_n) begin
            if (in_line_start) begin
                if (cycle - last_start < LINE_CYCLES)
                    fail($sformatf("line starts %0d cycles apart", cycle - last_start));
                if (line_number >= 0 && !in_frame_start && cycle - last_start != LINE_CYCLES)
                    fail($sformatf("line period of %0d cycles", cycle - last_start));
                if (line_number >= 0 && line_number < HEIGHT && pixel_index != WIDTH)
                    fail($sformatf("line %0d had %0d pixels", line_number, pixel_index));
                last_start  <= cycle;
                line_cycle  <= 0;
                pixel_index <= 0;
                if (in_frame_start) begin
                    if (verbose) $display("%0t: replay of %0d starts, trigger %0d", $time, in_frame_count,
                                          trigger_count);
                    if (line_number >= 0)
                        fail($sformatf("frame start after line %0d", line_number));
                    // A preset or a clk_sys reset starts the order afresh
                    if (any_done && seen_epoch == order_epoch &&
                        (in_frame_count - last_done - 32'd2) >= 32'h7FFF_FFFE)
                        fail($sformatf("frame %0d after frame %0d", in_frame_count, last_done));
                    if (index_of.exists(in_frame_count)) begin
                        if (started.exists(index_of[in_frame_count]))
                            fail($sformatf("sensor frame %0d (count %0d) started twice",
                                           index_of[in_frame_count], in_frame_count));
                        started[index_of[in_frame_count]] = 1'b1;
                    end
                    starts.push_back(in_frame_count);
                    seen_epoch <= order_epoch;
                    line_number  <= 0;
                    frame_count  <= in_frame_count;
                    frame_errors <= 0;
                end else if (line_number < 0) begin
                    fail("line start outside a frame");
                end else if (line_number == HEIGHT + BLANK_LINES - 1) begin
                    fail("frame longer than its line count");
                end else begin
                    line_number <= line_number + 1;
                end
            end else begin
                line_cycle <= line_cycle + 1;
                if (line_number == HEIGHT + BLANK_LINES - 1 && line_cycle == LINE_CYCLES - 2) begin
                    frames_done <= frames_done + 1;
                    last_done   <= frame_count;
                    any_done    <= 1'b1;
                    line_number <= -1;
                end
            end

            if (in_pixel_valid) begin
                automatic int now          = in_line_start ? 0 : line_cycle + 1;
                automatic int i            = in_line_start ? 0 : pixel_index;
                automatic int line         = !in_line_start ? line_number :
                                             in_frame_start ? 0 : line_number + 1;
                automatic logic [31:0] n   = in_frame_start ? in_frame_count : frame_count;
                automatic int index        = index_of.exists(n) ? index_of[n] : -1;
                if (line < 0 || line >= HEIGHT)
                    fail($sformatf("pixel in line %0d", line));
                else if (now != 5 * (i >> 2) + (i & 3))
                    fail($sformatf("pixel %0d in cycle %0d", i, now));
                else if (in_pixel_left != pixel_value(0, index, line, i) ||
                         in_pixel_right != pixel_value(1, index, line, i)) begin
                    if (frame_errors < 3)
                        fail($sformatf("frame %0d line %0d pixel %0d is %02x %02x, expected %02x %02x",
                                       n, line, i, in_pixel_left, in_pixel_right,
                                       pixel_value(0, index, line, i), pixel_value(1, index, line, i)));
                    frame_errors <= frame_errors + 1;
                end
                pixel_index <= i + 1;
            end

            if (in_frame_abort) begin
                aborts      <= aborts + 1;
                line_number <= -1;
            end
        end else begin
            line_number <= -1;
        end
    end

    // ---------------------------------------------------------------------
    // Event counters
    // ---------------------------------------------------------------------

    bit verbose   = 1'b0;
    int drops     = 0;
    int losses    = 0;
    int untagged  = 0;
    int replayed  = 0;
    int passed    = 0;
    int unpaired_l = 0;
    int unpaired_r = 0;
    int written   = 0;
    int underruns = 0;

    always_ff @(posedge clk_sys) begin
        if (verbose && (evt_drop_l || evt_drop_r))
            $display("%0t: drop %s line %0d count %0d, trigger %0d, replay slot %0d lines %0d", $time,
                     evt_drop_l ? "left" : "right", evt_drop_l ? dut.g_eye[0].u_writer.table_line :
                     dut.g_eye[1].u_writer.table_line, evt_drop_l ? dut.g_eye[0].u_writer.table_count :
                     dut.g_eye[1].u_writer.table_count, trigger_count, dut.u_table.replay_slot,
                     dut.u_table.replay_lines);
        drops    <= drops + int'(evt_drop_l) + int'(evt_drop_r);
        losses   <= losses + int'(evt_loss_l) + int'(evt_loss_r);
        untagged <= untagged + int'(evt_untagged_l) + int'(evt_untagged_r);
        replayed <= replayed + int'(evt_pair_replayed);
        passed   <= passed + int'(evt_pair_passed);
        unpaired_l <= unpaired_l + int'(evt_unpaired_l);
        unpaired_r <= unpaired_r + int'(evt_unpaired_r);
        written  <= written + int'(evt_frame_l) + int'(evt_frame_r);
    end

    always_ff @(posedge clk_core) underruns <= underruns + int'(evt_underrun);

    // ---------------------------------------------------------------------
    // Scenario
    // ---------------------------------------------------------------------

    task automatic wait_triggers(input int n);
        repeat (n) @(posedge trigger);
    endtask

    task automatic report(input string phase);
        $display("%-14s at %0t: %0d frames done, %0d written, %0d replayed, %0d passed, %0d drops, %0d losses, %0d untagged, %0d aborts",
                 phase, $time, frames_done, written, replayed, passed, drops, losses, untagged, aborts);
    endtask

    int done_before;
    int drops_before;
    int losses_before;
    int passed_before;
    int unpaired_before;
    logic [31:0] preset_value;

    initial begin
        verbose = $test$plusargs("verbose");

        // Count preset six triggers before the wrap, while the ring is empty
        wait (sys_rst_n);
        repeat (10) @(posedge clk_sys);
        cfg_trigger_preset <= 32'hFFFF_FFF9;
        cmd_trigger_preset <= 1'b1;
        @(posedge clk_sys);
        cmd_trigger_preset <= 1'b0;

        // Steady state through the wrap: every second pair
        wait_triggers(14);
        report("start");
        if (frames_done < 4) fail($sformatf("%0d frames replayed in 14 triggers", frames_done));
        if (drops != 0 || losses != 0 || aborts != 0) fail("drops, losses or aborts in steady state");
        if (trigger_count > 32'd20) fail($sformatf("trigger count %0d has not wrapped", trigger_count));
        if ($test$plusargs("steady")) begin
            $display("tb_bridge: %0d frames, %0d SDRAM model errors", frames_done, model_errors);
            if (cells_pkg::sram_errors != 0 || model_errors != 0) fail("SRAM or SDRAM errors");
            if (failures == 0) $display("PASS");
            else               $display("FAIL");
            $finish;
        end

        // Latency skew of 0 and about the limit for ten pairs
        latency_l = 0;
        latency_r = (LIMIT - 400) * 8 * 10 / 125;
        done_before = frames_done;
        wait_triggers(22);
        report("skew");
        if (frames_done - done_before < 9) fail($sformatf("%0d frames with skewed latency", frames_done - done_before));
        if (drops != 0) fail($sformatf("%0d drops with skewed latency", drops));
        latency_l = 40;
        latency_r = 200;

        // Left PCLK stopped mid-line for six trigger periods
        wait_triggers(1);
        #(1ns * (40 * 12.5 + 10.5 * LINE_TOTAL * 12.5));
        losses_before = losses;
        unpaired_before = unpaired_r;
        pix_l_on = 1'b0;
        wait_triggers(6);
        pix_l_on = 1'b1;
        if (losses != losses_before + 1) fail($sformatf("%0d losses for a stopped clock", losses - losses_before));
        // Right frames 2 to 5 of the stop find no left partner
        if (unpaired_r - unpaired_before < 3 || unpaired_l != 0)
            fail($sformatf("%0d right and %0d left entries unpaired while the left clock stopped",
                           unpaired_r - unpaired_before, unpaired_l));
        done_before = frames_done;
        wait_triggers(10);
        report("clock stop");
        if (frames_done - done_before < 3) fail($sformatf("%0d frames after the clock returned", frames_done - done_before));
        if (sensor_lost_l) fail("left eye still lost");

        // Replay delayed by a slow core clock, so the writer meets the reader
        drops_before = drops;
        core_half = 20.0;
        wait_triggers(12);
        core_half = 10.0;
        report("slow replay");
        if (drops == drops_before) fail("no guard drop with a slow replay");
        done_before = frames_done;
        wait_triggers(10);
        if (frames_done - done_before < 4) fail($sformatf("%0d frames after the slow replay", frames_done - done_before));

        // Each domain reset alone in mid-traffic
        wait_triggers(1);
        #(1ns * PERIOD * 8 / 3);
        pix_r_rst_n = 1'b0;
        #100ns;
        pix_r_rst_n = 1'b1;
        wait_triggers(8);
        report("pix_r reset");

        #(1ns * PERIOD * 8 / 2);
        passed_before = passed;
        core_rst_n = 1'b0;
        #300ns;
        core_rst_n = 1'b1;
        wait_triggers(8);
        report("core reset");
        if (passed == passed_before) fail("pair aborted by the core reset not counted as passed");

        // Count preset in mid-frame with pairs held and the replay running.
        // Both writers are inside a frame, which the preset drops, and the
        // first pair after it is the next one replayed.
        wait_triggers(1);
        #(1ns * PERIOD * 8 / 2);
        drops_before = drops;
        preset_value = trigger_count + 32'h8000_0000;
        order_epoch++;
        @(posedge clk_sys);
        cfg_trigger_preset <= preset_value;
        cmd_trigger_preset <= 1'b1;
        starts.delete();
        @(posedge clk_sys);
        cmd_trigger_preset <= 1'b0;
        wait_triggers(8);
        report("preset");
        if (drops - drops_before != 2)
            fail($sformatf("%0d frames dropped by a preset in mid-frame of both eyes", drops - drops_before));
        // A pair that the replay had taken before the preset may still
        // start. Every later one follows the preset, the first being P + 1.
        while (starts.size() != 0 && starts[0] - preset_value - 32'd1 >= 32'h8000_0000) begin
            $display("preset: pair %0h taken before the preset starts after it", starts[0]);
            starts.pop_front();
        end
        if (starts.size() < 2 || starts[0] != preset_value + 32'd1 || starts[1] != preset_value + 32'd3)
            fail($sformatf("pairs replayed after the preset to %0h: %p", preset_value, starts));

        #(1ns * PERIOD * 8 / 4);
        sys_rst_n = 1'b0;
        order_epoch++;
        #500ns;
        sys_rst_n = 1'b1;
        done_before = frames_done;
        wait_triggers(12);
        report("sys reset");
        if (frames_done - done_before < 3) fail($sformatf("%0d frames after the sys reset", frames_done - done_before));

        #(1ns * PERIOD * 8 / 5);
        pix_l_rst_n = 1'b0;
        #100ns;
        pix_l_rst_n = 1'b1;
        done_before = frames_done;
        wait_triggers(10);
        report("pix_l reset");
        if (frames_done - done_before < 3) fail($sformatf("%0d frames after the pix_l reset", frames_done - done_before));

        if (cells_pkg::sram_errors != 0) fail($sformatf("%0d SRAM collisions", cells_pkg::sram_errors));
        if (model_errors != 0) fail($sformatf("%0d SDRAM model errors", model_errors));
        $display("tb_bridge: %0d frames, %0d aborts, %0d underruns, %0d drops, %0d losses, %0d passed",
                 frames_done, aborts, underruns, drops, losses, passed);
        if (failures == 0) $display("PASS");
        else               $display("FAIL");
        $finish;
    end

    initial begin
        #(1ns * 8.0 * PERIOD * 160);
        fail("time-out");
        $display("FAIL");
        $finish;
    end

endmodule
