#!/usr/bin/env python3
# ============================================================================
# check_scan.py
# Check the stitched scan chains of a layout
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_chains import (ASYNC_FLOP, BUFFER, INVERTER, MUX, SCAN_FLOP,  # noqa: E402
                         DesignError, load, needs_lockup)

CHAIN_COUNT = 16
END_DOMAIN = "core_clk"
BALANCE = 8


def scan_enable_pins(design):
    """Pins reached from scan_en through buffers and inverters, with parity."""
    start = design.port_net.get("scan_en")
    reached = {}
    if start is None:
        return reached
    pending = [(start, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in design.loads.get(net, ()):
            if owner is None:
                continue
            master = design.master(owner)
            if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = design.net_of(owner, "Y")
                if output is not None:
                    pending.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
            else:
                reached.setdefault((owner, pin), set()).add(parity)
    return reached


def read_description(path):
    """Instance order of each chain in a chain description."""
    chains = {}
    current = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "chain" and words[1].isdigit():
                current = chains.setdefault(int(words[1]), [])
            elif current is not None and words and (words[0].isdigit() or words[0] == "lockup"):
                current.append((words[0] == "lockup", words[-1], words[1]))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Check the scan chains of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", help="chain description to compare with the layout")
    args = parser.parse_args()

    try:
        design, chains = load(args.def_file, args.lef)
        description = read_description(args.chains) if args.chains else None
    except (DesignError, OSError) as error:
        print(f"check_scan: cannot check: {error}", file=sys.stderr)
        return 2

    results = []

    def record(name, problems):
        results.append((name, problems))
        status = "PASS" if not problems else "FAIL"
        print(f"{status} {name}")
        for problem in problems[:20]:
            print(f"     {problem}")
        if len(problems) > 20:
            print(f"     ... {len(problems) - 20} more")

    # Chain count and ends
    problems = [message for chain in chains for message in chain["errors"]]
    if len(chains) != CHAIN_COUNT:
        problems.append(f"{len(chains)} chains, expected {CHAIN_COUNT}")
    for chain in chains:
        expected = f"scan_out[{chain['index']}]"
        if chain["end"] is not None and chain["end"] != expected:
            problems.append(f"chain {chain['index']} ends at {chain['end']}, expected {expected}")
    record(f"{CHAIN_COUNT} chains from scan_in to scan_out", problems)

    # Every flop once
    count = {}
    for chain in chains:
        for element in chain["elements"]:
            if element["kind"] == "flop":
                count[element["name"]] = count.get(element["name"], 0) + 1
    problems = []
    for flop in design.flops():
        master = design.master(flop)
        if not SCAN_FLOP.match(master) and not (ASYNC_FLOP.match(master) and design.scan_mux(flop)):
            problems.append(f"{flop} ({master}) has no scan input")
        elif count.get(flop, 0) != 1:
            problems.append(f"{flop} is on {count.get(flop, 0)} chains")
    record(f"every flop on exactly one chain ({len(design.flops())} flops)", problems)

    # Balance
    lengths = [sum(1 for element in chain["elements"] if element["kind"] == "flop") for chain in chains]
    problems = []
    if lengths and max(lengths) - min(lengths) > BALANCE:
        problems.append(f"lengths {min(lengths)} to {max(lengths)}")
    record(f"lengths within {BALANCE} ({min(lengths, default=0)} to {max(lengths, default=0)})", problems)

    # Chain ends: scan_out is timed against core_clk outside shift
    problems = []
    for chain in chains:
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        if not flops or flops[-1]["domain"] != END_DOMAIN:
            last = flops[-1]["domain"] if flops else "nothing"
            problems.append(f"chain {chain['index']} ends on {last}, not on {END_DOMAIN}")
    record(f"every chain ends on a {END_DOMAIN} flop", problems)

    # Lockup latches
    problems = []
    for chain in chains:
        elements = chain["elements"]
        for index in range(1, len(elements)):
            element = elements[index]
            previous = elements[index - 1]
            if element["kind"] == "latch":
                if previous["kind"] != "flop":
                    problems.append(f"{element['name']} follows another latch")
                    continue
                if index + 1 >= len(elements) or elements[index + 1]["kind"] != "flop":
                    problems.append(f"{element['name']} is not followed by a flop")
                    continue
                following = elements[index + 1]
                if not needs_lockup(previous["domain"], following["domain"]):
                    problems.append(f"{element['name']} stands between {previous['domain']} "
                                    f"and {following['domain']} flops, which need none")
                if element["domain"] != previous["domain"]:
                    problems.append(f"{element['name']} is clocked by {element['domain']}, "
                                    f"not by the launching {previous['domain']}")
            elif previous["kind"] == "flop" and needs_lockup(previous["domain"], element["domain"]):
                problems.append(f"chain {chain['index']}: {previous['name']} ({previous['domain']}) "
                                f"to {element['name']} ({element['domain']}) without a lockup latch")
    for chain in chains:
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        for index, element in enumerate(flops):
            if not element["domain"].endswith("/fall"):
                continue
            previous = flops[index - 1]["domain"] if index > 0 else None
            if previous is None or previous + "/fall" != element["domain"]:
                problems.append(f"falling-edge {element['name']} in chain {chain['index']} "
                                f"does not follow a rising-edge flop of its own clock")
    record("a lockup latch at every domain change, falling-edge flops behind their own clock", problems)

    # Synchronizer first stages
    problems = []
    for chain in chains:
        elements = chain["elements"]
        for index, element in enumerate(elements):
            if element["kind"] != "flop" or not element["first"]:
                continue
            if index + 1 == len(elements):
                problems.append(f"chain {chain['index']} ends on first stage {element['name']}")
            elif elements[index + 1]["kind"] == "latch":
                problems.append(f"first stage {element['name']} drives lockup {elements[index + 1]['name']}")
    record("no chain or domain run ending on a synchronizer first stage", problems)

    # Scan enable
    reached = scan_enable_pins(design)
    problems = []
    for flop in design.flops():
        master = design.master(flop)
        if SCAN_FLOP.match(master):
            if reached.get((flop, "SE")) != {0}:
                problems.append(f"{flop}/SE is not driven by scan_en")
        elif ASYNC_FLOP.match(master):
            mux = design.scan_mux(flop)
            if mux is None or not MUX.match(design.master(mux)):
                continue
            if reached.get((mux, "A1")) != {0} or reached.get((mux, "B1")) != {1}:
                problems.append(f"scan mux {mux} of {flop} is not selected by scan_en")
    record("scan_en reaches every scan flop", problems)

    # Description
    if description is not None:
        problems = []
        for chain in chains:
            traced = [(element["kind"] == "latch", element["name"],
                       "-" if element["polarity"] else "+") for element in chain["elements"]]
            if description.get(chain["index"]) != traced:
                problems.append(f"chain {chain['index']} differs from {args.chains}")
        if sorted(description) != [chain["index"] for chain in chains]:
            problems.append(f"{args.chains} lists chains {sorted(description)}")
        record("chain description matches the layout", problems)

    failed = sum(1 for _, problems in results if problems)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
