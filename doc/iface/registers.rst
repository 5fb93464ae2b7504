.. ===========================================================================
.. registers.rst : register map
.. ===========================================================================

3 Register Map
==============

3.1 Addressing
--------------

Registers are 32 bits wide and are addressed by a 16-bit byte address. Bits
14:12 select the clock domain (its index in section 2.1 of the
specification), bits 11:2 the register and bits 1:0 must be zero. An address
with bit 15 set, the domain without registers (2, clk_sdram_phase), a misaligned address or an unmapped register returns "bad address".
A write to a read-only register also returns "bad address" and changes
nothing. Each register lives in the domain given by its address, and a
register of a domain in reset returns "in reset" (section 4.5).

The access types are listed in the following table.

======  ==========================================================================
Access  Meaning
======  ==========================================================================
RW      read and write
RO      read only
W1C     sticky flags, set by events, cleared by writing 1, an event wins a clear
WO      command bits, act once per write of 1, read as zero
RSV     reserved, reads zero, writes are ignored, status ok
======  ==========================================================================

Counters are 32 bits wide, wrap, and are cleared by CONTROL.CLEAR_COUNTERS of
their domain or by its reset. Every register returns to its reset value when
its domain is reset. Unused bits read as zero.

3.2 Host Port Registers, clk_usb
--------------------------------

The registers of the host port are listed in the following table.

======  ===============  ======  ============  ==============================================================
Addr    Name             Access  Reset         Fields
======  ===============  ======  ============  ==============================================================
0x0000  ID               RO      0x48535052    identification
0x0004  VERSION          RO      0x00040300    map revision in 31:16, design version in 15:0 with
                                               the major number in 15:8 and the minor in 7:0 (3.0).
                                               Map revision 4 adds TRACE_RING_BASE, TRACE_RING_END and
                                               REQUEST_GAP, revision 3 added RANGE
0x0008  SCRATCH          RW      0             free for bus tests
0x000C  SYS_RESET        RW      0             one bit per domain index, 1 holds the domain in reset.
                                               Bit 0 (usb) resets the host port after the response and
                                               reads as zero.
0x0010  RESET_STATUS     RO      live          one bit per domain index, 1 when the domain is in reset
0x0014  HOST_STICKY      W1C     0             TIMEOUT per domain in 7:0, REFUSED (domain in reset) per
                                               domain in 15:8, BAD_COMMAND in 16, DISCARD (bytes dropped
                                               before a sync byte or at the gap limit) in 17
0x0018  BUS_CLEAN        RO      live          one bit per domain index, 1 when the channel is clean.
                                               Domains 0 and 2 have no channel and read clean.
0x001C  TIMEOUTS         RO      0             register accesses and block reads answered "timeout"
0x0020  DISCARDS         RO      0             bytes dropped while searching for a sync byte, and the bytes
                                               of partial requests dropped at the gap limit (section 4.2)
0x0024  RANGE            RO      0x01170046    coarse range N (``COARSE_DISP``) in 7:0, the top of the
                                               full-resolution range, 4N - 1, in 24:16
0x0028  TRACE_RING_BASE  RO      0x00600000    SDRAM byte address of the trace ring's first word
0x002C  TRACE_RING_END   RO      0x04000000    byte address one past the ring's last word,
                                               TRACE_RING_BASE + 4 x ``TRACE_RING_WORDS``
0x0030  REQUEST_GAP      RO      1,048,576     gap limit of the host port in clk_usb cycles
                                               (``REQUEST_GAP_CYCLES``, section 4.2)
======  ===============  ======  ============  ==============================================================

RANGE, TRACE_RING_BASE, TRACE_RING_END and REQUEST_GAP are fixed when the
design is built. The reset values are those of the product build (N = 70,
disparities 0 to 279, the full ring of section 9.5 of the specification). A
build with the range of the first release (N = 64) reads 0x00FF0040 in
RANGE. The short-frame testbench build has a ring of 65,536 words, so
TRACE_RING_END reads 0x00640000, and a gap limit of 12,583 cycles, which is
the product limit scaled by the ratio of the trigger periods (25,000 to
2,083,333 clk_sys cycles). The full-resolution range is defined in section
4.1 of the specification.

3.3 System Registers, clk_sys
-----------------------------

The registers of clk_sys are listed in the following table. The port of each
field is named in parentheses.

======  =================  ======  ==========  ==================================================================
Addr    Name               Access  Reset       Fields
======  =================  ======  ==========  ==================================================================
0x1000  SCRATCH            RW      0           free for bus tests
0x1004  CONTROL            WO      0           CLEAR_COUNTERS in 0, TRIGGER_PRESET in 1 (cmd_trigger_preset),
                                               CLEAR_SDRAM_STATS in 2
