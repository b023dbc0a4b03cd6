#!/usr/bin/env bash
# ==============================================================================
# ci_steps.sh
# Continuous integration steps and their tally
# ==============================================================================

# Each step runs to its end; a failed step is counted and the rest go on, so
# one run shows every miss. The last line is the tally.

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/flow}
SIGNOFF_OUT=${SIGNOFF_OUT:-build/signoff}
CONFIG=signoff/delphinium_cdr.toml
LOG_DIR=$BUILD/logs/ci
mkdir -p "$LOG_DIR"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    if "$@" > "$LOG_DIR/$name.log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-16s %5d s\n' "$name" $(( $(date +%s) - start ))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-16s %5d s  (%s)\n' "$name" $(( $(date +%s) - start )) "$LOG_DIR/$name.log"
        tail -15 "$LOG_DIR/$name.log" | sed 's/^/    /'
    fi
}

# Sign-off verdicts other than PASS and PARTIAL (OPEN included) fail a step
verdict() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] || return $status
    tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

step model-tests     python3 model/test_model.py
step model-cases     python3 model/gen_cases.py --check

# ------------------------------------------------------------------------------
# Function: lock, design, bench, mutants and coverage
# ------------------------------------------------------------------------------

step signoff-function verdict "$LOG_DIR/signoff-function.out" \
    signoff run "$CONFIG" --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" -j 4 \
    --out "$SIGNOFF_OUT/ci_function"

# The ECO 1 level's patched copy of the RTL: lock, design and bench
step eco1-rtl        make eco-rtl ECO=eco1
step eco1-function   verdict "$LOG_DIR/eco1-function.out" \
    signoff run signoff/delphinium_cdr_eco1.toml --only lock,design,bench -j 4 \
    --out "$SIGNOFF_OUT/ci_eco1_function"

# ------------------------------------------------------------------------------
# Flow through placement, equivalence, early sign-off, floorplan and scan rules
# ------------------------------------------------------------------------------

step flow            make ci-flow
step scan-rules      python3 scripts/check_scan.py "$BUILD/3_place.def"
step equivalence     make equiv-placed
step signoff-early   verdict "$LOG_DIR/signoff-early.out" \
    signoff run "$CONFIG" --early "$BUILD/3_place.def" -j 4 --out "$SIGNOFF_OUT/ci_early"

# ------------------------------------------------------------------------------
# Tally
# ------------------------------------------------------------------------------

[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
