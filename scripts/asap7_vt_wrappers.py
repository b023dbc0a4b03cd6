#!/usr/bin/env python3
# ==============================================================================
# asap7_vt_wrappers.py
# LVT and SLVT cell names mapped onto the RVT models
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

FLAVORS = ("L", "SL")
MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule",
                    re.S | re.M)


def read_models(model_dir):
    cells = {}
    for name in MODEL_FILES:
        path = model_dir / name
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for match in MODULE.finditer(text):
            cell, ports, body = match.group(1), match.group(2) or "", match.group(3)
            ports = [port.strip() for port in ports.split(",") if port.strip()]
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for port in names.split(","):
                    directions[port.strip()] = kind
            if any(port not in directions for port in ports):
                raise ValueError(f"{path}: {cell} has a port without a direction")
            cells[cell] = [(port, directions[port]) for port in ports]
    return cells


def wrapper(cell, flavor, ports):
    names = ", ".join(port for port, _ in ports)
    header = f" ({names})" if ports else ""
    lines = [f"module {cell}_ASAP7_75t_{flavor}{header};"]
    for port, kind in ports:
        lines.append(f"    {kind} {port};")
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"    {cell}_ASAP7_75t_R base ({connections});" if ports else f"    {cell}_ASAP7_75t_R base ();")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="write LVT and SLVT wrappers of the RVT cell models")
    parser.add_argument("model_dir", type=Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("output", type=Path, help="wrapper file to write")
    parser.add_argument("--netlist", type=Path, action="append", default=[],
                        help="netlist whose cells must all have a model")
    parser.add_argument("--list", type=Path, help="write the model files used, one a line")
    args = parser.parse_args()

    try:
        cells = read_models(args.model_dir)
    except (OSError, ValueError) as error:
        print(f"FAIL wrappers: {error}")
        return 1
    if not cells:
        print(f"FAIL wrappers: no cell model in {args.model_dir}")
        return 1

    missing = set()
    for netlist in args.netlist:
        try:
            used = set(re.findall(r"^\s*(\w+)_ASAP7_75t_(?:R|L|SL)\s", netlist.read_text(), re.M))
        except OSError as error:
            print(f"FAIL wrappers: {error}")
            return 1
        missing |= used - set(cells)
    if missing:
        print(f"FAIL wrappers: no model for {' '.join(sorted(missing))}")
        return 1

    blocks = [f"// Generated from {args.model_dir}", "`timescale 1ns/10ps", ""]
    for cell in sorted(cells):
        for flavor in FLAVORS:
            blocks.append(wrapper(cell, flavor, cells[cell]))
            blocks.append("")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(blocks))
    if args.list:
        args.list.write_text("".join(f"{args.model_dir / name}\n" for name in MODEL_FILES))
    print(f"wrappers: {len(cells)} cells, {len(FLAVORS)} flavors, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
