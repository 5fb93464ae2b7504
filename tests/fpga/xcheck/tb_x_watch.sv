// ===========================================================================
// tb_x_watch.sv : unknown or floating value on a pin group
// ===========================================================================

`timescale 1ps / 1ps

// The value is judged 1 ps after every change of the value, the condition
// or the arming, when the time step of the change has settled, so that the
// order of updates within a step cannot report a value that never holds.
module tb_x_watch #(
    parameter        NAME  = "pin",
    parameter int    WIDTH = 1
) (
    input logic             armed,
    input logic             care,
    input logic [WIDTH-1:0] value
);

    int samples = 0;
    int errors  = 0;

    always @(value or care or armed) begin
        #1;
        if (armed === 1'b1 && care !== 1'b0) begin
            samples++;
            if (^value === 1'bx || care === 1'bx) begin
                errors++;
                if (errors <= 3)
                    $display("ERROR: %0t ps: %0s is %b%0s", $time, NAME, value,
                             care === 1'bx ? " and its condition is unknown" : "");
            end
        end
    end

endmodule
