// ===========================================================================
// sensor_watchdog.sv : sensor clock and cable loss detection, one eye
// ===========================================================================

module sensor_watchdog #(
    parameter int CLOCK_TIMEOUT = 8000
) (
    input  logic clk,
    input  logic rst_n,

    // Pixel domain levels, not synchronized
    input  logic presence,
    input  logic alive,
    input  logic stalled,
    input  logic resync_ack,
    output logic resync_req,

    // Trigger generator
    input  logic trigger,
    input  logic window_close,

    // Frame intake
    input  logic frame_tagged,
    output logic discard,
    output logic abandon,

    output logic sensor_lost,
    output logic evt_loss
);

    localparam int CW = $clog2(CLOCK_TIMEOUT + 1);

    // ---------------------------------------------------------------------
    // Synchronizers
    // ---------------------------------------------------------------------

    // The acknowledge resets high, so no request rises before the pixel
    // side has been seen.
    logic presence_sync;
    logic alive_sync;
    logic ack_sync;
    logic stalled_sync;

    cdc_bit_sync #(.WIDTH(4), .RESET_VALUE(4'b0010)) u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({stalled, alive, resync_ack, presence}),
        .q     ({stalled_sync, alive_sync, ack_sync, presence_sync})
    );

    // ---------------------------------------------------------------------
    // Clock presence
    // ---------------------------------------------------------------------

    logic          presence_prev;
    logic          seen_alive;
    logic [CW-1:0] quiet;
    logic          absent;

    wire toggled  = presence_sync != presence_prev;
    wire clock_ok = !absent;

    // A pixel domain that goes into reset counts as a missing clock at once.
    // One that has not left reset since clk_sys did is only timed, so the
    // order in which the domains leave power-on reset does not matter.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            presence_prev <= 1'b0;
            seen_alive    <= 1'b0;
            quiet         <= '0;
            absent        <= 1'b0;
        end else begin
            presence_prev <= presence_sync;
            seen_alive    <= seen_alive || alive_sync;
            if (seen_alive && !alive_sync) begin
                absent <= 1'b1;
            end else if (toggled) begin
                quiet  <= '0;
                absent <= 1'b0;
            end else if (!absent) begin
                quiet  <= quiet + 1'b1;
                absent <= quiet == CW'(CLOCK_TIMEOUT - 1);
            end
        end
    end

    // ---------------------------------------------------------------------
    // Cable checks
    // ---------------------------------------------------------------------

    // Trigger, window end and frame start are taken a cycle late, all three
    // alike, so their order is kept. A frame tagged in the last cycle of its
    // window satisfies that window. The window of a trigger that releases
    // the resynchronization of a loss is not checked, because a sensor that
    // raises FV within a few PCLK cycles of TRIG has started that frame
    // before the capture sees the release, and would be flagged lost again.
    // The resynchronization that follows a clk_sys reset is released without
    // a trigger, well before the first one, so every window after the reset
    // is checked.
    logic trigger_seen;
    logic close_seen;
    logic tagged_seen;
    logic awaiting;
    logic want_resync;
    logic after_reset;

    wire handshake_done = want_resync && resync_req && ack_sync && clock_ok;
    wire release_now    = handshake_done && (trigger_seen || after_reset);
    wire start_missed = close_seen && awaiting && !tagged_seen;
    wire line_missed  = stalled_sync && clock_ok;
    wire loss_now     = !clock_ok || start_missed || line_missed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trigger_seen <= 1'b0;
            close_seen   <= 1'b0;
            tagged_seen  <= 1'b0;
            awaiting     <= 1'b0;
        end else begin
            trigger_seen <= trigger;
            close_seen   <= window_close;
            tagged_seen  <= frame_tagged;
            if (trigger_seen)                     awaiting <= !want_resync || after_reset;
            else if (tagged_seen || start_missed) awaiting <= 1'b0;
        end
    end

    // ---------------------------------------------------------------------
    // Loss state and resynchronization
    // ---------------------------------------------------------------------

    // Four-phase request: it rises only once the acknowledge is low. After
    // a loss it is released at a trigger, so the capture takes the next
    // frame start.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sensor_lost <= 1'b0;
            want_resync <= 1'b1;
            after_reset <= 1'b1;
            resync_req  <= 1'b0;
            evt_loss    <= 1'b0;
            abandon     <= 1'b0;
        end else begin
            evt_loss <= 1'b0;
            abandon  <= 1'b0;

            if (loss_now && !sensor_lost) begin
                sensor_lost <= 1'b1;
                evt_loss    <= 1'b1;
                abandon     <= 1'b1;
            end else if (tagged_seen) begin
                sensor_lost <= 1'b0;
            end

            // A clock that stops again while the eye is lost restarts the
            // resynchronization, without a second event, because words of a
            // frame cut by the stop may still follow.
            if (loss_now && !sensor_lost) want_resync <= 1'b1;
            else if (!clock_ok)           want_resync <= 1'b1;
            else if (release_now)         want_resync <= 1'b0;

            if (loss_now || release_now) after_reset <= 1'b0;

            resync_req <= want_resync && !release_now && (resync_req || !ack_sync);
        end
    end

    assign discard = want_resync;

endmodule
