#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Generates the lane test cases under tests/cases
# ============================================================================

import argparse
import filecmp
import math
import os
import shutil
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cdr_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

LANE_BASE   = 0x0100
LANE_STRIDE = 0x40
END_ADDRESS = 0xFFFFFFFF

LANE_REGISTERS = [
    ("T0",         0x04, 9),
    ("T1",         0x08, 9),
    ("T2",         0x0C, 9),
    ("L0",         0x10, 9),
    ("L1",         0x14, 9),
    ("L2",         0x18, 9),
    ("L3",         0x1C, 9),
    ("KP",         0x20, 16),
    ("KI",         0x24, 16),
    ("STEP",       0x28, 20),
    ("INIT_PHASE", 0x2C, 24),
    ("SPAN",       0x30, 16),
    ("OVERLAP",    0x34, 16),
]

SEGMENTS      = 8
MARGIN_BLOCKS = 2
FIRST_SYMBOL  = 8
SETTLE_UI     = 0.1

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

EVEN_LEVELS = (-96, -32, 32, 96)
EVEN_THRESHOLDS = (-64, 0, 64)


def lane(seed, ppm, error, index, levels=EVEN_LEVELS,
         thresholds=EVEN_THRESHOLDS, samples_per_symbol=2.0, kp=1024, ki=8,
         noise=2.0, precursor=0.03, postcursor=0.06, rolloff=0.75):
    return {
        "seed": seed, "ppm": ppm, "error": error, "index": index,
        "levels": levels, "thresholds": thresholds,
        "samples_per_symbol": samples_per_symbol, "kp": kp, "ki": ki,
        "noise": noise, "precursor": precursor, "postcursor": postcursor,
        "rolloff": rolloff,
    }


# The error is the centre of the segments' initial timing errors in UI
# (positive is late) and index the integer part of INIT_PHASE.
CASES = [
    {
        "name": "workload",
        "title": "Sustained four-lane workload",
        "span": 256, "overlap": 32,
        "lanes": {
            0: lane(1001, 100, 0.05, 0),
            1: lane(1002, -120, -0.05, 5),
            2: lane(1003, 80, 0.08, 12),
            3: lane(1004, -50, -0.08, 28),
        },
    },
    {
        "name": "compressed",
        "title": "Compressed eyes with levels apart from thresholds",
        "span": 128, "overlap": 16,
        "lanes": {
            0: lane(2001, 100, 0.06, 0, levels=(-96, -24, 24, 96),
                    thresholds=(-60, 0, 60)),
            1: lane(2002, -140, -0.06, 3, levels=(-80, -40, 40, 80),
                    thresholds=(-60, 0, 60)),
        },
    },
    {
        "name": "short",
        "title": "Short segments for control and flow tests",
        "span": 24, "overlap": 4,
        "lanes": {
            0: lane(3001, 80, 0.02, 0),
            1: lane(3002, -120, -0.02, 9),
            2: lane(3003, 150, 0.04, 17, samples_per_symbol=3.0),
            3: lane(3004, -200, -0.04, 26, samples_per_symbol=2.5),
        },
    },
    {
        "name": "lock",
        "title": "Pull-in from a large phase and frequency offset",
        "span": 512, "overlap": 128,
        "lanes": {
            0: lane(4001, 2100, 0.25, 6, samples_per_symbol=2.5, kp=1024,
                    ki=32),
        },
    },
]

# ----------------------------------------------------------------------------
# Case build
# ----------------------------------------------------------------------------


def step_register(samples_per_symbol):
    return int(round(samples_per_symbol * model.UNIT_SAMPLE))


def build_lane(case, number, spec, coefficients):
    span = case["span"]
    overlap = case["overlap"]
    stride = span - overlap
    period = spec["samples_per_symbol"] * (1.0 + spec["ppm"] * 1e-6)
    step = step_register(spec["samples_per_symbol"])

    # Record long enough for the last segment and its read-ahead
    read_ahead = (model.WINDOW_BLOCKS + MARGIN_BLOCKS + 1) * model.BLOCK_SAMPLES
    symbol_count = (FIRST_SYMBOL + (SEGMENTS - 1) * stride + span
                    + int(math.ceil(read_ahead / period)) + 16)
    first_time = spec["index"] + model.CENTER_TAP + 40.0 + 0.37 * number
    record = model.Waveform(spec["seed"], symbol_count, spec["levels"], period,
                            first_time, precursor=spec["precursor"],
                            postcursor=spec["postcursor"], noise=spec["noise"],
                            rolloff=spec["rolloff"])

    # Start phase and stream starts
    # Segment starts are whole samples, so the initial error moves by the
    # fractional drift of a stride from one segment to the next. Segment 0
    # is placed so that the eight errors straddle the chosen centre.
    centre = spec["error"] * period
    drift = stride * period - round(stride * period)
    target = (first_time + FIRST_SYMBOL * period + centre
              + 0.5 * (SEGMENTS - 1) * drift)
    fraction = target - math.floor(target)
    init_phase = (spec["index"] << 16) | int(round(fraction * model.UNIT_SAMPLE))
    init_phase &= (1 << model.PHASE_BITS) - 1
    init_time = (init_phase / model.UNIT_SAMPLE) + model.CENTER_TAP

    settings = model.LaneSettings(spec["thresholds"], spec["levels"],
                                  spec["kp"], spec["ki"], step, init_phase,
                                  span, overlap)

    segments = []
    for segment in range(SEGMENTS):
        first = FIRST_SYMBOL + segment * stride
        start = int(math.floor(record.time_of(first) + centre - init_time
                               + 0.5))
        assert start >= 0
        stream = record.samples[start:]
        symbols, blocks = model.run_segment(settings, coefficients, stream,
                                            segment)
        length = (blocks + MARGIN_BLOCKS) * model.BLOCK_SAMPLES
        assert start + length <= len(record.samples)
        stream = stream[:length]
        again, _ = model.run_segment(settings, coefficients, stream, segment)
        assert [s.record for s in again] == [s.record for s in symbols]
        segments.append({
            "start": start, "stream": stream, "symbols": symbols,
            "first": first,
        })

    return {
        "spec": spec, "settings": settings, "record": record,
        "period": period, "segments": segments,
        "figures": lane_figures(record, period, segments, overlap, step),
    }


