// ===========================================================================
// regs_sys.sv : clk_sys register file
// ===========================================================================

module regs_sys
    import host_pkg::reg_req_t, host_pkg::reg_rsp_t, host_pkg::OFFSET_BITS;
#(
    parameter int TRACE_RING_WORDS = 15_204_352
) (
    input  logic        clk,
    input  logic        rst_n,
    input  reg_req_t    bus_req,
    output reg_rsp_t    bus_rsp,

    // Trigger generator
    output logic [31:0] cfg_trigger_period,
    output logic [31:0] cfg_latency_limit,
    output logic        cfg_trigger_enable,
    output logic [31:0] cfg_trigger_preset,
    output logic        cmd_trigger_preset,
    input  logic [31:0] trigger_count,

    // Watchdog, slot table and replay
    input  logic        sensor_lost_l,
    input  logic        sensor_lost_r,
    input  logic        evt_frame_l,
    input  logic        evt_frame_r,
    input  logic        evt_drop_l,
    input  logic        evt_drop_r,
    input  logic        evt_untagged_l,
    input  logic        evt_untagged_r,
    input  logic        evt_loss_l,
    input  logic        evt_loss_r,
    input  logic        evt_unpaired_l,
    input  logic        evt_unpaired_r,
    input  logic        evt_pair_replayed,
    input  logic        evt_pair_passed,

    // Status packet fields
    output logic [7:0]  status_sticky,
    output logic [31:0] status_losses_l,
    output logic [31:0] status_losses_r,
    output logic [31:0] status_drops_l,
    output logic [31:0] status_drops_r,
    output logic [31:0] status_untagged_l,
    output logic [31:0] status_untagged_r,
    output logic [31:0] status_pairs_passed,

    // SDRAM arbiter
    input  logic        sdram_busy,
    input  logic        sdram_data,
    input  logic        sdram_refresh,
    input  logic [4:0]  sdram_grant,
    input  logic [15:0] sdram_wait,

    // I2C master
    output logic [15:0] cfg_i2c_low,
    output logic [15:0] cfg_i2c_high,
    output logic [31:0] cfg_i2c_timeout,
    output logic        i2c_cmd_valid,
    output logic [7:0]  i2c_cmd_data,
    output logic        i2c_cmd_start,
    output logic        i2c_cmd_stop,
    output logic        i2c_cmd_write,
    output logic        i2c_cmd_read,
    output logic        i2c_cmd_nack,
    input  logic        i2c_busy,
    input  logic        i2c_nack,
    input  logic        i2c_lost,
    input  logic        i2c_timeout,
    input  logic        i2c_rejected,
    input  logic        i2c_owned,
    input  logic [7:0]  i2c_rdata,

    // MDIO master and PHY reset
    output logic        mdio_cmd_valid,
    output logic [4:0]  mdio_cmd_register,
    output logic [4:0]  mdio_cmd_phy,
    output logic        mdio_cmd_write,
    output logic [15:0] cfg_mdio_data,
    input  logic        mdio_busy,
    input  logic        mdio_absent,
    input  logic        mdio_rejected,
    input  logic [15:0] mdio_rdata,
    output logic        cfg_phy_reset,

    // Trace writer
    output logic        cmd_trace_arm,
    output logic        cmd_trace_stop,
    output logic        cmd_trace_force,
    output logic [5:0]  cfg_trace_trigger,
    output logic [23:0] cfg_trace_post_count,
    output logic        cfg_trace_events,
    input  logic        trace_running,
    input  logic        trace_triggered,
    input  logic        trace_wrapped,
    input  logic [25:0] trace_start_addr,
    input  logic [25:0] trace_trig_addr,
    input  logic [25:0] trace_end_addr,
    input  logic [25:0] trace_write_addr,
    input  logic        evt_trace_word
);

    localparam logic [31:0] LATENCY_MAX = 32'd1_950_000;
    localparam logic [31:0] POST_MAX    = 32'(TRACE_RING_WORDS - 32);

    logic [OFFSET_BITS-1:0] offset;
    logic                   write;
    logic [31:0]            wdata;
    logic [31:0]            rdata;
    logic                   bad;
    logic                   wr_en;

    logic [31:0] scratch;
    logic [7:0]  sticky;
    logic        clear_counters;
    logic        clear_stats;
    logic [31:0] count [12];
    logic [31:0] stat [9];
    logic [15:0] wait_max;
    logic [31:0] count_read;
    logic [31:0] trace_words [1];
    logic [31:0] stat_read;

    reg_target #(.READ_CYCLES(3)) u_target (
        .clk        (clk),
        .rst_n      (rst_n),
        .bus_req    (bus_req),
        .bus_rsp    (bus_rsp),
        .acc_offset (offset),
        .acc_write  (write),
        .acc_wdata  (wdata),
        .acc_rdata  (rdata),
        .acc_bad    (bad),
        .wr_en      (wr_en)
    );

    // ---------------------------------------------------------------------
    // Writes
    // ---------------------------------------------------------------------

    // The clamps compare the write data a cycle ahead. The target changes
    // the data only while it waits for a request, never in the cycle
    // before wr_en, so the compare always sees the data of the write.
    logic latency_over;
    logic post_over;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_over <= 1'b0;
            post_over    <= 1'b0;
        end else begin
            latency_over <= wdata > LATENCY_MAX;
            post_over    <= wdata > POST_MAX;
        end
    end

    wire write_control = wr_en && offset == 10'h001;
    wire write_sticky  = wr_en && offset == 10'h005;
    wire write_i2c     = wr_en && offset == 10'h031;
    wire write_mdio    = wr_en && offset == 10'h038;
    wire write_trace   = wr_en && offset == 10'h040;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch            <= '0;
            cfg_trigger_period <= 32'd2_083_333;
            cfg_latency_limit  <= 32'd1_500_000;
            cfg_trigger_enable <= 1'b1;
            cfg_trigger_preset <= '0;
            cfg_i2c_low          <= 16'd625;
            cfg_i2c_high         <= 16'd625;
            cfg_i2c_timeout      <= 32'd1_250_000;
            cfg_mdio_data        <= '0;
            cfg_phy_reset        <= 1'b0;
            cfg_trace_trigger    <= '0;
            cfg_trace_post_count <= '0;
            cfg_trace_events     <= 1'b0;
        end else if (wr_en) begin
            case (offset)
                10'h000: scratch            <= wdata;
                10'h008: cfg_trigger_period <= wdata;
                10'h009: cfg_latency_limit  <= latency_over ? LATENCY_MAX : wdata;
                10'h00A: cfg_trigger_enable <= wdata[0];
                10'h00C: cfg_trigger_preset <= wdata;
                10'h030: begin
                    cfg_i2c_low  <= wdata[15:0];
                    cfg_i2c_high <= wdata[31:16];
                end
                10'h033: cfg_i2c_timeout    <= wdata;
                10'h039: cfg_mdio_data      <= wdata[15:0];
                10'h03B: cfg_phy_reset      <= wdata[0];
                10'h042: cfg_trace_trigger  <= wdata[5:0];
                10'h044: cfg_trace_post_count <= post_over ? POST_MAX[23:0] : wdata[23:0];
                10'h049: cfg_trace_events   <= wdata[0];
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_counters     <= 1'b1;
            clear_stats        <= 1'b1;
            cmd_trigger_preset <= 1'b0;
            i2c_cmd_valid      <= 1'b0;
            i2c_cmd_data       <= '0;
            i2c_cmd_start      <= 1'b0;
            i2c_cmd_stop       <= 1'b0;
            i2c_cmd_write      <= 1'b0;
            i2c_cmd_read       <= 1'b0;
            i2c_cmd_nack       <= 1'b0;
            mdio_cmd_valid     <= 1'b0;
            mdio_cmd_register  <= '0;
            mdio_cmd_phy       <= '0;
            mdio_cmd_write     <= 1'b0;
            cmd_trace_arm      <= 1'b0;
            cmd_trace_stop     <= 1'b0;
            cmd_trace_force    <= 1'b0;
        end else begin
            clear_counters     <= write_control && wdata[0];
            cmd_trigger_preset <= write_control && wdata[1];
            clear_stats        <= write_control && wdata[2];
            i2c_cmd_valid      <= write_i2c && |wdata[11:8];
            mdio_cmd_valid     <= write_mdio && wdata[11];
            cmd_trace_arm      <= write_trace && wdata[0];
            cmd_trace_stop     <= write_trace && wdata[1];
            cmd_trace_force    <= write_trace && wdata[2];
            if (write_mdio) begin
                mdio_cmd_register <= wdata[4:0];
                mdio_cmd_phy      <= wdata[9:5];
                mdio_cmd_write    <= wdata[10];
            end
            if (write_i2c) begin
                i2c_cmd_data  <= wdata[7:0];
                i2c_cmd_start <= wdata[8];
                i2c_cmd_stop  <= wdata[9];
                i2c_cmd_write <= wdata[10];
                i2c_cmd_read  <= wdata[11];
                i2c_cmd_nack  <= wdata[12];
            end
        end
    end

    // ---------------------------------------------------------------------
    // Sticky flags and counters
    // ---------------------------------------------------------------------

    // The sticky events are registered as the counters register theirs, so
    // a flag and its count change on the same edge and every status
    // snapshot that shows the flag also shows the count.
    logic [7:0] sticky_set;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sticky_set <= '0;
            sticky     <= '0;
        end else begin
            sticky_set <= {evt_unpaired_r, evt_unpaired_l, evt_untagged_r, evt_untagged_l,
                           evt_drop_r, evt_drop_l, evt_loss_r, evt_loss_l};
            if (write_sticky) sticky <= (sticky & ~wdata[7:0]) | sticky_set;
            else              sticky <= sticky | sticky_set;
        end
    end

    reg_counters #(.COUNT(12)) u_counters (
        .clk         (clk),
        .clear       (clear_counters),
        .event_pulse ({evt_unpaired_r, evt_unpaired_l, evt_pair_passed, evt_pair_replayed,
                       evt_loss_r, evt_loss_l, evt_untagged_r, evt_untagged_l,
                       evt_drop_r, evt_drop_l, evt_frame_r, evt_frame_l}),
        .value       (count)
    );

    // Status packet fields
    assign status_sticky       = sticky;
    assign status_drops_l      = count[2];
    assign status_drops_r      = count[3];
    assign status_untagged_l   = count[4];
    assign status_untagged_r   = count[5];
    assign status_losses_l     = count[6];
    assign status_losses_r     = count[7];
    assign status_pairs_passed = count[9];

    reg_counters #(.COUNT(1)) u_trace_words (
        .clk         (clk),
        .clear       (clear_counters),
        .event_pulse (evt_trace_word),
        .value       (trace_words)
    );

    reg_counters #(.COUNT(9)) u_stats (
        .clk         (clk),
        .clear       (clear_stats),
        .event_pulse ({sdram_grant, sdram_refresh, sdram_data, sdram_busy, 1'b1}),
        .value       (stat)
    );

    // The wait is registered with its grant first, as the counters
    // register their events, so the route from the arbiter and the carry
    // chain of the compare never share one cycle.
    logic        wait_granted;
    logic [15:0] wait_sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_granted <= 1'b0;
            wait_sample  <= '0;
            wait_max     <= '0;
        end else begin
            wait_granted <= |sdram_grant && !clear_stats;
            wait_sample  <= sdram_wait;
            if (clear_stats)                                 wait_max <= '0;
            else if (wait_granted && wait_sample > wait_max) wait_max <= wait_sample;
        end
    end

    // ---------------------------------------------------------------------
    // Reads
    // ---------------------------------------------------------------------

    // The read mux works from a local copy of the offset, because the
    // target's copy drives every write decode as well and sits far away. Its
    // first level is registered, and the target waits two extra cycles. The
    // value is selected by the low offset bits, since an error carries no
    // value. The register select is decoded into the first level as one
    // flag per register, which leaves a plain AND-OR for the second. The
    // ranges of the counter banks are decoded from bit patterns, because
    // their compares were mapped to carry chains.
    localparam int READABLE = 24;

    logic [3:0]                bank_index;
    logic                      read_write;
    logic [READABLE-1:0]       read_select;
    logic [READABLE-1:0][31:0] read_values;
    logic [31:0]               register_value;
    logic [31:0]               register_read;
    logic                      read_counters;
    logic                      read_stats;
    logic                      read_bad;
    wire                       count_in    = !(bank_index[3] && bank_index[2]);
    wire                       stat_in     = !bank_index[3] || bank_index[2:0] == 3'd0;
    wire [6:0]                 at          = offset[6:0];
    logic                      read_open;
    logic                      read_only;
    logic                      in_counters;
    logic                      in_stats;
    wire [3:0]                 next_index  = offset[3:0];
    wire                       next_count  = offset[9:4] == 6'h01 && !(next_index[3] && next_index[2]);
    wire                       next_stat   = offset[9:4] == 6'h02 && (!next_index[3] || next_index[2:0] == 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_index  <= '0;
            read_write  <= 1'b0;
            read_select <= '0;
            read_open   <= 1'b0;
            read_only   <= 1'b0;
            in_counters <= 1'b0;
            in_stats    <= 1'b0;
        end else begin
            bank_index  <= offset[3:0];
            read_write  <= write;
            in_counters <= next_count;
            in_stats    <= next_stat;

            // Offset class, decoded a cycle ahead of the error flag
            case (offset)
                10'h000, 10'h001, 10'h005, 10'h008, 10'h009, 10'h00A, 10'h00C,
                10'h030, 10'h031, 10'h033, 10'h038, 10'h039, 10'h03B,
                10'h040, 10'h042, 10'h044, 10'h049: {read_open, read_only} <= 2'b10;
                10'h004, 10'h00B, 10'h029, 10'h032, 10'h03A,
                10'h041, 10'h045, 10'h046, 10'h047, 10'h048,
                10'h04A:                            {read_open, read_only} <= 2'b01;
                default:                            {read_open, read_only} <= 2'b00;
            endcase
            read_select <= {
                at == 7'h4A, at == 7'h49, at == 7'h48, at == 7'h47, at == 7'h46, at == 7'h45,
                at == 7'h44, at == 7'h42, at == 7'h41, at == 7'h3B, at == 7'h3A, at == 7'h39,
                at == 7'h33, at == 7'h32, at == 7'h30, at == 7'h29, at == 7'h0C, at == 7'h0B,
                at == 7'h0A, at == 7'h09, at == 7'h08, at == 7'h05, at == 7'h04, at == 7'h00
            };
        end
    end

    // Values in the order of read_select, highest offset first
    assign read_values = {
        trace_words[0],
        {31'd0, cfg_trace_events},
        {6'd0, trace_write_addr},
        {6'd0, trace_end_addr},
        {6'd0, trace_trig_addr},
        {6'd0, trace_start_addr},
        {8'd0, cfg_trace_post_count},
        {26'd0, cfg_trace_trigger},
        {29'd0, trace_wrapped, trace_triggered, trace_running},
        {31'd0, cfg_phy_reset},
        {mdio_rdata, 13'd0, mdio_rejected, mdio_absent, mdio_busy},
        {16'd0, cfg_mdio_data},
        cfg_i2c_timeout,
        {16'd0, i2c_rdata, 2'd0, i2c_owned, i2c_rejected, i2c_timeout, i2c_lost, i2c_nack, i2c_busy},
        {cfg_i2c_high, cfg_i2c_low},
        {16'd0, wait_max},
        cfg_trigger_preset,
        trigger_count,
        {31'd0, cfg_trigger_enable},
        cfg_latency_limit,
        cfg_trigger_period,
        {24'd0, sticky},
        {30'd0, sensor_lost_r, sensor_lost_l},
        scratch
    };

    always_comb begin
        register_value = '0;
        for (int i = 0; i < READABLE; i++)
            if (read_select[i]) register_value |= read_values[i];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_read    <= '0;
            stat_read     <= '0;
            register_read <= '0;
            read_counters <= 1'b0;
            read_stats    <= 1'b0;
            read_bad      <= 1'b0;
        end else begin
            read_counters <= in_counters;
            read_stats    <= in_stats;
            read_bad      <= !read_open && (read_write || !(read_only || in_counters || in_stats));
            count_read    <= count_in ? count[bank_index] : '0;
            stat_read     <= stat_in  ? stat[bank_index]  : '0;
            register_read <= register_value;
        end
    end

    always_comb begin
        bad = read_bad;
        if (read_counters)   rdata = count_read;
        else if (read_stats) rdata = stat_read;
        else                 rdata = register_read;
    end

endmodule
