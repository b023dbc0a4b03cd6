#!/usr/bin/env bash
# ==============================================================================
# fourstate_sim.sh
# Four-state reset simulation of the RTL or a netlist
# ==============================================================================

set -u -o pipefail

usage() {
    echo "usage: $0 rtl [RTL_DIR] | netlist [NETLIST]" >&2
    exit 2
}

design=${1:-}
[ "$design" = rtl ] || [ "$design" = netlist ] || usage
netlist=${2:-build/flow/1_synth.v}
rtl_dir=${2:-rtl}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

simulator="${SIM_FOURSTATE:?SIM_FOURSTATE must hold the four-state simulator command}"
time_limit=${SIM_TIMEOUT:-3600}
model_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=${CHECK_DIR:-build/checks}/fourstate_$design
mkdir -p "$out" || exit 1

# Messages go to stderr, because the file list below takes stdout.
fail() {
    echo >&2 "FAIL fourstate $design: $*"
    exit 1
}

# ------------------------------------------------------------------------------
# File list
# ------------------------------------------------------------------------------

filelist=$out/files.f
{
    if [ "$design" = rtl ]; then
        ls "$rtl_dir"/*.v || fail "no RTL in $rtl_dir"
        echo tb/cells/icgx1_asap7_75t_l.v
    else
        [ -f "$netlist" ] || fail "no netlist $netlist"
        python3 scripts/asap7_vt_wrappers.py "$model_dir" "$out/asap7_vt_wrappers.v" \
            --netlist "$netlist" --list "$out/models.f" >&2 || exit 1
        # Cell timing is left out: the run is zero-delay from X.
        echo +nospecify
        cat "$out/models.f"
        echo "$out/asap7_vt_wrappers.v"
        echo "$netlist"
    fi
    ls rtl/models/*.v
    echo tests/fourstate_tb.v
} > "$filelist" || fail "cannot write the file list"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

status=0
for run in resets tck_stopped; do
    plusargs=()
    [ "$run" = tck_stopped ] && plusargs=(+tck_stopped)
    [ -n "${CORE_PERIOD_NS:-}" ] && plusargs+=("+core_period_ns=$CORE_PERIOD_NS")
    log=$out/$run.log
    timeout "$time_limit" $simulator -f "$filelist" --top fourstate_tb "${plusargs[@]}" > "$log" 2>&1
    code=$?
    if [ $code -eq 124 ]; then
        echo "FAIL fourstate $design $run: time-out after $time_limit s ($log)"
        status=1
    elif [ $code -ne 0 ]; then
        grep -m 10 -E "FAIL|rror" "$log"
        echo "FAIL fourstate $design $run: simulator exit $code ($log)"
        status=1
    elif ! grep -q "^PASS fourstate" "$log" || grep -q "^FAIL" "$log"; then
        grep -m 20 "^FAIL" "$log"
        echo "FAIL fourstate $design $run: no pass line or a failure in $log"
        status=1
    else
        grep "^PASS fourstate" "$log"
    fi
done
exit $status
