#!/usr/bin/env bash
# ==============================================================================
# run_levels.sh
# Sign-off or release run over every level
# ==============================================================================

# Usage: scripts/run_levels.sh signoff|release LEVEL...
#
# A level is a grade (1067, 1200), a grade's ECO level (1067-eco1) or a
# grade's outline level (1067-compact); ECOS and OUTLINES name the ECOs and
# outlines that make knows. Layouts run from empty build folders in
# LAYOUT_SLOTS slots (1 by default). An ECO level's layout starts once its
# grade's layout is done and needs it to pass; an outline level's layout is
# a layout of its own and waits for its grade's and for the outline level
# given before it. The sign-off command runs on SIGNOFF_SLOTS levels at a
# time (1 by default), in the order given as layouts finish, and each level's
# own checks and reports (and, for a release, its hand-off views and
# read-back) run once its sign-off is done. Two sign-offs with layouts beside
# them ran out of the build machine's 48 GiB (run r21); one sign-off with one
# layout beside it took up to 25.2 GiB in use (run r25). Each step of each
# level is a
# make target (level-layout, level-check-KIND and level-post-KIND) whose
# output goes to build/runs/KIND/STEP-LEVEL.log. The run fails if any step
# of any level fails. scripts/memory_peak.sh samples the machine's memory
# for the whole run into build/runs/KIND/memory.tsv and prints the peak at
# the end.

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

ECOS=${ECOS:-eco1}
OUTLINES=${OUTLINES:-compact lowpower}
SIGNOFF_SLOTS=${SIGNOFF_SLOTS:-1}
LAYOUT_SLOTS=${LAYOUT_SLOTS:-1}

in_list() {
    local item=$1 entry
    shift
    for entry in "$@"; do
        [ "$entry" = "$item" ] && return 0
    done
    return 1
}

# level_vars LEVEL: the make variables of a level
level_vars() {
    local level=$1 grade=${1%%-*} suffix=
    [ "$level" = "$grade" ] || suffix=${level#*-}
    if [ -z "$suffix" ]; then
        echo "GRADE=$grade ECO= OUTLINE="
    elif in_list "$suffix" $ECOS; then
        echo "GRADE=$grade ECO=$suffix OUTLINE="
    elif in_list "$suffix" $OUTLINES; then
        echo "GRADE=$grade ECO= OUTLINE=$suffix"
    else
        echo "$0: level $level names neither an ECO ($ECOS) nor an outline ($OUTLINES)" >&2
        return 1
    fi
}

for level in "$@"; do
    level_vars "$level" > /dev/null || exit 2
done

# step LEVEL STEP: one make target of one level, its exit code kept
step() {
    local level=$1 name=$2 status
    echo "$(now) $kind level $level: $name started"
    # shellcheck disable=SC2046
    $make_command "level-$name" $(level_vars "$level") > "$log_dir/$name-$level.log" 2>&1
    status=$?
    echo "$status" > "$log_dir/$name-$level.status"
    echo "$(now) $kind level $level: $name exit $status"
    if [ "$status" -ne 0 ]; then
        tail -n 25 "$log_dir/$name-$level.log" | sed "s/^/  $name-$level | /"
    fi
    return "$status"
}

wait_for_layout() {
    until [ -f "$log_dir/layout-$1.status" ]; do
        sleep 10
    done
}

# An ECO level's layout waits for its grade's layout and needs it to pass.
eco_layout() {
    local level=$1 grade=${1%%-*}
    wait_for_layout "$grade"
    if [ "$(cat "$log_dir/layout-$grade.status")" != 0 ]; then
        echo "$(now) $kind level $level: layout of grade $grade failed, no ECO"
        echo "not run" > "$log_dir/layout-$level.status"
        return 1
    fi
    layout_step "$level"
}

# An outline level's layout waits for its grade's layout and for the
# previous outline level's layout to end.
outline_layout() {
    wait_for_layout "${1%%-*}"
    [ -z "$2" ] || wait_for_layout "$2"
    layout_step "$1"
}

# A slot is a folder that one level holds while its layout or its sign-off
# runs: take_slot KIND COUNT.
take_slot() {
    local slot
    while true; do
        for slot in $(seq 1 "$2"); do
            if mkdir "$log_dir/slot.$1.$slot" 2> /dev/null; then
                echo "$slot"
                return 0
            fi
        done
        sleep 10
    done
}

# layout_step LEVEL: the level's layout in a free layout slot
layout_step() {
    local slot status
    slot=$(take_slot layout "$LAYOUT_SLOTS")
    step "$1" layout
    status=$?
    rmdir "$log_dir/slot.layout.$slot"
    return "$status"
}

# check_and_post LEVEL: sign-off in a free slot once the layout passed, then
# the level's checks after sign-off
check_and_post() {
    local level=$1 slot
    wait_for_layout "$level"
    if [ "$(cat "$log_dir/layout-$level.status")" != 0 ]; then
        echo "$(now) $kind level $level: layout failed, no sign-off"
        echo "not run" > "$log_dir/check-$kind-$level.status"
        return 1
    fi
    slot=$(take_slot signoff "$SIGNOFF_SLOTS")
    step "$level" "check-$kind"
    grep -h -E '^(PASS|FAIL|SIGNOFF)' "$log_dir/check-$kind-$level.log" | tail -n 3 | sed "s/^/  level $level | /"
    rmdir "$log_dir/slot.signoff.$slot"
    step "$level" "post-$kind"
}

# The patched RTL is shared by the ECO and outline levels and made once.
patched=()
for level in "$@"; do
    vars=$(level_vars "$level")
    case "$vars" in
        *"ECO= OUTLINE=") continue ;;
    esac
    in_list "$vars" "${patched[@]}" && continue
    patched+=("$vars")
    # shellcheck disable=SC2086
    $make_command eco-rtl $vars > "$log_dir/eco-rtl-$level.log" 2>&1 || {
        echo "$(now) $kind: the patched RTL of level $level was not made"; exit 1; }
done

rm -rf "$log_dir"/slot.*
scripts/memory_peak.sh "$log_dir/memory.tsv" &
sampler=$!
pids=()
previous_outline=
for level in "$@"; do
    case "$(level_vars "$level")" in
        *"ECO= OUTLINE=") layout_step "$level" & ;;
        *"OUTLINE=")      eco_layout "$level" & ;;
        *)                outline_layout "$level" "$previous_outline" & previous_outline=$level ;;
    esac
    pids+=($!)
    check_and_post "$level" &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done
kill "$sampler"
wait "$sampler" 2> /dev/null

status=0
echo "$kind run, exit code of each step:"
for level in "$@"; do
    for name in layout "check-$kind" "post-$kind"; do
        result=$(cat "$log_dir/$name-$level.status" 2>/dev/null || echo "not run")
        printf '  level %-12s %-14s %s\n' "$level" "$name" "$result"
        [ "$result" = 0 ] || status=1
    done
done
scripts/memory_peak.sh --report "$log_dir/memory.tsv" || status=1
exit $status
