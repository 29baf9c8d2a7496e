#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_sum.py : sum of the static IR drop of both levels, against 3%
# ----------------------------------------------------------------------------
# The specification gives the engine 3% of static drop in all, shared as
# 0.5% inside a partition and 2.5% in the top. The sign-off measures each
# level against its own share; this adds the two, net by net, from the two
# sign-off reports. A missing report, check or figure fails.
#
#   ir_sum.py PARTITION_REPORT TOP_REPORT [LIMIT_PERCENT]
import json
import re
import sys

NETS = ("VDD", "VSS")
FIGURE = re.compile(r"^\s*([0-9.]+) %")


def drops(path):
    """Percent drop of each supply net in one sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SystemExit(f"FAIL input: {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise SystemExit(f"FAIL input: {path} has no ir check")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name.split("/", 1)[1]
        match = FIGURE.match(item.get("text", ""))
        if not match:
            raise SystemExit(f"FAIL input: {path}: unparsed ir item {name}: {item.get('text', '')!r}")
        found[net] = float(match.group(1))
    for net in NETS:
        if net not in found:
            raise SystemExit(f"FAIL input: {path} gives no drop for {net}")
    return report.get("name", path), found


def main(argv):
    if len(argv) not in (3, 4):
        raise SystemExit("usage: ir_sum.py PARTITION_REPORT TOP_REPORT [LIMIT_PERCENT]")
    limit = float(argv[3]) if len(argv) == 4 else 3.0
    part_name, part = drops(argv[1])
    top_name, top = drops(argv[2])
    failed = False
    print(f"{'net':<5} {part_name:>14} {top_name:>12} {'sum':>8} {'limit':>7}")
    for net in NETS:
        total = part[net] + top[net]
        verdict = "PASS" if total <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{net:<5} {part[net]:>13.3f}% {top[net]:>11.3f}% {total:>7.3f}% {limit:>6.2f}%  {verdict}")
    print("ir_sum: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
