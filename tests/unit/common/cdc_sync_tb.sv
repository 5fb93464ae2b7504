`timescale 1ns / 1ps
// ===========================================================================
// cdc_sync_tb.sv : reset synchronizer, bit sync, event transfer, resets
// ===========================================================================

module cdc_sync_tb;

  int unsigned seed = 1;
  int          failures = 0;

  function automatic int unsigned rnd();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic int below(input int limit);
    return int'(rnd() % limit);
  endfunction

  // A write that follows a zero delay can leave a continuous assignment
  // stale in Verilator 5.046, so a random pause never ends on zero.
  task automatic short_pause;
    #(0.1 + real'(below(50)) / 10.0);
  endtask

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // -------------------------------------------------------------------------
  // Clocks: a, b drifting against each other, and eight domain clocks
  // -------------------------------------------------------------------------

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic run_b = 1'b1;

  initial forever #(3.0 * (1.0 + 0.03 * $sin($realtime / 3000.0))) clk_a = ~clk_a;

  initial begin
    #1.3;
    forever begin
      #(4.1 * (1.0 + 0.03 * $sin($realtime / 4100.0)));
      if (clk_b || run_b)
        clk_b = ~clk_b;
    end
  end

  logic [7:0] domain_clk = '0;
  logic [7:0] domain_run = 8'hFF;
  real        domain_half [8];

  for (genvar i = 0; i < 8; i++) begin : g_clock
    initial begin
      domain_half[i] = 2.0 + 0.7 * real'(i);
      #(0.3 * real'(i));
      forever begin
        #(domain_half[i]);
        if (domain_clk[i] || domain_run[i])
          domain_clk[i] = ~domain_clk[i];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Designs
  // -------------------------------------------------------------------------

  logic       arst_n = 1'b1;
  logic       sync_rst_n;
  logic       bit_rst_n = 1'b1;
  logic [3:0] bit_d = 4'b0000;
  logic [3:0] bit_q;

  cdc_reset_sync u_reset_sync (.clk(clk_b), .arst_n(arst_n), .rst_n(sync_rst_n));

  cdc_bit_sync #(.WIDTH(4), .RESET_VALUE(4'b1010)) u_bit_sync (
    .clk   (clk_b),
    .rst_n (bit_rst_n),
    .d     (bit_d),
    .q     (bit_q)
  );

  logic src_rst_n = 1'b1;
  logic dst_rst_n = 1'b1;
  logic src_pulse = 1'b0;
  logic src_busy;
  logic src_lost;
  logic dst_pulse;

  cdc_pulse u_pulse (
    .src_clk   (clk_a),
    .src_rst_n (src_rst_n),
    .src_pulse (src_pulse),
    .src_busy  (src_busy),
    .src_lost  (src_lost),
    .dst_clk   (clk_b),
    .dst_rst_n (dst_rst_n),
    .dst_pulse (dst_pulse)
  );

  logic       por_n = 1'b1;
  logic       pll_lock = 1'b1;
  logic       board_rst_n = 1'b1;
  logic [7:0] sw_reset = '0;
  logic [7:0] domain_rst_n;
  logic       usb_rst_n, sys_rst_n, sdram_rst_n, core_rst_n, tx_rst_n, rx_rst_n;
  logic       pix_l_rst_n, pix_r_rst_n;

  rst_ctrl u_rst (
    .por_n           (por_n),
    .pll_lock        (pll_lock),
    .board_rst_n     (board_rst_n),
    .sw_reset        (sw_reset),
    .clk_usb         (domain_clk[0]),
    .clk_sys         (domain_clk[1]),
    .clk_sdram_phase (domain_clk[2]),
    .clk_core        (domain_clk[3]),
    .clk_tx          (domain_clk[4]),
    .clk_rx          (domain_clk[5]),
    .clk_pix_l       (domain_clk[6]),
    .clk_pix_r       (domain_clk[7]),
    .usb_rst_n       (usb_rst_n),
    .sys_rst_n       (sys_rst_n),
    .sdram_rst_n     (sdram_rst_n),
    .core_rst_n      (core_rst_n),
    .tx_rst_n        (tx_rst_n),
    .rx_rst_n        (rx_rst_n),
    .pix_l_rst_n     (pix_l_rst_n),
    .pix_r_rst_n     (pix_r_rst_n),
    .domain_rst_n    (domain_rst_n)
  );

  // -------------------------------------------------------------------------
  // Edge counters
  // -------------------------------------------------------------------------

  int b_edges = 0;
  int a_edges = 0;
  int domain_edges [8];

  always @(posedge clk_b) b_edges = b_edges + 1;
  always @(posedge clk_a) a_edges = a_edges + 1;

  int release_edge [8];

  for (genvar i = 0; i < 8; i++) begin : g_count
    initial domain_edges[i] = 0;
    always @(posedge domain_clk[i]) domain_edges[i] = domain_edges[i] + 1;
    always @(posedge domain_rst_n[i]) release_edge[i] = domain_edges[i];
  end

  // -------------------------------------------------------------------------
  // Reset synchronizer and bit synchronizer
  // -------------------------------------------------------------------------

  task automatic test_reset_sync;
    int start;
    for (int round = 0; round < 20; round++) begin
      @(posedge clk_b);
      #(0.2 + 0.1 * real'(below(30)));
      arst_n = 1'b0;
      #0.01;
      if (sync_rst_n !== 1'b0)
        fail("cdc_reset_sync: output not low at once");
      repeat (1 + below(4)) @(posedge clk_b);
      #(0.2 + 0.1 * real'(below(30)));
      arst_n = 1'b1;
      start = b_edges;
      wait (sync_rst_n);
      if (b_edges - start != 2)
        fail($sformatf("cdc_reset_sync: released after %0d edges", b_edges - start));
    end
  endtask

  task automatic test_bit_sync;
    int start;
    bit_rst_n = 1'b0;
    #0.01;
    if (bit_q !== 4'b1010)
      fail($sformatf("cdc_bit_sync: 0x%h in reset, reset value 0xa", bit_q));
    @(posedge clk_b);
    #0.2 bit_rst_n = 1'b1;

    // Release: reset value for one more edge, then the input
    @(posedge clk_b);
    #0.1;
    if (bit_q !== 4'b1010)
      fail($sformatf("cdc_bit_sync: 0x%h one edge after release, reset value 0xa", bit_q));
    @(posedge clk_b);
    #0.1;
    if (bit_q !== bit_d)
      fail($sformatf("cdc_bit_sync: 0x%h two edges after release, input 0x%h", bit_q, bit_d));

    // New values, each from a settled chain
    for (int round = 0; round < 20; round++) begin
      logic [3:0] value;
      @(posedge clk_b);
      #0.2;
      do value = 4'(rnd()); while (value == bit_q);
      bit_d = value;
      start = b_edges;
      @(posedge clk_b);
      #0.1;
      if (bit_q == value)
        fail("cdc_bit_sync: passed in one edge");
      @(posedge clk_b);
      #0.1;
      if (bit_q !== value)
        fail($sformatf("cdc_bit_sync: 0x%h two edges after 0x%h", bit_q, value));
    end
  endtask

  // -------------------------------------------------------------------------
  // Event transfer
  // -------------------------------------------------------------------------

  int sent = 0;
  int delivered = 0;
  int lost = 0;
  int pulse_percent = 0;

  always @(posedge clk_a) begin
    if (src_lost)
      lost = lost + 1;
    if (src_pulse && src_rst_n)
      sent = sent + 1;
    src_pulse <= below(100) < pulse_percent;
  end

  always @(posedge clk_b)
    if (dst_pulse) begin
      delivered = delivered + 1;
      if (!dst_rst_n)
        fail("cdc_pulse: pulse while the destination is in reset");
    end

  // Traffic until quiet, then the counts must balance
  task automatic pulse_phase(input int percent, input int cycles, input logic exact, input string what);
    int sent_before;
    int delivered_before;
    int lost_before;
    sent_before      = sent;
    delivered_before = delivered;
    lost_before      = lost;
    pulse_percent    = percent;
    repeat (cycles) @(posedge clk_a);
    drain_pulses();
    if (delivered - delivered_before > sent - sent_before)
      fail($sformatf("cdc_pulse %s: %0d delivered of %0d sent", what, delivered - delivered_before,
                     sent - sent_before));
    if (exact && delivered - delivered_before + lost - lost_before != sent - sent_before)
      fail($sformatf("cdc_pulse %s: %0d sent, %0d delivered, %0d reported lost", what,
                     sent - sent_before, delivered - delivered_before, lost - lost_before));
    $display("cdc_pulse, %s: %0d sent, %0d delivered, %0d reported lost", what, sent - sent_before,
             delivered - delivered_before, lost - lost_before);
  endtask

  task automatic drain_pulses;
    pulse_percent = 0;
    repeat (3) @(posedge clk_a);
    wait (!src_busy);
    repeat (20) @(posedge clk_b);
  endtask

  task automatic test_pulse;
    int start;
    int sent_before;
    int delivered_before;
    int lost_before;

    pulse_phase(2, 20000, 1'b1, "sparse");
    pulse_phase(30, 20000, 1'b1, "dense");
    pulse_phase(100, 5000, 1'b1, "every cycle");

    // Destination clock stopped: the source gives up after 1,024 cycles
    run_b = 1'b0;
    #20;
    lost_before      = lost;
    delivered_before = delivered;
    @(posedge clk_a);
    #0.1 src_pulse = 1'b1;
    @(posedge clk_a);
    start = a_edges;
    #0.1 src_pulse = 1'b0;
    wait (lost != lost_before);
    if (a_edges - start < 1020 || a_edges - start > 1030)
      fail($sformatf("cdc_pulse: lost after %0d source cycles", a_edges - start));
    run_b = 1'b1;
    repeat (50) @(posedge clk_b);
    if (delivered - delivered_before > 1)
      fail("cdc_pulse: a timed-out event delivered twice");
    pulse_phase(10, 5000, 1'b1, "after the timeout");

    // Destination reset alone: an event it never answers times out
    sent_before      = sent;
    delivered_before = delivered;
    lost_before      = lost;
    pulse_percent    = 10;
    for (int round = 0; round < 30; round++) begin
      repeat (50 + below(1500)) @(posedge clk_a);
      short_pause();
      dst_rst_n = 1'b0;
      repeat (1 + below(5)) @(posedge clk_b);
      #0.2 dst_rst_n = 1'b1;
    end
    drain_pulses();
    $display("cdc_pulse, destination resets: %0d sent, %0d delivered, %0d reported lost",
             sent - sent_before, delivered - delivered_before, lost - lost_before);
    if (delivered - delivered_before > sent - sent_before)
      fail("cdc_pulse: events made up across destination resets");
    if (delivered - delivered_before + lost - lost_before < sent - sent_before)
      fail($sformatf("cdc_pulse: %0d events neither delivered nor reported lost across destination resets",
                     sent - sent_before - (delivered - delivered_before) - (lost - lost_before)));

    // Source reset alone: never an event that was not sent
    sent_before      = sent;
    delivered_before = delivered;
    pulse_percent    = 10;
    for (int round = 0; round < 30; round++) begin
      repeat (50 + below(400)) @(posedge clk_a);
      short_pause();
      src_rst_n = 1'b0;
      repeat (1 + below(5)) @(posedge clk_a);
      #0.2 src_rst_n = 1'b1;
    end
    drain_pulses();
    $display("cdc_pulse, source resets: %0d sent, %0d delivered", sent - sent_before,
             delivered - delivered_before);
    if (delivered - delivered_before > sent - sent_before)
      fail("cdc_pulse: events made up across source resets");
    pulse_phase(20, 20000, 1'b1, "after the resets");
  endtask

  // -------------------------------------------------------------------------
  // Reset controller
  // -------------------------------------------------------------------------

  task automatic check_released(input logic [7:0] expected, input string what);
    if (domain_rst_n !== expected)
      fail($sformatf("rst_ctrl %s: resets 0x%02h, expected 0x%02h", what, domain_rst_n, expected));
  endtask

  task automatic test_rst_ctrl;
    int start [8];
    int low;

    // Each hard source resets every domain at once
    for (int source = 0; source < 3; source++) begin
      short_pause();
      case (source)
        0: por_n = 1'b0;
        1: pll_lock = 1'b0;
        default: board_rst_n = 1'b0;
      endcase
      #0.5;
      check_released(8'h00, "hard reset asserted");
      #50;
      for (int i = 0; i < 8; i++)
        start[i] = domain_edges[i];
      por_n       = 1'b1;
      pll_lock    = 1'b1;
      board_rst_n = 1'b1;
      #0.01;
      #100;
      for (int i = 0; i < 8; i++)
        if (release_edge[i] - start[i] != 2)
          fail($sformatf("rst_ctrl: domain %0d released after %0d edges", i,
                         release_edge[i] - start[i]));
      check_released(8'hFF, "after a hard reset");
    end

    // Software bits reset their domain alone
    for (int i = 1; i < 8; i++) begin
      sw_reset[i] = 1'b1;
      #0.5;
      check_released(8'hFF & ~(8'(1) << i), "software bit");
      #40;
      check_released(8'hFF & ~(8'(1) << i), "software bit held");
      sw_reset[i] = 1'b0;
      #40;
      check_released(8'hFF, "software bit cleared");
    end

    // Usb self reset: held for 16 usb cycles from the bit
    @(posedge domain_clk[0]);
    #0.1 sw_reset[0] = 1'b1;
    @(posedge domain_clk[0]);
    #0.1 sw_reset[0] = 1'b0;
    wait (!domain_rst_n[0]);
    check_released(8'hFE, "usb self reset");
    low = domain_edges[0];
    wait (domain_rst_n[0]);
    if (domain_edges[0] - low < 16 || domain_edges[0] - low > 19)
      fail($sformatf("rst_ctrl: usb self reset lasted %0d cycles", domain_edges[0] - low));
    check_released(8'hFF, "after the usb self reset");

    // A domain whose clock is stopped stays in reset until it returns
    domain_run[6] = 1'b0;
    #20;
    por_n = 1'b0;
    #20;
    por_n = 1'b1;
    #200;
    check_released(8'hBF, "pix_l clock stopped");
    domain_run[6] = 1'b1;
    #50;
    check_released(8'hFF, "pix_l clock back");
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    #20ms;
    fail("watchdog, the sequence stopped");
    $display("FAIL %0d", failures);
    $finish;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    seed = seed * 32'h9E37_79B9 + 11;
    $display("cdc_sync_tb: seed %0d", seed);

    // Power-on of everything
    #0.5;
    arst_n    = 1'b0;
    bit_rst_n = 1'b0;
    src_rst_n = 1'b0;
    dst_rst_n = 1'b0;
    por_n     = 1'b0;
    #30;
    arst_n    = 1'b1;
    src_rst_n = 1'b1;
    dst_rst_n = 1'b1;
    por_n     = 1'b1;
    #50;

    test_reset_sync();
    test_bit_sync();
    test_pulse();
    test_rst_ctrl();

    $display("cdc_sync_tb: %0d failures", failures);
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL %0d", failures);
    $finish;
  end

endmodule
