#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_station.py : top copy that breaks the core reset's timing cut
# ----------------------------------------------------------------------------
"""Copy fse_engine.sv with one of two faults that the reset check must catch.

glitch    core_rst_n is pulled low for one cycle by a register on clk, at the
          first lookup after reset, while the stations are released.
no_clear  the reset stations lose their synchronous clear, so they are still
          released when core_rst_n rises.
"""

import sys

SYNC_OUTPUT = ".rst_n_sync (core_rst_n)"
GLITCH = """  logic core_rst_n_sync;
  logic core_glitch;

  always_ff @(posedge clk)
    core_glitch <= lkp_valid & ~core_glitch;

  assign core_rst_n = core_rst_n_sync & ~core_glitch;

"""
SYNC_START = "  fse_reset_sync u_core_reset ("

STAGE1 = "part_rst_n_stage1 <= core_rst_n;"
STATION = "part_rst_n[part] <= core_rst_n & part_rst_n_stage1;"


def replace_once(text, old, new, path):
    if text.count(old) != 1:
        raise ValueError(f"{old} not found once in {path}")
    return text.replace(old, new)


def main(argv):
    if len(argv) != 3 or argv[0] not in ("glitch", "no_clear"):
        print("usage: reset_station.py glitch|no_clear FSE_ENGINE_SV OUTPUT")
        return 1
    mode, source, output = argv
    with open(source) as handle:
        text = handle.read()

    try:
        if mode == "glitch":
            text = replace_once(text, SYNC_OUTPUT, ".rst_n_sync (core_rst_n_sync)", source)
            text = replace_once(text, SYNC_START, GLITCH + SYNC_START, source)
            note = "core_rst_n low for one cycle from a register on clk at the first lookup"
        else:
            text = replace_once(text, STAGE1, "part_rst_n_stage1 <= 1'b1;", source)
            text = replace_once(text, STATION, "part_rst_n[part] <= part_rst_n_stage1;", source)
            note = "reset stations without their synchronous clear"
    except ValueError as error:
        print(f"reset_station: {error}")
        return 1

    with open(output, "w") as handle:
        handle.write(text)
    print(f"reset_station: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
