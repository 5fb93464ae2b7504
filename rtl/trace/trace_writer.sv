// ===========================================================================
// trace_writer.sv : trace events, triggers and SDRAM ring
// ===========================================================================

module trace_writer #(
    parameter int CLOCKS_PER_US = 125,
    parameter int RING_WORDS    = 15_204_352
) (
    input  logic        clk,
    input  logic        rst_n,

    // Commands and configuration
    input  logic        cmd_trace_arm,
    input  logic        cmd_trace_stop,
    input  logic        cmd_trace_force,
    input  logic [5:0]  cfg_trace_trigger,
    input  logic [23:0] cfg_trace_post_count,
    input  logic        cfg_trace_events,

    // Events
    input  logic        evt_loss_l,
    input  logic        evt_loss_r,
    input  logic        evt_drop_l,
    input  logic        evt_drop_r,
    input  logic        evt_core,

    // Capture words
    input  logic        r_valid,
    output logic        r_ready,
    input  logic [31:0] r_data,

    // Status
    output logic        trace_running,
    output logic        trace_triggered,
    output logic        trace_wrapped,
    output logic [25:0] trace_start_addr,
    output logic [25:0] trace_trig_addr,
    output logic [25:0] trace_end_addr,
    output logic [25:0] trace_write_addr,
    output logic        evt_trace_word,
    output logic        trace_arm,

    // SDRAM client
    output logic        req_valid,
    input  logic        req_ready,
    output logic [18:0] req_addr,
    input  logic        wr_pop,
    output logic [31:0] wr_data
);

    // The ring starts at word 0x180000 (6 MiB) and by default ends at
    // 0xFFFFFF (64 MiB). Only a testbench shortens it.
    localparam logic [23:0] RING_BASE = 24'h18_0000;
    localparam logic [23:0] RING_LAST = 24'(int'(RING_BASE) + RING_WORDS - 1);
    localparam logic [31:0] FILL_WORD = 32'h8000_0000;
    localparam int          TW        = $clog2(CLOCKS_PER_US);

    initial begin
        if (RING_WORDS < 64 || RING_WORDS % 32 != 0 || RING_WORDS > (1 << 24) - int'(RING_BASE))
            $fatal(1, "trace_writer: RING_WORDS %0d is not a multiple of 32 up to 64 MiB", RING_WORDS);
    end

    typedef enum logic [1:0] {W_IDLE, W_RUN, W_FILL, W_DRAIN} state_t;

    state_t      state;
    logic [23:0] write_address;
    logic [23:0] start_address;
    logic [23:0] trigger_address;
    logic [23:0] end_address;
    logic [23:0] post_left;
    logic        post_zero;
    logic        triggered;
    logic        wrapped;
    logic        rearm;
    logic        pushed;
    logic        stage_room;
    logic        stage_ready;
    logic        stage_empty;
    logic        out_valid;
    logic [31:0] out_word;
    logic [18:0] out_burst;
    logic        skid_valid;
    logic [31:0] skid_word;
    logic [18:0] skid_burst;

    // ---------------------------------------------------------------------
    // Microsecond timestamp
    // ---------------------------------------------------------------------

    logic [TW-1:0] tick;
    logic [23:0]   usec;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick <= '0;
            usec <= '0;
        end else if (tick == TW'(CLOCKS_PER_US - 1)) begin
            tick <= '0;
            usec <= usec + 1'b1;
        end else begin
            tick <= tick + 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    // Capture words
    // ---------------------------------------------------------------------

    // The FIFO macro output takes most of the period, so a word is first
    // registered and then decoded into the trigger flags on its way to the
    // second register. The ready flag depends on the two valid bits alone,
    // which still moves two words in three cycles, above the capture rate.
    logic        fetch_valid;
    logic [31:0] fetch_word;
    logic        held_valid;
    logic [31:0] held_word;
    logic        gap_marker;
    logic        word_trigger;
    logic        held_take;

    assign r_ready = !(fetch_valid && held_valid);

    wire fifo_pop = r_valid && r_ready;
    wire advance  = fetch_valid && (!held_valid || held_take);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            held_valid  <= 1'b0;
        end else begin
            fetch_valid <= fifo_pop || (fetch_valid && !advance);
            held_valid  <= advance || (held_valid && !held_take);
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_pop) fetch_word <= r_data;
        if (advance) begin
            held_word    <= fetch_word;
            gap_marker   <= fetch_word[31:30] == 2'b10 && fetch_word[29:0] != '0;
            word_trigger <= (cfg_trace_trigger[0] && fetch_word[31:30] == 2'b01 && fetch_word[29]) ||
                            (cfg_trace_trigger[5] && fetch_word[31:30] == 2'b10 && fetch_word[29:0] != '0);
        end
    end

    // ---------------------------------------------------------------------
    // Word selection
    // ---------------------------------------------------------------------

    logic [5:1]  pending;
    logic [23:0] stamp [5:1];
    logic [2:0]  event_code;
    logic [23:0] event_stamp;
    logic        event_due;
    logic        fill_open;

    // The take decision reads whether an event waits and whether the burst
    // is open from their own registers, which keeps the 5-bit OR and the
    // address compare off the path into the stage register.
    wire collect    = state == W_RUN && !(triggered && post_zero);
    wire discard    = state == W_IDLE || state == W_DRAIN;
    wire take_event = collect && event_due && stage_room;
    wire take_fifo  = collect && !event_due && stage_room && held_valid;
    wire push_fill  = state == W_FILL && fill_open && stage_room;
    wire push       = take_event || take_fifo || push_fill;

    assign held_take = take_fifo || (discard && held_valid);

    // Lowest code first
    always_comb begin
        event_code  = 3'd5;
        event_stamp = stamp[5];
        for (int k = 4; k >= 1; k--) begin
            if (pending[k]) begin
                event_code  = 3'(k);
                event_stamp = stamp[k];
            end
        end
    end

    wire [31:0] event_word = {2'b11, 2'b00, 1'b0, event_code, event_stamp};

    logic [31:0] stage_data;

    always_comb begin
        if (take_event)     stage_data = event_word;
        else if (take_fifo) stage_data = held_word;
        else                stage_data = FILL_WORD;
    end

    // ---------------------------------------------------------------------
    // Triggers and events
    // ---------------------------------------------------------------------

    wire [5:1] source = {take_fifo && gap_marker, evt_core, evt_drop_l || evt_drop_r,
                         evt_loss_r, evt_loss_l};

    // The mask of the word sources is applied as the word is held. A FORCE
    // or STOP that comes with ARM is not applied.
    wire fire = state == W_RUN && !triggered && !cmd_trace_arm &&
                (cmd_trace_force || |(source[4:1] & cfg_trace_trigger[4:1]) ||
                 (take_fifo && word_trigger));

    wire [5:1] event_set = source & {5{collect && cfg_trace_events}};

    // The lowest waiting code leaves with a taken event, so the flag stays
    // set unless it was the only one
    wire event_last = (pending & (pending - 1'b1)) == '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            event_due <= 1'b0;
        else
            event_due <= collect && (|event_set || (event_due && !(take_event && event_last)));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= '0;
        end else if (!collect) begin
            pending <= '0;
        end else begin
            for (int k = 1; k <= 5; k++) begin
                if (event_set[k])                           pending[k] <= 1'b1;
                else if (take_event && event_code == 3'(k)) pending[k] <= 1'b0;
            end
        end
    end

    // A repeated event while one waits keeps the first timestamp
    always_ff @(posedge clk) begin
        for (int k = 1; k <= 5; k++)
            if (event_set[k] && (!pending[k] || (take_event && event_code == 3'(k))))
                stamp[k] <= usec;
    end

    // ---------------------------------------------------------------------
    // Capture control
    // ---------------------------------------------------------------------

    wire [23:0] next_address = write_address == RING_LAST ? RING_BASE : write_address + 1'b1;
    wire        aligned      = write_address[4:0] == '0;

    // The count loaded at the trigger is prepared from the register a cycle
    // ahead, with and without the trigger word, so that only a select sits
    // behind the take decision.
    logic [23:0] post_count;
    logic [23:0] post_less;
    logic        post_none;
    logic        post_small;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_count <= '0;
            post_less  <= '0;
            post_none  <= 1'b1;
            post_small <= 1'b1;
        end else begin
            post_count <= cfg_trace_post_count;
            post_less  <= cfg_trace_post_count == '0 ? '0 : cfg_trace_post_count - 1'b1;
            post_none  <= cfg_trace_post_count == '0;
            post_small <= cfg_trace_post_count <= 24'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= W_IDLE;
            write_address   <= RING_BASE;
            start_address   <= RING_BASE;
            trigger_address <= RING_BASE;
            end_address     <= RING_BASE;
            post_left       <= '0;
            post_zero       <= 1'b1;
            triggered       <= 1'b0;
            wrapped         <= 1'b0;
            rearm           <= 1'b0;
            pushed          <= 1'b0;
            fill_open       <= 1'b0;
        end else begin
            // WRAPPED is set a cycle after the word that completes the ring
            pushed <= push;
            if (push) begin
                write_address <= next_address;
                fill_open     <= write_address[4:0] != 5'd31;
            end
            if (pushed && write_address == start_address) wrapped <= 1'b1;

            // The trigger address and the remaining count follow every
            // cycle until the trigger and then hold, so the wide load does
            // not wait for the trigger decision. The zero flag of the count
            // is a register, because a 24-bit compare in front of every take
            // misses 167 MHz.
            if (!triggered) begin
                trigger_address <= write_address;
                post_left       <= push ? post_less : post_count;
                post_zero       <= push ? post_small : post_none;
            end else if (push && state == W_RUN) begin
                post_left <= post_left - 1'b1;
                post_zero <= post_left == 24'd1;
            end
            if (fire) triggered <= 1'b1;

            case (state)
                W_IDLE, W_DRAIN: begin
                    if (cmd_trace_arm) begin
                        state         <= W_RUN;
                        start_address <= write_address;
                        triggered     <= 1'b0;
                        wrapped       <= 1'b0;
                    end else if (state == W_DRAIN && stage_empty && !out_valid) begin
                        state <= W_IDLE;
                    end
                end
                W_RUN: begin
                    if (cmd_trace_arm || cmd_trace_stop || !collect) begin
                        state <= W_FILL;
                        rearm <= cmd_trace_arm;
                    end
                end
                default: begin
                    if (cmd_trace_arm)       rearm <= 1'b1;
                    else if (cmd_trace_stop) rearm <= 1'b0;
                    if (aligned) begin
                        rearm <= 1'b0;
                        if (rearm || cmd_trace_arm) begin
                            state         <= W_RUN;
                            start_address <= write_address;
                            triggered     <= 1'b0;
                            wrapped       <= 1'b0;
                        end else begin
                            state       <= W_DRAIN;
                            end_address <= write_address;
                        end
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_trace_word <= 1'b0;
            trace_arm      <= 1'b0;
        end else begin
            evt_trace_word <= push;
            trace_arm      <= cmd_trace_arm;
        end
    end

    assign trace_running    = state != W_IDLE;
    assign trace_triggered  = triggered;
    assign trace_wrapped    = wrapped;
    assign trace_start_addr = {start_address, 2'b00};
    assign trace_trig_addr  = {trigger_address, 2'b00};
    assign trace_end_addr   = {end_address, 2'b00};
    assign trace_write_addr = {write_address, 2'b00};

    // ---------------------------------------------------------------------
    // Stage register
    // ---------------------------------------------------------------------

    // Every word reaches the burst stage from a register, because the take
    // decision and the stage fill logic together miss 167 MHz. The second
    // entry takes the word of a cycle in which the stage refuses the first,
    // so the take decision sees only the local room flag.
    assign stage_room = !skid_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            out_valid  <= skid_valid || push || (out_valid && !stage_ready);
            skid_valid <= out_valid && !stage_ready && (skid_valid || push);
        end
    end

    always_ff @(posedge clk) begin
        if (!out_valid || stage_ready) begin
            out_word  <= skid_valid ? skid_word  : stage_data;
            out_burst <= skid_valid ? skid_burst : write_address[23:5];
        end
        if (!skid_valid) begin
            skid_word  <= stage_data;
            skid_burst <= write_address[23:5];
        end
    end

    // ---------------------------------------------------------------------
    // Bursts
    // ---------------------------------------------------------------------

    write_stage u_stage (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (out_valid),
        .in_ready  (stage_ready),
        .in_data   (out_word),
        .in_addr   (out_burst),
        .flush     (1'b0),
        .req_valid (req_valid),
        .req_ready (req_ready),
        .req_addr  (req_addr),
        .wr_pop    (wr_pop),
        .wr_data   (wr_data),
        .empty     (stage_empty)
    );

endmodule
