# Olongapo-FSE flow-state engine

Olongapo-FSE is one flow-state engine of a firewall line card: it keeps the
state of up to 8,192 IPv4 flows for one 400GbE port. A lookup hashes its
104-bit 5-tuple, reads four counters of a counting Bloom filter and, unless
the filter screens it out, probes four d-left subtables for the flow's state
and index, in 11 cycles. An update port inserts, tears down and modifies
flows, and an APB slave gives statistics. It is built in ASAP7 at 1,190.48 MHz
(840 ps): a top, `fse_engine`, and one partition, `fse_subtable`, placed four
times, with 40 SRAMs.

![Routed engine](runs/fse_engine_routed.png)

The routed engine of run E21 above, as its final stage left it: the top's
region with its eight filter SRAMs at the west end, the four partitions to
the east, and the three M6 bands of that run kept for the chip's descriptor
buses (seven from run S17 on).

**The engine is not signed off.** The partition `fse_subtable` is signed off
(run S20, which the flow at this commit builds: SIGNOFF PASS); the top and
the checks across levels are not. The top's last sign-off (run E21,
built and streamed on S14b's views) is SIGNOFF OPEN: 28 checks pass, setup
and hold among them, and the one open item, its static drop, is a limit of
the sign-off command (`tool:`). Flat timing of the far request, bus skew and
clock slew at two top pins fail the project's checks across levels. The
status of each level and every open item are given below and in
`signoff/pending`.

The partition's flow at this commit, on the port budgets of run S15b and
with the descriptor bands of run S17 (seven bands, section 6 of the
specification), builds run S20 (`runs/fse_subtable_19_pads.rst`), whose
sign-off passes whole and is recorded. The top has not been built on S20's
views to the end: E21's figures come from the views of the earlier
partition of record, S14b, and the top's flow has changed since (the seven
bands, the clock gates in 30 um clusters of trial E24). Run E26, the top's
flow of commit a1f3c77 on S20's views (`runs/fse_engine_26_s20.rst`), routed
to 0 markers and passes every check of its sign-off but `slack`: setup in
the func mode misses by 23.0 and 10.1 ps on two scan inputs into the SI
pins of their chains' heads, which the flow cuts from setup and its hold
repair padded; the drop's `tool:` row stays open (5.35% and 4.90% at the
one point). The constraints at this commit time SI for setup in the flow
as the sign-off does; the change reruns the top from synthesis and has not
been run.

## Targets and results

