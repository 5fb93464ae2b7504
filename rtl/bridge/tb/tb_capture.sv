`timescale 1ns / 1ps
// ===========================================================================
// tb_capture.sv : capture, tagging and watchdog with sensor faults
// ===========================================================================

module tb_capture;

    localparam int WIDTH        = 128;
    localparam int HEIGHT       = 16;
    localparam int LINE_TOTAL   = 160;
    localparam int PERIOD       = 25000;
    localparam int LIMIT        = 3750;
    localparam int WORDS        = WIDTH / 4;

    int failures = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 20) $display("ERROR at %0t: %s", $time, message);
    endtask

    // ---------------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------------

    logic clk_sys = 1'b0;
    logic pclk    = 1'b0;
    logic pclk_on = 1'b1;
    logic sys_rst_n = 1'b0;
    logic pix_rst_n = 1'b0;

    always #4.0 clk_sys = !clk_sys;
    always #6.25 if (pclk_on) pclk = !pclk;

    initial begin
        #100 sys_rst_n = 1'b1;
        #20  pix_rst_n = 1'b1;
    end

    // ---------------------------------------------------------------------
    // Sensor
    // ---------------------------------------------------------------------

    logic       trig_l, trig_r;
    int         latency   = 800;
    logic       cable_ok  = 1'b1;
    int         short_line = -1;
    logic [7:0] pix_d;
    logic       pix_lv, pix_fv;
    int         triggers, frames_sent;

    sensor_model #(
        .WIDTH      (WIDTH),
        .HEIGHT     (HEIGHT),
        .LINE_TOTAL (LINE_TOTAL)
    ) u_sensor (
        .pclk           (pclk),
        .trig           (trig_l),
        .latency_cycles (latency),
        .cable_ok       (cable_ok),
        .skip_next      (1'b0),
        .short_line     (short_line),
        .d              (pix_d),
        .lv             (pix_lv),
        .fv             (pix_fv),
        .triggers       (triggers),
        .frames_sent    (frames_sent)
    );

    // I/O cell registers of the FPGA top
    logic [7:0] reg_d;
    logic       reg_lv, reg_fv;

    always_ff @(posedge pclk) begin
        reg_d  <= pix_d;
        reg_lv <= pix_lv;
        reg_fv <= pix_fv;
    end

    // ---------------------------------------------------------------------
    // Design under test
    // ---------------------------------------------------------------------

    logic        resync_req, resync_ack, presence, alive, stalled;
    logic        cap_valid, cap_ready;
    logic [35:0] cap_data;
    logic        in_frame_pix, resync, evt_frame, evt_bad, evt_overrun;

    capture #(
        .WIDTH        (WIDTH),
        .HEIGHT       (HEIGHT),
        .LINE_TIMEOUT (4 * LINE_TOTAL)
    ) u_capture (
        .clk         (pclk),
        .rst_n       (pix_rst_n),
        .pix_d       (reg_d),
        .pix_lv      (reg_lv),
        .pix_fv      (reg_fv),
        .resync_req  (resync_req),
        .resync_ack  (resync_ack),
        .presence    (presence),
        .alive       (alive),
        .stalled     (stalled),
        .fifo_valid  (cap_valid),
        .fifo_ready  (cap_ready),
        .fifo_data   (cap_data),
        .in_frame    (in_frame_pix),
        .resync      (resync),
        .evt_frame   (evt_frame),
        .evt_bad     (evt_bad),
        .evt_overrun (evt_overrun)
    );

    logic        r_valid, r_ready;
    logic [35:0] r_data;

    cdc_fifo #(.DEPTH(512), .WIDTH(36)) u_fifo (
        .wclk    (pclk),
        .wrst_n  (pix_rst_n),
        .w_valid (cap_valid),
        .w_ready (cap_ready),
        .w_data  (cap_data),
        .rclk    (clk_sys),
        .rrst_n  (sys_rst_n),
        .r_valid (r_valid),
        .r_ready (r_ready),
        .r_data  (r_data)
    );

    logic        trigger, applied, window_open, window_close;
    logic [31:0] trigger_count;
    logic [1:0]  trigger_slot;
    logic [31:0] preset_value = '0;
    logic        preset = 1'b0;

    trigger_gen #(.PULSE_CYCLES(20)) u_trigger (
        .clk                (clk_sys),
        .rst_n              (sys_rst_n),
        .cfg_trigger_period (32'(PERIOD)),
        .cfg_latency_limit  (32'(LIMIT)),
        .cfg_trigger_enable (1'b1),
        .cfg_trigger_preset (preset_value),
        .cmd_trigger_preset (preset),
        .trig_l             (trig_l),
        .trig_r             (trig_r),
        .trigger            (trigger),
        .preset             (applied),
        .trigger_count      (trigger_count),
        .trigger_slot       (trigger_slot),
        .window_open        (window_open),
        .window_close       (window_close)
    );

    logic        discard, abandon, frame_tagged;
    logic        frame_start, word_valid, word_first, frame_end, frame_good;
    logic        evt_untagged, sensor_lost, evt_loss;
    logic [31:0] frame_count, word_data;
    logic [1:0]  frame_slot;
    logic [9:0]  word_line;
    logic        word_ready = 1'b1;

    frame_intake #(.WIDTH(WIDTH), .HEIGHT(HEIGHT)) u_intake (
        .clk           (clk_sys),
        .rst_n         (sys_rst_n),
        .fifo_valid    (r_valid),
        .fifo_ready    (r_ready),
        .fifo_data     (r_data),
        .trigger       (trigger),
        .preset        (applied),
        .window_open   (window_open),
        .trigger_count (trigger_count),
        .trigger_slot  (trigger_slot),
        .discard       (discard),
        .abandon       (abandon),
        .frame_tagged  (frame_tagged),
        .frame_start   (frame_start),
        .start_ready   (1'b1),
        .frame_count   (frame_count),
        .frame_slot    (frame_slot),
        .word_valid    (word_valid),
        .word_ready    (word_ready),
        .word_data     (word_data),
        .word_first    (word_first),
        .word_line     (word_line),
        .frame_end     (frame_end),
        .frame_good    (frame_good),
        .evt_untagged  (evt_untagged)
    );

    sensor_watchdog u_watchdog (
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
        .sensor_lost  (sensor_lost),
        .evt_loss     (evt_loss)
    );

    // Writer stalls now and then
    always_ff @(posedge clk_sys) word_ready <= ($urandom % 8) != 0;

    // ---------------------------------------------------------------------
    // Frame checker
    // ---------------------------------------------------------------------

    int   good_frames = 0;
    int   bad_frames  = 0;
    int   losses      = 0;
    int   untagged    = 0;
    int   pix_bad     = 0;
    int   count_base  = 0;
    int   open_count  = -1;
    int   last_good   = -1;
    int   expected    = 0;
    real  loss_time   = 0.0;

    function automatic logic [7:0] pixel_value(input int trigger_index, input int line, input int i);
        return 8'(trigger_index * 37 + line * 11 + i * 5 + (i >> 3));
    endfunction

    always_ff @(posedge clk_sys) begin
        if (frame_start) begin
            open_count <= int'(frame_count);
            expected   <= 0;
        end
        if (word_valid && word_ready) begin
            automatic int index = int'(frame_start ? frame_count : 32'(open_count)) - count_base;
            automatic int w = frame_start ? 0 : expected;
            for (int b = 0; b < 4; b++) begin
                automatic int i = 4 * (w % WORDS) + b;
                if (word_data[8 * b +: 8] != pixel_value(index, w / WORDS, i))
                    fail($sformatf("count %0d line %0d pixel %0d", index, w / WORDS, i));
            end
            if (word_line != 10'(w / WORDS) || word_first != (w % WORDS == 0))
                fail($sformatf("word %0d has line %0d first %b", w, word_line, word_first));
            expected <= w + 1;
        end
        if (frame_end) begin
            if (frame_good) begin
                good_frames <= good_frames + 1;
                last_good   <= open_count;
            end else begin
                bad_frames <= bad_frames + 1;
            end
        end
        if (evt_loss) begin
            losses    <= losses + 1;
            loss_time <= $realtime;
        end
        if (evt_untagged) untagged <= untagged + 1;
    end

    always_ff @(posedge pclk) if (evt_bad) pix_bad <= pix_bad + 1;

    // ---------------------------------------------------------------------
    // Latency window at its edge
    // ---------------------------------------------------------------------

    // While probing, each FV rise at the sensor pins is timed from the TRIG
    // rise before it and matched with the verdict of the intake. An FV no
    // later than LIMIT clk_sys cycles after TRIG must be tagged.
    localparam real LIMIT_NS = LIMIT * 8.0;

    bit   probing   = 1'b0;
    real  trig_time = 0.0;
    real  fv_times [$];
    real  delays [$];
    int   probed    = 0;
    int   near_edge = 0;
    int   lag_max   = 0;

    always @(posedge trig_l) trig_time = $realtime;
    always @(posedge pix_fv) if (probing) begin
        fv_times.push_back($realtime);
        delays.push_back($realtime - trig_time);
    end

    always_ff @(posedge clk_sys) begin
        if (probing && (frame_tagged || evt_untagged)) begin
            if (delays.size() == 0) begin
                fail("verdict without an FV rise");
            end else begin
                automatic real delay = delays.pop_front();
                automatic int  lag   = int'(($realtime - fv_times.pop_front()) / 8.0);
                if (delay <= LIMIT_NS && !frame_tagged)
                    fail($sformatf("FV %0.1f ns after TRIG, limit %0.1f ns, not tagged", delay, LIMIT_NS));
                if (delay <= LIMIT_NS && delay > LIMIT_NS - 12.5) near_edge++;
                if (lag > lag_max) lag_max = lag;
                probed++;
            end
        end
    end

    // ---------------------------------------------------------------------
    // Scenario
    // ---------------------------------------------------------------------

    task automatic wait_triggers(input int n);
        repeat (n) @(posedge trigger);
    endtask

    task automatic expect_counts(input string step, input int good, input int bad, input int loss);
        if (good_frames != good || bad_frames != bad || losses != loss)
            fail($sformatf("%s: %0d good, %0d bad frames, %0d losses, expected %0d, %0d, %0d", step,
                           good_frames, bad_frames, losses, good, bad, loss));
    endtask

    real stop_time;

    initial begin
        wait_triggers(5);
        #50us;
        // The first trigger releases the resynchronization after reset, so
        // frames of triggers 1 to 5 arrive.
        expect_counts("start", 5, 0, 0);
        if (last_good != 5) fail($sformatf("last good frame %0d", last_good));

        // Malformed line
        short_line = 5;
        wait_triggers(1);
        #50us;
        short_line = -1;
        expect_counts("short line", 5, 1, 0);
        if (pix_bad != 1) fail($sformatf("%0d bad frames in the pixel domain", pix_bad));

        // Cable pulled mid-frame and plugged in two periods later
        wait_triggers(1);
        #(1ns * (latency * 12.5 + 6 * LINE_TOTAL * 12.5));
        cable_ok = 1'b0;
        stop_time = $realtime;
        wait_triggers(2);
        cable_ok = 1'b1;
        if (losses != 1) fail("cable loss not flagged");
        else if (loss_time - stop_time > 4.0 * LINE_TOTAL * 12.5 + 100.0)
            fail($sformatf("cable loss flagged after %0.0f ns", loss_time - stop_time));
        if (!sensor_lost) fail("no loss status");
        wait_triggers(3);
        #50us;
        if (sensor_lost) fail("loss status stays after the cable returns");
        if (good_frames < 7) fail($sformatf("%0d good frames after the cable returned", good_frames));

        // PCLK stopped mid-line for 300 us
        wait_triggers(1);
        #(1ns * (latency * 12.5 + 3.5 * LINE_TOTAL * 12.5));
        pclk_on = 1'b0;
        stop_time = $realtime;
        #300us;
        pclk_on = 1'b1;
        if (losses != 2) fail("clock loss not flagged");
        else if (loss_time - stop_time > 67300.0)
            fail($sformatf("clock loss flagged after %0.0f ns", loss_time - stop_time));
        else $display("clock loss flagged after %0.1f us", (loss_time - stop_time) / 1000.0);
        begin
            automatic int good_before = good_frames;
            wait_triggers(3);
            #50us;
            if (good_frames < good_before + 2)
                fail($sformatf("%0d good frames after the clock returned", good_frames - good_before));
        end

        // Pixel domain reset inside a frame
        wait_triggers(1);
        #(1ns * (latency * 12.5 + 2 * LINE_TOTAL * 12.5));
        pix_rst_n = 1'b0;
        #200ns;
        pix_rst_n = 1'b1;
        #2us;
        if (losses != 3) fail("pixel reset not flagged");
        begin
            automatic int good_before = good_frames;
            wait_triggers(3);
            #50us;
            if (good_frames < good_before + 2)
                fail($sformatf("%0d good frames after the pixel reset", good_frames - good_before));
        end

        // Latency beyond the limit: untagged frames and a frame loss
        latency = (LIMIT * 8 + 4000) * 10 / 125;
        wait_triggers(3);
        #50us;
        if (untagged < 1) fail("no untagged frame start");
        if (losses != 4) fail($sformatf("%0d losses after the late frames", losses));
        latency = 800;
        wait_triggers(4);
        #50us;
        if (sensor_lost) fail("loss status stays after the latency returns");

        // FV at the limit, stepped across it one PCLK cycle at a time
        for (int step = 0; step < 4; step++) begin
            latency = int'(LIMIT_NS / 12.5) - 3 + step;
            wait_triggers(1);
            probing = 1'b1;
            wait_triggers(3);
            #50us;
            probing = 1'b0;
            fv_times.delete();
            delays.delete();
        end
        $display("window edge: %0d frame starts probed, %0d within a PCLK cycle below the limit, lag at most %0d cycles",
                 probed, near_edge, lag_max);
        if (near_edge == 0) fail("no frame start probed within a PCLK cycle below the limit");
        latency = 800;
        wait_triggers(2);
        #50us;

        // Trigger count preset six triggers before the wrap
        preset_value = 32'hFFFF_FFFA;
        @(posedge clk_sys) preset <= 1'b1;
        @(posedge clk_sys) preset <= 1'b0;
        count_base = int'(32'hFFFF_FFFA) - triggers;
        wait_triggers(10);
        #50us;
        if (last_good != 4) fail($sformatf("last good frame %0d after the wrap", last_good));

        $display("tb_capture: %0d good, %0d bad frames, %0d losses, %0d untagged", good_frames,
                 bad_frames, losses, untagged);
        if (cells_pkg::sram_errors != 0) fail("FIFO collisions");
        if (failures == 0) $display("PASS");
        else               $display("FAIL");
        $finish;
    end

    initial begin
        #60ms;
        fail("time-out");
        $display("FAIL");
        $finish;
    end

endmodule
