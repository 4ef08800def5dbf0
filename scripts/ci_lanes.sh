#!/usr/bin/env bash
# Runs CI steps in lanes side by side: the steps of one lane in turn, the
# lanes at once. Each lane is one argument, its steps separated by spaces.
# Every step runs, even after a failure in its lane. Each step's output
# goes to CI_DIR/logs/STEP.log and is printed whole once all lanes have
# ended, in the order of the lanes; CI_DIR/steps.tsv keeps each step's
# result and wall time. The script fails if any step failed or a lane left
# no result for one of its steps.
#
# Steps that several lanes need (the patched copies of the sources) run
# first, in turn, as lane 0, given by --before.
#
# usage: ci_lanes.sh CI_DIR MAKE [--before "steps"] "lane 1 steps" ["lane 2 steps" ...]
set -uo pipefail

if (( $# < 3 )); then
    echo "usage: ci_lanes.sh CI_DIR MAKE [--before STEPS] LANE..." >&2
    exit 2
fi
ci_dir=$1
make_cmd=$2
shift 2
before=""
if [[ "$1" == --before ]]; then
    before=$2
    shift 2
fi
if (( $# < 1 )); then
    echo "ci_lanes.sh: no lane given" >&2
    exit 2
fi

mkdir -p "$ci_dir/logs" "$ci_dir/lanes"
rm -f "$ci_dir/steps.tsv" "$ci_dir"/lanes/*.tsv "$ci_dir"/logs/*.log

run_lane() {
    local lane=$1 steps=$2 step start result seconds
    for step in $steps; do
        echo "ci: lane $lane: $step started"
        start=$(date +%s)
        if $make_cmd --no-print-directory "$step" > "$ci_dir/logs/$step.log" 2>&1; then
            result=passed
        else
            result=failed
        fi
        seconds=$(( $(date +%s) - start ))
        printf '%s\t%s\t%s\t%s\n' "$step" "$result" "$seconds" "$lane" >> "$ci_dir/lanes/$lane.tsv"
        echo "ci: lane $lane: $step $result in $seconds s"
    done
}

start_all=$(date +%s)
run_lane 0 "$before"
pids=()
lane=0
for steps in "$@"; do
    lane=$(( lane + 1 ))
    run_lane "$lane" "$steps" &
    pids+=("$!")
done
for pid in "${pids[@]}"; do
    wait "$pid"
done
wall=$(( $(date +%s) - start_all ))

failed=0
lane=-1
for steps in "$before" "$@"; do
    lane=$(( lane + 1 ))
    for step in $steps; do
        echo
        echo "===== ci: $step (lane $lane) ====="
        if [[ -f "$ci_dir/logs/$step.log" ]]; then
            cat "$ci_dir/logs/$step.log"
        else
            echo "ci: $step left no log"
        fi
        row=$(awk -F '\t' -v s="$step" '$1 == s' "$ci_dir/lanes/$lane.tsv" 2>/dev/null)
        if [[ -z "$row" ]]; then
            printf '%s\t%s\t%s\t%s\n' "$step" "no-result" 0 "$lane" >> "$ci_dir/steps.tsv"
            failed=1
        else
            printf '%s\n' "$row" >> "$ci_dir/steps.tsv"
            [[ "$(cut -f2 <<< "$row")" == passed ]] || failed=1
        fi
    done
done

echo
printf '%-16s %-9s %8s %5s\n' step result seconds lane
while IFS=$'\t' read -r step result seconds lane; do
    printf '%-16s %-9s %8s %5s\n' "$step" "$result" "$seconds" "$lane"
done < "$ci_dir/steps.tsv"
echo "ci: the steps before, then $# lanes side by side, $wall s in all"
exit "$failed"
