#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sim_cells.py : kit cell models in every threshold voltage
# ----------------------------------------------------------------------------
"""Write one Verilog file with the kit's cell models for RVT, LVT and SLVT.

The kit ships behavioural models for RVT only. The LVT and SLVT cells have
the same logic, so their models are the RVT text under the other suffix.
"""

import argparse
import glob
import os
import sys

SUFFIXES = ("R", "L", "SL")


def model_files():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    folder = os.path.join(platform, "verilog", "stdcell")
    # dff.v replaces the flops with models that have no X, so it is left out
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    files.append(os.path.join(folder, "empty.v"))
    return files


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    args = parser.parse_args(argv)

    files = model_files()
    missing = [path for path in files if not os.path.isfile(path)]
    if len(files) < 6 or missing:
        print(f"sim_cells: FAIL, cell models missing: {missing or 'none found'}")
        return 1

    texts = []
    for path in files:
        with open(path) as handle:
            texts.append(handle.read())

    # The UDPs sit behind `ifdef guards, so the copies define them once
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".new", "w") as handle:
        for suffix in SUFFIXES:
            for text in texts:
                handle.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + suffix))
                handle.write("\n")
    os.replace(args.output + ".new", args.output)
    print(f"sim_cells: {len(files)} model files in {len(SUFFIXES)} threshold voltages")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
