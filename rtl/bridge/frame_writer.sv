// ===========================================================================
// frame_writer.sv : tagged frames into the SDRAM ring, one eye
// ===========================================================================

module frame_writer
    import bridge_pkg::*;
#(
    parameter int HEIGHT = 800,
    parameter bit EYE    = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,

    // Frame intake
    input  logic        frame_start,
    input  logic [31:0] frame_count,
    input  logic [1:0]  frame_slot,
    output logic        start_ready,
    input  logic        word_valid,
    output logic        word_ready,
    input  logic [31:0] word_data,
    input  logic        word_first,
    input  logic [9:0]  word_line,
    input  logic        frame_end,
    input  logic        frame_good,

    // Trigger generator
    input  logic        trigger,
    input  logic        preset,

    // Slot table
    output logic        table_req,
    output table_op_t   table_op,
    output logic [1:0]  table_slot,
    output logic [31:0] table_count,
    output logic [31:0] table_next,
    output logic [9:0]  table_line,
    input  logic        table_taken,
    input  logic        table_answer,
    input  logic        table_grant,

    // Burst staging
    output logic        stage_valid,
    input  logic        stage_ready,
    output logic [31:0] stage_data,
    output logic [18:0] stage_addr,
    output logic        stage_flush,
    input  logic        stage_empty,

    output logic        evt_drop
);

    typedef enum logic [2:0] {IDLE, REQUEST, ANSWER, WRITE, FINISH, DROP} state_t;

    state_t      state;
    logic        intake_open;
    logic        ending;
    logic [4:0]  column;
    logic [1:0]  triggers;
    logic        fresh_line;
    logic        next_line;
    logic        stale;

    // ---------------------------------------------------------------------
    // Frame end and cut
    // ---------------------------------------------------------------------

    // A frame still open at the second trigger after its own is cut, so the
    // slot that the trigger after that retires never holds it WRITING.
    wire live      = state == REQUEST || state == ANSWER || state == WRITE;
    wire overdue   = triggers == 2'd2;
    wire end_bad   = frame_end && !frame_good;

    // A frame tagged before a count preset whose START the table has not
    // taken by the preset cycle would be decided after the PRESET, which
    // cannot drop it. The writer drops it itself: at once if it has not
    // asked yet, or with END_BAD once the START is granted.
    wire late_start = preset && ((state == IDLE && frame_start) ||
                                 (state == REQUEST && table_op == OP_START && !table_taken));

    // The first word of the next line is held until its guard is granted,
    // and the guard request follows a cycle after the word is seen.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            triggers  <= '0;
            next_line <= 1'b0;
        end else begin
            if (state == IDLE)                    triggers <= '0;
            else if (trigger && triggers != 2'd2) triggers <= triggers + 1'b1;
            next_line <= state == WRITE && word_valid && word_first && !fresh_line;
        end
    end

    // ---------------------------------------------------------------------
    // Requests
    // ---------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            intake_open <= 1'b0;
            ending      <= 1'b0;
            table_req   <= 1'b0;
            table_op    <= OP_NONE;
            table_slot  <= '0;
            table_count <= '0;
            table_next  <= '0;
            table_line  <= '0;
            stage_addr  <= '0;
            column      <= '0;
            fresh_line  <= 1'b0;
            stale       <= 1'b0;
        end else begin
            if (frame_start)    intake_open <= 1'b1;
            else if (frame_end) intake_open <= 1'b0;

            if (table_taken) table_req <= 1'b0;

            if (state == IDLE)   stale <= 1'b0;
            else if (late_start) stale <= 1'b1;

            case (state)
                IDLE: if (frame_start && late_start) begin
                    state <= DROP;
                end else if (frame_start) begin
                    state       <= REQUEST;
                    ending      <= 1'b0;
                    table_req   <= 1'b1;
                    table_op    <= OP_START;
                    table_slot  <= frame_slot;
                    table_count <= frame_count;
                    table_next  <= frame_count + 1'b1;
                    table_line  <= '0;
                    stage_addr  <= {3'd0, frame_slot, EYE, 13'd0};
                    column      <= '0;
                    fresh_line  <= 1'b1;
                end

                // A request that expects an answer waits for it, and a frame
                // end meanwhile is kept until the answer has come.
                REQUEST: begin
                    if (end_bad || (live && overdue) || late_start) ending <= 1'b1;
                    if (table_taken) begin
                        if (table_op == OP_START || table_op == OP_GUARD) state <= ANSWER;
                        else state <= state_t'((intake_open && !frame_end) ? DROP : IDLE);
                    end
                end

                ANSWER: begin
                    if (table_answer) begin
                        if (!table_grant) begin
                            state <= state_t'((intake_open && !frame_end) ? DROP : IDLE);
                        end else if (ending || end_bad || overdue) begin
                            state     <= REQUEST;
                            table_req <= 1'b1;
                            table_op  <= OP_END_BAD;
                        end else begin
                            state <= WRITE;
                        end
                    end else if (end_bad || overdue) begin
                        ending <= 1'b1;
                    end
                end

                WRITE: begin
                    if (end_bad || overdue) begin
                        state     <= REQUEST;
                        table_req <= 1'b1;
                        table_op  <= OP_END_BAD;
                    end else if (frame_end) begin
                        state <= FINISH;
                    end else if (next_line) begin
                        state      <= REQUEST;
                        table_req  <= 1'b1;
                        table_op   <= OP_GUARD;
                        table_line <= table_line + 1'b1;
                        fresh_line <= 1'b1;
                    end
                    if (stage_valid && stage_ready) begin
                        column     <= column + 1'b1;
                        fresh_line <= 1'b0;
                        if (column == 5'd31) stage_addr <= stage_addr + 1'b1;
                    end
                end

                // The entry becomes COMPLETE only once every burst is in the
                // SDRAM, because the replay may read it at once.
                FINISH: if (stage_empty) begin
                    state     <= REQUEST;
                    table_req <= 1'b1;
                    table_op  <= OP_END_GOOD;
                end

                default: if (frame_end) state <= IDLE;
            endcase
        end
    end

    // ---------------------------------------------------------------------
    // Words
    // ---------------------------------------------------------------------

    // The intake offers no word in the cycle of a frame end, and the flush
    // of a partly staged burst may follow a cycle later, since no word is
    // taken outside WRITE.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_flush <= 1'b0;
            evt_drop    <= 1'b0;
        end else begin
            stage_flush <= (state == WRITE || state == ANSWER) && (end_bad || overdue);
            evt_drop    <= (state == IDLE && frame_start && late_start) ||
                           (state == ANSWER && table_answer && table_grant && stale);
        end
    end

    assign start_ready = state == IDLE;

    // A line's words are taken from its first one, which the guard has
    // passed, up to the first word of the next line.
    assign stage_valid = state == WRITE && word_valid && (fresh_line || !word_first) && !overdue;
    assign stage_data  = word_data;
    assign word_ready  = (state == WRITE && (fresh_line || !word_first) && stage_ready) ||
                         state == DROP;

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (state == WRITE && frame_end && frame_good && table_line != 10'(HEIGHT - 1))
            $error("frame_writer: good frame end after line %0d", table_line);
        if (state == WRITE && (next_line || stage_valid) &&
            word_line != table_line + 10'(next_line))
            $error("frame_writer: word of line %0d while writing line %0d", word_line, table_line);
    end
`endif

endmodule
