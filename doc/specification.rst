..
   --------------------------------------------------------------------------
   specification.rst : Olongapo-FSE engine specification
   --------------------------------------------------------------------------

==========================================
Olongapo-FSE flow-state engine
==========================================

1. Design
=========

The engine keeps the state of up to 8,192 IPv4 flows for one 400GbE port.
A lookup hashes its 104-bit 5-tuple, reads four counters of a counting Bloom
filter and, unless one of them is zero, probes four d-left subtables for the
flow's 3-bit state and 20-bit flow index. An update port inserts, tears down
or modifies flows, one every four cycles, while lookups run at one every two
cycles. The engine is built in ASAP7 for a core clock of 1,190.48 MHz (840 ps)
at SS, 0.63 V, 100 C.

The engine has two levels. The top, ``fse_engine``, holds the lookup input,
the hash, the filter, the bus controller, the update sequencer, the result
merge and the APB registers. The partition, ``fse_subtable``, holds one
subtable of 256 buckets by 8 ways and is placed four times as
``u_subtable0`` to ``u_subtable3``, west to east.

The main figures are given below.

=========================  ==========================================
Item                       Value
=========================  ==========================================
Lookup rate                one every 2 cycles (595 M/s)
Update rate                one every 4 cycles
Lookup latency             11 cycles, equal for every subtable
Capacity                   4 subtables x 256 buckets x 8 ways
Filter                     4 banks x 16,384 counters of 4 bits
SRAMs                      8 in the top, 8 in each partition (40)
=========================  ==========================================

2. Function
===========

2.1 Keys and hashes
-------------------

A key is the 104-bit 5-tuple as presented on ``lkp_key`` or ``upd_key``. The
engine computes 88 H3 hash bits from it. Hash bit r is the parity of the key
bits selected by mask r::

    mask(r) = (splitmix64(2r + 1) << 64 | splitmix64(2r)) mod 2^104

where ``splitmix64(x)`` is the usual 64-bit finalizer applied to
``x + 0x9E3779B97F4A7C15`` (shifts 30, 27, 31; multipliers
``0xBF58476D1CE4E5B9`` and ``0x94D049BB133111EB``). Bits 0 to 55 form the four
14-bit filter indices (index b is bits 14b to 14b+13, LSB first), and bits 56
to 87 the four 8-bit bucket indices (bucket s is bits 56+8s to 63+8s).

2.2 Filter
----------

Filter bank b holds 16,384 saturating 4-bit counters, addressed by filter
index b. A flow that is present has raised exactly one counter in each bank.
A counter at 15 never changes again. A lookup is screened when any of its
four counters is zero.

2.3 Table
---------

Subtable s has 256 buckets of 8 ways, and a flow lives in bucket s of its key,
in one way of one subtable. A table word holds the key, a valid bit, the
state and the flow index.

2.4 Lookups
-----------

A lookup presented in cycle 0 gives its result in cycle 11.

- Screened: ``res_screened`` = 1, ``res_hit`` = 0. No subtable is probed.
- Not screened: the four subtables are probed. ``res_hit`` = 1 with the
  flow's state and index when one of them holds the key, else ``res_hit`` = 0.
- ``res_state`` and ``res_flow`` are 0 unless ``res_hit`` is 1, and every
  ``res_*`` field is 0 in a cycle without ``res_valid``.
- A lookup presented in the cycle right after an accepted lookup is ignored
  and gives no result. The source must keep lookups at least two cycles apart.
- A lookup presented while the core is in reset gives no result. A lookup
  presented while the engine clears its tables after reset is screened.

A present flow is never screened: for every flow in a subtable, all four of
its counters are nonzero for every lookup that could probe it.

2.5 Updates
-----------

An update is accepted in a cycle where ``upd_valid`` and ``upd_ready`` are
both 1. Updates take effect in the order of acceptance and each returns one
status, in the same order, on ``sts_valid`` and ``sts_code``.

The operations and their outcomes are listed below.

=============  ====  =============================  ==========  ============================
Operation      Code  Condition                      Status      Effect
=============  ====  =============================  ==========  ============================
insert         0     key present                    EXISTS      none
insert         0     all four buckets full          FULL        none
insert         0     otherwise                      OK          entry written, counters +1
teardown       1     key present                    OK          entry cleared, counters -1
teardown       1     key absent                     ABSENT      none
modify         2     key present                    OK          state and flow rewritten
modify         2     key absent                     ABSENT      none
(reserved)     3     always                         REJECTED    none
=============  ====  =============================  ==========  ============================

