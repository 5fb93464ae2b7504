// ===========================================================================
// trace_capture.sv : core stream selection, window and staging
// ===========================================================================

module trace_capture #(
    parameter int WIDTH  = 1280,
    parameter int HEIGHT = 800
) (
    input  logic        clk,
    input  logic        rst_n,

    // Configuration
    input  logic [2:0]  cfg_trace_select,
    input  logic        cfg_trace_enable,
    input  logic [10:0] cfg_trace_x0,
    input  logic [10:0] cfg_trace_x1,
    input  logic [9:0]  cfg_trace_y0,
    input  logic [9:0]  cfg_trace_y1,
    input  logic [3:0]  cfg_trace_decimation,
    input  logic [31:0] cfg_trace_frame,

    // Replay stream
    input  logic        in_frame_start,
    input  logic        in_frame_abort,
    input  logic [31:0] in_frame_count,
    input  logic        in_pixel_valid,
    input  logic [7:0]  in_pixel_left,
    input  logic [7:0]  in_pixel_right,

    // Core taps
    input  logic        tap_coarse_left_valid,
    input  logic [8:0]  tap_coarse_left,
    input  logic        tap_coarse_right_valid,
    input  logic [8:0]  tap_coarse_right,
    input  logic        tap_half_left_valid,
    input  logic [9:0]  tap_half_left,
    input  logic        tap_half_right_valid,
    input  logic [9:0]  tap_half_right,
    input  logic        tap_full_left_valid,
    input  logic [9:0]  tap_full_left,
    input  logic        tap_full_right_valid,
    input  logic [9:0]  tap_full_right,

    // Core output
    input  logic        out_valid,
    input  logic [15:0] out_word,
    input  logic        out_row_start,
    input  logic [9:0]  out_row,

    // FIFO write port
    output logic        w_valid,
    input  logic        w_ready,
    output logic [31:0] w_data,

    output logic        evt_lost
);

    localparam logic [2:0] SELECT_PIXELS = 3'd0;
    localparam logic [2:0] SELECT_COARSE = 3'd1;
    localparam logic [2:0] SELECT_HALF   = 3'd2;
    localparam logic [2:0] SELECT_FULL   = 3'd3;
    localparam logic [2:0] SELECT_OUTPUT = 3'd4;

    localparam int OWED_BITS = 20;

    localparam logic [1:0] KIND_DATA   = 2'd0;
    localparam logic [1:0] KIND_MARKER = 2'd1;
    localparam logic [1:0] KIND_GAP    = 2'd2;

    // ---------------------------------------------------------------------
    // Frame settings
    // ---------------------------------------------------------------------

    logic        frame_enable;
    logic [2:0]  select;
    logic [10:0] x0;
    logic [10:0] x1;
    logic [9:0]  y0;
    logic [9:0]  y1;
    logic [3:0]  step;
    logic        frame_match;
    logic [15:0] frame_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_enable <= 1'b0;
            select       <= '0;
            x0           <= '0;
            x1           <= '0;
            y0           <= '0;
            y1           <= '0;
            step         <= '0;
            frame_match  <= 1'b0;
            frame_tag    <= '0;
        end else if (in_frame_start) begin
            frame_enable <= cfg_trace_enable;
            select       <= cfg_trace_select;
            x0           <= cfg_trace_x0;
            x1           <= cfg_trace_x1;
            y0           <= cfg_trace_y0;
            y1           <= cfg_trace_y1;
            step         <= cfg_trace_decimation;
            frame_match  <= in_frame_count == cfg_trace_frame;
            frame_tag    <= in_frame_count[15:0];
        end
    end

    // Last column and row of the selected level
    logic [10:0] last_column;
    logic [9:0]  row_limit;

    always_comb begin
        case (select)
            SELECT_COARSE: begin
                last_column = 11'(WIDTH / 4 - 1);
                row_limit   = 10'(HEIGHT / 4);
            end
            SELECT_HALF: begin
                last_column = 11'(WIDTH / 2 - 1);
                row_limit   = 10'(HEIGHT / 2);
            end
            default: begin
                last_column = 11'(WIDTH - 1);
                row_limit   = 10'(HEIGHT);
            end
        endcase
    end

    // ---------------------------------------------------------------------
    // Stream select and input registers
    // ---------------------------------------------------------------------

    // Pixel pair 0 comes with in_frame_start, so the select of the new
    // frame is applied in that cycle already.
    wire [2:0] select_now = in_frame_start ? cfg_trace_select : select;

    logic [1:0]  pick_valid;
    logic [15:0] pick_value [2];

    always_comb begin
        pick_valid    = '0;
        pick_value[0] = '0;
        pick_value[1] = '0;
        case (select_now)
            SELECT_PIXELS: begin
                pick_valid[0] = in_pixel_valid;
                pick_value[0] = {in_pixel_left, in_pixel_right};
            end
            SELECT_COARSE: begin
                pick_valid    = {tap_coarse_right_valid, tap_coarse_left_valid};
                pick_value[0] = {7'd0, tap_coarse_left};
                pick_value[1] = {7'd0, tap_coarse_right};
            end
            SELECT_HALF: begin
                pick_valid    = {tap_half_right_valid, tap_half_left_valid};
                pick_value[0] = {6'd0, tap_half_left};
                pick_value[1] = {6'd0, tap_half_right};
            end
            SELECT_FULL: begin
                pick_valid    = {tap_full_right_valid, tap_full_left_valid};
                pick_value[0] = {6'd0, tap_full_left};
                pick_value[1] = {6'd0, tap_full_right};
            end
            SELECT_OUTPUT: begin
                pick_valid[0] = out_valid;
                pick_value[0] = out_word;
            end
            default: ;
        endcase
    end

    logic        start_q;
    logic        abort_q;
    logic [1:0]  valid_q;
    logic [15:0] value_q [2];
    logic        row_start_q;
    logic [9:0]  row_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q     <= 1'b0;
            abort_q     <= 1'b0;
            valid_q     <= '0;
            row_start_q <= 1'b0;
        end else begin
            start_q     <= in_frame_start;
            abort_q     <= in_frame_abort;
            valid_q     <= pick_valid;
            row_start_q <= out_row_start;
        end
    end

    always_ff @(posedge clk) begin
        value_q[0] <= pick_value[0]; value_q[1] <= pick_value[1];
        row_q   <= out_row;
    end

    // ---------------------------------------------------------------------
    // Position, window and decimation
    // ---------------------------------------------------------------------

    logic active;

    wire active_now = start_q ? frame_enable : active && !abort_q;
    wire row_given  = select == SELECT_OUTPUT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) active <= 1'b0;
        else        active <= active_now;
    end

    logic [10:0] column       [2];
    logic [9:0]  row          [2];
    logic [3:0]  column_phase [2];
    logic [3:0]  row_phase    [2];
    logic [1:0]  row_marked;

    logic [10:0] column_now       [2];
    logic [9:0]  row_now          [2];
    logic [3:0]  column_phase_now [2];
    logic [3:0]  row_phase_now    [2];
    logic [1:0]  row_first;
    logic [1:0]  hit;
    logic [1:0]  marker_due;

    // Phases count (x - x0) and (y - y0) modulo D and restart at x0 and y0
    always_comb begin
        for (int r = 0; r < 2; r++) begin
            logic [10:0] column_base;
            logic [9:0]  row_base;
            logic        marked_base;
            logic        in_window;

            column_base = start_q ? '0 : column[r];
            row_base    = start_q ? '0 : row[r];

            if (row_given && row_start_q) begin
                column_now[r] = '0;
                row_now[r]    = row_q;
            end else begin
                column_now[r] = column_base;
                row_now[r]    = row_base;
            end
            row_first[r] = row_given ? row_start_q : column_base == '0;

            if (!row_first[r])            row_phase_now[r] = row_phase[r];
            else if (row_now[r] == y0)    row_phase_now[r] = '0;
            else if (row_phase[r] == step) row_phase_now[r] = '0;
            else                          row_phase_now[r] = row_phase[r] + 1'b1;

            if (column_now[r] == x0)            column_phase_now[r] = '0;
            else if (column_phase[r] == step)   column_phase_now[r] = '0;
            else                                column_phase_now[r] = column_phase[r] + 1'b1;

            in_window = row_now[r] >= y0 && row_now[r] <= y1 && row_now[r] < row_limit &&
                     column_now[r] >= x0 && column_now[r] <= x1;
            hit[r] = valid_q[r] && active_now && in_window &&
                     row_phase_now[r] == '0 && column_phase_now[r] == '0;

            marked_base   = row_first[r] ? 1'b0 : row_marked[r];
            marker_due[r] = hit[r] && !marked_base;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < 2; r++) begin
                column[r]       <= '0;
                row[r]          <= '0;
                column_phase[r] <= '0;
                row_phase[r]    <= '0;
            end
            row_marked <= '0;
        end else begin
            for (int r = 0; r < 2; r++) begin
                if (valid_q[r]) begin
                    column[r]       <= column_now[r] == last_column ? '0 : column_now[r] + 1'b1;
                    row[r]          <= !row_given && column_now[r] == last_column ? row_now[r] + 1'b1
                                                                                  : row_now[r];
                    column_phase[r] <= column_phase_now[r];
                    row_phase[r]    <= row_phase_now[r];
                    row_marked[r]   <= hit[r] || (!row_first[r] && row_marked[r]);
                end else if (start_q) begin
                    column[r]     <= '0;
                    row[r]        <= '0;
                    row_marked[r] <= 1'b0;
                end
            end
        end
    end

    // ---------------------------------------------------------------------
    // Trace words
    // ---------------------------------------------------------------------

    logic [1:0]  marker_q;
    logic [1:0]  data_q;
    logic [31:0] marker_word [2];
    logic [31:0] data_word   [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_q <= '0;
            data_q   <= '0;
        end else begin
            marker_q <= marker_due;
            data_q   <= hit;
        end
    end

    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++) begin
            marker_word[r] <= {KIND_MARKER, frame_match, 1'(r), 2'd0, row_now[r], frame_tag};
            if (select == SELECT_PIXELS || select == SELECT_OUTPUT)
                data_word[r] <= {KIND_DATA, 14'd0, value_q[r]};
            else
                data_word[r] <= {KIND_DATA, 1'b0, 1'(r), 18'd0, value_q[r][9:0]};
        end
    end

    // ---------------------------------------------------------------------
    // Staging, two words per reference
    // ---------------------------------------------------------------------

    logic [31:0] stage_word  [2][2];
    logic [1:0]  stage_count [2];
    logic [27:0] lost        [2];
    logic        last_right;

    wire [1:0] stage_busy = {stage_count[1] != '0, stage_count[0] != '0};
    wire       pick_right = stage_busy[1] && (!stage_busy[0] || !last_right);

    assign w_valid = |stage_busy;
    assign w_data  = pick_right ? stage_word[1][0] : stage_word[0][0];

    wire [1:0] pop = {2{w_valid && w_ready}} & {pick_right, !pick_right};

    logic [31:0] stage_next  [2][2];
    logic [1:0]  count_next  [2];
    logic [27:0] lost_next   [2];
    logic [1:0]  dropped     [2];

    // Words are offered in order: the gap marker of earlier losses, the row
    // marker, the data word. A gap marker waits for room and is never
    // dropped. A word that finds no room is lost and counted. The gap
    // marker carries its reference in bit 28, as a row marker does.
    always_comb begin
        for (int r = 0; r < 2; r++) begin
            logic [31:0] offer       [3];
            logic [2:0]  offer_valid;
            logic [1:0]  fill;
            logic        gap_taken;
            logic [28:0] lost_sum;

            offer[0]    = {KIND_GAP, 1'b0, 1'(r), lost[r]};
            offer[1]    = marker_word[r];
            offer[2]    = data_word[r];
            offer_valid = {data_q[r], marker_q[r], lost[r] != '0};

            stage_next[r][0] = pop[r] ? stage_word[r][1] : stage_word[r][0];
            stage_next[r][1] = stage_word[r][1];
            fill             = stage_count[r] - {1'b0, pop[r]};
            gap_taken        = 1'b0;
            dropped[r]       = '0;

            for (int k = 0; k < 3; k++) begin
                if (offer_valid[k]) begin
                    if (fill != 2'd2) begin
                        stage_next[r][fill[0]] = offer[k];
                        fill = fill + 1'b1;
                        if (k == 0) gap_taken = 1'b1;
                    end else if (k != 0) begin
                        dropped[r] = dropped[r] + 1'b1;
                    end
                end
            end
            count_next[r] = fill;

            lost_sum     = (gap_taken ? 29'd0 : {1'b0, lost[r]}) + {27'd0, dropped[r]};
            lost_next[r] = lost_sum[28] ? '1 : lost_sum[27:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int r = 0; r < 2; r++) begin
                stage_count[r] <= '0;
                lost[r]        <= '0;
            end
            last_right <= 1'b0;
        end else begin
            for (int r = 0; r < 2; r++) begin
                stage_count[r] <= count_next[r];
                lost[r]        <= lost_next[r];
            end
            if (|pop) last_right <= pop[1];
        end
    end

    always_ff @(posedge clk) for (int i = 0; i < 2; i++) for (int j = 0; j < 2; j++) stage_word[i][j] <= stage_next[i][j];

    // ---------------------------------------------------------------------
    // Lost words
    // ---------------------------------------------------------------------

    // Up to four words can be lost in one cycle and the event carries one a
    // cycle, so the pulses owed are counted. The count saturates only after
    // a sustained overload that no legal window reaches.
    logic [OWED_BITS-1:0] owed;

    wire [2:0]         drops    = {1'b0, dropped[0]} + {1'b0, dropped[1]};
    wire               emit     = owed != '0;
    wire [OWED_BITS:0] owed_sum = {1'b0, owed} - {{OWED_BITS{1'b0}}, emit} + {{(OWED_BITS - 2){1'b0}}, drops};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owed     <= '0;
            evt_lost <= 1'b0;
        end else begin
            owed     <= owed_sum[OWED_BITS] ? '1 : owed_sum[OWED_BITS-1:0];
            evt_lost <= emit;
        end
    end

endmodule
