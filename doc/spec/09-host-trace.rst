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
absorb the flag latency. WR# is asserted on every second edge at most, because
it leaves from an output register and the outcome of an edge is known only
after the next one, so responses move at up to 30 MB/s (section 4.1 of the
interface document).

A register access to another domain runs through the handshake of section
2.7. The usb-local registers answer in the same cycle. With the target clock
at 125 MHz, a remote read takes about 15 clk_usb cycles from the last request
byte to the first response byte. The host port accepts the next request while
the previous channel is still being released.

Request Gap
~~~~~~~~~~~

A gap counter enforces the gap limit of section 4.2 of the interface
document. A request is partial from the cycle after its sync byte is taken
from the receive buffer until its last byte is taken. The counter advances in
every cycle in which a request is partial, the receive buffer is empty and
the bridge interface has no response byte left to write, and it returns to
zero in every other cycle. When REQUEST_GAP_CYCLES such cycles have followed
each other, the port drops the request at the end of the last one and returns
to the sync search. DISCARDS then advances by the number of bytes taken of
the request, sync byte included (1 to 258), and HOST_STICKY.DISCARD is set.
REQUEST_GAP_CYCLES is a parameter of the subsystem, which only a testbench
shortens, and the register file reports it in REQUEST_GAP.

Once RXF# is high, the receive buffer runs empty, and it stays empty for the
four cycles that the bridge interface takes to fetch a byte after RXF# falls,
so the counter covers those cycles as well. A pause in which the FPGA has
stopped reading, or still has response bytes to write, keeps the counter at
zero. While TXE# holds back a response byte, the counter therefore stays at
zero however long RXF# is high.

Seen at the pins, the gap is the number N of consecutive CLKOUT edges at
which RXF# is high, counted from the edge after the later of two edges: the
one that moved the previous byte of the request, and the one that moved the
last byte of the responses before it. The request is kept when N is at most
REQUEST_GAP_CYCLES - 5 and dropped when N is at least REQUEST_GAP_CYCLES + 8.
With every earlier response written and the bytes moving on consecutive
edges, it is dropped exactly when N is at least REQUEST_GAP_CYCLES - 3.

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
regs_usb    clk_usb    0x0000          identification, SYS_RESET, reset status, host errors,
                                       trace ring bounds and gap limit of the build
regs_sys    clk_sys    0x1000          trigger, sensor loss, slot table and replay counters,
                                       SDRAM statistics, I2C, MDIO, trace writer
regs_core   clk_core   0x3000          thresholds, underruns and aborts, trace capture
regs_tx     clk_tx     0x4000          network addresses, forwarding counters, ARP replies
regs_rx     clk_rx     0x5000          link status, receive counters
regs_pix    clk_pix_*  0x6000, 0x7000  geometry, capture counters, one instance per eye
==========  =========  ==============  ====================================================

A configuration output changes only on a committed write and holds otherwise.
A unit that needs a value fixed for a frame samples it at its own frame start.
Events enter as single-cycle pulses in the register file's own domain. A unit
whose event arises in another domain carries it across with ``cdc_pulse``.
Counters are 32 bits wide and wrap. Reads have no side effects.

The register files of clk_sys, clk_tx and clk_rx take a read value through
two register stages, so their target answers two of its own cycles later
than it would with the value taken directly.

The clk_tx register file sits beside the MAC, while its target sits beside
the host port, so two measures keep a gate from sitting between two long
routes. The target takes the bundled fields through an enable delayed by two
registers, and the register file decodes the write enable of every register
group into a register of its own, from an offset decode that is registered
in every cycle. A committed write therefore lands one clk_tx cycle later than
in the other register files, well before the requester can see the channel
clean and start another access. A clk_tx reset in that cycle drops the write,
and the reset also clears the register, as in the case of a reset between
ack and commit (section 2.7).

With the delayed enable the target keeps taking the bundled fields for two
cycles after it accepts a request and resumes two cycles after it waits
again. The requester holds the fields until the channel is clean, so the
fields taken again are the same. A new request is seen only after two
synchronizer stages and the stable check, at least three target cycles after
the target reported the old one released, so the fields are taken again in
time. A usb reset within the two cycles can leave other fields in the target,
but its access is then neither answered nor committed.

9.3 I2C Master
--------------

