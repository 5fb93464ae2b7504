.. ===========================================================================
.. 08-output.rst : disparity packets on gigabit Ethernet
.. ===========================================================================

8 Output Bridge
===============

The output bridge takes the core's output stream of section 5.2 in clk_core
and sends it as UDP packets on a 1000BASE-T RGMII link in clk_tx. The bridge
packs two output words into each 36-bit entry of an asynchronous FIFO
(``cdc_fifo``, 512 x 36). In clk_tx the framer moves the pixels into an
8 KB packet buffer and queues one packet for each half row as soon as that
half is complete. The MAC sends the queued packets and the status packets,
computes the IPv4 header checksum and the FCS, and drives the RGMII transmit
nibbles. The byte layout of every packet and the rules a receiver relies on
are given in the interface document, section 5 (Output Packets).

The unit is ``net_top`` in ``rtl/net``. Its parameters are the row width
``WIDTH`` (1280, a multiple of 4 up to 1364) and the status timeout
``STATUS_TIMEOUT`` (2^22 clk_tx cycles).

8.1 Ports
---------

The core side of the unit is listed in the following table. All ports are in
clk_core and are driven by the core's ports of the same meaning.

====================  =====  ======  ==================================================
Port                  Dir    Width   Meaning
====================  =====  ======  ==================================================
clk_core, core_rst_n  in     1       core clock and its reset
core_valid            in     1       out_valid
core_word             in     16      out_word, the output word of section 4.8
core_row_start        in     1       out_row_start, with the first word of a row
core_row              in     10      out_row
core_frame_end        in     1       out_frame_end, with the last word of the last row
core_frame_count      in     32      out_frame_count
core_frame_abort      in     1       out_frame_abort
====================  =====  ======  ==================================================

The status sources are listed in the following table. They are in clk_sys and
are driven by the system registers of the interface document, section 3.3,
each counter by the low 16 bits of its register.

====================  =====  ======  ==================================================
Port                  Dir    Width   Meaning
====================  =====  ======  ==================================================
clk_sys, sys_rst_n    in     1       system clock and its reset
sys_trigger           in     1       one-cycle pulse with every trigger
sys_trigger_count     in     32      TRIGGER_COUNT, valid from the cycle after the pulse
sys_status_flags      in     16      STICKY bits 7:0 in 7:0, STATUS bits 7:0 in 15:8
sys_losses_left       in     16      LOSSES_L
sys_losses_right      in     16      LOSSES_R
sys_drops_left        in     16      DROPS_L
sys_drops_right       in     16      DROPS_R
sys_untagged_left     in     16      UNTAGGED_L
sys_untagged_right    in     16      UNTAGGED_R
sys_pairs_passed      in     16      PAIRS_PASSED
====================  =====  ======  ==================================================

The transmit side is listed in the following table. The configuration inputs
come from the clk_tx registers of the interface document, section 3.5, and
are sampled at the start of each packet, so a change never splits a packet.
The events are one-cycle pulses for the counters of the same registers, given
as each packet ends.

==================  =====  ======  ====================================================
Port                Dir    Width   Meaning
==================  =====  ======  ====================================================
clk_tx, tx_rst_n    in     1       transmit clock, 125 MHz, and its reset
cfg_enable          in     1       frames may open and status packets may start
cfg_mac             in     48      source MAC address
cfg_ip              in     32      source IPv4 address
cfg_dest_mac        in     48      destination MAC address
cfg_dest_ip         in     32      destination IPv4 address
cfg_udp_source      in     16      UDP source port
cfg_udp_dest        in     16      UDP destination port
evt_packet          out    1       a data packet was sent
evt_pair_forwarded  out    1       an end-of-frame packet was sent
evt_abort_sent      out    1       an abort packet was sent
evt_status_packet   out    1       a status packet was sent
evt_overrun         out    1       the framer discarded a row of the open frame
txd_rise            out    4       TXD in the first half of the cycle, bits 3:0
txd_fall            out    4       TXD in the second half of the cycle, bits 7:4
txctl_rise          out    1       TX_CTL in the first half, TX_EN
txctl_fall          out    1       TX_CTL in the second half, TX_EN xor TX_ER
==================  =====  ======  ====================================================

The receive ports (clk_rx, rx_rst_n, rxd_rise, rxd_fall, rxctl_rise,
rxctl_fall) are reserved for the receive path of section 8.9 and are not
used in this release.

8.2 Bridge and FIFO Entries
---------------------------

Every FIFO entry carries a kind in bits 35:32 and 32 bits of data. The kinds
are listed in the following table.

=====  ========  ==================================================================
Kind   Name      Data
=====  ========  ==================================================================
1      HEAD      frame count of the row, first entry of a row record
2      ROW       row number in bits 9:0
3      PIXELS    two output words, the earlier one in bits 15:0
4      END       end-of-frame flag in bit 0, last entry of a row record
5      ABORT     zero, the frame in progress is aborted
6      RESTART   zero, first entry after clk_core leaves reset
=====  ========  ==================================================================

