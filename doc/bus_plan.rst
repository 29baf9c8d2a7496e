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

Flat timing of the top of run E12 with the partition of run S11 (both
final netlists, each level's sign-off extraction, ``read_spef -path`` for
each partition copy), by ``make flat-timing``. The top of E12 was built on
the partition views of run S09, whose LEF has the same pins. Slack in ps,
worst over the bus's bits. No bus pin is over its slew, capacitance or
fanout limit.

=========  ============  ==========  =========  ==========  =========
Bus        Position      Setup, SS   Hold, SS   Setup, FF   Hold, FF
=========  ============  ==========  =========  ==========  =========
request    u_subtable0   381.0       -15.9      576.6       -7.8
request    u_subtable1   230.6       113.6      467.4       65.8
request    u_subtable2   81.6        240.9      349.4       134.0
request    u_subtable3   -76.7       371.0      227.3       206.9
result     u_subtable0   375.5       65.5       589.3       20.4
result     u_subtable1   367.4       127.6      549.1       73.9
result     u_subtable2   250.0       218.0      460.5       135.2
result     u_subtable3   145.6       280.3      370.9       192.1
reset      u_subtable0   421.3       76.7       n/a         n/a
reset      u_subtable3   420.5       77.3       n/a         n/a
scan       u_subtable0   101.0       26.6       n/a         n/a
scan       u_subtable1   424.7       166.2      n/a         n/a
=========  ============  ==========  =========  ==========  =========

The request arrives at each partition's input register 289.4, 452.2,
602.2 and 768.3 ps after the mean clock at SS, so each partition and its
channel take 150 to 166 ps, against the 662 ps that the far position
allows. The result lanes leave their partitions 239.5 to 241.9 ps after
the mean against 230 ps and are met at the top. The hold miss at
``u_subtable0`` comes from the partition's clock: S11's registers sit
260.0 ps after its clock pin at SS, against the 226.4 ps of S09 that the
top's trunk was balanced on. In shift every bus meets setup by more than
4.6 ns, and the scan input to ``u_subtable0`` now meets in func as well
(101.0 ps, -40.8 ps on run E10), because the flow no longer repairs scan
data pins for setup.

The bus skew at SS between launch and capture registers is 10.1 to
81.7 ps (72 to 150 ps on run E10 with S08), against the 20 ps of the
specification. The partitions' registers arrive at 779 to 829 ps and the
top's port registers at about 761 to 789 ps, so the far partitions' request
is captured up to 82 ps before the top launched it.

4. Stations or feed-throughs
============================

The feed-throughs were repeated on M4 to M6 (run S11): a BUFx12f driver at
the input side and a repeater halfway, for the request and the result
lanes alike. Even so the request into ``u_subtable3`` misses by 76.7 ps at
SS. In S11 a result lane's driver sat about 100 um from its input pin, and
the pin's 23 fF wire cost 68 ps. The flow now places each driver beside
its pin, which is not yet routed. Whether the request's drivers lost as
much has not been measured. If they did, the far request would meet with
some 100 ps to spare, and the feed-throughs stay. If the far request
still misses on the next partition run, one station in each direction goes
between ``u_subtable1`` and ``u_subtable2``, with latency 13 for every
subtable and the RTL, bench and model changed to match. The far request
stays open in ``signoff/pending`` until then.
