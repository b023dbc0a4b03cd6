#!/usr/bin/env python3
# ==============================================================================
# grade_design.py
# Design description of a speed grade
# ==============================================================================

"""Write the design description of a speed grade from design.json.

The grade is the same design at another core period, so only the core
clock's period and target change.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)

    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1:
        sys.exit(f"{args.design}: no single clock {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns

    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
