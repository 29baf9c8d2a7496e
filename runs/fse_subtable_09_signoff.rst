..
   --------------------------------------------------------------------------
   fse_subtable_09_signoff.rst : feed-throughs on M4 to M6, clock leaves
   --------------------------------------------------------------------------

============================================================
fse_subtable run 09: feed-throughs on M4 to M6, clock leaves
============================================================

1. Cause
========

Run S08 left five open checks. Most of its result feed-throughs ran 158 um
on M2 (46 ohm/um) and missed their budget by 51.3 ps. Its port-register
padding counted only the input registers and the result lane, while
sign-off counts 190 registers, among them the scan chains' heads and tails
and the reset synchronizer, and a chain's tail on a gated leaf led the mean
by 54.5 ps. Clock-pin slew at TT reached 126.4 ps where a leaf buffer that
also drove a dummy load of the tree builder stayed 37 um below its
registers in a channel, and where a register hung on a 336 um inner tree
net.

2. Fix
======

- The feed-through nets are flagged as clock nets for routing, so that the
  router keeps them on the clock's layers, M4 to M6.
- The port registers are found as sign-off finds them (190), and those
  that lead the mean get a pad buffer of their own.
- Leaf buffers move to their registers' centre together with their dummy
  loads, and a register on an inner tree net gets a leaf buffer.
- Channel rows are blocked 2 um beyond each band.
- The abstract writes the mean clock latency of each corner (226.4 ps at
  the slow corner), which the top balances its trunk on.

The run was made at commit 1a3ea6c up to global routing. Its detailed
route was redone from the global-route checkpoint at commit d77e9f3, with
no reroute rounds: the first try's round took the router's 29 markers to
51 in 25 minutes. ECO, final stage and views followed with
``make subtable-abstract`` on eight threads.

3. Results
==========

=====================  ==========  ==========  ==========
Item                   S08 final   S09 route   S09 final
=====================  ==========  ==========  ==========
Setup WNS (ps)         -51.3       38.4        -25.9
Setup TNS (ps)         -376.0      0.0         -249.4
Hold WNS (ps)          +8.3        -26.9       +23.0
Router markers         10          29          29
Standard cells         11,786      12,450      12,450
Utilization            55.3%       55.5%       55.5%
SLVT share             8.3%        4.7%        5.8%
=====================  ==========  ==========  ==========

The route column is the flow's estimate at the end of the route stage,
the final column its own extraction after the threshold ECO.
The worst feed-through now runs on M4 and still takes 160 ps::

    570.00  857.01 v input external delay
     21.54  892.24 v feed_in_293554/Y (BUFx12f_ASAP7_75t_SL)
    160.08 1052.31 v feed_out_293555/Y (BUFx4_ASAP7_75t_SL)
                -25.89   slack (VIOLATED)

``signoff run signoff/fse_subtable.toml --record``, whole, gave SIGNOFF
FAIL on one stale pending row (record), which is removed; the figures
went to ``runs/signoff.csv``. 22 checks pass, clock-pin slew at TT among
the clock items. Open:

=============  ============================================================
Check          Figure
=============  ============================================================
routing        29 markers, all at the SRAM pin edges in the channels inside
               the middle M6 band; 10 shorts, most to VDD or VSS
lvs            3 shorts from those markers
slack          output -25.9 ps at SS on the result feed-throughs (9
               endpoints), -1.1 ps at TT; setup -3.4 ps on
               ``req_in_flow[0]``
clocks         port-register skew 42.8 ps at TT and 43.2 ps at FF against
               42 ps, one register 43 ps after the mean; SS passes
electrical     slew 449 ps at SS against 320 ps on 29 pins
=============  ============================================================

The channels hold no cells inside the middle band or within 2 um of it,
against 106 cells below it in S08, so the SRAM pins' nets cross the band
to reach their logic, and the markers rose from 10 to 29. The layout
picture, ``fse_subtable_routed.png``, is of this run.

4. Open points
==============

- A repeater halfway along each feed-through.
- Slew and capacitance margins in the repair on global routes.
- No blockage beyond the bands.
- Port registers that trail the mean.
