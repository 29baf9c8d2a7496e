..
   --------------------------------------------------------------------------
   fse_engine_26_s20.rst : the top on the views of partition run S20
   --------------------------------------------------------------------------

=====================================================================
fse_engine run 26: the top on S20's views
=====================================================================

1. Purpose
==========

Partition run S20 is signed off (``fse_subtable_19_pads.rst``). Run E26
builds the top on its views from an empty top build folder, with the
top's flow of commit a1f3c77: the seven descriptor bands in the floorplan
and grid, the clock gates held to 30 um clusters (trial E24), the final
stage's ECO swap lists read by the partition flow's reader. It is the
first top on the views of a signed-off partition since E21 (on S14b's).

2. Run
======

``make engine-final`` in main's checkout (build folder ``build``, the
partition's views those of S20 in ``build/fse_subtable``), 14 threads on
CPUs 1 to 14, the thread count that commit dd9363c pinned for the top's
stages. A trial on the partition's floorplan LEF alone (E26a, commit
eef960a, black-box partitions, 8 threads) reached global route at +4.9 ps
setup and +0.6 ps hold after repair, and served only to see the top's own
paths before S20's views were written.

==================  ========  ==========  ========  =======  ======
Stage               WNS ps    TNS ps      Hold ps   Cells    SLVT
==================  ========  ==========  ========  =======  ======
place               -0.2      -0.2        -0.2      36,462   0.2%
cts                 -8.9      -50.4       -0.3      40,388   2.4%
global route        -56.9     -7,067.9    -9.4      40,388   2.4%
after repair        7.8       0.0         -8.1      40,900   4.4%
==================  ========  ==========  ========  =======  ======

- grid: 15 M6 strap pairs in the 8 gaps between and beside the bands.
- tree: taps balanced in one round at 520.8 to 530.1 ps (230.5 to
  523.3 ps before), 44 pad buffers ahead of the partitions' reset
  registers, the top's 300 port registers at a mean of 348.7 ps
  (340.8 to 358.5 ps), then raised to the partitions' port registers in
  two rounds (803.5 ps against 811.4 ps), 88 pad buffers.
- global route: 0 congested edges before and after repair. The request's
  field select, E25's worst path at -76.0 ps, is not among the misses
  after repair. The hold misses left (-8.1 ps at FF) are removal checks
  from ``u_core_reset.stage2_reg`` into the partitions' reset station
  registers (``part_rst_n[0..3]_reg``, ``part_rst_n_stage1_reg``), which
  the global-route stage's hold repair does not take; the final stage's
  ECO repairs hold on the extraction.

3. Detailed route and final stage
=================================

Detailed route: 0 markers after 12 iterations (22,381, 7,392, 6,558, 701,
96, 50, 40, 39, 39, 2, 2, 0), 11:51 to 13:12 UTC, 33 GB at its peak
(E25: 15 iterations, 8 threads, about 1 hour 40 minutes).

Final stage, first ECO session on the routed top's extraction: setup
-29.8 ps (TNS -431.9 ps) and hold -13.8 ps before; 110 cells to SLVT and
225 cells one flavour slower for hold left setup -17.8 ps (TNS -64.2 ps)
and hold -7.4 ps (``upd_valid`` into ``u_update_hash.key[9]_reg``; result
lanes from ``u_subtable0`` at -5.1 ps). Passes 1 to 9 of the setup swaps
stayed at -17.8 ps on the same 11 paths: the far request into
``u_subtable3``, for example ``bus_key[67]_reg`` (clocked at 846.1 ps at
SS, 107.9 ps from its clock to QN at 113.2 ps of slew) through the three
partitions' feed-through arcs of 132.5 ps each, which no swap reaches.
The main session then padded the partitions' taps to the earliest-routed
one's target (503.4 ps; ``u_subtable3`` from 430.2 ps), which gives the
far request that much more time, added 5 delay cells ahead of endpoints
short of hold and changed 98 cells, and routed 1,345 nets again.

The first route try of the patch stopped at pin access (DRT-1231,
``u_update_seq.entry_flow[38]_reg/SE``, as E19's first three tries did on
SE pins); the second, with 29 nets more taken off, routed to 0 markers in
8 iterations (1,940, 453, 419, 42, 7, 6, 6, 0), 13:24 to about 14:02 UTC.
The ECO session on the routed patch's extraction read setup +2.6 ps and
hold +3.4 ps before its swaps, and +3.3 ps and +2.3 ps after them (5 cells
to SLVT, 59 one flavour slower for hold). Setup being met, no second patch
was made. The final stage wrote its views and GDS (0 stream errors) at
about 14:10 UTC: 40,998 cells, SLVT 4.5%. The route stage's picture of
the routed top is ``fse_engine_26_routed.png``.

