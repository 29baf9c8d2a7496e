..
   ----------------------------------------------------------------------------
   ordering_model.rst : ordering models of the update path
   ----------------------------------------------------------------------------

==========================================
Olongapo-FSE ordering models
==========================================

1. Design
=========

The ordering of counter changes, table writes and lookups in ``fse_engine`` is
checked by two Murphi models, run with rumur by ``make model`` outside CI. Both
work at the smallest size at which requests collide: two keys that share one
bucket of one subtable and one filter counter. The message model
(``model/ordering_messages.m``) checks the ordering rules of the update
sequencer as messages between the sequencer, the filter and the subtable. The
pipeline model (``model/ordering_pipeline.m``) checks the same rules cycle by
cycle, with the timing of the lookup pipeline, the filter read-modify-write
and the partition's write buffer as given in sections 4.1 to 4.5 of the
specification (Olongapo-FSE flow-state engine). Under these rules an
insert's write follows its counter write by two cycles and a teardown's
decrement may be read before its clear, so that one key can be inserted and
torn down in turn at one update every four cycles.

Both models compare every status and every lookup result with a sequential
reference. The flow payload (state and flow index) is reduced to one bit,
which is enough to tell a modify from the insert before it.

2. Message model
================

2.1 Agents and messages
-----------------------

The sequencer, the filter and the subtable exchange the messages listed
below. The request bus, the counter queue and the answer queues are FIFOs. A
message that arrives while no entry waits for it is an error.

=====================  ====================  ==========================================
Message                From, to              Content
=====================  ====================  ==========================================
filter read            lookup, filter        counter value, read atomically
lookup slot            lookup, subtable      probe, or an empty slot when screened
update probe           sequencer, subtable   key
probe result           subtable, sequencer   hit, hit way, free-way mask
counter operation      sequencer, filter     increment or decrement, saturating at 15
counter acknowledge    filter, sequencer     none
table write, clear     sequencer, subtable   key, way, payload
table acknowledge      subtable, sequencer   none
status                 sequencer, port       code, checked against the reference
=====================  ====================  ==========================================

2.2 Rules as modelled
---------------------

Each step of section 4.5 of the specification serves the entries in
acceptance order. The timing rules become the guards listed below.

=================================  ==================================================
Timing rule                        Guard in the message model
=================================  ==================================================
insert write two cycles after      an insert's write is sent after its counter
the counter write                  acknowledge, and after every lookup that read the
                                   filter before an increment has sent its slot
decrement written after the        a teardown's decrement is sent in counter order,
clear's offer                      and the filter applies it only once the clear is
                                   on the bus, every later operation waiting behind it
six-cycle hold                     an entry returns its status only when every
                                   younger probe that it corrects has been decided
status                             oldest entry, every acknowledge received
=================================  ==================================================

The sizes are two ways (and one way in a second run, where FULL occurs), an
in-flight table of two entries, one lookup in flight, and the counter
starting at 0, 13 or 14 for the flows of other keys.

3. Pipeline model
=================

3.1 Timing
----------

One rule of the pipeline model is one clock cycle. Its inputs are a lookup of
either key (at least two cycles after the previous one) and an update of any
operation, key and payload while ``upd_ready`` is 1. The events of a lookup
presented in cycle 0 and of a bus operation launched in slot s are listed
below.

============  ==================================================================
Cycle         Event
============  ==================================================================
1             lookup hash, so no update is hashed in this cycle
2             lookup filter read, from the SRAM without forwarding
4             screen decision, and the lookup's bus slot unless screened
s + 2         probe reads all ways, or a write or clear moves next to the SRAMs
s + 3         probe data with the pending word forwarded, or the write commits
              if no probe reads, else it becomes the pending write
s + 6         decision of an update probe
============  ==================================================================

A screened lookup leaves its slot to the sequencer. The oldest table
operation, once it may go, is offered ahead of every probe and is refused
only by a lookup probe, so a clear goes on the bus in the cycle of its first
offer (o) or the next. The steps of
the update path are listed below, for a counter read issued in cycle r whose
word is written from the W register in cycle W.

