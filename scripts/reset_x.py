#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x.py : no unknown control output after a minimum reset
# ----------------------------------------------------------------------------
"""Four-state run of a synthesized netlist from an unknown start.

Every flop starts unknown, each reset is held for its minimum length, and
the control outputs must be 0 or 1 in every sampled cycle after it.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import icarus  # noqa: E402

SCRIPTS = os.path.dirname(os.path.abspath(__file__))

LEVELS = {
    "fse_subtable": {
        "testbench": "reset_x_subtable_tb.v",
        "top": "reset_x_subtable_tb",
        "watch": ["rsp_out_lanes[30]", "rsp_out_lanes[61]", "rsp_out_lanes[92]",
                  "rsp_out_lanes[123]"],
    },
    "fse_engine": {
        "testbench": "reset_x_engine_tb.v",
        "top": "reset_x_engine_tb",
        "watch": ["res_valid", "upd_ready", "sts_valid", "pready", "pslverr"],
    },
}

WATCH = re.compile(r"^WATCH (\S+) samples (\d+) unknown (\d+) first (-?\d+)$")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args(argv)

    level = LEVELS[args.design]
    failures = 0

    def rule(name, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {name:<20} {detail}")
        if not passed:
            failures += 1

    print(f"reset_x {args.design}: {', '.join(args.netlist)}")
    os.makedirs(args.work, exist_ok=True)
    testbench = os.path.join(SCRIPTS, level["testbench"])
    sources = [testbench] + args.netlist + [args.macro, args.cells]
    executable = os.path.join(args.work, "reset_x.vvp")
    log = os.path.join(args.work, "reset_x.log")

    try:
        icarus.compile_sources(sources, level["top"], executable)
        lines = icarus.run(executable, args.timeout, log)
    except icarus.SimulationError as error:
        rule("simulation", False, str(error))
        print(f"reset_x {args.design}: FAIL")
        return 1
    rule("simulation", True, f"log in {log}")

    seen = {}
    for line in lines:
        match = WATCH.match(line)
        if match:
            seen[match.group(1)] = [int(value) for value in match.group(2, 3, 4)]
        elif line.startswith("ACTIVITY"):
            print(f"     {line}")

    for signal in level["watch"]:
        if signal not in seen:
            rule(signal, False, "no report from the testbench")
            continue
        samples, unknown, first = seen[signal]
        if unknown:
            rule(signal, False, f"unknown in {unknown} of {samples} cycles, first in cycle {first} after reset")
        else:
            rule(signal, samples > 0, f"known in all {samples} cycles after reset")

    verdict = "FAIL" if failures else "PASS"
    print(f"reset_x {args.design}: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
