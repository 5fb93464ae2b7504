`timescale 1ns / 1ps
// ===========================================================================
// sdram_ctrl_tb.sv : SDRAM controller and arbiter against the SDRAM model
// ===========================================================================

module sdram_ctrl_tb;

  localparam int CLIENTS    = 5;
  localparam int POWERUP    = 64;
  localparam int RL         = 4;
  localparam int INIT_END   = POWERUP + 69;
  // The pads follow the sequencer by one cycle, and a request is taken by a
  // decision two cycles after it rises at the earliest
  localparam int PAD_LAG    = 1;
  localparam int SEEN_LAG   = 2;
  localparam int RING       = 1024;

  // Bounds from the grant sequence, refresh and throughput rules
  localparam int WAIT_OWN          = 203;
  localparam int WAIT_OTHER        = 166;
  localparam int REFRESH_GAP_MIN   = 862;
  localparam int REFRESH_GAP_MAX   = 938;
  localparam int REFRESH_FIRST_MAX = 950;
  localparam int FIFO_BOUND        = 280;
  localparam int EFFICIENCY_BUDGET = 70;

  // Commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP = 4'b0111;
  localparam logic [3:0] CMD_ACT = 4'b0011;
  localparam logic [3:0] CMD_RD  = 4'b0101;
  localparam logic [3:0] CMD_WR  = 4'b0100;
  localparam logic [3:0] CMD_PRE = 4'b0010;
  localparam logic [3:0] CMD_REF = 4'b0001;
  localparam logic [3:0] CMD_LMR = 4'b0000;

  // -------------------------------------------------------------------------
  // Design and model
  // -------------------------------------------------------------------------

  logic                     clk = 1'b0;
  logic                     sys_rst_n = 1'b1;

  logic [CLIENTS-1:0]       req_valid = '0;
  logic [CLIENTS-1:0]       req_ready;
  logic [CLIENTS-1:0]       req_write = '0;
  logic [CLIENTS-1:0][18:0] req_addr = '0;
  logic [CLIENTS-1:0]       wr_pop;
  logic [CLIENTS-1:0][31:0] wr_data = '0;
  logic [CLIENTS-1:0]       rd_valid;
  logic [CLIENTS-1:0][31:0] rd_data;

  logic                     sdram_cke;
  logic                     sdram_cs_n;
  logic                     sdram_ras_n;
  logic                     sdram_cas_n;
  logic                     sdram_we_n;
  logic [1:0]               sdram_ba;
  logic [12:0]              sdram_a;
  logic [3:0]               sdram_dqm;
  logic [31:0]              sdram_dq_out;
  logic                     sdram_dq_oe;
  logic [31:0]              sdram_dq_in;

  logic                     init_done;
  logic [CLIENTS-1:0]       stat_grant;
  logic                     stat_busy;
  logic                     stat_data;
  logic                     stat_refresh;
  logic [15:0]              stat_wait;

  logic [31:0]              model_dq;
  logic                     model_dq_driven;
  logic [15:0]              model_fired;
  int                       model_errors;
  logic                     lapse_allowed = 1'b0;
  logic [31:0]              noise = 32'h1234_5678;

  always #4 clk = ~clk;

  sdram_ctrl #(
    .READ_LATENCY     (RL),
    .POWERUP_CYCLES   (POWERUP),
    .REFRESH_INTERVAL (900)
  ) u_dut (
    .clk_sys      (clk),
    .sys_rst_n    (sys_rst_n),
    .phase_hold   (1'b0),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .wr_pop       (wr_pop),
    .wr_data      (wr_data),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq_out (sdram_dq_out),
    .sdram_dq_oe  (sdram_dq_oe),
    .sdram_dq_in  (sdram_dq_in),
    .init_done    (init_done),
    .stat_grant   (stat_grant),
    .stat_busy    (stat_busy),
    .stat_data    (stat_data),
    .stat_refresh (stat_refresh),
    .stat_wait    (stat_wait)
  );

  sdram_model #(
    .POWERUP_CYCLES (POWERUP),
    .INIT_REFRESHES (8)
  ) u_model (
    .clk           (clk),
    .cke           (sdram_cke),
    .cs_n          (sdram_cs_n),
    .ras_n         (sdram_ras_n),
    .cas_n         (sdram_cas_n),
    .we_n          (sdram_we_n),
    .ba            (sdram_ba),
    .a             (sdram_a),
    .dqm           (sdram_dqm),
    .dq_in         (sdram_dq_out),
    .dq_in_driven  (sdram_dq_oe),
    .dq_out        (model_dq),
    .dq_out_driven (model_dq_driven),
    .lapse_allowed (lapse_allowed),
    .clear         (1'b0),
    .fired         (model_fired),
    .errors        (model_errors)
  );

  // Undriven DQ reads as changing junk, never as a lucky constant
  always @(posedge clk)
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};

  assign sdram_dq_in = model_dq_driven ? model_dq : noise;

  // -------------------------------------------------------------------------
  // Options, random numbers and failures
  // -------------------------------------------------------------------------

  string       test = "random";
  int          run_cycles = 200000;
  int unsigned seed = 1;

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
    if (failures <= 40)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // -------------------------------------------------------------------------
  // Expectations, keyed by cycle
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0]  code;
    logic [1:0]  ba;
    logic [12:0] a;
  } command_t;

  command_t    exp_cmd       [int];
  int          exp_pop       [int];
  logic [31:0] exp_oe_word   [int];
  int          exp_rd_client [int];
  logic [32:0] exp_rd_word   [int];
  int          exp_grant     [int];
  int          exp_wait      [int];
  logic        exp_data      [int];
  logic        exp_refresh   [int];

  task automatic clear_expectations;
    exp_cmd.delete();
    exp_pop.delete();
    exp_oe_word.delete();
    exp_rd_client.delete();
    exp_rd_word.delete();
    exp_grant.delete();
    exp_wait.delete();
    exp_data.delete();
    exp_refresh.delete();
  endtask

  // Reference contents by word address, in grant order
  logic [31:0] ref_word [int];

  // Busy bookkeeping per cycle, checked some cycles later
  logic ring_valid_any [RING];
  logic ring_busy      [RING];
  logic ring_required  [RING];
  logic ring_allowed   [RING];
  logic ring_checked   [RING];

  // -------------------------------------------------------------------------
  // Client state
  // -------------------------------------------------------------------------

  int          cycle = 0;
  int          first_valid   [CLIENTS];
  int          own_span_end  [CLIENTS];
  logic        request_own   [CLIENTS];
  int          idle_until    [CLIENTS];
  // Write words per client, in rings rather than queues, because a queue in
  // an array loses its contents in Verilator 5.046 when it is pushed or
  // popped with a variable index.
  logic [31:0] write_ring    [CLIENTS][256];
  int          write_head    [CLIENTS];
  int          write_count   [CLIENTS];
  int          granted_words [CLIENTS];
  logic [31:0] pending_words [CLIENTS][32];
  int          grants        [CLIENTS];
  int          words_moved   [CLIENTS];
  int          wait_max_own   = 0;
  int          wait_max_other = 0;
  int          wait_count_own = 0;
  int          wait_count_other = 0;
  int          wait_count_init = 0;
  logic [18:0] pool [64];

  // Traffic mix
  localparam int LINE_CYCLES   = 2604;
  localparam int ACTIVE_CYCLES = 2000;
  int          line_offset [2];
  int          arrived     [2];
  int          requested   [2];
  int          popped      [2];
  int          fifo_max    [2];
  int          burst_count [4];
  int          replay_credit = 0;
  int          trace_credit  = 0;
  int          replay_eye    = 0;

  // Controller state as seen at the pads
  int          release_cycle  = -1;
  logic        in_reset       = 1'b1;
  logic        initializing   = 1'b0;
  int          next_free      = 0;
  int          last_client    = -1;
  int          expect_refresh_at = -1;
  int          last_refresh   = -1;
  logic        last_refresh_init = 1'b0;
  int          refresh_count  = 0;
  int          first_periodic = -1;
  int          last_periodic  = -1;
  int          gap_min = 1 << 30;
  int          gap_max = 0;
  int          first_ready_after_release = -1;
  logic        pending_at_start = 1'b0;
  int          first_ready_checks = 0;
  int          first_ready_exact  = 0;
  logic        release_now = 1'b0;
  logic        previous_required = 1'b1;
  logic        seen_valid_any = 1'b0;   // pending for SEEN_LAG + 1 cycles, so seen by the arbiter
  logic [SEEN_LAG-1:0] valid_run = '0;  // any request in each of the last cycles, bit 0 the latest
  logic [CLIENTS-1:0] prev_valid [SEEN_LAG] = '{default: '0};
  logic [CLIENTS-1:0] seen_valid = '0;   // requests as the arbiter saw them in the cycle of a decision

  // Strobe lags, learned from the first event and fixed afterwards
  int          lag_grant   = -1;
  int          lag_data    = -1;
  int          lag_refresh = -1;
  int          lag_busy    = -1;

  // Statistics window
  longint      window_cycles = 0;
  longint      window_busy   = 0;
  longint      window_data   = 0;
  longint      window_grants = 0;
  longint      window_busy_tb = 0;

  // Coverage of the reset test
  int          resets_in_write = 0;
  int          resets_in_read  = 0;
  int          resets_in_init  = 0;
  int          resets_other    = 0;
  int          first_cycle_requests = 0;
  int          grant_kind  = 0;
  int          grant_start = -1000;

  // -------------------------------------------------------------------------
  // Requests
  // -------------------------------------------------------------------------

  task automatic raise(input int x, input logic write, input logic [18:0] address);
    req_valid[x] <= 1'b1;
    req_write[x] <= write;
    req_addr[x]  <= address;
    first_valid[x] = cycle + 1;
    request_own[x] = (cycle + 1 <= own_span_end[x]);
    if (write)
      for (int i = 0; i < 32; i++) begin
        pending_words[x][i] = rnd();
        write_ring[x][(write_head[x] + write_count[x]) % 256] = pending_words[x][i];
        write_count[x] = write_count[x] + 1;
      end
  endtask

  // Decide in cycle c whether client x raises a request for cycle c + 1
  task automatic decide(input int x);
    if (test == "mix") begin
      if (x < 2) begin
        if (arrived[x] - requested[x] >= 12800) begin
          requested[x] = requested[x] + 12800;
          raise(x, 1'b1, 19'((x << 16) + (burst_count[x] % 65536)));
          burst_count[x] = burst_count[x] + 1;
        end
      end else if (x == 2) begin
        if (replay_credit >= 1280000) begin
          replay_credit = replay_credit - 1280000;
          replay_eye    = 1 - replay_eye;
          raise(x, 1'b0, 19'((replay_eye << 16) +
                             ((burst_count[replay_eye] > 4 ? burst_count[replay_eye] - 4 : 0) % 65536)));
        end
      end else if (x == 3) begin
        if (trace_credit >= 1280000) begin
          trace_credit = trace_credit - 1280000;
          raise(x, 1'b1, 19'((3 << 16) + (burst_count[3] % 65536)));
          burst_count[3] = burst_count[3] + 1;
        end
      end
      return;
    end
    if (cycle + 1 < idle_until[x])
      return;
    raise(x, below(2) == 1, pool[below(64)]);
  endtask

  // Gap after a grant before the client may raise again
  function automatic int gap_after_grant(input int x);
    if (test == "saturate")
      return (x == 4) ? 40 + below(300) : 0;
    case (below(4))
      0:       return 0;
      1:       return below(40);
      2:       return below(400);
      default: return below(2000);
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Grant bookkeeping
  // -------------------------------------------------------------------------

  function automatic int word_key(input logic [18:0] address, input int index);
    return int'(address) * 32 + index;
  endfunction

  task automatic take_grant(input int x, input int g);
    int          a;
    logic        write;
    logic [18:0] address;
    logic [8:0]  column;
    command_t    command;
    int          wait_cycles;

    a       = g + 1 + PAD_LAG;
    write   = req_write[x];
    address = req_addr[x];
    column  = {address[3:0], 5'b00000};

    // Sequencing against the previous grant or refresh
    if (a < next_free)
      fail($sformatf("client %0d granted with ACTIVE in cycle %0d, bus free only from %0d", x, a, next_free));
    next_free   = a + (write ? 39 : 38);
    grant_kind  = write ? 1 : 2;
    grant_start = a;

    // Round robin from the client after the last one granted, over the
    // requests that the arbiter saw, which it takes SEEN_LAG cycles after
    // they rise
    if (last_client >= 0) begin
      int expected;
      expected = -1;
      for (int k = 1; k <= CLIENTS && expected < 0; k++)
        if (seen_valid[(last_client + k) % CLIENTS])
          expected = (last_client + k) % CLIENTS;
      if (expected >= 0 && expected != x)
        fail($sformatf("round robin after client %0d granted %0d, expected %0d (seen %b)",
                       last_client, x, expected, seen_valid));
    end
    last_client = x;

    // Wait, counted from the first cycle of req_valid
    // A request raised before initialization ended waits for it instead
    wait_cycles = g - first_valid[x];
    if (first_valid[x] < release_cycle + INIT_END) begin
      wait_count_init = wait_count_init + 1;
    end else if (request_own[x]) begin
      wait_count_own = wait_count_own + 1;
      if (wait_cycles > wait_max_own)
        wait_max_own = wait_cycles;
      if (wait_cycles > WAIT_OWN)
        fail($sformatf("client %0d waited %0d cycles, bound %0d", x, wait_cycles, WAIT_OWN));
    end else begin
      wait_count_other = wait_count_other + 1;
      if (wait_cycles > wait_max_other)
        wait_max_other = wait_cycles;
      if (wait_cycles > WAIT_OTHER)
        fail($sformatf("client %0d waited %0d cycles after another grant, bound %0d",
                       x, wait_cycles, WAIT_OTHER));
    end
    own_span_end[x] = a - PAD_LAG + (write ? 36 : 35);

    // Command sequence
    command.code = CMD_ACT;
    command.ba   = address[5:4];
    command.a    = address[18:6];
    exp_cmd[a]   = command;
    for (int k = 0; k < 4; k++) begin
      command.code = write ? CMD_WR : CMD_RD;
      command.ba   = address[5:4];
      command.a    = {2'b00, k == 3, 1'b0, column + 9'(8 * k)};
      exp_cmd[a + 3 + 8 * k] = command;
    end

    // Data
    for (int i = 0; i < 32; i++) begin
      exp_data[a + 3 + i] = 1'b1;
      if (write) begin
        exp_pop[a - PAD_LAG + 2 + i] = x;
        exp_oe_word[a + 3 + i] = pending_words[x][i];
        ref_word[word_key(address, i)] = pending_words[x][i];
      end else begin
        exp_rd_client[a + RL + 4 + i] = x;
        exp_rd_word[a + RL + 4 + i] = ref_word.exists(word_key(address, i)) ?
                                      {1'b1, ref_word[word_key(address, i)]} : 33'h0;
      end
    end
    if (write)
      granted_words[x] = granted_words[x] + 32;

    exp_grant[a] = x;
    exp_wait[a]  = (first_valid[x] < release_cycle + INIT_END) ? -1 : wait_cycles;
    grants[x]    = grants[x] + 1;
    for (int t = g - 1; t <= own_span_end[x]; t++)
      ring_required[t % RING] = 1'b1;
    if (first_ready_after_release < 0)
      first_ready_after_release = g;
  endtask

  // -------------------------------------------------------------------------
  // Reset state
  // -------------------------------------------------------------------------

  task automatic enter_reset;
    clear_expectations();
    ref_word.delete();
    for (int x = 0; x < CLIENTS; x++) begin
      // Words of a cut write burst are never popped
      write_head[x]  = (write_head[x] + granted_words[x]) % 256;
      write_count[x] = write_count[x] - granted_words[x];
      granted_words[x] = 0;
      own_span_end[x]  = -1;
    end
    last_client       = -1;
    expect_refresh_at = -1;
  endtask

  // -------------------------------------------------------------------------
  // Per-cycle check
  // -------------------------------------------------------------------------

  function automatic logic [31:0] reset_pads_bad();
    return {sdram_cke !== 1'b1, sdram_cs_n !== 1'b1, sdram_ras_n !== 1'b1,
            sdram_cas_n !== 1'b1, sdram_we_n !== 1'b1, sdram_ba !== 2'b00,
            sdram_a !== 13'h0, sdram_dqm !== 4'hF, sdram_dq_out !== 32'h0,
            sdram_dq_oe !== 1'b0, req_ready !== '0, wr_pop !== '0, rd_valid !== '0,
            stat_grant !== '0, stat_busy !== 1'b0, stat_data !== 1'b0,
            stat_refresh !== 1'b0, init_done !== 1'b0};
  endfunction

  always @(posedge clk) begin : monitor
    command_t    command;
    logic [3:0]  code;
    int          relative;
    int          readies;
    logic        any_valid;

    code      = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    any_valid = |req_valid;
    command.code = code;
    command.ba   = sdram_ba;
    command.a    = sdram_a;

    // Reset, and the cycle it ends in
    if (!sys_rst_n) begin
      if (!in_reset)
        enter_reset();
      in_reset = 1'b1;
      if (reset_pads_bad() != 0)
        fail($sformatf("outputs in reset off their reset values (%b)", reset_pads_bad()));
    end else begin
      if (in_reset) begin
        in_reset      = 1'b0;
        release_cycle = cycle;
        initializing  = 1'b1;
        first_ready_after_release = -1;
      end
      relative = cycle - release_cycle;
      if (relative == INIT_END - SEEN_LAG)
        pending_at_start = any_valid;

      // No request is taken in reset or before initialization ends
      if (req_ready != '0 && (!init_done || initializing))
        fail($sformatf("req_ready %b in initialization cycle %0d", req_ready, relative));

      if (initializing) begin
        command_t want;
        logic [3:0] want_code;
        want_code = CMD_NOP;
        if (relative <= PAD_LAG)
          want_code = 4'b1111;
        else if (relative == POWERUP + PAD_LAG)
          want_code = CMD_PRE;
        else if (relative >= POWERUP + PAD_LAG + 3 && relative <= POWERUP + PAD_LAG + 59 &&
                 (relative - POWERUP - PAD_LAG - 3) % 8 == 0)
          want_code = CMD_REF;
        else if (relative == POWERUP + PAD_LAG + 67)
          want_code = CMD_LMR;
        if (relative <= PAD_LAG ? (sdram_cs_n !== 1'b1) : (code !== want_code))
          fail($sformatf("initialization cycle %0d: command %b, expected %b", relative, code, want_code));
        if (want_code == CMD_PRE && sdram_a[10] !== 1'b1)
          fail("PRECHARGE of initialization without A10");
        if (want_code == CMD_LMR && (sdram_ba !== 2'b00 || sdram_a !== 13'h033))
          fail($sformatf("mode register written with BA %0d A 0x%03h", sdram_ba, sdram_a));
        if (sdram_dqm !== 4'hF)
          fail($sformatf("DQM %b in initialization cycle %0d", sdram_dqm, relative));
        if (init_done !== (relative >= INIT_END))
          fail($sformatf("init_done %b in initialization cycle %0d", init_done, relative));
        if (sdram_dq_oe || wr_pop != '0 || rd_valid != '0)
          fail("data activity during initialization");
        if (want_code == CMD_REF) begin
          last_refresh      = cycle;
          last_refresh_init = 1'b1;
        end
        if (relative == INIT_END - 1 + PAD_LAG) begin
          initializing = 1'b0;
          next_free    = cycle + 3;
          lapse_allowed <= 1'b0;
        end
      end else begin

        // Pads and status after initialization
        if (!init_done)
          fail("init_done low after initialization");
        if (sdram_dqm !== 4'h0 || sdram_cke !== 1'b1)
          fail($sformatf("DQM %b CKE %b after initialization", sdram_dqm, sdram_cke));

        // Command against the grant sequence
        if (exp_cmd.exists(cycle)) begin
          command_t want;
          want = exp_cmd[cycle];
          if (code != want.code || command.ba != want.ba ||
              (code == CMD_ACT && command.a != want.a) ||
              (code != CMD_ACT && (command.a[10] != want.a[10] || command.a[8:0] != want.a[8:0])))
            fail($sformatf("command %b BA %0d A 0x%04h, expected %b BA %0d A 0x%04h",
                           code, command.ba, command.a, want.code, want.ba, want.a));
          exp_cmd.delete(cycle);
        end else if (code == CMD_REF) begin
          int gap;
          if (cycle < next_free)
            fail($sformatf("AUTO REFRESH in cycle %0d, bus free only from %0d", cycle, next_free));
          gap = cycle - last_refresh;
          if (last_refresh_init) begin
            if (gap > REFRESH_FIRST_MAX)
              fail($sformatf("first periodic refresh %0d cycles after initialization", gap));
          end else begin
            if (gap < gap_min) gap_min = gap;
            if (gap > gap_max) gap_max = gap;
            if (gap < REFRESH_GAP_MIN || gap > REFRESH_GAP_MAX)
              fail($sformatf("refresh gap %0d cycles", gap));
          end
          if (first_periodic < 0 || last_refresh_init)
            first_periodic = cycle;
          last_periodic     = cycle;
          last_refresh      = cycle;
          last_refresh_init = 1'b0;
          refresh_count     = refresh_count + 1;
          next_free         = cycle + 8;
          grant_kind        = 3;
          grant_start       = cycle;
          exp_refresh[cycle] = 1'b1;
          for (int t = cycle - 2 - PAD_LAG; t <= cycle + 5 - PAD_LAG; t++)
            ring_required[t % RING] = 1'b1;
          for (int t = cycle - 42 - PAD_LAG; t < cycle - 2 - PAD_LAG; t++)
            ring_allowed[t % RING] = 1'b1;
        end else if (code != CMD_NOP) begin
          fail($sformatf("unexpected command %b BA %0d A 0x%04h", code, sdram_ba, sdram_a));
        end
        if (expect_refresh_at == cycle && code != CMD_REF && code != CMD_ACT)
          fail("controller idle with a request pending");
        expect_refresh_at = -1;

        // Write data on DQ
        if (exp_oe_word.exists(cycle)) begin
          if (!sdram_dq_oe)
            fail("dq_oe low in a write word cycle");
          else if (sdram_dq_out !== exp_oe_word[cycle])
            fail($sformatf("DQ word %h, expected %h", sdram_dq_out, exp_oe_word[cycle]));
          exp_oe_word.delete(cycle);
        end else if (sdram_dq_oe) begin
          fail("dq_oe high outside the word cycles of a write");
        end

        // Client strobes
        readies = 0;
        for (int x = 0; x < CLIENTS; x++) begin
          logic pop_expected;
          logic rd_expected;
          pop_expected = exp_pop.exists(cycle) && exp_pop[cycle] == x;
          rd_expected  = exp_rd_client.exists(cycle) && exp_rd_client[cycle] == x;
          if (wr_pop[x] !== pop_expected)
            fail($sformatf("wr_pop[%0d] %b, expected %b", x, wr_pop[x], pop_expected));
          if (rd_valid[x] !== rd_expected)
            fail($sformatf("rd_valid[%0d] %b, expected %b", x, rd_valid[x], rd_expected));
          else if (rd_expected) begin
            if (exp_rd_word[cycle][32] && rd_data[x] !== exp_rd_word[cycle][31:0])
              fail($sformatf("client %0d read %h, expected %h", x, rd_data[x], exp_rd_word[cycle][31:0]));
            words_moved[x] = words_moved[x] + 1;
          end
          if (req_ready[x]) begin
            readies = readies + 1;
            if (!req_valid[x])
              fail($sformatf("req_ready[%0d] without a request", x));
          end
        end
        exp_pop.delete(cycle);
        exp_rd_client.delete(cycle);
        exp_rd_word.delete(cycle);
        if (readies > 1)
          fail($sformatf("req_ready %b to several clients", req_ready));

        // A grant or a refresh follows an idle cycle in which the arbiter saw
        // a request, which it sees SEEN_LAG cycles after the request rises
        if (cycle - 1 >= next_free - 2 - PAD_LAG && seen_valid_any && req_ready == '0 && readies == 0)
          expect_refresh_at = cycle + 1 + PAD_LAG;

        for (int x = 0; x < CLIENTS; x++)
          if (req_ready[x] && req_valid[x])
            take_grant(x, cycle);

        // Strobes, with the lag fixed by the first event of each
        if (lag_grant < 0 && (exp_grant.exists(cycle) || exp_grant.exists(cycle - 1)))
          lag_grant = exp_grant.exists(cycle) && stat_grant != '0 ? 0 :
                      (exp_grant.exists(cycle - 1) ? 1 : -1);
        if (lag_grant >= 0) begin
          logic [CLIENTS-1:0] want;
          want = exp_grant.exists(cycle - lag_grant) ? CLIENTS'(1 << exp_grant[cycle - lag_grant]) : '0;
          if (stat_grant !== want)
            fail($sformatf("stat_grant %b, expected %b", stat_grant, want));
          else if (want != '0 && exp_wait[cycle - lag_grant] >= 0 &&
                   stat_wait !== 16'(exp_wait[cycle - lag_grant]))
            fail($sformatf("stat_wait %0d, measured %0d", stat_wait, exp_wait[cycle - lag_grant]));
        end
        if (lag_data < 0 && exp_data.exists(cycle) && !exp_data.exists(cycle - 1))
          lag_data = stat_data ? 0 : 1;
        if (lag_data >= 0 && stat_data !== exp_data.exists(cycle - lag_data))
          fail($sformatf("stat_data %b, expected %b", stat_data, exp_data.exists(cycle - lag_data)));
        if (lag_refresh < 0 && exp_refresh.exists(cycle))
          lag_refresh = stat_refresh ? 0 : 1;
        if (lag_refresh >= 0 && stat_refresh !== exp_refresh.exists(cycle - lag_refresh))
          fail($sformatf("stat_refresh %b, expected %b", stat_refresh, exp_refresh.exists(cycle - lag_refresh)));
        exp_grant.delete(cycle - 2);
        exp_wait.delete(cycle - 2);
        exp_data.delete(cycle - 2);
        exp_refresh.delete(cycle - 2);

        // Statistics window, from the end of initialization
        window_cycles  = window_cycles + 1;
        window_busy    = window_busy + longint'(stat_busy);
        window_data    = window_data + longint'(stat_data);
        window_grants  = window_grants + longint'($countones(stat_grant));
      end
    end

    // Busy flag, checked 64 cycles late once every span around it is known
    ring_valid_any[cycle % RING] = any_valid;
    ring_busy[cycle % RING]      = stat_busy;
    ring_checked[cycle % RING]   = sys_rst_n && !initializing && init_done;
    if (any_valid)
      ring_required[cycle % RING] = 1'b1;
    begin
      int t;
      logic required;
      logic allowed;
      logic busy;
      t = cycle - 64;
      if (t >= 2 && ring_checked[t % RING] && ring_checked[(t - 1) % RING] &&
          ring_checked[(t + 1) % RING] && ring_checked[(t + 2) % RING]) begin
        required = ring_required[t % RING];
        allowed  = required || ring_allowed[t % RING];
        if (lag_busy < 0 && required && !previous_required)
          lag_busy = ring_busy[t % RING] ? 0 : 1;
        busy = ring_busy[(t + (lag_busy < 0 ? 0 : lag_busy)) % RING];
        if (required)
          window_busy_tb = window_busy_tb + 1;
        if (lag_busy >= 0 && required && !busy)
          fail($sformatf("stat_busy low in busy cycle %0d", t));
        else if (lag_busy >= 0 && busy && !allowed)
          fail($sformatf("stat_busy high in idle cycle %0d", t));
      end
      if (t >= 0) begin
        previous_required = ring_checked[t % RING] && ring_required[t % RING];
        ring_required[t % RING] = 1'b0;
        ring_allowed[t % RING]  = 1'b0;
      end
    end

    // Clients: pops, traffic sources and new requests
    for (int x = 0; x < CLIENTS; x++) begin
      if (wr_pop[x] && sys_rst_n) begin
        if (write_count[x] == 0) begin
          fail($sformatf("client %0d popped with nothing to write", x));
        end else begin
          write_head[x]  = (write_head[x] + 1) % 256;
          write_count[x] = write_count[x] - 1;
        end
        granted_words[x] = granted_words[x] - 1;
        words_moved[x]   = words_moved[x] + 1;
        if (x < 2)
          popped[x] = popped[x] + 400;
      end
    end
    if (test == "mix" && sys_rst_n && !initializing) begin
      for (int x = 0; x < 2; x++) begin
        if ((cycle + line_offset[x]) % LINE_CYCLES < ACTIVE_CYCLES)
          arrived[x] = arrived[x] + 64;
        if ((arrived[x] - popped[x]) / 100 > fifo_max[x])
          fifo_max[x] = (arrived[x] - popped[x]) / 100;
      end
      if (replay_credit < 2 * 1280000)
        replay_credit = replay_credit + 4912;
      trace_credit = trace_credit + 4000;
    end
    if (release_now) begin
      // Requests in the first cycle after release
      int raised;
      raised = 0;
      for (int x = 0; x < CLIENTS; x++)
        if (!req_valid[x] && below(2) == 1) begin
          raise(x, 1'b0, pool[below(64)]);
          request_own[x] = 1'b0;
          raised = raised + 1;
        end
      if (raised == 0 && !req_valid[0]) begin
        raise(0, 1'b1, pool[0]);
        raised = 1;
      end
      first_cycle_requests = first_cycle_requests + raised;
    end else for (int x = 0; x < CLIENTS; x++) begin
      if (req_valid[x] && req_ready[x] && sys_rst_n) begin
        req_valid[x] <= 1'b0;
        idle_until[x] = cycle + 1 + gap_after_grant(x);
        if (test != "mix" && idle_until[x] == cycle + 1)
          decide(x);
        else if (test == "mix")
          decide(x);
      end else if (!req_valid[x] && (sys_rst_n || test == "reset")) begin
        decide(x);
      end
    end
    for (int x = 0; x < CLIENTS; x++)
      wr_data[x] <= write_count[x] != 0 ? write_ring[x][write_head[x]] : noise;

    seen_valid     = prev_valid[SEEN_LAG-1];
    for (int k = SEEN_LAG - 1; k > 0; k--)
      prev_valid[k] = prev_valid[k-1];
    prev_valid[0]  = req_valid;
    seen_valid_any = &valid_run && any_valid;
    valid_run      = {valid_run[SEEN_LAG-2:0], any_valid};
    cycle          = cycle + 1;
  end

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  // Asserted between edges, and released just after an edge as by the flop
  // of a reset synchronizer
  task automatic pulse_reset(input int length, input int kind);
    #(0.5 + 0.5 * below(12));
    sys_rst_n     = 1'b0;
    lapse_allowed = 1'b1;
    #0.1;
    if (reset_pads_bad() != 0)
      fail($sformatf("outputs not at their reset values at once (%b)", reset_pads_bad()));
    case (kind)
      1:       resets_in_write = resets_in_write + 1;
      2:       resets_in_read  = resets_in_read + 1;
      4:       resets_in_init  = resets_in_init + 1;
      default: resets_other    = resets_other + 1;
    endcase
    repeat (length) @(posedge clk);
    @(negedge clk);
    release_now = 1'b1;
    @(posedge clk);
    #0.5;
    sys_rst_n   = 1'b1;
    release_now = 1'b0;
    @(posedge clk);
    @(posedge clk);
  endtask

  task automatic check_first_ready;
    // The first request after release is taken exactly when arbitration starts
    wait (first_ready_after_release >= 0 && !in_reset);
    first_ready_checks = first_ready_checks + 1;
    if (pending_at_start)
      first_ready_exact = first_ready_exact + 1;
    if (first_ready_after_release - release_cycle < POWERUP + 70 ||
        (pending_at_start && first_ready_after_release - release_cycle != POWERUP + 70))
      fail($sformatf("first req_ready %0d cycles after release, expected %0d",
                     first_ready_after_release - release_cycle, POWERUP + 70));
  endtask

  // A sequence that stops making progress fails instead of hanging
  initial begin
    #50ms;
    fail("watchdog, the sequence stopped");
    $display("FAIL %0d", failures);
    $finish;
  end

  initial begin : resets
    if (!$value$plusargs("test=%s", test))
      test = "random";
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("seed=%d", seed));
    seed = seed * 32'h9E37_79B9 + 1;

    for (int i = 0; i < 64; i++)
      pool[i] = 19'(rnd());
    for (int x = 0; x < CLIENTS; x++) begin
      first_valid[x]   = 0;
      own_span_end[x]  = -1;
      request_own[x]   = 1'b0;
      // Saturating clients start after a quiet spell, so that the busy
      // strobe has an edge to be aligned on
      idle_until[x]    = (test == "saturate") ? 600 : 0;
      granted_words[x] = 0;
      write_head[x]    = 0;
      write_count[x]   = 0;
      grants[x]        = 0;
      words_moved[x]   = 0;
    end
    for (int e = 0; e < 2; e++) begin
      line_offset[e] = below(LINE_CYCLES);
      arrived[e]     = 0;
      requested[e]   = 0;
      popped[e]      = 0;
      fifo_max[e]    = 0;
    end
    for (int i = 0; i < 4; i++)
      burst_count[i] = 0;
    for (int i = 0; i < RING; i++) begin
      ring_required[i] = 1'b0;
      ring_allowed[i]  = 1'b0;
      ring_checked[i]  = 1'b0;
    end

    $display("sdram_ctrl_tb: test %s, %0d cycles, seed %0d", test, run_cycles, seed);
    lapse_allowed = 1'b1;
    #1 sys_rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.5 sys_rst_n = 1'b1;
    check_first_ready();

    if (test == "reset") begin
      // In a write burst, in a read burst, during initialization, anywhere
      for (int round = 0; round < 12; round++) begin
        int kind;
        kind = (round % 4) + 1;
        if (kind == 1 || kind == 2) begin
          wait (grant_kind == kind && cycle - grant_start < 3);
          repeat (3 + below(28)) @(posedge clk);
          kind = (grant_kind == kind && cycle - grant_start < 36) ? kind : 3;
        end else if (kind == 3) begin
          repeat (500 + below(5000)) @(posedge clk);
          kind = 3;
        end else begin
          pulse_reset(below(20), 3);
          repeat (5 + below(INIT_END - 10)) @(posedge clk);
          kind = initializing ? 4 : 3;
        end
        pulse_reset(below(20), kind);
        if (kind != 4)
          check_first_ready();
        repeat (1000 + below(4000)) @(posedge clk);
      end
      check_first_ready();
      repeat (20000) @(posedge clk);
    end else begin
      wait (cycle >= run_cycles);
    end
    finish_test();
  end

  // -------------------------------------------------------------------------
  // Report
  // -------------------------------------------------------------------------

  task automatic finish_test;
    real efficiency;
    real efficiency_grants;
    real load;
    real seconds;

    repeat (200) @(posedge clk);
    efficiency        = window_busy != 0 ? 100.0 * real'(window_data) / real'(window_busy) : 0.0;
    efficiency_grants = window_busy != 0 ? 100.0 * 32.0 * real'(window_grants) / real'(window_busy) : 0.0;
    load              = window_cycles != 0 ? 100.0 * real'(window_busy) / real'(window_cycles) : 0.0;
    seconds           = real'(window_cycles) * 8.0e-9;

    $display("grants per client        %0d %0d %0d %0d %0d", grants[0], grants[1], grants[2], grants[3], grants[4]);
    for (int x = 0; x < CLIENTS; x++)
      $display("client %0d                 %8.1f MB/s", x, 4.0 * real'(words_moved[x]) / seconds / 1.0e6);
    $display("worst wait, own grant     %0d cycles over %0d requests (bound %0d)", wait_max_own,
             wait_count_own, WAIT_OWN);
    $display("worst wait, other grant   %0d cycles over %0d requests (bound %0d)", wait_max_other,
             wait_count_other, WAIT_OTHER);
    $display("periodic refreshes        %0d, gap %0d to %0d cycles", refresh_count, gap_min, gap_max);
    if (refresh_count > 1 && test != "reset") begin
      $display("mean refresh interval     %0.2f cycles", real'(last_periodic - first_periodic) / real'(refresh_count - 1));
      if (last_periodic - first_periodic - 900 * (refresh_count - 1) > 80 ||
          900 * (refresh_count - 1) - (last_periodic - first_periodic) > 80)
        fail("mean refresh interval off 900 cycles");
    end
    $display("busy cycles               %0d of %0d (load %0.1f%%), testbench count %0d",
             window_busy, window_cycles, load, window_busy_tb);
    $display("efficiency                %0.1f%% data/busy, %0.1f%% 32 x grants/busy",
             efficiency, efficiency_grants);
    $display("stat lags                 grant %0d data %0d refresh %0d busy %0d",
             lag_grant, lag_data, lag_refresh, lag_busy);
    $display("first req_ready           %0d releases, %0d with a request pending, taken %0d cycles after",
             first_ready_checks, first_ready_exact, POWERUP + 70);
    $display("model errors              %0d", model_errors);

    if (model_errors != 0)
      fail($sformatf("%0d SDRAM model errors", model_errors));
    if (grants[0] + grants[1] + grants[2] + grants[3] + grants[4] == 0)
      fail("no grants");
    if (test != "mix")
      for (int x = 0; x < CLIENTS; x++)
        if (grants[x] == 0)
          fail($sformatf("client %0d never granted", x));
    if (test == "saturate" && refresh_count < 2)
      fail("no refresh under load");
    if (lag_grant < 0 || lag_data < 0 || lag_busy < 0 || (lag_refresh < 0 && refresh_count > 0))
      fail("a statistics strobe never matched its event");
    if (test == "mix") begin
      $display("capture FIFO peak         %0d and %0d bytes (bound %0d)", fifo_max[0], fifo_max[1], FIFO_BOUND);
      if (fifo_max[0] > FIFO_BOUND || fifo_max[1] > FIFO_BOUND)
        fail("capture FIFO above its bound");
      if (efficiency < real'(EFFICIENCY_BUDGET))
        fail($sformatf("efficiency %0.1f%% below the %0d%% of the memory budget", efficiency, EFFICIENCY_BUDGET));
      if (window_grants != 0 && (efficiency_grants - efficiency > 1.0 || efficiency - efficiency_grants > 1.0))
        fail("the two efficiency figures disagree");
    end
    if (test == "reset") begin
      $display("resets                    %0d in write, %0d in read, %0d in initialization, %0d other",
               resets_in_write, resets_in_read, resets_in_init, resets_other);
      if (resets_in_write == 0 || resets_in_read == 0 || resets_in_init == 0)
        fail("a reset position was not reached");
    end

    $display("sdram_ctrl_tb: %0d failures", failures);
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL %0d", failures);
    $finish;
  endtask

endmodule
