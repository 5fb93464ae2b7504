.. ===========================================================================
.. host.rst : host protocol on the USB FIFO bridge
.. ===========================================================================

4 Host Protocol
===============

4.1 Bridge Interface
--------------------

The host port talks to an FT232H-style bridge in 245 synchronous FIFO mode,
clocked by the bridge's 60 MHz CLKOUT. The ports of ``host_port`` on the
bridge side are listed in the following table. The top level adds the
tristate buffer on D.

=========  =====  =====  =============================================================
Port       Dir    Width  Meaning
=========  =====  =====  =============================================================
usb_d_in   in     8      D as received
usb_d_out  out    8      D to drive
usb_d_oe   out    1      drive D, never while OE# is low
usb_rxf_n  in     1      RXF#, the bridge holds a byte for the FPGA
usb_txe_n  in     1      TXE#, the bridge can take a byte
usb_rd_n   out    1      RD#, take a byte
usb_wr_n   out    1      WR#, write a byte
usb_oe_n   out    1      OE#, the bridge drives D, low one cycle before RD#
=========  =====  =====  =============================================================

A byte moves on each CLKOUT rising edge at which RD# and RXF# are both low
(host to FPGA) or WR# and TXE# are both low (FPGA to host). Either flag may
rise on any edge and the transfer then pauses without loss. The FPGA also
pauses on its own side. It stops reading when its request buffer is nearly
full and stops writing when it has no response byte.

WR#, D and the drive enable leave from registers in the output cells, and
TXE# reaches the FPGA too late in a cycle to decide the next edge's WR#. The
FPGA therefore asserts WR# on every second edge at most and sends the next
byte only after it has seen whether the previous one moved. The FPGA to host
direction carries at most 30 MB/s, and the host to FPGA direction 60 MB/s.

4.2 Frames
----------

Every request is answered by exactly one response, in request order. One
request is executed at a time, and a request may be sent before the previous
response has arrived. Multi-byte fields are little-endian. The request frame
is shown in the following table.

======  ======  =============================================================
Byte    Field   Value
======  ======  =============================================================
0       sync    0xA5
1       cmd     command code (section 4.3)
2       tag     any value chosen by the host, returned in the response
3       len     number of payload bytes, 0 to 255
4...    data    payload
======  ======  =============================================================

The response frame is shown in the following table.

======  ======  =============================================================
Byte    Field   Value
======  ======  =============================================================
0       sync    0x5A
1       cmd     command code of the request
2       tag     tag of the request
3       status  status code (section 4.4)
4       len     number of payload bytes, 0 or 4
5...    data    payload
======  ======  =============================================================

Bytes received while the host port waits for a request sync byte are dropped
and counted (DISCARDS, HOST_STICKY.DISCARD). The payload of an unknown
command is skipped by its length, so the next request is found again.

