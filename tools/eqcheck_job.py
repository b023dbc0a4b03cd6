#!/usr/bin/env python3
# ==============================================================================
# eqcheck_job.py
# Writes and runs an eqcheck job: netlist against RTL
# ==============================================================================

import os
import re
import shutil
import subprocess
import sys


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"eqcheck_job.py: {name} is not set")
    return value


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def without_outputs(text, ports):
    """Demote the named outputs to wires, so that they are not compared."""
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        header = re.sub(rf",\s*\b{re.escape(port)}\b(?=\s*$)", "", header)
        header = re.sub(rf"\b{re.escape(port)}\b\s*,\s*", "", header)
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job.py: the netlist has no output {port}")
    return header + body


# Inputs lie one folder below the real working folder, since the checker
# refuses links and inputs beside its job.
work = os.path.realpath(setting("EQUIV_DIR"))
inputs = os.path.join(work, "in")
os.makedirs(inputs, exist_ok=True)

reference = os.path.join(inputs, "reference.v")
if not os.path.isfile(reference) or not os.path.isfile(reference + ".boxes"):
    sys.exit(f"eqcheck_job.py: {reference} or its .boxes file is missing")

scan_ports = os.environ.get("EQUIV_SCAN_PORTS", "").split()
with open(setting("EQUIV_NETLIST")) as source:
    netlist = without_outputs(source.read(), scan_ports)
with open(os.path.join(inputs, "netlist.v"), "w") as copy:
    copy.write(netlist)

hints = []
stages = os.environ.get("EQUIV_STAGES", "").strip()
if stages:
    shutil.rmtree(os.path.join(inputs, "stages"), ignore_errors=True)
    shutil.copytree(stages, os.path.join(inputs, "stages"))
    hints = ["in/stages"]

constants = dict(pair.split("=") for pair in os.environ.get("EQUIV_CONSTANTS", "").split())
libraries = [os.path.realpath(path) for path in setting("EQUIV_LIBS").split()]
top = setting("EQUIV_TOP")

# Several clocks: the pulse guards are off, so glitches and crossings are left
# to the crossing check and the testbench.
job = [
    "input_paths:",
    "  - ['in/reference.v', 'in/reference.v.boxes']",
    "  - ['in/netlist.v', 'in/reference.v.boxes']",
    f"verilog_design1_top: {top}",
    f"verilog_design2_top: {top}",
    f"liberty_files: {quoted(libraries)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: {quoted(setting('EQUIV_CLOCKS').split())}",
    "control_rule: off",
    "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
    f"hints: {quoted(hints)}",
    *([f"clock_gates: {os.environ['EQUIV_CLOCK_GATES']}"] if os.environ.get("EQUIV_CLOCK_GATES") else []),
    f"budget_wall_s: {setting('EQUIV_WALL_S')}",
    f"threads: {setting('THREADS')}",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
with open(os.path.join(work, "job.yaml"), "w") as file:
    file.write("\n".join(job) + "\n")

# Only exit 0 is a pass; 2 is no answer and counts as a failure.
result = subprocess.run([setting("EQUIV_TOOL"), "--config", "job.yaml"], cwd=work)
sys.exit(result.returncode)
