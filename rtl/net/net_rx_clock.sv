// ===========================================================================
// net_rx_clock.sv : RXC presence and link status in clk_tx
// ===========================================================================

module net_rx_clock #(
    parameter int DIVIDE = 64,
    parameter int WINDOW = 1024
) (
    input  logic clk_rx,
    input  logic rx_rst_n,
    input  logic rx_link,

    input  logic clk_tx,
    input  logic tx_rst_n,
    output logic rx_clock,
    output logic link_up
);

    localparam int DW = $clog2(DIVIDE);
    localparam int WW = $clog2(WINDOW);

    initial begin
        if (DIVIDE < 2 || WINDOW < 4 * DIVIDE)
            $fatal(1, "net_rx_clock: WINDOW %0d below four toggle periods of %0d", WINDOW, DIVIDE);
    end

    // ---------------------------------------------------------------------
    // Presence divider in clk_rx
    // ---------------------------------------------------------------------

    logic [DW-1:0] divider;
    logic          toggle;

    always_ff @(posedge clk_rx or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            divider <= '0;
            toggle  <= 1'b0;
        end else begin
            divider <= (divider == DW'(DIVIDE - 1)) ? '0 : divider + 1'b1;
            if (divider == DW'(DIVIDE - 1)) toggle <= !toggle;
        end
    end

    // ---------------------------------------------------------------------
    // Detector in clk_tx
    // ---------------------------------------------------------------------

    logic          toggle_sync;
    logic          link_sync;
    logic          toggle_seen;
    logic [WW-1:0] age;

    cdc_bit_sync #(.WIDTH(2)) u_sync (
        .clk   (clk_tx),
        .rst_n (tx_rst_n),
        .d     ({toggle, rx_link}),
        .q     ({toggle_sync, link_sync})
    );

    always_ff @(posedge clk_tx or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            toggle_seen <= 1'b0;
            age         <= '0;
            rx_clock    <= 1'b0;
            link_up     <= 1'b0;
        end else begin
            toggle_seen <= toggle_sync;
            if (toggle_sync != toggle_seen) begin
                age      <= '0;
                rx_clock <= 1'b1;
            end else if (age == WW'(WINDOW - 1)) begin
                rx_clock <= 1'b0;
            end else begin
                age <= age + 1'b1;
            end
            link_up <= link_sync && rx_clock;
        end
    end

endmodule