Status codes are: OK 0, EXISTS 1, FULL 2, ABSENT 3, REJECTED 4.

An insert places the flow in the candidate bucket with the most free ways
(the least loaded), ties going to the lowest subtable, and in the lowest free
way of that bucket. The state and flow index of a teardown are ignored.

Updates follow these ordering rules.

- Every update sees the outcome of every update accepted before it, whether
  or not that one has finished. Two updates of one key four cycles apart
  (insert then modify, insert then teardown, teardown then insert) behave as
  if the first had finished before the second was accepted.
- A status is returned only once every table and counter write of its update
  has taken effect. A lookup presented in any cycle after the cycle in which
  a status is returned sees that update and every earlier one.
- A lookup presented before an update's status may see the table and filter
  before or after that update, but never a flow that is in the table and
  screened by the filter.
- Counter changes are applied in acceptance order, so that a counter shared
  by a teardown and a later insert never saturates on the way.

2.6 Rates
---------

With lookups every second cycle and updates offered every fourth, every
update is accepted within four cycles of the previous one and every lookup
returns its result. ``upd_ready`` is 0 only while the in-flight table holds twelve
updates or the core is in reset or clearing its tables. Updates can be
accepted in consecutive cycles until the table is full.

3. Interfaces
=============

3.1 Engine ports
----------------

The engine's ports are listed below. Timing is given against ``clk`` in the
``func`` mode, except for the APB ports, which belong to ``pclk``.

======================  ====  =====  ========================================  =========
Port                    Dir   Width  Function                                  Budget
======================  ====  =====  ========================================  =========
``clk``                 in    1      core clock, 840 ps
``rst_n``               in    1      core reset, asynchronous, active low
``lkp_valid``           in    1      lookup request, no back-pressure          in 336 ps
``lkp_key``             in    104    5-tuple                                   in 336 ps
``lkp_tag``             in    16     returned with the result                  in 336 ps
``res_valid``           out   1      lookup result                             out 378 ps
``res_tag``             out   16     the lookup's tag                          out 378 ps
``res_hit``             out   1      flow found                                out 378 ps
``res_screened``        out   1      lookup screened by the filter             out 378 ps
``res_state``           out   3      flow state, on a hit                      out 378 ps
``res_flow``            out   20     flow index, on a hit                      out 378 ps
``upd_valid``           in    1      update request                            in 420 ps
``upd_op``              in    2      operation code                            in 420 ps
``upd_key``             in    104    5-tuple                                   in 420 ps
``upd_state``           in    3      new state (insert, modify)                in 420 ps
``upd_flow``            in    20     new flow index (insert, modify)           in 420 ps
``upd_ready``           out   1      update accepted when valid                out 420 ps
``sts_valid``           out   1      update status, in request order           out 420 ps
``sts_code``            out   3      status code                               out 420 ps
``pclk``                in    1      APB clock, 10 ns, asynchronous to clk
``presetn``             in    1      APB reset, asynchronous, active low
``paddr``               in    12     APB3 slave                                5 ns
``psel``, ``penable``   in    1                                                5 ns
``pwrite``              in    1                                                5 ns
``pwdata``              in    32                                               5 ns
``prdata``              out   32                                               5 ns
``pready``              out   1                                                5 ns
``pslverr``             out   1                                                5 ns
``scan_en``             in    1      scan shift enable
``test_mode``           in    1      scan test: reset synchronizers bypassed
``scan_in``             in    8      chains 0 to 6 core, chain 7 APB
``scan_out``            out   8
======================  ====  =====  ========================================  =========

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

3.2 Registers
-------------

The APB registers are listed below. Accesses are 32 bits wide. An access to
an address not listed, a write to a read-only register or an address with
``paddr[1:0]`` other than 0 completes with ``pslverr`` = 1 and ``prdata`` = 0.

========  ==========  ====  =====================================================
Address   Name        Type  Content
========  ==========  ====  =====================================================
0x000     ID          RO    0x0F5E0108: engine 0x0F5E, version 1, 8 ways
0x004     STATUS      RO    bit 0 READY: core out of reset and tables cleared
0x008     COMMAND     WO    bit 0 CLEAR_COUNTS: 1 clears the five statistics
0x010     LOOKUPS     RO    lookup results given
0x014     HITS        RO    lookup results with ``res_hit``
0x018     SCREENED    RO    lookup results with ``res_screened``
0x01C     UPDATES     RO    statuses returned
0x020     FAILURES    RO    statuses other than OK
0x024     FLOWS       RO    flows present in the table
========  ==========  ====  =====================================================