0x1010  STATUS             RO      live        SENSOR_LOST_L in 0, SENSOR_LOST_R in 1 (sensor_lost_l, _r)
0x1014  STICKY             W1C     0           LOSS_L in 0, LOSS_R in 1, DROP_L in 2, DROP_R in 3,
                                               UNTAGGED_L in 4, UNTAGGED_R in 5, UNPAIRED_L in 6,
                                               UNPAIRED_R in 7
0x1020  TRIGGER_PERIOD     RW      2,083,333   clk_sys cycles between triggers, none in the first 8,000 cycles
                                               after a clk_sys reset (cfg_trigger_period)
0x1024  LATENCY_LIMIT      RW      1,500,000   trigger-to-FV limit in clk_sys cycles, clamped to 1,950,000
                                               on write (cfg_latency_limit)
0x1028  TRIGGER_ENABLE     RW      1           ENABLE in 0 (cfg_trigger_enable)
0x102C  TRIGGER_COUNT      RO      live        trigger count (trigger_count)
0x1030  TRIGGER_PRESET     RW      0           loaded into the trigger count by CONTROL.TRIGGER_PRESET
                                               (cfg_trigger_preset)
0x1040  FRAMES_L           RO      0           left frames written complete (evt_frame_l)
0x1044  FRAMES_R           RO      0           right frames written complete (evt_frame_r)
0x1048  DROPS_L            RO      0           left frames dropped by the line guard or by a preset
                                               (evt_drop_l)
0x104C  DROPS_R            RO      0           right frames dropped by the line guard or by a preset
                                               (evt_drop_r)
0x1050  UNTAGGED_L         RO      0           left frame starts outside the latency limit, or dropped by a count
                                               preset before the writer took them (evt_untagged_l)
0x1054  UNTAGGED_R         RO      0           the same for the right eye (evt_untagged_r)
0x1058  LOSSES_L           RO      0           left sensor loss events (evt_loss_l)
0x105C  LOSSES_R           RO      0           right sensor loss events (evt_loss_r)
0x1060  PAIRS_REPLAYED     RO      0           pairs replayed to the core (evt_pair_replayed)
0x1064  PAIRS_PASSED       RO      0           pairs passed over at a select and pairs aborted after they were
                                               taken (evt_pair_passed)
0x1068  UNPAIRED_L         RO      0           complete left frames retired without their pair
                                               (evt_unpaired_l)
0x106C  UNPAIRED_R         RO      0           complete right frames retired without their pair
                                               (evt_unpaired_r)
0x1080  SDRAM_CYCLES       RO      0           clk_sys cycles since the statistics were cleared
0x1084  SDRAM_BUSY         RO      0           cycles with a command or data on the bus (sdram_busy)
0x1088  SDRAM_DATA         RO      0           cycles with a data word on the bus (sdram_data)
0x108C  SDRAM_REFRESHES    RO      0           refresh commands (sdram_refresh)
0x1090  GRANTS_CAPTURE_L   RO      0           grants to the left capture port (sdram_grant[0])
0x1094  GRANTS_CAPTURE_R   RO      0           grants to the right capture port (sdram_grant[1])
0x1098  GRANTS_REPLAY      RO      0           grants to the replay (sdram_grant[2])
0x109C  GRANTS_TRACE       RO      0           grants to the trace writer (sdram_grant[3])
0x10A0  GRANTS_HOST        RO      0           grants to the host block read (sdram_grant[4])
0x10A4  SDRAM_WAIT_MAX     RO      0           longest wait for a grant in cycles, 15:0 (sdram_wait, valid
                                               with a grant)
0x10C0  I2C_TIMING         RW      0x02710271  LOW in 15:0 (SCL low, clk_sys cycles), HIGH in 31:16 (SCL high),
                                               both 625 (cfg_i2c_low, cfg_i2c_high)
0x10C4  I2C_COMMAND        WO      0           DATA in 7:0, START in 8, STOP in 9, WRITE in 10, READ in 11,
                                               NACK in 12 (i2c_cmd_*). A write with any of 11:8 set issues
                                               one command (i2c_cmd_valid).
0x10C8  I2C_STATUS         RO      0           BUSY in 0, NACK in 1, LOST in 2, TIMEOUT in 3, REJECTED in 4,
                                               OWNED in 5 (the bus is owned), read byte in 15:8
0x10CC  I2C_TIMEOUT        RW      1,250,000   clk_sys cycles that SCL may be held low (cfg_i2c_timeout)
0x10E0  MDIO_COMMAND       WO      0           REGISTER in 4:0, PHY in 9:5, WRITE in 10 (0 read, 1 write),
                                               START in 11. A write with START set issues one frame.
