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

4.3 Commands
------------

The commands are listed in the following table.

=====  ==========  ============================  =====================================
Code   Command     Request payload               Response payload (status ok)
=====  ==========  ============================  =====================================
0x01   read        address, 2 bytes              register value, 4 bytes
0x02   write       address 2 bytes, value 4      none
0x03   block read  SDRAM byte address 4 bytes,   not built, returns "not supported"
                   word count 2 bytes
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
15:8     channel not clean, one bit per domain index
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
0x05   not supported    the command is not built in this release
0x06   busy             block read of the trace ring while a capture runs (not returned by
                        this release)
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

A write of 1 to SYS_RESET bit 0 is answered "ok", and the host port then
resets itself for 16 clk_usb cycles. Requests sent during the reset may be
lost. The host should wait 1 us after that response before it sends the next
request.