The I2C master (``i2c_master``, clk_sys) drives the shared sensor bus of
bank 7. Both sensors sit on it and are told apart by the addresses strapped
on the board. SCL and SDA are open drain at 1.8 V with pull-ups on the board.
The master only pulls a line low or releases it, and it reads both lines
through ``cdc_bit_sync`` stages. It is the only master on the bus.

A command is one byte transfer with an optional START before it and an
optional STOP after it, written to I2C_COMMAND. START issues a repeated START
when the bus is already owned. WRITE sends DATA and reads the acknowledge,
READ receives a byte and answers it with an acknowledge, or with a NACK when
the command's NACK bit is set. A command with only START or only STOP is
allowed, and a command with both WRITE and READ set is a write. The host
builds a sensor register access from a sequence of commands, each written
after BUSY has cleared. BUSY is set in the cycle after the command, and the
master starts the bus sequence one cycle later from its own copy of the
command. Between commands the master holds SCL low, and I2C_STATUS.OWNED is
set, from the first START or byte until a STOP or an error that releases the
bus.

The timing is set by I2C_TIMING in clk_sys cycles. SCL is held low for LOW
cycles and released for HIGH cycles, counted from the cycle in which the
master sees SCL high, so a slave that stretches the clock delays the high
phase. SDA changes LOW/2 cycles after SCL falls, and the master samples SDA
in the last cycle of the high phase. LOW and HIGH below 4 are taken as 4,
because the pins reach the logic through the synchronizers three cycles
late. The standard settings are listed in the following table. The
fast-mode low time exceeds the high time because the standard asks for at
least 1.3 us low and 0.6 us high.

=========  =====  =====  =========  =========  ====================
Mode       LOW    HIGH   SCL low    SCL high   Period, no stretch
=========  =====  =====  =========  =========  ====================
100 kHz    625    625    5.00 us    5.00 us    10.0 us, plus rise
400 kHz    188    125    1.50 us    1.00 us    2.50 us, plus rise
=========  =====  =====  =========  =========  ====================

The reset value is the 100 kHz row. A START, repeated START or STOP takes
an SCL high phase of 2 x HIGH cycles, and SDA moves HIGH cycles into it
(falling for START, rising for STOP). Before a START on a bus that it does
not own, the master keeps both lines released for LOW cycles, so the bus is
free for HIGH + LOW + HIGH cycles after its own STOP.

The master copies I2C_TIMING in every cycle while BUSY is clear and holds the
copy while BUSY is set. A command therefore runs, in all of its phases, with
the value that I2C_TIMING holds in the cycle in which the command reaches the
master, the cycle before BUSY is set. A write to I2C_TIMING takes effect with
the next command that the master accepts and never changes a command in
progress, so every I2C_TIMING write answered before the I2C_COMMAND write is
issued applies to that command. The phase lengths are computed from the copy
in the cycle before the bus sequence starts.

The resulting bus timing at 125 MHz, without stretching and with rise times
from zero up to 1,000 ns at 100 kHz and 300 ns at 400 kHz, is listed in the
following table against the minimums of the I2C-bus specification. Each
figure is the lowest over that range of rise times. The high phases run two
to three cycles longer than HIGH because of the synchronizer. A slow rise
lengthens the low time and the period, not the high time.

==========  ==========  ==========  ==========  ==========
Parameter   100 kHz     Minimum     400 kHz     Minimum
==========  ==========  ==========  ==========  ==========
tLOW        5.00 us     4.7 us      1.50 us     1.3 us
tHIGH       5.02 us     4.0 us      1.02 us     0.6 us
tSU;STA     5.02 us     4.7 us      1.02 us     0.6 us
tHD;STA     5.00 us     4.0 us      1.00 us     0.6 us
tSU;DAT     2.50 us     250 ns      0.75 us     100 ns
tHD;DAT     2.50 us     0           0.75 us     0
tSU;STO     5.02 us     4.0 us      1.02 us     0.6 us
tBUF        14.0 us     4.7 us      3.24 us     1.3 us
==========  ==========  ==========  ==========  ==========

The data hold of LOW/2 cycles also stays below the longest data valid time
of the standard (3.45 and 0.9 us).

Errors end a command. Each sets its bit in I2C_STATUS, which holds the
outcome of the last accepted command until the next one is accepted. The
errors are listed in the following table.

==========  =========================================================================
Bit         Condition and action
==========  =========================================================================
NACK        The slave did not acknowledge a written byte. The bus stays owned, so the
            host sends STOP next.
