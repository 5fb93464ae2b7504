.. ===========================================================================
.. 05-core-schedule.rst : disparity core interface and row schedule
.. ===========================================================================

5 Disparity Core Interface and Row Schedule
===========================================

5.1 Replay Stream
-----------------

The core is driven by the replay stream in clk_core. A frame is 833 line
periods, 800 active and 33 blank, and a line period is 2,000 cycles. The ports
are listed in the following table.

===================  =====  ======  =============================================================
Port                 Dir    Width   Meaning
===================  =====  ======  =============================================================
in_line_start        in     1       one-cycle pulse in cycle 0 of every line period, blank lines too
in_frame_start       in     1       with in_line_start of line 0
in_frame_count       in     32      trigger count of the pair, valid with in_frame_start
in_frame_abort       in     1       one-cycle pulse, the frame ends at once and is not completed
in_pixel_valid       in     1       pixel pair present
in_pixel_left        in     8       left pixel
in_pixel_right       in     8       right pixel
===================  =====  ======  =============================================================

In an active line, pixel pair i (0 to 1279) is presented in cycle
5 * (i >> 2) + (i & 3) of the line period, so four cycles in five carry a
pixel and the row ends in cycle 1598. Cycles 1600 to 1999 are line blanking.
The core relies on at least 2,000 cycles between in_line_start pulses and on
at least 28 blank line periods after row 799. A reduced configuration used in
CI (parameters ``WIDTH``, ``HEIGHT``, ``LINE_CYCLES``) keeps the same cadence
and the same rule with its own figures.

5.2 Output Stream
-----------------

The output ports are listed in the following table.

===================  =====  ======  =============================================================
Port                 Dir    Width   Meaning
===================  =====  ======  =============================================================
out_valid            out    1       output word present
out_word             out    16      output word of section 4.8
out_row_start        out    1       with the first word of a row
out_row              out    10      row number, valid with out_row_start
out_frame_end        out    1       with the last word of row 799
out_frame_count      out    32      trigger count of the frame, valid with out_row_start
out_frame_abort      out    1       one-cycle pulse when an aborted frame had rows out
===================  =====  ======  =============================================================

Output row f leaves in line period f + 26 as 1,280 words on consecutive
cycles. Rows are never reordered and a frame never interleaves with the next.

5.3 Row Schedule
----------------

Line periods are counted from 0 at in_frame_start. Full row f arrives in
period f. The pyramid builds each half and quarter row while its last source
row arrives. Every other engine processes one row in one line period and
reads only rows that were complete at the end of an earlier period, so these
engines meet only at row buffers. The schedule is given in the following
table.

================================  =================  ========================================================
Step                              Period             Input complete by the end of period
================================  =================  ========================================================
half pixel row h (pyramid)        2h + 1             full rows 2h and 2h+1 arrive in 2h, 2h+1
quarter pixel row q (pyramid)     4q + 3             half rows 2q, 2q+1 complete in 4q+1, 4q+3
quarter transform and coarse q    4q + 16            quarter row q+3 complete in 4q+15
half transform and match h        2h + 21            half row h+3 in 2h+7, coarse row (h>>1)+1 in 2h+20
full transform and match f        f + 24             full row f+3 in f+3, half row (f>>1)+1 in f+23
validation and output f           f + 26             full match row f+1 in f+25
================================  =================  ========================================================

The seed of a half row needs the coarse row below its own for the 3x3 seed
median, and the seed of a full row needs the half row below, which sets the
periods of the two matchers. Rows beyond the image are not read. The transform
engines and the seed medians replicate the last row, as section 4.2 states,
so blank line periods are clocked through like active ones. The last output
row, 799, leaves in period 825, which needs 26 blank periods beyond row 799
plus the two periods of slack that section 5.1 requires. The replay gives 33.

The row buffers that follow from the schedule are listed in the following
table.

===================================  ==================  =========================================
Buffer                               Rows held           Content
===================================  ==================  =========================================
full pixel delay, both eyes          22 full rows        row f+3 read while f+24 is written
half pixel delay, both eyes          8 half rows         row h+3 read while h+10 is written
quarter pixel buffer, both eyes      2 quarter rows      row q+3 read in 4q+16, q+4 made in 4q+19  
transform window lines, per level    6 rows              7x7 window
coarse disparities, both refs        4 quarter rows      seed medians of half rows
half disparities, both refs          4 half rows         seed medians of full rows
full disparities, left ref           4 full rows         median test
full disparities, right ref          3 full rows         left-right check
===================================  ==================  =========================================

5.4 Clocking Inside the Core
----------------------------

The quarter transform and the coarse matcher run on clk_core_div2 from the
divider cell of section 6 and take one quarter pixel per divided cycle. Every
port between clk_core and the divided domain carries the divided clock or its
phase signal PH. A clk_core register that feeds the divided domain changes
only on edges where PH is high, which are the edges on which the divided clock
falls. RTL simulation, where the divided edge follows the core edge by a delta
cycle, and the FPGA build, where the divided domain becomes an enable, then
sample the same value.

The coarse matcher is clock-gated outside its periods, and the half matcher
outside the periods in which it has a row. Gating never changes a result.

