..
   --------------------------------------------------------------------------
   fse_engine_19_route.rst : top on S14b's views, repair of every endpoint
   --------------------------------------------------------------------------

=====================================================================
fse_engine run 19: on S14b's views, global-route repair of all ends
=====================================================================

1. Causes
=========

Run E17 was built on the partition views of run S13, and S14b's views
differ from them by 0.2 ps, so the top had to be built again (levels).
Every setup miss of E17's sign-off (-20.9 ps at SS, 9 endpoints) ended at
the request's launch logic behind ``place3018``, a BUFx10 with 57 loads
(257 ps of slew and 85 ps of wire at its far pins), which the global-route
stage's ``repair_design`` left under the 320 ps limit at its 10% margin.
That stage repaired setup at the worst endpoint alone (``-repair_tns 0``)
and left 481 endpoints near -10 ps on E16, which the detailed router took
to -41.0 ps. Trial E18a repaired every endpoint with 20 ps to spare and
reached +1.4 ps, but its hold repair, at the settings' 20 ps margin with
about 4,000 endpoints inside it, had not ended after 50 minutes.

2. Changes
==========

Commit d0bd409, in the global-route stage:

- ``repair_design`` at a 40% slew margin (E18a's);
- setup repair of every violating endpoint with 20 ps to spare
  (``-repair_tns 100 -setup_margin 20``, E18a's);
- hold repair of the real misses with 5 ps to spare, in at most 60
  iterations; the final stage's ECO repairs hold on the extraction.

The tree stage is E18c's (commit d9e307f: clock wires beyond 60 um get
BUFx8 repeaters), and the final stage E18f's (commit 7c57e86). The run:
synthesis copied from E17 (same key), then ``make engine-place``,
``engine-global-route``, ``engine-route`` and ``engine-final`` with
``ENGINE_BUILD=build/fse_engine_e19 ENGINE_PART_DIR=build/part_s14b``, 8
threads on CPUs 7 to 14.

3. Results by stage
===================

=================  =======  ========  ==========  ========  ========  =======
Stage              Time     WNS ps    TNS ps      Hold ps   Overflow  Cells
=================  =======  ========  ==========  ========  ========  =======
place              9 min    0.9       0.0         0.2       n/a       36,537
cts                9 min    -4.9      -25.7       -23.5     n/a       40,495
global route       15 min   -2.9      -2.9        -3.4      0         40,931
route              78 min   n/a       n/a         n/a       n/a       40,931
final (flow)       90 min   -24.8     -25.0       3.7       n/a       41,082
=================  =======  ========  ==========  ========  ========  =======

At global route, before repair: setup -124.6 ps (TNS -21,622.4 ps) and hold
-22.3 ps. ``repair_design`` inserted 205 buffers in 107 nets (120 slew
misses at the 40% margin); the setup repair found 909 endpoints within the
20 ps margin, inserted 48 buffers, removed 10 and resized 1,168 cells
(1,123 of them to a faster threshold) and left one endpoint under 0,
``upd_valid`` into ``u_update_seq.ready_q_reg`` (-2.9 ps). The hold repair
found 232 endpoints within 5 ps and resized 23 cells; it ended at -3.4 ps
(``u_update_hash.key[94]_reg/D``) in seconds. The SLVT share rose from 2.6%
to 5.2%. E16 at the same stage: -10.8 ps, TNS -71.4 ps, hold -16.4 ps;
E18d (E18c's tree, E16's repair): -18.9 ps, TNS -1,256.6 ps, hold 0.0 ps
with 46 hold buffers in 35 minutes.

The detailed route reached 0 markers in 18 iterations (7,342 after the
first, against E16's 23,749), 78 minutes, 28.7 GB at its peak.

The final stage (flow's figures, the routed top's own extraction):

=====================================  ============================================
Step                                   Outcome
=====================================  ============================================
Routed top, before any change          setup -50.8 ps, TNS -396.9 ps; hold -10.3 ps
Threshold swaps (173)                  setup -39.1 ps, TNS -169.0 ps; hold -2.5 ps;
                                       the misses are the far request
                                       (``bus_key[35]_reg`` into ``u_subtable3``)
Taps padded (6 pad buffers)            u_subtable0 to 3 from 483.2, 463.6, 445.4,
                                       416.3 ps to 483.2, 487.3, 492.9, 488.3 ps
Patch                                  1 launch output split, 38 delay cells ahead
                                       of 39 endpoints short of hold; 151 cells
                                       new or resized, 2,202 nets routed again
Patch route                            try 1 to 3 stopped on DRT-1231
                                       (``u_update_seq.entry_bucket[382]_reg/SE``,
                                       ``g_entry[11].same_q[15]_reg/SE``,
                                       ``entry_flow[116]_reg/D``); try 4, with 74
                                       nets more, routed to 0 markers in 9
                                       iterations (40 min)
Routed patch, before its ECO           setup -42.8 ps, TNS -359.2 ps; hold +3.0 ps
Second ECO session (62 swaps)          setup -24.8 ps, TNS -25.0 ps (2 endpoints);
                                       hold +3.7 ps
=====================================  ============================================

The worst endpoint is again ``bus_key[20]_reg`` (-24.8 ps), from
``u_update_seq.table_ptr[1]_reg``: the select behind ``place3018`` now
reaches its 43 far loads through ``wire8134``, a BUFx24 that the global-route
repair added, whose far pin sees 147.9 ps of slew and 48.5 ps of wire. The
other is ``upd_valid`` into ``u_update_hash.key[9]_reg`` (-0.2 ps).

The setup that global routing estimated (-2.9 ps after its repair) was
-50.8 ps on the routed top's extraction, so the router and the extraction
took about 48 ps from the estimate on the worst path (E16: 30 ps).

4. Sign-off
===========

``signoff run signoff/fse_engine.toml -j 12 --record`` (signoff 1.6d, CPUs
0 to 13), on E19's final views with the partition's sign-off of S14b on the
new budgets (run S15b): SIGNOFF OPEN, 27 checks pass (lock, size, design,
structure, crossings, equiv, bench, coverage, mutants, gatesim, rtl, grid,
placement, power, macros, parasitics, electrical, corners, clocks,
constrained, exceptions, sdc, routing, lvs, drc, levels, goals); open on
the pending list: slack and ir; record wrote 17 figures to
``runs/signoff.csv``.

=============================  ===================  ===================
Figure                         E17 (S13's views)    E19 (S14b's views)
=============================  ===================  ===================
Setup at SS, func (ps)         -20.9, 9 endpoints   -24.8, 1 endpoint
Hold at FF (ps)                +6.1                 +3.7
Hold at SS (ps)                n/a                  +14.5
Clock skew, top (ps)           n/a                  68.6
Port skew of the mean (ps)     n/a                  31.9 (limit 42)
Power at the workload (mW)     343.15               343.09
Signal wire (um)               350,006              346,498
Placed cells                   44,183               41,082
Drop, VDD / VSS (%)            6.25 / 6.90          6.25 / 6.90 (tool:)
=============================  ===================  ===================

The slack item: ``u_update_seq.table_ptr[1]_reg/QN`` to
``bus_key[20]_reg/D``, -24.8 ps, 1 of 14,638 endpoints. The ir items are
the ``tool:`` row of ``signoff/pending`` (the partition's whole current
drawn at one point of its pins), tried again on this run with the same
figures. ``make ir-cells`` passes (1.22% VDD, 2.11% VSS against 3%).

5. Across levels
================

``make flat-timing`` (E19 with S14b, the sign-offs' extraction) fails at SS
in func on the far request alone: -21.7 ps into ``u_subtable3`` (E17 with
S13: -3.7 ps); every other bus meets at SS and FF in both modes, and every
port budget of the specification's section 8 holds except the far
request's late arrival (674.7 ps against 662 ps). The request into
``u_subtable0`` now arrives 23.4 ps after the mean at FF, over its 20 ps
floor (16.4 ps on E17).

``make clock-tree`` fails at SS on bus skew, 37.6 to 65.8 ps (E17: 29.2 to
47.5 ps), and at TT on clock slew at 2 top pins, 74.6 ps at
``u_update_seq.g_entry[3].u_hash_gate.u_icg/CLK`` (E17: 78.6 ps on 7 pins,
the ``clk`` port's wire among them, which the tree now repeats). Every
partition pin meets 60 ps; FF passes.

The far request's launch registers are clocked 761.7 to 795.8 ps after
``clk`` at SS and ``u_subtable3``'s capture registers 753.1 to 780.4 ps, so
the capture edge now comes earlier than the launch (E17: 797.6 to 826.0 ps
and 802.6 to 830.0 ps). Their launch register ``bus_key[35]_reg`` (SDFHx1,
QN only) drives 11.1 fF itself: 144 ps of slew, 122.5 ps after its clock.

6. Causes and next steps
========================

- The worst endpoint's path was estimated 12.3 ps positive at global route
  (after repair) and -24.8 ps on the final views (flow and sign-off): both
  clock edges arrive about 45 ps earlier in the extraction (the estimate
  takes clock wires at the platform's resistance), which nearly cancels,
  while the data path from ``table_ptr[1]_reg`` to ``bus_key[20]_reg`` is
  36 ps slower extracted (774.5 against 738.7 ps from clock pin to D). Its
  largest part is ``wire8134``'s net (43 loads): its wire capacitance reads
  13.1 fF estimated and 14.8 fF extracted, but the stage from its output
  to the NAND2's output takes 58.6 ps estimated and 84.3 ps extracted
  (147.9 ps of slew at the far pin). Global routing's estimate of long
  multi-load nets is short on resistance; the global-route repair needs
  either calibrated layer resistance or a larger margin on such nets.
  A sample of the top's signal nets (every seventh net with three pins or
  more, clock nets and nets of macros left out: 1,957 nets in both
  databases) gives the wire delay from driver to latest load, at SS, on
  the global-route estimate of ``grouted.odb`` and on the extraction of
  ``final.odb`` (the flow's own, ``final.spef``):

  ==================================  =====  ==================  ============
  Extracted wire delay                Nets   Mean difference     Median ratio
  ==================================  =====  ==================  ============
  under 2 ps                          1,455  +0.01 ps            1.08
  2 to 5 ps                           192    +0.53 ps            1.24
  5 to 10 ps                          129    +1.20 ps            1.24
  10 to 20 ps                         99     +2.08 ps            1.17
  20 to 50 ps                         74     +4.77 ps            1.20
  50 ps and more                      8      +15.47 ps           1.33
  ==================================  =====  ==================  ============

  The estimate is short by about a fifth on every net with more than 2 ps
  of wire, the more so on the longest. The next run's global-route
  stage should scale the signal layers' resistance and capacitance to the
  extraction (measured layer by layer) before its repair. The sample comes
  from ``scripts/estimate_vs_extraction.tcl`` (OpenSTA, one session on each
  database), which is not part of the flow.
- The far request needs a buffer at each launch register's output, beside
  the register, and the top's tree must bring the request's launch
  registers level with the partitions' capture registers.
- Bus skew needs the spreads on both sides (34.1 ps at the top's request
  launch, 27.4 ps at each partition's capture) and the levels' offset on
  the result bus (40 to 55 ps) to shrink together.

7. Trial E20a: the calibrated estimate at global route
======================================================

E19's tree stage (``cts.odb``) was taken through global routing again with
the signal layers' resistance and capacitance (M2 to M7) scaled by 1.1
each after the platform's values, so that wire delay reads about 1.21
times the platform's estimate, by a copy of the stage's script run with the
make rule's own command (8 threads, CPUs 7 to 14; the flow is unchanged):

=============================  ==================  ==================
Figure (global route)          E19 (platform RC)   E20a (scaled RC)
=============================  ==================  ==================
Setup before repair (ps)       -124.6              -222.6
TNS before repair (ps)         -21,622.4           -44,250.6
Slew repair                    205 buffers         357 buffers
                               in 107 nets         in 190 nets
Setup repair                   909 endpoints,      1,263 endpoints,
                               48 buffers,         75 buffers,
                               1,168 resized       1,729 resized
Hold repair (5 ps, 60 iter.)   23 resized, ends    214 buffers, ends
                               at -3.4 ps          at -22.3 ps
After repair: setup (ps)       -2.9 (1 endpoint)   -16.6 (5 endpoints,
                                                   TNS -44.6)
SLVT share                     5.2%                6.4%
Overflow                       0                   0
=============================  ==================  ==================

On the calibrated estimate the repair leaves ``bus_key[20]_reg`` at
-16.6 ps and ``bus_key[16]_reg`` at -9.4 ps behind the same select, and
``upd_valid`` into ``u_update_seq.ready_q_reg`` at -14.7 ps: the global-route
repair cannot reach the request's select path once the wires read as the
extraction gives them. That path crosses 12 logic cells and 7 buffers of
3 to 43 loads from ``u_update_seq.table_ptr[1]_reg`` to the 104 bits of
``bus_key``, the sequencer's ``entry_key[bus_entry]``: the entry index is
chosen among ``table_ptr``, ``early_entry`` and ``probe_ptr`` by conditions
that read the entries at ``table_ptr``, and then steers every bit's
multiplexer over the entries.
It needs a change of structure (the index taken from a register, or its
decode duplicated for groups of bits) rather than repair. E20a was
not routed, and no flow file was changed for it.

