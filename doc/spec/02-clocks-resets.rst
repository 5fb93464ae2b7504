.. ===========================================================================
.. 02-clocks-resets.rst : clock domains, resets and handshakes
.. ===========================================================================

2 Clocks and Resets
===================

2.1 Clock Domains
-----------------

One EHXPLLL in the FPGA top level, fed by the 25 MHz oscillator, runs its VCO
at 500 MHz and gives the internal clocks. The other clocks arrive on
clock-capable pins. The domains are listed in the following table. The index
is used by the reset register and by the register addresses of section 9.

=====  ===============  =======================  ============  ==========================================================
Index  Clock            Source                   Frequency     Contents
=====  ===============  =======================  ============  ==========================================================
0      clk_usb          bridge CLKOUT pin        60 MHz        host port, register bus requester, local registers
1      clk_sys          PLL CLKOP, divide 4      125 MHz       SDRAM controller and arbiter, input bridge write side,
                                                               replay read side, trigger generator, sensor watchdog,
                                                               trace writer, I2C and MDIO masters
2      clk_sdram_phase  PLL CLKOS, divide 4      125 MHz       SDRAM clock pin and read capture, programmable phase
3      clk_core         PLL CLKOS2, divide 10    50 MHz        disparity core, replay output side, output bridge input
                                                               side, trace capture
4      clk_tx           PLL CLKOS3, divide 4     125 MHz       MAC transmit and framer
5      clk_rx           RGMII RXC pin            125 MHz       MAC receive
6      clk_pix_l        left PCLK pin            up to 80 MHz  left capture
7      clk_pix_r        right PCLK pin           up to 80 MHz  right capture
\-     clk_core_div2    ckdiv2_x1 in the core    25 MHz        quarter transforms and coarse matcher, reset with clk_core
=====  ===============  =======================  ============  ==========================================================

The oscillator clock itself (clk_osc, 25 MHz) also runs the reset
controller of section 2.2 and nothing else, so it has no index and no reset
bit.

Every pair of domains is asynchronous, clk_osc included. No path crosses
between two domains except through the blocks of section 2.4, and every
crossing is listed in section 11.

2.2 Reset Controller
--------------------

``rst_ctrl`` forms the reset of every domain in the oscillator domain
(clk_osc, 25 MHz, the PLL reference). Each domain has one request register
in clk_osc and one reset synchronizer of its own clock. The synchronizer's
reset asserts asynchronously when the request register goes low and is
released by two edges of the domain's own clock. A domain without a running
clock therefore stays in reset until its clock returns. Reset is active low
and named ``rst_n`` or ``<domain>_rst_n``.

No asynchronous input reaches a reset through logic. The PLL lock and the
board reset pin pass a two-flop synchronizer in clk_osc and a filter, the
host reset bits pass a two-flop synchronizer, and every request leaves a
register whose input comes from another clk_osc register and whose output
drives only the reset pin of its synchronizer. The floorplan script places
each request register beside its synchronizer after placement (section 12),
so that the routed delay between the two stays well below the bound of
section 2.4. The clk_osc logic itself is reset by power-on alone, through
its own synchronizer of por_n.

2.2.1 Reset Sources
~~~~~~~~~~~~~~~~~~~

The sources and their filters are listed in the following table. Times are
clk_osc cycles of 40 ns. The synchronizer adds up to one cycle of
uncertainty to each window, so a pulse of one cycle less than the window is
always ignored and one of one cycle more is always taken.

=================  =====================  ===========================================================
Source             Resets                 Filter
=================  =====================  ===========================================================
power-on (por_n)   every domain           none, por_n low clears the clk_osc logic at once
PLL lock           every domain           lock low for 32 cycles (1.28 us) starts the reset, lock
                                          high for 256 cycles (10.24 us) ends it
board_rst_n        every domain           pin low for 32 cycles (1.28 us) starts the reset, pin
                                          high for 32 cycles ends it
SYS_RESET bit k    domain k (k = 1 to 7)  none, the domain is held while the synchronized bit is 1
SYS_RESET bit 0    clk_usb                the request is held for 8 cycles (0.32 us)
=================  =====================  ===========================================================

