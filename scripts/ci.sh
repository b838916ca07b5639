#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
started=$SECONDS

# Each step writes its log and a line with its result and time.
step() {
    local name=$1
    shift
    local begin=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - begin)) s)" >"build/ci/$name.result"
        return 0
    fi
    {
        echo "FAIL $name ($((SECONDS - begin)) s), last lines of build/ci/$name.log"
        tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
    } >"build/ci/$name.result"
    return 1
}

# CHECKS ON THE PLACED DESIGN
# They run one after another, since each make call checks the stamps of
# synthesis and placement, which two calls side by side would both rewrite.
placed_checks() {
    step flow make place || return 1
    step equiv make equiv
    step early make early
    step floorplan-check make floorplan-check
}

# EVERY STEP SIDE BY SIDE
# The function checks take longest, so they start first. The unit tests,
# the lane runs and the 130 MHz grade's bench share the cores with placement
# and the proofs.
rm -f build/ci/*.result
step function make function &
placed_checks &
{
    step unit make unit
    step lanes make -j 4 lanes
    step function-130 make function GRADE=130 FUNCTION_CHECKS=lock,design,bench FUNCTION_JOBS=4
} &
wait

steps="unit lanes function function-130 flow equiv early floorplan-check"
passed=0
failed=0
for name in $steps; do
    if [ -f "build/ci/$name.result" ] && head -n 1 "build/ci/$name.result" | grep -q '^PASS'; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    cat "build/ci/$name.result" 2>/dev/null || echo "FAIL $name (not run)"
done

echo "$passed passed, $failed failed in $(((SECONDS - started + 30) / 60)) min"
[ "$failed" -eq 0 ]
