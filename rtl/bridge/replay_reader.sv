// ===========================================================================
// replay_reader.sv : pair selection and line prefetch, clk_sys
// ===========================================================================

module replay_reader
    import bridge_pkg::*;
#(
    parameter int WIDTH       = 1280,
    parameter int HEIGHT      = 800,
    parameter int BLANK_LINES = 33,
    parameter int LINE_CYCLES = 2000
) (
    input  logic        clk,
    input  logic        rst_n,

    // Slot table
    output logic        table_req,
    output table_op_t   table_op,
    output logic [9:0]  table_line,
    input  logic        table_taken,
    input  logic        table_answer,
    input  logic        table_found,
    input  logic [1:0]  table_slot,
    input  logic [31:0] table_count,
    input  logic        table_changed,

    // SDRAM client port, reads only
    output logic        req_valid,
    input  logic        req_ready,
    output logic [18:0] req_addr,
    input  logic        rd_valid,
    input  logic [31:0] rd_data,

    // Line buffer write port
    output logic        buffer_we,
    output logic [10:0] buffer_wa,
    output logic [31:0] buffer_wd,

    // Line handshake to clk_core
    output logic        line_req,
    output logic        line_first,
    output logic        line_half,
    output logic [31:0] line_count,
    input  logic        line_ack,
    input  logic        line_refused,

    output logic        evt_pair_replayed,
    output logic        evt_pair_aborted
);

    localparam int WORDS         = WIDTH / 4;
    localparam int BURSTS        = WIDTH / 128;
    localparam int FIRST_TIMEOUT = (BLANK_LINES + 4) * LINE_CYCLES * 5;
    localparam int LINE_TIMEOUT  = LINE_CYCLES * 10;
    localparam int TW            = $clog2(FIRST_TIMEOUT + 1);

    initial begin
        if (WIDTH % 128 != 0 || WORDS > 320)
            $fatal(1, "replay_reader: WIDTH %0d is not a multiple of 128 up to 1280", WIDTH);
    end

    // ---------------------------------------------------------------------
    // Handshake
    // ---------------------------------------------------------------------

    logic ack_sync;

    cdc_bit_sync u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (line_ack),
        .q     (ack_sync)
    );

    wire clean = !line_req && !ack_sync;

    // ---------------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE, SELECT, ANSWER, READ, DONE, OFFER, HOLD, RELEASE
    } state_t;

    state_t        state;
    logic [9:0]    line;
    logic [18:0]   left_line;
    logic [18:0]   right_line;
    logic [5:0]    issued;
    logic [9:0]    received;
    logic [TW-1:0] timer;
    logic          expired;
    logic          last_line;

    wire read_done = received == 10'(2 * WORDS);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= IDLE;
            table_req         <= 1'b0;
            table_op          <= OP_NONE;
            table_line        <= '0;
            line              <= '0;
            last_line         <= 1'b0;
            left_line         <= '0;
            right_line        <= '0;
            line_req          <= 1'b0;
            line_first        <= 1'b0;
            line_half         <= 1'b0;
            line_count        <= '0;
            timer             <= '0;
            expired           <= 1'b1;
            evt_pair_replayed <= 1'b0;
            evt_pair_aborted  <= 1'b0;
        end else begin
            evt_pair_replayed <= 1'b0;
            evt_pair_aborted  <= 1'b0;
            if (table_taken) table_req <= 1'b0;

            case (state)
                // A new pair is looked for only after the table has changed,
                // and once the last line of the pair before has been taken.
                IDLE: if (table_changed && clean) begin
                    state     <= SELECT;
                    table_req <= 1'b1;
                    table_op  <= OP_SELECT;
                end
                SELECT: if (table_taken) state <= ANSWER;
                ANSWER: if (table_answer) begin
                    if (table_found) begin
                        state      <= READ;
                        line_count <= table_count;
                        line       <= '0;
                        last_line  <= HEIGHT == 1;
                        left_line  <= {3'd0, table_slot, 1'b0, 13'd0};
                        right_line <= {3'd0, table_slot, 1'b1, 13'd0};
                    end else begin
                        state <= IDLE;
                    end
                end

                READ: if (read_done) begin
                    state      <= DONE;
                    table_req  <= 1'b1;
                    table_op   <= OP_LINE_DONE;
                    table_line <= line;
                end

                // The bundled signals settle in the cycle before the request
                DONE: if (table_taken) begin
                    state      <= OFFER;
                    line_first <= line == '0;
                    timer      <= (line == '0) ? TW'(FIRST_TIMEOUT) : TW'(LINE_TIMEOUT);
                    expired    <= ((line == '0) ? TW'(FIRST_TIMEOUT) : TW'(LINE_TIMEOUT)) == '0;
                end
                OFFER: begin
                    state    <= HOLD;
                    line_req <= 1'b1;
                end

                // A refused or timed-out line ends the pair at once, because
                // no read is in flight while a line is offered.
                HOLD: begin
                    // expired is timer = 0, registered with the count
                    timer   <= timer - 1'b1;
                    expired <= timer == TW'(1);
                    if (ack_sync || expired) begin
                        line_req  <= 1'b0;
                        line_half <= !line_half;
                        if (!ack_sync || line_refused || last_line) begin
                            state             <= RELEASE;
                            table_req         <= 1'b1;
                            table_op          <= OP_RELEASE;
                            evt_pair_replayed <= ack_sync && !line_refused;
                            evt_pair_aborted  <= !ack_sync || line_refused;
                        end else begin
                            state      <= READ;
                            line       <= line + 1'b1;
                            last_line  <= line == 10'(HEIGHT - 2);
                            left_line  <= left_line + 19'(BURSTS);
                            right_line <= right_line + 19'(BURSTS);
                        end
                    end
                end

                RELEASE: if (table_taken) state <= IDLE;
                default: state <= IDLE;
            endcase
        end
    end


    // ---------------------------------------------------------------------
    // SDRAM reads
    // ---------------------------------------------------------------------

    // The bursts of a line are requested once the half that they go to has
    // been released by clk_core, that is once the handshake before is clean.
    // Both addresses are registers. They are loaded in the first cycle of
    // a line read, from the line registers that the sequence has just
    // stepped, and then step with each burst and word.
    logic       start_line;
    wire [10:0] half_base = line_half ? 11'd640 : 11'd0;
    wire        reading   = state == READ && clean && !start_line;

    assign req_valid = reading && issued != 6'(2 * BURSTS);
    assign buffer_we = state == READ && rd_valid;
    assign buffer_wd = rd_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_line <= 1'b0;
            issued     <= '0;
            received   <= '0;
            req_addr   <= '0;
            buffer_wa  <= '0;
        end else if (state != READ) begin
            start_line <= 1'b1;
            issued     <= '0;
            received   <= '0;
        end else if (start_line) begin
            start_line <= 1'b0;
            req_addr   <= left_line;
            buffer_wa  <= half_base;
        end else begin
            if (req_valid && req_ready) begin
                issued   <= issued + 1'b1;
                req_addr <= (issued == 6'(BURSTS - 1)) ? right_line : req_addr + 1'b1;
            end
            if (rd_valid) begin
                received  <= received + 1'b1;
                buffer_wa <= (received == 10'(WORDS - 1)) ? half_base + 11'd320 : buffer_wa + 1'b1;
            end
        end
    end

endmodule
