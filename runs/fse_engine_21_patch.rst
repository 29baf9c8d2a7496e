..
   --------------------------------------------------------------------------
   fse_engine_21_patch.rst : the final stage's second patch on E19's top
   --------------------------------------------------------------------------

=====================================================================
fse_engine run 21: a second patch on E19's routed top
=====================================================================

1. Cause
========

Run E19's sign-off missed setup at SS on one endpoint, ``bus_key[20]_reg``
(-24.8 ps), from ``u_update_seq.table_ptr[1]_reg``. An OpenSTA session on
E19's ``final.odb`` with the sign-off's SS and FF extraction (the same
-24.79 ps) gave the path's points and the loads of its nets:

=================================  ===========================  ============
Point                              Cell, place (um)             Arrival (ps)
=================================  ===========================  ============
``place3040/Y``                    BUFx6f, (82.8, 31.9)         1,266.6
``place3019/A``                    BUFx12f, (132.0, 32.9)       1,291.4
``place3018/Y``                    BUFx10, (133.3, 39.1)        1,353.1
``wire8134/A``                     BUFx24, (141.6, 39.1)        1,362.8
``wire8134/Y``                     BUFx24                       1,397.1
``_57146_/A``                      NAND2x2, (160.8, 38.1)       1,445.5
``_57148_/Y``                      OAI21x1, (161.5, 38.9)       1,551.6
``bus_key[20]_reg/D``              SDFHx1, (133.1, 51.8)        1,601.7
=================================  ===========================  ============

``wire8134`` drives 43 loads (49.5 fF) that lie within 21 um by 10 um, at
x = 142 to 163 um. The slew at its loads runs from 22 ps at the near ones
to 163 ps at the far ones, ``_57146_/A`` among them: the wire's resistance,
not the buffer's size, gives the path 48.5 ps between the buffer's output
and its load. The ECO rounds of the final stage swap thresholds and sizes
only, and the global-route repair had sized this buffer already.

2. Fix
======

Commit 2a54a82, in the final stage (``flow/fse_engine/final.tcl``): a
second patch after the ECO round on the routed patch. On each path still
short of setup at SS (50 paths at most, one an endpoint), every net driven
by a buffer with 16 loads or more, whose load on the path comes more than
15 ps after the buffer's output, is split: each load nearer the path's
loads than the buffer goes to a clone of the buffer (same cell) placed at
those loads' centroid, whose input is the buffer's own input net. The
changed nets and the nets of the cells within 0.5 um of a clone are routed
again, in route sessions of their own as in the first patch (the same
procedures now serve both), and the routed result gets an ECO round of its
own (the ECO session's search on its extraction, then its swaps).

The run: E19's routed patch (``patched.odb``, with E19's keys and
synthesis) copied to ``build/fse_engine_e21``, and the final stage run from
it with ``ENGINE_FINAL_FROM=patched.odb`` by the make rule's own command,
8 threads on CPUs 7 to 14. That repeats E19's ECO round on the routed patch
(the same 62 swaps, setup -24.8 ps) and then adds the second patch.

3. Results
==========

================================  ==============================================
Step                              Outcome
================================  ==============================================
ECO round on E19's routed patch   62 swaps (as E19); setup -24.8 ps, 2 endpoints
Second patch                      3 nets split: ``net8133`` (``wire8134``, BUFx24,
                                  43 loads) gives 24 to a clone at (157.2, 37.1);
                                  ``net3948`` (BUFx10, 87 loads) 47 to one at
                                  (154.5, 1.8); ``net3947`` (BUFx12f, 43 loads)
                                  37 to one at (147.6, 20.8); 76 nets routed again
