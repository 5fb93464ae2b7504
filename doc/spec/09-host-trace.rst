.. ===========================================================================
.. 09-host-trace.rst : host protocol, register bus and trace
.. ===========================================================================

9 Host Port, Registers and Trace
================================

9.1 Host Port
-------------

The host port (``host_port``, clk_usb) connects the synchronous FIFO bridge to
the register bus. It parses framed requests from the bridge, executes one
request at a time and returns one response per request, in request order. The
frame format, the commands and the status codes are given in section 4 of the
interface document.

The bridge interface (``host_bridge``) runs the FT232H-style 245 synchronous
FIFO mode on CLKOUT. It owns the bus direction. It turns the bus around with
one idle cycle in each direction, drives D only while OE# is high, and gives
pending response bytes priority over new request bytes. A byte moves on each
CLKOUT edge at which RD# and RXF# (or WR# and TXE#) are both low, so either
flag can stop the transfer on any edge. Eight-byte buffers in each direction
absorb the flag latency.

A register access to another domain runs through the handshake of section
2.7. The usb-local registers answer in the same cycle. With the target clock
at 125 MHz, a remote read takes about 15 clk_usb cycles from the last request
byte to the first response byte. The host port accepts the next request while
the previous channel is still being released.

9.2 Register Files
------------------

Each domain with registers has one register file, which contains its
``reg_target``. The units expose their configuration and status as plain
ports, and the top level connects them to the register file of their domain.
The register files are listed in the following table. The register map is
given in section 3 of the interface document.

==========  =========  ==============  ====================================================
Module      Domain     Address         Contents
==========  =========  ==============  ====================================================
regs_usb    clk_usb    0x0000          identification, SYS_RESET, reset status, host errors
regs_sys    clk_sys    0x1000          trigger, sensor loss, slot table and replay counters,
                                       SDRAM statistics, I2C, trace writer
regs_core   clk_core   0x3000          thresholds, underruns and aborts, trace capture
regs_tx     clk_tx     0x4000          network addresses, forwarding counters
regs_pix    clk_pix_*  0x6000, 0x7000  geometry, capture counters, one instance per eye
==========  =========  ==============  ====================================================

A configuration output changes only on a committed write and holds otherwise.
A unit that needs a value fixed for a frame samples it at its own frame start.
Events enter as single-cycle pulses in the register file's own domain. A unit
whose event arises in another domain carries it across with ``cdc_pulse``.
Counters are 32 bits wide and wrap. Reads have no side effects.

9.3 I2C Master
--------------

The I2C master in clk_sys is not built yet. Its registers (I2C_DIVIDER,
I2C_COMMAND, I2C_STATUS) are in the map and drive plain ports, and the top
level ties its status inputs low until the master exists. A command is one
byte with optional start before it and optional stop after it, and I2C_STATUS
holds the received byte and the acknowledge of the last command.

9.4 Trace
---------

The trace unit is not built yet. Its register space is reserved (reads return
zero, writes are ignored) and the rules below are fixed.

Sources
~~~~~~~

The capture side in clk_core takes one core stream, chosen by
TRACE_SOURCE.SELECT. The writer in clk_sys merges it with the clk_sys event
stream when TRACE_EVENTS.ENABLE is set. Every trace word is 32 bits, with its
kind in bits 31:30. The streams and words are listed in the following table.

=======  ======================================  ========================================================
Select   Stream                                  Data word, bits 29:0
=======  ======================================  ========================================================
0        replayed pixel pairs                    left pixel in 15:8, right pixel in 7:0
1        coarse disparities, both references     DL in 24:16, DR in 8:0 (quarter level)
2        half disparities, both references       DL in 24:16, DR in 8:0
3        full raw disparities, both references   DL in 24:16, DR in 8:0, before validation
4        output words                            output word of section 4.8 in 15:0
=======  ======================================  ========================================================

The word kinds are listed in the following table.

======  ===========  ================================================================
Kind    Name         Bits 29:0
======  ===========  ================================================================
0       data         as above
1       row marker   row in 25:16, low 16 bits of the frame's trigger count in 15:0
2       gap marker   number of words lost since the last word written, saturating
3       event        event code in 27:24, microsecond timestamp in 23:0
======  ===========  ================================================================

A row marker precedes the first data word of every traced row. The event
codes follow the bit order of TRACE_TRIGGER (section 9.4, triggers).

Window and Rate
~~~~~~~~~~~~~~~

A pixel at (x, y) of the selected stream's level is traced when it lies in the
window, x0 <= x <= x1 (TRACE_WINDOW_X) and y0 <= y <= y1 (TRACE_WINDOW_Y), and
when (x - x0) and (y - y0) are both multiples of the decimation factor D
(TRACE_DECIMATION, 1 to 16).

The trace may use at most 50 MB/s of SDRAM bandwidth. With 4-byte words this
is 500 words in each 40 us line period, so the host must program a window and
decimation that give at most 500 data and marker words per line period. The
unit does not check the programmed values. The capture FIFO into clk_sys holds
512 words. When it is full, the capture drops words, never stalls the core,
sets STICKY.TRACE_OVERFLOW in the core registers and writes a gap marker
before the next word that fits.