A PLL lock glitch shorter than the filter resets nothing, and the PLL clocks
are then assumed to have run on. After power-on the lock filter starts from
"not locked", so every domain stays in reset until lock has been high for
256 cycles after por_n rises.

Bit 0 of SYS_RESET resets the usb domain, which contains the register itself.
The host port acts on it only after the response to that write has been
passed to the bridge. A clk_usb register takes the request, and its rising
edge, once synchronized, starts a hold of 8 clk_osc cycles in clk_osc. The
usb reset clears that register and SYS_RESET, so it also releases every
domain that the host was holding. A host bit k held for a shorter time than
the synchronizer needs (two clk_osc cycles) may be missed, which cannot
happen through the register bus, since a register write takes several
microseconds.

2.2.2 Release Order
~~~~~~~~~~~~~~~~~~~

When power-on, lock and board reset have all ended, the requests are
released in the stages of the following table, 4 clk_osc cycles (160 ns)
apart. The table counts from the clk_osc edge on which the last filter
output changes (lock stable, or board pin released). Each domain leaves
reset two of its own clock edges after its request register rises, the
logic of clk_tx and clk_rx one edge later (section 2.2.3). The usb domain is
released last, so that no register access reaches a domain that the power-on
reset still holds.

=====  ==========================  ==========================================
Stage  Domains                     Request register rises, clk_osc cycles
                                   after the last filter output changes
=====  ==========================  ==========================================
0      clk_sys, clk_sdram_phase    3
1      clk_core                    7
2      clk_tx, clk_rx              11
3      clk_pix_l, clk_pix_r        15
4      clk_usb                     19
=====  ==========================  ==========================================

A host reset of domain k asserts three clk_osc cycles after the bit changes
at the synchronizer input, and ends three cycles after the bit falls, whatever
the stage. A ninth request, power-on and lock only, resets
the MDIO frame sequencer in clk_sys (section 9.4) and is released with
stage 0. The board pin ``board_status`` is high while all eight domains are
out of reset.

2.2.3 Reset Distribution in clk_tx and clk_rx
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clk_tx logic has about a thousand reset pins in eight blocks, and a
single net from the synchronizer to all of them is as long as the spread of
those blocks. The clk_tx synchronizer therefore drives no logic. Its output
is the asynchronous reset of one leaf register per block, and each block
takes its reset from its own leaf, which the placer sets beside it. The
leaves are listed in the following table.

==================  ===========  ===============================================
Leaf                Instance     Resets
==================  ===========  ===============================================
``fifo_rst_n``      net_top      read side of the output FIFO
``framer_rst_n``    net_top      framer and packet queue
``status_rst_n``    net_top      status copy and its event destination
``arp_rst_n``       net_top      ARP reply queue and its event destination
``presence_rst_n``  net_top      RXC presence and link status detector
``mac_rst_n``       net_top      MAC
``rgmii_rst_n``     net_top      RGMII output registers
``regs_tx_rst_n``   subsystem    tx registers and their register bus target
==================  ===========  ===============================================

A leaf asserts with the synchronizer, without a clock, and is released on the
first clk_tx edge after it. It holds its reset high, so that synthesis folds
the inversion into the reset pins behind it and no gate sits between a leaf
and its pins. Every block therefore leaves reset on the same
edge, three clk_tx edges after the request register of clk_tx rises. The
extra edge (8 ns) is far within the 160 ns between two release stages, so
the release order of section 2.2.2 holds. The blocks of clk_tx are in reset
together, so no port of clk_tx accepts a transfer while the logic behind it
is in reset. The read side of the output FIFO, the status and ARP event
destinations and the register target each take the leaf of their own block.
The host port and ``board_status`` see the leaf of the tx registers, so an
access to clk_tx returns "in reset" until the tx registers have left reset.

Registers that are always loaded before they are read take no reset. These
are the MAC's packet kind and frame length, loaded when a packet starts, and
its output byte, byte index and CRC, which the preamble loads before the first
byte that uses them.

