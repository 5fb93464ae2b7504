// ===========================================================================
// match_bank.sv : circular word buffer of the seeded matcher
// ===========================================================================

module match_bank #(
    parameter int  WORDS        = 32,
    localparam int ADDRESS_BITS = $clog2(WORDS)
) (
    input  logic                    clk,
    input  logic                    we,
    input  logic [ADDRESS_BITS-1:0] write_address,
    input  logic [29:0]             write_word,
    input  logic                    re,
    input  logic [ADDRESS_BITS-1:0] read_address,
    output logic [29:0]             read_word
);

    if (WORDS == 16) begin : g_16
        sram2p_16x30 u_ram (
            .WCLK (clk),
            .WE   (we),
            .WA   (write_address),
            .WD   (write_word),
            .RCLK (clk),
            .RE   (re),
            .RA   (read_address),
            .RD   (read_word)
        );
    end else if (WORDS == 32) begin : g_32
        sram2p_32x30 u_ram (
            .WCLK (clk),
            .WE   (we),
            .WA   (write_address),
            .WD   (write_word),
            .RCLK (clk),
            .RE   (re),
            .RA   (read_address),
            .RD   (read_word)
        );
    end else if (WORDS == 512) begin : g_512
        sram2p_512x30 u_ram (
            .WCLK (clk),
            .WE   (we),
            .WA   (write_address),
            .WD   (write_word),
            .RCLK (clk),
            .RE   (re),
            .RA   (read_address),
            .RD   (read_word)
        );
    end else begin : g_size_check
        $error("match_bank: no macro for %0d words", WORDS);
    end

endmodule