0x10E4  MDIO_DATA          RW      0           write data in 15:0 (cfg_mdio_data)
0x10E8  MDIO_STATUS        RO      0           BUSY in 0, ABSENT in 1, REJECTED in 2, read data in 31:16
0x10EC  PHY_CONTROL        RW      0           RESET in 0, 1 holds the PHY reset pin low (cfg_phy_reset)
0x1100  TRACE_CONTROL      WO      0           ARM in 0, STOP in 1, FORCE in 2 (cmd_trace_arm, _stop, _force)
0x1104  TRACE_STATUS       RO      0           RUNNING in 0, TRIGGERED in 1, WRAPPED in 2 (trace_running,
                                               trace_triggered, trace_wrapped)
0x1108  TRACE_TRIGGER      RW      0           source mask in 5:0, section 9.5 of the specification
                                               (cfg_trace_trigger)
0x1110  TRACE_POST_COUNT   RW      0           words from TRACE_TRIG_ADDR on, clamped to 15,204,320 on write
                                               (cfg_trace_post_count)
0x1114  TRACE_START_ADDR   RO      0x00600000  byte address where the last capture was armed (trace_start_addr)
0x1118  TRACE_TRIG_ADDR    RO      0x00600000  byte address of the first word at or after the trigger, the
                                               write address until then (trace_trig_addr)
0x111C  TRACE_END_ADDR     RO      0x00600000  byte address where the last capture stopped (trace_end_addr)
0x1120  TRACE_WRITE_ADDR   RO      0x00600000  byte address of the next word, live (trace_write_addr)
0x1124  TRACE_EVENTS       RW      0           ENABLE in 0 (cfg_trace_events)
0x1128  TRACE_WORDS        RO      0           words written to the ring, fill words included (evt_trace_word)
======  =================  ======  ==========  ==================================================================

Each STICKY flag is set by the event that its counter counts (LOSS_L by
evt_loss_l, for example). STATUS, STICKY and seven of the counters are sent in every
status packet (section 5.4).

The SDRAM statistics are cleared by CONTROL.CLEAR_SDRAM_STATS, and the
efficiency over a window is SDRAM_DATA / SDRAM_CYCLES.

3.4 Core Registers, clk_core
----------------------------

The registers of clk_core are listed in the following table.

======  ================  ======  ==========  ==================================================================
Addr    Name              Access  Reset       Fields
======  ================  ======  ==========  ==================================================================
0x3000  SCRATCH           RW      0           free for bus tests
0x3004  CONTROL           WO      0           CLEAR_COUNTERS in 0
0x3010  STATUS            RO      live        BUSY in 0, a frame is in the core (core_busy)
0x3014  STICKY            W1C     0           UNDERRUN in 0, ABORT in 1, TRACE_OVERFLOW in 2 (evt_trace_lost)
0x3020  THRESHOLDS        RW      0x00000201  LR_THRESHOLD in 3:0, reset 1 (cfg_lr_threshold),
                                              MEDIAN_THRESHOLD in 11:8, reset 2 (cfg_median_threshold)
0x3040  FRAMES_DONE       RO      0           frames completed by the core (evt_frame_done)
0x3044  UNDERRUNS         RO      0           replay underruns (evt_underrun)
0x3048  ABORTS            RO      0           frames aborted (evt_abort)
0x304C  LAST_FRAME        RO      live        trigger count of the last frame started (last_frame_count)
0x3100  TRACE_SOURCE      RW      0           SELECT in 2:0 (cfg_trace_select), ENABLE in 4 (cfg_trace_enable)
0x3104  TRACE_WINDOW_X    RW      0x04FF0000  x0 in 10:0, reset 0, x1 in 26:16, reset 1279 (cfg_trace_x0, _x1)
0x3108  TRACE_WINDOW_Y    RW      0x031F0000  y0 in 9:0, reset 0, y1 in 25:16, reset 799 (cfg_trace_y0, _y1)
0x310C  TRACE_DECIMATION  RW      0           D - 1 in 3:0 (cfg_trace_decimation)
0x3110  TRACE_FRAME       RW      0           trigger count that sets the frame match bit of the row markers
                                              (cfg_trace_frame)
0x3140  TRACE_LOST        RO      0           trace words lost to a full FIFO or staging register
                                              (evt_trace_lost)
======  ================  ======  ==========  ==================================================================

The core samples the thresholds at in_frame_start, as section 5.5 of the
specification states.

3.5 Transmit Registers, clk_tx
------------------------------

The registers of clk_tx are listed in the following table. Addresses are sent
most significant byte first on the wire, and the register holds them as one
number (for example, IP address 192.168.1.10 is 0xC0A8010A).

