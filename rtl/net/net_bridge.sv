// ===========================================================================
// net_bridge.sv : core output rows into tagged FIFO entries
// ===========================================================================

module net_bridge
    import net_pkg::*;
#(
    parameter int WIDTH = 1280
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        core_valid,
    input  logic [15:0] core_word,
    input  logic        core_row_start,
    input  logic [9:0]  core_row,
    input  logic        core_frame_end,
    input  logic [31:0] core_frame_count,
    input  logic        core_frame_abort,

    output logic        fifo_valid,
    input  logic        fifo_ready,
    output logic [35:0] fifo_data
);

    localparam int CW = $clog2(WIDTH + 1);

    initial begin
        if (WIDTH < 4 || WIDTH % 4 != 0)
            $fatal(1, "net_bridge: WIDTH %0d is not a multiple of 4", WIDTH);
    end

    logic [CW-1:0] word_index;
    logic          in_row;
    logic          row_live;
    logic          head_sent;
    logic          row_due;
    logic [9:0]    row_number;
    logic [15:0]   first_word;
    logic          pair_due;
    logic [31:0]   pair;
    logic          end_due;
    logic          end_flag;
    logic          abort_due;
    logic          restart_due;

    // ---------------------------------------------------------------------
    // Row words
    // ---------------------------------------------------------------------

    wire          start = core_valid && core_row_start;
    wire          take  = core_valid && (core_row_start || in_row);
    wire [CW-1:0] index = start ? '0 : word_index;

    // ---------------------------------------------------------------------
    // Entry selection, one write a cycle
    // ---------------------------------------------------------------------

    wire sel_head    = start;
    wire sel_row     = !sel_head && row_due;
    wire sel_pair    = !sel_head && !row_due && pair_due;
    wire sel_control = !sel_head && !row_due && !pair_due;
    wire sel_restart = sel_control && restart_due;
    wire sel_end     = sel_control && !restart_due && end_due;
    wire sel_abort   = sel_control && !restart_due && !end_due && abort_due;

    always_comb begin
        fifo_valid = 1'b1;
        if (sel_head)         fifo_data = {ENTRY_HEAD, core_frame_count};
        else if (sel_row)     fifo_data = {ENTRY_ROW, 22'b0, row_number};
        else if (sel_pair)    fifo_data = {ENTRY_PIXELS, pair};
        else if (sel_restart) fifo_data = {ENTRY_RESTART, 32'b0};
        else if (sel_end)     fifo_data = {ENTRY_END, 31'b0, end_flag};
        else if (sel_abort)   fifo_data = {ENTRY_ABORT, 32'b0};
        else begin
            fifo_valid = 1'b0;
            fifo_data  = '0;
        end
    end

    // Row entries cannot wait, so the first refused one ends the record
    wire refused   = (sel_row || sel_pair) && !fifo_ready;
    wire live_next = start ? fifo_ready : (row_live && !refused);
    wire head_next = start ? fifo_ready : head_sent;

    // ---------------------------------------------------------------------
    // State
    // ---------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index  <= '0;
            in_row      <= 1'b0;
            row_live    <= 1'b0;
            head_sent   <= 1'b0;
            row_due     <= 1'b0;
            row_number  <= '0;
            first_word  <= '0;
            pair_due    <= 1'b0;
            pair        <= '0;
            end_due     <= 1'b0;
            end_flag    <= 1'b0;
            abort_due   <= 1'b0;
            restart_due <= 1'b1;
        end else begin
            row_live  <= live_next;
            head_sent <= head_next;
            row_due   <= start && fifo_ready;
            pair_due  <= take && index[0] && live_next;

            // Waiting entries
            if (sel_restart && fifo_ready) restart_due <= 1'b0;
            if (sel_end && fifo_ready)     end_due     <= 1'b0;
            if (sel_abort && fifo_ready)   abort_due   <= 1'b0;

            if (start) row_number <= core_row;

            // Pixel pairs and row end
            if (take) begin
                word_index <= index + 1'b1;
                in_row     <= index != CW'(WIDTH - 1);
                if (!index[0]) first_word <= core_word;
                else           pair       <= {core_word, first_word};
                if (index == CW'(WIDTH - 1)) begin
                    end_due  <= head_next;
                    end_flag <= core_frame_end;
                end
            end

            // The row in progress ends with the abort, and its record is
            // left without an END entry.
            if (core_frame_abort) begin
                abort_due   <= 1'b1;
                in_row      <= 1'b0;
                row_live    <= 1'b0;
                head_sent   <= 1'b0;
            end
        end
    end

endmodule
