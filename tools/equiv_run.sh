#!/bin/bash
# Runs one equivalence job (tools/equiv_run.sh JOB.yaml) as a race. An
# attempt at the job's full budget starts at once, and beside it short
# attempts start afresh one after another, each on fewer threads. The first
# attempt that ends with anything but INCONCLUSIVE (exit 2) ends the run
# and gives its exit: only EQUIVALENT (exit 0) passes, and a difference or a
# refusal fails at once. An inconclusive full attempt fails the run.
set -u
job=$1
short_budget=${EQUIV_SHORT_S:-240}
short_threads=${EQUIV_SHORT_THREADS:-4}
full_budget=$(sed -n 's/^budget_wall_s: //p' "$job")

# attempt.NAME.yaml: the job with its own budget, threads, log and report.
write_attempt() {
    local name=$1 budget=$2 threads=${3:-}
    sed -e "s/^budget_wall_s: .*/budget_wall_s: $budget/" \
        -e "s/^report_json: .*/report_json: report.$name.json/" \
        -e "s/^log_file: .*/log_file: equiv.$name.log/" "$job" |
        if [ -n "$threads" ]; then sed "s/^threads: .*/threads: $threads/"; else cat; fi \
        > "attempt.$name.yaml"
}

# Each attempt runs in a process group of its own, so that it can be ended
# with all that it started.
start_attempt() {
    setsid eqcheck --config "attempt.$1.yaml" > "attempt.$1.out" 2>&1 &
}

declare -A names=()
stop_all() {
    for pid in "${!names[@]}"; do kill -- "-$pid" 2>/dev/null; done
}
trap 'stop_all; exit 2' INT TERM

write_attempt full "$full_budget"
start_attempt full
names[$!]=full
echo "equivalence: full attempt started, budget $full_budget s"

short=0
start_short() {
    short=$((short + 1))
    write_attempt "$short" "$short_budget" "$short_threads"
    start_attempt "$short"
    names[$!]=$short
}
start_short

while true; do
    wait -n -p done_pid
    status=$?
    name=${names[$done_pid]}
    unset "names[$done_pid]"
    echo "equivalence attempt $name: exit $status after $SECONDS s"
    grep -h 'Verdict:' "attempt.$name.out" | cut -c1-400
    if [ "$status" -ne 2 ] || [ "$name" = full ]; then
        stop_all
        wait 2>/dev/null
        exit "$status"
    fi
    start_short
done
