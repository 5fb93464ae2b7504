// ===========================================================================
// match_argmin.sv : pipelined argmin tree, ties to the lower input
// ===========================================================================

module match_argmin #(
    parameter int COUNT            = 16,
    parameter int KEY_BITS         = 6,
    parameter int TAG_BITS         = 4,
    parameter int LEVELS_PER_STAGE = 2,
    parameter bit TAG_BREAKS_TIES  = 1'b0
) (
    input  logic                         clk,
    input  logic [COUNT*KEY_BITS-1:0]    keys,
    input  logic [COUNT*TAG_BITS-1:0]    tags,
    output logic [KEY_BITS-1:0]          key,
    output logic [TAG_BITS-1:0]          tag
);

    localparam int LEVELS = $clog2(COUNT);

    function automatic int nodes(input int level);
        int n = COUNT;
        for (int l = 0; l < level; l++)
            n = (n + 1) / 2;
        return n;
    endfunction

    if (COUNT < 2) begin : g_count_check
        $error("match_argmin: COUNT must be at least 2");
    end

    // ------------------------------------------------------------------------
    // Levels
    // ------------------------------------------------------------------------

    // A right input wins only when its key is strictly lower, so equal keys
    // keep the input with the lower index, or the lower tag when tags break
    // ties.
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        localparam int NODES = nodes(level);

        logic [KEY_BITS-1:0] node_key [NODES];
        logic [TAG_BITS-1:0] node_tag [NODES];

        if (level == 0) begin : g_leaves
            for (genvar n = 0; n < NODES; n++) begin : g_leaf
                assign node_key[n] = keys[n*KEY_BITS +: KEY_BITS];
                assign node_tag[n] = tags[n*TAG_BITS +: TAG_BITS];
            end
        end else begin : g_nodes
            localparam int  BELOW    = nodes(level - 1);
            localparam bit  REGISTER = (level % LEVELS_PER_STAGE == 0) || (level == LEVELS);

            for (genvar n = 0; n < NODES; n++) begin : g_node
                logic [KEY_BITS-1:0] next_key;
                logic [TAG_BITS-1:0] next_tag;

                if (2*n + 1 < BELOW) begin : g_pair
                    logic right_wins;

                    if (TAG_BREAKS_TIES) begin : g_by_tag
                        assign right_wins = {g_level[level-1].node_key[2*n+1], g_level[level-1].node_tag[2*n+1]} <
                                            {g_level[level-1].node_key[2*n],   g_level[level-1].node_tag[2*n]};
                    end else begin : g_by_index
                        assign right_wins = g_level[level-1].node_key[2*n+1] < g_level[level-1].node_key[2*n];
                    end
                    assign next_key   = right_wins ? g_level[level-1].node_key[2*n+1] : g_level[level-1].node_key[2*n];
                    assign next_tag   = right_wins ? g_level[level-1].node_tag[2*n+1] : g_level[level-1].node_tag[2*n];
                end else begin : g_single
                    assign next_key = g_level[level-1].node_key[2*n];
                    assign next_tag = g_level[level-1].node_tag[2*n];
                end

                if (REGISTER) begin : g_register
                    always_ff @(posedge clk) begin
                        node_key[n] <= next_key;
                        node_tag[n] <= next_tag;
                    end
                end else begin : g_wire
                    assign node_key[n] = next_key;
                    assign node_tag[n] = next_tag;
                end
            end
        end
    end

    assign key = g_level[LEVELS].node_key[0];
    assign tag = g_level[LEVELS].node_tag[0];

endmodule
