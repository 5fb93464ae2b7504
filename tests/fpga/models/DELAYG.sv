// ===========================================================================
// DELAYG.sv : ECP5 fixed input delay model
// ===========================================================================

`timescale 1ps / 1ps

// TAP_PS is the assumed tap delay of section 7.4 of the interface document.
// Every mode other than USER_DEFINED passes the input straight through.
module DELAYG #(
    parameter string DEL_MODE  = "USER_DEFINED",
    parameter int    DEL_VALUE = 0,
    parameter int    TAP_PS    = 25
) (
    input  logic A,
    output logic Z
);

    localparam int DELAY_PS = DEL_MODE == "USER_DEFINED" ? DEL_VALUE * TAP_PS : 0;

    initial
        if (DEL_VALUE < 0 || DEL_VALUE > 127)
            $error("DELAYG: DEL_VALUE %0d outside 0 to 127", DEL_VALUE);

    // Transport delay, so that a pulse shorter than the delay still passes
    always @(A)
        Z <= #(DELAY_PS) A;

endmodule
