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
    input  logic        preset,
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
    logic              judged;
    logic              refused;
    logic [WORD_W-1:0] column;
    logic [9:0]        line;
    logic              line_first;
    logic              line_done;
    logic              all_lines;

    wire head_start = word.frame_end && word.frame_start;
    wire start_mark = held && head_start;
    wire end_mark   = held && word.frame_end && !word.frame_start;
    wire pixels     = held && !word.frame_end;
    wire tag_ok     = window_open && armed;

    // A frame start marker is judged against the window in its first idle
    // cycle at the head, whatever the writer is doing, and a tagged one
    // then waits there for the writer. A preset while it waits drops it,
    // because the count that it carries has been replaced. An untagged
    // marker leaves the head in the cycle after its judgement, so the
    // window verdict never reaches the head register in the cycle that
    // forms it.
    wire judge     = state == IDLE && start_mark && !judged && !refused;
    wire tag_now   = judge && !discard && tag_ok;
    wire untag_now = judge && (discard || !tag_ok);
    wire withdrawn = state == IDLE && start_mark && judged && (discard || preset);
    wire take      = state == IDLE && start_mark && judged && !discard && !preset && start_ready;
    wire restart   = state == FRAME && start_mark;
    wire cut       = state == FRAME && (abandon || discard || restart);
    wire misplaced = word.line_end != line_done || all_lines;
    wire forward   = state == FRAME && pixels && !misplaced;
    wire malformed = state == FRAME && pixels && !cut && misplaced;

    // A frame start inside a frame stays at the head until the frame in
    // progress has ended. Every other word is taken, and dropped unless
    // forwarded. A word offered in the cycle of a loss may still be
    // written, because the writer ends that frame as bad. consume is read
    // only while the head is full, so it is decoded from the word alone and
    // held stays out of its cone.
    always_comb begin
        case (state)
            IDLE:    consume = !head_start || discard || refused || (judged && (preset || start_ready));
            FRAME:   consume = !(abandon || discard || head_start) &&
                               (word.frame_end || misplaced || word_ready);
            default: consume = !(head_start && !discard && !abandon);
        endcase
    end

    // The position flags are kept beside the counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            armed      <= 1'b0;
            judged     <= 1'b0;
            refused    <= 1'b0;
            column     <= '0;
            line       <= '0;
            line_first <= 1'b1;
            line_done  <= WORDS == 1;
            all_lines  <= 1'b0;
        end else begin
            if (trigger)      armed <= 1'b1;
            else if (tag_now) armed <= 1'b0;

            if (tag_now)                judged <= 1'b1;
            else if (withdrawn || take) judged <= 1'b0;
            refused <= untag_now && !discard;

            // The position of a frame is cleared in every idle cycle, so the
            // frame start drives only the state.
            case (state)
                IDLE: begin
                    if (take)                       state <= FRAME;
                    else if (refused && !discard)   state <= SKIP;
                    else if (withdrawn && !discard) state <= SKIP;
                    column     <= '0;
                    line       <= '0;
                    line_first <= 1'b1;
                    line_done  <= WORDS == 1;
                    all_lines  <= 1'b0;
                end
                FRAME: begin
                    if (cut || end_mark) state <= IDLE;
                    else if (malformed)  state <= SKIP;
                end
                default: if (discard || abandon || end_mark || start_mark) state <= IDLE;
            endcase

            if (forward && word_ready) begin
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

    assign word_valid  = forward;
    assign word_data   = word.data;
    assign word_first  = line_first;
    assign word_line   = line;

    // The count and slot follow the latest trigger until a frame start is
    // tagged, and then hold. Frame start and end reach the writer a cycle
    // later. The writer takes no word before it has seen the start, no word
    // of a frame follows its end, and the next frame start waits for the
    // writer to be idle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
            frame_count <= '0;
            frame_slot  <= '0;
            frame_end   <= 1'b0;
            frame_good  <= 1'b0;
        end else begin
            frame_start <= take;
            if (state == IDLE && !judged) begin
                frame_count <= trigger_count;
                frame_slot  <= trigger_slot;
            end
            frame_end  <= cut || (state == FRAME && (end_mark || malformed));
            frame_good <= state == FRAME && end_mark && !cut && !word.bad && all_lines;
        end
    end

    // ---------------------------------------------------------------------
    // Watchdog and events
    // ---------------------------------------------------------------------

    assign frame_tagged = tag_now;
    assign evt_untagged = untag_now || (withdrawn && preset);

endmodule
