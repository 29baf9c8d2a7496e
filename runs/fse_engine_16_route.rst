..
   --------------------------------------------------------------------------
   fse_engine_16_route.rst : top on the signed-off partition views, patch
   --------------------------------------------------------------------------

=========================================================================
fse_engine run 16: on the S13 views, constraints read on the wires, patch
=========================================================================

1. Causes
=========

Run E13 was built on the views of run S11, so its levels check was open,
and its sign-off failed on setup (-27.8 ps), hold (-35.1 ps at SS) and
slew (8 pins at 325 ps), none of which the top's final stage saw in full.

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read (``at_mean_arrival``). The
top's global-route stage and the ECO session of its final stage read them
once, before any wire was estimated or extracted, and so timed the ports
against another register than the sign-off does. Read again on the routed
top's extraction of run E13 (a trial session on E13's routed database,
CPUs 0 to 6), the ECO session saw what the sign-off saw: setup -27.8 ps,
the same endpoint, and hold -36.0 ps at SS on ``upd_valid`` into
``u_update_hash.key[94]_reg`` (sign-off -35.1 ps). The reference register
picked there, ``g_filter[3].u_bank.write_word[92]_reg``, is clocked at
767.7 ps at SS, and ``key[94]_reg`` at 864.5 ps: the input's short path of
74 ps reaches D 36 ps too early.

Threshold swaps alone cannot close that: in the same trial, the setup swaps
stopped at -27.8 ps (the cells on the path were SLVT already), and the hold
swaps stopped at -24.6 ps, since every further swap broke setup. The
registers that miss hold from the update inputs also end long paths from
registers, so a delay cell ahead of their D pin broke setup (-21.0 ps on
``key[99]_reg`` in the trial).

The hold buffers on the outputs of the request's launch registers
(``bus_key``), which the bus plan held to slow the far request in run E13,
drive only the scan input of the next register of the chain on the S13
views: on run E15's tree before repair, ``bus_key[101]_reg`` reaches
``u_subtable0`` with +57.5 ps of hold, ``u_subtable3`` with +266.7 ps, and
its own chain neighbour with +3.4 ps, and the buffer that repair added
serves that neighbour alone. The request is not padded on these views.

2. Fixes
========

- Global route: the constraints are read again on the global routes before
  repair (commit d1464b8).
- Final stage, ECO session (commit c1a6e3c): the constraints are read
  again on the extraction; setup swaps to SLVT with a 3 ps margin; each
  driver of a pin over the slew limit to SLVT; hold swaps one flavour
  slower where every path through the cell keeps 3 ps of setup and its
  output nets stay within the slew limit (the partition's ECO, run S13).
- Final stage, patch (commits c1a6e3c to 9999416): where the swaps leave a
  setup, hold or slew miss, the routed top is patched on the ECO's
  extraction, with every placed cell locked:

  - the partitions' taps are padded to the latest one as routed (BUFx4,
    24 ps each at SS), since the tree stage balanced them on estimated
    wires;
  - at the launch register of each setup miss, the loads other than the
    path's own go behind a BUFx2;
  - a BUFx4 at the driver of each net over the slew or capacitance limit;
  - setup repair by sizing and Vt only (a new buffer on a routed net
    stopped repair with RSZ-0074 in the trial on E13);
  - hold repair, and then, for each endpoint that it leaves short, a delay
    cell ahead of the input pin of its short path that has the most setup
    slack through it, from BUFx2 up to HB4 while hold is short and setup
    keeps its margin, taken out again where even the BUFx2 breaks setup;
  - every signal wire is taken off and every net routed again from its
    guide.

  On E13's routed top (trial, before the router) the first version of the
  patch left setup +0.25 ps and hold -0.6 ps on one endpoint, from -27.8
  and -24.4 ps.