=====================================  ==========================================
Step                                   Earliest cycle
=====================================  ==========================================
counter data into W                    r + 1
W write                                the next cycle without a lookup read, and
                                       for a decrement also o + 1 or later
next counter read                      W + 1, or r + 1 behind an increment when
                                       r + 2 has no lookup read
insert write on the bus                W + ``INSERT_GAP`` (2)
status                                 table operation + ``HOLD`` (6), and W + 1
=====================================  ==========================================

A read issued in r + 1 takes W's word in place of the SRAM's data. A
teardown's decrement is read in counter order, before or after its clear,
and no counter read is issued while its word waits in W.

3.2 Sizes
---------

The pipeline model runs twice, with the sizes listed below. The second run
holds three entries in flight, as when one key is inserted and torn down in
turn at full rate, which the first cannot reach.

=====================  ========  =============  ==========================================
Size                   Pipeline  Three entries  Reason
=====================  ========  =============  ==========================================
keys                   2         1              a second key shares the bucket and counter
ways                   2         2              an insert can claim the way a teardown frees
in-flight entries      2         3              a counter read can follow a decrement
updates per run        3         4              insert, teardown, insert, teardown
counter start          0, 14     0, 14          zero crossing, and saturation at the first
                                                insert
=====================  ========  =============  ==========================================

4. Properties
=============

Both models check the properties listed below. A flow counts as present from
the cycle in which its write goes on the bus, because every later probe sees
it.

==============================================  ======================================
Property                                        Check
==============================================  ======================================
a present flow is never screened                at a screened lookup's slot, the table
                                                in bus order holds no flow, before the
                                                operation that takes the slot
counter covers the flows                        counter is 15 or at least the flows
                                                present (plus the start value)
counter equals the flows                        same, with equality when idle
status                                          code equals the sequential reference
lookup result                                   state of the key after the updates
                                                whose status was returned before the
                                                lookup, or after a later one
probe sees the bus                              every probe's data, with forwarding,
                                                equals the table in bus order at its
                                                slot (pipeline model)
write buffer                                    no write arrives next to the SRAMs
                                                while the pending write is occupied
W register                                      W is free, or written, in the cycle in
                                                which read data arrives
one way per key                                 table never holds a key twice
progress                                        message model: every state can reach
                                                an idle state; pipeline model: no
                                                entry waits four cycles with neither
                                                a step nor a timer moving
==============================================  ======================================

5. Results
==========

The runs of ``make model`` gave the results listed below, with four threads
on a 15-core AMD EPYC.

=========================  ===========  ===========  ========  ==============
Run                        States       Rules fired  Time (s)  Result
=========================  ===========  ===========  ========  ==============
messages, two ways         2,754,275    7,791,036    29        no error found
messages, one way          595,921      1,642,333    6         no error found
pipeline                   13,531,100   34,208,558   100       no error found
pipeline, three entries    7,405,527    16,718,797   47        no error found
=========================  ===========  ===========  ========  ==============

With the rules as given, no run finds a counterexample. The sensitivity runs
listed below change one rule in a copy of a model to show that the
properties can fail and to measure the margins. A run that stops at an error
explores a number of states that varies with the threads' timing.

=========================================  =============  ============================================  ==========
Change                                     Run            Result                                        States
=========================================  =============  ============================================  ==========
``INSERT_GAP`` = 1                         pipeline       no error found                                13,331,044
``INSERT_GAP`` = 1                         three entries  no error found                                7,241,281
``INSERT_GAP`` = 0                         pipeline       present flow screened by the filter           46,550
decrement written in its clear's first     pipeline       counter below the flows present               66,364
offer cycle
same, without the counter property         pipeline       no error found                                13,534,060
same, without the counter property         three entries  no error found                                7,416,427
decrement written without waiting for      pipeline       counter below the flows present               56,448
its clear
same, without the counter property         pipeline       no error found                                13,535,772
same, without the counter property         three entries  present flow screened by the filter           658,585
counter read in the cycle after a          pipeline       no error found                                13,545,572
decrement read
counter read in the cycle after a          three entries  W busy when read data arrives                 97,413
decrement read
counter read while a decrement waits       three entries  W busy when read data arrives                 367,174
in W
decrement applied before its clear is      messages       counter below the flows present               43,615
on the bus
``HOLD`` = 7                               pipeline       no error found                                14,643,962
``HOLD`` = 7                               three entries  no error found                                8,467,593
``HOLD`` = 5                               pipeline       no error found                                12,476,032
``HOLD`` = 5                               three entries  no error found                                6,506,494
``HOLD`` = 4                               pipeline       status differs from the sequential reference  1,344,446
``HOLD`` = 0                               pipeline       status differs from the sequential reference  878,326
pending word forwarded at the SRAM read    pipeline       probe misses a table operation ahead of it    138,133
=========================================  =============  ============================================  ==========