A read of COMMAND returns 0 without an error, and a write of COMMAND with bit
0 at 0 completes the handshake and has no effect. The statistics count in the
core domain and wrap at 2^32. FLOWS is not
cleared by CLEAR_COUNTS. ID and STATUS reads, COMMAND reads and error
accesses complete without wait states. A read of a statistic or FLOWS, or a write of COMMAND, is handed to
the core domain by a request and acknowledge handshake and completes when the
core acknowledges, after about four ``pclk`` cycles. The value read is the
count at the moment the core takes the request. CLEAR_COUNTS takes effect at
the moment the core takes it, so an event in that cycle is lost. While the
core is in reset such an access waits.

3.3 Resets
----------

Each clock domain has one reset, asserted asynchronously and released
synchronously by a two-flop synchronizer. Their effects are listed below.

============  ===========  ====================================================
Reset         Minimum      Effect
============  ===========  ====================================================
``rst_n``     4 clk        Lookups in flight are dropped and give no result.
                           Updates in flight are dropped and give no status.
                           The tables and the filter are cleared after release
                           (264 cycles), while lookups are screened and
                           ``upd_ready`` is 0. Statistics and FLOWS return to 0.
                           APB accesses to the core wait for its end.
``presetn``   4 pclk       The APB interface returns to idle. An access in
                           progress is dropped and the core's tables, filter,
                           statistics and traffic are unaffected.
============  ===========  ====================================================

``upd_ready``, ``res_valid``, ``sts_valid`` and ``pready`` are 0 from the
moment their domain's reset is asserted, so no transfer is accepted or given
at the edge where a reset takes effect. The first cycle after release is
an ordinary cycle for the APB port. The first update can be accepted in cycle
r + 266, where cycle r is the first with ``rst_n`` at 1, when ``upd_ready``
rises.

In ``test_mode`` the synchronizers are bypassed and the reset pins drive the
domains directly.

4. Architecture
===============

4.1 Lookup pipeline
-------------------

The lookup pipeline is listed below. Each row is one cycle and ends in the
register named.

=====  ====================  ========================================================
Cycle  Unit                  Work and register
=====  ====================  ========================================================
0      ``fse_lookup_in``     port register
1      ``fse_hash``          88 hash bits, hash register
2      ``fse_filter_bank``   filter address at the SRAM pins
3      ``fse_filter_bank``   SRAM read, counter select, nonzero flag register
4      ``fse_bus_ctrl``      screen decision, request launch register
5      request bus           flight to all four subtables, partition input register
6      ``fse_subtable``      table SRAMs read all ways, key to the pair registers
7      ``fse_way``           key compare per way, compare register
8      ``fse_way_select``    hit select, free mask, result register
9      result bus            flight to the top, capture register
10     ``fse_merge``         merge of four lanes, output register
=====  ====================  ========================================================

A screened lookup puts no operation on the bus, and its tag travels the same
delay, so the latency is fixed. The request launch register is the bus slot of
a lookup in its cycle 4, and a screened lookup leaves that slot to the update
sequencer. Lookups are at least two cycles apart, so at least every second bus
slot and every second filter cycle is left to updates.

4.2 Request bus and result lanes
--------------------------------

One operation goes on the request bus each cycle. Its fields at
``u_subtable0`` are listed below.

==========  =====  =========================================================
Field       Width  Content
==========  =====  =========================================================
op          2      0 none, 1 probe, 2 write, 3 clear
key         104    probe key, or key to write
bucket      32     four 8-bit lanes, lane i for the i-th subtable from here
target      4      one-hot lanes: write and clear target; all ones on an
                   update probe, all zeros on a lookup probe
way         3      way to write or clear
state       3      state to write
flow        20     flow index to write
==========  =====  =========================================================

A subtable consumes lane 0 of bucket and target, and passes lanes 1 to 3 on as
lanes 0 to 2, so one netlist serves every position. It returns a 31-bit result
lane four cycles after the operation reaches it (at the end of cycle 8 for a
lookup), on lane 0 of ``rsp_out_lanes``, and passes lanes 0 to 2 of the
subtable to its east on as lanes 1 to 3.

The result lane is laid out as listed below.

