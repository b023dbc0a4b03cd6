#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Floorplan rules checked on the layout DEFs
# ==============================================================================
"""Hold the floorplan and placed DEFs and the flow settings to the floorplan rules."""

import argparse
import os
import re
import sys

ASPECT            = 4.0
ASPECT_SLACK      = 0.02
HALO_MIN          = 1.0      # um around every macro
BAND_DEPTH        = 8.0      # um from the north core edge to the band's top
CENTRE_SLACK      = 0.05     # share of the die width around the centre
TOP_SIGNAL_LAYER  = "M7"
SUPPLY_LAYERS     = ("M8", "M9")
BUMP_PITCH        = 50.0     # um, supply bumps over the block
BUMP_PAD          = 16.0     # um, pad footprint that holds a bump's feed points
OUTLINE_FIELDS    = ("die_width", "die_height", "control_target", "min_gap_row",
                     "utilization_min", "utilization_max", "place_density", "m5_pitch")
MACRO_ORIENTS     = {"N": "R0", "FN": "MY"}
PIN_SIDES = [
    ("core_clk", "north"), ("core_rst_n", "north"), ("smp_", "north"),
    ("sym_", "south"), ("ahb_", "west"), ("jtag_", "west"), ("scan_", "west"),
]


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)),
                               kind.group(1) if kind else "CORE")
    return sizes


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path}: no units or die area")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()],
              "rows": [], "components": [], "pins": [], "blockages": []}

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _rows, step, _ = (int(value) for value in match.groups())
        layout["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    for entry in section(text, "COMPONENTS").split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale,
                    placed.group(4)) if placed else None
        layout["components"].append((head.group(1), head.group(2), location))

    for entry in section(text, "PINS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head or "SPECIAL" in entry:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layout["pins"].append((head.group(1), layer.group(1) if layer else None,
                               (int(placed.group(2)) / scale, int(placed.group(3)) / scale)
                               if placed else None))

    for match in re.finditer(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "BLOCKAGES")):
        layout["blockages"].append([int(value) / scale for value in match.groups()])
    return layout


def read_settings(path):
    text = read_text(path)
    values = {}
    for name in ("signal_layers", "clock_layers", "macro_masters", "platform_dir"):
        match = re.search(rf"^set\s+{name}\s+(.+)$", text, re.M)
        if not match:
            raise CheckError(f"{path}: no setting {name}")
        values[name] = match.group(1).strip().strip("{}")
    return values


def read_outline(path, name):
    """The row of flow/outlines.tcl that names the outline."""
    text = read_text(path)
    table = re.search(r"^set\s+outline_table\s+\{(.*?)^\}", text, re.S | re.M)
    if not table:
        raise CheckError(f"{path}: no outline_table")
    outlines = {}
    for line in table.group(1).splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != len(OUTLINE_FIELDS) + 1:
            raise CheckError(f"{path}: outline row '{line.strip()}' does not have {len(OUTLINE_FIELDS) + 1} fields")
        try:
            outlines[fields[0]] = dict(zip(OUTLINE_FIELDS, (float(value) for value in fields[1:])))
        except ValueError:
            raise CheckError(f"{path}: outline row '{line.strip()}' holds a value that is not a number")
    if name not in outlines:
        raise CheckError(f"{path}: no outline {name}")
    return outlines[name]


def read_sources(path):
    """Feed points of sign-off's power sources: {net: [(layer, x, y), ...]}."""
    text = read_text(path)
    sources = {}
    for net, body in re.findall(r"^sources\.(\w+)\s*=\s*\[(.*)\]\s*$", text, re.M):
        points = re.findall(r'\[\s*"(\w+)"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]', body)
        if not points:
            raise CheckError(f"{path}: sources.{net} holds no point")
        sources[net] = [(layer, float(x), float(y)) for layer, x, y in points]
    if sorted(sources) != ["VDD", "VSS"]:
        raise CheckError(f"{path}: sources name {sorted(sources)}, not VDD and VSS")
    return sources


def supply_straps(text):
    """Layers of the special wires of each supply net in a DEF."""
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise CheckError("the floorplan DEF has no special nets")
    layers = {}
    net = None
    for line in special.group(0).splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+\+\s+SHAPE\s+STRIPE", line):
            layers.setdefault(net, set()).add(layer)
    return layers


