..
   --------------------------------------------------------------------------
   fse_engine_08_route.rst : global and detailed routing of the engine top
   --------------------------------------------------------------------------

====================================
fse_engine run 08: routing
====================================

1. Cause
========

This is the first routing of the top, on the clock tree of run 07. Nets
on the clock tree and the long feed nets in the channels were so far
timed on placement estimates only.

2. Fix
======

Global routing runs on M2 to M7 with adjustments of 0.5 (M1), 0.3 (M2),
0.15 (M3), 0.1 (M4) and 0.05 (M5 to M7), and 30 congestion iterations. The
M6 bands stay obstructions from the floorplan on, so neither router enters
them. The stage stops on any congested edge. It then repairs slew, setup
(capped at 60 moves, as on the tree) and hold on the global routes,
legalizes with incremental global routing and writes ``grouted.odb``.
Detailed routing starts from there in a stage of its own, capped at 20
iterations.

3. Results
==========

Global routing needed extra iterations and then ended without overflow,
before and after the repair::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              718350        143202           19.93%             0 /  0 /  0
    M5              940205         59316            6.31%             0 /  0 /  0
    M6              597833         45503            7.61%             0 /  0 /  0
    Total          4916617        565446           11.50%             0 /  0 /  0

Timing at SS (setup) and FF (hold) on global-route parasitics compares
with the clock tree as follows.

===============================  ==========  ==========  ==========
Item                             Clock tree  Global      Global
                                             route       route,
                                                         repaired
===============================  ==========  ==========  ==========
Setup WNS (ps)                   -7.4        -49.2       -14.4
Setup TNS (ps)                   -17.1       -4,389.7    -321.7
Hold WNS (ps)                    -4.6        -7.4        -7.4
Overflow                         n/a         0           0
Standard cells                   40,250      40,250      40,392
Cell area (um2)                  6,282.4     6,282.4     6,298.0
Utilization, top's region        39.7%       39.7%       39.8%
SLVT share                       2.7%        2.7%        4.1%
===============================  ==========  ==========  ==========

The worst paths left after the repair are the update inputs into the
sequencer (``upd_valid`` to ``u_update_seq.ready_q_reg``, -14.4 ps), the
fourth filter bank's forwarding into its write word (-13.7 ps) and the
result merge into the APB statistics (-13.6 ps).

Detailed routing took 3.4 minutes for pin access and 28 minutes (16 GB)
for its first pass on four threads, which left 19,226 markers, most of
them end-of-line keep-outs and shorts on M2 and M3::

    Viol/Layer          M2     M3     M4     M5     M6
    Short             1367   2792    312    231    150
    eolKeepOut        5094    696    571     39      9
    Recheck           2382   1560    377    101     42

4. Open points
==============

The detailed route was stopped 30% into its second pass (15,280 markers there), so no routed
database was written, and fill, the final views, the GDS, extraction and
the routed timing have not run. Where the markers lie was not analysed.
The top's SRAM row meets the same two M6 bands as the partition's, where
the partition's own routing stalled at the SRAM pin edges, so its channel
rows inside the bands are a likely place to look first. The paths into and
out of the partitions are not timed, since the partition has no Liberty
yet.
