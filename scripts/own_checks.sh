#!/usr/bin/env bash
# ==============================================================================
# own_checks.sh
# The project's own checks on the final layout
# ==============================================================================

# These cover the targets that the sign-off command does not measure. Each
# runs to its end; the last line is the tally.

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/flow}
FINAL=${FINAL:-7_eco}
START_BUILD=${START_BUILD:-$BUILD}
OUTLINE=${OUTLINE:-released}
POWER_SOURCES=${POWER_SOURCES:-signoff/delphinium_cdr.power.toml}
HOLD_LIST=${HOLD_LIST:-$BUILD/4_cts.hold_cells}
CAPTURE_SEEDS=${CAPTURE_SEEDS:-${CAPTURE_SEED:-1}}
REPORT=${SIGNOFF_REPORT:-build/signoff/delphinium_cdr/report.json}
LOG_DIR=$BUILD/logs/own
export CHECK_DIR=$BUILD/checks
mkdir -p "$LOG_DIR" "$CHECK_DIR"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    if "$@" > "$LOG_DIR/$name.log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-14s %s\n' "$name" "$(tail -1 "$LOG_DIR/$name.log")"
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-14s %s\n' "$name" "$(tail -1 "$LOG_DIR/$name.log")"
    fi
}

# ------------------------------------------------------------------------------
# Floorplan, chains and cells
# ------------------------------------------------------------------------------

# An ECO level keeps its released grade's floorplan and placement, which
# START_BUILD holds. OUTLINE names the outline's bars in flow/outlines.tcl,
# and the supply bumps are sign-off's power sources of the level.
step floorplan   python3 scripts/check_floorplan.py --floorplan "$START_BUILD/2_pdn.def" \
                     --placed "$START_BUILD/3_place.def" --settings flow/settings.tcl \
                     --outline "$OUTLINE" --power "$POWER_SOURCES"
step chains      python3 scripts/scan_chains.py "$BUILD/$FINAL.def" -o "$BUILD/reports/scan_chains.txt"
step scan        python3 scripts/check_scan.py "$BUILD/$FINAL.def" --chains "$BUILD/reports/scan_chains.txt"
step slvt        python3 scripts/check_slvt.py "$BUILD/$FINAL.def"
step hold        python3 scripts/check_hold_buffers.py "$BUILD/$FINAL.def" --hold-list "$HOLD_LIST"

# ------------------------------------------------------------------------------
# Simulations of the final netlist
# ------------------------------------------------------------------------------

step shift       env VERILATOR="${SCAN_SIM_VERILATE:-verilator}" scripts/scan_shift_sim \
                     --netlist "$BUILD/$FINAL.v" --chains "$BUILD/reports/scan_chains.txt" \
                     --work "$CHECK_DIR/scan_sim"
for seed in $CAPTURE_SEEDS; do
    name=capture
    [ "$CAPTURE_SEEDS" = "$seed" ] || name=capture$seed
    step "$name" scripts/capture_sim --netlist "$BUILD/$FINAL.v" --chains "$BUILD/reports/scan_chains.txt" \
                     --seed "$seed" --work "$CHECK_DIR/capture/seed$seed"
done
step fourstate   scripts/fourstate_sim.sh netlist "$BUILD/$FINAL.v"
step bist        scripts/bist_netlist_sim.sh netlist "$BUILD/$FINAL.v"

# ------------------------------------------------------------------------------
# Static drop against the requirement's 3% at 1.25 times the workload
# ------------------------------------------------------------------------------

step ir          python3 scripts/ir_report.py "$REPORT"

[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "own checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
