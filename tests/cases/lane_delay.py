#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_delay.py : top copy with u_subtable2's result lane one cycle late
# ----------------------------------------------------------------------------
"""Copy fse_engine.sv with a register on the result lane of u_subtable2.

The lane is registered where it enters u_subtable1, so that it reaches the
merge one cycle after the lanes of the other three subtables.
"""

import sys

PORT = ".rsp_in_lanes   (chain_lanes[2][(SUBTABLES-1)*LANE_W-1:0])"
LATE = """  logic [LANE_W-1:0] lane2_late;

  always_ff @(posedge clk)
    lane2_late <= chain_lanes[2][LANE_W-1:0];

"""


def main(argv):
    if len(argv) != 2:
        print("usage: lane_delay.py FSE_ENGINE_SV OUTPUT")
        return 1
    with open(argv[0]) as handle:
        text = handle.read()
    if text.count(PORT) != 1:
        print(f"lane_delay: {PORT} not found once in {argv[0]}")
        return 1

    late = ".rsp_in_lanes   ({chain_lanes[2][(SUBTABLES-1)*LANE_W-1:LANE_W], lane2_late})"
    text = text.replace(PORT, late)
    anchor = "  fse_subtable u_subtable0 ("
    text = text.replace(anchor, LATE + anchor, 1)

    with open(argv[1], "w") as handle:
        handle.write(text)
    print("lane_delay: lane 0 of u_subtable2 registered once before u_subtable1")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
