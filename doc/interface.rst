..
   --------------------------------------------------------------------------
   interface.rst : ports, registers and ordering of the engine
   --------------------------------------------------------------------------

=============================================
Olongapo-FSE engine interface
=============================================

1. Design
=========

``fse_engine`` keeps the state of up to 8,192 IPv4 flows (four subtables of
256 buckets by 8 ways) for one 400GbE port. A lookup port returns the state
and flow index of a 104-bit 5-tuple, or reports that the counting Bloom
filter screened it out. An update port inserts, tears down and modifies flows
and returns one status for each update. An APB3 slave
gives an identification register, a ready bit and six statistics. This
document describes everything that can be seen at these ports, so that the
engine can be verified from it. The key hash, the filter and the table
geometry are defined in the engine specification (Olongapo-FSE flow-state
engine), section 2, and the port budgets in its section 3.1.

Two clocks exist. ``clk`` is the core clock (840 ps) and ``pclk`` the APB
clock (10 ns). They are asynchronous. In this document, cycle n is the
``clk`` cycle that ends at rising edge n. An input is presented in cycle n
when it holds its value at that edge, and an output is given in cycle n when
it holds its value just before that edge.

2. Ports
========

The ports are listed below. The lookup, update and status ports belong to
``clk``, the APB ports to ``pclk``.

======================  ====  =====  ================================================
Port                    Dir   Width  Function
======================  ====  =====  ================================================
``clk``                 in    1      core clock
``rst_n``               in    1      core reset, asserted low asynchronously
``lkp_valid``           in    1      lookup request, no back-pressure
``lkp_key``             in    104    5-tuple to look up
``lkp_tag``             in    16     returned with the result
``res_valid``           out   1      lookup result
``res_tag``             out   16     the lookup's tag
``res_hit``             out   1      flow found
``res_screened``        out   1      lookup screened by the filter
``res_state``           out   3      flow state, on a hit
``res_flow``            out   20     flow index, on a hit
``upd_valid``           in    1      update request
``upd_op``              in    2      operation code
``upd_key``             in    104    5-tuple to update
``upd_state``           in    3      new state (insert, modify)
``upd_flow``            in    20     new flow index (insert, modify)
``upd_ready``           out   1      update accepted when ``upd_valid`` is 1
``sts_valid``           out   1      update status
``sts_code``            out   3      status code
``pclk``                in    1      APB clock
``presetn``             in    1      APB reset, asserted low asynchronously
``paddr``               in    12     APB address
``psel``                in    1      APB select
``penable``             in    1      APB enable
``pwrite``              in    1      APB write
``pwdata``              in    32     APB write data
``prdata``              out   32     APB read data
``pready``              out   1      APB ready
``pslverr``             out   1      APB error
``scan_en``             in    1      scan shift enable, 0 in operation
``test_mode``           in    1      scan test, 0 in operation
``scan_in``             in    8      scan chain inputs
``scan_out``            out   8      scan chain outputs
======================  ====  =====  ================================================

In operation ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.

3. Lookups
==========

3.1 Timing
----------

A lookup presented in cycle n is given its result in cycle n + 11, with the
lookup's tag on ``res_tag``. The latency is the same for every result,
whether screened, a miss or a hit in any of the four subtables. The engine
gives at most one result per cycle, in the order of the lookups.

A lookup is accepted in every cycle except the one right after an accepted
lookup. A lookup presented in that cycle is ignored and gives no result.
Lookups three cycles in a row therefore give results for the first and the
third. The source must keep lookups at least two cycles apart.

3.2 Result
----------

The result fields are listed below.

==========  ===========  ================  ===========================
Outcome     ``res_hit``  ``res_screened``  ``res_state``, ``res_flow``
==========  ===========  ================  ===========================
screened    0            1                 0
miss        0            0                 0
hit         1            0                 the flow's state and index
==========  ===========  ================  ===========================

A lookup is screened when any of the four filter counters of its key is 0. A
flow in the table is never screened. In a cycle without ``res_valid``, every
``res_*`` output is 0.

4. Updates
==========

4.1 Handshake and status
------------------------

An update is accepted in a cycle where ``upd_valid`` and ``upd_ready`` are
both 1. The source holds the request until then. While ``rst_n`` is 0 the
source may withdraw a request. Every accepted update
returns exactly one status on ``sts_valid`` and ``sts_code``, in the order of
acceptance, at the earliest in the cycle after acceptance. The delay to the
status is not fixed. ``sts_code`` is not defined while ``sts_valid`` is 0.