A row record is HEAD, ROW, WIDTH/2 PIXELS entries and END. HEAD is written in
the cycle of out_row_start, ROW in the next cycle, and each PIXELS entry in the
cycle after its second word, so the bridge writes at most one entry a cycle
and never buffers more than one pair. Row entries cannot wait. The first one
that the FIFO refuses ends the record, and no further PIXELS entry of that row
is written. END, ABORT and RESTART wait until a cycle in which no row entry is
written and the FIFO accepts them. END is owed by every row whose HEAD was
accepted, also by a cut one. An abort ends the row in progress without an
END.

The FIFO refuses entries only while either side is in reset or its pointers
are being cleared after a reset, or when the framer has stopped reading
because its queue is full, which happens only when the link is slower than
the stream.

8.3 Framer
----------

The framer reads the FIFO at most every third cycle, through two registers, so
no logic follows the SRAM output. That is 41.7 million entries a second
against the 25 million that the bridge writes during a row. It writes the
pixel words into the packet buffer (``sram2p_4096x16``) at a write pointer.
When the WIDTH/2 words of a segment have been written, the segment is
committed and its queue entry is pushed. Segment 1 is pushed when END arrives,
with the end-of-frame flag of END. The queue holds four entries, each an abort
or a segment with its frame count, row and flags.

The framer keeps one open frame. The actions on each entry are listed in the
following table, in which a break closes the open frame, if there is one,
with an abort entry in the queue, counts a broken row and moves the write
pointer back to the last committed word.

=====================================================  ==============================================
Entry                                                  Action
=====================================================  ==============================================
HEAD between records                                   a record starts
ROW that continues the open frame in order             the record is accepted
other ROW of row 0, while cfg_enable is set            break, then the record opens a new frame
other ROW                                              break, and the record is discarded
PIXELS or END in order within an accepted record       words written, segments pushed
END with the end-of-frame flag                         segment 1 pushed, the frame closes
ABORT or RESTART                                       break
any other entry inside a record, or between records    break, then entries other than HEAD, ABORT
while a frame is open                                  and RESTART are discarded
any other entry while no frame is open                 discarded
=====================================================  ==============================================

An abort entry follows every segment of its frame in the queue, so its packet
follows them on the wire. A frame that broke before its first segment was
complete still gets an abort packet.

The buffer never runs out of space. It holds at most the segment being sent,
four queued segments and the one being written, 3,840 of its 4,096 words at
the full width, so the framer does not test for space. A full queue stops
the framer, which then stops reading the FIFO.

8.4 Packet Choice and Timing
----------------------------

The MAC takes a new packet in the idle cycle that ends the gap after the
previous one. A status packet that is due goes first, then the queue head,
which is a data packet or an abort packet. A status packet is due after
every snapshot from clk_sys, after the stale timeout of section 8.7, and
after clk_tx leaves reset. It starts only while cfg_enable is set. Data and
abort packets are sent whatever cfg_enable is, because a frame opens only
while it is set.

A packet is sent as the byte sequence of the interface document, section
5.1, one byte a clk_tx cycle, with exactly 12 idle cycles between packets
when packets are waiting. The identification field counts packets from zero
after clk_tx leaves reset. The seven variable words of the IPv4 header are
summed one a cycle during the preamble and folded twice before the checksum
byte is sent. Payload words are read from the packet buffer three cycles
before their first byte.

8.5 Rates and Buffer Sizes
--------------------------

The rates of the link at the full size and 30 frames per second are derived
in the following table.

===========================  ==================================================  =============
Quantity                     Derivation                                          Value
===========================  ==================================================  =============
data packet on the wire      8 + 14 + 20 + 8 + 16 + 1,280 + 4 + 12 bytes          1,362 bytes
data packet time             1,362 x 8 ns                                        10.90 us
row on the wire              2 packets of the 40 us line period                  21.79 us
payload                      1280 x 800 x 2 bytes x 8 x 30                       491.5 Mb/s
data on the wire             1,600 packets x 1,362 bytes x 8 x 30                523.0 Mb/s
status packets               60 x (8 + 88 + 12) bytes x 8                        0.05 Mb/s
abort packet on the wire     8 + 64 + 12 bytes                                   84 bytes
link load                    (523.0 + 0.05) / 1000                               52.3%
===========================  ==================================================  =============

The buffer peak is derived in the following table. The core writes a row as
1,280 words on consecutive clk_core cycles, 2 bytes every 20 ns, so segment 0
is complete 12.8 us after the row start. Its packet may wait for a status
packet and an abort packet that were chosen before it. After the first
payload byte the link reads 125 MB/s while the core writes 100 MB/s, so the
occupancy only falls, and segment 0 has left before segment 1 is complete.

