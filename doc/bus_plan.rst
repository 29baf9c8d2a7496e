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

Flat timing of the top of run E10 with the partition of run S08 (both
final netlists, each level's sign-off extraction, ``read_spef -path`` for
each partition copy; the two partition builds share one LEF), by
``make flat-timing``. Slack in ps, worst over the bus's bits; the slew,
capacitance and fanout columns count the bus's pins over their limits.

=========  ============  ==========  =========  ==========  =========  =====
Bus        Position      Setup, SS   Hold, SS   Setup, FF   Hold, FF   Over
=========  ============  ==========  =========  ==========  =========  =====
request    u_subtable0   327.1       70.0       531.8       30.7       0
request    u_subtable1   222.4       192.1      439.5       108.2      0
request    u_subtable2   77.5        295.1      323.2       168.4      0
request    u_subtable3   -96.7       404.5      193.4       229.8      0
result     u_subtable0   341.2       51.2       585.3       15.7       0
result     u_subtable1   382.3       47.9       528.4       48.7       0
result     u_subtable2   224.9       131.4      368.2       116.6      0
result     u_subtable3   147.4       207.8      284.8       188.9      0
reset      u_subtable0   274.3       199.7      459.1       103.7      0
reset      u_subtable3   274.6       199.7      459.0       103.9      0
scan       u_subtable0   -40.8       31.3       173.5       10.5       0
scan       u_subtable1   176.1       216.2      512.3       90.6       0
=========  ============  ==========  =========  ==========  =========  =====

In the functional mode the request to the far partition misses by 96.7 ps
at SS: measured at the partition's ports, the request arrives at
``u_subtable3`` 742.4 ps after the mean clock, after three feed-throughs,
where the script's limit for that port is 662 ps. The result
lane leaves each partition 249 to 253 ps after the mean against 230 ps. The
scan input to ``u_subtable0`` misses by 40.8 ps in the functional mode,
where it is not a functional path. In the shift mode the clock gates' SE
pins are held at 1, and OpenSTA passes no rising edge through such a gate,
so the first scan flop of each partition had no clock. The script now moves
the scan enable's case onto every pin it reaches except the gates' SE pins;
with that, the scan paths meet in shift (setup 4,547.4 ps, hold 24.5 ps at
the slow corner, same data). The figures are of these runs only: the top was built on the
partition views of run S05e, whose feed-through arcs (129.7 ps) are faster
than those of S08.
