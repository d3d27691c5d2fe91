#!/usr/bin/env bash
# Four-state check with Icarus that the RTL of loddon_itr drives scan_out low
# (tests/scan/scan_out_rtl_tb.sv), at the lane count in LANES.
#
#   run_scan_out_rtl.sh            the RTL in rtl/
#   run_scan_out_rtl.sh --bad      a copy of rtl/ without the line that drives
#                                  scan_out; the check must fail on it, and
#                                  this run passes only if it does
set -u

lanes=${LANES:-1}
case "$lanes" in
  1 | 2) ;;
  *)
    echo "SCAN_OUT FAIL: LANES must be 1 or 2, not $lanes"
    exit 1
    ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
elif [ $# -gt 0 ]; then
  echo "SCAN_OUT FAIL: unknown argument $1"
  exit 1
fi

if ! command -v iverilog >/dev/null || ! command -v vvp >/dev/null; then
  echo "SCAN_OUT FAIL: iverilog or vvp not found"
  exit 1
fi

build=$root/build/tb/scan_out_lanes$lanes$( [ $bad = 1 ] && echo _bad )
rm -rf "$build"
mkdir -p "$build"
rtl_dir=$root/rtl
if [ $bad = 1 ]; then
  # The bad input: the top without its one assignment of scan_out.
  rtl_dir=$build/rtl
  cp -r "$root/rtl" "$rtl_dir"
  line="assign scan_out = 16'd0;"
  if [ "$(grep -cF "$line" "$rtl_dir/loddon_itr.sv")" -ne 1 ]; then
    echo "SCAN_OUT FAIL: the bad input cannot be made: rtl/loddon_itr.sv does not hold \"$line\" exactly once"
    exit 1
  fi
  grep -vF "$line" "$root/rtl/loddon_itr.sv" >"$rtl_dir/loddon_itr.sv"
fi

if ! iverilog -g2012 -gsupported-assertions -DITR_LANES="$lanes" -o "$build/scan_out.vvp" -s scan_out_rtl_tb \
    "$root/tests/scan/scan_out_rtl_tb.sv" "$rtl_dir"/*.sv "$root"/sim/*.sv >"$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "SCAN_OUT FAIL: Icarus could not compile the design at LANES = $lanes"
  exit 1
fi

vvp -n "$build/scan_out.vvp" >"$build/scan_out.log" 2>&1
status=$?
if [ $bad = 1 ]; then
  sed 's/^/bad input: /' "$build/scan_out.log" | head -n 8
  # It must end with the check's own verdict: a failure, found in the run.
  if [ $status -eq 0 ] && grep -q "^SCAN_OUT FAIL: [0-9]* failures" "$build/scan_out.log" \
      && ! grep -q "^scan_out check done" "$build/scan_out.log"; then
    echo "SCAN_OUT PASS on the bad input at LANES = $lanes: the check failed without the assignment of scan_out, as it must"
    exit 0
  fi
  echo "SCAN_OUT FAIL: the check did not fail on the bad input at LANES = $lanes"
  exit 1
fi

cat "$build/scan_out.log"
if [ $status -ne 0 ] || ! grep -q "^scan_out check done" "$build/scan_out.log" \
    || grep -q "SCAN_OUT FAIL" "$build/scan_out.log"; then
  echo "SCAN_OUT FAIL at LANES = $lanes"
  exit 1
fi
echo "SCAN_OUT PASS at LANES = $lanes"
