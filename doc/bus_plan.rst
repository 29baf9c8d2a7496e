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

Flat timing of the top of run E21 with the partition of run S14b (both
final netlists, each level's sign-off extraction, ``read_spef -path`` for
each partition copy), by ``make flat-timing``. E21 is run E19's top with a
second patch in its final stage (three of the top's buffer nets split),
and no bus figure moved by more than 1.6 ps from E19's; E19 was built and streamed on S14b's views, and its final stage
padded the partitions' taps to within 10 ps of each other on the routed
top's extraction. Slack in ps in func, worst over the bus's bits. No bus
pin is over its slew, capacitance or fanout limit.

=========  ============  ==========  =========  ==========  =========
Bus        Position      Setup, SS   Hold, SS   Setup, FF   Hold, FF
=========  ============  ==========  =========  ==========  =========
request    u_subtable0   387.5       52.5       566.0       21.9
request    u_subtable1   264.5       158.4      482.5       84.4
request    u_subtable2   126.7       253.2      387.8       140.2
request    u_subtable3   -21.8       359.7      286.5       202.6
result     u_subtable0   436.5       59.7       626.9       10.2
result     u_subtable1   407.9       81.9       574.2       48.3
result     u_subtable2   260.6       204.7      467.5       131.5
result     u_subtable3   118.9       302.2      358.2       209.2
reset      u_subtable0   353.0       84.9       507.8       52.7
reset      u_subtable3   351.8       86.0       506.9       53.5
scan       u_subtable0   59.7        66.2       212.1       31.5
scan       u_subtable1   389.7       179.2      594.5       82.0
=========  ============  ==========  =========  ==========  =========

The request arrives at each partition's input ports 268.4, 392.5, 526.3
and 674.9 ps after the mean clock at SS, against the 662 ps that the far
position allows, and the far position misses by 21.8 ps at its input
register (E19: -21.7 ps; E17: -3.7 ps; E16s: -71.3 ps). Its launch
registers (``bus_key[*]_reg``, SDFHx1 with QN only) drive their bit's wire
and two gates themselves: on E19 ``bus_key[35]_reg/QN`` left at 144 ps of
slew, 122.5 ps after its clock, before the first feed-through. The result
lanes leave their partitions 228.9 to 233.2 ps after the mean, within the
240 ps of the budget, and are met at the top. In shift every bus meets
setup by more than 4.6 ns and hold by 10.2 ps or more (at FF).

The bus skew at SS between launch and capture registers (``make
clock-tree`` on E21 with S14b) is 37.7 to 65.9 ps (E19: 37.6 to 65.8 ps;
E17 with S13: 29.2 to 47.5 ps), against the 20 ps of the specification.
The top's request launch registers alone spread 34.1 ps (761.8 to
795.9 ps) and each partition's request capture registers 27.4 ps; the
result lanes leave the partitions' registers at 733.3 to 747.3 ps and
reach the top's result registers at 786.8 to 799.2 ps, so the partitions'
registers are clocked 43 to 54 ps ahead of the top's nearest ones on that
bus. The spreads on each side and the offset between the levels must all
shrink for 20 ps.

``make ir-sum`` on S14b and E21 gives 6.59% (VDD) and 7.26% (VSS), which
carries the sign-off's point load at the partitions; ``make ir-cells``
gives 1.22% and 2.11% against 3%.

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
launch without hold padding. Flat timing of its swaps alone (E16s) missed
the far request by 71.3 ps at SS, with the partitions' registers falling
along the strip (796.8 to 824.1 ps in ``u_subtable0``, 729.8 to 757.1 ps
in ``u_subtable3``), so that ``u_subtable3`` captured about 67 ps early.
With the taps padded to the latest one as routed (run E17), the far
request misses by 3.7 ps and every other bus meets. One station in each
direction, with latency 13 for every subtable and the RTL, bench and model
changed to match, would give the far request a whole cycle, but it has not
been run: what is left is a few ps, which the top's launch (298.0 ps from the
mean to ``u_subtable0`` on E13, 330.8 ps on E17) can give back. On E19 the
launch reached ``u_subtable0`` 268.2 ps after the mean, but the far request
missed by 21.7 ps: the top's clock reached the launch registers later
relative to the partitions' (section 3), and their SDFHx1 outputs drive the
wire unbuffered. E21 is the same (-21.8 ps). A buffer at each launch register's output, placed beside
it, is the next step before a station is weighed again. The far request
stays open in ``signoff/pending``.
