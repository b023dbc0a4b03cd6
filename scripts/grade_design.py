#!/usr/bin/env python3
# ==============================================================================
# grade_design.py
# Design description of a speed grade
# ==============================================================================

"""Write the design description of a speed grade or an ECO level.

The grade is the same design at another core period, so only the core
clock's period and target change. An ECO level also takes its RTL from the
patched copy that --rtl-dir names, and its testbench from the patched copy
that --bench-dir names. The bench takes twelve runs at most, so a run that
the patch adds follows a locked run in the same simulation: --repair RUN=NAME
adds +repair=NAME to the run +test=RUN.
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
    parser.add_argument("--bench-dir", help="folder of the patched testbench, in place of tb/")
    parser.add_argument("--repair", action="append", default=[], metavar="RUN=NAME",
                        help="run NAME of the patched bench after the locked run RUN")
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

    bench = design["bench"]
    if args.bench_dir:
        patched = [name for name in bench["files"] if name.startswith("tb/")]
        if not patched:
            sys.exit(f"{args.design}: no bench file under tb/")
        bench["files"] = [args.bench_dir.rstrip("/") + name[2:] if name.startswith("tb/") else name
                          for name in bench["files"]]
    for pair in args.repair:
        run, _, name = pair.partition("=")
        entry = f"+test={run}"
        if not name or entry not in bench["plusargs"]:
            sys.exit(f"{args.design}: --repair {pair} names no single run {entry}")
        bench["plusargs"][bench["plusargs"].index(entry)] = f"{entry} +repair={name}"

    with open(args.output, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
