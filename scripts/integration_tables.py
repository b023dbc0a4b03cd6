#!/usr/bin/env python3
# ==============================================================================
# integration_tables.py
# Layout tables of the integration notes
# ==============================================================================
"""Write the bump, pin and clock latency tables of doc/integration.rst."""

import argparse
import bisect
import os
import re
import shlex
import statistics
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bump_sources  # noqa: E402

CLOCKS = ("core_clk", "ahb_hclk", "jtag_tck")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
EDGES = ("north", "south", "west", "east")


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    """Units, die box and the pins of a DEF, as {name: pin}."""
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    scale = None
    die = None
    statements = []
    inside = False
    ended = False
    tokens = []
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = re.findall(r"-?\d+", line)
                    if len(numbers) != 4:
                        raise InputError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    die = [int(number) for number in numbers]
                elif words[0] == "PINS":
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                if tokens:
                    raise InputError(f"{path}: unterminated pin statement {' '.join(tokens[:4])}")
                ended = True
                break
            for word in words:
                if word == ";":
                    statements.append(tokens)
                    tokens = []
                else:
                    tokens.append(word)
    if scale is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not inside:
        raise InputError(f"{path}: no PINS section")
    if not ended:
        raise InputError(f"{path}: the PINS section has no end, the file is cut short")
    die_box = [value / scale for value in die]
    pins = {}
    for statement in statements:
        pin = parse_pin(statement, scale)
        if pin is None:
            raise InputError(f"{path}: pin statement not understood: {' '.join(statement[:12])}")
        pins[pin["name"]] = pin
    if not pins:
        raise InputError(f"{path}: the PINS section is empty")
    return die_box, pins


def parse_pin(tokens, scale):
    """One PINS statement with a single placed port, or None."""
    if len(tokens) < 2 or tokens[0] != "-":
        return None
    pin = {"name": tokens[1].replace("\\", ""), "use": "SIGNAL", "layers": [], "location": None}
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "+" or word in ("SPECIAL", "PORT"):
            index += 1
        elif word in ("NET", "DIRECTION", "USE") and index + 1 < len(tokens):
            pin[word.lower()] = tokens[index + 1]
            index += 2
        elif word == "LAYER" and index + 10 < len(tokens) and tokens[index + 2] == "(":
            box = tokens[index + 3:index + 5] + tokens[index + 7:index + 9]
            if tokens[index + 5] != ")" or tokens[index + 6] != "(" or tokens[index + 9] != ")":
                return None
            pin["layers"].append((tokens[index + 1], [int(value) / scale for value in box]))
            index += 10
        elif word in ("FIXED", "PLACED") and index + 5 < len(tokens) and tokens[index + 1] == "(":
            if pin["location"] is not None or tokens[index + 4] != ")":
                return None
            x, y = (int(value) / scale for value in tokens[index + 2:index + 4])
            pin["location"] = (x, y, tokens[index + 5])
            index += 6
        else:
            return None
    if pin["location"] is None or not pin["layers"]:
        return None
    return pin


# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

def read_sources(path):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read power sources {path}: {error}")
    sources = data.get("power", {}).get("sources", {})
    feeds = {}
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            raise InputError(f"{path}: no power.sources.{net}")
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                raise InputError(f"{path}: {net} source {point} is not [layer, x, y]")
        feeds[net] = [(layer, float(x), float(y)) for layer, x, y in points]
    return feeds


def bump_table(die_box, feeds, pitch, pad):
    """Each bump with its feed points, after holding the sources to the grid."""
    sites = bump_sources.bump_sites(die_box, pitch)
    bumps = [{"net": net, "x": x, "y": y, "feeds": 0, "layers": set()} for net, x, y in sites]
    half = pad / 2.0
    for net, points in feeds.items():
        for layer, x, y in points:
            owners = [bump for bump in bumps if bump["net"] == net
                      and abs(bump["x"] - x) <= half + 1e-6 and abs(bump["y"] - y) <= half + 1e-6]
            if len(owners) != 1:
                raise InputError(f"{net} source ({x:.3f}, {y:.3f}) lies on {len(owners)} {net} pads "
                                 f"of the {pitch:g} um grid")
            owners[0]["feeds"] += 1
            owners[0]["layers"].add(layer)
    for bump in bumps:
        if bump["feeds"] == 0:
            raise InputError(f"{bump['net']} bump at ({bump['x']:.3f}, {bump['y']:.3f}) has no source")
    return bumps


