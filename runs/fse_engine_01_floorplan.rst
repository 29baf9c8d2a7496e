..
   --------------------------------------------------------------------------
   fse_engine_01_floorplan.rst : engine core margin and tie strip region
   --------------------------------------------------------------------------

====================================
fse_engine run 01: floorplan
====================================

1. Cause
========

The first engine floorplan was built on a stand-in abstract of the
partition (162 x 150 um, pins from its port list) while the partition's own
abstract was not written yet. Its core filled the die, so the lowest M1 and
M2 rails lay half outside the die and the M5 straps, which end at the core,
met them over 9 nm only. The grid check stopped on the south rail::

    [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) -
      (855.792um, 0.009um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

The tie strip east of ``u_subtable3`` was first closed by a hard placement
blockage after its 93 tie cells had been fixed. The detailed placer then
counted every fixed cell under the blockage, row ends included, as outside
the rows::

    [WARNING DPL-0004] Placed in rows check failed (1240).
    [ERROR DPL-0033] detailed placement checks failed.

2. Fix
======

The core is inset 0.54 um (two rows) from the die on every side, and the M5
to M9 straps extend to the die edge. The strip is an exclusive region
(``tie_strip``) that holds its tie cells and row ends. Repair buffers join
no region, so nothing else can be placed there, and the cells inside are
in legal rows.

3. Results
==========

Both attempts used the same netlist and stand-in abstract. They compare as
follows.

===============================  ==============  ==================
Item                             First           Second
===============================  ==============  ==================
Core inset (um)                  0               0.54
VDD and VSS connectivity         VSS fails       both connected
Strip closed by                  hard blockage   exclusive region
Cells outside rows               1,240           0
check_placement                  fails           clean
===============================  ==============  ==================

The partition's floorplan abstract (162.00 x 149.04 um) replaced the
stand-in afterwards and gave a die of 855.79 x 159.22 um (5.38 to 1),
channels of 10.37 um between regions and 10.18 um along the south edge,
and a 4.32 um strip. The grid's drop was not analysed in this run.
