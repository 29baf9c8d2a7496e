..
   --------------------------------------------------------------------------
   fse_engine_12_route.rst : clock gates, scan hop, routed top
   --------------------------------------------------------------------------

==========================================================
fse_engine run 12: stronger clock gates, scan hop untimed
==========================================================

1. Cause
========

Run E11 stopped at global routing with -161.4 ps on the scan hop from
``u_subtable3`` back to a top register about 700 um away, which repair
buffered at the functional clock although scan data is captured only in
shift, and with -139 ps on the lookup and update inputs. The input budgets
count from a register under a clock gate, and the gated subtrees (ICGx1)
came out about 120 ps later on global routes than the tree stage had them.

2. Fix
======

- The clock gates become ICGx4 before the tree, as in the partition.
- With scan_en free in the flow, every scan flop's SI is checked for hold
  only. In func the sign-off holds scan_en at 0 by case analysis, so SI is
  never captured at the core clock, and shift runs at 10 ns, where the
  sign-off times the hop.
- The top's GDS is streamed again whenever the partition views' content
  changes, and ``make signoff`` builds the partition by a make of its own
  before the top reads its views.

The run was made at commit bfef8c4 with ``make engine-final
ENGINE_PART_DIR=build/part_s09`` on CPUs 7 to 14, from synthesis, on the
views of run S09. The partition's LEF was unchanged from S09 to S11 in its
pins, so the top's floorplan holds for S11, but its timing and its GDS are
those of S09.

3. Results
==========

The table gives the flow's figures at each stage against run E11's second
try.

=====================  ==========  ==========  ==========  ==========
Item                   E11 groute  E12 CTS     E12 groute  E12 repair
=====================  ==========  ==========  ==========  ==========
Setup WNS (ps)         -161.4      -8.5        -52.6       -9.4
Setup TNS (ps)         -15,982.5   -370.0      -6,027.3    -174.3
Hold WNS (ps)          +5.3        +2.2        -6.7        -1.5
Cells                  43,982      40,413      40,413      44,067
Congested edges        0           n/a         0           0
=====================  ==========  ==========  ==========  ==========

The trunk and the stations balanced as in E11: taps within 8 ps of each
other (559.9 to 569.2 ps), the reset registers 795.3 to 804.6 ps against
the partitions' registers at 791.6 to 800.9 ps, and the top's 300 port
registers at 335.2 to 353.4 ps against a target of 345.0 ps before the
trunk balance. No scan hop is among the worst paths on global routes. The
worst is the lookup input into the key register::

    lkp_valid to port_key[52]_reg/D      -9.4 ps

Detailed routing ended with 63 markers after 15 passes.
The final stage applied 634 threshold swaps and left 64 routed points on
M6 in the reserved bands (22 on run E10), all in the top's region at the
lowest band, where the router's markers are.

``signoff run signoff/fse_engine.toml --record``, whole, on the S09 views
that the top was built with: 21 checks pass, clocks (port skew and
clock-pin slew) among them. Gatesim, rtl, electrical and record pass their
items and failed only on their pending rows of run E10, which are removed.
Open:

=============  ============================================================
Check          Figure
=============  ============================================================
slack          setup -26.0 ps at SS on the scan hop from ``u_subtable3`` to
               ``result_lanes[10]_reg/SI`` in func, -23.7 ps on a register
               to ``bus_key[100]_reg``, -13.5 ps into ``u_subtable3``; hold
               -3.9 ps at FF on ``upd_valid`` (7 endpoints)
routing        63 markers, 62 in the top's region at x = 109 to 156 um,
               y = 32 to 46 um: 24 M6 shorts with the band obstruction,
               26 shorts to the supplies on M3 and M5, 13 spacing
drc            14 markers in 4 rules at the same spots
lvs            1,628 n-wells without a tap at x = 790 and 830 um, inside
               ``u_subtable3``; 2 shorts from the routing markers
levels         the partition GDS is S09's, which no sign-off of its own
               judges now (S11 is the partition's run)
=============  ============================================================

The sign-off times the setup of SI in func: the scan enable's case
analysis does not remove the SDFH's SI check. The hop from
``u_subtable3`` is therefore cut in func by a false path through its scan
outputs, with its reason beside it in the constraints. With that,
``signoff run --only sdc,exceptions,constrained,slack`` on the same
database gives setup -23.7 ps (23 endpoints, 158.8 ps in all), and the
scan hop is gone from the misses. The whole sign-off, run again with that
constraint and the pending rows of this run, gives SIGNOFF OPEN: 24 checks
pass, and slack, routing, drc, lvs and levels stay open with the figures
above. ``make ir-sum`` on S11 and E12 gives 2.23% (VDD) and 2.41% (VSS)
against 3%.

4. Flat timing and clock trees
==============================

``make flat-timing`` and ``make clock-tree`` on this top with the
partition of run S11, with both sign-offs' extraction:

=====================  ==================  ==================
Item                   E10 with S08        E12 with S11
=====================  ==================  ==================
Request, u_subtable3   -96.7 ps (SS)       -76.7 ps (SS)
Request, u_subtable0   met                 hold -15.9 ps (SS)
Scan, u_subtable0      -40.8 ps (func)     +101.0 ps (func)
Bus skew at SS         72 to 150 ps        10.1 to 81.7 ps
Clock slew, TT         216.5 ps at SS      79.1 ps top, 245.9
                                           ps partitions
=====================  ==================  ==================

The hold miss at ``u_subtable0`` follows from the partition's latency:
the trunk was balanced on S09's 226.4 ps, and S11's registers sit at
260.0 ps. The partitions' clock slew at TT is at the inputs of leaf
buffers that the tree stage moved to their registers, on long wires from
their parents (``clkbuf_leaf_10_clk_regs/A``, 245.9 ps).

5. Open points
==============

- A top built on the views of the partition run that is signed off.
- The router's markers in the top's region at the lowest M6 band.
- The far request (``doc/bus_plan.rst``, section 4).
- The n-wells of ``u_subtable3`` at x = 790 and 830 um.