# ----------------------------------------------------------------------------
# Lock figures
# ----------------------------------------------------------------------------


def lane_figures(record, period, segments, overlap, step):
    settled = 0
    errors = 0
    deviations = []
    joins = 0
    previous_last = None
    initial_errors = []
    traces = []
    integrators = []
    increments = []

    for entry in segments:
        mapped = []
        trace = []
        for symbol in entry["symbols"]:
            time = entry["start"] + model.symbol_time(symbol.position)
            m = record.nearest_symbol(time)
            mapped.append(m)
            trace.append((time - record.time_of(entry["first"] + symbol.index))
                         / period)
            increments.append(symbol.increment)
            if symbol.index >= overlap:
                settled += 1
                errors += symbol.decision != record.symbols[m]
                deviations.append((time - record.time_of(m)) / period)
        if previous_last is not None and mapped[overlap] == previous_last + 1:
            joins += 1
        previous_last = mapped[-1]
        initial_errors.append(trace[0])
        traces.append(trace)
        integrators.append(entry["symbols"][-1].integrator)

    mean = sum(deviations) / len(deviations)
    rms = math.sqrt(sum((d - mean) ** 2 for d in deviations) / len(deviations))
    peak = max(abs(d - mean) for d in deviations)

    # Last symbol outside the settled band, per segment
    settle = []
    for trace in traces:
        n = len(trace)
        while n > 0 and abs(trace[n - 1] - mean) <= SETTLE_UI:
            n -= 1
        settle.append(n)

    ideal = (period * model.UNIT_SAMPLE) - step
    return {
        "settled": settled, "errors": errors, "mean": mean, "rms": rms,
        "peak": peak, "joins": joins, "settle": settle,
        "initial": initial_errors, "integrator": integrators,
        "ideal_integrator": ideal, "increment_min": min(increments),
        "increment_max": max(increments), "clipped": record.clipped,
    }


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def register_lines(case, lanes):
    lines = []
    for number in sorted(lanes):
        settings = lanes[number]["settings"]
        values = {
            "T0": settings.thresholds[0], "T1": settings.thresholds[1],
            "T2": settings.thresholds[2], "L0": settings.levels[0],
            "L1": settings.levels[1], "L2": settings.levels[2],
            "L3": settings.levels[3], "KP": settings.kp, "KI": settings.ki,
            "STEP": settings.step, "INIT_PHASE": settings.init_phase,
            "SPAN": settings.span, "OVERLAP": settings.overlap,
        }
        for name, offset, width in LANE_REGISTERS:
            address = LANE_BASE + LANE_STRIDE * number + offset
            lines.append("%08x" % address)
            lines.append("%08x" % model.to_field(values[name], width))
    lines.append("%08x" % END_ADDRESS)
    lines.append("%08x" % 0)
    return lines


