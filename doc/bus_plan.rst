..
   --------------------------------------------------------------------------
   bus_plan.rst : top-level buses of the engine
   --------------------------------------------------------------------------

=========================
Olongapo-FSE bus plan
=========================

1. Buses
========

Every bus between the top and the partitions runs east to west through the
partitions as feed-throughs. M7 is vertical in this kit, so no bus can run
east to west over a partition, and a third of M6 is kept for the chip's
descriptor buses. Each partition passes the request bus from its west edge to
its east edge and the result lanes of the partitions east of it back to its
west edge, with buffers at its pins and repeaters inside, on pins at equal
heights on both edges so that a wire crosses each 10 um channel straight.

The buses are listed below.

=================  ======  ========================================  =============  ========  ==================
Bus                Width   Path                                      Layers         Stations  Kind
=================  ======  ========================================  =============  ========  ==================
request            168     top launch register, then through         M4 and M6      0         feed-through
                           ``u_subtable0`` to ``u_subtable2`` to
                           the input register of each partition
result lanes       4 x 31  each partition's result register,         M4 and M6      0         feed-through
                           westward through the nearer partitions
                           to the top's capture register
core clock         1       ``clk`` pin, trunk along the south        M5 and M6      n/a       channel
                           channel, one tap per partition clock pin
partition reset    4 x 1   two registers in the top, the second      M2 to M4       2         channel
                           one for each partition, then the south
                           channel to each partition's pin
scan enable        1       ``scan_en`` pin, south channel            M2 to M4       0         channel
scan chains 0, 1   2       ``scan_in`` pins through the four         M2 to M4       0         channel
                           partitions west to east, then the top's
                           own segments to ``scan_out``
=================  ======  ========================================  =============  ========  ==================

A subtable consumes bucket and target lane 0 and shifts lanes 1 to 3 down by
one, so the request narrows from 168 bits at ``u_subtable0`` to 159 bits at
each partition's east edge. The east inputs of ``u_subtable3``'s result
lanes are tied low by cells in the 4 um strip east of it.

2. Budgets
==========

Every bus segment is a single-cycle path. The longest, from the top's launch
register to the input register of ``u_subtable3``, is about 560 um. Its
budget at the partition's ports, and the bound on each feed-through, are
derived in the specification, section 8. No station is planned. If flat
timing needs one, it goes in the channel between ``u_subtable1`` and
``u_subtable2`` for the far pair, the near lanes are delayed in the top to
match, and the latency becomes 13 cycles.

3. Measured
===========

Flat timing of the top of run E13 with the partition of run S13 (both
final netlists, each level's sign-off extraction, ``read_spef -path`` for
each partition copy), by ``make flat-timing``. The top of E13 was built on
the partition views of run S11, whose LEF has the same pins, and its trunk
was balanced on S11's mean latency (260.0 ps at SS, 269.9 ps in S13).
Slack in ps in func, worst over the bus's bits. No bus pin is over its
slew, capacitance or fanout limit.

=========  ============  ==========  =========  ==========  =========
Bus        Position      Setup, SS   Hold, SS   Setup, FF   Hold, FF
=========  ============  ==========  =========  ==========  =========
request    u_subtable0   335.8       30.2       556.2       17.1
request    u_subtable1   193.4       166.2      460.1       100.7
request    u_subtable2   51.1        292.8      358.8       174.5
request    u_subtable3   -98.2       418.5      251.1       251.3
result     u_subtable0   405.6       81.5       613.3       19.6
result     u_subtable1   404.8       79.1       576.8       43.1
result     u_subtable2   286.3       178.4      487.0       113.4
result     u_subtable3   174.3       250.0      395.5       176.7
reset      u_subtable0   353.2       84.7       508.4       52.6
reset      u_subtable3   352.7       85.1       508.1       52.9
scan       u_subtable0   -19.7       105.4      178.8       50.8
scan       u_subtable1   364.8       207.0      580.0       98.0
=========  ============  ==========  =========  ==========  =========

