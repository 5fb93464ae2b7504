.. ===========================================================================
.. 07-sdram.rst : SDRAM part, address map and arbitration
.. ===========================================================================

7 SDRAM Controller and Arbiter
==============================

The controller (``sdram_ctrl``) and its arbiter (``sdram_arbiter``) run in
clk_sys at 125 MHz and share one 32-bit SDR SDRAM between five clients. Every
grant is one burst of 32 words (128 bytes) within one row. The burst opens its
row with ACTIVE, is issued as four column commands of 8 words, and closes the
row with auto-precharge on the last of them, so every bank is idle between
grants. Grants are strictly sequential. The ACTIVE of a grant is issued only
after the previous grant's auto-precharge has completed, even when the new
grant opens another bank, so no activate overlaps a burst. The client ports
and pads are listed in section 2 of the interface document.

7.1 Device
----------

The part is a 512 Mbit SDR SDRAM of 4 banks, 8,192 rows and 512 columns of
32 bits, run at 125 MHz (8 ns) with CAS latency 3. Its timing figures are
assumed from a typical datasheet of the -6 speed grade and are listed in the
following table. Minimum times are rounded up to whole cycles. The refresh
interval is a maximum and is rounded down.

=================================  ======  ==============  =======
Figure (assumed)                   Symbol  Datasheet       Cycles
=================================  ======  ==============  =======
ACTIVE to READ or WRITE            tRCD    18 ns           3
PRECHARGE to ACTIVE                tRP     18 ns           3
ACTIVE to PRECHARGE                tRAS    42 ns           6
ACTIVE to ACTIVE in one bank       tRC     60 ns           8
last write word to PRECHARGE       tWR     12 ns           2
AUTO REFRESH to next command       tRFC    60 ns           8
LOAD MODE REGISTER to command      tMRD    12 ns           2
power-up wait                              200 us          25,000
refresh interval, 64 ms / 8,192    tREFI   7.8125 us       976
access time at CAS latency 3       tAC     5.4 ns
output hold                        tOH     2.5 ns
=================================  ======  ==============  =======

The following behaviour is also assumed from the datasheet. A READ with
auto-precharge starts the precharge one burst length (8 cycles) after the
command. A WRITE with auto-precharge starts it tWR after the last data word.
Initialization needs 8 AUTO REFRESH commands, which also covers parts that
ask for 2.

The mode register is written with 0x033: burst length 8, sequential bursts,
CAS latency 3 and burst writes. Full-page bursts are not used because they
cannot auto-precharge.

7.2 Address Map
---------------

Clients address bursts with ``req_addr``, which is bits 25:7 of the byte
address. The map is given in the following table. A 128-byte burst never
crosses a row, and every 2 KB step of the byte address changes bank.

=================  ========  ===========================
Byte address bits  req_addr  SDRAM
=================  ========  ===========================
1:0                          byte in the word
6:2                          column 4:0, word in burst
10:7               3:0       column 8:5
12:11              5:4       bank
25:13              18:6      row
=================  ========  ===========================

7.3 Timing Convention
---------------------

Every pad output is a register, loaded without a clock enable from a
register of the sequencer, so the pads show every command, address, mask and
write word one cycle after the sequencer has set it. A command is on the
pads for the whole clk_sys cycle that begins with the edge that loads the pad
register, and cycle numbers in this section name those cycles. The SDRAM
registers the command at its next clock edge, which is taken as the end of
that cycle. A simulation model clocked by clk_sys therefore samples the
command of cycle k, with the write word of cycle k, on the rising edge that
ends cycle k.

7.4 Grant Sequence
------------------

A grant is selected while the controller is idle, three cycles before its
ACTIVE. Cycles are counted from ACTIVE (cycle 0) in the following table.
Column c is column 8:5 of the burst (``req_addr[3:0]``) followed by five
zero bits, and A10 is high only on the last column command.

=============  ======================================  ======================================
Cycle          Read grant                              Write grant
=============  ======================================  ======================================
-3             arbitration selects the client          arbitration selects the client
-2             req_ready, request taken at its end     req_ready, request taken at its end
0              ACTIVE, bank and row                    ACTIVE, bank and row
1 to 32                                                wr_pop, word i in cycle 1 + i
3              READ, column c                          WRITE, column c
3 to 34                                                word i on DQ in cycle 3 + i, dq_oe high
11             READ, column c + 8                      WRITE, column c + 8
19             READ, column c + 16                     WRITE, column c + 16
27             READ, column c + 24, auto-precharge     WRITE, column c + 24, auto-precharge
RL+4 to RL+35  rd_valid, word i in cycle RL + 4 + i
35             next arbitration
36                                                     next arbitration
38             next ACTIVE or AUTO REFRESH
39                                                     next ACTIVE or AUTO REFRESH
=============  ======================================  ======================================

