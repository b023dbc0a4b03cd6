#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py
# Sign-off power of a level split into groups
# ==============================================================================

import argparse
import csv
import gzip
import json
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path

CLOCK_PORTS = ("core_clk", "ahb_hclk", "jtag_tck")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
ENABLES = ("ren_in", "wen_in", "ce_in", "we_in")
QUIET = 0.01
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
LIBERTY = re.compile(r'(cell|pin|bus|ff|latch|memory|rise_power|fall_power|values)\s*\(\s*"?([^")]*)"?'
                     r'|(direction|function|clock|clock_gating_integrated_cell)\s*:\s*"?([^";]*)')


def fail(message):
    sys.exit(f"FAIL power_breakdown: {message}")


def open_text(path):
    if not Path(path).is_file():
        fail(f"missing input {path}")
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def parse(path, loader):
    with open_text(path) as handle:
        try:
            return loader(handle.read())
        except ValueError as error:
            fail(f"{path}: {error}")


def unit_of(name):
    parts = re.sub(r"^u_lane\[\d+\]", "u_lane[l]", name).split(".")
    return ".".join(parts[:3]) if parts[0] == "u_lane[l]" else parts[0]


# Readers
def read_instances(path):
    rows = {}
    with open_text(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path}: missing column {', '.join(missing)}")
        for row in reader:
            try:
                rows[row["instance"]] = (row["cell"], *(float(row[column]) * 1e3 for column in COLUMNS[2:]))
            except (TypeError, ValueError):
                fail(f"{path}:{reader.line_num}: cannot parse {list(row.values())}")
    return rows


def read_activity(path):
    activity = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            # Stop at the loop that applies the values, which follows them
            if line.startswith("foreach ") and activity:
                break
            match = ACTIVITY.fullmatch(line.strip())
            try:
                activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
            except (TypeError, ValueError):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
    return activity


def read_liberty(paths):
    cells, energy = {}, {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
        volt = re.search(r'voltage_unit\s*:\s*"([\d.]+)V"', text)
        if not cap or not volt:
            fail(f"{path}: cannot read the capacitance or voltage unit")
        to_pj = float(cap[1]) * (1e-3 if cap[2].lower() == "ff" else 1.0) * float(volt[1]) ** 2
        cell = cell_name = pin = edge = None
        for line in text.splitlines():
            match = LIBERTY.match(line.lstrip())
            group, name, key, value = match.groups() if match else (None,) * 4
            if group == "cell":
                cell_name = name
                cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "function": {}, "kind": "logic"})
            elif cell is None or not match:
                continue
            elif group in ("pin", "bus"):
                pin, edge = name, None
            elif group == "memory":
                cell["kind"] = "macro"
            elif group in ("ff", "latch") and cell["kind"] == "logic":
                cell["kind"] = group
            elif group in ("rise_power", "fall_power"):
                edge = group
            elif group == "values" and edge and cell["kind"] == "macro" and pin in cell["clocks"]:
                energy.setdefault((cell_name, pin), {})[edge] = to_pj * statistics.mean(map(float, name.split(",")))
            elif key == "direction":
                cell["pins"][pin] = value.strip()
            elif key == "function":
                cell["function"][pin] = value.strip().replace(" ", "").strip("()")
            elif key == "clock" and value.strip() == "true":
                cell["clocks"].add(pin)
            elif key == "clock_gating_integrated_cell":
                cell["kind"] = "icg"
    for cell in cells.values():
        cell["outputs"] = [pin for pin, way in cell["pins"].items() if way == "output"]
        inputs = [pin for pin, way in cell["pins"].items() if way == "input"]
        if cell["kind"] == "logic" and len(cell["outputs"]) == 1 and len(inputs) == 1:
            function = cell["function"].get(cell["outputs"][0])
            cell["kind"] = {inputs[0]: "buffer", "!" + inputs[0]: "inverter"}.get(function, "logic")
    return cells, energy


