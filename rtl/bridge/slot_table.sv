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
    input  logic        preset,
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
    input  logic        pair_aborted,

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
    //   last_next    last + 1
    //   next[s]      count[s][0] + 1
    //   quad[s]      count[s][0][31:2] + 1
    logic [2:0]  same;
    logic [2:0]  newer [3];
    logic [2:0]  succ [3];
    logic [2:0]  fresh;
    logic [2:0]  qualify;
    logic [31:0] last_next;
    logic [31:0] next [3];
    logic [29:0] quad [3];

    // Whether the count is less than four past last, registered in every
    // cycle both for last as it is and for the last that a select in the
    // update stage is writing
    logic current_near;
    logic staged_near;
    logic selected;

    // Bit 31 of the difference, straight from the carry chain
    function automatic logic sign_of(input logic [31:0] a, input logic [31:0] b);
        return 1'((a - b) >> 31);
    endfunction

    // ---------------------------------------------------------------------
    // Arbiter
    // ---------------------------------------------------------------------

    // The trigger and preset requests are raised at the edge that steps or
    // loads the count. Each waits for an empty update stage and for a cycle
    // in which the count did not change at the edge before, so that the
    // comparison of the count with last has been registered, and the
    // trigger goes first. Nothing else is decided while either waits, nor
    // in its update cycle, so every request after it reads the entries
    // that it wrote. A select there could otherwise take the pair that a
    // trigger retires, ahead of the frame start that reuses its slot.
    logic      trigger_pending;
    logic      preset_pending;
    logic      blocked;
    logic      count_moved;
    table_op_t update_op;

    wire stage_busy   = update_op != OP_NONE;
    wire take_control = (trigger_pending || preset_pending) && !stage_busy && !count_moved;
    wire take_trigger = take_control && trigger_pending;
    wire take_preset  = take_control && !trigger_pending;
    wire take_reader  = !blocked && reader_req;
    wire take_left    = !blocked && !reader_req && writer_req[0];
    wire take_right   = !blocked && !reader_req && !writer_req[0] && writer_req[1];
    wire take_writer  = take_left || take_right;
    wire eye          = take_right;

    assign writer_taken = {take_right, take_left};
    assign reader_taken = take_reader;

    wire trigger_next = trigger || (trigger_pending && !take_trigger);
    wire preset_next  = preset || (preset_pending && !take_preset);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_pending <= 1'b0;
            preset_pending  <= 1'b0;
            blocked         <= 1'b0;
            count_moved     <= 1'b1;
        end else begin
            count_moved     <= trigger || preset;
            trigger_pending <= trigger_next;
            preset_pending  <= preset_next;
            blocked         <= trigger_next || preset_next || take_control;
        end
    end

    // ---------------------------------------------------------------------
    // Decide stage
    // ---------------------------------------------------------------------

    // Trigger: retire the COMPLETE and BAD entries of the slot of the new
    // count, and age last
    logic [1:0] unpaired;
    logic       age;

    always_comb begin
        for (int e = 0; e < 2; e++)
            unpaired[e] = state[trigger_slot][e] == COMPLETE &&
                          !(state[trigger_slot][1-e] == COMPLETE && same[trigger_slot]);
        age = last_valid && !(selected ? staged_near : current_near);
    end

    // Writers: guard of the requested line, line 0 for a frame start. Both
    // are decoded side by side, and the arbiter only picks.
    logic [1:0] near;
    logic [1:0] reached;
    logic [1:0] dropped;
    entry_t     writer_value [2];

    // A frame start carries line 0. A granted guard rewrites WRITING, which
    // its entry already holds, so the write enable does not wait for the
    // guard's compare. A frame that a preset has dropped is denied at its
    // next guard, and a frame end then leaves its entry BAD.
    //
    // The guard is near && reached. The line compare is registered apart
    // and joins the rest only in the update stage, so no carry chain lies
    // in front of the arbiter's pick. writer_value leaves the guard out, and
    // a guard that holds turns its WRITING into BAD in the update stage.
    always_comb begin
        for (int e = 0; e < 2; e++) begin
            near[e]    = replay_active && replay_slot == writer_slot[e];
            reached[e] = replay_lines <= writer_line[e];
            case (writer_op[e])
                OP_START, OP_GUARD: writer_value[e] = entry_t'(dropped[e] ? BAD : WRITING);
                OP_END_GOOD:        writer_value[e] = entry_t'(dropped[e] ? BAD : COMPLETE);
                default:            writer_value[e] = BAD;
            endcase
        end
    end

    // Preset: every COMPLETE or BAD entry becomes FREE. A WRITING entry is
    // left to its writer's next request, which makes it BAD, so that the
    // entry writes keep one value for every entry. dropped marks the eye
    // from the end of the preset's update cycle, in which nothing is
    // decided, up to that request.
    logic [1:0] writing;

    always_comb begin
        for (int e = 0; e < 2; e++)
            writing[e] = state[0][e] == WRITING || state[1][e] == WRITING || state[2][e] == WRITING;
    end

    wire [1:0] take_eye = {take_right, take_left};

    // Select: the newest qualifying pair
    logic [2:0]  best;
    logic [1:0]  best_slot;
    logic [31:0] best_count;
    logic [31:0] best_next;
    logic [29:0] best_quad;
    logic [1:0]  skipped;

    always_comb begin
        best_count = '0;
        best_next  = '0;
        best_quad  = '0;
        for (int s = 0; s < 3; s++) begin
            best[s] = qualify[s];
            for (int t = 0; t < 3; t++)
                if (t != s && qualify[t] && newer[t][s]) best[s] = 1'b0;
        end
        // Two qualifying slots never hold equal counts, so the counts can
        // be merged. Were they to tie, the lower slot would be taken.
        for (int s = 0; s < 3; s++) begin
            best_count = best_count | ({32{best[s]}} & count[s][0]);
            best_next  = best_next  | ({32{best[s]}} & next[s]);
            best_quad  = best_quad  | ({30{best[s]}} & quad[s]);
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
    logic        near_q;
    logic        guarded_q;
    logic [1:0]  reached_q;
    logic        dropped_q;
    logic [1:0]  writing_q;
    logic        found_q;
    logic [1:0]  best_slot_q;
    logic [2:0]  best_q;
    logic [31:0] best_count_q;
    logic [31:0] best_next_q;
    logic [29:0] best_quad_q;
    logic [29:0] writer_quad_q;
    logic [1:0]  skipped_q;
    logic [9:0]  line_q;
    logic        entry_write_q [3][2];
    logic        count_write_q [3][2];
    entry_t      entry_value_q;
    logic        age_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped <= '0;
        end else if (update_op == OP_PRESET) begin
            dropped <= writing_q;
        end else begin
            dropped <= dropped & ~take_eye;
        end
    end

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
            else if (take_preset) update_op <= OP_PRESET;
            else if (take_reader) update_op <= reader_op;
            else if (take_writer) update_op <= writer_op[eye];
            else                  update_op <= OP_NONE;

            age_q <= (take_trigger && age) || take_preset;
            for (int s = 0; s < 3; s++)
                for (int e = 0; e < 2; e++) begin
                    entry_write_q[s][e] <=
                        (((take_trigger && trigger_slot == 2'(s)) || take_preset) &&
                         (state[s][e] == COMPLETE || state[s][e] == BAD)) ||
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
        writer_quad_q  <= writer_count[eye][31:2] + 30'd1;
        near_q         <= near[eye];
        guarded_q      <= take_writer && near[eye] &&
                          (writer_op[eye] == OP_START || writer_op[eye] == OP_GUARD);
        reached_q      <= reached;
        dropped_q      <= dropped[eye];
        writing_q      <= writing;
        entry_value_q  <= entry_t'(take_control ? FREE : writer_value[eye]);
        found_q        <= |qualify;
        best_slot_q    <= best_slot;
        best_q         <= best_slot == 2'd0 ? 3'b001 : best_slot == 2'd1 ? 3'b010 : 3'b100;
        best_count_q   <= best_count;
        best_next_q    <= best_next;
        best_quad_q    <= best_quad;
        skipped_q      <= skipped;
        line_q         <= reader_line;
    end

    wire select_q = update_op == OP_SELECT && found_q;

    // Guard of the writer request in the update stage
    wire line_reached = reached_q[writer_eye_q];
    wire guard_q      = near_q && line_reached;
    wire deny_q       = guard_q || dropped_q;
    wire guard_bad    = guarded_q && line_reached;

    // ---------------------------------------------------------------------
    // Field writes
    // ---------------------------------------------------------------------

    // A frame start is compared with the counts in its decide cycle, both
    // with the fields as they are and with the value that the update then in
    // the stage is writing. Which of the two holds is registered beside the
    // results and picked at the write, so nothing lies between a count and
    // its comparator. Inequality and sign are kept apart as well.
    logic [2:0] cur_equal_left;
    logic [2:0] cur_equal_right;
    logic [2:0] cur_differ;
    logic [2:0] cur_up;
    logic [2:0] cur_down;
    logic [2:0] cur_succ_out;
    logic [2:0] cur_succ_in;
    logic       staged_equal_left;
    logic       staged_equal_right;
    logic       staged_differ;
    logic       staged_up;
    logic       staged_down;
    logic       staged_succ_out;
    logic       staged_succ_in;
    logic       staged [3][2];
    logic [2:0] fresh_last;
    logic [2:0] fresh_best;

    wire [31:0] own      = writer_count[0];
    wire [31:0] own_next = writer_next[0];

    // The bit differences are kept as nets of their own. Otherwise the
    // mapper derives the equalities from the subtractors beside them and
    // chains the reductions, which doubles their depth.
    (* keep *) logic [31:0] differ_left  [3];
    (* keep *) logic [31:0] differ_right [3];
    (* keep *) logic [31:0] differ_other [3];
    (* keep *) logic [31:0] differ_next  [3];
    (* keep *) logic [31:0] differ_prior [3];
    (* keep *) logic [31:0] differ_stage;
    (* keep *) logic [31:0] differ_stage_other;
    (* keep *) logic [31:0] differ_stage_next;
    (* keep *) logic [31:0] differ_stage_prior;
    (* keep *) logic [31:0] differ_last [2];
    (* keep *) logic [31:0] differ_best [2];

    always_comb begin
        for (int t = 0; t < 3; t++) begin
            differ_left[t]  = own ^ count[t][0];
            differ_right[t] = own ^ count[t][1];
            differ_other[t] = writer_count[1] ^ count[t][0];
            differ_next[t]  = own ^ next[t];
            differ_prior[t] = count[t][0] ^ own_next;
        end
        differ_stage       = own ^ writer_count_q;
        differ_stage_other = writer_count[1] ^ writer_count_q;
        differ_stage_next  = own ^ writer_next_q;
        differ_stage_prior = writer_count_q ^ own_next;
        differ_last[0]     = own ^ last;
        differ_last[1]     = own ^ last_next;
        differ_best[0]     = own ^ best_count_q;
        differ_best[1]     = own ^ best_next_q;
    end

    always_ff @(posedge clk) begin
        for (int t = 0; t < 3; t++) begin
            cur_equal_left[t]  <= differ_other[t] == '0;
            cur_equal_right[t] <= differ_right[t] == '0;
            cur_differ[t]      <= differ_left[t] != '0;
            cur_up[t]          <= sign_of(own, count[t][0]);
            cur_down[t]        <= sign_of(count[t][0], own);
            cur_succ_out[t]    <= differ_next[t] == '0;
            cur_succ_in[t]     <= differ_prior[t] == '0;
            for (int f = 0; f < 2; f++) staged[t][f] <= count_write_q[t][f];
        end
        staged_equal_left  <= differ_stage_other == '0;
        staged_equal_right <= differ_stage == '0;
        staged_differ      <= differ_stage != '0;
        staged_up          <= sign_of(own, writer_count_q);
        staged_down        <= sign_of(writer_count_q, own);
        staged_succ_out    <= differ_stage_next == '0;
        staged_succ_in     <= differ_stage_prior == '0;
        current_near       <= trigger_count - last < 32'd4;
        // trigger_count - best_count_q < 4 without a subtraction: bits 31:2
        // are equal, or one apart when bits 1:0 borrow
        staged_near        <= trigger_count[1:0] >= best_count_q[1:0] ?
                              trigger_count[31:2] == best_count_q[31:2] :
                              trigger_count[31:2] == best_quad_q;
        fresh_last         <= {differ_last[0] != '0, differ_last[1] != '0, sign_of(own, last)};
        fresh_best         <= {differ_best[0] != '0, differ_best[1] != '0, sign_of(own, best_count_q)};
        selected           <= select_q;
    end

    logic [2:0] equal_left;
    logic [2:0] equal_right;
    logic [2:0] differ;
    logic [2:0] sign_up;
    logic [2:0] sign_down;
    logic [2:0] succ_out;
    logic [2:0] succ_in;
    logic [2:0] fresh_parts;

    always_comb begin
        for (int t = 0; t < 3; t++) begin
            equal_left[t]  = staged[t][0] ? staged_equal_left  : cur_equal_left[t];
            equal_right[t] = staged[t][1] ? staged_equal_right : cur_equal_right[t];
            differ[t]      = staged[t][0] ? staged_differ      : cur_differ[t];
            sign_up[t]     = staged[t][0] ? staged_up          : cur_up[t];
            sign_down[t]   = staged[t][0] ? staged_down        : cur_down[t];
            succ_out[t]    = staged[t][0] ? staged_succ_out    : cur_succ_out[t];
            succ_in[t]     = staged[t][0] ? staged_succ_in     : cur_succ_in[t];
        end
        fresh_parts = selected ? fresh_best : fresh_last;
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
            logic after_best;
            after_best = 1'b0;
            for (int t = 0; t < 3; t++)
                if (t != s && best_q[t] && newer[s][t] && !succ[s][t]) after_best = 1'b1;
            for (int e = 0; e < 2; e++)
                state_next[s][e] = entry_t'(!entry_write_q[s][e] ? state[s][e] :
                                            guard_bad ? BAD : entry_value_q);
            same_next[s] = count_write_q[s][0] ? equal_right[s] :
                           count_write_q[s][1] ? equal_left[s]  : same[s];
            if (select_q)                 fresh_next[s] = after_best;
            else if (count_write_q[s][0]) fresh_next[s] = fresh_parts[2] && fresh_parts[1] && !fresh_parts[0];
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
                quad[s]  <= 30'd1;
            end
            same          <= '1;
            fresh         <= '0;
            qualify       <= '0;
            replay_active <= 1'b0;
            replay_slot   <= '0;
            replay_lines  <= '0;
            last          <= '0;
            last_valid    <= 1'b0;
            last_next     <= 32'd1;
        end else begin
            for (int s = 0; s < 3; s++) for (int e = 0; e < 2; e++) state[s][e] <= state_next[s][e];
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
                    quad[s]     <= writer_quad_q;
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
                    last_next     <= best_next_q;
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

    logic [1:0] passed_add;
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
            passed_add      <= '0;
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

            // A guard drop counts once, at the deny, and a preset drop once,
            // at the preset, so a later deny of the dropped entry is silent
            evt_frame_l    <= update_op == OP_END_GOOD && !dropped_q && !writer_eye_q;
            evt_frame_r    <= update_op == OP_END_GOOD && !dropped_q && writer_eye_q;
            evt_drop_l     <= (writer_answered && guard_q && !dropped_q && !writer_eye_q) ||
                              (update_op == OP_PRESET && writing_q[0]);
            evt_drop_r     <= (writer_answered && guard_q && !dropped_q && writer_eye_q) ||
                              (update_op == OP_PRESET && writing_q[1]);
            evt_unpaired_l <= update_op == OP_TRIGGER && unpaired_q[0];
            evt_unpaired_r <= update_op == OP_TRIGGER && unpaired_q[1];

            // Up to two skipped pairs leave as one pulse each, and an aborted
            // pair adds one. The next select is several cycles after an
            // abort, so the count never exceeds three.
            evt_pair_passed <= passed_left != '0;
            passed_add      <= (select_q ? skipped_q : 2'd0) + 2'(pair_aborted);
            passed_left     <= passed_left + passed_add - 2'(passed_left != '0);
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
            // A preset may have made the entry BAD under its writer
            if (writer_op[eye] != OP_START && (!(state[writer_slot[eye]][eye] == WRITING || state[writer_slot[eye]][eye] == BAD) ||
                                               count[writer_slot[eye]][eye] != writer_count[eye]))
                $error("slot_table: request %0d for entry %0d/%0d that is not WRITING count %0d",
                       writer_op[eye], writer_slot[eye], eye, writer_count[eye]);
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
