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
each counter by its whole register. The STATUS bits, the trigger pulse and
its count reach the unit through registers that keep them in step with the
counters (section 8.7).

====================  =====  ======  ==================================================
Port                  Dir    Width   Meaning
====================  =====  ======  ==================================================
clk_sys, sys_rst_n    in     1       system clock and its reset
sys_trigger           in     1       one-cycle pulse with every trigger
sys_trigger_count     in     32      TRIGGER_COUNT, valid from the cycle after the pulse
sys_status_flags      in     16      STICKY bits 7:0 in 7:0, STATUS bits 7:0 in 15:8
sys_losses_left       in     32      LOSSES_L
sys_losses_right      in     32      LOSSES_R
sys_drops_left        in     32      DROPS_L
sys_drops_right       in     32      DROPS_R
sys_untagged_left     in     32      UNTAGGED_L
sys_untagged_right    in     32      UNTAGGED_R
sys_pairs_passed      in     32      PAIRS_PASSED
====================  =====  ======  ==================================================

The transmit side is listed in the following table. The configuration inputs
other than cfg_enable come from the clk_tx registers of the interface
document, section 3.5, and
are sampled at the start of each packet, so a change never splits a packet.
The events are one-cycle pulses for the counters of the same registers, given
as each packet ends.

==================  =====  ======  ====================================================
Port                Dir    Width   Meaning
==================  =====  ======  ====================================================
clk_tx, tx_rst_n    in     1       transmit clock, 125 MHz, and its reset, which
                                   reaches each block through a leaf register
                                   (section 2.2.3)
cfg_enable          in     1       frames may open and status packets may start,
                                   tied high in the subsystem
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
rxctl_fall) feed the receive path of section 8.9.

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
with an abort entry in the queue and moves the write pointer back to the
last committed word. A break while a frame is open counts a broken row
(ROWS_BROKEN, STICKY.OVERRUN of clk_tx), except an ABORT or RESTART between
records.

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
which is a data packet or an abort packet, and then the head of the ARP
reply queue of section 8.9. A status packet is due after every snapshot
from clk_sys, after the stale timeout of section 8.7, and after clk_tx
leaves reset. Status packets and ARP replies start only while cfg_enable is
set. Data and abort packets are sent whatever cfg_enable is, because a frame
opens only while it is set.

The MAC pops the queue head through a register, one cycle after the packet
that it holds has started, so that the packet choice and the framer's fill
flags fall in separate cycles. The MAC has read the head by then, and its
next choice comes a packet later. The framer therefore sees a freed entry one
cycle after the packet starts, which delays it only while the queue is full,
and the packets on the wire are unchanged.

A packet starts in an idle cycle in which any packet is requested. The
requests are registered one by one and also as one flag for any request, so
the start is a single gate after the phase. The header word selects, the byte
offset that runs ahead of them and the checksum step are held clear while the
MAC is idle rather than cleared by the start, so that the start drives only
the phase, the identification and the packet kind. The idle cycle that starts
a packet leaves them as a clear on the start did.

A packet is sent as the byte sequence of the interface document, section
5.1 or 5.6, one byte a clk_tx cycle, with exactly 12 idle cycles between
packets when packets are waiting. The identification field counts UDP
packets from zero after clk_tx leaves reset, and an ARP reply does not
advance it. The seven variable words of the IPv4 header are
summed one a cycle during the preamble and folded twice before the checksum
byte is sent. Payload words are read from the packet buffer three cycles
before their first byte. The header bytes come from 8-byte words merged by
AND-OR under one-hot word selects, so at most one select of the header words
and the ARP reply words is set at any time, which an assertion in the MAC
checks in simulation.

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
status packets               60 x (8 + 102 + 12) bytes x 8                       0.06 Mb/s
abort packet on the wire     8 + 64 + 12 bytes                                   84 bytes
link load                    (523.0 + 0.06) / 1000                               52.3%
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
status and abort packet ahead  (122 + 84) bytes x 8 ns                    1.65 us
preamble and headers           66 bytes x 8 ns                            0.53 us
bytes waiting, peak            1,280 + 100 MB/s x (0.1 + 1.65 + 0.53) us  1,508 bytes
segment 0 gone                 12.9 + 1.65 + 0.53 + 10.24 us              25.3 us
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
32-bit counters together, into a held register of 272 bits without reset. A
snapshot is due after every sys_trigger pulse, after any bit of
sys_status_flags rises, and after a transfer that timed out. It is taken when
the event handshake (``cdc_pulse``) is idle, and its event is sent in the same
cycle. The held register then stays unchanged until the handshake has closed,
and clk_tx copies it when the event arrives, at least two synchronizer stages
after it changed.