All other cycles carry NOP. A read grant frees its bank in cycle 38. The
precharge starts 8 cycles after the READ of cycle 27 and takes tRP. A write
grant frees it in cycle 39, since the last word is in cycle 34 and the
precharge starts tWR later and takes tRP. tRAS (6) and tRC (8) are met with
a wide margin. A refresh slot puts AUTO REFRESH in its cycle 0, and the next
command follows in cycle 8 (tRFC).

The write word is registered twice on its way to DQ. The client shows word i
on ``wr_data`` in the cycle in which ``wr_pop`` is high, and the word is on DQ
two cycles later. ``sdram_dq_oe`` is high in cycles 3 to 34 of a write grant
and in no other cycle. DQM stays low after initialization, so every byte is
written and read.

7.5 Read Latency
----------------

The parameter ``READ_LATENCY`` (RL) is the number of cycles from a READ to
its first word at the controller's capture register. Word i of a READ in
cycle k must be on ``sdram_dq_in`` in cycle k + RL - 1 + i and is sampled by
the edge that ends that cycle. It reaches the client with ``rd_valid`` in
cycle k + RL + 1 + i, one register after the capture register.

The default is 4, which is CAS latency 3 plus one cycle. The SDRAM registers
the READ at the end of cycle k and presents word 0 for sampling at its third
edge after that, the edge that ends cycle k + 3. The capture register is
meant to be placed in the input cell, and with the default it samples on that
same edge. This holds when the SDRAM clock edge at the device lies between
about 3 ns early and 1 ns late against the clk_sys edge at the capture
registers, so that the word, valid from tAC after one device edge until tOH
after the next, spans the clk_sys edge. The phase of clk_sdram_phase is set in the SDRAM timing budget.
A board that needs a later capture edge, or a top level that adds capture
registers in front of ``sdram_dq_in``, raises RL by those cycles. This moves
``rd_valid`` by the same amount and changes nothing else, because the read data
of one grant always ends before the next grant's data starts.

7.6 Initialization
------------------

After ``sys_rst_n`` is released the controller runs the power-up sequence in
the following table. Cycle 0 is the first cycle after release, and P is the
parameter ``POWERUP_CYCLES`` (25,000 by default, 200 us). CKE is high
throughout.

============  =========================================================
Cycle         Pads
============  =========================================================
0 and 1       COMMAND INHIBIT (CS high), DQM high, as held in reset
2 to P        NOP, DQM high
P+1           PRECHARGE ALL (A10 high)
P+4+8j        AUTO REFRESH, j = 0 to 7
P+68          LOAD MODE REGISTER, BA 0, A 0x033
P+69          ``init_done`` high, arbitration starts
P+70          DQM low, earliest ``req_ready``
P+72          earliest ACTIVE
============  =========================================================

No request is accepted before cycle P+70. A request raised in the first
cycle after release is held by its client and taken in cycle P+70 at the
earliest, or later if the arbitration selects another client first.

7.7 Refresh
-----------

A refresh timer counts ``REFRESH_INTERVAL`` cycles (900 by default, 7.2 us)
and marks a refresh due each time it expires. It starts when initialization
ends and runs free afterwards, whatever the load, so the mean interval is
exactly 900 cycles. A due refresh wins the next arbitration. It is issued at
least 3 and at most 41 cycles after it becomes due, the most being when it
becomes due just after a write grant was selected. The gap between two AUTO
REFRESH commands is therefore between 862 and 938 cycles. The first periodic
refresh follows the last one of initialization within 950 cycles. Both bounds
are under the 976 cycles of tREFI, and the refresh rule applies from the end
of initialization. A ``REFRESH_INTERVAL`` above 926 would break the second
bound.

These bounds hold while ``phase_hold`` is low. During a hold of the phase
domain the controller decides nothing, the refreshes that fall due are owed
and are issued back to back when the hold ends (section 2.3.1), so the gap
across a hold exceeds tREFI.

7.8 Arbitration and Ordering
----------------------------

The arbiter decides in every idle cycle. A due refresh comes first. Otherwise
the clients are served in round robin, starting from the client after the one
granted last. The client index sets the order and is listed in the following
table.

=====  ========================
Index  Client
=====  ========================
0      capture, left eye
1      capture, right eye
2      replay
3      trace writer
4      host block read
=====  ========================

Bursts take effect in grant order and never overlap. A read granted after a
write to the same burst address returns the written words, and a write granted
after a read does not change the words of that read. When requests from
several clients are pending in one idle cycle, the round robin decides which
goes first, and nothing else orders the clients. Each client has at most one
request pending, so its own requests are served in the order it makes them.

7.9 Throughput and Latency
--------------------------

The figures below follow from the grant sequence. The peak of the bus is
4 bytes x 125 MHz = 500 MB/s.

A write grant takes 39 cycles from one ACTIVE to the next and a read grant
38, for 32 data cycles. That is 32 / 39 = 82.1% and 32 / 38 = 84.2% of the
peak. Refresh takes 8 of every 900 cycles (0.9%). With writes only, the
controller therefore moves 0.821 x (1 - 8 / 900) = 81.3% of the peak, which
is 406 MB/s, above the 70% that the memory budget assumes. The demand of
234.3 MB/s (section 1.2) is 57.6% of it. Overlapping the next ACTIVE with the
previous burst would save up to 6 cycles a grant and is not needed at this
load.

