..
   --------------------------------------------------------------------------
   fse_subtable_19_pads.rst : pads only where hold needs them, and a trim stage
   --------------------------------------------------------------------------

=====================================================================
fse_subtable runs 19 and 20: request pads judged on hold, trim stage
=====================================================================

1. Cause
========

Run S18 (``fse_subtable_18_trial.rst``) failed its sign-off on setup
alone: -5.9 ps at SS on 7 of 4,108 endpoints, every one a request input
into its register behind a feed-through, through the pad buffer (BUFx2)
that the route stage put ahead of every such register (20.7 ps of the
worst path). A probe of S18's sign-off databases (OpenSTA on the sign-off's
layout and parasitics, one corner a session, not committed) read hold at
FF on those 130 registers, pads included: 26.5 ps at the least, and 52 to
63 ps on the seven that missed setup. The pads went in after run S12, where
a register beside the feed-through's driver missed hold by 24 ps; on the
port budgets of specification section 8 (run S15b) most of them do no
work. The patch stage's route, which takes every net again from its
guides, moved setup from the ECO stage's +2.2 ps to -7.4 ps.

2. Run S19
==========

Flow of commit 9c1efc4, ``make subtable-abstract`` in a worktree with S18's
build folder (synthesis to the tree stage reused, their inputs unchanged),
7 threads on CPUs 0 to 6. Two changes:

- route stage: a register gets its pad only where its hold slack at the
  fast corner, on placement estimates and without the pad, is under the
  global-route repair's margin (40 ps): 80 pads, 50 registers without one.
- trim stage, new, after the patch stage: the ECO stage's threshold-voltage
  swaps run again on the patched database and its own extraction; the
  final stage applies its list (``trim.swaps``) to the patched database.

=============  ========  ========  ========  =======  ======
Stage          WNS ps    TNS ps    Hold ps   Cells    Util
=============  ========  ========  ========  =======  ======
global route   -61.5     -1,947.6  -3.4      10,395   54.9%
after repair   -2.0      -5.8      13.9      11,859   55.5%
eco            2.2       0.0       17.2      11,859   55.5%
patch          -15.5     -157.4    17.2      11,860   55.5%
trim           -6.0      -6.0      17.0      11,860   55.5%
final          -6.0      -6.0      17.0      11,860   55.5%
=============  ========  ========  ========  =======  ======

Detailed route: 0 markers after 20 iterations (8,859, 2,216, 1,406, 322,
139, 86, 78, 77, 77, 35, 33, 33, 20, 20, 14, 14, 7, 10, 10, 0). The patch
stage changed 3 cells (a slew buffer, two clock leaf buffers to BUFx12) and
its route ended at 0 after 7 iterations; it took 17.7 ps of setup. The trim
stage swapped 59 cells to SLVT (61 lines with its slew swap) and brought
setup back to -6.0 ps on one endpoint: ``req_in_key[95]`` to
``in_key[95]_reg``, through the pad ``feed_pad_154297`` (BUFx2, 20.65 ps),
with 65.2 ps of hold at FF on the routed block. Its placement estimate of
that hold without the pad had read 35.4 ps. S19 was not signed off.

A second probe compared the estimates with the routed blocks, at FF, on
the same 130 registers: the placement estimate without the pad read from
10.3 ps more to 39.7 ps less hold than S18's routed block with its pads;
S19's global routes read from 11.3 ps more to 17.6 ps less than S19's
routed block (78 registers with a pad, 52 without).

3. Run S20
==========

Flow of commit eef960a (the pads judged after the first global route, on
its hold at the fast corner, under 25 ps without the pad; the detailed
placer's grid built ahead of the insertion, since insert_buffer stopped
with a floating-point exception in ``dpl::Opendp::pointOffMacro`` without
it; a first try, on S19's placed database, stopped after the global route
on a variable that the change had moved: 68 pads, 62 registers without,
global route -49.6 ps, after repair -2.8 ps setup and +5.3 ps hold at FF).
``make subtable-abstract`` from an empty build folder, 7 threads on cores
0 to 6.

=============  ========  ========  ========  =======  ======  ======
Stage          WNS ps    TNS ps    Hold ps   Cells    Util    SLVT
=============  ========  ========  ========  =======  ======  ======
global route   -49.6     -1,146.3  0.6       10,383   54.9%   1.6%
balance        -70.5     -984.9    -12.1     10,416   54.9%   1.6%
after repair   -2.8      -5.0      5.3       11,854   55.5%   2.6%
eco (before)   -30.3     -148.2    7.0       11,854   55.5%   2.6%
eco            3.1       0.0       7.0       11,854   55.5%   3.9%
patch          -14.2     -99.6     7.0       11,854   55.5%   3.9%
trim (before)  -12.1     -86.2     7.0       11,854   55.5%   3.9%
trim           1.7       0.0       7.0       11,854   55.5%   4.3%
final          1.7       0.0       7.0       11,854   55.5%   4.3%
=============  ========  ========  ========  =======  ======  ======

The route stage gave 68 registers a pad and left 62 without one (the
first try's count). Detailed route: 1 marker after 30 iterations (9,525,
2,229, 1,301, 198, 60, 51, 46, 46, 19, 19, 19, then 1 to the end), and 1
after the marker round: a metal spacing on M2 between the clock net
``g_pair[3].gated_clk`` (root of the gate's tree, rule ``CTS_NDR_3``) and
the obstruction of ``g_pair[2].g_way[1].u_way.u_sram.u_ram``. The net runs
from the gate at x = 102.2 um, beside the SRAM's pin edge, over the SRAM on
M6 and down its east edge on M3 to the root buffer under it; its M2 jog at
y = 78.687 um lies 0.033 um from the SRAM's edge, where the tree's rule asks
0.036 um and the layer's own rule 0.018 um. The ECO stage took 152 cells
to SLVT, the patch stage resized two clock leaf buffers to BUFx12
(``net3760`` at 68.6 ps and ``net3761`` at 74.5 ps of slew at SS) and its
route kept the one marker; the trim stage took 46 cells to SLVT.

A probe on S20's routed database took the tree's rule off that net and
routed it again: 0 markers after 5 iterations. This was put in the patch
stage (commit dd9363c) and taken out again (commit 16204fa) once the
sign-off had read the block: its routing check holds a net with a
non-default rule to the LEF's spacing, and 0.033 um meets it; without the
rule the whole net would lose the tree's spacing, for a marker 0.003 um
short of it against an obstruction.

Sign-off (``signoff run``, whole, on S20's build folder): 27 checks pass,
routing, lvs, electrical, clocks, slack and ir among them; ``record``
fails on the wire length alone (227,151 um against the 233,240 um recorded
for S14b, outside its 2%), as a new layout does until it is recorded.
Setup +0.8 ps at SS (the flow's own +1.7 ps), hold +7.0 ps at FF, drop
0.29% of VDD, clock slew 48.8 ps, port-register skew 26.4 ps, power
66.52 mW at TT, 1,687.5 um2 of cells.

4. Decision
===========

S20 meets every check of the sign-off. It is adopted as the partition of
record, signed off again with ``--record`` (section 5), and the top is
built on its views.

5. Sign-off of record
=====================

``signoff run signoff/fse_subtable.toml --record`` on main's build folder
at commit 16204fa (S20's layout, which main's flow builds): **SIGNOFF
PASS**, 28 checks pass, with the figures of section 3; the figures are in
``runs/signoff.csv``. The routed picture is ``fse_subtable_routed.png``.
