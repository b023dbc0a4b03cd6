#!/usr/bin/env bash
# ==============================================================================
# run_levels.sh
# Sign-off or release run over every grade
# ==============================================================================

# Usage: scripts/run_levels.sh signoff|release GRADE...
#
# The layouts of all grades are built side by side from empty build folders.
# The sign-off command then runs one level at a time, in the order given, and
# each level's own checks and reports (and, for a release, its hand-off
# views and read-back) run beside the next level's sign-off. Each step of
# each grade is a make target (level-layout, level-check-KIND and
# level-post-KIND) whose output goes to build/runs/KIND/STEP-GRADE.log.
# The run fails if any step of any grade fails.

set -u
cd "$(dirname "$0")/.."

kind=${1:-}
shift || true
if [ "$kind" != signoff ] && [ "$kind" != release ]; then
    echo "usage: $0 signoff|release GRADE..." >&2
    exit 2
fi
if [ $# -eq 0 ]; then
    echo "$0: no grade given" >&2
    exit 2
fi
make_command=${MAKE:-make}
log_dir=build/runs/$kind
rm -rf "$log_dir"
mkdir -p "$log_dir"

now() { date -u +%H:%M:%S; }

# step GRADE STEP: one make target of one grade, its exit code kept
step() {
    local grade=$1 name=$2 status
    echo "$(now) $kind grade $grade: $name started"
    $make_command "level-$name" GRADE="$grade" > "$log_dir/$name-$grade.log" 2>&1
    status=$?
    echo "$status" > "$log_dir/$name-$grade.status"
    echo "$(now) $kind grade $grade: $name exit $status"
    if [ "$status" -ne 0 ]; then
        tail -n 25 "$log_dir/$name-$grade.log" | sed "s/^/  $name-$grade | /"
    fi
    return "$status"
}

declare -A layout
for grade in "$@"; do
    step "$grade" layout &
    layout[$grade]=$!
done

post=()
for grade in "$@"; do
    if wait "${layout[$grade]}"; then
        step "$grade" "check-$kind"
        grep -h -E '^(PASS|FAIL|SIGNOFF)' "$log_dir/check-$kind-$grade.log" | tail -n 3 | sed "s/^/  grade $grade | /"
        step "$grade" "post-$kind" &
        post+=($!)
    else
        echo "$(now) $kind grade $grade: layout failed, no sign-off"
        echo "not run" > "$log_dir/check-$kind-$grade.status"
    fi
done
for pid in "${post[@]}"; do
    wait "$pid"
done

status=0
echo "$kind run, exit code of each step:"
for grade in "$@"; do
    for name in layout "check-$kind" "post-$kind"; do
        result=$(cat "$log_dir/$name-$grade.status" 2>/dev/null || echo "not run")
        printf '  grade %-5s %-14s %s\n' "$grade" "$name" "$result"
        [ "$result" = 0 ] || status=1
    done
done
exit $status