Triggers
~~~~~~~~

A capture is armed by TRACE_CONTROL.ARM and then triggered by the first
enabled source in TRACE_TRIGGER. The sources are listed in the following
table. TRACE_CONTROL.FORCE triggers an armed capture at once, whatever the
mask.

===  ====================  ===================================================================
Bit  Source                Condition
===  ====================  ===================================================================
0    frame count           the trigger count of a traced frame equals TRACE_TRIGGER_FRAME
1    sensor loss, left     the watchdog flags a loss of the left sensor
2    sensor loss, right    the watchdog flags a loss of the right sensor
3    frame drop            the slot table drops a frame of either eye
4    underrun or abort     the replay underruns or a frame is aborted
5    overflow              the trace capture overflows
===  ====================  ===================================================================

Ring, Depth and Readback
~~~~~~~~~~~~~~~~~~~~~~~~

The ring occupies the SDRAM from 6 MiB to 64 MiB, which is 58 MiB or
15,204,352 words. The write address advances by one word per trace word and
wraps from the top of the ring to its base. It is not reset by ARM, so each
capture starts where the previous one stopped, and it is cleared to the ring
base only by a clk_sys reset.

On ARM the writer records the write address in TRACE_START_ADDR, clears
TRACE_STATUS.TRIGGERED and TRACE_STATUS.WRAPPED, and sets
TRACE_STATUS.RUNNING. On the trigger it records the address of the first word
written at or after the trigger in TRACE_TRIG_ADDR and sets
TRACE_STATUS.TRIGGERED. After TRACE_POST_COUNT further words, or at once on
TRACE_CONTROL.STOP, it records the write address in TRACE_END_ADDR and clears
TRACE_STATUS.RUNNING. TRACE_STATUS.WRAPPED is set when the capture has written
a ring's worth of words since ARM. TRACE_POST_COUNT is clamped to the ring
size on write.

The valid data of the last capture runs from the oldest valid word to
TRACE_END_ADDR, in ring order. The oldest valid word is at TRACE_START_ADDR
when WRAPPED is 0 and at TRACE_END_ADDR when WRAPPED is 1. The pre-trigger
data runs from the oldest valid word to TRACE_TRIG_ADDR and the post-trigger
data from TRACE_TRIG_ADDR to TRACE_END_ADDR. Words of an earlier capture that
are still in the ring are never part of the valid data.

For example, a first capture fills the ring and sets WRAPPED. The host arms a
second capture at write address S, the trigger arrives after 5 MB and the
post-trigger depth is 10 MB. The capture stops at S + 15 MB with WRAPPED at 0,
so the valid data runs from S to S + 15 MB and holds 5 MB of pre-trigger
data. The other 43 MB of the ring still hold the first capture and are
excluded.

The host reads the ring with the SDRAM block read only while
TRACE_STATUS.RUNNING is 0. A block read of the ring while a capture runs
returns the status "busy". The register accesses of the trace unit are
allowed at any time.

Registers
~~~~~~~~~

The trace registers are listed in the following table. Addresses are relative
to the domain base.

======  =========  ===================  =========  ===========================================================
Offset  Domain     Name                 Access     Fields
======  =========  ===================  =========  ===========================================================
0x100   clk_sys    TRACE_CONTROL        WO         ARM in 0, STOP in 1, FORCE in 2
0x104   clk_sys    TRACE_STATUS         RO         RUNNING in 0, TRIGGERED in 1, WRAPPED in 2
0x108   clk_sys    TRACE_TRIGGER        RW         source mask in 5:0, reset 0
0x10C   clk_sys    TRACE_TRIGGER_FRAME  RW         trigger count, reset 0
0x110   clk_sys    TRACE_POST_COUNT     RW         words after the trigger, reset 0, clamped to 15,204,352
0x114   clk_sys    TRACE_START_ADDR     RO         byte address
0x118   clk_sys    TRACE_TRIG_ADDR      RO         byte address
0x11C   clk_sys    TRACE_END_ADDR       RO         byte address
0x120   clk_sys    TRACE_WRITE_ADDR     RO         byte address, live
0x124   clk_sys    TRACE_EVENTS         RW         ENABLE in 0, reset 0
0x100   clk_core   TRACE_SOURCE         RW         SELECT in 2:0, ENABLE in 4, reset 0
0x104   clk_core   TRACE_WINDOW_X       RW         x0 in 10:0, x1 in 26:16, reset 0 and 1279
0x108   clk_core   TRACE_WINDOW_Y       RW         y0 in 9:0, y1 in 25:16, reset 0 and 799
0x10C   clk_core   TRACE_DECIMATION     RW         D - 1 in 3:0, reset 0
======  =========  ===================  =========  ===========================================================

9.5 Parts Not Built
-------------------

The parts of this section that are not built yet are listed in the following
table with what the host sees in their place.

===================  =============================================================
Part                 Behaviour in this release
===================  =============================================================
SDRAM block read     returns "not supported" with no payload
I2C master           registers present, status inputs tied low
trace unit           register space reserved, STICKY.TRACE_OVERFLOW reads 0
===================  =============================================================
