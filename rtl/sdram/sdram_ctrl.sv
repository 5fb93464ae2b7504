// ===========================================================================
// sdram_ctrl.sv : SDR SDRAM controller, one 32-word burst per grant
// ===========================================================================

module sdram_ctrl #(
  parameter  int READ_LATENCY     = 4,
  parameter  int POWERUP_CYCLES   = 25000,
  parameter  int REFRESH_INTERVAL = 900,
  localparam int CLIENTS          = 5
) (
  input  logic                     clk_sys,
  input  logic                     sys_rst_n,

  // clk_sdram_phase in reset, synchronized to clk_sys
  input  logic                     phase_hold,

  // Clients: capture left, capture right, replay, trace, host
  input  logic [CLIENTS-1:0]       req_valid,
  output logic [CLIENTS-1:0]       req_ready,
  input  logic [CLIENTS-1:0]       req_write,
  input  logic [CLIENTS-1:0][18:0] req_addr,
  output logic [CLIENTS-1:0]       wr_pop,
  input  logic [CLIENTS-1:0][31:0] wr_data,
  output logic [CLIENTS-1:0]       rd_valid,
  output logic [CLIENTS-1:0][31:0] rd_data,

  // Pads
  output logic                     sdram_cke,
  output logic                     sdram_cs_n,
  output logic                     sdram_ras_n,
  output logic                     sdram_cas_n,
  output logic                     sdram_we_n,
  output logic [1:0]               sdram_ba,
  output logic [12:0]              sdram_a,
  output logic [3:0]               sdram_dqm,
  output logic [31:0]              sdram_dq_out,
  output logic                     sdram_dq_oe,
  input  logic [31:0]              sdram_dq_in,

  // Status
  output logic                     init_done,
  output logic [CLIENTS-1:0]       stat_grant,
  output logic                     stat_busy,
  output logic                     stat_data,
  output logic                     stat_refresh,
  output logic [15:0]              stat_wait
);

  function automatic int at_least(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // ---------------------------------------------------------------------------
  // Device figures in clk_sys cycles
  // ---------------------------------------------------------------------------

  localparam int T_RCD          = 3;
  localparam int T_RP           = 3;
  localparam int T_RAS          = 6;
  localparam int T_RC           = 8;
  localparam int T_WR           = 2;
  localparam int T_RFC          = 8;
  localparam int T_MRD          = 2;
  localparam int INIT_REFRESHES = 8;

  // Burst length 8, sequential, CAS latency 3, burst write
  localparam logic [12:0] MODE_WORD = 13'h033;

  // ---------------------------------------------------------------------------
  // Grant schedule, in cycles from ACTIVE
  // ---------------------------------------------------------------------------

  localparam int BURST_WORDS = 32;
  localparam int BURST_STEP  = 8;
  localparam int LAST_COLUMN = T_RCD + BURST_WORDS - BURST_STEP;
  localparam int LAST_WORD   = T_RCD + BURST_WORDS - 1;

  localparam int READ_SPAN  = at_least(at_least(LAST_COLUMN + BURST_STEP + T_RP, T_RC), T_RAS + T_RP);
  localparam int WRITE_SPAN = at_least(at_least(LAST_WORD + T_WR + T_RP, T_RC), T_RAS + T_RP);

  // Commands as {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  localparam int WAIT_BITS    = $clog2(POWERUP_CYCLES + 1);
  localparam int REFRESH_BITS = $clog2(REFRESH_INTERVAL);
  localparam int OWED_BITS    = 10;

  typedef enum logic [1:0] {INIT, IDLE, TAKE, RUN} state_t;

  state_t                   state;
  logic [WAIT_BITS-1:0]     wait_count;
  logic [3:0]               init_step;
  logic [5:0]               beat;
  logic [5:0]               last_beat;
  logic                     grant_refresh;
  logic                     grant_write;
  logic [CLIENTS-1:0]       grant;
  logic [3:0]               grant_column;
  logic [3:0]               command;
  logic [1:0]               bank;
  logic [12:0]              address;
  logic                     mask;
  logic [31:0]              dq_word;
  logic                     dq_drive;

  logic [REFRESH_BITS-1:0]  refresh_count;
  logic [OWED_BITS-1:0]     refresh_owed;
  logic [OWED_BITS-1:0]     owed_next;
  logic                     refresh_tick;
  logic                     refresh_due;
  logic                     take_refresh;
  logic                     hold;
  logic                     take_client;
  logic [CLIENTS-1:0]       winner;

  logic [18:0]              selected_addr;
  logic                     selected_write;
  logic [31:0]              selected_wr_data;

  logic [5:0]               ahead;
  logic [4:0]               ahead_word;
  logic                     slot_data;
  logic                     slot_pop;
  logic                     slot_column;
  logic [1:0]               slot_group;

  logic [READ_LATENCY+1:0][CLIENTS-1:0] read_pipe;
  logic [31:0]              dq_capture;
  logic [31:0]              read_word;
  logic [CLIENTS-1:0][15:0] wait_count_client;
  logic [15:0]              granted_wait;

  // ---------------------------------------------------------------------------
  // Arbiter and refresh timer
  // ---------------------------------------------------------------------------

  // Requests reach the arbiter through a register, which takes the
  // clients' request logic out of the cycle of the decision, and the
  // arbiter registers its pick once more. A request is seen two cycles
  // after it rises. The granted one is cleared with req_ready, and the
  // next decision comes only after TAKE and RUN.
  logic [CLIENTS-1:0] request_seen;

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) request_seen <= '0;
    else            request_seen <= req_valid & ~req_ready;
  end

  sdram_arbiter #(
    .CLIENTS      (CLIENTS)
  ) arbiter (
    .clk_sys      (clk_sys),
    .sys_rst_n    (sys_rst_n),
    .decide       (state == IDLE && !hold),
    .refresh_due  (refresh_due),
    .request      (request_seen),
    .take_refresh (take_refresh),
    .take_client  (take_client),
    .winner       (winner)
  );

  // The hold arrives from a synchronizer in the subsystem top and is
  // registered here once more, because its route would otherwise join the
  // arbiter decision in the same cycle.
  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) hold <= 1'b0;
    else            hold <= phase_hold;
  end

  // Free-running after init, so the mean interval never drifts with load.
  // Refreshes that fall due during a phase hold are owed and issued back to
  // back once it ends, which keeps every row within the refresh period for
  // holds shorter than 5.0 ms.
  assign refresh_tick = state != INIT && refresh_count == '0;

  always_comb begin
    owed_next = refresh_owed;
    if (refresh_tick && !take_refresh && refresh_owed != '1) owed_next = refresh_owed + 1'b1;
    else if (take_refresh && !refresh_tick)                   owed_next = refresh_owed - 1'b1;
  end

  // refresh_due equals owed_next != 0, derived from the registered count so
  // that take_refresh reaches it through one gate rather than the adder.
  wire owed_many = |refresh_owed[OWED_BITS-1:1];

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      refresh_count <= REFRESH_BITS'(REFRESH_INTERVAL - 1);
      refresh_owed  <= '0;
      refresh_due   <= 1'b0;
    end else begin
      if (refresh_tick) begin
        refresh_count <= REFRESH_BITS'(REFRESH_INTERVAL - 1);
      end else if (state != INIT) begin
        refresh_count <= refresh_count - 1'b1;
      end
      refresh_owed <= owed_next;
      refresh_due  <= refresh_tick || owed_many || (refresh_due && !take_refresh);
    end
  end

  // ---------------------------------------------------------------------------
  // Granted client
  // ---------------------------------------------------------------------------

  always_comb begin
    selected_addr    = '0;
    selected_write   = 1'b0;
    selected_wr_data = '0;
    for (int i = 0; i < CLIENTS; i++) begin
      if (grant[i]) begin
        selected_addr    |= req_addr[i];
        selected_write   |= req_write[i];
        selected_wr_data |= wr_data[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Burst slots, decoded a cycle early
  // ---------------------------------------------------------------------------

  // The slot flags describe the cycle after the current one, so they are
  // registered from beat + 2. This keeps the beat adder and its compares off
  // the paths into the command and data registers.
  assign ahead      = beat + 6'd2;
  assign ahead_word = 5'(ahead - 6'(T_RCD));

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      slot_data   <= 1'b0;
      slot_pop    <= 1'b0;
      slot_column <= 1'b0;
      slot_group  <= '0;
    end else if (state == RUN && !grant_refresh) begin
      slot_data   <= ahead >= 6'(T_RCD) && ahead <= 6'(LAST_WORD);
      slot_pop    <= ahead >= 6'(T_RCD - 1) && ahead <= 6'(LAST_WORD - 1);
      slot_column <= ahead >= 6'(T_RCD) && ahead <= 6'(LAST_WORD) && ahead_word[2:0] == 3'd0;
      slot_group  <= ahead_word[4:3];
    end else begin
      slot_data   <= 1'b0;
      slot_pop    <= 1'b0;
      slot_column <= 1'b0;
      slot_group  <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer and command registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      state         <= INIT;
      wait_count    <= WAIT_BITS'(POWERUP_CYCLES - 1);
      init_step     <= '0;
      init_done     <= 1'b0;
      beat          <= '0;
      last_beat     <= '0;
      grant_refresh <= 1'b0;
      grant_write   <= 1'b0;
      grant         <= '0;
      grant_column  <= '0;
      req_ready     <= '0;
      command       <= CMD_INHIBIT;
      bank          <= '0;
      address       <= '0;
      mask          <= 1'b1;
    end else begin
      command   <= CMD_NOP;
      req_ready <= '0;

      case (state)

        // Power-up wait, precharge all, refreshes, mode register. A phase
        // hold starts the sequence again from the wait.
        INIT: begin
          if (hold) begin
            wait_count <= WAIT_BITS'(POWERUP_CYCLES - 1);
            init_step  <= '0;
          end else if (wait_count != '0) begin
            wait_count <= wait_count - 1'b1;
          end else begin
            init_step <= init_step + 1'b1;
            if (init_step == 4'd0) begin
              command     <= CMD_PRECHARGE;
              address[10] <= 1'b1;
              wait_count  <= WAIT_BITS'(T_RP - 1);
            end else if (init_step <= 4'(INIT_REFRESHES)) begin
              command    <= CMD_REFRESH;
              wait_count <= WAIT_BITS'(T_RFC - 1);
            end else if (init_step == 4'(INIT_REFRESHES + 1)) begin
              command    <= CMD_MODE;
              bank       <= '0;
              address    <= MODE_WORD;
              wait_count <= WAIT_BITS'(T_MRD - 1);
            end else begin
              state     <= IDLE;
              init_done <= 1'b1;
              mask      <= 1'b0;
            end
          end
        end

        IDLE: begin
          if (take_refresh) begin
            state         <= TAKE;
            grant_refresh <= 1'b1;
            grant         <= '0;
          end else if (take_client) begin
            state         <= TAKE;
            grant_refresh <= 1'b0;
            grant         <= winner;
            req_ready     <= winner;
          end
        end

        // Request handshake completes on this edge
        TAKE: begin
          state <= RUN;
          beat  <= '0;
          if (grant_refresh) begin
            command   <= CMD_REFRESH;
            last_beat <= 6'(T_RFC - 3);
          end else begin
            command      <= CMD_ACTIVE;
            bank         <= selected_addr[5:4];
            address      <= selected_addr[18:6];
            grant_write  <= selected_write;
            grant_column <= selected_addr[3:0];
            last_beat    <= selected_write ? 6'(WRITE_SPAN - 3) : 6'(READ_SPAN - 3);
          end
        end

        // Four column commands, the last with auto-precharge
        RUN: begin
          beat <= beat + 1'b1;
          if (beat == last_beat) state <= IDLE;
          if (slot_column) begin
            command <= grant_write ? CMD_WRITE : CMD_READ;
            address <= {2'b00, slot_group == 2'b11, 1'b0, grant_column, slot_group, 3'b000};
          end
        end

      endcase
    end
  end

  // No power-down, self refresh or clock suspend is used
  assign sdram_cke = 1'b1;

  // ---------------------------------------------------------------------------
  // Write data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      wr_pop       <= '0;
      dq_drive     <= 1'b0;
      dq_word      <= '0;
    end else begin
      wr_pop   <= (slot_pop && grant_write) ? grant : '0;
      dq_drive <= slot_data && grant_write;
      if (|wr_pop) dq_word <= selected_wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Pad registers
  // ---------------------------------------------------------------------------

  // Every pad register is a plain copy of a fabric register, without a clock
  // enable or logic in front. The pads sit at the device edge, far from the
  // sequencer and the clients, and the copy leaves the whole cycle to the
  // route. Everything on the pads is one cycle later than in the sequencer.
  //
  // The pads take their reset from a kept leaf that is held high, so that it
  // drives their reset pins without an inverter and is placed near them. It
  // releases one cycle after sys_rst_n, when the pads still copy the reset
  // values of their fabric registers, which equal their own.
  logic pad_held;

  (* keep *) always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) pad_held <= 1'b1;
    else            pad_held <= 1'b0;
  end

  wire pad_rst_n = !pad_held;

  always_ff @(posedge clk_sys or negedge pad_rst_n) begin
    if (!pad_rst_n) begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= CMD_INHIBIT;
      sdram_ba     <= '0;
      sdram_a      <= '0;
      sdram_dqm    <= '1;
      sdram_dq_oe  <= 1'b0;
      sdram_dq_out <= '0;
    end else begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command;
      sdram_ba     <= bank;
      sdram_a      <= address;
      sdram_dqm    <= {4{mask}};
      sdram_dq_oe  <= dq_drive;
      sdram_dq_out <= dq_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      read_pipe <= '0;
      rd_valid  <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY:0], (slot_data && !grant_write) ? grant : CLIENTS'(0)};
      rd_valid  <= read_pipe[READ_LATENCY+1];
    end
  end

  // Capture register first, so it can sit in the input cell
  always_ff @(posedge clk_sys) begin
    dq_capture <= sdram_dq_in;
    read_word  <= dq_capture;
  end

  assign rd_data = {CLIENTS{read_word}};

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------

  // Wait of each pending request, saturating
  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      wait_count_client <= '0;
    end else begin
      for (int i = 0; i < CLIENTS; i++) begin
        if (!req_valid[i] || req_ready[i]) begin
          wait_count_client[i] <= '0;
        end else if (wait_count_client[i] != '1) begin
          wait_count_client[i] <= wait_count_client[i] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    granted_wait = '0;
    for (int i = 0; i < CLIENTS; i++) begin
      if (grant[i]) granted_wait |= wait_count_client[i];
    end
  end

  // The grant, data and refresh strobes take one register more, which puts
  // them in the pad cycle of their event. stat_wait holds until the next
  // grant, so it is still valid with them.
  logic [CLIENTS-1:0] granted;
  logic               data_slot;
  logic               refreshing;

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      granted      <= '0;
      data_slot    <= 1'b0;
      refreshing   <= 1'b0;
      stat_grant   <= '0;
      stat_busy    <= 1'b0;
      stat_data    <= 1'b0;
      stat_refresh <= 1'b0;
      stat_wait    <= '0;
    end else begin
      granted      <= req_ready;
      data_slot    <= slot_data;
      refreshing   <= (state == TAKE) && grant_refresh;
      stat_grant   <= granted;
      stat_busy    <= (state == TAKE) || (state == RUN) ||
                      ((state == IDLE) && (refresh_due || (|req_valid)));
      stat_data    <= data_slot;
      stat_refresh <= refreshing;
      if (state == TAKE && !grant_refresh) stat_wait <= granted_wait;
    end
  end

endmodule
