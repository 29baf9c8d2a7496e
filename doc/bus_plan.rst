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
descriptor buses. Each partition passes the request from its west edge to
its east edge and the result lanes of the partitions east of it back to its
west edge, with a BUFx12f driver beside each input pin and a repeater
halfway, on pins at equal heights on both edges, so that a wire crosses
each 10 um channel straight. No bus has a station, and the lookup latency
is 11 cycles for every subtable.

Every net that crosses the strip is listed below. The layers are those
that carry a tenth or more of a segment's routed length on the worst bit
of run E27 with S20 (``make bus-segments``).

=================  =======  ===============================================  ==================  ========  ============
Bus                Width    Path, driver to last receiver                    Layers              Stations  Kind
=================  =======  ===============================================  ==================  ========  ============
request            168      top launch register (``bus_*_reg``), then        M4 or M6 in each    0         feed-through
                            through ``u_subtable0`` to ``u_subtable2`` to    feed-through, M3
                            the input registers (``in_*_reg``) of each       to M6 at the launch
                            partition
result lanes       4 x 31   each partition's result register                 M4 (86 to 95%),     0         feed-through
                            (``rsp_out_lanes*_reg``), west through the       channels M4 or M6
                            nearer partitions to the top's
                            ``result_lanes*_reg``
core clock         1        ``clk`` pin, tree and trunk in the south         M4 (84 to 92%)      n/a       channel
                            channel, one tap per partition clock pin
partition reset    4 x 1    ``part_rst_n[k]_reg`` beside each partition's    M2 to M5            1         channel
                            pin, ANDed with the core reset
                            (``core_rst_n``), to the partition's port
                            registers
scan enable        1        ``scan_en`` pin, south channel, a buffer tree    M2 to M4            0         channel
                            to every partition's ``scan_en``
test mode          1        ``test_mode`` pin to the top's clock gates and   not measured        0         channel
                            both reset bypasses, and from the core reset
                            bypass through each station's AND to every
                            partition's ``rst_n``
scan chains 0, 1   2        ``scan_in[0:1]`` through the four partitions     M3 to M6            0         channel
                            west to east, each hop partition to partition
                            over a channel, then the top's own segments
                            to ``scan_out``
=================  =======  ===============================================  ==================  ========  ============

A subtable consumes bucket and target lane 0 and shifts lanes 1 to 3 down by
one, so the request narrows from 168 bits at ``u_subtable0`` to 159 bits at
each partition's east edge. The east inputs of ``u_subtable3``'s result
lanes are tied low by cells in the 4 um strip east of it, and its request
outputs drive nothing. The reset's station is the register in the top that
retimes the core reset for each partition. Chains 2 to 7 stay in the top's
region.

2. Segments
===========

Each bus's worst bit at each position is split at the partition pins into
segments, listed below with routed length (um) and delay (ps) at SS and FF.
The launch runs from the launch register's clock pin to the first partition
pin, and the capture from the last pin to the capturing register's data
pin. A wire that crosses a pin is timed in the top's segment beside it, so a
feed-through's delay is pin to pin inside the partition. Figures are from
``make bus-segments`` on run E27 with S20, both levels' sign-off netlists and
extraction, in func (scan chains in shift).

==========  ============  ==========================================  ========  =======  =======
Bus         Position      Segment                                     Length    SS       FF
==========  ============  ==========================================  ========  =======  =======
request     u_subtable0   launch, ``bus_way[0]_reg``                  108.2     189.9    99.3
request     u_subtable0   capture                                     80.5      96.2     64.0
request     u_subtable3   launch, ``bus_key[3]_reg``                  46.3      135.6    74.9
request     u_subtable3   feed-through ``u_subtable0``                165.5     155.2    113.6
request     u_subtable3   channel                                     10.4      1.2      1.4
request     u_subtable3   feed-through ``u_subtable1``                165.5     140.7    105.7
request     u_subtable3   feed-through ``u_subtable2``                165.5     140.7    105.7
request     u_subtable3   capture                                     163.7     84.5     65.2
request     u_subtable3   whole path                                  737.7     660.4    469.3
result      u_subtable0   launch, ``rsp_out_lanes[24]_reg``           49.0      198.6    96.8
result      u_subtable0   capture                                     11.4      118.7    53.7
result      u_subtable3   launch                                      49.0      201.7    94.9
result      u_subtable3   feed-through ``u_subtable2``                169.0     148.8    91.1
result      u_subtable3   feed-through ``u_subtable1``                166.8     136.9    99.0
result      u_subtable3   feed-through ``u_subtable0``                185.7     121.1    99.3
result      u_subtable3   channel, each                               10.4      1.2      1.3
result      u_subtable3   whole path                                  617.0     613.8    389.1
reset       each          launch, ``part_rst_n[k]_reg``               3.4       73.5     39.1
reset       each          capture                                     303.9     332.2    203.0
clock       u_subtable0   ``clk`` to the partition pin                410.4     533.4    316.3
clock       u_subtable3   ``clk`` to the partition pin                838.5     534.0    336.9
scan        u_subtable0   ``scan_in[1]`` to the partition pin         34.7      145.1    67.2
scan        u_subtable1   partition to partition, channel             38.3      2.2      2.2
scan_en     u_subtable0   ``scan_en`` pin to the partition pin        960.5     1,465.2  909.9
scan_en     u_subtable3   ``scan_en`` pin to the partition pin        1,380.1   1,921.4  1,238.1
==========  ============  ==========================================  ========  =======  =======

