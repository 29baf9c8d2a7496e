..
   --------------------------------------------------------------------------
   fse_subtable_11_signoff.rst : clock balance, feed-through repeaters
   --------------------------------------------------------------------------

==============================================================
fse_subtable run 11: clock balance on global routes, repeaters
==============================================================

1. Cause
========

Run S10 missed setup by 62.7 ps on global routes. The input budgets count
from the mean clock arrival, and the clock gates (ICGx1) drive their
subtrees weakly, so the gated branches came out 18 to 72 ps later on
global routes than the placement estimate had them, against 37 ps for the
free tree. A trial global route of S10's tree measured it:

=====================================  =============  ============
Branch mean arrival at SS (ps)         placement      global route
=====================================  =============  ============
free tree, ICGx1                       273.1          310.1
gated branches, ICGx1                  267.9 to 289.7 291.9 to 356.7
gated branches, ICGx4                  248.3 to 266.3 282.7 to 314.7
=====================================  =============  ============

Run S09's result feed-throughs ran 158 um behind one driver, and the
request bits that the partition also captures had no repeater at all.

2. Fix
======

- The clock gates become ICGx4 before the tree.
- Every branch and leaf is brought up to the latest gated branch, first on
  placement estimates after the tree, then again on global routes
  (``flow/fse_subtable/clock_balance.tcl``). A gated branch is padded at
  its gate, any other early sink on its leaf net.
- Each port-to-port path through an input buffer, request bits and result
  lanes alike, has that buffer as a BUFx12f feed-through driver and a
  repeater halfway, and its wires are flagged as clock nets for routing so
  that they stay on M4 to M6. Feed-through buffers are kept from repair
  until routing.
- The routed database is written before any report.

The run was made at commit 46c6d4a with ``make subtable-abstract`` on
eight threads. Its ECO, final stage, GDS and views were made from the
first detailed route with the stage scripts of commit fa53a47 (the
feed-through buffers' keep flag cleared before the threshold swaps),
because the marker-repair round had raised the router's markers.

3. Tries
========

The run took six tries to global routing, each stopped at its cause.

=====  ==================================================  ===========================================
Try    Change                                              Outcome
=====  ==================================================  ===========================================
1      balance to the port registers' mean                 EST-0005: no global-routing estimate inside
                                                           an incremental route
2      legalizer before each incremental round             -86.0 ps, a gated register to a free one
                                                           105 ps apart
3      every branch to the latest, target afresh a round   target rose from 259 to 367 ps
4      target fixed before padding                         -316.7 ps on global routes, -44.6 ps after
                                                           repair; in_key D slew 243 ps
5      a second driver beside each captured bit's input    repair removed all but 10 of 152
6      input buffer as driver, one repeater halfway        -21.1 ps after repair
=====  ==================================================  ===========================================

4. Results
==========

The table gives the flow's figures at each stage.

=====================  ==========  ==========  ==========  ==========
Item                   CTS         groute      repair      final
=====================  ==========  ==========  ==========  ==========
Setup WNS (ps)         -12.4       -169.9      -21.1       +0.2
Setup TNS (ps)         -36.4       -3,280.9    -145.3      0.0
Hold WNS (ps)          +10.0       -35.9       +15.5       +10.1
Standard cells         10,426      10,426      11,973      11,973
Congested edges        n/a         3           3           n/a
Router markers         n/a         n/a         n/a         9
=====================  ==========  ==========  ==========  ==========

On global routes the clock balance brought the sinks from 254.2 to
345.0 ps to 297.8 to 345.0 ps with 6 buffers at gates and 65 at leaves.
After detailed routing the extraction gave -66.5 ps on a gated register
to the free ``hit_reg`` of pair 2, and the threshold ECO took 117 cells to
SLVT and ended at +0.2 ps. Mean clock latency at the port registers is
260.0 ps at SS, 197.1 ps at TT and 161.1 ps at FF.

A worst result lane on global routes, with its repeater::

    570.00  922.42 v input external delay
     67.71  990.13 v rsp_in_lanes[73] (in)
     43.59 1033.72 v wire757/Y (BUFx12f_ASAP7_75t_L)
     28.34 1062.06 v feed_mid_tap_1323994/Y (BUFx12f_ASAP7_75t_L)
     43.97 1106.03 v output3514/Y (BUFx6f_ASAP7_75t_SL)
                -14.08   slack (VIOLATED)

The driver sat about 100 um from its pin, whose 23 fF cost 68 ps. The
flow now moves each such driver beside its pin (commit after this run;
placement then gave +0.1 ps against -12.4 ps).

The marker-repair round routed the 7 nets at the 9 markers again and ended
with 18, so its database was set aside and the route stage now keeps the
round with the fewest markers.

``signoff run signoff/fse_subtable.toml --record``, whole: slack, lvs and
clocks pass, with their pending rows (written for S09) now removed. 23
checks pass. Open:

=============  ============================================================
Check          Figure
=============  ============================================================
routing        9 markers: 6 M2 spacing at the pin edges of the west SRAMs
               of pairs 0, 2 and 3, 2 M4 spacing and 1 M4 short of one net
               to the east SRAM of pair 0 and its VDD
electrical     slew at SS on 4 pins, 473 ps at worst against 320 ps
=============  ============================================================

The layout picture, ``fse_subtable_routed.png``, is of this run.

5. Open points
==============

- The last 9 markers and the 4 slew pins, by an ECO on the routed
  database.
- The drivers of the port-to-port paths beside their pins, in the next
  partition run.
- The clock-tree pins of the partition over 60 ps at TT in flat timing.