At most twelve updates are accepted and without status at any time. An
update counts against this limit from the cycle after its acceptance to the
cycle before its status. ``upd_ready`` is 0 only in the cases
listed below.

=============================================  ======================================
Case                                           Cycles with ``upd_ready`` at 0
=============================================  ======================================
twelve updates without status                  every such cycle
core in reset                                  from the moment ``rst_n`` falls
tables cleared after reset                     until the rise of section 6
=============================================  ======================================

Updates can therefore be accepted in consecutive cycles until twelve are
without status, whatever the lookups do. With lookups every second cycle and
an update offered every fourth cycle, every update is accepted within four
cycles of the previous one.

4.2 Operations
--------------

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

The status codes are listed below.

======  ==========
Code    Status
======  ==========
0       OK
1       EXISTS
2       FULL
3       ABSENT
4       REJECTED
======  ==========

An insert places the flow in the candidate bucket with the most free ways,
ties going to the lowest subtable, and in the lowest free way of that
bucket. Which subtable holds a flow can only be seen through later FULL
statuses. The state and flow index of a teardown or a reserved operation are
ignored. A counter that has reached 15 never changes again, so a lookup of a
key whose four counters are all saturated is not screened, even after every
flow that raised them has been torn down.

5. Registers
============

5.1 Map
-------

The registers are listed below. Accesses are 32 bits wide. The Reset column
gives the values after ``rst_n``; ``presetn`` alone changes no register.

========  ==========  ====  =======  =====================================================
Address   Name        Type  Reset    Content
========  ==========  ====  =======  =====================================================
0x000     ID          RO    -        0x0F5E0108
0x004     STATUS      RO    0        bit 0 READY, other bits 0
0x008     COMMAND     WO    -        bit 0 CLEAR_COUNTS, other bits ignored, reads 0
0x010     LOOKUPS     RO    0        results given (``res_valid``)
0x014     HITS        RO    0        results with ``res_hit``
0x018     SCREENED    RO    0        results with ``res_screened``
0x01C     UPDATES     RO    0        statuses given (``sts_valid``)
0x020     FAILURES    RO    0        statuses other than OK
0x024     FLOWS       RO    0        flows in the table
========  ==========  ====  =======  =====================================================

READY is 1 when the core is out of reset and its tables are cleared, that is
from the cycle in which ``upd_ready`` first rises after reset. It reaches the
APB side through a two-flop synchronizer, so it follows the core two to three
``pclk`` cycles late. A read of STATUS returns READY as it stands at the end
of the setup phase. That synchronizer belongs to the core's state, so
``presetn`` alone does not disturb READY. The five counting statistics wrap
at 2^32 and count in the core domain. Results given while the tables are
cleared after reset are counted. FLOWS is the number of flows in the table and is not changed by
CLEAR_COUNTS. FLOWS changes with the status of each successful insert or
teardown, as UPDATES does. A write of COMMAND with bit 0 at 1 sets LOOKUPS, HITS,
SCREENED, UPDATES and FAILURES to 0. A write with bit 0 at 0 completes in the
same way and has no effect.

5.2 Access
----------

The response to each kind of access is listed below.

=====================================  ===========  ==============================
Access                                 ``pslverr``  Completion
=====================================  ===========  ==============================
read of ID or STATUS                   0            no wait state
read of a statistic or FLOWS           0            after the core acknowledges
write of COMMAND                       0            after the core acknowledges
read of COMMAND                        0            no wait state, ``prdata`` = 0
write of any other listed register     1            no wait state, ``prdata`` = 0
address not listed                     1            no wait state, ``prdata`` = 0
``paddr[1:0]`` other than 0            1            no wait state, ``prdata`` = 0
=====================================  ===========  ==============================

An access that goes to the core is handed over by a request and acknowledge
handshake and usually completes within about four ``pclk`` cycles. The value
read counts every event of the cycles before the one in which the core takes
the request, which lies between the start and the end of the access. A failed access changes
nothing.

6. Resets
=========

Each clock domain has one reset, asserted asynchronously and released through
a two-flop synchronizer. The effects and minimum lengths are listed below.

=============  =================  ==============================================================
Reset          Minimum            Effect
=============  =================  ==============================================================
``rst_n``      4 ``clk`` cycles   Lookups in flight give no result. Updates accepted and without
                                  status are dropped and never give a status. The tables, the
                                  filter, the statistics and FLOWS return to empty and 0. APB
                                  accesses to the core wait until the core is out of reset.