Every field of a snapshot shows the same events. Each counter registers its
event pulse before it counts, so an event pulsed in cycle t shows in the
counter from cycle t + 2. The STICKY flags are set from the same registered
pulses and show from t + 2 as well. ``sensor_lost``, which rises with
``evt_loss``, passes through two registers before it enters sys_status_flags,
and the trigger pulse and TRIGGER_COUNT, which steps in the cycle after the
pulse, pass through one. The delays are listed in the following table, in
clk_sys cycles after the cycle of the event.

=============================  ==========  =============================================
Field                          Shows from  Snapshot taken, at the earliest
=============================  ==========  =============================================
counter and its STICKY flag    t + 2       t + 3, when the flag rises
STATUS (SENSOR_LOST_L and _R)  t + 2       t + 3, together with LOSSES and STICKY.LOSS
trigger count                  t + 2       t + 2, after the trigger pulse
=============================  ==========  =============================================

The snapshot of a loss is thus taken 24 ns after ``evt_loss`` at the
earliest, and the register STATUS shows the loss 16 ns before the status
fields do.

The clk_tx copy is cleared by the clk_tx reset. When no snapshot has arrived
for STATUS_TIMEOUT cycles (33.6 ms, just over two trigger periods), a status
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

The receive path (``net_rx``, clk_rx) takes the RGMII receive halves from the
IDDRX1F cells of the FPGA top level, checks each frame and answers ARP
requests for the own IP address through the transmit MAC. It exists so that
a host can reach the subsystem without a static ARP entry. It receives no
other traffic. The crossing and the reply queue are ``net_arp_queue``, and
the clock presence detector is ``net_rx_clock``.

The receive ports of ``net_top`` and the outputs that it adds for the tx
registers are listed in the following table. Events are one-cycle pulses in
the domain of the port.

==================  =====  ======  =====  ==============================================
Port                Dir    Width   Clock  Meaning
==================  =====  ======  =====  ==============================================
clk_rx, rx_rst_n    in     1       rx     receive clock (RXC) and its reset, which
                                          reaches each block through a leaf register
                                          (section 2.2.3)
rxd_rise            in     4       rx     RXD sampled on the rising RXC edge
rxd_fall            in     4       rx     RXD sampled on the falling RXC edge
rxctl_rise          in     1       rx     RX_CTL on the rising edge, RX_DV
rxctl_fall          in     1       rx     RX_CTL on the falling edge, RX_DV xor RX_ER
rx_evt_frame        out    1       rx     RX_FRAMES
rx_evt_fcs_error    out    1       rx     RX_FCS_ERRORS
rx_evt_drop         out    1       rx     RX_DROPS
rx_evt_arp_request  out    1       rx     ARP_REQUESTS
rx_link             out    1       rx     in-band link bit, STATUS.LINK of clk_rx
rx_speed            out    2       rx     in-band speed, STATUS.SPEED of clk_rx
rx_duplex           out    1       rx     in-band duplex bit, STATUS.DUPLEX of clk_rx
evt_arp_reply       out    1       tx     ARP_REPLIES
evt_arp_drop        out    1       tx     ARP_DROPS
link_up             out    1       tx     STATUS.LINK_UP of clk_tx
rx_clock            out    1       tx     STATUS.RX_CLOCK of clk_tx
==================  =====  ======  =====  ==============================================

