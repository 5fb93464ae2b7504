// ===========================================================================
// regs_core.sv : clk_core register file
// ===========================================================================

module regs_core
    import host_pkg::reg_req_t, host_pkg::reg_rsp_t, host_pkg::OFFSET_BITS;
(
    input  logic        clk,
    input  logic        rst_n,
    input  reg_req_t    bus_req,
    output reg_rsp_t    bus_rsp,

    output logic [3:0]  cfg_lr_threshold,
    output logic [3:0]  cfg_median_threshold,

    input  logic        core_busy,
    input  logic [31:0] last_frame_count,
    input  logic        evt_frame_done,
    input  logic        evt_underrun,
    input  logic        evt_abort,

    // Trace capture
    output logic [2:0]  cfg_trace_select,
    output logic        cfg_trace_enable,
    output logic [10:0] cfg_trace_x0,
    output logic [10:0] cfg_trace_x1,
    output logic [9:0]  cfg_trace_y0,
    output logic [9:0]  cfg_trace_y1,
    output logic [3:0]  cfg_trace_decimation,
    output logic [31:0] cfg_trace_frame,
    input  logic        evt_trace_lost
);

    logic [OFFSET_BITS-1:0] offset;
    logic                   write;
    logic [31:0]            wdata;
    logic [31:0]            rdata;
    logic                   bad;
    logic                   wr_en;

    logic [31:0] scratch;
    logic [2:0]  sticky;
    logic        clear_counters;
    logic [31:0] count [4];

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
            scratch              <= '0;
            cfg_lr_threshold     <= 4'd1;
            cfg_median_threshold <= 4'd2;
            cfg_trace_select     <= '0;
            cfg_trace_enable     <= 1'b0;
            cfg_trace_x0         <= '0;
            cfg_trace_x1         <= 11'd1279;
            cfg_trace_y0         <= '0;
            cfg_trace_y1         <= 10'd799;
            cfg_trace_decimation <= '0;
            cfg_trace_frame      <= '0;
            clear_counters       <= 1'b1;
        end else begin
            clear_counters <= wr_en && offset == 10'h001 && wdata[0];
            if (wr_en && offset == 10'h000) scratch <= wdata;
            if (wr_en && offset == 10'h008) begin
                cfg_lr_threshold     <= wdata[3:0];
                cfg_median_threshold <= wdata[11:8];
            end
            if (wr_en && offset == 10'h040) begin
                cfg_trace_select <= wdata[2:0];
                cfg_trace_enable <= wdata[4];
            end
            if (wr_en && offset == 10'h041) begin
                cfg_trace_x0 <= wdata[10:0];
                cfg_trace_x1 <= wdata[26:16];
            end
            if (wr_en && offset == 10'h042) begin
                cfg_trace_y0 <= wdata[9:0];
                cfg_trace_y1 <= wdata[25:16];
            end
            if (wr_en && offset == 10'h043) cfg_trace_decimation <= wdata[3:0];
            if (wr_en && offset == 10'h044) cfg_trace_frame      <= wdata;
        end
    end

    // ---------------------------------------------------------------------
    // Sticky flags and counters
    // ---------------------------------------------------------------------

    wire [2:0] sticky_set   = {evt_trace_lost, evt_abort, evt_underrun};
    wire       write_sticky = wr_en && offset == 10'h005;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)            sticky <= '0;
        else if (write_sticky) sticky <= (sticky & ~wdata[2:0]) | sticky_set;
        else                   sticky <= sticky | sticky_set;
    end

    reg_counters #(.COUNT(4)) u_counters (
        .clk         (clk),
        .clear       (clear_counters),
        .event_pulse ({evt_trace_lost, evt_abort, evt_underrun, evt_frame_done}),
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
            10'h004: begin rdata = {31'd0, core_busy}; bad = write; end
            10'h005: rdata = {29'd0, sticky};
            10'h008: rdata = {20'd0, cfg_median_threshold, 4'd0, cfg_lr_threshold};
            10'h010: begin rdata = count[0]; bad = write; end
            10'h011: begin rdata = count[1]; bad = write; end
            10'h012: begin rdata = count[2]; bad = write; end
            10'h013: begin rdata = last_frame_count; bad = write; end
            10'h040: rdata = {27'd0, cfg_trace_enable, 1'b0, cfg_trace_select};
            10'h041: rdata = {5'd0, cfg_trace_x1, 5'd0, cfg_trace_x0};
            10'h042: rdata = {6'd0, cfg_trace_y1, 6'd0, cfg_trace_y0};
            10'h043: rdata = {28'd0, cfg_trace_decimation};
            10'h044: rdata = cfg_trace_frame;
            10'h050: begin rdata = count[3]; bad = write; end
            default: bad = 1'b1;
        endcase
    end

endmodule