5.5 Configuration
-----------------

The configuration inputs are sampled at in_frame_start and hold for the
frame. They are listed in the following table.

=======================  ======  =======  =======================================
Input                    Width   Default  Meaning
=======================  ======  =======  =======================================
cfg_lr_threshold         4       1        left-right threshold of section 4.8
cfg_median_threshold     4       2        median threshold of section 4.8
=======================  ======  =======  =======================================

5.6 Transform Streams
---------------------

The front end of the core (``depth_front``: pyramid, pixel delays and the
three transform engines) hands the transform words of both eyes to the
matchers (``depth_match``) as three row streams. The ports of one stream are
listed in the following table, with ``<lvl>`` one of ``full``, ``half`` and
``quarter``.

=======================  =====  ======  ====================================================
Port                     Dir    Width   Meaning
=======================  =====  ======  ====================================================
<lvl>_row_start          out    1       with the word of column 0
<lvl>_row                out    10      row number at that level, valid with <lvl>_row_start
<lvl>_valid              out    1       word present
<lvl>_left               out    30      left-eye transform word of section 4.4
<lvl>_right              out    30      right-eye transform word of the same column
=======================  =====  ======  ====================================================

Columns come in order, 0 to W-1, on consecutive cycles, both eyes of one
column together. The full stream carries row f in period f + 24 and the half
stream row h in period 2h + 21, both in clk_core. The quarter stream carries
row q in period 4q + 16 in the divided domain, one word per divided cycle, and
its ports change only on divided clock edges. Every stream starts within the
first 64 cycles of its period, counted in clk_core cycles from in_line_start,
so it ends before cycle 64 + W (64 + 2W for the quarter stream).

``depth_front`` also passes the line period on to the matchers.
``period_start`` is in_line_start delayed by one clk_core cycle.
``period_index`` (10 bits) and ``frame_active`` change on the same edge, so
both are valid with ``period_start``. ``period_index`` is 0 in the period that
starts with in_frame_start and counts the periods of the frame.
``frame_active`` is high from period 0 through period HEIGHT + 27 (827 at full
size), the shortest frame that section 5.1 allows, which ends two periods
after the last output row. It then falls, and ``period_index`` holds until the
next in_frame_start. An in_frame_abort clears ``frame_active`` in the next
cycle. Counted in clk_core cycles from in_line_start, the full and half
streams start in cycle 14 of their periods and the quarter stream in cycle 26
or 27, depending on the phase of the divided clock.

5.7 Matcher Organization
------------------------

The coarse matcher takes one quarter pixel per divided cycle. N + 1 cost units
compute C of the new left word against the last N + 1 right words of a shift
register, a two-deep delay per disparity forms the three-pixel sum, and a
pipelined argmin tree of N + 1 inputs gives DL2. The right reference takes the
same sums into an (N + 1)-entry running-minimum array along the diagonal.

In the seeded matchers the two pixels 2m and 2m + 1 share one seed and one
window, so they are matched together. The pair needs the reference words of
columns 2m - 1 to 2m + 2 and the 19 consecutive other-eye words that their
candidates reach, 64 costs in all. The other eye's words sit in a 512-word
circular buffer of 16 banks indexed by column mod 16, and the 19 words are
read over two cycles with at most two reads of one bank, one in each cycle.
32 cost units per reference compute the 64 costs in the same two cycles, so a
matcher keeps a rate of one pixel per cycle. Each bank's cost units tag their
results with their own disparity, so no rotation network is needed. The left
reference streams and the right reference runs Dmax + 19 columns behind. A
full row then takes about 1,620 cycles at N = 64 and 1,640 at N = 70, and a
half row about 850, of the 2,000 cycles of a line period.

The seed medians read three rows of the coarser map at a time, so each row of
the coarse and half disparity buffers is a macro of its own. The estimates of
the matchers and their buffers are derived in the following table, at about
70 LUTs for one cost unit (24 XOR, a 24-bit popcount and the rank term).

=================================  ===========================================  =======  =====
Part                               Derivation                                   LUTs     EBR
=================================  ===========================================  =======  =====
coarse cost units                  65 x 70                                      4,550    0
coarse sums, argmin, diagonal      65 sums, 64-node tree, 65-entry array         4,100    0
coarse and half disparity rows     4 + 4 rows, both references                   0        8
seeded cost units                  2 levels x 2 references x 32 x 70             8,960    0
seeded sums and argmin trees       2 x 2 x (32 sums, two 16-input trees)         3,800    0
seed medians                       4 median-of-9 units                           1,800    0
circular buffers                   full in block RAM, half in LUT RAM            1,000    32
full disparity rows                4 left, 3 right                               0        7
validation                         left-right check, median of 9                 1,500    0
=================================  ===========================================  =======  =====

This is about 25,700 LUTs for the matchers and validation, against 29,500 in
the requirement's table, and 47 block RAMs against 56. The built matchers
take about 42,700 LUTs and 57 block RAMs (``runs/ooc-core-match.md``), because
a cost unit with its bank-word select takes 80 to 94 LUTs rather than 70 and
each disparity row is a macro of its own. The 512-word circular buffer limits
the RTL to N of at most 115, which covers the range change to 70.
