.. ===========================================================================
.. packets.rst : disparity, abort and status packets on the Ethernet port
.. ===========================================================================

5 Output Packets
================

The subsystem sends UDP datagrams over IPv4 on a 1000BASE-T link. Every
packet carries one 16-byte packet header after the UDP header, followed by
pixels or status fields. There are three kinds of packet: a data packet with
half a disparity row, an abort packet that closes a frame that will not be
completed, and a status packet. Multi-byte fields are sent in network order,
most significant byte first. The subsystem also answers ARP requests for its
own IP address (section 5.6), so a host finds its MAC address in the usual
way.

5.1 Frame Layout
----------------

Each Ethernet frame is sent as 7 preamble bytes (0x55) and the start frame
delimiter (0xD5), then the bytes listed in the following table, then the FCS.
Offsets count from the first byte of the destination address. A frame shorter
than 60 bytes is padded with zero bytes to 60 before the FCS, and the padding
is not counted in the IPv4 or UDP lengths. Frames are separated by at least
12 idle byte times.

======  =====  ========================  ====================================================
Offset  Bytes  Field                     Value
======  =====  ========================  ====================================================
0       6      destination MAC           cfg_dst_mac, bits 47:40 first
6       6      source MAC                cfg_src_mac
12      2      EtherType                 0x0800
14      1      version and IHL           0x45, no IPv4 options
15      1      DSCP and ECN              0x00
16      2      IPv4 total length         44 + payload bytes
18      2      identification            packet number, see section 5.5
20      2      flags and fragment        0x4000, don't fragment set
22      1      TTL                       64
23      1      protocol                  17, UDP
24      2      header checksum           one's complement of the header sum
26      4      source IP                 cfg_src_ip, bits 31:24 first
30      4      destination IP            cfg_dst_ip
34      2      UDP source port           cfg_src_port
36      2      UDP destination port      cfg_dst_port
38      2      UDP length                24 + payload bytes
40      2      UDP checksum              0x0000, not computed
42      16     packet header             section 5.2
58      n      payload                   section 5.3 and 5.4
======  =====  ========================  ====================================================

The FCS is the CRC-32 of IEEE 802.3 over every byte from offset 0 to the end
of the padding. It is sent least significant byte first, so a receiver that
runs the CRC over the frame and its FCS ends with the residue 0xDEBB20E3.

5.2 Packet Header
-----------------

The packet header is laid out as shown in the following table. Offsets count
from the first byte of the header, offset 42 of the frame.

======  =====  ==============  ==========================================================
Offset  Bytes  Field           Value
======  =====  ==============  ==========================================================
0       2      magic           0x4853
2       1      version         2
3       1      flags           bit 0 end of frame, bit 1 abort, bit 2 status, others zero
4       4      trigger count   frame count of the pair, or the snapshot's trigger count
8       2      row             row number, 0 to 799, zero in abort and status packets
10      1      segment         0 for the left half of the row, 1 for the right half
11      1      reserved        zero
12      2      first column    column of the first pixel, segment x 640
14      2      pixel count     640 in a data packet, zero in the others
======  =====  ==============  ==========================================================

Exactly one of the flags abort and status is set in an abort or status packet.
A data packet has both clear, and its end-of-frame flag is set only in
segment 1 of the last row of the frame.

5.3 Data Packet
---------------

A data packet carries 640 pixels of one row, columns first column to first
column + 639, in column order. Each pixel is the 16-bit output word of section
4.8 of the specification, sent in two bytes, bits 15:8 first. The payload is
1,280 bytes, so the IPv4 total length is 1,324, the UDP length 1,304 and the
frame 1,342 bytes including the FCS. Both segments of a row leave as two
consecutive data packets, unless a status or abort packet is sent between
them.

The reduced configuration of the testbenches uses a row width W other than
1280. A data packet then carries W/2 pixels, the first column is segment x W/2
and the pixel count is W/2. The last row is then the last row of the reduced
frame.

5.4 Abort and Status Packets
----------------------------

An abort packet has no payload. Its IPv4 total length is 44, its UDP length
24, and the frame is padded with two zero bytes to 60 bytes before the FCS.
The trigger count names the frame that is closed.

A status packet carries the 40-byte payload shown in the following table. The
trigger count of its header is the trigger count of the snapshot. The IPv4
total length is 84, the UDP length 64 and the frame 102 bytes including the
FCS.

