#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py : shift simulation through every scan chain
# ----------------------------------------------------------------------------
"""Shift a random pattern through every chain of a stitched database.

The database's netlist is written by OpenROAD and its chains are traced pin
by pin, which gives each chain's length and its inversion (SDFH flops have
QN only). The netlist is then simulated in shift mode, and each scan_out
must repeat its scan_in exactly that many cycles later.
"""

import argparse
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import icarus  # noqa: E402

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit"]

# Shift mode: scan_en = 1, and test_mode = 1 at the top
LEVELS = {
    "fse_subtable": {"clocks": ["clk"], "high": ["rst_n", "scan_en"], "low": []},
    "fse_engine": {"clocks": ["clk", "pclk"], "high": ["rst_n", "presetn", "scan_en", "test_mode"],
                   "low": []},
}

# Bits checked beyond the longest chain
MARGIN = 128


class CheckError(Exception):
    pass


def dump(database, work, name):
    """Netlist and chain trace of one database."""
    if not os.path.isfile(database):
        raise CheckError(f"no database {database}")
    netlist = os.path.join(work, name + ".v")
    chains = os.path.join(work, name + ".chains")
    log = os.path.join(work, name + "_dump.log")
    environment = dict(os.environ, CHECK_DB=database, CHECK_NETLIST=netlist, CHECK_CHAINS=chains)
    with open(log, "w") as handle:
        result = subprocess.run(OPENROAD + [os.path.join(SCRIPTS, "scan_dump.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(chains):
        raise CheckError(f"openroad could not dump {database}, see {log}")
    return netlist, read_chains(chains)


def tcl_words(line):
    """Split one line written by Tcl's list command."""
    words = []
    index = 0
    while index < len(line):
        if line[index] == " ":
            index += 1
        elif line[index] == "{":
            depth = 0
            for end in range(index, len(line)):
                depth += {"{": 1, "}": -1}.get(line[end], 0)
                if depth == 0:
                    break
            words.append(line[index + 1:end])
            index = end + 1
        else:
            end = line.find(" ", index)
            end = len(line) if end < 0 else end
            words.append(line[index:end].replace("\\", ""))
            index = end
    return words


def read_chains(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split()
    chains = {}
    for line in lines[1:]:
        words = tcl_words(line)
        fields = dict(zip(words[0::2], words[1::2]))
        chains[int(fields["chain"])] = {
            "end": fields["end"],
            "parity": int(fields["parity"]),
            "flops": int(fields["flops"]),
            "segments": fields["segments"].split(),
            "problem": fields["problem"],
        }
    return {"design": header[1], "scan_flops": int(header[3]), "chains": chains}


def expected_chains(top, partition):
    """Length and inversion of each chain, partitions included."""
    faults = []
    expected = {}
    traced = 0
    for chain, trace in sorted(top["chains"].items()):
        traced += trace["flops"]
        if trace["problem"]:
            faults.append(f"chain {chain} {trace['problem']}")
            continue
        if trace["end"] != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends on {trace['end']}")
            continue
        length = trace["flops"]
        parity = trace["parity"]
        for segment in trace["segments"]:
            bit = int(segment.rsplit("/", 1)[1])
            if partition is None or bit not in partition["chains"]:
                faults.append(f"chain {chain} crosses {segment} with no partition trace")
                continue
            inner = partition["chains"][bit]
            length += inner["flops"]
            parity ^= inner["parity"]
        expected[chain] = (length, parity)
    if traced != top["scan_flops"]:
        faults.append(f"{top['scan_flops'] - traced} of {top['scan_flops']} scan flops on no chain")
    return expected, faults


def write_testbench(path, design, chains, cycles, pattern_file):
    level = LEVELS[design]
    width = chains
    connections = [f"    .{port:<9} ({port})" for port in level["clocks"]]
    connections += [f"    .{port:<9} (1'b1)" for port in level["high"]]
    connections += [f"    .{'scan_in':<9} (scan_in)", f"    .{'scan_out':<9} (scan_out)"]
    clocks = "".join(f"  reg {clock} = 1'b0;\n  always #5 {clock} = ~{clock};\n" for clock in level["clocks"])
    text = f"""// scan_flush_tb.v : written by scripts/scan_flush.py
`timescale 1ns/1ps
module scan_flush_tb;
{clocks}  reg  [{width - 1}:0] scan_in = {width}'d0;
  wire [{width - 1}:0] scan_out;
  reg  [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {design} dut (
{(","+chr(10)).join(connections)}
  );

  initial begin
    $readmemb("{pattern_file}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      $display("S %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      @(negedge {level['clocks'][0]});
    end
    $display("DONE");
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, choices=sorted(LEVELS))
    parser.add_argument("--db", required=True)
    parser.add_argument("--partition-db")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args(argv)

    failures = 0

    def rule(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name:<20} {detail}")
        if not passed:
            failures += 1

    def verdict():
        print(f"scan_flush {args.design}: {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0

    print(f"scan_flush {args.design}: {args.db}")
    os.makedirs(args.work, exist_ok=True)

    # Netlists and traces
    try:
        netlist, top = dump(args.db, args.work, "level")
        netlists = [netlist]
        partition = None
        if args.design == "fse_engine":
            if not args.partition_db:
                raise CheckError("the top needs --partition-db")
            part_netlist, partition = dump(args.partition_db, args.work, "partition")
            netlists.append(part_netlist)
        if top["design"] != args.design:
            raise CheckError(f"the database holds {top['design']}, not {args.design}")
    except CheckError as error:
        rule("netlist", False, str(error))
        return verdict()
    rule("netlist", True, f"{len(top['chains'])} chains, {top['scan_flops']} scan flops of the level")

    expected, faults = expected_chains(top, partition)
    if partition is not None:
        _, inner_faults = expected_chains(partition, None)
        faults += [f"partition {fault}" for fault in inner_faults]
    lengths = ", ".join(f"{chain}: {length}" for chain, (length, _) in sorted(expected.items()))
    rule("trace", not faults and len(expected) > 0,
         "; ".join(faults[:4]) if faults else f"lengths {lengths}")
    if not expected:
        return verdict()

    # Pattern, testbench and run
    chains = len(top["chains"])
    cycles = max(length for length, _ in expected.values()) + MARGIN
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    pattern_file = os.path.abspath(os.path.join(args.work, "pattern.mem"))
    with open(pattern_file, "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    testbench = os.path.join(args.work, "scan_flush_tb.v")
    write_testbench(testbench, args.design, chains, cycles, pattern_file)

    executable = os.path.join(args.work, "scan_flush.vvp")
    log = os.path.join(args.work, "scan_flush.log")
    try:
        icarus.compile_sources([testbench] + netlists + [args.macro, args.cells],
                               "scan_flush_tb", executable)
        lines = icarus.run(executable, args.timeout, log)
    except icarus.SimulationError as error:
        rule("simulation", False, str(error))
        return verdict()

    samples = {}
    for line in lines:
        if line.startswith("S "):
            _, cycle, bits = line.split()
            samples[int(cycle)] = bits
    if len(samples) != cycles:
        rule("simulation", False, f"{len(samples)} of {cycles} cycles reported, see {log}")
        return verdict()
    rule("simulation", True, f"{cycles} shift cycles, log in {log}")

    # Each scan_out repeats its scan_in after the chain's length
    for chain in range(chains):
        if chain not in expected:
            rule(f"chain {chain}", False, "not simulated: its trace failed")
            continue
        length, parity = expected[chain]
        wrong = 0
        first_wrong = None
        for cycle in range(length, cycles):
            observed = samples[cycle][chains - 1 - chain]
            wanted = str(pattern[cycle - length][chain] ^ parity)
            if observed != wanted:
                wrong += 1
                if first_wrong is None:
                    first_wrong = cycle
        known = next((cycle for cycle in range(cycles)
                      if samples[cycle][chains - 1 - chain] in "01"), None)
        checked = cycles - length
        first_known = "none" if known is None else known
        inversion = "inverted" if parity else "not inverted"
        if wrong or known != length:
            rule(f"chain {chain}", False,
                 f"{wrong} of {checked} bits wrong, first in cycle {first_wrong}; "
                 f"length {length}, {inversion}, first known output in cycle {first_known}")
        else:
            rule(f"chain {chain}", True,
                 f"{checked} bits out after {length} cycles, {inversion}, first known output in cycle {first_known}")
    return verdict()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