LOST        SDA read low in an SCL high phase of a bit that the master sends as 1, in
            the high phase of a START before SDA falls, or at the end of a STOP.
            Acknowledge and read bits are not checked. The master releases both
            lines at once and the bus is no longer owned.
TIMEOUT     SCL stayed low for I2C_TIMEOUT cycles while released (a slave holds the
            clock), or SDA was still low after the bus clear below. Both lines are
            released and the bus is no longer owned.
REJECTED    An I2C_COMMAND write arrived while BUSY was set. The command is discarded
            and the command in progress is not disturbed.
==========  =========================================================================

Before a START on a bus that it does not own, the master checks that SDA is
high at the end of the bus-free time. If a slave holds SDA low, which happens
when a reset cut a read, the master sends up to nine SCL pulses until SDA is
released and then the START. SDA is checked at the end of each pulse's high
phase, and the START follows in the same high phase, because a slave changes
SDA only while SCL is low. So no state of the bus can hang the master, because
every wait is bounded by I2C_TIMEOUT or by the nine pulses.

A clk_sys reset clears the master asynchronously and releases both lines at
once, also in the middle of a byte. The slave may then hold SDA low until the
next START clears the bus as above. A register access in the first cycle
after the reset sees I2C_STATUS at zero and the master idle.

9.4 MDIO Master and PHY Reset
-----------------------------

The MDIO master (``mdio_master``, clk_sys) runs IEEE 802.3 clause 22 frames on
MDC and MDIO of bank 1. MDC is clk_sys divided by 64 (1.95 MHz, below the
2.5 MHz limit) and stays low while idle. The master changes MDIO on the MDC
falling edge, so the PHY sees 256 ns of setup and hold at the rising edge.
The first preamble bit is driven in the cycle after the command, 256 ns
before the first rising edge. The master drives MDIO only during a frame and
releases it after the last MDC falling edge. It samples MDIO at each MDC
rising edge through a ``cdc_bit_sync``, which leaves 500 ns for the PHY's
output delay, against the 300 ns allowed.

A frame is a preamble of 32 ones, start 01, opcode (10 read, 01 write), the
5-bit PHY address and register address, a turnaround and 16 data bits. A
write to MDIO_COMMAND with START set issues a frame, with the write data
taken from MDIO_DATA. In a read the master releases MDIO for the turnaround
and the data. The PHY drives the second turnaround bit low, and when it reads
high the PHY is absent. MDIO_STATUS.ABSENT is then set and the read data is
0xFFFF, which the pull-up gives. A write has no answer, so an absent PHY is
not seen on a write.

A command written while BUSY is set is discarded and sets
MDIO_STATUS.REJECTED, as for I2C. A frame takes 64 MDC periods, 32.8 us.
MDIO_STATUS holds the outcome of the last accepted command until the next
one is accepted, and the read data and ABSENT are updated when the frame
ends.

Clause 22 has no way to abort a frame, because the PHY's state moves only on
MDC edges and it would complete a cut write with the next frame's preamble.
The frame sequencer (shift register, bit counter and MDC divider) is
therefore reset only at power-on, by ``por_n`` and PLL lock through its own
``cdc_reset_sync``. A clk_sys reset or a board reset clears the MDIO registers
and the command and status bits but lets a frame in progress run to its end,
at most 32.8 us. BUSY follows the sequencer, so it stays set after the
reset until that frame ends. A command is refused while that frame
finishes, so the first command after the reset waits for BUSY to clear like
any other. A read that the reset cut still completes on the bus, and its
data is discarded. A power-on reset forces MDC low and releases MDIO at once.

The PHY reset pin is low while power-on reset is asserted or while
PHY_CONTROL.RESET is set (phy_rst_n = por_n and not cfg_phy_reset). The bit
resets to zero, so no domain reset resets the PHY and the link stays up.

9.5 Trace
---------

The trace unit has a capture side in clk_core (``trace_capture``), an
asynchronous FIFO of 512 words into clk_sys, and a writer in clk_sys
(``trace_writer``) that merges the clk_sys event stream and writes every word
into a ring in SDRAM through client 3 of the arbiter. The host reads the ring
back with the SDRAM block read of section 9.6.

Sources
~~~~~~~

The capture side takes one core stream, chosen by TRACE_SOURCE.SELECT, while
TRACE_SOURCE.ENABLE is set. Every trace word is 32 bits, with its kind in bits
31:30. The streams and their data words are listed in the following table.
The disparity streams carry both references as separate words, because the
right reference runs behind the left one.

