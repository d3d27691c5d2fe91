#!/bin/bash
# Runs every check of a landing and ends with a line of counts.
set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci
results=build/ci/results.txt
: >"$results"

# LISTED MISSES
# A step listed here is known to fail, for the reason given. It still runs
# and prints its log's tail; it counts as a miss, not a failure, and CI
# fails if it passes, so that its entry goes with its cause.
#
# The early sign-off run judges the lock group, and takes neither --only nor
# a pending row for the lock ("the lock can't be left open"). tb/ differs
# from the locked bench by the two-lane watchdog (7f224f9) and the four-state
# check at the configuration's lane count (e1934f7), which wait for the
# locked bench's renewal; until then the early run fails in a checkout beside
# the lock, on tb/loddon_itr_tb.sv, tb/run_xcheck.sh and tb/xcheck_tb.sv. Its
# other groups (placement, exceptions, constrained, sdc) print their verdicts
# in the log but do not decide the step meanwhile.
declare -A misses=(
    [early]="lock group: tb/ awaits the renewal of the locked bench from 7f224f9 and e1934f7"
    [early_2lane]="lock group: tb/ awaits the renewal of the locked bench from 7f224f9 and e1934f7"
)

step() {
    local name=$1
    shift
    local start=$SECONDS
    local miss=${misses[$name]:-}
    if "$@" >"build/ci/$name.log" 2>&1; then
        if [ -n "$miss" ]; then
            echo "FAIL $name ($((SECONDS - start)) s): passes but is listed as a miss; remove its entry" | tee -a "$results"
        else
            echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$results"
        fi
    else
        if [ -n "$miss" ]; then
            echo "MISS $name ($((SECONDS - start)) s): listed, $miss" | tee -a "$results"
        else
            echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$results"
        fi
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
step bench signoff run signoff/loddon_itr.toml --only design,bench,coverage,mutants -j 6 --out build/signoff/ci_bench
step bench_2lane signoff run signoff/loddon_itr_2lane.toml --only design,bench -j 2 --out build/signoff/ci_bench_2lane
step xcheck make xcheck
step xcheck_2lane make xcheck VARIANT=2lane

wait $base_flow $derivative_flow
cat build/ci/flow.out build/ci/flow_2lane.out

passed=$(grep -c '^PASS' "$results")
missed=$(grep -c '^MISS' "$results")
failed=$(grep -c '^FAIL' "$results")
echo "$passed passed, $missed listed misses, $failed failed"
test "$failed" -eq 0 && test "$((passed + missed))" -eq 11
