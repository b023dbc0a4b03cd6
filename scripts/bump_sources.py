#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py
# Bump feed points on the M9 straps for IR analysis
# ==============================================================================
"""Write the supply bumps over the block as sign-off power sources.

Bumps stand on a square grid centred on the die, VDD and VSS alternating in a
checkerboard. Each bump feeds its own rail at points along every M9 strap of
that rail that crosses the pad footprint.
"""

import argparse
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, layer):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not (units and die and special):
        raise ValueError(f"{path}: no units, die area or special nets")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    straps = {}
    net = None
    for line in special.group(0).splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
            continue
        match = STRIPE.search(line)
        if not match or match.group(1) != layer:
            continue
        width, x1, y1, x2, y2 = match.groups()[1:]
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if x1 != x2:
            continue
        straps.setdefault(net, []).append(
            (x1 / scale, min(y1, y2) / scale, max(y1, y2) / scale, int(width) / scale))
    return die_box, straps


def bump_sites(die_box, pitch):
    x_low, y_low, x_high, y_high = die_box
    x_centre = (x_low + x_high) / 2.0
    y_centre = (y_low + y_high) / 2.0
    columns = int((x_high - x_low) / 2.0 / pitch) + 1
    rows = int((y_high - y_low) / 2.0 / pitch) + 1
    sites = []
    for column in range(-columns, columns + 1):
        for row in range(-rows, rows + 1):
            # Rows of an even-height die fall half a pitch off the centre.
            x = x_centre + column * pitch
            y = y_centre + (row + 0.5) * pitch
            if x_low <= x <= x_high and y_low <= y <= y_high:
                net = "VDD" if (column + row) % 2 == 0 else "VSS"
                sites.append((net, x, y))
    return sites


def feed_points(sites, straps, pad, points_per_strap):
    feeds = {"VDD": [], "VSS": []}
    half = pad / 2.0
    for net, x, y in sites:
        found = 0
        for strap_x, strap_y1, strap_y2, _width in straps.get(net, []):
            if abs(strap_x - x) > half:
                continue
            low = max(y - half, strap_y1)
            high = min(y + half, strap_y2)
            if high <= low:
                continue
            for index in range(points_per_strap):
                point_y = low + (index + 0.5) * (high - low) / points_per_strap
                feeds[net].append((strap_x, round(point_y, 3)))
            found += 1
        if found == 0:
            raise ValueError(f"{net} bump at ({x:.1f}, {y:.1f}) covers no strap of its rail")
    return feeds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml", required=True, help="power.sources fragment to write")
    parser.add_argument("--vsrc", required=True, help="prefix of the grid analysis source files")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad footprint in um")
    parser.add_argument("--points", type=int, default=4, help="feed points per strap and pad")
    parser.add_argument("--voltage", type=float, default=0.7)
    args = parser.parse_args()

    try:
        die_box, straps = read_def(args.def_file, args.layer)
        sites = bump_sites(die_box, args.pitch)
        feeds = feed_points(sites, straps, args.pad, args.points)
    except (OSError, ValueError) as error:
        print(f"bump_sources: {error}", file=sys.stderr)
        return 1

    with open(args.toml, "w") as handle:
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in feeds[net])
            handle.write(f"sources.{net} = [{entries}]\n")

    for net in ("VDD", "VSS"):
        voltage = args.voltage if net == "VDD" else 0.0
        with open(f"{args.vsrc}_{net}.vsrc", "w") as handle:
            for site_net, x, y in sites:
                if site_net == net:
                    handle.write(f"{x:.3f}, {y:.3f}, {args.pad:.3f}, {voltage}\n")

    for net in ("VDD", "VSS"):
        bumps = sum(1 for site_net, _x, _y in sites if site_net == net)
        print(f"{net}: {bumps} bumps, {len(feeds[net])} feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