An insert's write needs to follow its W write by one cycle only. A lookup
that read the old counter in the cycle before the W write owns the slot one
cycle after it, and the write can take that slot only when the lookup was
screened, which then counts as ahead of the write. The two-cycle rule
therefore has one cycle of margin. With a gap of 0, a lookup screened by the
old counter has its slot one cycle after the write.

The wait of a decrement for its clear's offer has one cycle of margin as
well. Written in the offer cycle, the word lowers the counter one cycle
before a refused clear goes on the bus. Only the counter property (counter
covers the flows) sees this, because a lookup that reads the lowered counter
has its slot at least three cycles after the write. A decrement written
without waiting can lower the counter while its clear waits behind an
earlier table write of the same key. A lookup is then screened while the
flow is present, which takes three entries (insert, modify and teardown of
one key). The counter read behind a decrement also fails only with three
entries, because the decrement must wait for a clear that queues behind an
earlier write (section 6.4).

The six-cycle hold has one cycle of margin, and a hold of five passes only
because the model decides a probe before it returns a status in the same
cycle. A hold of seven cycles, as in section 4.5 of the specification,
passes as well.

6. Findings
===========

6.1 Forwarding of the pending write
-----------------------------------

Section 4.3 of the specification forwards the pending word to a probe that
reads its bucket and way, but it does not say when the addresses are
compared. A write launched in slot t is in the stage register, not the
pending register, when the probe of slot t + 1 reads the SRAMs in cycle
t + 3. It moves to the pending register at the end of that cycle. The
comparison must therefore be made in cycle t + 4, when the probe's data
arrives, against the pending register as it is then. Compared at the SRAM
read, it misses the write.

The shortest trace (counter starting at 0, no lookups) is listed below.

=====  ============================================================
Cycle  Event
=====  ============================================================
1      insert of key A accepted, probe in slot 3, decision in 9
12     W word of the insert written, counter at 1
14     second insert of key A accepted
15     write of A to way 0 goes on the bus
16     second insert's probe goes on the bus
18     write of A in the stage register, probe reads the SRAMs
19     write of A pending, probe data without A: the error
=====  ============================================================

In this trace the same-key correction still gives the second insert EXISTS,
so the fault shows at the ports only for a probe of another key or for a
lookup. An insert of key B into the same bucket would see way 0 free and
overwrite A, whose counters would stay raised. The RTL of
``fse_write_buffer`` must compare the pending word with the probe's address
in the data cycle, or compare both the stage and the pending words at the
read.

6.2 Order of the teardown's steps
---------------------------------

An earlier text of section 4.5 of the specification listed the counter
operation before the table operation for every entry, but required a
teardown's counter read to follow its clear, so that a teardown read
literally could never proceed. Section 4.5 now reads the decrement in
counter order and holds only its write until the cycle after the clear's
offer, and both models follow it. The outcome table of section 4.5 still
lists the clear before the decrement, which holds for the decrement's write.

6.3 Recorded same-key entry
---------------------------

The youngest earlier entry with the same key is recorded at acceptance. That
entry can return its status before the younger entry is decided, once its
table operation is older than the younger entry's probe, and its slot in the
in-flight table can then be taken by a newer update. Both models drop the
record when the recorded entry leaves, and the younger entry then uses its
own probe, which already sees the table operation. The RTL must drop the
record in the same way, or it will read the outcome of an unrelated entry.