def grid_alignment(die_box, bumps, pitch):
    """Column and row origins of the grid, and the rail of each grid parity."""
    x_low, y_low = die_box[0], die_box[1]
    x_first = min(bump["x"] for bump in bumps) - x_low
    y_first = min(bump["y"] for bump in bumps) - y_low
    parity_net = {}
    for bump in bumps:
        column = round((bump["x"] - x_low - x_first) / pitch)
        row = round((bump["y"] - y_low - y_first) / pitch)
        if abs(x_low + x_first + column * pitch - bump["x"]) > 1e-6 or \
                abs(y_low + y_first + row * pitch - bump["y"]) > 1e-6:
            raise InputError(f"bump at ({bump['x']:.3f}, {bump['y']:.3f}) is off the {pitch:g} um grid")
        parity = (column + row) % 2
        if parity_net.setdefault(parity, bump["net"]) != bump["net"]:
            raise InputError("the bumps do not alternate between VDD and VSS in a checkerboard")
    if sorted(parity_net.values()) != ["VDD", "VSS"]:
        raise InputError("the bumps do not hold both rails")
    columns = round((max(bump["x"] for bump in bumps) - x_low - x_first) / pitch) + 1
    rows = round((max(bump["y"] for bump in bumps) - y_low - y_first) / pitch) + 1
    return x_first, y_first, columns, rows, parity_net


def supply_pins(pins, die_box):
    """Straps of each supply pin: layer, count, width, pitch and extent."""
    found = []
    for net in ("VDD", "VSS"):
        pin = pins.get(net)
        if pin is None or pin["use"] not in ("POWER", "GROUND"):
            raise InputError(f"the DEF has no supply pin {net}")
        x, y, _orient = pin["location"]
        layers = {layer for layer, _box in pin["layers"]}
        if len(layers) != 1:
            raise InputError(f"supply pin {net} has shapes on {', '.join(sorted(layers))}")
        boxes = [(x + left - die_box[0], y + bottom - die_box[1], x + right - die_box[0], y + top - die_box[1])
                 for _layer, (left, bottom, right, top) in pin["layers"]]
        widths = {round(box[2] - box[0], 3) for box in boxes}
        spans = {(round(box[1], 3), round(box[3], 3)) for box in boxes}
        if len(widths) != 1 or len(spans) != 1:
            raise InputError(f"supply pin {net} has straps of several widths or lengths")
        centres = sorted((box[0] + box[2]) / 2.0 for box in boxes)
        pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(pitches) > 1:
            raise InputError(f"supply pin {net} has straps at pitches {sorted(pitches)}")
        found.append({"net": net, "layer": layers.pop(), "straps": len(boxes), "width": widths.pop(),
                      "pitch": pitches.pop() if pitches else None, "first": centres[0], "last": centres[-1],
                      "span": spans.pop()})
    return found


# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------

def pin_edge(pin, die_box):
    x, y, orient = pin["location"]
    if orient != "N":
        raise InputError(f"pin {pin['name']} has orientation {orient}, not N")
    x_low, y_low, x_high, y_high = die_box
    edges = set()
    for _layer, (left, bottom, right, top) in pin["layers"]:
        box = (x + left, y + bottom, x + right, y + top)
        for edge, touches in (("west", abs(box[0] - x_low) < 1e-6), ("east", abs(box[2] - x_high) < 1e-6),
                              ("south", abs(box[1] - y_low) < 1e-6), ("north", abs(box[3] - y_high) < 1e-6)):
            if touches:
                edges.add(edge)
    if len(edges) != 1:
        raise InputError(f"pin {pin['name']} touches {len(edges)} die edges")
    return edges.pop()


