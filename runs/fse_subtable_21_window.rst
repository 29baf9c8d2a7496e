..
   --------------------------------------------------------------------------
   fse_subtable_21_window.rst : the partition's bus registers in one window
   --------------------------------------------------------------------------

=====================================================================
fse_subtable trial 21: the partition's bus registers in one window
=====================================================================

1. Purpose
==========

The plan holds the registers at both ends of every bus between the top and
a partition within 20 ps of each other at SS. On E27 with S20 each
partition's request capture registers (``in_*_reg``, 141) spread 35.4 ps
in flat timing, on nine leaves from 745.6 to 781.0 ps in ``u_subtable0``,
most of them before the partition's mean (772.0 ps). The early ones also
cost the far request's setup: the partition's worst setup path in S20's
sign-off is ``req_in_key[95]`` into ``in_key[95]_reg``, +0.8 ps at the
632 ps budget, which is why the request cannot be rebudgeted to the 679 ps
at which flat timing delivers it to ``u_subtable3``. Trial S21 gives the
168 bus registers (141 request capture, 27 result lane 0 launch) a window
of their own at the partition's mean.

2. Change
=========

The partition's clock balance (``flow/fse_subtable/clock_balance.tcl``,
run at the tree stage on placement estimates and at the route stage on
global routes) gets a pass for the bus registers after its branch and leaf
pads, which now skip them:

- where bus registers share a leaf with other registers, they move to a
  buffer of their own on the leaf buffer's input net, placed at their
  centre (10 such buffers);
- each bus leaf more than 3 ps from the mean register arrival tries the
  buffers BUFx2 to BUFx12 in R, L and SL and keeps the one whose SS
  arrival comes closest, with clock slew at SS at most 80 ps; a leaf fed by
  a buffer of its own tries that buffer too;
- a leaf still more than 5 ps early gets a pad, and one more than 5 ps late
  moves up one level of the tree.

On global routes an estimate on placement precedes each estimate after the
pass's edits: edits outside the resizer otherwise stop the next resizer
command with EST-0104. The change is commit a2cfc8e (branch
``trial-partition-bus-window``, and ``fse_subtable_21_window.patch`` beside
this record); it is not on main.

3. Tree stage and global route
==============================

Run on S20's placement at 1 thread in a worktree, its baseline the same
flow unchanged at 1 thread. Bus arrivals are at SS on the stage's own
estimates, measured by reloading the database. WNS, TNS, hold and cells are
the stage's own reports.

===================================  ===============  ===============
Figure                               S20 flow         S21 trial
===================================  ===============  ===============
tree: bus registers, ps              271.3 to 287.6   269.4 to 274.2
tree: bus mean / tree mean, ps       280.1 / 272.9    272.1 / 271.9
tree: setup WNS, hold WNS, ps        0.0, 5.2         0.0, 9.9
tree: cells                          10,315           10,372
global route: bus registers, ps      282.0 to 307.7   297.6 to 307.9
global route: spread, ps             25.7             10.3
global route: bus mean / tree, ps    291.3 / 297.9    302.0 / 302.3
after repair: setup WNS / TNS, ps    -2.8 / -5.0      -3.6 / -6.3
after repair: hold WNS at FF, ps     5.3              -0.5
cells after repair                   11,854           11,863
===================================  ===============  ===============

Earlier forms of the pass: pads only for leaves more than 8 ps early gave
6.6 ps at global route and +1.3 ps setup, but 14.3 ps at the tree stage;
pads beyond 5 ps without the feed-buffer trials gave 15.3 ps and -7.0 ps
setup. The hold miss of the committed form (-0.5 ps at FF) is an inner
path, ``g_pair[0].bucket[7]_reg`` to ``g_pair[1].bucket[0]_reg``, which the
ECO stage's hold swaps are there to take. The new buffers load shared
parent nets: 13 other registers left on ``clkbuf_leaf_0_clk_regs`` moved
from about 282 to up to 298.7 ps at the tree stage. At 1 thread the tree
stage took 309 s (85 s before) and the route stage to its global-route
checkpoint about 1,320 s (280 s).

4. Whole partition
==================

The partition's whole flow with the change, from S20's placement, 7 threads
on CPUs 0 and 9 to 14 (``make subtable-abstract`` in a worktree at
a2cfc8e), 18:40 to 19:51 UTC. Its tree stage gave the 1-thread figures
exactly (10,372 cells, hold +9.9 ps). The detailed route reached 0 markers
in 14 iterations (8,678, 1,990, 1,382, 292, 144, 124, 81, 67, 67, 6, 6, 3,
3, 0). The ECO stage left setup +3.1 ps and hold -1.9 ps with 4 pins over
the slew limit, whose drivers (``hold5175``, HB4xp67 SL, and
``load_slew716``, BUFx16f SL) have no faster twin; the patch stage resized
one clock buffer and routed 6 nets again, and the final stage reads setup
+3.1 ps and hold +17.9 ps.

