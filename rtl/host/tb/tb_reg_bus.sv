// ===========================================================================
// tb_reg_bus.sv : register bus handshake testbench
// ===========================================================================

`timescale 1ns / 1ps

module tb_reg_bus;

    import host_pkg::*;

    localparam int   TIMEOUT  = 1024;
    localparam real  USB_HALF = 8.333;
    localparam logic [31:0] GEOMETRY_VALUE = {6'd0, 10'd800, 5'd0, 11'd1280};

    // ---------------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------------

    logic clk_usb = 1'b0;
    logic clk_pix = 1'b0;
    logic pix_run = 1'b1;
    real  pix_half = 6.25;
    logic usb_rst_n = 1'b0;
    logic pix_rst_n = 1'b0;

    always #(USB_HALF) clk_usb = !clk_usb;

    // A shift raises the clock at the moment pix_run is set
    initial begin
        forever begin
            if (pix_run) begin
                clk_pix = 1'b1;
                #(pix_half);
                clk_pix = 1'b0;
                #(pix_half);
            end else begin
                @(posedge pix_run);
            end
        end
    end

    // ---------------------------------------------------------------------
    // Requester and pixel target
    // ---------------------------------------------------------------------

    logic                   start = 1'b0;
    logic                   write = 1'b0;
    logic [OFFSET_BITS-1:0] offset = '0;
    logic [31:0]            wdata = '0;
    logic                   done;
    logic [7:0]             status;
    logic [31:0]            rdata;
    logic                   clean;
    logic                   in_reset;
    reg_req_t               bus_req;
    reg_rsp_t               bus_rsp;

    cdc_bit_sync #(.RESET_VALUE(1'b1)) u_reset_sync (
        .clk   (clk_usb),
        .rst_n (usb_rst_n),
        .d     (!pix_rst_n),
        .q     (in_reset)
    );

    reg_channel #(.TIMEOUT(TIMEOUT)) u_channel (
        .clk             (clk_usb),
        .rst_n           (usb_rst_n),
        .start           (start),
        .write           (write),
        .offset          (offset),
        .wdata           (wdata),
        .done            (done),
        .status          (status),
        .rdata           (rdata),
        .clean           (clean),
        .target_in_reset (in_reset),
        .bus_req         (bus_req),
        .bus_rsp         (bus_rsp)
    );

    logic [10:0] cfg_width;
    logic [9:0]  cfg_height;

    regs_pix u_target (
        .clk         (clk_pix),
        .rst_n       (pix_rst_n),
        .bus_req     (bus_req),
        .bus_rsp     (bus_rsp),
        .cfg_width   (cfg_width),
        .cfg_height  (cfg_height),
        .in_frame    (1'b0),
        .resync      (1'b0),
        .evt_frame   (1'b0),
        .evt_bad     (1'b0),
        .evt_overrun (1'b0)
    );

    // ---------------------------------------------------------------------
    // Checks
    // ---------------------------------------------------------------------

    int errors = 0;
    int checks = 0;
    int outcome [string];

    function automatic string name(input logic [7:0] result);
        case (result)
            ST_OK:          return "ok";
            ST_TIMEOUT:     return "timeout";
            ST_IN_RESET:    return "in reset";
            ST_BAD_ADDRESS: return "bad address";
            default:        return "other";
        endcase
    endfunction

    function automatic void tally(input string key);
        outcome[key] = outcome.exists(key) ? outcome[key] + 1 : 1;
    endfunction

    task automatic fail(input string text);
        errors++;
        $display("ERROR %0t: %s", $realtime, text);
    endtask

    // Count the target's commits independently of the register value
    int commits = 0;
    always @(posedge clk_pix) if (u_target.wr_en) commits++;

    // Stimulus changes and samples are taken on the falling edge of clk_usb
    task automatic issue(input bit is_write, input logic [9:0] word, input logic [31:0] value);
        @(negedge clk_usb);
        start  = 1'b1;
        write  = is_write;
        offset = word;
        wdata  = value;
        @(negedge clk_usb);
        start = 1'b0;
    endtask

    task automatic finish(output logic [7:0] result, output logic [31:0] data);
        while (!done) @(negedge clk_usb);
        result = status;
        data   = rdata;
    endtask

    task automatic access(input bit is_write, input logic [9:0] word, input logic [31:0] value,
                          output logic [7:0] result, output logic [31:0] data);
        issue(is_write, word, value);
        finish(result, data);
    endtask

    task automatic expect_ok(input bit is_write, input logic [9:0] word, input logic [31:0] value,
                             input logic [31:0] expected, input string text);
        logic [7:0]  result;
        logic [31:0] data;
        access(is_write, word, value, result, data);
        checks++;
        if (result != ST_OK)
            fail($sformatf("%s: status %0d", text, result));
        else if (!is_write && data != expected)
            fail($sformatf("%s: read %08x, expected %08x", text, data, expected));
    endtask

    task automatic settle(input int cycles);
        repeat (cycles) @(negedge clk_usb);
    endtask

    task automatic wait_clean();
        while (!clean) @(negedge clk_usb);
    endtask

    // ---------------------------------------------------------------------
    // Directed case: the target clock restarts near the timeout
    // ---------------------------------------------------------------------

    // Access A (a read of the geometry or a write of the scratch register)
    // is issued with the pixel clock stopped, and B (a read of the scratch
    // register) in the cycle after A's answer. The clock restarts
    // with its first edge at shift ns from the edge that withdraws A.
    task automatic late_restart(input bit a_write, input real shift);
        logic [7:0]  a_result, b_result;
        logic [31:0] a_data, b_data, previous;
        int          commits_before;
        real         drop_time;

        previous = $urandom;
        expect_ok(1'b1, 10'h000, previous, 0, "scratch set");
        wait_clean();
        commits_before = commits;

        @(negedge clk_pix);
        pix_run = 1'b0;
        settle(3);

        if (a_write) issue(1'b1, 10'h000, ~previous);
        else         issue(1'b0, 10'h008, 0);

        // The timer reads TIMEOUT-20 here, so the withdrawal edge follows
        // nineteen and a half cycles later
        while (u_channel.timer != TIMEOUT - 20) @(negedge clk_usb);
        drop_time = $realtime + 39.0 * USB_HALF;
        fork
            begin
                #(drop_time + shift - $realtime);
                pix_run = 1'b1;
            end
        join_none

        finish(a_result, a_data);
        access(1'b0, 10'h000, 0, b_result, b_data);

        checks++;
        tally($sformatf("late restart, %s A %s", a_write ? "write" : "read", name(a_result)));

        if (a_result != ST_OK && a_result != ST_TIMEOUT)
            fail($sformatf("shift %0.1f: A status %0d", shift, a_result));
        if (b_result != ST_OK)
            fail($sformatf("shift %0.1f: B status %0d", shift, b_result));

        if (a_write) begin
            if (a_result == ST_OK && b_data != ~previous)
                fail($sformatf("shift %0.1f: write reported ok, scratch %08x", shift, b_data));
            if (a_result != ST_OK && b_data != previous)
                fail($sformatf("shift %0.1f: write reported failed but took effect", shift));
            if (commits - commits_before != (a_result == ST_OK ? 1 : 0))
                fail($sformatf("shift %0.1f: %0d commits", shift, commits - commits_before));
        end else begin
            if (a_result == ST_OK && a_data != GEOMETRY_VALUE)
                fail($sformatf("shift %0.1f: A read %08x", shift, a_data));
            if (b_data != previous)
                fail($sformatf("shift %0.1f: B read %08x, expected %08x", shift, b_data, previous));
        end
    endtask

    // ---------------------------------------------------------------------
    // Target reset in mid-access
    // ---------------------------------------------------------------------

    // The target is reset delay usb cycles after the access is issued and
    // released hold cycles later. A write that failed must leave the reset
    // value, one that succeeded may also have been cleared by the reset.
    task automatic target_reset(input int delay, input int hold, input int after);
        logic [7:0]  result;
        logic [31:0] data;
        logic [31:0] value;

        value = $urandom | 32'h1;
        issue(1'b1, 10'h000, value);
        fork
            begin
                settle(delay);
                pix_rst_n = 1'b0;
            end
        join_none
        finish(result, data);
        tally($sformatf("target reset, write %s", name(result)));
        while (pix_rst_n) @(negedge clk_usb);
        settle(hold);

        // The release is timed so that the access starts in the first usb
        // cycle in which the requester can see it, or later
        @(posedge clk_pix);
        #1 pix_rst_n = 1'b1;
        repeat (after) @(negedge clk_usb);
        access(1'b0, 10'h000, 0, result, data);
        checks++;
        tally($sformatf("target reset, first read %s", name(result)));
        if (result == ST_IN_RESET) begin
            settle(4);
            access(1'b0, 10'h000, 0, result, data);
        end
        if (result != ST_OK)
            fail($sformatf("reset %0d/%0d: read after release status %0d", delay, hold, result));
        else if (data != 0)
            fail($sformatf("reset %0d/%0d: scratch %08x after reset", delay, hold, data));
    endtask

    // ---------------------------------------------------------------------
    // Target reset just after its acknowledge
    // ---------------------------------------------------------------------

    // The requester still sees the acknowledge for two of its cycles after
    // the reset, so the answer must be the value read before the reset or an
    // error, never the reset value.
    task automatic reset_after_ack(input int delay);
        logic [7:0]  result;
        logic [31:0] data;
        logic [31:0] value;

        value = $urandom | 32'h1;
        expect_ok(1'b1, 10'h000, value, 0, "scratch set");
        wait_clean();
        issue(1'b0, 10'h000, 0);
        @(posedge bus_rsp.ack);
        repeat (delay) @(posedge clk_pix);
        #1 pix_rst_n = 1'b0;
        finish(result, data);
        tally($sformatf("reset after ack, read %s", name(result)));
        checks++;
        if (result == ST_OK && data != value)
            fail($sformatf("reset after ack %0d: read %08x, expected %08x", delay, data, value));
        if (result != ST_OK && result != ST_IN_RESET)
            fail($sformatf("reset after ack %0d: status %0d", delay, result));
        settle(4);
        @(posedge clk_pix);
        #1 pix_rst_n = 1'b1;
        settle(10);
    endtask

    // ---------------------------------------------------------------------
    // Requester reset in mid-access
    // ---------------------------------------------------------------------

    task automatic requester_reset(input int delay);
        logic [7:0]  result;
        logic [31:0] data;
        logic [31:0] previous, value;
        int          commits_before;

        previous = $urandom;
        expect_ok(1'b1, 10'h000, previous, 0, "scratch set");
        wait_clean();
        value = ~previous;
        commits_before = commits;
        issue(1'b1, 10'h000, value);
        settle(delay);
        usb_rst_n = 1'b0;
        settle(2);
        usb_rst_n = 1'b1;

        access(1'b0, 10'h000, 0, result, data);
        checks++;
        if (result != ST_OK)
            fail($sformatf("usb reset %0d: status %0d", delay, result));
        else if (data != previous && data != value)
            fail($sformatf("usb reset %0d: scratch %08x", delay, data));
        else if ((data == value) != (commits - commits_before == 1))
            fail($sformatf("usb reset %0d: %0d commits for scratch %08x", delay,
                           commits - commits_before, data));
        expect_ok(1'b1, 10'h000, 32'h1234_5678, 0, "write after usb reset");
        expect_ok(1'b0, 10'h000, 0, 32'h1234_5678, "read after usb reset");
    endtask

    // ---------------------------------------------------------------------
    // Random traffic with clock stops and target resets
    // ---------------------------------------------------------------------

    task automatic random_traffic(input int accesses);
        logic [7:0]  result;
        logic [31:0] data;
        logic [31:0] model;
        logic [31:0] value;
        bit          is_write;
        int          gap;

        model = 0;
        expect_ok(1'b1, 10'h000, model, 0, "scratch clear");
        for (int n = 0; n < accesses; n++) begin
            pix_half = 2.0 + ($urandom % 400) / 20.0;
            is_write = $urandom % 2;
            value    = $urandom;

            case ($urandom % 8)
                0: begin
                    // Clock stops for up to two timeouts
                    gap = $urandom % (2 * TIMEOUT * 17);
                    fork
                        begin
                            #($urandom % 300);
                            pix_run = 1'b0;
                            #(gap);
                            pix_run = 1'b1;
                        end
                    join_none
                end
                1: begin
                    fork
                        begin
                            #($urandom % 300);
                            pix_rst_n = 1'b0;
                            #($urandom % 400);
                            @(posedge clk_pix);
                            #0.5 pix_rst_n = 1'b1;
                        end
                    join_none
                end
                default: ;
            endcase

            access(is_write, 10'h000, value, result, data);
            checks++;
            tally($sformatf("random %s %s", is_write ? "write" : "read", name(result)));
            if (result == ST_OK && is_write) model = value;
            if (result == ST_OK && !is_write && data != model && !(data == 0 && !pix_rst_n))
                fail($sformatf("random %0d: read %08x, model %08x", n, data, model));
            if (result != ST_OK && result != ST_TIMEOUT && result != ST_IN_RESET)
                fail($sformatf("random %0d: status %0d", n, result));

            // A target reset clears the model once the reset has landed
            wait (pix_run && pix_rst_n);
            settle(2 * TIMEOUT + 50);
            if (u_target.u_target.seen_req == 1'b1 && !in_reset && clean)
                fail("target echo high while the channel is clean");
            access(1'b0, 10'h000, 0, result, data);
            if (result != ST_OK) fail($sformatf("random %0d: check read status %0d", n, result));
            else model = data == 0 ? 0 : model;
            if (result == ST_OK && data != model)
                fail($sformatf("random %0d: check read %08x, model %08x", n, data, model));
        end
    endtask

    // ---------------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------------

    initial begin
        logic [7:0]  result;
        logic [31:0] data;
        real         shift;

        settle(3);
        usb_rst_n = 1'b1;
        settle(2);
        pix_rst_n = 1'b1;
        settle(10);

        // Plain accesses
        expect_ok(1'b0, 10'h008, 0, GEOMETRY_VALUE, "geometry");
        expect_ok(1'b1, 10'h000, 32'hCAFE_F00D, 0, "scratch write");
        expect_ok(1'b0, 10'h000, 0, 32'hCAFE_F00D, "scratch read");
        access(1'b0, 10'h3FF, 0, result, data);
        checks++;
        if (result != ST_BAD_ADDRESS) fail($sformatf("unmapped offset status %0d", result));
        access(1'b1, 10'h010, 32'h5, result, data);
        checks++;
        if (result != ST_BAD_ADDRESS) fail($sformatf("counter write status %0d", result));
        access(1'b1, 10'h008, 32'h0190_0280, result, data);
        checks++;
        if (result != ST_BAD_ADDRESS) fail($sformatf("geometry write status %0d", result));
        expect_ok(1'b0, 10'h008, 0, GEOMETRY_VALUE, "geometry after the write");

        // Target held in reset answers at once
        pix_rst_n = 1'b0;
        settle(4);
        access(1'b0, 10'h000, 0, result, data);
        checks++;
        if (result != ST_IN_RESET) fail($sformatf("in reset status %0d", result));
        pix_rst_n = 1'b1;
        settle(10);

        // Directed case over shift offsets around the withdrawal
        for (int kind = 0; kind < 2; kind++)
            for (shift = -150.0; shift <= 20.0; shift += 1.0)
                late_restart(kind == 1, shift);

        // Target and requester resets over every point of an access
        for (int delay = 0; delay < 24; delay++)
            for (int after = 0; after < 3; after++)
                target_reset(delay, 1 + delay % 5, after);
        for (int delay = 0; delay < 24; delay++)
            requester_reset(delay);
        for (int delay = 0; delay < 4; delay++)
            reset_after_ack(delay);

        random_traffic(300);

        foreach (outcome[key]) $display("%-36s %5d", key, outcome[key]);
        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0 && checks > 0) $display("PASS");
        else                           $display("FAIL");
        $finish;
    end

    initial begin
        #200ms;
        $display("FAIL: time limit");
        $finish;
    end

endmodule
