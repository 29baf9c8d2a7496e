..
   --------------------------------------------------------------------------
   fse_engine_17_patch.rst : the top's patch routed, sign-off of the patch
   --------------------------------------------------------------------------

=====================================================================
fse_engine run 17: the patch of the final stage routed and signed off
=====================================================================

1. Cause
========

The patch of run E16's final stage (try E16f: tap pads, a buffer at the
far request's launch, 39 hold delay cells, 99 cells new or resized) took
every signal wire off and routed all nets again from their guides. That
route stuck at 37 markers after 12 passes (34 M3 shorts to VDD or VSS and
3 M3 spacing markers, at x = 119 to 155 um), where the route stage's own
route of the same top had reached 0 after 8. The try before it, which took
off only the wires of the changed nets, stopped five minutes in on a pin
without access point (DRT-1231, ``u_update_seq.g_entry[6].same_q[18]_reg/D``).

2. Fix
======

Commit 0928b1f, in the final stage's patch:

- Only the nets of the new and resized cells, and those of every standard
  cell within 0.5 um of one of them (clock nets, partitions and SRAMs left
  out), lose their wires: 1,277 nets of 46,172.
- The detailed route runs in a session of its own (the same script with
  ``ENGINE_PATCH_ROUTE`` set), from ``patch_placed.odb``, since the router
  cannot be started again in a session that it stopped. Where a try stops
  on DRT-1231, the main session reads the pin from the try's log, adds the
  nets of every cell within 0.5 um of that pin's cell to
  ``patch_extra_nets.txt``, and starts the next try (at most five). The try
  that routes writes the views.

The run was made on run E16's routed top (stages up to the route copied
into ``build/fse_engine_e17``; their stamps were unchanged, so make ran only
the final stage and the stream): ``make engine-final
ENGINE_BUILD=build/fse_engine_e17 ENGINE_PART_DIR=build/part_s13p``, 8
threads on CPUs 7 to 14, the partition views of run S13.

3. Results
==========

The ECO session and the patch repeated E16f to the figure (the flow runs
exactly at a fixed thread count): 335 swaps, setup -20.1 ps and hold
-8.1 ps after them, taps padded from 532.9, 513.2, 494.9 and 465.8 ps to
532.9, 536.8, 542.4 and 537.8 ps at SS with 6 pad buffers, one launch
output split, 39 hold delay cells, 99 cells new or resized.

The patch's route:

=====  ==========================================================  ========
Try    Outcome                                                     Time
=====  ==========================================================  ========
1      1,277 nets without wires; stopped in the first pass on      6 min
       DRT-1231 at ``u_update_seq.g_entry[6].same_q[18]_reg/D``,
       the pin of run E16's first try
2      47 nets more (that pin's cell and its neighbours within     39 min
       0.5 um); 4,610 markers after the first pass, 913, 735, 21,
       5, 4, 4 and 0 after the eighth; peak memory 22.6 GB
=====  ==========================================================  ========

The flow's final report on the extraction of the patched top (constraints
read on it), against the swaps alone (E16s):

=====================  ==========  ==========
Item                   E16s final  E17 final
=====================  ==========  ==========
Setup WNS at SS (ps)   -20.1       -22.2
Setup TNS at SS (ps)   n/a         -110.3
Hold WNS at FF (ps)    -8.1        +4.7
Router markers         0           0
Reserved-band points   0           0
Cells                  44,134      44,183
SLVT share             4.4%        4.5%
=====================  ==========  ==========

The far request now meets in the top's own timing (the taps are within
10 ps), and every hold endpoint meets. Setup misses on two kinds of path:

- ``upd_valid`` into ``u_update_hash.key[2]_reg`` (-22.2 ps) and three
  more of its bits: each ends behind one of the patch's hold delay cells,
  which the patch passed with 21 to 47 ps of setup through it, and which
  took 46 ps once routed (a BUFx2 behind an AND3x1 with 82 ps of slew; the
  net ahead of them, ``place5347``, a BUFx2 with 38 loads, has 160 ps). The
  patch times its new cells on the routed top's extraction, where a new net
  has no wire and a moved pin none of its old one, so it misjudged them.
