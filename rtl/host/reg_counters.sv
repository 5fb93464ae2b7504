// ===========================================================================
// reg_counters.sv : wrapping event counters of a register file
// ===========================================================================

module reg_counters #(
    parameter int COUNT = 1
) (
    input  logic             clk,
    input  logic             clear,
    input  logic [COUNT-1:0] event_pulse,
    output logic [31:0]      value [COUNT]
);

    // The clear is synchronous, so that it maps onto the flop's own reset
    // input and costs no LUT. The register file holds clear high while its
    // domain is in reset, which lasts at least two clock edges.
    // Events are registered first, so that the decode logic of the source
    // unit and the carry chain of the counter never share one cycle. A count
    // therefore lags its event by one cycle, and a flag that is reported
    // together with the count must take the same register stage.
    logic [COUNT-1:0] event_seen;

    always_ff @(posedge clk) begin
        event_seen <= clear ? '0 : event_pulse;
        for (int i = 0; i < COUNT; i++) begin
            if (clear) value[i] <= '0;
            else       value[i] <= value[i] + {31'd0, event_seen[i]};
        end
    end

endmodule
