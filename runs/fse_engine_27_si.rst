..
   --------------------------------------------------------------------------
   fse_engine_27_si.rst : the top with SI timed for setup in the flow
   --------------------------------------------------------------------------

=====================================================================
fse_engine run 27: the top on S20's views, SI timed in the flow
=====================================================================

1. Purpose
==========

Run E26 failed its sign-off on two scan inputs into the SI pins of their
chains' heads (-23.0 ps and -10.1 ps at SS in func), which the flow had cut
from setup while its hold repair padded them. Commit 84d68e1 removes that
cut, so that the flow times SI for setup as the sign-off's func mode does.
E27 is the top's whole flow at that commit on the views of partition run
S20 (signed off).

2. Run
======

``make engine-final`` in main's checkout at commit 1980513 (the flow and
constraints of 84d68e1), 14 threads on CPUs 1 to 14. The stages up to the
tree are E26's: a trial of 84d68e1 at 7 threads had written a tree
database identical to E26's byte for byte, so the place and tree stages'
keys and databases were taken over from it and the run started at global
route (15:17 UTC). Global route gave E26's figures exactly, and so did the
detailed route (0 markers after 12 iterations: 22,381, 7,392, 6,558, 701,
96, 50, 40, 39, 39, 2, 2, 0; 15:32 to 16:34 UTC).

==================  ========  ==========  ========  =======  ======
Stage               WNS ps    TNS ps      Hold ps   Cells    SLVT
==================  ========  ==========  ========  =======  ======
cts                 -8.9      -50.4       -0.3      40,388   2.4%
global route        -56.9     -7,067.9    -9.4      40,388   2.4%
after repair        7.8       0.0         -8.1      40,900   4.4%
final               3.6       0.0         4.5       40,998   4.5%
==================  ========  ==========  ========  =======  ======

The change shows first in the final stage. On the routed top's extraction
the scan input ``scan_in[3]`` reaches ``u_update_seq.place[205]_reg/SI``
through one hold buffer (``hold6079``) with +110.6 ps of setup and +2.6 ps
of hold at FF. The stage's hold pads now see that setup: the one ahead of
that SI pin is an HB1xp67 (setup 69.4 ps through it), where E26 had put a
second HB4xp67, and ``same_q[1]_reg/SI`` of entry 5 gets a BUFx2 (83.0 ps).
The other figures of the final stage are E26's: the first ECO session from
-29.8 ps to -17.8 ps (110 cells to SLVT, 225 one flavour slower for hold),
the taps padded to 503.4 ps (6 buffers), 7 delay cells ahead of endpoints
short of hold (E26: 5), 98 cells new or resized and 1,356 nets routed
again. The patch route stopped once at pin access (DRT-1231 on
``u_update_seq.entry_flow[38]_reg/SE``, as in E19 and E26) and routed on
its second try to 0 markers in 7 iterations (1,965, 480, 422, 21, 4, 4, 0).
The ECO session on the routed patch read +2.1 ps setup and +3.4 ps hold
and left +3.6 ps and +4.5 ps (11 cells to SLVT, 19 one flavour slower).
The stage ended at about 17:07 UTC. The routed picture is
``fse_engine_routed.png`` (route stage).

3. Sign-off
===========

``signoff run signoff/fse_engine.toml -j 14 --record`` (signoff 1.6d):
**SIGNOFF OPEN**, 28 checks pass, the drop's ``tool:`` row is the one open
item. The figures below are the sign-off's own.

======================  =========================  ==========================================
Item                    E27                        E26
======================  =========================  ==========================================
setup, func, SS         +5.2 ps                    -23.0 ps (``scan_in[3]`` to SI)
scan_in[3] to SI, SS    +31.4 ps                   -23.0 ps
scan_in[5] to SI, SS    +54.6 ps                   -10.1 ps
hold, FF / TT / SS      +4.5 / +8.7 / +12.8 ps     +2.8 / +8.7 / +12.8 ps
port skew, SS           14.4 ps (of 42)            met
clock slew, TT          38.3 ps (of 60)            met
power, TT, workload     342.0 mW                   n/a
drop, VDD / VSS         5.35% / 4.90% (tool)       5.35% / 4.90% (tool)
======================  =========================  ==========================================

The worst setup path is ``u_update_seq.claims_way[11]_reg`` to
``bus_key[2]_reg/D``. Hold is worst on scan paths inside the update
sequencer (``same_q[23]`` of entry 0 into entry 6's SI at FF). The
exceptions check names the one false path inside ``clk``, the func cut
through ``u_subtable3/scan_out``, as needing the project's proof:
``make scan-hop`` is that proof (every scan flop that the hop reaches has
SE at a constant 0 in func, 2 flops) and passes on E27.

The drop's ``tool:`` row was tried again: 5.35% VDD and 4.90% VSS at
``u_subtable2`` (598.1, 85.2 um), the point where the analysis draws the
partition's whole current, the same as E26.

4. Decision
===========

E27 is adopted as the top of record in place of E21, and its figures are
recorded in ``runs/signoff.csv``. It is built and streamed on S20's views
by the flow at main, so the top and the partition of record now come from
the same flow. The checks across levels on E27 with S20 are recorded in
the README and the bus plan.

Not done: no ``make signoff`` from a clean checkout has run at this flow.
The place and tree stages of E27 were taken over from the 7-thread trial
(identical databases), not run at 14 threads in this build folder.
