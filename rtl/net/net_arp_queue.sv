// ===========================================================================
// net_arp_queue.sv : ARP request crossing and reply queue
// ===========================================================================

module net_arp_queue #(
    parameter int DEPTH = 4
) (
    input  logic        clk_rx,
    input  logic        rx_rst_n,
    input  logic        request_valid,
    input  logic [47:0] request_mac,
    input  logic [31:0] request_ip,
    output logic        request_busy,
    output logic        request_lost,

    input  logic        clk_tx,
    input  logic        tx_rst_n,
    output logic        reply_valid,
    output logic [47:0] reply_mac,
    output logic [31:0] reply_ip,
    input  logic        reply_pop,
    output logic        evt_arp_drop
);

    localparam int PW = $clog2(DEPTH);

    initial begin
        if (DEPTH < 2 || (DEPTH & (DEPTH - 1)) != 0)
            $fatal(1, "net_arp_queue: DEPTH %0d is not a power of two of at least 2", DEPTH);
    end

    // ---------------------------------------------------------------------
    // Held request in clk_rx
    // ---------------------------------------------------------------------

    // The held bundle has no reset, so a clk_rx reset never changes it
    // while clk_tx may be copying it. It is loaded one cycle before the
    // event, and the request level rises one cycle after that.
    logic [79:0] held;
    logic        send;
    logic        event_busy;

    always_ff @(posedge clk_rx) begin
        if (request_valid) held <= {request_mac, request_ip};
    end

    always_ff @(posedge clk_rx or negedge rx_rst_n) begin
        if (!rx_rst_n) send <= 1'b0;
        else           send <= request_valid;
    end

    assign request_busy = send || event_busy;

    // ---------------------------------------------------------------------
    // Transfer
    // ---------------------------------------------------------------------

    logic arrived;

    cdc_pulse u_event (
        .src_clk   (clk_rx),
        .src_rst_n (rx_rst_n),
        .src_pulse (send),
        .src_busy  (event_busy),
        .src_lost  (request_lost),
        .dst_clk   (clk_tx),
        .dst_rst_n (tx_rst_n),
        .dst_pulse (arrived)
    );

    // ---------------------------------------------------------------------
    // Reply queue in clk_tx
    // ---------------------------------------------------------------------

    logic [79:0]   entry [DEPTH];
    logic [PW-1:0] write_pointer;
    logic [PW-1:0] read_pointer;
    logic [PW:0]   fill;

    // The bundle is captured in flops on the event and written into the
    // queue in the next cycle, so that the crossing ends at a register.
    logic [79:0] captured;
    logic        captured_valid;

    always_ff @(posedge clk_tx) begin
        if (arrived) captured <= held;
    end

    always_ff @(posedge clk_tx or negedge tx_rst_n) begin
        if (!tx_rst_n) captured_valid <= 1'b0;
        else           captured_valid <= arrived;
    end

    wire full  = fill == (PW+1)'(DEPTH);
    wire store = captured_valid && !full;

    // Every arrival is taken at once, so the event never waits for room
    always_ff @(posedge clk_tx or negedge tx_rst_n) begin
        if (!tx_rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            fill          <= '0;
            evt_arp_drop  <= 1'b0;
        end else begin
            evt_arp_drop <= captured_valid && full;
            if (store)     write_pointer <= write_pointer + 1'b1;
            if (reply_pop) read_pointer  <= read_pointer + 1'b1;
            if (store && !reply_pop)      fill <= fill + 1'b1;
            else if (!store && reply_pop) fill <= fill - 1'b1;
        end
    end

    always_ff @(posedge clk_tx) begin
        if (store) entry[write_pointer] <= captured;
    end

    assign reply_valid = fill != '0;
    assign {reply_mac, reply_ip} = entry[read_pointer];

endmodule
