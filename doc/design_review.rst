..
   --------------------------------------------------------------------------
   design_review.rst : faults found in the plan and their fixes
   --------------------------------------------------------------------------

==============================
Olongapo-FSE design review
==============================

1. Method
=========

The plan was read against the requirements by readers who had no part in it,
each looking for one kind of failure: ordinary operation, limits and mode
changes, and budgets. A finding names a concrete failing case. Later findings
came from a second reading of the plan and from writing the specification and
the update sequencer. Each row below gives the failing case, its severity, the
fix or the reason for none, and the bench run, model or flow run that covers
it. Bench runs are named by their ``+test`` argument. The last findings
came from a review of the frozen RTL and of the sign-off's mutation test.

2. Findings
===========

The findings of the first reading are listed below.

====  ================================================================  ========  ======================================================  ==============================================
No.   Failing case                                                      Severity  Fix                                                     Covered by
====  ================================================================  ========  ======================================================  ==============================================
R1    Insert A takes the lowest free way of a bucket. Insert B of the   serious   Update probes return the bucket's free-way mask, and    ``collide``, ``random``; the pipeline
      same bucket probes before A's write is on the bus, sees the                 the decision corrects it for every earlier update       ordering model
      same way free and overwrites A, whose counters stay raised.                 whose table operation was not on the bus at the probe
R2    ``upd_ready`` low on a key equal to one in flight would depend    serious   ``upd_ready`` is a flip-flop output. A same-key         ``same_key``; sign-off setup of
      on ``upd_key`` in the same cycle, with -25 ps left for a                    update starts from the earlier one's outcome            ``upd_ready`` at SS
      104-bit compare.
R3    A transfer is taken at the edge where a reset takes effect and    serious   ``upd_ready``, ``res_valid``, ``sts_valid`` and         ``core_reset``, ``apb_reset``,
      is never answered.                                                          ``pready`` are gated by their domain's reset, which is  ``both_reset``
                                                                                  asserted asynchronously
R4    With one feed point per bump the top's drop exceeds its share.    serious   Each bump is fed at the points under its 16 um pad.     sign-off ``ir`` at both levels, summed in
                                                                                  Drop is shared as 0.5% in a partition and 2.5% in the   the README
                                                                                  top
R5    A feed-through budgeted inside the port delays is left about      serious   Feed-throughs have their own bound of 170 ps, set by    partition sign-off timing; flat timing
      100 ps at the worst position.                                               the output delays. Register paths are budgeted at the
                                                                                  worst position
R6    Cell estimates were off by a factor of two.                       serious   WAYS is chosen from placed cells and SRAMs taken        run record of the first synthesis and
                                                                                  together. The planned size is corrected, not padded     placement
R7    With 8 um pair channels the strip was 5.6 to 6 to 1.              serious   Pair channels of 6 um. The outline is set at RTL        floorplan check
                                                                                  freeze from measured utilization
R8    ``req_out`` was counted as 163 bits.                              minor     It is 159 bits.                                         floorplan check of the partition's pins
R9    The tie-offs of ``u_subtable3``'s result inputs had no place.     minor     A 4 um strip east of ``u_subtable3`` holds them.        top routing; sign-off ``structure``
R10   Clock taps on M4 cannot reach south-edge clock pins.              minor     Taps on M5 to M5 pins.                                  top clock tree and routing
R11   The SRAM hold after derate is 55 ps, and the pipeline has room    minor     Both corrected.                                         timing runs
      for one station each way, not two.
====  ================================================================  ========  ======================================================  ==============================================

The findings of the second reading are listed below.

====  ================================================================  ========  ======================================================  ==============================================
No.   Failing case                                                      Severity  Fix                                                     Covered by
====  ================================================================  ========  ======================================================  ==============================================
S1    Flow K is torn down and inserted again four cycles later. Both    serious   An update probe carries the hit, the hit way and the    ``same_key``; the pipeline ordering model
      probes hit, so no free-way mask exists for K's bucket and the               free-way mask, also on a hit. The re-insert starts
      re-insert can overwrite another flow.                                       from the teardown's outcome (K absent), and the
                                                                                  pending clear frees K's way in the mask
S2    The clock insertion that matches the far partition leaves the     serious   Port budgets count from the mean clock arrival at the   sign-off ``sdc`` and ``clocks``; insertion
      outputs no budget if it is counted from the clock pin.                      port registers, and the insertion to them is given to   in the integration notes
                                                                                  the chip in the integration notes
S3    An insert's OK can precede its counter and table writes, so a     serious   A status is returned only after every write of its      ``random``, ``workload`` (every lookup
      lookup presented after the status is screened.                              update has taken effect                                 after a status is checked against it)
S4    A later insert saturates a shared counter at 15 before an         serious   Counter changes are applied in acceptance order. A      ``counter``
      earlier teardown lowers it, so the counter stays at 15.                     teardown's decrement follows its clear, and later
                                                                                  increments wait behind it
====  ================================================================  ========  ======================================================  ==============================================

