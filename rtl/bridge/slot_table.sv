// ===========================================================================
// slot_table.sv : pair slot table, decide and update stages
// ===========================================================================

module slot_table
    import bridge_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    // Trigger generator
    input  logic        trigger,
    input  logic [31:0] trigger_count,
    input  logic [1:0]  trigger_slot,

    // Frame writers, one request each
    input  logic [1:0]  writer_req,
    input  table_op_t   writer_op    [2],
    input  logic [1:0]  writer_slot  [2],
    input  logic [31:0] writer_count [2],
    input  logic [31:0] writer_next  [2],
    input  logic [9:0]  writer_line  [2],
    output logic [1:0]  writer_taken,
    output logic [1:0]  writer_answer,
    output logic [1:0]  writer_grant,

    // Replay
    input  logic        reader_req,
    input  table_op_t   reader_op,
    input  logic [9:0]  reader_line,
    output logic        reader_taken,
    output logic        reader_answer,
    output logic        reader_found,
    output logic [1:0]  reader_slot,
    output logic [31:0] reader_count,
    output logic        changed,

    // Counters
    output logic        evt_frame_l,
    output logic        evt_frame_r,
    output logic        evt_drop_l,
    output logic        evt_drop_r,
    output logic        evt_unpaired_l,
    output logic        evt_unpaired_r,
    output logic        evt_pair_passed
);

    typedef enum logic [1:0] {FREE, WRITING, COMPLETE, BAD} entry_t;

    // ---------------------------------------------------------------------
    // Fields
    // ---------------------------------------------------------------------

    entry_t      state [3][2];
    logic [31:0] count [3][2];
    logic        replay_active;
    logic [1:0]  replay_slot;
    logic [9:0]  replay_lines;
    logic [31:0] last;
    logic        last_valid;

    // Count relations. Each is written on the edge that writes the fields
    // it depends on, from their new values, so it is an exact function of
    // the fields at all times and no carry chain lies in front of a
    // decision.
    //   same[s]      count[s][0] = count[s][1]
    //   newer[s][t]  count[s][0] newer than count[t][0]
    //   succ[s][t]   count[s][0] = count[t][0] + 1
    //   fresh[s]     (count[s][0] - last) mod 2^32 in [2, 2^31)
    //   qualify[s]   slot s qualifies under the selection rule
    //   near[i]      last + i, so that a trigger tests n - last < 4
    //   next[s]      count[s][0] + 1
    logic [2:0]  same;
    logic [2:0]  newer [3];
    logic [2:0]  succ [3];
    logic [2:0]  fresh;
    logic [2:0]  qualify;
    logic [31:0] near [4];
    logic [31:0] next [3];

    // Bit 31 of the difference, straight from the carry chain
    function automatic logic sign_of(input logic [31:0] a, input logic [31:0] b);
        return 1'((a - b) >> 31);
    endfunction

    // ---------------------------------------------------------------------
    // Arbiter
    // ---------------------------------------------------------------------

    // The trigger request is raised in the cycle after the pulse, when the
    // count and slot have stepped. It waits for an empty update stage, and
    // nothing else is decided while it waits.
    logic      trigger_pending;
    table_op_t update_op;

    wire stage_busy   = update_op != OP_NONE;
    wire take_trigger = trigger_pending && !stage_busy;
    wire take_reader  = !trigger_pending && reader_req;
    wire take_left    = !trigger_pending && !reader_req && writer_req[0];
    wire take_right   = !trigger_pending && !reader_req && !writer_req[0] && writer_req[1];
    wire take_writer  = take_left || take_right;
    wire eye          = take_right;

    assign writer_taken = {take_right, take_left};
    assign reader_taken = take_reader;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)            trigger_pending <= 1'b0;
        else if (trigger)      trigger_pending <= 1'b1;
        else if (take_trigger) trigger_pending <= 1'b0;
    end

    // ---------------------------------------------------------------------
    // Decide stage
    // ---------------------------------------------------------------------

    // Trigger: retire the slot of the new count and age last
    logic [1:0] retire;
    logic [1:0] unpaired;
    logic       age;

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            retire[e]   = state[trigger_slot][e] == COMPLETE || state[trigger_slot][e] == BAD;
            unpaired[e] = state[trigger_slot][e] == COMPLETE &&
                          !(state[trigger_slot][1-e] == COMPLETE && same[trigger_slot]);
        end
        age = last_valid && trigger_count != near[0] && trigger_count != near[1] &&
              trigger_count != near[2] && trigger_count != near[3];
    end

    // Writers: guard of the requested line, line 0 for a frame start. Both
    // are decoded side by side, and the arbiter only picks.
    logic [1:0] deny;
    entry_t     writer_value [2];

    // A frame start carries line 0. A granted guard rewrites WRITING, which
    // its entry already holds, so the write enable does not wait for the
    // guard's compare.
    always_comb begin
        for (int e = 0; e < 2; e++) begin
            deny[e] = replay_active && replay_slot == writer_slot[e] && replay_lines <= writer_line[e];
            case (writer_op[e])
                OP_START, OP_GUARD: writer_value[e] = deny[e] ? BAD : WRITING;
                OP_END_GOOD:        writer_value[e] = COMPLETE;
                default:            writer_value[e] = BAD;
            endcase
        end
    end

    wire [1:0] take_eye = {take_right, take_left};

    // Select: the newest qualifying pair
    logic [2:0]  best;
    logic [1:0]  best_slot;
    logic [31:0] best_count;
    logic [31:0] best_next;
    logic [1:0]  skipped;

    always_comb begin
        best_count = '0;
        best_next  = '0;
        for (int s = 0; s < 3; s++) begin
            best[s] = qualify[s];
            for (int t = 0; t < 3; t++)
                if (t != s && qualify[t] && newer[t][s]) best[s] = 1'b0;
        end
        // Two slots tie only with equal counts, after a preset, so the
        // counts can be merged and the lower slot is taken.
        for (int s = 0; s < 3; s++) begin
            best_count = best_count | ({32{best[s]}} & count[s][0]);
            best_next  = best_next  | ({32{best[s]}} & next[s]);
        end
        best_slot = best[0] ? 2'd0 : best[1] ? 2'd1 : 2'd2;
        skipped   = 2'(qualify[0]) + 2'(qualify[1]) + 2'(qualify[2]) - 2'(|qualify);
    end

    // ---------------------------------------------------------------------
    // Update stage
    // ---------------------------------------------------------------------

    // Each source has its own payload, loaded in every cycle. Only the
    // operation and the entry write enables depend on the arbiter, and the
    // update itself is a plain load.
    logic [1:0]  unpaired_q;
    logic        writer_eye_q;
    logic [31:0] writer_count_q;
    logic [31:0] writer_next_q;
    logic        deny_q;
    logic        found_q;
    logic [1:0]  best_slot_q;
    logic [2:0]  best_q;
    logic [31:0] best_count_q;
    logic [31:0] best_next_q;
    logic [1:0]  skipped_q;
    logic [9:0]  line_q;
    logic        entry_write_q [3][2];
    logic        count_write_q [3][2];
    entry_t      entry_value_q;
    logic        age_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_op <= OP_NONE;
            age_q     <= 1'b0;
            for (int s = 0; s < 3; s++)
                for (int e = 0; e < 2; e++) begin
                    entry_write_q[s][e] <= 1'b0;
                    count_write_q[s][e] <= 1'b0;
                end
        end else begin
            if (take_trigger)     update_op <= OP_TRIGGER;
            else if (take_reader) update_op <= reader_op;
            else if (take_writer) update_op <= writer_op[eye];
            else                  update_op <= OP_NONE;

            age_q <= take_trigger && age;
            for (int s = 0; s < 3; s++)
                for (int e = 0; e < 2; e++) begin
                    entry_write_q[s][e] <=
                        (take_trigger && trigger_slot == 2'(s) && retire[e]) ||
                        (take_eye[e] && writer_slot[e] == 2'(s));
                    count_write_q[s][e] <= take_eye[e] && writer_op[e] == OP_START &&
                                           writer_slot[e] == 2'(s);
                end
        end
    end

    always_ff @(posedge clk) begin
        unpaired_q     <= unpaired;
        writer_eye_q   <= eye;
        writer_count_q <= writer_count[eye];
        writer_next_q  <= writer_next[eye];
        deny_q         <= deny[eye];
        entry_value_q  <= take_trigger ? FREE : writer_value[eye];
        found_q        <= |qualify;
        best_slot_q    <= best_slot;
        best_q         <= best_slot == 2'd0 ? 3'b001 : best_slot == 2'd1 ? 3'b010 : 3'b100;
        best_count_q   <= best_count;
        best_next_q    <= best_next;
        skipped_q      <= skipped;
        line_q         <= reader_line;
    end

    wire select_q = update_op == OP_SELECT && found_q;

    // ---------------------------------------------------------------------
    // Field writes
    // ---------------------------------------------------------------------

    // A frame start is compared with the counts in its decide cycle, as
    // they will be once the update then in the stage has been written.
    // Each writer's count is compared with the counts it can meet, both as
    // they are and with the value being written, and the write enables of
    // the stage pick the result, so no mux lies in front of a comparator.
    // Inequality and sign are kept apart and combined at the write.
    logic [2:0] equal_left;
    logic [2:0] equal_right;
    logic [2:0] differ;
    logic [2:0] sign_up;
    logic [2:0] sign_down;
    logic [2:0] succ_out;
    logic [2:0] succ_in;
    logic       fresh_differ;
    logic       fresh_skip;
    logic       fresh_sign;

    wire [31:0] own      = writer_count[0];
    wire [31:0] own_next = writer_next[0];

    always_ff @(posedge clk) begin
        for (int t = 0; t < 3; t++) begin
            if (count_write_q[t][0]) begin
                equal_left[t] <= writer_count[1] == writer_count_q;
                differ[t]     <= own != writer_count_q;
                sign_up[t]    <= sign_of(own, writer_count_q);
                sign_down[t]  <= sign_of(writer_count_q, own);
                succ_out[t]   <= own == writer_next_q;
                succ_in[t]    <= writer_count_q == own_next;
            end else begin
                equal_left[t] <= writer_count[1] == count[t][0];
                differ[t]     <= own != count[t][0];
                sign_up[t]    <= sign_of(own, count[t][0]);
                sign_down[t]  <= sign_of(count[t][0], own);
                succ_out[t]   <= own == next[t];
                succ_in[t]    <= count[t][0] == own_next;
            end
            equal_right[t] <= count_write_q[t][1] ? own == writer_count_q : own == count[t][1];
        end
        if (select_q) begin
            fresh_differ <= own != best_count_q;
            fresh_skip   <= own != best_next_q;
            fresh_sign   <= sign_of(own, best_count_q);
        end else begin
            fresh_differ <= own != last;
            fresh_skip   <= own != near[1];
            fresh_sign   <= sign_of(own, last);
        end
    end

    // New values of the fields and relations at the end of the update
    // cycle. A select makes last the count of its slot b, so a slot is then
    // fresh exactly when it is newer than b and not its successor.
    entry_t     state_next [3][2];
    logic [2:0] same_next;
    logic [2:0] fresh_next;
    logic       last_valid_next;

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            automatic logic after_best = 1'b0;
            for (int t = 0; t < 3; t++)
                if (t != s && best_q[t] && newer[s][t] && !succ[s][t]) after_best = 1'b1;
            for (int e = 0; e < 2; e++)
                state_next[s][e] = entry_write_q[s][e] ? entry_value_q : state[s][e];
            same_next[s] = count_write_q[s][0] ? equal_right[s] :
                           count_write_q[s][1] ? equal_left[s]  : same[s];
            if (select_q)                 fresh_next[s] = after_best;
            else if (count_write_q[s][0]) fresh_next[s] = fresh_differ && fresh_skip && !fresh_sign;
            else                          fresh_next[s] = fresh[s];
        end
        last_valid_next = select_q || (last_valid && !age_q);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 3; s++) begin
                for (int e = 0; e < 2; e++) begin
                    state[s][e] <= FREE;
                    count[s][e] <= '0;
                end
                newer[s] <= '0;
                succ[s]  <= '0;
                next[s]  <= 32'd1;
            end
            same          <= '1;
            fresh         <= '0;
            qualify       <= '0;
            replay_active <= 1'b0;
            replay_slot   <= '0;
            replay_lines  <= '0;
            last          <= '0;
            last_valid    <= 1'b0;
            for (int i = 0; i < 4; i++) near[i] <= 32'(i);
        end else begin
            state      <= state_next;
            same       <= same_next;
            fresh      <= fresh_next;
            last_valid <= last_valid_next;
            for (int s = 0; s < 3; s++)
                qualify[s] <= state_next[s][0] == COMPLETE && state_next[s][1] == COMPLETE &&
                              same_next[s] && (!last_valid_next || fresh_next[s]);

            for (int s = 0; s < 3; s++) begin
                if (count_write_q[s][1]) count[s][1] <= writer_count_q;
                if (count_write_q[s][0]) begin
                    count[s][0] <= writer_count_q;
                    next[s]     <= writer_next_q;
                    for (int t = 0; t < 3; t++)
                        if (t != s) begin
                            newer[s][t] <= differ[t] && !sign_up[t];
                            newer[t][s] <= differ[t] && !sign_down[t];
                            succ[s][t]  <= succ_out[t];
                            succ[t][s]  <= succ_in[t];
                        end
                end
            end

            case (update_op)
                OP_SELECT: if (found_q) begin
                    replay_active <= 1'b1;
                    replay_slot   <= best_slot_q;
                    replay_lines  <= '0;
                    last          <= best_count_q;
                    near[0]       <= best_count_q;
                    near[1]       <= best_next_q;
                    near[2]       <= best_count_q + 32'd2;
                    near[3]       <= best_count_q + 32'd3;
                end
                OP_LINE_DONE: replay_lines  <= line_q + 1'b1;
                OP_RELEASE:   replay_active <= 1'b0;
                default: ;
            endcase
        end
    end

    // ---------------------------------------------------------------------
    // Answers and events
    // ---------------------------------------------------------------------

    wire writer_answered = update_op == OP_START || update_op == OP_GUARD;

    logic [1:0] passed_left;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writer_answer   <= '0;
            writer_grant    <= '0;
            reader_answer   <= 1'b0;
            reader_found    <= 1'b0;
            reader_slot     <= '0;
            reader_count    <= '0;
            changed         <= 1'b1;
            evt_frame_l     <= 1'b0;
            evt_frame_r     <= 1'b0;
            evt_drop_l      <= 1'b0;
            evt_drop_r      <= 1'b0;
            evt_unpaired_l  <= 1'b0;
            evt_unpaired_r  <= 1'b0;
            evt_pair_passed <= 1'b0;
            passed_left     <= '0;
        end else begin
            writer_answer <= '0;
            if (writer_answered) begin
                writer_answer[writer_eye_q] <= 1'b1;
                writer_grant[writer_eye_q]  <= !deny_q;
            end

            reader_answer <= update_op == OP_SELECT;
            if (update_op == OP_SELECT) begin
                reader_found <= found_q;
                reader_slot  <= best_slot_q;
                reader_count <= best_count_q;
            end

            // A pair can only start to qualify through a frame end or a trigger
            if (update_op == OP_TRIGGER || update_op == OP_END_GOOD) changed <= 1'b1;
            else if (take_reader && reader_op == OP_SELECT)          changed <= 1'b0;

            evt_frame_l    <= update_op == OP_END_GOOD && !writer_eye_q;
            evt_frame_r    <= update_op == OP_END_GOOD && writer_eye_q;
            evt_drop_l     <= writer_answered && deny_q && !writer_eye_q;
            evt_drop_r     <= writer_answered && deny_q && writer_eye_q;
            evt_unpaired_l <= update_op == OP_TRIGGER && unpaired_q[0];
            evt_unpaired_r <= update_op == OP_TRIGGER && unpaired_q[1];

            // Up to two skipped pairs leave as one pulse each
            evt_pair_passed <= passed_left != '0;
            if (select_q)               passed_left <= passed_left + skipped_q;
            else if (passed_left != '0) passed_left <= passed_left - 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    // Request conditions, checked in simulation
    // ---------------------------------------------------------------------

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
        if (take_writer) begin
            if (writer_op[eye] == OP_START && state[writer_slot[eye]][eye] == WRITING)
                $error("slot_table: START on entry %0d/%0d, which is WRITING", writer_slot[eye], eye);
            if (writer_op[eye] != OP_START && (state[writer_slot[eye]][eye] != WRITING ||
                                               count[writer_slot[eye]][eye] != writer_count[eye]))
                $error("slot_table: request %s for entry %0d/%0d that is not WRITING count %0d",
                       writer_op[eye].name(), writer_slot[eye], eye, writer_count[eye]);
        end
        if (take_reader) begin
            if (reader_op == OP_SELECT && replay_active)
                $error("slot_table: SELECT while the replay holds slot %0d", replay_slot);
            if (reader_op == OP_LINE_DONE && (!replay_active || replay_lines != reader_line))
                $error("slot_table: LINE_DONE of line %0d, replay_lines %0d", reader_line, replay_lines);
            if (reader_op == OP_RELEASE && !replay_active)
                $error("slot_table: RELEASE while the replay holds nothing");
        end
        if (take_trigger)
            for (int e = 0; e < 2; e++)
                if (state[trigger_slot][e] == WRITING)
                    $error("slot_table: trigger %0d reaches entry %0d/%0d while it is WRITING",
                           trigger_count, trigger_slot, e);
    end
`endif

endmodule
