// ===========================================================================
// tb_cdc.sv : async FIFO and event transfer testbench
// ===========================================================================

`timescale 1ns / 1ps

module tb_cdc;

    localparam int DEPTH = 512;
    localparam int WIDTH = 36;

    int errors = 0;
    int checks = 0;

    task automatic fail(input string text);
        errors++;
        if (errors < 20) $display("ERROR %0t: %s", $realtime, text);
    endtask

    // ---------------------------------------------------------------------
    // Clocks with adjustable periods
    // ---------------------------------------------------------------------

    logic wclk = 0, rclk = 0;
    real  whalf = 4.0, rhalf = 6.25;
    logic wrst_n = 0, rrst_n = 0;

    initial forever begin #(whalf) wclk = !wclk; end
    initial forever begin #(rhalf) rclk = !rclk; end

    // ---------------------------------------------------------------------
    // FIFO under test
    // ---------------------------------------------------------------------

    logic             w_valid = 0, w_ready;
    logic [WIDTH-1:0] w_data = '0;
    logic             r_valid, r_ready = 0;
    logic [WIDTH-1:0] r_data;

    cdc_fifo #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_fifo (
        .wclk    (wclk),
        .wrst_n  (wrst_n),
        .w_valid (w_valid),
        .w_ready (w_ready),
        .w_data  (w_data),
        .rclk    (rclk),
        .rrst_n  (rrst_n),
        .r_valid (r_valid),
        .r_ready (r_ready),
        .r_data  (r_data)
    );

    // Writer: sequence numbers, random valid
    int      write_load = 100;
    longint  written = 0;
    longint  next_value = 1;

    // A word counts as written on the edge that sampled it
    always @(posedge wclk) begin
        if (w_valid && w_ready) begin
            written++;
            next_value++;
        end
    end

    always @(negedge wclk) begin
        w_valid = ($urandom % 100) < write_load;
        w_data  = WIDTH'(next_value);
    end

    // Reader: order check, one gap allowed per reset, since a flush drops
    // the words in flight
    int      read_load = 100;
    longint  read_count = 0;
    longint  last_value = 0;
    int      gaps_allowed = 1;

    always @(posedge rclk) begin
        if (r_valid && r_ready) begin
            read_count++;
            checks++;
            if (r_data <= WIDTH'(last_value))
                fail($sformatf("read %0d after %0d", r_data, last_value));
            else if (r_data != WIDTH'(last_value + 1) && gaps_allowed == 0)
                fail($sformatf("gap: read %0d after %0d", r_data, last_value));
            if (r_data != WIDTH'(last_value + 1)) gaps_allowed--;
            last_value = longint'(r_data);
        end
    end

    always @(negedge rclk) r_ready = ($urandom % 100) < read_load;

    // Ports refuse transfers during reset. A reset counts from the edge
    // after it was seen low, since one asserted on the checking edge itself
    // races with the check.
    bit wrst_seen_n = 1'b1, rrst_seen_n = 1'b1;

    always @(negedge wclk) begin
        if (!wrst_seen_n && !wrst_n && w_ready) fail("w_ready in write reset");
        wrst_seen_n = wrst_n;
    end

    always @(negedge rclk) begin
        if (!rrst_seen_n && !rrst_n && r_valid) fail("r_valid in read reset");
        rrst_seen_n = rrst_n;
    end

    task automatic reset_side(input bit write_side, input real length);
        gaps_allowed++;
        if (write_side) wrst_n = 0; else rrst_n = 0;
        #(length);
        if (write_side) begin @(posedge wclk); #0.3 wrst_n = 1; end
        else            begin @(posedge rclk); #0.3 rrst_n = 1; end
    endtask

    task automatic run(input real length);
        #(length);
    endtask

    // Stop writing and read until the FIFO has been empty for a while
    task automatic drain();
        int saved;
        saved = read_load;
        write_load = 0;
        read_load  = 100;
        run(DEPTH * 2 * rhalf + 40 * (whalf + rhalf) + 500);
        read_load = saved;
    endtask

    // Lossless phase: everything written is read, in order, without gaps
    task automatic lossless(input real length, input int wload, input int rload);
        longint w0, r0;
        drain();
        w0 = written;
        r0 = read_count;
        write_load = wload;
        read_load  = rload;
        run(length);
        drain();
        checks++;
        if (written - w0 != read_count - r0 || written == w0)
            fail($sformatf("lossless: %0d written, %0d read", written - w0, read_count - r0));
    endtask

    // ---------------------------------------------------------------------
    // Event transfer under test
    // ---------------------------------------------------------------------

    logic sclk = 0, dclk = 0;
    real  shalf = 4.0, dhalf = 10.0;
    logic drun = 1;
    logic srst_n = 0, drst_n = 0;
    logic src_pulse = 0, src_busy, src_lost, dst_pulse;
    int   sent = 0, lost = 0, received = 0;

    initial forever begin #(shalf) sclk = !sclk; end
    initial forever begin
        if (drun) begin #(dhalf) dclk = !dclk; end
        else      @(posedge drun);
    end

    cdc_pulse #(.TIMEOUT(64)) u_pulse (
        .src_clk   (sclk),
        .src_rst_n (srst_n),
        .src_pulse (src_pulse),
        .src_busy  (src_busy),
        .src_lost  (src_lost),
        .dst_clk   (dclk),
        .dst_rst_n (drst_n),
        .dst_pulse (dst_pulse)
    );

    int pulse_gap = 20;
    always @(negedge sclk) src_pulse = srst_n && ($urandom % pulse_gap) == 0;
    always @(posedge sclk) begin
        if (src_pulse) sent++;
        if (src_lost)  lost++;
    end
    always @(posedge dclk) if (dst_pulse) received++;

    // ---------------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------------

    initial begin
        real ratio [5] = '{0.3, 0.9, 1.0, 1.7, 3.1};

        #50 wrst_n = 1;
        #13 rrst_n = 1;

        // Steady state at several clock ratios and loads
        foreach (ratio[i]) begin
            whalf = 4.0;
            rhalf = 4.0 * ratio[i];
            lossless(20000, 100, 100);
            lossless(20000, 30, 90);
            lossless(20000, 100, 5);
        end

        // Full flag: from empty, the FIFO takes exactly DEPTH words plus the
        // one held at the read port while the reader waits
        begin
            longint w0;
            drain();
            w0 = written;
            read_load  = 0;
            write_load = 100;
            run(DEPTH * 2 * whalf * 3);
            checks++;
            if (written - w0 != DEPTH + 1)
                fail($sformatf("full after %0d words", written - w0));
            if (w_ready) fail("w_ready with a full FIFO");
            drain();
        end

        // Resets of either side in mid-traffic, at random points
        for (int n = 0; n < 200; n++) begin
            whalf = 2.0 + ($urandom % 80) / 10.0;
            rhalf = 2.0 + ($urandom % 80) / 10.0;
            write_load = $urandom % 101;
            read_load  = $urandom % 101;
            run($urandom % 3000);
            reset_side($urandom % 2, 1 + $urandom % 100);
        end
        lossless(20000, 100, 100);

        // Both sides reset together, then a write in the first cycle after
        wrst_n = 0; rrst_n = 0;
        gaps_allowed++;
        #100;
        @(posedge wclk); #0.3 wrst_n = 1;
        @(posedge rclk); #0.3 rrst_n = 1;
        lossless(20000, 100, 70);

        checks++;
        if (cells_pkg::sram_errors != 0) fail($sformatf("%0d SRAM read-during-write errors", cells_pkg::sram_errors));
        $display("fifo: %0d words written, %0d read", written, read_count);

        // Event transfer without resets: every event arrives or is reported
        #30 srst_n = 1; drst_n = 1;
        foreach (ratio[i]) begin
            dhalf = shalf * ratio[i] * 2.0;
            pulse_gap = 40;
            #30000;
        end
        pulse_gap = 1000000;
        #2000;
        checks++;
        if (received + lost != sent)
            fail($sformatf("events: %0d sent, %0d received, %0d lost", sent, received, lost));
        $display("events: %0d sent, %0d received, %0d lost", sent, received, lost);

        // Stopped destination: the source times out and reports the loss
        sent = 0; received = 0; lost = 0;
        pulse_gap = 200;
        drun = 0;
        #20000;
        pulse_gap = 1000000;
        #2000;
        checks++;
        if (lost == 0 || received != 0)
            fail($sformatf("stopped destination: %0d received, %0d lost", received, lost));

        // Destination clock returns: no phantom events beyond those sent
        drun = 1;
        #2000;
        checks++;
        if (received > sent)
            fail($sformatf("phantom events: %0d sent, %0d received", sent, received));

        // Resets of either side: never more events received than sent
        sent = 0; received = 0; lost = 0;
        pulse_gap = 10;
        for (int n = 0; n < 100; n++) begin
            #($urandom % 500);
            if ($urandom % 2) begin
                srst_n = 0; #($urandom % 50 + 1); @(posedge sclk); #0.3 srst_n = 1;
            end else begin
                drst_n = 0; #($urandom % 50 + 1); @(posedge dclk); #0.3 drst_n = 1;
            end
        end
        pulse_gap = 1000000;
        #3000;
        checks++;
        if (received > sent)
            fail($sformatf("events with resets: %0d sent, %0d received", sent, received));
        $display("events with resets: %0d sent, %0d received, %0d lost", sent, received, lost);

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0 && checks > 0) $display("PASS");
        else                           $display("FAIL");
        $finish;
    end

    initial begin
        #100ms;
        $display("FAIL: time limit");
        $finish;
    end

endmodule