The findings made while writing the specification and the sequencer are
listed below.

====  ================================================================  ========  ======================================================  ==============================================
No.   Failing case                                                      Severity  Fix                                                     Covered by
====  ================================================================  ========  ======================================================  ==============================================
D1    An update spends about 25 cycles in flight at full load, so an    serious   The in-flight table has 12 entries.                     ``workload`` (update interval)
      eight-entry table fills and ``upd_ready`` falls below one
      update every four cycles.
D2    An entry that leaves the table as soon as its write is on the     serious   An entry stays seven cycles after its table operation,  ``collide``, ``random``; the pipeline
      bus cannot correct a younger probe that went on the bus just                which covers the probe's round trip to its decision     ordering model
      before that write, and R1 returns.
D3    Correcting a probe only for updates whose write was not yet on    serious   Every older update in flight that touches a way of the  ``collide``, ``random``, ``ordering``
      the bus needs a snapshot at the probe, and a write launched in              bucket overrides the probe, the youngest one winning.
      the cycle of the snapshot is counted twice against a later                  One whose write preceded the probe agrees with it, so
      claim of the same way.                                                      no snapshot is kept
D4    A command from the APB domain sent as a toggle is repeated when   minor     A four-phase request and acknowledge handshake, which   ``apb_reset``, ``both_reset``
      the APB reset alone clears the toggle.                                      acts only on a rising request
D5    The lookup rate is a rule of the source, with no stated outcome   minor     A lookup in the cycle right after an accepted lookup    ``gaps``
      when it is broken.                                                          is ignored and gives no result
D6    The decision in one cycle (probe correction, free counts and      serious   Two cycles of decision, with probes at least two        top placement timing; ``random``
      bucket choice) took about 1.8 ns at placement.                              cycles apart so that decisions never overlap
D7    The APB read path from ``paddr`` to ``prdata`` had no budget      serious   The response comes from registers loaded in the setup   top placement timing; ``registers``,
      between 5 ns outside delays at each end.                                    phase or on the acknowledge                             ``apb_reset``
D8    Updates that share the lookups' hash wait behind lookups, and     serious   The sequencer has its own copy of the hash              ``random`` (bursts of back-to-back updates)
      back-to-back updates then drop ``upd_ready`` with the table far
      from full.
D9    With a lookup every second cycle, probes and table writes use     serious   A screened lookup leaves its slot to updates, and a     ``workload`` (update interval 4.000)
      every free bus slot, and a teardown's clear waits behind inserts            clear or modify with no same-key update in flight may
      that wait for their counters: the update interval was 4.46.                 pass waiting inserts
D10   One pending write broadcast to every SRAM put 128 more nets       serious   Each SRAM pair keeps its own pending write              partition global route (no overflow)
      into each 6 um pair channel, and global routing overflowed.
====  ================================================================  ========  ======================================================  ==============================================

The findings of the review of the frozen RTL are listed below.

====  ================================================================  ========  ======================================================  ==============================================
No.   Failing case                                                      Severity  Fix                                                     Covered by
====  ================================================================  ========  ======================================================  ==============================================
F1    The filter's ``write_free`` and ``no_underflow`` and the          serious   Restored outside synthesis, and checked only from the   every bench run; sign-off ``gatesim``
      sequencer's four assertions were removed, because they fired                first reset on. The top's synthesized netlist is
      from the random start of gate simulation before the testbench               unchanged
      asserted its reset. A fault that only they catch passes unseen.
F2    Mutants survive the bench: the way's pending-word forward stuck   serious   A modify's write held pending past its status by a      ``ordering``; sign-off ``mutants``
      at 0, four on the same-place decision and one bit of the hold               probe in every cycle, at every way; the only free way
      count.                                                                      freed and taken with updates between, at gaps of one
                                                                                  to four; two free ways taken around a delayed write,
                                                                                  from every entry of the in-flight table; the status
                                                                                  of every insert checked against the last lookup that
                                                                                  missed its write. Three mutants still pass, and each
                                                                                  leaves every output unchanged
====  ================================================================  ========  ======================================================  ==============================================

The findings of the review of the closure runs (partition S09, top E11)
are listed below.

====  ================================================================  ========  ======================================================  ==============================================
No.   Failing case                                                      Severity  Fix                                                     Covered by
====  ================================================================  ========  ======================================================  ==============================================
F3    Router markers at the SRAM pin edges in the pair channels, and    serious   M3 and M5 kept out of a 0.15 um strip along every SRAM  detailed routes of runs S17e, S18 and
      lvs shorts from them (29 in run S09).                                       pin edge for the detailed router (run S13, no marker).  S20; sign-off ``routing`` and ``lvs`` of
                                                                                  The strips did not hold on the new port budgets: run    the partition (runs S17e, S18, and S20,
                                                                                                                                          signed off)
                                                                                  S16 ended at 20 M4 shorts, all inside the two bands
                                                                                  over the SRAM row, where a pin has no M6 row to
                                                                                  escape on. The two bands there became six of H/27, one
                                                                                  in each sixth of the SRAM row, so that no pin lies
                                                                                  more than 2.76 um from M6; the lower band and every
                                                                                  signal pin stay, the M6 supply pins follow the
                                                                                  bands. Run S17e routed with no marker; runs S20 and
                                                                                  S24 (of record) pass their sign-off whole
