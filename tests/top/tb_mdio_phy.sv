// ===========================================================================
// tb_mdio_phy.sv : clause 22 management port of the Ethernet PHY
// ===========================================================================

`timescale 1ps / 1ps

// The PHY address and the register reset values are those of a generic
// gigabit PHY strapped to address 1 (assumed, the board is not drawn yet).
module tb_mdio_phy #(
    parameter logic [4:0] PHY_ADDRESS = 5'd1,
    parameter string      NAME        = "phy"
) (
    input  logic        mdc,
    input  logic        mdio_out,
    input  logic        mdio_oe,
    input  logic        rst_n,
    input  logic        present,
    output logic        mdio,
    output int          frames,
    output int          violations,
    output logic [15:0] fired
);

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    localparam int CHECK_PERIOD     = 0;
    localparam int CHECK_HIGH       = 1;
    localparam int CHECK_LOW        = 2;
    localparam int CHECK_SETUP      = 3;
    localparam int CHECK_HOLD       = 4;
    localparam int CHECK_PREAMBLE   = 5;
    localparam int CHECK_CONTENTION = 6;
    localparam int CHECK_RESET      = 7;
    localparam int CHECK_FORMAT     = 8;

    localparam int MESSAGES = 20;

    // IEEE 802.3 clause 22.3.4, in ps
    localparam longint MDC_PERIOD = 400000;
    localparam longint MDC_HIGH   = 160000;
    localparam longint MDC_LOW    = 160000;
    localparam longint SETUP      = 10000;
    localparam longint HOLD       = 10000;

    function automatic string check_name(input int check);
        case (check)
            CHECK_PERIOD:     return "MDC period";
            CHECK_HIGH:       return "MDC high";
            CHECK_LOW:        return "MDC low";
            CHECK_SETUP:      return "MDIO setup";
            CHECK_HOLD:       return "MDIO hold";
            CHECK_PREAMBLE:   return "preamble";
            CHECK_CONTENTION: return "MDIO contention";
            CHECK_RESET:      return "frame in reset";
            default:          return "frame format";
        endcase
    endfunction

    int messages = 0;

    initial begin
        frames     = 0;
        violations = 0;
        fired      = '0;
    end

    function automatic void clear_fired();
        fired = '0;
    endfunction

    task automatic flag(input int check, input string message);
        violations++;
        fired[check] = 1'b1;
        messages++;
        if (messages <= MESSAGES)
            $error("%s %0d: %s: %s", NAME, PHY_ADDRESS, check_name(check), message);
    endtask

    task automatic check_time(input int check, input longint length, input longint limit, input string what);
        if (checking && length < limit)
            flag(check, $sformatf("%s of %0d ns, at least %0d ns", what, length / 1000, limit / 1000));
    endtask

    // -----------------------------------------------------------------------
    // Settings, changed by the scenario
    // -----------------------------------------------------------------------

    bit     checking        = 1'b1;
    bit     link_up         = 1'b1;
    longint output_delay_ps = 300000;    // MDC rise to MDIO driven, 0 to 300 ns

    // Counts for the scenario
    int reads   = 0;
    int writes  = 0;
    int ignored = 0;

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    logic [15:0] registers [32];

    function automatic void reset_registers();
        foreach (registers[i])
            registers[i] = '0;
        registers[0]  = 16'h1140;    // autonegotiation, full duplex, 1000 Mb/s
        registers[1]  = 16'h7949;
        registers[2]  = 16'h001C;    // PHY identifier (assumed)
        registers[3]  = 16'hC916;
        registers[4]  = 16'h01E1;
        registers[9]  = 16'h0300;
        registers[15] = 16'h3000;
    endfunction

    initial reset_registers();

    // Link status and autonegotiation complete follow link_up
    function automatic logic [15:0] peek(input int address);
        if (address == 1)
            return registers[1] | (link_up ? 16'h0024 : 16'h0000);
        return registers[address % 32];
    endfunction

    function automatic void poke(input int address, input logic [15:0] value);
        registers[address % 32] = value;
    endfunction

    // Registers 1, 2, 3, 5 and 15 are read-only, and bit 15 of register 0
    // resets every register and clears itself.
    function automatic void write_register(input int address, input logic [15:0] value);
        if (address == 0 && value[15])
            reset_registers();
        else if (!(address inside {1, 2, 3, 5, 15}))
            registers[address] = value;
    endfunction

    always @(negedge rst_n) reset_registers();

    // -----------------------------------------------------------------------
    // Line
    // -----------------------------------------------------------------------

    logic phy_oe = 1'b0, phy_out = 1'b1;
    logic master_level;
    int   drive_index = 0;

    assign master_level = mdio_oe === 1'b1 ? mdio_out : 1'b1;
    assign mdio         = master_level & (phy_oe ? phy_out : 1'b1);

    task automatic drive(input logic enable, input logic value);
        drive_index++;
        fork
            automatic int index = drive_index;
            begin
                #(output_delay_ps);
                if (index == drive_index) begin
                    phy_oe  = enable;
                    phy_out = value;
                end
            end
        join_none
    endtask

    // -----------------------------------------------------------------------
    // Clock and data timing
    // -----------------------------------------------------------------------

    longint rise_at = -1, fall_at = -1, master_change_at = -1;
    bit     reading_phase = 1'b0;

    always @(negedge mdc) begin
        if (rise_at >= 0)
            check_time(CHECK_HIGH, $time - rise_at, MDC_HIGH, "MDC high");
        fall_at = $time;
    end

    // The master's own level must hold still around every rise
    always @(posedge master_level or negedge master_level) begin
        if (rise_at >= 0)
            check_time(CHECK_HOLD, $time - rise_at, HOLD, "MDIO hold after MDC rise");
        master_change_at = $time;
    end

    // -----------------------------------------------------------------------
    // Frames
    // -----------------------------------------------------------------------

    typedef enum int { IDLE, START, OPCODE, PHY_FIELD, REGISTER_FIELD, TURNAROUND, DATA } state_t;

    state_t      state = IDLE;
    int          ones = 0;
    int          count = 0;
    logic [1:0]  opcode = '0;
    logic [4:0]  phy_field = '0;
    logic [4:0]  register_field = '0;
    logic [15:0] data = '0;
    bit          read = 1'b0;
    bit          target = 1'b0;
    bit          resync = 1'b0;

    task automatic end_frame();
        state = IDLE;
        ones  = 0;
    endtask

    // After a malformed frame the port waits for a whole preamble, so the
    // rest of that frame raises nothing further.
    task automatic drop_frame();
        end_frame();
        resync = 1'b1;
    endtask

    always @(posedge mdc) begin
        logic sample;

        if (rise_at >= 0)
            check_time(CHECK_PERIOD, $time - rise_at, MDC_PERIOD, "MDC period");
        if (fall_at >= 0)
            check_time(CHECK_LOW, $time - fall_at, MDC_LOW, "MDC low");
        if (master_change_at >= 0)
            check_time(CHECK_SETUP, $time - master_change_at, SETUP, "MDIO setup before MDC rise");
        rise_at = $time;
        sample  = mdio;

        if (reading_phase && mdio_oe === 1'b1 && checking)
            flag(CHECK_CONTENTION, $sformatf("master drives MDIO in %s of a read from PHY %0d register %0d",
                                             state == TURNAROUND ? "the turnaround" : "the data", phy_field,
                                             register_field));

        case (state)
            IDLE: begin
                if (sample) begin
                    ones++;
                end else if (resync && ones < 32) begin
                    ones = 0;
                end else begin
                    resync = 1'b0;
                    if (checking && ones < 32)
                        flag(CHECK_PREAMBLE, $sformatf("frame after %0d ones, 32 are required", ones));
                    if (checking && rst_n !== 1'b1)
                        flag(CHECK_RESET, "frame starts while phy_rst_n is low");
                    state = START;
                end
            end
            START: begin
                if (!sample) begin
                    if (checking)
                        flag(CHECK_FORMAT, "start field 00");
                    drop_frame();
                end else begin
                    state = OPCODE;
                    count = 0;
                end
            end
            OPCODE: begin
                opcode = {opcode[0], sample};
                count++;
                if (count == 2) begin
                    if (opcode inside {2'b01, 2'b10}) begin
                        read  = opcode == 2'b10;
                        state = PHY_FIELD;
                        count = 0;
                    end else begin
                        if (checking)
                            flag(CHECK_FORMAT, $sformatf("operation code %02b", opcode));
                        drop_frame();
                    end
                end
            end
            PHY_FIELD: begin
                phy_field = {phy_field[3:0], sample};
                count++;
                if (count == 5) begin
                    state = REGISTER_FIELD;
                    count = 0;
                end
            end
            REGISTER_FIELD: begin
                register_field = {register_field[3:0], sample};
                count++;
                if (count == 5) begin
                    state         = TURNAROUND;
                    count         = 0;
                    target        = present === 1'b1 && rst_n === 1'b1 && phy_field == PHY_ADDRESS;
                    reading_phase = read;
                    if (!target)
                        ignored++;
                end
            end
            TURNAROUND: begin
                count++;
                if (!read && checking && sample != (count == 1))
                    flag(CHECK_FORMAT, $sformatf("turnaround bit %0d of a write is %b", count, sample));
                if (read && target) begin
                    if (count == 1) begin
                        data = peek(register_field);
                        drive(1'b1, 1'b0);
                    end else begin
                        drive(1'b1, data[15]);
                    end
                end
                if (count == 2) begin
                    state = DATA;
                    count = 0;
                end
            end
            DATA: begin
                count++;
                if (read) begin
                    if (target)
                        drive(count < 16, count < 16 ? data[15 - count] : 1'b1);
                end else begin
                    data = {data[14:0], sample};
                end
                if (count == 16) begin
                    if (target && read)
                        reads++;
                    if (target && !read) begin
                        write_register(register_field, data);
                        writes++;
                    end
                    if (target)
                        frames++;
                    reading_phase = 1'b0;
                    end_frame();
                end
            end
            default: end_frame();
        endcase
    end

    // A reset or a removal drops the answer to the frame in progress
    always @(negedge rst_n or negedge present) begin
        drive_index++;
        phy_oe = 1'b0;
        target = 1'b0;
    end

endmodule
