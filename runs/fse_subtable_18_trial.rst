..
   --------------------------------------------------------------------------
   fse_subtable_18_trial.rst : S17e's three misses, each at its cause
   --------------------------------------------------------------------------

=====================================================================
fse_subtable run 18: the seven bands with S17e's misses mended
=====================================================================

1. Changes
==========

Run S17e (``fse_subtable_17_bands.rst``) routed clean on the seven
descriptor bands and failed three sign-off checks. S18 is the partition's
flow with one change for each, at commit 0468c50:

- ir (0.673% of VDD at the north edge): the grid stage puts an M6 strap
  pair in the centre of each gap between the bands over the SRAM row that
  the 10.8 um pitch leaves without a whole pair. Three pairs go in (the gaps
  from 63.96 to 68.20 um, 101.72 to 110.20 um and 143.72 um to the core's
  top); the straps below the row, and with them every pin's place, stay.
- setup on ``req_in_key[92]``: the place stage moves each load of a
  feed-through's first segment that lies beyond the halfway repeater onto
  the repeater's output (69 loads).
- slew on ``net3032``: the patch stage's slew buffer is a BUFx12f in place
  of a BUFx4.

2. Run
======

``make subtable-final subtable-abstract`` in the worktree of branch
partition-s18, 7 threads on CPUs 7 to 13, synthesis and floorplan reused
from S17e (their inputs unchanged), about one hour and a half from the grid
stage to the abstract. Stage figures (the flow's reports, SS setup and FF
hold):

=============  ========  ========  ========  =======  ======
Stage          WNS ps    TNS ps    Hold ps   Cells    Util
=============  ========  ========  ========  =======  ======
cts            0.0       0.0       5.2       10,315   54.8%
global route   -66.6     -2,213.8  -5.9      10,445   54.9%
after repair   -10.1     -10.2     11.2      11,905   55.5%
eco            2.2       0.0       22.2      11,905   55.5%
patch          -7.4      -40.0     22.2      11,905   55.5%
final          -6.6      -26.2     21.6      11,905   55.5%
=============  ========  ========  ========  =======  ======

The global route had 0 congested edges; the detailed route ended at 0
markers after 22 iterations (9,127, 2,095, 1,306, 265, 119, 71, 64, 64, 16,
16, 16, 15, 15, 9, 9, 9, 9, 22, 22, 3, 3, 0), and the patch stage's route at
0 after 6, with no DRT-1231.

3. Sign-off
===========

``signoff run signoff/fse_subtable.toml -j 7`` on S18's views (CPUs 0 to 6,
output in that worktree's build folder only, no record): SIGNOFF FAIL, 27
checks pass, among them routing, lvs, drc, electrical (no pin over a
limit), ir (0.29% of VDD, 0.20% of VSS, against 0.5%; S17e 0.673%), clocks,
equiv, gatesim, mutants and power (66.59 mW). Two fail:

- slack: setup -5.9 ps at SS, 7 of 4,108 endpoints and 19.75 ps in all, the
  worst ``req_in_key[95]`` to ``in_key[95]_reg``: the input buffer, 45.8 ps
  to the halfway repeater's output, which now drives the register's pad
  buffer, and the register's clock 298.9 ps, in ``g_pair[2]``'s gated
  write-buffer tree. The ECO stage had met setup (+2.2 ps); the patch
  stage's whole route took 9.6 ps of it, as in S17e. Hold +25.9 ps.
- record: the figures differ from the partition's record (S14b's), as for
  any run that is not adopted.

S18 is not adopted as the partition of record, which stays S14b with S15b's
sign-off. Its flow is the flow on main, which builds it exactly.

4. Next
=======

The seven misses are all request inputs into registers behind a
feed-through (``req_in_key[95]``, ``req_in_state[1]``, ``req_in_way[1]``,
``req_in_flow[3]`` and ``[11]`` at the final stage's report). Their pad
buffers keep hold on registers next to the driver; beyond the halfway
repeater the wire gives that delay already. The next step is a pad only
where hold needs it, judged at the route stage, and an ECO round after the
patch stage's route, where 9.6 ps were lost.
