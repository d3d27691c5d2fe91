#!/usr/bin/env bash
# Builds and runs the configuration-side unit testbenches with Verilator.
set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${root}/build/rtl_cfg/unit"
jobs="${JOBS:-4}"
mkdir -p "${build}"

rtl=(
  "${root}/rtl/itr_reset_sync.sv"
  "${root}/rtl/itr_axi_master.sv"
  "${root}/rtl/itr_cmd_receiver.sv"
  "${root}/rtl/itr_regs.sv"
  "${root}/rtl/itr_fence_tracker.sv"
)

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(cfg_axi_master_tb cfg_regs_tb cfg_fence_tb)
fi

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi

status=0
for bench in "${benches[@]}"; do
  log="${build}/${bench}.log"
  if ! verilator --binary --timing -j "${jobs}" -Wno-fatal -Wno-lint -Wno-style \
      --assert --output-split-cfuncs 0 --top-module "${bench}" -Mdir "${build}/${bench}" \
      "${rtl[@]}" "${root}/tests/unit/${bench}.sv" > "${log}" 2>&1; then
    echo "FAIL ${bench}: build error, see ${log}"
    status=1
    continue
  fi
  if ! timeout 600 "${build}/${bench}/V${bench}" >> "${log}" 2>&1; then
    echo "FAIL ${bench}: simulation exited with an error, see ${log}"
    status=1
    continue
  fi
  if grep -q "^PASS ${bench}" "${log}" && ! grep -q "ERROR\|%Error\|FAIL" "${log}"; then
    echo "PASS ${bench}"
  else
    echo "FAIL ${bench}, see ${log}"
    grep -m 10 "ERROR\|%Error\|FAIL" "${log}"
    status=1
  fi
done
exit ${status}