The run was made from run E15's clock tree (copied, since the stages up to
the tree are the same), with ``make engine-route
ENGINE_PART_DIR=build/part_s13p`` and then ``make engine-final
ENGINE_PART_DIR=build/part_s13p``, with 8 threads.

3. Tries of the final stage
===========================

=====  ========  =========================================================
Try    Commit    Outcome
=====  ========  =========================================================
E16    c1a6e3c   Swaps: setup -41.0 to -20.1 ps (the far request), hold
                 -16.5 to -8.1 ps. Patch: setup -11.7 ps after sizing,
                 hold pads to +1.0 ps, but two HB1 pads broke setup
                 (-1.1 and -6.6 ps). The patch's detailed route stopped
                 five minutes in on a pin without access point
                 (DRT-1231, ``u_update_seq.g_entry[6].same_q[18]_reg/D``),
                 on a net the patch had not touched.
E16b   0f55334   The launch register's other loads behind a buffer: setup
                 -12.5 ps after sizing, no better. Stopped.
E16c   ed7dc37   Tap pads: the first try chased the latest tap, which
                 moved, and padded all four taps by 70 ps; stopped, and
                 padded to the latest tap as routed (11f3720): the taps
                 went from 532.9, 513.2, 494.9 and 465.8 ps to 532.9,
                 536.8, 542.4 and 537.8 ps with 6 pads, and setup after
                 sizing to -1.9 ps. A search for paths after the hold
                 repair then aborted OpenSTA.
E16d   9999416   Constraints read again after the tap pads and after hold
                 repair, every signal wire taken off before the router.
                 Reading a path's points after the repairs aborted OpenSTA
                 again.
E16e   690c0fe   Hold endpoints from the timer's end report, short paths
                 traced back by pin slacks. ``with_output_to_variable``
                 caught nothing of ``report_checks``, so no endpoint was
                 padded (hold -9.4 ps after repair); stopped in the router.
E16f   6386cca   The end report through a file. Taps padded as in E16c,
                 setup -1.9 ps after sizing, 39 delay cells ahead of the
                 39 endpoints short of hold (each at +5.3 ps or more, with
                 18 ps or more of setup through it), 99 cells new or
                 resized, 234 nets changed. The detailed route of all
                 nets from their guides converged slowly: 37 markers
                 after 12 passes (E16's own route: 15 after 6, 0 after
                 8), 34 of them M3 shorts to VDD or VSS and 3 M3
                 spacing, at x = 119 to 155 um in the top's region. It
                 was left running and is not signed off
=====  ========  =========================================================

A trial of the swaps alone (record E16s: ``ENGINE_PATCH=0 make
engine-final``, CPUs 0 to 6) took the routed top to GDS with setup
-20.1 ps and hold -8.1 ps in the flow's final report, and was signed off
as a fallback (section 4).

4. Results
==========

Global routing and repair (commit d1464b8, from E15's tree) ended with no
overflow and no M6 guide in a band of the top's region, at setup -10.8 ps
and hold -16.4 ps at FF (E15: -21.8 and -3.0 ps). Detailed routing took
74 minutes and ended with 0 markers after 8 passes (E13: 11). The routed
top is ``runs/fse_engine_routed.png``.

The flow's figures at each stage:

=====================  ==========  ==========  ==========  ==========
Item                   E16 groute  E16 routed  E16s final  E16f patch
=====================  ==========  ==========  ==========  ==========
Setup WNS (ps)         -10.8       -41.0       -20.1       -1.9      
Hold WNS (ps)          -16.4       -16.5       -8.1        +5.3     
Router markers         n/a         0           0           n/a     
Cells                  44,134      44,134      44,134      44,180    
SLVT share             3.7%        3.7%        4.4%        n/a      
=====================  ==========  ==========  ==========  ==========

Setup and hold are the flow's own, on the routed top's extraction with the
constraints read on it (E16s final: after the swaps; E16f patch: after
the patch's repairs, before its router).

Sign-off of the swaps alone, E16s (``signoff run signoff/fse_engine.toml
--out build/signoff/fse_engine_e16s``, CPUs 0 to 6, commit c1a6e3c's
flow): SIGNOFF FAIL, 22 checks pass. Routing (0 markers), drc, lvs,
electrical and levels now pass; they failed only on their old pending
rows, which said they would fail. Slack and the drop remain:

=============  ============================================================
Check          Figure
=============  ============================================================
slack          setup -20.1 ps at SS (``bus_key[35]_reg`` into
               ``u_subtable3/req_in_key[35]``, 7 endpoints), the same as
               the ECO session's; hold -6.7 ps at FF (``lkp_valid`` into
               ``port_key[5]_reg/D``, 7 endpoints), the ECO session's
               -8.1 ps
ir             7.67% VDD and 8.84% VSS at one point of ``u_subtable2``'s
               supply pins, fed at the top's M9 pins on the die's edges;
               6.25% and 6.90% fed at the bumps (``--only ir``, after
               ``power.sources`` was given); see below
record         the figures moved from E13's record (hold, power, wire
               length); a run with ``--record`` renews them
