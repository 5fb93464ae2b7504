// ===========================================================================
// i2c_tb.sv : I2C bus and sensor models against a bit-banged master
// ===========================================================================

`timescale 1ps / 1ps

module i2c_tb;

    localparam int CHECK_TLOW       = 0;
    localparam int CHECK_THIGH      = 1;
    localparam int CHECK_TSU_STA    = 2;
    localparam int CHECK_THD_STA    = 3;
    localparam int CHECK_TSU_DAT    = 4;
    localparam int CHECK_THD_DAT    = 5;
    localparam int CHECK_TSU_STO    = 6;
    localparam int CHECK_TBUF       = 7;
    localparam int CHECK_PERIOD     = 8;
    localparam int CHECK_SDA_HIGH   = 9;
    localparam int CHECK_STRETCH    = 10;
    localparam int CHECK_CONTENTION = 11;
    localparam int CHECK_MODE       = 12;

    localparam logic [6:0] LEFT  = 7'h10;
    localparam logic [6:0] RIGHT = 7'h36;

    // -----------------------------------------------------------------------
    // Bus and sensors
    // -----------------------------------------------------------------------

    logic        master_scl_low = 1'b0, master_sda_low = 1'b0;
    logic        hold_scl = 1'b0, hold_sda = 1'b0;
    logic        scl, sda;
    logic [1:0]  sensor_scl_low, sensor_sda_low;
    int          mode_khz = 100;
    int          transactions [2];
    int          violations [2];
    logic [15:0] fired [2];

    tb_i2c_bus #(.DRIVERS(3)) u_bus (
        .scl_low      ({sensor_scl_low, master_scl_low}),
        .sda_low      ({sensor_sda_low, master_sda_low}),
        .hold_scl_low (hold_scl),
        .hold_sda_low (hold_sda),
        .scl          (scl),
        .sda          (sda)
    );

    tb_i2c_sensor #(.ADDRESS(LEFT), .CHIP_ID(16'h0219), .NAME("left sensor")) u_left (
        .scl          (scl),
        .sda          (sda),
        .scl_low      (sensor_scl_low[0]),
        .sda_low      (sensor_sda_low[0]),
        .mode_khz     (mode_khz),
        .transactions (transactions[0]),
        .violations   (violations[0]),
        .fired        (fired[0])
    );

    tb_i2c_sensor #(.ADDRESS(RIGHT), .CHIP_ID(16'h5640), .NAME("right sensor")) u_right (
        .scl          (scl),
        .sda          (sda),
        .scl_low      (sensor_scl_low[1]),
        .sda_low      (sensor_sda_low[1]),
        .mode_khz     (mode_khz),
        .transactions (transactions[1]),
        .violations   (violations[1]),
        .fired        (fired[1])
    );

    // -----------------------------------------------------------------------
    // Bit-banged master
    // -----------------------------------------------------------------------

    // Phase lengths in ps, set by the mode and bent by the bad cases
    longint low_ps, high_ps, hold_ps, su_sta_ps, hd_sta_ps, su_sto_ps, buf_ps;
    bit     wait_stretch = 1'b1;
    int     glitch_bit = -1;       // bit of the next byte whose SDA flips while SCL is high
    int     late_bit = -1;         // bit of the next byte set 100 ns before the rise
    int     pull_bit = -1;         // bit of the next read byte pulled low by the master
    int     failures = 0;

    // The bus is left idle for 5 us, the longest bus free time
    task automatic set_mode(input int khz);
        #5000000;
        mode_khz = khz;
        if (khz == 400) begin
            low_ps    = 1400000;
            high_ps   = 1100000;
            hold_ps   = 200000;
            su_sta_ps = 700000;
            hd_sta_ps = 700000;
            su_sto_ps = 700000;
            buf_ps    = 1400000;
        end else begin
            low_ps    = 5000000;
            high_ps   = 5000000;
            hold_ps   = 300000;
            su_sta_ps = 5000000;
            hd_sta_ps = 5000000;
            su_sto_ps = 5000000;
            buf_ps    = 5000000;
        end
    endtask

    task automatic fail(input string message);
        failures++;
        $display("ERROR %0t ps: %s", $time, message);
    endtask

    // A master that waits counts SCL high from the moment it sees the line
    // high, so a stretching sensor delays the rest of the bit. Bit index counts from 0 at the MSB, the ACK is bit 8
    task automatic send_bit(input logic value, input int index);
        #(hold_ps);
        if (index == late_bit) begin
            #(low_ps - hold_ps - 100000);
            master_sda_low = !value;
            #100000;
        end else begin
            master_sda_low = !value;
            #(low_ps - hold_ps);
        end
        master_scl_low = 1'b0;
        if (wait_stretch)
            wait (scl === 1'b1);
        if (index == glitch_bit) begin
            #(high_ps / 2);
            master_sda_low = value;
            #(high_ps - high_ps / 2);
        end else begin
            #(high_ps);
        end
        master_scl_low = 1'b1;
    endtask

    task automatic receive_bit(output logic value, input int index);
        #(hold_ps);
        master_sda_low = index == pull_bit;
        #(low_ps - hold_ps);
        master_scl_low = 1'b0;
        if (wait_stretch)
            wait (scl === 1'b1);
        #(high_ps / 2);
        value = sda;
        #(high_ps - high_ps / 2);
        master_scl_low = 1'b1;
    endtask

    task automatic start();
        if (master_scl_low) begin
            #(hold_ps);
            master_sda_low = 1'b0;
            #(low_ps - hold_ps);
            master_scl_low = 1'b0;
            wait (scl === 1'b1);
            #(su_sta_ps);
        end
        master_sda_low = 1'b1;
        #(hd_sta_ps);
        master_scl_low = 1'b1;
    endtask

    task automatic stop();
        #(hold_ps);
        master_sda_low = 1'b1;
        #(low_ps - hold_ps);
        master_scl_low = 1'b0;
        wait (scl === 1'b1);
        #(su_sto_ps);
        master_sda_low = 1'b0;
        wait (sda === 1'b1);
        #(buf_ps);
    endtask

    task automatic write_byte(input logic [7:0] value, output bit ack);
        logic line;

        for (int i = 0; i < 8; i++)
            send_bit(value[7 - i], i);
        receive_bit(line, 8);
        ack = !line;
        glitch_bit = -1;
        late_bit   = -1;
    endtask

    // Nine clocks with SDA released and a STOP free a sensor caught inside
    // a byte
    task automatic recover();
        for (int i = 0; i < 9; i++) begin
            #(hold_ps);
            master_sda_low = 1'b0;
            #(low_ps - hold_ps);
            master_scl_low = 1'b0;
            wait (scl === 1'b1);
            #(high_ps);
            master_scl_low = 1'b1;
        end
        stop();
    endtask

    task automatic read_byte(output logic [7:0] value, input bit last);
        for (int i = 0; i < 8; i++)
            receive_bit(value[7 - i], i);
        send_bit(last, 8);
        pull_bit = -1;
    endtask

    // Register write, S addr+W regH regL data... P. Returns the number of
    // bytes acknowledged.
    task automatic write_registers(input logic [6:0] address, input logic [15:0] register,
                                   input logic [7:0] data [$], output int acks);
        bit ack;

        acks = 0;
        start();
        write_byte({address, 1'b0}, ack);
        if (ack) begin
            acks++;
            write_byte(register[15:8], ack);
        end
        if (ack) begin
            acks++;
            write_byte(register[7:0], ack);
        end
        foreach (data[i])
            if (ack) begin
                acks++;
                write_byte(data[i], ack);
            end
        if (ack)
            acks++;
        stop();
    endtask

    // Register read, S addr+W regH regL Sr addr+R data... P
    task automatic read_registers(input logic [6:0] address, input logic [15:0] register, input int count,
                                  output logic [7:0] data [$], output bit ack);
        logic [7:0] value;

        data.delete();
        start();
        write_byte({address, 1'b0}, ack);
        if (ack)
            write_byte(register[15:8], ack);
        if (ack)
            write_byte(register[7:0], ack);
        if (ack) begin
            start();
            write_byte({address, 1'b1}, ack);
        end
        if (ack)
            for (int i = 0; i < count; i++) begin
                read_byte(value, i == count - 1);
                data.push_back(value);
            end
        stop();
    endtask

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------

    int violations_before [2];

    function automatic bit same(input logic [7:0] left [$], input logic [7:0] right [$]);
        if (left.size() != right.size())
            return 1'b0;
        foreach (left[i])
            if (left[i] !== right[i])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic void begin_case();
        u_left.clear_fired();
        u_right.clear_fired();
        violations_before = violations;
    endfunction

    // A bad case passes when exactly the expected checks fire on the
    // expected sensors.
    task automatic expect_fired(input logic [15:0] left, input logic [15:0] right, input string what);
        #(buf_ps);
        if (fired[0] !== left || fired[1] !== right)
            fail($sformatf("%s: checks fired left 0x%04x right 0x%04x, expected 0x%04x and 0x%04x", what,
                           fired[0], fired[1], left, right));
        else if (left != 0 || right != 0)
            $display("bad case %s: flagged, left 0x%04x right 0x%04x, %0d violations", what, fired[0], fired[1],
                     violations[0] + violations[1] - violations_before[0] - violations_before[1]);
        else
            $display("good case %s: no violation", what);
    endtask

    task automatic round_trip(input int khz, input logic [6:0] address, input logic [15:0] register);
        logic [7:0] data [$];
        logic [7:0] back [$];
        int         acks;
        bit         ack;

        set_mode(khz);
        data = '{8'h3C, 8'hC3, 8'h00, 8'hFF, 8'(register)};
        write_registers(address, register, data, acks);
        if (acks != 3 + data.size())
            fail($sformatf("write to 0x%02x: %0d bytes acknowledged, expected %0d", address, acks, 3 + data.size()));
        read_registers(address, register, data.size(), back, ack);
        if (!ack)
            fail($sformatf("read from 0x%02x not acknowledged", address));
        if (!same(back, data))
            fail($sformatf("read from 0x%02x register 0x%04x: %p, expected %p", address, register, back, data));
        for (int i = 0; i < data.size(); i++)
            if ((address == LEFT ? u_left.peek(register + i) : u_right.peek(register + i)) != data[i])
                fail($sformatf("register 0x%04x of 0x%02x holds the wrong byte", register + i, address));
    endtask

    logic [7:0] data [$];
    logic [7:0] back [$];
    int         acks;
    bit         ack;
    int         stretches;

    initial begin
        set_mode(100);
        #(10000000);

        // Write and read back at both rates, on both sensors
        begin_case();
        round_trip(100, LEFT, 16'h0120);
        round_trip(100, RIGHT, 16'h3010);
        expect_fired('0, '0, "write and read at 100 kHz");

        begin_case();
        round_trip(400, LEFT, 16'h0140);
        round_trip(400, RIGHT, 16'h30F0);
        expect_fired('0, '0, "write and read at 400 kHz");

        // Chip ID, high byte first
        begin_case();
        set_mode(400);
        read_registers(LEFT, 16'h0000, 2, back, ack);
        data = '{8'h02, 8'h19};
        if (!ack || !same(back, data))
            fail($sformatf("left chip ID %p", back));
        expect_fired('0, '0, "chip ID");

        // Auto-increment across the end of the array, which mirrors
        begin_case();
        set_mode(100);
        data = '{8'h11, 8'h22, 8'h33};
        write_registers(RIGHT, 16'h12FF, data, acks);
        if (u_right.peek(255) != 8'h11 || u_right.peek(256) != 8'h22 || u_right.peek(1) != 8'h33 ||
            u_right.pointer != 16'h1302)
            fail("auto-increment across 0x12FF");
        read_registers(RIGHT, 16'h0000, 3, back, ack);
        data = '{8'h22, 8'h33, 8'hA7};
        if (!same(back, data))
            fail($sformatf("mirrored read %p", back));
        u_right.poke(16'h0000, 8'h56);
        u_right.poke(16'h0001, 8'h40);
        expect_fired('0, '0, "auto-increment and mirror");

        // Stretching after the address and after every byte, at both rates
        begin_case();
        u_left.stretch_address_ps = 20000000;
        u_left.stretch_byte_ps    = 3000000;
        stretches = u_left.stretches;
        round_trip(100, LEFT, 16'h0200);
        round_trip(400, LEFT, 16'h0210);
        if (u_left.stretches - stretches != 32)
            fail($sformatf("%0d stretches, expected 32", u_left.stretches - stretches));
        u_left.stretch_address_ps = 0;
        u_left.stretch_byte_ps    = 0;
        expect_fired('0, '0, "stretching at 100 and 400 kHz");

        // No device at 0x50, so the address is not acknowledged
        begin_case();
        set_mode(400);
        data = '{8'h01};
        write_registers(7'h50, 16'h0000, data, acks);
        if (acks != 0)
            fail("address 0x50 acknowledged");
        expect_fired('0, '0, "address NACK");

        // A refused register: its byte is not acknowledged and not written
        begin_case();
        u_left.nack_register = 16'h0392;
        data = '{8'hA1, 8'hA2, 8'hA3, 8'hA4};
        write_registers(LEFT, 16'h0390, data, acks);
        if (acks != 5 || u_left.peek(16'h0392) != (8'h92 ^ 8'hA5) || u_left.peek(16'h0391) != 8'hA2)
            fail($sformatf("refused register: %0d bytes acknowledged", acks));
        u_left.nack_register = -1;
        expect_fired('0, '0, "register NACK");

        // Transactions are counted per sensor
        if (transactions[0] != 10 || transactions[1] != 6)
            fail($sformatf("transactions left %0d right %0d, expected 10 and 6", transactions[0], transactions[1]));

        // Bus held low by a fault, then released
        begin_case();
        u_left.checking  = 1'b0;
        u_right.checking = 1'b0;
        hold_sda = 1'b1;
        #1000000;
        if (sda !== 1'b0 || scl !== 1'b1)
            fail("SDA held low is not low");
        hold_sda = 1'b0;
        hold_scl = 1'b1;
        #1000000;
        if (scl !== 1'b0 || sda !== 1'b1)
            fail("SCL held low is not low");
        hold_scl = 1'b0;
        #(buf_ps);
        u_left.checking  = 1'b1;
        u_right.checking = 1'b1;
        set_mode(100);
        round_trip(100, LEFT, 16'h0400);
        expect_fired('0, '0, "bus held low and recovered");

        // The same with a rise time of 1000 ns, the standard-mode limit
        begin_case();
        u_bus.rise_ps = 1000000;
        round_trip(100, RIGHT, 16'h0500);
        u_bus.rise_ps = 0;
        expect_fired('0, '0, "slow rise at 100 kHz");

        // -------------------------------------------------------------------
        // Bad cases, each must be flagged
        // -------------------------------------------------------------------

        data = '{8'h5A};

        begin_case();
        set_mode(100);
        low_ps  = 4000000;
        high_ps = 6000000;
        write_registers(LEFT, 16'h0600, data, acks);
        expect_fired(16'(1 << CHECK_TLOW), 16'(1 << CHECK_TLOW), "tLOW of 4.0 us at 100 kHz");

        begin_case();
        set_mode(400);
        low_ps  = 2000000;
        high_ps = 500000;
        write_registers(LEFT, 16'h0600, data, acks);
        expect_fired(16'(1 << CHECK_THIGH), 16'(1 << CHECK_THIGH), "tHIGH of 0.5 us at 400 kHz");

        begin_case();
        set_mode(100);
        su_sta_ps = 2000000;
        read_registers(LEFT, 16'h0600, 1, back, ack);
        expect_fired(16'(1 << CHECK_TSU_STA), 16'(1 << CHECK_TSU_STA), "repeated START setup of 2 us");

        begin_case();
        set_mode(400);
        hd_sta_ps = 400000;
        write_registers(LEFT, 16'h0600, data, acks);
        expect_fired(16'(1 << CHECK_THD_STA), 16'(1 << CHECK_THD_STA), "START hold of 0.4 us");

        begin_case();
        set_mode(100);
        late_bit = 4;
        write_registers(LEFT, 16'h0600, data, acks);
        expect_fired('0, '0, "late bit that does not change");
        late_bit = 2;
        write_registers(LEFT, 16'h0600, data, acks);
        expect_fired(16'(1 << CHECK_TSU_DAT), 16'(1 << CHECK_TSU_DAT), "data setup of 100 ns");

        begin_case();
        set_mode(400);
        u_left.hold_min_ps  = 300000;
        u_right.hold_min_ps = 300000;
        hold_ps = 100000;
        write_registers(RIGHT, 16'h0600, data, acks);
        u_left.hold_min_ps  = 0;
        u_right.hold_min_ps = 0;
        expect_fired(16'(1 << CHECK_THD_DAT), 16'(1 << CHECK_THD_DAT), "data hold of 100 ns against 300 ns");

        begin_case();
        set_mode(100);
        su_sto_ps = 3000000;
        write_registers(RIGHT, 16'h0600, data, acks);
        expect_fired(16'(1 << CHECK_TSU_STO), 16'(1 << CHECK_TSU_STO), "STOP setup of 3 us");

        begin_case();
        set_mode(400);
        buf_ps = 1000000;
        write_registers(RIGHT, 16'h0600, data, acks);
        write_registers(RIGHT, 16'h0600, data, acks);
        expect_fired(16'(1 << CHECK_TBUF), 16'(1 << CHECK_TBUF), "bus free time of 1 us");

        begin_case();
        set_mode(400);
        low_ps  = 1300000;
        high_ps = 900000;
        write_registers(RIGHT, 16'h0600, data, acks);
        expect_fired(16'(1 << CHECK_PERIOD), 16'(1 << CHECK_PERIOD), "SCL period of 2.2 us at 400 kHz");

        begin_case();
        set_mode(100);
        glitch_bit = 3;
        write_registers(LEFT, 16'h0600, data, acks);
        expect_fired(16'(1 << CHECK_SDA_HIGH), 16'(1 << CHECK_SDA_HIGH), "SDA flip in bit 3 while SCL high");

        begin_case();
        set_mode(400);
        u_left.poke(16'h0700, 8'hF0);
        pull_bit = 2;
        read_registers(LEFT, 16'h0700, 1, back, ack);
        expect_fired(16'(1 << CHECK_CONTENTION), '0, "master pulling SDA low in a read");

        begin_case();
        set_mode(400);
        mode_khz = 1000;
        write_registers(RIGHT, 16'h0600, data, acks);
        expect_fired(16'(1 << CHECK_MODE), 16'(1 << CHECK_MODE), "mode of 1000 kHz");

        begin_case();
        set_mode(100);
        wait_stretch = 1'b0;
        u_left.stretch_address_ps = 27000000;
        data = '{8'h35};
        write_registers(LEFT, 16'h5555, data, acks);
        wait_stretch = 1'b1;
        u_left.stretch_address_ps = 0;
        recover();
        if (!fired[0][CHECK_STRETCH])
            fail("a master that ignores stretching is not flagged");
        else
            $display("bad case master ignoring a stretch: flagged, left 0x%04x right 0x%04x", fired[0], fired[1]);

        // The bus works again after the bad cases
        begin_case();
        round_trip(400, LEFT, 16'h0800);
        round_trip(100, RIGHT, 16'h0800);
        expect_fired('0, '0, "after the bad cases");

        $display("i2c_tb: %0d transactions left, %0d right, %0d violations raised on purpose, %0d failures",
                 transactions[0], transactions[1], violations[0] + violations[1], failures);
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL %0d", failures);
        $finish;
    end

endmodule