The request arrives at each partition's input register 298.0, 461.3,
608.8 and 763.8 ps after the mean clock at SS, so each partition and its
channel take 148 to 163 ps, against the 662 ps that the far position
allows. The result lanes leave their partitions 231.1 to 233.5 ps after
the mean against 230 ps and are met at the top. The request's hold at
``u_subtable0`` now meets (-15.9 ps on E12 with S11). In shift every bus
meets setup by more than 4.5 ns. The scan input into ``u_subtable0``
misses by 19.7 ps in func (+101.0 ps on E12 with S11), where the scan
enable is held at 0 and SI carries no data, but the sign-off still times it.

The bus skew at SS between launch and capture registers is 31.8 to
109.3 ps (10.1 to 81.7 ps on E12 with S11), against the 20 ps of the
specification. The top's request registers arrive at 794 to 823 ps and the
partitions' registers at 799 to 826 ps in ``u_subtable0`` and 726 to 753 ps
in ``u_subtable3``, so the far partitions capture the request before the
top launched it, and the skew grows along the strip.

``make ir-sum`` on S13 and E13 gives 2.19% (VDD) and 2.44% (VSS) of
static drop against 3%.

4. Stations or feed-throughs
============================

The feed-throughs are repeated on M4 to M6: a BUFx12f driver beside the
input pin and a repeater halfway, for the request and the result lanes
alike (run S13). Each partition and its channel take 148 to 163 ps of the
request, about the 160 ps that the budgets allow them, and moving the
drivers to their pins, which took 21 ps from the result lanes on global
routes, did not shorten the request's crossing (150 to 166 ps in S11).

The far request misses by 98.2 ps at SS. Most of it is the top's own
segment: the request reaches ``u_subtable0`` 298.0 ps after the mean,
against the 128 ps (120 ps launch and one 8 ps channel) that the budgets
plan for it. The worst bit in flat timing at SS::

     73.0   916.8 v bus_key[101]_reg/QN (SDFHx1_ASAP7_75t_L)
    112.4  1029.1 v hold11805/Y (HB4xp67_ASAP7_75t_R)
     65.1  1094.2 ^ _34581_/Y (INVx1_ASAP7_75t_L)      10.4 fF, 132.7 ps slew
     45.1  1139.3 ^ u_subtable0/input3267/Y (BUFx12f_ASAP7_75t_L)

A hold buffer of 112 ps and a weak inverter on the wire to the partition
make up the 170 ps over the plan. The launch registers sit at x = 124 to
170 um, beside ``u_subtable0``. The pad is one of the buffers of the
top's hold repair, which the S11 views called for.

On the S13 views the request is not padded. On run E15's tree before
repair (the same tree as run E16), ``bus_key[101]_reg`` reaches
``u_subtable0`` with +57.5 ps of hold at FF, ``u_subtable3`` with
+266.7 ps, and the next register of its scan chain with +3.4 ps; the hold
buffer that repair adds on that output drives the scan neighbour alone,
and so do the others on the ``bus_key`` outputs. What remained of the far
request in the top's own timing of run E16 (-31.3 ps at SS on the routed
top's extraction, before the ECO) came from the clock: the partitions'
clock pins, balanced by the tree stage on estimated wires, came out about
30 ps apart from one partition to the next once routed (``u_subtable0`` at
532.9 ps, ``u_subtable3`` at 465.8 ps, at SS), so that ``u_subtable3``
captured the request 67 ps early. The results from ``u_subtable3`` had
+197.8 ps of setup there. The top's final stage now pads the early taps on
the routed top's extraction (run E16, section 2).

The feed-throughs stay. Run E16 on the S13 views shows the request's
launch without hold padding. Flat timing of its swaps alone (E16s) still
misses the far request by 71.3 ps at SS, with the partitions' registers
falling along the strip (796.8 to 824.1 ps in ``u_subtable0``, 729.8 to
757.1 ps in ``u_subtable3``, against the top's launch at 797.0 to
825.0 ps), so the capture at ``u_subtable3`` comes about 67 ps early. The
patched final stage pads the early taps to the latest (E16f, still routing
when this was written). If the far request still misses once the taps are
balanced, one station in each direction goes between ``u_subtable1`` and
``u_subtable2``, with latency 13 for every subtable and the RTL, bench and
model changed to match. That has not been run. The far request stays open
in ``signoff/pending``.