The clk_rx reset reaches its blocks in the same way, because the receive
path, the ARP request source and the rx registers are spread as widely as
the blocks of clk_tx. Its synchronizer drives the five leaves of the
following table and nothing else.

=======================  ===========  ==============================================
Leaf                     Instance     Resets
=======================  ===========  ==============================================
``own_rst_n``            net_top      synchronizer of the own MAC and IP address
``receive_rst_n``        net_top      receive path
``request_rst_n``        net_top      held ARP request and its event source
``rx_presence_rst_n``    net_top      RXC presence divider
``regs_rx_rst_n``        subsystem    rx registers and their register bus target
=======================  ===========  ==============================================

Every clk_rx block leaves reset on the same edge, three clk_rx edges after
the request register of clk_rx rises. The host port and ``board_status`` see
the leaf of the rx registers.

2.3 Reset of One Domain
-----------------------

A reset of one domain alone leaves every other domain running. No port accepts
a transfer while the logic behind it is in reset, and every crossing resumes
without a phantom or a lost transfer that is not counted. The following table
states, per domain, what its reset alone clears and what each neighbour sees.

===============  ===========================================  ===============================================================
Domain           Cleared by its reset                         Seen by the neighbours
===============  ===========================================  ===============================================================
clk_usb          host port, request parser, bridge buffers,   Requests in flight are withdrawn without commit, so a write
                 SYS_RESET, usb-local registers               that had not been committed never lands. A request or response
                                                              cut by the reset is lost, and the host resynchronizes on the
                                                              next request sync byte. Domains held by SYS_RESET are
                                                              released.
clk_sys          slot table (every slot free), replay read    Capture FIFOs refuse writes until their pointer reset
                 side, SDRAM controller and arbiter, trigger  completes, and the pixel side counts the lost words as an
                 generator (count 0, slot counter 0),         overrun and marks the frame bad. The replay aborts the frame
                 watchdog, trace writer, I2C master, sys      in progress (in_frame_abort) and the output bridge closes it
                 registers                                    with an abort packet. SDRAM contents are not relied on after
                                                              the reset, since refresh stops while it lasts. Register
                                                              accesses return "in reset".
clk_sdram_phase  no logic in this release, because the read   The SDRAM controller issues no command, refresh included,
                 capture runs in clk_sys                      until the phase domain is out of reset (section 2.3.1).
clk_core         disparity core, replay output side, output   The replay sees no line acknowledge and stops at a line
                 bridge input side, trace capture, core       boundary. The pair in progress is passed over and counted in PAIRS_PASSED.
                 registers (thresholds to defaults)           The output FIFO and trace FIFO are flushed by their pointer
                                                              reset. The framer closes a frame in progress with an abort
                                                              packet.
clk_tx           MAC transmit, framer, tx registers (network  The output FIFO refuses writes until its pointer reset
                 addresses to defaults)                       completes. The core drops the rows of the frame in progress,
                                                              which is not forwarded.
clk_rx           MAC receive, ARP responder                   ARP requests during the reset are not answered.
clk_pix_l/_r     capture of that eye, clock presence          The watchdog sees no toggle and flags the loss. The capture
                 divider, capture FIFO write side, pixel      FIFO is flushed. The frame in progress is marked bad and its
                 registers (geometry to defaults)             pair is dropped. The other eye, the core and the link run on.
===============  ===========================================  ===============================================================

The watchdog never resets a pixel domain. A lost sensor is handled as section
10 states.

2.3.1 SDRAM Phase Hold
~~~~~~~~~~~~~~~~~~~~~~

The reset of clk_sdram_phase reaches the SDRAM controller through a
``cdc_bit_sync`` in clk_sys as ``phase_hold`` and one more register in the
controller, within four clk_sys cycles.
The controller completes the grant that is selected or running, which takes
at most 39 cycles (section 7.9), and then decides nothing until the hold
ends. Its last command therefore leaves at most 44 cycles (0.35 us) after
the reset asserts. A hold during initialization starts the initialization
again from the power-up wait.

