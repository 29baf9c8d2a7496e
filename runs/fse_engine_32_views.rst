..
   --------------------------------------------------------------------------
   fse_engine_32_views.rst : the top on S27's views, to global route
   --------------------------------------------------------------------------

=====================================================================
fse_engine run 32: the top with the partition pin uncertainty
=====================================================================

1. Run
======

``make engine-global-route`` from an empty build folder at commit 6edd84c:
the present RTL (commit ab847eb), the partition's timing views on the input
edge from S27 (``fse_subtable_27_rebuild.rst``, S26's layout built again),
and the top's constraints with the views' missing OCV as uncertainty at the
partition clock pins (17 ps setup, 16 ps hold). 14 threads on CPUs 1 to 14,
19:00 to 20:14 UTC. It is the flow that E31b (``fse_engine_31_views.rst``)
was to run, and replaces it.

2. Stages
=========

Setup WNS / TNS at SS and hold WNS at FF in ps, the flow's own reports.

==========================  ==========================  ==========================  =======
Stage                       E31a                        E32                         Cells
==========================  ==========================  ==========================  =======
place                       0.1 / 0.0 / 0.2             -0.4 / -0.4 / 0.5           42,298
cts                         -31.2 / -1,840 / -17.0      -38.4 / -7,198.2 / -16.8    46,660
global route, before repair n/a                         -108.0 / -32,056.7 / -37.6  46,660
global route, after repair  1.0 / 0.0 / -33.5           -36.3 / -1,808.8 / -24.0    47,318
==========================  ==========================  ==========================  =======

Placement and the tree read as in E31a, with more negative slack after the
tree: the 17 ps of setup uncertainty at the partition clock pins falls on
every request and result path through the partitions. The global route had
no congested edge (15.61% of the routing resource, 484,873 um of wire). Its
setup repair, read from the stage's log, took the worst path from -123.1 ps
(``bus_flow[15]_reg/D``, TNS -165,363.5 ps over 1,216 endpoints, on the
repair's own reading) to -35.8 ps (``g_filter[2].u_bank.write_word[19]_reg/D``,
the filter bank's SRAM read, 415 endpoints) and left setup unrepaired
(RSZ-0062); the hold repair then ran on 2,684 endpoints, and a last setup round ended
at -24.7 ps on its own reading. The stage's metrics: setup -36.3 ps, TNS
-1,808.8 ps, hold -24.0 ps at FF (``u_update_hash.key[0]_reg``, the update
inputs, as in E30c and E31a), 7,005.3 um2 of cells, SLVT 4.5%. E31a's
repair, on the same RTL without the uncertainty, ended at +1.0 ps.

A session on the repaired database (global-route parasitics, SS) read the
worst setup endpoints as the filter bank's ``g_filter[2].u_bank.write_word``
registers (-36.3 to -34.1 ps, the SRAM read into the write word), and the
worst request pin into ``u_subtable3`` at -7.5 ps (``req_in_key[65]``), the
next at +11.9 ps. Flat timing of E32 was not read.

Picture: ``fse_engine_32_placed.png`` (the top's region after placement).

3. Not done
===========

E32 has no detailed route, final stage,
post-route ECO or sign-off, so ``make flat-timing``, ``make clock-tree``,
``make bus-segments``, ``make checks`` and ``make handoff`` have not run on
a top on S26's or S27's views. The repair on global routes did not close with
the partition pin uncertainty: the worst paths are inside the top (the
filter bank's SRAM read, -36.3 ps), and the far request misses by 7.5 ps
in the top's own timing. E32 was not taken further.