=======  ===================================  =====  ==============================================================
Select   Stream                               Level  Data word, bits 29:0
=======  ===================================  =====  ==============================================================
0        replayed pixel pairs                 full   left pixel in 15:8, right pixel in 7:0
1        coarse disparities, both references  1/4    reference in 28 (0 left, 1 right), tap value in 9:0
2        half disparities, both references    1/2    reference in 28, tap value in 9:0 (no-candidate flag in 9)
3        full raw disparities, both refs      full   reference in 28, tap value in 9:0 (no-candidate flag in 9),
                                                     before validation
4        output words                         full   output word of section 4.8 in 15:0
=======  ===================================  =====  ==============================================================

The word kinds are listed in the following table.

======  ===========  ==========================================================================
Kind    Name         Bits 29:0
======  ===========  ==========================================================================
0       data         as above
1       row marker   frame match in 29, reference in 28, row in 25:16, low 16 bits of the
                     frame's trigger count in 15:0
2       gap marker   reference in 28, number of words of that reference lost since its
                     previous gap marker in 27:0, saturating at 2^28 - 1, bit 29 zero. A gap
                     marker with count zero is a fill word.
3       event        event code in 27:24, microsecond timestamp in 23:0
======  ===========  ==========================================================================

A row marker precedes the first data word of every traced row of each
reference. Its frame match bit is set when the frame's 32-bit trigger count
equals TRACE_FRAME. The event codes are the bit numbers of TRACE_TRIGGER (1
to 5). The timestamp counts microseconds of clk_sys since its reset and wraps
after 16.8 s.

Each stream is counted in its own level. The capture latches the trigger
count at in_frame_start, and counts columns and rows of each stream and
reference from its valid strobe, WIDTH and HEIGHT divided by the level's
factor. The output stream takes its row from out_row. An in_frame_abort or a
clk_core reset ends the frame, and the counts start again at the next
in_frame_start.

The capture samples TRACE_SOURCE, the window, the decimation and TRACE_FRAME
at in_frame_start, so every frame is traced whole with one setting or not at
all. A change, ENABLE included, takes effect at the next frame.

Window and Rate
~~~~~~~~~~~~~~~

A pixel at (x, y) of the selected stream's level is traced when it lies in the
window, x0 <= x <= x1 (TRACE_WINDOW_X) and y0 <= y <= y1 (TRACE_WINDOW_Y), and
when (x - x0) and (y - y0) are both multiples of the decimation factor D
(TRACE_DECIMATION, 1 to 16). Both references of a disparity stream use the
same window.

The trace may use at most 50 MB/s of SDRAM bandwidth. With 4-byte words this
is 500 words in each 40 us line period, so the host must program a window and
decimation that give at most 500 data and marker words per line period, both
references counted. The unit does not check the programmed values. For
example, stream 0 with x0 = 0, x1 = 497, D = 1 and every row gives 498 data
words and one row marker per line period, 49.9 MB/s.

The capture FIFO never stalls the core. The capture writes at most one word
a cycle, and a word that arrives in the same cycle as another waits in a
staging register of two words per reference. The two references take turns
when both hold words. When the FIFO or the staging register is full, the word
is dropped, STICKY.TRACE_OVERFLOW of the core registers is set and TRACE_LOST
counts it. Words are also dropped while the FIFO's pointers are being reset.

Each reference counts its own lost words. As soon as its staging register
has room, a gap marker with that count enters it behind the words that were
already staged, and the next word of the reference follows the marker. A gap
marker is never dropped itself. It names its reference in bit 28 as a row
marker does, so the host treats only the rows of that reference as damaged,
from the gap marker up to the next row marker of the same reference, and
takes the words of the other reference as they are. Up to four words can be
lost in one cycle, while TRACE_LOST counts one a cycle, so the count can lag
the loss. The capture keeps up to 2^20 - 1 counts owed, which no window
within the rate rule reaches.

Triggers
~~~~~~~~

A capture is armed by TRACE_CONTROL.ARM and then triggered by the first
enabled source in TRACE_TRIGGER. The sources are listed in the following
table. TRACE_CONTROL.FORCE triggers an armed capture at once, whatever the
mask. A second trigger of a capture has no effect.

