#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py
# Cell counts and area of a flat netlist by unit
# ==============================================================================

import collections
import gzip
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}


def library_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = None
            for line in file:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def instances(path):
    """Yield (master, name, {pin: net}) for each cell of the netlist."""
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        yield master, name.lstrip("\\"), pins


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or name.startswith("_"):
        return None
    lane = re.match(r"u_lane\[\d+\]$", parts[0])
    if lane and len(parts) > 2 and parts[1] == "u_lane":
        return f"{parts[0]}.{parts[2]}" if len(parts) > 3 else parts[0]
    return parts[0]


def kind_of(master):
    if master.startswith("fake"):
        return "macros"
    if re.match(r"(BUF|HB|TIE)", master):
        return "buffers"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
        return "flops"
    return "logic"


netlist, libraries = sys.argv[1], sys.argv[2:]
areas = library_areas(libraries)
cells = list(instances(netlist))

readers = collections.defaultdict(list)
for index, (master, name, pins) in enumerate(cells):
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS:
            readers[net].append(index)

# Unnamed gates take the unit of the first named cell that they feed.
units = [unit_of(name) for _, name, _ in cells]
for start in range(len(cells)):
    if units[start] is not None:
        continue
    seen, frontier, found = {start}, [start], None
    while frontier and found is None:
        following = []
        for index in frontier:
            for pin, net in cells[index][2].items():
                if pin in OUTPUT_PINS:
                    for reader in readers[net]:
                        if reader in seen:
                            continue
                        if unit_of(cells[reader][1]):
                            found = unit_of(cells[reader][1])
                            break
                        seen.add(reader)
                        following.append(reader)
        frontier = following
    units[start] = found or "top"

table = collections.defaultdict(collections.Counter)
area = collections.defaultdict(float)
for (master, name, pins), unit in zip(cells, units):
    for key in (unit, "total"):
        table[key]["cells"] += 1
        table[key][kind_of(master)] += 1
        if master.endswith("_SL"):
            table[key]["slvt"] += 1
        area[key] += areas.get(master, 0.0)

print("unit\tcells\tlogic_cells\tflops\tbuffers\tmacros\tslvt\tarea_um2")
for unit in sorted(table, key=lambda key: (key == "total", key)):
    row = table[unit]
    logic_cells = row["cells"] - row["buffers"]
    print(f"{unit}\t{row['cells']}\t{logic_cells}\t{row['flops']}\t{row['buffers']}\t{row['macros']}\t{row['slvt']}\t{area[unit]:.2f}")