The targets of the specification are listed below against the measured
results, with the run that gave each. Runs are recorded in `runs/`, with the
commit that made each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 840 ps at SS, 5% OCV, 25 ps uncertainty | sign-off setup +0.8 ps at SS, hold +7.0 ps at FF, every port budget met (budgets of specification section 8, rebudgeted from flat timing on S14b, run S15b) | S20 |
| Core clock, top | as above | sign-off setup +6.5 ps at SS (`upd_valid` into `u_update_seq.ready_q_reg`; E19's miss on `bus_key[20]_reg` now +16.5 ps), hold +3.9 ps at FF, +8.2 ps at TT, +15.5 ps at SS | E21 |
| Buses across levels (flat) | met, registers at both ends within 20 ps | every bus met at SS and FF, request to `u_subtable3` +2.9 ps at SS (E26 with S20, E26 not signed off; E21 with S14b: -21.8 ps); bus skew 24.5 to 61.8 ps at SS (E26 with S20; E21 with S14b: 37.7 to 65.9 ps) | E26 with S20, E21 with S14b |
| Lookup rate | one every 2 cycles | 2.000 cycles | bench `workload` |
| Update rate | one every 4 cycles | 4.000 cycles | bench `workload` |
| Lookup latency | at most 14 cycles, equal for every subtable | 11 cycles for every subtable, on the RTL and on the final netlists of E21 and S14b (all 12 bench runs pass with the lane check, `make -f tb/bench.mk bench-lanes-netlist`; E19 before) | bench `workload`, lane check |
| Partition utilization | 54% | 55.5% routed, no fill | S20 (S13, S14b the same) |
| Top channels | at most 12 um | 10.37 um vertical, 10.18 um south | E05 |
| SLVT share | at most 25% at each level | partition 4.3%, top 5.5% (flow reports) | S20, E21 |
| Static IR drop | 3% (0.5% partition, 2.5% top) | partition 0.29% VDD (S20; S14b 0.34% VDD, 0.36% VSS); top at its own cells 0.89% VDD, 1.75% VSS (sum 1.22% and 2.11%, `make ir-cells`); the top's sign-off reads 6.25% and 6.90% at the one point where it draws each partition's whole current (pending, `tool:`) | S20; S13, E16s, E17, E19, E21 (same figures) |
| Power at the sustained workload, TT | no limit given | engine 343.09 mW (E21 and E19 with S14b; 343.15 mW on E17): each partition 66.77 mW (58.90 mW of it its 8 SRAMs), the top's 8 SRAMs 58.77 mW, the top's own cells 17.25 mW; activity of the bench's `workload` run over 17.44 us (sign-off `power`); the partition of S20 66.52 mW | S14b, E21, S20 |
| Port-register skew | 42 ps (5% of the period) of the mean | met at both levels, every corner (sign-off `clocks`; partition 26.4 ps, top 31.9 ps) | S20, E21 |
| Clock-pin slew | 60 ps at TT | met at the registers of both levels (sign-off `clocks`; partition 48.8 ps on S20); across levels on E21 with S14b 74.6 ps at the top (2 pins, clock gates behind one leaf buffer; 78.6 ps on 7 pins on E17) and 59.1 ps in each partition (`make clock-tree`); across levels on E26 with S20 met at every pin (`make clock-tree`: top 50.0 ps, each partition 52.6 ps at TT) | S14b, E21, E26 with S20 |
| Strip aspect | about 5:1 | 5.38 (855.79 x 159.22 um) | E05 |
| Bench coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 29 of 30 (96.7%), 18 of 20 (90%) | sign-off `mutants` |

Die areas: `fse_subtable` 162.00 x 149.04 um (24,144 um2), `fse_engine`
855.79 x 159.22 um (136,259 um2). The partition's outline was set from its
measured utilization (54.7% to 55.5% of the core after routing, without
fill, runs S05e to S09, against the 54% of the plan) and the strip's aspect
(5.38 to 1).

## RTL freeze

The RTL under `rtl/` is frozen at commit 64f507f. Its last change, one reset
station register for each partition, was called for by the top's run E09
(one register for all four missed setup by 139 ps at the far partition).
Any later change to `rtl/` needs a reason from a report, a review or a
failing test, named in its commit. Changes since the freeze:

| Commit | File | Change | Reason |
|---|---|---|---|
| 33830ff | `rtl/top/fse_engine.sv` | both reset stations cleared at once by the core reset, released through the chain as before | gatesim of run E10 failed in all 24 runs: from a random or all-ones start a partition ran two edges on the stations' power-on values, and `a_single_pending` fired |
| 33830ff | `rtl/top/fse_update_seq.sv` | `place` declared as a packed array | rtl check of run E10: synthesis kept `place` as a memory and renamed its flops by merged word, so 92 registers were paired with the wrong RTL entries and 64 had no partner |
| 0e6b6a5 | `rtl/top/fse_filter_bank.sv`, `rtl/top/fse_update_seq.sv` | assertions `write_free`, `no_underflow` and the sequencer's four restored, kept out of synthesis and checked from the first reset on; the top's synthesized netlist is unchanged | design review, finding F1: they had been removed because they fired from the random starts of gatesim before the testbench asserted its reset |

Pins and outline since the freeze: the outlines are unchanged. The
partition's M6 supply pins (its M6 straps) moved with the descriptor bands
of run S17, which left every signal pin in place: run S16 ended at 20
routing markers inside the two bands over the SRAM row
(`runs/fse_subtable_17_bands.rst`).

The testbench asserts its power-on reset at 0.1 ns, ahead of the first
rising clock edge, for the same gatesim failure.

In the shift mode both resets are held released by case analysis, since the
tester keeps them high while the chains shift (the scan flush drives them so).
The test-mode reset bypass is therefore timed in no mode, because the project
has no capture mode. This is a known gap.

Mutants that survived the bench in the CI run on commit d77e9f3 were
`fse_way.sv:61` (`forward` stuck at 0 in `u_subtable1`, way 0),
`fse_update_seq.sv:777` to `779` (four mutants of the `same_place` decision,
each on one pair of entries) and `fse_update_seq.sv:792` (the load of `hold`
in one entry). The tests of design review finding F2 catch the first and the
`same_place` mutants of line 778 and of the compare on line 779. Three stand as
survivors, and each leaves every output unchanged:

- line 777 (entries 5 and 6) and `choose_valid` stuck at 1 on line 779
  (entries 4 and 7) change a `same_place` bit that is written again when the
  younger entry of the pair is decided, before any decision reads it;
- line 792 turns the load of entry 4's hold count into a decrement, but the
  count has always run down to 0 when it is loaded, so it still wraps to 7.

A hold count of 6 in every entry, applied by hand, changes only the cycle of
each status, because a probe's result returns seven cycles after it goes on
the bus and a count of 5 covers that. The bench catches it by the status
timing of specification section 4.5.

## Status

| Item | Status |
|---|---|
| Specification, interface, design review | written (`doc/`) |
| RTL, bench, reference model, ordering models | all twelve bench runs pass; RTL frozen, with three changes since (table above) |
| Partition | run S20 (`runs/fse_subtable_19_pads.rst`), built by the flow at this commit: `signoff run --record` whole, **SIGNOFF PASS**, 28 checks pass; setup +0.8 ps at SS, hold +7.0 ps at FF, drop 0.29%, clock slew 48.8 ps, port-register skew 26.4 ps, 1,687.5 um2 of cells, 55.5%, SLVT 4.3%. S20 is run S18's flow with two changes: an input register behind a feed-through gets its pad only where its hold at FF on the first global route, without the pad, is under 25 ps (68 pads, 62 without; S18's seven setup misses were registers behind a pad with 52 to 63 ps of hold), and a trim stage runs the ECO stage's swaps again after the patch stage's route. Run S19 judged the pads on placement estimates and missed setup by 6.0 ps on one register. Earlier partitions of record: S14b (`runs/fse_subtable_14_patch.rst`, SIGNOFF PASS, and again on the port budgets of run S15b), built before the seven descriptor bands of run S17 (`runs/fse_subtable_17_bands.rst`), which S16's 20 routing markers inside the two bands over the SRAM row called for; S17e and S18 (`runs/fse_subtable_18_trial.rst`) were not adopted |
| Top | run E21 (`runs/fse_engine_21_patch.rst`): run E19 (`runs/fse_engine_19_route.rst`, the whole top on S14b's views by the flow of commit d0bd409, 0 routing markers, setup -24.8 ps at SS on `bus_key[20]_reg`) taken from its routed patch through the final stage of commit 2a54a82, whose second patch splits each heavy buffer net on a path short of setup: the far loads go to a clone of the buffer beside them (3 nets, among them the BUFx24 of 43 loads on E19's miss), routed again to 0 markers on the first try and given an ECO round of its own. `signoff run` whole: SIGNOFF OPEN, 28 checks pass (slack, routing, drc, lvs, electrical, clocks, levels, gatesim, power among them); open: the drop's `tool:` row alone (see below). Setup +6.5 ps at SS, hold +3.9 ps at FF. Run with `--record` (`runs/signoff.csv`). Trial E22 (clock sinks on clones of their leaf buffer) broke hold and was not adopted. Trial E24 (`runs/fse_engine_24_gates.rst`): the clock gates, which the tree builder clusters as macro sinks up to 324 um across, held to 30 um clusters; on E19's placement the worst gate clock pin reads 56.4 ps at SS at the tree stage against 71.0 ps, global route -3.1 ps (E19 -2.9 ps), detailed route 0 markers; its final stage did not finish in this session. Run E26 (`runs/fse_engine_26_s20.rst`), the top's whole flow of commit a1f3c77 on S20's views, 14 threads: global route +7.8 ps after repair, detailed route 0 markers in 12 iterations, final stage's ECO on the routed patch +3.3 ps setup and +2.3 ps hold; `signoff run`: SIGNOFF FAIL on `slack` alone besides the drop's `tool:` row, setup -23.0 ps at SS in func on `scan_in[3]` into `u_update_seq.place[205]_reg/SI` (two hold buffers of the flow's repair on the port) and -10.1 ps on `scan_in[5]`; hold +2.8 ps at FF in both modes. Not adopted; E21 stays the top's record. The constraints now leave SI timed for setup in the flow, as the sign-off's func mode times it (not yet run) |
| Static drop of the top | the sign-off now counts each partition at its own run's 66.77 mW and draws it at one point of the partition's supply pins, where it reads 6.25% VDD and 6.90% VSS with the bumps as sources. This is a limit of the command's model, listed in `signoff/pending` as `tool:`; `make ir-cells` stands in: the top's own cells in the same analysis plus the partition's own drop, 1.22% and 2.11% against 3% (E16s, and E17, E19 and E21 again with signoff 1.6d: the same figures) |
| Flat timing, clock trees across levels | `make flat-timing` on E26 with S20 and the sign-offs' extraction passes: every bus met at SS and FF, the far request +2.9 ps at SS; the flat arrivals run over two port budgets (own result lane 245.4 to 250.8 ps against 240 ps, `u_subtable3`'s request 678.9 ps against 662 ps), which the script prints without failing. `make clock-tree` on the same pair fails on bus skew alone: 24.5 to 61.8 ps at SS against 20 ps (the top's request launch registers spread 39.6 ps); clock slew at TT is met at every pin of both levels (top 50.0 ps, partitions 52.6 ps). Before, run on E21 with S14b and the sign-offs' extraction: request into `u_subtable3` -21.8 ps at SS (E19: -21.7 ps), all else met, and every port budget but the far request's met; bus skew 37.7 to 65.9 ps at SS against 20 ps; clock slew at TT 74.6 ps on 2 top pins (clock gates), every partition pin met (`doc/bus_plan.rst`) |
| Hand-off views | `make handoff` on E21 with S14b (their sign-offs' netlists and extraction) wrote every view of section 2 of `doc/integration.rst` for both levels: GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist, the SDC of each mode, and the top's clock files. E21 is not signed off (its drop is open), so these are no release views |
| Sign-off | the partition is signed off (S20, the flow at this commit); the top is not (E21, on S14b's views: SIGNOFF OPEN on the drop's `tool:` row alone) |
| Flow since E21 | E21's figures come from the flow of commit d0bd409 up to detailed routing and the final stage of commit 2a54a82; since then the top's tree holds its clock gates to 30 um clusters (E24), and both levels' floorplans carry the seven descriptor bands of S17. The partition's flow builds S20 (signed off); the top's flow built E26 on S20's views (commit a1f3c77), whose sign-off fails setup in func on two scan inputs (-23.0 ps); since then the constraints time SI for setup in the flow, and the top has not been rebuilt |

Each figure above names its run, and each run record names the commit that made it.

## Release

No release has been made. Release 1.0 is to be the commit whose `make
signoff`, from a clean checkout with an empty build folder, this README
reports with SIGNOFF PASS at both levels and the flat run passing. On the
runs so far the partition passes (S20) and these
items are open (`signoff/pending`): the top's drop as the sign-off
measures it (`tool:`), flat timing of the far request (-21.8 ps at SS, E21
with S14b), bus skew (37.7 to 65.9 ps against 20 ps) and clock slew at 2
top pins (74.6 ps against 60 ps at TT), and the IR sum that carries the
sign-off's drop. The top's sign-off passes every other check (E21, on
S14b's views). A release run rebuilds the partition, which the flow builds
as S20 (signed off), and the top on S20's views. The flow of commit
a1f3c77 built that top as E26, whose sign-off fails setup in func by
23.0 ps on two scan inputs (`runs/fse_engine_26_s20.rst`), besides the
drop's `tool:` row; the constraints' change for it has not been run.

## Use

The sign-off command `signoff` (installed on the machine) is a tool the
project needs: it is the project's sign-off, and only its `SIGNOFF PASS` is
signed off. Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout are used as
installed, with the ASAP7 kit in `$PDK_ROOT` and its platform in `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: RTL sign-off checks, partition flow through global placement, early constraint checks of both levels, own checks with self-tests |
| `make -f tb/bench.mk bench` | every bench run |
| `make -f tb/bench.mk bench-lanes` | every bench run with the result lane check at the partition ports; `bench-lanes-selftest` runs it on a top whose `u_subtable2` lane is one cycle late |
| `make -f tb/bench.mk bench-lanes-netlist` | every bench run with the lane check on the final netlists of both levels (`LANE_NET_TOP`, `LANE_NET_PART`, by default `build/fse_engine/final.v` and `build/fse_subtable/final.v`); `bench-lanes-netlist-selftest` runs it on a copy of the top's netlist whose `u_subtable2` lane is one cycle late after reset, and `vt-models-selftest` compares the generated sequential cell models with the kit's |
| `make subtable-place`, `make engine-place` | the flow of a level through placement (other stages likewise) |
| `make model` | the Murphi ordering models (outside CI; needs the `rumur` package) |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks |
| `make ir-cells` | after `make signoff`, the top's static drop at its own cells in the sign-off's analysis plus the partition's own drop, against 3%; stands in for the sign-off's drop at the partitions (`signoff/pending`, `tool:`) |
| `make handoff` | after `make signoff`, the views of both levels for the chip in `build/handoff` (Olongapo-FSE integration notes, section 2) |

The project's own checks cover only what the sign-off does not measure:
floorplan and scan rules, utilization, channel widths, SLVT share,
four-state reset, scan flush, flat timing across both levels, clock trees
across levels, the sum of both levels' static drop (`scripts/`), the top's
drop at its own cells plus the partition's (`make ir-cells`, which stands in
for the sign-off's drop at the partitions; see Status), and the
timing of the four result lanes (`tb/fse_lane_check.sv`). Each has a
self-test on a bad input.

On the netlists the sequential cells are simulated with models that
`scripts/vt_models.py` generates from the kit's SEQ Liberty, with
nonblocking state updates: under Verilator the kit's own models, built on
primitives, let a flop take the new value of another flop on the same edge,
and the core reset synchronizer released a cycle early. The combinational
cells keep the kit's RVT models, renamed for LVT and SLVT.

The lane check is an own check because it reads the ports of `u_subtable0`
to `u_subtable3`, and the sign-off's bench may not reach inside the design.
From the engine's ports alone a late lane shows only as a changed placement:
with `u_subtable2`'s lane one cycle late, the sign-off's bench passes the
`workload` run and fails `collide`, `saturate`, `random` and `ordering` on
statuses. The lane check fails the `workload` run at cycle 311, where a free-way
mask of `u_subtable2` reaches the merge a cycle late. Its build takes the RTL by default and netlists through
`LANE_DESIGN`.
