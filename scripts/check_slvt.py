#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py
# SLVT share of the standard cells in a layout or netlist
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 25.0

# Fill, tap and decap cells carry no logic and are left out of the count.
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

NET_KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
    "tri", "tri0", "tri1", "wand", "wor", "parameter", "localparam", "defparam",
    "genvar", "integer", "specparam",
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(
    r"^(?P<master>" + IDENTIFIER + r")\s*"
    r"(?:#\s*\(.*?\)\s*)?"
    r"(?P<name>" + IDENTIFIER + r")\s*(?:\[[^\]]*\]\s*)?"
    r"\((?P<body>.*)\)$",
    re.S,
)


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    text = path.read_text()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no COMPONENTS section")
    declared = int(match.group(1))
    masters = Counter()
    count = 0
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        masters[fields[2]] += 1
        count += 1
    if count != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared}, {count} read")
    return masters


# ------------------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_verilog(path, top):
    text = strip_comments(path.read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise CheckError(f"{path}: module {name} has no header")
        instances = Counter()
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in NET_KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise CheckError(f"{path}: unparsed statement in {name}: {statement[:80]}")
            instances[instance.group("master")] += 1
        modules[name] = instances
    if not modules:
        raise CheckError(f"{path}: no module found")

    if top is None:
        used = {master for instances in modules.values() for master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"{path}: {len(tops)} top modules ({' '.join(tops[:5])}), give --top")
        top = tops[0]
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")

    # Flatten the hierarchy: a master that is a module of the file is expanded.
    flat = Counter()
    stack = [(top, 1, (top,))]
    while stack:
        name, weight, path_so_far = stack.pop()
        for master, count in modules[name].items():
            if master in modules:
                if master in path_so_far:
                    raise CheckError(f"recursive instance of {master}")
                stack.append((master, weight * count, path_so_far + (master,)))
            else:
                flat[master] += weight * count
    return flat


# ------------------------------------------------------------------------------
# Share
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("design", type=Path, help="DEF (.def) or Verilog netlist (.v)")
    parser.add_argument("--top", help="top module of a Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    args = parser.parse_args()

    try:
        if not args.design.is_file():
            raise CheckError(f"{args.design}: no such file")
        if args.design.suffix.lower() == ".def":
            masters = read_def(args.design)
        else:
            masters = read_verilog(args.design, args.top)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL slvt: {error}")
        return 1

    by_flavor = Counter()
    physical = 0
    other = Counter()
    for master, count in masters.items():
        cell = STANDARD_CELL.search(master)
        if not cell:
            other[master] += count
        elif PHYSICAL_ONLY.match(master):
            physical += count
        else:
            by_flavor[cell.group(1)] += count

    total = sum(by_flavor.values())
    print(f"design               {args.design}")
    print(f"fill, tap, decap     {physical:>8}  (left out)")
    print(f"other instances      {sum(other.values()):>8}  ({', '.join(sorted(other)) or 'none'})")
    for flavor in ("R", "L", "SL", "SRAM"):
        print(f"standard cells _{flavor:<5}{by_flavor[flavor]:>8}")
    print(f"standard cells       {total:>8}")
    if total == 0:
        print("FAIL slvt: no standard cell found")
        return 1

    share = 100.0 * by_flavor["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt: {share:.2f} % of standard cells are SLVT (limit {args.limit:g} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
