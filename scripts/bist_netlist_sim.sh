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

# SIM_NETLIST_BUILDS names the builds to run, fourstate (SIM_NETLIST) and
# twostate (SIM_NETLIST_TWOSTATE). SIM_NETLIST_ARGS go to every run.
builds=${SIM_NETLIST_BUILDS:-fourstate twostate}
run_args="${SIM_NETLIST_ARGS:-}${CORE_PERIOD_NS:+ +core_period_ns=$CORE_PERIOD_NS}"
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

# A command with STEPS 1 compiles and runs in one call. Any other builds an
# executable from '-f LIST --top-module TOP -Mdir DIR -o NAME'.
run_build() {
    local name=$1 simulator=$2 steps=$3 args=$4
    local dir=$out/$name
    local log=$dir/run.log
    local code
    mkdir -p "$dir" || return 1
    if [ "$steps" = 1 ]; then
        timeout "$time_limit" $simulator -f "$filelist" --top bist_netlist_tb $args > "$log" 2>&1
        code=$?
    else
        rm -rf "$dir/obj"
        timeout "$time_limit" $simulator -f "$filelist" --top-module bist_netlist_tb \
            -Mdir "$dir/obj" -o bist_sim > "$dir/build.log" 2>&1
        code=$?
        if [ $code -eq 124 ]; then
            echo "FAIL bist $design $name: build time-out after $time_limit s ($dir/build.log)"
            return 1
        fi
        if [ $code -ne 0 ] || [ ! -x "$dir/obj/bist_sim" ]; then
            grep -m 10 "%Error" "$dir/build.log"
            echo "FAIL bist $design $name: build exit $code ($dir/build.log)"
            return 1
        fi
        timeout "$time_limit" "$dir/obj/bist_sim" $args > "$log" 2>&1
        code=$?
    fi
    grep -E "^(BIST|FAIL)" "$log" | sed "s/^/$name: /"
    if [ $code -eq 124 ]; then
        echo "FAIL bist $design $name: run time-out after $time_limit s ($log)"
        return 1
    fi
    if [ $code -ne 0 ]; then
        echo "FAIL bist $design $name: simulation exit $code ($log)"
        return 1
    fi
    if ! grep -q "^PASS bist" "$log" || grep -q "^FAIL" "$log"; then
        echo "FAIL bist $design $name: no pass line or a failure in $log"
        return 1
    fi
    passes+=("$(grep -m 1 "^PASS bist" "$log" | sed "s/^PASS bist: //") ($name)")
}

passes=()
failed=()
[ -n "$builds" ] || fail "SIM_NETLIST_BUILDS names no build"
for build in $builds; do
    case $build in
        fourstate)
            [ -n "${SIM_NETLIST:-}" ] || fail "SIM_NETLIST must hold the four-state simulator command"
            run_build fourstate "$SIM_NETLIST" "${SIM_NETLIST_STEPS:-2}" "$run_args" || failed+=(fourstate)
            ;;
        twostate)
            [ -n "${SIM_NETLIST_TWOSTATE:-}" ] || fail "SIM_NETLIST_TWOSTATE must hold the two-state build command"
            run_build twostate "$SIM_NETLIST_TWOSTATE" 2 "${SIM_NETLIST_TWOSTATE_ARGS:-} $run_args" || failed+=(twostate)
            ;;
        *)
            fail "unknown build $build in SIM_NETLIST_BUILDS"
            ;;
    esac
done

[ ${#failed[@]} -eq 0 ] || fail "${failed[*]} failed"
echo "PASS bist $design: $(IFS=';'; echo "${passes[*]}" | sed 's/;/; /g')"
