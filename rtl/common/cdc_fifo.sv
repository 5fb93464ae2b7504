// ===========================================================================
// cdc_fifo.sv : asynchronous FIFO with show-ahead read
// ===========================================================================

module cdc_fifo #(
    parameter int DEPTH = 512,
    parameter int WIDTH = 36
) (
    input  logic             wclk,
    input  logic             wrst_n,
    input  logic             w_valid,
    output logic             w_ready,
    input  logic [WIDTH-1:0] w_data,

    input  logic             rclk,
    input  logic             rrst_n,
    output logic             r_valid,
    input  logic             r_ready,
    output logic [WIDTH-1:0] r_data
);

    localparam int AW = $clog2(DEPTH);

    initial begin
        if (DEPTH != (1 << AW) || AW < 2)
            $fatal(1, "cdc_fifo: DEPTH %0d is not a power of two of at least 4", DEPTH);
    end

    function automatic logic [AW:0] to_gray(input logic [AW:0] value);
        return value ^ (value >> 1);
    endfunction

    // ---------------------------------------------------------------------
    // Write side
    // ---------------------------------------------------------------------

    typedef enum logic [1:0] {W_HOLD, W_ACKED, W_SETTLE, W_RUN} w_state_t;

    w_state_t  w_state;
    logic      w_need;
    logic      w_ack;
    logic      w_settle;
    logic      flush_req;
    logic      flush_req_sync;
    logic [AW-1:0] w_addr;
    logic [AW:0] w_gray;
    logic [AW:0] r_gray;
    logic [AW:0] r_gray_sync;
    logic [AW:0] w_bin_ahead;
    logic [AW:0] w_gray_ahead;
    logic [AW:0] full_gray;
    logic      w_full;
    logic      w_push;

    cdc_bit_sync u_flush_req_sync (
        .clk   (wclk),
        .rst_n (wrst_n),
        .d     (flush_req),
        .q     (flush_req_sync)
    );

    cdc_bit_sync #(.WIDTH(AW + 1)) u_r_gray_sync (
        .clk   (wclk),
        .rst_n (wrst_n),
        .d     (r_gray),
        .q     (r_gray_sync)
    );

    assign w_ready = (w_state == W_RUN) && !flush_req_sync && !w_full;
    assign w_push  = w_valid && w_ready;
    wire   w_clear = flush_req_sync && !w_ack;

    // Pointer reset handshake, answering side
    always_ff @(posedge wclk or negedge wrst_n) begin
        if (!wrst_n) begin
            w_state  <= W_HOLD;
            w_need   <= 1'b1;
            w_ack    <= 1'b0;
            w_settle <= 1'b0;
        end else begin
            if (w_clear) begin
                w_state <= W_ACKED;
                w_need  <= 1'b0;
                w_ack   <= 1'b1;
            end else begin
                case (w_state)
                    W_ACKED: if (!flush_req_sync) begin
                        w_state  <= W_SETTLE;
                        w_ack    <= 1'b0;
                        w_settle <= 1'b0;
                    end
                    W_SETTLE: begin
                        w_settle <= 1'b1;
                        if (w_settle) w_state <= W_RUN;
                    end
                    default: ;
                endcase
            end
        end
    end

    // The pointers have no asynchronous reset. A domain reset on one side
    // must never move a pointer that the other side is still comparing, so
    // both are cleared only by the handshake.
    // The pointer one ahead is kept in registers, so a push only selects
    // between two stored values and no incrementer lies before the compare.
    always_ff @(posedge wclk) begin
        if (w_clear) begin
            w_addr       <= '0;
            w_gray       <= '0;
            w_bin_ahead  <= (AW + 1)'(1);
            w_gray_ahead <= to_gray((AW + 1)'(1));
        end else if (w_push) begin
            w_addr       <= w_bin_ahead[AW-1:0];
            w_gray       <= w_gray_ahead;
            w_bin_ahead  <= w_bin_ahead + 1'b1;
            w_gray_ahead <= to_gray(w_bin_ahead + 1'b1);
        end
    end

    // The full flag is registered from the next pointer to keep the compare
    // out of the writer's paths. Both compares start at registers and the
    // push only selects one. Against the read pointer of the cycle before
    // the flag can fall one cycle late, never rise late. It needs no reset,
    // because the state holds w_ready low until the handshake is done.
    assign full_gray = {~r_gray_sync[AW:AW-1], r_gray_sync[AW-2:0]};

    wire full_held   = w_gray == full_gray;
    wire full_pushed = w_gray_ahead == full_gray;
    wire full_clear  = full_gray == '0;

    always_ff @(posedge wclk)
        w_full <= w_clear ? full_clear : w_push ? full_pushed : full_held;

    // ---------------------------------------------------------------------
    // Read side
    // ---------------------------------------------------------------------

    typedef enum logic [2:0] {R_REQ, R_CLEAR, R_DROP, R_SETTLE, R_RUN} r_state_t;

    r_state_t  r_state;
    logic [1:0] r_settle;
    logic      ack_sync;
    logic      need_sync;
    logic [AW-1:0] r_addr;
    logic [AW:0] r_bin_ahead;
    logic [AW:0] r_gray_ahead;
    logic [AW:0] w_gray_sync;
    logic      r_empty;
    logic      r_pop;

    cdc_bit_sync u_ack_sync (
        .clk   (rclk),
        .rst_n (rrst_n),
        .d     (w_ack),
        .q     (ack_sync)
    );

    cdc_bit_sync u_need_sync (
        .clk   (rclk),
        .rst_n (rrst_n),
        .d     (w_need),
        .q     (need_sync)
    );

    cdc_bit_sync #(.WIDTH(AW + 1)) u_w_gray_sync (
        .clk   (rclk),
        .rst_n (rrst_n),
        .d     (w_gray),
        .q     (w_gray_sync)
    );

    wire   r_run   = (r_state == R_RUN) && !need_sync;
    assign r_pop   = r_run && !r_empty && (!r_valid || r_ready);
    wire   r_clear = (r_state == R_REQ) && ack_sync;

    // Pointer reset handshake, requesting side. Each settle step waits two
    // cycles after the other side's pointer has stopped, so that every bit
    // of its synchronized copy has resolved before it is used.
    always_ff @(posedge rclk or negedge rrst_n) begin
        if (!rrst_n) begin
            r_state   <= R_REQ;
            flush_req <= 1'b1;
            r_settle  <= '0;
        end else begin
            case (r_state)
                R_REQ: if (ack_sync) begin
                    r_state  <= R_CLEAR;
                    r_settle <= '0;
                end
                R_CLEAR: begin
                    r_settle <= r_settle + 1'b1;
                    if (r_settle == 2'd2) begin
                        r_state   <= R_DROP;
                        flush_req <= 1'b0;
                    end
                end
                R_DROP: if (!ack_sync) begin
                    r_state  <= R_SETTLE;
                    r_settle <= '0;
                end
                R_SETTLE: begin
                    r_settle <= r_settle + 1'b1;
                    if (r_settle == 2'd2) r_state <= R_RUN;
                end
                default: if (need_sync) begin
                    r_state   <= R_REQ;
                    flush_req <= 1'b1;
                end
            endcase
        end
    end

    always_ff @(posedge rclk) begin
        if (r_clear) begin
            r_addr       <= '0;
            r_gray       <= '0;
            r_bin_ahead  <= (AW + 1)'(1);
            r_gray_ahead <= to_gray((AW + 1)'(1));
        end else if (r_pop) begin
            r_addr       <= r_bin_ahead[AW-1:0];
            r_gray       <= r_gray_ahead;
            r_bin_ahead  <= r_bin_ahead + 1'b1;
            r_gray_ahead <= to_gray(r_bin_ahead + 1'b1);
        end
    end

    // The empty flag is registered like the full flag, from the read
    // pointer after the edge and the synchronized write pointer before it.
    // It can fall one read cycle late and never rises late, because the
    // write pointer only advances while the read side runs. It is set on
    // the pointer reset and recomputed in every cycle of the settle wait.
    wire empty_held   = r_gray == w_gray_sync;
    wire empty_popped = r_gray_ahead == w_gray_sync;

    always_ff @(posedge rclk)
        r_empty <= r_clear ? 1'b1 : r_pop ? empty_popped : empty_held;

    // RD holds the last word read, so it is the show-ahead output
    always_ff @(posedge rclk or negedge rrst_n) begin
        if (!rrst_n)     r_valid <= 1'b0;
        else if (!r_run) r_valid <= 1'b0;
        else if (r_pop)  r_valid <= 1'b1;
        else if (r_ready) r_valid <= 1'b0;
    end

    // ---------------------------------------------------------------------
    // Storage
    // ---------------------------------------------------------------------

    cdc_fifo_ram #(
        .DEPTH (DEPTH),
        .WIDTH (WIDTH)
    ) u_ram (
        .wclk    (wclk),
        .w_en    (w_push),
        .w_addr  (w_addr),
        .w_data  (w_data),
        .rclk    (rclk),
        .r_en    (r_pop),
        .r_addr  (r_addr),
        .r_data  (r_data)
    );

endmodule