=======  =====================  =====================================
Bits     Lookup probe           Update probe
=======  =====================  =====================================
30       hit                    hit
29:27    0                      0
26:23    hit way                hit way
22:20    state, on a hit        0
19:0     flow, on a hit         bits 7:0: free-way mask
=======  =====================  =====================================

Every other operation, and a cycle without one, returns a lane of zeros. An
update probe always returns the bucket's free-way mask, also on a hit, so that
the sequencer can correct the bucket's load for updates still in flight.

4.3 Table writes in flight
--------------------------

A probe reads all ways at once in the cycle after it reaches the partition's
input register. A write or clear is first registered next to the SRAMs and
commits in the next cycle without a probe. One pending write waits behind a
probe, and a probe that reads a bucket and way with a pending write takes the
pending word instead of the SRAM's. A probe therefore sees every write or
clear that went on the bus before it.

4.4 Filter read-modify-write
----------------------------

The four banks work in step. Each cycle a bank's SRAMs serve one of, in this
order: the clear sweep, a lookup read, the write of a modified word, or the
read of a counter operation. A counter operation's word is read, one counter
is incremented or decremented (unchanged at 15) and the word is written back
in a later free cycle. A read may be issued while the previous word still
waits to be written, when the next cycle is known to be free and the previous
read was not a decrement. The modified word is then forwarded to the new read
in place of the SRAM's data, since the SRAM read it before the write. A
decrement's word waits in the write register while the sequencer holds it,
and no read is issued meanwhile.

4.5 Update sequencer
--------------------

The sequencer keeps every accepted update in an in-flight table of twelve
entries, in acceptance order, until its status is returned. An accepted
update is registered at the port and enters the table in the next cycle,
where its key is hashed by the sequencer's own copy of the hash and compared
with every entry in flight, and the youngest one with the same key is
recorded. Its probe of all four
subtables goes on a bus slot left by the lookups, at least two cycles after
the previous probe, and it is decided in the two cycles after the probe's
result is captured. The steps after the decision depend on the outcome, as
listed below.

=================  ===============================================================
Outcome            Steps after the decision
=================  ===============================================================
insert OK          counter increment, then the table write, then the status
teardown OK        table clear, then the counter decrement, then the status
modify OK          table write, then the status
any other status   the status
=================  ===============================================================

Probes, decisions and counter operations each serve the entries in acceptance
order, and so do statuses. The counter pointer and the table pointer each
keep a flag that they have caught up with the tail, so a pointer that comes
round to the head entry with twelve in flight waits there until a new entry
is allocated. Table writes of inserts go on the bus in acceptance
order. A clear or a modify's write whose key has no earlier update in flight
may pass inserts that wait for their counters, since no pending insert can
touch its way. This keeps a teardown's counter operation from waiting behind
an insert.

The decision starts from the probe's result. When an earlier entry has the
same key, its outcome replaces the probe's hit. In the first cycle, every
earlier entry in flight that claims or frees a way of this update's candidate
buckets overrides the probe's free-way mask for that way, the youngest such
entry winning. An entry whose write went on the bus before the probe agrees
with the probe, and one whose write went later corrects it, so no record of
the probe's moment is needed. The first cycle also counts the free ways of
each bucket. The second picks the bucket and the way. Probes are spaced two
cycles apart so that a decision has finished before the next one starts.

A lookup reads the filter in a cycle without a counter write and takes its
bus slot two cycles later. An insert's table write therefore goes on the bus
no earlier than two cycles after its last counter write, so that a lookup
that was screened by the old counter has already taken its bus slot. A
teardown's counter operation is read in counter order, but its word is written
no earlier than the cycle after its clear was offered as the ordered table
operation or went on the bus. An ordered offer has priority over every other
operation of the sequencer and is refused only by a lookup's probe, so it goes
on the bus in its cycle or the next, and a lookup screened by the lowered
counter probes after the clear. An entry
stays in the table seven cycles after its table operation, so that every
probe that went on the bus before that operation is decided while the entry
can still correct it.

An update takes about 25 cycles from acceptance to status at full load: a
probe slot within two cycles, six cycles of bus round trip, two cycles of
decision, the counter read-modify-write in two free filter cycles, two
cycles before the table write and seven cycles of hold. At one update every
four cycles that keeps six or seven entries busy. One key inserted and torn
down in turn keeps the filter at one counter operation every four cycles, its
limit with lookups every second cycle: counter reads of the insert and the
teardown in cycles c and c + 4, the insert's counter write in c + 2 and table
write in c + 4, the clear in c + 5 and the teardown's counter write in c + 6.

