// ===========================================================================
// mdio_tb.sv : MDIO PHY model against a bit-banged management master
// ===========================================================================

`timescale 1ps / 1ps

module mdio_tb;

    localparam int CHECK_PERIOD     = 0;
    localparam int CHECK_HIGH       = 1;
    localparam int CHECK_LOW        = 2;
    localparam int CHECK_SETUP      = 3;
    localparam int CHECK_HOLD       = 4;
    localparam int CHECK_PREAMBLE   = 5;
    localparam int CHECK_CONTENTION = 6;
    localparam int CHECK_RESET      = 7;
    localparam int CHECK_FORMAT     = 8;

    localparam logic [4:0] PHY = 5'd1;

    // -----------------------------------------------------------------------
    // PHY
    // -----------------------------------------------------------------------

    logic        mdc = 1'b0, mdio_out = 1'b1, mdio_oe = 1'b0;
    logic        rst_n = 1'b1, present = 1'b1;
    logic        mdio;
    int          frames, violations;
    logic [15:0] fired;

    tb_mdio_phy #(.PHY_ADDRESS(PHY)) u_phy (
        .mdc        (mdc),
        .mdio_out   (mdio_out),
        .mdio_oe    (mdio_oe),
        .rst_n      (rst_n),
        .present    (present),
        .mdio       (mdio),
        .frames     (frames),
        .violations (violations),
        .fired      (fired)
    );

    // -----------------------------------------------------------------------
    // Bit-banged master
    // -----------------------------------------------------------------------

    longint high_ps = 200000, low_ps = 200000, hold_ps = 100000;
    bit     mdc_run = 1'b0;
    bit     open_drain = 1'b0;
    bit     drive_read = 1'b0;     // keeps driving ones through a read
    int     preamble = 32;
    logic [1:0] write_turnaround = 2'b10;
    int     failures = 0;

    initial forever begin
        wait (mdc_run);
        mdc = 1'b1;
        #(high_ps);
        mdc = 1'b0;
        #(low_ps);
    end

    task automatic fail(input string message);
        failures++;
        $display("ERROR %0t ps: %s", $time, message);
    endtask

    task automatic put(input logic enable, input logic value);
        if (open_drain) begin
            mdio_oe  = enable && !value;
            mdio_out = 1'b0;
        end else begin
            mdio_oe  = enable;
            mdio_out = value;
        end
    endtask

    // One frame with the opcode given, the read data from the rises of the
    // data bits, and the turnaround's second bit as the line showed it
    task automatic frame(input logic [1:0] opcode, input logic [4:0] phy, input logic [4:0] register,
                         input logic [15:0] value, output logic [15:0] data, output logic turnaround);
        logic [1:0] bits [$];
        logic       samples [$];
        bit         read;

        read = opcode == 2'b10;
        for (int i = 0; i < preamble; i++)
            bits.push_back(2'b11);
        bits.push_back(2'b10);
        bits.push_back(2'b11);
        bits.push_back({1'b1, opcode[1]});
        bits.push_back({1'b1, opcode[0]});
        for (int i = 4; i >= 0; i--)
            bits.push_back({1'b1, phy[i]});
        for (int i = 4; i >= 0; i--)
            bits.push_back({1'b1, register[i]});
        if (read) begin
            for (int i = 0; i < 18; i++)
                bits.push_back({drive_read, 1'b1});
        end else begin
            bits.push_back({1'b1, write_turnaround[1]});
            bits.push_back({1'b1, write_turnaround[0]});
            for (int i = 15; i >= 0; i--)
                bits.push_back({1'b1, value[i]});
        end

        put(bits[0][1], bits[0][0]);
        #(low_ps);
        mdc_run = 1'b1;
        for (int i = 1; i <= bits.size(); i++) begin
            @(posedge mdc);
            samples.push_back(mdio);
            if (i == bits.size())
                mdc_run = 1'b0;
            #(hold_ps);
            if (i < bits.size())
                put(bits[i][1], bits[i][0]);
            else
                put(1'b0, 1'b1);
        end
        #(high_ps + low_ps);

        data = '0;
        turnaround = 1'bx;
        if (read) begin
            turnaround = samples[preamble + 15];
            for (int i = 0; i < 16; i++)
                data[15 - i] = samples[preamble + 16 + i];
        end
    endtask

    task automatic read(input logic [4:0] phy, input logic [4:0] register, output logic [15:0] data,
                        output logic turnaround);
        frame(2'b10, phy, register, '0, data, turnaround);
    endtask

    task automatic write(input logic [4:0] phy, input logic [4:0] register, input logic [15:0] value);
        logic [15:0] data;
        logic        turnaround;

        frame(2'b01, phy, register, value, data, turnaround);
    endtask

    task automatic expect_read(input logic [4:0] phy, input logic [4:0] register, input logic [15:0] expected,
                               input logic turnaround_expected, input string what);
        logic [15:0] data;
        logic        turnaround;

        read(phy, register, data, turnaround);
        if (data !== expected || turnaround !== turnaround_expected)
            fail($sformatf("%s: PHY %0d register %0d reads 0x%04x turnaround %b, expected 0x%04x and %b", what,
                           phy, register, data, turnaround, expected, turnaround_expected));
    endtask

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------

    int violations_before;

    function automatic void begin_case();
        u_phy.clear_fired();
        violations_before = violations;
        high_ps    = 200000;
        low_ps     = 200000;
        hold_ps    = 100000;
        open_drain = 1'b0;
        drive_read = 1'b0;
        preamble   = 32;
        write_turnaround = 2'b10;
    endfunction

    task automatic expect_fired(input logic [15:0] expected, input string what);
        #1000000;
        if (fired !== expected)
            fail($sformatf("%s: checks fired 0x%04x, expected 0x%04x", what, fired, expected));
        else if (expected != 0)
            $display("bad case %s: flagged, 0x%04x, %0d violations", what, fired, violations - violations_before);
        else
            $display("good case %s: no violation", what);
    endtask

    int          frames_before;
    logic [15:0] bad_data;
    logic        bad_turnaround;

    initial begin
        #1000000;

        // Reset values, identifier and link status at 2.5 MHz
        begin_case();
        expect_read(PHY, 0, 16'h1140, 1'b0, "control");
        expect_read(PHY, 1, 16'h796D, 1'b0, "status with link");
        expect_read(PHY, 2, 16'h001C, 1'b0, "identifier 1");
        expect_read(PHY, 3, 16'hC916, 1'b0, "identifier 2");
        u_phy.link_up = 1'b0;
        expect_read(PHY, 1, 16'h7949, 1'b0, "status without link");
        u_phy.link_up = 1'b1;
        expect_fired('0, "reset values at 2.5 MHz");

        // Writes and read-back, a read-only register, soft reset
        begin_case();
        write(PHY, 4, 16'h0DE1);
        write(PHY, 9, 16'h0200);
        write(PHY, 2, 16'h1234);
        expect_read(PHY, 4, 16'h0DE1, 1'b0, "advertisement written");
        expect_read(PHY, 9, 16'h0200, 1'b0, "1000BASE-T control written");
        expect_read(PHY, 2, 16'h001C, 1'b0, "identifier after a write");
        write(PHY, 0, 16'h8000);
        expect_read(PHY, 0, 16'h1140, 1'b0, "control after soft reset");
        expect_read(PHY, 4, 16'h01E1, 1'b0, "advertisement after soft reset");
        expect_fired('0, "writes and soft reset");

        // Slow clock and an open-drain master
        begin_case();
        high_ps    = 500000;
        low_ps     = 500000;
        hold_ps    = 250000;
        open_drain = 1'b1;
        write(PHY, 4, 16'h0061);
        expect_read(PHY, 4, 16'h0061, 1'b0, "open drain at 1 MHz");
        expect_fired('0, "open drain at 1 MHz");

        // Other address and absent PHY read as the pull-up
        begin_case();
        frames_before = frames;
        expect_read(5'd5, 0, 16'hFFFF, 1'b1, "other address");
        write(5'd5, 4, 16'h0000);
        present = 1'b0;
        expect_read(PHY, 0, 16'hFFFF, 1'b1, "absent PHY");
        write(PHY, 4, 16'h0000);
        present = 1'b1;
        expect_read(PHY, 4, 16'h0061, 1'b0, "present again");
        if (frames - frames_before != 1 || u_phy.ignored < 4)
            fail($sformatf("%0d frames answered and %0d ignored", frames - frames_before, u_phy.ignored));
        expect_fired('0, "other address and absent PHY");

        // Registers return to their reset values while phy_rst_n is low
        begin_case();
        rst_n = 1'b0;
        #1000000;
        rst_n = 1'b1;
        #1000000;
        expect_read(PHY, 4, 16'h01E1, 1'b0, "advertisement after phy_rst_n");
        expect_fired('0, "phy_rst_n pulse");

        // -------------------------------------------------------------------
        // Bad cases, each must be flagged
        // -------------------------------------------------------------------

        begin_case();
        high_ps = 180000;
        low_ps  = 180000;
        expect_read(PHY, 0, 16'h1140, 1'b0, "MDC at 2.78 MHz");
        expect_fired(16'(1 << CHECK_PERIOD), "MDC period of 360 ns");

        begin_case();
        high_ps = 140000;
        low_ps  = 300000;
        write(PHY, 4, 16'h01E1);
        expect_fired(16'(1 << CHECK_HIGH), "MDC high for 140 ns");

        begin_case();
        high_ps = 300000;
        low_ps  = 140000;
        hold_ps = 50000;
        write(PHY, 4, 16'h01E1);
        expect_fired(16'(1 << CHECK_LOW), "MDC low for 140 ns");

        begin_case();
        hold_ps = 395000;
        write(PHY, 4, 16'h01E1);
        expect_fired(16'(1 << CHECK_SETUP), "MDIO setup of 5 ns");

        begin_case();
        hold_ps = 5000;
        write(PHY, 4, 16'h01E1);
        expect_fired(16'(1 << CHECK_HOLD), "MDIO hold of 5 ns");

        begin_case();
        preamble = 31;
        write(PHY, 4, 16'h01E1);
        expect_fired(16'(1 << CHECK_PREAMBLE), "preamble of 31 bits");

        begin_case();
        drive_read = 1'b1;
        expect_read(PHY, 0, 16'h1140, 1'b0, "master driving ones in a read");
        expect_fired(16'(1 << CHECK_CONTENTION), "master driving through a read");

        begin_case();
        rst_n = 1'b0;
        #1000000;
        write(PHY, 4, 16'h0001);
        expect_read(PHY, 0, 16'hFFFF, 1'b1, "read in reset");
        rst_n = 1'b1;
        #1000000;
        expect_read(PHY, 4, 16'h01E1, 1'b0, "write in reset ignored");
        expect_fired(16'(1 << CHECK_RESET), "frames while phy_rst_n is low");

        begin_case();
        write_turnaround = 2'b11;
        write(PHY, 4, 16'h0001);
        frame(2'b00, PHY, 4, 16'h0001, bad_data, bad_turnaround);
        expect_fired(16'(1 << CHECK_FORMAT), "write turnaround 11 and operation 00");

        // The port works again after the bad cases
        begin_case();
        expect_read(PHY, 3, 16'hC916, 1'b0, "identifier at the end");
        expect_fired('0, "after the bad cases");

        $display("mdio_tb: %0d frames answered, %0d reads, %0d writes, %0d ignored, %0d violations raised on purpose, %0d failures",
                 frames, u_phy.reads, u_phy.writes, u_phy.ignored, violations, failures);
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL %0d", failures);
        $finish;
    end

endmodule