``signoff run signoff/fse_subtable.toml -j 14`` in the worktree (its own
build folder, no record): SIGNOFF FAIL, 27 checks pass, ``electrical``
fails on 4 pins over the 320 ps slew limit at SS (5 at FF), the worst
``clone3921/A`` at 356.3 ps and ``wire712/A`` at 355.8 ps. Slack passes:
setup +3.1 ps at SS, hold +17.9 ps (S20: +0.8 ps and +7.0 ps). The worst
request path is ``req_in_target[0]`` into ``in_target_reg`` at +4.0 ps
(S20: ``req_in_key[95]`` at +0.8 ps), since repair still works each
request path to its budget. Power 66.60 mW.

The window does not survive detailed routing. On the final database with
the flow's extraction, at SS, the bus registers lie as follows (S20 in the
same measure):

================================  ================  ================
Registers                         S20               S21 trial
================================  ================  ================
request capture, 141              253.8 to 292.4    264.1 to 294.7
result lane 0 launch, 27          277.9 to 283.4    259.3 to 265.1
all 168, spread                   38.6              35.4
all 1,498, mean                   282.7             288.7
================================  ================  ================

Eight of the ten bus leaves lie within 281.4 to 294.7 ps, but two came out
about 25 ps early once routed: ``clkbuf_bus_9`` (the result lane's 26
registers, 259.3 to 263.7 ps) and ``clkbuf_bus_0`` (17 request registers,
264.1 to 265.2 ps). The request capture registers' mean moved from 14 ps
before the tree's mean to 3 ps before it. A trim of the bus leaves on the
routed partition's extraction, in the ECO stage, is the next step, with a
slew repair that reaches drivers without a faster twin.

5. Patch stage on the routed block
==================================

The window was not lost in detailed routing. On S21b's routed database
with the ECO stage's extraction, before the patch, the 168 bus registers
lie 16.1 ps apart (278.1 to 294.2 ps). The patch stage's clock slew repair
then took ``max_length3902`` from BUFx3 SL to BUFx12 L, since its net
``net3748`` read 79.7 ps at SS against 66 ps. That buffer feeds the two bus
leaves that came out early, ``clkbuf_bus_9`` (the result lane) and
``clkbuf_bus_0`` (17 request registers), both placed at their registers'
centre by the bus pass.

Three forms of the patch stage were run on S21b's routed database, 7
threads on CPUs 7 to 14, each through the trim and final stages
(``fse_subtable_21_trim.patch`` beside this record, branch
``trial-partition-bus-trim``, holds the last form, run as commit d6d6203;
the branch's next commit only moves the bus register set into a procedure
and was not run):

- S21c, first form: the bus leaves trimmed by cell choice on the ECO
  stage's extraction, with a pad on a leaf still more than 5 ps early,
  ahead of the clock slew repair. The repair then undid it (32.6 ps).
- S21c: the trim after the clock slew repair, with pads, and the scan
  enable's loads over the slew limit (4 of the 40 on ``net716``) on a
  buffer of their own at their centre in place of one at the driver.
  0 pins over the slew limit; bus registers 19.9 ps apart by the flow's
  own measure. A pad's new nets carry no parasitics until routed, so the
  result lane's pad was estimated at 283.9 ps and came out at 266 ps.
- S21d: the clock slew repair takes the cell that meets 66 ps with the
  least change of arrival at the buffer's loads (BUFx10 R, 51.1 ps), and
  the trim uses cell choice alone. The two leaves below
  ``max_length3902`` still read 264.3 and 267.8 ps against a mean of
  280.7 ps before the trim, since the sharper edge speeds the leaves too,
  and no cell within 80 ps of clock slew brings them back.

The table gives the bus registers at SS with 5% OCV on each final
database and its own extraction, one corner loaded, as in section 4.

================================  ============  ============  ============
Figure                            S21b          S21c, first   S21d
================================  ============  ============  ============
request capture, 141, ps          264.1-294.7   262.3-294.8   275.5-294.6
result lane 0 launch, 27, ps      259.3-265.1   262.3-265.0   270.5-276.3
all 168, spread, ps               35.4          32.6          24.1
pins over the slew limit          4             5             0
setup / hold at the final stage   +3.1 / +17.9  +3.1 / +17.5  +3.1 / +17.9
================================  ============  ============  ============

``signoff run signoff/fse_subtable.toml -j 8`` on S21d in the worktree (no
record): SIGNOFF PASS, 28 checks pass. Setup +3.1 ps at SS, hold +17.9 ps
at FF, port-register skew 17.0 ps (S20: 26.4 ps), clock slew 49.1 ps,
power 66.60 mW, 0.28% drop. S21d is not on main, and no top was built on
its views.

The remaining 24.1 ps come from the two leaves below ``max_length3902``.
The route stage's bus pass should meet the patch stage's clock slew limit
on the nets above its leaves, so that the patch stage has nothing to
resize there; that change was not run.

6. Not done
===========

The bus registers were measured on the flow's extraction, not on the
sign-off's. No top was built on the trial's views, so no flat timing or
bus skew across levels was measured. The top's side of the window is trial E28 (``fse_engine_28_window_trial.rst``),
and the two windows must still be aligned. Clock slew at TT was not checked
on the bus leaves. The port rebudget is not part of this trial.
