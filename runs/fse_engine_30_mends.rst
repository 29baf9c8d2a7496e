..
   --------------------------------------------------------------------------
   fse_engine_30_mends.rst : the top on the mended RTL and S25
   --------------------------------------------------------------------------

=====================================================================
fse_engine run 30: the top on the mended update path and APB handshake
=====================================================================

1. Purpose
==========

E30 is the top built on the RTL with the mends of the in-flight pointers,
the same-key update rate and the APB handshake across a core reset (commit
b22700c and the two timing changes after it), on the views of the
partition of record, S25. The partition is not changed.

2. Trials to global route
=========================

Each trial ran ``make engine-global-route`` in the clean clone that built
S25, 14 threads on CPUs 1 to 14 (E30a on CPUs 2 to 14 beside S25's
sign-off). The figures are setup WNS / TNS / hold WNS in ps from the flow's
own reports (SS, 5% OCV; hold at FF).

=============  ======================  ======================  ======================
Stage          E30a (b22700c)          E30b (f26172d)          E30c (ab847eb)
=============  ======================  ======================  ======================
place          0.3 / 0.0 / 0.1         0.1 / 0.0 / 0.4         0.5 / 0.0 / 0.2
cts            -8.6 / -73.8 / -9.6     -27.0 / -1,659.1        -42.4 / -3,266.5
                                       / -2.4                  / -28.6
global route   -66.9 / -5,322.3        -92.7 / -12,361.8       -75.8 / -20,968.1
               / -16.0                 / -2.5                  / -26.0
after repair   -20.7 / -47.0 / -2.1    -42.8 / -845.4 / -9.9   -2.5 / -2.5 / -15.5
cells placed   37,137                  36,544                  42,245
cells repaired 41,428                  40,869                  46,936
=============  ======================  ======================  ======================

