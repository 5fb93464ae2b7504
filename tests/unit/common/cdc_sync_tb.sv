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

  logic       clk_osc = 1'b0;
  logic       por_n = 1'b1;
  logic       pll_lock = 1'b1;
  logic       board_rst_n = 1'b1;
  logic [7:0] sw_reset = '0;
  logic [7:0] domain_rst_n;
  logic       usb_rst_n, sys_rst_n, sdram_rst_n, core_rst_n, tx_rst_n, rx_rst_n;
  logic       pix_l_rst_n, pix_r_rst_n;
  logic       sys_por_rst_n;

  // 25 MHz, with its edges off the 0.1 ns grid of the domain clocks
  initial begin
    #7.37;
    forever #20.0 clk_osc = ~clk_osc;
  end

  rst_ctrl u_rst (
    .clk_osc         (clk_osc),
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
    .domain_rst_n    (domain_rst_n),
    .sys_por_rst_n   (sys_por_rst_n)
  );

  // -------------------------------------------------------------------------
  // Edge counters
  // -------------------------------------------------------------------------

  int b_edges = 0;
  int a_edges = 0;

  always @(posedge clk_b) b_edges = b_edges + 1;
  always @(posedge clk_a) a_edges = a_edges + 1;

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

  // Filters and release stages in clk_osc cycles, and the stage of each
  // domain index
  localparam int LOCK_LOSS   = 32;
  localparam int LOCK_STABLE = 256;
  localparam int BOARD_MIN   = 32;
  localparam int STEP        = 4;
  localparam int FIRST_STAGE = 2;
  localparam int SELF_HOLD   = 8;
  localparam int HOST_END    = 2;
  localparam int STAGE [8]   = '{4, 0, 0, 1, 2, 2, 3, 3};

  // clk_osc edges, numbered from 1, with the times of the last 64
  int      osc_edges = 0;
  realtime osc_at [64];

  always @(posedge clk_osc) begin
    osc_edges = osc_edges + 1;
    osc_at[osc_edges % 64] = $realtime;
  end

  // Last three rising edges of each domain clock, newest first
  realtime own_edge [8][3];

  for (genvar i = 0; i < 8; i++) begin : g_own
    always @(posedge domain_clk[i]) begin
      own_edge[i][2] = own_edge[i][1];
      own_edge[i][1] = own_edge[i][0];
      own_edge[i][0] = $realtime;
    end
  end

  // A synchronizer leaves reset on the second own edge after its request
  // rises, and every request leaves a clk_osc register. The request edge
  // is therefore the one clk_osc edge between the two own edges before the
  // release. -1 when there is none.
  function automatic int request_edge(input int clock);
    if (own_edge[clock][0] != $realtime)
      return -1;
    for (int back = 0; back < 4; back++) begin
      int index;
      index = osc_edges - back;
      if (index >= 1 && osc_at[index % 64] > own_edge[clock][2] && osc_at[index % 64] < own_edge[clock][1])
        return index;
    end
    return -1;
  endfunction

  // Assertions and releases of the eight domains and of sys_por_rst_n
  // (index 8)
  int asserts     [9];
  int releases    [9];
  int assert_edge [9];
  int request_at  [9];

  initial
    for (int i = 0; i < 9; i++) begin
      asserts[i]  = 0;
      releases[i] = 0;
    end

  for (genvar i = 0; i < 9; i++) begin : g_watch
    logic rst_n;
    if (i == 8) begin : g_power
      assign rst_n = sys_por_rst_n;
    end else begin : g_domain
      assign rst_n = domain_rst_n[i];
    end
    always @(negedge rst_n) begin
      asserts[i]     = asserts[i] + 1;
      assert_edge[i] = osc_edges;
    end
    always @(posedge rst_n) begin
      releases[i]   = releases[i] + 1;
      request_at[i] = request_edge(i == 8 ? 1 : i);
    end
  end

  task automatic check_released(input logic [7:0] expected, input string what);
    if (domain_rst_n !== expected)
      fail($sformatf("rst_ctrl %s: resets 0x%02h, expected 0x%02h", what, domain_rst_n, expected));
  endtask

  // Moves to a point of the clk_osc cycle at least 1.5 ns from its edges,
  // and gives the number of the first edge that samples a pin set now
  task automatic osc_phase(output int first);
    @(posedge clk_osc);
    #(1.5 + real'(below(37)));
    first = osc_edges + 1;
  endtask

  task automatic osc_cycles(input int count);
    repeat (count) @(posedge clk_osc);
  endtask

  // Counts of every watched reset, to be compared after a pulse
  typedef int counts_t [9];

  function automatic counts_t counts_now();
    counts_t now;
    for (int i = 0; i < 9; i++)
      now[i] = asserts[i] + releases[i];
    return now;
  endfunction

  // Which resets changed since `earlier`, as a mask with sys_por_rst_n in bit 8
  function automatic logic [8:0] changed(input counts_t earlier);
    logic [8:0] mask;
    for (int i = 0; i < 9; i++)
      mask[i] = asserts[i] + releases[i] != earlier[i];
    return mask;
  endfunction

  // Every domain, and sys_por_rst_n when `power` is set, asserted by a hard
  // source whose pin changed before edge `first`, within the filter plus
  // six cycles. Domains in `held` were in reset already.
  task automatic expect_hard_assert(input string what, input int first, input int window, input bit power,
                                    input logic [7:0] held = 8'h00);
    int waited;
    waited = 0;
    while ((domain_rst_n !== 8'h00 || (power && sys_por_rst_n !== 1'b0)) && waited < window + 12) begin
      @(posedge clk_osc);
      waited = waited + 1;
    end
    #0.1;
    if (domain_rst_n !== 8'h00 || (power && sys_por_rst_n !== 1'b0)) begin
      fail($sformatf("rst_ctrl %s: resets 0x%02h, sys_por_rst_n %b, %0d cycles after the pin", what, domain_rst_n,
                     sys_por_rst_n, waited));
      return;
    end
    for (int i = 0; i < (power ? 9 : 8); i++)
      if ((i == 8 || !held[i]) && assert_edge[i] - first < window || assert_edge[i] - first > window + 6)
        fail($sformatf("rst_ctrl %s: reset %0d asserted %0d cycles after the pin, filter %0d", what, i,
                       assert_edge[i] - first, window));
    if (!power && sys_por_rst_n !== 1'b1)
      fail($sformatf("rst_ctrl %s: sys_por_rst_n asserted", what));
  endtask

  // Release of every domain after the last hard source ended, its pin
  // sampled first at edge `first`. Stage 0 must leave the hard reset
  // between `early` and `late` cycles after that edge, and each later
  // stage exactly STEP cycles after the one before.
  task automatic expect_release(input string what, input int first, input int early, input int late,
                                input logic [7:0] held, input bit power);
    int waited;
    int zero;
    waited = 0;
    while ((domain_rst_n !== ~held || (power && sys_por_rst_n !== 1'b1)) && waited < late + 40) begin
      @(posedge clk_osc);
      waited = waited + 1;
    end
    #0.1;
    if (domain_rst_n !== ~held || (power && sys_por_rst_n !== 1'b1)) begin
      fail($sformatf("rst_ctrl %s: resets 0x%02h, sys_por_rst_n %b, %0d cycles after the pin", what, domain_rst_n,
                     sys_por_rst_n, waited));
      return;
    end
    for (int i = 0; i < 8; i++)
      if (!held[i] && request_at[i] < 0)
        fail($sformatf("rst_ctrl %s: domain %0d left reset without a clk_osc edge between its last two edges",
                       what, i));
    zero = request_at[1];
    for (int i = 0; i < 8; i++)
      if (!held[i] && request_at[i] - zero != STEP * STAGE[i])
        fail($sformatf("rst_ctrl %s: domain %0d released %0d cycles after stage 0, its stage %0d is due after %0d",
                       what, i, request_at[i] - zero, STAGE[i], STEP * STAGE[i]));
    if (zero - first < early || zero - first > late)
      fail($sformatf("rst_ctrl %s: stage 0 released %0d cycles after the pin, %0d to %0d expected", what,
                     zero - first, early, late));

    // The ninth request goes with stage 0, taken as the cycle either side
    // of it, well clear of stage 1
    if (power && (request_at[8] - zero < -1 || request_at[8] - zero > 1 || request_at[8] - first < early))
      fail($sformatf("rst_ctrl %s: sys_por_rst_n released %0d cycles after stage 0", what, request_at[8] - zero));
    if (power)
      $display("rst_ctrl %s: stage 0 released %0d cycles after the pin, sys_por_rst_n %0d, usb %0d cycles after stage 0",
               what, zero - first, request_at[8] - zero, request_at[0] - zero);
    else
      $display("rst_ctrl %s: stage 0 released %0d cycles after the pin, usb %0d cycles after stage 0", what,
               zero - first, request_at[0] - zero);
  endtask

  // Low pulse on PLL lock or the board pin, `cycles` clk_osc cycles long.
  // One cycle shorter than the filter must reset nothing. Longer pulses
  // reset every domain, and the release follows the other filter.
  task automatic hard_pulse(input bit board, input int cycles);
    counts_t    earlier;
    logic [8:0] moved;
    int         fall;
    int         rise;
    int         window;
    string      what;

    window = board ? BOARD_MIN : LOCK_LOSS;
    what   = board ? $sformatf("board_rst_n low for %0d cycles", cycles) :
                     $sformatf("PLL lock low for %0d cycles", cycles);
    earlier = counts_now();
    osc_phase(fall);
    if (board)
      board_rst_n = 1'b0;
    else
      pll_lock = 1'b0;
    #(40.0 * real'(cycles));
    if (board)
      board_rst_n = 1'b1;
    else
      pll_lock = 1'b1;
    rise = fall + cycles;

    if (cycles < window) begin
      osc_cycles(window + 12);
      moved = changed(earlier);
      if (moved != 0)
        fail($sformatf("rst_ctrl %s: resets 0x%03h moved", what, moved));
      else
        $display("rst_ctrl %s: nothing reset", what);
      check_released(8'hFF, what);
      return;
    end
    expect_hard_assert(what, fall, window, !board);
    if (board)
      expect_release(what, rise, BOARD_MIN + FIRST_STAGE - 1, BOARD_MIN + FIRST_STAGE + 3, 8'h00, 1'b0);
    else
      expect_release(what, rise, LOCK_STABLE + FIRST_STAGE - 1, LOCK_STABLE + FIRST_STAGE + 3, 8'h00, 1'b1);
    moved = changed(earlier);
    if (board && moved[8])
      fail($sformatf("rst_ctrl %s: sys_por_rst_n moved", what));
  endtask

  // High pulse on a hard source that holds every domain in reset. One cycle
  // shorter than the end window must release nothing, one cycle longer
  // must release stage 0 before the pin falls again and resets it.
  task automatic end_pulse(input bit board, input int cycles);
    counts_t earlier;
    int      stage_zero;
    int      rise;
    int      window;
    string   what;

    window     = board ? BOARD_MIN : LOCK_STABLE;
    stage_zero = releases[1];
    what       = board ? $sformatf("board_rst_n high for %0d cycles within a reset", cycles) :
                         $sformatf("PLL lock high for %0d cycles within a reset", cycles);
    earlier    = counts_now();
    osc_phase(rise);
    if (board)
      board_rst_n = 1'b1;
    else
      pll_lock = 1'b1;
    #(40.0 * real'(cycles));
    if (board)
      board_rst_n = 1'b0;
    else
      pll_lock = 1'b0;
    osc_cycles(STEP * 4 + FIRST_STAGE + 8);
    if (cycles < window) begin
      if (changed(earlier) != 0)
        fail($sformatf("rst_ctrl %s: resets 0x%03h moved", what, changed(earlier)));
      check_released(8'h00, what);
    end else begin
      if (releases[1] == stage_zero)
        fail($sformatf("rst_ctrl %s: stage 0 not released", what));
      expect_hard_assert({what, ", then low"}, rise + cycles, board ? BOARD_MIN : LOCK_LOSS, !board);
    end
  endtask

  task automatic test_rst_ctrl;
    counts_t    earlier;
    logic [8:0] moved;
    int         fall;
    int         rise;
    int         hold;

    // Settled after the power-on of the sequence
    osc_cycles(LOCK_STABLE + 40);
    check_released(8'hFF, "after power-on");

    // Power-on: every reset at once, release after lock has been high for
    // the stable window
    repeat (2) begin
      osc_phase(fall);
      por_n = 1'b0;
      #0.2;
      if (domain_rst_n !== 8'h00 || sys_por_rst_n !== 1'b0)
        fail($sformatf("rst_ctrl power-on: resets 0x%02h, sys_por_rst_n %b, 0.2 ns after por_n fell", domain_rst_n,
                       sys_por_rst_n));
      osc_cycles(1 + below(6));
      osc_phase(rise);
      por_n = 1'b1;
      expect_release("power-on", rise, LOCK_STABLE + 1, LOCK_STABLE + FIRST_STAGE + 6, 8'h00, 1'b1);
    end

    // Lock glitches up to one cycle shorter than the filter reset nothing,
    // longer ones every domain
    hard_pulse(1'b0, 1);
    hard_pulse(1'b0, 2);
    hard_pulse(1'b0, 17);
    hard_pulse(1'b0, LOCK_LOSS - 2);
    hard_pulse(1'b0, LOCK_LOSS - 1);
    hard_pulse(1'b0, LOCK_LOSS + 1);
    hard_pulse(1'b0, LOCK_LOSS + 2);
    hard_pulse(1'b0, 47);
    hard_pulse(1'b0, 120);

    // Board reset pulses, which never touch sys_por_rst_n
    hard_pulse(1'b1, 1);
    hard_pulse(1'b1, 16);
    hard_pulse(1'b1, BOARD_MIN - 1);
    hard_pulse(1'b1, BOARD_MIN + 1);
    hard_pulse(1'b1, 75);

    // Lock returning for a while within a lock loss
    osc_phase(fall);
    pll_lock = 1'b0;
    expect_hard_assert("lock lost", fall, LOCK_LOSS, 1'b1);
    end_pulse(1'b0, LOCK_STABLE - 1);
    end_pulse(1'b0, LOCK_STABLE + 1);
    osc_phase(rise);
    pll_lock = 1'b1;
    expect_release("lock back after pulses", rise, LOCK_STABLE + FIRST_STAGE - 1, LOCK_STABLE + FIRST_STAGE + 3,
                   8'h00, 1'b1);

    // The board pin returning for a while within a board reset
    earlier = counts_now();
    osc_phase(fall);
    board_rst_n = 1'b0;
    expect_hard_assert("board held", fall, BOARD_MIN, 1'b0);
    end_pulse(1'b1, BOARD_MIN - 1);
    end_pulse(1'b1, BOARD_MIN + 1);
    osc_phase(rise);
    board_rst_n = 1'b1;
    expect_release("board back after pulses", rise, BOARD_MIN + FIRST_STAGE - 1, BOARD_MIN + FIRST_STAGE + 3, 8'h00,
                   1'b0);
    moved = changed(earlier);
    if (moved[8])
      fail("rst_ctrl board pulses: sys_por_rst_n moved");

    // Both hard sources at once: the release follows the one that ends last
    osc_phase(fall);
    pll_lock    = 1'b0;
    board_rst_n = 1'b0;
    expect_hard_assert("lock and board", fall, LOCK_LOSS, 1'b1);
    osc_phase(rise);
    pll_lock = 1'b1;
    osc_cycles(LOCK_STABLE + 40);
    if (sys_por_rst_n !== 1'b1)
      fail("rst_ctrl lock back, board held: sys_por_rst_n still asserted");
    else if (request_at[8] - rise < LOCK_STABLE + FIRST_STAGE - 1 || request_at[8] - rise > LOCK_STABLE + FIRST_STAGE + 3)
      fail($sformatf("rst_ctrl lock back, board held: sys_por_rst_n released %0d cycles after lock",
                     request_at[8] - rise));
    check_released(8'h00, "lock back, board held");
    osc_phase(rise);
    board_rst_n = 1'b1;
    expect_release("lock, then board 300 cycles later", rise, BOARD_MIN + FIRST_STAGE - 1,
                   BOARD_MIN + FIRST_STAGE + 3, 8'h00, 1'b0);
    osc_phase(fall);
    pll_lock    = 1'b0;
    board_rst_n = 1'b0;
    expect_hard_assert("board and lock", fall, LOCK_LOSS, 1'b1);
    osc_phase(rise);
    board_rst_n = 1'b1;
    osc_cycles(100);
    osc_phase(rise);
    pll_lock = 1'b1;
    expect_release("board, then lock 100 cycles later", rise, LOCK_STABLE + FIRST_STAGE - 1,
                   LOCK_STABLE + FIRST_STAGE + 3, 8'h00, 1'b1);

    // Host bits 1 to 7 hold their domain alone while set, and end it
    // HOST_END cycles after the synchronizer has seen the bit fall
    for (int k = 1; k < 8; k++) begin
      string what;
      what   = $sformatf("host bit %0d", k);
      earlier = counts_now();
      osc_phase(fall);
      sw_reset[k] = 1'b1;
      osc_cycles(8);
      #0.1;
      check_released(~(8'(1) << k), what);
      if (asserts[k] + releases[k] != earlier[k] + 1)
        fail($sformatf("rst_ctrl %s: domain %0d not asserted once", what, k));
      else if (assert_edge[k] - fall > 6)
        fail($sformatf("rst_ctrl %s: asserted %0d cycles after the bit", what, assert_edge[k] - fall));
      osc_cycles(20 + below(60));
      check_released(~(8'(1) << k), {what, " held"});
      osc_phase(rise);
      sw_reset[k] = 1'b0;
      osc_cycles(HOST_END + 8);
      #0.1;
      check_released(8'hFF, {what, " cleared"});
      if (changed(earlier) != 9'(1) << k)
        fail($sformatf("rst_ctrl %s: resets 0x%03h moved, only domain %0d may", what, changed(earlier), k));
      else if (asserts[k] + releases[k] != earlier[k] + 2)
        fail($sformatf("rst_ctrl %s: domain %0d moved %0d times", what, k, asserts[k] + releases[k] - earlier[k]));
      else if (request_at[k] - rise < HOST_END + 1 || request_at[k] - rise > HOST_END + 2)
        fail($sformatf("rst_ctrl %s: released %0d cycles after the bit fell, %0d to %0d expected", what,
                       request_at[k] - rise, HOST_END + 1, HOST_END + 2));
      else if (k == 7)
        $display("rst_ctrl host bits: asserted %0d and released %0d cycles after the bit", assert_edge[k] - fall,
                 request_at[k] - rise);
    end

    // A host bit held through a board reset, and cleared after every other
    // domain is released, ends on its own whatever the stage
    sw_reset[6] = 1'b1;
    osc_cycles(10);
    earlier = counts_now();
    osc_phase(fall);
    board_rst_n = 1'b0;
    expect_hard_assert("board with host bit 6", fall, BOARD_MIN, 1'b0, 8'h40);
    osc_phase(rise);
    board_rst_n = 1'b1;
    expect_release("board with host bit 6", rise, BOARD_MIN + FIRST_STAGE - 1, BOARD_MIN + FIRST_STAGE + 3, 8'h40,
                   1'b0);
    osc_cycles(30);
    check_released(8'hBF, "host bit 6 after the board reset");
    osc_phase(rise);
    sw_reset[6] = 1'b0;
    osc_cycles(HOST_END + 8);
    #0.1;
    check_released(8'hFF, "host bit 6 cleared");
    if (request_at[6] - rise < HOST_END + 1 || request_at[6] - rise > HOST_END + 2)
      fail($sformatf("rst_ctrl host bit 6 after the board reset: released %0d cycles after the bit fell",
                     request_at[6] - rise));

    // Host bit 0: the usb domain alone, for SELF_HOLD cycles. The bit is
    // raised in clk_usb and dropped by the usb reset, as the host port does.
    repeat (3) begin
      earlier = counts_now();
      osc_cycles(below(3));
      @(posedge domain_clk[0]);
      #(0.1 + real'(below(30)) / 10.0);
      fall = osc_edges + 1;
      sw_reset[0] = 1'b1;
      hold = 0;
      while (domain_rst_n[0] !== 1'b0 && hold < 12) begin
        @(posedge clk_osc);
        hold = hold + 1;
      end
      #0.1;
      sw_reset[0] = 1'b0;
      if (domain_rst_n[0] !== 1'b0) begin
        fail("rst_ctrl host bit 0: the usb domain not reset within 12 cycles");
        continue;
      end
      osc_cycles(SELF_HOLD + 8);
      #0.1;
      check_released(8'hFF, "host bit 0");
      if (changed(earlier) != 9'h001)
        fail($sformatf("rst_ctrl host bit 0: resets 0x%03h moved, only the usb domain may", changed(earlier)));
      else if (request_at[0] - assert_edge[0] != SELF_HOLD)
        fail($sformatf("rst_ctrl host bit 0: request held for %0d cycles, %0d expected",
                       request_at[0] - assert_edge[0], SELF_HOLD));
      else
        $display("rst_ctrl host bit 0: asserted %0d cycles after the bit, held %0d cycles (%0.0f ns)",
                 assert_edge[0] - fall, request_at[0] - assert_edge[0], 40.0 * (request_at[0] - assert_edge[0]));
    end

    // A domain whose clock is stopped stays in reset until it returns
    domain_run[6] = 1'b0;
    #20;
    osc_phase(fall);
    por_n = 1'b0;
    osc_cycles(2);
    osc_phase(rise);
    por_n = 1'b1;
    osc_cycles(LOCK_STABLE + 40);
    check_released(8'hBF, "pix_l clock stopped");
    domain_run[6] = 1'b1;
    #(3.0 * 2.0 * domain_half[6]);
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
