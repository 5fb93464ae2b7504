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
    logic        post_last;
    logic        triggered;
    logic        wrapped;
    logic        rearm;
    logic        pushed;
    logic        fill_open;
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
    // Inputs
    // ---------------------------------------------------------------------

    // The event pulses come from other units and the trigger settings from
    // the register file, so they are registered here before any decision
    // uses them. An event therefore takes effect one cycle after its pulse.
    logic [4:1] event_in;
    logic       event_any;
    logic       event_hit;
    logic [5:0] trigger_mask;
    logic       events_on;

    wire [4:1] event_pulse = {evt_core, evt_drop_l || evt_drop_r, evt_loss_r, evt_loss_l};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_in     <= '0;
            event_any    <= 1'b0;
            event_hit    <= 1'b0;
            trigger_mask <= '0;
            events_on    <= 1'b0;
        end else begin
            event_in     <= event_pulse;
            event_any    <= |event_pulse;
            event_hit    <= |(event_pulse & trigger_mask[4:1]);
            trigger_mask <= cfg_trace_trigger;
            events_on    <= cfg_trace_events;
        end
    end

    // ---------------------------------------------------------------------
    // Capture words
    // ---------------------------------------------------------------------

    // A word from the FIFO is first registered, because the macro output
    // takes most of the period, then decoded into one of two slots. The
    // take decision moves only the slot read pointer and the count, so it
    // drives no data register and nothing on the FIFO side. r_ready depends
    // on two registers alone.
    logic        fetch_valid;
    logic [31:0] fetch_word;
    logic [31:0] slot_word    [2];
    logic [1:0]  slot_gap;
    logic [1:0]  slot_trigger;
    logic        slot_in;
    logic        slot_out;
    logic [1:0]  slot_count;
    logic        slot_any;
    logic        slot_both;
    logic        slot_take;

    assign r_ready = !(fetch_valid && slot_both);

    wire fifo_pop  = r_valid && r_ready;
    wire slot_move = fetch_valid && !slot_both;

    wire fetch_gap     = fetch_word[31:30] == 2'b10 && fetch_word[27:0] != '0;
    wire fetch_trigger = (trigger_mask[0] && fetch_word[31:29] == 3'b011) || (trigger_mask[5] && fetch_gap);

    wire [1:0] slot_count_next = slot_count + {1'b0, slot_move} - {1'b0, slot_take};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid <= 1'b0;
            slot_in     <= 1'b0;
            slot_out    <= 1'b0;
            slot_count  <= '0;
            slot_any    <= 1'b0;
            slot_both   <= 1'b0;
        end else begin
            fetch_valid <= fifo_pop || (fetch_valid && !slot_move);
            if (slot_move) slot_in  <= !slot_in;
            if (slot_take) slot_out <= !slot_out;
            slot_count <= slot_count_next;
            slot_any   <= slot_count_next != 2'd0;
            slot_both  <= slot_count_next == 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_pop) fetch_word <= r_data;
        for (int k = 0; k < 2; k++) begin
            if (slot_move && slot_in == 1'(k)) begin
                slot_word[k]    <= fetch_word;
                slot_gap[k]     <= fetch_gap;
                slot_trigger[k] <= fetch_trigger;
            end
        end
    end

    wire [31:0] head_word    = slot_word[slot_out];
    wire        head_gap     = slot_gap[slot_out];
    wire        head_trigger = slot_trigger[slot_out];

    // ---------------------------------------------------------------------
    // Word selection
    // ---------------------------------------------------------------------

    logic [5:1]  pending;
    logic [5:1]  event_first;
    logic [23:0] stamp [5:1];
    logic [2:0]  event_code;
    logic [23:0] event_stamp;
    logic        event_due;
    logic        collect;
    logic        has_word;
    logic        fill_due;

    // The decision reads only registers, each a copy of a condition kept
    // with its next value: collect is RUN without a completed post-trigger
    // count, has_word is an event or a slot waiting, fill_due is FILL with
    // the burst open. push and each take are then one LUT, which keeps the
    // wide fan-out of the decision short.
    wire discard    = state == W_IDLE || state == W_DRAIN;
    wire take_event = collect && event_due && stage_room;
    wire take_word  = collect && !event_due && stage_room && slot_any;
    wire push       = stage_room && ((collect && has_word) || fill_due);

    assign slot_take = take_word || (discard && slot_any);

    // Lowest code first, as a one-hot vector and an AND-OR select
    always_comb begin
        event_first = '0;
        event_code  = '0;
        event_stamp = '0;
        for (int k = 1; k <= 5; k++) begin
            event_first[k] = pending[k] && (k == 1 || (pending & 5'((1 << (k - 1)) - 1)) == '0);
            event_code     = event_code | (event_first[k] ? 3'(k) : 3'd0);
            event_stamp    = event_stamp | (event_first[k] ? stamp[k] : 24'd0);
        end
    end

    wire [31:0] event_word = {2'b11, 2'b00, 1'b0, event_code, event_stamp};

    // Selected from registers only. When no word is pushed the value is
    // not used.
    logic [31:0] stage_data;

    always_comb begin
        if (!collect)       stage_data = FILL_WORD;
        else if (event_due) stage_data = event_word;
        else                stage_data = head_word;
    end

    // ---------------------------------------------------------------------
    // Triggers and events
    // ---------------------------------------------------------------------

    wire [5:1] source = {take_word && head_gap, event_in};

    // A FORCE or STOP that comes with ARM is not applied
    wire fire = state == W_RUN && !triggered && !cmd_trace_arm &&
                (cmd_trace_force || event_hit || (take_word && head_trigger));

    wire [5:1] event_set = source & {5{collect && events_on}};
    wire       event_new = collect && events_on && (event_any || (take_word && head_gap));

    // The lowest waiting code leaves with a taken event, so the flag stays
    // set unless it was the only one
    wire event_more = (pending[1] && |pending[5:2]) || (pending[2] && |pending[5:3]) ||
                      (pending[3] && |pending[5:4]) || (pending[4] && pending[5]);

    wire [5:1] pending_next   = {5{collect}} & (event_set | (pending & ~({5{take_event}} & event_first)));
    wire       event_due_next = event_new || (collect && event_due && !(take_event && !event_more));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending   <= '0;
            event_due <= 1'b0;
            has_word  <= 1'b0;
        end else begin
            pending   <= pending_next;
            event_due <= event_due_next;
            has_word  <= event_due_next || slot_count_next != 2'd0;
        end
    end

    // A repeated event while one waits keeps the first timestamp
    always_ff @(posedge clk) begin
        for (int k = 1; k <= 5; k++)
            if (event_set[k] && (!pending[k] || (take_event && event_first[k])))
                stamp[k] <= usec;
    end

    // ---------------------------------------------------------------------
    // Capture control
    // ---------------------------------------------------------------------

    wire [23:0] next_address = write_address == RING_LAST ? RING_BASE : write_address + 1'b1;

    // The count loaded at the trigger is prepared from the register a cycle
    // ahead, with and without the trigger word, so that only a select sits
    // behind the take decision.
    logic [23:0] post_count;
    logic [23:0] post_less;
    logic        post_none;
    logic        post_small;
    logic        post_single;
    logic        post_double;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_count  <= '0;
            post_less   <= '0;
            post_none   <= 1'b1;
            post_small  <= 1'b1;
            post_single <= 1'b0;
            post_double <= 1'b0;
        end else begin
            post_count  <= cfg_trace_post_count;
            post_less   <= cfg_trace_post_count == '0 ? '0 : cfg_trace_post_count - 1'b1;
            post_none   <= cfg_trace_post_count == '0;
            post_small  <= cfg_trace_post_count <= 24'd1;
            post_single <= cfg_trace_post_count == 24'd1;
            post_double <= cfg_trace_post_count == 24'd2;
        end
    end

    // Next state. The burst is open exactly while the write address is not
    // on a burst boundary, so fill_open stands for the 5-bit compare.
    state_t      state_next;
    logic        triggered_next;
    logic        post_zero_next;
    logic        post_last_next;
    logic        fill_open_next;
    logic [23:0] post_left_next;

    // The trigger address and the remaining count follow every cycle until
    // the trigger and then hold, so the wide load does not wait for the
    // trigger decision. After the trigger the count moves with every word
    // pushed, fill words included, because once RUN has ended it is not
    // read until ARM reloads it. post_last flags a count of one, so the zero
    // flag is a select of registers and needs no 24-bit compare.
    always_comb begin
        state_next     = state;
        triggered_next = triggered || fire;
        fill_open_next = push ? write_address[4:0] != 5'd31 : fill_open;

        if (!triggered) begin
            post_left_next = push ? post_less : post_count;
            post_zero_next = push ? post_small : post_none;
            post_last_next = push ? post_double : post_single;
        end else begin
            post_left_next = push ? post_left - 1'b1 : post_left;
            post_zero_next = push ? post_last : post_zero;
            post_last_next = push ? post_left == 24'd2 : post_left == 24'd1;
        end

        case (state)
            W_IDLE, W_DRAIN: begin
                if (cmd_trace_arm) begin
                    state_next     = W_RUN;
                    triggered_next = 1'b0;
                end else if (state == W_DRAIN && stage_empty && !out_valid) begin
                    state_next = W_IDLE;
                end
            end
            W_RUN: begin
                if (cmd_trace_arm || cmd_trace_stop || !collect) state_next = W_FILL;
            end
            default: begin
                if (!fill_open) begin
                    if (rearm || cmd_trace_arm) begin
                        state_next     = W_RUN;
                        triggered_next = 1'b0;
                    end else begin
                        state_next = W_DRAIN;
                    end
                end
            end
        endcase
    end

    // The copies of RUN and FILL are decoded from the present state and the
    // commands directly, which keeps the burst stage's empty flag and the
    // DRAIN exit out of them.
    wire run_start     = (discard && cmd_trace_arm) ||
                         (state == W_FILL && !fill_open && (rearm || cmd_trace_arm));
    wire run_stay      = state == W_RUN && collect && !cmd_trace_arm && !cmd_trace_stop;
    wire collect_next  = run_start || (run_stay && !(triggered_next && post_zero_next));
    wire fill_due_next = fill_open_next && ((state == W_FILL && fill_open) ||
                                            (state == W_RUN && (cmd_trace_arm || cmd_trace_stop || !collect)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= W_IDLE;
            write_address   <= RING_BASE;
            start_address   <= RING_BASE;
            trigger_address <= RING_BASE;
            end_address     <= RING_BASE;
            post_left       <= '0;
            post_zero       <= 1'b1;
            post_last       <= 1'b0;
            triggered       <= 1'b0;
            wrapped         <= 1'b0;
            rearm           <= 1'b0;
            pushed          <= 1'b0;
            fill_open       <= 1'b0;
            collect         <= 1'b0;
            fill_due        <= 1'b0;
        end else begin
            state     <= state_next;
            triggered <= triggered_next;
            post_left <= post_left_next;
            post_zero <= post_zero_next;
            post_last <= post_last_next;
            fill_open <= fill_open_next;
            collect   <= collect_next;
            fill_due  <= fill_due_next;

            // WRAPPED is set a cycle after the word that completes the ring
            pushed <= push;
            if (push) write_address <= next_address;
            if (pushed && write_address == start_address) wrapped <= 1'b1;
            if (!triggered) trigger_address <= write_address;

            case (state)
                W_IDLE, W_DRAIN: begin
                    if (cmd_trace_arm) begin
                        start_address <= write_address;
                        wrapped       <= 1'b0;
                    end
                end
                W_RUN: begin
                    if (cmd_trace_arm || cmd_trace_stop || !collect) rearm <= cmd_trace_arm;
                end
                default: begin
                    if (cmd_trace_arm)       rearm <= 1'b1;
                    else if (cmd_trace_stop) rearm <= 1'b0;
                    if (!fill_open) begin
                        rearm <= 1'b0;
                        if (rearm || cmd_trace_arm) begin
                            start_address <= write_address;
                            wrapped       <= 1'b0;
                        end else begin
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
