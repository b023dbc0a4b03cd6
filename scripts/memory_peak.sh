#!/usr/bin/env bash
# ==============================================================================
# memory_peak.sh
# Memory samples of a long run and their peak
# ==============================================================================

# Usage: scripts/memory_peak.sh FILE [ROOT_PID]   sample until stopped
#        scripts/memory_peak.sh --report FILE     print the peak, fail on no samples
#
# Each sample holds the machine's memory in use (MemTotal less MemAvailable),
# its swap in use, and the resident memory of ROOT_PID (the caller by default)
# and all its descendants, in GiB.

set -u

interval=${MEMORY_SAMPLE_S:-5}

if [ "${1:-}" = --report ]; then
    file=${2:?no sample file}
    if [ ! -s "$file" ]; then
        echo "memory: no samples in $file" >&2
        exit 1
    fi
    awk -F '\t' '
        NR == 1 { next }
        NF != 5 || $2 !~ /^[0-9.]+$/ || $3 !~ /^[0-9.]+$/ || $4 !~ /^[0-9.]+$/ || $5 !~ /^[0-9.]+$/ {
            printf "memory: line %d of %s is not a sample: %s\n", NR, FILENAME, $0 > "/dev/stderr"; bad = 1; exit 1
        }
        {
            samples++
            if ($2 + $3 > machine) { machine = $2 + $3; machine_time = $1; machine_swap = $3 }
            if ($5 > run) { run = $5; run_time = $1 }
        }
        END {
            if (bad) exit 1
            if (!samples) { print "memory: no samples" > "/dev/stderr"; exit 1 }
            printf "memory: %d samples; peak in use on the machine %.1f GiB (swap %.1f) at %s; " \
                   "peak resident in the run %.1f GiB at %s\n", samples, machine, machine_swap, machine_time, run, run_time
        }' "$file"
    exit $?
fi

file=${1:?no sample file}
root=${2:-$PPID}

# Resident memory of a process and all its descendants, in KiB
tree_rss() {
    ps -e -o pid=,ppid=,rss= | awk -v root="$1" '
        { parent[$1] = $2; rss[$1] = $3 }
        END {
            for (pid in parent) {
                p = pid
                for (depth = 0; depth < 64 && p != "" && p != 0; depth++) {
                    if (p == root) { total += rss[pid]; break }
                    p = parent[p]
                }
            }
            print total + 0
        }'
}

printf 'time\tused_gib\tswap_gib\ttotal_gib\trun_rss_gib\n' > "$file"
while kill -0 "$root" 2> /dev/null; do
    read -r total available swap_total swap_free < <(awk '
        /^MemTotal:/ { t = $2 } /^MemAvailable:/ { a = $2 }
        /^SwapTotal:/ { st = $2 } /^SwapFree:/ { sf = $2 }
        END { print t, a, st, sf }' /proc/meminfo)
    rss=$(tree_rss "$root")
    awk -v time="$(date -u +%H:%M:%S)" -v t="$total" -v a="$available" -v st="$swap_total" \
        -v sf="$swap_free" -v r="$rss" 'BEGIN {
            g = 1024 * 1024
            printf "%s\t%.2f\t%.2f\t%.2f\t%.2f\n", time, (t - a) / g, (st - sf) / g, t / g, r / g
        }' >> "$file"
    sleep "$interval"
done
