// ===========================================================================
// net_status.sv : status snapshot from clk_sys into clk_tx
// ===========================================================================

module net_status
    import net_pkg::*;
#(
    parameter int TIMEOUT = 1 << 22
) (
    input  logic        clk_sys,
    input  logic        sys_rst_n,
    input  logic        sys_trigger,
    input  logic [31:0] sys_trigger_count,
    input  logic [15:0] sys_status_flags,
    input  logic [31:0] sys_losses_left,
    input  logic [31:0] sys_losses_right,
    input  logic [31:0] sys_drops_left,
    input  logic [31:0] sys_drops_right,
    input  logic [31:0] sys_untagged_left,
    input  logic [31:0] sys_untagged_right,
    input  logic [31:0] sys_pairs_passed,

    input  logic        clk_tx,
    input  logic        tx_rst_n,
    output snapshot_t   snapshot,
    output logic [15:0] link_flags,
    output logic        status_due,
    input  logic        status_taken
);

    localparam int TW = $clog2(TIMEOUT);
    localparam int LW = TW / 2;
    localparam int HW = TW - LW;

    initial begin
        if (TIMEOUT < 3)
            $fatal(1, "net_status: TIMEOUT %0d below 3", TIMEOUT);
    end

    // ---------------------------------------------------------------------
    // Capture in clk_sys
    // ---------------------------------------------------------------------

    logic [15:0] flags_seen;
    logic        capture_due;
    logic        busy;
    logic        lost;
    snapshot_t   held;

    wire flag_set = |(sys_status_flags & ~flags_seen);
    wire send     = capture_due && !busy;

    // A snapshot that timed out, because clk_tx was in reset, is taken again
    always_ff @(posedge clk_sys or negedge sys_rst_n) begin
        if (!sys_rst_n) begin
            flags_seen  <= '0;
            capture_due <= 1'b0;
        end else begin
            flags_seen  <= sys_status_flags;
            capture_due <= (capture_due && !send) || sys_trigger || flag_set || lost;
        end
    end

    // The held word has no reset, so a clk_sys reset never changes it while
    // clk_tx may be copying it.
    always_ff @(posedge clk_sys) begin
        if (send) begin
            held.trigger_count  <= sys_trigger_count;
            held.flags          <= sys_status_flags;
            held.losses_left    <= sys_losses_left;
            held.losses_right   <= sys_losses_right;
            held.drops_left     <= sys_drops_left;
            held.drops_right    <= sys_drops_right;
            held.untagged_left  <= sys_untagged_left;
            held.untagged_right <= sys_untagged_right;
            held.pairs_passed   <= sys_pairs_passed;
        end
    end

    // ---------------------------------------------------------------------
    // Transfer
    // ---------------------------------------------------------------------

    logic arrived;

    cdc_pulse u_event (
        .src_clk   (clk_sys),
        .src_rst_n (sys_rst_n),
        .src_pulse (send),
        .src_busy  (busy),
        .src_lost  (lost),
        .dst_clk   (clk_tx),
        .dst_rst_n (tx_rst_n),
        .dst_pulse (arrived)
    );

    // ---------------------------------------------------------------------
    // Copy and due flags in clk_tx
    // ---------------------------------------------------------------------

    logic          fresh;
    logic          restart;
    logic [LW-1:0] age_low;
    logic [HW-1:0] age_high;
    logic          low_full;
    logic          expired;

    // The age counts in two halves, the high half on the wrap of the low
    // one. The wrap and the end are decoded a cycle early, into 'low_full'
    // and 'expired', so the next count depends on neither a carry chain nor
    // a compare of the whole age.
    wire [TW-1:0] age         = {age_high, age_low};
    wire          restart_age = arrived || expired;

    // The held word changed with the request, two synchronizer stages
    // before the event arrives here, and it holds until the handshake has
    // closed.
    always_ff @(posedge clk_tx or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            snapshot   <= '0;
            fresh      <= 1'b0;
            restart    <= 1'b1;
            status_due <= 1'b1;
            age_low    <= '0;
            age_high   <= '0;
            low_full   <= 1'b0;
            expired    <= 1'b0;
        end else begin
            age_low  <= restart_age ? '0 : age_low + 1'b1;
            low_full <= !restart_age && age_low == ~LW'(1);
            expired  <= !arrived && age == TW'(TIMEOUT - 2);
            if (restart_age)   age_high <= '0;
            else if (low_full) age_high <= age_high + 1'b1;
            if (status_taken) begin
                status_due <= 1'b0;
                restart    <= 1'b0;
            end
            if (expired) begin
                fresh      <= 1'b0;
                status_due <= 1'b1;
            end
            if (arrived) begin
                snapshot   <= held;
                fresh      <= 1'b1;
                status_due <= 1'b1;
            end
        end
    end

    always_comb begin
        link_flags               = '0;
        link_flags[LINK_RESTART] = restart;
        link_flags[LINK_STALE]   = !fresh;
    end

endmodule
