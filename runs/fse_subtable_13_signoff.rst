..
   --------------------------------------------------------------------------
   fse_subtable_13_signoff.rst : pin-edge keep-outs, input pads, ECO
   --------------------------------------------------------------------------

=========================================================
fse_subtable run 13: SRAM pin-edge keep-outs, input pads
=========================================================

Run S13 is the first partition run to give SIGNOFF PASS.

1. Cause
========

All 9 routing markers of run S11 sat on the first M2, M3 or M5 track
beside an SRAM's pin edge. One example, the read data bit 81 of the west
SRAM of pair 0, ran 20 um down an M3 wire at x = 18.045 um, 29 nm from the
SRAM's edge at 18.016 um, and its M2 landings came within spacing of the
SRAM's obstruction::

    NEW M3 ( 18045 104571 ) ( * 124623 )
    NEW M2 ( 18045 104571 ) ( 18117 * )

Run S12 put each feed-through driver beside its input pin, which took the
global-route setup from -21.1 to -4.0 ps, but the request bits then reached
their input registers 24.1 ps short of hold. Hold repair could not lengthen
the shared wire, whose other load is the feed-through with 27 ps of setup
slack, and the input budgets counted from a register 53 ps ahead of the
mean arrival, because the constraints had picked it before any wire was
estimated.

2. Fix
======

- Before detailed routing, M3 and M5 are kept out of a 0.15 um strip along
  every SRAM pin edge (M5 not where a supply strap runs there), so that no
  wire or via landing takes the first track.
- Each input register on a feed-through's wire gets a BUFx2 of its own
  ahead of D before global routing (128 registers), so that hold repair can
  pad it alone.
- The ECO stage reads the constraints again on the extracted wires, as the
  sign-off does, swaps to SLVT with 3 ps of setup margin, takes the drivers
  of slew misses to SLVT, and moves cells on paths within 5 ps of hold one
  flavour slower where setup keeps its margin and no slew limit breaks.
- A patch stage between the ECO and the final stage reads the ECO's
  extraction and puts a buffer beside the driver of every net still over
  its slew or capacitance limit, repairs hold on the same parasitics, and
  routes the block again with only the new and resized cells free to move.
- The feed-through drivers beside their pins (from S12) and a 60 um limit
  on clock wires after the leaf moves go into a full run for the first time.

The run was made with ``make subtable-abstract`` on eight threads, from the
floorplan, with the route stage of commit 6330016 (CPUs 0 to 6), the ECO
stage of commit 5d5cce5 and the patch stage of commit 9df3362, whose
first try below was not committed (CPUs 7 to 14).

3. Tries
========

The keep-outs took three tries before routing.

=====  ==================================================  ===========================================
Try    Change                                              Outcome
=====  ==================================================  ===========================================
1      M2, M3 and M5 strips before global routing          11 edges without a horizontal track where
                                                           an SRAM edge cuts the middle band (limit 8)
2      M3 and M5 strips before global routing              10 such edges
3      limit raised to 12                                  the clock balance's incremental route
                                                           stopped on GRT-0232 (EST-0104)
4      strips added after global routing                   routed, 0 markers
=====  ==================================================  ===========================================

The ECO stage took three tries on the routed database, each judged by a
whole sign-off.

=====  ==================================================  ===========================================
Try    ECO                                                 Sign-off slack
=====  ==================================================  ===========================================
1      setup swaps at 0 ps, budgets read before extraction setup +0.04 ps, hold -2.9 ps at SS
                                                           (``in_bucket[1]``, 2 endpoints)
2      budgets read again, hold swaps at 5 ps              setup -0.4 ps (``in_key[90]``)
3      setup margin of 3 ps                                setup +2.6 ps, hold +3.2 ps
=====  ==================================================  ===========================================

The patch stage took two tries for the one net left over its slew limit.

=====  ==================================================  ===========================================
Try    Patch                                               Sign-off
=====  ==================================================  ===========================================
1      ``repair_design`` on the extraction: the hold       343 ps, 2 ps under the old slew; 0 markers
       buffer resized to HB1xp67, judged on estimated
       wires
2      a BUFx4 beside the driver of each net over its      slew met; 0 markers; SIGNOFF PASS
       limit
=====  ==================================================  ===========================================

4. Results
==========

The table gives the flow's figures at each stage.

=====================  ==========  ==========  ==========  ==========  ==========
Item                   CTS         groute      repair      extracted   ECO
=====================  ==========  ==========  ==========  ==========  ==========
Setup WNS (ps)         -7.0        -128.3      -58.1       -80.0       +3.2
Setup TNS (ps)         -17.5       -1,673.7    -123.2      -148.5      0.0
Hold WNS (ps)          +6.1        +2.1        -5.5        -1.0        +5.1
Standard cells         10,422      10,550      11,939      11,939      11,939
Congested edges        n/a         3           3           n/a         n/a
Router markers         n/a         n/a         n/a         0           n/a
=====================  ==========  ==========  ==========  ==========  ==========

Detailed routing went from 9,182 markers to 0 in 22 passes (about 43
minutes), with the 14 keep-out strips in place, and the marker-repair round
was not needed. The ECO took 92 cells to SLVT and 7 one flavour slower.
The views of this database (``build/part_s13``, which run E14 used) give a
mean clock latency at the port registers of 270.7 ps at SS, 201.7 ps at TT
and 162.5 ps at FF.

The worst path on global routes runs through one buffer of 73 loads, whose
wire took 175 ps, into the free ``hit_reg`` of pair 2, captured 32 ps
before its launch under the write-buffer gate::

     73   69.34   24.70   46.22  664.27 v place2262/Y (BUFx24_ASAP7_75t_L)
      1    1.30   28.41  175.33  839.60 v _12176_/Y (OA211x2_ASAP7_75t_R)
                                 -58.12   slack (VIOLATED)

``signoff run signoff/fse_subtable.toml --record``, whole, on the third
ECO: SIGNOFF OPEN, 27 checks pass, among them routing (0 markers), slack
(setup +2.6 ps, hold +3.2 ps), clocks and lvs. Open was electrical: slew at
SS on the 3 pins of one net, 345 ps at worst against 320 ps, behind an
HB4xp67 hold buffer (``hold4948``, SLVT) that hold repair on global routes
had put on a long scan wire into ``_08295_/A`` and
``pending_word[59]_reg/SI``. No threshold swap reaches it.

The patch stage's second try put one BUFx4 beside ``hold4948`` and routed
the block again from its guides: 119 markers after the first pass and 0
after the sixth, in about 20 minutes. The flow read setup +3.2 ps and hold
+5.1 ps after it, as before.

``signoff run signoff/fse_subtable.toml --record``, whole, on the patched
block: **SIGNOFF PASS**, 28 checks pass, with setup +2.4 ps and hold
+4.6 ps at SS, routing and lvs clean, every port budget, port-register
skew and clock-pin slew met. The pending rows of routing and electrical
are removed. Mean clock latency at the port registers is 269.9 ps at SS,
201.1 ps at TT and 162.0 ps at FF.

The layout picture, ``fse_subtable_routed.png``, is of this run's detailed
route, before the patch's one buffer.

5. Open points
==============

- A top built and streamed on these views, and flat timing with them.
- The margins are small: 2.4 ps of setup and 4.6 ps of hold at SS.
