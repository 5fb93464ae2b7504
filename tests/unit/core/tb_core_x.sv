// ===========================================================================
// tb_core_x.sv : four-state run of depth_core after reset
// ===========================================================================

`timescale 1ns / 1ps

module tb_core_x;

    parameter int WIDTH       = 64;
    parameter int HEIGHT      = 32;
    parameter int COARSE_DISP = 8;
    parameter int LINE_CYCLES = 400;
    parameter int BLANK_LINES = 33;

    localparam int ROW_PERIOD = 26;
    localparam int PIXELS     = WIDTH * HEIGHT;
    localparam logic [31:0] FRAME_COUNT = 32'h8000_0001;

    logic        clk_core = 1'b0;
    logic        core_rst_n;
    logic        in_line_start;
    logic        in_frame_start;
    logic [31:0] in_frame_count;
    logic        in_frame_abort;
    logic        in_pixel_valid;
    logic [7:0]  in_pixel_left;
    logic [7:0]  in_pixel_right;
    logic [3:0]  cfg_lr_threshold;
    logic [3:0]  cfg_median_threshold;
    logic        out_valid;
    logic [15:0] out_word;
    logic        out_row_start;
    logic [9:0]  out_row;
    logic        out_frame_end;
    logic [31:0] out_frame_count;
    logic        out_frame_abort;

    depth_core #(
        .WIDTH       (WIDTH),
        .HEIGHT      (HEIGHT),
        .COARSE_DISP (COARSE_DISP)
    ) u_core (
        .clk_core               (clk_core),
        .core_rst_n             (core_rst_n),
        .in_line_start          (in_line_start),
        .in_frame_start         (in_frame_start),
        .in_frame_count         (in_frame_count),
        .in_frame_abort         (in_frame_abort),
        .in_pixel_valid         (in_pixel_valid),
        .in_pixel_left          (in_pixel_left),
        .in_pixel_right         (in_pixel_right),
        .cfg_lr_threshold       (cfg_lr_threshold),
        .cfg_median_threshold   (cfg_median_threshold),
        .out_valid              (out_valid),
        .out_word               (out_word),
        .out_row_start          (out_row_start),
        .out_row                (out_row),
        .out_frame_end          (out_frame_end),
        .out_frame_count        (out_frame_count),
        .out_frame_abort        (out_frame_abort),
        .tap_coarse_left_valid  (),
        .tap_coarse_left        (),
        .tap_coarse_right_valid (),
        .tap_coarse_right       (),
        .tap_half_left_valid    (),
        .tap_half_left          (),
        .tap_half_right_valid   (),
        .tap_half_right         (),
        .tap_full_left_valid    (),
        .tap_full_left          (),
        .tap_full_right_valid   (),
        .tap_full_right         ()
    );

    always #10 clk_core = ~clk_core;

    // $isunknown on a concatenation gave false reports in Icarus 13 after a
    // failed compare, so unknown bits are found by reduction instead.
    function automatic bit unknown(input logic [63:0] bits);
        return (^bits) === 1'bx;
    endfunction

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [15:0] pixels [PIXELS];
    logic [15:0] words  [PIXELS];

    string folder;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            $display("FAIL: no +vectors=FOLDER");
            $finish;
        end
        $readmemh({folder, "/pixels.hex"}, pixels);
        $readmemh({folder, "/words.hex"}, words);
        if (unknown(64'(pixels[PIXELS-1])) || unknown(64'(words[PIXELS-1]))) begin
            $display("FAIL: vectors in %s are missing or short", folder);
            $finish;
        end
    end

    // ------------------------------------------------------------------------
    // Replay stream, one frame right after reset
    // ------------------------------------------------------------------------

    int unsigned errors;
    int unsigned unknown_in_reset;
    bit          released;

    task automatic idle();
        in_line_start  <= 1'b0;
        in_frame_start <= 1'b0;
        in_frame_abort <= 1'b0;
        in_pixel_valid <= 1'b0;
        in_frame_count <= 32'h5a5a_5a5a;
        in_pixel_left  <= 8'h00;
        in_pixel_right <= 8'h00;
    endtask

    initial begin
        errors           = 0;
        unknown_in_reset = 0;
        released         = 1'b0;
        cfg_lr_threshold     = 4'd1;
        cfg_median_threshold = 4'd2;
        core_rst_n = 1'b0;
        idle();
        repeat (5) @(posedge clk_core);

        // The reset controller releases just after an edge, and the frame
        // starts in the first cycle out of reset.
        #1 core_rst_n = 1'b1;
        released = 1'b1;
        for (int line = 0; line < HEIGHT + BLANK_LINES; line++) begin
            for (int cycle = 0; cycle < LINE_CYCLES; cycle++) begin
                int pixel;
                idle();
                in_line_start  <= cycle == 0;
                in_frame_start <= cycle == 0 && line == 0;
                if (cycle == 0 && line == 0)
                    in_frame_count <= FRAME_COUNT;
                pixel = 4 * (cycle / 5) + cycle % 5;
                if (line < HEIGHT && cycle % 5 != 4 && pixel < WIDTH) begin
                    in_pixel_valid <= 1'b1;
                    in_pixel_left  <= pixels[line * WIDTH + pixel][15:8];
                    in_pixel_right <= pixels[line * WIDTH + pixel][7:0];
                end
                @(posedge clk_core);
            end
        end
        idle();
        repeat (4 * LINE_CYCLES) @(posedge clk_core);
        finish_run();
    end

    // One unknown out_valid on request, to see the check fail
    initial
        if ($test$plusargs("inject_x")) begin
            wait (released);
            repeat (10) @(posedge clk_core);
            #1 force out_valid = 1'bx;
            @(posedge clk_core);
            #1 release out_valid;
        end

    // ------------------------------------------------------------------------
    // Checks on every cycle out of reset
    // ------------------------------------------------------------------------

    int unsigned word_count;
    int unsigned row_count;
    int unsigned column;
    int unsigned row;
    bit          in_row;
    bit          frame_ended;
    longint      cycle_number;

    task automatic fail(input string text);
        errors++;
        if (errors <= 12)
            $display("ERROR cycle %0d: %s", cycle_number, text);
    endtask

    initial begin
        word_count   = 0;
        row_count    = 0;
        in_row       = 1'b0;
        frame_ended  = 1'b0;
        cycle_number = 0;
    end

    always @(negedge clk_core) begin
        cycle_number++;
        if (!released) begin
            if (unknown(64'({out_valid, out_row_start, out_frame_end, out_frame_abort})))
                unknown_in_reset++;
        end else begin
            if (unknown(64'({out_valid, out_row_start, out_frame_end, out_frame_abort})))
                fail($sformatf("unknown control output: out_valid %b out_row_start %b out_frame_end %b out_frame_abort %b",
                               out_valid, out_row_start, out_frame_end, out_frame_abort));
            if (out_row_start === 1'b1) begin
                if (unknown(64'({out_row, out_frame_count})))
                    fail($sformatf("unknown out_row %b or out_frame_count %h at a row start", out_row,
                                   out_frame_count));
                else if (out_frame_count !== FRAME_COUNT)
                    fail($sformatf("out_frame_count %h, expected %h", out_frame_count, FRAME_COUNT));
                if (out_row !== 10'(row_count))
                    fail($sformatf("row %0d starts where row %0d is due", out_row, row_count));
                row    = row_count;
                column = 0;
                in_row = 1'b1;
                row_count++;
            end
            if (out_valid === 1'b1) begin
                if (!in_row)
                    fail("word outside a row");
                else if (unknown(64'(out_word)))
                    fail($sformatf("unknown bits in out_word %b at row %0d column %0d", out_word, row, column));
                else if (out_word !== words[row * WIDTH + column])
                    fail($sformatf("output row %0d column %0d expected 0x%h got 0x%h", row, column,
                                   words[row * WIDTH + column], out_word));
                if (out_frame_end === 1'b1)
                    frame_ended = 1'b1;
                word_count++;
                column++;
                if (column == WIDTH)
                    in_row = 1'b0;
            end else if (in_row && out_valid === 1'b0) begin
                fail($sformatf("row %0d stops after %0d words", row, column));
                in_row = 1'b0;
            end
            if (out_frame_abort === 1'b1)
                fail("out_frame_abort in a frame that was not aborted");
        end
    end

    task automatic finish_run();
        if (row_count != HEIGHT)
            fail($sformatf("%0d of %0d rows", row_count, HEIGHT));
        if (!frame_ended)
            fail("no out_frame_end");
        $display("%0d output words in %0d rows, %0d cycles with unknown control outputs in reset", word_count,
                 row_count, unknown_in_reset);
        if (errors == 0)
            $display("PASS: no unknown control output after reset");
        else
            $display("FAIL: %0d errors", errors);
        $finish;
    endtask

endmodule
