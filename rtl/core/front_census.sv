// ===========================================================================
// front_census.sv : rank and sparse census of one window
// ===========================================================================

module front_census (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [391:0] window,    // pixel (dx, dy) at 8 * (7 * (dy + 3) + dx + 3)
    output logic [29:0]  word
);

    localparam int CENTRE = 24;

    // ------------------------------------------------------------------------
    // Neighbour compares
    // ------------------------------------------------------------------------

    logic [7:0]  centre;
    logic [47:0] less;

    assign centre = window[8*CENTRE +: 8];

    always_ff @(posedge clk) begin
        for (int n = 0; n < 49; n++) begin
            if (n < CENTRE)
                less[n] <= window[8*n +: 8] < centre;
            else if (n > CENTRE)
                less[n-1] <= window[8*n +: 8] < centre;
        end
    end

    // ------------------------------------------------------------------------
    // Census bits and partial counts
    // ------------------------------------------------------------------------

    logic [23:0] census;
    logic [2:0]  partial [8];

    always_ff @(posedge clk) begin
        int bit_index;
        bit_index = 0;
        for (int n = 0; n < 49; n++) begin
            if (n != CENTRE && ((n % 7) + (n / 7)) % 2 == 0) begin
                census[bit_index] <= (n < CENTRE) ? !less[n] : !less[n-1];
                bit_index++;
            end
        end

        for (int group = 0; group < 8; group++) begin
            logic [2:0] count;
            count = 3'd0;
            for (int k = 0; k < 6; k++)
                count = count + {2'b00, less[6*group + k]};
            partial[group] <= count;
        end
    end

    // ------------------------------------------------------------------------
    // Rank sum and word
    // ------------------------------------------------------------------------

    logic [3:0] pair_sum [4];
    logic [4:0] quad_sum [2];

    always_comb begin
        for (int k = 0; k < 4; k++)
            pair_sum[k] = {1'b0, partial[2*k]} + {1'b0, partial[2*k+1]};
        for (int k = 0; k < 2; k++)
            quad_sum[k] = {1'b0, pair_sum[2*k]} + {1'b0, pair_sum[2*k+1]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            word <= '0;
        else
            word <= {{1'b0, quad_sum[0]} + {1'b0, quad_sum[1]}, census};
    end

endmodule
