// ===========================================================================
// match_rows.sv : disparity rows, one macro per row slot
// ===========================================================================

module match_rows #(
    parameter int  WORDS       = 320,
    parameter int  ROWS        = 4,
    localparam int COLUMN_BITS = $clog2(WORDS)
) (
    input  logic                   wclk,
    input  logic                   we,
    input  logic [1:0]             write_slot,
    input  logic [COLUMN_BITS-1:0] write_column,
    input  logic [8:0]             write_disparity,

    input  logic                   rclk,
    input  logic [ROWS-1:0]        re,
    input  logic [COLUMN_BITS-1:0] read_column,
    output logic [8:0]             read_disparity [ROWS]
);

    if (ROWS < 3 || ROWS > 4) begin : g_rows_check
        $error("match_rows: ROWS must be 3 or 4, not %0d", ROWS);
    end

    for (genvar s = 0; s < ROWS; s++) begin : g_row
        logic row_we;

        assign row_we = we && write_slot == 2'(s);

        if (WORDS == 320) begin : g_320
            sram2p_320x9 u_ram (
                .WCLK (wclk),
                .WE   (row_we),
                .WA   (write_column),
                .WD   (write_disparity),
                .RCLK (rclk),
                .RE   (re[s]),
                .RA   (read_column),
                .RD   (read_disparity[s])
            );
        end else if (WORDS == 640) begin : g_640
            sram2p_640x9 u_ram (
                .WCLK (wclk),
                .WE   (row_we),
                .WA   (write_column),
                .WD   (write_disparity),
                .RCLK (rclk),
                .RE   (re[s]),
                .RA   (read_column),
                .RD   (read_disparity[s])
            );
        end else if (WORDS == 1280) begin : g_1280
            sram2p_1280x9 u_ram (
                .WCLK (wclk),
                .WE   (row_we),
                .WA   (write_column),
                .WD   (write_disparity),
                .RCLK (rclk),
                .RE   (re[s]),
                .RA   (read_column),
                .RD   (read_disparity[s])
            );
        end else begin : g_size_check
            $error("match_rows: no macro for %0d words", WORDS);
        end
    end

endmodule
