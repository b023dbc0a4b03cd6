#!/usr/bin/env python3
# ==============================================================================
# grade_design.py
# Design description of a speed grade
# ==============================================================================

"""Write the design description of a speed grade or an ECO level.

The grade is the same design at another core period, so only the core
clock's period and target change. An ECO level also takes its RTL from the
patched copy that --rtl-dir names.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--rtl-dir", help="folder of the patched RTL, in place of rtl/")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"{args.design}: no single clock {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    if args.rtl_dir:
        released = [name for name in design["files"] if name.startswith("rtl/")]
        if not released:
            sys.exit(f"{args.design}: no RTL file under rtl/")
        design["files"] = [args.rtl_dir.rstrip("/") + name[3:] if name.startswith("rtl/") else name
                           for name in design["files"]]

    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
