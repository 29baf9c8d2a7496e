..
   --------------------------------------------------------------------------
   fse_engine_10_route.rst : the top routed to GDS
   --------------------------------------------------------------------------

===================================
fse_engine run 10: routed to GDS
===================================

1. Cause
========

Run 09 placed and routed the top globally on the partition's routed views
and showed five causes of its misses (its record): chain 1 starting 700 um
from its source, one reset register for four partitions, ungated port
registers ahead of the mean, hold buffers on shared update-port nets, and a
drop of 6.5% in the rails of the top's region.

2. Fix
======

- RTL: the reset's second station is one register a partition (the last
  RTL change, then frozen).
- Scan: chains 0 and 1 share the two east-most segments flop by flop.
- Grid: M5 straps every 2.7 um in place of 5.4 um.
- Clock tree: the four reset registers leave the register tree and hang on
  their partition's tap behind 12 pad buffers each, so that they are
  clocked with the partition's port registers (867.6 to 876.7 ps against
  858.9 to 868.2 ps at SS). On the register tree they had spread it over
  the whole strip: 9 to 10 levels, 224 dummy loads, a mean sink wire of
  667 um; off it, 5 to 6 levels. Leaves of the top's own port registers that
  lead the mean of all registers by more than half a pad buffer get pads;
  ten did, and the port registers came to 322.5 to 352.7 ps against a mean
  of 339.8 ps before the top was padded to the partitions.
- Final stage: a threshold-voltage ECO (the search in a session of its own,
  the swaps applied to the routed database), and the M6 band check writes a
  report in place of stopping the stage.

The tree builder's ``-balance_levels`` was tried on the first tree of this
run; this OpenROAD reports it obsolete and the tree came out the same. The
run used the partition views of run S05e (copied aside; their LEF is the
one of runs S06 to S08 byte for byte), eight threads on eight cores, with
``make engine-final ENGINE_PART_DIR=...``, at commits ee26a94 (stages up to
routing) and this record's commit (final stage).

3. Results
==========

=====================  =========  =========  ==========  ==========  ==========
Item                   Placement  Clock      Global      Routed,     Routed,
                                  tree       route,      extracted   after ECO
                                             repaired
=====================  =========  =========  ==========  ==========  ==========
Setup WNS (ps)         +0.1       -8.5       -18.6       -183.0      -165.2
Setup TNS (ps)         0.0        -264.9     -687.1      -8,228.7    -6,961.8
Hold WNS (ps)          +0.2       -10.0      -4.1        -62.8       -62.8
Standard cells         36,517     40,628     40,777      40,777      40,777
Cell area (um2)        5,729.1    6,281.9    6,296.8     n/a         n/a
Utilization, region    36.5%      40.1%      40.2%       40.2%       40.2%
SLVT share             0.6%       3.2%       4.7%        4.7%        5.0%
=====================  =========  =========  ==========  ==========  ==========

The drop estimate at placement, with every top strap as a source, was
3.98% on VDD and 5.86% on VSS (7.87% and 10.0% in run 09). Global routing
ended with no overflow. Detailed routing took 1 h 58 min on eight threads
(22,608 markers after the first pass, 978 after the fourth, 46 after the
twenty-first, the last: M5 and M6 shorts in the west half). The ECO moved
124 cells to SLVT. The final stage found routed points on M6 inside the
reserved bands (22 on its first pass; listed in
``reports/reserved_bands.txt``), against the rule that the top leaves M6 in
the bands to the chip.

The flow's final report puts the worst path on the request bus, from
``bus_way[1]_reg`` through the feed-throughs of ``u_subtable0`` to
``u_subtable2`` (129.7 ps each in the S05e Liberty) into ``u_subtable3``
(-165.2 ps). In that report the trunk's repeaters load 0.9 fF each, though
their nets are routed (76 um on M4 between ``clk_trunk_2`` and
``clk_trunk_3``): the trunk nets bore the names of their own buffers, which
Verilog forbids, and the first sign-off run could not read the netlist
(``Cannot add cell \clk_trunk_1``). The final stage now renames such nets
(this record's commit), and the flow's figure above is held as suspect
until the sign-off's own extraction times the trunk.

Sign-off
--------

``signoff run signoff/fse_engine.toml``, whole, on this layout, with the
partition views copied into the top's build folder, ended in 31 minutes
with SIGNOFF FAIL: 9 checks passed, and every failure was a pending row
written before the layout existed under a check whose items pass. By check:

- lock, design, bench, coverage, mutants, sdc, constrained, exceptions:
  pass.
- size, structure, antenna, equiv, placement, grid, parasitics, corners,
  macros, power, clocks: their items pass; each failed only on a pending row
  written before the layout existed, now removed.
- crossings: 615 crossings with no entry; listed since (synchronizers,
  resets, the APB handshake's held data), and passed in a crossings-only
  run.
- slack: setup -46.5 ps at SS (``bus_way[1]`` through three feed-throughs
  into ``u_subtable3``, 77 endpoints); hold -23.0 ps at SS (``u_subtable1``
  result lane into ``result_lanes[46]``), -8.0 ps at FF; in shift, recovery
  -5.06 ns from ``rst_n`` to the reset synchronizer and -307 ps from
  ``presetn`` to ``prdata``.
- electrical: slew 324.6 ps at SS against 320 ps on 15 pins.
- gatesim: all 24 runs stop on the partition write buffer's assertion
  ``a_single_pending``, which fires from the random start.
- lvs: 222 shorts (router markers and the M6 band intrusions); 1,804 n-wells
  reach no tap at x = 790 to 830 um.
- ir: 1.94% on VDD and 2.20% on VSS against 2.5%; with the partition's
  0.48% and 0.47% (run S08), 2.42% and 2.67% against 3% (``make ir-sum``).
- drc: 30 markers in 4 rules (M4 and M5 bends, M4 and M5 spacing).
- levels: the top was streamed with run S05e's partition GDS, which no whole
  partition run judged.
- rtl: 92 of 6,474 registers' next states differ from the RTL
  (``u_update_seq.place[1][*]``), 64 registers with no partner.

The sign-off's setup figure (-46.5 ps) is far from the flow's (-165.2 ps),
which supports the reading above that the flow's report left the trunk
unannotated. Flat timing and the clock trees across levels, on this layout
with run S08's partition, are in the bus plan: the request into
``u_subtable3`` misses by 96.7 ps, and the partitions' registers are clocked
60 to 130 ps ahead of the top's (bus skew 72 to 150 ps against 20 ps): the
trunk balanced at the tree stage on estimated wires and came out early once
routed.

4. Open points
==============

- The clock tree stage names the trunk nets apart from their buffers
  (``clk_trunk_net_N``), for the next run from the tree on.
- Routed timing fell from -18.6 ps on global routes to -183.0 ps on the
  flow's extraction, with the trunk unannotated there.
- The M6 points in the bands, the 46 router markers, hold -62.8 ps.
- The top's ``signoff run`` and flat timing, on this layout.
