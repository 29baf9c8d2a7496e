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

The routed engine of run E27 above, as its route stage left it: the top's
region with its eight filter SRAMs at the west end, the four partitions to
the east, and the seven M6 bands kept for the chip's descriptor buses.

**The engine is not signed off.** The partition `fse_subtable` gives
SIGNOFF PASS (run S25, built from an empty folder by main's flow, which
repeats run S23's figures). The top of record, `fse_engine` run E27, was
built on the views of an earlier partition run (S20), before the RTL change
to the reset stations and before the mends of the update sequencer, filter
bank and APB handshake (commits b22700c, f26172d and ab847eb), so its
netlist is not that of the present RTL. It gives SIGNOFF OPEN with 28 checks
passing and its static drop open as a limit of the command (`tool:`). The
top on the present RTL and S25's views is run E30c (`runs/fse_engine_30_mends.rst`),
whose global route after repair left setup at -2.5 ps and hold at -15.5 ps
at FF; its state is given under Status. Of the project's own
checks across levels on E27 with S20, flat timing, clock slew, the drop at
the top's own cells, scan flush, four-state reset and the SLVT share pass;
bus skew (24.5 to 61.8 ps against 20 ps), the IR sum (which carries the
command's point figure) and the floorplan check of the top (five reset
station flops without scan on E27) fail. Each open item is listed below and
in `signoff/pending`.

## Targets and results

The targets of the specification are listed below against the measured
results, with the run that gave each. Runs are recorded in `runs/`, with the
commit that made each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 840 ps at SS, 5% OCV, 25 ps uncertainty | sign-off setup +3.1 ps at SS, hold +17.6 ps at FF, every port budget met in its own sign-off (budgets of specification section 8, rebudgeted from flat timing on S14b, run S15b); flat timing on E27 with S20 runs over three of them, and the rebudget is open | S25 |
| Core clock, top | as above | sign-off setup +5.2 ps at SS (`u_update_seq.claims_way[11]_reg` into `bus_key[2]_reg`; the scan inputs into their chains' SI pins, E26's misses, +31.4 and +54.6 ps), hold +4.5 ps at FF, +8.7 ps at TT, +12.8 ps at SS | E27 |
| Buses across levels (flat) | met, registers at both ends within 20 ps | every bus met at SS and FF in both modes (`make flat-timing`), request to `u_subtable3` +2.8 ps at SS, result from `u_subtable0` +5.5 ps of hold at FF; bus skew 24.5 to 61.8 ps at SS (`make clock-tree`, open) | E27 with S20 |
| Lookup rate | one every 2 cycles | 2.000 cycles | bench `workload` |
| Update rate | one every 4 cycles | 4.000 cycles | bench `workload` |
| Lookup latency | at most 14 cycles, equal for every subtable | 11 cycles for every subtable, on the RTL and on the final netlists of E27 and S20 (all 12 bench runs pass with the lane check, `make -f tb/bench.mk bench-lanes-netlist`) | bench `workload`, lane check |
| Partition utilization | 54% | 55.5% routed, no fill | S25 (S13 to S24 the same) |
| Top channels | at most 12 um | 10.37 um vertical, 10.18 um south | E05 |
| SLVT share | at most 25% at each level | partition 3.8%, top 4.5% (`make checks`) | S25, E27 |
| Static IR drop | 3% (0.5% partition, 2.5% top) | partition 0.28% VDD (S25; 0.19% VSS on S24); top at its own cells 1.01% VDD and 1.38% VSS, 1.30% and 1.58% with the partition's own drop (`make ir-cells`, E27); the top's sign-off reads 5.35% VDD and 4.90% VSS at the one point where it draws each partition's whole current (pending, `tool:`) | S25, E27 |
| Power at the sustained workload, TT | no limit given | engine 342.0 mW: each partition 66.52 mW (its own run, S20), the top's 8 SRAMs 58.76 mW, the top's own cells 17.17 mW; activity of the bench's `workload` run (sign-off `power`). S25 alone: 66.60 mW | S20, E27, S25 |
| Port-register skew | 42 ps (5% of the period) of the mean | met at both levels, every corner (sign-off `clocks`; partition 18.2 ps, top 14.4 ps) | S25, E27 |
| Clock-pin slew | 60 ps at TT | met at every pin of both levels: sign-off `clocks` (partition 52.1 ps, top 38.3 ps) and across levels (`make clock-tree`: top 48.9 ps, each partition 52.6 ps, on E27 with S20) | S25, E27 with S20 |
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
| 9893040 | `rtl/top/fse_engine.sv` | reset stations cleared synchronously by the core reset, without an asynchronous clear; each partition's reset is its station ANDed with the core reset, asserted at once and released on the same edge as before | the top's floorplan and scan check failed on five station flops without scan on run E27 |
| b22700c, f26172d | `rtl/top/fse_update_seq.sv` | the counter and table pointers of the in-flight table stop once they have caught up with the tail | with twelve in flight a pointer came round to the head entry and served it again: a counter operation issued twice, then the update port hung (bench `inflight_lap`, which fails before the change) |
| b22700c | `rtl/top/fse_update_seq.sv`, `rtl/top/fse_filter_bank.sv`, `rtl/top/fse_engine.sv` | an insert's table write two cycles after its counter write (was three); a teardown's decrement read in counter order and its write held until the cycle after its clear was offered in order or went on the bus; no filter read behind a decrement | one key inserted and torn down in turn took 12 cycles a pair, so updates offered every fourth cycle piled up and `upd_ready` fell (bench `same_key_rate`, `same_key_lookup`) |
| b22700c | `rtl/top/fse_apb_regs.sv` | the request synchronizer and the acknowledge of the APB handshake out of the core reset; the acknowledge cannot rise in reset and the core takes no request in reset | a core reset during a core-bound access made the core take the request again after the reset and reload the snapshot inside the APB capture window (bench `apb_core_reset` with the APB check) |

Pins and outline since the freeze: the outlines are unchanged. The
partition's M6 supply pins (its M6 straps) moved with the descriptor bands
of run S17, which left every signal pin in place: run S16 ended at 20
routing markers inside the two bands over the SRAM row
(`runs/fse_subtable_17_bands.rst`).

The testbench asserts its power-on reset at 0.1 ns, ahead of the first
rising clock edge, for the same gatesim failure.

The core reset's path through each partition's reset AND is a false path in
`constraints/fse_engine.sdc`. The bench's reset check
(`tb/fse_reset_check.sv`) proves it in every run of `make -f tb/bench.mk
bench`: at a clock edge the core reset only rises, and only while all five
stations are 0 before and after that edge. The sign-off's bench may not read
inside the engine, so it does not run this check. `make -f tb/bench.mk
bench-reset-selftest` shows that the check fails on a core reset pulled low
for one cycle by a register, and on stations without their clear.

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
| RTL, bench, reference model, ordering models | all sixteen bench runs pass (commit f26172d); `make model` passes with the update timing of commit b22700c; RTL frozen, with the changes since in the table above |
| Partition | run S25 (`runs/fse_subtable_25_rebuild.rst`), main's flow built from an empty folder in a clean clone of commit 44f5f8d, 7 threads, on this machine: `signoff run --record` whole, **SIGNOFF PASS**, 28 checks pass; setup +3.1 ps at SS, hold +17.6 ps at FF, drop 0.28%, clock slew 52.1 ps, port-register skew 18.2 ps, 1,689.1 um2 of cells, 55.5%, SLVT 3.8%; the project's own checks of the partition pass. The flow is that of run S23 (`runs/fse_subtable_23_window.rst`): S20's flow with a clock window for the 168 bus registers in the route stage and a patch stage that repairs clock slew with the least change of arrival and trims the bus leaves on the routed extraction. S25 gives S23's figures at every stage and S23's 8,557 violations in the first detailed iteration, where S24, on another machine, had differed from that iteration on (`runs/fse_subtable_24_rebuild.rst`): the flow repeats on one kind of machine and not across kinds. Earlier partitions of record: S24, S23, S20 (`runs/fse_subtable_19_pads.rst`), S14b (`runs/fse_subtable_14_patch.rst`) |
| Top | run E27 (`runs/fse_engine_27_si.rst`), the top's flow of commit 84d68e1 on S20's views, on the RTL before the reset station change and before the mends of commits b22700c to ab847eb, 14 threads: 0 routing markers; `signoff run --record` whole: **SIGNOFF OPEN**, 28 checks pass (slack, routing, drc, lvs, electrical, clocks, levels, gatesim, power among them), open: the drop's `tool:` row alone (see below). Setup +5.2 ps at SS, hold +4.5 ps at FF, port-register skew 14.4 ps, clock slew 38.3 ps, 40,998 cells, SLVT 4.5%. The top on the present RTL and S25's views is run E30c (`runs/fse_engine_30_mends.rst`, commit ab847eb): after repair on global routes setup -2.5 ps and hold -15.5 ps at FF, no congested edge, 46,936 cells; it was in its detailed route when this README was written (9,459 violations after the third iteration), so it has no routed database and no sign-off yet. Earlier tops of record: E21 (`runs/fse_engine_21_patch.rst`, on S14b's views, SIGNOFF OPEN on the same `tool:` row) |
| Static drop of the top | the sign-off counts each partition at its own run's power and draws it at one point of the partition's supply pins, where it reads 5.35% VDD and 4.90% VSS on E27 with the bumps as sources (E21: 6.25% and 6.90%). This is a limit of the command's model, listed in `signoff/pending` as `tool:`; `make ir-cells` stands in: the top's own cells in the same analysis, 1.01% VDD and 1.38% VSS, plus the partition's own drop, 1.30% and 1.58% against 3% (E27 with S20). `make ir-sum`, which adds the two sign-offs' figures, fails on the point figure (5.63% and 5.10%) |
| Flat timing, clock trees across levels | on E27 with S20 and the sign-offs' extraction (not yet run on S25 and E30c): `make flat-timing` passes, every bus met at SS and FF in both modes, the far request +2.8 ps at SS, the result lane from `u_subtable0` +5.5 ps of hold at FF. Against the partition's signed-off port budgets, which the script now reads from `signoff/fse_subtable.toml` (its own table had held the request's budget of before the 160 ps feed-through bound, 662 ps against 632 ps), the flat arrivals run over at three ports: each partition's own result lane leaves at 245.4 to 250.8 ps against 240 ps, `u_subtable3`'s request arrives at 678.9 ps against 632 ps, and `u_subtable3`'s unused request outputs leave at 814.1 ps against 792 ps; the script prints these and does not fail on them (rebudget open). `make clock-tree` fails on bus skew alone: 24.5 to 61.8 ps at SS against 20 ps (the top's request launch registers spread 39.6 ps and each partition's request capture registers 35.4 ps; trials S21a and E28a, `runs/fse_subtable_21_window.rst` and `runs/fse_engine_28_window_trial.rst`, give each level's bus registers a window of 10.3 and 16.3 ps on global routes, which the partition's whole flow S21b lost to a clock slew repair in its patch stage, 35.4 ps, and S21d brought back to 24.1 ps with SIGNOFF PASS of the partition; the partition's window is main's flow since S23, the top's is not); clock slew at TT is met at every pin (top 48.9 ps, partitions 52.6 ps). `make bus-segments` gives each bus's segments with length, layers and delay (`doc/bus_plan.rst`), and `make scan-hop` proves the func cut on the scan hop from `u_subtable3` |
| Hand-off views | `make handoff` on E27 with S20 (their sign-offs' netlists and extraction) wrote every view of section 2 of `doc/integration.rst` for both levels: GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist, the SDC of each mode, and the top's clock files. The engine is not signed off, so these are no release views |
| Sign-off | the partition is signed off (S25, SIGNOFF PASS); the top on the present RTL (E30c) is not yet signed off; the top of record passes every check of its sign-off but the drop's `tool:` row (E27, SIGNOFF OPEN), built on S20's views by the flow of commit 84d68e1. Open across levels: bus skew, the IR sum, the top's floorplan check (five reset station flops without scan on E27, below) and the port rebudget |
| Scan of the reset stations | `make checks` on E27 fails the top's floorplan check on one rule: the four reset station registers `part_rst_n[0..3]_reg` and `part_rst_n_stage1_reg` are DFFASRHQNx1 without scan. They are asynchronously cleared by the core reset (commit 33830ff) and ASAP7 has no scan flop with an asynchronous reset, so synthesis kept them plain; the specification exempts only the four flops of the two reset synchronizers. The top's scan flush (8 chains, 6,463 scan flops) and four-state reset check pass. Since commit 9893040 the stations are cleared synchronously (table above), and the top's synthesis maps all five to DFFHQNx1, as the top's other flops, which the place stage swaps for scan flops; the four-state reset check passes on that netlist. E27 and its figures above predate the change. Run E29, the top rebuilt on it and on S24's views, passed the floorplan and scan check on its placed database (6,468 scan flops, the five stations among them); the item stays open in `signoff/pending` until a final database passes it |

Each figure above names its run, and each run record names the commit that made it.

## Release

No release has been made. Release 1.0 is to be the commit whose `make
signoff`, from a clean checkout with an empty build folder, this README
reports, with the sign-off result of each level, the checks across levels
and the open items with their figures. `make signoff` runs the sign-offs
with `-j 14`, and with `SIGNOFF_FLAGS=--record` a new build records its
figures in `runs/signoff.csv`. On the present machine the partition alone
took 1 h 43 min from an empty folder (S25; S24 took 3 h 55 min on the
machine before), and the top's flow to its global route 50 min (E30c).

The builds of this machine are S25 (SIGNOFF PASS) and the top on its views,
E30c, whose state is given under Status. These items are
open (`signoff/pending`): the top's drop as the sign-off measures it
(`tool:`, 5.35% and 4.90% on E27), the IR sum that carries that figure, bus
skew (24.5 to 61.8 ps against 20 ps on E27 with S20), the five reset
station flops without scan (E27, before the RTL change), and the rebudget
of the partition's request and result ports from flat timing.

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
| `make -f tb/bench.mk bench-lanes-netlist` | every bench run but `apb_core_reset` (1.2 million cycles, and its APB check is bound only in the RTL build) with the lane check on the final netlists of both levels (`LANE_NET_TOP`, `LANE_NET_PART`, by default `build/fse_engine/final.v` and `build/fse_subtable/final.v`); `bench-lanes-netlist-selftest` runs it on a copy of the top's netlist whose `u_subtable2` lane is one cycle late after reset, and `vt-models-selftest` compares the generated sequential cell models with the kit's |
| `make subtable-place`, `make engine-place` | the flow of a level through placement (other stages likewise) |
| `make model` | the Murphi ordering models (outside CI; needs the `rumur` package) |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks |
| `make ir-cells` | after `make signoff`, the top's static drop at its own cells in the sign-off's analysis plus the partition's own drop, against 3%; stands in for the sign-off's drop at the partitions (`signoff/pending`, `tool:`) |
| `make bus-segments` | after `make signoff`, each bus's worst path at each partition position split into launch, feed-through, channel and capture segments, with routed length, layers and delay at SS and FF (the bus plan's tables) |
| `make scan-hop` | after `make signoff`, the proof of the func cut on the scan hop from `u_subtable3`: every scan flop that it reaches has SE at a constant 0 in func |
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
