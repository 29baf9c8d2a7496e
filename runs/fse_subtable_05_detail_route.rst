..
   --------------------------------------------------------------------------
   fse_subtable_05_detail_route.rst : pin edges in the bands, input leaves
   --------------------------------------------------------------------------

=========================================
fse_subtable run 05: detailed route
=========================================

1. Cause
========

The detailed route of run 04 stalled at about 70 violations. The route stage
now writes the router's markers after every pass, and a detailed route from
the same netlist (with the clock fix below) was read after its tenth pass.
Every one of its 117 markers lay at an SRAM, 103 of them within 0.6 um of a
pin edge, and 112 lay inside the two descriptor bands that cross the SRAM
row (66.2 to 82.8 um and 115.9 to 132.5 um). Nearly all were M4 shorts of the SRAM's read and write nets and of repair buffers against the
SRAM's obstruction and its internal supply stripes::

    Viol/Layer          M2     M3     M4     M5     M6
    Metal Spacing        8      0      9      1      0
    Short                0      1     85      3      1
    eolKeepOut           0      0      9      0      0

The following table gives the markers of that pass by place.

=====================================  =======
Place                                  Markers
=====================================  =======
Pin edges, inside a band               98
Over an SRAM, inside a band            14
Pin edges, outside the bands           5
Logic and channels elsewhere           0
=====================================  =======

A band holds no M6 of the block, and over an SRAM M2 and M4 are obstructed,
so inside a band the only horizontal layers are M2 and M4 in the channel.
The SRAM pins there, the cells of the channel rows and the buffers that
repair put beside them all used the same M4 tracks at the pin edge, and the
router pushed wires into the SRAM. The global router saw none of this, since
its gcells at a pin edge lie mostly over the SRAM.

The pairs also differ in their grid. In pairs 0 and 2 a strap pair of M5
runs 0.58 um from the west SRAM's pin edge and 0.74 um from the east one's,
and its M2 to M5 stacks put a wide M4 pad on every rail, which leaves the
pins a pocket of that width to turn in. Pairs 1 and 3 have 1.7 um.

The CTS setup miss of run 04 (req_in_target[0] into in_target_reg,
-25.7 ps) came from the leaf of the input registers. The tree builder hung
in_target_reg, in_op_reg and most in_key registers on leaves of one branch
that ended 22 ps before the mean arrival of all registers, which the request
budget counts from.

2. Fix
======

* Cells are kept out of the channel rows inside the bands by hard placement
  blockages, set before global placement. The end taps of those rows stay
  outside them. The logic of a pair moves to the other rows of its channel
  and to the logic band.
* M2 to M5 stacks within 1.0 um of an SRAM's pin edge are removed after the
  grid is built, in pairs 0 and 2 (3,764 shapes). The rails there are fed
  from the middle strap pair of the channel, and both supplies still pass
  the grid check.
* After the gated branches are balanced, the clock stage puts a BUFx4 in
  front of the leaf buffer of every leaf that clocks input registers more
  than half a buffer (7.5 ps) before the mean arrival of all registers at
  SS. It repeats this in rounds, since the mean moves. No constraint was
  changed for it.
* The route stage writes its global-route checkpoint (global_route.odb), and
  ``make subtable-detail-route`` runs the detailed route again from it.
* The incremental global routes after repair allow congestion, as the first
  one does. The gcell at a pin edge inside a band can show one unit of
  overflow, which stopped the stage.

The request budgets in the partition's constraints are again those of the
specification (section 8), 632 ps at req_in and 23 ps at req_out. The
placement and the clock tree of this run were timed with 662 ps and -17 ps,
the route stage with 632 ps and 23 ps.

The blockages did not clear the pin edges. They took the markers out of the
channel rows (205 M3 markers inside the bands after the second pass of the
earlier route, 12 in this one), but after the fourth pass 162 M4 markers
stood at the pin edges inside the bands, against 157 before. What holds the
router there is the SRAM pins themselves, not the cells beside them.

The detailed route was stopped after its fourth pass, since at the rate of
run 04 it would not have ended in time for the views, and was run again
from the global-route checkpoint with five passes.

3. Results
==========

All figures are from the flow's own reports at SS (setup) and SS with FF
(hold), with 5% OCV.

The first column is the earlier route (old grid, no blockages, the new
clock stage), stopped after its tenth pass. The others are this run.

=====================  ==========  ==========  ==========  ==========  ==========  ==========
Item                   Earlier     Placed      Clock tree  Global      Detailed    Final,
                       route                               route       route       extracted
=====================  ==========  ==========  ==========  ==========  ==========  ==========
Setup WNS (ps)         -39.4       -0.8        -21.1       -37.8       -5.1        -30.1
Setup TNS (ps)         -824.2      -0.8        -23.7       -613.4      -5.1        -60.5
Hold WNS (ps)          10.1        2.1         1.2         10.1        -30.7       5.3
Congested edges        1           n/a         n/a         5           n/a         n/a
Router markers         117         n/a         n/a         n/a         171         n/a
Cell area (um2)        1,553.1     1,302.8     1,459.7     1,494.9     1,494.9     1,494.9
Standard cells         10,892      9,177       10,174      10,445      10,445      10,445
Utilization            54.9%       53.9%       54.5%       54.7%       54.7%       54.7%
=====================  ==========  ==========  ==========  ==========  ==========  ==========

The earlier route's timing is after repair on global routes. The
detailed-route column is on the estimates that the stage last had, and the
final column on extracted parasitics. The clock stage put 46 buffers ahead
of input register leaves (13 on the old placement, where its setup WNS was
-2.3 ps). At the final database the worst paths are from pending_bucket of
pair 1 to the hit register of its other way (-30.1 ps) and from a hit
register to rsp_out_lanes[0]_reg (-16.0 ps), both inside the block, and two
request feed-throughs (-4.8 ps).

The capped detailed route ended with 171 markers, all at SRAMs inside the
bands, 144 of them M4 at a pin edge::

    Viol/Layer          M2     M4     V4     M5
    CutSpcTbl            0      0      1      0
    EOL                  0      1      0      0
    Metal Spacing        2     14      0      2
    Short                0    134      0      6
    eolKeepOut           0     11      0      0

Fill, the final database, DEF, Verilog, SPEF, the GDS (0 stream errors),
the LEF abstract and the three Liberty views were written from this
database.

4. Open points
==============

The block is not clean. The 171 markers are real shorts at the SRAM pin
edges inside the bands. Sign-off on this database found 149 M4 and 15 M5
short markers and 80 traced shorts in routing, 8 shorts in lvs, setup at SS
of -30.1 ps (hold +5.3 ps), port-register skew of 80.6 ps at SS against
42 ps, and clock-pin slew of 109.8 ps at TT against 60 ps. The next run should act at global route,
where the gcell at a pin edge inside a band has no horizontal capacity of
its own, for example by region adjustments on M4 and M5 in the band rows of
each channel, a global-route grid origin that puts gcell edges on the pin
edges, or M6 kept over the SRAMs outside the bands for the pins' nets.

The clock gates are ICGx1 only (the flow bars every other ICG). At global
route the pending gate of pair 0 drove a 10.5 fF net with 163 ps of slew,
which moved the mean arrival that the port budgets count from.

The stage stamps of make were not brought up to date for this run, so
``make subtable-final`` would run the stages again from the floorplan. The
early LEF was not written again from the new grid.
