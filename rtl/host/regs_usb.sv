// ===========================================================================
// regs_usb.sv : host port local register file
// ===========================================================================

module regs_usb
    import host_pkg::OFFSET_BITS, host_pkg::ID_VALUE, host_pkg::VERSION_VALUE, host_pkg::TRACE_RING_BASE;
#(
    parameter int COARSE_DISP        = 70,
    parameter int TRACE_RING_WORDS   = 15_204_352,
    parameter int REQUEST_GAP_CYCLES = 1 << 20
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic                   acc_valid,
    input  logic [OFFSET_BITS-1:0] acc_offset,
    input  logic                   acc_write,
    input  logic [31:0]            acc_wdata,
    output logic [31:0]            acc_rdata,
    output logic                   acc_bad,

    input  logic [7:0]             domain_in_reset,
    input  logic [7:0]             channel_clean,
    input  logic [7:0]             evt_timeout,
    input  logic [7:0]             evt_refused,
    input  logic                   evt_bad_command,
    input  logic                   evt_discard,
    input  logic [8:0]             discard_bytes,

    output logic [7:1]             sw_hold,
    output logic                   self_reset_request,
    output logic                   sticky_any
);

    // Coarse range and the top of the full-resolution range, 4N - 1
    localparam logic [31:0] RANGE_VALUE = {7'd0, 9'(4 * COARSE_DISP - 1), 8'd0, 8'(COARSE_DISP)};

    // Trace ring bounds and the request gap limit of this build
    localparam logic [31:0] RING_END_VALUE = TRACE_RING_BASE + 32'(4 * longint'(TRACE_RING_WORDS));
    localparam logic [31:0] GAP_VALUE      = 32'(REQUEST_GAP_CYCLES);

    logic [31:0] scratch;
    logic [17:0] sticky;
    logic [31:0] timeouts [1];
    logic [31:0] discards;
    logic [8:0]  discard_seen;
    logic        counter_clear;

    wire wr_en = acc_valid && acc_write && !acc_bad;

    // ---------------------------------------------------------------------
    // Writes
    // ---------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch            <= '0;
            sw_hold            <= '0;
            self_reset_request <= 1'b0;
        end else if (wr_en) begin
            case (acc_offset)
                10'h002: scratch <= acc_wdata;
                10'h003: begin
                    sw_hold            <= acc_wdata[7:1];
                    self_reset_request <= acc_wdata[0];
                end
                default: ;
            endcase
        end
    end

    wire [17:0] sticky_set   = {evt_discard, evt_bad_command, evt_refused, evt_timeout};
    wire        write_sticky = wr_en && acc_offset == 10'h005;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)            sticky <= '0;
        else if (write_sticky) sticky <= (sticky & ~acc_wdata[17:0]) | sticky_set;
        else                   sticky <= sticky | sticky_set;
    end

    assign sticky_any = |sticky;

    // Counters clear while the domain is in reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) counter_clear <= 1'b1;
        else        counter_clear <= 1'b0;
    end

    reg_counters #(.COUNT(1)) u_counters (
        .clk         (clk),
        .clear       (counter_clear),
        .event_pulse (|evt_timeout),
        .value       (timeouts)
    );

    // A dropped partial request adds all of its bytes at once
    always_ff @(posedge clk) begin
        if (counter_clear) begin
            discard_seen <= '0;
            discards     <= '0;
        end else begin
            discard_seen <= evt_discard ? discard_bytes : 9'd0;
            discards     <= discards + 32'(discard_seen);
        end
    end

    // ---------------------------------------------------------------------
    // Reads
    // ---------------------------------------------------------------------

    always_comb begin
        acc_rdata = '0;
        acc_bad   = 1'b0;
        case (acc_offset)
            10'h000: begin acc_rdata = ID_VALUE;      acc_bad = acc_write; end
            10'h001: begin acc_rdata = VERSION_VALUE; acc_bad = acc_write; end
            10'h002: acc_rdata = scratch;
            10'h003: acc_rdata = {24'd0, sw_hold, 1'b0};
            10'h004: begin acc_rdata = {24'd0, domain_in_reset}; acc_bad = acc_write; end
            10'h005: acc_rdata = {14'd0, sticky};
            10'h006: begin acc_rdata = {24'd0, channel_clean}; acc_bad = acc_write; end
            10'h007: begin acc_rdata = timeouts[0];     acc_bad = acc_write; end
            10'h008: begin acc_rdata = discards;        acc_bad = acc_write; end
            10'h009: begin acc_rdata = RANGE_VALUE;     acc_bad = acc_write; end
            10'h00A: begin acc_rdata = TRACE_RING_BASE; acc_bad = acc_write; end
            10'h00B: begin acc_rdata = RING_END_VALUE;  acc_bad = acc_write; end
            10'h00C: begin acc_rdata = GAP_VALUE;       acc_bad = acc_write; end
            default: acc_bad = 1'b1;
        endcase
    end

endmodule
