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

3. Detailed route
=================

``make engine-final`` from E30c's global-route database started at 21:46
UTC, 14 threads on CPUs 1 to 14. The first detailed iterations left
29,958, 9,873 and 9,459 violations (E26: 22,381, 7,392 and 6,558), at 10 to
15 min an iteration, in up to 23 GB.

4. Not done
===========

E30c has no routed database yet, and so no final stage, sign-off, flat
timing, clock-tree, scan flush, four-state reset check on the final netlist,
bus-segment or lane check on the netlists. Its placed database passes the
top's floorplan and scan check (``make check-floorplan-engine`` on
``placed.odb``): 6,483 scan flops with the four reset synchronizer flops left
out, 8 chains (920, 919, 920, 919, 920, 920, 920 and 45 flops), channels of
10.37 um, the seven bands clear. The four-state reset check
passed on the synthesized netlist of commit b22700c with S25's synthesized
partition (``make check-reset-engine`` on ``synth.v``).
