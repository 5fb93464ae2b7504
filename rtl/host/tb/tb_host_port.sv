// ===========================================================================
// tb_host_port.sv : host protocol testbench with a bridge model
// ===========================================================================

`timescale 1ns / 1ps

module tb_host_port;

    import host_pkg::*;

    // ---------------------------------------------------------------------
    // Clocks and reset controller
    // ---------------------------------------------------------------------

    logic clk_osc = 0, clk_usb = 0, clk_sys = 0, clk_sdram = 0, clk_core = 0;
    logic clk_tx = 0, clk_rx = 0, clk_pix_l = 0, clk_pix_r = 0;
    logic pix_l_run = 1'b1;
    logic por_n = 1'b0;

    always #20.0  clk_osc   = !clk_osc;
    always #8.333 clk_usb   = !clk_usb;
    always #4.0   clk_sys   = !clk_sys;
    always #4.0   clk_sdram = !clk_sdram;
    always #10.0  clk_core  = !clk_core;
    always #4.0   clk_tx    = !clk_tx;
    always #3.97  clk_rx    = !clk_rx;
    always #6.71  clk_pix_r = !clk_pix_r;

    initial begin
        forever begin
            if (pix_l_run) begin
                #6.25 clk_pix_l = 1'b1;
                #6.25 clk_pix_l = 1'b0;
            end else begin
                @(posedge pix_l_run);
            end
        end
    end

    logic [7:0] sw_reset;
    logic       sys_hold = 1'b0;
    logic [7:0] domain_rst_n;
    logic       usb_rst_n, sys_rst_n, sdram_rst_n, core_rst_n;
    logic       tx_rst_n, rx_rst_n, pix_l_rst_n, pix_r_rst_n;

    // Short lock window, so the accesses start soon after power-on
    rst_ctrl #(.LOCK_STABLE_CYCLES(4)) u_rst_ctrl (
        .clk_osc         (clk_osc),
        .por_n           (por_n),
        .pll_lock        (1'b1),
        .board_rst_n     (1'b1),
        .sw_reset        (sw_reset | {6'd0, sys_hold, 1'b0}),
        .clk_usb         (clk_usb),
        .clk_sys         (clk_sys),
        .clk_sdram_phase (clk_sdram),
        .clk_core        (clk_core),
        .clk_tx          (clk_tx),
        .clk_rx          (clk_rx),
        .clk_pix_l       (clk_pix_l),
        .clk_pix_r       (clk_pix_r),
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

    // ---------------------------------------------------------------------
    // Host port and register files
    // ---------------------------------------------------------------------

    logic [7:0] usb_d_in, usb_d_out;
    logic       usb_d_oe, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n;
    reg_req_t   sys_req, core_req, tx_req, rx_req, pix_l_req, pix_r_req;
    reg_rsp_t   sys_rsp, core_rsp, tx_rsp, rx_rsp, pix_l_rsp, pix_r_rsp;
    logic        trace_running = 1'b0;
    logic        trace_arm = 1'b0;
    logic        read_req_valid, read_req_ready, read_rd_valid;
    logic [18:0] read_req_addr;
    logic [31:0] read_rd_data;

    host_port u_host (
        .clk           (clk_usb),
        .rst_n         (usb_rst_n),
        .usb_d_in      (usb_d_in),
        .usb_d_out     (usb_d_out),
        .usb_d_oe      (usb_d_oe),
        .usb_rxf_n     (usb_rxf_n),
        .usb_txe_n     (usb_txe_n),
        .usb_rd_n      (usb_rd_n),
        .usb_wr_n      (usb_wr_n),
        .usb_oe_n      (usb_oe_n),
        .domain_rst_n  (domain_rst_n),
        .sw_reset      (sw_reset),
        .sys_bus_req   (sys_req),
        .sys_bus_rsp   (sys_rsp),
        .core_bus_req  (core_req),
        .core_bus_rsp  (core_rsp),
        .tx_bus_req    (tx_req),
        .tx_bus_rsp    (tx_rsp),
        .pix_l_bus_req (pix_l_req),
        .pix_l_bus_rsp (pix_l_rsp),
        .pix_r_bus_req (pix_r_req),
        .pix_r_bus_rsp (pix_r_rsp),
        .rx_bus_req    (rx_req),
        .rx_bus_rsp    (rx_rsp),
        .clk_sys       (clk_sys),
        .trace_running (trace_running),
        .trace_arm     (trace_arm),
        .req_valid     (read_req_valid),
        .req_ready     (read_req_ready),
        .req_addr      (read_req_addr),
        .rd_valid      (read_rd_valid),
        .rd_data       (read_rd_data)
    );

    logic        evt_loss_l = 1'b0;
    logic        evt_unpaired_r = 1'b0;
    logic [7:0]  status_sticky;
    logic [31:0] status_losses_l, status_unused [6];
    logic        i2c_cmd_valid;
    int   i2c_commands = 0;
    always @(posedge clk_sys) if (i2c_cmd_valid) i2c_commands++;

    regs_sys u_sys (
        .clk (clk_sys), .rst_n (sys_rst_n), .bus_req (sys_req), .bus_rsp (sys_rsp),
        .cfg_trigger_period (), .cfg_latency_limit (), .cfg_trigger_enable (),
        .cfg_trigger_preset (), .cmd_trigger_preset (), .trigger_count (32'd77),
        .sensor_lost_l (1'b0), .sensor_lost_r (1'b0),
        .evt_frame_l (1'b0), .evt_frame_r (1'b0), .evt_drop_l (1'b0), .evt_drop_r (1'b0),
        .evt_untagged_l (1'b0), .evt_untagged_r (1'b0),
        .evt_loss_l (evt_loss_l), .evt_loss_r (1'b0),
        .evt_unpaired_l (1'b0), .evt_unpaired_r (evt_unpaired_r),
        .evt_pair_replayed (1'b0), .evt_pair_passed (1'b0),
        .status_sticky (status_sticky), .status_losses_l (status_losses_l),
        .status_losses_r (status_unused[0]), .status_drops_l (status_unused[1]),
        .status_drops_r (status_unused[2]), .status_untagged_l (status_unused[3]),
        .status_untagged_r (status_unused[4]), .status_pairs_passed (status_unused[5]),
        .sdram_busy (1'b0), .sdram_data (1'b0), .sdram_refresh (1'b0),
        .sdram_grant (5'd0), .sdram_wait (16'd0),
        .cfg_i2c_low (), .cfg_i2c_high (), .cfg_i2c_timeout (),
        .i2c_cmd_valid (i2c_cmd_valid), .i2c_cmd_data (),
        .i2c_cmd_start (), .i2c_cmd_stop (), .i2c_cmd_write (), .i2c_cmd_read (),
        .i2c_cmd_nack (), .i2c_busy (1'b0), .i2c_nack (1'b0), .i2c_lost (1'b0),
        .i2c_timeout (1'b0), .i2c_rejected (1'b0), .i2c_owned (1'b0), .i2c_rdata (8'h00),
        .mdio_cmd_valid (), .mdio_cmd_register (), .mdio_cmd_phy (), .mdio_cmd_write (),
        .cfg_mdio_data (), .mdio_busy (1'b0), .mdio_absent (1'b0), .mdio_rejected (1'b0),
        .mdio_rdata (16'h0000), .cfg_phy_reset (),
        .cmd_trace_arm (), .cmd_trace_stop (), .cmd_trace_force (), .cfg_trace_trigger (),
        .cfg_trace_post_count (), .cfg_trace_events (), .trace_running (trace_running),
        .trace_triggered (1'b0), .trace_wrapped (1'b0), .trace_start_addr (26'd0),
        .trace_trig_addr (26'd0), .trace_end_addr (26'd0), .trace_write_addr (26'd0),
        .evt_trace_word (1'b0)
    );

    regs_core u_core (
        .clk (clk_core), .rst_n (core_rst_n), .bus_req (core_req), .bus_rsp (core_rsp),
        .cfg_lr_threshold (), .cfg_median_threshold (),
        .core_busy (1'b0), .last_frame_count (32'd0),
        .evt_frame_done (1'b0), .evt_underrun (1'b0), .evt_abort (1'b0),
        .cfg_trace_select (), .cfg_trace_enable (), .cfg_trace_x0 (), .cfg_trace_x1 (),
        .cfg_trace_y0 (), .cfg_trace_y1 (), .cfg_trace_decimation (), .cfg_trace_frame (),
        .evt_trace_lost (1'b0)
    );

    regs_tx u_tx (
        .clk (clk_tx), .rst_n (tx_rst_n), .bus_req (tx_req), .bus_rsp (tx_rsp),
        .cfg_mac (), .cfg_ip (), .cfg_udp_source (), .cfg_udp_dest (),
        .cfg_dest_ip (), .cfg_dest_mac (),
        .link_up (1'b1), .rx_clock (1'b1), .evt_pair_forwarded (1'b0), .evt_packet (1'b0),
        .evt_abort_sent (1'b0), .evt_status_packet (1'b0), .evt_overrun (1'b0),
        .evt_arp_reply (1'b0), .evt_arp_drop (1'b0)
    );

    regs_rx u_rx (
        .clk (clk_rx), .rst_n (rx_rst_n), .bus_req (rx_req), .bus_rsp (rx_rsp),
        .link (1'b1), .duplex (1'b1), .speed (2'd2),
        .evt_frame (1'b0), .evt_fcs_error (1'b0), .evt_drop (1'b0), .evt_arp_request (1'b0)
    );

    regs_pix u_pix_l (
        .clk (clk_pix_l), .rst_n (pix_l_rst_n), .bus_req (pix_l_req), .bus_rsp (pix_l_rsp),
        .cfg_width (), .cfg_height (), .in_frame (1'b0), .resync (1'b0),
        .evt_frame (1'b0), .evt_bad (1'b0), .evt_overrun (1'b0)
    );

    regs_pix u_pix_r (
        .clk (clk_pix_r), .rst_n (pix_r_rst_n), .bus_req (pix_r_req), .bus_rsp (pix_r_rsp),
        .cfg_width (), .cfg_height (), .in_frame (1'b0), .resync (1'b0),
        .evt_frame (1'b0), .evt_bad (1'b0), .evt_overrun (1'b0)
    );

    // ---------------------------------------------------------------------
    // SDRAM client model, reads only
    // ---------------------------------------------------------------------

    // Each word holds a value made from its own word address. A grant comes
    // 1 to 60 cycles after the request, its words 10 cycles later.
    function automatic logic [31:0] memory_word(input logic [23:0] word_address);
        return {word_address[7:0], word_address} ^ 32'h5A3C_9600;
    endfunction

    bit      sdram_stall = 1'b0;
    int      grants = 0;
    longint  sys_cycle = 0;
    longint  last_grant = -1000;
    longint  closest_grants = 1000;

    initial begin
        read_req_ready = 1'b0;
        read_rd_valid  = 1'b0;
        read_rd_data   = '0;
    end

    always @(posedge clk_sys) sys_cycle++;

    initial begin
        logic [18:0] burst;
        forever begin
            @(posedge clk_sys);
            if (read_req_valid && !sdram_stall && sys_rst_n) begin
                repeat (1 + $urandom % 60) @(posedge clk_sys);
                burst = read_req_addr;
                #1 read_req_ready = 1'b1;
                @(posedge clk_sys);
                #1 read_req_ready = 1'b0;
                grants++;
                if (sys_cycle - last_grant < closest_grants) closest_grants = sys_cycle - last_grant;
                last_grant = sys_cycle;
                repeat (10) @(posedge clk_sys);
                for (int i = 0; i < 32; i++) begin
                    #1;
                    read_rd_valid = 1'b1;
                    read_rd_data  = memory_word({burst, 5'(i)});
                    @(posedge clk_sys);
                end
                #1 read_rd_valid = 1'b0;
            end
        end
    end

    // Early ends, 3,000 clk_sys cycles into a block read
    typedef enum {CUT_NONE, CUT_ARM, CUT_RESET, CUT_STALL} cut_t;

    cut_t cut = CUT_NONE;

    initial begin
        forever begin
            wait (cut != CUT_NONE);
            repeat (3000) @(posedge clk_sys);
            case (cut)
                CUT_ARM: begin
                    #1 trace_arm = 1'b1;
                    @(posedge clk_sys);
                    #1 trace_arm = 1'b0;
                end
                CUT_RESET: begin
                    sys_hold = 1'b1;
                    repeat (20) @(posedge clk_sys);
                    sys_hold = 1'b0;
                end
                default: sdram_stall = 1'b1;
            endcase
            cut = CUT_NONE;
        end
    end

    // ---------------------------------------------------------------------
    // Bridge model
    // ---------------------------------------------------------------------

    byte unsigned to_fpga [$];
    byte unsigned to_host [$];
    int           rx_stall = 0;
    int           tx_stall = 0;
    int           errors = 0;
    int           checks = 0;
    longint       cycle = 0;
    longint       last_in_cycle = 0;
    longint       first_out_cycle = 0;

    task automatic fail(input string text);
        errors++;
        $display("ERROR %0t: %s", $realtime, text);
    endtask

    initial begin
        usb_rxf_n = 1'b1;
        usb_txe_n = 1'b1;
        usb_d_in  = 8'h00;
    end

    // Transfers use the pin values just before the edge, and the model's
    // outputs change 1 ns after it
    always @(posedge clk_usb) begin
        bit take, give;
        byte unsigned out_byte;
        cycle++;
        take     = !usb_rd_n && !usb_rxf_n;
        give     = !usb_wr_n && !usb_txe_n;
        out_byte = usb_d_out;
        if (!usb_oe_n && usb_d_oe) fail("bus contention, OE# low while the FPGA drives D");
        if (!usb_rd_n && usb_oe_n) fail("RD# low without OE#");
        #1;
        if (take) begin
            void'(to_fpga.pop_front());
            last_in_cycle = cycle;
        end
        if (give) begin
            to_host.push_back(out_byte);
            if (to_host.size() == 1) first_out_cycle = cycle;
        end
        usb_rxf_n = to_fpga.size() == 0 || ($urandom % 100) < rx_stall;
        usb_txe_n = ($urandom % 100) < tx_stall;
        usb_d_in  = (!usb_oe_n && to_fpga.size() != 0) ? to_fpga[0] : 8'h00;
    end

    always @(negedge usb_oe_n) begin
        #1 usb_d_in = (to_fpga.size() != 0) ? to_fpga[0] : 8'h00;
    end

    // ---------------------------------------------------------------------
    // Host side
    // ---------------------------------------------------------------------

    typedef byte unsigned bytes_t [$];

    task automatic send(input byte unsigned command, input byte unsigned tag, input bytes_t payload);
        to_fpga.push_back(8'hA5);
        to_fpga.push_back(command);
        to_fpga.push_back(tag);
        to_fpga.push_back(byte'(payload.size()));
        foreach (payload[i]) to_fpga.push_back(payload[i]);
    endtask

    task automatic receive(input byte unsigned command, input byte unsigned tag,
                           output byte unsigned status, output logic [31:0] data);
        int waited = 0;
        byte unsigned length;
        while (to_host.size() < 5 && waited < 100000) begin
            @(negedge clk_usb);
            waited++;
        end
        if (to_host.size() < 5) begin
            fail("no response");
            status = 8'hFF;
            data   = 0;
            return;
        end
        length = to_host[4];
        while (to_host.size() < 5 + length) @(negedge clk_usb);
        if (to_host[0] != 8'h5A)   fail($sformatf("response sync %02x", to_host[0]));
        if (to_host[1] != command) fail($sformatf("response command %02x, expected %02x", to_host[1], command));
        if (to_host[2] != tag)     fail($sformatf("response tag %02x, expected %02x", to_host[2], tag));
        status = to_host[3];
        data   = 0;
        for (int i = 0; i < length; i++) data[8*i +: 8] = to_host[5 + i];
        if (status != ST_OK && length != 0) fail("payload on an error response");
        repeat (5 + length) void'(to_host.pop_front());
    endtask

    function automatic bytes_t address_bytes(input logic [15:0] address);
        return '{address[7:0], address[15:8]};
    endfunction

    function automatic bytes_t write_bytes(input logic [15:0] address, input logic [31:0] value);
        return '{address[7:0], address[15:8], value[7:0], value[15:8], value[23:16], value[31:24]};
    endfunction

    byte unsigned next_tag = 0;

    // A block read response has a two-byte count after the status, the
    // count's words and a trailer when the status is ok
    task automatic block_read(input logic [31:0] address, input int count, input int length,
                              output byte unsigned status, output int got_count,
                              output logic [31:0] words [$], output byte unsigned trailer);
        bytes_t payload;
        int     waited = 0;
        int     total;
        next_tag++;
        payload = '{address[7:0], address[15:8], address[23:16], address[31:24],
                    count[7:0], count[15:8]};
        while (payload.size() > length) void'(payload.pop_back());
        send(CMD_BLOCK_READ, next_tag, payload);
        words.delete();
        trailer = 8'hFF;
        while (to_host.size() < 6 && waited < 200000) begin
            @(negedge clk_usb);
            waited++;
        end
        if (to_host.size() < 6) begin
            fail("no block read response");
            status    = 8'hFF;
            got_count = 0;
            return;
        end
        if (to_host[0] != 8'h5A) fail($sformatf("block response sync %02x", to_host[0]));
        if (to_host[1] != CMD_BLOCK_READ) fail($sformatf("block response command %02x", to_host[1]));
        if (to_host[2] != next_tag) fail($sformatf("block response tag %02x, expected %02x", to_host[2], next_tag));
        status    = to_host[3];
        got_count = {to_host[5], to_host[4]};
        total     = (status == ST_OK) ? 7 + 4 * got_count : 6;
        waited    = 0;
        while (to_host.size() < total && waited < 4000000) begin
            @(negedge clk_usb);
            waited++;
        end
        if (to_host.size() < total) begin
            fail($sformatf("block response cut at %0d of %0d bytes", to_host.size(), total));
            to_host.delete();
            return;
        end
        for (int i = 0; i < got_count && status == ST_OK; i++)
            words.push_back({to_host[9 + 4*i], to_host[8 + 4*i], to_host[7 + 4*i], to_host[6 + 4*i]});
        if (status == ST_OK) trailer = to_host[total - 1];
        repeat (total) void'(to_host.pop_front());
    endtask

    // Words before an early end must match the memory, and every word after
    // the first zero word must be zero
    task automatic expect_block(input logic [31:0] address, input int count, input int length,
                                input byte unsigned want_status, input byte unsigned want_trailer,
                                input string text);
        byte unsigned status, trailer;
        int           got_count;
        logic [31:0]  words [$];
        int           good = 0;
        block_read(address, count, length, status, got_count, words, trailer);
        checks++;
        if (status != want_status) begin
            fail($sformatf("%s: status %0d, expected %0d", text, status, want_status));
            return;
        end
        if (got_count != ((status == ST_OK) ? count : 0))
            fail($sformatf("%s: count field %0d", text, got_count));
        if (status != ST_OK) return;
        if (trailer != want_trailer)
            fail($sformatf("%s: trailer %0d, expected %0d", text, trailer, want_trailer));
        while (good < words.size() && words[good] == memory_word(24'(address[25:2] + good))) good++;
        for (int i = good; i < words.size(); i++) begin
            if (want_trailer == ST_OK || words[i] != 0) begin
                fail($sformatf("%s: word %0d = %08x, expected %08x", text, i, words[i],
                               memory_word(24'(address[25:2] + i))));
                break;
            end
        end
        if (want_trailer != ST_OK)
            $display("%s: %0d of %0d words before the early end", text, good, count);
    endtask

    task automatic read(input logic [15:0] address, output byte unsigned status, output logic [31:0] data);
        next_tag++;
        send(CMD_READ, next_tag, address_bytes(address));
        receive(CMD_READ, next_tag, status, data);
    endtask

    task automatic write(input logic [15:0] address, input logic [31:0] value, output byte unsigned status);
        logic [31:0] data;
        next_tag++;
        send(CMD_WRITE, next_tag, write_bytes(address, value));
        receive(CMD_WRITE, next_tag, status, data);
    endtask

    task automatic expect_read(input logic [15:0] address, input byte unsigned want_status,
                               input logic [31:0] want_data, input string text);
        byte unsigned status;
        logic [31:0]  data;
        read(address, status, data);
        checks++;
        if (status != want_status)
            fail($sformatf("%s: read %04x status %0d, expected %0d", text, address, status, want_status));
        else if (status == ST_OK && data != want_data)
            fail($sformatf("%s: read %04x = %08x, expected %08x", text, address, data, want_data));
    endtask

    task automatic expect_write(input logic [15:0] address, input logic [31:0] value,
                                input byte unsigned want_status, input string text);
        byte unsigned status;
        write(address, value, status);
        checks++;
        if (status != want_status)
            fail($sformatf("%s: write %04x status %0d, expected %0d", text, address, status, want_status));
    endtask

    task automatic expect_command(input byte unsigned command, input bytes_t payload,
                                  input byte unsigned want_status, input string text);
        byte unsigned status;
        logic [31:0]  data;
        next_tag++;
        send(command, next_tag, payload);
        receive(command, next_tag, status, data);
        checks++;
        if (status != want_status)
            fail($sformatf("%s: status %0d, expected %0d", text, status, want_status));
    endtask

    // ---------------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------------

    function automatic logic [15:0] scratch(input int index);
        case (index)
            0:       return 16'h0008;
            1:       return 16'h1000;
            2:       return 16'h3000;
            3:       return 16'h4000;
            4:       return 16'h6000;
            5:       return 16'h7000;
            default: return 16'h5000;
        endcase
    endfunction

    initial begin
        byte unsigned status;
        logic [31:0]  data;
        logic [31:0]  values [7];
        longint       latency;

        #100 por_n = 1'b1;
        wait (usb_rst_n === 1'b1);
        repeat (20) @(negedge clk_usb);

        for (int pass = 0; pass < 2; pass++) begin
            rx_stall = pass * 30;
            tx_stall = pass * 30;

            // Identification and reset values
            expect_read(16'h0000, ST_OK, ID_VALUE, "id");
            expect_read(16'h0004, ST_OK, VERSION_VALUE, "version");
            expect_read(16'h1020, ST_OK, 32'd2_083_333, "trigger period");
            expect_read(16'h1024, ST_OK, 32'd1_500_000, "latency limit");
            expect_read(16'h102C, ST_OK, 32'd77, "trigger count");
            expect_read(16'h3020, ST_OK, 32'h0000_0201, "thresholds");
            expect_read(16'h4028, ST_OK, 32'hC0A8_010A, "ip address");
            expect_read(16'h6020, ST_OK, 32'h0320_0500, "left geometry");
            expect_read(16'h7020, ST_OK, 32'h0320_0500, "right geometry");
            expect_write(16'h6020, 32'h0190_0280, ST_BAD_ADDRESS, "left geometry write");
            expect_write(16'h7020, 32'h0190_0280, ST_BAD_ADDRESS, "right geometry write");
            expect_read(16'h6020, ST_OK, 32'h0320_0500, "left geometry after the write");

            // Scratch registers in every domain
            foreach (values[i]) begin
                values[i] = $urandom;
                expect_write(scratch(i), values[i], ST_OK, "scratch");
            end
            foreach (values[i]) expect_read(scratch(i), ST_OK, values[i], "scratch");
            expect_write(16'h1024, 32'd3_000_000, ST_OK, "latency write");
            expect_read(16'h1024, ST_OK, 32'd1_950_000, "latency clamp");
            expect_write(16'h1024, 32'd1_500_000, ST_OK, "latency restore");

            // Address and command errors
            expect_read(16'h2000, ST_BAD_ADDRESS, 0, "sdram domain");
            expect_read(16'h5010, ST_OK, 32'h0000_000D, "rx status");
            expect_write(16'h5010, 32'h1, ST_BAD_ADDRESS, "write to rx status");
            expect_read(16'h5050, ST_BAD_ADDRESS, 0, "after the rx counters");
            expect_read(16'h9000, ST_BAD_ADDRESS, 0, "bit 15");
            expect_read(16'h1002, ST_BAD_ADDRESS, 0, "misaligned");
            expect_read(16'h13FC, ST_BAD_ADDRESS, 0, "unmapped sys");
            expect_read(16'h0FFC, ST_BAD_ADDRESS, 0, "unmapped usb");
            expect_write(16'h0000, 32'h1, ST_BAD_ADDRESS, "write to id");
            expect_write(16'h102C, 32'h1, ST_BAD_ADDRESS, "write to trigger count");
            expect_read(16'h1100, ST_OK, 0, "reserved trace register");
            expect_read(16'h4FFC, ST_BAD_ADDRESS, 0, "unmapped tx");
            expect_read(16'h4018, ST_BAD_ADDRESS, 0, "tx hole");
            expect_write(16'h4040, 32'h1, ST_BAD_ADDRESS, "write to tx counter");
            expect_read(16'h4050, ST_OK, 32'h0, "broken rows");
            expect_read(16'h4058, ST_OK, 32'h0, "arp drops");
            expect_read(16'h405C, ST_BAD_ADDRESS, 0, "after the tx counters");
            expect_read(16'h4024, ST_OK, 32'h0000_0200, "mac high");
            expect_command(8'h7F, '{1, 2, 3}, ST_BAD_COMMAND, "unknown command");
            expect_command(CMD_READ, '{0, 0, 0}, ST_BAD_COMMAND, "read with 3 bytes");
            expect_block(32'h0, 16, 6, ST_OK, ST_OK, "block read");
            expect_command(CMD_STATUS, '{}, ST_OK, "status");

            // Bytes before the sync byte are dropped and counted
            to_fpga.push_back(8'h11);
            to_fpga.push_back(8'h22);
            expect_read(16'h0000, ST_OK, ID_VALUE, "id after junk");

            // Requests sent back to back are answered in order
            for (int i = 0; i < 14; i++) send(CMD_READ, byte'(100 + i), address_bytes(scratch(i % 7)));
            for (int i = 0; i < 14; i++) begin
                receive(CMD_READ, byte'(100 + i), status, data);
                checks++;
                if (status != ST_OK || data != values[i % 7])
                    fail($sformatf("pipelined read %0d: status %0d data %08x", i, status, data));
            end
        end
        rx_stall = 0;
        tx_stall = 0;

        // Latency of a remote read to clk_sys
        repeat (10) @(negedge clk_usb);
        to_host.delete();
        read(16'h1000, status, data);
        latency = first_out_cycle - last_in_cycle;
        $display("remote read latency: %0d clk_usb cycles from last request byte to first response byte", latency);

        // Sticky flags, counters and their status packet fields
        @(negedge clk_sys) evt_loss_l = 1'b1;
        @(negedge clk_sys) evt_loss_l = 1'b0;
        repeat (2) begin
            @(negedge clk_sys) evt_unpaired_r = 1'b1;
            @(negedge clk_sys) evt_unpaired_r = 1'b0;
        end
        expect_read(16'h1014, ST_OK, 32'h81, "sticky set");
        expect_read(16'h1058, ST_OK, 32'h1, "loss counter");
        expect_read(16'h1068, ST_OK, 32'h0, "left unpaired counter");
        expect_read(16'h106C, ST_OK, 32'h2, "right unpaired counter");
        expect_write(16'h106C, 32'h0, ST_BAD_ADDRESS, "write to unpaired counter");
        expect_read(16'h1070, ST_BAD_ADDRESS, 0, "after the counters");
        checks++;
        if (status_sticky != 8'h81 || status_losses_l != 32'd1)
            fail($sformatf("status fields: sticky %02x, losses %0d", status_sticky, status_losses_l));
        expect_write(16'h1014, 32'h1, ST_OK, "sticky clear");
        expect_read(16'h1014, ST_OK, 32'h80, "sticky cleared");
        expect_write(16'h1014, 32'h80, ST_OK, "sticky clear");
        expect_write(16'h1004, 32'h1, ST_OK, "clear counters");
        expect_read(16'h1058, ST_OK, 32'h0, "counter cleared");
        expect_read(16'h106C, ST_OK, 32'h0, "unpaired counter cleared");
        checks++;
        if (status_sticky != 8'h00 || status_losses_l != 32'd0)
            fail($sformatf("status fields cleared: sticky %02x, losses %0d", status_sticky, status_losses_l));
        expect_write(16'h10C4, 32'h0000_0512, ST_OK, "i2c command");
        checks++;
        if (i2c_commands != 1) fail($sformatf("%0d i2c commands", i2c_commands));

        // One domain held in reset, the others run on
        expect_write(16'h000C, 32'h40, ST_OK, "hold pix_l");
        expect_read(16'h0010, ST_OK, 32'h40, "reset status");
        expect_read(16'h6000, ST_IN_RESET, 0, "pix_l in reset");
        expect_write(16'h6000, 32'h5, ST_IN_RESET, "pix_l write in reset");
        expect_read(16'h7000, ST_OK, values[5], "pix_r runs on");
        expect_read(16'h3000, ST_OK, values[2], "core runs on");
        expect_write(16'h000C, 32'h0, ST_OK, "release pix_l");
        expect_read(16'h6000, ST_OK, 32'h0, "pix_l after reset");
        expect_read(16'h6020, ST_OK, 32'h0320_0500, "pix_l geometry after reset");

        expect_write(16'h000C, 32'h0A, ST_OK, "hold sys and core");
        expect_read(16'h1000, ST_IN_RESET, 0, "sys in reset");
        expect_read(16'h3000, ST_IN_RESET, 0, "core in reset");
        expect_read(16'h4000, ST_OK, values[3], "tx runs on");
        expect_write(16'h000C, 32'h0, ST_OK, "release sys and core");
        expect_read(16'h1000, ST_OK, 32'h0, "sys after reset");
        expect_read(16'h3020, ST_OK, 32'h0000_0201, "core after reset");

        // Stopped sensor clock
        pix_l_run = 1'b0;
        expect_read(16'h6000, ST_TIMEOUT, 0, "pix_l clock stopped");
        expect_write(16'h6000, 32'h77, ST_TIMEOUT, "pix_l write, clock stopped");
        expect_read(16'h7000, ST_OK, values[5], "pix_r with pix_l stopped");
        pix_l_run = 1'b1;
        repeat (20) @(negedge clk_usb);
        expect_read(16'h6000, ST_OK, 32'h0, "failed write did not land");
        // Timeout on pix_l, refusals on sys, core and pix_l, bad command, junk
        expect_read(16'h0014, ST_OK, 32'h0003_4A40, "host sticky");
        expect_write(16'h0014, 32'h0003_FFFF, ST_OK, "host sticky clear");
        expect_read(16'h0014, ST_OK, 32'h0, "host sticky cleared");

        // Block read checks and answers
        expect_block(32'h0000_1234, 100, 6, ST_OK, ST_OK, "block read inside bursts");
        expect_block(32'h03FF_FFF0, 4, 6, ST_OK, ST_OK, "block read to the top");
        expect_block(32'h03FF_FFF0, 5, 6, ST_BAD_ADDRESS, ST_OK, "block read past the top");
        expect_block(32'h0400_0000, 1, 6, ST_BAD_ADDRESS, ST_OK, "block read above the top");
        expect_block(32'h0000_0102, 1, 6, ST_BAD_ADDRESS, ST_OK, "misaligned block read");
        expect_block(32'h0000_0100, 0, 6, ST_BAD_COMMAND, ST_OK, "block read of no words");
        expect_block(32'h0000_0100, 1, 5, ST_BAD_COMMAND, ST_OK, "block read with 5 bytes");
        expect_read(16'h0000, ST_OK, ID_VALUE, "id after the block read errors");
        trace_running = 1'b1;
        expect_block(32'h0000_0100, 8, 6, ST_BUSY, ST_OK, "block read while the trace runs");
        trace_running = 1'b0;

        // A long read paced by a slow bridge, with a register read behind it
        tx_stall = 70;
        grants = 0;
        closest_grants = 1000;
        send(CMD_BLOCK_READ, 8'hED, '{8'h00, 8'h00, 8'h10, 8'h00, 8'hD0, 8'h07});
        send(CMD_READ, 8'hEE, address_bytes(16'h0008));
        begin
            byte unsigned block_status, block_trailer;
            int           block_count;
            logic [31:0]  block_words [$];
            int           waited = 0;
            while (to_host.size() < 7 + 4 * 2000 && waited < 4000000) begin
                @(negedge clk_usb);
                waited++;
            end
            checks++;
            if (to_host.size() < 7 + 4 * 2000) begin
                fail("long block read did not complete");
            end else begin
                for (int i = 0; i < 2000; i++)
                    block_words.push_back({to_host[9 + 4*i], to_host[8 + 4*i], to_host[7 + 4*i], to_host[6 + 4*i]});
                if (to_host[2] != 8'hED || to_host[3] != ST_OK || {to_host[5], to_host[4]} != 16'd2000 ||
                    to_host[6 + 8000] != ST_OK)
                    fail($sformatf("long block read: tag %02x status %0d count %0d trailer %0d", to_host[2],
                                   to_host[3], {to_host[5], to_host[4]}, to_host[6 + 8000]));
                foreach (block_words[i]) begin
                    if (block_words[i] != memory_word(24'h04_0000 + 24'(i))) begin
                        fail($sformatf("long block read: word %0d = %08x", i, block_words[i]));
                        break;
                    end
                end
                repeat (7 + 4 * 2000) void'(to_host.pop_front());
            end
            receive(CMD_READ, 8'hEE, status, data);
            checks++;
            if (status != ST_OK) fail("register read behind the long block read");
        end
        checks++;
        if (grants != 63 || closest_grants < 320)
            fail($sformatf("long block read: %0d grants, closest %0d cycles apart", grants, closest_grants));
        $display("long block read: %0d grants, closest %0d clk_sys cycles apart", grants, closest_grants);
        tx_stall = 0;

        // Early ends: a capture armed, clk_sys reset, no word from the SDRAM
        cut = CUT_ARM;
        expect_block(32'h0000_2000, 600, 6, ST_OK, ST_BUSY, "block read cut by an arm");
        cut = CUT_RESET;
        expect_block(32'h0000_2000, 600, 6, ST_OK, ST_IN_RESET, "block read cut by a clk_sys reset");
        cut = CUT_STALL;
        expect_block(32'h0000_2000, 600, 6, ST_OK, ST_TIMEOUT, "block read without words");
        sdram_stall = 1'b0;
        expect_block(32'h0000_3000, 40, 6, ST_OK, ST_OK, "block read after the early ends");
        sys_hold = 1'b1;
        repeat (10) @(posedge clk_sys);
        expect_block(32'h0000_3000, 40, 6, ST_IN_RESET, ST_OK, "block read with clk_sys in reset");
        sys_hold = 1'b0;
        expect_read(16'h0014, ST_OK, 32'h0001_0200, "host sticky after the block reads");
        expect_write(16'h0014, 32'h0003_FFFF, ST_OK, "host sticky clear");

        // Host port resets itself after answering
        expect_write(16'h000C, 32'h1, ST_OK, "usb self reset");
        #1us;
        expect_read(16'h0008, ST_OK, 32'h0, "usb scratch after self reset");
        expect_read(16'h4000, ST_OK, values[3], "tx after usb reset");

        $display("%0d checks, %0d errors", checks, errors);
        if (errors == 0 && checks > 0) $display("PASS");
        else                           $display("FAIL");
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL: time limit");
        $finish;
    end

endmodule
