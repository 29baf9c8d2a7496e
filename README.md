# Olongapo-FSE flow-state engine

Olongapo-FSE is one flow-state engine of a firewall line card: it keeps the
state of up to 8,192 IPv4 flows for one 400GbE port. A lookup hashes its
104-bit 5-tuple, reads four counters of a counting Bloom filter and, unless
the filter screens it out, probes four d-left subtables for the flow's state
and index, in 11 cycles. An update port inserts, tears down and modifies
flows, and an APB slave gives statistics. It is built in ASAP7 at 1,190.48 MHz
(840 ps): a top, `fse_engine`, and one partition, `fse_subtable`, placed four
times, with 40 SRAMs.

![Placed engine](doc/images/fse_engine_placed.png)

The placed engine above: the top's region with its eight filter SRAMs at the
west end, the four partitions to the east, and the three M6 bands kept for
the chip's descriptor buses.

**The design is not signed off.** The status of each level and every open item
are given below and in `signoff/pending`.

## Targets and results

The targets of the specification are listed below against the measured
results, with the run that gave each. Runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 840 ps at SS, 5% OCV, 25 ps uncertainty | placed -0.8 ps; signed-off layout -30.1 ps setup, +5.3 ps hold | S05b, S05e |
| Core clock, top | as above | placed +0.3 ps (pclk met); clock tree -7.4 ps; global route -14.4 ps | E06b, E07, E08b |
| Lookup rate | one every 2 cycles | 2.000 cycles | bench `workload` |
| Update rate | one every 4 cycles | 4.000 cycles | bench `workload` |
| Lookup latency | at most 14 cycles, equal for every subtable | 11 cycles for every subtable | bench `workload` |
| Partition utilization | 54% | 54.7% routed, no fill | S05e |
| Top channels | at most 12 um | 10.37 um vertical, 10.18 um south | E05 |
| SLVT share | at most 25% at each level | partition 7.1%, top 0.2% | S03b, E06b |
| Static IR drop | 3% (0.5% partition, 2.5% top) | partition 0.75% (sign-off); top not measured | S05e |
| Strip aspect | about 5:1 | 5.38 (855.79 x 159.22 um) | E05 |
| Bench coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off `mutants` |

Die areas: `fse_subtable` 162.00 x 149.04 um (24,144 um2), `fse_engine`
855.79 x 159.22 um (136,259 um2).

## Status

| Item | Status |
|---|---|
| Specification, interface, design review | written (`doc/`) |
| RTL, bench, reference model, ordering models | all twelve bench runs pass; RTL not frozen |
| Partition | routed to GDS with 171 router markers left at the SRAM pin edges; `signoff run` ran whole: SIGNOFF OPEN, with routing, lvs, slack, clocks, electrical, ir and record open |
| Top | placed, clock tree (south trunk) and global route with no overflow; detailed routing stopped at 15,280 markers; no GDS |
| Flat timing, clock trees across levels | scripts written and shown on estimated parasitics; not run on routed data |
| Sign-off | not signed off at either level |

The figures above come from the commit that carries this README.

## Use

The sign-off command `signoff` (installed on the machine) is a tool the
project needs: it is the project's sign-off, and only its `SIGNOFF PASS` is
signed off. Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout are used as
installed, with the ASAP7 kit in `$PDK_ROOT` and its platform in `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | the test command: RTL sign-off checks, partition flow through global placement, early constraint checks of both levels, own checks with self-tests |
| `make -f tb/bench.mk bench` | every bench run |
| `make subtable-place`, `make engine-place` | the flow of a level through placement (other stages likewise) |
| `make model` | the Murphi ordering models (outside CI; needs the `rumur` package) |
| `make signoff` | every level to GDS, `signoff run` on each, and the project's own checks |

The project's own checks cover only what the sign-off does not measure:
floorplan and scan rules, SLVT share, four-state reset, scan flush, flat
timing across both levels and clock trees across levels (`scripts/`).
