#!/usr/bin/env python3
# ==============================================================================
# ir_report.py
# Static IR drop at 1.25 times the workload power
# ==============================================================================

import argparse
import json
import math
import sys
from pathlib import Path

POWER_FACTOR = 1.25
LIMIT_PCT = 3.0


def find_figure(report, key):
    figures = report.get("figures")
    if isinstance(figures, dict) and key in figures:
        return figures[key]
    check = report.get("checks", {}).get("ir", {})
    if isinstance(check, dict) and key in check.get("figures", {}):
        return check["figures"][key]
    return None


def main():
    parser = argparse.ArgumentParser(description="static IR drop scaled to 1.25 times the workload power")
    parser.add_argument("report", nargs="?", default="build/signoff/delphinium_cdr/report.json",
                        help="sign-off report.json")
    args = parser.parse_args()

    try:
        report = json.loads(Path(args.report).read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL ir_drop: cannot read {args.report}: {error}")
        return 1
    if not isinstance(report, dict):
        print(f"FAIL ir_drop: {args.report} is not a report")
        return 1

    # A figure per net is judged on its worst net.
    value = find_figure(report, "ir_drop_pct")
    if isinstance(value, dict):
        for net, drop in sorted(value.items()):
            print(f"ir_drop_pct {net:<8}{drop}")
        value = max(value.values(), default=None)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        print(f"FAIL ir_drop: no numeric ir_drop_pct in {args.report}")
        return 1

    scaled = value * POWER_FACTOR
    print(f"{'ir_drop_pct at the workload':<36}{value:.3f} %")
    print(f"{f'ir_drop_pct at {POWER_FACTOR:g} x its power':<36}{scaled:.3f} %")
    verdict = "PASS" if scaled <= LIMIT_PCT else "FAIL"
    print(f"{verdict} ir_drop: {scaled:.3f} % at {POWER_FACTOR:g} x power (limit {LIMIT_PCT:g} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
