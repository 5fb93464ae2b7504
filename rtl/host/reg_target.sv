// ===========================================================================
// reg_target.sv : register bus target handshake of one domain
// ===========================================================================

module reg_target
    import host_pkg::*;
#(
    parameter int READ_CYCLES   = 1,
    parameter int CAPTURE_DELAY = 0
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  reg_req_t               bus_req,
    output reg_rsp_t               bus_rsp,

    output logic [OFFSET_BITS-1:0] acc_offset,
    output logic                   acc_write,
    output logic [31:0]            acc_wdata,
    input  logic [31:0]            acc_rdata,
    input  logic                   acc_bad,
    output logic                   wr_en
);

    typedef enum logic [2:0] {T_BLOCK, T_IDLE, T_READ, T_ACK, T_ACKED} state_t;

    state_t              state;
    logic                req_sync;
    logic [TAG_BITS-1:0] tag_sync;
    logic                commit_sync;
    logic                req_prev;
    logic [TAG_BITS-1:0] tag_prev;
    logic [2:0]          warm;
    logic                held_valid;
    logic [TAG_BITS-1:0] held_tag;
    logic [TAG_BITS-1:0] current_tag;
    logic                ack;
    logic [TAG_BITS-1:0] ack_tag;
    logic                error;
    logic [31:0]         rdata;
    logic                seen_req;
    logic [TAG_BITS-1:0] seen_tag;
    logic [1:0]          read_wait;
    logic                tag_new;
    logic                tag_moved;

    // ---------------------------------------------------------------------
    // Request synchronizers
    // ---------------------------------------------------------------------

    cdc_bit_sync #(.RESET_VALUE(1'b1)) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bus_req.req),
        .q     (req_sync)
    );

    cdc_bit_sync #(.WIDTH(TAG_BITS)) u_tag_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bus_req.tag),
        .q     (tag_sync)
    );

    cdc_bit_sync u_commit_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bus_req.commit),
        .q     (commit_sync)
    );

    // A sample counts only when it repeats, so a requester reset that
    // moves the request and the tag together is never read half-changed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_prev <= 1'b1;
            tag_prev <= '0;
            warm     <= '0;
        end else begin
            req_prev <= req_sync;
            tag_prev <= tag_sync;
            warm     <= {warm[1:0], 1'b1};
        end
    end

    // Under 'stable' the sample equals the previous one, so the decisions
    // read the previous sample, and its compares with the held and the
    // current tag are registered from the sample a cycle earlier. The held
    // tag never changes once valid, and a tag just taken compares equal.
    wire stable   = warm[2] && (req_sync == req_prev) && (tag_sync == tag_prev);
    wire seen_low = stable && !req_prev;
    wire waiting  = state == T_IDLE || state == T_BLOCK;
    wire accept   = stable && req_prev && (state == T_IDLE || (state == T_BLOCK && tag_new));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_new   <= 1'b0;
            tag_moved <= 1'b0;
        end else begin
            tag_new   <= held_valid && (tag_sync != held_tag);
            tag_moved <= !accept && (tag_sync != current_tag);
        end
    end

    // The bundled fields are taken in every cycle that could accept, which
    // gives the same value as taking them on accept and keeps the accept
    // decision off their enables.
    //
    // A register file far from its target delays the enable by up to two
    // registers, so that it reaches the fields as a plain route. The fields
    // are then taken again in the cycles after the accept, from a request
    // that is held until the channel is clean, and the taking resumes two
    // cycles after the target waits again, before any new request can pass
    // the synchronizer and the stable check.
    logic [1:0] waited;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) waited <= '1;
        else        waited <= {waited[0], waiting};
    end

    wire capture = CAPTURE_DELAY == 0 ? waiting : waited[CAPTURE_DELAY-1];

    initial begin
        if (CAPTURE_DELAY < 0 || CAPTURE_DELAY > 2)
            $fatal(1, "reg_target: CAPTURE_DELAY %0d is not 0, 1 or 2", CAPTURE_DELAY);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_offset <= '0;
            acc_write  <= 1'b0;
            acc_wdata  <= '0;
        end else if (capture) begin
            acc_offset <= bus_req.offset;
            acc_write  <= bus_req.write;
            acc_wdata  <= bus_req.wdata;
        end
    end

    // ---------------------------------------------------------------------
    // Handshake
    // ---------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= T_BLOCK;
            held_valid  <= 1'b0;
            held_tag    <= '0;
            current_tag <= '0;
            ack         <= 1'b0;
            seen_req    <= 1'b1;
            seen_tag    <= '0;
            wr_en       <= 1'b0;
            read_wait   <= '0;
        end else begin
            wr_en <= 1'b0;

            if (accept) begin
                state       <= T_READ;
                read_wait   <= 2'(READ_CYCLES - 1);
                current_tag <= tag_sync;
                seen_req    <= 1'b1;
                seen_tag    <= tag_sync;
            end else begin
                case (state)
                    T_BLOCK: begin
                        if (seen_low) begin
                            state    <= T_IDLE;
                            seen_req <= 1'b0;
                            seen_tag <= tag_sync;
                        end else if (stable && !held_valid) begin
                            held_valid <= 1'b1;
                            held_tag   <= tag_sync;
                        end
                    end

                    T_IDLE: if (seen_low) begin
                        seen_req <= 1'b0;
                        seen_tag <= tag_sync;
                    end

                    // A register file with a pipelined read mux asks for
                    // extra cycles here
                    T_READ: begin
                        if (read_wait != '0) read_wait <= read_wait - 1'b1;
                        else                 state     <= T_ACK;
                    end

                    T_ACK: begin
                        state <= T_ACKED;
                        ack   <= 1'b1;
                    end

                    // The write commits only if the requester confirmed it
                    // before withdrawing the request. A requester that timed
                    // out withdraws without commit, so its write never lands.
                    T_ACKED: begin
                        if (seen_low) begin
                            state    <= T_IDLE;
                            ack      <= 1'b0;
                            seen_req <= 1'b0;
                            seen_tag <= tag_sync;
                            wr_en    <= acc_write && commit_sync && !error;
                        end else if (stable && tag_moved) begin
                            state <= T_IDLE;
                            ack   <= 1'b0;
                        end
                    end

                    default: state <= T_BLOCK;
                endcase
            end
        end
    end

    // The response is held through a reset. The requester's synchronized
    // ack can still show 1 for two of its cycles after a target reset, and
    // it must then read the value that was acknowledged, not a reset value.
    always_ff @(posedge clk) begin
        if (state == T_READ && read_wait == '0) begin
            rdata   <= acc_rdata;
            error   <= acc_bad;
            ack_tag <= current_tag;
        end
    end

    assign bus_rsp.ack      = ack;
    assign bus_rsp.tag      = ack_tag;
    assign bus_rsp.error    = error;
    assign bus_rsp.rdata    = rdata;
    assign bus_rsp.seen_req = seen_req;
    assign bus_rsp.seen_tag = seen_tag;

endmodule
