#!/usr/bin/env python3
# ==============================================================================
# splice_nets.py
# Splices routed nets from one DEF into another
# ==============================================================================

import argparse
import sys


def read_def(path):
    """Lines of a DEF, and the span and entries of its NETS section."""
    with open(path, encoding="utf-8") as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit(f"splice_nets.py: {path} has no NETS section")
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        text = lines[index].strip()
        if current is None:
            if not text:
                continue
            if not text.startswith("- "):
                sys.exit(f"splice_nets.py: {path}:{index + 1}: unparsed line: {text}")
            current = text.split()[1]
            entries[current] = []
            order.append(current)
        entries[current].append(lines[index])
        if text.endswith(";"):
            current = None
    if current is not None:
        sys.exit(f"splice_nets.py: {path}: net {current} is not closed")
    return lines, start, end, entries, order


def main():
    parser = argparse.ArgumentParser(description="Replace the named nets of a DEF with their routed copies.")
    parser.add_argument("--base", required=True, help="DEF that holds every net")
    parser.add_argument("--routed", required=True, help="DEF whose NETS section holds the routed nets")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.nets, encoding="utf-8") as handle:
        names = [line.strip() for line in handle if line.strip()]
    lines, start, end, base, order = read_def(args.base)
    _, _, _, routed, _ = read_def(args.routed)
    missing = [name for name in names if name not in base or name not in routed]
    if missing:
        sys.exit(f"splice_nets.py: nets missing from a DEF: {' '.join(missing[:10])}")
    bare = [name for name in names if "ROUTED" not in "".join(routed[name])
            and sum(line.count("(") for line in routed[name]) > 1]
    if bare:
        sys.exit(f"splice_nets.py: nets without routing in {args.routed}: {' '.join(bare[:10])}")

    body = []
    for name in order:
        body.extend(routed[name] if name in names else base[name])
    with open(args.output, "w", encoding="utf-8") as handle:
        handle.writelines(lines[:start + 1] + body + lines[end:])
    print(f"splice_nets.py: {len(names)} of {len(order)} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
