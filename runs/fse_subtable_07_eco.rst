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

Recorded once the run has ended.
