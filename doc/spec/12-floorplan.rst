.. ===========================================================================
.. 12-floorplan.rst : placement regions of the FPGA build
.. ===========================================================================

12 Floorplan
============

The FPGA build binds the logic of two clock domains to regions next to
their pins, and leaves everything else to the placer. The camera banks sit
on the left side and the SDRAM banks on the right side (interface document,
section on pins and banks), while the disparity core fills most of the
device between them. Without regions the placer spreads the clk_sys units
over the upper right quarter and pulls them towards the core and the USB
pins, so a path between two clk_sys registers can cross half the device.

``fpga/floorplan.py`` runs in nextpnr before placement. Each flip-flop takes
the domain of its clock, a distributed RAM that of its write clock, and each
logic cell the domains of the cells that it feeds, followed back from the
registers. A logic cell that feeds registers of two domains stays free. A
block RAM follows the region of its fast port when its other port runs on
clk_core or clk_usb. A block RAM between a pixel clock and clk_sys stays
free, so that the placer can set it between the two regions.

The regions are listed in the following table, in tile coordinates of the
LFE5U-85F, both corners included. x counts from the left side and y from
the top, and the logic tiles reach x 124 and y 93.

======  ==================  ==================================  ===============================
Region  Tiles               Cells                               Reason
======  ==================  ==================================  ===============================
sys     x 94-124, y 2-66    every cell of clk_sys: SDRAM        the 125 MHz paths between the
                            controller and arbiter, input       SDRAM controller and its clients
                            bridge write side, slot table and   stay within about 30 columns of
                            replay reader, trigger generator,   the SDRAM pins
                            watchdogs, trace writer, block
                            read, register files of clk_sys,
                            I2C and MDIO masters, and the
                            clk_sys sides of their crossing
                            FIFOs
pixel   x 2-30, y 26-64     every cell of clk_pix_l and         the capture logic stays beside
                            clk_pix_r: capture, the write       the camera pins, and its events
                            sides of the capture FIFOs and the  do not cross the core
                            pixel register files
======  ==================  ==================================  ===============================

About 12,700 cells are bound to the sys region, which holds 14,880 logic
sites and as many flip-flops, and about 1,900 to the pixel region, which
holds 8,352 of each. The output pads that these domains drive on other sides (the trigger outputs,
the I2C lines on the camera side and the MDIO lines at the top) are not
timed paths, and their registers stay in the sys region.

The block RAMs of a region are bound to a box of their own, listed in the
following table, whose every edge lies on or beside a block RAM row (y 22,
46, 70 and 82) and a block RAM column inside the box. The legaliser of
nextpnr 0.11 can leave a bound cell just outside its region, and the
annealer that follows then tries only the sites within one tile of the
nearest point of the region. A block RAM bound to the sys region and left
at x 93, y 46, beside the sys edge at x 94, found no block RAM site there,
and the placer never finished. The script checks every edge of both boxes
against the sites of each type bound to it before it binds a cell, and
stops the run when one fails.

=========  ==================
Box        Tiles
=========  ==================
sys_ram    x 93-124, y 2-70
pixel_ram  x 2-29, y 22-70
=========  ==================

``fpga/place_resets.py`` runs in nextpnr after placement and before
routing. It moves each of the nine reset request registers of section 2.2
to the nearest flip-flop site that is free and legal beside the reset pins
that it drives, within 20 tiles. A register that the placer left at least as
near stays where it is. The script stops the run when a register is missing,
drives anything other than reset pins, or finds no site. The placer does not time these
nets, because they cross from clk_osc, and left alone it placed the request
logic by wire length between the oscillator pin at the top right and the
synchronizers on both sides of the device, up to 8.43 ns from some of them.
The leaf registers of the clk_tx and clk_rx resets (section 2.2.3) stay
where the placer puts them, because their paths lie within their own clock
and are timed.

A region is kept only when four seeds with it beat four seeds without it
on the same netlist. The comparison and the figures of each seed are in the
run record of the whole design.