Requests that are pending when the hold begins, or raised during it, wait
with req_valid high and get no req_ready, so no request is lost. The refresh
timer keeps running, and each refresh that falls due during the hold is
owed, up to 1,023. When the hold ends the owed refreshes are issued back to
back, 8 cycles each, ahead of every client, and the clients are then served
in their usual order.

The device keeps its contents while every row is refreshed within the 64 ms
refresh period of section 7.1, and it accepts postponed refreshes issued as a
burst (assumed, as the other device figures). The timer refreshes each row
every 8,192 x 900 cycles (58.98 ms), and a hold delays a row by at most the
length of the hold. A hold shorter than 5.0 ms therefore keeps the SDRAM
contents. A longer hold may lose them, the pairs in the ring and the trace
included. The gap between two AUTO REFRESH commands exceeds the 976 cycles of
tREFI whenever a refresh falls due during a hold.

The clients wait for the whole hold and for the owed refreshes. A hold longer
than about 20 us can overrun a capture FIFO, which holds at most 70 of its
512 words in normal operation (section 7.9), and the frame in progress is
then marked bad. A replay line that is late makes the core abort its frame
(section 3.9).

2.4 Crossing Blocks
-------------------

Every crossing uses one of the blocks in ``rtl/common``, listed in the
following table.

==================  ============================================================================
Block               Behaviour
==================  ============================================================================
cdc_reset_sync      Reset synchronizer, asynchronous assertion, release after two clock edges.
cdc_bit_sync        Two-flop synchronizer per bit, with a reset value per bit. Only for levels
                    that change one bit at a time (Gray codes, flags, quasi-static values).
cdc_pulse           Event transfer on a four-phase handshake (section 2.5).
cdc_fifo            Asynchronous FIFO on an SRAM macro with Gray pointers (section 2.6).
rst_ctrl            Reset controller of section 2.2.
==================  ============================================================================

Multi-bit data crosses only as data bundled with a synchronized level, and is
held stable from one cycle before the level changes until the handshake has
completed. The routed delay of every bundled path must stay below one period
of the destination clock, which the crossing check of section 11 confirms.

2.5 Event Transfer
------------------

``cdc_pulse`` carries single-cycle events. The source raises a level request,
the destination answers with a level acknowledge and emits one pulse, and
each side drops its level after seeing the other's. The ports are listed in
the following table.

===========  =====  ==========================================================================
Port         Dir    Meaning
===========  =====  ==========================================================================
src_pulse    in     event, one cycle of the source clock
src_busy     out    a transfer or a queued event is pending
src_lost     out    one cycle, an event was merged into a queued one or its transfer timed out
dst_pulse    out    event, one cycle of the destination clock
===========  =====  ==========================================================================

One event can wait while another is in flight. A round trip takes about six
cycles of each clock. The destination raises its acknowledge in the cycle
after its pulse, so an acknowledge is only ever seen for a pulse that has
been taken. The destination's request synchronizer resets high, so a
destination leaving reset does not act on a request until it has seen it
low. The source abandons a request after ``TIMEOUT`` source cycles (1,024 by
default) and reports it with src_lost.

Every event is either delivered exactly once or reported with src_lost. An
event can be both, when its acknowledge is lost, and no event is delivered
twice. src_lost reports one event a cycle, so a timeout that falls in a
cycle in which an event is merged waits one cycle. The outcomes are listed in
the following table.

==============================================  ==============================================
Case                                            Outcome
==============================================  ==============================================
event while one is in flight and one waits      merged into the waiting one, src_lost
no acknowledge in ``TIMEOUT`` source cycles,    request withdrawn, src_lost
destination clock stopped or in reset
destination reset during its pulse              not delivered, the request is never
                                                acknowledged and times out with src_lost
destination reset after its pulse               delivered, and src_lost as well if the
                                                acknowledge falls before the source sees it
source reset                                    events waiting or in flight are dropped with
                                                the source's own state, and none is made up
==============================================  ==============================================

The user of a transfer must act on src_lost. The status transfer of section
8.7 takes a new snapshot, so the next one carries the state that the lost
event would have carried.