6.4 Counter read behind a decrement
-----------------------------------

The earlier pipeline model read a counter only once every earlier counter
operation had been written, so the read in the cycle in which earlier data
arrives, and the forwarding of W's word, were never exercised. The model now
issues that read. Behind a decrement it overruns W, because the decrement can
wait there for its clear. The trace (three entries of one key, counter
starting at 0, no lookups, read allowed behind a decrement) is listed below.

=====  ============================================================
Cycle  Event
=====  ============================================================
1      insert of key A accepted
4, 5   teardown of A and a second insert of A accepted
10     increment read, data into W in 11, written in 12
13     decrement read, its clear queued behind the insert's write
14     decrement word into W, insert's write on the bus, read of the
       second insert's counter
15     increment data arrives while W holds the decrement, whose clear
       is first offered in this cycle: the error
=====  ============================================================

7. Bench tests
==============

Each finding becomes a directed test of the top-level testbench, listed
below. The keys named A and B share every candidate bucket and filter counter
that the test needs, and the other candidate buckets are loaded so that the
shared bucket is the least loaded.

====  ==============================================  ===============================================
Test  Stimulus                                        Expected outcome
====  ==============================================  ===============================================
1     insert A, then insert B with its probe in the   A and B in different ways, both found by later
      bus slot right after A's write                  lookups, FLOWS = 2
2     insert A, then present a lookup of A whose      either result is allowed, and every lookup
      cycle 4 is the slot right after A's write       presented after A's status hits
3     teardown A, then insert B four cycles later,    no lookup of B is screened after B's status,
      counter shared and starting at 14               counter back to 14 after a teardown of B
4     insert A, teardown A, insert A, each four       statuses OK, OK, OK, A present once, its
      cycles apart, with lookups of A every second    counter raised once, no screened lookup while
      cycle                                           A is present
5     insert A and B with a single free way, then     B FULL while A is present, B OK after A's
      teardown A and insert B back to back            teardown, in the way that A held
6     insert A, teardown A three cycles later and     statuses OK, OK, OK, A present once, its
      insert A in the next cycle, no lookups          counter raised once
====  ==============================================  ===============================================

8. Decisions
============

The specification is silent on the points listed below. Each model follows
the choice given.

=========================================  ====================================================
Point                                      Choice
=========================================  ====================================================
when a flow is present                     from the slot of its write on the bus
when the pending word is compared          in the probe's data cycle (section 6.1)
order of a teardown's steps                counter read, then clear, then counter write
                                           (section 6.2)
offer of a clear                           a cycle in which it is the oldest table
                                           operation, taken or refused by a lookup probe
screened lookup and the operation that     the lookup is ahead, as its probe would have
takes its slot                             been
"last counter write is captured"           the W word is written into the SRAM
bus slot between a probe and a table       the older entry first, which is always the
operation                                  table operation
status and the counter write               status no earlier than the cycle after W's write
status and the table operation             its write or clear is on the bus, and six cycles
                                           have passed
recorded same-key entry that has left      the record is dropped (section 6.3)
same-key outcome                           taken from the earlier entry's decision, not from
                                           the reference
=========================================  ====================================================

9. Omissions
============

The models leave out the items listed below.

- Four subtables and four filter banks: one bucket and one counter stand for
  them, so the choice among candidate buckets and ties between subtables is
  not checked.
- The reserved operation code, the clear sweep after reset, reset itself and
  the result merge.
- Throughput: the pipeline model checks progress, not the rate of one update
  every four cycles.
- A clear or modify that passes waiting inserts. Both models send table
  operations in acceptance order, so a passing clear, which releases its
  decrement only once it is on the bus, is not checked.
- The spacing of update probes: the pipeline model lets probes go in
  consecutive slots and decides in one cycle, which allows more orders than
  the sequencer.
- The message model has one lookup in flight. The first run, with two, took
  16 minutes for 68,689,954 states and found no error.
- Three entries in flight are checked with one key only. With two keys and
  three updates the run takes 477 s for 51,636,472 states, past the limit of
  ``make model``, and found no error. Four entries and runs of five updates
  or more are not checked.
