#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    if "$@" >"build/ci/$name.log" 2>&1; then
        echo "PASS $name"
        return 0
    fi
    echo "FAIL $name (last lines of build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
    return 1
}

# UNIT TESTS
if step unit make unit; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

# CHIP BENCH AT ONE AND THREE LANES
if step lanes make -j 4 lanes; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

# FUNCTION AND FLOW IN PARALLEL
step function make function &
function_job=$!
step flow make place &
flow_job=$!

if wait $flow_job; then
    passed=$((passed + 1))

    # CHECKS ON THE PLACED DESIGN
    for target in equiv early floorplan-check; do
        if step "$target" make "$target"; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
    done
else
    failed=$((failed + 4))
fi

if wait $function_job; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