======  =====  ==================  ===========================================================
Offset  Bytes  Field               Value
======  =====  ==================  ===========================================================
0       2      status flags        clk_sys STATUS bits 7:0 in 15:8, STICKY bits 7:0 in 7:0
2       2      link flags          bit 0 restart, bit 1 stale, others zero
4       4      losses, left        LOSSES_L
8       4      losses, right       LOSSES_R
12      4      drops, left         DROPS_L
16      4      drops, right        DROPS_R
20      4      untagged, left      UNTAGGED_L
24      4      untagged, right     UNTAGGED_R
28      4      pairs passed        PAIRS_PASSED
32      4      frames forwarded    end-of-frame packets sent since clk_tx left reset
36      2      frames aborted      abort packets sent since clk_tx left reset
38      2      rows broken         rows of open frames discarded since clk_tx left reset
======  =====  ==================  ===========================================================

Offsets count from the first payload byte, offset 58 of the frame. The
register fields are those of the clk_sys registers in section 3.3. The status
flags thus hold SENSOR_LOST_L and _R in bits 8 and 9, and the sticky flags
from LOSS_L in bit 0 to UNPAIRED_R in bit 7. Each counter carries all 32 bits
of its register. At no more than 60 events a second a counter takes over two
years to wrap, so a value below that of the previous status packet means that
the counters were cleared (CONTROL.CLEAR_COUNTERS). The fields are
taken together in clk_sys and belong to one instant. The restart flag is set in
the first status packet after clk_tx leaves reset. The stale flag is set when
no snapshot has reached the link side in the last 2^22 clk_tx cycles
(33.6 ms), or none since clk_tx left reset, and the register fields then hold
the last snapshot received, or zero.

5.5 Order and Frame Rules
-------------------------

A receiver rebuilds frames by trigger count. The following rules hold on the
wire and are what a packet checker must verify.

1. The identification field counts UDP packets of every kind. It is zero in
   the first packet after clk_tx leaves reset and increments by one, modulo
   2^16, with each packet. ARP replies carry no identification and do not
   advance it.
2. The packets of one frame are data packets in row order from row 0, each
   row as segment 0 then segment 1, with no row missing. Packets of two
   frames never interleave.
3. A frame counts as forwarded when its end-of-frame packet has been received,
   and only then. Its rows are then complete.
4. A frame that was opened and will not reach its end-of-frame packet is
   closed by an abort packet with its trigger count, unless clk_tx is reset
   first (rule 5). The abort packet follows every data packet of that frame
   and precedes every data packet of a later frame. An abort packet can name
   a frame of which no data packet was sent, when the frame broke before its
   first segment was complete, and the receiver then ignores it.
5. A status packet with the restart flag closes any open frame as not
   forwarded, because the link side has lost its state. It is the first packet
   after clk_tx leaves reset. A clk_tx reset can cut a frame in flight short
   on the wire, and the receiver discards that frame because its FCS fails.
6. A status packet follows every trigger period, and another one follows
   within 12 us of a status flag being set in clk_sys. A status packet can be
   placed between any two other packets.
7. The subsystem ties the transmitter's cfg_enable high (specification
   section 8.1), so no packet is held back.
8. An ARP reply can be placed between any two other packets. It is sent only
   while no status, data or abort packet is waiting, so it delays a packet by
   at most its own 84 bytes on the wire.

5.6 ARP Reply
-------------

An ARP request for the own IP address (IP_ADDRESS), received with a good FCS
and addressed to the own MAC address or to broadcast, is answered with one
ARP reply. The reply is sent with the preamble, padding, FCS and gap of
section 5.1 and is laid out as shown in the following table. The requester's
addresses are the sender hardware and protocol addresses of the request.

======  =====  ========================  ====================================================
Offset  Bytes  Field                     Value
======  =====  ========================  ====================================================
0       6      destination MAC           requester's MAC address
6       6      source MAC                own MAC address (MAC_HIGH, MAC_LOW)
12      2      EtherType                 0x0806
14      2      hardware type             1, Ethernet
16      2      protocol type             0x0800
18      1      hardware address length   6
19      1      protocol address length   4
20      2      operation                 2, reply
22      6      sender MAC                own MAC address
28      4      sender IP                 own IP address
32      6      target MAC                requester's MAC address
38      4      target IP                 requester's IP address
42      18     padding                   zero
======  =====  ========================  ====================================================

The frame is 64 bytes with the FCS and 84 bytes on the wire. Requests that
arrive faster than the replies can leave are held in a queue of four, and a
request that finds it full is counted in ARP_DROPS and not answered. No other
received frame is acted on.
