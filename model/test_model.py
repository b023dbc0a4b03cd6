#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-checks of the lane model
# ============================================================================

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(
    os.path.abspath(__file__))), "tests", "cases")

import cdr_model as model

EVEN_LEVELS = (-96, -32, 32, 96)
EVEN_THRESHOLDS = (-64, 0, 64)


def settings(**changes):
    values = {
        "thresholds": EVEN_THRESHOLDS, "levels": EVEN_LEVELS, "kp": 1024,
        "ki": 8, "step": 0x20000, "init_phase": 0, "span": 64, "overlap": 8,
    }
    values.update(changes)
    return model.LaneSettings(**values)


# ----------------------------------------------------------------------------
# Interpolator
# ----------------------------------------------------------------------------

def test_unit_tap_passes_sample():
    samples = [-128, 127, -1, 90, -77, 5, 0, 64]
    for k in range(model.TAPS):
        taps = [0] * model.TAPS
        taps[k] = 64
        assert model.interpolate(samples, taps) == samples[k]


def test_phase_zero_is_unit_tap_at_centre():
    table = model.make_coefficients()
    assert table[0] == [0, 0, 0, 64, 0, 0, 0, 0]
    for taps in table:
        assert sum(taps) == 64
    for p in range(1, model.PHASES):
        mirrored = table[model.PHASES - p][::-1]
        assert max(abs(a - b) for a, b in zip(table[p], mirrored)) <= 1


def test_rounding_and_saturation():
    cases = [(31, 0), (32, 1), (-32, 0), (-33, -1), (95, 1), (96, 2),
             (-96, -1), (-97, -2)]
    for acc, y in cases:
        assert model.interpolate([acc] + [0] * 7, [1] + [0] * 7) == y, acc
    assert model.interpolate([127] * 8, [127] * 8) == 255
    assert model.interpolate([-128] * 8, [127] * 8) == -256
    assert model.interpolate([-128] * 8, [-128] * 8) == 255


def test_coefficient_word_layout():
    taps = [1, -2, 3, -4, 5, -6, 7, -128]
    word = model.coefficient_word(taps)
    assert word == 0x8007FA05FC03FE01
    assert model.coefficient_taps(word) == taps


# ----------------------------------------------------------------------------
# Slicer and detector
# ----------------------------------------------------------------------------

def test_slicer_edges():
    thresholds = (-60, 0, 60)
    expected = {-256: 0, -61: 0, -60: 1, -1: 1, 0: 2, 59: 2, 60: 3, 255: 3}
    for y, d in expected.items():
        assert model.decide(y, thresholds) == d, y
    assert model.decide(5, (5, 5, 5)) == 3
    assert model.decide(4, (5, 5, 5)) == 0


def test_symbol_sign():
    assert [model.symbol_sign(d) for d in range(4)] == [-1, -1, 1, 1]


def test_timing_error_table():
    for es in (-1, 0, 1):
        for a in (-1, 1):
            for es_previous in (-1, 0, 1):
                for a_previous in (-1, 0, 1):
                    ted = model.timing_error(es, a, es_previous, a_previous)
                    assert ted == es * a_previous - es_previous * a
                    assert -2 <= ted <= 2
    table = [
        ((1, 1, -1, 1), 2),
        ((-1, -1, 1, -1), 2),
        ((-1, 1, 1, 1), -2),
        ((1, -1, -1, -1), -2),
        ((1, 1, -1, -1), 0),
        ((0, 1, 1, 1), -1),
        ((1, -1, 0, 1), 1),
        ((1, 1, 0, 0), 0),
    ]
    for arguments, ted in table:
        assert model.timing_error(*arguments) == ted, arguments


def test_compressed_levels_give_opposite_signs():
    thresholds = (-60, 0, 60)
    outer = (-96, -24, 24, 96)
    inner = (-80, -40, 40, 80)
    d = model.decide(88, thresholds)
    assert d == 3
    assert model.level_error_sign(88, d, outer) == -1
    assert model.level_error_sign(88, d, inner) == 1
    assert model.level_error_sign(-88, 0, outer) == 1
    assert model.level_error_sign(-88, 0, inner) == -1


# ----------------------------------------------------------------------------
# Loop filter and record
# ----------------------------------------------------------------------------

def test_integrator_saturates():
    lane = settings(ki=0xFFFF, kp=0)
    integrator = 0
    for _ in range(8):
        _, integrator, _ = model.loop_update(0, integrator, 2, lane)
    assert integrator == (1 << 19) - 1
    for _ in range(16):
        _, integrator, _ = model.loop_update(0, integrator, -2, lane)
    assert integrator == -(1 << 19)


def test_phase_update_wraps():
    lane = settings(kp=0x100, ki=0x10, step=0x20000)
    phase, integrator, increment = model.loop_update(0xFFFFFF, 0, -1, lane)
    assert integrator == -0x10
    assert increment == 0x20000 - 0x10 - 0x100
    assert phase == (0xFFFFFF + increment) & 0xFFFFFF
    phase, integrator, _ = model.loop_update(0x10, 0x20, 1, lane)
    assert integrator == 0x30
    assert phase == 0x10 + 0x20000 + 0x30 + 0x100


def test_record_fields():
    record = model.pack_record(True, 5, 2, -3, 0xABCDEF)
    assert record == (1 << 31) | (1 << 30) | (5 << 27) | (2 << 25) \
        | (0x1FD << 16) | 0xABCD
    fields = model.unpack_record(record)
    assert fields["sample"] == -3 and fields["segment"] == 5
    assert model.pack_record(False, 0, 0, 0, 0) == 0x80000000


# ----------------------------------------------------------------------------
# Segment
# ----------------------------------------------------------------------------

