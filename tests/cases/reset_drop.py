#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_drop.py : netlist copy whose output flop never resets
# ----------------------------------------------------------------------------
"""Copy a netlist with one control flop cut off from its reset.

The flop nearest to the named output port in its fan-in gets its own output
on its D pin, so it keeps the unknown value that it starts with.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = ("Y", "QN", "Q")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("port")
    args = parser.parse_args(argv)

    with open(args.netlist) as handle:
        text = handle.read()

    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins, match.span(3))
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = name

    # Nearest flop in the output's fan-in, leaving out flops with an
    # asynchronous reset, which are the reset synchronizers
    queue = [args.port]
    seen = set(queue)
    found = None
    while queue and found is None:
        net = queue.pop(0)
        name = drivers.get(net)
        if name is None:
            continue
        cell, pins, span = instances[name]
        if cell.startswith(("DFF", "SDF")):
            if "RESETN" not in pins:
                found = name
            continue
        for pin, source in pins.items():
            if pin not in OUTPUTS and source not in seen:
                seen.add(source)
                queue.append(source)
    if found is None:
        print(f"reset_drop: no flop in the fan-in of {args.port}")
        return 1
    name = found
    cell, pins, span = instances[name]

    output = pins.get("QN", pins.get("Q"))
    start, end = span
    body = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({output})", text[start:end], count=1)
    with open(args.output, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"reset_drop: {name.strip()} ({cell}) now loads its own {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
