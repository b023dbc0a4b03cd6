#!/usr/bin/env python3
# ==============================================================================
# check_hold_buffers.py
# Hold-repair cell area against the total cell area
# ==============================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys
from pathlib import Path

LIMIT_PCT = 8.0
MODES = ("func", "shift", "capture", "bist")

# Only plain core cells count as cell area. Macros, fill, tap and decap
# cells are left out, by LEF class and by name. Delay cells are reported
# but not judged, because repair and synthesis also use HB1 as a buffer.
COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
DELAY_CELL = re.compile(r"^HB\d")


class CheckError(Exception):
    pass


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")))


# ------------------------------------------------------------------------------
# LEF sizes and classes
# ------------------------------------------------------------------------------

def read_lefs(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise CheckError(f"{path}: MACRO {name} has no SIZE or CLASS")
            cells[name] = (float(size.group(1)) * float(size.group(2)), " ".join(kind.group(1).split()))
    if not cells:
        raise CheckError("no MACRO read from the LEF files")
    return cells


# ------------------------------------------------------------------------------
# DEF components
# ------------------------------------------------------------------------------

def plain_name(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    text = Path(path).read_text()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        components[plain_name(fields[1])] = fields[2]
    if len(components) != int(match.group(1)):
        raise CheckError(f"{path}: COMPONENTS declares {match.group(1)}, {len(components)} read")
    return components


def read_list(path):
    names = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if len(line.split()) != 1:
            raise CheckError(f"{path}: not one instance name: {line[:80]}")
        names.append(plain_name(line))
    return names


# ------------------------------------------------------------------------------
# Shares
# ------------------------------------------------------------------------------

def area_of(names, components, cells):
    return sum(cells[components[name]][0] for name in names)


def main():
    parser = argparse.ArgumentParser(
        description="hold buffer area as a share of cell area",
        epilog="A hold list holds one instance name a line, as the layout database "
               "names it. Text after '#' and blank lines are skipped. With --mode-dir, "
               "DIR/hold_<mode>.txt must exist for every mode of --modes; an empty "
               "file means that no buffer was added for that mode.")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--lef", action="append", help="cell LEF, repeatable (default: the kit's)")
    parser.add_argument("--hold-list", action="append", default=[],
                        help="file of hold-repair instances, one a line, repeatable")
    parser.add_argument("--pattern", default="hold*", help="instance name pattern of hold buffers")
    parser.add_argument("--mode-dir", help="folder of hold_<mode>.txt lists, one instance a line")
    parser.add_argument("--modes", default=" ".join(MODES), help="modes expected in --mode-dir")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    failures = []
    try:
        lefs = args.lef or default_lefs()
        for path in [args.def_file] + lefs + args.hold_list:
            if not Path(path).is_file():
                raise CheckError(f"{path}: no such file")
        cells = read_lefs(lefs)
        components = read_def(args.def_file)

        unknown = sorted({master for master in components.values() if master not in cells})
        if unknown:
            raise CheckError(f"masters without LEF: {' '.join(unknown[:8])}")

        counted = {name for name, master in components.items()
                   if cells[master][1] in COUNTED_CLASSES and not PHYSICAL_ONLY.match(master)}
        cell_area = area_of(counted, components, cells)
        if cell_area <= 0.0:
            raise CheckError("no counted cell area")

        # Hold set
        listed = []
        for path in args.hold_list:
            listed += read_list(path)
        absent = [name for name in listed if name not in components]
        if listed and len(absent) == len(listed):
            raise CheckError("no listed hold instance is in the DEF (stale list?)")
        by_list = {name for name in listed if name in counted}
        by_pattern = {name for name in counted if fnmatch.fnmatchcase(name, args.pattern)}
        delay_cells = {name for name in counted if DELAY_CELL.match(components[name])}
        hold_set = by_list | by_pattern

        # Per-mode lists
        mode_rows = []
        if args.mode_dir:
            for mode in args.modes.split():
                path = Path(args.mode_dir) / f"hold_{mode}.txt"
                if not path.is_file():
                    raise CheckError(f"{path}: no such file")
                names = read_list(path)
                missing = [name for name in names if name not in components]
                present = {name for name in names if name in counted}
                mode_rows.append((mode, len(present), len(missing), area_of(present, components, cells)))
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL hold_buffers: {error}")
        return 1

    def share(area):
        return 100.0 * area / cell_area

    def row(label, names):
        area = area_of(names, components, cells)
        print(f"{label:<28}{len(names):>8}{area:>12.2f}{share(area):>9.2f}")
        return area

    print(f"design                      {args.def_file}")
    print(f"{'cells counted':<28}{len(counted):>8}{cell_area:>12.2f}   (um2; macros, fill, tap, decap out)")
    print(f"{'group':<28}{'cells':>8}{'um2':>12}{'%':>9}")
    row(f"named {args.pattern}", by_pattern)
    row("listed", by_list)
    hold_area = row("hold buffers (union)", hold_set)
    row("delay cells (HB), all", delay_cells)
    row("delay cells (HB), other", delay_cells - hold_set)
    if absent:
        print(f"listed but not in the DEF     {len(absent)} (removed after repair)")

    if share(hold_area) >= args.limit:
        failures.append(f"hold buffers take {share(hold_area):.2f} % of cell area")
    for mode, count, missing, area in mode_rows:
        note = f"  ({missing} not in the DEF)" if missing else ""
        print(f"{'mode ' + mode:<28}{count:>8}{area:>12.2f}{share(area):>9.2f}{note}")
        if share(area) >= args.limit:
            failures.append(f"mode {mode}: {share(area):.2f} %")

    if failures:
        print(f"FAIL hold_buffers: {'; '.join(failures)} (limit under {args.limit:g} %)")
        return 1
    print(f"PASS hold_buffers: {share(hold_area):.2f} % of cell area (limit under {args.limit:g} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
