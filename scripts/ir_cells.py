#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_cells.py : the top's static drop at its own cells, plus the partition's
# ----------------------------------------------------------------------------
# Stands in for the top's sign-off drop, which draws each hardened
# partition's whole current at one point of its supply pins (see the README
# and signoff/pending). It reads the sign-off's own analysis of the top
# (ir/NET.voltage.csv), leaves out the nodes of the named hardened
# instances, takes the largest drop at any other instance, adds the
# partition's own sign-off drop, and compares the sum with the limit. A
# missing file, column, net or figure, or an unparsed line, fails.
#
#   ir_cells.py PARTITION_REPORT TOP_IR_DIR BLOCK_PATTERN [LIMIT_PERCENT]
import csv
import fnmatch
import os
import sys

from ir_sum import NETS, drops

SUPPLY_VOLTS = 0.7


def worst_cell_drop(ir_dir, net, pattern):
    """Largest drop (percent of the supply) at an instance outside the blocks."""
    path = os.path.join(ir_dir, f"{net}.voltage.csv")
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise SystemExit(f"FAIL input: {path}: {error}")
    worst = None
    rows = 0
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:1] != ["Instance"] or header[-1:] != ["Voltage"]:
            raise SystemExit(f"FAIL input: {path}: header {header!r}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise SystemExit(f"FAIL input: {path}:{line}: unparsed {row!r}")
            name = row[0].replace("\\", "")
            if fnmatch.fnmatchcase(name, pattern):
                continue
            try:
                volts = float(row[-1])
            except ValueError:
                raise SystemExit(f"FAIL input: {path}:{line}: unparsed voltage {row[-1]!r}")
            drop = (SUPPLY_VOLTS - volts) if net == "VDD" else volts
            rows += 1
            if worst is None or drop > worst[0]:
                worst = (drop, name, row[3], row[4])
    if worst is None:
        raise SystemExit(f"FAIL input: {path}: no instance outside {pattern}")
    return 100.0 * worst[0] / SUPPLY_VOLTS, worst, rows


def main(argv):
    if len(argv) not in (4, 5):
        raise SystemExit("usage: ir_cells.py PARTITION_REPORT TOP_IR_DIR BLOCK_PATTERN [LIMIT_PERCENT]")
    limit = float(argv[4]) if len(argv) == 5 else 3.0
    part_name, part = drops(argv[1])
    failed = False
    print(f"top drop at its own cells ({argv[2]}), instances {argv[3]} left out; {part_name}'s own drop added")
    for net in NETS:
        top, worst, rows = worst_cell_drop(argv[2], net, argv[3])
        total = top + part[net]
        verdict = "PASS" if total <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{net:<4} top {top:.3f}% ({worst[1]} at {worst[2]}, {worst[3]} um, {rows} nodes) "
              f"+ {part_name} {part[net]:.3f}% = {total:.3f}% against {limit:.2f}%  {verdict}")
    print("ir_cells: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
