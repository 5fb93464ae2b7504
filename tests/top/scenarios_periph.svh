// ===========================================================================
// scenarios_periph.svh : sensor I2C and PHY management scenarios
// ===========================================================================

// ---------------------------------------------------------------------------
// Fields
// ---------------------------------------------------------------------------

localparam logic [31:0] I2C_START = 32'h0100;
localparam logic [31:0] I2C_STOP  = 32'h0200;
localparam logic [31:0] I2C_WRITE = 32'h0400;
localparam logic [31:0] I2C_READ  = 32'h0800;
localparam logic [31:0] I2C_NACK  = 32'h1000;

localparam int I2C_BUSY     = 0;
localparam int I2C_NACKED   = 1;
localparam int I2C_LOST     = 2;
localparam int I2C_TIMEOUT  = 3;
localparam int I2C_REJECTED = 4;
localparam int I2C_OWNED    = 5;

localparam logic [31:0] I2C_TIMING_100 = 32'h0271_0271;
localparam logic [31:0] I2C_TIMING_400 = (32'd125 << 16) | 32'd188;

localparam logic [6:0] SENSOR_L = 7'h10;
localparam logic [6:0] SENSOR_R = 7'h36;

localparam int MDIO_BUSY     = 0;
localparam int MDIO_ABSENT   = 1;
localparam int MDIO_REJECTED = 2;

localparam logic [4:0] PHY = 5'd1;

// Sensor model check bits, for the excuse masks, and model states
localparam logic [15:0] I2C_CHECK_TLOW     = 16'h0001;
localparam logic [15:0] I2C_CHECK_TSU_DAT  = 16'h0010;
localparam logic [15:0] I2C_CHECK_PERIOD   = 16'h0100;
localparam logic [15:0] I2C_CHECK_SDA_HIGH = 16'h0200;

localparam int SENSOR_READ_DATA = 5;
localparam int PHY_IDLE         = 0;
localparam int PHY_PHY_FIELD    = 3;

// ---------------------------------------------------------------------------
// I2C access
// ---------------------------------------------------------------------------

// One command, then I2C_STATUS polled until BUSY clears. A byte takes 90 us
// at 100 kHz, so the poll waits most of a byte before it starts.
task automatic i2c_command(input logic [31:0] command, output logic [31:0] status);
    longint deadline;
    longint byte_ps;

    byte_ps  = i2c_mode_khz >= 400 ? 22 * US : 85 * US;
    deadline = longint'($time) + 4000 * US;
    reg_write(SYS_I2C_COMMAND, command);
    if (command[10] || command[11])
        #(byte_ps);
    reg_read(SYS_I2C_STATUS, status);
    while (status[I2C_BUSY] && longint'($time) < deadline) begin
        #(2 * US);
        reg_read(SYS_I2C_STATUS, status);
    end
    if (status[I2C_BUSY])
        tb_fail(longint'($time), $sformatf("i2c: command 0x%04x still BUSY after 4 ms", command));
endtask

// Checks the outcome of a command against the bits that it should leave
task automatic i2c_expect(input string what, input logic [31:0] status, input bit nack, input bit owned);
    logic [5:0] expected;

    expected = 6'((nack ? 1 << I2C_NACKED : 0) | (owned ? 1 << I2C_OWNED : 0));
    if (status[5:0] != expected)
        tb_fail(longint'($time), $sformatf("i2c: %s, I2C_STATUS 0x%04x, expected bits 5:0 0x%02x", what,
                                           status[15:0], expected));
endtask

function automatic logic [7:0] sensor_peek(input logic [6:0] address, input logic [15:0] register);
    return address == SENSOR_L ? u_i2c_l.peek(register) : u_i2c_r.peek(register);
endfunction

// Sensor register write: address, register high and low byte, data and STOP
task automatic i2c_write_register(input logic [6:0] address, input logic [15:0] register, input logic [7:0] value);
    logic [31:0] status;
    string       what;

    what = $sformatf("write of 0x%02x to sensor 0x%02x register 0x%04x", value, address, register);
    i2c_command(I2C_START | I2C_WRITE | {address, 1'b0}, status);
    i2c_expect({what, ", address byte"}, status, 1'b0, 1'b1);
    i2c_command(I2C_WRITE | register[15:8], status);
    i2c_expect({what, ", register high byte"}, status, 1'b0, 1'b1);
    i2c_command(I2C_WRITE | register[7:0], status);
    i2c_expect({what, ", register low byte"}, status, 1'b0, 1'b1);
    i2c_command(I2C_WRITE | I2C_STOP | value, status);
    i2c_expect({what, ", data byte and STOP"}, status, 1'b0, 1'b0);
    if (sensor_peek(address, register) != value)
        tb_fail(longint'($time), $sformatf("i2c: %s, the sensor holds 0x%02x", what,
                                           sensor_peek(address, register)));
endtask

// Sensor register read: the register pointer, a repeated START and one
// byte answered with NACK and STOP
task automatic i2c_read_register(input logic [6:0] address, input logic [15:0] register, output logic [7:0] value);
    logic [31:0] status;
    string       what;

    what = $sformatf("read of sensor 0x%02x register 0x%04x", address, register);
    i2c_command(I2C_START | I2C_WRITE | {address, 1'b0}, status);
    i2c_expect({what, ", address byte"}, status, 1'b0, 1'b1);
    i2c_command(I2C_WRITE | register[15:8], status);
    i2c_expect({what, ", register high byte"}, status, 1'b0, 1'b1);
    i2c_command(I2C_WRITE | register[7:0], status);
    i2c_expect({what, ", register low byte"}, status, 1'b0, 1'b1);
    i2c_command(I2C_START | I2C_WRITE | {address, 1'b1}, status);
    i2c_expect({what, ", repeated START"}, status, 1'b0, 1'b1);
    i2c_command(I2C_READ | I2C_NACK | I2C_STOP, status);
    i2c_expect({what, ", data byte and STOP"}, status, 1'b0, 1'b0);
    value = status[15:8];
endtask

// Write, then read back, and compare with the model's register
task automatic i2c_round_trip(input logic [6:0] address, input logic [15:0] register, input logic [7:0] value);
    logic [7:0] read_back, expected;

    i2c_write_register(address, register, value);
    i2c_read_register(address, register, read_back);
    expected = sensor_peek(address, register);
    if (perturb == "i2c")
        expected = expected ^ 8'h01;
    if (read_back != expected || read_back != value)
        tb_fail(longint'($time), $sformatf("i2c: sensor 0x%02x register 0x%04x reads 0x%02x, expected 0x%02x", address,
                                           register, read_back, expected));
    else
        tb_note(longint'($time), $sformatf("i2c: sensor 0x%02x register 0x%04x read back as 0x%02x at %0d kHz",
                                           address, register, read_back, i2c_mode_khz));
endtask

task automatic i2c_set_mode(input int khz);
    reg_write(SYS_I2C_TIMING, khz >= 400 ? I2C_TIMING_400 : I2C_TIMING_100);
    i2c_mode_khz      = khz;
    u_i2c_bus.rise_ps = khz >= 400 ? 300000 : 1000000;
endtask

// ---------------------------------------------------------------------------
// MDIO access
// ---------------------------------------------------------------------------

// One frame of 32.8 us, then MDIO_STATUS polled until BUSY clears
task automatic mdio_frame(input bit write, input logic [4:0] phy, input logic [4:0] register,
                          input logic [15:0] data, output logic [31:0] status);
    longint deadline;

    if (write)
        reg_write(SYS_MDIO_DATA, data);
    reg_write(SYS_MDIO_COMMAND, (32'd1 << 11) | (32'(write) << 10) | (32'(phy) << 5) | 32'(register));
    deadline = longint'($time) + 200 * US;
    #(30 * US);
    reg_read(SYS_MDIO_STATUS, status);
    while (status[MDIO_BUSY] && longint'($time) < deadline) begin
        #(US);
        reg_read(SYS_MDIO_STATUS, status);
    end
    if (status[MDIO_BUSY])
        tb_fail(longint'($time), $sformatf("mdio: frame to PHY %0d register %0d still BUSY after 200 us", phy,
                                           register));
endtask

task automatic mdio_write(input logic [4:0] register, input logic [15:0] data);
    logic [31:0] status;

    mdio_frame(1'b1, PHY, register, data, status);
    if (status[2:0] != 0)
        tb_fail(longint'($time), $sformatf("mdio: write of 0x%04x to register %0d, MDIO_STATUS 0x%08x", data, register,
                                           status));
endtask

task automatic mdio_check(input logic [4:0] phy, input logic [4:0] register, input logic [15:0] expected,
                          input bit absent, input string what);
    logic [31:0] status;
    logic [15:0] wanted;

    mdio_frame(1'b0, phy, register, '0, status);
    wanted = perturb == "mdio" ? expected ^ 16'h0001 : expected;
    if (status[31:16] != wanted || status[MDIO_ABSENT] != absent || status[MDIO_REJECTED])
        tb_fail(longint'($time), $sformatf("mdio: %s, PHY %0d register %0d reads 0x%04x, %0d, expected 0x%04x, %0d",
                                           what, phy, register, status[31:16], status[MDIO_ABSENT], wanted, absent));
    else
        tb_note(longint'($time), $sformatf("mdio: %s, PHY %0d register %0d reads 0x%04x", what, phy, register,
                                           status[31:16]));
endtask

// ---------------------------------------------------------------------------
// I2C scenario
// ---------------------------------------------------------------------------

// Register write and read for each sensor at 100 kHz and for one at
// 400 kHz, an address that nobody acknowledges, clock stretching, a
// command while BUSY and a clk_sys reset in the middle of a read
task automatic run_i2c();
    logic [31:0] status, value;
    logic [7:0]  read_back;
    int          transactions;

    bring_up();
    reg_check(SYS_I2C_TIMING, I2C_TIMING_100, "I2C_TIMING");
    reg_check(SYS_I2C_TIMEOUT, 1250000, "I2C_TIMEOUT");
    reg_check(SYS_I2C_STATUS, 0, "I2C_STATUS");

    // Both sensors at 100 kHz with the slowest rise, one at 400 kHz
    i2c_set_mode(100);
    i2c_read_register(SENSOR_L, 16'h0000, read_back);
    if (read_back != 8'h02)
        tb_fail(longint'($time), $sformatf("i2c: left chip ID high byte 0x%02x, expected 0x02", read_back));
    i2c_round_trip(SENSOR_L, 16'h3012, 8'h5A);
    i2c_round_trip(SENSOR_R, 16'h0301, 8'hC3);
    i2c_set_mode(400);
    i2c_round_trip(SENSOR_R, 16'h3040, 8'h81);
    i2c_set_mode(100);

    // Address that no sensor answers, then STOP alone
    i2c_command(I2C_START | I2C_WRITE | {7'h50, 1'b0}, status);
    i2c_expect("address 0x50", status, 1'b1, 1'b1);
    i2c_command(I2C_STOP, status);
    i2c_expect("STOP after the NACK", status, 1'b0, 1'b0);

    // A data byte that the sensor refuses
    u_i2c_l.nack_register = 16'h0123;
    i2c_command(I2C_START | I2C_WRITE | {SENSOR_L, 1'b0}, status);
    i2c_command(I2C_WRITE | 8'h01, status);
    i2c_command(I2C_WRITE | 8'h23, status);
    i2c_command(I2C_WRITE | 8'hEE, status);
    i2c_expect("data byte refused by the left sensor", status, 1'b1, 1'b1);
    i2c_command(I2C_STOP, status);
    i2c_expect("STOP after the refused byte", status, 1'b0, 1'b0);
    u_i2c_l.nack_register = -1;

    // Clock stretching after the address and after every byte
    u_i2c_r.stretch_address_ps = 30 * US;
    u_i2c_r.stretch_byte_ps    = 12 * US;
    transactions = u_i2c_r.stretches;
    i2c_round_trip(SENSOR_R, 16'h0202, 8'h3C);
    if (u_i2c_r.stretches - transactions < 8)
        tb_fail(longint'($time), $sformatf("i2c: the right sensor stretched SCL %0d times, expected 8",
                                           u_i2c_r.stretches - transactions));
    u_i2c_r.stretch_address_ps = 0;
    u_i2c_r.stretch_byte_ps    = 0;

    // A command while BUSY is discarded and the one in progress goes on
    i2c_busy_command();

    // clk_sys reset in the middle of a read byte
    i2c_sys_reset();

    wait_frames(1.0);
    finish_run(3, 0);
endtask

task automatic i2c_busy_command();
    byte unsigned tag_first, tag_second, status_first, status_second;
    logic [31:0]  unused, status;
    int           written;

    written    = u_i2c_l.bytes_written;
    tag_first  = u_usb.issue_write(SYS_I2C_COMMAND, I2C_START | I2C_WRITE | {SENSOR_L, 1'b0});
    tag_second = u_usb.issue_write(SYS_I2C_COMMAND, I2C_WRITE | 8'h30);
    u_usb.collect(tag_first, status_first, unused);
    u_usb.collect(tag_second, status_second, unused);
    if (status_first != OK || status_second != OK)
        tb_fail(longint'($time), $sformatf("i2c: command writes answered %0d and %0d", status_first, status_second));
    reg_read(SYS_I2C_STATUS, status);
    if (!status[I2C_BUSY] || !status[I2C_REJECTED])
        tb_fail(longint'($time), $sformatf("i2c: I2C_STATUS 0x%04x after a command written while BUSY", status[15:0]));
    while (status[I2C_BUSY]) begin
        #(2 * US);
        reg_read(SYS_I2C_STATUS, status);
    end
    if (status[5:0] != ((1 << I2C_REJECTED) | (1 << I2C_OWNED)))
        tb_fail(longint'($time), $sformatf("i2c: I2C_STATUS 0x%04x after the address byte with a rejected command",
                                           status[15:0]));

    // The rest of the write lands where the address byte left it, so the
    // rejected byte never reached the bus
    i2c_command(I2C_WRITE | 8'h31, status);
    i2c_expect("register high byte after the rejected command", status, 1'b0, 1'b1);
    i2c_command(I2C_WRITE | 8'h00, status);
    i2c_command(I2C_WRITE | I2C_STOP | 8'h77, status);
    i2c_expect("data byte after the rejected command", status, 1'b0, 1'b0);
    if (u_i2c_l.peek(16'h3100) != 8'h77 || u_i2c_l.bytes_written != written + 1)
        tb_fail(longint'($time), $sformatf("i2c: register 0x3100 holds 0x%02x, %0d bytes written, expected 0x77 and 1",
                                           u_i2c_l.peek(16'h3100), u_i2c_l.bytes_written - written));
endtask

// The read of a zero byte is cut at its fourth bit while SCL is low, with
// the left sensor driving SDA low. The reset releases both lines at once,
// which cuts the SCL low phase short, and the START after the bus clear
// falls in the ninth clock of the cut byte. From the reset to the end of
// the address byte after it, the sensors may therefore report a short low
// phase and period, data setup and SDA moving while SCL is high. Every
// other check stays in force.
task automatic i2c_sys_reset();
    byte unsigned tag_reset, tag_release, tag_status, tag_timing;
    byte unsigned status_reset, status_release, status_status, status_timing;
    logic [31:0]  status, value_status, value_timing, unused;
    logic [7:0]   read_back;
    longint       since;
    bit           held;

    u_i2c_l.poke(16'h0444, 8'h00);
    i2c_command(I2C_START | I2C_WRITE | {SENSOR_L, 1'b0}, status);
    i2c_command(I2C_WRITE | 8'h04, status);
    i2c_command(I2C_WRITE | 8'h44, status);
    i2c_command(I2C_START | I2C_WRITE | {SENSOR_L, 1'b1}, status);
    reg_write(SYS_I2C_COMMAND, I2C_READ | I2C_NACK | I2C_STOP);
    while (!(int'(u_i2c_l.state) == SENSOR_READ_DATA && u_i2c_l.bit_count == 3 && i2c_scl === 1'b0))
        @(posedge clk_sys);

    model_excused[0] = I2C_CHECK_TLOW | I2C_CHECK_PERIOD | I2C_CHECK_TSU_DAT | I2C_CHECK_SDA_HIGH;
    model_excused[1] = I2C_CHECK_TLOW | I2C_CHECK_PERIOD | I2C_CHECK_TSU_DAT | I2C_CHECK_SDA_HIGH;
    since = longint'($time);
    tb_excuse(since, since + 3 * FRAME_PS);
    trig_hold = 1'b1;
    fork
        sdram_init_window();
    join_none
    tag_reset = u_usb.issue_write(USB_SYS_RESET, 32'h2);
    u_usb.collect(tag_reset, status_reset, unused);
    if (status_reset != OK)
        tb_fail(longint'($time), $sformatf("i2c: SYS_RESET write status %0d", status_reset));
    tb_count_restart($time, 0);
    held = sensor_sda_low[0];
    if (i2c_scl_low !== 1'b0 || i2c_sda_low !== 1'b0)
        tb_fail(longint'($time), $sformatf("i2c: clk_sys reset mid-byte, master still pulls SCL %b SDA %b",
                                           i2c_scl_low, i2c_sda_low));
    tb_note(longint'($time), $sformatf("i2c: clk_sys reset %.3f us into bit 3 of a read, SDA %s by the sensor",
                                       real'(longint'($time) - since) / 1.0e6, held ? "held low" : "released"));
    #(5 * US);
    if (i2c_scl_low !== 1'b0 || i2c_sda_low !== 1'b0)
        tb_fail(longint'($time), "i2c: master pulls a line during the clk_sys reset");

    // Release with two reads right behind it
    tag_release = u_usb.issue_write(USB_SYS_RESET, 0);
    tag_status  = u_usb.issue_read(SYS_I2C_STATUS);
    tag_timing  = u_usb.issue_read(SYS_I2C_TIMING);
    u_usb.collect(tag_release, status_release, unused);
    u_usb.collect(tag_status, status_status, value_status);
    u_usb.collect(tag_timing, status_timing, value_timing);
    trig_hold = 1'b0;
    tb_note(longint'($time), $sformatf("i2c: first reads after the release answered %0d and %0d", status_status,
                                       status_timing));
    if (status_release != OK)
        tb_fail(longint'($time), $sformatf("i2c: release write status %0d", status_release));
    if (!(status_status == IN_RESET || (status_status == OK && value_status == 0)))
        tb_fail(longint'($time), $sformatf("i2c: first I2C_STATUS read after the reset: status %0d, value 0x%08x",
                                           status_status, value_status));
    if (!(status_timing == IN_RESET || (status_timing == OK && value_timing == I2C_TIMING_100)))
        tb_fail(longint'($time), $sformatf("i2c: I2C_TIMING read after the reset: status %0d, value 0x%08x",
                                           status_timing, value_timing));
    reconfigure_sys();
    reg_check(SYS_I2C_STATUS, 0, "I2C_STATUS after the clk_sys reset");

    // The next access clears the bus, and the excuse ends with its first byte
    u_i2c_l.poke(16'h0444, 8'h96);
    i2c_command(I2C_START | I2C_WRITE | {SENSOR_L, 1'b0}, status);
    i2c_expect("address byte after the bus clear", status, 1'b0, 1'b1);
    model_excused[0] = '0;
    model_excused[1] = '0;
    i2c_command(I2C_STOP, status);
    i2c_expect("STOP after the bus clear", status, 1'b0, 1'b0);
    i2c_read_register(SENSOR_L, 16'h0444, read_back);
    if (read_back != 8'h96)
        tb_fail(longint'($time), $sformatf("i2c: read after the reset gives 0x%02x, expected 0x96", read_back));
    if (i2c_sda !== 1'b1 || i2c_scl !== 1'b1)
        tb_fail(longint'($time), $sformatf("i2c: bus not free after the read, SCL %b SDA %b", i2c_scl, i2c_sda));
    tb_note(longint'($time), $sformatf("i2c: %0d and %0d excused violations around the reset, left and right",
                                       model_excused_count[0], model_excused_count[1]));
    i2c_round_trip(SENSOR_R, 16'h0010, 8'h42);
endtask

// ---------------------------------------------------------------------------
// I2C errors
// ---------------------------------------------------------------------------

int i2c_scl_rises = 0;

always @(posedge i2c_scl)
    i2c_scl_rises++;

// I2C_STATUS polled until BUSY clears, after a command written with
// reg_write
task automatic i2c_wait_done(input string what, output logic [31:0] status);
    longint deadline;

    deadline = longint'($time) + 4000 * US;
    reg_read(SYS_I2C_STATUS, status);
    while (status[I2C_BUSY] && longint'($time) < deadline) begin
        #(2 * US);
        reg_read(SYS_I2C_STATUS, status);
    end
    if (status[I2C_BUSY])
        tb_fail(longint'($time), $sformatf("i2c: %s still BUSY after 4 ms", what));
endtask

// The outcome of a command that failed, and both lines released by the
// master
task automatic i2c_expect_error(input string what, input logic [31:0] status, input int bit_index);
    if (perturb == "lost" && bit_index == I2C_LOST)
        bit_index = I2C_TIMEOUT;
    if (status[5:0] != 6'(1 << bit_index))
        tb_fail(longint'($time), $sformatf("i2c: %s, I2C_STATUS 0x%04x, expected bits 5:0 0x%02x", what,
                                           status[15:0], 1 << bit_index));
    else
        tb_note(longint'($time), $sformatf("i2c: %s, I2C_STATUS 0x%04x", what, status[15:0]));
    if (i2c_scl_low !== 1'b0 || i2c_sda_low !== 1'b0)
        tb_fail(longint'($time), $sformatf("i2c: %s, the master still pulls SCL %b SDA %b", what, i2c_scl_low,
                                           i2c_sda_low));
endtask

// TIMEOUT for a sensor that stretches SCL past I2C_TIMEOUT and for SDA held
// low through the bus clear, LOST for SDA held low in a bit sent as 1, in
// the high phase of a repeated START and at the end of a STOP. Every error
// releases the bus, and the next access works. The device that holds SDA
// lets it go only while SCL is low or after a STOP setup time, so that no
// sensor sees a START or STOP inside a byte.
task automatic run_i2c_errors();
    logic [31:0] status, value;
    longint      released, done, limit_ps;
    int          rises;
    logic [7:0]  read_back;

    bring_up();
    i2c_set_mode(100);
    reg_write(SYS_I2C_TIMEOUT, 5000);
    reg_check(SYS_I2C_TIMEOUT, 5000, "I2C_TIMEOUT");
    limit_ps = 5000 * 8000;
    i2c_round_trip(SENSOR_L, 16'h3012, 8'h11);

    // The left sensor holds SCL for 100 us after its address, and the
    // master gives up on the next byte after I2C_TIMEOUT cycles
    u_i2c_l.stretch_address_ps = 100 * US;
    i2c_command(I2C_START | I2C_WRITE | {SENSOR_L, 1'b0}, status);
    i2c_expect("address byte before the stretch", status, 1'b0, 1'b1);
    u_i2c_l.stretch_address_ps = 0;
    reg_write(SYS_I2C_COMMAND, I2C_WRITE | 8'hFF);
    while (!(i2c_scl_low === 1'b0 && u_i2c_l.stretching))
        @(posedge clk_sys);
    released = longint'($time);
    i2c_wait_done("byte with SCL held by the sensor", status);
    done = longint'($time);
    i2c_expect_error("SCL held by the sensor", status, I2C_TIMEOUT);
    tb_note(longint'($time), $sformatf("i2c: TIMEOUT seen %.3f us after the master let SCL go, I2C_TIMEOUT is %.3f us",
                                       real'(done - released) / 1.0e6, real'(limit_ps) / 1.0e6));
    if (done - released < limit_ps || done - released > limit_ps + 10 * US)
        tb_fail(longint'($time), $sformatf("i2c: TIMEOUT seen %.3f us after SCL was let go, expected %.3f us",
                                           real'(done - released) / 1.0e6, real'(limit_ps) / 1.0e6));
    if (!u_i2c_l.stretching)
        tb_fail(longint'($time), "i2c: the sensor let SCL go before the master reported TIMEOUT");
    while (u_i2c_l.stretching)
        @(posedge clk_sys);
    #(10 * US);
    i2c_round_trip(SENSOR_L, 16'h3012, 8'h22);

    // SDA held low from an idle bus: nine clock pulses, then TIMEOUT. The
    // sensors see a START and shift in zeros.
    #(10 * US);
    i2c_hold_sda = 1'b1;
    rises = i2c_scl_rises;
    i2c_command(I2C_START | I2C_WRITE | {SENSOR_R, 1'b0}, status);
    rises = i2c_scl_rises - rises;
    i2c_expect_error("SDA held low through the bus clear", status, I2C_TIMEOUT);
    if (rises != 9)
        tb_fail(longint'($time), $sformatf("i2c: %0d SCL pulses of the bus clear, expected 9", rises));
    i2c_hold_scl = 1'b1;
    #(3 * US);
    i2c_hold_sda = 1'b0;
    #(3 * US);
    i2c_hold_scl = 1'b0;
    #(10 * US);
    i2c_round_trip(SENSOR_R, 16'h0301, 8'h33);

    // SDA held low in the first bit of a byte of ones
    i2c_command(I2C_START | I2C_WRITE | {SENSOR_R, 1'b0}, status);
    i2c_expect("address byte before the held data bit", status, 1'b0, 1'b1);
    i2c_hold_sda = 1'b1;
    rises = i2c_scl_rises;
    reg_write(SYS_I2C_COMMAND, I2C_WRITE | 8'hFF);
    i2c_wait_done("byte with SDA held low", status);
    rises = i2c_scl_rises - rises;
    i2c_expect_error("SDA held low in a bit sent as 1", status, I2C_LOST);
    if (rises != 1)
        tb_fail(longint'($time), $sformatf("i2c: LOST after %0d SCL pulses, expected in the first bit", rises));
    #(6 * US);
    i2c_hold_sda = 1'b0;
    #(10 * US);
    reg_read(SYS_I2C_STATUS, value);
    if (value[5:0] != 6'(1 << I2C_LOST))
        tb_fail(longint'($time), $sformatf("i2c: I2C_STATUS 0x%04x 16 us after LOST, which it must hold until the next command",
                                           value[15:0]));
    i2c_round_trip(SENSOR_R, 16'h0302, 8'h44);

    // SDA held low before a repeated START
    i2c_command(I2C_START | I2C_WRITE | {SENSOR_L, 1'b0}, status);
    i2c_expect("address byte before the repeated START", status, 1'b0, 1'b1);
    i2c_hold_sda = 1'b1;
    rises = i2c_scl_rises;
    reg_write(SYS_I2C_COMMAND, I2C_START | I2C_WRITE | {SENSOR_L, 1'b1});
    i2c_wait_done("repeated START with SDA held low", status);
    rises = i2c_scl_rises - rises;
    i2c_expect_error("SDA held low in the repeated START", status, I2C_LOST);
    if (rises != 1)
        tb_fail(longint'($time), $sformatf("i2c: LOST after %0d SCL pulses, expected in the START", rises));
    #(6 * US);
    i2c_hold_sda = 1'b0;
    #(10 * US);
    i2c_read_register(SENSOR_L, 16'h3012, read_back);
    if (read_back != 8'h22)
        tb_fail(longint'($time), $sformatf("i2c: left register 0x3012 reads 0x%02x after LOST, expected 0x22",
                                           read_back));

    // SDA held low through the STOP of a register write. The data byte
    // has landed, and the STOP reports LOST.
    i2c_command(I2C_START | I2C_WRITE | {SENSOR_L, 1'b0}, status);
    i2c_command(I2C_WRITE | 8'h30, status);
    i2c_command(I2C_WRITE | 8'h12, status);
    i2c_command(I2C_WRITE | 8'h55, status);
    i2c_expect("data byte before the held STOP", status, 1'b0, 1'b1);
    reg_write(SYS_I2C_COMMAND, I2C_STOP);
    while (!(i2c_scl === 1'b1 && i2c_sda_low === 1'b1))
        @(posedge clk_sys);
    i2c_hold_sda = 1'b1;
    i2c_wait_done("STOP with SDA held low", status);
    i2c_expect_error("SDA held low at the end of the STOP", status, I2C_LOST);
    #(6 * US);
    i2c_hold_sda = 1'b0;
    #(10 * US);
    if (u_i2c_l.peek(16'h3012) != 8'h55)
        tb_fail(longint'($time), $sformatf("i2c: left register 0x3012 holds 0x%02x, expected 0x55",
                                           u_i2c_l.peek(16'h3012)));
    i2c_round_trip(SENSOR_L, 16'h3012, 8'h66);
    i2c_round_trip(SENSOR_R, 16'h0302, 8'h77);
    tb_note(longint'($time), $sformatf("i2c: %0d and %0d transactions, %0d and %0d model violations, left and right",
                                       u_i2c_l.transactions, u_i2c_r.transactions, i2c_violations[0],
                                       i2c_violations[1]));

    wait_frames(1.0);
    finish_run(3, 0);
endtask

// ---------------------------------------------------------------------------
// MDIO scenarios
// ---------------------------------------------------------------------------

// Register write and read, an absent PHY, the PHY reset and a command
// while busy
task automatic run_mdio();
    logic [31:0]  status;
    byte unsigned tag_first, tag_second, status_first, status_second;
    logic [31:0]  unused;
    int           writes;
    longint       since;

    bring_up();
    reg_check(SYS_MDIO_STATUS, 0, "MDIO_STATUS");
    reg_check(SYS_PHY_CONTROL, 0, "PHY_CONTROL");
    if (phy_rst_n !== 1'b1)
        tb_fail(longint'($time), "mdio: phy_rst_n low after power-on");

    mdio_check(PHY, 5'd2, 16'h001C, 1'b0, "identifier");
    mdio_check(PHY, 5'd3, 16'hC916, 1'b0, "identifier");
    mdio_check(PHY, 5'd1, 16'h796D, 1'b0, "status with the link up");
    mdio_write(5'd4, 16'h0DE1);
    mdio_check(PHY, 5'd4, 16'h0DE1, 1'b0, "register written");
    if (u_mdio.peek(4) != 16'h0DE1)
        tb_fail(longint'($time), $sformatf("mdio: PHY register 4 holds 0x%04x", u_mdio.peek(4)));

    // Absent: another address, and the PHY removed
    mdio_check(5'd7, 5'd2, 16'hFFFF, 1'b1, "no PHY at address 7");
    phy_present = 1'b0;
    mdio_check(PHY, 5'd2, 16'hFFFF, 1'b1, "PHY removed");
    mdio_frame(1'b1, PHY, 5'd4, 16'h1111, status);
    if (status[2:0] != 0)
        tb_fail(longint'($time), $sformatf("mdio: write to the removed PHY, MDIO_STATUS 0x%08x", status));
    phy_present = 1'b1;
    mdio_check(PHY, 5'd4, 16'h0DE1, 1'b0, "register kept while the PHY was removed");

    // PHY reset pin
    reg_write(SYS_PHY_CONTROL, 1);
    #(US);
    if (phy_rst_n !== 1'b0)
        tb_fail(longint'($time), "mdio: PHY_CONTROL.RESET set, phy_rst_n not low");
    reg_check(SYS_PHY_CONTROL, 1, "PHY_CONTROL");
    #(10 * US);
    reg_write(SYS_PHY_CONTROL, 0);
    #(US);
    if (phy_rst_n !== 1'b1)
        tb_fail(longint'($time), "mdio: PHY_CONTROL.RESET cleared, phy_rst_n not high");
    mdio_check(PHY, 5'd4, 16'h01E1, 1'b0, "register back at its reset value after the PHY reset");

    // A command while busy is refused, the frame in progress completes
    writes     = u_mdio.writes;
    reg_write(SYS_MDIO_DATA, 16'h0A0A);
    tag_first  = u_usb.issue_write(SYS_MDIO_COMMAND, (32'd1 << 11) | (32'd1 << 10) | (32'(PHY) << 5) | 32'd4);
    tag_second = u_usb.issue_write(SYS_MDIO_COMMAND, (32'd1 << 11) | (32'(PHY) << 5) | 32'd9);
    u_usb.collect(tag_first, status_first, unused);
    u_usb.collect(tag_second, status_second, unused);
    reg_read(SYS_MDIO_STATUS, status);
    if (!status[MDIO_BUSY] || !status[MDIO_REJECTED])
        tb_fail(longint'($time), $sformatf("mdio: MDIO_STATUS 0x%08x after a command while busy", status));
    since = longint'($time);
    while (status[MDIO_BUSY] && longint'($time) < since + 100 * US) begin
        #(US);
        reg_read(SYS_MDIO_STATUS, status);
    end
    if (status[MDIO_BUSY] || !status[MDIO_REJECTED] || status[MDIO_ABSENT])
        tb_fail(longint'($time), $sformatf("mdio: MDIO_STATUS 0x%08x after the frame with a refused command",
                                           status));
    if (u_mdio.writes != writes + 1 || u_mdio.peek(4) != 16'h0A0A)
        tb_fail(longint'($time), $sformatf("mdio: %0d writes, register 4 0x%04x, expected one write of 0x0a0a",
                                           u_mdio.writes - writes, u_mdio.peek(4)));
    mdio_check(PHY, 5'd4, 16'h0A0A, 1'b0, "the next command clears REJECTED");

    wait_forwarded(3, 6.0);
    finish_run(3, 2);
endtask

// clk_sys reset in the middle of an MDIO write: the frame runs to its end
// and the PHY takes the value, the next frame is well formed, and the link
// keeps sending
task automatic run_mdio_reset();
    byte unsigned tag_reset, tag_release, tag_first;
    byte unsigned status_reset, status_release, status_first;
    logic [31:0]  unused, first, status;
    longint       since, hold_end;
    int           writes, edges, packets;
    bit           running;
    logic         mdc_before;

    bring_up();
    wait_forwarded(1, 6.0);
    mdio_write(5'd4, 16'h0DE1);

    writes = u_mdio.writes;
    reg_write(SYS_MDIO_DATA, 16'h5A3C);
    reg_write(SYS_MDIO_COMMAND, (32'd1 << 11) | (32'd1 << 10) | (32'(PHY) << 5) | 32'd4);
    while (int'(u_mdio.state) != PHY_PHY_FIELD)
        @(posedge clk_sys);

    since = longint'($time);
    tb_excuse(since, since + 3 * FRAME_PS);
    trig_hold = 1'b1;
    fork
        sdram_init_window();
    join_none
    tag_reset = u_usb.issue_write(USB_SYS_RESET, 32'h2);
    u_usb.collect(tag_reset, status_reset, unused);
    if (status_reset != OK)
        tb_fail(longint'($time), $sformatf("mdio: SYS_RESET write status %0d", status_reset));
    tb_count_restart($time, 0);
    edges      = 0;
    mdc_before = phy_mdc;
    hold_end   = longint'($time) + 4 * US;
    while (longint'($time) < hold_end) begin
        @(posedge clk_tx);
        if (phy_mdc === 1'b1 && mdc_before !== 1'b1)
            edges++;
        mdc_before = phy_mdc;
        if (phy_rst_n !== 1'b1)
            tb_fail(longint'($time), "mdio: phy_rst_n fell in the clk_sys reset");
    end

    // Release with an MDIO_STATUS read right behind it. The frame still
    // runs, so BUSY is set, and a command now is refused.
    tag_release = u_usb.issue_write(USB_SYS_RESET, 0);
    tag_first   = u_usb.issue_read(SYS_MDIO_STATUS);
    u_usb.collect(tag_release, status_release, unused);
    u_usb.collect(tag_first, status_first, first);
    trig_hold = 1'b0;
    running = int'(u_mdio.state) != PHY_IDLE;
    if (status_release != OK)
        tb_fail(longint'($time), $sformatf("mdio: release write status %0d", status_release));
    tb_note(longint'($time), $sformatf("mdio: clk_sys reset in the PHY address field, %0d MDC rises in the hold",
                                       edges));
    tb_note(longint'($time), $sformatf("mdio: first MDIO_STATUS read after the release %0d 0x%08x", status_first,
                                       first));
    if (edges == 0)
        tb_fail(longint'($time), "mdio: MDC stopped in the clk_sys reset, the frame must run to its end");
    if (status_first == OK && (first[15:1] != 0 || (running && !first[MDIO_BUSY])))
        tb_fail(longint'($time), $sformatf("mdio: first MDIO_STATUS after the reset 0x%08x with the frame %s", first,
                                           running ? "still running" : "ended"));
    if (status_first != OK && status_first != IN_RESET)
        tb_fail(longint'($time), $sformatf("mdio: first MDIO_STATUS read after the reset, status %0d",
                                           status_first));
    reg_check(SYS_MDIO_DATA, 0, "MDIO_DATA after the clk_sys reset");
    reg_write(SYS_MDIO_COMMAND, (32'd1 << 11) | (32'(PHY) << 5) | 32'd2);
    running = int'(u_mdio.state) != PHY_IDLE;
    reg_read(SYS_MDIO_STATUS, status);
    tb_note(longint'($time), $sformatf("mdio: command %s the cut frame ended, MDIO_STATUS 0x%08x",
                                       running ? "before" : "after", status));
    if (running && !status[MDIO_REJECTED])
        tb_fail(longint'($time), $sformatf("mdio: command during the cut frame, MDIO_STATUS 0x%08x", status));
    while (status[MDIO_BUSY]) begin
        #(US);
        reg_read(SYS_MDIO_STATUS, status);
    end
    reconfigure_sys();

    if (u_mdio.writes != writes + 1 || u_mdio.peek(4) != 16'h5A3C)
        tb_fail(longint'($time), $sformatf("mdio: %0d writes, register 4 0x%04x after the reset, expected 0x5a3c",
                                           u_mdio.writes - writes, u_mdio.peek(4)));
    packets = tb_packets_between(since, longint'($time));
    if (packets == 0)
        tb_fail(longint'($time), "mdio: no packet on the link through the clk_sys reset");
    mdio_check(PHY, 5'd4, 16'h5A3C, 1'b0, "value of the cut write");
    mdio_write(5'd4, 16'h0C01);
    mdio_check(PHY, 5'd4, 16'h0C01, 1'b0, "write after the reset");

    wait_forwarded(tb_forwarded() + 1, 6.0);
    finish_run(2, 0);
endtask

`TB_SCENARIO(i2c)
`TB_SCENARIO(i2c_errors)
`TB_SCENARIO(mdio)
`TB_SCENARIO(mdio_reset)