def check_supply(failures, floorplan_path, power_path, die):
    """Straps on M8 and M9 for both rails, fed at bumps on a 50 um grid."""
    layers = supply_straps(read_text(floorplan_path))
    for net in ("VDD", "VSS"):
        for layer in SUPPLY_LAYERS:
            if layer not in layers.get(net, set()):
                failures.append(f"{net} has no {layer} straps")
    sources = read_sources(power_path)
    bumps = []
    for net, points in sources.items():
        for layer, x, y in points:
            if layer != SUPPLY_LAYERS[-1]:
                failures.append(f"a {net} feed point at ({x:.1f}, {y:.1f}) is on {layer}, not {SUPPLY_LAYERS[-1]}")
            if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                failures.append(f"a {net} feed point at ({x:.1f}, {y:.1f}) lies outside the die")
        # A bump's points lie within its pad; points further apart are other bumps.
        groups = []
        for _layer, x, y in sorted(points, key=lambda point: (point[1], point[2])):
            for group in groups:
                if abs(group[0][0] - x) <= BUMP_PAD and abs(group[0][1] - y) <= BUMP_PAD:
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        for group in groups:
            bumps.append((net, sum(p[0] for p in group) / len(group)))
    # A rail's straps lie beside the other's, so the two rails' bumps of one
    # column centre a few um apart.
    columns = []
    for x in sorted(x for _net, x in bumps):
        if columns and x - columns[-1][0] <= BUMP_PAD / 2:
            columns[-1].append(x)
        else:
            columns.append([x])
    columns = [round(sum(column) / len(column), 1) for column in columns]
    steps = [b - a for a, b in zip(columns, columns[1:])]
    off = [step for step in steps if abs(step - BUMP_PITCH) > BUMP_PAD / 2]
    if off:
        failures.append(f"bump columns {columns} are not {BUMP_PITCH:.0f} um apart")
    print(f"supply       {', '.join(f'{net} on {sorted(layers.get(net, []))}' for net in ('VDD', 'VSS'))}; "
          f"{len(bumps)} bumps in columns {BUMP_PITCH:.0f} um apart")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        raise CheckError(f"unknown routing layer {name}")
    return int(match.group(1))


def core_box(layout):
    rows = layout["rows"]
    if not rows:
        raise CheckError("no rows")
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)


def macro_boxes(layout, sizes, masters):
    boxes = []
    for name, master, location in layout["components"]:
        if master not in masters:
            continue
        if location is None:
            raise CheckError(f"macro {name} is not placed")
        width, height, _ = sizes[master]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        lane = re.search(r"u_lane\\?\[(\d+)\\?\]", name)
        role = "coef" if "u_coef" in name else "even" if "u_even" in name else \
            "odd" if "u_odd" in name else None
        boxes.append({"name": name, "master": master, "orient": orient,
                      "lane": int(lane.group(1)) if lane else None, "role": role,
                      "box": (x, y, x + width, y + height)})
    return boxes


