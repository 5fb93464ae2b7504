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

    reg_target #(.READ_CYCLES(3), .CAPTURE_DELAY(2)) u_target (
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
    // Write enables
    // ---------------------------------------------------------------------

    // The target sits beside the host port and the registers beside the
    // MAC. Its access fields are taken through a delayed enable, and every
    // write enable is decoded into a register of its own, so that no gate
    // sits between two long routes. A write lands a cycle after it would
    // with the decode in the enables, and the fields hold until then.
    typedef enum int {
        W_SCRATCH, W_CLEAR, W_STICKY, W_MAC_LOW, W_MAC_HIGH, W_IP,
        W_PORTS, W_DEST_IP, W_DEST_MAC_LOW, W_DEST_MAC_HIGH, W_COUNT
    } write_group_t;

    // The offset is decoded in every cycle, as it holds from the accept
    // to the write, which leaves one gate after the write enable.
    logic [W_COUNT-1:0] offset_is;
    logic [W_COUNT-1:0] write_to;

    always_ff @(posedge clk) begin
        offset_is[W_SCRATCH]       <= offset == 10'h000;
        offset_is[W_CLEAR]         <= offset == 10'h001;
        offset_is[W_STICKY]        <= offset == 10'h005;
        offset_is[W_MAC_LOW]       <= offset == 10'h008;
        offset_is[W_MAC_HIGH]      <= offset == 10'h009;
        offset_is[W_IP]            <= offset == 10'h00A;
        offset_is[W_PORTS]         <= offset == 10'h00B;
        offset_is[W_DEST_IP]       <= offset == 10'h00C;
        offset_is[W_DEST_MAC_LOW]  <= offset == 10'h00D;
        offset_is[W_DEST_MAC_HIGH] <= offset == 10'h00E;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) write_to <= '0;
        else        write_to <= {W_COUNT{wr_en}} & offset_is;
    end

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
            clear_counters <= write_to[W_CLEAR] && wdata[0];
            if (write_to[W_SCRATCH])       scratch             <= wdata;
            if (write_to[W_MAC_LOW])       cfg_mac[31:0]       <= wdata;
            if (write_to[W_MAC_HIGH])      cfg_mac[47:32]      <= wdata[15:0];
            if (write_to[W_IP])            cfg_ip              <= wdata;
            if (write_to[W_PORTS])         {cfg_udp_dest, cfg_udp_source} <= wdata;
            if (write_to[W_DEST_IP])       cfg_dest_ip         <= wdata;
            if (write_to[W_DEST_MAC_LOW])  cfg_dest_mac[31:0]  <= wdata;
            if (write_to[W_DEST_MAC_HIGH]) cfg_dest_mac[47:32] <= wdata[15:0];
        end
    end

    // ---------------------------------------------------------------------
    // Sticky flags and counters
    // ---------------------------------------------------------------------

    wire [1:0] sticky_set = {evt_abort_sent, evt_overrun};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)                  sticky <= '0;
        else if (write_to[W_STICKY]) sticky <= (sticky & ~wdata[1:0]) | sticky_set;
        else                         sticky <= sticky | sticky_set;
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
    // value. The select is registered as one flag per register and the
    // error as two classes, which leaves a plain AND-OR for the second
    // step. The target waits two extra cycles for them.
    localparam int READABLE = 17;

    logic [READABLE-1:0]       read_select;
    logic [READABLE-1:0][31:0] read_values;
    logic                      read_write;
    logic                      read_free;
    logic                      read_only;
    logic [31:0]               register_value;
    wire  [4:0]                at = offset[4:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select <= '0;
            read_write  <= 1'b0;
            read_free   <= 1'b0;
            read_only   <= 1'b0;
        end else begin
            read_select <= {
                at == 5'h16, at == 5'h15, at == 5'h14, at == 5'h13, at == 5'h12, at == 5'h11,
                at == 5'h10, at == 5'h0E, at == 5'h0D, at == 5'h0C, at == 5'h0B, at == 5'h0A,
                at == 5'h09, at == 5'h08, at == 5'h05, at == 5'h04, at == 5'h00
            };
            read_write <= write;
            case (offset)
                10'h000, 10'h001, 10'h005, 10'h008, 10'h009, 10'h00A, 10'h00B,
                10'h00C, 10'h00D, 10'h00E:                   {read_free, read_only} <= 2'b10;
                10'h004, 10'h010, 10'h011, 10'h012, 10'h013,
                10'h014, 10'h015, 10'h016:                   {read_free, read_only} <= 2'b01;
                default:                                     {read_free, read_only} <= 2'b00;
            endcase
        end
    end

    // Values in the order of read_select, highest offset first
    assign read_values = {
        count[6], count[5], count[4], count[3], count[2], count[1], count[0],
        {16'd0, cfg_dest_mac[47:32]},
        cfg_dest_mac[31:0],
        cfg_dest_ip,
        {cfg_udp_dest, cfg_udp_source},
        cfg_ip,
        {16'd0, cfg_mac[47:32]},
        cfg_mac[31:0],
        {30'd0, sticky},
        {30'd0, rx_clock, link_up},
        scratch
    };

    always_comb begin
        register_value = '0;
        for (int i = 0; i < READABLE; i++)
            if (read_select[i]) register_value |= read_values[i];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
            bad   <= 1'b0;
        end else begin
            rdata <= register_value;
            bad   <= !read_free && (!read_only || read_write);
        end
    end

endmodule