======  ================  ======  ==============  ==============================================================
Addr    Name              Access  Reset           Fields
======  ================  ======  ==============  ==============================================================
0x4000  SCRATCH           RW      0               free for bus tests
0x4004  CONTROL           WO      0               CLEAR_COUNTERS in 0
0x4010  STATUS            RO      live            LINK_UP in 0 (link_up), RX_CLOCK in 1 (rx_clock)
0x4014  STICKY            W1C     0               OVERRUN in 0, ABORT_SENT in 1
0x4020  MAC_LOW           RW      0x00000001      MAC address bits 31:0 (cfg_mac)
0x4024  MAC_HIGH          RW      0x00000200      MAC address bits 47:32 in 15:0
0x4028  IP_ADDRESS        RW      0xC0A8010A      own IP address (cfg_ip)
0x402C  UDP_PORTS         RW      0x13881388      source port in 15:0 (cfg_udp_source), destination port in
                                                  31:16 (cfg_udp_dest), both 5000
0x4030  DEST_IP           RW      0xC0A80101      destination IP address (cfg_dest_ip)
0x4034  DEST_MAC_LOW      RW      0xFFFFFFFF      destination MAC bits 31:0 (cfg_dest_mac)
0x4038  DEST_MAC_HIGH     RW      0x0000FFFF      destination MAC bits 47:32 in 15:0
0x4040  PAIRS_FORWARDED   RO      0               frames closed by an end-of-frame packet (evt_pair_forwarded)
0x4044  PACKETS_SENT      RO      0               disparity packets sent (evt_packet)
0x4048  ABORTS_SENT       RO      0               abort packets sent (evt_abort_sent)
0x404C  STATUS_PACKETS    RO      0               status packets sent (evt_status_packet)
0x4050  ROWS_BROKEN       RO      0               rows of open frames discarded by the framer (evt_overrun)
0x4054  ARP_REPLIES       RO      0               ARP replies sent (evt_arp_reply)
0x4058  ARP_DROPS         RO      0               ARP requests dropped because the reply queue was full
                                                  (evt_arp_drop)
======  ================  ======  ==============  ==============================================================

The receive side uses MAC_LOW, MAC_HIGH and IP_ADDRESS for its address
filter and for ARP. The host changes them only while no frame is being
forwarded, because clk_rx takes them as quasi-static values.

3.6 Receive Registers, clk_rx
-----------------------------

The registers of clk_rx are listed in the following table. Their clock is the
PHY's RXC, so they return "timeout" while RXC is stopped.

======  ================  ======  ==========  ==================================================================
Addr    Name              Access  Reset       Fields
======  ================  ======  ==========  ==================================================================
0x5000  SCRATCH           RW      0           free for bus tests
0x5004  CONTROL           WO      0           CLEAR_COUNTERS in 0
0x5010  STATUS            RO      live        in-band status: LINK in 0, SPEED in 2:1, DUPLEX in 3
0x5014  STICKY            W1C     0           FCS_ERROR in 0, DROP in 1
0x5040  RX_FRAMES         RO      0           frames accepted by the address filter with a good FCS
0x5044  RX_FCS_ERRORS     RO      0           frames with a bad FCS, RX_ER or no start frame delimiter
0x5048  RX_DROPS          RO      0           runts, oversize frames and ARP requests that found the previous
                                              request still crossing to clk_tx
0x504C  ARP_REQUESTS      RO      0           ARP requests for the own IP address passed to the reply queue
======  ================  ======  ==========  ==================================================================

3.7 Pixel Registers, clk_pix_l and clk_pix_r
--------------------------------------------

Each eye has the registers of the following table, at base 0x6000 for the left
eye and 0x7000 for the right eye. Their clock is the sensor's PCLK, so they
return "timeout" while the sensor clock is absent.

======  ================  ======  ==========  ==================================================================
Offset  Name              Access  Reset       Fields
======  ================  ======  ==========  ==================================================================
0x000   SCRATCH           RW      0           free for bus tests
0x004   CONTROL           WO      0           CLEAR_COUNTERS in 0
0x010   STATUS            RO      live        IN_FRAME in 0 (in_frame), RESYNC in 1 (resync)
0x014   STICKY            W1C     0           OVERRUN in 0, BAD_FRAME in 1
0x020   GEOMETRY          RO      0x03200500  WIDTH in 10:0 (1280), HEIGHT in 25:16 (800). The synthesized
                                              frame size, which the capture checks (section 3.1 of the
                                              specification)
0x040   FRAMES            RO      0           frame starts seen (evt_frame)
0x044   BAD_FRAMES        RO      0           frames marked bad (evt_bad)
0x048   OVERRUNS          RO      0           words lost to a full capture FIFO (evt_overrun)
======  ================  ======  ==========  ==================================================================
