.. ===========================================================================
.. 06-cells.rst : ASIC cells instantiated by name
.. ===========================================================================

6 ASIC Cells
============

The subsystem RTL instantiates three kinds of cells by name. Each cell has a
behavioural model in ``rtl/cells`` for simulation and a wrapper in
``fpga/cells`` for the FPGA build. No FPGA primitive and no logic on a clock
path appears anywhere else in the subsystem RTL.

6.1 Two-Port SRAM Macros
------------------------

A macro ``sram2p_<words>x<bits>`` has one write port and one read port. The
ports are listed in the following table.

=====  =====  ================  ==================================================
Port   Dir    Width             Meaning
=====  =====  ================  ==================================================
WCLK   in     1                 write clock
WE     in     1                 write enable, active high
WA     in     ceil(log2 words)  write address
WD     in     bits              write data
RCLK   in     1                 read clock, tied to WCLK where one clock serves both
RE     in     1                 read enable, active high
RA     in     ceil(log2 words)  read address
RD     out    bits              read data
=====  =====  ================  ==================================================

A read takes one cycle. RD shows the addressed word after the RCLK edge that
sampled RE high and holds it until the next read. A write completes on the
WCLK edge that samples WE high. A read of the address written on the same edge
returns an undefined word, and the behavioural model reports it as an error,
so the design must never do it. Across two clocks the design must never read
a word whose write may be in progress. The FPGA wrapper maps the macro to
block RAM with unregistered output, which keeps the one-cycle read. The macro
list is kept in section 6.4.

6.2 Integrated Clock Gate
-------------------------

The cell ``icg_x1`` gates a clock. The ports are listed in the following
table.

=====  =====  ===================================================
Port   Dir    Meaning
=====  =====  ===================================================
CK     in     clock
E      in     enable, sampled while CK is low
SE     in     test enable, ORed with E, tied low in this design
GCK    out    gated clock, CK when the latched enable is high
=====  =====  ===================================================

A register on GCK updates on exactly those CK edges for which E was high in
the preceding low phase. The FPGA build connects such a register to CK with E
as its clock enable.

6.3 Clock Divider
-----------------

The cell ``ckdiv2_x1`` divides a clock by two. The ports are listed in the
following table.

=====  =====  ======================================================================
Port   Dir    Meaning
=====  =====  ======================================================================
CK     in     clock
RN     in     asynchronous reset, active low, holds CKO low
CKO    out    divided clock, toggles on every CK rising edge after reset
PH     out    phase, a CK-domain signal equal to CKO, high in the CK cycles in which CKO is high
=====  =====  ======================================================================

CKO rises on the CK edges at which PH is low. The FPGA build connects a
register on CKO to CK with the enable not PH, and a register on a gate driven
from CKO to CK with the enable not PH and E.

6.4 Macro List
--------------

The macros used by the subsystem are listed in ``rtl/cells/macros.txt``, from
which ``scripts/gen_cells.py`` generates the behavioural models, the FPGA
wrappers and the table below.

.. include:: 06-macro-list.rst
