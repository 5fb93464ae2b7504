.. ===========================================================================
.. sdram.rst : SDRAM controller client ports and pads
.. ===========================================================================

2 SDRAM Controller
==================

The SDRAM controller (``sdram_ctrl``) runs entirely in clk_sys and is reset by
``sys_rst_n``. Its command sequence, read latency, refresh, arbitration and
bandwidth are specified in section 7 of the specification. Cycle numbers
below follow the convention of section 7.3 there.

2.1 Client Ports
----------------

Each of the five clients has the port in the following table. Every signal is
in clk_sys.

==========  =====  ======  ======================================================================
Signal      Dir    Width   Meaning
==========  =====  ======  ======================================================================
req_valid   in     1       request a burst, held until req_ready
req_ready   out    1       one cycle, the request is taken
req_write   in     1       1 write, 0 read
req_addr    in     19      burst address, byte address bits 25:7
wr_pop      out    1       one cycle per write word, 32 consecutive cycles per write burst. The
                           client presents the word on wr_data in the same cycle (show-ahead)
                           and must have all 32 words ready before it requests.
wr_data     in     32      write word
rd_valid    out    1       one per read word, 32 per read burst in order. There is no
                           back-pressure, and the client must accept every word.
rd_data     out    32      read word
==========  =====  ======  ======================================================================

req_write and req_addr are held with req_valid until the cycle of req_ready,
at whose end the request is taken. A client can raise its next request in the
following cycle. wr_pop starts 3 cycles after req_ready, and rd_valid starts
``READ_LATENCY`` + 6 cycles after it (10 at the default).

In ``sdram_ctrl`` each signal is a vector with one element per client
(``req_addr[client]``, ``wr_data[client]``), indexed as in the following
table. rd_data carries the same word on every element, and rd_valid says
whose it is. A client that never writes has its wr_data tied to zero.

=====  ========================  ========================
Index  Client                    Direction
=====  ========================  ========================
0      capture, left eye         write
1      capture, right eye        write
2      replay                    read
3      trace writer              write
4      host block read           read
=====  ========================  ========================

No request is taken while ``sys_rst_n`` is low or while the power-up sequence
runs (``init_done`` low). The first req_ready after a release comes in cycle
``POWERUP_CYCLES`` + 70 at the earliest.

2.2 Pads
--------

The ASIC-side pad signals are listed in the following table. Every output is
a register, so it can be placed in the output cell. The FPGA top level adds
the I/O cells, the tristate buffer on DQ driven by ``sdram_dq_oe``, and the
ODDRX1F that drives the SDRAM CLK pin from clk_sdram_phase.

================  =====  ======  ===========  ================================================
Pad               Dir    Width   Reset        Meaning
================  =====  ======  ===========  ================================================
sdram_cke         out    1       1            clock enable, always high
sdram_cs_n        out    1       1            chip select, high in reset (COMMAND INHIBIT)
sdram_ras_n       out    1       1            command
sdram_cas_n       out    1       1            command
sdram_we_n        out    1       1            command
sdram_ba          out    2       0            bank
sdram_a           out    13      0            row, column, A10 auto-precharge or all banks,
                                              mode word
sdram_dqm         out    4       all 1        byte masks, high in reset and initialization,
                                              low afterwards
sdram_dq_out      out    32      0            write word
sdram_dq_oe       out    1       0            drive DQ, high only in the word cycles of a
                                              write burst
sdram_dq_in       in     32                   DQ as received, sampled every cycle by the
                                              capture register
================  =====  ======  ===========  ================================================

2.3 Status Outputs
------------------

The status outputs feed the SDRAM statistics registers (section 3.3). They
are listed in the following table and defined in section 7.11 of the
specification.

================  =====  ======  ================================================
Output            Dir    Width   Meaning
================  =====  ======  ================================================
init_done         out    1       power-up sequence complete
stat_grant        out    5       one cycle per grant, bit per client
stat_wait         out    16      wait of the grant in cycles, with stat_grant
stat_busy         out    1       busy cycle
stat_data         out    1       word slot cycle
stat_refresh      out    1       periodic AUTO REFRESH
================  =====  ======  ================================================
