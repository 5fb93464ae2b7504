// ===========================================================================
// i2c_master.sv : open-drain I2C master for the sensor bus
// ===========================================================================

module i2c_master (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] cfg_low,
    input  logic [15:0] cfg_high,
    input  logic [31:0] cfg_timeout,

    input  logic        cmd_valid,
    input  logic [7:0]  cmd_data,
    input  logic        cmd_start,
    input  logic        cmd_stop,
    input  logic        cmd_write,
    input  logic        cmd_read,
    input  logic        cmd_nack,

    output logic        busy,
    output logic        nack,
    output logic        lost,
    output logic        timeout,
    output logic        rejected,
    output logic        owned,
    output logic [7:0]  rdata,

    input  logic        scl_in,
    input  logic        sda_in,
    output logic        scl_low,
    output logic        sda_low
);

    // The pins reach the logic three cycles late, so shorter phases would
    // act on the level left over from the previous phase.
    localparam logic [15:0] MIN_PHASE    = 16'd4;
    localparam int          CLEAR_PULSES = 9;

    typedef enum logic [2:0] { IDLE, FREE, LOW, RISE, HIGH } state_t;
    typedef enum logic [1:0] { BIT, START, STOP, CLEAR } kind_t;

    // ---------------------------------------------------------------------
    // Line inputs
    // ---------------------------------------------------------------------

    logic scl_seen, sda_seen;

    cdc_bit_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) u_lines (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({scl_in, sda_in}),
        .q     ({scl_seen, sda_seen})
    );

    // ---------------------------------------------------------------------
    // Phase lengths
    // ---------------------------------------------------------------------

    // A phase counts down from its length less one. I2C_TIMING comes from
    // the register file, which can be placed far from the master, so the
    // clamped lengths are registered first, and the loads and middle points
    // are computed from them a cycle later with one carry chain each. The
    // lengths follow I2C_TIMING while BUSY is clear and hold while it is
    // set, so a command runs with the timing of the cycle in which it was
    // accepted. The clamp to MIN_PHASE tests bits 15:2, which takes no carry
    // chain.
    logic [15:0] low_length, high_length;
    logic [16:0] low_load, high_load, condition_load;
    logic [16:0] low_middle, condition_middle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_length  <= MIN_PHASE;
            high_length <= MIN_PHASE;
        end else if (!busy) begin
            low_length  <= cfg_low[15:2]  == '0 ? MIN_PHASE : cfg_low;
            high_length <= cfg_high[15:2] == '0 ? MIN_PHASE : cfg_high;
        end
    end

    // The low phase's middle point, LOW - LOW / 2 + 1, is (LOW + 3) / 2
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_load         <= '0;
            high_load        <= '0;
            condition_load   <= '0;
            low_middle       <= '0;
            condition_middle <= '0;
        end else begin
            low_load         <= 17'(low_length) - 1'b1;
            high_load        <= 17'(high_length) - 1'b1;
            condition_load   <= {high_length, 1'b0} - 1'b1;
            low_middle       <= 17'((18'(low_length) + 18'd3) >> 1);
            condition_middle <= 17'(high_length) + 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    // Sequencer
    // ---------------------------------------------------------------------

    state_t      state;
    kind_t       kind;
    logic [16:0] remaining;
    logic        middle, last;
    logic [31:0] waited;
    logic        stuck;
    logic [3:0]  bit_index;
    logic [3:0]  pulses;
    logic [7:0]  shift;
    logic        want_byte, want_stop;
    logic        reading, answer_nack;

    // Level that the master gives SDA in the current bit, and whether a
    // low line in its high phase means that another driver won
    logic sda_value, checked, guard;

    always_comb begin
        sda_value = 1'b1;
        checked   = 1'b0;
        case (kind)
            BIT: begin
                if (bit_index == 4'd8)  sda_value = !reading || answer_nack;
                else if (!reading)      sda_value = shift[7];
                checked = !reading && bit_index != 4'd8 && shift[7];
            end
            START:   checked   = !sda_low;
            STOP:    sda_value = 1'b0;
            default: sda_value = 1'b1;
        endcase
    end

    // The high phase checks a registered copy of checked. The master pulls
    // SDA itself in the middle of a START, and a bus clear turns into a
    // START at the end of its high phase, so in those two cycles the copy
    // takes the value that checked will have a cycle later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)                                        guard <= 1'b0;
        else if (state == HIGH && middle && kind == START) guard <= 1'b0;
        else if (state == HIGH && last && kind == CLEAR)   guard <= !sda_low;
        else                                               guard <= checked;
    end

    wire accept = cmd_valid && !busy;

    // The command is copied on accept, with the status, and the sequencer
    // starts from the copy two cycles later, because the command comes from
    // the register file, which can sit far from the pins, and the phase
    // loads of the new timing are ready only then.
    logic accepted, launch, launch_start, launch_byte;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted     <= 1'b0;
            launch       <= 1'b0;
            launch_start <= 1'b0;
            launch_byte  <= 1'b0;
        end else begin
            accepted <= accept;
            launch   <= accepted;
            if (accept) begin
                launch_start <= cmd_start;
                launch_byte  <= cmd_write || cmd_read;
            end
        end
    end

    // Step at the end of a high phase, registered for either level of SDA
    // and indexed by it. Kind, command, bit and pulse counts hold still
    // through a high phase of at least four cycles, so the step registered
    // in the cycle before the last is the one that the last cycle needs,
    // and that cycle only picks it by the sampled level. The start, nack,
    // lost and timeout flags belong to one level each.
    kind_t      end_kind;
    logic [1:0] end_low, end_hold, end_release;
    logic       end_start, end_nack, end_lost, end_timeout;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_kind    <= BIT;
            end_low     <= '0;
            end_hold    <= '0;
            end_release <= '0;
            end_start   <= 1'b0;
            end_nack    <= 1'b0;
            end_lost    <= 1'b0;
            end_timeout <= 1'b0;
        end else begin
            end_kind    <= kind_t'(STOP);
            end_low     <= '0;
            end_hold    <= '0;
            end_release <= '0;
            end_start   <= 1'b0;
            end_nack    <= 1'b0;
            end_lost    <= 1'b0;
            end_timeout <= 1'b0;

            case (kind)
                START: begin
                    end_kind <= kind_t'(want_byte ? BIT : STOP);
                    end_low  <= {2{want_byte || want_stop}};
                    end_hold <= {2{!want_byte && !want_stop}};
                end

                STOP: begin
                    end_release <= 2'b11;
                    end_lost    <= 1'b1;
                end

                // SCL stays high into the START once SDA is free
                CLEAR: begin
                    end_kind       <= kind_t'(CLEAR);
                    end_start      <= 1'b1;
                    end_low[0]     <= pulses != 4'(CLEAR_PULSES);
                    end_release[0] <= pulses == 4'(CLEAR_PULSES);
                    end_timeout    <= pulses == 4'(CLEAR_PULSES);
                end

                default: begin
                    if (bit_index != 4'd8) begin
                        end_kind <= kind_t'(BIT);
                        end_low  <= 2'b11;
                    end else begin
                        end_nack <= !reading;
                        end_low  <= {want_stop && reading, want_stop};
                        end_hold <= {!want_stop || !reading, !want_stop};
                    end
                end
            endcase

            // Another driver on a checked bit
            if (checked) begin
                end_low[0]     <= 1'b0;
                end_hold[0]    <= 1'b0;
                end_release[0] <= 1'b1;
                end_lost       <= 1'b1;
            end
        end
    end

    // Decision at the end of a phase: another low phase, the end of the
    // command with SCL held, or a release of both lines
    logic  go_low, go_hold, go_free, go_start, go_release;
    logic  set_lost, set_timeout, set_nack;
    kind_t go_kind;

    always_comb begin
        go_low      = 1'b0;
        go_kind     = kind_t'(BIT);
        go_hold     = 1'b0;
        go_free     = 1'b0;
        go_start    = 1'b0;
        go_release  = 1'b0;
        set_lost    = 1'b0;
        set_timeout = 1'b0;
        set_nack    = 1'b0;

        case (state)
            IDLE: begin
                if (launch && launch_start && !owned) begin
                    go_free = 1'b1;
                end else if (launch) begin
                    go_low  = 1'b1;
                    go_kind = kind_t'(launch_start ? START : launch_byte ? BIT : STOP);
                end
            end

            FREE: begin
                if (last) begin
                    go_low  = !sda_seen;
                    go_kind = kind_t'(CLEAR);
                end
            end

            RISE: begin
                if (!scl_seen && stuck) begin
                    go_release  = 1'b1;
                    set_timeout = 1'b1;
                end
            end

            HIGH: begin
                if (last) begin
                    go_low      = end_low[sda_seen];
                    go_kind     = end_kind;
                    go_hold     = end_hold[sda_seen];
                    go_start    = end_start && sda_seen;
                    go_release  = end_release[sda_seen];
                    set_lost    = end_lost && !sda_seen;
                    set_timeout = end_timeout && !sda_seen;
                    set_nack    = end_nack && sda_seen;
                end else if (guard && !sda_seen) begin
                    go_release = 1'b1;
                    set_lost   = 1'b1;
                end
            end

            default: ;
        endcase
    end

    // Phase counter and the SCL wait. The counter reloads at the end of
    // every phase whatever comes next, which keeps the phase decision out
    // of its enable.
    wire        high_entry   = state == RISE && scl_seen;
    wire        load         = launch || last || high_entry;
    wire        long_high    = high_entry ? kind == START || kind == STOP : kind == CLEAR && sda_seen;
    wire [16:0] load_value   = high_entry && !long_high ? high_load :
                               long_high && state != IDLE ? condition_load : low_load;
    wire [16:0] middle_point = state == LOW ? low_middle : condition_middle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= '0;
            middle    <= 1'b0;
            last      <= 1'b0;
            waited    <= '0;
            stuck     <= 1'b0;
        end else begin
            if (load) begin
                remaining <= load_value;
                middle    <= 1'b0;
                last      <= 1'b0;
            end else if (state != IDLE) begin
                remaining <= remaining - 1'b1;
                middle    <= remaining == middle_point;
                last      <= remaining == 17'd1;
            end
            waited <= state == RISE ? waited + 1'b1 : '0;
            stuck  <= state == RISE && waited >= cfg_timeout;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            kind        <= BIT;
            bit_index   <= '0;
            pulses      <= '0;
            shift       <= '0;
            want_byte   <= 1'b0;
            want_stop   <= 1'b0;
            reading     <= 1'b0;
            answer_nack <= 1'b0;
            busy        <= 1'b0;
            nack        <= 1'b0;
            lost        <= 1'b0;
            timeout     <= 1'b0;
            rejected    <= 1'b0;
            owned       <= 1'b0;
            rdata       <= '0;
            scl_low     <= 1'b0;
            sda_low     <= 1'b0;
        end else begin

            // Command intake and status
            if (cmd_valid && busy) rejected <= 1'b1;
            if (accept) begin
                busy        <= 1'b1;
                nack        <= 1'b0;
                lost        <= 1'b0;
                timeout     <= 1'b0;
                rejected    <= 1'b0;
                want_byte   <= cmd_write || cmd_read;
                want_stop   <= cmd_stop;
                reading     <= cmd_read && !cmd_write;
                answer_nack <= cmd_nack;
                shift       <= cmd_data;
                bit_index   <= '0;
                pulses      <= '0;
            end
            if (set_lost)    lost    <= 1'b1;
            if (set_timeout) timeout <= 1'b1;
            if (set_nack)    nack    <= 1'b1;

            // Phase steps
            case (state)
                FREE: begin
                    if (last && sda_seen) state <= RISE;
                end

                LOW: begin
                    if (middle) sda_low <= !sda_value;
                    if (last) begin
                        state   <= RISE;
                        scl_low <= 1'b0;
                    end
                end

                RISE: begin
                    if (scl_seen) state <= HIGH;
                end

                HIGH: begin
                    if (middle && kind == START) sda_low <= 1'b1;
                    if (middle && kind == STOP)  sda_low <= 1'b0;
                    if (last && kind == START)   owned   <= 1'b1;
                    if (last && kind == BIT && bit_index != 4'd8) begin
                        if (reading) rdata <= {rdata[6:0], sda_seen};
                        shift     <= {shift[6:0], 1'b1};
                        bit_index <= bit_index + 1'b1;
                    end
                end

                default: ;
            endcase

            // Next phase
            if (go_free) begin
                state <= FREE;
                kind  <= START;
            end
            if (go_start) kind <= START;
            if (go_low) begin
                state   <= LOW;
                kind    <= go_kind;
                scl_low <= 1'b1;
                if (go_kind == CLEAR) pulses <= pulses + 1'b1;
            end
            if (go_hold) begin
                state   <= IDLE;
                busy    <= 1'b0;
                owned   <= 1'b1;
                scl_low <= 1'b1;
            end
            if (go_release) begin
                state   <= IDLE;
                busy    <= 1'b0;
                owned   <= 1'b0;
                scl_low <= 1'b0;
                sda_low <= 1'b0;
            end
        end
    end

endmodule