2.6 Asynchronous FIFO
---------------------

``cdc_fifo`` has the parameters ``DEPTH`` (a power of two of at least 4) and
``WIDTH``, and stores its words in the macro ``sram2p_<DEPTH>x<WIDTH>``. The
write port is a valid and ready pair. The read port is show-ahead: r_data
holds the oldest word while r_valid is high and moves on in the cycle after
r_valid and r_ready are both high. The FIFO holds DEPTH + 1 words, DEPTH in
the macro and one in the show-ahead register, and a word
written on one write edge is presented at the read port after the fourth read
edge that follows.

The full flag is a register, and w_ready is decoded from registers only. On
every write edge the flag compares the write pointer after that edge with the
synchronized read pointer before it. It therefore rises on the write that
fills the last place, and the FIFO never takes more than DEPTH + 1 words. It
can fall one write cycle late, which is safe because the read pointer only
advances. A place freed on a read edge is offered on w_ready after the third
write edge that follows (the fourth when a synchronizer resolves late). The
cost is the places freed in one write cycle, at most two for a capture FIFO
(read at 125 MHz, written at 80 MHz). The capture FIFOs never come near full
(section 7.9), so their margin is unchanged.

The empty flag is a register in the same way. On every read edge it compares
the read pointer after that edge with the synchronized write pointer before
it, so the read enable of the macro is decoded from registers and the
consumer's ready only. The flag can fall one read cycle late, which is safe
because the write pointer only advances while the read side runs. It is set
when the read pointer is cleared and is recomputed in every cycle of the
settle wait below.

The pointers have no asynchronous reset, because a reset on one side must not
move a pointer that the other side is still comparing. They are cleared by a
request and acknowledge handshake that runs only while both clocks are
present.

1. The read side raises the flush request when it leaves reset, or when the
   write side signals that it has been reset.
2. The write side, on seeing the request, stops writing, clears its pointer
   and raises the acknowledge.
3. The read side, on seeing the acknowledge, clears its pointer, waits two
   cycles and drops the request.
4. The write side drops the acknowledge and resumes two cycles later. The read
   side resumes two cycles after seeing the acknowledge low.

Both ports refuse transfers while their own side is in reset and while the
handshake is in progress. The contents are discarded by every flush. A reset
of one side is seen by the other within three of its cycles, and words read in
that time are words written before the reset.

2.7 Register Bus Handshake
--------------------------

The host port in clk_usb requests every register access of another domain
through one channel per target (sys, core, tx, pix_l, pix_r). The usb-local
registers are accessed directly. A channel carries the signals of the
following table.

===========  ===================  ====================================================================
Signal       Direction            Meaning
===========  ===================  ====================================================================
req          to target            level, an access is requested
tag          to target            4-bit Gray code, advanced by one for every new access
write        to target            bundled with req
offset       to target            word offset in the domain, bundled with req
wdata        to target            bundled with req
commit       to target            level, the requester has accepted the acknowledge
ack          to requester         level, the target has read the register
ack tag      to requester         tag of the acknowledged request, set one cycle before ack
error        to requester         bad offset, bundled with ack
rdata        to requester         register value at the time of the access, bundled with ack
seen req     to requester         last stable request level seen by the target
seen tag     to requester         last stable tag seen by the target
===========  ===================  ====================================================================

The target treats a sample of req and tag as valid only when it repeats in two
successive cycles, and takes bundled signals directly. The target of the tx
registers takes them through an enable delayed by two of its cycles (section
9.2). An access runs in the
following order.

1. The requester waits until the channel is clean (below), advances the tag,
   sets write, offset and wdata, and raises req one cycle later.
2. The target sees req high and reads the register. It sets rdata, error and
   the ack tag, then raises ack.
3. The requester sees ack with the current tag and reports the result to the
   host. It raises commit, and drops req one cycle later.
4. The target sees req low in two successive samples. Commit rose a cycle
   before req fell, so its synchronized value has settled by then. For a
   write without error the target writes the register if commit is high, and
   in the same cycle drops ack and reports seen req low with the tag.