F4    A feed-through took 160 ps over 158 um and the far request        serious   Repeated feed-throughs, no station: every port-to-port  partition sign-off ``slack`` (run S13); flat
      missed into ``u_subtable3``.                                                path has a BUFx12f driver beside its pin and a          timing (bus plan, E27 with S20); rebudget open
                                                                                  repeater halfway on M4 to M6; latency stays 11 cycles.
                                                                                  The partitions' clock pins, which fell about 30 ps a
                                                                                  partition along the strip once routed, are padded to
                                                                                  the latest by the top's final stage. Flat on E16s:
                                                                                  -71.3 ps at SS into ``u_subtable3``; E17 -3.7 ps; E21
                                                                                  -21.8 ps (S14b's views); E26 and E27 on S20's views
                                                                                  +2.8 ps, met. The request into ``u_subtable3`` still
                                                                                  arrives 46.9 ps after the partition's 632 ps budget,
                                                                                  so the rebudget stays open
F5    A 700 um scan hop from ``u_subtable3`` to the top drew setup      serious   Sign-off holds scan_en at 0 in func and times the hop   top global route (run E12); sign-off ``slack``
      repair at the functional clock.                                             in shift; the func cut through                          in both modes (run E27); ``make scan-hop``
                                                                                  ``u_subtable3/scan_out`` is proved by ``make
                                                                                  scan-hop`` (SE of both heads a constant 0 in func).
                                                                                  The flow now times SI for setup as the sign-off's func
                                                                                  mode does: E26, which cut it, missed by 23.0 ps on
                                                                                  ``scan_in[3]`` behind two hold buffers; E27 meets it
                                                                                  by +31.4 ps
F6    The top's port registers came out away from the mean that the     serious   Clock gates ICGx4; the top's port registers padded to   sign-off ``clocks`` of the top (run E12);
      budgets count from, and hold cells broke setup on inputs.                   the mean at the tree. The constraints are read again    sign-off ``slack`` (run E16)
                                                                                  on the wires before each repair, so the budgets count
                                                                                  from the sign-off's register; an input's hold delay
                                                                                  goes ahead of the short path's pin with the most
                                                                                  setup slack, not at the register (run E16). Run
                                                                                  E17 meets hold, but its delay cells on the update
                                                                                  inputs, timed without their new wires, cost them
                                                                                  setup (-20.8 ps). Run E19 meets both in its sign-off
F7    The top was built and streamed on partition views that no         serious   The stream is keyed on the views' content, and          sign-off ``levels`` (run E16s)
      signed-off partition run made.                                              ``make signoff`` builds the partition first. Run E16
                                                                                  is built and streamed on S13's views, and levels
                                                                                  passes; so does run E19 on S14b's views
F8    A stage lost its database in a report that failed.                minor     Both levels' route stages write the database before     run S11 (its first routed database kept)
                                                                                  any report
F9    Clock slew at the partitions' tree pins exceeded the limit in     serious   Partition leaves beside their registers, a leaf for     flat ``clock_tree`` (bus plan, E27 with S20)
      flat timing (216.5 ps at SS, run E10 with S08).                             registers on inner nets, and clock wires repeated
                                                                                  beyond 60 um; the partition's patch gives the buffers
                                                                                  that drive such pins BUFx12 (59.1 ps, S14b). At the
                                                                                  top, 74.6 ps on 2 clock gates behind one leaf buffer
                                                                                  (E21) went with the gates held to 30 um clusters
                                                                                  (E24): on E26 and E27 with S20 every pin of both
                                                                                  levels meets at TT (top 48.9 ps, partitions 52.6 ps);
                                                                                  fixed
F10   Top hold at SS (-23.0 ps) and slew at both levels.                serious   Partition: ECO swaps with 3 ps of setup and 5 ps of     sign-off ``slack`` and ``electrical``
                                                                                  hold margin and a patch stage that buffers the slew
                                                                                  misses the swaps cannot reach (run S13 passes). Top:
                                                                                  the same swaps, slew passes (E16s); a patch on the
                                                                                  extraction with hold delay cells on the short paths'
                                                                                  pins, routed net by net (E17): hold met (+6.1 ps at
                                                                                  FF). E19: hold +3.7 ps at FF, setup -24.8 ps on 1
                                                                                  endpoint behind a BUFx24 whose far loads saw 163 ps of
                                                                                  slew. E21: the final stage's second patch gives such
                                                                                  loads a clone of their buffer: setup +6.5 ps at SS,
                                                                                  hold +3.9 ps at FF in sign-off; fixed
====  ================================================================  ========  ======================================================  ==============================================
