// ===========================================================================
// cdc_fifo_ram.sv : SRAM macro selection for the async FIFOs
// ===========================================================================

module cdc_fifo_ram #(
    parameter int DEPTH = 512,
    parameter int WIDTH = 36
) (
    input  logic                     wclk,
    input  logic                     w_en,
    input  logic [$clog2(DEPTH)-1:0] w_addr,
    input  logic [WIDTH-1:0]         w_data,
    input  logic                     rclk,
    input  logic                     r_en,
    input  logic [$clog2(DEPTH)-1:0] r_addr,
    output logic [WIDTH-1:0]         r_data
);

    // One branch per macro of the macro list
    generate
        if (DEPTH == 512 && WIDTH == 36) begin : g_512x36
            sram2p_512x36 u_macro (
                .WCLK (wclk), .WE (w_en), .WA (w_addr), .WD (w_data),
                .RCLK (rclk), .RE (r_en), .RA (r_addr), .RD (r_data)
            );
        end else if (DEPTH == 512 && WIDTH == 32) begin : g_512x32
            sram2p_512x32 u_macro (
                .WCLK (wclk), .WE (w_en), .WA (w_addr), .WD (w_data),
                .RCLK (rclk), .RE (r_en), .RA (r_addr), .RD (r_data)
            );
        end else if (DEPTH == 4096 && WIDTH == 16) begin : g_4096x16
            sram2p_4096x16 u_macro (
                .WCLK (wclk), .WE (w_en), .WA (w_addr), .WD (w_data),
                .RCLK (rclk), .RE (r_en), .RA (r_addr), .RD (r_data)
            );
        end else begin : g_none
            initial $fatal(1, "cdc_fifo_ram: no macro sram2p_%0dx%0d", DEPTH, WIDTH);
        end
    endgenerate

endmodule
