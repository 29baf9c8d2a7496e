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

The routed engine of run E30c above, as its route stage left it: the top's
region with its eight filter SRAMs at the west end, the four partitions to
the east, and the seven M6 bands kept for the chip's descriptor buses.

**The engine is not signed off.** The partition `fse_subtable` gives
SIGNOFF PASS (run S26, built from an empty folder by main's flow, which
repeats run S24's figures, with its timing views on the input edge). The top
of record, `fse_engine` run E30e, is the present RTL on the views of the
partition before it (S25), routed, with the post-route ECO stage of commit
016afe6 (`runs/fse_engine_30_mends.rst`); no top on S26's views has been
routed yet. It gives SIGNOFF OPEN: 28 checks
pass, and its static drop is open as a limit of the command (`tool:`). Of
the project's own checks across levels on E30e with S25, the drop at the
top's own cells, scan flush, four-state reset, the SLVT share, the floorplan
and scan rules, clock slew and the scan hop's proof pass; flat timing fails
on three request endpoints of `u_subtable3` (-19.3 ps at worst at SS, which
the top's sign-off, timing the partitions by their views, does not see), and
bus skew (36.8 to 50.6 ps against 20 ps), the IR sum (which carries the
command's point figure) and the bus segment check's test_mode rule fail.
Each open item is listed below and in `signoff/pending`.

## Targets and results

The targets of the specification are listed below against the measured
results, with the run that gave each. Runs are recorded in `runs/`, with the
commit that made each.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 840 ps at SS, 5% OCV, 25 ps uncertainty | sign-off setup +3.2 ps at SS, hold +18.0 ps at FF, every port budget met in its own sign-off (budgets of specification section 8, rebudgeted from flat timing on S14b, run S15b); flat timing on E30e with S25 runs over three of them, and the rebudget is open | S26 |
| Core clock, top | as above | sign-off setup +3.0 ps at SS (`g_filter[2].u_bank.g_ram[1].u_ram.u_ram/rd_out[110]` into `g_filter[2].u_bank.write_word[11]_reg`, an estimate on the SRAM's typical view), hold +2.3 ps at FF (`bus_bucket[18]_reg` into `u_update_seq.entry_bucket[18]_reg/SI`), +4.6 ps at TT, +8.8 ps at SS | E30e |
| Buses across levels (flat) | met, registers at both ends within 20 ps | **not met**: `make flat-timing` fails at SS in func on three request endpoints of `u_subtable3` (`in_key[78]_reg` -19.3 ps, `in_key[73]_reg` -1.5 ps, `in_key[67]_reg` -0.7 ps); every other bus meets at SS and FF in both modes, the result from `u_subtable0` with 13.2 ps of hold at FF. Bus skew 36.8 to 50.6 ps at SS (`make clock-tree`, open) | E30e with S25 |
| Lookup rate | one every 2 cycles | 2.000 cycles | bench `workload` |
| Update rate | one every 4 cycles | 4.000 cycles | bench `workload` |
| Lookup latency | at most 14 cycles, equal for every subtable | 11 cycles for every subtable, on the RTL and on the final netlists of E30e and S25 (every bench run but `apb_core_reset` passes with the lane check, `make -f tb/bench.mk bench-lanes-netlist`) | bench `workload`, lane check |
| Partition utilization | 54% | 55.5% routed, no fill | S26 (S13 to S25 the same) |
| Top channels | at most 12 um | 10.37 um vertical, 10.18 um south | E05 |
| SLVT share | at most 25% at each level | partition 3.9%, top 5.1% (`make checks`) | S26, E30e |
| Static IR drop | 3% (0.5% partition, 2.5% top) | partition 0.28% VDD (S26; 0.19% VSS on S24); top at its own cells 1.01% VDD and 1.38% VSS, 1.29% and 1.57% with the partition's own drop (`make ir-cells`); the top's sign-off reads 5.35% VDD and 4.91% VSS at the one point where it draws each partition's whole current (pending, `tool:`) | S26, E30e |
| Power at the sustained workload, TT | no limit given | engine 343.2 mW, each partition counted at the 66.6 mW of its own run (S25); activity of the bench's `workload` run (sign-off `power`). E27 with S20: 342.0 mW | E30e, S25 |
| Port-register skew | 42 ps (5% of the period) of the mean | met at both levels, every corner (sign-off `clocks`; partition 18.0 ps, top 16.2 ps) | S26, E30e |
| Clock-pin slew | 60 ps at TT | met at every pin of both levels: sign-off `clocks` (partition 49.5 ps, top 38.1 ps) and across levels (`make clock-tree`: top 50.3 ps, each partition 52.1 ps) | S26, E30e with S25 |
| Strip aspect | about 5:1 | 5.38 (855.79 x 159.22 um) | E05 |
| Bench coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off `coverage` |
| Mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 17 of 20 (85%) | sign-off `mutants`, E30e |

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

The sign-off draws its mutants from the RTL and runs them against the
twelve bench runs of `design.json`, the most that its design check allows.
On the RTL of commit ab847eb with the bench of commit 65d13f7 five survive,
all in `fse_update_seq.sv`. Three of them fail runs of the project's bench
that the sign-off does not run, each applied by hand to a copy of the RTL in
every entry and in each single entry:

| Mutant | Change | Fails |
|---|---|---|
| 27 | line 364, the clear's ordered offer inverted in `clear_due_next` | `decrement_order` (a lookup screened two cycles after a lookup that hit the key) |
| 91 | line 832, `decide_ptr == other` inverted in the `same_place` load | `way_reuse` (an insert takes the way of a younger insert in flight) |
| 103 | line 845, the hold count loaded with 6 in place of 7 | `clear_hold` (a teardown's status 13 cycles after a lookup that hit the flow, against 14) |

Two leave every output unchanged and stand as survivors:

- 19, the first load condition of `same_place` on line 830 stuck at 0. A
  `same_place` bit is read only for an entry older than the other one, and
  that bit is written when the younger entry is decided, by the second load
  condition in the older entry's instance. The first condition only writes
  bits that are never read or are written again before any read.
- 106, `choose_valid` stuck at 1 on line 832. Outside a decision it writes
  stale values into the column of `decide_ptr`, which belongs to the next
  entry to be decided and so to no older entry of any decision. That column
  is written again when the entry is decided, before it is read.

## Status

| Item | Status |
|---|---|
| Specification, interface, design review | written (`doc/`) |
| RTL, bench, reference model, ordering models | all nineteen bench runs pass (commit e0f689b, on the RTL of commit ab847eb); `make model` passes with the update timing of commit b22700c; RTL frozen, with the changes since in the table above |
| Partition | run S26 (`runs/fse_subtable_26_views.rst`), main's flow built from an empty folder, 7 threads, on this machine, with the timing views of commit 830d273: `signoff run --record` whole, **SIGNOFF PASS**, 28 checks pass; setup +3.2 ps at SS, hold +18.0 ps at FF, drop 0.28%, clock slew 49.5 ps, port-register skew 18.0 ps, 1,688.9 um2 of cells, 55.5%, SLVT 3.9%; the project's floorplan, SLVT, four-state reset and scan flush checks of the partition pass on it. The flow is that of run S23 (`runs/fse_subtable_23_window.rst`): S20's flow with a clock window for the 168 bus registers in the route stage and a patch stage that repairs clock slew with the least change of arrival and trims the bus leaves on the routed extraction. S26 gives S24's figures at every stage and S25 gave S23's: the flow repeats on one kind of machine and not across kinds. Each corner's timing view is written at input transitions of 0, 40 and 120 ps and merged into tables on the input edge (`flow/fse_subtable/view_slew.py`). S26's flow was built again from an empty folder on the present machine as S27 (`runs/fse_subtable_27_rebuild.rst`, 3 h 49 min), with S26's figures at every stage and in its sign-off (SIGNOFF PASS, 28 checks). Earlier partitions of record: S25 (`runs/fse_subtable_25_rebuild.rst`, the views of E30e), S24, S23, S20 (`runs/fse_subtable_19_pads.rst`), S14b (`runs/fse_subtable_14_patch.rst`) |
| Top | run E30e (`runs/fse_engine_30_mends.rst`): the top's flow on the present RTL (commit ab847eb) and S25's views, 14 threads, to its final stage (E30c, 21 detailed route iterations, 2 h 10 min), then the post-route ECO stage `flow/fse_engine/eco_final.tcl` of commit 016afe6: the update sequencer's `same_place` registers take their RTL names, the final route's short is routed again, and the request launch into `u_subtable0` (168 registers to SDFHx2 in SLVT, 225 inverters and buffers resized) and six short holds are mended for flat timing; 0 routing markers. `signoff run --record` whole: **SIGNOFF OPEN**, 28 checks pass (slack, routing, drc, lvs, rtl, equiv, electrical, clocks, levels, gatesim, power among them), open: the drop's `tool:` row alone (see below). Setup +3.0 ps at SS, hold +2.3 ps at FF, port-register skew 16.2 ps, clock slew 38.1 ps, 47,124 cells, SLVT 5.1%. The stage's first form (commit 65d13f7, run E30d: names and the short only) gave the same sign-off result with setup +0.2 ps, and flat timing failed on 21 request endpoints (-53.3 ps) and five result lanes' hold (-0.8 ps). Earlier tops of record: E27 (`runs/fse_engine_27_si.rst`, the flow of commit 84d68e1 on S20's views and the RTL before commits 9893040 and b22700c to ab847eb, SIGNOFF OPEN on the same `tool:` row), E21 (`runs/fse_engine_21_patch.rst`, on S14b's views). E30e's databases were built on the machine before and are not on this one. Run E31a (`runs/fse_engine_31_views.rst`) is the top on S26's views to global route (setup +1.0 ps, no overflow), before commit 6edd84c. Run E32 (`runs/fse_engine_32_views.rst`) is the top on S27's views with commit 6edd84c to global route: after repair setup -36.3 ps (the filter bank's SRAM read into `g_filter[2].u_bank.write_word`), hold -24.0 ps at FF, no overflow, the far request -7.5 ps in its own timing; it was not taken further. No top on S26's or S27's views has been routed |
| Static drop of the top | the sign-off counts each partition at its own run's power and draws it at one point of the partition's supply pins, where it reads 5.35% VDD and 4.91% VSS on E30e with the bumps as sources (E27 the same; E21: 6.25% and 6.90%). This is a limit of the command's model, listed in `signoff/pending` as `tool:`; `make ir-cells` stands in: the top's own cells in the same analysis, 1.01% VDD and 1.38% VSS, plus the partition's own drop, 1.29% and 1.57% against 3% (E30e with S25). `make ir-sum`, which adds the two sign-offs' figures, fails on the point figure (5.64% and 5.10%) |
| Flat timing, clock trees across levels | on E30e with S25 and the sign-offs' extraction: `make flat-timing` fails at SS in func on three request endpoints of `u_subtable3` (`in_key[78]_reg` -19.3 ps, `in_key[73]_reg` -1.5 ps, `in_key[67]_reg` -0.7 ps), and every other bus meets at SS and FF in both modes. The partition's views give each arc for one input edge, so the top's sign-off does not see what the wire and edge into `u_subtable0` cost along the strip: on E30d it read +0.2 ps where flat timing read -53.3 ps. Since commit 830d273 the partition's views give each arc on the input edge, and since commit 6edd84c the top's constraints add the views' missing OCV as uncertainty at the partition clock pins (17 ps setup, 16 ps hold); on E31a at global route the far request read +49.3 ps in the top's own timing (+32.3 ps with commit 6edd84c) and +39.9 ps flat with estimated parasitics, and neither mend has run on a routed layout. Against the partition's signed-off port budgets (read from `signoff/fse_subtable.toml`) the flat arrivals run over at three ports: each partition's own result lane leaves at 246.0 to 250.0 ps against 240 ps, `u_subtable3`'s request arrives at 679.8 ps against 632 ps, and its unused request outputs leave at 813.8 ps against 792 ps; the script prints these and does not fail on them (rebudget open). `make clock-tree` fails on bus skew alone: 36.8 to 50.6 ps at SS against 20 ps (the top's request launch registers arrive over 30.4 ps, each partition's request capture registers within 15.4 ps; trials S21a and E28a, `runs/fse_subtable_21_window.rst` and `runs/fse_engine_28_window_trial.rst`, give each level's bus registers a window on global routes; the partition's window is main's flow since S23, the top's is not); clock slew at TT is met at every pin (top 50.3 ps, partitions 52.1 ps). `make bus-segments` gives each bus's segments with length, layers and delay (`doc/bus_plan.rst`, whose figures are E27's); on E30e it failed on its test_mode rule, which commit 03b5c90 restates for the core reset bypass and each station's AND and which has run only on the synthesized top (pending; its self-test `make bus-segments-test-mode-selftest` needs a top sign-off's netlist and extraction), and `make scan-hop` proves the func cut on the scan hop from `u_subtable3` |
| Hand-off views | `make handoff` on E27 with S20 (their sign-offs' netlists and extraction) wrote every view of section 2 of `doc/integration.rst` for both levels: GDS, LEF, Liberty and SPEF at SS, TT and FF, the netlist, the SDC of each mode, and the top's clock files. It has not been run on E30e. The engine is not signed off, so these are no release views; the figures of `doc/integration.rst` and `doc/bus_plan.rst` are E27's with S20 |
| Sign-off | the partition is signed off (S26, SIGNOFF PASS; S25 for E30e); the top of record (E30e) passes every check of its sign-off but the drop's `tool:` row (SIGNOFF OPEN). Open across levels: flat timing of the far request, bus skew, the IR sum, the bus segment check's test_mode rule and the port rebudget |
| Scan of the reset stations | since commit 9893040 the reset stations are cleared synchronously (table above) and scanned as the top's other flops. `make checks` on E30e's final database and netlist passes: the top's floorplan and scan check (6,483 scan flops, the five stations among them, 8 chains of 920, 919, 920, 919, 920, 920, 920 and 45 flops, the seven bands clear), scan flush and the four-state reset check. On E27, before the change, the floorplan check failed on the five station flops (DFFASRHQNx1, without scan) |

Each figure above names its run, and each run record names the commit that made it.

## Release

No release has been made. Release 1.0 is to be the commit whose `make
signoff`, from a clean checkout with an empty build folder, this README
reports, with the sign-off result of each level, the checks across levels
and the open items with their figures. `make signoff` runs the sign-offs
with `-j 14`, and with `SIGNOFF_FLAGS=--record` a new build records its
figures in `runs/signoff.csv`. On the present machine the partition's flow
took 3 h 49 min from an empty folder and its sign-off over an hour on one
core (S27; S26 took 2 h 1 min and S25 1 h 43 min on the machines before);
the top took over an hour to the repair of its global route (E32), and on
an earlier machine 3 h 50 min for its detailed route and final stage
(E30c), its post-route ECO stage 74 min and its sign-off 21 min (E30e). A
top built from an empty folder together with the partition therefore does
not fit one working day of this machine.

The builds of this machine are S27 (S26's layout built again) and the top
on its views to global route, E32; E30e's databases were built on an earlier
machine and are not here. Their state is given under Status. These items are open (`signoff/pending`): the top's drop as
the sign-off measures it (`tool:`, 5.35% and 4.91% on E30e), the IR sum that
carries that figure, flat timing of the far request (three endpoints of
`u_subtable3`, -19.3 ps at worst), bus skew (36.8 to 50.6 ps against 20 ps),
the bus segment check's test_mode rule, and the rebudget of the partition's
request and result ports from flat timing.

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
| `make -f tb/bench.mk bench-lanes-netlist` | every bench run but `apb_core_reset` (1.2 million cycles, and its APB check is bound only in the RTL build) with the lane check on the final netlists of both levels (`LANE_NET_TOP`, `LANE_NET_PART`, by default `build/fse_engine/eco_final.v` and `build/fse_subtable/final.v`); `bench-lanes-netlist-selftest` runs it on a copy of the top's netlist whose `u_subtable2` lane is one cycle late after reset, and `vt-models-selftest` compares the generated sequential cell models with the kit's |
| `make subtable-place`, `make engine-place` | the flow of a level through placement (other stages likewise) |
| `make engine-eco-final` | the top's post-route ECO stage on its final database (part of `make engine-final`): register names, the final route's shorts, and drive and hold at the partitions' ports; the top's sign-off reads its database, netlists and GDS |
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