5. Clocks, modes and test
=========================

The clocks and modes are listed below.

========  ==========  ==========  ==============================================
Mode      ``clk``     ``pclk``    Setting
========  ==========  ==========  ==============================================
func      840 ps      10 ns       ``scan_en`` = 0, ``test_mode`` = 0
shift     10 ns       10 ns       ``scan_en`` = 1, ``test_mode`` = 1
========  ==========  ==========  ==============================================

``clk`` and ``pclk`` are asynchronous. Setup uncertainty is 25 ps and hold
uncertainty 8 ps. On-chip variation is 5% early and late, and the SRAMs'
typical-only view gets 10%.

APB to core control crosses by a request and acknowledge handshake on two-flop
synchronizers, and the core's STATUS bit by a two-flop synchronizer.

Every flip-flop is scanned except the four of the two reset synchronizers.
The partitions have two chains each. The top has seven core chains and one
APB chain (chain 7). Chains 0 and 1 run through the four subtables, west to
east, before the top's own flip-flops. Clock gates take their test enable
from ``scan_en``.

6. Floorplan
============

The engine is a strip about five times as wide as it is tall. The top's
region is at the west end and the four partitions follow to the east, all in
the same orientation (R0), with 10 um vertical channels between regions, a
10 um channel along the south edge below the partitions and a 4 um strip
east of ``u_subtable3`` for the tie cells of its result inputs.

The figures of the floorplan are derived below for eight ways.

=======================================  ===========  ============================================
Figure                                   Value        Derivation
=======================================  ===========  ============================================
SRAM row of a partition                  157.8 um     8 x 16.72 um plus four 6 um pair channels
Partition width                          about 162    the row plus the edge clearance
Partition height                         about 150    84 um SRAMs plus a logic band of about 66 um
Strip width                              about 855    top 162, four partitions, four channels, 4
Strip height                             about 160    partition height plus the south channel
Aspect                                   about 5.3    width over height
=======================================  ===========  ============================================

Inside a partition the SRAMs form one row along the north edge in facing
pairs. The west SRAM of a pair is turned R180 (pins east) and the east one
MX (pins west), so that clock, enable and address pins lie at the south end
of the pair's 6 um channel, where the pair's stage register, key compare and
payload logic are placed. The south band holds the input register, the
result register, the pending write and the feed-through buffers. Request
and result pins lie on the west and east edges at equal heights, so that a
wire crosses each channel straight. Clock, reset and scan pins lie on the
south edge on M5.

A third of M6 is reserved for the chip's descriptor buses in seven bands,
at the same heights in every partition, in the channels and in the top's
region: one of a ninth of the partition's height H, centred at H/6 over the
partition's logic and pins, and six of H/27, one centred in each sixth of
the partition's SRAM row. No shape of the engine lies on M6 inside the
bands. With three bands of H/9, the two over the SRAM row left the SRAM
pins inside them no M6 row to escape on, and the partition's routing ended
at 20 markers there (run S16); with the seven, no SRAM pin lies more than
2.76 um from a row with M6 (run S17).

Partitions route on M1 to M6 and the top on M1 to M7. M7 is a vertical layer
in this kit, so no bus runs east to west over a partition. M8 and M9 carry
power only.

7. Power
========

Each partition has M1 and M2 rails, M5 straps and M6 straps outside the
reserved bands, with its supply pins on M6. The top adds an M8 and M9 mesh
over the whole strip, joined to the partitions' M6 pins through M7. The
supplies are fed at the chip's bumps, 50 um apart per rail, each given as
the points on the M9 straps under its 16 um pad. Static drop is shared as
0.5% inside a partition and 2.5% in the top, 3% in all, at 4 mW per SRAM.

8. Timing budgets
=================

Every bus segment is a single-cycle path. One partition netlist serves four
positions, so its port budgets are taken at the worst one and each
feed-through gets its own bound, uncertainty and derates included: 170 ps for
a result lane and 160 ps for the request, which keeps the request's output
budget above zero.
The budgets of the partition's ports are derived below.

===============================  =========  ===============================================
Port group                       Budget     Derivation
===============================  =========  ===============================================
``req_in_*`` input               632 ps     120 clock-to-output + 4 x 8 channel + 3 x 160
``req_out_*`` output             23 ps      840 - 25 - 632 - 160
``rsp_in_lanes`` input           580 ps     240 from the far result register + 2 x 170
``rsp_out_lanes`` lanes 1 to 3   65 ps      840 - 25 - 580 - 170
``rsp_out_lanes`` lane 0         575 ps     the result leaves its register within 240 ps
``rst_n`` input                  400 ps     a station of its own, ANDed with the core reset
===============================  =========  ===============================================

