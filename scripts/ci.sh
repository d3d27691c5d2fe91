#!/bin/bash
# Runs every check of a landing and ends with a line of counts.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/ci

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -n 30 "build/ci/$name.log"
    fi
}

# MODELS AND BENCH
step model make model-test
step bench signoff run signoff/loddon_itr.toml --only lock,design,bench,coverage,mutants
step xcheck tb/run_xcheck.sh

# FLOW THROUGH GLOBAL PLACEMENT
step place make place
step early make early
step floorplan make check-floorplan

echo "$passed passed, $failed failed"
test "$failed" -eq 0
