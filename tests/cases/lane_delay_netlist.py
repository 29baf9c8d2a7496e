#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_delay_netlist.py : top netlist with u_subtable2's result lane late
# ----------------------------------------------------------------------------
"""Copy the top's netlist with a register on the result lane of u_subtable2.

The lane bits of u_subtable2's rsp_out_lanes port drive a register on the
partition's clock, which then drives the nets that the port drove, so the
lane reaches u_subtable1 and the merge one cycle after the other three. The
register passes its input straight through until the first clock edge after
u_subtable2's reset is released, so the check must catch the late lane on
live traffic and not on the power-on state.
"""

import re
import sys

INSTANCE = "u_subtable2"
LANE_BITS = 31
PORT_BITS = 124
EARLY = "lane2_early"
LATE = "lane2_late"
HOLD = "lane2_hold"

NET = re.compile(r"^(\\\S+ |[A-Za-z_][\w$]*(\[\d+\])?)$")


def connection(body, port):
    match = re.search(r"\." + port + r"\s*\(", body)
    if not match:
        return None
    depth = 1
    position = match.end()
    while depth:
        if body[position] == "(":
            depth += 1
        elif body[position] == ")":
            depth -= 1
        position += 1
    return match.end(), position - 1


def main(argv):
    if len(argv) != 2:
        print("usage: lane_delay_netlist.py FINAL_V OUTPUT")
        return 1
    with open(argv[0]) as handle:
        text = handle.read()

    heads = list(re.finditer(r"^\s*fse_subtable\s+" + INSTANCE + r"\s*\(", text, re.M))
    if len(heads) != 1:
        print(f"lane_delay_netlist: fse_subtable {INSTANCE} found {len(heads)} times in {argv[0]}")
        return 1
    start = heads[0].start()
    end = text.index(");", heads[0].end()) + 2
    body = text[start:end]

    clock_span = connection(body, "clk")
    reset_span = connection(body, "rst_n")
    lanes_span = connection(body, "rsp_out_lanes")
    if not clock_span or not reset_span or not lanes_span:
        print(f"lane_delay_netlist: clk, rst_n or rsp_out_lanes not connected on {INSTANCE}")
        return 1
    clock = body[clock_span[0]:clock_span[1]].strip()
    reset = body[reset_span[0]:reset_span[1]].strip()
    if not NET.match(reset + (" " if reset.startswith("\\") else "")):
        print(f"lane_delay_netlist: rst_n of {INSTANCE} is not a plain net")
        return 1
    reset += " " if reset.startswith("\\") else ""

    # Concatenation written from bit 123 down to bit 0
    lanes = body[lanes_span[0]:lanes_span[1]].strip()
    if not (lanes.startswith("{") and lanes.endswith("}")):
        print(f"lane_delay_netlist: rsp_out_lanes of {INSTANCE} is not a concatenation")
        return 1
    nets = [net.strip() + (" " if net.strip().startswith("\\") else "")
            for net in lanes[1:-1].split(",")]
    if len(nets) != PORT_BITS or not all(NET.match(net) for net in nets):
        print(f"lane_delay_netlist: rsp_out_lanes of {INSTANCE} holds {len(nets)} bits, "
              f"not {PORT_BITS} plain nets")
        return 1
    lane = nets[-LANE_BITS:]

    early = [f"{EARLY}[{bit}]" for bit in range(LANE_BITS - 1, -1, -1)]
    joined = ",\n    ".join(nets[:-LANE_BITS] + early)
    body = body[:lanes_span[0]] + "{" + joined + "}" + body[lanes_span[1]:]

    stage = (f" wire [{LANE_BITS - 1}:0] {EARLY};\n"
             f" reg [{LANE_BITS - 1}:0] {LATE};\n"
             f" reg {HOLD} = 1'b1;\n\n"
             f" always @(posedge {clock})\n"
             f"   {LATE} <= {EARLY};\n\n"
             f" always @(posedge {clock} or negedge {reset})\n"
             f"   if (!{reset}) {HOLD} <= 1'b1;\n"
             f"   else {HOLD} <= 1'b0;\n\n"
             f" assign {{{', '.join(lane)}}} = {HOLD} ? {EARLY} : {LATE};\n\n")

    with open(argv[1], "w") as handle:
        handle.write(text[:start] + "\n" + stage + body.lstrip("\n") + text[end:])
    print(f"lane_delay_netlist: lane 0 of {INSTANCE} ({lane[0].strip()} to {lane[-1].strip()}) "
          f"registered once on {clock} after {reset.strip()} is released")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
