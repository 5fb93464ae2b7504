`timescale 1ns / 1ps
// ===========================================================================
// tb_replay_stream.sv : replay cadence, line handshake and underrun
// ===========================================================================

module tb_replay_stream;

    localparam int WIDTH       = 128;
    localparam int HEIGHT      = 16;
    localparam int BLANK_LINES = 5;
    localparam int LINE_CYCLES = 200;
    localparam int WORDS       = WIDTH / 4;
    localparam int FRAMES      = 6;

    int failures = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 20) $display("ERROR at %0t: %s", $time, message);
    endtask

    function automatic logic [7:0] pixel_of(input int count, input int line, input int i, input int eye);
        logic [7:0] value;
        value = 8'(count * 29 + line * 7 + i * 3 + eye * 101);
        return value;
    endfunction

    // ---------------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------------

    logic clk_sys  = 1'b0;
    logic clk_core = 1'b0;
    logic sys_rst_n  = 1'b0;
    logic core_rst_n = 1'b0;

    always #4.0  clk_sys  = !clk_sys;
    always #10.0 clk_core = !clk_core;

    initial begin
        #100 sys_rst_n = 1'b1;
        #50  core_rst_n = 1'b1;
    end

    // ---------------------------------------------------------------------
    // Line buffer and sys side stub
    // ---------------------------------------------------------------------

    logic        buffer_we = 1'b0;
    logic [10:0] buffer_wa = '0;
    logic [31:0] buffer_wd = '0;
    logic        buffer_re;
    logic [10:0] buffer_ra;
    logic [31:0] buffer_rd;

    sram2p_1280x32 u_buffer (
        .WCLK (clk_sys),  .WE (buffer_we), .WA (buffer_wa), .WD (buffer_wd),
        .RCLK (clk_core), .RE (buffer_re), .RA (buffer_ra), .RD (buffer_rd)
    );

    logic        line_req   = 1'b0;
    logic        line_first = 1'b0;
    logic        line_half  = 1'b0;
    logic [31:0] line_count = '0;
    logic        line_ack;
    logic        line_refused;
    logic        ack_sync;
    logic [1:0]  ack_chain;

    always_ff @(posedge clk_sys) ack_chain <= {ack_chain[0], line_ack};
    assign ack_sync = ack_chain[1];

    int refused_lines = 0;
    int late_line     = -1;
    int late_frame    = -1;

    task automatic fill(input int count, input int line, input logic half);
        for (int eye = 0; eye < 2; eye++) begin
            for (int w = 0; w < WORDS; w++) begin
                @(posedge clk_sys);
                buffer_we <= 1'b1;
                buffer_wa <= 11'(half * 640 + eye * 320 + w);
                buffer_wd <= {pixel_of(count, line, 4 * w + 3, eye), pixel_of(count, line, 4 * w + 2, eye),
                              pixel_of(count, line, 4 * w + 1, eye), pixel_of(count, line, 4 * w, eye)};
            end
        end
        @(posedge clk_sys);
        buffer_we <= 1'b0;
    endtask

    task automatic hand_over(input int count, input int line, input logic half, output logic refused);
        @(posedge clk_sys);
        line_first <= line == 0;
        line_half  <= half;
        line_count <= 32'(count);
        @(posedge clk_sys);
        line_req <= 1'b1;
        while (!ack_sync) @(posedge clk_sys);
        refused = line_refused;
        line_req <= 1'b0;
        while (ack_sync) @(posedge clk_sys);
    endtask

    // Frame 2 stalls its line 9, which must abort that frame
    initial begin
        logic half;
        logic refused;
        half = 1'b0;
        wait (sys_rst_n && core_rst_n);
        repeat (20) @(posedge clk_sys);
        for (int frame = 0; frame < FRAMES; frame++) begin
            for (int line = 0; line < HEIGHT; line++) begin
                fill(1000 + 2 * frame, line, half);
                if (frame == 2 && line == 9) begin
                    late_frame = 1000 + 2 * frame;
                    late_line  = line;
                    repeat (3 * LINE_CYCLES * 5 / 2) @(posedge clk_sys);
                end
                hand_over(1000 + 2 * frame, line, half, refused);
                half = !half;
                if (refused) begin
                    refused_lines++;
                    break;
                end
            end
        end
    end

    // ---------------------------------------------------------------------
    // Design under test
    // ---------------------------------------------------------------------

    logic        in_line_start, in_frame_start, in_frame_abort, in_pixel_valid;
    logic [31:0] in_frame_count;
    logic [7:0]  in_pixel_left, in_pixel_right;
    logic        busy, evt_underrun, evt_abort;
    logic [31:0] last_frame_count;

    replay_stream #(
        .WIDTH       (WIDTH),
        .HEIGHT      (HEIGHT),
        .BLANK_LINES (BLANK_LINES),
        .LINE_CYCLES (LINE_CYCLES)
    ) dut (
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
        .busy             (busy),
        .last_frame_count (last_frame_count),
        .evt_underrun     (evt_underrun),
        .evt_abort        (evt_abort)
    );

    // ---------------------------------------------------------------------
    // Stream checker
    // ---------------------------------------------------------------------

    int cycle       = 0;
    int line_cycle  = -1;
    int line_number = -1;
    int frame_count = -1;
    int pixel_index = 0;
    int last_start  = -100000;
    int frames_done = 0;
    int aborts      = 0;
    int underruns   = 0;

    always_ff @(posedge clk_core) begin
        cycle <= cycle + 1;
        if (core_rst_n) begin
            if (in_line_start) begin
                if (cycle - last_start < LINE_CYCLES)
                    fail($sformatf("line starts %0d cycles apart", cycle - last_start));
                if (line_number >= 0 && line_number < HEIGHT && pixel_index != WIDTH)
                    fail($sformatf("line %0d had %0d pixels", line_number, pixel_index));
                if (line_number >= 0 && !in_frame_start && cycle - last_start != LINE_CYCLES)
                    fail($sformatf("line period of %0d cycles inside a frame", cycle - last_start));
                last_start  <= cycle;
                line_cycle  <= 0;
                pixel_index <= 0;
                if (in_frame_start) begin
                    if (line_number >= 0 && line_number != HEIGHT + BLANK_LINES - 1)
                        fail($sformatf("frame start after line %0d", line_number));
                    line_number <= 0;
                    frame_count <= int'(in_frame_count);
                end else if (line_number < 0) begin
                    fail("line start outside a frame");
                end else begin
                    line_number <= line_number + 1;
                    if (line_number + 1 == HEIGHT + BLANK_LINES - 1) frames_done <= frames_done + 1;
                end
            end else begin
                line_cycle <= line_cycle + 1;
            end

            if (in_frame_start && !in_line_start) fail("frame start without line start");

            if (in_pixel_valid) begin
                automatic int now   = in_line_start ? 0 : line_cycle + 1;
                automatic int i     = in_line_start ? 0 : pixel_index;
                automatic int line  = !in_line_start ? line_number : in_frame_start ? 0 : line_number + 1;
                automatic int count = in_frame_start ? int'(in_frame_count) : frame_count;
                if (line < 0 || line >= HEIGHT)
                    fail($sformatf("pixel in line %0d", line));
                else if (now != 5 * (i >> 2) + (i & 3))
                    fail($sformatf("pixel %0d in cycle %0d", i, now));
                else if (in_pixel_left != pixel_of(count, line, i, 0) ||
                         in_pixel_right != pixel_of(count, line, i, 1))
                    fail($sformatf("frame %0d line %0d pixel %0d is %02x %02x", count,
                                   line, i, in_pixel_left, in_pixel_right));
                pixel_index <= i + 1;
            end

            if (in_frame_abort) begin
                aborts <= aborts + 1;
                if (frame_count != late_frame || line_number != late_line - 1)
                    fail($sformatf("abort in frame %0d after line %0d", frame_count, line_number));
                line_number <= -1;
            end
            if (evt_underrun) underruns <= underruns + 1;
        end
    end

    // ---------------------------------------------------------------------
    // End
    // ---------------------------------------------------------------------

    initial begin
        #(1ns * 20.0 * LINE_CYCLES * (HEIGHT + BLANK_LINES) * (FRAMES + 2));
        if (frames_done != FRAMES - 1) fail($sformatf("%0d frames completed", frames_done));
        if (aborts != 1 || underruns != 1) fail($sformatf("%0d aborts, %0d underruns", aborts, underruns));
        if (refused_lines != 1) fail($sformatf("%0d lines refused", refused_lines));
        if (cells_pkg::sram_errors != 0) fail("line buffer collisions");
        $display("tb_replay_stream: %0d frames, %0d aborts, %0d refused lines", frames_done, aborts,
                 refused_lines);
        if (failures == 0) $display("PASS");
        else               $display("FAIL");
        $finish;
    end

endmodule
