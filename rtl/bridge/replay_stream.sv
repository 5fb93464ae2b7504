// ===========================================================================
// replay_stream.sv : replay line cadence and pixel stream, clk_core
// ===========================================================================

module replay_stream #(
    parameter int WIDTH       = 1280,
    parameter int HEIGHT      = 800,
    parameter int BLANK_LINES = 33,
    parameter int LINE_CYCLES = 2000
) (
    input  logic        clk,
    input  logic        rst_n,

    // Line handshake from clk_sys, not synchronized
    input  logic        line_req,
    input  logic        line_first,
    input  logic        line_half,
    input  logic [31:0] line_count,
    output logic        line_ack,
    output logic        line_refused,

    // Line buffer read port
    output logic        buffer_re,
    output logic [10:0] buffer_ra,
    input  logic [31:0] buffer_rd,

    // Replay stream
    output logic        in_line_start,
    output logic        in_frame_start,
    output logic [31:0] in_frame_count,
    output logic        in_frame_abort,
    output logic        in_pixel_valid,
    output logic [7:0]  in_pixel_left,
    output logic [7:0]  in_pixel_right,

    output logic        busy,
    output logic [31:0] last_frame_count,
    output logic        evt_underrun,
    output logic        evt_abort
);

    localparam int WORDS       = WIDTH / 4;
    localparam int FRAME_LINES = HEIGHT + BLANK_LINES;
    localparam int LEAD_W      = $clog2(LINE_CYCLES);
    localparam int GROUP_W     = $clog2(LINE_CYCLES / 5 + 2);
    localparam int LINE_W      = $clog2(FRAME_LINES);

    localparam logic [10:0] HALF_WORDS = 11'd640;
    localparam logic [10:0] EYE_WORDS  = 11'd320;

    initial begin
        if (WIDTH % 4 != 0 || WORDS > 320 || LINE_CYCLES < 5 * WORDS + 8)
            $fatal(1, "replay_stream: WIDTH %0d does not fit LINE_CYCLES %0d", WIDTH, LINE_CYCLES);
    end

    // ---------------------------------------------------------------------
    // Handshake
    // ---------------------------------------------------------------------

    // The request synchronizer resets high, and a request is taken only
    // after it has been seen low, so a request raised before a clk_core
    // reset is never taken after it.
    logic req_sync;
    logic armed;

    cdc_bit_sync #(.RESET_VALUE(1'b1)) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (line_req),
        .q     (req_sync)
    );

    wire offered = req_sync && armed && !line_ack;

    // ---------------------------------------------------------------------
    // Line and frame sequence
    // ---------------------------------------------------------------------

    logic [LEAD_W-1:0]  lead;
    logic [2:0]         sub;
    logic [GROUP_W-1:0] group;
    logic [LINE_W-1:0]  line;
    logic               half;
    logic               refuse_pending;

    wire period_end  = busy && lead == LEAD_W'(LINE_CYCLES - 1);
    wire next_active = line + 1'b1 < LINE_W'(HEIGHT);
    wire frame_done  = period_end && line == LINE_W'(FRAME_LINES - 1);
    wire take_next   = period_end && !frame_done && next_active && offered && !line_first;
    wire cut         = period_end && !frame_done && next_active && !take_next;
    wire underrun    = cut && !(offered && line_first);
    wire start       = !busy && offered && line_first;
    wire refuse      = !busy && offered && !line_first && !refuse_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed            <= 1'b0;
            line_ack         <= 1'b0;
            line_refused     <= 1'b0;
            refuse_pending   <= 1'b0;
            busy             <= 1'b0;
            lead             <= '0;
            sub              <= '0;
            group            <= '0;
            line             <= '0;
            half             <= 1'b0;
            last_frame_count <= '0;
            evt_underrun     <= 1'b0;
            evt_abort        <= 1'b0;
        end else begin
            evt_underrun <= underrun;
            evt_abort    <= cut;

            if (!req_sync) armed <= 1'b1;

            // Refused lines: the flag settles a cycle before the acknowledge
            refuse_pending <= refuse;
            if (line_ack) begin
                if (!req_sync) line_ack <= 1'b0;
            end else if (refuse_pending || start || take_next) begin
                line_ack <= 1'b1;
            end
            if (refuse)                           line_refused <= 1'b1;
            else if (!line_ack && !refuse_pending) line_refused <= 1'b0;

            // Line timing
            if (start || period_end) begin
                lead  <= '0;
                sub   <= '0;
                group <= '0;
            end else if (busy) begin
                lead  <= lead + 1'b1;
                sub   <= (sub == 3'd4) ? 3'd0 : sub + 1'b1;
                if (sub == 3'd4) group <= group + 1'b1;
            end

            if (start) begin
                busy             <= 1'b1;
                line             <= '0;
                half             <= line_half;
                last_frame_count <= line_count;
            end else if (frame_done || cut) begin
                busy <= 1'b0;
            end else if (period_end) begin
                line <= line + 1'b1;
                if (take_next) half <= line_half;
            end
        end
    end

    // ---------------------------------------------------------------------
    // Line buffer reads
    // ---------------------------------------------------------------------

    // Left word g is read in sub-cycle 0 of group g and right word g in
    // sub-cycle 1. Both are held from sub-cycle 2 until the next group's.
    logic        line_active;
    logic [31:0] next_left;
    logic [31:0] cur_left;
    logic [31:0] cur_right;

    assign line_active = busy && line < LINE_W'(HEIGHT);

    wire  read_slot = line_active && group < GROUP_W'(WORDS) && sub < 3'd2;
    wire [10:0] base = (half ? HALF_WORDS : 11'd0) + (sub[0] ? EYE_WORDS : 11'd0);

    assign buffer_re = read_slot;
    assign buffer_ra = base + 11'(group);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_left <= '0;
            cur_left  <= '0;
            cur_right <= '0;
        end else begin
            if (sub == 3'd1) next_left <= buffer_rd;
            if (sub == 3'd2) begin
                cur_left  <= next_left;
                cur_right <= buffer_rd;
            end
        end
    end

    // ---------------------------------------------------------------------
    // Stream outputs
    // ---------------------------------------------------------------------

    // The outputs trail the read sequence by four cycles: in_line_start
    // is set in lead cycle 3, and pixel 4g+j in lead cycle 5g+j+3.
    logic [1:0] byte_index;
    logic       pixel_slot;

    always_comb begin
        byte_index = 2'd0;
        pixel_slot = 1'b0;
        case (sub)
            3'd3: begin byte_index = 2'd0; pixel_slot = group < GROUP_W'(WORDS); end
            3'd4: begin byte_index = 2'd1; pixel_slot = group < GROUP_W'(WORDS); end
            3'd0: begin byte_index = 2'd2; pixel_slot = group != '0 && group <= GROUP_W'(WORDS); end
            3'd1: begin byte_index = 2'd3; pixel_slot = group != '0 && group <= GROUP_W'(WORDS); end
            default: ;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_line_start  <= 1'b0;
            in_frame_start <= 1'b0;
            in_frame_count <= '0;
            in_frame_abort <= 1'b0;
            in_pixel_valid <= 1'b0;
            in_pixel_left  <= '0;
            in_pixel_right <= '0;
        end else begin
            in_line_start  <= busy && lead == LEAD_W'(3);
            in_frame_start <= busy && lead == LEAD_W'(3) && line == '0;
            in_frame_abort <= cut;
            in_pixel_valid <= line_active && pixel_slot;
            if (busy && lead == LEAD_W'(3) && line == '0) in_frame_count <= last_frame_count;
            if (line_active && pixel_slot) begin
                in_pixel_left  <= cur_left[8 * byte_index +: 8];
                in_pixel_right <= cur_right[8 * byte_index +: 8];
            end
        end
    end

endmodule
