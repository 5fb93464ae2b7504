// ===========================================================================
// i2c_master_tb.sv : I2C master against two sensor models
// ===========================================================================

`timescale 1ps / 1ps

module i2c_master_tb;

    localparam longint CLOCK_PS = 8000;

    localparam logic [6:0] LEFT   = 7'h10;
    localparam logic [6:0] RIGHT  = 7'h36;
    localparam logic [6:0] NOBODY = 7'h50;

    // I2C_STATUS bits
    localparam logic [5:0] BUSY     = 6'h01;
    localparam logic [5:0] NACK     = 6'h02;
    localparam logic [5:0] LOST     = 6'h04;
    localparam logic [5:0] TIMEOUT  = 6'h08;
    localparam logic [5:0] REJECTED = 6'h10;
    localparam logic [5:0] OWNED    = 6'h20;

    // I2C_COMMAND bits
    localparam logic [4:0] START       = 5'h01;
    localparam logic [4:0] STOP        = 5'h02;
    localparam logic [4:0] WRITE       = 5'h04;
    localparam logic [4:0] READ        = 5'h08;
    localparam logic [4:0] ANSWER_NACK = 5'h10;

    // -----------------------------------------------------------------------
    // Clock, master, bus and sensors
    // -----------------------------------------------------------------------

    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #(CLOCK_PS / 2) clk = !clk;

    logic [15:0] cfg_low     = 16'd625;
    logic [15:0] cfg_high    = 16'd625;
    logic [31:0] cfg_timeout = 32'd1250000;
    logic        cmd_valid   = 1'b0;
    logic [7:0]  cmd_data    = '0;
    logic        cmd_start   = 1'b0;
    logic        cmd_stop    = 1'b0;
    logic        cmd_write   = 1'b0;
    logic        cmd_read    = 1'b0;
    logic        cmd_nack    = 1'b0;
    logic        busy, nack, lost, timeout, rejected, owned;
    logic [7:0]  rdata;
    logic        scl_low, sda_low;
    logic        hold_scl = 1'b0, hold_sda = 1'b0;
    logic        scl, sda;
    logic [1:0]  sensor_scl_low, sensor_sda_low;
    int          mode_khz = 100;
    int          transactions [2];
    int          violations [2];
    logic [15:0] fired [2];
    logic [5:0]  status;

    assign status = {owned, rejected, timeout, lost, nack, busy};

    i2c_master u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .cfg_low     (cfg_low),
        .cfg_high    (cfg_high),
        .cfg_timeout (cfg_timeout),
        .cmd_valid   (cmd_valid),
        .cmd_data    (cmd_data),
        .cmd_start   (cmd_start),
        .cmd_stop    (cmd_stop),
        .cmd_write   (cmd_write),
        .cmd_read    (cmd_read),
        .cmd_nack    (cmd_nack),
        .busy        (busy),
        .nack        (nack),
        .lost        (lost),
        .timeout     (timeout),
        .rejected    (rejected),
        .owned       (owned),
        .rdata       (rdata),
        .scl_in      (scl),
        .sda_in      (sda),
        .scl_low     (scl_low),
        .sda_low     (sda_low)
    );

    tb_i2c_bus #(.DRIVERS(3)) u_bus (
        .scl_low      ({sensor_scl_low, scl_low}),
        .sda_low      ({sensor_sda_low, sda_low}),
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
    // Reporting
    // -----------------------------------------------------------------------

    int    failures = 0;
    string case_name = "start-up";

    // Only the first messages are printed and every failure is counted.
    // With +first_failure the run ends at the first one.
    localparam int MESSAGES = 60;

    bit first_failure = 1'b0;

    initial first_failure = $test$plusargs("first_failure");

    task automatic fail(input string message);
        failures++;
        if (failures <= MESSAGES)
            $display("ERROR %0t ps: %s: %s", $time, case_name, message);
        if (first_failure) begin
            $display("FAIL at the first failure");
            $finish;
        end
    endtask

    function automatic string describe(input logic [5:0] value);
        string text = "";

        if (value & BUSY)     text = {text, " BUSY"};
        if (value & NACK)     text = {text, " NACK"};
        if (value & LOST)     text = {text, " LOST"};
        if (value & TIMEOUT)  text = {text, " TIMEOUT"};
        if (value & REJECTED) text = {text, " REJECTED"};
        if (value & OWNED)    text = {text, " OWNED"};
        if ($isunknown(value)) text = $sformatf(" %b", value);
        return text == "" ? "clear" : text.substr(1, text.len() - 1);
    endfunction

    function automatic longint cycles(input longint count);
        return count * CLOCK_PS;
    endfunction

    // -----------------------------------------------------------------------
    // Bus transcript
    // -----------------------------------------------------------------------

    // Bytes are written as hex with the ninth bit as + (ACK) or - (NACK)
    string      transcript = "";
    int         bit_index = 0;
    logic [8:0] bits = '0;
    int         scl_rises = 0;
    int         rises_at_start = 0;

    always @(posedge scl) begin
        scl_rises++;
        bits = {bits[7:0], sda};
        bit_index++;
        if (bit_index == 9) begin
            transcript = {transcript, $sformatf(" %02x%s", bits[8:1], bits[0] ? "-" : "+")};
            bit_index  = 0;
        end
    end

    always @(negedge sda)
        if (scl) begin
            transcript     = {transcript, " S"};
            bit_index      = 0;
            rises_at_start = scl_rises;
        end

    always @(posedge sda)
        if (scl) begin
            transcript = {transcript, " P"};
            bit_index  = 0;
        end

    task automatic expect_transcript(input string expected);
        if (transcript != {" ", expected})
            fail($sformatf("bus carried \"%s\", expected \"%s\"", transcript.len() > 0 ?
                           transcript.substr(1, transcript.len() - 1) : "", expected));
        transcript = "";
    endtask

    // -----------------------------------------------------------------------
    // Bus timing
    // -----------------------------------------------------------------------

    // One cycle of slack covers the counting convention. The upper bounds
    // allow for the input synchronizer and the gap between two commands.
    localparam longint SLACK = 12;

    bit     timing_on = 1'b1;
    longint scl_fall_at = -1, scl_rise_at = -1, sda_fall_at = -1, stop_at = -1, master_change_at = -1;
    bit     condition_in_high = 1'b0;
    bit     start_in_high = 1'b0;
    bit     stretched = 1'b0;
    int     timing_errors = 0;

    task automatic timing_fail(input string message);
        timing_errors++;
        fail(message);
    endtask

    // Shortest time seen per mode (0 at 100 kHz, 1 at 400 kHz), against the
    // minimum of the I2C-bus specification
    localparam int MEASURES = 7;
    localparam int T_LOW = 0, T_HIGH = 1, T_SU_STA = 2, T_HD_STA = 3, T_SU_STO = 4, T_BUF = 5, T_SU_DAT = 6;

    longint shortest [2][MEASURES];

    initial
        foreach (shortest[i, j])
            shortest[i][j] = -1;

    function automatic string measure_name(input int what);
        case (what)
            T_LOW:    return "tLOW";
            T_HIGH:   return "tHIGH";
            T_SU_STA: return "tSU;STA";
            T_HD_STA: return "tHD;STA";
            T_SU_STO: return "tSU;STO";
            T_BUF:    return "tBUF";
            default:  return "tSU;DAT";
        endcase
    endfunction

    function automatic longint standard(input int mode, input int what);
        case (what)
            T_LOW:    return mode ? 1300000 : 4700000;
            T_HIGH:   return mode ? 600000 : 4000000;
            T_SU_STA: return mode ? 600000 : 4700000;
            T_HD_STA: return mode ? 600000 : 4000000;
            T_SU_STO: return mode ? 600000 : 4000000;
            T_BUF:    return mode ? 1300000 : 4700000;
            default:  return mode ? 100000 : 250000;
        endcase
    endfunction

    function automatic void note(input int what, input longint length);
        int mode;

        mode = mode_khz >= 400 ? 1 : 0;
        if (timing_on && (shortest[mode][what] < 0 || length < shortest[mode][what]))
            shortest[mode][what] = length;
    endfunction

    always @(sensor_scl_low or hold_scl)
        if (|sensor_scl_low || hold_scl)
            stretched = 1'b1;

    always @(posedge scl) begin
        longint low;

        low = $time - scl_fall_at;
        if (scl_fall_at >= 0)
            note(T_LOW, low);
        if (master_change_at > scl_fall_at)
            note(T_SU_DAT, $time - master_change_at);
        if (timing_on && scl_fall_at >= 0) begin
            if (low < cycles(cfg_low - 1))
                timing_fail($sformatf("SCL low for %0d ns, LOW is %0d cycles", low / 1000, cfg_low));
            if (!stretched && low > cycles(cfg_low + SLACK) + u_bus.rise_ps)
                timing_fail($sformatf("SCL low for %0d ns without stretching, LOW is %0d cycles", low / 1000,
                                      cfg_low));
            if (master_change_at > scl_fall_at && $time - master_change_at < cycles(cfg_low - cfg_low / 2 - 1))
                timing_fail($sformatf("SDA set %0d ns before the SCL rise", ($time - master_change_at) / 1000));
        end
        scl_rise_at       = $time;
        condition_in_high = 1'b0;
        start_in_high     = 1'b0;
    end

    always @(negedge scl) begin
        longint high;

        high = $time - scl_rise_at;
        if (scl_rise_at >= 0)
            note(T_HIGH, high);
        if (start_in_high)
            note(T_HD_STA, $time - sda_fall_at);
        if (timing_on && scl_rise_at >= 0) begin
            if (condition_in_high && high < cycles(2 * cfg_high - 1))
                timing_fail($sformatf("SCL high for %0d ns around a START or STOP, 2 x HIGH is %0d cycles",
                                      high / 1000, 2 * cfg_high));
            if (start_in_high && $time - sda_fall_at < cycles(cfg_high - 1))
                timing_fail($sformatf("START hold of %0d ns, HIGH is %0d cycles", ($time - sda_fall_at) / 1000,
                                      cfg_high));
            if (!condition_in_high && high < cycles(cfg_high - 1))
                timing_fail($sformatf("SCL high for %0d ns, HIGH is %0d cycles", high / 1000, cfg_high));
            if (!condition_in_high && high > cycles(cfg_high + SLACK))
                timing_fail($sformatf("SCL high for %0d ns, HIGH is %0d cycles", high / 1000, cfg_high));
        end
        scl_fall_at = $time;
        stretched   = |sensor_scl_low || hold_scl;
    end

    always @(negedge sda)
        if (scl) begin
            if (scl_rise_at > stop_at)
                note(T_SU_STA, $time - scl_rise_at);
            else if (stop_at >= 0)
                note(T_BUF, $time - stop_at);
            if (timing_on && scl_rise_at > stop_at && $time - scl_rise_at < cycles(cfg_high - 1))
                timing_fail($sformatf("START setup of %0d ns, HIGH is %0d cycles", ($time - scl_rise_at) / 1000,
                                      cfg_high));
            if (timing_on && scl_rise_at <= stop_at && stop_at >= 0 && $time - stop_at < cycles(cfg_low - 1))
                timing_fail($sformatf("bus free for %0d ns after a STOP, LOW is %0d cycles",
                                      ($time - stop_at) / 1000, cfg_low));
            condition_in_high = 1'b1;
            start_in_high     = 1'b1;
            sda_fall_at       = $time;
        end

    always @(posedge sda)
        if (scl) begin
            note(T_SU_STO, $time - scl_rise_at);
            if (timing_on && $time - scl_rise_at < cycles(cfg_high - 1))
                timing_fail($sformatf("STOP setup of %0d ns, HIGH is %0d cycles", ($time - scl_rise_at) / 1000,
                                      cfg_high));
            condition_in_high = 1'b1;
            start_in_high     = 1'b0;
            stop_at           = $time;
        end

    // The master moves SDA once, LOW/2 cycles into the low phase, also when
    // a slave stretches the clock
    int master_changes = 0;

    always @(negedge scl)
        master_changes = 0;

    always @(sda_low)
        if (scl === 1'b0 && rst_n) begin
            master_changes++;
            if (timing_on && $time - scl_fall_at < cycles(cfg_low / 2 - 1))
                timing_fail($sformatf("SDA moved %0d ns after the SCL fall, LOW/2 is %0d cycles",
                                      ($time - scl_fall_at) / 1000, cfg_low / 2));
            if (timing_on && master_changes == 2)
                timing_fail("SDA moved twice in one SCL low phase");
            master_change_at = $time;
        end

    // Event trace for debugging, +trace
    bit tracing = 1'b0;

    initial tracing = $test$plusargs("trace");

    always @(scl or sda or scl_low or sda_low or status or hold_scl or hold_sda or sensor_scl_low or sensor_sda_low)
        if (tracing)
            $display("trace %0t ns: bus %b%b master %b%b sensors %b%b hold %b%b status %s", $time / 1000, scl, sda,
                     scl_low, sda_low, sensor_scl_low, sensor_sda_low, hold_scl, hold_sda, describe(status));

    // -----------------------------------------------------------------------
    // Commands
    // -----------------------------------------------------------------------

    // The fields stay as written, as in the register file, and cmd_valid
    // pulses for one cycle.
    task automatic issue(input logic [4:0] command_bits, input logic [7:0] data);
        @(negedge clk);
        {cmd_nack, cmd_read, cmd_write, cmd_stop, cmd_start} = command_bits;
        cmd_data  = data;
        cmd_valid = 1'b1;
        @(negedge clk);
        cmd_valid = 1'b0;
    endtask

    function automatic longint command_limit();
        return longint'(cfg_timeout) + 40 * (longint'(cfg_low) + 2 * longint'(cfg_high)) + 1000;
    endfunction

    task automatic wait_idle();
        longint count = 0;

        while (busy !== 1'b0) begin
            @(negedge clk);
            count++;
            if (count > command_limit()) begin
                fail("BUSY stays set");
                return;
            end
        end
    endtask

    // BUSY must show in the second cycle after the write at the latest, and
    // the outcome of the previous command is cleared by then.
    task automatic command(input logic [4:0] command_bits, input logic [7:0] data, output logic [5:0] result);
        longint count = 0;

        wait_idle();
        issue(command_bits, data);
        if (busy !== 1'b1)
            @(negedge clk);
        if (busy !== 1'b1)
            fail($sformatf("BUSY not set after a command, status %s", describe(status)));
        if ((status & (NACK | LOST | TIMEOUT | REJECTED)) != 0)
            fail($sformatf("status %s once a command is accepted", describe(status)));
        while (busy === 1'b1 && count <= command_limit()) begin
            @(negedge clk);
            count++;
        end
        if (busy !== 1'b0)
            fail("command does not end");
        result = status;
    endtask

    task automatic expect_command(input string what, input logic [4:0] command_bits, input logic [7:0] data,
                                  input logic [5:0] expected);
        logic [5:0] result;

        command(command_bits, data, result);
        if (result !== expected)
            fail($sformatf("%s: status %s, expected %s", what, describe(result), describe(expected)));
    endtask

    // S addr+W regH regL data... P
    task automatic write_registers(input logic [6:0] address, input logic [15:0] register,
                                   input logic [7:0] data [$]);
        string expected;

        expect_command("address", START | WRITE, {address, 1'b0}, OWNED);
        expect_command("register high byte", WRITE, register[15:8], OWNED);
        expect_command("register low byte", WRITE, register[7:0], OWNED);
        foreach (data[i])
            if (i == data.size() - 1)
                expect_command("last data byte", WRITE | STOP, data[i], 0);
            else
                expect_command("data byte", WRITE, data[i], OWNED);
        expected = $sformatf("S %02x+ %02x+ %02x+", {address, 1'b0}, register[15:8], register[7:0]);
        foreach (data[i])
            expected = {expected, $sformatf(" %02x+", data[i])};
        expect_transcript({expected, " P"});
    endtask

    // S addr+W regH regL Sr addr+R data... P
    task automatic read_registers(input logic [6:0] address, input logic [15:0] register, input int count,
                                  output logic [7:0] data [$]);
        string expected;

        data.delete();
        expect_command("address", START | WRITE, {address, 1'b0}, OWNED);
        expect_command("register high byte", WRITE, register[15:8], OWNED);
        expect_command("register low byte", WRITE, register[7:0], OWNED);
        expect_command("repeated START and address", START | WRITE, {address, 1'b1}, OWNED);
        for (int i = 0; i < count; i++) begin
            if (i == count - 1)
                expect_command("last read", READ | ANSWER_NACK | STOP, 8'h00, 0);
            else
                expect_command("read", READ, 8'h00, OWNED);
            data.push_back(rdata);
        end
        expected = $sformatf("S %02x+ %02x+ %02x+ S %02x+", {address, 1'b0}, register[15:8], register[7:0],
                             {address, 1'b1});
        foreach (data[i])
            expected = {expected, $sformatf(" %02x%s", data[i], i == count - 1 ? "-" : "+")};
        expect_transcript({expected, " P"});
    endtask

    function automatic logic [7:0] peek(input logic [6:0] address, input int unsigned register);
        return address == LEFT ? u_left.peek(register) : u_right.peek(register);
    endfunction

    task automatic round_trip(input logic [6:0] address, input logic [15:0] register, input logic [7:0] data [$]);
        logic [7:0] back [$];

        write_registers(address, register, data);
        foreach (data[i])
            if (peek(address, register + i) !== data[i])
                fail($sformatf("sensor 0x%02x register 0x%04x holds 0x%02x, written 0x%02x", address,
                               register + i, peek(address, register + i), data[i]));
        read_registers(address, register, data.size(), back);
        foreach (data[i])
            if (back[i] !== data[i])
                fail($sformatf("read of sensor 0x%02x register 0x%04x gave 0x%02x, expected 0x%02x", address,
                               register + i, back[i], data[i]));
    endtask

    // -----------------------------------------------------------------------
    // Modes and cases
    // -----------------------------------------------------------------------

    task automatic set_mode(input int khz);
        wait_idle();
        if (khz == 400) begin
            cfg_low  = 16'd188;
            cfg_high = 16'd125;
        end else begin
            cfg_low  = 16'd625;
            cfg_high = 16'd625;
        end
        mode_khz = khz;
    endtask

    // Turning the checks back on also drops the transcript of the fault
    task automatic set_checking(input bit on);
        u_left.checking  = on;
        u_right.checking = on;
        timing_on        = on;
        if (on)
            transcript = "";
    endtask

    // After a fault the sensors may still be inside a byte, so the START
    // that ends it breaks a byte in their view. The checks come back on
    // once the address is acknowledged.
    task automatic write_after_fault(input logic [6:0] address, input logic [15:0] register,
                                     input logic [7:0] value);
        set_checking(1'b0);
        expect_command("address after the fault", START | WRITE, {address, 1'b0}, OWNED);
        set_checking(1'b1);
        expect_command("register high byte", WRITE, register[15:8], OWNED);
        expect_command("register low byte", WRITE, register[7:0], OWNED);
        expect_command("data", WRITE | STOP, value, 0);
        expect_transcript($sformatf("%02x+ %02x+ %02x+ P", register[15:8], register[7:0], value));
        if (peek(address, register) !== value)
            fail($sformatf("write of 0x%02x to register 0x%04x after the fault did not land", value, register));
    endtask

    int failures_before;
    int case_count = 0;

    task automatic begin_case(input string name);
        case_name       = name;
        failures_before = failures;
        u_left.clear_fired();
        u_right.clear_fired();
        transcript      = "";
        case_count++;
    endtask

    // Every case ends with a clean bus and no timing check of the sensors
    // fired, unless the case turned the checks off.
    task automatic end_case();
        wait_idle();
        #(cycles(cfg_low));
        if (fired[0] != 0 || fired[1] != 0)
            fail($sformatf("sensor checks fired, left 0x%04x right 0x%04x", fired[0], fired[1]));
        if (scl !== 1'b1 || sda !== 1'b1)
            fail($sformatf("bus left with SCL %b SDA %b", scl, sda));
        $display("case %-48s %s", case_name, failures == failures_before ? "ok" : "FAILED");
    endtask

    // Lines and status as they must be while reset is asserted and in the
    // first cycles after it
    task automatic expect_reset_state(input string when);
        if (scl_low !== 1'b0 || sda_low !== 1'b0)
            fail($sformatf("%s: scl_low %b sda_low %b", when, scl_low, sda_low));
        if (status !== 6'h00 || rdata !== 8'h00)
            fail($sformatf("%s: status %s, read byte 0x%02x", when, describe(status), rdata));
    endtask

    // Asserts reset off the clock edge, checks that both lines are free
    // within one cycle, and releases it after ten cycles.
    task automatic pulse_reset();
        #(CLOCK_PS / 3);
        rst_n = 1'b0;
        #(CLOCK_PS);
        expect_reset_state("one cycle into reset");
        repeat (10) begin
            @(negedge clk);
            expect_reset_state("in reset");
        end
        rst_n = 1'b1;
        repeat (3) begin
            @(negedge clk);
            expect_reset_state("after reset");
        end
    endtask

    // Waits on the count, so the order of the two processes at the rise
    // does not matter
    task automatic wait_rises(input int count);
        int target;

        target = scl_rises + count;
        wait (scl_rises >= target);
    endtask

    logic [7:0] back [$];
    logic [5:0] result;
    int         rises;
    longint     released_at;
    longint     forced_at;

    // Lines must stay free from a few cycles after an error until the
    // release of the forced line
    bit     watch_free = 1'b0;
    longint watch_from = 0;

    always @(negedge clk)
        if (watch_free && $time >= watch_from && (scl_low !== 1'b0 || sda_low !== 1'b0)) begin
            fail($sformatf("line pulled after the master gave up, scl_low %b sda_low %b", scl_low, sda_low));
            watch_free = 1'b0;
        end

    initial begin
        repeat (10) @(negedge clk);
        expect_reset_state("in reset");
        rst_n = 1'b1;
        repeat (20) @(negedge clk);

        // -------------------------------------------------------------------
        // Register access at both rates
        // -------------------------------------------------------------------

        begin_case("register write and read at 100 kHz");
        set_mode(100);
        round_trip(LEFT, 16'h0120, '{8'h3C, 8'hC3, 8'h00, 8'hFF, 8'h5A});
        round_trip(RIGHT, 16'h3010, '{8'h81, 8'h7E});
        read_registers(LEFT, 16'h0000, 2, back);
        if (back[0] !== 8'h02 || back[1] !== 8'h19)
            fail($sformatf("left chip ID 0x%02x%02x", back[0], back[1]));
        read_registers(RIGHT, 16'h0000, 2, back);
        if (back[0] !== 8'h56 || back[1] !== 8'h40)
            fail($sformatf("right chip ID 0x%02x%02x", back[0], back[1]));
        end_case();

        begin_case("register write and read at 400 kHz");
        set_mode(400);
        round_trip(LEFT, 16'h0140, '{8'hA5, 8'h0F, 8'hF0});
        round_trip(RIGHT, 16'h30F0, '{8'h01, 8'h80, 8'h55});
        read_registers(RIGHT, 16'h0000, 2, back);
        if (back[0] !== 8'h56 || back[1] !== 8'h40)
            fail($sformatf("right chip ID 0x%02x%02x", back[0], back[1]));
        end_case();

        begin_case("transactions counted per sensor");
        if (transactions[0] != 5 || transactions[1] != 6)
            fail($sformatf("left %0d and right %0d transactions, expected 5 and 6", transactions[0],
                           transactions[1]));
        end_case();

        // Standard rise times, 1000 ns at 100 kHz and 300 ns at 400 kHz
        begin_case("slow rise at 100 kHz");
        set_mode(100);
        u_bus.rise_ps = 1000000;
        round_trip(RIGHT, 16'h0500, '{8'h12, 8'h34});
        end_case();

        begin_case("slow rise at 400 kHz");
        set_mode(400);
        u_bus.rise_ps = 300000;
        round_trip(LEFT, 16'h0510, '{8'h56, 8'h78});
        u_bus.rise_ps = 0;
        end_case();

        // -------------------------------------------------------------------
        // Acknowledge errors
        // -------------------------------------------------------------------

        begin_case("address NACK");
        set_mode(100);
        expect_command("address of nobody", START | WRITE, {NOBODY, 1'b0}, NACK | OWNED);
        expect_command("STOP", STOP, 8'h00, 0);
        expect_transcript("S a0- P");
        round_trip(LEFT, 16'h0200, '{8'h11});
        end_case();

        begin_case("register write NACK");
        set_mode(400);
        u_left.nack_register = 16'h0392;
        expect_command("address", START | WRITE, {LEFT, 1'b0}, OWNED);
        expect_command("register high byte", WRITE, 8'h03, OWNED);
        expect_command("register low byte", WRITE, 8'h90, OWNED);
        expect_command("data to 0x0390", WRITE, 8'hA1, OWNED);
        expect_command("data to 0x0391", WRITE, 8'hA2, OWNED);
        expect_command("data to 0x0392", WRITE, 8'hA3, NACK | OWNED);
        expect_command("STOP", STOP, 8'h00, 0);
        expect_transcript("S 20+ 03+ 90+ a1+ a2+ a3- P");
        u_left.nack_register = -1;
        if (u_left.peek(16'h0390) !== 8'hA1 || u_left.peek(16'h0391) !== 8'hA2 ||
            u_left.peek(16'h0392) !== (8'h92 ^ 8'hA5))
            fail("refused write changed the register file");
        end_case();

        // -------------------------------------------------------------------
        // Clock stretching
        // -------------------------------------------------------------------

        begin_case("stretching after the address and bytes, 100 kHz");
        set_mode(100);
        u_left.stretch_address_ps = 20000000;
        u_left.stretch_byte_ps    = 3000000;
        rises = u_left.stretches;
        round_trip(LEFT, 16'h0220, '{8'hC0, 8'hDE});
        if (u_left.stretches - rises != 10)
            fail($sformatf("%0d stretches, expected 10", u_left.stretches - rises));
        end_case();

        begin_case("stretching after the address and bytes, 400 kHz");
        set_mode(400);
        rises = u_left.stretches;
        round_trip(LEFT, 16'h0230, '{8'hBE, 8'hEF});
        if (u_left.stretches - rises != 10)
            fail($sformatf("%0d stretches, expected 10", u_left.stretches - rises));
        u_left.stretch_address_ps = 0;
        u_left.stretch_byte_ps    = 0;
        end_case();

        // SCL released for 2,500 of 4,000 cycles is within I2C_TIMEOUT
        begin_case("stretch below I2C_TIMEOUT");
        set_mode(100);
        cfg_timeout = 32'd4000;
        u_right.stretch_address_ps = 25000000;
        round_trip(RIGHT, 16'h0240, '{8'h24});
        u_right.stretch_address_ps = 0;
        end_case();

        // -------------------------------------------------------------------
        // Clock held low: TIMEOUT
        // -------------------------------------------------------------------

        // The sensor holds SCL for 60 us after the address, so the register
        // byte waits 55 us with SCL released.
        begin_case("stretch beyond I2C_TIMEOUT");
        set_mode(100);
        u_right.stretch_address_ps = 60000000;
        expect_command("address", START | WRITE, {RIGHT, 1'b0}, OWNED);
        set_checking(1'b0);
        fork
            expect_command("register high byte", WRITE, 8'h02, TIMEOUT);
            begin
                @(negedge scl_low);
                released_at = $time;
            end
        join
        if ($time - released_at < cycles(cfg_timeout - 1) || $time - released_at > cycles(cfg_timeout + SLACK))
            fail($sformatf("TIMEOUT %0d cycles after SCL was released, I2C_TIMEOUT is %0d",
                           ($time - released_at) / CLOCK_PS, cfg_timeout));
        if (scl_low !== 1'b0 || sda_low !== 1'b0)
            fail("lines not released after TIMEOUT");
        u_right.stretch_address_ps = 0;
        wait (scl === 1'b1);
        #(cycles(cfg_low));
        write_after_fault(RIGHT, 16'h0250, 8'h25);
        round_trip(RIGHT, 16'h0250, '{8'h25, 8'h52});
        end_case();

        // The board holds SCL low in the middle of a data byte
        begin_case("SCL held low inside a byte");
        set_mode(400);
        cfg_timeout = 32'd3000;
        expect_command("address", START | WRITE, {LEFT, 1'b0}, OWNED);
        fork
            expect_command("register high byte", WRITE, 8'h02, TIMEOUT);
            begin
                wait_rises(3);
                @(negedge scl);
                set_checking(1'b0);
                hold_scl = 1'b1;
            end
        join
        if (scl_low !== 1'b0 || sda_low !== 1'b0)
            fail("lines not released after TIMEOUT");
        hold_scl = 1'b0;
        wait_idle();
        #(cycles(cfg_low));
        write_after_fault(LEFT, 16'h0260, 8'h26);
        round_trip(LEFT, 16'h0260, '{8'h26});
        end_case();

        begin_case("SCL held low before a START");
        hold_scl = 1'b1;
        set_checking(1'b0);
        expect_command("address", START | WRITE, {LEFT, 1'b0}, TIMEOUT);
        if (scl_low !== 1'b0 || sda_low !== 1'b0)
            fail("lines not released after TIMEOUT");
        hold_scl = 1'b0;
        #(cycles(cfg_low));
        write_after_fault(LEFT, 16'h0270, 8'h27);
        round_trip(LEFT, 16'h0270, '{8'h27});
        cfg_timeout = 32'd1250000;
        end_case();

        // -------------------------------------------------------------------
        // SDA held low at START: bus clear
        // -------------------------------------------------------------------

        begin_case("SDA held low at START, released after 3 pulses");
        set_mode(100);
        set_checking(1'b0);
        hold_sda = 1'b1;
        #(cycles(cfg_low));
        rises = scl_rises;
        fork
            expect_command("address", START | WRITE, {LEFT, 1'b0}, OWNED);
            begin
                wait_rises(3);
                @(negedge scl);
                #(1000000);
                hold_sda = 1'b0;
            end
        join
        // The rises before the START are the pulses and the START's own
        // rise. SDA is released in the low phase after the third pulse, so
        // the fourth sees it high.
        $display("bus clear: %0d SCL rises up to the START", rises_at_start - rises);
        if (rises_at_start - rises < 4 || rises_at_start - rises > 5)
            fail($sformatf("%0d SCL rises before the START, SDA was released after the third pulse",
                           rises_at_start - rises));
        set_checking(1'b1);
        expect_command("register high byte", WRITE, 8'h02, OWNED);
        expect_command("register low byte", WRITE, 8'h80, OWNED);
        expect_command("data", WRITE | STOP, 8'h6B, 0);
        if (u_left.peek(16'h0280) !== 8'h6B)
            fail("write after the bus clear did not land");
        end_case();

        begin_case("SDA held low at START for good");
        set_mode(400);
        set_checking(1'b0);
        hold_sda = 1'b1;
        #(cycles(cfg_low));
        rises = scl_rises;
        expect_command("address", START | WRITE, {LEFT, 1'b0}, TIMEOUT);
        if (scl_rises - rises != 9)
            fail($sformatf("%0d SCL pulses, nine expected before TIMEOUT", scl_rises - rises));
        if (scl_low !== 1'b0 || sda_low !== 1'b0)
            fail("lines not released after TIMEOUT");
        #(cycles(cfg_low));
        hold_sda = 1'b0;
        #(cycles(cfg_low));
        set_checking(1'b1);
        round_trip(LEFT, 16'h0290, '{8'h29});
        end_case();

        // -------------------------------------------------------------------
        // Command while BUSY
        // -------------------------------------------------------------------

        begin_case("command while BUSY in an address byte");
        set_mode(100);
        fork
            expect_command("address", START | WRITE, {LEFT, 1'b0}, OWNED | REJECTED);
            begin
                repeat (200) @(negedge clk);
                issue(WRITE | STOP, 8'h55);
                if (rejected !== 1'b1)
                    @(negedge clk);
                if (rejected !== 1'b1 || busy !== 1'b1)
                    fail($sformatf("status %s after a command while BUSY", describe(status)));
            end
        join
        expect_command("register high byte", WRITE, 8'h01, OWNED);
        expect_command("register low byte", WRITE, 8'h30, OWNED);
        expect_command("data", WRITE | STOP, 8'h5A, 0);
        expect_transcript("S 20+ 01+ 30+ 5a+ P");
        if (u_left.peek(16'h0130) !== 8'h5A)
            fail("write around the refused command did not land");
        end_case();

        begin_case("command while BUSY in a read");
        set_mode(400);
        u_right.poke(16'h0300, 8'hC6);
        expect_command("address", START | WRITE, {RIGHT, 1'b0}, OWNED);
        expect_command("register high byte", WRITE, 8'h03, OWNED);
        expect_command("register low byte", WRITE, 8'h00, OWNED);
        expect_command("repeated START", START | WRITE, {RIGHT, 1'b1}, OWNED);
        fork
            expect_command("read", READ | ANSWER_NACK | STOP, 8'h00, REJECTED);
            begin
                wait_rises(4);
                issue(START | WRITE, 8'hFF);
            end
        join
        if (rdata !== 8'hC6)
            fail($sformatf("read byte 0x%02x, expected 0xc6", rdata));
        expect_transcript("S 6c+ 03+ 00+ S 6d+ c6- P");
        end_case();

        // -------------------------------------------------------------------
        // Arbitration loss
        // -------------------------------------------------------------------

        // SDA forced low in the high phase of bit 2 of 0xb5, a one
        begin_case("arbitration lost in a data bit");
        set_mode(100);
        expect_command("address", START | WRITE, {LEFT, 1'b0}, OWNED);
        expect_command("register high byte", WRITE, 8'h04, OWNED);
        fork
            expect_command("register low byte", WRITE, 8'hB5, LOST);
            begin
                wait_rises(3);
                #(cycles(cfg_high / 2));
                set_checking(1'b0);
                hold_sda   = 1'b1;
                forced_at  = $time;
                watch_from = $time + cycles(4);
                watch_free = 1'b1;
            end
        join
        if ($time - forced_at > cycles(cfg_high))
            fail($sformatf("BUSY cleared %0d cycles after the lost bit", ($time - forced_at) / CLOCK_PS));
        #(cycles(cfg_low + cfg_high));
        watch_free = 1'b0;
        hold_sda = 1'b0;
        #(cycles(cfg_low));
        set_checking(1'b1);
        round_trip(LEFT, 16'h0400, '{8'h40});
        end_case();

        begin_case("arbitration lost in a repeated START");
        set_mode(400);
        expect_command("address", START | WRITE, {RIGHT, 1'b0}, OWNED);
        expect_command("register high byte", WRITE, 8'h04, OWNED);
        expect_command("register low byte", WRITE, 8'h10, OWNED);
        fork
            expect_command("repeated START", START | WRITE, {RIGHT, 1'b1}, LOST);
            begin
                wait_rises(1);
                #(cycles(cfg_high / 2));
                set_checking(1'b0);
                hold_sda   = 1'b1;
                watch_from = $time + cycles(cfg_high / 2 + 4);
                watch_free = 1'b1;
            end
        join
        #(cycles(cfg_low + cfg_high));
        watch_free = 1'b0;
        hold_sda = 1'b0;
        #(cycles(cfg_low));
        set_checking(1'b1);
        round_trip(RIGHT, 16'h0410, '{8'h41});
        end_case();

        begin_case("arbitration lost in a STOP");
        set_mode(100);
        expect_command("address", START | WRITE, {RIGHT, 1'b0}, OWNED);
        expect_command("register high byte", WRITE, 8'h04, OWNED);
        expect_command("register low byte", WRITE, 8'h20, OWNED);
        fork
            expect_command("data and STOP", WRITE | STOP, 8'h42, LOST);
            begin
                wait_rises(10);
                #(cycles(cfg_high / 2));
                set_checking(1'b0);
                hold_sda   = 1'b1;
                watch_from = $time + cycles(cfg_high / 2 + 8);
                watch_free = 1'b1;
            end
        join
        #(cycles(cfg_low + cfg_high));
        watch_free = 1'b0;
        hold_sda = 1'b0;
        #(cycles(cfg_low));
        set_checking(1'b1);
        round_trip(RIGHT, 16'h0420, '{8'h43});
        end_case();

        // -------------------------------------------------------------------
        // Reset in the middle of a byte
        // -------------------------------------------------------------------

        begin_case("reset in a written byte");
        set_mode(100);
        expect_command("address", START | WRITE, {LEFT, 1'b0}, OWNED);
        fork
            command(WRITE, 8'h05, result);
            begin
                wait_rises(3);
                @(negedge scl);
                #(cycles(cfg_low / 4));
                set_checking(1'b0);
                pulse_reset();
            end
        join
        wait_idle();
        #(cycles(cfg_low));
        write_after_fault(LEFT, 16'h0500, 8'h50);
        round_trip(LEFT, 16'h0500, '{8'h50, 8'h05});
        end_case();

        // The sensor drives the zeros of 0x00 when the reset cuts the read,
        // and the next START must clear the bus first.
        begin_case("reset in a read byte, bus clear");
        set_mode(400);
        u_left.poke(16'h0600, 8'h00);
        expect_command("address", START | WRITE, {LEFT, 1'b0}, OWNED);
        expect_command("register high byte", WRITE, 8'h06, OWNED);
        expect_command("register low byte", WRITE, 8'h00, OWNED);
        expect_command("repeated START", START | WRITE, {LEFT, 1'b1}, OWNED);
        fork
            command(READ, 8'h00, result);
            begin
                wait_rises(3);
                @(negedge scl);
                #(cycles(cfg_low * 3 / 4));
                set_checking(1'b0);
                pulse_reset();
            end
        join
        wait_idle();
        if (sda !== 1'b0)
            fail("sensor does not hold SDA after the cut read");
        #(cycles(cfg_low));
        rises = scl_rises;
        write_after_fault(LEFT, 16'h0610, 8'h61);
        $display("bus clear: %0d SCL rises up to the START", rises_at_start - rises);
        if (rises_at_start - rises < 2 || rises_at_start - rises > 10)
            fail($sformatf("%0d SCL rises before the START, one to nine pulses and the START expected",
                           rises_at_start - rises));
        round_trip(LEFT, 16'h0610, '{8'h61, 8'h16});
        end_case();

        begin_case("after every case");
        set_mode(400);
        round_trip(RIGHT, 16'h0700, '{8'h70});
        set_mode(100);
        round_trip(LEFT, 16'h0700, '{8'h07});
        end_case();

        // Every time was measured in both modes and meets the standard
        case_name = "timing summary";
        for (int mode = 0; mode < 2; mode++) begin
            string line;

            line = $sformatf("shortest at %0d kHz:", mode ? 400 : 100);
            for (int what = 0; what < MEASURES; what++) begin
                line = {line, $sformatf(" %s %0d ns", measure_name(what), shortest[mode][what] / 1000)};
                if (shortest[mode][what] < 0)
                    fail($sformatf("%s never measured at %0d kHz", measure_name(what), mode ? 400 : 100));
                else if (shortest[mode][what] < standard(mode, what))
                    fail($sformatf("%s of %0d ns at %0d kHz, the standard asks for %0d ns", measure_name(what),
                                   shortest[mode][what] / 1000, mode ? 400 : 100, standard(mode, what) / 1000));
            end
            $display("%s", line);
        end

        $display("i2c_master_tb: %0d cases, %0d timing errors, %0d sensor violations, %0d failures",
                 case_count, timing_errors, violations[0] + violations[1], failures);
        if (failures == 0)
            $display("PASS");
        else
            $display("FAIL %0d", failures);
        $finish;
    end

    // Nothing may hang the bench
    initial begin
        #(64'd100000000000);
        $display("ERROR %0t ps: bench did not finish", $time);
        $display("FAIL time-out");
        $finish;
    end

endmodule