===  ====================  ===================================================================
Bit  Source                Condition
===  ====================  ===================================================================
0    frame count           the writer takes a row marker with the frame match bit set
1    sensor loss, left     the watchdog flags a loss of the left sensor (evt_loss_l)
2    sensor loss, right    the watchdog flags a loss of the right sensor (evt_loss_r)
3    frame drop            the slot table drops a frame of either eye (evt_drop_l, _r)
4    underrun or abort     the replay underruns or the core aborts a frame, carried from
                           clk_core by ``cdc_pulse``
5    overflow              the writer takes a gap marker with a non-zero count
===  ====================  ===================================================================

Events enter the event stream whether or not their trigger bit is enabled,
while TRACE_EVENTS.ENABLE is set and a capture runs. The writer registers the
event pulses at its input, so an event reaches it, takes its timestamp and
triggers one clk_sys cycle after the pulse. TRACE_TRIGGER and TRACE_EVENTS
are registered there too and act one cycle after a write lands. An event and a core word that
reach the writer in the same cycle are written event first, and waiting
events are written lowest code first. A second event of a code that is still
waiting is merged into it, so drops of both eyes in one cycle give one event
word. A core underrun or abort that ``cdc_pulse`` merges into a waiting one
still triggers and gives one word. One that times out was sent while clk_sys
was in reset, when no capture runs, so src_lost is not used.

A trigger of bit 0 or 5 is the word that the writer takes in that cycle, and
it is written. TRACE_CONTROL.ARM written together with STOP or FORCE ignores
them.

Ring and Depth
~~~~~~~~~~~~~~

The ring occupies the SDRAM from 6 MiB to 64 MiB, which is 58 MiB or
15,204,352 words. The writer collects words into bursts of 32 in a staging
macro of two bursts (``write_stage``) and writes each burst at the write
address, which advances by one word per trace word and wraps from the top of
the ring to its base. The address is not reset by ARM,
so each capture starts where the previous one stopped. It is set to the ring
base only by a clk_sys reset. While no capture runs, the writer discards the
words it takes.

On ARM the writer records the write address in TRACE_START_ADDR, clears
TRACE_STATUS.TRIGGERED and TRACE_STATUS.WRAPPED, and sets
TRACE_STATUS.RUNNING. An ARM while a capture runs first fills the open burst
as a stop does, without recording TRACE_END_ADDR, and then starts a new
capture in the same way. On the trigger the writer records the address of the
first word written at or after the trigger in TRACE_TRIG_ADDR and sets
TRACE_STATUS.TRIGGERED. Until then TRACE_TRIG_ADDR follows the write address,
so it is valid only with TRIGGERED set. Once TRACE_POST_COUNT words have been written from
TRACE_TRIG_ADDR on, or at once on TRACE_CONTROL.STOP, it fills the open burst
with fill words and records the write address in TRACE_END_ADDR. The trigger
word of bits 0 and 5 counts as the first of these words, and it is written
even when TRACE_POST_COUNT is 0. TRACE_STATUS.RUNNING clears when the last
burst has been handed to the SDRAM controller, so a block read issued after
that returns the written words. TRACE_END_ADDR and TRACE_START_ADDR are
therefore multiples of 128 bytes. TRACE_STATUS.WRAPPED
is set when the capture has written a ring's worth of words since ARM.
TRACE_POST_COUNT is clamped to the ring size less 32 on write. The ring size
is the parameter TRACE_RING_WORDS of the subsystem, which only a testbench
shortens, and the clamp follows it. TRACE_RING_BASE and TRACE_RING_END of the
host port registers give the bounds of the ring of the build. A STOP, FORCE
or trigger while no capture runs has no effect.

The valid data of the last capture runs from the oldest valid word to
TRACE_END_ADDR, in ring order. The oldest valid word is at TRACE_START_ADDR
when WRAPPED is 0 and at TRACE_END_ADDR when WRAPPED is 1. The pre-trigger
data runs from the oldest valid word to TRACE_TRIG_ADDR and the post-trigger
data from TRACE_TRIG_ADDR to TRACE_END_ADDR. Words of an earlier capture that
are still in the ring are never part of the valid data. Fill words carry no
data and the host skips them.

For example, a first capture fills the ring and sets WRAPPED. The host arms a
second capture at write address S, the trigger arrives after 5 MB and the
post-trigger depth is 10 MB. The capture stops at S + 15 MB with WRAPPED at 0,
so the valid data runs from S to S + 15 MB and holds 5 MB of pre-trigger
data. The other 43 MB of the ring still hold the first capture and are
excluded.