``presetn``    4 ``pclk`` cycles  The APB interface returns to idle and an access in progress is
                                  dropped. The core's tables, filter, statistics and traffic are
                                  unaffected.
=============  =================  ==============================================================

``res_valid`` and every other ``res_*`` output, ``sts_valid`` and
``upd_ready`` are 0 from the moment ``rst_n`` falls, and ``pready`` from the
moment ``presetn`` falls, so no transfer is accepted or given at the edge
where a reset takes effect.

Let cycle r be the first cycle in which ``rst_n`` is 1 again. The
synchronizer keeps the core in reset through cycle r + 1, so lookups
presented in cycles r and r + 1 give no result. The core then clears its
tables for 264 cycles. Lookups presented from cycle r + 2 are accepted and,
while the tables are cleared, screened. ``upd_ready`` rises in cycle
r + 266, and an update held on the port since the reset is accepted in that
cycle.

The synchronizer releases the APB interface two ``pclk`` cycles after
``presetn`` rises, and the next cycle is an ordinary one. An access whose
setup phase falls in those two cycles may take wait states, but its data and
``pslverr`` are those of an ordinary access. STATUS.READY reads the core's
state from the first access.

7. Requests that meet
=====================

7.1 Lookups and updates
-----------------------

A lookup sees a table and filter state, and the state that it may see depends
on the updates in flight when it is presented. An update is in flight for a
lookup presented in cycle n when it was accepted in cycle n or earlier and its
status is given in cycle n or later. The outcomes are listed below.

========================================================  ==========================================================
Requests                                                  Outcome
========================================================  ==========================================================
lookup after the status of an update                      sees that update and every earlier one
lookup in the cycle of an update's status                 may see the state before or after that update
lookup with an update of the same key in flight           may see the state before or after each update in flight
lookup with an update in flight that shares a counter     may see the counter before or after each such update
lookup and update accepted in the same cycle              order free: the update is in flight for the lookup
update accepted after the lookup's cycle                  never seen by that lookup
lookup with no update in flight touching its key or       exactly the state after the last status
counters
========================================================  ==========================================================

When several states are possible, a hit must carry the state and flow index
that the key has in one of them, a miss or screened result needs a state in
which the key is absent, and a screened result also needs a state with a zero
counter. A lookup is never a hit for a key that is absent before and after
every update in flight, and never screened for a key that is present before
and after them.

7.2 Updates against updates
---------------------------

Updates take effect in the order of acceptance, however close together they
are, as listed below.

========================================================  ==========================================================
Requests                                                  Outcome
========================================================  ==========================================================
two updates of one key, any distance apart                the second sees the outcome of the first
inserts sharing a candidate bucket                        each insert counts the ways taken or freed by every
                                                          earlier update, finished or not
insert and teardown sharing a bucket and way              the insert may take the way that the teardown frees
updates sharing a filter counter or filter word           counters change in acceptance order, so a counter at 14
                                                          lowered and raised again never reaches 15
updates and lookups on the request bus                    lookups keep their fixed latency, and updates keep the
                                                          rate of section 4.1
========================================================  ==========================================================

7.3 Registers and resets
------------------------

The register and reset cases are listed below.

========================================================  ==========================================================
Requests                                                  Outcome
========================================================  ==========================================================
CLEAR_COUNTS and a counted event in the same core cycle   the event is lost; earlier events are cleared and later
                                                          ones counted
statistic read and counted events                         the value counts every event of the cycles before the one
                                                          in which the core takes the request
``presetn`` during an access that reads the core          the access is dropped; a later access returns its own
                                                          value, never the dropped one's
``presetn`` during a COMMAND write                        order free: the clear may or may not take effect
``rst_n`` during an access that goes to the core          the access waits; it returns the value after the reset
                                                          unless the core took it before the reset
``rst_n`` in any cycle of an update handshake             no update is accepted while ``rst_n`` is 0; an update
                                                          accepted earlier gives its status only if that status
                                                          was given before ``rst_n`` fell
both resets together                                      each has the effect of section 6 on its own domain
========================================================  ==========================================================

8. Testbench
============

The testbench ``fse_tb`` checks the engine at its ports against its own
scoreboard of the rules above. Each run is selected by ``+test`` and
``+seed`` and takes the core period from ``+period_ns``. The runs and their
seeds are listed below.