def pin_runs(pins, die_box):
    """Signal pins grouped by edge, port and layer. A bus is split where another
    pin stands between two of its bits, or where it leaves a wide gap."""
    groups = {}
    on_edge = {edge: [] for edge in EDGES}
    for pin in pins.values():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["layers"]) != 1:
            raise InputError(f"signal pin {pin['name']} has {len(pin['layers'])} shapes")
        layer, (left, bottom, right, top) = pin["layers"][0]
        edge = pin_edge(pin, die_box)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        port, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        along = pin["location"][0] - die_box[0] if edge in ("north", "south") else pin["location"][1] - die_box[1]
        size = f"{right - left:.3f} x {top - bottom:.3f}"
        groups.setdefault((edge, port, layer, size), []).append((bit, along))
        on_edge[edge].append(along)
    for positions in on_edge.values():
        positions.sort()

    runs = []
    for (edge, port, layer, size), members in groups.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        steps = [abs(b[1] - a[1]) for a, b in zip(members, members[1:])]
        limit = 1.5 * statistics.median(steps) if steps else 0.0
        positions = on_edge[edge]
        start = 0
        for index in range(1, len(members) + 1):
            if index < len(members):
                low, high = sorted((members[index - 1][1], members[index][1]))
                between = bisect.bisect_left(positions, high - 1e-6) - bisect.bisect_right(positions, low + 1e-6)
                if between == 0 and steps[index - 1] <= limit:
                    continue
            runs.append({"edge": edge, "port": port, "layer": layer, "size": size,
                         "members": members[start:index]})
            start = index
    runs.sort(key=lambda run: (EDGES.index(run["edge"]), min(member[1] for member in run["members"])))
    return runs


def run_name(run):
    members = run["members"]
    if members[0][0] is None:
        return run["port"]
    low, high = members[0][0], members[-1][0]
    return f"{run['port']}[{high}:{low}]" if high != low else f"{run['port']}[{low}]"


# ------------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------------

HEADER = re.compile(r"clock_latency database (\S+) corner (\S+) mode (\S+) unit ps")
ENTRY = re.compile(r"clock (\S+) (registers|macros) pins (\d+) "
                   r"min (-|-?[\d.]+) mean (-|-?[\d.]+) max (-|-?[\d.]+)")