def describe(case, lanes):
    text = []
    text.append("Generated by model/gen_cases.py.")
    text.append("")
    text.append("Case %s: %s" % (case["name"], case["title"]))
    text.append("%s %s, %d segments per lane, SPAN %d, OVERLAP %d"
                % ("Lanes" if len(lanes) > 1 else "Lane",
                   " ".join(str(n) for n in sorted(lanes)), SEGMENTS,
                   case["span"], case["overlap"]))
    text.append("")

    for number in sorted(lanes):
        entry = lanes[number]
        spec = entry["spec"]
        settings = entry["settings"]
        figures = entry["figures"]
        lines = [len(s["stream"]) for s in entry["segments"]]
        text.append("Lane %d" % number)
        rows = [
            ("STEP", "0x%05x (%.4f samples per symbol)"
             % (settings.step, settings.step / model.UNIT_SAMPLE)),
            ("KP, KI", "%d, %d" % (settings.kp, settings.ki)),
            ("INIT_PHASE", "0x%06x" % settings.init_phase),
            ("T0..T2", " ".join("%d" % t for t in settings.thresholds)),
            ("L0..L3", " ".join("%d" % v for v in settings.levels)),
            ("signal", "period %.6f samples (%+d ppm), seed %d"
             % (entry["period"], spec["ppm"], spec["seed"])),
            ("channel", "raised cosine %.2f, cursors %.2f/1/%.2f, noise %.1f LSB"
             " rms, %d samples clipped"
             % (spec["rolloff"], spec["precursor"], spec["postcursor"],
                spec["noise"], figures["clipped"])),
            ("stream starts", " ".join("%d" % s["start"]
                                       for s in entry["segments"])),
            ("wave lines", " ".join("%d" % n for n in lines)),
            ("initial error (UI)", " ".join("%+.3f" % e
                                            for e in figures["initial"])),
            ("settled symbols", "%d" % figures["settled"]),
            ("symbol errors", "%d (SER %.2e)"
             % (figures["errors"], figures["errors"] / figures["settled"])),
            ("timing error (UI)", "mean %+.4f, rms %.4f, peak %.4f about mean"
             % (figures["mean"], figures["rms"], figures["peak"])),
            ("settled by symbol", " ".join("%d" % n for n in figures["settle"])
             + " (within %.2f UI of the mean)" % SETTLE_UI),
            ("segment joins", "%d of %d" % (figures["joins"], SEGMENTS - 1)),
            ("final integrator", " ".join("%d" % f
                                          for f in figures["integrator"])
             + " (frequency offset %.1f)" % figures["ideal_integrator"]),
            ("step range", "%.4f to %.4f samples"
             % (figures["increment_min"] / model.UNIT_SAMPLE,
                figures["increment_max"] / model.UNIT_SAMPLE)),
        ]
        width = max(len(name) for name, _ in rows)
        for name, value in rows:
            text.append("  %-*s  %s" % (width, name, value))
        text.append("")
    return text


def write_case(case, coefficients, directory):
    lanes = {}
    for number, spec in case["lanes"].items():
        lanes[number] = build_lane(case, number, spec, coefficients)

    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "regs.hex"),
                register_lines(case, lanes))
    for number in sorted(lanes):
        write_lines(os.path.join(directory, "coef_l%d.hex" % number),
                    ["%016x" % model.coefficient_word(taps)
                     for taps in coefficients])
        for segment, entry in enumerate(lanes[number]["segments"]):
            write_lines(os.path.join(directory, "wave_l%d_s%d.hex"
                                     % (number, segment)),
                        ["%02x" % model.to_field(x, 8)
                         for x in entry["stream"]])
            write_lines(os.path.join(directory, "expect_l%d_s%d.hex"
                                     % (number, segment)),
                        ["%08x" % s.record for s in entry["symbols"]])
    write_lines(os.path.join(directory, "case.txt"), describe(case, lanes))
    return lanes


def generate(root):
    coefficients = model.make_coefficients()
    results = {}
    for case in CASES:
        results[case["name"]] = write_case(case, coefficients,
                                           os.path.join(root, case["name"]))
    return results


# ----------------------------------------------------------------------------
# Check against committed files
# ----------------------------------------------------------------------------


def compare(reference, candidate):
    differences = []
    for case in CASES:
        fresh = os.path.join(candidate, case["name"])
        kept = os.path.join(reference, case["name"])
        names = set(os.listdir(fresh))
        if os.path.isdir(kept):
            names |= set(os.listdir(kept))
        for name in sorted(names):
            a = os.path.join(kept, name)
            b = os.path.join(fresh, name)
            if not (os.path.isfile(a) and os.path.isfile(b)
                    and filecmp.cmp(a, b, shallow=False)):
                differences.append(os.path.join(case["name"], name))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Generate the lane test cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary directory and "
                             "compare with the committed cases")
    parser.add_argument("--output", default=CASES_DIRECTORY,
                        help="cases directory (default tests/cases)")
    arguments = parser.parse_args()

    if arguments.check:
        scratch = tempfile.mkdtemp(prefix="cdr_cases_")
        try:
            generate(scratch)
            differences = compare(arguments.output, scratch)
        finally:
            shutil.rmtree(scratch)
        for name in differences:
            print("differs: %s" % name)
        if differences:
            print("FAIL %d files differ from the generator" % len(differences))
            return 1
        print("PASS committed cases match the generator")
        return 0

    results = generate(arguments.output)
    for name, lanes in results.items():
        for number in sorted(lanes):
            figures = lanes[number]["figures"]
            print("%-10s lane %d  errors %d/%d  rms %.4f UI  settle %d  joins %d"
                  % (name, number, figures["errors"], figures["settled"],
                     figures["rms"], max(figures["settle"]), figures["joins"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
