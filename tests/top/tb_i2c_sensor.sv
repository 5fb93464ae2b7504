// ===========================================================================
// tb_i2c_sensor.sv : image sensor register port on the I2C bus
// ===========================================================================

`timescale 1ps / 1ps

// The board straps the left sensor to 0x10 and the right one to 0x36
// (assumed values, the board is not drawn yet).
module tb_i2c_sensor #(
    parameter logic [6:0]  ADDRESS   = 7'h10,
    parameter int          REGISTERS = 256,
    parameter logic [15:0] CHIP_ID   = 16'h0000,
    parameter string       NAME      = "i2c sensor"
) (
    input  logic        scl,
    input  logic        sda,
    output logic        scl_low,
    output logic        sda_low,
    input  int          mode_khz,
    output int          transactions,
    output int          violations,
    output logic [15:0] fired
);

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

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

    localparam int MESSAGES = 20;

    function automatic string check_name(input int check);
        case (check)
            CHECK_TLOW:       return "tLOW";
            CHECK_THIGH:      return "tHIGH";
            CHECK_TSU_STA:    return "tSU;STA";
            CHECK_THD_STA:    return "tHD;STA";
            CHECK_TSU_DAT:    return "tSU;DAT";
            CHECK_THD_DAT:    return "tHD;DAT";
            CHECK_TSU_STO:    return "tSU;STO";
            CHECK_TBUF:       return "tBUF";
            CHECK_PERIOD:     return "SCL period";
            CHECK_SDA_HIGH:   return "SDA while SCL high";
            CHECK_STRETCH:    return "clock stretching";
            CHECK_CONTENTION: return "SDA contention";
            default:          return "mode";
        endcase
    endfunction

    // Minimum times of the I2C-bus specification in ps, standard mode
    // (100 kHz) and fast mode (400 kHz)
    function automatic longint minimum(input int check);
        bit fast;

        fast = mode_khz >= 400;
        case (check)
            CHECK_TLOW:    return fast ? 1300000 : 4700000;
            CHECK_THIGH:   return fast ? 600000 : 4000000;
            CHECK_TSU_STA: return fast ? 600000 : 4700000;
            CHECK_THD_STA: return fast ? 600000 : 4000000;
            CHECK_TSU_DAT: return fast ? 100000 : 250000;
            CHECK_THD_DAT: return hold_min_ps;
            CHECK_TSU_STO: return fast ? 600000 : 4000000;
            CHECK_TBUF:    return fast ? 1300000 : 4700000;
            CHECK_PERIOD:  return fast ? 2500000 : 10000000;
            default:       return 0;
        endcase
    endfunction

    int messages = 0;

    initial begin
        transactions = 0;
        violations   = 0;
        fired        = '0;
    end

    function automatic void clear_fired();
        fired = '0;
    endfunction

    task automatic flag(input int check, input string message);
        violations++;
        fired[check] = 1'b1;
        messages++;
        if (messages <= MESSAGES)
            $error("%s 0x%02x: %s: %s", NAME, ADDRESS, check_name(check), message);
    endtask

    task automatic check_time(input int check, input longint length, input string what);
        if (checking && length < minimum(check))
            flag(check, $sformatf("%s of %0d ns, at least %0d ns at %0d kHz", what, length / 1000,
                                  minimum(check) / 1000, mode_khz));
    endtask

    // -----------------------------------------------------------------------
    // Settings, changed by the scenario
    // -----------------------------------------------------------------------

    bit     checking           = 1'b1;
    longint hold_min_ps        = 0;         // tHD;DAT, 0 in the specification
    longint output_delay_ps    = 300000;    // SCL fall to SDA driven
    longint stretch_address_ps = 0;         // SCL held after the address ACK
    longint stretch_byte_ps    = 0;         // SCL held after every other ACK
    int     nack_register      = -1;        // register whose write is refused

    // Counts for the scenario
    int          bytes_written = 0;
    int          bytes_read    = 0;
    int          nacks         = 0;
    int          stretches     = 0;
    logic [15:0] pointer       = '0;

    // -----------------------------------------------------------------------
    // Register array
    // -----------------------------------------------------------------------

    // Addresses above the array wrap onto it. The chip ID sits in registers
    // 0 and 1, high byte first, and every other register starts with a
    // pattern of its address.
    logic [7:0] registers [REGISTERS];

    initial
        for (int i = 0; i < REGISTERS; i++)
            registers[i] = i == 0 ? CHIP_ID[15:8] : i == 1 ? CHIP_ID[7:0] : 8'(i) ^ 8'hA5;

    function automatic logic [7:0] peek(input int unsigned address);
        return registers[address % REGISTERS];
    endfunction

    function automatic void poke(input int unsigned address, input logic [7:0] value);
        registers[address % REGISTERS] = value;
    endfunction

    // -----------------------------------------------------------------------
    // Outputs
    // -----------------------------------------------------------------------

    int drive_index = 0;
    int hold_index  = 0;

    initial begin
        scl_low = 1'b0;
        sda_low = 1'b0;
    end

    // SDA changes output_delay_ps after the SCL fall, and a newer request
    // overrides one still pending. When the sensor lets SDA go, a rise that
    // follows within the slowest rise time is its own change. A release
    // while the master holds SDA low makes no edge, and a later rise is the
    // master's.
    localparam longint OWN_RISE_PS = 1000000;

    bit     own_release    = 1'b0;
    longint own_release_at = 0;

    task automatic drive_sda(input logic value);
        drive_index++;
        fork
            automatic int index = drive_index;
            begin
                #(output_delay_ps);
                if (index == drive_index) begin
                    if (sda_low && value) begin
                        own_release    = 1'b1;
                        own_release_at = $time;
                    end
                    sda_low = !value;
                end
            end
        join_none
    endtask

    task automatic release_sda();
        drive_index++;
        if (sda_low) begin
            own_release    = 1'b1;
            own_release_at = $time;
        end
        sda_low = 1'b0;
    endtask

    bit     stretching = 1'b0;
    bit     stretch_released = 1'b0;
    int     stretch_changes = 0;
    longint stretch_end = 0;

    task automatic stretch(input longint length_ps);
        if (length_ps <= 0)
            return;
        stretches++;
        hold_index++;
        scl_low         = 1'b1;
        stretching      = 1'b1;
        stretch_changes = 0;
        fork
            automatic int index = hold_index;
            begin
                #(length_ps);
                if (index == hold_index) begin
                    scl_low          = 1'b0;
                    stretching       = 1'b0;
                    stretch_released = 1'b1;
                    stretch_end      = $time;
                end
            end
        join_none
    endtask

    // -----------------------------------------------------------------------
    // Bus decoder
    // -----------------------------------------------------------------------

    typedef enum int { IDLE, ADDRESS_BYTE, REGISTER_HIGH, REGISTER_LOW, WRITE_DATA, READ_DATA, IGNORE } state_t;

    state_t     state = IDLE;
    int         bit_count = 0;     // SCL rises in the byte, the ACK is the 9th
    logic [7:0] shift = '0;
    logic [7:0] out_byte = '0;
    logic [7:0] pointer_high = '0;
    bit         acked = 1'b0;
    bit         reading = 1'b0;
    bit         addressed = 1'b0;
    bit         master_ack = 1'b0;
    bit         after_stretch = 1'b0;

    logic   scl_seen = 1'b1, sda_seen = 1'b1;
    longint scl_edge_at = 0, sda_edge_at = 0;
    longint rise_at = -1, fall_at = -1, sda_change_at = -1;
    longint start_at = -1, stop_at = -1;
    bit     start_hold = 1'b0;

    always @(posedge scl or negedge scl) scl_edge_at = $time;
    always @(posedge sda or negedge sda) sda_edge_at = $time;

    // The sensor drives the bit in progress: the ACK of a byte it receives,
    // or a data bit of a byte it sends.
    function automatic bit own_bit();
        if (state == READ_DATA)
            return bit_count < 8;
        return bit_count == 8 && acked;
    endfunction

    task automatic start_condition(input longint at, input bit timed);
        if (mode_khz != 100 && mode_khz != 400)
            flag(CHECK_MODE, $sformatf("mode of %0d kHz, only 100 and 400 are modelled", mode_khz));
        if (timed && state != IDLE && rise_at >= 0)
            check_time(CHECK_TSU_STA, at - rise_at, "repeated START setup");
        if (timed && state == IDLE && stop_at >= 0)
            check_time(CHECK_TBUF, at - stop_at, "bus free time");
        release_sda();
        start_at   = at;
        start_hold = 1'b1;
        state      = ADDRESS_BYTE;
        bit_count  = 0;
    endtask

    task automatic stop_condition(input longint at, input bit timed);
        if (timed && rise_at >= 0)
            check_time(CHECK_TSU_STO, at - rise_at, "STOP setup");
        release_sda();
        stop_at   = at;
        state     = IDLE;
        bit_count = 0;
        if (addressed)
            transactions++;
        addressed = 1'b0;
    endtask

    task automatic byte_received();
        acked = 1'b1;
        case (state)
            ADDRESS_BYTE: begin
                acked   = shift[7:1] == ADDRESS;
                reading = shift[0];
                if (!acked)
                    state = IGNORE;
            end
            REGISTER_HIGH: pointer_high = shift;
            REGISTER_LOW:  pointer = {pointer_high, shift};
            WRITE_DATA: begin
                if (nack_register >= 0 && pointer == 16'(nack_register)) begin
                    acked = 1'b0;
                    nacks++;
                end else begin
                    registers[pointer % REGISTERS] = shift;
                    bytes_written++;
                    pointer++;
                end
            end
            default: acked = 1'b0;
        endcase
        if (state == READ_DATA)
            drive_sda(1'b1);
        else if (acked)
            drive_sda(1'b0);
    endtask

    task automatic load_byte();
        out_byte = registers[pointer % REGISTERS];
        pointer++;
        bytes_read++;
        drive_sda(out_byte[7]);
    endtask

    task automatic acknowledge_done();
        bit_count = 0;
        case (state)
            ADDRESS_BYTE: begin
                addressed = 1'b1;
                if (reading) begin
                    state = READ_DATA;
                    load_byte();
                end else begin
                    state = REGISTER_HIGH;
                    drive_sda(1'b1);
                end
                stretch(stretch_address_ps);
            end
            REGISTER_HIGH, REGISTER_LOW, WRITE_DATA: begin
                drive_sda(1'b1);
                if (!acked) begin
                    state = IGNORE;
                end else begin
                    state = state == REGISTER_HIGH ? REGISTER_LOW : WRITE_DATA;
                    stretch(stretch_byte_ps);
                end
            end
            READ_DATA: begin
                if (master_ack) begin
                    load_byte();
                    stretch(stretch_byte_ps);
                end else begin
                    drive_sda(1'b1);
                    state = IGNORE;
                end
            end
            default: ;
        endcase
    endtask

    task automatic clock_edge(input logic level, input longint at);
        if (level) begin
            if (fall_at >= 0)
                check_time(CHECK_TLOW, at - fall_at, "SCL low");
            if (rise_at >= 0)
                check_time(CHECK_PERIOD, at - rise_at, "SCL period");
            if (state != IDLE && !own_bit() && sda_change_at >= 0)
                check_time(CHECK_TSU_DAT, at - sda_change_at, "data setup");
            after_stretch    = stretch_released;
            stretch_released = 1'b0;
            rise_at          = at;
            if (state != IDLE) begin
                bit_count++;
                if (bit_count <= 8) begin
                    shift = {shift[6:0], sda};
                    if (checking && state == READ_DATA && out_byte[8 - bit_count] && !sda)
                        flag(CHECK_CONTENTION, $sformatf("SDA low while bit %0d of a read byte is a one",
                                                         8 - bit_count));
                end else if (state == READ_DATA) begin
                    master_ack = !sda;
                end
            end
        end else begin
            if (rise_at >= 0) begin
                if (after_stretch && at - rise_at < minimum(CHECK_THIGH))
                    check_time(CHECK_STRETCH, at - rise_at, "SCL high after the sensor let it go");
                else
                    check_time(CHECK_THIGH, at - rise_at, "SCL high");
            end
            if (start_hold)
                check_time(CHECK_THD_STA, at - start_at, "START hold");
            start_hold    = 1'b0;
            after_stretch = 1'b0;
            fall_at       = at;
            if (state != IDLE) begin
                if (bit_count == 8)
                    byte_received();
                else if (bit_count >= 9)
                    acknowledge_done();
                else if (state == READ_DATA && bit_count >= 1)
                    drive_sda(out_byte[7 - bit_count]);
            end
        end
        scl_seen = level;
    endtask

    task automatic data_edge(input logic level, input longint at);
        bit inside_byte;
        bit own_edge;

        own_edge    = level && own_release && at <= own_release_at + OWN_RISE_PS;
        own_release = 1'b0;
        sda_change_at = at;
        if (!scl_seen) begin
            if (fall_at >= 0)
                check_time(CHECK_THD_DAT, at - fall_at, "data hold");
            // Changes before the sensor's own SDA output has settled and the
            // rise after its own release do not count, and a master that
            // waits changes SDA once at most.
            if (stretching && !own_edge && at > fall_at + output_delay_ps) begin
                stretch_changes++;
                if (checking && stretch_changes == 2)
                    flag(CHECK_STRETCH, "SDA changed twice while the sensor held SCL low");
            end
        end else begin
            // A START or STOP belongs between bytes. Inside one it breaks the
            // byte, and the sensor follows it all the same without timing it.
            inside_byte = state != IDLE && bit_count >= 2;
            if (checking && inside_byte)
                flag(CHECK_SDA_HIGH, $sformatf("SDA %s while SCL high in bit %0d of a byte",
                                               level ? "rose" : "fell", bit_count));
            if (level)
                stop_condition(at, !inside_byte);
            else
                start_condition(at, !inside_byte);
        end
        sda_seen = level;
    endtask

    // Both lines settle for 1 ps before a change is taken, so that edges of
    // one instant are put in order by their times. At equal times SDA counts
    // as changing while SCL is low, which is a hold of zero after a fall and
    // a setup of zero before a rise.
    initial begin
        forever begin
            if (scl === scl_seen && sda === sda_seen)
                @(scl or sda);
            #1;
            if (scl !== scl_seen && sda !== sda_seen) begin
                if (scl_edge_at < sda_edge_at || (scl_edge_at == sda_edge_at && !scl)) begin
                    clock_edge(scl, scl_edge_at);
                    data_edge(sda, sda_edge_at);
                end else begin
                    data_edge(sda, sda_edge_at);
                    clock_edge(scl, scl_edge_at);
                end
            end else if (scl !== scl_seen) begin
                clock_edge(scl, scl_edge_at);
            end else if (sda !== sda_seen) begin
                data_edge(sda, sda_edge_at);
            end
        end
    end

endmodule