- ``u_update_seq.table_launched[10]_reg`` into ``bus_key[20]_reg``
  (-20.9 ps), already -16.2 ps in E16s: a BUFx10 (``place3018``) drives 57
  loads, and its far pins see 250 ps of slew and 83 ps of wire. The patch's
  sizing did not reach it, since it repairs only with the cells it may
  size in place.

A trial ECO session on the patched top (``build/eco2_trial``, the ECO
session of final.tcl on a copy of ``patched.odb``, not committed) took the
``upd_valid`` paths back to met with 35 cells to SLVT and kept hold at
+5.1 ps with 16 cells one flavour slower, but left ``bus_key[20]_reg`` at
-20.9 ps, whose cells were SLVT already. Threshold swaps do not close the
top; the fanout of ``place3018`` and ``place5347`` must be split by the
global-route stage's repair, and the patch's delay cells must be timed
with wires.

4. Sign-off
===========

``signoff run signoff/fse_engine.toml --out build/signoff/fse_engine_e17
-j 7`` (signoff 1.6d, CPUs 0 to 6, 23 minutes), on E17's final database,
GDS and synthesis netlist: SIGNOFF FAIL, 27 checks pass (routing, drc, lvs,
electrical, clocks, levels, gatesim, power among them); open on their
pending rows: slack and ir; failed: record.

=============  ============================================================
Check          Figure
=============  ============================================================
slack          setup -20.9 ps at SS, 9 of 14,638 endpoints, -114.2 ps in
               all: ``bus_key[20]_reg`` -20.9, ``u_update_hash.key[2]_reg``
               -20.8, ``key[63]_reg`` -13.9,
               ``g_filter[0].u_bank.lookup_read_reg`` -13.4,
               ``key[61]_reg`` -13.0 ps; hold met at every corner (+6.1 ps
               at FF, +11.5 at TT, +17.0 at SS in func). The far request
               into ``u_subtable3`` meets
ir             6.25% VDD and 6.90% VSS at the same point of
               ``u_subtable2``'s supply pins as in E16s (the ``tool:``
               row, tried again with this version); ``make ir-cells``:
               1.22% and 2.11% against 3%, as in E16s
record         hold, power (343.15 mW against E13's 76.09 mW, since the
               partitions are now counted) and wire length moved from
               E13's record; ``--only power,slack,routing,record
               --record`` renewed them (``runs/signoff.csv``)
=============  ============================================================

Flat timing on E17 with S13 (``make flat-timing``, the sign-offs'
extraction): the request into ``u_subtable3`` misses by 3.7 ps at SS in
func (E16s: -71.3 ps); every other bus meets setup and hold at SS and FF in
both modes. Clock trees (``make clock-tree``): the partitions' registers
now arrive within 11 ps of each other (mean 807.0 to 817.9 ps at SS; E16s:
740.0 to 807.0 ps), and the bus skew is 29.2 to 47.5 ps against 20 ps
(E16s: 28.2 to 108.4 ps); the clock slew at TT is unchanged (78.6 ps at
the top on 7 pins, 71.8 ps in each partition on 3 pins). ``make ir-cells``
passes (1.22% and 2.11%); ``make ir-sum`` fails as in E16s. The figures are
in ``doc/bus_plan.rst`` and ``signoff/pending``.

The layout picture of the README is run E16's routed top
(``runs/fse_engine_routed.png``); E17 changed 99 of its cells and the
wires of 1,324 of its nets.

5. Not done
===========

- A partition trial (S14) gave each repeater that ``repair_clock_nets``
  puts on the partition's long clock wires the leaf buffers' BUFx8 (the
  clock-tree check reads 71.8 ps of slew at TT at the loads of a BUFx4f
  repeater). Its route stage stopped in the clock balance on global routes:
  ``estimate_parasitics`` after a gate's delay buffer failed with
  GRT-0232 and then EST-0104, where S13 had passed. The change was taken
  out again; the partition stays at S13.
- The next try of the final stage: the halo only around pins that stop the
  router (1,277 nets were taken off, of which most did not need it), the
  patch's delay cells timed with estimated wires, and the high-fanout
  nets of both setup paths above split in the global-route stage.
