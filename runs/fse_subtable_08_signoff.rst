..
   --------------------------------------------------------------------------
   fse_subtable_08_signoff.rst : stronger feed-throughs, hold margin, ECO
   --------------------------------------------------------------------------

==================================================
fse_subtable run 08: the partition's current views
==================================================

1. Cause
========

Run S07 was void (its ECO database lost the router's patches) and showed
three causes: the result feed-throughs' BUFx4 drove 160 um of wire and
missed their budget by 54 ps; detailed routing took up to 38 ps of hold
from scan paths between the gated and the free trees; the ECO's SLVT
registers made one scan hold 8 ps worse.

2. Fix
======

- Feed-throughs: a BUFx12f at the input pin drives the wire across the
  block, a BUFx4 stands at the output pin.
- The repair on global routes keeps 40 ps of hold margin.
- The ECO stage writes only the list of its threshold swaps (registers and
  clock gates keep their flavour), and the final stage applies it to the
  routed database as the router left it.

The run was made with ``make subtable-abstract`` on eight threads, at
commit 7880eb8 up to routing and 5e587d8 for the ECO and the final views.
These views are the ones in the partition's build folder; the top's run E10
was built on those of run S05e, whose LEF is the same byte for byte.

3. Results
==========

=====================  ==========  ==========  ==========
Item                   Detailed    ECO         Final
                       route
=====================  ==========  ==========  ==========
Setup WNS (ps)         -52.5       -51.3       -51.3
Setup TNS (ps)         -1,813.8    -376.0      -376.0
Hold WNS (ps)          +6.4        +8.3        +8.3
Standard cells         11,786      11,786      11,786
Utilization            55.3%       55.3%       55.3%
SLVT share             7.9%        8.3%        8.3%
=====================  ==========  ==========  ==========

Global routing left 4 congested edges at the SRAM edges; the router's
markers fell to 10 after 31 passes in 43 minutes. The ECO moved 51 cells to
SLVT and took the worst setup path from -86.4 ps (on the ECO's own
extraction) to -51.3 ps; what is left is the result feed-through, where
185 ps of the path is the wire itself::

    570.00  869.84 v input external delay
     13.75  883.59 v rsp_in_lanes[50] (in)
     21.28  904.86 v feed_in_723706/Y (BUFx12f_ASAP7_75t_SL)
    185.83 1090.69 v feed_out_723707/Y (BUFx6f_ASAP7_75t_SL)
      0.44 1091.14 v rsp_out_lanes[81] (out)
                -51.30   slack (VIOLATED)

``signoff run signoff/fse_subtable.toml``, whole, gave SIGNOFF OPEN: 22
checks pass (among them drc, gatesim, ir at 0.44%, equiv, crossings,
macros, grid), six are open:

=============  ============================================================
Check          Figure
=============  ============================================================
routing        10 markers at the SRAM pin edges in the M6 bands: 5 M4
               shorts, 4 M2 and 1 M4 spacing; 2 supply shorts on V4
lvs            1 short, VDD to two signal nets, from those markers
slack          output -51.3 ps at SS on the result feed-throughs; setup
               -13.8 ps on ``req_in_key[68]``; hold met at every corner
clocks         port-register skew 54.5 ps at SS against 42 ps
               (``pending_word[109]_reg`` at 223.7 ps, mean 278.2 ps);
               clock-pin slew 126.4 ps at TT against 60 ps on 26 pins
electrical     slew 381 ps at SS at the feed-throughs' far buffer, 8 pins
record         written from a passing run only
=============  ============================================================

The layout picture, ``fse_subtable_routed.png``, is of this run: the three
M6 bands carry no M6, the SRAM row stands at the north edge.

4. Open points
==============

- Feed-throughs: a repeater halfway across the block, or the wire kept to
  M4 and M6, for the 185 ps of wire.
- Port skew: the registers that lead the mean sit on leaves that also clock
  other registers or on gated trees, which the padding leaves alone.
- Clock slew: leaf nets in the pairs' channels.
- Routing: the last markers at the SRAM pin edges in the bands.