The budgets against flat timing are given below: for each port group the
latest arrival (inputs) or the time after the mean at which the output
leaves (outputs) at SS, and the earliest at FF, at each position, from flat
timing of run E27 (top, built on the views of S20) with run S20
(partition), the sign-offs' extraction, mode func (``make flat-timing``,
which reads the budgets from the partition's sign-off configuration).
"-" marks a port that carries no data at that position (the east result
inputs of ``u_subtable3`` are tied, and its request outputs drive nothing).
The floor is the budget's minimum (``-min``): 0 ps for ``rst_n``, 20 ps for
every other port.

=========================  ========  =========  =========  =========  =========  ==========================
Port group                 Budget    u_st0      u_st1      u_st2      u_st3      Against the budget
=========================  ========  =========  =========  =========  =========  ==========================
``req_in_*``, late (SS)    632 ps    263.3      389.5      530.3      678.9      over by 46.9 ps at u_st3
``req_in_*``, early (FF)   20 ps     40.7       137.5      222.5      315.6      met
``req_out_*``, late (SS)   792 ps    390.0      531.9      672.4      -          met
``rsp_in_lanes``, late     580 ps    537.3      396.7      246.8      -          met
``rsp_out`` lane 0, late   240 ps    245.4      250.3      250.8      250.8      over by 5.4 to 10.8 ps
``rsp_out`` lanes 1 to 3   750 ps    658.9      533.6      392.5      -          met
``rst_n``, late (SS)       400 ps    127.4      127.7      128.1      128.0      met
``rst_n``, early (FF)      0 ps      24.2       23.7       23.2       23.1       met
=========================  ========  =========  =========  =========  =========  ==========================

Flat timing meets on every bus (the far request by 2.8 ps at SS), but two
budgets do not cover the worst position. The request reaches ``u_subtable3``
46.9 ps after its budget because the top's launch takes 263 ps to
``u_subtable0`` against the 128 ps planned, while each feed-through takes
121 to 155 ps against its 160 ps. Lane 0 leaves 5.4 to 10.8 ps after its
240 ps in flat timing, although the partition alone meets that budget; the
cause (the budget's 4 fF load against the real channel and pin, or the
copy's clock) was not traced. A request budget of about 690 ps would cover the far
position, but the partition alone then misses: its worst request path
(``in_key[95]_reg``) has +0.8 ps at 632 ps in S20's sign-off, because its request
capture registers are clocked 254 to 292 ps against a mean of 283 ps. The
rebudget therefore goes with a window of the partition's port registers at
its mean (section 4 of the bus plan), and the partition's sign-off must be
run again on it. Both stay open.

On the figures of E17 with S13, three budgets disagreed with flat timing:
the result lane 0 left its register 1.3 to 5.5 ps later than the 230 ps
that its budget then allowed, and the reset, and the request into
``u_subtable0``, arrived at FF up to 16.4 ps earlier than the 20 ps floor
that the partition's hold is signed off against (flat timing met hold on
both: reset +52.8 ps, request +22.1 ps at FF). They were rebudgeted as
follows, and the partition's layout of run S14b was signed off again on the
new budgets (runs S15a and S15b):

- lane 0 leaves its register within 240 ps (output delay 575 ps); the far
  result then reaches ``u_subtable0`` at 580 ps (240 + 2 x 170), and the
  pass lanes' output delay is 65 ps, so each feed-through keeps its bound
  of 170 ps;
- the reset's floor is 0 ps;
- the request's floor stays 20 ps: at 0 ps the partition of S14b misses hold
  by 15.3 ps at its request capture registers (S15a), and padding those
  inputs changes the partition's views. The top must therefore deliver the
  request at least 20 ps after the mean, which E17 did not at
  ``u_subtable0`` (16.4 ps) and E19 and E21 do (23.4 and 23.5 ps).

Every other floor is 20 ps. S15b (the new budgets) passes the partition's
sign-off with S14b's figures (setup +2.2 ps, hold +4.7 ps).

Port budgets of the engine count from the mean clock arrival at its
registers, as the sign-off measures them, and each register on a port path
is clocked within 5% of the period (42 ps) of that mean. The insertion delay
from ``clk`` to the mean is given with the results, so that the chip's tree
can balance it.