A length is the routed length of every net on the segment, so a net with
other loads counts its branches too (the clock's tree and ``scan_en``'s
buffer tree most of all). The clock's delay counts from the ``clk`` edge
and includes the pin's driving cell. ``scan_en`` and ``test_mode`` are
static in both modes and are not timed. ``test_mode`` reaches a partition
only at its ``rst_n``, through the core reset bypass and the station's AND
(specification section 3.3). ``make bus-segments`` cuts its fanout at the
bypass and fails where it reaches a partition pin ahead of the cut, where
the bypass reaches any partition pin but ``rst_n``, or where a partition's
``rst_n`` has any source but the synchronizer, ``rst_n``, ``test_mode`` and
its own station.

3. Flat timing
==============

The slack of each bus at each partition position is listed below, from
``make flat-timing`` on run E27 with S20 (both final netlists, each level's
sign-off extraction, ``read_spef -path`` for each partition copy), in the
mode that carries data on it (scan chains in shift). Slack is in ps, the
worst over the bus's bits. No pin on any bus is over its slew,
capacitance or fanout limit at either corner, and every bus meets in both
modes.

=========  ============  ==========  =========  ==========  =========
Bus        Position      Setup, SS   Hold, SS   Setup, FF   Hold, FF
=========  ============  ==========  =========  ==========  =========
request    u_subtable0   388.2       62.9       567.7       30.0
request    u_subtable1   270.7       170.4      475.0       93.8
request    u_subtable2   148.3       261.8      374.8       148.4
request    u_subtable3   2.8         357.7      271.1       204.7
result     u_subtable0   405.4       36.7       617.1       5.5
result     u_subtable1   375.3       117.8      560.4       65.3
result     u_subtable2   234.8       236.6      458.6       149.0
result     u_subtable3   113.1       329.0      362.6       221.9
reset      u_subtable0   346.7       142.2      535.6       85.4
reset      u_subtable3   347.0       141.9      535.7       85.4
scan       u_subtable0   4,611.2     62.6       4,773.6     28.2
scan       u_subtable1   9,560.4     127.1      9,762.3     58.5
scan       u_subtable3   9,570.4     150.9      9,768.7     71.0
=========  ============  ==========  =========  ==========  =========

The far request meets by 2.8 ps at SS (E21 with S14b: -21.8 ps). The
result lane from ``u_subtable0`` holds by 5.5 ps at FF, the thinnest hold
margin of any bus.

4. Clocks at both ends
======================

The clock arrival at SS of the registers at both ends of each bus is listed
below from ``make clock-tree`` on E27 with S20. The plan holds them within
20 ps of each other, and no bus meets it.

=========  ============  ==================  ==================  ========
Bus        Position      Launch, ps          Capture, ps         Skew, ps
=========  ============  ==================  ==================  ========
request    u_subtable0   767.5 to 807.1      745.6 to 781.0      61.5
request    u_subtable3   767.5 to 807.1      745.3 to 780.7      61.8
result     u_subtable0   768.1 to 773.1      795.9 to 804.1      36.1
result     u_subtable2   772.9 to 777.9      795.8 to 797.5      24.5
=========  ============  ==================  ==================  ========

The top's request launch registers fall into two groups of leaves, 767 to
784 ps and 796 to 807 ps. Each partition's request capture registers lie
on nine leaves between 745.6 and 781.0 ps, most of them earlier than the
partition's mean (772.0 ps in ``u_subtable0``). The result lanes leave the
partitions 24 to 36 ps before the top's result registers capture them. A
window of their own for the port registers on each level, and the two
windows aligned, are needed for 20 ps. The item stays open in
``signoff/pending`` (``clock_tree``).

5. Stations or feed-throughs
============================

The feed-throughs stay, and no station is added. Each partition takes 121
to 155 ps of a bus at SS over 161 to 186 um of mostly M4 or M6, within the
160 ps (request) and 170 ps (result) that the port budgets allow a
feed-through, and each channel adds 1 to 2 ps. The far request arrives
after 660.4 ps of path and meets by 2.8 ps, so a station would buy a cycle
that is not needed, at the cost of a 12th latency cycle for every
subtable and of the RTL, bench and model with it. The request's top launch
is the long segment: 135.6 to 189.9 ps to the first partition pin, against
the 128 ps (120 ps launch and one 8 ps channel) that the budgets plan.

The flat arrivals against the partition's signed-off port budgets are given
in the specification, section 8. The request into ``u_subtable3`` arrives
678.9 ps after that copy's mean, 46.9 ps after the 632 ps budget, and each
partition's own result lane leaves 5.4 to 10.8 ps after its 240 ps. Flat
timing meets, but the budgets do not cover the worst position, and the
rebudget is open: the partition's sign-off has +0.8 ps on its worst request path
at 632 ps, because its request capture registers are clocked before its
mean (section 4), so the new budget goes with the port registers' window.

``make ir-sum`` on S20 and E27 gives 5.63% (VDD) and 5.10% (VSS), which
carries the sign-off's point load at the partitions; ``make ir-cells``
gives 1.30% and 1.58% against 3%.