def read_def(path):
    cells, nets, ports, section, pins = {}, defaultdict(list), {}, None, None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith(("COMPONENTS ", "PINS ", "NETS ", "END ")):
                section = line.split()[0]
            elif section == "COMPONENTS" and line.startswith("    - "):
                fields = line.split()
                if len(fields) < 3:
                    fail(f"{path}:{number}: cannot parse component {line.strip()!r}")
                cells[fields[1].replace("\\", "")] = fields[2]
            elif section == "PINS" and line.startswith("    - "):
                match = re.match(r"    - (\S+) \+ NET (\S+) .*DIRECTION (\w+)", line)
                if not match:
                    fail(f"{path}:{number}: cannot parse pin {line.strip()!r}")
                ports[match[1]] = (match[2], match[3])
            elif section == "NETS" and line.startswith(("    - ", "      (")):
                if line.startswith("    - "):
                    pins = nets[line.split()[1]]
                connections = re.findall(r"\( (\S+) (\S+) \)", line.split(" + ")[0])
                pins.extend((inst.replace("\\", ""), pin) for inst, pin in connections)
    if not cells or not nets or not ports:
        fail(f"{path}: no COMPONENTS, PINS or NETS section")
    return cells, nets, ports


def rst_table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers, *rows]]
    widths = [max(len(row[i]) for row in text) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(text[0], widths)).rstrip(), rule]
    for row in text[1:]:
        lines.append("  ".join(c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(row, widths))))
    return "\n".join([*lines, rule, ""])


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="sign-off power of a level split into groups")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--limits", required=True, help="limits TOML with the [power] table")
    parser.add_argument("--run", default="", help="run name for the title")
    parser.add_argument("-o", dest="output", help="reStructuredText fragment to write")
    args = parser.parse_args()
    signoff = Path(args.signoff)

    # Inputs
    rows = read_instances(signoff / "power/instances.tsv")
    activity = read_activity(signoff / "activity/activity.tcl")
    report = parse(signoff / "report.json", json.loads)
    figures = report.get("figures", {})
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{signoff / 'report.json'}: no figure {', '.join(missing)}")
    macro_mw = parse(args.limits, tomllib.loads).get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not all(isinstance(value, (int, float)) for value in macro_mw.values()):
        fail(f"{args.limits}: no [power] macro_mw table of numbers")
    libraries = parse(signoff / "power/power.tcl", lambda text: re.findall(r'"([^"\s]+\.lib(?:\.gz)?)"', text))
    if not libraries:
        fail(f"{signoff / 'power/power.tcl'}: no Liberty files listed")
    library, energy = read_liberty(libraries)
    placed, nets, ports = read_def(args.def_file)
    for name, (cell, *values) in rows.items():
        if placed.get(name) != cell:
            fail(f"{name} ({cell}) of the power table is not in {args.def_file} as that cell")
        if cell not in library and values[3] > 0:
            fail(f"{cell} draws power but has no Liberty in power.tcl's list")
    kind = {name: library[cell]["kind"] if cell in library else "physical" for name, (cell, *_) in rows.items()}

    def direction(cell, pin):
        pins = library[cell]["pins"] if cell in library else {}
        return pins.get(pin, pins.get(pin.split("[")[0]))

    def density(inst, pin):
        if f"{inst}.{pin}" not in activity:
            fail(f"no activity for pin {inst}.{pin}")
        return activity[f"{inst}.{pin}"]

    # Connectivity
    pins_of, driver, sinks = defaultdict(dict), {}, defaultdict(list)
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                way = {"INPUT": "output", "OUTPUT": "input"}.get(ports.get(pin, ("", ""))[1])
            else:
                pins_of[inst][pin] = net
                way = direction(placed.get(inst), pin)
            if way == "output":
                driver[net] = (inst, pin)
            elif way == "input":
                sinks[net].append((inst, pin))

    # Clock network from the clock ports
    tree, gates, parent, gated, clock_pins, stops = {}, {}, {}, {}, [], Counter()
    for root in CLOCK_PORTS:
        if root not in ports:
            fail(f"{args.def_file}: no clock port {root}")
        queue = deque([(ports[root][0], None, False)])
        while queue:
            net, source, behind_gate = queue.popleft()
            for inst, pin in sinks[net]:
                cell = library.get(placed.get(inst), {"kind": "none", "clocks": ()})
                if cell["kind"] in ("buffer", "inverter") or (cell["kind"] == "icg" and pin in cell["clocks"]):
                    if inst not in parent:
                        (gates if cell["kind"] == "icg" else tree)[inst], parent[inst] = root, source
                        queue.extend((pins_of[inst][out], inst, behind_gate or cell["kind"] == "icg")
                                     for out in cell["outputs"] if out in pins_of[inst])
                elif cell["kind"] in ("ff", "latch", "macro") and pin in cell["clocks"]:
                    gated[inst] = behind_gate
                    clock_pins.append((inst, source))
                else:
                    stops[f"{placed.get(inst, 'port')} {pin}"] += 1
    reach, tree_share = defaultdict(Counter), Counter()
    for inst, source in clock_pins:
        while source:
            reach[source][unit_of(inst)] += 1
            source = parent[source]
    for inst, units in reach.items():
        for name, count in units.items():
            tree_share[name] += rows[inst][4] * count / sum(units.values())

    # Units of the cells
    # An unnamed cell takes the unit of the nearest named cell that it feeds.
    label = {name: unit_of(name) for name in rows if "." in name and kind[name] != "physical"}
    queue = deque([*label, *(("PIN", port) for port, (_, way) in ports.items() if way == "OUTPUT")])
    while queue:
        item = queue.popleft()
        if isinstance(item, tuple):
            inputs, name = [ports[item[1]][0]], "ports"
        else:
            inputs = [net for pin, net in pins_of[item].items() if direction(placed[item], pin) == "input"]
            name = label[item]
        for source, _ in (driver.get(net, ("PIN", "")) for net in inputs):
            if source != "PIN" and source not in label and source not in parent and kind[source] != "physical":
                label[source] = name
                queue.append(source)
    unit = {name: "clock tree" if name in tree else "clock gates" if name in gates else label.get(name, "unassigned")
            for name in rows if kind[name] not in ("macro", "physical")}

    # Clock part of the registers
    ratios, quiet, clock_part, calibration = defaultdict(list), defaultdict(list), {}, []
    for name in (name for name in rows if kind[name] in ("ff", "latch")):
        cell = library[rows[name][0]]
        clock = density(name, min(cell["clocks"]))[0]
        other = max([density(name, pin)[0] for pin in pins_of[name] if pin not in cell["clocks"]], default=0.0)
        ratios[rows[name][0]].append((name, rows[name][1] / clock if clock else 0.0))
        if clock and other < QUIET * clock:
            quiet[rows[name][0]].append(rows[name][1] / clock)
    for cell, pairs in sorted(ratios.items()):
        per = statistics.median(quiet[cell]) if quiet[cell] else min(ratio for _, ratio in pairs)
        calibration.append([cell, len(pairs), len(quiet[cell]), f"{per * 1e12:.3f}"])
        for name, ratio in pairs:
            clock_part[name] = rows[name][1] * min(1.0, per / ratio) if ratio > 0 else 0.0

    # Power groups
    def sums(names):
        return [*(sum(rows[name][column] for name in names) for column in (1, 2, 3)), 0.0]

    macros = sorted(name for name in rows if kind[name] == "macro")
    pin_power = defaultdict(list)
    for name in macros:
        for pin in sorted(library[rows[name][0]]["clocks"]):
            if set(energy.get((rows[name][0], pin), {})) != {"rise_power", "fall_power"}:
                fail(f"{rows[name][0]} clock pin {pin} has no rise and fall energy in its Liberty")
            pin_power[rows[name][0], pin].append(density(name, pin)[0])
    pin_energy = {key: statistics.mean(energy[key].values()) for key in pin_power}
    groups = [(f"macro clock pins, {cell} {pin} ({len(values)})", [pin_energy[cell, pin] * sum(values) * 1e-9, 0, 0, 0])
              for (cell, pin), values in sorted(pin_power.items())]
    groups.append(("macros, other pins and outputs", sums(macros)))
    groups[-1][1][0] -= sum(values[0] for _, values in groups[:-1])
    adder = sum(macro_mw.get(rows[name][0], 0.0) for name in macros)
    groups.append((f"macros, fixed adder of the limits ({len(macros)})", [0, 0, 0, adder]))
    macro_total = sum(sum(values) for _, values in groups)
    for root in CLOCK_PORTS:
        names = [name for name, source in tree.items() if source == root]
        groups.append((f"clock tree of {root} ({len(names)} cells)", sums(names)))
    groups.append((f"clock gates ({len(gates)})", sums(gates)))
    for which, title in (("ff", "flip-flops"), ("latch", "latches")):
        names = [name for name in rows if kind[name] == which]
        groups.append((f"{title} ({len(names)})", sums(names)))
    names = [name for name in unit if unit[name] not in ("clock tree", "clock gates") and kind[name] not in ("ff", "latch")]
    groups.append((f"combinational logic ({len(names)} cells)", sums(names)))
    column = [sum(values[i] for _, values in groups) for i in range(4)]
    total = sum(column)
    if abs(total - figures["power_mw"]) > 0.01:
        fail(f"groups add to {total:.4f} mW, but report.json gives power_mw {figures['power_mw']:.4f} mW")
    logic_total = total - macro_total
    clock = sum(sum(values) for name, values in groups if name.startswith("clock"))
    register = sum(sum(values) for name, values in groups if name.startswith(("flip", "latch")))

    # Group table and reconciliation
    def block(intro, headers, table_rows):
        return [intro, "", rst_table(headers, table_rows)]

    def share(value, whole=total):
        return f"{100 * value / whole:.1f}"

    title = f"Power of {report.get('name', signoff.name)}" + (f", run {args.run}" if args.run else "")
    out = [title, "=" * len(title), ""]
    out += block(f"Sign-off gives {figures['power_mw']:.3f} mW at the typical corner with the workload's activity. "
                 f"The groups below (mW) add up to {total:.3f} mW.",
                 ["Group", "Internal", "Switching", "Leakage", "Fixed", "Total", "Share (%)"],
                 [[name, *map(mw, values), mw(sum(values)), share(sum(values))] for name, values in groups]
                 + [["total", *map(mw, column), mw(total), "100.0"]])
    compare = [("power_mw", total), *zip(FIGURES[1:4], column), ("macro_power_mw", macro_total), ("clock_power_mw", clock),
               ("sequential_power_mw", register), ("combinational_power_mw", logic_total - clock - register)]
    inside = abs(macro_total - figures["macro_power_mw"]) < abs(macro_total - adder - figures["macro_power_mw"])
    out += block("The groups compare with the figures of the sign-off report as below (mW).",
                 ["Figure", "Report", "Groups", "Difference"],
                 [[key, mw(figures[key]), mw(value), f"{value - figures[key]:+.4f}"] for key, value in compare])
    out += [f"The macros' rows of the power table add to {macro_total - adder:.3f} mW. The fixed adder of the limits "
            f"({adder:.2f} mW for {len(macros)} macros) is {'inside' if inside else 'outside'} power_mw and "
            "macro_power_mw, and the report's internal, switching and leakage figures leave it out.", ""]

    # Macro clock pins, enables and clock gates
    out += block("A macro clock pin draws its energy per transition from the Liberty times its transition density, "
                 "so pJ times 1/ns gives mW.",
                 ["Macro", "Pin", "Pins", "Energy (pJ)", "Density (1/ns)", "Per pin (mW)", "Total (mW)"],
                 [[cell, pin, len(values), f"{pin_energy[cell, pin]:.4f}", f"{statistics.mean(values) * 1e-9:.5f}",
                   mw(pin_energy[cell, pin] * statistics.mean(values) * 1e-9), mw(pin_energy[cell, pin] * sum(values) * 1e-9)]
                  for (cell, pin), values in sorted(pin_power.items())])
    out += block("The macros' enables ran in the workload as below.", ["Macro", "Pin", "Duty", "Density (1/us)"],
                 [[name, pin, f"{density(name, pin)[1]:.4f}", f"{density(name, pin)[0] * 1e-6:.2f}"]
                  for name in macros for pin in ENABLES if pin in library[rows[name][0]]["pins"]])
    gate_rows = []
    for name in sorted(gates):
        cell = library[rows[name][0]]
        output = pins_of[name].get(cell["outputs"][0])
        if not sinks.get(output):
            fail(f"clock gate {name} drives nothing")
        rate = density(*sinks[output][0])[0]
        enable = ", ".join(f"{pin} {density(name, pin)[1]:.4f}" for pin in sorted(pins_of[name])
                           if cell["pins"].get(pin) == "input" and pin not in cell["clocks"])
        gate_rows.append([name, rows[name][0], enable, f"{rate * 1e-9:.4f}",
                          share(rate, density(name, min(cell["clocks"]))[0]), sum(reach[name].values())])
    out += block("Each clock gate's output density is read on a pin that its output net drives.",
                 ["Clock gate", "Cell", "Enable duty", "Output (1/ns)", "Of its clock (%)", "Clock pins"], gate_rows)
    named = sum(1 for name in tree if name.startswith(("clkbuf", "clkload", "macro_clock_buf")))
    physical = sum(1 for name in rows if kind[name] == "physical")
    out += [f"The clock network was traced from {', '.join(CLOCK_PORTS)} through buffers and inverters (by their Liberty "
            f"function) and clock gates to {len(clock_pins)} clock pins of registers and macros. It holds {len(tree)} "
            f"buffers and inverters, {named} of them named by clock tree synthesis, and {len(gates)} clock gates."
            + "".join(f" The trace also reached {key} ({count})." for key, count in sorted(stops.items()))
            + f" The {physical} fill and tap cells have no Liberty, draw no power and are left out.", ""]

    # Logic by unit and by cell class
    def class_of(name):
        base = rows[name][0].split("_ASAP7")[0]
        if kind[name] in ("ff", "latch", "icg"):
            return {"ff": "flip-flop ", "latch": "latch ", "icg": "clock gate "}[kind[name]] + base
        if kind[name] in ("buffer", "inverter"):
            return "hold buffer HB" if base.startswith("HB") else ("clock-tree " if name in tree else "") + kind[name]
        return "tie cell" if base.startswith("TIE") else "other combinational"

    by_unit, by_class = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0]), defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, where in unit.items():
        for key, table in ((where, by_unit), (class_of(name), by_class)):
            table[key][0] += 1
            table[key][1] += kind[name] in ("ff", "latch")
            for i in (1, 2, 3):
                table[key][i + 1] += rows[name][i]
    for heading, table, intro in (
            ("Unit", by_unit, f"The logic (all but the macros) draws {logic_total:.3f} mW. Unnamed cells are charged to "
             "the unit of the nearest register or macro that they feed, lanes are summed, and shares are of the logic (mW)."),
            ("Cell class", by_class, "By cell class the logic divides as below (mW).")):
        out += block(intro, [heading, "Cells", "Registers", "Internal", "Switching", "Leakage", "Total", "Share (%)"],
                     [[key, count, flops, mw(a), mw(b), mw(c), mw(a + b + c), share(a + b + c, logic_total)]
                      for key, (count, flops, a, b, c) in sorted(table.items(), key=lambda item: -sum(item[1][2:]))])

    # Largest units
    parts = defaultdict(lambda: [0.0] * 4 + [0, 0])
    for name, where in unit.items():
        if where not in ("clock tree", "clock gates"):
            part = parts[where]
            part[0] += clock_part.get(name, 0.0)
            part[1 if name in clock_part else 2] += rows[name][1] + rows[name][2] - clock_part.get(name, 0.0)
            part[3] += rows[name][3]
            part[4] += gated.get(name, False)
            part[5] += kind[name] in ("ff", "latch")
    titles = ("register clock pins", "register data", "combinational", "leakage")
    out += block("The ten largest units of the logic are split below into the clock-pin part of their registers' internal "
                 "power, the rest of their registers' power (data), their combinational cells and leakage (mW). The tree "
                 "share is the power of the clock tree and gates divided over the clock pins that each cell drives, and is "
                 "not in the total.",
                 ["Unit", "Total", "Share (%)", "Clock pins", "Data", "Combinational", "Leakage", "Tree share",
                  "Gated registers", "Dominated by"],
                 [[name, mw(sum(p[:4])), share(sum(p[:4]), logic_total), *map(mw, p[:4]), mw(tree_share[name]),
                   f"{p[4]} of {p[5]}", titles[max(range(4), key=lambda i: p[i])]]
                  for name, p in sorted(parts.items(), key=lambda item: -sum(item[1][:4]))[:10]])
    out += block("The clock-pin part of a register is its clock density times the median internal energy per clock "
                 f"transition of its cell over the registers whose other pins toggle under {100 * QUIET:g}% as often as "
                 "their clock.", ["Cell", "Registers", "Quiet", "Energy (fJ)"], calibration)

    text = "\n".join(out)
    print(text)
    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
