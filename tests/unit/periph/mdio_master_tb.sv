// ===========================================================================
// mdio_master_tb.sv : MDIO master against the clause 22 PHY model
// ===========================================================================

`timescale 1ps / 1ps

module mdio_master_tb;

    localparam longint CLOCK_PS   = 8000;
    localparam longint MDC_CYCLES = 64;
    localparam logic [4:0] PHY    = 5'd1;

    // -----------------------------------------------------------------------
    // Clock, master and PHY
    // -----------------------------------------------------------------------

    logic clk       = 1'b0;
    logic rst_n     = 1'b0;
    logic por_rst_n = 1'b0;

    always #(CLOCK_PS / 2) clk = !clk;

    logic        cmd_valid    = 1'b0;
    logic [4:0]  cmd_register = '0;
    logic [4:0]  cmd_phy      = '0;
    logic        cmd_write    = 1'b0;
    logic [15:0] cmd_data     = '0;
    logic        busy, absent, rejected;
    logic [15:0] rdata;
    logic        mdc, mdio_out, mdio_oe;
    logic        mdio;
    logic        present = 1'b1;
    int          frames, violations;
    logic [15:0] fired;

    mdio_master u_dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .por_rst_n    (por_rst_n),
        .cmd_valid    (cmd_valid),
        .cmd_register (cmd_register),
        .cmd_phy      (cmd_phy),
        .cmd_write    (cmd_write),
        .cmd_data     (cmd_data),
        .busy         (busy),
        .absent       (absent),
        .rejected     (rejected),
        .rdata        (rdata),
        .mdc          (mdc),
        .mdio_in      (mdio),
        .mdio_out     (mdio_out),
        .mdio_oe      (mdio_oe)
    );

    // The PHY reset pin follows power-on reset
    tb_mdio_phy #(.PHY_ADDRESS(PHY)) u_phy (
        .mdc        (mdc),
        .mdio_out   (mdio_out),
        .mdio_oe    (mdio_oe),
        .rst_n      (por_rst_n),
        .present    (present),
        .mdio       (mdio),
        .frames     (frames),
        .violations (violations),
        .fired      (fired)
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

    function automatic longint cycles(input longint count);
        return count * CLOCK_PS;
    endfunction

    // -----------------------------------------------------------------------
    // Frame decoder
    // -----------------------------------------------------------------------

    // The master's own level is decoded at every MDC rise, with the line
    // for the read data.
    typedef struct {
        int          ones;
        logic [1:0]  opcode;
        logic [4:0]  phy;
        logic [4:0]  register;
        logic [1:0]  turnaround;
        logic [15:0] data;
        bit          released;     // MDIO released through turnaround and data of a read
    } frame_t;

    typedef enum int { D_IDLE, D_START, D_FIELDS, D_TURNAROUND, D_DATA } decode_t;

    logic    master_level;
    decode_t decode = D_IDLE;
    int      decode_count = 0;
    int      ones = 0;
    logic [13:0] fields;
    frame_t  frame;
    frame_t  decoded [$];
    int      mdc_rises = 0;

    assign master_level = mdio_oe === 1'b1 ? mdio_out : 1'b1;

    function automatic void decoder_reset();
        decode       = D_IDLE;
        ones         = 0;
        decode_count = 0;
    endfunction

    always @(posedge mdc) begin
        mdc_rises++;
        case (decode)
            D_IDLE:
                if (master_level === 1'b1) begin
                    ones++;
                end else begin
                    frame          = '{default: '0};
                    frame.ones     = ones;
                    frame.released = 1'b1;
                    decode         = D_START;
                end
            D_START: begin
                if (master_level !== 1'b1)
                    fail("start field is not 01");
                decode       = D_FIELDS;
                decode_count = 0;
            end
            D_FIELDS: begin
                fields = {fields[12:0], master_level};
                decode_count++;
                if (decode_count == 12) begin
                    {frame.opcode, frame.phy, frame.register} = fields[11:0];
                    decode       = D_TURNAROUND;
                    decode_count = 0;
                end
            end
            D_TURNAROUND: begin
                frame.turnaround = {frame.turnaround[0], master_level};
                if (mdio_oe === 1'b1)
                    frame.released = 1'b0;
                decode_count++;
                if (decode_count == 2) begin
                    decode       = D_DATA;
                    decode_count = 0;
                end
            end
            default: begin
                frame.data = {frame.data[14:0], frame.opcode == 2'b10 ? mdio : master_level};
                if (mdio_oe === 1'b1)
                    frame.released = 1'b0;
                decode_count++;
                if (decode_count == 16) begin
                    decoded.push_back(frame);
                    decoder_reset();
                end
            end
        endcase
    end

    task automatic expect_frame(input string what, input bit write, input logic [4:0] phy,
                                input logic [4:0] register, input logic [15:0] data);
        frame_t got;

        if (decoded.size() != 1) begin
            fail($sformatf("%s: %0d frames on the bus, expected one", what, decoded.size()));
            decoded.delete();
            return;
        end
        got = decoded.pop_front();
        if (got.ones < 32)
            fail($sformatf("%s: preamble of %0d ones", what, got.ones));
        if (got.opcode !== (write ? 2'b01 : 2'b10) || got.phy !== phy || got.register !== register)
            fail($sformatf("%s: operation %02b PHY %0d register %0d, expected %02b %0d %0d", what, got.opcode,
                           got.phy, got.register, write ? 2'b01 : 2'b10, phy, register));
        if (write && got.turnaround !== 2'b10)
            fail($sformatf("%s: write turnaround %02b", what, got.turnaround));
        if (!write && !got.released)
            fail($sformatf("%s: master drives MDIO in the turnaround or data of a read", what));
        if (got.data !== data)
            fail($sformatf("%s: data 0x%04x on the bus, expected 0x%04x", what, got.data, data));
    endtask

    // -----------------------------------------------------------------------
    // MDC and MDIO timing
    // -----------------------------------------------------------------------

    // MDC is clk_sys divided by 64 and MDIO moves on its falling edge, so
    // setup and hold are half a period. One cycle of slack covers the
    // output register.
    bit     timing_on = 1'b1;
    longint mdc_rise_at = -1, mdc_fall_at = -1, level_change_at = -1;
    int     timing_errors = 0;

    task automatic timing_fail(input string message);
        timing_errors++;
        fail(message);
    endtask

    // A period is measured only between two rises of one frame
    bit in_frame = 1'b0;

    always @(negedge clk)
        if (busy !== 1'b1)
            in_frame = 1'b0;

    always @(posedge mdc) begin
        if (timing_on && in_frame && $time - mdc_rise_at != cycles(MDC_CYCLES))
            timing_fail($sformatf("MDC period of %0d ns", ($time - mdc_rise_at) / 1000));
        in_frame = busy === 1'b1;
        if (timing_on && level_change_at >= 0 && $time - level_change_at < cycles(MDC_CYCLES / 2 - 1))
            timing_fail($sformatf("MDIO set %0d ns before the MDC rise", ($time - level_change_at) / 1000));
        mdc_rise_at = $time;
    end

    always @(negedge mdc) begin
        if (timing_on && mdc_rise_at >= 0 &&
            ($time - mdc_rise_at < cycles(MDC_CYCLES / 2 - 1) || $time - mdc_rise_at > cycles(MDC_CYCLES / 2 + 1)))
            timing_fail($sformatf("MDC high for %0d ns", ($time - mdc_rise_at) / 1000));
        mdc_fall_at = $time;
    end

    always @(master_level) begin
        if (timing_on && mdc_rise_at >= 0 && $time - mdc_rise_at < cycles(MDC_CYCLES / 2 - 1))
            timing_fail($sformatf("MDIO moved %0d ns after the MDC rise", ($time - mdc_rise_at) / 1000));
        level_change_at = $time;
    end

    // MDC rests low while no frame runs. BUSY may clear in the high phase
    // of the last bit.
    int idle_cycles = 0;

    always @(negedge clk) begin
        idle_cycles = busy === 1'b0 ? idle_cycles + 1 : 0;
        if (idle_cycles > MDC_CYCLES / 2 + 2 && por_rst_n && rst_n && mdc !== 1'b0)
            fail("MDC high while idle");
    end

    // -----------------------------------------------------------------------
    // Commands
    // -----------------------------------------------------------------------

    // The fields stay as written, as in the register file
    task automatic issue(input bit write, input logic [4:0] phy, input logic [4:0] register,
                         input logic [15:0] data);
        @(negedge clk);
        cmd_write    = write;
        cmd_phy      = phy;
        cmd_register = register;
        cmd_data     = data;
        cmd_valid    = 1'b1;
        @(negedge clk);
        cmd_valid = 1'b0;
    endtask

    localparam longint FRAME_CYCLES = 64 * MDC_CYCLES;

    task automatic wait_idle();
        longint count = 0;

        while (busy !== 1'b0) begin
            @(negedge clk);
            count++;
            if (count > 2 * FRAME_CYCLES) begin
                fail("BUSY stays set");
                return;
            end
        end
    endtask

    // One frame. BUSY shows by the second cycle, the status of the last
    // command is cleared, and the frame takes 64 MDC periods.
    task automatic command(input bit write, input logic [4:0] phy, input logic [4:0] register,
                           input logic [15:0] data);
        longint count = 0;
        int     rises;

        wait_idle();
        decoded.delete();
        decoder_reset();
        rises = mdc_rises;
        issue(write, phy, register, data);
        if (busy !== 1'b1)
            @(negedge clk);
        if (busy !== 1'b1)
            fail("BUSY not set after a command");
        if (absent !== 1'b0 || rejected !== 1'b0)
            fail($sformatf("ABSENT %b REJECTED %b once a command is accepted", absent, rejected));
        while (busy === 1'b1 && count <= 2 * FRAME_CYCLES) begin
            @(negedge clk);
            count++;
        end
        if (busy !== 1'b0)
            fail("frame does not end");
        if (mdc_rises - rises != 64)
            fail($sformatf("%0d MDC periods in a frame, 64 expected", mdc_rises - rises));
        if (count < FRAME_CYCLES - MDC_CYCLES || count > FRAME_CYCLES + MDC_CYCLES)
            fail($sformatf("BUSY for %0d cycles, a frame is %0d", count, FRAME_CYCLES));
    endtask

    task automatic write_register(input logic [4:0] phy, input logic [4:0] register, input logic [15:0] data);
        command(1'b1, phy, register, data);
        expect_frame($sformatf("write of PHY %0d register %0d", phy, register), 1'b1, phy, register, data);
        if (absent !== 1'b0 || rejected !== 1'b0)
            fail($sformatf("write: ABSENT %b REJECTED %b", absent, rejected));
    endtask

    task automatic read_register(input logic [4:0] phy, input logic [4:0] register, input logic [15:0] expected,
                                 input bit expect_absent);
        command(1'b0, phy, register, 16'h0000);
        expect_frame($sformatf("read of PHY %0d register %0d", phy, register), 1'b0, phy, register, expected);
        if (rdata !== expected || absent !== expect_absent || rejected !== 1'b0)
            fail($sformatf("read of PHY %0d register %0d: data 0x%04x ABSENT %b REJECTED %b, expected 0x%04x %b",
                           phy, register, rdata, absent, rejected, expected, expect_absent));
    endtask

    // -----------------------------------------------------------------------
    // Cases
    // -----------------------------------------------------------------------

    int failures_before;
    int case_count = 0;
    int writes_before, reads_before, ignored_before;

    task automatic begin_case(input string name);
        case_name       = name;
        failures_before = failures;
        u_phy.clear_fired();
        writes_before  = u_phy.writes;
        reads_before   = u_phy.reads;
        ignored_before = u_phy.ignored;
        case_count++;
    endtask

    task automatic end_case();
        wait_idle();
        repeat (2 * MDC_CYCLES) @(negedge clk);
        if (fired != 0)
            fail($sformatf("PHY checks fired, 0x%04x", fired));
        if (decoded.size() != 0)
            fail($sformatf("%0d frames left on the bus", decoded.size()));
        $display("case %-50s %s", case_name, failures == failures_before ? "ok" : "FAILED");
    endtask

    // A clk_sys reset just after MDC rise number position of a write, with
    // por_rst_n high. The register file clears the command fields with it.
    task automatic reset_in_write(input int position, input logic [15:0] data, input longint length,
                                  input bit command_after);
        int          rises;
        logic [15:0] previous;

        previous = u_phy.registers[4];
        wait_idle();
        decoded.delete();
        decoder_reset();
        rises = mdc_rises;
        issue(1'b1, PHY, 5'd4, data);
        wait (mdc_rises - rises >= position);
        #(cycles(5));
        rst_n = 1'b0;
        {cmd_write, cmd_phy, cmd_register, cmd_data} = '0;
        #(cycles(1));
        if (absent !== 1'b0 || rejected !== 1'b0 || rdata !== 16'h0000)
            fail($sformatf("bit %0d: ABSENT %b REJECTED %b data 0x%04x in reset", position, absent, rejected, rdata));
        #(length);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        if (mdc_rises - rises < 64 && busy !== 1'b1)
            fail($sformatf("bit %0d: BUSY clear after the reset while the frame runs", position));
        if (absent !== 1'b0 || rejected !== 1'b0 || rdata !== 16'h0000)
            fail($sformatf("bit %0d: ABSENT %b REJECTED %b data 0x%04x after reset", position, absent, rejected,
                           rdata));
        if (command_after && busy === 1'b1) begin
            issue(1'b0, PHY, 5'd2, 16'h0000);
            if (rejected !== 1'b1)
                @(negedge clk);
            if (rejected !== 1'b1)
                fail($sformatf("bit %0d: command after the reset not refused while the frame runs", position));
        end
        wait_idle();
        repeat (MDC_CYCLES) @(negedge clk);
        if (mdc_rises - rises != 64)
            fail($sformatf("bit %0d: %0d MDC periods in the cut frame, 64 expected", position, mdc_rises - rises));
        expect_frame($sformatf("write cut at bit %0d", position), 1'b1, PHY, 5'd4, data);
        if (u_phy.registers[4] !== data)
            fail($sformatf("bit %0d: PHY register 4 holds 0x%04x, written 0x%04x (0x%04x before)", position,
                           u_phy.registers[4], data, previous));
        read_register(PHY, 5'd4, data, 1'b0);
        read_register(PHY, 5'd1, 16'h796D, 1'b0);
    endtask

    logic [15:0] value;
    int          rises;

    initial begin
        repeat (4) @(negedge clk);
        if (mdc !== 1'b0 || mdio_oe !== 1'b0 || busy !== 1'b0 || absent !== 1'b0 || rejected !== 1'b0 ||
            rdata !== 16'h0000)
            fail("outputs in reset");
        por_rst_n = 1'b1;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (20) @(negedge clk);

        // -------------------------------------------------------------------
        // Frames on a present PHY
        // -------------------------------------------------------------------

        begin_case("write and read of PHY registers");
        write_register(PHY, 5'd4, 16'h0DE1);
        if (u_phy.registers[4] !== 16'h0DE1)
            fail($sformatf("PHY register 4 holds 0x%04x", u_phy.registers[4]));
        read_register(PHY, 5'd4, 16'h0DE1, 1'b0);
        write_register(PHY, 5'd9, 16'h0200);
        read_register(PHY, 5'd9, 16'h0200, 1'b0);
        read_register(PHY, 5'd2, 16'h001C, 1'b0);
        read_register(PHY, 5'd3, 16'hC916, 1'b0);
        read_register(PHY, 5'd1, 16'h796D, 1'b0);
        write_register(PHY, 5'd16, 16'hA55A);
        read_register(PHY, 5'd16, 16'hA55A, 1'b0);
        if (u_phy.writes - writes_before != 3 || u_phy.reads - reads_before != 6)
            fail($sformatf("PHY took %0d writes and %0d reads, expected 3 and 6", u_phy.writes - writes_before,
                           u_phy.reads - reads_before));
        end_case();

        // The PHY drives the read data 0 and 300 ns after the MDC rise
        begin_case("read with no PHY output delay");
        u_phy.output_delay_ps = 0;
        read_register(PHY, 5'd3, 16'hC916, 1'b0);
        read_register(PHY, 5'd16, 16'hA55A, 1'b0);
        u_phy.output_delay_ps = 300000;
        end_case();

        // -------------------------------------------------------------------
        // Absent PHY
        // -------------------------------------------------------------------

        begin_case("read of an absent PHY");
        present = 1'b0;
        read_register(PHY, 5'd2, 16'hFFFF, 1'b1);
        present = 1'b1;
        read_register(PHY, 5'd2, 16'h001C, 1'b0);
        end_case();

        begin_case("read and write of another address");
        read_register(5'd5, 5'd2, 16'hFFFF, 1'b1);
        write_register(5'd5, 5'd4, 16'h1234);
        if (u_phy.registers[4] !== 16'h0DE1)
            fail("write to address 5 reached the PHY at address 1");
        read_register(5'd31, 5'd1, 16'hFFFF, 1'b1);
        read_register(PHY, 5'd4, 16'h0DE1, 1'b0);
        if (u_phy.ignored - ignored_before != 3)
            fail($sformatf("PHY ignored %0d frames, expected 3", u_phy.ignored - ignored_before));
        end_case();

        // -------------------------------------------------------------------
        // Command while BUSY
        // -------------------------------------------------------------------

        begin_case("command while BUSY");
        fork
            command(1'b1, PHY, 5'd4, 16'h1234);
            begin
                repeat (1000) @(negedge clk);
                issue(1'b0, PHY, 5'd2, 16'hFFFF);
                if (rejected !== 1'b1)
                    @(negedge clk);
                if (rejected !== 1'b1 || busy !== 1'b1)
                    fail($sformatf("REJECTED %b BUSY %b after a command while BUSY", rejected, busy));
            end
        join
        if (rejected !== 1'b1)
            fail("REJECTED cleared before the next command");
        repeat (4 * MDC_CYCLES) @(negedge clk);
        expect_frame("write with a refused command", 1'b1, PHY, 5'd4, 16'h1234);
        if (u_phy.registers[4] !== 16'h1234)
            fail($sformatf("PHY register 4 holds 0x%04x, written 0x1234", u_phy.registers[4]));
        read_register(PHY, 5'd4, 16'h1234, 1'b0);
        end_case();

        begin_case("command while BUSY in a read");
        fork
            command(1'b0, PHY, 5'd3, 16'h0000);
            begin
                repeat (3000) @(negedge clk);
                issue(1'b1, PHY, 5'd4, 16'hBAD0);
            end
        join
        expect_frame("read with a refused command", 1'b0, PHY, 5'd3, 16'hC916);
        if (rdata !== 16'hC916 || rejected !== 1'b1 || absent !== 1'b0)
            fail($sformatf("read data 0x%04x REJECTED %b ABSENT %b", rdata, rejected, absent));
        if (u_phy.registers[4] !== 16'h1234)
            fail("refused write reached the PHY");
        end_case();

        // -------------------------------------------------------------------
        // clk_sys reset in a frame
        // -------------------------------------------------------------------

        // A cut after the fourth data bit (rise 52) would let the next
        // preamble complete a write of 0x1140 as 0x1fff.
        begin_case("clk_sys reset in a write");
        reset_in_write(5, 16'h1140, cycles(20), 1'b0);
        reset_in_write(33, 16'h0C01, cycles(20), 1'b0);
        reset_in_write(36, 16'h0C02, cycles(20), 1'b1);
        reset_in_write(42, 16'h0C03, cycles(20), 1'b0);
        reset_in_write(47, 16'h0C04, cycles(200), 1'b0);
        reset_in_write(50, 16'h0C05, cycles(20), 1'b1);
        reset_in_write(52, 16'h1140, cycles(20), 1'b0);
        reset_in_write(60, 16'h0C07, cycles(20), 1'b0);
        reset_in_write(63, 16'h0C08, cycles(20), 1'b0);
        reset_in_write(64, 16'h0C09, cycles(20), 1'b1);
        end_case();

        // Held for 40 us, past the end of the frame
        begin_case("long clk_sys reset over the end of a write");
        reset_in_write(20, 16'h0DE1, 40000000, 1'b0);
        end_case();

        // The read still runs on the bus and its data is dropped
        begin_case("clk_sys reset in a read");
        decoded.delete();
        decoder_reset();
        rises = mdc_rises;
        issue(1'b0, PHY, 5'd3, 16'h0000);
        wait (mdc_rises - rises >= 50);
        #(cycles(7));
        rst_n = 1'b0;
        {cmd_write, cmd_phy, cmd_register, cmd_data} = '0;
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
        wait_idle();
        repeat (MDC_CYCLES) @(negedge clk);
        expect_frame("read cut by reset", 1'b0, PHY, 5'd3, 16'hC916);
        if (rdata !== 16'h0000 || absent !== 1'b0 || rejected !== 1'b0)
            fail($sformatf("read data 0x%04x ABSENT %b REJECTED %b after a cut read", rdata, absent, rejected));
        read_register(PHY, 5'd2, 16'h001C, 1'b0);
        end_case();

        // -------------------------------------------------------------------
        // Power-on reset
        // -------------------------------------------------------------------

        // Power-on resets the PHY with the master, so the PHY drops the
        // frame it was decoding.
        begin_case("power-on reset in a write");
        decoded.delete();
        decoder_reset();
        rises = mdc_rises;
        issue(1'b1, PHY, 5'd4, 16'h4321);
        wait (mdc_rises - rises >= 40);
        #(cycles(9));
        timing_on      = 1'b0;
        u_phy.checking = 1'b0;
        por_rst_n      = 1'b0;
        rst_n          = 1'b0;
        u_phy.end_frame();
        {cmd_write, cmd_phy, cmd_register, cmd_data} = '0;
        #(cycles(1));
        if (mdc !== 1'b0 || mdio_oe !== 1'b0 || busy !== 1'b0)
            fail($sformatf("MDC %b MDIO enable %b BUSY %b one cycle into power-on reset", mdc, mdio_oe, busy));
        rises = mdc_rises;
        repeat (2 * MDC_CYCLES) @(negedge clk);
        if (mdc_rises != rises)
            fail("MDC runs in power-on reset");
        por_rst_n = 1'b1;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2 * MDC_CYCLES) @(negedge clk);
        timing_on      = 1'b1;
        u_phy.checking = 1'b1;
        if (mdc_rises != rises || busy !== 1'b0)
            fail("frame resumed after power-on reset");
        decoded.delete();
        decoder_reset();
        write_register(PHY, 5'd4, 16'h4321);
        read_register(PHY, 5'd4, 16'h4321, 1'b0);
        read_register(PHY, 5'd0, 16'h1140, 1'b0);
        end_case();

        $display("mdio_master_tb: %0d cases, %0d timing errors, %0d PHY violations, %0d failures", case_count,
                 timing_errors, violations, failures);
        if (failures == 0 && violations == 0)
            $display("PASS");
        else
            $display("FAIL %0d", failures + violations);
        $finish;
    end

    initial begin
        #(64'd100000000000);
        $display("ERROR %0t ps: bench did not finish", $time);
        $display("FAIL time-out");
        $finish;
    end

endmodule
