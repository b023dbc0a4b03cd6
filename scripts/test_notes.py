#!/usr/bin/env python3
# ==============================================================================
# test_notes.py
# BIST status and TAP stream tables of the integration notes
# ==============================================================================
"""Run the netlist BIST through the TAP with planted faults and write the
status and TAP stream tables of doc/integration.rst."""

import argparse
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

BUILDS = {"fourstate": "four-state", "twostate": "two-state"}
MACROS_PER_LANE = 3
LANES = 4
DONE = 0x0001

# Macro of each lane by fail-flag order, with its instance below u_lane[l]
BANKS = {
    "even": (0, "u_lane.u_buffer.u_even.u_macro", "fakeregfile_128x64", "even bank"),
    "odd":  (1, "u_lane.u_buffer.u_odd.u_macro",  "fakeregfile_128x64", "odd bank"),
    "coef": (2, "u_lane.u_coef.u_ram.u_macro",    "fakeram7_128x64",    "coefficient RAM"),
}

# Planted faults: lane, bank, bit, value. The first coefficient RAM row also
# gives the TAP stream of a failing run.
FAULTS = [
    None,
    (0, "even", 5, 1),
    (2, "odd", 63, 0),
    (1, "coef", 17, 1),
    (3, "coef", 40, 0),
]


class NotesError(Exception):
    pass


# ------------------------------------------------------------------------------
# Faults and macros
# ------------------------------------------------------------------------------

def fault_instance(fault):
    lane, bank, _bit, _value = fault
    return f"u_lane[{lane}].{BANKS[bank][1]}"


def fault_macro(fault):
    lane, bank, _bit, _value = fault
    return MACROS_PER_LANE * lane + BANKS[bank][0]


def fault_tag(fault):
    if fault is None:
        return "none"
    lane, bank, bit, value = fault
    return f"lane{lane}_{bank}_bit{bit}_{value}"


def fault_text(fault):
    if fault is None:
        return "none"
    lane, bank, bit, value = fault
    return f"lane {lane} {BANKS[bank][3]}, bit {bit} stuck at {value}"


def netlist_macros(path):
    """Macro instances of the netlist, as {instance: cell}."""
    cells = "|".join(sorted({bank[2] for bank in BANKS.values()}))
    pattern = re.compile(rf"^\s*({cells})\s+\\?(\S+)\s*\(")
    macros = {}
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    macros[match.group(2)] = match.group(1)
    except OSError as error:
        raise NotesError(f"cannot read netlist {path}: {error}")
    expected = {f"u_lane[{lane}].{bank[1]}": bank[2] for lane in range(LANES) for bank in BANKS.values()}
    if macros != expected:
        missing = sorted(set(expected) - set(macros))
        other = sorted(name for name in macros if expected.get(name) != macros[name])
        raise NotesError(f"{path}: macro instances differ from the twelve expected "
                         f"(missing {missing or 'none'}, unexpected or of another cell {other or 'none'})")
    return macros


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def run_fault(args, fault, root):
    """Both builds of one row through scripts/bist_netlist_sim.sh, which
    takes the simulator commands from the environment that make sets."""
    work = os.path.join(args.work, fault_tag(fault))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    plusargs = ["+tap_trace"]
    if fault is not None:
        plusargs += [f"+stuck_macro={fault_instance(fault)}", f"+stuck_bit={fault[2]}", f"+stuck_value={fault[3]}"]
    environment = dict(os.environ, CHECK_DIR=work, SIM_NETLIST_ARGS=" ".join(plusargs),
                       SIM_NETLIST_BUILDS=" ".join(BUILDS), SIM_TIMEOUT=str(args.timeout))
    started = time.monotonic()
    try:
        result = subprocess.run(["scripts/bist_netlist_sim.sh", "netlist", args.netlist], cwd=root,
                                env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=4 * args.timeout)
    except subprocess.TimeoutExpired:
        raise NotesError(f"{fault_tag(fault)}: the BIST script ran past {4 * args.timeout} s")
    with open(os.path.join(work, "sim.log"), "w", encoding="utf-8") as handle:
        handle.write(result.stdout)
    seconds = time.monotonic() - started
    messages = [line for line in result.stdout.splitlines() if line.startswith("FAIL bist netlist")]
    for line in messages:
        if "time-out" in line or "build exit" in line:
            raise NotesError(f"{fault_tag(fault)}: {line}")

    runs = {}
    for build in BUILDS:
        log = os.path.join(work, "bist_netlist", build, "run.log")
        if not os.path.isfile(log):
            raise NotesError(f"{fault_tag(fault)}: no {build} run ({log}); script said: "
                             f"{' / '.join(messages) or result.stdout.strip()[-300:]}")
        run = read_log(log)
        exits = [int(match.group(1)) for match in
                 (re.search(rf"netlist {build}: simulation exit (\d+)", line) for line in messages) if match]
        if run["verdict"] == "pass" and exits:
            raise NotesError(f"{log}: the bench passed but the simulation exited {exits[0]}")
        if run["verdict"] == "fail" and exits != [1]:
            raise NotesError(f"{log}: the bench failed without its own exit code 1 (exits {exits})")
        check_fault_line(run, fault, log)
        runs[build] = run
    print(f"test_notes: {fault_tag(fault)}: " + ", ".join(
        f"{build} {run['status']:04x} {run['verdict']} at {run['cycles']}" for build, run in runs.items())
        + f" ({seconds:.0f} s)")
    return runs