The wait of a request is counted from the first cycle of ``req_valid`` to the
cycle of ``req_ready``. The arbiter sees a request through two registers, two
cycles after it rises. Each grant takes at most 39 cycles and at most one
refresh (8 cycles) falls in any wait. A client that requests too late for an
arbitration, which is from the cycle before it on, waits for the grant that it
selects, three more and one refresh, which is 4 x 39 + 8 + 2 = 166 cycles
(1.33 us) at most. A client that raises its next request in the first cycle of
its own grant waits for the rest of that grant (37 cycles to the next
arbitration), four grants and one refresh, which is 37 + 4 x 39 + 8 + 2 = 203
cycles (1.62 us) at most. That is the worst wait. A client that always has a
request pending is granted at least once in every 5 x 39 + 8 = 203 cycles,
which is 128 bytes per 1.62 us, or 78.8 MB/s, even when all five clients are
saturating the bus.

A capture port writes at most 80 MB/s, 0.64 bytes a cycle. It requests when
its FIFO holds 32 words, and during the worst wait 203 x 0.64 = 130 more
bytes arrive, so the FIFO holds at most 260 bytes when its burst starts.
With all five clients saturating, the port falls behind by at most
(80 - 78.8) MB/s x 16 us = 20 bytes over a 1,280-pixel line and catches up
in line blanking. The FIFO therefore never holds more than 280 of its 2,048
bytes.

7.10 Reset
----------

``sys_rst_n`` asserts asynchronously and stops all traffic at once. The pads
take their reset values (COMMAND INHIBIT, DQM high, ``sdram_dq_oe`` low, CKE
high), ``req_ready``, ``wr_pop`` and ``rd_valid`` go low, and the statistics
outputs clear. A burst in progress is abandoned. A write burst cut by the
reset leaves the words of that burst undefined, and the read data of a cut
read burst is not delivered. An auto-precharge already started completes in
the device. After release the controller runs the full sequence of section
7.6, including the power-up wait, and accepts no request until it ends.
``POWERUP_CYCLES`` must be at least 64 so that the PRECHARGE ALL that follows
a reset waits out any write recovery and precharge in progress. Refresh
stops during the reset and the wait, so SDRAM contents are not relied on
after a clk_sys reset.

The controller takes ``sys_rst_n`` through a ``cdc_reset_sync`` of its own
in the subsystem. It asserts with ``sys_rst_n`` and releases two clk_sys
cycles after it, within the power-up wait. The pad registers take their
reset from a leaf register of the controller, as the clk_tx blocks do
(section 2.2.3), which holds it high and is placed near the I/O cells, so no
gate lies between the leaf and their reset pins. The leaf releases the pads
one cycle after the controller, in the cycle in which they would load the
reset values of the sequencer registers, which equal their own, so the pads
are unchanged.

Because the reset arrives asynchronously, the device can sample a changing
command in the cycle in which it asserts. The reset only raises the command
pins, so that command can never become LOAD MODE REGISTER, and the sequence
that follows the release returns the device to a known state.

7.11 Statistics
---------------

The status outputs are listed in the following table. The sys registers
count the strobes (section 3.3 of the interface document). Each strobe is
registered and may follow its event by one cycle, which no count notices.

================  ======  ===============================================================
Output            Width   Meaning
================  ======  ===============================================================
``stat_grant``    5       one cycle per grant, bit per client, in the ACTIVE cycle
``stat_wait``     16      wait of that grant in cycles (section 7.9), saturating at 65,535,
                          valid with ``stat_grant``
``stat_busy``     1       high in every busy cycle, one in which a grant or refresh is
                          selected or running, or the controller is idle with a request
                          or refresh pending
``stat_data``     1       high in every cycle that carries one of the 32 word slots of a
                          grant (cycles 3 to 34)
``stat_refresh``  1       one cycle per periodic AUTO REFRESH, in its cycle
``init_done``     1       high once initialization has ended
================  ======  ===============================================================

Over a window, 32 x grants / busy cycles and data cycles / busy cycles both
give the efficiency of the controller, and busy cycles / all cycles gives the
load of the bus.

7.12 Parameters
---------------

The parameters of ``sdram_ctrl`` are listed in the following table. The
device figures of section 7.1 are fixed in the RTL.

======================  ========  ============================================================
Parameter               Default   Rule
======================  ========  ============================================================
``READ_LATENCY``        4         cycles from READ to the capture of its first word, at least 4
``POWERUP_CYCLES``      25,000    NOP cycles before PRECHARGE ALL, at least 64, shortened only
                                  in simulation
``REFRESH_INTERVAL``    900       cycles between due refreshes, at most 926
======================  ========  ============================================================
