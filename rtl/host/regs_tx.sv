// ===========================================================================
// regs_tx.sv : clk_tx register file
// ===========================================================================

module regs_tx
    import host_pkg::reg_req_t, host_pkg::reg_rsp_t, host_pkg::OFFSET_BITS;
(
    input  logic        clk,
    input  logic        rst_n,
    input  reg_req_t    bus_req,
    output reg_rsp_t    bus_rsp,

    output logic [47:0] cfg_mac,
    output logic [31:0] cfg_ip,
    output logic [15:0] cfg_udp_source,
    output logic [15:0] cfg_udp_dest,
    output logic [31:0] cfg_dest_ip,
    output logic [47:0] cfg_dest_mac,

    input  logic        link_up,
    input  logic        rx_clock,
    input  logic        evt_pair_forwarded,
    input  logic        evt_packet,
    input  logic        evt_abort_sent,
    input  logic        evt_status_packet,
    input  logic        evt_overrun,
    input  logic        evt_arp_reply,
    input  logic        evt_arp_drop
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
    logic [31:0] count [7];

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
            cfg_mac        <= 48'h02_00_00_00_00_01;
            cfg_ip         <= 32'hC0A8_010A;
            cfg_udp_source <= 16'd5000;
            cfg_udp_dest   <= 16'd5000;
            cfg_dest_ip    <= 32'hC0A8_0101;
            cfg_dest_mac   <= 48'hFF_FF_FF_FF_FF_FF;
            clear_counters <= 1'b1;
        end else begin
            clear_counters <= wr_en && offset == 10'h001 && wdata[0];
            if (wr_en) begin
                case (offset)
                    10'h000: scratch             <= wdata;
                    10'h008: cfg_mac[31:0]       <= wdata;
                    10'h009: cfg_mac[47:32]      <= wdata[15:0];
                    10'h00A: cfg_ip              <= wdata;
                    10'h00B: {cfg_udp_dest, cfg_udp_source} <= wdata;
                    10'h00C: cfg_dest_ip         <= wdata;
                    10'h00D: cfg_dest_mac[31:0]  <= wdata;
                    10'h00E: cfg_dest_mac[47:32] <= wdata[15:0];
                    default: ;
                endcase
            end
        end
    end

    // ---------------------------------------------------------------------
    // Sticky flags and counters
    // ---------------------------------------------------------------------

    wire [1:0] sticky_set   = {evt_abort_sent, evt_overrun};
    wire       write_sticky = wr_en && offset == 10'h005;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)            sticky <= '0;
        else if (write_sticky) sticky <= (sticky & ~wdata[1:0]) | sticky_set;
        else                   sticky <= sticky | sticky_set;
    end

    reg_counters #(.COUNT(7)) u_counters (
        .clk         (clk),
        .clear       (clear_counters),
        .event_pulse ({evt_arp_drop, evt_arp_reply, evt_overrun, evt_status_packet,
                       evt_abort_sent, evt_packet, evt_pair_forwarded}),
        .value       (count)
    );

    // ---------------------------------------------------------------------
    // Reads
    // ---------------------------------------------------------------------

    // The value is selected by the low offset bits alone and the full
    // offset only decides the error, since an error response carries no
    // value. Both are registered for 167 MHz, and the target waits one
    // extra cycle for them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
            bad   <= 1'b0;
        end else begin
            case (offset[4:0])
                5'h00:   rdata <= scratch;
                5'h04:   rdata <= {30'd0, rx_clock, link_up};
                5'h05:   rdata <= {30'd0, sticky};
                5'h08:   rdata <= cfg_mac[31:0];
                5'h09:   rdata <= {16'd0, cfg_mac[47:32]};
                5'h0A:   rdata <= cfg_ip;
                5'h0B:   rdata <= {cfg_udp_dest, cfg_udp_source};
                5'h0C:   rdata <= cfg_dest_ip;
                5'h0D:   rdata <= cfg_dest_mac[31:0];
                5'h0E:   rdata <= {16'd0, cfg_dest_mac[47:32]};
                5'h10:   rdata <= count[0];
                5'h11:   rdata <= count[1];
                5'h12:   rdata <= count[2];
                5'h13:   rdata <= count[3];
                5'h14:   rdata <= count[4];
                5'h15:   rdata <= count[5];
                5'h16:   rdata <= count[6];
                default: rdata <= '0;
            endcase

            case (offset)
                10'h000, 10'h001, 10'h005, 10'h008, 10'h009, 10'h00A, 10'h00B,
                10'h00C, 10'h00D, 10'h00E:                   bad <= 1'b0;
                10'h004, 10'h010, 10'h011, 10'h012, 10'h013,
                10'h014, 10'h015, 10'h016:                   bad <= write;
                default:                                     bad <= 1'b1;
            endcase
        end
    end

endmodule
