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

Flat timing across both levels with extracted parasitics has not run yet,
because neither level has a routed layout. The figures of this section will
come from ``make flat-timing`` on the signed-off netlists and parasitics of
both levels. An estimate on the placed top and the partition after its clock
tree, with parasitics estimated from placement and no clock tree in the top,
gave request setup slack of 656 to 1,419 ps and result setup slack of -3,420
to -5,051 ps, which shows only the missing top tree and is not a figure of
the design.
