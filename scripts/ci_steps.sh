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
# Early sign-off of the other levels, in the background
# ------------------------------------------------------------------------------

# Each level is synthesized and placed in its own build folder, and sign-off's
# early check (constraints, exceptions, taps) judges the placed DEF, since the
# shift constraints name scan paths that the layout adds. An ECO level's
# patched netlist is placed in its grade's released outline. The levels run
# side by side with two cores each, beside the steps below, and are tallied
# at the end.
# The patched RTL of ECO 1 and ECO 2, which the ECO levels and the compact
# outline share, and the testbench with ECO 2's runs are made once before
# they start.
step eco-rtl         make eco-rtl ECO=eco1
step lowpower-rtl    make eco-rtl OUTLINE=lowpower

EARLY_LEVELS=${CI_EARLY_LEVELS:-"1200 1067-eco1 1200-eco1 1067-compact 1067-lowpower"}
EARLY_DIR=$LOG_DIR/early
mkdir -p "$EARLY_DIR"

early_level() {
    local level=$1 grade=${1%%-*} suffix= vars name build
    [ "$level" = "$grade" ] || suffix=${level#*-}
    case "$suffix" in
        "")      vars="GRADE=$grade ECO= OUTLINE=" ;;
        eco*)    vars="GRADE=$grade ECO=$suffix OUTLINE=" ;;
        *)       vars="GRADE=$grade ECO= OUTLINE=$suffix" ;;
    esac
    name=delphinium_cdr$([ "$grade" = 1067 ] || echo "_$grade")${suffix:+_$suffix}
    build=build/flow$([ "$grade" = 1067 ] || echo "_$grade")${suffix:+_$suffix}
    # shellcheck disable=SC2086
    make $vars THREADS=2 synth \
        && make $vars THREADS=2 floorplan pdn place \
        && verdict "$EARLY_DIR/$level.out" signoff run "signoff/$name.toml" -D build="$build" \
               --early "$build/3_place.def" -j 2 --out "$SIGNOFF_OUT/ci_early_$level"
}

for level in $EARLY_LEVELS; do
    (
        start=$(date +%s)
        early_level "$level" > "$EARLY_DIR/$level.log" 2>&1
        echo "$? $(( $(date +%s) - start ))" > "$EARLY_DIR/$level.status"
    ) &
done

# collect LEVEL: the background level's result as a step of the tally
collect() {
    local level=$1 status seconds
    while [ ! -f "$EARLY_DIR/$level.status" ]; do
        sleep 5
    done
    read -r status seconds < "$EARLY_DIR/$level.status"
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        printf 'PASS  %-16s %5d s\n' "early-$level" "$seconds"
    else
        failed=$((failed + 1))
        failures+=("early-$level")
        printf 'FAIL  %-16s %5d s  (%s)\n' "early-$level" "$seconds" "$EARLY_DIR/$level.log"
        tail -15 "$EARLY_DIR/$level.log" | sed 's/^/    /'
    fi
}

# ------------------------------------------------------------------------------
# Function: lock, design, bench, mutants and coverage
# ------------------------------------------------------------------------------

step signoff-function verdict "$LOG_DIR/signoff-function.out" \
    signoff run "$CONFIG" --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" -j 4 \
    --out "$SIGNOFF_OUT/ci_function"

# The ECO level's patched copy of the RTL and of the testbench (made above):
# lock, design and bench, and ECO 2's runs on ECO 1's RTL, where each must fail
step eco1-function   verdict "$LOG_DIR/eco1-function.out" \
    signoff run signoff/delphinium_cdr_eco1.toml --only lock,design,bench -j 4 \
    --out "$SIGNOFF_OUT/ci_eco1_function"
step eco2-before     make eco2-runs-before

# The low-power level's RTL: lock, design and bench, and each macro's
# accesses against the shipping RTL over every bench run, which must fail on a
# mutant that drops write edges
step lowpower-function verdict "$LOG_DIR/lowpower-function.out" \
    signoff run signoff/delphinium_cdr_lowpower.toml --only lock,design,bench -j 4 \
    --out "$SIGNOFF_OUT/ci_lowpower_function"
step macro-access    make macro-access
step macro-mutant    make macro-access-mutant

# ------------------------------------------------------------------------------
# Flow through placement, equivalence, early sign-off, floorplan and scan rules
# ------------------------------------------------------------------------------

step flow            make ci-flow
step scan-rules      python3 scripts/check_scan.py "$BUILD/3_place.def"
step equivalence     make equiv-placed
step signoff-early   verdict "$LOG_DIR/signoff-early.out" \
    signoff run "$CONFIG" --early "$BUILD/3_place.def" -j 4 --out "$SIGNOFF_OUT/ci_early"

# ------------------------------------------------------------------------------
# The other levels: early sign-off, and the compact outline's floorplan rules
# ------------------------------------------------------------------------------

for level in $EARLY_LEVELS; do
    collect "$level"
done
case " $EARLY_LEVELS " in
    *" 1067-compact "*)
        step compact-floorplan make floorplan-check OUTLINE=compact THREADS=2
        step compact-scan      python3 scripts/check_scan.py build/flow_compact/3_place.def ;;
esac
case " $EARLY_LEVELS " in
    *" 1067-lowpower "*)
        step lowpower-floorplan make floorplan-check OUTLINE=lowpower THREADS=2
        step lowpower-scan      python3 scripts/check_scan.py build/flow_lowpower/3_place.def ;;
esac

# ------------------------------------------------------------------------------
# Tally
# ------------------------------------------------------------------------------

[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