def read_latency(path):
    try:
        with open(path, encoding="utf-8") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise InputError(f"cannot read latency file {path}: {error}")
    if not lines or not HEADER.fullmatch(lines[0]):
        raise InputError(f"{path}: first line is not a clock_latency header")
    database, corner, mode = HEADER.fullmatch(lines[0]).groups()
    if corner not in CORNERS:
        raise InputError(f"{path}: unknown corner {corner}")
    if lines[-1] != "end":
        raise InputError(f"{path}: no end line, the run did not finish")
    entries = {}
    for number, line in enumerate(lines[1:-1], start=2):
        match = ENTRY.fullmatch(line)
        if not match:
            raise InputError(f"{path}:{number}: line not understood: {line}")
        clock, kind, count = match.group(1), match.group(2), int(match.group(3))
        values = match.group(4, 5, 6)
        if (count == 0) != all(value == "-" for value in values) or (count and "-" in values):
            raise InputError(f"{path}:{number}: pin count and figures disagree: {line}")
        entries[(clock, kind)] = (count, [None if value == "-" else float(value) for value in values])
    for clock in CLOCKS:
        for kind in ("registers", "macros"):
            if (clock, kind) not in entries:
                raise InputError(f"{path}: no {kind} line for {clock}")
        if entries[(clock, "registers")][0] == 0:
            raise InputError(f"{path}: {clock} reaches no register")
    return {"database": database, "corner": corner, "mode": mode, "entries": entries}


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def table(caption, header, rows):
    """A reStructuredText simple table under a table directive."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()

    return [f".. table:: {caption}", "", rule, line(header), rule] + [line(row) for row in rows] + [rule]


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def write_tables(args, die_box, bumps, alignment, supplies, runs, latencies):
    x_first, y_first, columns, rows, parity_net = alignment
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/integration_tables.py"] + sys.argv[1:])
    lines = [
        ".. " + "=" * 76,
        ".. integration_tables.rst",
        ".. Bump, pin and clock latency tables of the block",
        ".. " + "=" * 76,
        "",
        ".. Generated by scripts/integration_tables.py (make integration-tables); do not edit.",
        f".. Command: {command}",
        "",
    ]

    lines += [".. bumps begin", ""]
    bump_rows = [(bump["net"], f"{bump['x'] - die_box[0]:.3f}", f"{bump['y'] - die_box[1]:.3f}",
                  ", ".join(sorted(bump["layers"])), bump["feeds"])
                 for bump in sorted(bumps, key=lambda bump: (bump["x"], bump["y"]))]
    lines += table(f"Supply bumps assumed by the IR analysis, run {args.run}",
                   ("Net", "x (um)", "y (um)", "Feed layer", "Feed points"), bump_rows)
    lines += ["", ".. bumps end", "", ".. grid begin", ""]
    vdd_parity = next(parity for parity, net in parity_net.items() if net == "VDD")
    grid_rows = [
        ("Pitch", f"{args.pitch:.3f} um in x and y"),
        ("Bump columns", f"x = {x_first:.3f} + {args.pitch:g} i um, i = 0 to {columns - 1}"),
        ("Bump rows", f"y = {y_first:.3f} + {args.pitch:g} j um, j = 0 to {rows - 1}"),
        ("Rails", f"VDD where i + j is {'odd' if vdd_parity else 'even'}, "
                  f"VSS where it is {'even' if vdd_parity else 'odd'}"),
        ("Block origin on the chip grid", f"{(-x_first) % args.pitch:.3f} um east of a bump column, "
                                          f"{(-y_first) % args.pitch:.3f} um north of a bump row"),
        ("Pad footprint", f"{args.pad:.3f} x {args.pad:.3f} um"),
    ]
    lines += table(f"Bump grid alignment, run {args.run}", ("Item", "Value"), grid_rows)
    lines += ["", ".. grid end", "", ".. supply begin", ""]
    supply_rows = [(supply["net"], supply["layer"], supply["straps"], f"{supply['width']:.3f}",
                    f"{supply['pitch']:.3f}" if supply["pitch"] is not None else "-",
                    f"{supply['first']:.3f} to {supply['last']:.3f}",
                    f"{supply['span'][0]:.3f} to {supply['span'][1]:.3f}") for supply in supplies]
    lines += table(f"Supply pins, run {args.run}",
                   ("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Strap centres x (um)", "y (um)"),
                   supply_rows)
    lines += ["", ".. supply end", "", ".. pins begin", ""]

    pin_rows = []
    for run in runs:
        positions = [member[1] for member in run["members"]]
        first, last = positions[0], positions[-1]
        where = f"{first:.3f} to {last:.3f}" if len(positions) > 1 else f"{first:.3f}"
        pin_rows.append((run["edge"], run_name(run), run["layer"], run["size"], len(positions), where))
    lines += table(f"Signal pins by edge, run {args.run}",
                   ("Edge", "Ports", "Layer", "Shape (um)", "Pins", "Position (um)"), pin_rows)
    lines += ["", ".. pins end", "", ".. latency begin", ""]

    latency_rows = []
    ordered = sorted(latencies, key=lambda latency: list(CORNERS).index(latency["corner"]))
    for clock in CLOCKS:
        for latency in ordered:
            registers = latency["entries"][(clock, "registers")]
            macros = latency["entries"][(clock, "macros")]
            latency_rows.append((clock, CORNERS[latency["corner"]], registers[0],
                                 *(figure(value) for value in registers[1]),
                                 macros[0], *(figure(value) for value in macros[1])))
    mode = ordered[0]["mode"]
    lines += table(f"Clock latency in mode {mode}, run {args.run} (ps)",
                   ("Clock port", "Corner", "Registers", "Min", "Mean", "Max",
                    "Macro pins", "Min", "Mean", "Max"), latency_rows)
    lines += ["", ".. latency end", ""]

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the run")
    parser.add_argument("--power", required=True, help="sign-off power sources (TOML)")
    parser.add_argument("--latency", action="append", required=True,
                        help="clock latency report of one corner, from flow/clock_latency.tcl")
    parser.add_argument("--run", required=True, help="run name for the captions")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad footprint in um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", args.run):
        parser.error(f"--run needs a run name such as r07, not '{args.run}'")

    try:
        die_box, pins = read_def(args.def_file)
        bumps = bump_table(die_box, read_sources(args.power), args.pitch, args.pad)
        alignment = grid_alignment(die_box, bumps, args.pitch)
        supplies = supply_pins(pins, die_box)
        runs = pin_runs(pins, die_box)
        latencies = [read_latency(path) for path in args.latency]
        corners = [latency["corner"] for latency in latencies]
        if len(set(corners)) != len(corners):
            raise InputError(f"a corner is given twice: {' '.join(corners)}")
        if len({latency["mode"] for latency in latencies}) != 1:
            raise InputError("the latency files are of different modes")
        def_stem = os.path.splitext(os.path.realpath(args.def_file))[0]
        for latency in latencies:
            if os.path.splitext(os.path.realpath(latency["database"]))[0] != def_stem:
                raise InputError(f"latency of corner {latency['corner']} was measured on "
                                 f"{latency['database']}, not on the database of {args.def_file}")
        write_tables(args, die_box, bumps, alignment, supplies, runs, latencies)
    except InputError as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    print(f"integration_tables: {len(bumps)} bumps, {len(runs)} pin runs, "
          f"{len(latencies)} corners written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
