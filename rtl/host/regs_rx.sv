// ===========================================================================
// regs_rx.sv : clk_rx register file
// ===========================================================================

module regs_rx
    import host_pkg::reg_req_t, host_pkg::reg_rsp_t, host_pkg::OFFSET_BITS;
(
    input  logic       clk,
    input  logic       rst_n,
    input  reg_req_t   bus_req,
    output reg_rsp_t   bus_rsp,

    input  logic       link,
    input  logic       duplex,
    input  logic [1:0] speed,

    input  logic       evt_frame,
    input  logic       evt_fcs_error,
    input  logic       evt_drop,
    input  logic       evt_arp_request
);

    logic [OFFSET_BITS-1:0] offset;
    logic                   write;
    logic [31:0]            wdata;
    logic [31:0]            rdata;
    logic                   bad;
    logic                   wr_en;

    logic [31:0] scratch;
    logic [1:0]  sticky;
    logic        clear_counters;
    logic [31:0] count [4];

    reg_target #(.READ_CYCLES(2)) u_target (
        .clk        (clk),
        .rst_n      (rst_n),
        .bus_req    (bus_req),
        .bus_rsp    (bus_rsp),
        .acc_offset (offset),
        .acc_write  (write),
        .acc_wdata  (wdata),
        .acc_rdata  (rdata),
        .acc_bad    (bad),
        .wr_en      (wr_en)
    );

    // ---------------------------------------------------------------------
    // Writes
    // ---------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch        <= '0;
            clear_counters <= 1'b1;
        end else begin
            clear_counters <= wr_en && offset == 10'h001 && wdata[0];
            if (wr_en && offset == 10'h000) scratch <= wdata;
        end
    end

    // ---------------------------------------------------------------------
    // Sticky flags and counters
    // ---------------------------------------------------------------------

    wire [1:0] sticky_set   = {evt_drop, evt_fcs_error};
    wire       write_sticky = wr_en && offset == 10'h005;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)            sticky <= '0;
        else if (write_sticky) sticky <= (sticky & ~wdata[1:0]) | sticky_set;
        else                   sticky <= sticky | sticky_set;
    end

    reg_counters #(.COUNT(4)) u_counters (
        .clk         (clk),
        .clear       (clear_counters),
        .event_pulse ({evt_arp_request, evt_drop, evt_fcs_error, evt_frame}),
        .value       (count)
    );

    // ---------------------------------------------------------------------
    // Reads
    // ---------------------------------------------------------------------

    // Registered for 167 MHz, as in the clk_tx file
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
            bad   <= 1'b0;
        end else begin
            case (offset[4:0])
                5'h00:   rdata <= scratch;
                5'h04:   rdata <= {28'd0, duplex, speed, link};
                5'h05:   rdata <= {30'd0, sticky};
                5'h10:   rdata <= count[0];
                5'h11:   rdata <= count[1];
                5'h12:   rdata <= count[2];
                5'h13:   rdata <= count[3];
                default: rdata <= '0;
            endcase

            case (offset)
                10'h000, 10'h001, 10'h005:                   bad <= 1'b0;
                10'h004, 10'h010, 10'h011, 10'h012, 10'h013: bad <= write;
                default:                                     bad <= 1'b1;
            endcase
        end
    end

endmodule