def check(args):
    failures = []
    settings = read_settings(args.settings)
    platform = os.path.expandvars(settings["platform_dir"].replace("$::env(FLOW_HOME)", "$FLOW_HOME"))
    masters = settings["macro_masters"].split()
    lefs = [os.path.join(platform, "lef", f"{master}.lef") for master in masters]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL")]
    sizes = read_lef_sizes(lefs)
    for master in masters:
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")

    outline = read_outline(args.outlines, args.outline)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)

    # Utilization at the floorplan: cells, taps and macros over the core
    x1, y1, x2, y2 = core_box(floorplan)
    core_area = (x2 - x1) * (y2 - y1)
    used = 0.0
    for name, master, _ in floorplan["components"]:
        if master not in sizes:
            raise CheckError(f"{args.floorplan}: no LEF size for {master} ({name})")
        width, height, _ = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    low, high = outline["utilization_min"], outline["utilization_max"]
    print(f"utilization  {utilization:.2f} % of {core_area:.0f} um2 at the floorplan "
          f"(outline {args.outline}: {low} to {high} %)")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.2f} % is not between {low} and {high} %")

    # Outline
    die_x1, die_y1, die_x2, die_y2 = placed["die"]
    width, height = die_x2 - die_x1, die_y2 - die_y1
    aspect = width / height
    print(f"outline      {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")
    if abs(aspect - ASPECT) > ASPECT * ASPECT_SLACK:
        failures.append(f"aspect {aspect:.3f} is not {ASPECT}")
    if abs(width - outline["die_width"]) > 1e-3 or abs(height - outline["die_height"]) > 1e-3:
        failures.append(f"die {width:.3f} x {height:.3f} um is not outline {args.outline}'s "
                        f"{outline['die_width']:.3f} x {outline['die_height']:.3f} um")

    # Macros: orientation, band, halo
    macros = macro_boxes(placed, sizes, masters)
    if not macros:
        failures.append("no macros in the placed design")
    x1, y1, x2, y2 = core_box(placed)
    for macro in macros:
        name, (mx1, my1, mx2, my2) = macro["name"], macro["box"]
        if macro["orient"] not in MACRO_ORIENTS:
            failures.append(f"{name} has orientation {macro['orient']}, only R0 and MY keep M4 pins horizontal")
        if macro["lane"] is None or macro["role"] is None:
            failures.append(f"{name} belongs to no lane")
        if my2 < y2 - BAND_DEPTH or my2 > y2:
            failures.append(f"{name} top at {my2:.2f} um lies outside the band under the north edge")
        halo = [max(mx1 - HALO_MIN, x1), max(my1 - HALO_MIN, y1), min(mx2 + HALO_MIN, x2), min(my2 + HALO_MIN, y2)]
        if not any(b[0] <= halo[0] + 1e-3 and b[1] <= halo[1] + 1e-3 and b[2] >= halo[2] - 1e-3 and
                   b[3] >= halo[3] - 1e-3 for b in placed["blockages"]):
            failures.append(f"{name} has no keep-out of {HALO_MIN} um")
        for row_x1, row_y, row_x2 in placed["rows"]:
            if row_y < halo[3] - 1e-3 and row_y + 0.27 > halo[1] + 1e-3 and \
                    row_x1 < halo[2] - 1e-3 and row_x2 > halo[0] + 1e-3:
                failures.append(f"a row at y {row_y:.2f} um runs into the halo of {name}")
                break
    tops = [macro["box"][3] for macro in macros]
    if tops and max(tops) - min(tops) > 0.1:
        failures.append("macro tops are not aligned in one band")

    # Lanes west to east, RAM at an end with its pins inward, banks facing
    lanes = sorted({macro["lane"] for macro in macros if macro["lane"] is not None})
    spans = {}
    for lane in lanes:
        members = sorted((m for m in macros if m["lane"] == lane), key=lambda m: m["box"][0])
        roles = [m["role"] for m in members]
        spans[lane] = (members[0]["box"][0], members[-1]["box"][2])
        if sorted(roles) != ["coef", "even", "odd"]:
            failures.append(f"lane {lane} holds {roles}")
            continue
        if roles[1] == "coef":
            failures.append(f"lane {lane}: the coefficient RAM is not at an end of the band")
            continue
        coef = members[0] if roles[0] == "coef" else members[2]
        banks = [m for m in members if m is not coef]
        if coef is members[0] and coef["orient"] != "FN" or coef is members[2] and coef["orient"] != "N":
            failures.append(f"lane {lane}: the coefficient RAM's pins face away from its lane")
        if banks[0]["orient"] != "FN" or banks[1]["orient"] != "N":
            failures.append(f"lane {lane}: the banks' pin edges do not face each other")
    for lane, following in zip(lanes, lanes[1:]):
        if spans[lane][1] > spans[following][0] + 1e-3:
            failures.append(f"lane {lane} does not lie west of lane {following}")
    if lanes and lanes[0] != 0:
        failures.append("lane 0 is missing")

    # Rows too short for taps
    min_row = outline["min_gap_row"]
    short = [row for row in placed["rows"] if row[2] - row[0] < min_row - 1e-3]
    print(f"rows         {len(placed['rows'])}, shortest "
          f"{min(row[2] - row[0] for row in placed['rows']):.2f} um (at least {min_row} um)")
    if short:
        failures.append(f"{len(short)} rows are shorter than {min_row} um")

    if args.power:
        check_supply(failures, args.floorplan, args.power, placed["die"])

    # Pins
    centre = (die_x1 + die_x2) / 2.0
    for name, layer, location in placed["pins"]:
        if location is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = location
        side = "north" if abs(y - die_y2) < 0.5 else "south" if abs(y - die_y1) < 0.5 else \
            "west" if abs(x - die_x1) < 0.5 else "east" if abs(x - die_x2) < 0.5 else "inside"
        wanted = next((want for prefix, want in PIN_SIDES if name.startswith(prefix)), None)
        if wanted is None:
            failures.append(f"pin {name} has no side rule")
        elif side != wanted:
            failures.append(f"pin {name} is on the {side} side, not {wanted}")
        if name in ("core_clk", "core_rst_n") and abs(x - centre) > CENTRE_SLACK * width:
            failures.append(f"pin {name} at x {x:.2f} um is not at the north edge centre")
        word = re.fullmatch(r"sym_data\[(\d+)\]", name)
        if word and spans:
            lane = int(word.group(1)) // 32
            if lane not in spans or not spans[lane][0] <= x <= spans[lane][1]:
                failures.append(f"pin {name} at x {x:.2f} um is not below lane {lane}")
        if layer and layer_number(layer) > layer_number(TOP_SIGNAL_LAYER):
            failures.append(f"pin {name} is on {layer}, above {TOP_SIGNAL_LAYER}")

    # Routing layers of the flow
    for setting in ("signal_layers", "clock_layers"):
        low, _, high = settings[setting].partition("-")
        if layer_number(low) < 1 or layer_number(high) > layer_number(TOP_SIGNAL_LAYER):
            failures.append(f"{setting} {settings[setting]} leaves M1 to {TOP_SIGNAL_LAYER}")
    print(f"layers       signals {settings['signal_layers']}, clocks {settings['clock_layers']}")
    print(f"macros       {len(macros)} in {len(lanes)} lanes, pins {len(placed['pins'])}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan with its grid")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--settings", required=True, help="settings.tcl of the flow")
    parser.add_argument("--outlines", default="flow/outlines.tcl", help="outline table of the flow")
    parser.add_argument("--outline", default="released", help="outline of the level")
    parser.add_argument("--power", help="sign-off's power sources of the level, checked against the grid")
    args = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        print("check_floorplan: FLOW_HOME is not set", file=sys.stderr)
        return 1
    try:
        failures = check(args)
    except CheckError as error:
        print(f"check_floorplan: {error}", file=sys.stderr)
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_floorplan: " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
