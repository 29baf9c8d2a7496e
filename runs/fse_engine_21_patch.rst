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
