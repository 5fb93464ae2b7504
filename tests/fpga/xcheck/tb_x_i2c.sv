// ===========================================================================
// tb_x_i2c.sv : I2C slave that acknowledges and records writes
// ===========================================================================

`timescale 1ps / 1ps

// Acknowledges its address with the write bit and every byte after it, and
// keeps the bytes of the last transfer. Reads are not answered.
module tb_x_i2c #(
    parameter logic [6:0] ADDRESS = 7'h10
) (
    input  wire  scl,
    input  wire  sda,
    output logic sda_low
);

    int         starts = 0;
    int         stops  = 0;
    int         count  = 0;
    logic [7:0] bytes [16];

    int         bit_count = 0;
    logic [7:0] shift;
    bit         active    = 1'b0;
    bit         addressed = 1'b0;

    initial sda_low = 1'b0;

    // START and repeated START
    always @(negedge sda)
        if (scl === 1'b1) begin
            starts++;
            active    = 1'b1;
            addressed = 1'b0;
            bit_count = 0;
            count     = 0;
        end

    always @(posedge sda)
        if (scl === 1'b1 && active) begin
            stops++;
            active = 1'b0;
        end

    always @(posedge scl)
        if (active) begin
            if (bit_count < 8)
                shift = {shift[6:0], sda === 1'b1};
            bit_count++;
        end

    // Acknowledge in the ninth clock, released when it falls
    always @(negedge scl)
        if (active) begin
            if (bit_count == 8) begin
                if (count == 0)
                    addressed = shift == {ADDRESS, 1'b0};
                if (addressed) begin
                    if (count < 16)
                        bytes[count] = shift;
                    count++;
                    sda_low = 1'b1;
                end
            end else if (bit_count == 9) begin
                sda_low   = 1'b0;
                bit_count = 0;
            end
        end

endmodule
