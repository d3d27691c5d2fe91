#!/bin/bash
# Runs every check of a landing and ends with a line of counts.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results.txt
: >"$results"

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$results"
    else
        echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$results"
        tail -n 30 "build/ci/$name.log"
    fi
}

# FLOW THROUGH GLOBAL PLACEMENT
# The two configurations build in folders of their own, side by side, at
# eight threads each, while the benches run.
flow() {
    local variant=$1
    local suffix=$2
    step "place$suffix" make place VARIANT="$variant"
    step "early$suffix" make early VARIANT="$variant"
    step "floorplan$suffix" make check-floorplan VARIANT="$variant"
}
flow base "" >build/ci/flow.out 2>&1 &
base_flow=$!
flow 2lane _2lane >build/ci/flow_2lane.out 2>&1 &
derivative_flow=$!

# MODELS AND BENCH
step model make model-test
step bench signoff run signoff/loddon_itr.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_bench
step bench_2lane signoff run signoff/loddon_itr_2lane.toml --only lock,design,bench -j 2 --out build/signoff/ci_bench_2lane
step xcheck make xcheck
step xcheck_2lane make xcheck VARIANT=2lane
step scan_out make scan-out
step scan_out_2lane make scan-out VARIANT=2lane

wait $base_flow $derivative_flow
cat build/ci/flow.out build/ci/flow_2lane.out

passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $failed failed"
test "$failed" -eq 0 && test "$passed" -eq 13
