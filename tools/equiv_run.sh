#!/bin/bash
# Short attempts come first, then one at the job's own budget. Only exit 0
# passes, and a difference or a refusal ends the run at once.
set -u
job=$1
short_budget=${EQUIV_SHORT_S:-240}
short_attempts=${EQUIV_SHORT_ATTEMPTS:-4}
full_budget=$(sed -n 's/^budget_wall_s: //p' "$job")

for attempt in $(seq 1 $((short_attempts + 1))); do
    budget=$short_budget
    [ "$attempt" -gt "$short_attempts" ] && budget=$full_budget
    sed -e "s/^budget_wall_s: .*/budget_wall_s: $budget/" \
        -e "s/^report_json: .*/report_json: report.$attempt.json/" \
        -e "s/^log_file: .*/log_file: equiv.$attempt.log/" "$job" > "attempt.$attempt.yaml"
    eqcheck --config "attempt.$attempt.yaml"
    status=$?
    echo "equivalence attempt $attempt, budget $budget s: exit $status"
    [ "$status" -eq 2 ] || exit "$status"
done
exit 2
