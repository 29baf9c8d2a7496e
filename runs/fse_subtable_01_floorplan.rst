..
   --------------------------------------------------------------------------
   fse_subtable_01_floorplan.rst : partition outline, SRAM row and pin slots
   --------------------------------------------------------------------------

====================================
fse_subtable run 01: floorplan
====================================

1. Cause
========

The first floorplan took a die of 162.00 x 149.88 um with the SRAM row
flush with the core's north edge and its south edge on a row boundary.
``initialize_floorplan`` rounds the core to whole rows, so the row stood
0.03 um above the core::

    [ERROR MPL-0034] Cannot place g_pair\[0\].g_way\[0\].u_way.u_sram.u_ram at
    (1.296, 64.8) (18.016, 148.8), outside of the core (1.08, 1.08) (160.92, 148.77).

With the row flush, the SRAMs' M4 pins fall on M4 tracks only when the core
has a multiple of eight rows (0.27 um rows against 0.048 um tracks).

The second floorplan then found too few pin slots on the west edge. Pins
stay below the SRAM row and out of the lower M6 band, which leaves about
45 um of edge for 292 pins::

    floorplan: 292 west pins and only 251 slots

2. Fix
======

The core has 544 rows (146.88 um) and the die is 162.00 x 149.04 um. The
SRAMs stand at y = 63.96 um, flush with the core's north edge and with
their pins on track. Pin slots are 0.128 um apart, M4 and M6 in turn, so
each layer's pins are 0.256 um apart, and keep 0.3 um from the bands and
the SRAM row and 0.1 um from the M6 straps.

3. Results
==========

The two floorplans compare as follows.

===========================  ===============  ================
Item                         First            Second
===========================  ===============  ================
Die (um)                     162.00 x 149.88  162.00 x 149.04
Core rows                    547              544
SRAM row                     off the core     flush, on track
West pin slots               251              292 used
Cells (synthesis)            8,167            8,167
Utilization, before placing  not reached      52.9%
===========================  ===============  ================

Every pin is placed, the pair channels measure 6.01 um, and the M6 straps
stop at the three bands (no M6 strap between 16.56 and 33.12 um, 66.24 and
82.80 um, 115.92 and 132.48 um). The IR drop of the grid was not analysed.
