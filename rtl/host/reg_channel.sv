// ===========================================================================
// reg_channel.sv : register bus requester for one domain
// ===========================================================================

module reg_channel
    import host_pkg::*;
#(
    parameter int TIMEOUT = 1024
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   start,
    input  logic                   write,
    input  logic [OFFSET_BITS-1:0] offset,
    input  logic [31:0]            wdata,
    output logic                   done,
    output logic [7:0]             status,
    output logic [31:0]            rdata,
    output logic                   clean,

    input  logic                   target_in_reset,
    output reg_req_t               bus_req,
    input  reg_rsp_t               bus_rsp
);

    localparam int TW = $clog2(TIMEOUT);

    typedef enum logic [2:0] {L_DIRTY, L_IDLE, L_ARM, L_WAIT, L_COMMIT, L_DRAIN} state_t;

    state_t              state;
    logic                pending;
    logic [TW-1:0]       timer;
    logic                req;
    logic                commit;
    logic [TAG_BITS-1:0] tag;
    logic                ack_sync;
    logic [TAG_BITS-1:0] ack_tag_sync;
    logic                seen_req_sync;
    logic [TAG_BITS-1:0] seen_tag_sync;
    logic                clean_now;
    logic                clean_prev;

    // ---------------------------------------------------------------------
    // Response synchronizers
    // ---------------------------------------------------------------------

    cdc_bit_sync #(.WIDTH(2 + 2 * TAG_BITS), .RESET_VALUE({1'b0, 1'b1, {(2 * TAG_BITS){1'b0}}})) u_rsp_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({bus_rsp.ack, bus_rsp.seen_req, bus_rsp.tag, bus_rsp.seen_tag}),
        .q     ({ack_sync, seen_req_sync, ack_tag_sync, seen_tag_sync})
    );

    // The target is clean when it has seen the current request low with the
    // current tag and holds no acknowledge, in two successive samples.
    assign clean_now = !ack_sync && !seen_req_sync && (seen_tag_sync == tag);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) clean_prev <= 1'b0;
        else        clean_prev <= clean_now;
    end

    assign clean = clean_now && clean_prev;

    // The caller holds write, offset and wdata from start until done. The
    // target takes them when it accepts the request, before it acknowledges,
    // and a late acceptance after a withdrawal can never commit. The read
    // value stays at the target until its next access.
    assign bus_req.req    = req;
    assign bus_req.commit = commit;
    assign bus_req.tag    = tag;
    assign bus_req.write  = write;
    assign bus_req.offset = offset;
    assign bus_req.wdata  = wdata;
    assign rdata          = bus_rsp.rdata;

    // ---------------------------------------------------------------------
    // Access and link state
    // ---------------------------------------------------------------------

    wire expired = pending && (timer == TW'(TIMEOUT - 1));
    wire matched = ack_sync && (ack_tag_sync == tag);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= L_DIRTY;
            pending <= 1'b0;
            timer   <= '0;
            done    <= 1'b0;
            status  <= ST_OK;
            req     <= 1'b0;
            commit  <= 1'b0;
            tag     <= '0;
        end else begin
            done <= 1'b0;

            if (start && !pending) begin
                pending <= 1'b1;
                timer   <= '0;
            end else if (pending) begin
                timer <= timer + 1'b1;
            end

            case (state)
                L_DIRTY: begin
                    if (clean) state <= L_IDLE;
                    if (pending && (target_in_reset || expired)) begin
                        pending <= 1'b0;
                        done    <= 1'b1;
                        status  <= target_in_reset ? ST_IN_RESET : ST_TIMEOUT;
                    end
                end

                L_IDLE: begin
                    if (!clean) begin
                        state <= L_DIRTY;
                    end else if (pending && target_in_reset) begin
                        pending <= 1'b0;
                        done    <= 1'b1;
                        status  <= ST_IN_RESET;
                    end else if (pending) begin
                        state  <= L_ARM;
                        tag    <= gray_next(tag);
                        commit <= 1'b0;
                    end
                end

                // The tag settles one cycle before the request
                L_ARM: begin
                    state <= L_WAIT;
                    req   <= 1'b1;
                end

                L_WAIT: begin
                    if (matched) begin
                        state   <= L_COMMIT;
                        commit  <= 1'b1;
                        pending <= 1'b0;
                        done    <= 1'b1;
                        status  <= bus_rsp.error ? ST_BAD_ADDRESS : ST_OK;
                    end else if (target_in_reset || expired) begin
                        state   <= L_DIRTY;
                        req     <= 1'b0;
                        pending <= 1'b0;
                        done    <= 1'b1;
                        status  <= target_in_reset ? ST_IN_RESET : ST_TIMEOUT;
                    end
                end

                // Commit is raised a cycle ahead of the withdrawal and held
                // until the target has dropped its acknowledge.
                L_COMMIT: begin
                    state <= L_DRAIN;
                    req   <= 1'b0;
                end

                L_DRAIN: if (!ack_sync) begin
                    state  <= L_DIRTY;
                    commit <= 1'b0;
                end

                default: state <= L_DIRTY;
            endcase
        end
    end

endmodule