===============  ====  ======================================================================
Run              Seed  Content
===============  ====  ======================================================================
workload         1     a lookup every second cycle and an update offered every fourth for
                       20,000 cycles, with the figures ``lookup_interval`` (at most 2.0),
                       ``update_interval`` (at most 4.0) and ``lookup_latency`` (at most
                       14), and hits in all four subtables
collide          1     back-to-back inserts into shared candidate buckets with one or two
                       free ways, flows that share only some buckets, and every way of
                       every subtable filled in a bucket and in the eight buckets that
                       differ from it in one address bit
same_key         1     updates of one key one to four cycles apart, each accepted in the
                       cycle it is offered, with lookups of the key
counter          1     a teardown and an insert on a shared counter at 14, four cycles
                       apart, two counter operations on one filter word one to six
                       cycles apart with no lookup between them, and lookups whose
                       filter index differs from a present flow's in one bit of one bank,
                       which must be screened
saturate         1     a counter held at 15, full buckets and every failing status
gaps             1     lookups at gaps of one to twenty cycles, with and without updates
registers        1     ID, STATUS, every statistic, COMMAND reads and writes, CLEAR_COUNTS
                       and every error response
core_reset       2     ``rst_n`` in mid-traffic, in each cycle of an update handshake and
                       during APB accesses to the core
apb_reset        3     ``presetn`` in each cycle of an access to the core and in mid-traffic
both_reset       4     both resets together from random traffic, at their minimum lengths
random           5     random traffic over few keys, with same-key updates in flight, then
                       six bursts of an update offered in every cycle for 32 to 47 cycles
                       against lookups at gaps of 2 and 3, in which the first twelve are
                       accepted in consecutive cycles and the table fills
ordering         1     the directed ordering tests listed below
inflight_lap     6     a fixed stream that brings twelve updates in flight and the counter
                       and table pointers round to the head entry, then 24 bursts of 60 updates
                       that keep twelve in flight with the oldest waiting; every status, a
                       status within 100 cycles while updates are in flight, and the
                       counters through lookups after each burst
same_key_rate    7     one key inserted and torn down in turn, each update offered four
                       cycles after the previous acceptance, with lookups of other keys
                       every second cycle; every update accepted within four cycles of the
                       previous one
same_key_lookup  7     as ``same_key_rate``, with lookups of the key itself
apb_core_reset   8     ``rst_n`` across each core cycle of a LOOKUPS read and of a COMMAND
                       write, released in each core cycle before the pclk edge that
                       completes the access; the bench's APB check fails a run in which the
                       core takes a request twice or the snapshot changes before the read
                       data register loads it
===============  ====  ======================================================================

The ordering run holds the directed tests that the ordering models of the
update path suggest (Olongapo-FSE ordering models, section 7), as listed
below. Keys A and B share their candidate buckets or their filter counters.

====  ======================================================================================
Test  Stimulus and check
====  ======================================================================================
1     insert A, then insert B 1 to 28 cycles later into the same bucket, so that one of
      B's probes follows A's write; both found later, FLOWS read exactly
2     lookups of A every second cycle, in both phases, across its insert and before its
      status; every lookup after the status hits
3     teardown A and insert B four cycles apart on counters at 14, with lookups of B every
      second cycle; B never screened after its status, counters at 0 once every sharing
      flow is torn down
4     insert, teardown and insert of A four cycles apart with lookups of A every second
      cycle; A present once and screened again after one teardown
5     one free way: B is FULL while A holds it and takes it when its insert follows A's
      teardown by one to four cycles; a third key is FULL afterwards
6     full buckets with one free way, at every way of every subtable: A is inserted and
      torn down there while a flow of the same bucket in a way whose number differs in
      one bit is looked up every second cycle; that flow always hits
7     a flow torn down, then A inserted and torn down and B inserted and modified, one to
      four cycles apart and all in the freed way, in every subtable; B holds the way and a
      third insert is FULL
8     insert A, teardown A three cycles later and insert A in the next cycle, with no
      lookups; statuses OK, OK and OK, A present once and screened after its teardown
====  ======================================================================================

Every check at the ports is made by the scoreboard: a status must equal the
sequential outcome, a lookup must agree with one of the states allowed by
section 7.1, and ``upd_ready`` must follow section 4.1 in every cycle.

The directed cases of the collide, counter, saturate and ordering runs, the
keys of the random run and the hash vectors are generated by the reference
model in ``model/fse_model.py`` and kept in ``tests/cases``. A case file
gives the expected status of every update and the expected result of every
lookup made with no update in flight.