Route of the second patch         try 1, 0 markers after 7 iterations, 31 min
Routed second patch, before ECO   setup +5.5 ps, hold +3.2 ps (flow's extraction)
ECO round on it                   no setup swap, 13 cells slower for hold:
                                  setup +3.8 ps, hold +3.9 ps
Whole stage, with the stream      38 min
================================  ==============================================

4. Sign-off
===========

``signoff run signoff/fse_engine.toml -j 8 --record`` (signoff 1.6d, CPUs 7
to 14) on E21's views, with the partition's sign-off of S14b on the new
budgets (S15b). The first whole run failed only the slack check, on its
pending row, which no longer had anything to hold ("nothing fails under the
pending row fse_engine:slack: remove the row"); every other check passed
but ir. The row was removed and the whole run repeated
(``build/signoff/fse_engine_e21r``):

=============================  ===================  ===================
Figure                         E19                  E21
=============================  ===================  ===================
Setup at SS, func (ps)         -24.8, 1 endpoint    +6.5 (``upd_valid``
                                                    into
                                                    ``u_update_seq.ready_q_reg``)
``bus_key[20]_reg`` at SS      -24.8                +16.5
Setup at TT / FF (ps)          n/a                  +114.6 / +165.0
Hold at FF / TT / SS (ps)      +3.7 / n/a / +14.5   +3.9 / +8.2 / +15.5
Clock skew, top (ps)           68.6                 68.7
Port skew of the mean (ps)     31.9 (limit 42)      31.9
Power at the workload (mW)     343.09               343.09
Placed cells                   41,082               41,085
Signal wire (um)               346,498              346,583
Routing markers                0                    0
Drop, VDD / VSS (%)            6.25 / 6.90          6.25 / 6.90 (tool:)
=============================  ===================  ===================

5. Trial E22: clock sinks on clones of their leaf buffer
========================================================

``make clock-tree`` on E21 (as on E19) fails the specification's 60 ps of
clock slew at TT at two top pins, the clock gates
``u_update_seq.g_entry[3].u_hash_gate.u_icg/CLK`` (74.6 ps) and
``g_filter[2].u_bank.u_write_gate.u_icg/CLK`` (62.3 ps). Both hang on
``clknet_leaf_6_clk``, whose leaf buffer (BUFx8 at 61.9, 86.4 um) drives
four clock gates spread over 80 by 47 um: 89.1, 78.7, 72.9 and 69.2 ps at
SS. Commit 43f1b69 let the second patch also move each clock sink over
70 ps at SS to a clone of its driver placed beside it (the three clock
gates over it here, with E21's three data clones), and the run repeated
E21's from E19's routed patch (8 threads on CPUs 0 to 6).

The patch routed on its first try to 0 markers (150 nets), and its
extraction (the flow's) gave setup +6.0 ps at SS but hold -22.0 ps at FF,
on scan paths from the registers behind ``u_update_seq.g_entry[3]``'s clock
gate (``u_update_seq.entry_bucket[280]_reg`` into ``entry_bucket[152]_reg``,
``g_entry[3].same_q[12]_reg`` into ``g_entry[5].same_q[18]_reg``); the ECO
round found no cell to slow without breaking setup. Clock arrivals at the
pins (OpenSTA on each run's ``final.odb`` and ``final.spef``):

=================================================  ================  ================
Pin                                                E21 SS / FF (ps)  E22 SS / FF (ps)
=================================================  ================  ================
``u_update_seq.g_entry[3].u_hash_gate.u_icg/CLK``  680.0 / 403.3     646.6 / 376.4
(its slew at SS)                                   89.1              14.1
``g_filter[2].u_bank.u_write_gate.u_icg/CLK``      674.4 / 397.6     680.2 / 407.2
``u_update_seq.entry_bucket[280]_reg/CLK``         821.2 / 484.7     768.2 / 447.6
``u_update_seq.entry_bucket[152]_reg/CLK``         808.9 / 471.7     808.9 / 471.8
=================================================  ================  ================

The clone beside the clock gate takes the long wire off the gate's pin,
and with it 33 ps of the gate's clock arrival at SS (27 ps at FF); the
registers behind the gate launch 37 ps earlier at FF than before, against
capture registers that did not move. A fix of the slew at a clock pin must
keep its arrival, or be made in the tree stage, where hold repair follows.
E22 was not signed off, and commit a841b6b put the final stage back to
E21's (commit 2a54a82).

6. Trial E23a: the request's fields selected in parallel (branch)
=================================================================

The change of structure that run E19's record names for the select path
was written on the branch ``select-restructure`` (commit ae736eb, not on
main): ``fse_update_seq.sv`` reads the request's fields at ``table_ptr``
and at the other candidate entry (``early_entry`` or ``probe_ptr``) in
parallel with the decision, which then selects one of the two. Its
``make equiv-change`` proves the module equivalent to its form at 70186b7
(8,858 equivalence points, two cycles of sequential depth; a copy with the
other entry's candidates swapped fails, 159 points unproven). The branch's
top went through synthesis, floorplan, placement and the tree by ``make
engine-cts`` (6 threads, CPUs 0 to 6, S14b's views), and its tree through
global routing with E20a's scaled RC (the stage's script with the signal
layers' resistance and capacitance times 1.1 after the platform's values):

=============================  ==================  ==================
Figure                         E20a (E19's RTL)    E23a (branch)
=============================  ==================  ==================
Synthesis cells                35,891              39,450
Cells after the tree           40,495              43,095
Setup before repair (ps)       -222.6              -108.2
TNS before repair (ps)         -44,250.6           -31,828.1
After repair: setup (ps)       -16.6 (5 ends,      -7.3 (SRAM read into
                               select path)        ``g_filter[2].u_bank.write_word[2]_reg``)
After repair: TNS (ps)         -44.6               -22.7
After repair: hold (ps)        -22.3               -17.5
Cell area (um2)                6,437.5             6,660.0
SLVT share                     6.4%                4.5%
Overflow                       0                   0
=============================  ==================  ==================

The request's fields no longer appear among the five worst paths of the
clock group after repair. The change costs 3,559 cells at synthesis (two
multiplexers over the entries for each of the request's field bits).

E23b is E23a's global route taken through the route stage (the stage's
script, 8 threads on CPUs 7 to 14): 21 iterations in 2 hours 14 minutes,
25.3 GB at its peak, ending at 2 markers, M3 shorts to VSS at x = 57.4 to
57.6 um, y = 24.8 um (nets ``_28592_`` and ``net2909``). The final stage
was not run on it, so the restructured select has no figure on extracted
wires yet.
