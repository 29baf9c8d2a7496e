..
   --------------------------------------------------------------------------
   fse_engine_13_route.rst : band via stacks, tap master, routed top
   --------------------------------------------------------------------------

=======================================================
fse_engine run 13: M7 over the lowest band, tap master
=======================================================

1. Cause
========

Of run E12's 63 routing markers, 62 sat in the top's region at the lowest
reserved band. The global router counts the band as full on M6 but still
stacked M5 to M7 vias through it, and 23 nets kept a V5, M6 and V6 stack
on the band obstruction after detailed routing. The M5 landings of those
stacks fell on the supply straps, which gave the shorts and spacing
markers around them. The band is the only one that crosses standard-cell
rows in the top's region. A scratch global route of E12's placement found
304 M6 guides wholly inside that band.

The sign-off's well check counts as taps only the tap masters that the top
places itself. The partition taps with ``TAPCELL_ASAP7_75t_R`` and the top
used the L twin, so every well inside the partitions that holds a cell the
top also uses was taken for untapped: 407 in each copy, 1,628 in all. The
first five that the report names lie in ``u_subtable3``, but all four
copies were flagged.

2. Fix
======

- Before global routing, M7 is closed over the lowest band across the
  top's region, 1.2 um beyond its edges (not over the partitions, where M7
  must cross the bands), and the stage stops on any M6 guide wholly inside
  the band. The scratch global route then had no such guide and no
  overflow.
- The top's taps use the partition's master, ``TAPCELL_ASAP7_75t_R``, with
  the same footprint and pins.

The run was made at commit 841d301 with ``make engine-final
ENGINE_PART_DIR=build/part_s11`` on CPUs 7 to 14, from synthesis, on the
views of run S11.

3. Results
==========

The table gives the flow's figures at each stage against run E12.

=====================  ==========  ==========  ==========  ==========
Item                   E12 repair  E13 CTS     E13 repair  E13 final
=====================  ==========  ==========  ==========  ==========
Setup WNS (ps)         -9.4        -7.4        -13.1       -27.8
Setup TNS (ps)         -174.3      -17.5       -81.6       -59.2
Hold WNS (ps)          -1.5        -24.9       -28.1       -31.6
Congested edges        0           n/a         0           n/a
Router markers         63          n/a         n/a         11
=====================  ==========  ==========  ==========  ==========

Detailed routing took about 80 minutes (2 h 45 min in E12) and ended with
11 markers after 21 passes. All 11 are at 4 nets whose via stacks stand on
the obstruction in the two bands over the top's SRAMs, which the fix left
open, and the final stage found 12 routed points on M6 in the bands (64 in
E12). The threshold ECO took 225 cells to SLVT, from -39.7 to -27.8 ps.

Hold repair on global routes stopped at -29.7 ps on the update inputs::

    483.1 v input external delay     (reference g_filter[3].u_bank.write_word[114]_reg)
    526.0 v u_update_hash.key[94]_reg/D
    541.1 ^ u_update_hash.key[94]_reg/CLK
    -28.1   slack (VIOLATED)

``signoff run signoff/fse_engine.toml --record``, whole: SIGNOFF FAIL, 23
checks pass. The wells now pass. Open or failed:

=============  ============================================================
Check          Figure
=============  ============================================================
slack          setup -27.8 ps at SS (``table_ptr[0]_reg`` to
               ``bus_key[20]_reg``, 4 endpoints); hold -35.1 ps at SS,
               -31.2 ps at FF (``upd_valid`` into ``key[94]_reg``)
electrical     slew at SS on 8 pins, 325.1 ps at worst against 320 ps (no
               pending row, so it fails)
routing        11 markers at the 4 via stacks in the upper bands
drc            2 markers of M5.S.1 at one of those stacks
lvs            1 short (VSS to ``net3565`` at a routing marker)
levels         the partition GDS is S11's, which S13 has replaced
=============  ============================================================

4. Trial on the views of run S13
================================

The same flow was started on the views of run S13 (``make engine-final
ENGINE_PART_DIR=build/part_s13 ENGINE_BUILD=build/fse_engine_e14``, CPUs 0
to 6, record E14) and stopped in detailed routing, which could not end
within the session. On global routes after repair it read setup -12.4 ps
and hold +7.5 ps at FF, against -13.1 ps and -28.1 ps here: the trunk is
balanced on S13's mean latency of 270.7 ps at SS, and the update inputs no
longer miss hold. Nothing of it was signed off.

5. Trial with M7 closed over every band
=======================================

With M7 closed over all three bands of the top's region (commit 9df3362),
the flow was taken to global routing on the signed-off views of run S13
(``make engine-global-route ENGINE_PART_DIR=build/part_s13p
ENGINE_BUILD=build/fse_engine_e15``, CPUs 7 to 14, record E15). No M6
guide was left inside a band of the top's region, and no edge
overflowed. After repair it read setup -21.8 ps and hold -3.0 ps at FF,
against -12.4 ps and +7.5 ps in E14, where only the lowest band was
closed. Hold buffers still sit on 58 of the 104 ``bus_key`` registers'
outputs (74 in E13), which slow the request's launch (bus plan, section
4). It was not routed further.

6. Open points
==============

- M7 closed over every band in the top's region (committed after this run,
  not yet run).
- A top built on the partition's signed-off views to GDS, and its slew,
  setup and hold misses.
