`timescale 1ns / 1ps
// ===========================================================================
// cdc_fifo_tb.sv : asynchronous FIFO under drifting clocks and resets
// ===========================================================================

module cdc_fifo_tb;

  localparam int DEPTH = 512;
  localparam int WIDTH = 32;

  // -------------------------------------------------------------------------
  // Options
  // -------------------------------------------------------------------------

  real         write_period = 12.5;
  real         read_period  = 8.0;
  real         drift        = 0.02;
  real         drift_time   = 20000.0;
  int          run_words    = 200000;
  int          resets       = 40;
  int unsigned seed         = 1;

  function automatic int unsigned rnd();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int below(input int limit);
    return int'(rnd() % limit);
  endfunction

  int failures = 0;

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // -------------------------------------------------------------------------
  // Clocks, each drifting on its own slow sine
  // -------------------------------------------------------------------------

  logic wclk = 1'b0;
  logic rclk = 1'b0;
  logic clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(0.5 * write_period * (1.0 + drift * $sin(6.2831853 * $realtime / drift_time)));
      wclk = ~wclk;
    end
  end

  initial begin
    wait (clocks_on);
    #(0.37 * read_period);
    forever begin
      #(0.5 * read_period * (1.0 - drift * $sin(6.2831853 * $realtime / (1.37 * drift_time))));
      rclk = ~rclk;
    end
  end

  // -------------------------------------------------------------------------
  // FIFO
  // -------------------------------------------------------------------------

  logic             wrst_n = 1'b1;
  logic             rrst_n = 1'b1;
  logic             w_valid = 1'b0;
  logic             w_ready;
  logic [WIDTH-1:0] w_data = '0;
  logic             r_valid;
  logic             r_ready = 1'b0;
  logic [WIDTH-1:0] r_data;

  cdc_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_dut (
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

  // -------------------------------------------------------------------------
  // Scoreboard
  // -------------------------------------------------------------------------

  // Words carry their sequence number. A word accepted before a reset may be
  // lost, and once the other side has seen the reset it must never be read.
  int  write_edges     = 0;
  int  read_edges      = 0;
  int  next_seq        = 0;
  int  last_read       = -1;
  int  lossable_seq    = -1;
  int  stale_seq       = -1;
  int  stale_until     = 0;
  int  doomed_seq      = -1;
  int  doomed_until    = -1;
  int  words_read      = 0;
  int  words_lost      = 0;
  int  full_edges      = 0;

  // Traffic shape, set by the sequence
  int  write_percent   = 70;
  int  read_percent    = 70;
  logic write_hold     = 1'b0;
  logic read_hold      = 1'b0;

  always @(posedge wclk) begin : writer
    write_edges = write_edges + 1;

    if (!wrst_n && w_ready)
      fail("w_ready high while the write side is in reset");

    // A word accepted up to three write edges after a read reset is doomed
    if (write_edges <= doomed_until && w_valid && w_ready)
      doomed_seq = next_seq;

    if (w_valid && w_ready)
      next_seq = next_seq + 1;
    if (w_valid && !w_ready && wrst_n)
      full_edges = full_edges + 1;

    // Next word, held while it waits
    if (!(w_valid && !w_ready))
      w_valid <= write_hold || (below(100) < write_percent);
    w_data <= WIDTH'(next_seq);
  end

  always @(posedge rclk) begin : reader
    int seq;
    read_edges = read_edges + 1;

    if (!rrst_n && r_valid)
      fail("r_valid high while the read side is in reset");

    if (r_valid && r_ready) begin
      seq = int'(r_data);
      if (seq >= next_seq)
        fail($sformatf("read word %0d, never written (next %0d)", seq, next_seq));
      else if (seq <= last_read)
        fail($sformatf("read word %0d after word %0d", seq, last_read));
      else begin
        if (seq > last_read + 1) begin
          if (seq - 1 > lossable_seq)
            fail($sformatf("words %0d to %0d lost, only up to %0d may be", last_read + 1, seq - 1,
                           lossable_seq));
          words_lost = words_lost + (seq - last_read - 1);
        end
        if (seq <= stale_seq && read_edges > stale_until)
          fail($sformatf("word %0d of before a write reset read %0d edges after it", seq,
                         read_edges - stale_until + 3));
        if (seq <= doomed_seq)
          fail($sformatf("word %0d of before a read reset read after it", seq));
        last_read = seq;
      end
      words_read = words_read + 1;
    end
    r_ready <= read_hold || (below(100) < read_percent);
  end

  // -------------------------------------------------------------------------
  // Resets, asserted between edges and released just after an edge
  // -------------------------------------------------------------------------

  task automatic reset_write(input int length);
    #(0.1 + 0.8 * real'(below(100)) / 100.0 * write_period);
    wrst_n       = 1'b0;
    lossable_seq = next_seq - 1;
    stale_seq    = next_seq - 1;
    stale_until  = read_edges + 3;
    repeat (length) @(posedge wclk);
    @(posedge wclk);
    #0.1 wrst_n = 1'b1;
  endtask

  task automatic reset_read(input int length);
    #(0.1 + 0.8 * real'(below(100)) / 100.0 * read_period);
    rrst_n       = 1'b0;
    doomed_until = write_edges + 3;
    doomed_seq   = next_seq - 1;
    fork
      begin
        wait (write_edges > doomed_until);
        if (doomed_seq > lossable_seq)
          lossable_seq = doomed_seq;
      end
    join_none
    repeat (length) @(posedge rclk);
    @(posedge rclk);
    #0.1 rrst_n = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  // A sequence that stops making progress fails instead of hanging
  initial begin
    #50ms;
    fail("watchdog, the sequence stopped");
    $display("FAIL %0d", failures);
    $finish;
  end

  int latency_min = 100;
  int latency_max = 0;

  task automatic latency_probe;
    int start_edges;
    int start_seq;
    write_percent = 0;
    read_percent  = 100;
    repeat (20) @(posedge wclk);
    wait (!r_valid);
    repeat (10) @(posedge rclk);
    @(posedge wclk);
    #0.1;
    w_valid     = 1'b1;
    w_data      = WIDTH'(next_seq);
    start_seq   = next_seq;
    @(posedge wclk);
    start_edges = read_edges;
    #0.1;
    w_valid = 1'b0;
    wait (r_valid);
    if (read_edges - start_edges < latency_min) latency_min = read_edges - start_edges;
    if (read_edges - start_edges > latency_max) latency_max = read_edges - start_edges;
    if (read_edges - start_edges > 4)
      fail($sformatf("word presented %0d read edges after its write edge", read_edges - start_edges));
  endtask

  initial begin
    int accepted;
    void'($value$plusargs("write_period=%f", write_period));
    void'($value$plusargs("read_period=%f", read_period));
    void'($value$plusargs("drift=%f", drift));
    void'($value$plusargs("words=%d", run_words));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("seed=%d", seed));
    seed = seed * 32'h9E37_79B9 + 7;
    $display("cdc_fifo_tb: write %0.3f ns, read %0.3f ns, drift %0.3f, seed %0d",
             write_period, read_period, drift, seed);

    // Both sides reset at power-up
    wrst_n = 1'b0;
    rrst_n = 1'b0;
    clocks_on = 1'b1;
    repeat (4) @(posedge wclk);
    #0.1 wrst_n = 1'b1;
    repeat (3) @(posedge rclk);
    #0.1 rrst_n = 1'b1;

    // Full: the reader stops and exactly DEPTH + 1 words fit, one of them in
    // the show-ahead register
    write_percent = 100;
    read_percent  = 0;
    repeat (40) @(posedge rclk);
    wait (next_seq >= 1);
    repeat (3 * DEPTH) @(posedge wclk);
    accepted = next_seq - last_read - 1;
    if (accepted != DEPTH + 1)
      fail($sformatf("%0d words held when full, expected %0d", accepted, DEPTH + 1));
    if (w_ready)
      fail("w_ready high when full");

    // Empty: the reader drains and r_valid falls
    write_percent = 0;
    read_percent  = 100;
    wait (last_read == next_seq - 1);
    repeat (10) @(posedge rclk);
    if (r_valid)
      fail("r_valid high when empty");

    // Latency through an empty FIFO
    repeat (8)
      latency_probe();

    // Random traffic with resets of either side alone
    for (int round = 0; round < resets; round++) begin
      write_percent = 20 + below(81);
      read_percent  = 20 + below(81);
      write_hold    = below(2) == 1;
      read_hold     = below(2) == 1;
      repeat (200 + below(3000)) @(posedge wclk);
      if (below(2) == 0)
        reset_write(below(8));
      else
        reset_read(below(8));
    end
    write_hold = 1'b0;
    read_hold  = 1'b0;
    while (next_seq < run_words) begin
      write_percent = 20 + below(81);
      read_percent  = 20 + below(81);
      repeat (2000) @(posedge wclk);
    end

    // Drain, then every word is read or excused
    write_percent = 0;
    read_percent  = 100;
    repeat (DEPTH + 20) @(posedge rclk);
    repeat (20) @(posedge wclk);
    if (last_read != next_seq - 1 && next_seq - 1 > lossable_seq)
      fail($sformatf("words after %0d never read, %0d written", last_read, next_seq));
    if (cells_pkg::sram_errors != 0)
      fail($sformatf("%0d read-during-write collisions in the SRAM", cells_pkg::sram_errors));

    $display("words written %0d, read %0d, lost to resets %0d", next_seq, words_read, words_lost);
    $display("write edges %0d, refused while full %0d, read edges %0d", write_edges, full_edges,
             read_edges);
    $display("latency %0d to %0d read edges", latency_min, latency_max);
    $display("cdc_fifo_tb: %0d failures", failures);
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL %0d", failures);
    $finish;
  end

endmodule