=============================  =========================================  ===========
Quantity                       Derivation                                 Value
=============================  =========================================  ===========
segment complete in clk_tx     12.8 us + FIFO crossing                    12.9 us
status and abort packet ahead  (108 + 84) bytes x 8 ns                    1.54 us
preamble and headers           66 bytes x 8 ns                            0.53 us
bytes waiting, peak            1,280 + 100 MB/s x (0.1 + 1.54 + 0.53) us  1,497 bytes
segment 0 gone                 12.9 + 1.54 + 0.53 + 10.24 us              25.2 us
packet buffer                  4,096 words of 16 bits, 4 EBR              8,192 bytes
async FIFO                     512 entries of 36 bits, 1 EBR              2,048 bytes
=============================  =========================================  ===========

The unit uses 5 EBR, against the estimate of 8.

8.6 MAC and RGMII Transmit
--------------------------

The RGMII outputs are registered in clk_tx. The FPGA top level puts each of
TXD[3:0] and TX_CTL through an ODDRX1F cell clocked by clk_tx, with the rise
value as D0 and the fall value as D1, and drives TXC from clk_tx through a
further ODDRX1F with D0 high and D1 low, so TXC leaves edge-aligned with the
data. The PHY's internal transmit clock delay is assumed to be enabled and
to be 2.0 ns (assumed), which places the TXC edges near the middle of the
4 ns data windows. TX_ER is never asserted, because a packet starts only
with its whole payload buffered, so txctl_fall equals txctl_rise. Only
1000BASE-T is supported, and the MAC never pauses within a packet.

8.7 Status Transfer
-------------------

In clk_sys a snapshot is taken of the trigger count, the flags and the seven
counters together, into a held register without reset. A snapshot is due
after every sys_trigger pulse, after any bit of sys_status_flags rises, and
after a transfer that timed out. It is taken when the event handshake
(``cdc_pulse``) is idle, and its event is sent in the same cycle. The held
register then stays unchanged until the handshake has closed, and clk_tx
copies it when the event arrives, at least two synchronizer stages after it
changed.

The clk_tx copy is cleared by tx_rst_n. When no snapshot has arrived for
STATUS_TIMEOUT cycles (33.6 ms, just over two trigger periods), a status
packet is due with the stale flag, and again every STATUS_TIMEOUT cycles
while no snapshot arrives. A flag set in clk_sys reaches the link within
12 us, because its status packet waits for at most one data packet.

8.8 Resets
----------

Each of the three domains can be reset alone while packets are being sent.
The effects are listed in the following table. The PHY is not reset by any
of them, so the link stays up in every case.

=========  ==================================================================================
Domain     Effect
=========  ==================================================================================
clk_core   The packet on the wire is completed unchanged, and so are the queued packets,
           because their payload is already in the packet buffer. The FIFO clears both
           pointers through its flush handshake and the entries not yet read are lost.
           The bridge writes RESTART as its first entry. The framer then discards the
           partly received segment and closes the open frame with an abort packet. The
           frame of a row that starts before RESTART has been written is lost.
clk_tx     The RGMII outputs go idle at once, so a packet on the wire is cut short. The
           PHY ends the frame and the receiver discards it because its FCS fails. The
           queue and the buffer are emptied and the FIFO is flushed, refusing the
           bridge's entries meanwhile. The first packet afterwards is a status packet
           with the restart and stale flags and identification zero, which closes the
           open frame at the receiver. Rows of a frame already in progress are discarded
           until the next row 0. The counters restart from zero.
clk_sys    Snapshots stop. Data packets continue, and after STATUS_TIMEOUT cycles status
           packets come from the timer with the stale flag and the last snapshot. A
           transfer cut by the reset either completes with the unchanged held word or is
           lost. After the reset any set flag gives a snapshot at once.
=========  ==================================================================================

No port accepts a transfer while the logic behind it is in reset. The bridge
ignores the core stream during clk_core reset, the FIFO refuses writes until
both sides are out of reset and its pointers are clear, the clk_sys capture
ignores events during clk_sys reset, and clk_tx takes no snapshot event until
it has seen the request low after its own reset.

8.9 Receive Path
----------------

The receive path, with the FCS check and the ARP answer for cfg_src_ip, is
not built in this release. Its ports are reserved on ``net_top`` so that the
FPGA top level can connect the RGMII receive pins through IDDRX1F cells now,
and adding the path later changes no pin. Until then the receiver of the
packets needs a static ARP entry.

8.10 Clock Crossings
--------------------

The crossings of the unit are listed in the following table. The routed
delays of the out-of-context runs are kept in ``runs/ooc-net.md``.

=====================  ===================================  ===========================================
From and to            Signals                              Method
=====================  ===================================  ===========================================
clk_core to clk_tx     write pointer, flush acknowledge     Gray code and level synchronizers in
                                                            ``cdc_fifo``
clk_tx to clk_core     read pointer, flush request          Gray code and level synchronizers in
                                                            ``cdc_fifo``
clk_core to clk_tx     FIFO entries                         SRAM, read only behind the synchronized
                                                            write pointer
clk_sys to clk_tx      snapshot event                       ``cdc_pulse`` request
clk_tx to clk_sys      snapshot acknowledge                 ``cdc_pulse`` acknowledge
clk_sys to clk_tx      held snapshot, 160 bits              stable while the event is in flight,
                                                            routed delay below one clk_tx period
=====================  ===================================  ===========================================