def check_fault_line(run, fault, log):
    """The model prints one line for each instance that took the fault."""
    planted = run["planted"]
    if fault is None:
        if planted:
            raise NotesError(f"{log}: a fault was planted in a run without one: {planted[0]}")
        return
    if len(planted) != 1 or not planted[0][0].endswith(fault_instance(fault)) \
            or planted[0][1:] != (fault[2], fault[3]):
        raise NotesError(f"{log}: the fault {fault_text(fault)} was taken by {len(planted)} instances "
                         f"({planted}), not by {fault_instance(fault)} alone")


# ------------------------------------------------------------------------------
# Log
# ------------------------------------------------------------------------------

TRACE = re.compile(r"TAP (\d+) (\S+) tms=([01]) tdi=([01]) tdo=([01xzXZ])")
PHASE = re.compile(r"TAP phase (.+)")
PLANTED = re.compile(r"(\S+): bit (\d+) of every word stuck at ([01])")
BIST_LINES = {
    "idcode": re.compile(r"BIST IDCODE ([0-9a-f]{8})"),
    "before": re.compile(r"BIST status before start ([0-9a-f]{4})"),
    "control": re.compile(r"BIST MBIST_CTRL written ([0-9a-f]+), captured ([0-9a-f]+)"),
    "poll": re.compile(r"BIST poll (\d+) status ([0-9a-f]{4}) at core_clk cycle (\d+)"),
    "status": re.compile(r"BIST status ([0-9a-f]{4}) after (\d+) polls"),
    "cycles": re.compile(r"BIST core_clk cycles (\d+) \(limit (\d+)\)"),
}


