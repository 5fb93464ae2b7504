`timescale 1ns / 1ps
// ===========================================================================
// regbus_tb.sv : host port, register bus and domain resets from a host model
// ===========================================================================

// Clock that can stop low and restart with a rising edge
module regbus_clock #(
  parameter real PERIOD = 10.0
) (
  input  logic run,
  output logic clk
);

  initial begin
    clk = 1'b0;
    forever begin
      if (!run) begin
        wait (run);
        clk = 1'b1;
      end
      #(PERIOD / 2.0);
      if (clk)
        clk = 1'b0;
      else if (run)
        clk = 1'b1;
    end
  end

endmodule

module regbus_tb;

  import host_pkg::*;

  // -------------------------------------------------------------------------
  // Domains
  // -------------------------------------------------------------------------

  localparam int USB   = 0;
  localparam int SYS   = 1;
  localparam int SDRAM = 2;
  localparam int CORE  = 3;
  localparam int TX    = 4;
  localparam int RX    = 5;
  localparam int PIX_L = 6;
  localparam int PIX_R = 7;

  localparam real USB_PERIOD = 16.667;

  // Configuration register of each target, its reset value and field mask.
  // The pixel domains have no writable register with an output, so their
  // SCRATCH stands in.
  function automatic logic [15:0] cfg_address(input int domain);
    case (domain)
      SYS:     return 16'h1020;
      CORE:    return 16'h3020;
      TX:      return 16'h4028;
      PIX_L:   return 16'h6000;
      default: return 16'h7000;
    endcase
  endfunction

  function automatic logic [31:0] cfg_reset(input int domain);
    case (domain)
      SYS:     return 32'd2083333;
      CORE:    return 32'h0000_0201;
      TX:      return 32'hC0A8_010A;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] cfg_mask(input int domain);
    case (domain)
      CORE:    return 32'h0000_0F0F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  localparam logic [31:0] GEOMETRY_VALUE = {6'd0, 10'd800, 5'd0, 11'd1280};

  function automatic logic [15:0] scratch_address(input int domain);
    return (domain == USB) ? 16'h0008 : 16'((domain << 12));
  endfunction

  function automatic string domain_name(input int domain);
    case (domain)
      USB:     return "usb";
      SYS:     return "sys";
      SDRAM:   return "sdram";
      CORE:    return "core";
      TX:      return "tx";
      RX:      return "rx";
      PIX_L:   return "pix_l";
      default: return "pix_r";
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  logic [7:0] clock_run = 8'hFF;
  logic       clk_osc, clk_usb, clk_sys, clk_sdram_phase, clk_core, clk_tx, clk_rx, clk_pix_l, clk_pix_r;

  regbus_clock #(.PERIOD(40.0))       u_clk_osc   (.run(1'b1),             .clk(clk_osc));

  regbus_clock #(.PERIOD(USB_PERIOD)) u_clk_usb   (.run(clock_run[USB]),   .clk(clk_usb));
  regbus_clock #(.PERIOD(8.0))        u_clk_sys   (.run(clock_run[SYS]),   .clk(clk_sys));
  regbus_clock #(.PERIOD(8.0))        u_clk_sdram (.run(clock_run[SDRAM]), .clk(clk_sdram_phase));
  regbus_clock #(.PERIOD(20.0))       u_clk_core  (.run(clock_run[CORE]),  .clk(clk_core));
  regbus_clock #(.PERIOD(8.0))        u_clk_tx    (.run(clock_run[TX]),    .clk(clk_tx));
  regbus_clock #(.PERIOD(8.03))       u_clk_rx    (.run(clock_run[RX]),    .clk(clk_rx));
  regbus_clock #(.PERIOD(12.5))       u_clk_pix_l (.run(clock_run[PIX_L]), .clk(clk_pix_l));
  regbus_clock #(.PERIOD(13.468))     u_clk_pix_r (.run(clock_run[PIX_R]), .clk(clk_pix_r));

  logic       por_n = 1'b1;
  logic [7:0] hold = '0;
  logic [7:0] short_reset = '0;
  logic [7:0] sw_reset;
  logic [7:0] ctrl_rst_n, short_rst_n, domain_rst_n;
  logic       usb_rst_n, sys_rst_n, sdram_rst_n, core_rst_n, tx_rst_n, rx_rst_n;
  logic       pix_l_rst_n, pix_r_rst_n;
  logic       sys_por_rst_n;

  // Short lock window, so that the domains leave reset soon after power-on
  rst_ctrl #(.LOCK_STABLE_CYCLES(4)) u_rst (
    .clk_osc         (clk_osc),
    .por_n           (por_n),
    .pll_lock        (1'b1),
    .board_rst_n     (1'b1),
    .sw_reset        (sw_reset | hold),
    .clk_usb         (clk_usb),
    .clk_sys         (clk_sys),
    .clk_sdram_phase (clk_sdram_phase),
    .clk_core        (clk_core),
    .clk_tx          (clk_tx),
    .clk_rx          (clk_rx),
    .clk_pix_l       (clk_pix_l),
    .clk_pix_r       (clk_pix_r),
    .usb_rst_n       (),
    .sys_rst_n       (),
    .sdram_rst_n     (),
    .core_rst_n      (),
    .tx_rst_n        (),
    .rx_rst_n        (),
    .pix_l_rst_n     (),
    .pix_r_rst_n     (),
    .domain_rst_n    (ctrl_rst_n),
    .sys_por_rst_n   (sys_por_rst_n)
  );

  // The controller holds a domain for at least one clk_osc cycle, which
  // the requester always sees before the release. A pulse on short_reset
  // gives a target a reset too short for that, through a synchronizer of
  // its own clock, so that a request can still be raised at its release.
  logic [7:0] target_clk;

  assign target_clk = {clk_pix_r, clk_pix_l, clk_rx, clk_tx, clk_core, clk_sdram_phase, clk_sys, clk_usb};

  for (genvar d = 0; d < 8; d++) begin : g_short
    cdc_reset_sync u_short (.clk(target_clk[d]), .arst_n(!short_reset[d]), .rst_n(short_rst_n[d]));
  end

  assign domain_rst_n = ctrl_rst_n & short_rst_n;
  assign {pix_r_rst_n, pix_l_rst_n, rx_rst_n, tx_rst_n, core_rst_n, sdram_rst_n, sys_rst_n, usb_rst_n} = domain_rst_n;

  // -------------------------------------------------------------------------
  // Host port and register files
  // -------------------------------------------------------------------------

  logic [7:0] usb_d_in;
  logic [7:0] usb_d_out;
  logic       usb_d_oe;
  logic       usb_rxf_n = 1'b1;
  logic       usb_txe_n = 1'b1;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;

  reg_req_t   sys_req, core_req, tx_req, pix_l_req, pix_r_req, rx_req;
  reg_rsp_t   sys_rsp, core_rsp, tx_rsp, pix_l_rsp, pix_r_rsp, rx_rsp;

  // The block read sees a capture running, so it answers "busy" without
  // an SDRAM behind it.
  logic        read_req_valid;
  logic [18:0] read_req_addr;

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
    .trace_running (1'b1),
    .trace_arm     (1'b0),
    .req_valid     (read_req_valid),
    .req_ready     (1'b0),
    .req_addr      (read_req_addr),
    .rd_valid      (1'b0),
    .rd_data       (32'h0)
  );

  regs_rx u_rx (
    .clk              (clk_rx),
    .rst_n            (rx_rst_n),
    .bus_req          (rx_req),
    .bus_rsp          (rx_rsp),
    .link             (1'b1),
    .duplex           (1'b1),
    .speed            (2'b10),
    .evt_frame        (1'b0),
    .evt_fcs_error    (1'b0),
    .evt_drop         (1'b0),
    .evt_arp_request  (1'b0)
  );

  logic [31:0] cfg_trigger_period, cfg_latency_limit, cfg_trigger_preset, cfg_ip, cfg_dest_ip;
  logic        cfg_trigger_enable, cmd_trigger_preset;
  logic [15:0] cfg_i2c_low, cfg_i2c_high, cfg_udp_source, cfg_udp_dest;
  logic [31:0] cfg_i2c_timeout;
  logic        mdio_cmd_valid, mdio_cmd_write, cfg_phy_reset;
  logic [4:0]  mdio_cmd_register, mdio_cmd_phy;
  logic [15:0] cfg_mdio_data;
  logic        cmd_trace_arm, cmd_trace_stop, cmd_trace_force, cfg_trace_events;
  logic [5:0]  cfg_trace_trigger;
  logic [23:0] cfg_trace_post_count;
  logic        i2c_cmd_valid, i2c_cmd_start, i2c_cmd_stop, i2c_cmd_write, i2c_cmd_read, i2c_cmd_nack;
  logic [7:0]  i2c_cmd_data;
  logic [3:0]  cfg_lr_threshold, cfg_median_threshold;
  logic [2:0]  cfg_trace_select;
  logic        cfg_trace_enable;
  logic [10:0] cfg_trace_x0, cfg_trace_x1;
  logic [9:0]  cfg_trace_y0, cfg_trace_y1;
  logic [3:0]  cfg_trace_decimation;
  logic [31:0] cfg_trace_frame;
  logic [47:0] cfg_mac, cfg_dest_mac;
  logic [10:0] cfg_width_l, cfg_width_r;
  logic [9:0]  cfg_height_l, cfg_height_r;

  regs_sys u_sys (
    .clk                (clk_sys),
    .rst_n              (sys_rst_n),
    .bus_req            (sys_req),
    .bus_rsp            (sys_rsp),
    .cfg_trigger_period (cfg_trigger_period),
    .cfg_latency_limit  (cfg_latency_limit),
    .cfg_trigger_enable (cfg_trigger_enable),
    .cfg_trigger_preset (cfg_trigger_preset),
    .cmd_trigger_preset (cmd_trigger_preset),
    .trigger_count      (32'h0),
    .sensor_lost_l      (1'b0),
    .sensor_lost_r      (1'b0),
    .evt_frame_l        (1'b0),
    .evt_frame_r        (1'b0),
    .evt_drop_l         (1'b0),
    .evt_drop_r         (1'b0),
    .evt_untagged_l     (1'b0),
    .evt_untagged_r     (1'b0),
    .evt_loss_l         (1'b0),
    .evt_loss_r         (1'b0),
    .evt_pair_replayed  (1'b0),
    .evt_pair_passed    (1'b0),
    .sdram_busy         (1'b0),
    .sdram_data         (1'b0),
    .sdram_refresh      (1'b0),
    .sdram_grant        (5'h0),
    .sdram_wait         (16'h0),
    .cfg_i2c_low        (cfg_i2c_low),
    .cfg_i2c_high       (cfg_i2c_high),
    .cfg_i2c_timeout    (cfg_i2c_timeout),
    .i2c_cmd_valid      (i2c_cmd_valid),
    .i2c_cmd_data       (i2c_cmd_data),
    .i2c_cmd_start      (i2c_cmd_start),
    .i2c_cmd_stop       (i2c_cmd_stop),
    .i2c_cmd_write      (i2c_cmd_write),
    .i2c_cmd_read       (i2c_cmd_read),
    .i2c_cmd_nack       (i2c_cmd_nack),
    .i2c_busy           (1'b0),
    .i2c_nack           (1'b0),
    .i2c_lost           (1'b0),
    .i2c_timeout        (1'b0),
    .i2c_rejected       (1'b0),
    .i2c_owned          (1'b0),
    .i2c_rdata          (8'h0),
    .mdio_cmd_valid     (mdio_cmd_valid),
    .mdio_cmd_register  (mdio_cmd_register),
    .mdio_cmd_phy       (mdio_cmd_phy),
    .mdio_cmd_write     (mdio_cmd_write),
    .cfg_mdio_data      (cfg_mdio_data),
    .mdio_busy          (1'b0),
    .mdio_absent        (1'b0),
    .mdio_rejected      (1'b0),
    .mdio_rdata         (16'h0),
    .cfg_phy_reset      (cfg_phy_reset),
    .cmd_trace_arm      (cmd_trace_arm),
    .cmd_trace_stop     (cmd_trace_stop),
    .cmd_trace_force    (cmd_trace_force),
    .cfg_trace_trigger  (cfg_trace_trigger),
    .cfg_trace_post_count (cfg_trace_post_count),
    .cfg_trace_events   (cfg_trace_events),
    .trace_running      (1'b0),
    .trace_triggered    (1'b0),
    .trace_wrapped      (1'b0),
    .trace_start_addr   (26'h0),
    .trace_trig_addr    (26'h0),
    .trace_end_addr     (26'h0),
    .trace_write_addr   (26'h0),
    .evt_trace_word     (1'b0)
  );

  regs_core u_core (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .bus_req              (core_req),
    .bus_rsp              (core_rsp),
    .cfg_lr_threshold     (cfg_lr_threshold),
    .cfg_median_threshold (cfg_median_threshold),
    .core_busy            (1'b0),
    .last_frame_count     (32'h0),
    .evt_frame_done       (1'b0),
    .evt_underrun         (1'b0),
    .evt_abort            (1'b0),
    .cfg_trace_select     (cfg_trace_select),
    .cfg_trace_enable     (cfg_trace_enable),
    .cfg_trace_x0         (cfg_trace_x0),
    .cfg_trace_x1         (cfg_trace_x1),
    .cfg_trace_y0         (cfg_trace_y0),
    .cfg_trace_y1         (cfg_trace_y1),
    .cfg_trace_decimation (cfg_trace_decimation),
    .cfg_trace_frame      (cfg_trace_frame),
    .evt_trace_lost       (1'b0)
  );

  regs_tx u_tx (
    .clk                (clk_tx),
    .rst_n              (tx_rst_n),
    .bus_req            (tx_req),
    .bus_rsp            (tx_rsp),
    .cfg_mac            (cfg_mac),
    .cfg_ip             (cfg_ip),
    .cfg_udp_source     (cfg_udp_source),
    .cfg_udp_dest       (cfg_udp_dest),
    .cfg_dest_ip        (cfg_dest_ip),
    .cfg_dest_mac       (cfg_dest_mac),
    .link_up            (1'b0),
    .evt_pair_forwarded (1'b0),
    .evt_packet         (1'b0),
    .evt_abort_sent     (1'b0),
    .evt_status_packet  (1'b0),
    .evt_overrun        (1'b0)
  );

  regs_pix u_pix_l (
    .clk         (clk_pix_l),
    .rst_n       (pix_l_rst_n),
    .bus_req     (pix_l_req),
    .bus_rsp     (pix_l_rsp),
    .cfg_width   (cfg_width_l),
    .cfg_height  (cfg_height_l),
    .in_frame    (1'b0),
    .resync      (1'b0),
    .evt_frame   (1'b0),
    .evt_bad     (1'b0),
    .evt_overrun (1'b0)
  );

  regs_pix u_pix_r (
    .clk         (clk_pix_r),
    .rst_n       (pix_r_rst_n),
    .bus_req     (pix_r_req),
    .bus_rsp     (pix_r_rsp),
    .cfg_width   (cfg_width_r),
    .cfg_height  (cfg_height_r),
    .in_frame    (1'b0),
    .resync      (1'b0),
    .evt_frame   (1'b0),
    .evt_bad     (1'b0),
    .evt_overrun (1'b0)
  );

  // -------------------------------------------------------------------------
  // One channel driven directly, with its own pixel register file
  // -------------------------------------------------------------------------

  // The host port takes the next request only some cycles after a response,
  // so the channel is also driven alone to start B in the cycle after A ends
  logic                   direct_run = 1'b1;
  logic                   clk_direct;
  logic                   direct_rst_n;
  logic                   direct_start = 1'b0;
  logic                   direct_write = 1'b0;
  logic [OFFSET_BITS-1:0] direct_offset = '0;
  logic [31:0]            direct_wdata = '0;
  logic                   direct_done;
  logic [7:0]             direct_status;
  logic [31:0]            direct_rdata;
  logic                   direct_clean;
  reg_req_t               direct_req;
  reg_rsp_t               direct_rsp;
  logic [10:0]            cfg_width_d;
  logic [9:0]             cfg_height_d;

  regbus_clock #(.PERIOD(12.5)) u_clk_direct (.run(direct_run), .clk(clk_direct));

  cdc_reset_sync u_direct_reset (.clk(clk_direct), .arst_n(por_n), .rst_n(direct_rst_n));

  reg_channel u_direct_channel (
    .clk             (clk_usb),
    .rst_n           (usb_rst_n),
    .start           (direct_start),
    .write           (direct_write),
    .offset          (direct_offset),
    .wdata           (direct_wdata),
    .done            (direct_done),
    .status          (direct_status),
    .rdata           (direct_rdata),
    .clean           (direct_clean),
    .target_in_reset (1'b0),
    .bus_req         (direct_req),
    .bus_rsp         (direct_rsp)
  );

  regs_pix u_direct_pix (
    .clk         (clk_direct),
    .rst_n       (direct_rst_n),
    .bus_req     (direct_req),
    .bus_rsp     (direct_rsp),
    .cfg_width   (cfg_width_d),
    .cfg_height  (cfg_height_d),
    .in_frame    (1'b0),
    .resync      (1'b0),
    .evt_frame   (1'b0),
    .evt_bad     (1'b0),
    .evt_overrun (1'b0)
  );

  // -------------------------------------------------------------------------
  // Options, random numbers and failures
  // -------------------------------------------------------------------------

  string       test = "basic";
  int          late_from = -150;
  int          late_to = 20;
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

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  // -------------------------------------------------------------------------
  // Bridge model, host side of the 245 synchronous FIFO
  // -------------------------------------------------------------------------

  logic [7:0] to_fpga   [$];
  logic [7:0] from_fpga [$];
  logic [7:0] bridge_byte = 8'h00;
  int         rxf_stall = 0;
  int         txe_stall = 0;
  logic       txe_hold  = 1'b0;
  int         usb_cycle = 0;
  int         last_byte_in  = 0;
  int         first_byte_out = 0;

  assign usb_d_in = !usb_oe_n ? bridge_byte : (usb_d_oe ? usb_d_out : 8'h00);

  always @(posedge clk_usb) begin : bridge
    usb_cycle = usb_cycle + 1;
    if (usb_d_oe && !usb_oe_n)
      fail("D driven by the host port while OE# is low");
    if (!usb_rd_n && !usb_rxf_n) begin
      if (usb_oe_n)
        fail("byte read with OE# high");
      if (to_fpga.size() == 0)
        fail("byte read from an empty bridge");
      else
        void'(to_fpga.pop_front());
      last_byte_in = usb_cycle;
    end
    if (!usb_wr_n && !usb_txe_n) begin
      if (!usb_d_oe)
        fail("byte written without driving D");
      from_fpga.push_back(usb_d_out);
      if (from_fpga.size() == 1)
        first_byte_out = usb_cycle;
    end
    usb_rxf_n   <= to_fpga.size() == 0 || below(100) < rxf_stall;
    usb_txe_n   <= txe_hold || below(100) < txe_stall;
    bridge_byte <= to_fpga.size() != 0 ? to_fpga[0] : 8'h00;
  end

  // -------------------------------------------------------------------------
  // Frames
  // -------------------------------------------------------------------------

  logic [7:0] next_tag = 8'h10;
  int         responses = 0;

  task automatic send_frame(input logic [7:0] command, input logic [7:0] tag,
                            input logic [7:0] length, input logic [47:0] payload);
    to_fpga.push_back(REQUEST_SYNC);
    to_fpga.push_back(command);
    to_fpga.push_back(tag);
    to_fpga.push_back(length);
    for (int i = 0; i < int'(length); i++)
      to_fpga.push_back(payload[8*i +: 8]);
  endtask

  task automatic send_read(input logic [15:0] address, output logic [7:0] tag);
    tag      = next_tag;
    next_tag = next_tag + 8'd1;
    send_frame(CMD_READ, tag, 8'd2, {32'h0, address});
  endtask

  task automatic send_write(input logic [15:0] address, input logic [31:0] value,
                            output logic [7:0] tag);
    tag      = next_tag;
    next_tag = next_tag + 8'd1;
    send_frame(CMD_WRITE, tag, 8'd6, {value, address});
  endtask

  // Takes one response frame, or reports that none came
  task automatic receive(input logic [7:0] command, input logic [7:0] tag, input int limit,
                         output logic [7:0] status, output logic [31:0] value);
    int waited;
    int length;
    waited = 0;
    status = 8'hFF;
    value  = 'x;
    while (from_fpga.size() < 5 && waited < limit) begin
      @(posedge clk_usb);
      waited = waited + 1;
    end
    if (from_fpga.size() < 5) begin
      fail($sformatf("no response to tag 0x%02h within %0d cycles", tag, limit));
      return;
    end
    if (from_fpga[0] != RESPONSE_SYNC || from_fpga[1] != command || from_fpga[2] != tag) begin
      fail($sformatf("response %02h %02h %02h, expected sync, command 0x%02h and tag 0x%02h",
                     from_fpga[0], from_fpga[1], from_fpga[2], command, tag));
      from_fpga.delete();
      return;
    end
    status = from_fpga[3];
    length = int'(from_fpga[4]);
    // A block read carries a 2-byte word count, which is zero unless the
    // status is ok, and then its words and a trailer byte.
    if (command == CMD_BLOCK_READ) begin
      while (from_fpga.size() < 6 && waited < limit) begin
        @(posedge clk_usb);
        waited = waited + 1;
      end
      if (from_fpga.size() < 6 || from_fpga[4] != 8'h00 || from_fpga[5] != 8'h00 || status == ST_OK) begin
        fail($sformatf("block read response to tag 0x%02h: status %0d, count bytes %02h %02h", tag, status,
                       from_fpga[4], from_fpga[5]));
        from_fpga.delete();
        return;
      end
      for (int i = 0; i < 6; i++)
        void'(from_fpga.pop_front());
      responses = responses + 1;
      return;
    end
    while (from_fpga.size() < 5 + length && waited < limit) begin
      @(posedge clk_usb);
      waited = waited + 1;
    end
    if (from_fpga.size() < 5 + length) begin
      fail($sformatf("response to tag 0x%02h cut after %0d bytes", tag, from_fpga.size()));
      from_fpga.delete();
      return;
    end
    if (length != ((status == ST_OK && (command == CMD_READ || command == CMD_STATUS)) ? 4 : 0))
      fail($sformatf("response to tag 0x%02h with status %0d has %0d payload bytes", tag, status, length));
    value = '0;
    for (int i = 0; i < length && i < 4; i++)
      value[8*i +: 8] = from_fpga[5 + i];
    for (int i = 0; i < 5 + length; i++)
      void'(from_fpga.pop_front());
    responses = responses + 1;
  endtask

  localparam int RESPONSE_LIMIT = 6000;

  task automatic reg_read(input logic [15:0] address, output logic [7:0] status,
                          output logic [31:0] value);
    logic [7:0] tag;
    send_read(address, tag);
    receive(CMD_READ, tag, RESPONSE_LIMIT, status, value);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [7:0] status);
    logic [7:0]  tag;
    logic [31:0] value;
    send_write(address, data, tag);
    receive(CMD_WRITE, tag, RESPONSE_LIMIT, status, value);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want,
                             input string what);
    logic [7:0]  status;
    logic [31:0] value;
    reg_read(address, status, value);
    if (status != ST_OK)
      fail($sformatf("%s: read of 0x%04h returned status %0d", what, address, status));
    else if (value !== want)
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, want));
  endtask

  task automatic expect_status(input logic [7:0] command, input logic [7:0] length,
                               input logic [47:0] payload, input logic [7:0] want,
                               input string what);
    logic [7:0]  tag;
    logic [7:0]  status;
    logic [31:0] value;
    tag      = next_tag;
    next_tag = next_tag + 8'd1;
    send_frame(command, tag, length, payload);
    receive(command, tag, RESPONSE_LIMIT, status, value);
    if (status != want)
      fail($sformatf("%s: status %0d, expected %0d", what, status, want));
  endtask

  // -------------------------------------------------------------------------
  // Landings of configuration writes, seen at the register outputs
  // -------------------------------------------------------------------------

  logic [31:0] cfg_value [8];
  int          landings  [8];
  logic [31:0] landed    [8];

  assign cfg_value[USB]   = '0;
  assign cfg_value[SYS]   = cfg_trigger_period;
  assign cfg_value[SDRAM] = '0;
  assign cfg_value[CORE]  = {20'h0, cfg_median_threshold, 4'h0, cfg_lr_threshold};
  assign cfg_value[TX]    = cfg_ip;
  assign cfg_value[RX]    = '0;
  assign cfg_value[PIX_L] = u_pix_l.scratch;
  assign cfg_value[PIX_R] = u_pix_r.scratch;

  logic [31:0] cfg_seen [8];
  logic        rst_seen [8];

  task automatic sample_cfg(input int domain, input logic rst_n);
    if (rst_n && rst_seen[domain] && cfg_value[domain] != cfg_seen[domain]) begin
      landings[domain] = landings[domain] + 1;
      landed[domain]   = cfg_value[domain];
    end
    cfg_seen[domain] = cfg_value[domain];
    rst_seen[domain] = rst_n;
  endtask

  always @(posedge clk_sys)   sample_cfg(SYS, sys_rst_n);
  always @(posedge clk_core)  sample_cfg(CORE, core_rst_n);
  always @(posedge clk_tx)    sample_cfg(TX, tx_rst_n);
  always @(posedge clk_pix_l) sample_cfg(PIX_L, pix_l_rst_n);
  always @(posedge clk_pix_r) sample_cfg(PIX_R, pix_r_rst_n);

  function automatic int domain_landings(input int domain);
    return landings[domain];
  endfunction

  // -------------------------------------------------------------------------
  // Channel observation
  // -------------------------------------------------------------------------

  function automatic reg_req_t channel(input int domain);
    case (domain)
      SYS:     return sys_req;
      CORE:    return core_req;
      TX:      return tx_req;
      PIX_L:   return pix_l_req;
      default: return pix_r_req;
    endcase
  endfunction

  function automatic logic domain_reset_n(input int domain);
    return domain_rst_n[domain];
  endfunction

  // -------------------------------------------------------------------------
  // Common tasks
  // -------------------------------------------------------------------------

  logic forked_done = 1'b1;

  task automatic usb_cycles(input int count);
    repeat (count) @(posedge clk_usb);
  endtask

  task automatic drain_bridge;
    int waited;
    waited = 0;
    while (to_fpga.size() != 0 && waited < 20000) begin
      @(posedge clk_usb);
      waited = waited + 1;
    end
    if (to_fpga.size() != 0)
      fail("bridge bytes never read");
  endtask

  task automatic stop_clock(input int domain);
    clock_run[domain] = 1'b0;
    #100;
  endtask

  task automatic start_clock(input int domain);
    clock_run[domain] = 1'b1;
    #100;
  endtask

  // Unique value for a configuration register, different from its current one
  logic [31:0] value_counter = 32'h0000_0123;

  function automatic logic [31:0] fresh_value(input int domain);
    logic [31:0] value;
    do begin
      value_counter = value_counter * 32'd1103515245 + 32'd12345;
      value = value_counter & cfg_mask(domain);
      if (domain == CORE)
        value = {20'h0, value_counter[11:8], 4'h0, value_counter[3:0]};
    end while (value == cfg_value[domain] || value == cfg_reset(domain));
    return value;
  endfunction

  // Test of the three settled values of a write outcome: never both
  task automatic check_outcome(input int domain, input logic [31:0] value, input logic [7:0] status,
                               input int landed_count, input logic reset_seen, input string what);
    logic [7:0]  read_status;
    logic [31:0] now;
    if (status != ST_OK && status != ST_TIMEOUT && status != ST_IN_RESET)
      fail($sformatf("%s: write status %0d", what, status));
    if (landed_count > 1)
      fail($sformatf("%s: write landed %0d times", what, landed_count));
    if (status != ST_OK && landed_count != 0)
      fail($sformatf("%s: write reported %0d took effect", what, status));
    if (status == ST_OK && landed_count == 0 && !reset_seen)
      fail($sformatf("%s: write reported ok never took effect", what));
    reg_read(cfg_address(domain), read_status, now);
    if (read_status != ST_OK)
      fail($sformatf("%s: read back status %0d", what, read_status));
    else if (now !== (cfg_value[domain]))
      fail($sformatf("%s: read back 0x%08h, output 0x%08h", what, now, cfg_value[domain]));
    else if (status != ST_OK && now == value)
      fail($sformatf("%s: failed write 0x%08h visible", what, value));
  endtask

  // -------------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------------

  task automatic test_basic;
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] data;

    // Identification and reset values
    expect_read(16'h0000, 32'h4853_5052, "ID");
    expect_read(16'h0004, 32'h0004_0300, "VERSION");
    expect_read(16'h0008, 32'h0, "usb SCRATCH reset");
    for (int d = 1; d < 8; d++)
      if (d != SDRAM && d != RX) begin
        expect_read(scratch_address(d), 32'h0, {domain_name(d), " SCRATCH reset"});
        expect_read(cfg_address(d), cfg_reset(d), {domain_name(d), " configuration reset"});
      end
    expect_read(16'h1024, 32'd1500000, "LATENCY_LIMIT reset");
    expect_read(16'h4020, 32'h0000_0001, "MAC_LOW reset");
    expect_read(16'h0010, 32'h0, "RESET_STATUS");
    reg_read(16'h0018, status, value);
    if (status != ST_OK || (value & 32'hDA) != 32'hDA)
      fail($sformatf("BUS_CLEAN 0x%08h, status %0d", value, status));

    // Scratch registers of every domain
    for (int round = 0; round < 4; round++)
      for (int d = 0; d < 8; d++)
        if (d != SDRAM && d != RX) begin
          data = rnd();
          reg_write(scratch_address(d), data, status);
          if (status != ST_OK)
            fail($sformatf("write of %s SCRATCH returned %0d", domain_name(d), status));
          expect_read(scratch_address(d), data, {domain_name(d), " SCRATCH"});
        end

    // Field masks, the clamp and outputs
    for (int d = 1; d < 8; d++)
      if (d != SDRAM && d != RX) begin
        int prior;
        data   = fresh_value(d);
        prior = domain_landings(d);
        reg_write(cfg_address(d), data | ~cfg_mask(d), status);
        usb_cycles(20);
        if (status != ST_OK)
          fail($sformatf("write of %s configuration returned %0d", domain_name(d), status));
        if (domain_landings(d) != prior + 1 || cfg_value[d] != data)
          fail($sformatf("%s configuration output 0x%08h after %0d landings, expected 0x%08h",
                         domain_name(d), cfg_value[d], domain_landings(d) - prior, data));
        expect_read(cfg_address(d), data, {domain_name(d), " configuration"});
      end
    reg_write(16'h1024, 32'd3000000, status);
    expect_read(16'h1024, 32'd1950000, "LATENCY_LIMIT clamp");

    // Addresses outside the map
    expect_status(CMD_READ, 8'd2, 48'h8000, ST_BAD_ADDRESS, "bit 15");
    expect_status(CMD_READ, 8'd2, 48'h2000, ST_BAD_ADDRESS, "sdram domain");
    expect_read(16'h5010, 32'h0000_000D, "rx STATUS, in-band link at 1000 Mb/s full duplex");
    expect_status(CMD_READ, 8'd2, 48'h5008, ST_BAD_ADDRESS, "unmapped rx register");
    expect_status(CMD_READ, 8'd2, 48'h1002, ST_BAD_ADDRESS, "misaligned");
    expect_status(CMD_READ, 8'd2, 48'h1FFC, ST_BAD_ADDRESS, "unmapped");
    expect_status(CMD_WRITE, 8'd6, {32'h1234_5678, 16'h0000}, ST_BAD_ADDRESS, "write to ID");

    // GEOMETRY shows the synthesized size and refuses writes
    for (int d = PIX_L; d <= PIX_R; d++) begin
      expect_read(16'((d << 12) | 'h020), GEOMETRY_VALUE, {domain_name(d), " GEOMETRY"});
      expect_status(CMD_WRITE, 8'd6, {32'h0190_0280, 16'((d << 12) | 'h020)}, ST_BAD_ADDRESS,
                    {"write to ", domain_name(d), " GEOMETRY"});
      expect_read(16'((d << 12) | 'h020), GEOMETRY_VALUE, {domain_name(d), " GEOMETRY after the write"});
    end
    expect_read(16'h0000, 32'h4853_5052, "ID after write");
    expect_status(CMD_WRITE, 8'd6, {32'h1234_5678, 16'h6040}, ST_BAD_ADDRESS, "write to FRAMES");
    expect_read(16'h6040, 32'h0, "FRAMES after write");

    // Commands
    expect_status(8'h07, 8'd0, 48'h0, ST_BAD_COMMAND, "unknown command");
    expect_status(8'h09, 8'd3, 48'h00A5_A5A5, ST_BAD_COMMAND, "unknown command with payload");
    expect_status(CMD_READ, 8'd3, 48'h00_1000, ST_BAD_COMMAND, "read with 3 bytes");
    expect_status(CMD_WRITE, 8'd4, 48'h0000_1000, ST_BAD_COMMAND, "write with 4 bytes");
    expect_status(CMD_BLOCK_READ, 8'd6, 48'h0010_0000_0000, ST_BUSY, "block read during a capture");
    expect_status(CMD_BLOCK_READ, 8'd6, 48'h0000_0000_0000, ST_BAD_COMMAND, "block read of no words");
    expect_status(CMD_STATUS, 8'd0, 48'h0, ST_OK, "status");
    expect_read(16'h0000, 32'h4853_5052, "ID after bad commands");

    // Bytes prior a sync byte are dropped and counted
    reg_read(16'h0020, status, value);
    to_fpga.push_back(8'h00);
    to_fpga.push_back(8'h13);
    to_fpga.push_back(8'h37);
    expect_read(16'h0020, value + 32'd3, "DISCARDS");
    reg_read(16'h0014, status, value);
    if (!value[16] || !value[17])
      fail($sformatf("HOST_STICKY 0x%08h without BAD_COMMAND and DISCARD", value));
    reg_write(16'h0014, 32'h0003_0000, status);
    expect_read(16'h0014, 32'h0, "HOST_STICKY after clear");

    // Hold a domain through SYS_RESET
    reg_write(16'h000C, 32'h0000_0080, status);
    usb_cycles(10);
    expect_read(16'h0010, 32'h0000_0080, "RESET_STATUS with pix_r held");
    reg_read(16'h7000, status, value);
    if (status != ST_IN_RESET)
      fail($sformatf("pix_r held in reset: status %0d", status));
    reg_write(16'h000C, 32'h0, status);
    usb_cycles(10);
    expect_read(16'h7000, 32'h0, "pix_r SCRATCH after its reset");
  endtask

  task automatic test_pipeline;
    logic [7:0]  tags     [64];
    logic [7:0]  commands [64];
    logic [15:0] addresses [64];
    logic [31:0] values   [64];
    logic [31:0] shadow   [8];
    logic [31:0] expected [64];
    logic [7:0]  status;
    logic [31:0] value;
    int          count;

    for (int d = 0; d < 8; d++)
      shadow[d] = 32'h0;
    for (int round = 0; round < 12; round++) begin
      rxf_stall = below(60);
      txe_stall = below(60);
      count     = 8 + below(40);

      // Requests sent back to back, some while the host reads nothing
      txe_hold = (round % 3 == 2);
      for (int i = 0; i < count; i++) begin
        int d;
        d = below(8);
        if (d == SDRAM || d == RX)
          d = USB;
        addresses[i] = scratch_address(d);
        if (below(2) == 0) begin
          values[i]   = rnd();
          shadow[d]   = values[i];
          commands[i] = CMD_WRITE;
          send_write(addresses[i], values[i], tags[i]);
        end else begin
          expected[i] = shadow[d];
          commands[i] = CMD_READ;
          send_read(addresses[i], tags[i]);
        end
      end
      if (txe_hold) begin
        usb_cycles(3000);
        if (to_fpga.size() == 0)
          fail("host port read every request while it could send nothing");
        txe_hold = 1'b0;
      end
      for (int i = 0; i < count; i++) begin
        receive(commands[i], tags[i], RESPONSE_LIMIT, status, value);
        if (status != ST_OK)
          fail($sformatf("pipelined access to 0x%04h: status %0d", addresses[i], status));
        else if (commands[i] == CMD_READ && value !== expected[i])
          fail($sformatf("pipelined read of 0x%04h: 0x%08h, expected 0x%08h", addresses[i], value,
                         expected[i]));
      end
    end
    rxf_stall = 0;
    txe_stall = 0;
  endtask

  // Timed-out accesses to a domain whose clock is stopped
  task automatic test_stopped;
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] data;
    int          prior;
    int          took;
    int          timeouts;

    for (int d = 1; d < 8; d++) begin
      if (d == SDRAM || d == RX)
        continue;
      data = fresh_value(d);
      reg_write(cfg_address(d), data, status);
      reg_read(16'h001C, status, value);
      timeouts = int'(value);

      stop_clock(d);
      reg_read(scratch_address(d), status, value);
      took = first_byte_out - last_byte_in;
      $display("%s stopped: timeout answered %0d usb cycles after the last request byte",
               domain_name(d), took);
      if (status != ST_TIMEOUT)
        fail($sformatf("%s stopped: read status %0d", domain_name(d), status));
      if (took < 1024 || took > 1100)
        fail($sformatf("%s stopped: timeout after %0d cycles", domain_name(d), took));

      // A write that times out, then one queued behind it
      prior = domain_landings(d);
      reg_write(cfg_address(d), fresh_value(d), status);
      if (status != ST_TIMEOUT)
        fail($sformatf("%s stopped: write status %0d", domain_name(d), status));
      reg_read(cfg_address(d), status, value);
      if (status != ST_TIMEOUT)
        fail($sformatf("%s stopped: second read status %0d", domain_name(d), status));

      start_clock(d);
      usb_cycles(50);
      expect_read(cfg_address(d), data, {domain_name(d), " after timed-out write"});
      if (domain_landings(d) != prior)
        fail($sformatf("%s: timed-out write took effect", domain_name(d)));
      expect_read(16'h001C, 32'(timeouts + 3), "TIMEOUTS");
      reg_read(16'h0014, status, value);
      if (!value[d])
        fail($sformatf("HOST_STICKY 0x%08h without TIMEOUT of %s", value, domain_name(d)));
    end
  endtask

  // One domain reset alone, swept across an access to it
  int in_flight_across = 0;
  int outcome_ok = 0;
  int outcome_reset = 0;
  int outcome_timeout = 0;
  int ok_lost = 0;

  task automatic test_resets;
    logic [7:0]  status;
    logic [7:0]  tag;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] dummy;
    int          prior;
    int          length;
    realtime     hold_time;

    for (int d = 1; d < 8; d++) begin
      if (d == SDRAM || d == RX)
        continue;
      for (int step = 0; step < 48; step++) begin
        data   = fresh_value(d);
        prior = domain_landings(d);
        length   = 3 + below(98);
        ack_time = 0.0;

        // The reset lands from prior the request is parsed to after its
        // acknowledge. Odd steps give the target a reset of 3 to 100 ns of
        // its own, shorter than any that the controller gives. Even steps
        // hold the host bit, across exactly one clk_osc edge (the shortest
        // host reset) or for 40 to 140 ns. The controller asserts the reset
        // three to four clk_osc cycles after the bit, so those sweeps start
        // with the request's first byte.
        send_write(cfg_address(d), data, tag);
        hold_time   = $realtime;
        forked_done = 1'b0;
        fork
          begin
            if (step % 2 == 1) begin
              wait (to_fpga.size() <= 3);
              #(real'(step) * USB_PERIOD * 0.6 + real'(below(100)) / 10.0);
              short_reset[d] = 1'b1;
              #(real'(length) * USB_PERIOD * 0.06);
              short_reset[d] = 1'b0;
            end else if (step % 4 == 0) begin
              wait (to_fpga.size() <= 10);
              #(real'(step) * USB_PERIOD * 0.6 + real'(below(100)) / 10.0);
              @(negedge clk_osc);
              #(19.0 - real'(below(150)) / 10.0);
              hold[d] = 1'b1;
              @(posedge clk_osc);
              #(1.0 + real'(below(150)) / 10.0);
              hold[d] = 1'b0;
            end else begin
              wait (to_fpga.size() <= 10);
              #(real'(step) * USB_PERIOD * 0.6 + real'(below(100)) / 10.0);
              hold[d] = 1'b1;
              #(real'(length) * USB_PERIOD * 0.06 + 40.0);
              hold[d] = 1'b0;
            end
            forked_done = 1'b1;
          end
        join_none
        receive(CMD_WRITE, tag, RESPONSE_LIMIT, status, dummy);
        wait (forked_done);
        usb_cycles(40);
        hold_time = reset_time[d] > hold_time ? reset_time[d] : 1.0e12;
        case (status)
          ST_OK:       outcome_ok      = outcome_ok + 1;
          ST_IN_RESET: outcome_reset   = outcome_reset + 1;
          ST_TIMEOUT:  outcome_timeout = outcome_timeout + 1;
          default:     ;
        endcase
        if (status == ST_OK && domain_landings(d) == prior) begin
          ok_lost = ok_lost + 1;
          if (ack_time == 0.0 || ack_time > hold_time)
            fail($sformatf("%s reset step %0d: ok without a write, reset before the acknowledge",
                           domain_name(d), step));
        end
        check_outcome(d, data, status, domain_landings(d) - prior, 1'b1,
                      $sformatf("%s reset step %0d", domain_name(d), step));

        // An access right after the release
        data   = fresh_value(d);
        prior = domain_landings(d);
        hold[d] = 1'b1;
        while (domain_reset_n(d))
          @(posedge clk_usb);
        usb_cycles(below(4));
        send_write(cfg_address(d), data, tag);
        forked_done = 1'b0;
        fork
          begin
            wait (to_fpga.size() <= 10);
            usb_cycles(step % 12);
            #(real'(below(170)) / 10.0);
            hold[d] = 1'b0;
            while (!domain_reset_n(d))
              #0.5;
            release_time = $realtime;
            rise_time    = 0.0;
            watch_domain = d;
            forked_done  = 1'b1;
          end
        join_none
        receive(CMD_WRITE, tag, RESPONSE_LIMIT, status, dummy);
        wait (forked_done);
        usb_cycles(40);
        if (status == ST_OK && domain_landings(d) != prior + 1)
          fail($sformatf("%s write after release: ok with %0d landings", domain_name(d),
                         domain_landings(d) - prior));
        if (status == ST_OK && rise_time > 0.0) begin
          int cycles;
          cycles = int'((rise_time - release_time) / USB_PERIOD);
          if (cycles < earliest[d]) begin
            earliest[d]       = cycles;
            earliest_count[d] = 0;
          end
          if (cycles <= earliest[d] + 1)
            earliest_count[d] = earliest_count[d] + 1;
        end
        watch_domain = 0;
        check_outcome(d, data, status, domain_landings(d) - prior, 1'b0,
                      $sformatf("%s release step %0d", domain_name(d), step));
      end
    end
  endtask

  // First acknowledge of an access, and the last assertion of each domain
  // reset, for the reset sweep
  realtime ack_time = 0.0;
  realtime reset_time [8];

  for (genvar d = 0; d < 8; d++) begin : g_reset_time
    initial reset_time[d] = 0.0;
    always @(negedge domain_rst_n[d]) reset_time[d] = $realtime;
  end

  // Rise of a request after its target left reset
  int      watch_domain = 0;
  realtime release_time = 0.0;
  realtime rise_time    = 0.0;
  int      earliest       [8];
  int      earliest_count [8];

  always @(posedge clk_usb)
    if (watch_domain != 0 && rise_time == 0.0 && channel(watch_domain).req)
      rise_time = $realtime;

  always @(posedge clk_usb)
    for (int d = 1; d < 8; d++)
      if (d != SDRAM && d != RX && ack_time == 0.0 && response(d).ack && channel(d).req)
        ack_time = $realtime;

  function automatic reg_rsp_t response(input int domain);
    case (domain)
      SYS:     return sys_rsp;
      CORE:    return core_rsp;
      TX:      return tx_rsp;
      PIX_L:   return pix_l_rsp;
      default: return pix_r_rsp;
    endcase
  endfunction

  // Observation of requests that meet a target's release
  for (genvar d = 1; d < 8; d++) begin : g_release
    if (d != SDRAM && d != RX) begin : g_target
      logic [3:0] tag_at_reset;
      logic       was_reset = 1'b0;
      logic       clk_d;
      logic       rst_d;
      assign clk_d = (d == SYS) ? clk_sys : (d == CORE) ? clk_core : (d == TX) ? clk_tx :
                     (d == PIX_L) ? clk_pix_l : clk_pix_r;
      assign rst_d = domain_rst_n[d];
      always @(negedge rst_d)
        tag_at_reset = channel(d).tag;
      always @(posedge clk_d) begin
        if (!rst_d) begin
          was_reset = 1'b1;
        end else if (was_reset) begin
          if (channel(d).req && channel(d).tag == tag_at_reset)
            in_flight_across = in_flight_across + 1;
          was_reset = 1'b0;
        end
      end
    end
  end

  // Reset of the usb domain alone across an access
  task automatic test_usb_reset;
    logic [7:0]  status;
    logic [7:0]  tag;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] old;
    int          others [8];
    int          prior;
    int          answered;
    int          cut;

    answered = 0;
    cut      = 0;
    for (int step = 0; step < 60; step++) begin
      int d;
      d = (step % 2 == 0) ? PIX_R : SYS;
      old = cfg_value[d];
      for (int k = 0; k < 8; k++)
        others[k] = domain_landings(k);

      // Payload bytes never equal a sync byte, so the leftovers of a cut
      // request are all dropped
      do data = fresh_value(d); while (data[7:0] == 8'hA5 || data[15:8] == 8'hA5 ||
                                       data[23:16] == 8'hA5 || data[31:24] == 8'hA5);
      from_fpga.delete();
      send_write(cfg_address(d), data, tag);
      wait (to_fpga.size() <= 6);
      usb_cycles(step / 2);
      // The host port holds its request until the usb reset clears it
      @(negedge clk_usb);
      hold[USB] = 1'b1;
      while (usb_rst_n)
        @(negedge clk_osc);
      hold[USB] = 1'b0;
      drain_bridge();
      #1000;
      usb_cycles(50);

      // A complete response counts, a partial one is discarded
      if (from_fpga.size() >= 5 && from_fpga[0] == RESPONSE_SYNC && from_fpga[2] == tag) begin
        answered = answered + 1;
        if (from_fpga[3] != ST_OK)
          fail($sformatf("usb reset step %0d: status %0d", step, from_fpga[3]));
        if (domain_landings(d) != others[d] + 1)
          fail($sformatf("usb reset step %0d: answered ok but %0d landings", step,
                         domain_landings(d) - others[d]));
      end else begin
        cut = cut + 1;
      end
      from_fpga.delete();
      if (domain_landings(d) - others[d] > 1)
        fail($sformatf("usb reset step %0d: %0d landings", step, domain_landings(d) - others[d]));
      for (int k = 1; k < 8; k++)
        if (k != d && domain_landings(k) != others[k])
          fail($sformatf("usb reset step %0d: phantom write in %s", step, domain_name(k)));
      reg_read(cfg_address(d), status, value);
      if (status != ST_OK)
        fail($sformatf("usb reset step %0d: read status %0d", step, status));
      else if (value !== (domain_landings(d) == others[d] ? old : data))
        fail($sformatf("usb reset step %0d: reads 0x%08h with %0d landings", step, value,
                       domain_landings(d) - others[d]));
    end
    $display("usb resets: %0d answered, %0d cut", answered, cut);
    if (answered == 0 || cut == 0)
      fail("usb reset sweep missed either outcome");

    // The host port resets itself through SYS_RESET bit 0
    reg_write(16'h0008, 32'h5555_AAAA, status);
    reg_write(16'h000C, 32'h0000_0040, status);
    usb_cycles(10);
    reg_write(16'h000C, 32'h0000_0041, status);
    if (status != ST_OK)
      fail($sformatf("SYS_RESET bit 0 write: status %0d", status));
    #1000;
    expect_read(16'h0008, 32'h0, "usb SCRATCH after self reset");
    expect_read(16'h000C, 32'h0, "SYS_RESET after self reset");
    usb_cycles(10);
    expect_read(16'h0010, 32'h0, "RESET_STATUS after self reset");
  endtask

  // -------------------------------------------------------------------------
  // Late restart of a stopped target clock
  // -------------------------------------------------------------------------

  // Withdrawal of A's request, measured once per kind from its rise
  realtime withdraw_after = 0.0;

  // What the channel shows after A is withdrawn: an acknowledge that still
  // carries A's tag, and the rise of B's request
  logic       late_active = 1'b0;
  int         late_phase  = 0;
  logic [3:0] late_tag    = '0;
  realtime    late_fall   = 0.0;
  logic       late_stale  = 1'b0;
  realtime    late_b_rise = 0.0;
  int         stale_acks  = 0;
  realtime    b_after_min = 1.0e9;

  always @(posedge clk_usb) begin
    if (late_active) begin
      if (late_phase == 0 && pix_l_req.req) begin
        late_tag   = pix_l_req.tag;
        late_phase = 1;
      end else if (late_phase == 1 && !pix_l_req.req) begin
        late_fall  = $realtime;
        late_phase = 2;
      end else if (late_phase == 2) begin
        if (pix_l_rsp.ack && pix_l_rsp.tag == late_tag)
          late_stale = 1'b1;
        if (pix_l_req.req) begin
          late_b_rise = $realtime - late_fall;
          late_phase  = 3;
        end
      end
    end
  end

  task automatic late_trial(input logic write, input real offset, input logic calibrate,
                            output logic a_ok);
    logic [7:0]  tag_a;
    logic [7:0]  tag_b;
    logic [7:0]  status_a;
    logic [7:0]  status_b;
    logic [7:0]  status;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] value;
    logic [31:0] b_value;
    logic [31:0] a_old;
    logic [31:0] a_new;
    int          prior;
    realtime     rise;
    realtime     fall;

    // Known values in A (SCRATCH) and B (GEOMETRY), then the clock stops
    b_value = GEOMETRY_VALUE;
    a_old = fresh_value(PIX_L);
    reg_write(16'h6000, a_old, status);
    usb_cycles(20);
    a_new = fresh_value(PIX_L);
    @(negedge clk_pix_l);
    clock_run[PIX_L] = 1'b0;
    usb_cycles(5);
    prior = domain_landings(PIX_L);
    late_phase  = 0;
    late_stale  = 1'b0;
    late_active = 1'b1;

    // A, with B queued behind it
    if (write)
      send_write(16'h6000, a_new, tag_a);
    else
      send_read(16'h6000, tag_a);
    send_read(16'h6020, tag_b);
    wait (pix_l_req.req);
    rise = $realtime;
    forked_done = 1'b0;
    fork
      begin
        if (calibrate) begin
          wait (!pix_l_req.req);
          fall = $realtime;
          withdraw_after = fall - rise;
          #300;
        end else begin
          #(withdraw_after + offset - ($realtime - rise));
        end
        clock_run[PIX_L] = 1'b1;
        forked_done = 1'b1;
      end
    join_none

    receive(write ? CMD_WRITE : CMD_READ, tag_a, RESPONSE_LIMIT, status_a, value_a);
    receive(CMD_READ, tag_b, RESPONSE_LIMIT, status_b, value_b);
    wait (forked_done);
    usb_cycles(30);
    late_active = 1'b0;

    a_ok = status_a == ST_OK;
    if (status_a == ST_TIMEOUT && late_stale)
      stale_acks = stale_acks + 1;
    if (status_a == ST_TIMEOUT && late_phase == 3 && late_b_rise < b_after_min)
      b_after_min = late_b_rise;
    if (status_a != ST_OK && status_a != ST_TIMEOUT)
      fail($sformatf("late restart %0.0f ns: A status %0d", offset, status_a));
    if (!write && status_a == ST_OK && value_a !== a_old)
      fail($sformatf("late restart %0.0f ns: A read 0x%08h, expected 0x%08h", offset, value_a, a_old));
    if (status_b != ST_OK)
      fail($sformatf("late restart %0.0f ns: B status %0d", offset, status_b));
    else if (value_b !== b_value)
      fail($sformatf("late restart %0.0f ns: B returned 0x%08h, B holds 0x%08h", offset, value_b,
                     b_value));
    if (write) begin
      if (domain_landings(PIX_L) - prior != (a_ok ? 1 : 0))
        fail($sformatf("late restart %0.0f ns: write reported %0d landed %0d times", offset,
                       status_a, domain_landings(PIX_L) - prior));
      expect_read(16'h6000, a_ok ? a_new : a_old,
                  $sformatf("late restart %0.0f ns, A after the write", offset));
    end else if (domain_landings(PIX_L) != prior) begin
      fail($sformatf("late restart %0.0f ns: a read changed the register", offset));
    end
  endtask

  // Channel access, driven just after an edge and ended by done
  int direct_landings = 0;
  logic [31:0] direct_seen = '0;

  always @(posedge clk_direct) begin
    if (direct_rst_n && u_direct_pix.scratch != direct_seen && direct_seen != '0)
      direct_landings = direct_landings + 1;
    direct_seen = direct_rst_n ? u_direct_pix.scratch : '0;
  end

  task automatic direct_begin(input logic write, input logic [OFFSET_BITS-1:0] offset,
                              input logic [31:0] data);
    direct_start  = 1'b1;
    direct_write  = write;
    direct_offset = offset;
    direct_wdata  = data;
    @(posedge clk_usb);
    #0.1;
    direct_start = 1'b0;
  endtask

  task automatic direct_end(output logic [7:0] status, output logic [31:0] value);
    int waited;
    waited = 0;
    while (!direct_done && waited < RESPONSE_LIMIT) begin
      @(posedge clk_usb);
      #0.1;
      waited = waited + 1;
    end
    if (!direct_done)
      fail("direct channel never answered");
    status = direct_done ? direct_status : 8'hFF;
    value  = direct_rdata;
  endtask

  task automatic direct_access(input logic write, input logic [OFFSET_BITS-1:0] offset,
                               input logic [31:0] data, output logic [7:0] status,
                               output logic [31:0] value);
    @(posedge clk_usb);
    #0.1;
    direct_begin(write, offset, data);
    direct_end(status, value);
  endtask

  task automatic direct_trial(input logic write, input real offset, input logic calibrate,
                              output logic a_ok);
    logic [7:0]  status;
    logic [7:0]  status_a;
    logic [7:0]  status_b;
    logic [31:0] value;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] b_value;
    logic [31:0] a_old;
    logic [31:0] a_new;
    int          prior;
    realtime     rise;

    // SCRATCH is word 0 and GEOMETRY word 8 of the pixel registers
    b_value = GEOMETRY_VALUE;
    do a_old = rnd(); while (a_old == '0);
    direct_access(1'b1, 10'd0, a_old, status, value);
    do a_new = rnd(); while (a_new == a_old || a_new == '0);
    usb_cycles(20);
    if (status != ST_OK)
      fail($sformatf("direct channel: setup status %0d", status));
    @(negedge clk_direct);
    direct_run = 1'b0;
    usb_cycles(5);
    prior = direct_landings;

    // A, then B in the cycle after A ends
    @(posedge clk_usb);
    #0.1;
    direct_begin(write, 10'd0, a_new);
    wait (direct_req.req);
    rise = $realtime;
    forked_done = 1'b0;
    fork
      begin
        if (calibrate) begin
          wait (!direct_req.req);
          withdraw_after = $realtime - rise;
          #300;
        end else begin
          #(withdraw_after + offset - ($realtime - rise));
        end
        direct_run = 1'b1;
        forked_done = 1'b1;
      end
    join_none
    direct_end(status_a, value_a);
    direct_begin(1'b0, 10'd8, 32'h0);
    direct_end(status_b, value_b);
    wait (forked_done);
    usb_cycles(30);

    a_ok = status_a == ST_OK;
    if (status_a != ST_OK && status_a != ST_TIMEOUT)
      fail($sformatf("direct late restart %0.0f ns: A status %0d", offset, status_a));
    if (!write && status_a == ST_OK && value_a !== a_old)
      fail($sformatf("direct late restart %0.0f ns: A read 0x%08h, expected 0x%08h", offset, value_a,
                     a_old));
    if (status_b != ST_OK)
      fail($sformatf("direct late restart %0.0f ns: B status %0d", offset, status_b));
    else if (value_b !== b_value)
      fail($sformatf("direct late restart %0.0f ns: B returned 0x%08h, B holds 0x%08h", offset,
                     value_b, b_value));
    if (write) begin
      if (direct_landings - prior != (a_ok ? 1 : 0))
        fail($sformatf("direct late restart %0.0f ns: write reported %0d landed %0d times", offset,
                       status_a, direct_landings - prior));
      direct_access(1'b0, 10'd0, 32'h0, status, value);
      if (value !== (a_ok ? a_new : a_old))
        fail($sformatf("direct late restart %0.0f ns: A reads 0x%08h after the write", offset, value));
    end else if (direct_landings != prior) begin
      fail($sformatf("direct late restart %0.0f ns: a read changed the register", offset));
    end
  endtask

  task automatic test_direct;
    logic a_ok;
    logic last_ok;
    int   boundary;
    int   switches;
    for (int kind = 0; kind < 2; kind++) begin
      direct_trial(kind == 1, 0.0, 1'b1, a_ok);
      boundary = 999;
      switches = 0;
      last_ok  = 1'b1;
      for (int offset = late_from; offset <= late_to; offset++) begin
        direct_trial(kind == 1, real'(offset), 1'b0, a_ok);
        if (a_ok != last_ok) begin
          switches = switches + 1;
          boundary = offset;
        end
        last_ok = a_ok;
      end
      $display("direct late restart, %s: withdrawn %0.1f ns after the rise, A times out from %0d ns, %0d outcome changes",
               kind ? "write" : "read", withdraw_after, boundary, switches);
      if (switches != 1)
        fail($sformatf("direct late restart %s: outcome changed %0d times", kind ? "write" : "read",
                       switches));
    end
  endtask

  task automatic test_late;
    logic a_ok;
    logic last_ok;
    int   boundary;
    int   switches;
    for (int kind = 0; kind < 2; kind++) begin
      late_trial(kind == 1, 0.0, 1'b1, a_ok);
      $display("late restart, %s: request withdrawn %0.1f ns after it rose", kind ? "write" : "read",
               withdraw_after);
      if (withdraw_after < 1000.0 * USB_PERIOD || withdraw_after > 1030.0 * USB_PERIOD)
        fail($sformatf("withdrawal %0.1f ns after the request rose", withdraw_after));
      boundary = 999;
      switches = 0;
      last_ok  = 1'b1;
      for (int offset = late_from; offset <= late_to; offset++) begin
        late_trial(kind == 1, real'(offset), 1'b0, a_ok);
        if (a_ok != last_ok) begin
          switches = switches + 1;
          boundary = offset;
        end
        last_ok = a_ok;
      end
      $display("late restart, %s: A times out from %0d ns, %0d outcome changes", kind ? "write" : "read",
               boundary, switches);
      $display("late restart, %s: %0d late acknowledges of A discarded, B rose %0.1f ns after A at the earliest",
               kind ? "write" : "read", stale_acks, b_after_min);
      if (stale_acks == 0)
        fail("late restart: no acknowledge of A arrived after its withdrawal");
      stale_acks  = 0;
      b_after_min = 1.0e9;
      if (switches != 1)
        fail($sformatf("late restart %s: outcome changed %0d times over the sweep", kind ? "write" : "read",
                       switches));
      if (boundary < -115 || boundary > -75)
        fail($sformatf("late restart %s: A completes up to %0d ns, about -95 expected",
                       kind ? "write" : "read", boundary));
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  // A sequence that stops making progress fails instead of hanging
  initial begin
    #100ms;
    fail("watchdog, the sequence stopped");
    $display("FAIL %0d", failures);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("late_from=%d", late_from));
    void'($value$plusargs("late_to=%d", late_to));
    seed = seed * 32'h9E37_79B9 + 3;
    for (int d = 0; d < 8; d++) begin
      earliest[d]       = 1000;
      earliest_count[d] = 0;
      landings[d] = 0;
      landed[d]   = '0;
      cfg_seen[d] = '0;
      rst_seen[d] = 1'b0;
    end
    $display("regbus_tb: test %s, seed %0d", test, seed);

    #3 por_n = 1'b0;
    #200 por_n = 1'b1;
    wait (domain_rst_n === 8'hFF);
    usb_cycles(20);

    case (test)
      "basic":    test_basic();
      "pipeline": test_pipeline();
      "stopped":  test_stopped();
      "resets":   test_resets();
      "usbreset": test_usb_reset();
      "late":     test_late();
      "direct":   test_direct();
      default:    fail({"unknown test ", test});
    endcase

    if (test == "resets") begin
      $display("outcomes: %0d ok (%0d lost to the reset), %0d in reset, %0d timeout", outcome_ok,
               ok_lost, outcome_reset, outcome_timeout);
      for (int d = 1; d < 8; d++)
        if (d != SDRAM && d != RX) begin
          $display("%s: earliest request %0d usb cycles after the release, %0d accesses within a cycle of it",
                   domain_name(d), earliest[d], earliest_count[d]);
          if (earliest_count[d] < 2)
            fail($sformatf("%s: the sweep met the earliest access only %0d times", domain_name(d),
                           earliest_count[d]));
        end
      $display("requests still raised when their target left reset: %0d", in_flight_across);
      if (in_flight_across == 0)
        fail("no request was raised across a target release");
    end

    // Nothing left over
    usb_cycles(100);
    if (from_fpga.size() != 0)
      fail($sformatf("%0d response bytes without a request", from_fpga.size()));

    $display("regbus_tb: %0d responses, %0d failures", responses, failures);
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL %0d", failures);
    $finish;
  end

endmodule
