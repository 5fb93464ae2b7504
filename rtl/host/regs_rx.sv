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

    reg_target #(.READ_CYCLES(3)) u_target (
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

    // Two registered steps, as in the clk_tx file
    localparam int READABLE = 7;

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
            read_select <= {at == 5'h13, at == 5'h12, at == 5'h11, at == 5'h10,
                            at == 5'h05, at == 5'h04, at == 5'h00};
            read_write  <= write;
            case (offset)
                10'h000, 10'h001, 10'h005:                   {read_free, read_only} <= 2'b10;
                10'h004, 10'h010, 10'h011, 10'h012, 10'h013: {read_free, read_only} <= 2'b01;
                default:                                     {read_free, read_only} <= 2'b00;
            endcase
        end
    end

    // Values in the order of read_select, highest offset first
    assign read_values = {
        count[3], count[2], count[1], count[0],
        {30'd0, sticky},
        {28'd0, duplex, speed, link},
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