def read_log(path):
    """Status, cycles, verdict and TAP trace of one testbench log."""
    run = {"path": path, "steps": [], "phases": [], "polls": [], "planted": [], "verdict": None}
    found = {}
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise NotesError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, start=1):
        where = f"{path}:{number}"
        if line.startswith("TAP "):
            phase = PHASE.fullmatch(line)
            step = TRACE.fullmatch(line)
            if phase:
                run["phases"].append((len(run["steps"]) + 1, phase.group(1)))
            elif step:
                index = int(step.group(1))
                if index != len(run["steps"]) + 1:
                    raise NotesError(f"{where}: TAP step {index} out of order")
                run["steps"].append((index, step.group(2), step.group(3), step.group(4), step.group(5)))
            else:
                raise NotesError(f"{where}: TAP line not understood: {line}")
        elif line.startswith("BIST "):
            for key, pattern in BIST_LINES.items():
                match = pattern.fullmatch(line)
                if match:
                    if key == "poll":
                        run["polls"].append((int(match.group(1)), int(match.group(2), 16), int(match.group(3))))
                    elif key in found:
                        raise NotesError(f"{where}: second '{key}' line")
                    else:
                        found[key] = match.groups()
                    break
            else:
                raise NotesError(f"{where}: status line not understood: {line}")
        elif PLANTED.search(line):
            match = PLANTED.search(line)
            run["planted"].append((match.group(1).replace("\\", ""), int(match.group(2)), int(match.group(3))))
        elif line.startswith("PASS bist:"):
            run["verdict"] = "pass"
        elif re.search(r"FAIL bist: \d+ errors", line):
            run["verdict"] = "fail"
        elif "FAIL bist: time-out" in line:
            raise NotesError(f"{where}: the bench timed out")

    missing = [key for key in BIST_LINES if key != "poll" and key not in found]
    if missing:
        raise NotesError(f"{path}: no {', '.join(missing)} line; the run did not finish")
    if run["verdict"] is None:
        raise NotesError(f"{path}: no pass or fail line from the bench; the run did not finish")
    if not run["steps"]:
        raise NotesError(f"{path}: no TAP trace; +tap_trace was not taken")
    run["idcode"] = int(found["idcode"][0], 16)
    run["before"] = int(found["before"][0], 16)
    run["status"] = int(found["status"][0], 16)
    run["cycles"] = int(found["cycles"][0])
    run["limit"] = int(found["cycles"][1])
    polls = int(found["status"][1])
    if polls != len(run["polls"]) or [poll[0] for poll in run["polls"]] != list(range(1, polls + 1)):
        raise NotesError(f"{path}: {len(run['polls'])} poll lines for {polls} polls")
    if run["polls"][-1][1] != run["status"] or run["polls"][-1][2] != run["cycles"]:
        raise NotesError(f"{path}: the last poll does not match the final status line")
    return run


# ------------------------------------------------------------------------------
# TAP streams
# ------------------------------------------------------------------------------

def phase_steps(run, label):
    """Steps of the trace phase named LABEL."""
    for index, (first, name) in enumerate(run["phases"]):
        if name == label:
            last = run["phases"][index + 1][0] - 1 if index + 1 < len(run["phases"]) else len(run["steps"])
            return run["steps"][first - 1:last]
    raise NotesError(f"{run['path']}: no TAP phase '{label}'")


def scans(steps):
    """Steps cut into scans, each starting from Run-Test/Idle with TMS high."""
    groups = []
    for step in steps:
        if step[1] == "Run-Test/Idle" and step[2] == "1" or not groups:
            groups.append([])
        groups[-1].append(step)
    return groups


def shifted(steps, state):
    """Value shifted out in STATE, least significant bit first."""
    bits = [step[4] for step in steps if step[1] == state]
    if not bits or any(bit not in "01" for bit in bits):
        raise NotesError(f"the TDO bits of {state} are {''.join(bits) or 'missing'}")
    return int("".join(reversed(bits)), 2), bits


def step_rows(steps):
    return [(step[0], step[1], step[2], step[3], step[4]) for step in steps]


def grouped_rows(steps):
    """Runs of one state folded into one row, bits in TCK order."""
    rows = []
    for step in steps:
        if rows and rows[-1][1] == step[1] and step[1].startswith("Shift"):
            rows[-1][0].append(step[0])
            for column in range(3):
                rows[-1][2 + column] += step[2 + column]
        else:
            rows.append([[step[0]], step[1], step[2], step[3], step[4]])
    return [(f"{row[0][0]}-{row[0][-1]}" if len(row[0]) > 1 else str(row[0][0]), *row[1:]) for row in rows]