The writer requests a burst when it holds 32 words. At 50 MB/s a burst is
due every 2.56 us, against the worst wait of 1.62 us for a grant (section 7.9),
and the FIFO of 512 words holds 41 us at that rate, so a window within the
rate rule never overflows.

Reset
~~~~~

A clk_core reset clears the capture, its staging registers and its lost
counts, and the FIFO is flushed by its pointer reset. The writer takes no
word during the flush and runs on. A clk_sys reset clears the writer, sets
the write address and the four address registers to the ring base, and
discards the open burst and a capture in progress. The capture then drops
its words until the FIFO's pointer reset has completed, and counts them as
lost.

Registers
~~~~~~~~~

The trace registers are listed in section 3 of the interface document.

9.6 SDRAM Block Read
--------------------

The block read engine (``host_read``) sits inside the host port. It has a
request side in clk_usb and an SDRAM side in clk_sys, which is client 4 of
the arbiter. The host port checks the command (section 4.6 of the interface
document) and hands the engine the word address and word count. The engine
answers "in reset" at once when clk_sys is in reset. Otherwise the request
crosses to clk_sys as a bundle with a ``cdc_pulse`` event, and clk_sys
decides the status. It answers "busy" when TRACE_STATUS.RUNNING is set or a
capture is armed in that cycle, whatever the address, because the plan allows
readback only while the trace is stopped and within the trace's share of the
SDRAM budget. Otherwise it reads the range as 32-word bursts and passes the
words of the range to clk_usb through a ``cdc_fifo`` of 512 entries.

Each FIFO entry holds 36 bits: a data word in 31:0, a kind in 33:32 and the
identifier of the read in 35:34, a 2-bit Gray count that clk_usb advances for
every read. The kinds are listed in the following table. The clk_usb side
drops every entry of another read, so the entries of a read that ended early
never reach a later response.

=====  ===========  ========================================================
Kind   Name         Data word
=====  ===========  ========================================================
0      word         a word of the range
1      last word    the last word of the range
2      status       ok or busy in 7:0, the first entry of every read
3      end          busy in 7:0, the read ended early because a capture was
                    armed
=====  ===========  ========================================================

The engine requests a burst only when the FIFO has room for it and at most
once every 320 clk_sys cycles, so the readback never exceeds 50 MB/s and
never takes more of the SDRAM than the trace would. The room is granted by
clk_usb. Once it has taken the status entry, it grants one burst of room for
every 32 free entries, up to 15 bursts (480 entries) ahead of the words it
has taken, and it passes the number of grants as a 4-bit Gray count through
``cdc_bit_sync``. clk_sys keeps one burst in flight at a time and requests
the next one while its count of requests differs from the grant count. The
decision to request is registered, so ``req_valid`` rises one clk_sys cycle
after its conditions hold. A withdrawn level, a new request or ARM in that
cycle still cancels the request. A grant costs the other clients at most one
grant's wait, as for the trace writer. The readback runs at the rate of the
FIFO bridge when that is lower.

A read is ended early by a capture that starts while it runs (ARM), by a
clk_sys reset, or by 1,024 clk_usb cycles in which the host port waits for a
word and none arrives. On ARM clk_sys writes an end entry and stops. The host
port then sends the remaining words of the promised count as zero and
reports the cause in the trailer byte of the response, as section 4.6 of the
interface document states. A word is taken from the FIFO with its first byte,
so an early end never cuts a word.

The clk_usb side reads the FIFO into an output stage of two registers, a
data register and a spare one, and takes the FIFO's next word only while the
spare register is free. The response logic therefore reads registers only,
and the read enable of the block RAM does not depend on it. The stage adds
one clk_usb cycle to the first word of a read and two entries of storage
outside the granted room. The start from the host port is registered before
it loads the bundle, which moves the whole read one clk_usb cycle later and
keeps the host port's range check off the engine's registers.

The clk_usb side holds an active level, passed to clk_sys through
``cdc_bit_sync``, from the start of a read until its last word or its early
end. clk_sys stops requesting bursts when the level falls or a new request
arrives. A burst already requested is still taken and read, and its words
are dropped, because a request cannot be withdrawn (section 2 of the
interface document). A clk_usb reset cuts the response and drops the level.
A clk_sys reset clears the SDRAM side and flushes the FIFO, and clk_usb ends
the read with "in reset" when it sees the reset through its synchronizer. A
clk_sys reset shorter than one clk_usb period can pass unseen, and the read
then ends with "timeout".
