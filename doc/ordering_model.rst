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
specification (Olongapo-FSE flow-state engine).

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
Rule of the specification          Guard in the message model
=================================  ==================================================
three cycles after the counter     an insert's write is sent after its counter
                                   acknowledge, and after every lookup that read the
                                   filter before an increment has sent its slot
clear before decrement             a teardown's decrement is sent after its clear is
                                   on the bus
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
4             screen decision and the lookup's own bus slot, screened or not
s + 2         probe reads all ways, or a write or clear moves next to the SRAMs
s + 3         probe data with the pending word forwarded, or the write commits
              if no probe reads, else it becomes the pending write
s + 6         decision of an update probe
============  ==================================================================

A counter read issued in cycle r returns its data in r + 1, and the modified
word is held in the W register until the next cycle without a lookup read,
which writes it. W's word replaces the read data when W is still occupied at
r + 1. A read may be issued in the cycle in which earlier data arrives only
when the next cycle has no lookup read. An insert's write goes on the bus at
least ``INSERT_GAP`` = 3 cycles after its W word is written into the SRAM, a
teardown's counter read follows its clear by at least one cycle, and an entry
returns its status no earlier than ``HOLD`` = 6 cycles after its table
operation.

3.2 Sizes
---------

The sizes of the pipeline model are listed below.

=====================  =======  ===============================================
Size                   Value    Reason
=====================  =======  ===============================================
ways                   2        an insert can claim the way a teardown frees
in-flight entries      2        two entries already overlap every step
updates per run        3        insert, modify or teardown, then a third update
counter start          0, 14    zero crossing, and saturation at the first insert
=====================  =======  ===============================================

4. Properties
=============

Both models check the properties listed below. A flow counts as present from
the cycle in which its write goes on the bus, because every later probe sees
it.

==============================================  ======================================
Property                                        Check
==============================================  ======================================
a present flow is never screened                at a screened lookup's slot, the table
                                                in bus order holds no flow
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

The runs of ``make model`` gave the results listed below, with four threads.

=========================  ===========  =========  =================
Run                        States       Time (s)   Result
=========================  ===========  =========  =================
messages, two ways         2,690,343    34         no error found
messages, one way          586,943      7          no error found
pipeline                   13,758,798   108        no error found
=========================  ===========  =========  =================

With the rules as specified, neither model finds a counterexample. The
sensitivity runs listed below change one rule in a copy of the pipeline model
to show that the properties can fail and to measure the margins.

======================  =================================================  ==========
Change                  Result                                             States
======================  =================================================  ==========
``INSERT_GAP`` = 0      no error found                                     13,181,858
``INSERT_GAP`` = 1, 2   no error found                                     13,181,858
``HOLD`` = 5            no error found                                     12,722,632
``HOLD`` = 4            status differs from the sequential reference       1,048,485
``HOLD`` = 0            status differs from the sequential reference       703,514
teardown counter read   counter below the flows present                    58,489
before its clear
pending word forwarded  probe misses a table operation ahead of it         163,611
at the SRAM read
======================  =================================================  ==========

An insert's write needs only to follow its W write by one cycle: a lookup
that read the old counter in the cycle before the W write owns the slot two
cycles later, so the write cannot go on the bus before that slot. The model
can take no table operation in the cycle of its own W write, so a gap of 0
behaves as 1. The three-cycle rule therefore has two cycles of margin. The
six-cycle hold has one cycle of margin: a hold of five passes only because
the model decides a probe before it returns a status in the same cycle.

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

Section 4.5 of the specification lists the counter operation before the table
operation and states that each entry passes the steps in order, but it also
requires a teardown's counter read to follow its clear. Read literally, a
teardown can never proceed. Both models issue a teardown's clear first and
its counter operation after, while the counter operations and the table
operations each stay in acceptance order. The sensitivity run in section 5
shows that the counter falls below the flows present when the clear does not
come first. The specification should list the order per operation.

6.3 Recorded same-key entry
---------------------------

The youngest earlier entry with the same key is recorded at acceptance. That
entry can return its status before the younger entry is decided, once its
table operation is older than the younger entry's probe, and its slot in the
in-flight table can then be taken by a newer update. Both models drop the
record when the recorded entry leaves, and the younger entry then uses its
own probe, which already sees the table operation. The RTL must drop the
record in the same way, or it will read the outcome of an unrelated entry.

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
order of a teardown's steps                clear, then counter operation (section 6.2)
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
- The message model has one lookup in flight. The first run, with two, took
  16 minutes for 68,689,954 states and found no error.
- The pipeline model has two in-flight entries and three updates per run,
  which take 108 s. Three entries in flight, as at full rate, and runs of
  four updates or more are not checked.
