// ===========================================================================
// tb_x_sensor.sv : triggered image sensor on its pins
// ===========================================================================

`timescale 1ps / 1ps

// The outputs change on the falling PCLK edge, so the FPGA samples them in
// the middle of their window on the rising edge. The line total is 5/4 of
// the width, as 1600 is of 1280 on the full-size sensor.
module tb_x_sensor #(
    parameter int EYE     = 0,
    parameter int WIDTH   = 128,
    parameter int HEIGHT  = 16,
    parameter int LATENCY = 64,
    parameter int FV_LEAD = 24,
    parameter int FV_TAIL = 24
) (
    input  logic       pclk,
    input  logic       trig,
    output logic [7:0] data,
    output logic       lv,
    output logic       fv
);

    localparam int LINE_TOTAL = WIDTH * 5 / 4;

    int  triggers = 0;
    int  frames   = 0;
    int  pixels   = 0;
    time last_fv_fall = 0;

    // Right image is the left one moved by four pixels
    function automatic logic [7:0] pixel(input int x, input int y);
        int u;

        u = x + 4 * EYE;
        return 8'((u * 37) ^ (y * 11) ^ ((u >> 3) * (y + 5)));
    endfunction

    task automatic send_frame();
        repeat (LATENCY) @(negedge pclk);
        fv = 1'b1;
        repeat (FV_LEAD) @(negedge pclk);

        for (int y = 0; y < HEIGHT; y++)
            for (int x = 0; x < LINE_TOTAL; x++) begin
                lv   = x < WIDTH;
                data = x < WIDTH ? pixel(x, y) : 8'h00;
                if (x < WIDTH)
                    pixels++;
                @(negedge pclk);
            end

        lv   = 1'b0;
        data = 8'h00;
        repeat (FV_TAIL) @(negedge pclk);
        fv = 1'b0;
        frames++;
        last_fv_fall = $time;
    endtask

    // Trigger through two flops, one frame for each rising edge that comes
    // while no frame is being sent
    logic [2:0] trig_sync = '0;

    initial begin
        data = 8'h00;
        lv   = 1'b0;
        fv   = 1'b0;
        forever begin
            @(posedge pclk);
            trig_sync = {trig_sync[1:0], trig === 1'b1};
            if (trig_sync[1] && !trig_sync[2]) begin
                triggers++;
                send_frame();
                trig_sync = {3{trig === 1'b1}};
            end
        end
    end

endmodule