def streams(run):
    """The streams of the notes from one run."""
    reset = phase_steps(run, "Test-Logic-Reset to Run-Test/Idle")
    idcode = phase_steps(run, "IDCODE after Test-Logic-Reset")
    control = phase_steps(run, "IR MBIST_CTRL, start with every macro")
    polls = scans(phase_steps(run, "IR MBIST_STATUS, polls"))
    if len(polls) != len(run["polls"]) + 1:
        raise NotesError(f"{run['path']}: {len(polls) - 1} status scans in the trace for {len(run['polls'])} polls")
    value, _bits = shifted(idcode, "Shift-DR")
    if value != run["idcode"]:
        raise NotesError(f"{run['path']}: the IDCODE stream gives {value:08x}, the bench read {run['idcode']:08x}")
    for scan, poll in zip(polls[1:], run["polls"]):
        value, _bits = shifted(scan, "Shift-DR")
        if value != poll[1]:
            raise NotesError(f"{run['path']}: status scan {poll[0]} gives {value:04x}, the bench read {poll[1]:04x}")
    return {"idcode": reset + idcode, "control": control, "status": polls[0] + polls[-1],
            "skipped": polls[1:-1], "last": polls[-1]}


def same_streams(first, second):
    return all(first[key] == second[key] for key in first)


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


def failed_macros(status):
    failed = [str(index) for index in range(MACROS_PER_LANE * LANES) if status >> (4 + index) & 1]
    return ", ".join(failed) or "none"


def stream_table(caption, steps, grouped):
    header = ("Step", "State", "TMS", "TDI", "TDO") if not grouped else ("Steps", "State", "TMS", "TDI", "TDO")
    return table(caption, header, grouped_rows(steps) if grouped else step_rows(steps))


def both_builds(lines, results, tag, key, caption, grouped):
    """A stream of the four-state build, and the two-state one as well where
    it differs."""
    four = results[tag]["streams"]["fourstate"][key]
    two = results[tag]["streams"]["twostate"][key]
    lines += stream_table(caption, four, grouped)
    if two != four:
        lines += [""] + stream_table(caption.replace("four-state", "two-state"), two, grouped)


def stream_values(results, tag, key):
    return {build: shifted(results[tag]["streams"][build][key], "Shift-DR")[0] for build in BUILDS}


def stream_value(results, tag, key, digits):
    """Value shifted out in a stream, naming the builds where they differ."""
    values = stream_values(results, tag, key)
    if len(set(values.values())) == 1:
        return f"0x{values['fourstate']:0{digits}X}"
    return " and ".join(f"0x{value:0{digits}X} in the {BUILDS[build]} build" for build, value in values.items())