The bytes of a request must follow each other closely. When the next byte of
a request has not arrived within the gap limit of REQUEST_GAP_CYCLES clk_usb
cycles, the host port drops the partial request. It is never executed and
never answered, each of its bytes received so far is counted in DISCARDS,
HOST_STICKY.DISCARD is set, and the port waits for a sync byte again. Only
time in which the bridge has no byte for the FPGA (RXF# high) counts towards
the limit. A pause that the FPGA causes itself, while its receive buffer is
nearly full or a response is still being written, never counts. The count is
defined to the cycle in section 9.1 of the specification. REQUEST_GAP reads
the limit of the build, which is 17.5 ms in the product build (section 3.2).

The limit is set by the USB scheduling of the bridge. The host sends
bulk-out packets of up to 512 bytes, one per 125 us microframe, so a request
of at most 259 bytes spans at most two packets and its bytes normally arrive
within a few microframes. A host controller or driver can hold a transfer
back for a few 1 ms frames, which the limit exceeds several times. A restart
of the host program takes far longer than the limit, so the remains of a
request that the previous client cut off have been dropped before the new
client sends its first request.

A client that has lost the frame boundaries, after its own restart or a
response timeout, resynchronizes in three steps:

1. It reads and discards whatever the bridge holds.
2. It waits at least twice the gap limit, taken from REQUEST_GAP and the
   60 MHz clk_usb, in the time of its transport. A partial request left in
   the host port, including one that a stray 0xA5 in the discarded bytes has
   started, has then been dropped.
3. It sends a status request and reads until the response with sync 0x5A,
   cmd 0x04 and the tag of that request.

4.3 Commands
------------

The commands are listed in the following table.

=====  ==========  ============================  =====================================
Code   Command     Request payload               Response payload (status ok)
=====  ==========  ============================  =====================================
0x01   read        address, 2 bytes              register value, 4 bytes
0x02   write       address 2 bytes, value 4      none
0x03   block read  SDRAM byte address 4 bytes,   word count, words and trailer
                   word count 2 bytes            (section 4.6)
0x04   status      none                          status word, 4 bytes
=====  ==========  ============================  =====================================

A read or write goes to the register of section 3 at the given address. A
response whose status is not ok has no payload. A command code that is not in
the table, or a known command with a different payload length, returns "bad
command".

The status word returned by the status command is shown in the following
table.

=======  ===============================================================
Bits     Field
=======  ===============================================================
7:0      domain in reset, one bit per domain index (as RESET_STATUS)
15:8     channel not clean, one bit per domain index. Domains 0 and 2 have
         no channel and read clean.
16       any HOST_STICKY flag set
31:17    zero
=======  ===============================================================

4.4 Status Codes
----------------

The status codes are listed in the following table.

=====  ===============  ===================================================================
Code   Name             Meaning
=====  ===============  ===================================================================
0x00   ok               done, the read value is returned or the write is committed
0x01   timeout          the domain did not answer within 1,024 clk_usb cycles, nothing written
0x02   in reset         the domain is in reset, nothing written
0x03   bad command      unknown command or wrong payload length, nothing done
0x04   bad address      address outside the map, misaligned, or write to a read-only register
0x05   not supported    not returned by this release
0x06   busy             block read while a trace capture runs
=====  ===============  ===================================================================

4.5 Outcomes at a Domain Boundary
---------------------------------

An access to a domain in reset returns "in reset" within 4 clk_usb cycles
without touching the domain. An access that times out returns "timeout"
1,024 cycles after the host port took it, and the domain will not perform it
later even if its clock returns. After a timeout, further accesses to the same
domain wait until the domain has confirmed the withdrawal, within the
1,024-cycle limit of each access, so an answer always belongs to its own
request. A write answered "ok" has been committed and takes effect within a
few cycles of the domain's clock, before any later access to that domain is
answered. A write answered "ok" can still be lost if its domain is reset
before the write lands, together with every other register of that domain.
Accesses to different domains are independent.

A domain whose clock stops is not reset by the stop. Its accesses return
"timeout", and the channel stays unclean (BUS_CLEAN) until the clock returns
and the domain has seen the withdrawn request low, which takes a few of its
cycles. Its accesses then complete as usual. A domain is in reset, and
answers "in reset", only while one of its reset sources of section 2.2 of the
specification is asserted, or after one was asserted while its clock was
absent, since its reset synchronizer releases only on its own clock. The
sensor watchdog never resets a pixel domain, so a lost sensor gives
"timeout". The same holds for clk_rx while RXC is stopped.

A write of 1 to SYS_RESET bit 0 is answered "ok", and the reset controller
then resets the host port for 8 oscillator cycles (0.32 us), which begins
about 0.15 us after the response (section 2.2 of the specification).
Requests sent during the reset may be lost. The host should wait 1 us after
that response before it sends the next request.

4.6 Block Read
--------------

A block read returns words of the SDRAM. The address must be a multiple of 4
and the range must end at or below 64 MiB, and the word count must be 1 to
65,535. A count of zero is answered "bad command", and otherwise an address
or range outside these limits is answered "bad address". Every response to
command 0x03 differs from the frame of section 4.2 after the status byte,
also when the status is not ok, as the following table shows.

========  ========  ===============================================================
Byte      Field     Value
========  ========  ===============================================================
0 to 3    header    sync, cmd, tag and status as in section 4.2
4, 5      count     word count of the request when the status is ok, otherwise 0
6...      data      count words, each little-endian, in address order
last      trailer   only when the status is ok: end code of the read
========  ========  ===============================================================

The status is decided when clk_sys takes the request. It is "busy" when a
trace capture is running (TRACE_STATUS.RUNNING) or is armed in that cycle,
whatever the address, and "in reset" when clk_sys is in reset. It is
"timeout" when clk_sys has not taken the request within 1,024 clk_usb
cycles. A status of "timeout" or "in reset" sets the clk_sys bit of
HOST_STICKY.TIMEOUT or HOST_STICKY.REFUSED, as a register access would.

With status ok the words stream at up to 30 MB/s, the rate of the bridge in
this direction (section 4.1), and never faster than 50 MB/s from the SDRAM. The
trailer is one of the status codes and tells the host how far the data can
be trusted, as listed in the following table. The words after an early end
are sent as zero, so the frame length is always known from the count. Words
are never cut, so each word of the response is either a word of the SDRAM or
zero.

=====================================  ========  ===============================================
Event during the read                  Trailer   Data
=====================================  ========  ===============================================
none                                   ok        every word read from the SDRAM
a trace capture is armed               busy      words up to the arm, then zero
clk_sys reset                          in reset  words up to the reset, then zero
no word for 1,024 clk_usb cycles       timeout   words up to the gap, then zero
=====================================  ========  ===============================================

The 1,024 cycles are counted only while the host port waits for the next
word, so a host that reads slowly never causes a timeout.

The read takes its share of the SDRAM as the trace writer would and never
makes a capture port drop a frame or the replay underrun (section 9.6 of the
specification). Sensor writes and the replay go on during the read, so a
read of a pair slot may return words of two frames. A clk_usb reset cuts the
response. The host then resynchronizes on the next response sync byte.
