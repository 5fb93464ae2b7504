// ===========================================================================
// match_cost.sv : pipelined rank and census matching cost
// ===========================================================================

module match_cost (
    input  logic        clk,
    input  logic [29:0] own,
    input  logic [29:0] other,
    input  logic        off,
    output logic [5:0]  cost
);

    localparam logic [5:0] COST_OFF = 6'd63;

    // ------------------------------------------------------------------------
    // Census bits in threes and rank difference
    // ------------------------------------------------------------------------

    logic [1:0] triple [8];
    logic [6:0] rank_difference;
    logic       off_1;

    always_ff @(posedge clk) begin
        for (int t = 0; t < 8; t++)
            triple[t] <= 2'(own[3*t] ^ other[3*t]) + 2'(own[3*t+1] ^ other[3*t+1]) +
                         2'(own[3*t+2] ^ other[3*t+2]);
        rank_difference <= {1'b0, own[29:24]} - {1'b0, other[29:24]};
        off_1           <= off;
    end

    // ------------------------------------------------------------------------
    // Two half counts and the rank term
    // ------------------------------------------------------------------------

    // A negative difference D is taken as ~D >> 1 plus a carry of one when D
    // is even, which is |D| >> 1 without a second subtractor.
    logic [3:0] half_count [2];
    logic [4:0] rank_term;
    logic       rank_carry;
    logic       off_2;

    always_ff @(posedge clk) begin
        for (int h = 0; h < 2; h++)
            half_count[h] <= 4'(triple[4*h]) + 4'(triple[4*h+1]) + 4'(triple[4*h+2]) + 4'(triple[4*h+3]);
        rank_term  <= rank_difference[6] ? ~rank_difference[5:1] : rank_difference[5:1];
        rank_carry <= rank_difference[6] && !rank_difference[0];
        off_2      <= off_1;
    end

    // ------------------------------------------------------------------------
    // Sum
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        cost <= off_2 ? COST_OFF
                      : 6'(half_count[0]) + 6'(half_count[1]) + 6'(rank_term) + 6'(rank_carry);
    end

endmodule