def write_notes(args, macros, results, digest):
    run = args.run
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/test_notes.py"] + sys.argv[1:])
    lines = [
        ".. " + "=" * 76,
        ".. integration_test_tables.rst",
        ".. BIST status and TAP stream tables of the block",
        ".. " + "=" * 76,
        "",
        ".. Generated by scripts/test_notes.py (make test-notes); do not edit.",
        f".. Command: {command}",
        f".. Netlist: {args.netlist}, sha256 {digest}, run {run}",
        "",
        ".. faults begin",
        "",
    ]

    rows = []
    differ = []
    for fault in FAULTS:
        tag = fault_tag(fault)
        builds = results[tag]["runs"]
        if len({(build["status"], build["cycles"], build["verdict"]) for build in builds.values()}) > 1 \
                or not same_streams(*results[tag]["streams"].values()):
            differ.append(fault_text(fault))
        for build, name in BUILDS.items():
            result = builds[build]
            rows.append((fault_text(fault),
                         "none" if fault is None else macros[fault_instance(fault)],
                         "none" if fault is None else fault_macro(fault),
                         name, f"0x{result['status']:04X}", failed_macros(result["status"]),
                         f"{result['cycles']:,}", result["verdict"]))
    lines += table(f"Final status with planted faults, netlist of run {run}",
                   ("Planted fault", "Cell", "Macro", "Build", "Status", "Failed macros", "Cycles", "Check"),
                   rows)
    lines.append("")
    if differ:
        print("test_notes: the builds disagree in the rows of " + "; ".join(differ))
        lines.append("The four-state and two-state builds disagree in the rows of these faults: "
                     + "; ".join(differ) + ".")
    else:
        lines.append("The four-state and two-state builds read the same status word after the same "
                     "number of cycles, and printed the same TAP streams, in every row.")
    lines += ["", ".. faults end", "", ".. idcode begin", ""]

    clean = results["none"]
    four = clean["streams"]["fourstate"]
    shift = [step[0] for step in four["idcode"] if step[1] == "Shift-DR"]
    lines.append(f"The TDO bits of steps {shift[0]} to {shift[-1]}, taken from the last to the first, "
                 f"give {stream_value(results, 'none', 'idcode', 8)}.")
    lines.append("")
    both_builds(lines, results, "none", "idcode",
                f"IDCODE after Test-Logic-Reset, four-state build, netlist of run {run}", False)
    lines += ["", ".. idcode end", "", ".. control begin", ""]
    both_builds(lines, results, "none", "control",
                f"MBIST_CTRL load and start, four-state build, netlist of run {run}", True)
    lines += ["", ".. control end", "", ".. status begin", ""]

    skipped = four["skipped"]
    polls = len(clean["runs"]["fourstate"]["polls"])
    if skipped:
        lines.append(f"Steps {skipped[0][0][0]} to {skipped[-1][-1][0]} are the first {len(skipped)} "
                     f"status scans and are left out.")
    lines.append(f"The TDO stream of scan {polls} gives {stream_value(results, 'none', 'last', 4)}.")
    lines.append("")
    both_builds(lines, results, "none", "status",
                f"MBIST_STATUS load and status scan {polls}, four-state build, netlist of run {run}", True)
    lines += ["", ".. status end", "", ".. fault scan begin", ""]

    fault = next(fault for fault in FAULTS if fault is not None and fault[1] == "coef")
    tag = fault_tag(fault)
    values = stream_values(results, tag, "last")
    value = values["fourstate"]
    polls = len(results[tag]["runs"]["fourstate"]["polls"])
    flags = [index for index in range(MACROS_PER_LANE * LANES) if value >> (4 + index) & 1]
    flag_text = ", ".join(f"bit {4 + index} is the fail flag of macro {index}" for index in flags) \
        or "no fail flag is set"
    lane, bank, bit, held = fault
    lines.append(f"With bit {bit} of the lane {lane} {BANKS[bank][3]} held at {held}, status scan {polls} "
                 f"reads {stream_value(results, tag, 'last', 4)} ({flag_text}"
                 f"{'' if len(set(values.values())) == 1 else ' in the four-state build'}).")
    lines.append("")
    both_builds(lines, results, tag, "last",
                f"Status scan {polls} with {fault_text(fault)}, four-state build, netlist of run {run}", True)
    lines += ["", ".. fault scan end", ""]

    temporary = args.output + ".new"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, args.output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the run")
    parser.add_argument("--work", required=True, help="folder for the simulation outputs")
    parser.add_argument("--run", required=True, help="run name for the captions")
    parser.add_argument("--timeout", type=int, default=900, help="limit of each build and run in seconds")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z0-9_.-]+", args.run):
        parser.error(f"--run needs a run name such as r11, not '{args.run}'")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    args.netlist = os.path.relpath(os.path.abspath(args.netlist), root) \
        if os.path.abspath(args.netlist).startswith(root + os.sep) else os.path.abspath(args.netlist)
    args.work = os.path.abspath(args.work)

    started = time.monotonic()
    try:
        macros = netlist_macros(os.path.join(root, args.netlist))
        digest = sha256(os.path.join(root, args.netlist))
        results = {}
        for fault in FAULTS:
            runs = run_fault(args, fault, root)
            for build, run in runs.items():
                if fault is None and (run["verdict"] != "pass" or run["status"] != DONE):
                    raise NotesError(f"the run without a fault does not pass in the {BUILDS[build]} build "
                                     f"(status {run['status']:04x}, {run['verdict']})")
            results[fault_tag(fault)] = {"runs": runs, "streams": {build: streams(run) for build, run in runs.items()}}
        write_notes(args, macros, results, digest)
    except NotesError as error:
        print(f"test_notes: {error}", file=sys.stderr)
        print(f"test_notes: {args.output} not written", file=sys.stderr)
        return 1
    print(f"test_notes: {len(FAULTS)} rows in {len(BUILDS)} builds written to {args.output} "
          f"in {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