def test_segment_starts_with_zero_detector_and_init_phase():
    stream = [((7 * j) % 200) - 100 for j in range(1024)]
    lane = settings(init_phase=0x1C8000, span=40, overlap=4)
    symbols, _ = model.run_segment(lane, model.make_coefficients(), stream, 6)
    assert symbols[0].ted == 0
    assert symbols[0].phase == 0x1C8000
    assert [(s.record >> 30) & 1 for s in symbols[:6]] == [0, 0, 0, 0, 1, 1]
    assert all((s.record >> 27) & 7 == 6 for s in symbols)


def test_window_follows_wrap():
    stream = [((j * 37) % 251) - 125 for j in range(4096)]
    lane = settings(kp=0, ki=0, step=0x6C000, span=400, overlap=0)
    taps = [[0, 0, 0, 64, 0, 0, 0, 0]] * model.PHASES
    symbols, blocks = model.run_segment(lane, taps, stream, 0)
    for s in symbols:
        assert s.sample == model.saturate(stream[(s.position >> 16) + 3], 9)
    assert symbols[-1].position > 8 * (model.WINDOW_SAMPLES << 16)
    final = symbols[-1].position + symbols[-1].increment
    assert blocks == (final >> 16) // model.BLOCK_SAMPLES + model.WINDOW_BLOCKS


def test_loop_locks_on_synthesized_signal():
    period = 2.0 * (1 + 150e-6)
    record = model.Waveform(7, 700, EVEN_LEVELS, period, 40.1)
    start = 40 - 3
    lane = settings(span=512, overlap=64)
    symbols, _ = model.run_segment(lane, model.make_coefficients(),
                                   record.samples[start:], 0)
    errors = 0
    for s in symbols[64:]:
        m = record.nearest_symbol(start + model.symbol_time(s.position))
        errors += s.decision != record.symbols[m]
        deviation = (start + model.symbol_time(s.position)
                     - record.time_of(m)) / period
        assert abs(deviation) < 0.15
    assert errors == 0


def test_illegal_step_is_refused():
    stream = [0] * 4096
    lane = settings(step=0x8000, kp=0, ki=0)
    try:
        model.run_segment(lane, model.make_coefficients(), stream, 0)
    except model.StepRangeError:
        return
    raise AssertionError("a step under one sample was accepted")


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def replay_lane(directory, lane, registers):
    def field(offset, bits, signed=False):
        value = registers[0x100 + 0x40 * lane + offset]
        return model.to_signed(value, bits) if signed else value

    thresholds = [field(offset, 9, True) for offset in (0x04, 0x08, 0x0C)]
    levels = [field(offset, 9, True) for offset in (0x10, 0x14, 0x18, 0x1C)]
    kp, ki, step = field(0x20, 16), field(0x24, 16), field(0x28, 20)
    init_phase, span, overlap = field(0x2C, 24), field(0x30, 16), field(0x34, 16)
    words = read_hex(os.path.join(directory, "coef_l%d.hex" % lane))
    assert len(words) == model.PHASES
    taps = [[model.to_signed(w >> (8 * k), 8) for k in range(8)] for w in words]

    # Straight replay on absolute sample indices, apart from the window
    for segment in range(8):
        name = os.path.join(directory, "wave_l%d_s%d.hex" % (lane, segment))
        samples = [model.to_signed(v, 8) for v in read_hex(name)]
        name = os.path.join(directory, "expect_l%d_s%d.hex" % (lane, segment))
        expected = read_hex(name)
        assert len(expected) == span
        phase = position = init_phase
        integrator = previous_error = previous_symbol = 0
        for n in range(span):
            first = position >> 16
            acc = sum(taps[(phase >> 9) & 127][k] * samples[first + k]
                      for k in range(8))
            y = max(-256, min(255, (acc + 32) >> 6))
            d = sum(y >= t for t in thresholds)
            error = model.sign(y - levels[d])
            symbol = 1 if d >= 2 else -1
            ted = error * previous_symbol - previous_error * symbol
            record = ((1 << 31) | (int(n >= overlap) << 30) | (segment << 27)
                      | (d << 25) | ((y & 0x1FF) << 16) | (phase >> 8))
            assert record == expected[n], (directory, lane, segment, n)
            integrator = max(-(1 << 19), min((1 << 19) - 1,
                                             integrator + ted * ki))
            increment = step + integrator + ted * kp
            assert 1 << 16 <= increment <= 7 << 16
            phase = (phase + increment) & 0xFFFFFF
            position += increment
            previous_error, previous_symbol = error, symbol
        head = (position >> 16) // model.BLOCK_SAMPLES
        assert len(samples) >= (head + model.WINDOW_BLOCKS) * model.BLOCK_SAMPLES


def test_committed_cases_replay():
    names = sorted(os.listdir(CASES_DIRECTORY))
    # macro_access/ holds an RTL mutant of the low-power level, not a lane case
    cases = [n for n in names if os.path.isdir(os.path.join(CASES_DIRECTORY, n)) and n != "macro_access"]
    assert cases == ["compressed", "lock", "short", "workload"], cases
    for case in cases:
        directory = os.path.join(CASES_DIRECTORY, case)
        values = read_hex(os.path.join(directory, "regs.hex"))
        registers = {}
        for address, data in zip(values[0::2], values[1::2]):
            if address == 0xFFFFFFFF:
                break
            registers[address] = data
        lanes = sorted({(address - 0x100) // 0x40 for address in registers})
        assert lanes == sorted(int(n[6]) for n in os.listdir(directory)
                               if n.startswith("coef_l"))
        for lane in lanes:
            replay_lane(directory, lane, registers)


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %s %s" % (name, type(error).__name__, error))
    print("%d of %d passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
