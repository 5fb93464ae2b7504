// ===========================================================================
// sdram_model.sv : SDR SDRAM behavioural model with timing checks
// ===========================================================================

module sdram_model #(
  parameter int POWERUP_CYCLES = 25000,
  parameter int INIT_REFRESHES = 2,
  parameter int TABLE_BITS     = 18,
  parameter bit VERBOSE        = 1'b0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  input  logic        dq_in_driven,
  output logic [31:0] dq_out,
  output logic        dq_out_driven,

  // A refresh lapse or an undriven write word is tolerated while this is
  // high, and a lapse then forgets every stored word.
  input  logic        lapse_allowed,
  input  logic        clear,
  output logic [15:0] fired,
  output int          errors
);

  // -------------------------------------------------------------------------
  // Device figures in clock cycles
  // -------------------------------------------------------------------------

  localparam int T_RCD  = 3;
  localparam int T_RP   = 3;
  localparam int T_RAS  = 6;
  localparam int T_RC   = 8;
  localparam int T_WR   = 2;
  localparam int T_RFC  = 8;
  localparam int T_MRD  = 2;
  localparam int T_REFI = 976;

  localparam int NEVER = -1000000;
  localparam int RING  = 1024;

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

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

  function automatic string check_name(input int check);
    case (check)
      CHECK_TRCD:       return "tRCD";
      CHECK_TRP:        return "tRP";
      CHECK_TRAS:       return "tRAS";
      CHECK_TRC:        return "tRC";
      CHECK_TWR:        return "tWR";
      CHECK_TRFC:       return "tRFC";
      CHECK_TMRD:       return "tMRD";
      CHECK_POWERUP:    return "power-up wait";
      CHECK_INIT:       return "initialization";
      CHECK_REFRESH:    return "refresh interval";
      CHECK_BANK:       return "bank state";
      CHECK_BURST:      return "burst";
      CHECK_MODE:       return "mode register";
      CHECK_WRITE_DATA: return "write data";
      CHECK_CONTENTION: return "DQ contention";
      default:          return "pins";
    endcase
  endfunction

  int cycle = 0;

  initial begin
    fired  = '0;
    errors = 0;
  end

  task automatic flag(input int check, input string message);
    errors       = errors + 1;
    fired[check] = 1'b1;
    $display("sdram_model: ERROR %s at cycle %0d: %s", check_name(check), cycle, message);
  endtask

  // -------------------------------------------------------------------------
  // Storage
  // -------------------------------------------------------------------------

  // Words are keyed by {bank, row, column}. Icarus has no associative
  // arrays, so there the words go into an open-addressed table instead.
`ifdef __ICARUS__
  localparam int TABLE = 1 << TABLE_BITS;

  int          table_key  [TABLE];
  logic [31:0] table_word [TABLE];
  int          table_used = 0;

  task automatic forget_all;
    for (int i = 0; i < TABLE; i++)
      table_key[i] = -1;
    table_used = 0;
  endtask

  initial forget_all();

  function automatic int slot_of(input int key);
    int slot;
    slot = (key ^ (key >> 7) ^ (key >> 15)) & (TABLE - 1);
    while (table_key[slot] != -1 && table_key[slot] != key)
      slot = (slot + 1) & (TABLE - 1);
    return slot;
  endfunction

  function automatic logic stored(input int key);
    return table_key[slot_of(key)] == key;
  endfunction

  function automatic logic [31:0] load(input int key);
    int slot;
    slot = slot_of(key);
    return (table_key[slot] == key) ? table_word[slot] : 32'bx;
  endfunction

  task automatic store(input int key, input logic [31:0] word);
    int slot;
    slot = slot_of(key);
    if (table_key[slot] != key) begin
      if (table_used >= TABLE - 1)
        $fatal(1, "sdram_model: word table full, raise TABLE_BITS");
      table_key[slot] = key;
      table_used      = table_used + 1;
    end
    table_word[slot] = word;
  endtask
`else
  logic [31:0] words [int];

  task automatic forget_all;
    words.delete();
  endtask

  function automatic logic stored(input int key);
    return words.exists(key) != 0;
  endfunction

  function automatic logic [31:0] load(input int key);
    return words.exists(key) ? words[key] : 32'bx;
  endfunction

  task automatic store(input int key, input logic [31:0] word);
    words[key] = word;
  endtask