4. Sign-off
===========

``signoff run signoff/fse_engine.toml -j 14`` (signoff 1.6d) on main's
build folder at commit a1f3c77's flow. Passed: routing, lvs, electrical,
clocks, gatesim, power, rtl, equiv, mutants, exceptions, sdc, constrained,
placement, grid, parasitics, macros, corners among them. Hold is met in
both modes at every corner: +2.8 ps at FF, +8.7 ps at TT, +12.8 ps at SS
(worst slack of the sign-off's reports, each mode).

Failed: ``slack``, setup in func at SS, -23.0 ps on 2 of 14,638 endpoints
(33.2 ps in all), both a scan input into the SI pin of its chain's head:

- ``scan_in[3]`` to ``u_update_seq.place[205]_reg/SI``, -23.0 ps: the
  port's 420 ps budget, then two hold buffers of the flow's hold repair
  (``hold8657`` and ``hold6079``, HB4xp67, 106.4 and 109.8 ps at SS) and
  the input buffer ``input5413`` (63.9 ps);
- ``scan_in[5]`` to ``u_update_seq.g_entry[5].same_q[1]_reg/SI``,
  -10.1 ps.

Open (listed): ``ir``, the sign-off's drop, tried again as its ``tool:``
row asks: 5.35% VDD and 4.90% VSS at ``u_subtable2`` (598.1, 85.2 um),
the point where the analysis draws the partition's whole current (E21:
6.25% and 6.90% at the same point, before the M6 strap pairs of the seven
bands).

Cause of the setup misses: the flow and the sign-off time SI differently.
The flow reads the constraints with scan enable free, and then cuts setup
to every SI pin (``set_false_path -setup -to */SI``), so that repair
spends no cells on the shift paths; its hold repair therefore padded the
scan inputs without seeing their setup. The sign-off's func mode holds
scan enable at 0 by case analysis, but the SI setup check stays in the
Liberty and is timed against the scan inputs' func budget of 420 ps,
which the constraints give them. The constraints already cut that check
in func for the hop from ``u_subtable3``; the scan inputs were not cut,
and E21's flow had not padded them this far.

Flat timing (``make flat-timing``, on the sign-offs' netlists and
extraction of E26 and S20): PASS, every bus met at SS and FF in both
modes. The far request into ``u_subtable3`` meets by 2.9 ps at SS
(``bus_key[3]_reg`` to ``u_subtable3/in_key[3]_reg``; E21 with S14b:
-21.8 ps), with the taps padded to the earliest-routed one as the final
stage left them. Against the port budgets of specification section 8, the
flat arrivals run over at two ports: each partition's own result lane
(``rsp_out/0``) leaves at 245.4 to 250.8 ps against 240 ps, and
``u_subtable3``'s request arrives at 678.9 ps against 662 ps; the script
prints these and does not fail on them.

Clock trees across levels (``make clock-tree``, same inputs): FAIL at SS
on bus skew alone, 24.5 ps (result, ``u_subtable2``) to 61.8 ps (request,
``u_subtable3``) against 20 ps; the top's request launch registers spread
39.6 ps (767.5 to 807.1 ps) and each partition's request capture
registers 35.4 ps. Clock slew at TT is met at every pin of both levels:
top 50.0 ps, each partition 52.6 ps (E21 with S14b: 74.6 ps at two top
clock gates, which trial E24's 30 um gate clusters addressed).

5. Decision
===========

E26 is not adopted: its sign-off fails on the two scan-input paths. The
fix is in the constraints, and it reruns the top from synthesis, since
they are in every top stage's key: either the func mode cuts SI setup at
every scan flop, with the case analysis of scan enable as its proof, or
the flow stops cutting SI setup and its repair meets the scan inputs'
budget like any other input. E26 is the top that main's flow builds on
S20's views; the top's record stays E21 (on S14b's views).

The second way is taken in the constraints after this run (the flow no
longer cuts SI from setup; the hop from ``u_subtable3`` stays cut in
func): it removes an exception rather than adding one inside the clock,
and the flow then times what the sign-off times. It has not been run.
