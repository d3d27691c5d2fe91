#!/bin/bash
# Feeds the CI driver's counting (scripts/ci.sh) with stand-in steps, in
# copies of the driver whose steps are replaced, and expects it to pass only
# where every step passes. A failing step of any kind, the early sign-off runs
# included, and a missing step must each fail it.
set -u
work=${1:?usage: ci_driver_test.sh WORK_DIR}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$(dirname "$0")"
driver=$PWD/ci.sh
status=0
run_case() {
    local name=$1 expect=$2 body=$3
    mkdir -p "$work/$name"
    python3 - "$driver" "$work/$name/ci.sh" "$body" <<'PY'
import sys
driver, out, body = sys.argv[1:]
text = open(driver).read()
start = text.index("# FLOW THROUGH GLOBAL PLACEMENT")
end = text.index("passed=$(grep")
text = text[:start] + body + "\n" + text[end:]
text = text.replace('cd "$(dirname "$0")/.."', 'cd "$(dirname "$0")"')
open(out, "w").write(text)
PY
    bash "$work/$name/ci.sh" >"$work/$name/out.txt" 2>&1
    local rc=$?
    if { [ "$expect" = pass ] && [ $rc -eq 0 ]; } || { [ "$expect" = fail ] && [ $rc -ne 0 ]; }; then
        echo "ci_driver_test: $name: exit $rc, as it must ($(tail -n 1 "$work/$name/out.txt"))"
    else
        echo "ci_driver_test: $name: exit $rc, expected $expect"
        status=1
    fi
}
others='step model true; for i in 1 2 3 4 5 6 7; do step other_$i true; done'
run_case all_pass pass "$others; step bench true; step early true; step early_2lane true"
run_case early_fails fail "$others; step bench true; step early false; step early_2lane true"
run_case early_2lane_fails fail "$others; step bench true; step early true; step early_2lane false"
run_case bench_fails fail "$others; step bench false; step early true; step early_2lane true"
run_case step_missing fail "$others; step early true; step early_2lane true"
exit $status
