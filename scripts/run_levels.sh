#!/usr/bin/env bash
# ==============================================================================
# run_levels.sh
# Sign-off or release run over every level
# ==============================================================================

# Usage: scripts/run_levels.sh signoff|release LEVEL...
#
# A level is a grade (1067, 1200) or a grade's ECO level (1067-eco1). The
# released layouts are built side by side from empty build folders, and an
# ECO level's layout starts once its grade's layout is done. The sign-off
# command then runs one level at a time, in the order given, and each
# level's own checks and reports (and, for a release, its hand-off views and
# read-back) run beside the next level's sign-off. Each step of each level
# is a make target (level-layout, level-check-KIND and level-post-KIND)
# whose output goes to build/runs/KIND/STEP-LEVEL.log. The run fails if any
# step of any level fails.

set -u
cd "$(dirname "$0")/.."

kind=${1:-}
shift || true
if [ "$kind" != signoff ] && [ "$kind" != release ]; then
    echo "usage: $0 signoff|release LEVEL..." >&2
    exit 2
fi
if [ $# -eq 0 ]; then
    echo "$0: no level given" >&2
    exit 2
fi
make_command=${MAKE:-make}
log_dir=build/runs/$kind
rm -rf "$log_dir"
mkdir -p "$log_dir"

now() { date -u +%H:%M:%S; }

# step LEVEL STEP: one make target of one level, its exit code kept
step() {
    local level=$1 name=$2 grade=${1%%-*} eco= status
    [ "$level" = "$grade" ] || eco=${level#*-}
    echo "$(now) $kind level $level: $name started"
    $make_command "level-$name" GRADE="$grade" ECO="$eco" > "$log_dir/$name-$level.log" 2>&1
    status=$?
    echo "$status" > "$log_dir/$name-$level.status"
    echo "$(now) $kind level $level: $name exit $status"
    if [ "$status" -ne 0 ]; then
        tail -n 25 "$log_dir/$name-$level.log" | sed "s/^/  $name-$level | /"
    fi
    return "$status"
}

# An ECO level's layout waits for its grade's layout and needs it to pass.
eco_layout() {
    local level=$1 grade=${1%%-*}
    until [ -f "$log_dir/layout-$grade.status" ]; do
        sleep 10
    done
    if [ "$(cat "$log_dir/layout-$grade.status")" != 0 ]; then
        echo "$(now) $kind level $level: layout of grade $grade failed, no ECO"
        echo "not run" > "$log_dir/layout-$level.status"
        return 1
    fi
    step "$level" layout
}

# The patched RTL is shared by the ECO levels and made once.
for level in "$@"; do
    if [ "$level" != "${level%%-*}" ]; then
        $make_command eco-rtl ECO="${level#*-}" > "$log_dir/eco-rtl-${level#*-}.log" 2>&1 || {
            echo "$(now) $kind: the patched RTL of ${level#*-} was not made"; exit 1; }
    fi
done

declare -A layout
for level in "$@"; do
    if [ "$level" = "${level%%-*}" ]; then
        step "$level" layout &
    else
        eco_layout "$level" &
    fi
    layout[$level]=$!
done

post=()
for level in "$@"; do
    if wait "${layout[$level]}"; then
        step "$level" "check-$kind"
        grep -h -E '^(PASS|FAIL|SIGNOFF)' "$log_dir/check-$kind-$level.log" | tail -n 3 | sed "s/^/  level $level | /"
        step "$level" "post-$kind" &
        post+=($!)
    else
        echo "$(now) $kind level $level: layout failed, no sign-off"
        echo "not run" > "$log_dir/check-$kind-$level.status"
    fi
done
for pid in "${post[@]}"; do
    wait "$pid"
done

status=0
echo "$kind run, exit code of each step:"
for level in "$@"; do
    for name in layout "check-$kind" "post-$kind"; do
        result=$(cat "$log_dir/$name-$level.status" 2>/dev/null || echo "not run")
        printf '  level %-10s %-14s %s\n' "$level" "$name" "$result"
        [ "$result" = 0 ] || status=1
    done
done
exit $status
