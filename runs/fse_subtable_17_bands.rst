..
   --------------------------------------------------------------------------
   fse_subtable_17_bands.rst : S16's markers, their cause and a band trial
   --------------------------------------------------------------------------

=====================================================================
fse_subtable run 17: the markers of S16 and the descriptor bands
=====================================================================

1. The markers of S16
=====================

Run S16 (``fse_subtable_16_budgets.rst``), the partition's whole flow on the
new port budgets, ended its detailed route at 24 markers and its patch
stage at 20, all M4 shorts inside an SRAM's outline, within 0.27 to 0.92 um
of one of its vertical edges (the router's report ``route_drc.rpt``):

- 18 of the 24 lie at y = 69.5 to 75.0 um, inside the middle descriptor
  band (66.24 to 82.80 um), and 6 at y = 123.7 to 129.1 um, inside the top
  band (115.92 to 132.48 um). None lies outside a band.
- The route of ``g_pair[0].g_way[0].u_way.read_data[79]``, read from the
  routed database in DEF: from its pin (rd_out[79], y = 125.148 um, in the
  top band) out on M4 to x = 18.225 um, on M3 down to y = 123.756 um, back
  on M4 to x = 17.772 um, 0.24 um inside the SRAM, on M5 over the SRAM down
  to y = 71.868 um and out again on M4. Both M4 jogs cross the SRAM's M4
  obstruction (the SRAM's view obstructs M1 to M4 over its whole outline)
  and one of its M4 supply pins: the two shorts to the instance and the two
  to VDD and VSS on this net.

Every SRAM pin net runs south to the logic under the SRAM row, which
stands flush with the core's north edge. A pin outside the bands leaves on
M4 into the channel and can climb to M6 there and cross over the SRAM to
M5. A pin inside a band has no M6 row: its only legal escape is M4 into the
6 um pair channel and M3 or M5 down the channel, which the two facing
SRAMs' band pins share. The global router counts M4 and M5 capacity in the
gcells that an SRAM's edge cuts (0.58 um wide), and plans M4-to-M5 turns
there that the detailed router can only make across the obstruction.

2. Trials on S16's databases
============================

All four ran by hand on copies of S16's databases with the flow's settings
and constraints (commit b47eabd), 8 threads, and were stopped where the
markers showed no way down to zero. The router's counts per iteration:

================================  ===========================================  ============================
Trial                             Markers per iteration                        Result
================================  ===========================================  ============================
S17a: M5 kept out of a 1.0 um     8,756, 1,445, 1,014, 718, 653, 557, 420,     stopped at iteration 13
strip inside each SRAM edge (8    346, 326, 281, 214, 181, 181
edges without an M5 strap),
marker nets and 341 nets whose
guides lie within 1 um of a
marker routed again
S17b: the same strips from the    24,000, 3,565, 2,265, 812, 599, 443, 329,    stopped at iteration 9;
stage's first detailed route      273, 246 (S16: 8,954, 2,094, 1,511, 458,     the strips bar the via up
(global-route checkpoint)         310, 259, 217, 200, 180)                     from each pin to M5
S17c: the 341 nets routed again,  3,077, 628, 463, 233, 187, 156, 146, 123,    29 iterations; 53 left
no strips                         116, 98, 89, 89, 68, 67, 67, 67, 57, 91,     against S16's 24
                                  62, 62, 62, 53, 53, 53, 53, 68, 55, 53, 53
S17d: no M5 in the global route   global route: 20 congested edges, all on     stage stopped by its
within 1.7 um inside each SRAM    the SRAM edges at y = 70.7 to 77.0 um        overflow limit (8)
edge (region adjustment 1.0)
================================  ===========================================  ============================

With 0.6 um the region adjustment covered no whole gcell and the global
route repeated S16's (M5 resources 488,878, as in S16); 1.7 um took them to
472,526. S17d shows the cause: without M5 just inside the SRAM edges the
global router cannot place the middle band's pin nets at all, so the plan
that the detailed router receives relies on turns that it cannot make
legally. Routing the marker nets again, with or without their neighbours,
moves the shorts but does not remove them (S17a, S17c). S13 and S14b
routed to zero with the same bands, so the margin at the band pins is thin
and any change upstream (here the repair on the new budgets) can undo it.
Router passes and rip-up rounds are not a fix for it.

3. Trial S17e: narrower bands over the SRAM row
===============================================

The fix goes to the floorplan. The descriptor bands keep a third of the
partition's M6, as the specification states, but the two bands over the
SRAM row become six of height H/27 (5.52 um), one centred in each sixth of
the row's height, so that no SRAM pin lies more than 2.76 um from a row
with M6; the lower band, over the logic and the pins, stays as it was
(16.56 to 33.12 um), so every pin of the partition keeps its place. Bands
of S17e, in um: 16.56 to 33.12, then 68.20 to 73.72, 82.20 to 87.72,
96.20 to 101.72, 110.20 to 115.72, 124.20 to 129.72 and 138.20 to 143.72
(49.68 um of 149.04, a third).

``make subtable-route`` in a worktree at commit a1822e9 with only
``m6_bands`` in the partition's settings changed, 7 threads on CPUs 0 to
6, the synthesis netlist of S16 reused (its inputs unchanged). Stage
figures (the flow's reports, SS setup and FF hold):

=============  ========  ========  ========  =======  ======
Stage          WNS ps    TNS ps    Hold ps   Cells    Util
=============  ========  ========  ========  =======  ======
cts            0.1       0.0       -0.1      10,339   54.9%
global route   -88.5     -2,873.2  -3.4      10,469   54.9%
after repair   -9.8      -18.0     23.7      11,889   55.5%
=============  ========  ========  ========  =======  ======

The global route had 0 congested edges (S16: 2). The detailed router's
markers per iteration, against S16's:

=========  =======================================================
Run        Markers per iteration of the stage's detailed route
=========  =======================================================
S16        8,954, 2,094, 1,511, 458, 310, 259, 217, 200, 180, 136,
           120, 101, 70, 59, 57, ... 24 after 30 iterations
S17e       8,827, 2,117, 1,309, 266, 137, 67, 58, 58, 8, 8, 8, 4, 4,
           0 after 14 iterations
=========  =======================================================

The route stage wrote routed.odb with 0 markers and no marker repair; its
picture is ``fse_subtable_17_routed.png`` (the six narrow bands over the
SRAM row at the top, the lower band over the logic). The
later stages, ``make subtable-final subtable-abstract`` with the same
threads:

=========  ========  ========  ========  =======
Stage      WNS ps    TNS ps    Hold ps   Cells
=========  ========  ========  ========  =======
route      -9.8      -18.0     23.7      11,889
eco        -16.9     -30.7     21.4      11,889
patch      -18.1     -73.7     21.4      11,890
final      -15.8     -62.6     19.5      11,890
=========  ========  ========  ========  =======

The patch stage's route stopped twice on DRT-1231 (pins without an access
point): the SE pins of ``stage_probe_reg`` and
``g_pair[1].g_way[0].u_way.stage_key[77]_reg``, neither of them changed by
the patch. Each abuts a cell of the routed block (an HB4xp67 hold buffer
and a BUFx12 clock buffer beside the first). Taking off the two SE nets'
wires and routing again stopped the same way. The patch stage now takes
off the wires of every net of such a cell and of the cells within 1 um of
it (82 and 73 nets here) and routes again: the route then ran to 0 markers
in 7 iterations.

4. Sign-off of S17e
===================

``signoff run signoff/fse_subtable.toml -j 7`` on S17e's views (CPUs 0 to
6, output in that worktree's build folder only, no record): SIGNOFF FAIL,
25 checks pass, routing, lvs, drc, grid, placement, clocks, equiv, bench,
gatesim, coverage, mutants and power (66.65 mW) among them; four fail:

- slack: setup -15.8 ps at SS, 7 of 4,108 endpoints
  (``g_pair[1].bucket[6]_reg`` to ``g_pair[1].g_way[0].u_way.hit_reg``),
  and the feed-through ``req_in_key[92]`` to ``req_out_key[92]`` -13.9 ps.
  The feed-through's first segment runs 114 um, from its driver beside the
  west pin (x = 2.1 um) past the halfway repeater to the input register's
  pad buffer at x = 116.4 um: ``in_key[92]_reg`` was placed far east, and
  the place stage hangs every input register on the first segment. The
  pad's input then arrives 107 ps after the driver. The register path
  (-15.0 ps at the stage's report) shares the cause.
- electrical: slew 361 ps at SS against 320 at 21 pins of ``net3032``,
  whose 56 loads span 50 um and which the patch stage's slew buffer (a
  BUFx4, ``patch_buffer5930``) drives whole.
- ir: 0.673% of VDD at ``clkload2`` (20.79, 147.69 um) against the
  partition's 0.5% (VSS passes). The M6 straps, the partition's supply pins,
  keep their pitch of 10.8 um, and those that fall in a band are dropped:
  9 VDD pin shapes remain (the LEF: y = 3.32 to 132.92 um, none between
  89.72 and 122.12 um; S14b's 10 reach 143.72 um), and the nearest below
  the point is at 132.92 um, 14.8 um from it.
- record: the figures differ from those recorded for the partition
  (S14b's), as they must for a run that is not adopted.

S17e is not adopted as the partition of record, which stays S14b's layout
with S15b's sign-off. Its floorplan is: the bands of section 3 are the
flow's from this run on, with the patch stage's DRT-1231 handling and the
partition's threads pinned at 7 (``FLOW_THREADS``), so that ``make`` repeats
S17e's stages exactly.

5. Next
=======

Run S18 (``fse_subtable_18_trial.rst``) took the first three items below,
and its sign-off fails on setup alone (-5.9 ps).

- The place stage's halfway repeater: an input register beyond it goes on
  the second segment, and the route stage's pad buffer only on a register
  that its driver reaches in under a hold margin.
- The patch stage's slew buffer sized for its load, or one per cluster of
  loads, for nets like ``net3032``.
- The partition's M6 straps placed in the gaps between the bands, at least
  one pair in each, as the top's grid now does, and the drop read again.
- The top's floorplan and grid follow the seven bands (this commit); at the
  grid stage on S17e's views the floorplan check passes its band rule, and
  no top stage after the grid has run on them.
