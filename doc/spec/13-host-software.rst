.. ===========================================================================
.. 13-host-software.rst : lab host software
.. ===========================================================================

13 Lab Host Software
====================

The lab host software is one Python package, ``hussar`` in ``host/``, that
speaks the host protocol of section 4 of the interface document over the USB
bridge. It identifies the board, checks the register bus of every domain,
configures the sensors, the PHY and the network addresses, starts and stops
the triggers, reads status and counters, captures and reads back the trace,
and runs the bring-up sequence of section 1.5 of the hand-off document end to
end. The same package holds the pcap and trace reader and the live UDP
receiver, which have their own commands.

The package needs Python 3.11 and NumPy. pyftdi is needed only for the
bridge and is imported when the bridge is opened. ``pip install ./host``
installs the package and the ``hussar`` command, and ``python3 -m hussar``
runs the same command line.

13.1 Layers
-----------

The package is built in the layers of the following table. Each layer uses
only the ones above it.

=================  ===========================================================================
Module             Content
=================  ===========================================================================
transport          ``Transport`` (write, read with a timeout, pause, purge, close, ``limits``),
                   ``Limits``, ``FtdiTransport`` for the FT232H and ``LinkTransport`` for the
                   simulation link of the top-level testbench
protocol           ``Client``: request and response frames, tags, pipelining, block reads,
                   one exception class per error, resynchronization, host port reset
registers          the register map, generated from the register tables of section 3 of the
                   interface document by ``host/gen_registers.py``
settings           sensor setting files (section 13.7)
operations         ``Device``: identification, domain check, I2C, MDIO and PHY, network
                   addresses, trigger, status and counters, clearing, domain reset, trace
bringup            the bring-up sequence (section 13.9)
cli, __main__      the command line (section 13.8)
decode, reader,    the shared packet and trace decoder, the pcap and trace reader and the
receiver           live receiver, with their commands ``frames``, ``trace-decode`` and ``receive``
=================  ===========================================================================

13.2 Transports
---------------

A transport moves bytes and knows its own time. ``read(size, timeout_s)``
returns up to ``size`` bytes and waits at most ``timeout_s`` of wall-clock
time for the first one. ``pause(seconds)`` lets that much device time pass.
``purge()`` discards every byte that the transport holds in either
direction.

