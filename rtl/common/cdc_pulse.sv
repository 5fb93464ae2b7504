// ===========================================================================
// cdc_pulse.sv : event transfer on a four-phase handshake
// ===========================================================================

module cdc_pulse #(
    parameter int TIMEOUT = 1024
) (
    input  logic src_clk,
    input  logic src_rst_n,
    input  logic src_pulse,
    output logic src_busy,
    output logic src_lost,

    input  logic dst_clk,
    input  logic dst_rst_n,
    output logic dst_pulse
);

    localparam int TW = (TIMEOUT > 1) ? $clog2(TIMEOUT) : 1;

    logic          req;
    logic          ack;
    logic          ack_sync;
    logic          req_sync;
    logic          pending;
    logic [TW-1:0] timer;
    logic          armed;

    // ---------------------------------------------------------------------
    // Source side
    // ---------------------------------------------------------------------

    cdc_bit_sync u_ack_sync (
        .clk   (src_clk),
        .rst_n (src_rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    wire send  = !req && !ack_sync && (pending || src_pulse);
    wire merge = src_pulse && pending && !send;

    always_ff @(posedge src_clk or negedge src_rst_n) begin
        if (!src_rst_n) begin
            req      <= 1'b0;
            pending  <= 1'b0;
            timer    <= '0;
            src_lost <= 1'b0;
        end else begin
            src_lost <= 1'b0;

            // Queue one event
            if (send) begin
                req     <= 1'b1;
                timer   <= '0;
                pending <= pending && src_pulse;
            end else if (src_pulse) begin
                if (pending) src_lost <= 1'b1;
                pending <= 1'b1;
            end

            // Close or abandon the handshake. A timeout waits for a cycle
            // without a merged event, because src_lost reports one loss a
            // cycle.
            if (req && ack_sync) begin
                req <= 1'b0;
            end else if (req && TIMEOUT != 0) begin
                if (timer != TW'(TIMEOUT - 1)) begin
                    timer <= timer + 1'b1;
                end else if (!merge) begin
                    req      <= 1'b0;
                    src_lost <= 1'b1;
                end
            end
        end
    end

    assign src_busy = req || ack_sync || pending;

    // ---------------------------------------------------------------------
    // Destination side
    // ---------------------------------------------------------------------

    // The request synchronizer resets high, so a request held across a
    // destination reset is not taken until it has been seen low.
    cdc_bit_sync #(.RESET_VALUE(1'b1)) u_req_sync (
        .clk   (dst_clk),
        .rst_n (dst_rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // The acknowledge rises one cycle after the pulse, once the pulse has
    // been taken. A destination reset that cuts the pulse short therefore
    // leaves the request unanswered, and the source reports the event lost
    // when its timer expires.
    always_ff @(posedge dst_clk or negedge dst_rst_n) begin
        if (!dst_rst_n) begin
            armed     <= 1'b0;
            ack       <= 1'b0;
            dst_pulse <= 1'b0;
        end else begin
            if (!req_sync) armed <= 1'b1;
            dst_pulse <= !ack && !dst_pulse && armed && req_sync;
            ack       <= ack ? req_sync : dst_pulse;
        end
    end

endmodule