Each clk_rx cycle carries one byte, the rise half in bits 3:0 and the fall
half in bits 7:4. RX_DV is rxctl_rise and RX_ER is rxctl_rise xor
rxctl_fall. While RX_DV is low and RX_ER is low, RXD holds the PHY's in-band
status (link in bit 0, speed in bits 2:1, 2'b10 for 1000 Mb/s, full duplex
in bit 3, assumed as the PHY's behaviour). The path keeps the last status it
saw, taken from the rise half, and reports it in the rx register file.

A frame starts with RX_DV, any number of preamble bytes (0x55) and the start
frame delimiter (0xD5). Its bytes after the delimiter, including the FCS,
are counted and run through the CRC-32, and the frame ends when RX_DV falls.
The checks and their outcomes are listed in the following table, in order.
A frame is counted once, by the first row that applies.

=====================================  =======================  =============================
Condition                              Outcome                  Counter
=====================================  =======================  =============================
fewer than 64 bytes                    dropped (runt)           RX_DROPS
more than 1,518 bytes                  dropped (oversize)       RX_DROPS
RX_ER during the frame, or the CRC     dropped                  RX_FCS_ERRORS
residue differs from 0xDEBB20E3
destination neither own MAC nor        ignored                  none
broadcast
ARP request for the own IP address,    answered                 RX_FRAMES, ARP_REQUESTS
crossing free
ARP request for the own IP address,    dropped                  RX_FRAMES, RX_DROPS
previous request still crossing
any other frame                        accepted, not used       RX_FRAMES
=====================================  =======================  =============================

An ARP request is an accepted frame with EtherType 0x0806, hardware type 1,
protocol type 0x0800, lengths 6 and 4, operation 1 and target IP equal to
IP_ADDRESS. The requester's addresses are its sender MAC and sender IP
fields. The frame is checked to its end before it is answered, so a
request with a bad FCS is never answered. The counter events of a frame
follow four clk_rx cycles after RX_DV is low at the ports. A frame that starts without a
delimiter, or whose first byte after RX_DV is not preamble, is counted as an
FCS error. After a clk_rx reset the path waits for RX_DV low before it
accepts a frame, so it never starts in the middle of one.

The own MAC and IP addresses are registers of clk_tx (MAC_LOW, MAC_HIGH and
IP_ADDRESS). They reach clk_rx through ``cdc_bit_sync`` stages as
quasi-static values. The host changes them only while the link is idle, and
a frame that arrives within four clk_rx cycles of a change may be filtered or
answered with either address.

A request to answer holds the requester's MAC and IP address (80 bits). It
crosses to clk_tx as a bundle held in clk_rx with a ``cdc_pulse`` event. While
the event is in flight the held bundle is busy, and a request that finds it
busy is dropped and counted in RX_DROPS. clk_tx acknowledges every event at
once and copies the bundle into a reply queue of four entries. When the queue
is full it drops the request and counts it in ARP_DROPS of clk_tx. The event
never waits for room, so it cannot time out while the link is busy. An
event reported with src_lost (section 2.5), which happens only while clk_tx is
in reset or its clock is absent, is counted in RX_DROPS as well. When such a
loss falls in the cycle in which a frame is dropped, one of the two is
counted a cycle later, so neither is missed. A clk_tx
reset empties the queue, so such a request is never answered, and every
request is either answered or counted once as dropped until a reset clears
the counters.

The MAC sends an ARP reply only when no status packet is due and the data
queue is empty, so a reply never delays a data or abort packet by more than
its own 84 bytes on the wire (0.67 us). A row leaves the link idle for at
least 18 us of every 40 us line period, so a queued reply waits at most
about 22 us. The reply is the 42-byte ARP frame padded to 60 bytes, with
destination the requester's MAC, source the own MAC, operation 2, sender the
own MAC and IP, and target the requester's MAC and IP. ARP_REPLIES in clk_tx
counts the replies sent. The added wait moves the buffer peak of section 8.5
by 100 MB/s x 0.67 us = 67 bytes, to 1,575 bytes. Segment 0 is then gone
after 26.0 us, just after segment 1 is complete at 25.7 us, when about 1,310
bytes wait, so the buffer sizes stand.

A clock presence divider in clk_rx toggles a bit every 64 receive clocks,
and clk_tx reports RX_CLOCK in its STATUS register while it has seen a toggle
within 1,024 of its own cycles. LINK_UP in the same register is the in-band
link bit taken through a ``cdc_bit_sync``, gated with RX_CLOCK. Transmit does
not depend on either. The divider is cleared by the clk_rx reset, so RX_CLOCK
and LINK_UP read zero while clk_rx is held in reset, and both rise within about
1 us after RXC runs again. A stopped RXC does not reset clk_rx. The receive path
and the rx registers keep their state, register accesses to clk_rx return
"timeout" (section 4.5 of the interface document), and the transmit side runs
on. When RXC returns, a frame cut by the stop ends with a bad FCS or as a
runt and is counted as such, and the path then waits for RX_DV low.

A clk_rx reset alone clears the frame in progress, the held request that has
not been delivered, the in-band status and the rx registers. A request in
flight is delivered once or lost, as section 2.5 states. The reply queue in
clk_tx is not touched. A clk_tx reset empties the reply queue.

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
clk_sys to clk_tx      held snapshot                        stable while the event is in flight,
                                                            routed delay below one clk_tx period
clk_rx to clk_tx       ARP request event, clock presence    ``cdc_pulse`` request, ``cdc_bit_sync``
clk_tx to clk_rx       ARP request acknowledge              ``cdc_pulse`` acknowledge
clk_rx to clk_tx       held requester MAC and IP, 80 bits   stable while the event is in flight,
                                                            routed delay below one clk_tx period
clk_rx to clk_tx       in-band link status                  ``cdc_bit_sync``
clk_tx to clk_rx       own MAC and IP address, 80 bits      ``cdc_bit_sync``, quasi-static
=====================  ===================================  ===========================================
