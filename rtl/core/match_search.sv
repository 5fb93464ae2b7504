// ===========================================================================
// match_search.sv : seeded pair search for one reference
// ===========================================================================

module match_search #(
    parameter int  WIDTH          = 1280,
    parameter int  HEIGHT         = 800,
    parameter int  DMAX           = 256,
    parameter int  BANK_WORDS     = 32,
    parameter int  OWN_WORDS      = 16,
    parameter int  START_DELAY    = 0,
    parameter bit  REVERSE        = 1'b0,
    parameter int  SEED_WORDS     = WIDTH / 2,
    localparam int SEED_BITS      = $clog2(SEED_WORDS)
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 abort,

    // Stream words, other eye into the banks and own eye into the own buffer
    input  logic                 write_valid,
    input  logic [10:0]          write_column,
    input  logic [29:0]          write_other,
    input  logic [29:0]          write_own,

    // Row start, with column 0 on the write port
    input  logic                 start,
    input  logic [9:0]           start_row,

    // Coarser disparity rows of the same reference
    output logic [3:0]           seed_re,
    output logic [SEED_BITS-1:0] seed_column,
    input  logic [8:0]           seed_rows [4],

    // Results, column 2m then 2m+1
    output logic                 busy,
    output logic                 result_valid,
    output logic [9:0]           result_row,
    output logic [10:0]          result_column,
    output logic [8:0]           result_disparity,
    output logic                 result_none
);

    localparam int BANK_BITS  = $clog2(BANK_WORDS);
    localparam int OWN_BITS   = $clog2(OWN_WORDS);
    localparam int PAIRS      = WIDTH / 2;
    localparam int WAIT_BITS  = $clog2(START_DELAY + 2);

    localparam logic [9:0]           LOW_LIMIT   = 10'(DMAX - 16);
    localparam logic [9:0]           LAST_PAIR   = 10'(PAIRS - 1);
    localparam logic [9:0]           SEED_LAST   = 10'(HEIGHT / 2 - 1);
    localparam logic [SEED_BITS-1:0] LAST_SEED   = SEED_BITS'(PAIRS - 1);
    localparam logic [7:0]           SUM_OFF     = 8'd255;
    localparam logic [5:0]           TERM_OFF    = 6'd63;

    // Cycles of a pair after its go cycle
    localparam int PICK   = 1;
    localparam int LOW    = 9;
    localparam int BASE   = 10;
    localparam int READ_B = 11;
    localparam int PHASE1 = 12;
    localparam int PHASE2 = 13;
    localparam int COST1  = 15;
    localparam int COST2  = 16;
    localparam int RESULT = 19;

    if (WIDTH % 4 != 0 || WIDTH < 16 || WIDTH > 1280 || WIDTH / 2 > SEED_WORDS || DMAX < 16 || DMAX > 512 ||
        16 * BANK_WORDS < DMAX + 48 ||
        (REVERSE && OWN_WORDS < START_DELAY + 32) || (!REVERSE && OWN_WORDS != 16)) begin : g_size_check
        $error("match_search: unsupported size, WIDTH %0d DMAX %0d BANK_WORDS %0d OWN_WORDS %0d",
               WIDTH, DMAX, BANK_WORDS, OWN_WORDS);
    end

    // ------------------------------------------------------------------------
    // Pair sequencer
    // ------------------------------------------------------------------------

    // Pair m goes in cycle 2m + START_DELAY + 3 after start, which keeps every
    // bank and own-word read at least 11 columns behind the stream and less
    // than the buffer depth. The first seed column is read two cycles before
    // pair 0.
    logic                 waiting;
    logic [WAIT_BITS-1:0] wait_count;
    logic                 running;
    logic                 second;
    logic [9:0]           pair;
    logic [9:0]           row;
    logic [1:0]           top_slot;
    logic [1:0]           middle_slot;
    logic [1:0]           bottom_slot;
    logic                 prime;
    logic                 go;

    assign prime = waiting && wait_count == '0;
    assign go    = running && !second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting     <= 1'b0;
            wait_count  <= '0;
            running     <= 1'b0;
            second      <= 1'b0;
            pair        <= '0;
            row         <= '0;
            top_slot    <= '0;
            middle_slot <= '0;
            bottom_slot <= '0;
        end else if (abort) begin
            waiting <= 1'b0;
            running <= 1'b0;
        end else if (start) begin
            waiting     <= 1'b1;
            wait_count  <= WAIT_BITS'(START_DELAY);
            running     <= 1'b0;
            row         <= start_row;
            top_slot    <= (start_row[9:1] == '0) ? 2'd0 : 2'(start_row[9:1] - 9'd1);
            middle_slot <= 2'(start_row[9:1]);
            bottom_slot <= ({1'b0, start_row[9:1]} == SEED_LAST) ? 2'(start_row[9:1])
                                                                 : 2'(start_row[9:1] + 9'd1);
        end else if (waiting) begin
            wait_count <= wait_count - 1'b1;
            if (prime) begin
                waiting <= 1'b0;
                running <= 1'b1;
                second  <= 1'b1;
                pair    <= '0;
            end
        end else if (running) begin
            second <= !second;
            if (go) begin
                pair <= pair + 10'd1;
                if (pair == LAST_PAIR)
                    running <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pair stages
    // ------------------------------------------------------------------------

    logic [RESULT:1] stage_valid;
    logic [RESULT:1] stage_first;
    logic [RESULT:1] stage_last;
    logic [9:0]      stage_pair [1:RESULT];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= '0;
        else if (abort)
            stage_valid <= '0;
        else
            stage_valid <= {stage_valid[RESULT-1:1], go};
    end

    always_ff @(posedge clk) begin
        stage_first   <= {stage_first[RESULT-1:1], pair == '0};
        stage_last    <= {stage_last[RESULT-1:1], pair == LAST_PAIR};
        stage_pair[1] <= pair;
        for (int s = 2; s <= RESULT; s++)
            stage_pair[s] <= stage_pair[s-1];
    end

    // ------------------------------------------------------------------------
    // Seed median
    // ------------------------------------------------------------------------

    logic       pick_valid;
    logic       pick_first;
    logic [8:0] pick_top;
    logic [8:0] pick_middle;
    logic [8:0] pick_bottom;
    logic       read_first;

    always_comb begin
        for (int s = 0; s < 4; s++)
            seed_re[s] = (go || prime) && (2'(s) == top_slot || 2'(s) == middle_slot || 2'(s) == bottom_slot);
    end

    assign seed_column = prime ? '0 : ((pair == LAST_PAIR) ? LAST_SEED : SEED_BITS'(pair + 10'd1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_first <= 1'b0;
            pick_valid <= 1'b0;
        end else begin
            read_first <= prime && !abort;
            pick_valid <= (read_first || stage_valid[PICK]) && !abort;
        end
    end

    always_ff @(posedge clk) begin
        pick_first  <= read_first;
        pick_top    <= seed_rows[top_slot];
        pick_middle <= seed_rows[middle_slot];
        pick_bottom <= seed_rows[bottom_slot];
    end

    logic       median_valid;
    logic [8:0] seed;
    logic       unused_window_valid;
    logic [8:0] unused_window_centre;

    match_median u_median (
        .clk           (clk),
        .rst_n         (rst_n),
        .stop          (abort),
        .in_valid      (pick_valid),
        .in_first      (pick_first),
        .in_top        (pick_top),
        .in_middle     (pick_middle),
        .in_bottom     (pick_bottom),
        .window_valid  (unused_window_valid),
        .window_centre (unused_window_centre),
        .median_valid  (median_valid),
        .median        (seed)
    );

    // ------------------------------------------------------------------------
    // Window start and base column
    // ------------------------------------------------------------------------

    logic [9:0]  twice_seed;
    logic [9:0]  low_raw;
    logic [8:0]  low     [LOW:RESULT];
    logic [10:0] column_2m;

    assign twice_seed = {seed, 1'b0};
    assign low_raw    = twice_seed - 10'd7;

    always_ff @(posedge clk) begin
        if (twice_seed < 10'd7)
            low[LOW] <= '0;
        else if (low_raw > LOW_LIMIT)
            low[LOW] <= 9'(LOW_LIMIT);
        else
            low[LOW] <= 9'(low_raw);
        for (int s = LOW + 1; s <= RESULT; s++)
            low[s] <= low[s-1];
    end

    // The 19 other-eye columns of a pair are base to base+18: 2m-lo-16 up for
    // the left reference and 2m+lo-1 up for the right.
    logic signed [11:0] base;
    logic signed [7:0]  base_high;
    logic [3:0]         base_low [BASE:COST2];

    assign column_2m = {stage_pair[LOW], 1'b0};

    if (REVERSE) begin : g_base_right
        assign base = $signed({1'b0, column_2m}) + $signed({3'b0, low[LOW]}) - 12'sd1;
    end else begin : g_base_left
        assign base = $signed({1'b0, column_2m}) - $signed({3'b0, low[LOW]}) - 12'sd16;
    end

    always_ff @(posedge clk) begin
        base_high      <= 8'(base >>> 4);
        base_low[BASE] <= base[3:0];
        for (int s = BASE + 1; s <= COST2; s++)
            base_low[s] <= base_low[s-1];
    end

    // ------------------------------------------------------------------------
    // Bank reads
    // ------------------------------------------------------------------------

    // Read A gives each bank's column in base to base+15, read B its column
    // in base+3 to base+18. Offset w0 = (k - base) mod 16 tells which one a
    // window needs: position p (-1 to 2, window base+p+1 to base+p+16) takes
    // the read B word when p >= w0.
    logic [BANK_BITS-1:0] bank_address [16];
    logic                 bank_re;
    logic [15:0]          bank_we;
    logic [29:0]          bank_word  [16];
    logic signed [7:0]    upper_a    [16];
    logic [15:0]          offset_0;
    logic [15:0]          offset_1;
    logic [15:0]          offset_2;
    logic [15:0]          off_window [4];

    always_comb begin
        for (int b = 0; b < 16; b++)
            bank_we[b] = write_valid && write_column[3:0] == 4'(b);
    end

    for (genvar k = 0; k < 16; k++) begin : g_window
        localparam logic signed [7:0] RIGHT_LIMIT = 8'((WIDTH - k + 15) / 16);

        logic [3:0]        w0;
        logic signed [7:0] upper_next;
        logic signed [7:0] upper_p [4];

        assign w0 = 4'(k) - base_low[BASE];

        if (k == 15) begin : g_last
            assign upper_next = base_high;
        end else begin : g_wrap
            assign upper_next = (base_low[BASE] > 4'(k)) ? base_high + 8'sd1 : base_high;
        end

        always_ff @(posedge clk) begin
            upper_a[k]  <= upper_next;
            offset_0[k] <= w0 == 4'd0;
            offset_1[k] <= w0 <= 4'd1;
            offset_2[k] <= w0 <= 4'd2;
        end

        assign upper_p[0] = upper_a[k];
        assign upper_p[1] = offset_0[k] ? upper_a[k] + 8'sd1 : upper_a[k];
        assign upper_p[2] = offset_1[k] ? upper_a[k] + 8'sd1 : upper_a[k];
        assign upper_p[3] = offset_2[k] ? upper_a[k] + 8'sd1 : upper_a[k];

        for (genvar p = 0; p < 4; p++) begin : g_position
            if (REVERSE) begin : g_off_right
                assign off_window[p][k] = upper_p[p] >= RIGHT_LIMIT;
            end else begin : g_off_left
                assign off_window[p][k] = upper_p[p] < 8'sd0;
            end
        end

        assign bank_address[k] = stage_valid[READ_B] ? upper_p[3][BANK_BITS-1:0] : upper_next[BANK_BITS-1:0];

        match_bank #(
            .WORDS (BANK_WORDS)
        ) u_bank (
            .clk           (clk),
            .we            (bank_we[k]),
            .write_address (write_column[4 +: BANK_BITS]),
            .write_word    (write_other),
            .re            (bank_re),
            .read_address  (bank_address[k]),
            .read_word     (bank_word[k])
        );
    end

    assign bank_re = stage_valid[BASE] || stage_valid[READ_B];

    // Columns beyond the buffer depth wrap
    logic unused_column;
    assign unused_column = ^write_column[10:4+BANK_BITS];

    logic [29:0] word_a [16];
    logic [29:0] word_b [16];
    logic [15:0] off_phase1 [2];
    logic [15:0] off_phase2 [2];
    logic [15:0] take_b_0;
    logic [15:0] take_b_1;

    always_ff @(posedge clk) begin
        if (stage_valid[READ_B]) begin
            for (int k = 0; k < 16; k++)
                word_a[k] <= bank_word[k];
            off_phase1[0] <= off_window[0];
            off_phase1[1] <= off_window[1];
            off_phase2[0] <= off_window[2];
            off_phase2[1] <= off_window[3];
            take_b_0      <= offset_0;
            take_b_1      <= offset_1;
        end
        if (stage_valid[PHASE1]) begin
            for (int k = 0; k < 16; k++)
                word_b[k] <= bank_word[k];
        end
    end

    // ------------------------------------------------------------------------
    // Own words
    // ------------------------------------------------------------------------

    // Pair m needs own columns 2m-1 to 2m+2. Columns 2m+1 and 2m+2 are read
    // in its cycles 11 and 12, and the two before come from the pair ahead,
    // or from a read of column 0 in cycle 10 of pair 0.
    logic [OWN_BITS-1:0] own_address;
    logic                own_re;
    logic [29:0]         own_word;
    logic [29:0]         own_minus;
    logic [29:0]         own_zero;
    logic [29:0]         own_plus;
    logic                own_first;

    assign own_re      = (stage_valid[BASE] && stage_first[BASE]) || stage_valid[READ_B] || stage_valid[PHASE1];
    assign own_address = stage_valid[READ_B] ? OWN_BITS'({stage_pair[READ_B], 1'b1}) :
                         stage_valid[PHASE1] ? OWN_BITS'({stage_pair[PHASE1], 1'b0} + 11'd2) : '0;

    match_bank #(
        .WORDS (OWN_WORDS)
    ) u_own (
        .clk           (clk),
        .we            (write_valid),
        .write_address (write_column[OWN_BITS-1:0]),
        .write_word    (write_own),
        .re            (own_re),
        .read_address  (own_address),
        .read_word     (own_word)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            own_first <= 1'b0;
        else
            own_first <= stage_valid[BASE] && stage_first[BASE];
    end

    always_ff @(posedge clk) begin
        if (own_first)
            own_zero <= own_word;
        if (stage_valid[PHASE1])
            own_plus <= own_word;
        if (stage_valid[PHASE2]) begin
            own_minus <= own_plus;
            own_zero  <= own_word;
        end
    end

    // ------------------------------------------------------------------------
    // Cost units, two per bank
    // ------------------------------------------------------------------------

    // Unit a of bank k takes position -1 then +1, unit b position 0 then +2.
    logic [5:0] cost_a [16];
    logic [5:0] cost_b [16];

    for (genvar k = 0; k < 16; k++) begin : g_cost
        logic [29:0] other_a;
        logic [29:0] other_b;
        logic        off_a;
        logic        off_b;

        assign other_a = (stage_valid[PHASE2] && take_b_1[k]) ? word_b[k] : word_a[k];
        assign other_b = stage_valid[PHASE2] ? word_b[k] : (take_b_0[k] ? bank_word[k] : word_a[k]);
        assign off_a   = stage_valid[PHASE2] ? off_phase2[0][k] : off_phase1[0][k];
        assign off_b   = stage_valid[PHASE2] ? off_phase2[1][k] : off_phase1[1][k];

        match_cost u_cost_a (
            .clk   (clk),
            .own   (stage_valid[PHASE2] ? own_plus : own_minus),
            .other (other_a),
            .off   (off_a),
            .cost  (cost_a[k])
        );

        match_cost u_cost_b (
            .clk   (clk),
            .own   (stage_valid[PHASE2] ? own_word : own_zero),
            .other (other_b),
            .off   (off_b),
            .cost  (cost_b[k])
        );
    end

    // ------------------------------------------------------------------------
    // Three-pixel sums
    // ------------------------------------------------------------------------

    // For one disparity, position p lies in bank k+p, so bank k sums
    // positions -1 to +1 for pixel 2m and 0 to +2 for pixel 2m+1. The
    // clamped column at a row end repeats its neighbour's term, and a sum
    // whose own term is off the image is 255.
    logic [5:0] before_term [16];
    logic [5:0] centre_term [16];
    logic [6:0] shared_sum  [16];
    logic [7:0] sum_even    [16];
    logic [7:0] sum_odd     [16];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 16; k++) begin
            before_term[k] <= stage_first[COST1] ? cost_b[k] : cost_a[(k + 15) % 16];
            centre_term[k] <= cost_b[k];
        end
    end

    always_comb begin
        for (int k = 0; k < 16; k++)
            shared_sum[k] = 7'(centre_term[k]) + 7'(cost_a[(k + 1) % 16]);
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 16; k++) begin
            sum_even[k] <= (centre_term[k] == TERM_OFF) ? SUM_OFF : 8'(shared_sum[k]) + 8'(before_term[k]);
            sum_odd[k]  <= (cost_a[(k + 1) % 16] == TERM_OFF) ? SUM_OFF
                         : 8'(shared_sum[k]) + 8'(stage_last[COST2] ? cost_a[(k + 1) % 16] : cost_b[(k + 2) % 16]);
        end
    end

    // ------------------------------------------------------------------------
    // Argmin trees, one per pixel
    // ------------------------------------------------------------------------

    // Each bank's sums are tagged with their offset from lo, so the banks need
    // no rotation into disparity order.
    logic [16*8-1:0] even_keys;
    logic [16*8-1:0] odd_keys;
    logic [16*4-1:0] tags;
    logic [7:0]      even_sum;
    logic [3:0]      even_offset;
    logic [7:0]      odd_sum;
    logic [3:0]      odd_offset;

    for (genvar k = 0; k < 16; k++) begin : g_leaf
        assign even_keys[k*8 +: 8] = sum_even[k];
        assign odd_keys[k*8 +: 8]  = sum_odd[k];
        if (REVERSE) begin : g_offset_right
            assign tags[k*4 +: 4] = 4'(k) - base_low[COST2] - 4'd1;
        end else begin : g_offset_left
            assign tags[k*4 +: 4] = base_low[COST2] - 4'(k);
        end
    end

    logic [16*4-1:0] tags_registered;

    always_ff @(posedge clk)
        tags_registered <= tags;

    match_argmin #(
        .COUNT            (16),
        .KEY_BITS         (8),
        .TAG_BITS         (4),
        .LEVELS_PER_STAGE (2),
        .TAG_BREAKS_TIES  (1'b1)
    ) u_even_tree (
        .clk  (clk),
        .keys (even_keys),
        .tags (tags_registered),
        .key  (even_sum),
        .tag  (even_offset)
    );

    match_argmin #(
        .COUNT            (16),
        .KEY_BITS         (8),
        .TAG_BITS         (4),
        .LEVELS_PER_STAGE (2),
        .TAG_BREAKS_TIES  (1'b1)
    ) u_odd_tree (
        .clk  (clk),
        .keys (odd_keys),
        .tags (tags_registered),
        .key  (odd_sum),
        .tag  (odd_offset)
    );

    // ------------------------------------------------------------------------
    // Results, pixel 2m then 2m+1
    // ------------------------------------------------------------------------

    logic       odd_pending;
    logic [8:0] odd_disparity;
    logic       odd_none;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            odd_pending  <= 1'b0;
        end else begin
            result_valid <= (stage_valid[RESULT] || odd_pending) && !abort;
            odd_pending  <= stage_valid[RESULT] && !abort;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[RESULT]) begin
            result_row       <= row;
            result_column    <= {stage_pair[RESULT], 1'b0};
            result_disparity <= low[RESULT] + 9'(even_offset);
            result_none      <= even_sum == SUM_OFF;
            odd_disparity    <= low[RESULT] + 9'(odd_offset);
            odd_none         <= odd_sum == SUM_OFF;
        end else begin
            result_column    <= result_column + 11'd1;
            result_disparity <= odd_disparity;
            result_none      <= odd_none;
        end
    end

    assign busy = waiting || running || stage_valid != '0 || pick_valid || median_valid ||
                  result_valid || odd_pending;

endmodule
