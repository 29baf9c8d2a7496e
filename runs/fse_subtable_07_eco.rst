..
   --------------------------------------------------------------------------
   fse_subtable_07_eco.rst : leaf buffers, port leaves and a threshold ECO
   --------------------------------------------------------------------------

==============================================
fse_subtable run 07: leaves and threshold ECO
==============================================

1. Cause
========

Run S06 left the partition open on slack (setup -71.3 ps on a compare path
through a BUFx24 with 73 loads), clocks (port skew 44.4 ps against 42 ps,
clock-pin slew 144.5 ps at TT on a leaf whose buffer stood 40 um from its
registers), electrical (clock-gate enables at 336.8 ps of slew), routing (22
markers) and lvs (2 shorts). The leaf padding of S06 aimed at the mean of
the port registers, while the budgets and the sign-off's port-skew check
count from the mean of all registers.

2. Fix
======

- Each leaf buffer farther than 10 um from its registers' centre is moved
  there before legalization (21 leaves on S06's placement).
- Port-register leaves are padded against the mean arrival of all
  registers.
- A threshold-voltage ECO on the routed database: every cell on the paths
  that miss setup at SS, on the block's own extraction, goes to its SLVT
  twin, up to ten passes of 100 paths. The flavours share one layout, so no
  wire changes. Tried on S06's routed block, it took setup from -71.3 to
  -31.1 ps with 168 cells. A repair that adds and resizes cells, with the
  changed nets routed again, was tried first on the same block; the router
  stopped on nets whose guides no longer reached their pins
  (``checkConnectivity break``), so it is not used.
- The global router's limit of congested edges goes from 5 to 8: the first
  try of this run stopped at 6, all at SRAM edges at y = 70 to 73 um in the
  middle band, the kind the limit is there for.

The run was made with ``make subtable-abstract`` on eight threads, at
commit 6433dbd for the stages up to routing and 9c3158c for the ECO.

3. Results
==========

=====================  =========  ==========  ==========  =========
Item                   Clock      Detailed    ECO         Final
                       tree       route
=====================  =========  ==========  ==========  =========
Setup WNS (ps)         -0.8       -48.3       -54.5       -54.5
Setup TNS (ps)         -0.8       -1,580.7    -329.6      -329.6
Hold WNS (ps)          +10.1      -28.5       -27.6       -27.6
Standard cells         10,219     10,726      10,726      10,726
SLVT share             6.2%       9.8%        10.0%       10.0%
=====================  =========  ==========  ==========  =========

The router ended at 23 markers after 31 passes. The ECO moved 29 cells to
SLVT; its worst path, the result feed-through ``rsp_in_lanes[15]`` to
``rsp_out_lanes[46]``, is a BUFx4 driving 41.7 fF across the block (180 ps)
and did not move. Hold fell from +10 ps before detailed routing to -28.5 ps
after it, on the scan path ``hit_reg`` to ``pending_word[87]_reg/SI``, whose
capture sits 68 ps later on the write buffer's gated tree.

``signoff run`` whole gave SIGNOFF FAIL, 20 checks passing. The run is not a
valid layout: the ECO wrote its database after extraction, which drops the
router's patches, and sign-off found 6,393 V1 enclosure, 663 M3 and 85 M2
corner-spacing markers in drc, and about 1,600 corner-spacing markers in
routing, which run S06 (no ECO) did not have. Its other figures:

=============  ============================================================
Check          Figure
=============  ============================================================
slack          output -54.5 ps (the feed-through above); setup -27.0 ps on
               ``req_in_flow[10]``; hold -27.6 ps at FF on the scan path above
clocks         port skew 59.0 ps at SS (``pending_valid_reg`` at 225 ps, mean
               284 ps); clock-pin slew 100.9 ps at TT (was 144.5), 15 pins
electrical     slew 379 ps at SS at the feed-through's far buffer
ir             passes (row to be removed)
=============  ============================================================

4. Open points
==============

Taken into run S08: the ECO writes only a list of swaps, which the final
stage applies to the routed database as the router left it (tried on S06's
block: 67 swaps, -71.3 to -38.2 ps, timing equal in both sessions);
registers and clock gates keep their flavour; the feed-through's input
buffer is a BUFx12f; the repair on global routes takes 40 ps of hold margin.
