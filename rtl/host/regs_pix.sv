// ===========================================================================
// regs_pix.sv : pixel clock register file, one per eye
// ===========================================================================

module regs_pix
    import host_pkg::reg_req_t, host_pkg::reg_rsp_t, host_pkg::OFFSET_BITS;
#(
    parameter int WIDTH  = 1280,
    parameter int HEIGHT = 800
) (
    input  logic        clk,
    input  logic        rst_n,
    input  reg_req_t    bus_req,
    output reg_rsp_t    bus_rsp,

    output logic [10:0] cfg_width,
    output logic [9:0]  cfg_height,

    input  logic        in_frame,
    input  logic        resync,
    input  logic        evt_frame,
    input  logic        evt_bad,
    input  logic        evt_overrun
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
    logic [31:0] count [3];

    reg_target u_target (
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

    // The capture checks the synthesized frame size, so GEOMETRY only
    // reports it
    assign cfg_width  = 11'(WIDTH);
    assign cfg_height = 10'(HEIGHT);

    // ---------------------------------------------------------------------
    // Sticky flags and counters
    // ---------------------------------------------------------------------

    wire [1:0] sticky_set   = {evt_bad, evt_overrun};
    wire       write_sticky = wr_en && offset == 10'h005;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)            sticky <= '0;
        else if (write_sticky) sticky <= (sticky & ~wdata[1:0]) | sticky_set;
        else                   sticky <= sticky | sticky_set;
    end

    reg_counters #(.COUNT(3)) u_counters (
        .clk         (clk),
        .clear       (clear_counters),
        .event_pulse ({evt_overrun, evt_bad, evt_frame}),
        .value       (count)
    );

    // ---------------------------------------------------------------------
    // Reads
    // ---------------------------------------------------------------------

    always_comb begin
        rdata = '0;
        bad   = 1'b0;
        case (offset)
            10'h000: rdata = scratch;
            10'h001: rdata = '0;
            10'h004: begin rdata = {30'd0, resync, in_frame}; bad = write; end
            10'h005: rdata = {30'd0, sticky};
            10'h008: begin rdata = {6'd0, cfg_height, 5'd0, cfg_width}; bad = write; end
            10'h010: begin rdata = count[0]; bad = write; end
            10'h011: begin rdata = count[1]; bad = write; end
            10'h012: begin rdata = count[2]; bad = write; end
            default: bad = 1'b1;
        endcase
    end

endmodule
