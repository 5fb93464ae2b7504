// ===========================================================================
// sdram_model_tb.sv : SDRAM model data paths and every timing check
// ===========================================================================

module sdram_model_tb;

  localparam int POWERUP = 200;
  localparam int MODELS  = 3;

  localparam logic [2:0] ACT = 3'b011;
  localparam logic [2:0] RD  = 3'b101;
  localparam logic [2:0] WR  = 3'b100;
  localparam logic [2:0] BST = 3'b110;
  localparam logic [2:0] PRE = 3'b010;
  localparam logic [2:0] REF = 3'b001;
  localparam logic [2:0] LMR = 3'b000;
  localparam logic [2:0] NOP = 3'b111;

  localparam int CHECK_TRCD       = 0;
  localparam int CHECK_TRP        = 1;
  localparam int CHECK_TRAS       = 2;
  localparam int CHECK_TRC        = 3;
  localparam int CHECK_TWR        = 4;
  localparam int CHECK_TRFC       = 5;
  localparam int CHECK_TMRD       = 6;
  localparam int CHECK_POWERUP    = 7;
  localparam int CHECK_INIT       = 8;
  localparam int CHECK_REFRESH    = 9;
  localparam int CHECK_BANK       = 10;
  localparam int CHECK_BURST      = 11;
  localparam int CHECK_MODE       = 12;
  localparam int CHECK_WRITE_DATA = 13;
  localparam int CHECK_CONTENTION = 14;
  localparam int CHECK_PINS       = 15;

  // -------------------------------------------------------------------------
  // Pads and models
  // -------------------------------------------------------------------------

  logic              clk = 1'b0;
  logic              cke = 1'b1;
  logic [MODELS-1:0] cs_n = '1;
  logic              ras_n = 1'b1;
  logic              cas_n = 1'b1;
  logic              we_n = 1'b1;
  logic [1:0]        ba = '0;
  logic [12:0]       a = '0;
  logic [3:0]        dqm = 4'hF;
  logic [31:0]       dq_write = '0;
  logic              dq_drive = 1'b0;
  logic              lapse_allowed = 1'b0;
  logic              clear = 1'b0;

  logic [31:0]       dq_read [MODELS];
  logic              dq_read_driven [MODELS];
  logic [15:0]       fired [MODELS];
  int                errors [MODELS];

  always #4 clk = ~clk;

  for (genvar m = 0; m < MODELS; m++) begin : g_model
    sdram_model #(.POWERUP_CYCLES(POWERUP)) u_model (
      .clk           (clk),
      .cke           (cke),
      .cs_n          (cs_n[m]),
      .ras_n         (ras_n),
      .cas_n         (cas_n),
      .we_n          (we_n),
      .ba            (ba),
      .a             (a),
      .dqm           (dqm),
      .dq_in         (dq_write),
      .dq_in_driven  (dq_drive),
      .dq_out        (dq_read[m]),
      .dq_out_driven (dq_read_driven[m]),
      .lapse_allowed (lapse_allowed),
      .clear         (clear),
      .fired         (fired[m]),
      .errors        (errors[m])
    );
  end

  // -------------------------------------------------------------------------
  // Edge count and read samples of the main model
  // -------------------------------------------------------------------------

  int          edge_count = 0;
  logic [31:0] sample_word   [4096];
  logic        sample_driven [4096];

  always @(posedge clk) begin
    sample_word[edge_count % 4096]   = dq_read[0];
    sample_driven[edge_count % 4096] = dq_read_driven[0];
    edge_count = edge_count + 1;
  end

  int failures = 0;

  task automatic fail(input string message);
    failures = failures + 1;
    $display("ERROR: %s", message);
  endtask

  // -------------------------------------------------------------------------
  // Drivers
  // -------------------------------------------------------------------------

  // Pads change just after an edge and are sampled by the next one
  task automatic tick(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic put(input int target, input logic [2:0] code, input logic [1:0] bank,
                     input logic [12:0] address);
    cs_n                  = '1;
    cs_n[target]          = 1'b0;
    {ras_n, cas_n, we_n}  = code;
    ba                    = bank;
    a                     = address;
  endtask

  task automatic nop;
    cs_n                 = '1;
    {ras_n, cas_n, we_n} = NOP;
    dq_drive             = 1'b0;
  endtask

  // One command, then NOP for the rest of its gap
  task automatic issue(input logic [2:0] code, input logic [1:0] bank, input logic [12:0] address,
                       input int gap = 1, input int target = 0);
    put(target, code, bank, address);
    tick();
    nop();
    if (gap > 1)
      tick(gap - 1);
  endtask

  function automatic logic [31:0] pattern(input int seed, input int index);
    return 32'h9E37_79B9 * (seed + 1) + 32'h0101_0101 * index ^ (index << 24);
  endfunction

  // Write of n words with a byte mask per word; words go out with the command
  task automatic write_words(input logic [1:0] bank, input logic [8:0] column, input logic ap,
                             input int words, input int seed, input logic [31:0] masks = '0,
                             input int undriven = -1);
    for (int i = 0; i < words; i++) begin
      if (i == 0)
        put(0, WR, bank, {2'b00, ap, 1'b0, column});
      else
        nop();
      dq_drive = (i != undriven);
      dq_write = pattern(seed, i);
      dqm      = masks[4*(i % 8) +: 4];
      tick();
    end
    nop();
    dqm = 4'h0;
  endtask

  // Expected contents, one line of columns per row used
  logic [31:0] expect_word [4][512];
  logic        expect_known [4][512];

  task automatic expect_write(input int bank, input logic [8:0] column, input int words,
                              input int seed, input logic [31:0] masks, input logic interleaved);
    logic [8:0] col;
    logic [8:0] mask;
    mask = 9'(words - 1);
    for (int i = 0; i < words; i++) begin
      col = interleaved ? ((column & ~mask) | ((column ^ 9'(i)) & mask))
                        : ((column & ~mask) | ((column + 9'(i)) & mask));
      for (int b = 0; b < 4; b++)
        if (!masks[4*(i % 8) + b])
          expect_word[bank][col][8*b +: 8] = pattern(seed, i) >> (8 * b);
      expect_known[bank][col] = 1'b1;
    end
  endtask

  // Read of a burst, sampled CAS latency edges after the command
  task automatic read_check(input logic [1:0] bank, input logic [8:0] column, input logic ap,
                            input int words, input int latency, input logic interleaved,
                            input logic [31:0] masks = '0, input string what = "read");
    int          start;
    logic [8:0]  col;
    logic [8:0]  mask;
    logic [31:0] got;
    logic [31:0] want;
    put(0, RD, bank, {2'b00, ap, 1'b0, column});
    start = edge_count;
    // DQM masks the word sampled two edges after it
    for (int j = 0; j < words + latency; j++) begin
      if (j > 0)
        nop();
      dqm = (j >= latency - 2 && j - latency + 2 < 8) ? masks[4*(j - latency + 2) +: 4] : 4'h0;
      tick();
    end
    dqm = 4'h0;
    tick(latency + 2);
    mask = 9'(words - 1);
    for (int i = 0; i < words; i++) begin
      col  = interleaved ? ((column & ~mask) | ((column ^ 9'(i)) & mask))
                         : ((column & ~mask) | ((column + 9'(i)) & mask));
      got  = sample_word[(start + latency + i) % 4096];
      want = expect_word[bank][col];
      for (int b = 0; b < 4; b++)
        if (masks[4*i + b]) begin
          got[8*b +: 8]  = 8'h00;
          want[8*b +: 8] = 8'h00;
        end
      if (!sample_driven[(start + latency + i) % 4096] && masks[4*i +: 4] != 4'hF)
        fail($sformatf("%s word %0d not driven", what, i));
      else if (masks[4*i +: 4] == 4'hF && sample_driven[(start + latency + i) % 4096])
        fail($sformatf("%s word %0d driven under DQM", what, i));
      else if (got !== want)
        fail($sformatf("%s word %0d column %0d: %h, expected %h", what, i, col, got, want));
    end
    if (sample_driven[(start + latency - 1) % 4096])
      fail($sformatf("%s driven one edge early", what));
    if (sample_driven[(start + latency + words) % 4096])
      fail($sformatf("%s driven past its burst", what));
  endtask

  // -------------------------------------------------------------------------
  // Negative cases
  // -------------------------------------------------------------------------

  task automatic begin_case;
    clear = 1'b1;
    tick();
    clear = 1'b0;
  endtask

  task automatic expect_fired(input int target, input logic [15:0] expected, input string name);
    tick(2);
    if (fired[target] !== expected)
      fail($sformatf("case %s: checks %b fired, expected %b", name, fired[target], expected));
    else
      $display("case %-24s fired %b", name, fired[target]);
  endtask

  // Close every bank and refresh, so that the next case starts clean
  task automatic settle;
    tick(12);
    issue(PRE, 2'd0, 13'h400, 4);
    issue(REF, 2'd0, 13'h0, 9);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  int expected_errors = 0;
  int first_errors;

  initial begin
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < 512; c++) begin
        expect_word[b][c]  = 'x;
        expect_known[b][c] = 1'b0;
      end

    tick(20);

    // Power-up wait and initialization order, on their own models
    begin_case();
    issue(PRE, 2'd0, 13'h400, 1, 1);
    expect_fired(1, 16'(1 << CHECK_POWERUP), "power-up wait");
    tick(POWERUP);
    begin_case();
    issue(PRE, 2'd0, 13'h400, 4, 2);
    issue(ACT, 2'd0, 13'h0, 1, 2);
    expect_fired(2, 16'(1 << CHECK_INIT), "access before init");

    // Initialization of the main model
    issue(PRE, 2'd0, 13'h400, 3);
    for (int j = 0; j < 8; j++)
      issue(REF, 2'd0, 13'h0, 8);
    issue(LMR, 2'd0, 13'h033, 2);
    dqm = 4'h0;
    if (errors[0] != 0)
      fail("errors during a legal initialization");

    // Burst length 8 with byte masks, auto-precharge at its earliest reuse
    issue(ACT, 2'd1, 13'h0123, 3);
    write_words(2'd1, 9'd16, 1'b0, 8, 1, 32'h0000_0000);
    write_words(2'd1, 9'd24, 1'b1, 8, 2, 32'h0F00_3100);
    expect_write(1, 9'd16, 8, 1, 32'h0, 1'b0);
    expect_write(1, 9'd24, 8, 2, 32'h0F00_3100, 1'b0);
    // Last word in the cycle before this, precharge tWR later, ACTIVE tRP after
    tick(4);
    issue(ACT, 2'd1, 13'h0123, 3);
    read_check(2'd1, 9'd16, 1'b0, 8, 3, 1'b0);
    read_check(2'd1, 9'd24, 1'b0, 8, 3, 1'b0, 32'h00F0_000F, "read with DQM");
    read_check(2'd1, 9'd21, 1'b1, 8, 3, 1'b0, '0, "wrapped read");
    // Read auto-precharge starts 8 cycles after the command
    issue(ACT, 2'd1, 13'h0123, 6);
    issue(PRE, 2'd0, 13'h400, 4);

    // Burst length 4, then interleaved, then CAS latency 2
    issue(LMR, 2'd0, 13'h032, 2);
    issue(ACT, 2'd2, 13'h1FFF, 3);
    write_words(2'd2, 9'd100, 1'b0, 4, 3);
    expect_write(2, 9'd100, 4, 3, 32'h0, 1'b0);
    tick(2);
    read_check(2'd2, 9'd100, 1'b0, 4, 3, 1'b0, '0, "burst of 4");
    issue(PRE, 2'd2, 13'h000, 4);
    issue(LMR, 2'd0, 13'h03B, 2);
    issue(ACT, 2'd2, 13'h1FFF, 3);
    write_words(2'd2, 9'd205, 1'b0, 8, 4);
    expect_write(2, 9'd205, 8, 4, 32'h0, 1'b1);
    tick(2);
    read_check(2'd2, 9'd205, 1'b0, 8, 3, 1'b1, '0, "interleaved read");
    issue(PRE, 2'd2, 13'h000, 4);
    issue(LMR, 2'd0, 13'h02B, 2);
    issue(ACT, 2'd2, 13'h1FFF, 3);
    read_check(2'd2, 9'd205, 1'b1, 8, 2, 1'b1, '0, "CAS latency 2 read");
    tick(4);

    // Single-location writes into a written burst
    issue(LMR, 2'd0, 13'h033, 2);
    issue(ACT, 2'd3, 13'h0042, 3);
    write_words(2'd3, 9'd0, 1'b0, 8, 5);
    expect_write(3, 9'd0, 8, 5, 32'h0, 1'b0);
    tick(4);
    issue(PRE, 2'd3, 13'h000, 4);
    issue(LMR, 2'd0, 13'h233, 2);
    issue(ACT, 2'd3, 13'h0042, 3);
    write_words(2'd3, 9'd7, 1'b0, 1, 9);
    expect_write(3, 9'd7, 1, 9, 32'h0, 1'b0);
    tick(6);
    issue(PRE, 2'd3, 13'h000, 4);
    issue(LMR, 2'd0, 13'h033, 2);
    if (fired[0] != 16'h0)
      fail($sformatf("legal sequence fired checks %b", fired[0]));
    issue(ACT, 2'd3, 13'h0042, 3);
    read_check(2'd3, 9'd0, 1'b1, 8, 3, 1'b0, '0, "single write read");
    tick(4);
    issue(REF, 2'd0, 13'h0, 8);
    first_errors = errors[0];
    if (first_errors != 0)
      fail($sformatf("%0d model errors on legal sequences", first_errors));

    // Timing checks, one case each
    begin_case();
    issue(ACT, 2'd0, 13'h0001, 2);
    issue(RD, 2'd0, 13'h0000, 1);
    expect_fired(0, 16'(1 << CHECK_TRCD), "tRCD");
    settle();

    begin_case();
    issue(ACT, 2'd1, 13'h0001, 6);
    issue(PRE, 2'd1, 13'h0000, 2);
    issue(ACT, 2'd1, 13'h0001, 1);
    expect_fired(0, 16'(1 << CHECK_TRP), "tRP");
    settle();

    begin_case();
    issue(ACT, 2'd2, 13'h0001, 5);
    issue(PRE, 2'd2, 13'h0000, 1);
    expect_fired(0, 16'(1 << CHECK_TRAS), "tRAS");
    settle();

    // tRAS + tRP exceeds tRC, so tRC can only fail together with tRAS
    begin_case();
    issue(ACT, 2'd3, 13'h0001, 4);
    issue(PRE, 2'd3, 13'h0000, 3);
    issue(ACT, 2'd3, 13'h0001, 1);
    expect_fired(0, 16'((1 << CHECK_TRC) | (1 << CHECK_TRAS)), "tRC");
    settle();

    begin_case();
    issue(ACT, 2'd0, 13'h0002, 3);
    write_words(2'd0, 9'd0, 1'b0, 8, 6);
    issue(PRE, 2'd0, 13'h0000, 1);
    expect_fired(0, 16'(1 << CHECK_TWR), "tWR");
    settle();

    begin_case();
    issue(ACT, 2'd0, 13'h0002, 3);
    write_words(2'd0, 9'd8, 1'b1, 8, 7);
    tick(2);
    issue(ACT, 2'd0, 13'h0002, 1);
    expect_fired(0, 16'(1 << CHECK_TRP), "write auto-precharge");
    settle();

    begin_case();
    issue(ACT, 2'd1, 13'h0002, 3);
    issue(RD, 2'd1, 13'h0400, 10);
    issue(ACT, 2'd1, 13'h0002, 1);
    expect_fired(0, 16'(1 << CHECK_TRP), "read auto-precharge");
    settle();

    begin_case();
    issue(REF, 2'd0, 13'h0000, 5);
    issue(ACT, 2'd0, 13'h0003, 1);
    expect_fired(0, 16'(1 << CHECK_TRFC), "tRFC");
    settle();

    begin_case();
    issue(LMR, 2'd0, 13'h0033, 1);
    issue(ACT, 2'd0, 13'h0003, 1);
    expect_fired(0, 16'(1 << CHECK_TMRD), "tMRD");
    settle();

    begin_case();
    issue(ACT, 2'd2, 13'h0003, 3);
    issue(ACT, 2'd2, 13'h0004, 1);
    issue(RD, 2'd3, 13'h0000, 1);
    expect_fired(0, 16'(1 << CHECK_BANK), "bank state");
    settle();

    begin_case();
    issue(ACT, 2'd2, 13'h0003, 3);
    issue(RD, 2'd2, 13'h0000, 4);
    issue(RD, 2'd2, 13'h0008, 1);
    expect_fired(0, 16'(1 << CHECK_BURST), "burst interrupted");
    settle();

    begin_case();
    issue(LMR, 2'd0, 13'h0013, 2);
    expect_fired(0, 16'(1 << CHECK_MODE), "mode register");
    issue(LMR, 2'd0, 13'h0033, 2);
    settle();

    begin_case();
    issue(ACT, 2'd3, 13'h0003, 3);
    write_words(2'd3, 9'd16, 1'b0, 8, 8, '0, 3);
    expect_fired(0, 16'(1 << CHECK_WRITE_DATA), "write data");
    settle();

    begin_case();
    issue(ACT, 2'd3, 13'h0003, 3);
    issue(RD, 2'd3, 13'h0000, 3);
    dq_drive = 1'b1;
    tick();
    dq_drive = 1'b0;
    expect_fired(0, 16'(1 << CHECK_CONTENTION), "DQ contention");
    settle();

    begin_case();
    cke = 1'b0;
    tick();
    cke = 1'b1;
    expect_fired(0, 16'(1 << CHECK_PINS), "pins");
    settle();

    // Refresh lapse allowed: no error, and the contents are forgotten
    begin_case();
    lapse_allowed = 1'b1;
    tick(1000);
    lapse_allowed = 1'b0;
    expect_fired(0, 16'h0, "lapse allowed");
    if (g_model[0].u_model.known(2'd1, 13'h0123, 9'd16))
      fail("contents kept across a refresh lapse");
    issue(REF, 2'd0, 13'h0, 9);

    begin_case();
    tick(980);
    expect_fired(0, 16'(1 << CHECK_REFRESH), "refresh interval");
    issue(REF, 2'd0, 13'h0, 9);

    expected_errors = 18;
    if (errors[0] + errors[1] + errors[2] < expected_errors)
      fail($sformatf("%0d model errors, at least %0d expected",
                     errors[0] + errors[1] + errors[2], expected_errors));

    $display("sdram_model_tb: %0d model errors raised on purpose, %0d failures",
             errors[0] + errors[1] + errors[2], failures);
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL %0d", failures);
    $finish;
  end

endmodule