``FtdiTransport(url)`` opens the bridge by its pyftdi URL (for example
``ftdi://ftdi:232h/1``), sets the bit mode to reset and then to SYNCFF
(0x40, 245 synchronous FIFO), sets the latency timer to 2 ms, the USB
transfer size to 64 KiB in each direction and hardware flow control, and
purges both buffers. A read calls ``read_data`` repeatedly, sleeping 100 us
between empty calls, until bytes arrive or the timeout passes. A pause is a
sleep of the host.

``LinkTransport(host, port, time_scale)`` connects to the link mode of the
top-level testbench. Bytes to the FPGA leave in data messages (0x01), bytes
from the FPGA arrive in received messages (0x81) and are buffered, a pause
sends a wait message (0x02) with the time in picoseconds and returns with its
answer (0x82), so a pause is simulated time. ``end()`` sends the end message
(0x03) and returns the testbench's error count from its answer (0x83). A
purge discards the received bytes, because the bytes already handed to the
testbench's bridge model cannot be taken back. ``time_scale`` is the
wall-clock time that one second of simulated time may take, 20,000 s by
default, and sets the link's response timeout.

13.3 Waits and Limits
---------------------

Every wait is either a pause of a stated length in device time or a poll
with a limit, and the limits of a transport are held in its ``Limits``
object. The values are listed in the following table. The command line can
override each of them (``--timeout``, ``--poll-pause``, ``--max-polls``).

==================  ===========  ==============================  ====================================
Limit               Bridge       Link                            Meaning
==================  ===========  ==============================  ====================================
response_timeout_s  1 s          2 ms x time_scale, at least     wall-clock time without a byte of an
                                 60 s (60 s at the default)      expected response
poll_pause_s        1 ms         10 us simulated                 device time between two polls
max_polls           2,000        2,000                           polls before a wait fails
==================  ===========  ==============================  ====================================

The polled waits read one register until a condition holds. They are listed
in the following table. A wait that reaches its limit raises ``PollLimit``
with the register and the last value read.

================================  ================  ==========================================
Wait                              Register          Condition
================================  ================  ==========================================
I2C command                       I2C_STATUS        BUSY clear
MDIO frame                        MDIO_STATUS       BUSY clear
release after a domain reset      RESET_STATUS      the bits of the reset domains clear
pixel domains out of reset        RESET_STATUS      bits 7:6 clear
link up                           RESET_STATUS,     clk_rx out of reset, rx STATUS 0xD, tx
                                  STATUS of rx, tx  STATUS 0x3
end of a trace capture            TRACE_STATUS      RUNNING clear
================================  ================  ==========================================

The pauses are listed in the following table.

==================================  ==================================================
Pause                               Length
==================================  ==================================================
after a setting file line           its ``wait`` in milliseconds
PHY reset                           ``--reset-ms`` with the pin low and again after
                                    its release, 10 ms by default
domain reset                        ``--hold-us`` with the SYS_RESET bits set, 10 us
                                    by default
after SYS_RESET bit 0               1 us after the response
resynchronization                   2.1 x REQUEST_GAP clk_usb cycles at 60 MHz
bring-up streaming                  trigger periods of TRIGGER_PERIOD clk_sys cycles
                                    at 125 MHz
==================================  ==================================================

13.4 Protocol Client
--------------------

The client gives every request the next tag, counting from 0 and wrapping at
255. It sends up to eight requests before it takes a response, and it takes
the responses in request order. A response must start with the sync byte
0x5A and carry the command and tag of the oldest request in flight. A read
or status response with status ok has 4 payload bytes and every other
response none. A block read is split into requests of at most 65,535 words,
sent in flight like the others, and the words are returned in address order.

An error names its request: the command, the register by its qualified name
and address (or the SDRAM address and word count of a block read) and the
tag. The errors are listed in the following table. A status error leaves the
response stream in step. The client then takes the responses already in
flight, sends nothing more of the batch and raises the first error. The
other errors leave the client out of step, and every later request raises
``OutOfSync`` until ``resynchronize()`` has run. No request is ever sent
again by the client itself.

=============  =====================================================  ==========
Exception      Cause                                                  Exit code
=============  =====================================================  ==========
Timeout        status 0x01, the domain did not answer                 3
InReset        status 0x02, the domain is in reset                    3
BadCommand     status 0x03                                            3
BadAddress     status 0x04, outside the map, misaligned or read-only  3
NotSupported   status 0x05                                            3
Busy           status 0x06, block read while a capture runs           3
UnknownStatus  a status code outside the protocol                     3
LostResponse   no byte for ``response_timeout_s``, or a response      3
               cut short
TagMismatch    a response whose command or tag is not the oldest      3
               request's. The message names the request in flight
               that the tag belongs to, if any.
BadFrame       a byte other than the sync byte, or a payload length   3
               that does not fit the status
ShortBlock     a block read with another word count, or one whose     3
               words stopped arriving
Trailer        a block read whose trailer is not ok. The words up     3
               to the early end are kept with the error.
OutOfSync      a request after one of the four errors above           3
=============  =====================================================  ==========

The trailer codes are reported as listed in the following table.

=======  ================================================
Trailer  Report
=======  ================================================
0x01     timeout, no word for 1,024 clk_usb cycles
0x02     in reset, clk_sys was reset during the read
0x06     busy, a trace capture was armed during the read
=======  ================================================

13.5 Resynchronization
----------------------

``resynchronize()`` purges the transport, pauses for 2.1 times REQUEST_GAP
clk_usb cycles, purges again, sends a status request and discards received
bytes until the sequence 0x5A, 0x04 and the request's tag. Its response is
then taken as usual and the status word returned. A request that the bridge
cut short is thereby dropped by the host port's gap limit before the status
request arrives, and no byte of the status request can complete it.
REQUEST_GAP is read from the device during identification or before a host
port reset. A client that has not read it uses the reset value of the
register map, 1,048,576 cycles, which is the longest of the builds.

SYS_RESET bit 0 resets the host port. ``transact()`` refuses a write that
sets it, and the write command of the command line refuses it too. Only
``reset_host_port()`` writes it. It first reads REQUEST_GAP if the client
has not, takes the write's response, pauses 1 us and resynchronizes.

13.6 Register Module
--------------------

``host/gen_registers.py`` parses every register table of section 3 of the
interface document with docutils and writes ``host/hussar/registers.py``.
A register has its domain, name, address, access type, reset value (None for
"live") and its fields. A field is taken from each upper-case name followed
by "in" and a bit or bit range in the Fields column, so registers whose bits
are only described in words have no fields. The descriptions are not
copied, so a change of wording alone leaves the module unchanged. The domain of a table is named
by the ``clk_`` name of its section title, and the pixel table is placed
at both bases given in its section. The generator fails on an unknown
access type, a reset value that is not a number or "live", an address whose
bits 14:12 do not fit the domain of its table, two registers at one
address, or a repeated field name.

Registers are named by domain, for example ``sys.TRIGGER_PERIOD``,
``usb.RANGE`` and ``pix_l.GEOMETRY``. The domain names are usb, sys,
sdram_phase, core, tx, rx, pix_l and pix_r, by domain index. A bare name
that only one domain uses (``TRIGGER_PERIOD``) is also accepted, and a
number is taken as an address.

``make check-registers`` regenerates the module into the build folder and
fails when it differs from the committed one.

13.7 Sensor Setting Files
-------------------------

A setting file is plain text with one sensor register per line. ``#``
starts a comment and blank lines are ignored. The lines are listed in the
following table. Numbers are decimal or 0x hex.

=============================  ==========================================================
Line                           Meaning
=============================  ==========================================================
``device 0xNN``                7-bit I2C address of the lines that follow
``bus 100k`` or ``bus 400k``   bus speed of the lines that follow, 100k when not given.
                               I2C_TIMING is written with 0x02710271 or 0x007D00BC.
``ADDRESS VALUE``              write the 8-bit VALUE to the 16-bit register ADDRESS
``... mask=M``                 read the register back and compare under mask M,
                               0xFF by default, 0 for no read-back
``... wait=MS``                pause MS milliseconds after the write
=============================  ==========================================================

Each register is written with the four I2C commands of section 1.5.2 of the
hand-off document and read back with the six of a read. After every command
I2C_STATUS is read in the same batch as the command write, because BUSY is
set in the cycle after the command, and polled while BUSY is set. The
outcome is then checked: REJECTED, LOST and TIMEOUT raise ``I2cError`` at
once, NACK sends STOP (0x0200) and then raises ``I2cError``, and bits 5:0
must otherwise read 0x20 after the address, register and repeated START
bytes and 0x00 after the final byte. Every error names the file, the line,
the device, the register and the command. A parse error names the file and
the line, and is found before any request is sent (exit code 2).

The testbench's sensor models have the setting file
``tests/cases/host/sensor_model.txt``. It writes three registers of each
model (addresses 0x10 and 0x36) at 100 kHz, the bus speed that the models
check the timing against. Five of them are read back, one under a mask of
0x0F, and one line has no read-back.

13.8 Commands
-------------

The command is ``hussar [OPTIONS] COMMAND [ARGUMENTS]``. The device is given
by ``--link HOST:PORT`` (or the environment variable ``HUSSAR_LINK``) or by
``--ftdi URL``. The exit codes are listed in the following table.

====  ====================================================================
Code  Meaning
====  ====================================================================
0     done
1     a check failed: a value read differs from the expected one, a
      bring-up step failed, a polled wait reached its limit, an I2C or
      MDIO error, a domain that does not answer, or a link run whose
      testbench counted errors
2     usage, or an input file that cannot be read or parsed
3     protocol error (section 13.4)
4     transport error: no device, connection closed, a transport timeout
====  ====================================================================

The device commands are listed in the following table. Registers are named
as in section 13.6, and numbers are decimal or 0x hex.

=================  ================================  =====================================================
Command            Arguments                         Action and output
=================  ================================  =====================================================
identify           ``--range N|VALUE``               ID, VERSION, RANGE, GEOMETRY of each eye (or the
                                                     error of an eye without a clock), trace ring
                                                     bounds, REQUEST_GAP. Fails on a wrong ID, a map
                                                     revision below 4, a RANGE whose top is not 4N - 1
                                                     or another range than the one given.
domains            ``[DOMAIN ...]``                  writes 0x5A5A0001 to SCRATCH of each domain and
                                                     reads it back, one line per domain. A domain
                                                     that answers "in reset" or "timeout" is shown
                                                     with RESET_STATUS and BUS_CLEAN. Fails unless
                                                     every domain is ok.
read               ``REGISTER ...``                  one line per register: name, address, value in
                                                     hex and decimal, fields
write              ``REGISTER VALUE [--read-back]``  writes, and with ``--read-back`` reads back
sensor-setup       ``FILE ...``                      every setting file in order, with read-back
i2c-read           ``--device D REGISTER             sensor registers, one line each
                   [--count N] [--bus 100k|400k]``
i2c-write          ``--device D REGISTER VALUE       one sensor register
                   [--bus 100k|400k]``
mdio-read          ``[--phy P] REGISTER``            one PHY register, P is 1 by default
mdio-write         ``[--phy P] REGISTER VALUE``      one PHY register
phy-setup          ``[--phy P] [--reset-ms T]        PHY reset pulse, identifier from registers 2
                   [--id ID] [--write R=V ...]       and 3, writes, then the link wait of section
                   [--no-link]``                     13.3. Fails on another identifier than ``--id``.
net                ``[--ip A] [--mac M]              writes the given addresses and ports, reads all
                   [--source-port P] [--dest-port    of them back and shows them
                   P] [--dest-ip A]
                   [--dest-mac M]``
trigger            ``[--period C] [--latency-limit   writes the given values (a preset through
                   C] [--preset N]                   CONTROL.TRIGGER_PRESET) and shows the period,
                   [--start|--stop]``                limit, enable and count
status             ``[--clear] [--clear-sdram]``     STATUS, STICKY and counters of every domain
                                                     decoded by field, the usb registers decoded by
                                                     domain. A domain without an answer is named with
                                                     its error. ``--clear`` then clears.
reset              ``DOMAIN ... [--hold-us T]``      sets the SYS_RESET bits, pauses, clears them and
                                                     waits for RESET_STATUS. usb is reset last through
                                                     the host port reset of section 13.5.
trace-config       ``[--source S] [--disable]        writes the given trace settings and reads them
                   [--window-x X0:X1] [--window-y    back. S is 0 to 4 or pixels, coarse, half, full,
                   Y0:Y1] [--decimation D] [--frame  output.
                   N] [--events on|off] [--trigger
                   MASK] [--post-count W]``
trace-arm          ``[--force]``                     ARM, then FORCE if asked, shows TRACE_STATUS
trace-wait         ``[--force]``                     FORCE if asked, then the wait of section 13.3
trace-read         ``--out FILE``                    the last capture in ring order (below)
bring-up           section 13.9                      the bring-up sequence
=================  ================================  =====================================================

``trace-read`` reads TRACE_RING_BASE and TRACE_RING_END of the device, never
the product's ring bounds, with TRACE_STATUS and the start, trigger and end
addresses. It fails while RUNNING is set. The valid data starts at
TRACE_START_ADDR, or at TRACE_END_ADDR when WRAPPED is set, and runs in ring
order to TRACE_END_ADDR, wrapping from TRACE_RING_END to TRACE_RING_BASE. It
is read in block reads that end at the ring's top and hold at most 65,535
words each, and written to the file as 32-bit little-endian words. The
command shows the addresses, the ranges read and the word offset of the
trigger in the file.

On the link, every command ends the testbench's scenario when it finishes,
through the end message, and shows the testbench's error count. A count
other than zero turns a passing command into exit code 1.

13.9 Bring-up Command
---------------------

``hussar bring-up`` runs the steps of the following table in order and
stops at the first that fails, with the step's name, the request or
register and the values seen, and exit code 1 (3 or 4 for a protocol or
transport error, also named with the step). Every expected size or value
comes from the device or from an argument: the range from ``--range``, the
frame height from GEOMETRY, the trigger period from TRIGGER_PERIOD and the
ring from TRACE_RING_BASE and TRACE_RING_END.

===  ==================  ==================================================================
No.  Step                Requests and checks
===  ==================  ==================================================================
0    trigger period      only with ``--trigger-period`` or ``--latency-limit``: writes
                         TRIGGER_PERIOD and LATENCY_LIMIT first, as the short-frame
                         scenarios do
1    identification      identify as in section 13.8 with the range of ``--range``,
                         clear HOST_STICKY, RESET_STATUS bits 4:0 zero
2    domain check        SCRATCH of sys, core and tx, then a status request with bits
                         15:8 and 16 zero
3    sensor setup        every ``--sensor`` file, then RESET_STATUS bits 7:6 clear (polled),
                         GEOMETRY equal in both eyes and equal to ``--geometry`` if given
4    PHY and link        PHY reset for ``--phy-reset-ms``, identifier (``--phy-id``),
                         ``--phy-write`` registers, link wait, SCRATCH of rx
5    network addresses   the addresses and ports given, read back
6    clear               CLEAR_COUNTERS and all ones to STICKY of every domain, HOST_STICKY
7    streaming           ``--settle-periods`` (2), counters, ``--periods`` K (8), counters
                         and STATUS and STICKY, compared as below
===  ==================  ==================================================================

The pauses of the streaming step are K trigger periods of TRIGGER_PERIOD
clk_sys cycles at 125 MHz. The increments over the window are compared with
the rates of section 1.5.4 of the hand-off document scaled to K, as listed
in the following table. The tolerance is one frame either way, because the
window's phase against the triggers and the frame pipeline is not known.

==========================================================  ============  ===========
Registers                                                   Increment     Tolerance
==========================================================  ============  ===========
TRIGGER_COUNT, FRAMES_L, FRAMES_R, FRAMES of each eye,      K             1
STATUS_PACKETS
PAIRS_REPLAYED, FRAMES_DONE, PAIRS_FORWARDED                K / 2         1
PACKETS_SENT                                                K x HEIGHT    2 x HEIGHT
DROPS_L to LOSSES_R, PAIRS_PASSED to UNPAIRED_R,            0             0
UNDERRUNS, ABORTS, ABORTS_SENT, ROWS_BROKEN, BAD_FRAMES
and OVERRUNS of each eye
STATUS and STICKY of clk_sys, STICKY of clk_core and        value 0       none
clk_tx
==========================================================  ============  ===========

13.10 Verification
------------------

The package is tested against the RTL subsystem through the link mode of
the top-level testbench, never against a mock of the subsystem. In CI on the
short-frame build the bring-up command runs end to end with the sensor
models' setting file and the short frame's trigger period and latency
limit, with every forwarded frame equal to the model, and stops at
identification with exit code 1 when it is given another range than the
build's. A trace capture that crosses the ring's top is read back with the
trace commands and compared with the model, host writes of the addresses,
THRESHOLDS and a clk_sys reset run with the frames compared, a write cut
after its sixth byte is sent with a pause below and above REQUEST_GAP, the
live receiver reads the forwarded datagrams with and without planted drops,
and a sensor address that NACKs, a domain held in reset and a pixel domain
whose clock the testbench stops are reported by name. ``make
check-registers`` runs in CI. ``make full`` runs the bring-up and a trace
capture through the link at 1280x800 with the product's trigger period.

The commands read, i2c-write, mdio-read, mdio-write, a standalone phy-setup
and ``reset usb`` ran once against the link by hand, outside the tests, as
did a readback with WRAPPED set.

The pyftdi path has not run on a bridge, because no FT232H has been
connected. Its calls and its read timeout were checked only against a
stand-in for the pyftdi device object, so the bit mode, the latency timer,
the flow control and the timeouts of ``FtdiTransport`` are untried on
hardware.