E30a's worst path after repair was new with the mend: ``table_ptr[1]_reg``
through the ordered offer, whose per-entry served flags added a 12:1 select,
and the bus entry select into ``bus_key[47]_reg`` (-20.7 ps). Commit
f26172d replaced the served flags by one caught-up register a pointer,
which left the path in E30b at -42.8 ps (``table_ptr[0]_reg`` to
``bus_key[5]_reg``): the offer logic itself drove the select of every 12:1
entry mux of the request's key, bucket, state and flow, through a 65-load
buffer 68 ps of wire from its far pin. Commit ab847eb selects each field at
the three candidate entries from the registered pointers and the early
entry's priority, and lets the offers choose among the three last. The
function is unchanged, and the bench passes. It costs about 5,700 cells
(42,245 placed against 36,544), and E30c's repair on global routes left
setup at -2.5 ps (``entry_sub[11][0]_reg`` to ``choose_count[10]_reg``,
the decision's first cycle) and hold at -15.5 ps at FF on the update
inputs (``upd_valid`` into ``new_flow``, ``u_update_hash.key``), which the
final stage repairs on the extraction with delay cells ahead of the inputs.
E30c had no congested edge before or after repair, and went on to the
detailed route.

The reports of E29 (the pre-mend RTL on S24's views) had their worst setup
in the filter bank of the east pair and hold at -24.5 ps on the same update
inputs. The same paths vary by 20 ps and more between these trials, whose
netlists differ only in the update sequencer.

3. Detailed route and final stage
=================================

``make engine-final`` from E30c's global-route database started at 21:46
UTC, 14 threads on CPUs 1 to 14. The detailed route ran 21 iterations in
2 h 10 min, at up to 39.5 GB, and left 7 violations (E26: 22,381, 7,392 and
6,558 in its first three)::

    29958 9873 9459 991 206 78 68 46 45 45 42 41 41 7 7 7 7 7 7 7 7

The final stage (to 01:36 UTC) applied 485 threshold-voltage swaps, after
which its own timing read setup -74.8 ps and hold -9.0 ps; its patch put
the partitions' clock taps at 488.3, 489.8, 492.3 and 487.1 ps (target
488.3 ps at SS) with 6 pad buffers, split 5 launch outputs and put 68
delay cells ahead of endpoints short of hold (194 cells new or resized,
2,259 nets routed again). The patch's route stopped twice on a scan enable
pin without access point (DRT-1231, ``u_update_seq.entry_key[85]_reg/SE``,
then ``u_update_seq.place[333]_reg/SE``) and routed on its third try with 1
marker left, a short on M3 between VSS and
``clknet_0_u_update_seq.g_entry[3].request_clk`` at (76.40, 25.38) um. The
final metrics: setup +0.9 ps at SS, hold +3.9 ps at FF, 47,118 cells, 6,483
scan flops, SLVT 4.4%.

4. Post-route ECO, first form (E30d)
====================================

The first sign-off of E30c's final database failed on three checks: rtl,
where synthesis had named the 144 registers of ``same_place`` (12 words of
12 bits in the RTL) as 3 words of 48 bits and 52 of them were paired with the
wrong RTL bits; routing and lvs, on the short above; and levels, since the
partition's sign-off report was older than the top's RTL. Every other check
passed (setup +0.9 ps at SS, hold +3.9 ps at FF); the drop stayed open on its
``tool:`` row.

A new top stage, ``flow/fse_engine/eco_final.tcl`` (``make
engine-eco-final``, part of ``make engine-final``), reads the final database
and gives the 144 registers their RTL names, in the database and in a copy of
the synthesized netlist, and routes again the signal nets of the last
route's shorts. On E30c its first route try stopped on
``u_update_seq.place[333]_reg/SE`` (DRT-1231) and its second, with the 32
nets of that pin and of the cells around it, ended at 0 markers (253, 136,
130, 32, 8, 5, 5 and 0 violations by iteration). The partition's sign-off was
run again on the same commit (SIGNOFF PASS, S25's figures), and
``signoff run signoff/fse_engine.toml -j 14 --record`` on the stage's
database (commit 65d13f7, 07:01 to 07:22 UTC) gave **SIGNOFF OPEN**: 28
checks pass, the drop open on its ``tool:`` row alone (5.3539% VDD, 4.9076%
VSS at u_subtable2, 598.1, 85.2 um). Setup +0.2 ps at SS
(``bus_key[78]_reg`` into ``u_subtable3/req_in_key[78]``), hold +4.3 ps at
FF, port-register skew 16.4 ps, clock slew 38.0 ps at TT, 342.9 mW, 0 DRC
markers, 6,712.9 um2 of cells.

5. Flat timing of the first form
================================

``make flat-timing`` on those sign-off outputs failed at two places::

    FAIL request  u_subtable3      -53.3     387.5  bus_key[78]_reg/QN -> u_subtable3/in_key[78]_reg/D   (slow, func)
    FAIL result   u_subtable0      622.9      -0.8  (hold at result_lanes[7]_reg/D)                          (fast, func and shift)

The top's sign-off reads the request at +0.2 ps through the partition's
Liberty views, whose arcs are given for one input edge. Flat, the top's
``place4659`` (BUFx2 in SLVT) drove the 17.1 fF into u_subtable0's pin with
a 77 ps edge, and u_subtable0's input buffer of that bit took 53.1 ps where
the same buffer takes 24.9 ps in the three partitions after it; the three
feed-throughs took 140.5 ps each against the view's 133.9 ps, and the
capture register's clock came 4.7 ps later than in the partition alone. 21
request endpoints of u_subtable3 missed, all launched by the top's
``bus_*`` registers (SDFHx1 in LVT) through one or two inverters and a
buffer. Five result lanes of u_subtable0 (7, 1, 5, 2 and 4) read -0.8 to
3.7 ps of hold flat against 5.3 to 9.8 ps on the fast view.

Timing what-ifs (``replace_cell`` in the flat session, on the sign-off's
extraction) chose the cells for an ECO: with every request launch register
as SDFHx2 in SLVT, the INVx1 and INVx2 of the two cells ahead of
u_subtable0's pins as INVx4 in SLVT and the BUFx2 and BUFx3 at the pins as
BUFx12f in SLVT, the far request read +11.4 ps at SS and the request's hold
into u_subtable0 18.6 ps at FF; SDFHx1 in SLVT gave +1.7 ps and SDFHx3 +7.6
ps, BUFx6f +6.1 ps and BUFx8 +1.3 ps, INVx6 less than INVx4 (its input
loads the register). The faster registers left 2.1 ps of hold at
``bus_key[83]_reg/SI``.

6. Post-route ECO, second form (E30e)
=====================================

Commit 016afe6 adds these changes to the ``eco_final`` stage, as its third
section, and a route try after markers. On E30c (``make engine-eco-final``
in the clean clone, 14 threads, 16:54 to 18:08 UTC)::

    eco_final: 168 request launch registers, 168 of them to SDFHx2_ASAP7_75t_SL; 225 inverters and buffers on their way to u_subtable0 resized
    eco_final: bus_key[83]_reg/SI behind HB1xp67_ASAP7_75t_R, hold 2.1 to 17.9 ps, setup 685.3 ps through it
    eco_final: result_lanes[1]_reg/D behind HB1xp67_ASAP7_75t_R, hold 6.0 to 18.5 ps, setup 502.1 ps through it
    eco_final: result_lanes[2]_reg/D behind HB1xp67_ASAP7_75t_R, hold 7.7 to 20.2 ps, setup 497.5 ps through it
    eco_final: result_lanes[4]_reg/D behind HB1xp67_ASAP7_75t_R, hold 10.3 to 22.6 ps, setup 503.4 ps through it
    eco_final: result_lanes[5]_reg/D behind HB1xp67_ASAP7_75t_R, hold 6.9 to 19.2 ps, setup 517.5 ps through it
    eco_final: result_lanes[7]_reg/D behind HB1xp67_ASAP7_75t_R, hold 5.7 to 18.1 ps, setup 518.3 ps through it
    eco_final: 399 cells new or resized
    eco_final: 267 resized cells moved; 3142 nets changed or on a cell within 0.5 um of a changed cell
    eco_final: route try 1 stopped on u_update_seq.place\[333\]_reg/SE without access point; 3174 nets for the next
    eco_final: routed on try 2 (logs/eco_final_route_2.log)

The hold figures are the flow's own, on the views and the final stage's
extraction. The second try's detailed route went 5,096, 612, 440, 56, 11,
10, 10, 1, 1, 1, 1 and 0 violations; the final stage's short went with it.
The route try after markers was not needed here, so it has not run on a
design. The legalizer could not place 154 of the wider registers while the
fill stayed in (DPL-0036 on a first attempt of the stage); the stage takes
the fill out first. An earlier attempt of this form, without the try after
markers, was stopped by hand in the twelfth iteration of the same route,
with 1 marker after the eleventh; the run above reached 0 in that twelfth
iteration.

7. Sign-off of E30e
===================

``signoff run signoff/fse_engine.toml -j 14 --record`` in the clean clone at
commit 016afe6 (18:10 to 18:31 UTC), with the partition's sign-off report of
S25's layout from the same day: **SIGNOFF OPEN**, 28 checks pass, the drop
open on its ``tool:`` row alone (5.3539% VDD, 4.9076% VSS at u_subtable2,
598.1, 85.2 um, the same as the first form).

=========================  ==========================  ==========================  ==================
Figure                     E30d, first form (65d13f7)  E30e, second form (016afe6)  E27 (S20's views)
=========================  ==========================  ==========================  ==================
setup at SS                +0.2 ps                     +3.0 ps                     +5.2 ps
hold at FF                 +4.3 ps                     +2.3 ps                     +4.5 ps
port-register skew (SS)    16.4 ps                     16.2 ps                     14.4 ps
clock slew at TT           38.0 ps                     38.1 ps                     38.3 ps
power (TT, workload)       342.9 mW                    343.2 mW                    342.0 mW
cell area                  6,712.9 um2                 6,734.2 um2                 6,140.7 um2
DRC and routing markers    0                           0                           0
=========================  ==========================  ==========================  ==================

The second form's worst setup path is
``g_filter[2].u_bank.g_ram[1].u_ram.u_ram/rd_out[110]`` into
``g_filter[2].u_bank.write_word[11]_reg`` (an estimate, the SRAM having a
typical view only), and its worst hold ``bus_bucket[18]_reg`` into
``u_update_seq.entry_bucket[18]_reg/SI``, whose launch register is now an
SDFHx2 in SLVT. Mutants: 28 of 30 (93.3%) and 17 of 20 of the control draw
(85%); the five survivors are those named in the README.

8. Checks across levels
=======================

On the second form's sign-off outputs and S25's, in the clean clone:

``make flat-timing``: **FAIL** at SS in func on three request endpoints of
u_subtable3, ``in_key[78]_reg`` -19.3 ps, ``in_key[73]_reg`` -1.5 ps and
``in_key[67]_reg`` -0.7 ps (from 21 endpoints and -53.3 ps); every other bus
meets at SS and FF in both modes, the result from u_subtable0 with 13.2 ps of
hold at FF (from -0.8 ps) and the request into u_subtable0 with 19.8 ps. The
what-if had given +11.4 ps on the first form's wires. On the routed second
form the bit's path reads: register 66.4 ps (SDFHx2 in SLVT), INVx4 19.3 ps,
``place4659`` (BUFx12f) 64.3 ps into its 17.7 fF, u_subtable0's input buffer
58.9 ps with the wire to it, then 140 ps a partition. The cells moved by the
legalizer and the routes of 3,174 nets changed the bit's wire, and the
BUFx12f's input loads the inverter more than the what-if counted. The ports
run over the partition's budgets as on E27 (own result lanes 246 to 250 ps
against 240 ps, u_subtable3's request and unused request outputs).

``make clock-tree``: **FAIL** on bus skew alone, 36.8 ps (result,
u_subtable2) to 50.6 ps (request, u_subtable3) at SS against 20 ps (E27 with
S20: 24.5 to 61.8 ps); the top's request launch registers arrive at 769.4 to
799.8 ps, each partition's request capture registers within 15.4 ps.
Clock slew passes at TT.

``make scan-hop``: PASS. ``make ir-cells``: PASS (1.29% VDD, 1.57% VSS with
the partition's own drop). ``make ir-sum``: FAIL on the sign-off's point
figure (5.64% and 5.10%), as on E27.

``make bus-segments``: **FAIL** in func, on its test_mode rule: test_mode
reaches every partition's ``rst_n``. Since commit 9893040 each partition's
reset is its station ANDed with the core reset, which test_mode takes past
its synchronizer (specification, section 3.3); the rule and the bus plan's
row for test_mode predate that change. The same failure was read on the
first form. The segment tables are written.

``make checks`` with the second form's database and netlist: PASS. The
top's floorplan and scan check (6,483 scan flops, 8 chains of 920, 919, 920,
919, 920, 920, 920 and 45 flops, the seven bands clear), SLVT 5.1% (47,124
cells: RVT 3,541, LVT 41,182, SLVT 2,401), four-state reset and scan flush;
the partition's checks on S25 and the self-tests pass.

9. Not done
===========

The far request's three endpoints are not mended: a route that keeps
``bus_key[78]``'s wire short, or a launch clock a few ps earlier for the
bits to u_subtable3 (their hold into u_subtable0 is 19.8 ps at FF), would
be the next change, judged by flat timing before the sign-off. The route
try after markers has not run on a design. ``make handoff`` has not been
run on E30e. The stage repeats the final stage's incremental global route
setup and the partition patch's lock and fill steps: those files are inputs
of stages that a shared file would rebuild, so they were left as they are.
