#!/usr/bin/env bash
# ==============================================================================
# bist_netlist_sim.sh
# BIST of every macro through the TAP, netlist or RTL
# ==============================================================================

set -u -o pipefail

usage() {
    echo "usage: $0 netlist [NETLIST] | rtl [RTL_DIR]" >&2
    exit 2
}

design=${1:-}
[ "$design" = rtl ] || [ "$design" = netlist ] || usage
netlist=${2:-build/flow/1_synth.v}
rtl_dir=${2:-rtl}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

# SIM_NETLIST builds an executable from '-f LIST --top-module TOP -Mdir DIR -o
# NAME'. SIM_NETLIST_ARGS go to that executable.
simulator="${SIM_NETLIST:?SIM_NETLIST must hold the netlist simulator command}"
run_args=${SIM_NETLIST_ARGS:-}
time_limit=${SIM_TIMEOUT:-3600}
model_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
macro_models=${MACRO_MODELS:-$(ls rtl/models/*.v)}
out=${CHECK_DIR:-build/checks}/bist_$design
mkdir -p "$out" || exit 1

# Messages go to stderr, because the file list below takes stdout.
fail() {
    echo >&2 "FAIL bist $design: $*"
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
        cat "$out/models.f"
        echo "$out/asap7_vt_wrappers.v"
        echo "$netlist"
    fi
    for model in $macro_models; do
        [ -f "$model" ] || fail "no macro model $model"
        echo "$model"
    done
    echo tests/bist_netlist_tb.v
} > "$filelist" || fail "cannot write the file list"

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

log=$out/run.log
if [ "${SIM_NETLIST_STEPS:-2}" = 1 ]; then
    # A simulator that compiles and runs in one call
    timeout "$time_limit" $simulator -f "$filelist" --top bist_netlist_tb $run_args > "$log" 2>&1
    code=$?
else
    rm -rf "$out/obj"
    timeout "$time_limit" $simulator -f "$filelist" --top-module bist_netlist_tb \
        -Mdir "$out/obj" -o bist_sim > "$out/build.log" 2>&1
    code=$?
    [ $code -eq 124 ] && fail "build time-out after $time_limit s ($out/build.log)"
    if [ $code -ne 0 ] || [ ! -x "$out/obj/bist_sim" ]; then
        grep -m 10 "%Error" "$out/build.log"
        fail "build exit $code ($out/build.log)"
    fi
    timeout "$time_limit" "$out/obj/bist_sim" $run_args > "$log" 2>&1
    code=$?
fi
grep -E "^(BIST|FAIL)" "$log"
[ $code -eq 124 ] && fail "run time-out after $time_limit s ($log)"
[ $code -ne 0 ] && fail "simulation exit $code ($log)"
grep -q "^PASS bist" "$log" && ! grep -q "^FAIL" "$log" || fail "no pass line or a failure in $log"
grep "^PASS bist" "$log"