=============  ============================================================

The sign-off counts each partition at the 66.77 mW of its own run now that
the partition's run is linked (E13 counted none). Its drop analysis draws
that current at one point of the partition's M6 supply pins: in
``ir/VDD.current.csv`` the current runs along ``u_subtable2``'s pin bars
at y = 67.64 and 100.04 um towards x = 598.1 um, the partition's centre,
and the worst node is that point. In the partition the current enters its
pins wherever the top's M7 straps cross them. The top's own cells in the
same analysis drop at most 0.89% (VDD, an SRAM of ``g_filter[0]``) and
1.75% (VSS, a filler at 773.0, 8.6 um); with the partition's own 0.34% and
0.36%, that is 1.22% and 2.11% against 3% (``make ir-cells``, which stands
in, self-test on a bad input included). The sign-off had been fed at the
M9 pins on the die's edges, not at the bumps that the specification gives;
its configuration now reads the bump feed points that the pdn stage writes
(``signoff/fse_engine.power.toml``), and ``make signoff`` fails if the two
differ (a changed point was seen to fail by hand).

Flat timing on E16s with S13 (``make flat-timing``): every bus meets setup
and hold at SS and FF in both modes but the request into ``u_subtable3``,
-71.3 ps at SS in func (E13: -98.2 ps); the scan into ``u_subtable0``
now meets. Clock trees (``make clock-tree``): bus skew 28.2 ps
(request, ``u_subtable0``) to 108.4 ps (result, ``u_subtable3``) at SS,
the partitions' registers 796.8 to 824.1 ps in ``u_subtable0`` and 729.8 to
757.1 ps in ``u_subtable3`` against the top's 797.0 to 825.0 ps; clock slew
at TT 78.6 ps at the top (7 pins, ``clk_pad_955846/A``) and 71.8 ps in each
partition (3 pins), against 60 ps.

E16f, with the taps padded, was still in detailed routing with 37
markers when this record was written, so neither its sign-off nor its flat
timing is here.

5. Open points
==============

- The patched final stage (E16f): its detailed route of every net from
  the guides left 37 M3 markers after 12 passes, where the first route had
  converged to 0. Its patch, on the flow's own timing, meets setup within
  1.9 ps and hold with 5 ps of margin, and balances the taps to 10 ps.
  Routing only the changed nets again, with their neighbours' wires taken
  off where a pin has no access point (DRT-1231), is the next try.
- The top's sign-off drop at a partition (``tool:``, see above).
- Bus skew across levels (28 to 108 ps against 20 ps) and clock slew at TT
  (78.6 ps at the top's clock port pad chain, 71.8 ps inside each
  partition).
- The launch registers' own spread (797.0 to 825.0 ps at SS) is already
  28 ps, over the 20 ps of bus skew, before any partition is counted.
