// ===========================================================================
// frame_intake.sv : capture words to tagged frames, one eye
// ===========================================================================

module frame_intake
    import bridge_pkg::capture_word_t;
#(
    parameter int WIDTH  = 1280,
    parameter int HEIGHT = 800
) (
    input  logic        clk,
    input  logic        rst_n,

    // Capture FIFO read port
    input  logic        fifo_valid,
    output logic        fifo_ready,
    input  logic [35:0] fifo_data,

    // Trigger generator
    input  logic        trigger,
    input  logic        window_open,
    input  logic [31:0] trigger_count,
    input  logic [1:0]  trigger_slot,

    // Watchdog
    input  logic        discard,
    input  logic        abandon,
    output logic        frame_tagged,

    // Frame writer
    output logic        frame_start,
    input  logic        start_ready,
    output logic [31:0] frame_count,
    output logic [1:0]  frame_slot,
    output logic        word_valid,
    input  logic        word_ready,
    output logic [31:0] word_data,
    output logic        word_first,
    output logic [9:0]  word_line,
    output logic        frame_end,
    output logic        frame_good,

    output logic        evt_untagged
);

    localparam int WORDS  = WIDTH / 4;
    localparam int WORD_W = $clog2(WORDS + 1);

    // ---------------------------------------------------------------------
    // Head register
    // ---------------------------------------------------------------------

    // The FIFO word comes straight from a block RAM output, so it is
    // registered before anything decodes it, and the FIFO is read only
    // while the register is empty. That takes a word every second cycle,
    // 62.5 Mwords/s against the 20 Mwords/s of a sensor.
    capture_word_t word;
    logic          held;
    logic          consume;

    assign fifo_ready = !held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
            word <= '0;
        end else if (!held) begin
            held <= fifo_valid;
            word <= fifo_data;
        end else if (consume) begin
            held <= 1'b0;
        end
    end

    // ---------------------------------------------------------------------
    // Frame state
    // ---------------------------------------------------------------------

    typedef enum logic [1:0] {IDLE, FRAME, SKIP} state_t;

    state_t            state;
    logic              armed;
    logic              fresh;
    logic [WORD_W-1:0] column;
    logic [9:0]        line;
    logic              line_first;
    logic              line_done;
    logic              all_lines;

    wire marker    = held && word.frame_end;
    wire pixels    = held && !word.frame_end;
    wire opening   = pixels && word.frame_start;
    wire tag_ok    = window_open && armed;
    wire take      = state == IDLE && !discard && opening && start_ready;
    wire restart   = state == FRAME && opening && !fresh;
    wire cut       = state == FRAME && (abandon || discard || restart);
    wire misplaced = word.line_end != line_done || all_lines;
    wire forward   = state == FRAME && pixels && !cut && !misplaced;
    wire malformed = state == FRAME && pixels && !cut && misplaced;

    // A tagged frame start stays at the head until the frame is open, and a
    // frame start inside a frame stays until the frame in progress has
    // ended. A frame start also waits while the writer finishes the frame
    // before. Every other word is taken, and dropped unless forwarded.
    always_comb begin
        case (state)
            IDLE:    consume = !(opening && !discard && (tag_ok || !start_ready));
            FRAME:   consume = !cut && (!forward || word_ready);
            default: consume = !(opening && !discard && !abandon);
        endcase
    end

    // The position flags are kept beside the counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            armed      <= 1'b0;
            fresh      <= 1'b0;
            column     <= '0;
            line       <= '0;
            line_first <= 1'b1;
            line_done  <= WORDS == 1;
            all_lines  <= 1'b0;
        end else begin
            if (trigger)             armed <= 1'b1;
            else if (take && tag_ok) armed <= 1'b0;

            case (state)
                IDLE: if (take) begin
                    state      <= tag_ok ? FRAME : SKIP;
                    fresh      <= 1'b1;
                    column     <= '0;
                    line       <= '0;
                    line_first <= 1'b1;
                    line_done  <= WORDS == 1;
                    all_lines  <= 1'b0;
                end
                FRAME: begin
                    if (cut || marker)  state <= IDLE;
                    else if (malformed) state <= SKIP;
                end
                default: if (discard || abandon || marker || opening) state <= IDLE;
            endcase

            if (forward && word_ready) begin
                fresh      <= 1'b0;
                line_first <= line_done;
                if (line_done) begin
                    column    <= '0;
                    line      <= line + 1'b1;
                    line_done <= WORDS == 1;
                    all_lines <= line == 10'(HEIGHT - 1);
                end else begin
                    column    <= column + 1'b1;
                    line_done <= column == WORD_W'(WORDS - 2);
                end
            end
        end
    end

    // ---------------------------------------------------------------------
    // Frame writer side
    // ---------------------------------------------------------------------

    assign frame_start = take && tag_ok;
    assign frame_count = trigger_count;
    assign frame_slot  = trigger_slot;
    assign word_valid  = forward;
    assign word_data   = word.data;
    assign word_first  = line_first;
    assign word_line   = line;

    // The frame end reaches the writer a cycle later. No word of the frame
    // follows it, and the next frame start waits for the writer to be idle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_end  <= 1'b0;
            frame_good <= 1'b0;
        end else begin
            frame_end  <= cut || (state == FRAME && (marker || malformed));
            frame_good <= state == FRAME && marker && !cut && !word.bad && all_lines;
        end
    end

    // ---------------------------------------------------------------------
    // Watchdog and events
    // ---------------------------------------------------------------------

    assign frame_tagged = take && tag_ok;
    assign evt_untagged = state == IDLE && opening && (discard || (start_ready && !tag_ok));

endmodule