5. The requester drops commit after ack has fallen.

A channel is clean when the requester sees ack low, seen req low and seen tag
equal to its own tag in two successive cycles. The target can then no longer
act on any earlier request.

The requester returns an error code instead of waiting in two cases.

* The target domain is in reset, as seen through a synchronizer of its reset.
  The access returns "in reset" at once, or withdraws its request if it was
  already raised.
* 1,024 clk_usb cycles have passed since the channel took the access, counting
  the wait for a clean channel. The access returns "timeout" and withdraws its
  request.

A withdrawal always drops req with commit low, so the target never writes.

After a withdrawal the channel refuses new accesses until it is clean again,
that is, until the old request has been acknowledged and released or the
target has confirmed that it saw the request low. An acknowledge whose tag is
not the current one is discarded. A target leaving reset reports seen req
high, ignores a request until it has seen it low or with a new tag, and so
never performs an access that was raised before its reset.

The outcomes at a target whose clock stops or which is reset are listed in
the following table.

===================================================  ====================  ==============================
Event                                                Host sees             Register
===================================================  ====================  ==============================
target clock stopped before the access               timeout               unchanged
target reset before the acknowledge is seen          in reset or timeout   reset value
target clock stops between ack and commit            ok                    written when the clock returns
target reset between ack and commit                  ok                    reset value
usb reset during an access                           no response           unchanged, or written if the
                                                                           commit had been seen
===================================================  ====================  ==============================

The case that motivates the tag and the commit is run as the directed test
``late restart`` of the register bus testbench. The left pixel clock (80 MHz)
is stopped and the host reads register A of the pix_l domain, with the read of
register B queued behind it. The clock restarts shortly before the timeout, so
that the target samples A's request 5 ns before it is withdrawn. The host
reports a timeout for A and takes B. Without the clean rule, B's request would
rise about 17 ns after the withdrawal, the target would acknowledge A about
20 ns after it, and the host would see that acknowledge about 50 ns after it
and return A's value as B's. Here B's request rises only when the channel is
clean, and an acknowledge carrying A's tag is discarded, so B returns B's
value. A request seen high in a single sample is not taken at all. When A is a
write, the target commits it only if it was reported ok.

The testbench sweeps the first edge of the restarted clock from 150 ns before
to 20 ns after the withdrawal in 1 ns steps, for a read and for a write. A
completes when the restart comes more than about 95 ns before the withdrawal
and times out otherwise. In every step B returns B's value, and the target
commits the write exactly when A is reported ok.

2.8 Model Check of the Handshake
--------------------------------

The handshake of section 2.7 is model-checked in Murphi (``rtl/host/reg_bus.m``,
``make model-host``). The model steps the requester and one target on
independent clock edges. A flop resolves to the old or the new value of a
signal that changed at the other side's latest edge, each tag bit on its own,
and samples every earlier change correctly. The host issues up to three reads
or writes. The target can stop for any time and is reset once, and the usb
domain is reset once. A timeout can expire on any cycle of a pending access.

The model checks the following properties:

* a read answered "ok" returns the value read for that access,
* a write answered with an error is never committed,
* no write is committed twice or without an "ok" answer,
* a write answered "ok" is committed before the channel is clean again,
  unless a target reset cleared it after the target had taken it,
* the channel can always return to idle with no access pending (liveness).

The safety properties are checked with three accesses (1,498,090 states) and
the liveness property with two (251,055 states), each in under a minute on
three threads.

The first run found that a target reset just after the acknowledge cleared the
read value while the requester's synchronized ack still showed 1 for two of its
cycles, so the host was answered "ok" with the reset value. The target now
holds its response (read value, error and ack tag) through a reset, and the
directed test ``reset after ack`` of the register bus testbench covers the
case.

The model leaves out the following: the 1,024-cycle timer (a timeout may occur
on any cycle instead), the extra read cycles of regs_sys, tag wrap (the model
uses 2-bit tags and at most three accesses, the design 4-bit tags), and the
bundled data, which is assumed stable by the time the target takes it
(section 2.4).
