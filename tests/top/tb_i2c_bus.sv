// ===========================================================================
// tb_i2c_bus.sv : pulled-up I2C bus of open-drain drivers
// ===========================================================================

`timescale 1ps / 1ps

module tb_i2c_bus #(
    parameter int DRIVERS = 3,
    parameter int RISE_PS = 0
) (
    input  logic [DRIVERS-1:0] scl_low,
    input  logic [DRIVERS-1:0] sda_low,
    input  logic               hold_scl_low,
    input  logic               hold_sda_low,
    output logic               scl,
    output logic               sda
);

    // A line falls at once and rises rise_ps after the last driver lets go,
    // as the pull-up charges the bus. An unknown driver counts as pulling
    // low, so an undriven port never shows a released line.
    longint rise_ps = RISE_PS;
    logic   scl_pulled, sda_pulled;
    int     scl_release = 0, sda_release = 0;

    assign scl_pulled = hold_scl_low === 1'b1 || (|scl_low) !== 1'b0;
    assign sda_pulled = hold_sda_low === 1'b1 || (|sda_low) !== 1'b0;

    // Clock line
    initial begin
        scl = 1'b1;
        forever begin
            scl_release++;
            if (scl_pulled)
                scl = 1'b0;
            else if (rise_ps <= 0)
                scl = 1'b1;
            else
                fork
                    automatic int release_index = scl_release;
                    begin
                        #(rise_ps);
                        if (release_index == scl_release)
                            scl = 1'b1;
                    end
                join_none
            @(scl_pulled);
        end
    end

    // Data line
    initial begin
        sda = 1'b1;
        forever begin
            sda_release++;
            if (sda_pulled)
                sda = 1'b0;
            else if (rise_ps <= 0)
                sda = 1'b1;
            else
                fork
                    automatic int release_index = sda_release;
                    begin
                        #(rise_ps);
                        if (release_index == sda_release)
                            sda = 1'b1;
                    end
                join_none
            @(sda_pulled);
        end
    end

endmodule