`endif

  function automatic int key_of(input logic [1:0] bank, input logic [12:0] row,
                                input logic [8:0] column);
    return int'({bank, row, column});
  endfunction

  // Stored words, for testbench checks
  function automatic logic known(input logic [1:0] bank, input logic [12:0] row,
                                 input logic [8:0] column);
    return stored(key_of(bank, row, column));
  endfunction

  function automatic logic [31:0] peek(input logic [1:0] bank, input logic [12:0] row,
                                       input logic [8:0] column);
    return load(key_of(bank, row, column));
  endfunction

  // -------------------------------------------------------------------------
  // Device state
  // -------------------------------------------------------------------------

  // Banks
  logic        bank_open    [4];
  logic [12:0] bank_row     [4];
  int          t_activate   [4];
  int          t_ready      [4];
  int          t_write_end  [4];
  logic        ap_pending   [4];
  int          ap_start     [4];

  // Initialization and refresh
  logic        precharged_all  = 1'b0;
  logic        mode_set        = 1'b0;
  logic        initialized     = 1'b0;
  int          init_refreshes  = 0;
  int          t_refresh       = NEVER;
  int          t_mode          = NEVER;
  logic        refresh_armed   = 1'b0;
  logic        refresh_late    = 1'b0;

  // Mode register
  int          burst_length    = 8;
  logic        interleaved     = 1'b0;
  int          cas_latency     = 3;
  logic        single_write    = 1'b0;

  // Burst in progress, reads and writes alike
  int          burst_start     = NEVER;
  int          burst_end       = NEVER;
  logic        burst_write     = 1'b0;
  logic [1:0]  burst_bank      = '0;
  logic [12:0] burst_row       = '0;
  logic [8:0]  burst_column    = '0;

  // Read words by the edge that samples them
  logic        out_valid [RING];
  int          out_key   [RING];

  logic [3:0]  dqm_previous = 4'hF;

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_open[b]   = 1'b0;
      bank_row[b]    = '0;
      t_activate[b]  = NEVER;
      t_ready[b]     = NEVER;
      t_write_end[b] = NEVER;
      ap_pending[b]  = 1'b0;
      ap_start[b]    = NEVER;
    end
    for (int i = 0; i < RING; i++) begin
      out_valid[i] = 1'b0;
      out_key[i]   = 0;
    end
    dq_out        = 'x;
    dq_out_driven = 1'b0;
  end

  // Column of word i of a burst
  function automatic logic [8:0] burst_word(input logic [8:0] column, input int length,
                                            input int index);
    logic [8:0] mask;
    mask = 9'(length - 1);
    if (interleaved)
      return (column & ~mask) | ((column ^ 9'(index)) & mask);
    return (column & ~mask) | ((column + 9'(index)) & mask);
  endfunction

  // -------------------------------------------------------------------------
  // Command handlers
  // -------------------------------------------------------------------------

  task automatic close_bank(input int bank, input int start);
    bank_open[bank]  = 1'b0;
    ap_pending[bank] = 1'b0;
    t_ready[bank]    = start + T_RP;
  endtask

  task automatic check_idle(input int bank, input string command);
    if (bank_open[bank] || ap_pending[bank])
      flag(CHECK_BANK, $sformatf("%s with bank %0d open", command, bank));
    else if (cycle < t_ready[bank])
      flag(CHECK_TRP, $sformatf("%s %0d cycles after the precharge of bank %0d",
                                command, cycle - t_ready[bank] + T_RP, bank));
  endtask

  task automatic do_active(input int bank, input logic [12:0] row);
    if (!initialized)
      flag(CHECK_INIT, "ACTIVE before initialization");
    if (bank_open[bank] || ap_pending[bank]) begin
      flag(CHECK_BANK, $sformatf("ACTIVE to open bank %0d", bank));
      return;
    end
    if (cycle < t_ready[bank])
      flag(CHECK_TRP, $sformatf("ACTIVE %0d cycles after the precharge of bank %0d",
                                cycle - t_ready[bank] + T_RP, bank));
    if (cycle - t_activate[bank] < T_RC)
      flag(CHECK_TRC, $sformatf("ACTIVE %0d cycles after the last ACTIVE of bank %0d",
                                cycle - t_activate[bank], bank));
    bank_open[bank]   = 1'b1;
    bank_row[bank]    = row;
    t_activate[bank]  = cycle;
    t_write_end[bank] = NEVER;
  endtask

  task automatic do_precharge(input int bank);
    if (ap_pending[bank]) begin
      flag(CHECK_BANK, $sformatf("PRECHARGE to bank %0d in auto-precharge", bank));
      return;
    end
    if (!bank_open[bank])
      return;
    if (cycle - t_activate[bank] < T_RAS)
      flag(CHECK_TRAS, $sformatf("PRECHARGE %0d cycles after ACTIVE of bank %0d",
                                 cycle - t_activate[bank], bank));
    if (cycle - t_write_end[bank] < T_WR)
      flag(CHECK_TWR, $sformatf("PRECHARGE %0d cycles after the last write word of bank %0d",
                                cycle - t_write_end[bank], bank));
    if (!burst_write && cycle < burst_end && int'(burst_bank) == bank)
      flag(CHECK_BURST, $sformatf("PRECHARGE cuts a read burst of bank %0d", bank));
    close_bank(bank, cycle);
  endtask

  task automatic do_column(input logic write, input int bank, input logic [8:0] column,
                           input logic auto_precharge);
    int length;
    string command;
    command = write ? "WRITE" : "READ";
    if (!initialized)
      flag(CHECK_INIT, $sformatf("%s before initialization", command));
    if (!bank_open[bank] || ap_pending[bank]) begin
      flag(CHECK_BANK, $sformatf("%s to bank %0d, which is not open", command, bank));
      return;
    end
    if (cycle - t_activate[bank] < T_RCD)
      flag(CHECK_TRCD, $sformatf("%s %0d cycles after ACTIVE of bank %0d",
                                 command, cycle - t_activate[bank], bank));
    if (cycle < burst_end)
      flag(CHECK_BURST, $sformatf("%s interrupts the burst of cycle %0d", command, burst_start));
    length = (write && single_write) ? 1 : burst_length;
    if (auto_precharge && length > 8)
      flag(CHECK_BURST, "auto-precharge with a full-page burst");

    // Cut the remaining read words of an earlier burst
    if (!write)
      for (int i = cas_latency; i < RING; i++)
        out_valid[(cycle + i) % RING] = 1'b0;

    burst_start  = cycle;
    burst_end    = cycle + length;
    burst_write  = write;
    burst_bank   = 2'(bank);
    burst_row    = bank_row[bank];
    burst_column = column;

    if (write) begin
      t_write_end[bank] = cycle + length - 1;
      if (auto_precharge) begin
        ap_pending[bank] = 1'b1;
        ap_start[bank]   = cycle + length - 1 + T_WR;
      end
    end else begin
      for (int i = 0; i < length; i++) begin
        out_valid[(cycle + cas_latency + i) % RING] = 1'b1;
        out_key[(cycle + cas_latency + i) % RING] =
          key_of(2'(bank), bank_row[bank], burst_word(column, length, i));
      end
      if (auto_precharge) begin
        ap_pending[bank] = 1'b1;
        ap_start[bank]   = cycle + length;
      end
    end
  endtask

  task automatic do_refresh;
    if (!precharged_all)
      flag(CHECK_INIT, "AUTO REFRESH before PRECHARGE ALL");
    for (int b = 0; b < 4; b++)
      check_idle(b, "AUTO REFRESH");
    t_refresh      = cycle;
    init_refreshes = init_refreshes + 1;
    refresh_late   = 1'b0;
    if (!initialized && mode_set && init_refreshes >= INIT_REFRESHES)
      initialized = 1'b1;
    if (initialized)
      refresh_armed = 1'b1;
  endtask

  task automatic do_mode(input logic [12:0] word);
    if (!precharged_all)
      flag(CHECK_INIT, "LOAD MODE REGISTER before PRECHARGE ALL");
    for (int b = 0; b < 4; b++)
      check_idle(b, "LOAD MODE REGISTER");
    case (word[2:0])
      3'd0: burst_length = 1;
      3'd1: burst_length = 2;
      3'd2: burst_length = 4;
      3'd3: burst_length = 8;
      3'd7: burst_length = 512;
      default: flag(CHECK_MODE, $sformatf("reserved burst length code %0d", word[2:0]));
    endcase
    interleaved = word[3];
    if (interleaved && word[2:0] == 3'd7)
      flag(CHECK_MODE, "interleaved full-page burst");
    if (word[6:4] == 3'd2 || word[6:4] == 3'd3)
      cas_latency = int'(word[6:4]);
    else
      flag(CHECK_MODE, $sformatf("unsupported CAS latency code %0d", word[6:4]));
    if (word[8:7] != 2'b00)
      flag(CHECK_MODE, "operating mode other than standard");
    single_write = word[9];
    t_mode       = cycle;
    mode_set     = 1'b1;
    if (!initialized && precharged_all && init_refreshes >= INIT_REFRESHES) begin
      initialized   = 1'b1;
      refresh_armed = 1'b1;
      refresh_late  = 1'b0;
    end
    if (VERBOSE)
      $display("sdram_model: mode 0x%03h at cycle %0d", word, cycle);
  endtask

  task automatic do_terminate;
    if (cycle < burst_end) begin
      burst_end = cycle;
      if (!burst_write)
        for (int i = cas_latency; i < RING; i++)
          out_valid[(cycle + i) % RING] = 1'b0;
    end
  endtask

  // -------------------------------------------------------------------------
  // Clock edge
  // -------------------------------------------------------------------------

  always @(posedge clk) begin : edge_work
    logic       command;
    logic [2:0] code;
    int         index;
    int         key;
    logic [31:0] word;
    logic [31:0] old;

    if (clear)
      fired = '0;

    // Pins
    if (cke !== 1'b1)
      flag(CHECK_PINS, "CKE not high");
    if (cs_n === 1'bx ||
        (cs_n === 1'b0 && ((^{ras_n, cas_n, we_n}) === 1'bx)))
      flag(CHECK_PINS, "unknown command pins");
    if (dq_out_driven && dq_in_driven)
      flag(CHECK_CONTENTION, "controller drives DQ during read data");

    // Auto-precharges that start now
    for (int b = 0; b < 4; b++)
      if (ap_pending[b] && cycle >= ap_start[b]) begin
        if (ap_start[b] - t_activate[b] < T_RAS)
          flag(CHECK_TRAS, $sformatf("auto-precharge %0d cycles after ACTIVE of bank %0d",
                                     ap_start[b] - t_activate[b], b));
        close_bank(b, ap_start[b]);
      end

    // Command
    command = (cs_n === 1'b0) && !((^{ras_n, cas_n, we_n}) === 1'bx) && ({ras_n, cas_n, we_n} != 3'b111);
    code    = {ras_n, cas_n, we_n};
    if (command) begin
      if (cycle < POWERUP_CYCLES)
        flag(CHECK_POWERUP, $sformatf("command %03b before the power-up wait of %0d cycles",
                                      code, POWERUP_CYCLES));
      if (cycle - t_refresh < T_RFC)
        flag(CHECK_TRFC, $sformatf("command %03b %0d cycles after AUTO REFRESH",
                                   code, cycle - t_refresh));
      if (cycle - t_mode < T_MRD)
        flag(CHECK_TMRD, $sformatf("command %03b %0d cycles after LOAD MODE REGISTER",
                                   code, cycle - t_mode));
      case (code)
        3'b011: do_active(int'(ba), a);
        3'b101: do_column(1'b0, int'(ba), a[8:0], a[10]);
        3'b100: do_column(1'b1, int'(ba), a[8:0], a[10]);
        3'b110: do_terminate();
        3'b010: begin
          if (a[10]) begin
            for (int b = 0; b < 4; b++)
              do_precharge(b);
            if (cycle >= POWERUP_CYCLES)
              precharged_all = 1'b1;
          end else begin
            do_precharge(int'(ba));
          end
        end
        3'b001: do_refresh();
        default: do_mode(a);
      endcase
    end

    // Write word
    if (burst_write && cycle >= burst_start && cycle < burst_end) begin
      index = cycle - burst_start;
      key   = key_of(burst_bank, burst_row,
                     burst_word(burst_column, burst_end - burst_start, index));
      if (!dq_in_driven && !lapse_allowed)
        flag(CHECK_WRITE_DATA, $sformatf("write word %0d not driven", index));
      old  = load(key);
      word = dq_in_driven ? dq_in : 32'bx;
      for (int i = 0; i < 4; i++)
        if (dqm[i])
          word[8*i +: 8] = old[8*i +: 8];
      store(key, word);
    end

    // Refresh interval
    if (refresh_armed && !refresh_late && cycle - t_refresh > T_REFI) begin
      refresh_late = 1'b1;
      if (lapse_allowed) begin
        refresh_armed = 1'b0;
        forget_all();
        if (VERBOSE)
          $display("sdram_model: refresh lapse at cycle %0d, contents forgotten", cycle);
      end else begin
        flag(CHECK_REFRESH, $sformatf("no AUTO REFRESH for %0d cycles", cycle - t_refresh));
      end
    end

    // Read word for the next edge, masked by DQM of the edge before this one
    index = (cycle + 1) % RING;
    if (out_valid[index]) begin
      word = load(out_key[index]);
      for (int i = 0; i < 4; i++)
        if (dqm_previous[i])
          word[8*i +: 8] = 8'bx;
      dq_out        <= word;
      dq_out_driven <= dqm_previous != 4'hF;
      out_valid[index] = 1'b0;
    end else begin
      dq_out        <= 'x;
      dq_out_driven <= 1'b0;
    end

    dqm_previous = dqm;
    cycle        = cycle + 1;
  end

endmodule
