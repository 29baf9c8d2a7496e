..
   --------------------------------------------------------------------------
   fse_engine_25_trial.rst : the top on S18's views with the seven bands
   --------------------------------------------------------------------------

=====================================================================
fse_engine run 25: the top on the seven descriptor bands (trial)
=====================================================================

1. Purpose
==========

No top stage after the grid had run on the seven descriptor bands of run
S17. Run E25 takes the top's whole flow of commit 1101ae5 (the bands in the
floorplan and grid, the clock gates held to 30 um clusters as in trial E24)
on the views of partition run S18, to see the top's own paths and routing
on the new floorplan before the partition closes. S18 is not signed off, so
E25 is a trial and not a candidate for sign-off.

2. Run
======

``make engine-final`` with ``ENGINE_PART_DIR`` on S18's build folder, in a
worktree of its own, 8 threads on CPUs 7 to 14, from an empty top build
folder.

- grid: 15 M6 strap pairs in the 8 gaps between and beside the bands.
- tree: the partitions' clock pins at about 800 ps of insertion, the top's
  port registers at a mean of about 346 ps; after the tree stage's repair
  setup -10.5 ps (TNS -320.2 ps), hold -7.7 ps.
- global route: 0 congested edges before and after repair; after repair
  setup -76.0 ps (TNS -4,349.3 ps), hold -2.2 ps (trial E24 on E19's
  placement: -3.1 ps).
- detailed route: 0 markers after 15 iterations (23,661, 7,403, 6,746, 660,
  138, 39, 33, 33, 2, 1, 1, 1, 1, 1, 0).
- final stage: started; the machine was shut down in its first ECO round,
  and the build folder was lost with it. Cell count and area were not read.

3. The global route's worst path
================================

``u_update_seq.table_ptr[3]_reg`` to ``bus_key[84]_reg``: the request's
field select. Its select net is driven by ``place3026`` (BUFx10, 55 loads,
89.6 fF) at (127, 38) um, and routed mostly on M2 and M3 inside the lower
M6 band (y from about 25.6 to 41 um), where M6 is closed to the top. The
wire to the repair's clone ``clone8182`` at (163, 35) um took 132.8 ps with
399 ps of slew: the global route's repair placed its clones of the select
buffer far from their driver. This is the net that the final stage's second
patch splits (run E21: the far loads of a heavy buffer net moved to a clone
beside them); E25's final stage did not reach it.

4. Decision
===========

No change to the flow from E25 alone: the path's repair is the final
stage's, which E25 did not reach. The top is run again on the views of
the next partition run.
