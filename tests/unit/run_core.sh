#!/usr/bin/env bash
# Builds and runs the core testbench with Verilator for the given lane counts
# (default 1 2 3) and checks each log against the reference model.
set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${root}/build/rtl_core/unit"
jobs="${JOBS:-4}"
mkdir -p "${build}"

lanes=("$@")
if [ ${#lanes[@]} -eq 0 ]; then
  lanes=(1 2 3)
fi

for tool in verilator python3; do
  if ! command -v "${tool}" > /dev/null; then
    echo "FAIL: ${tool} not found"
    exit 1
  fi
done

sources=(
  "${root}"/rtl/*.sv
  "${root}/sim/fakeram7_64x256.sv"
  "${root}/sim/fakeram_256x64.sv"
  "${root}/sim/ICGx1_ASAP7_75t_L.sv"
  "${root}/tests/unit/core_tb.sv"
)

status=0
for count in "${lanes[@]}"; do
  name="core_tb_l${count}"
  log="${build}/${name}.log"
  trace="${build}/${name}.trace"
  if ! verilator --binary --timing -j "${jobs}" -Wno-fatal -Wno-lint -Wno-style --assert \
      --top-module core_tb -GLANES="${count}" -Mdir "${build}/${name}" \
      "${sources[@]}" > "${log}" 2>&1; then
    echo "FAIL ${name}: build error, see ${log}"
    status=1
    continue
  fi
  if ! timeout 1200 "${build}/${name}/Vcore_tb" +log="${trace}" >> "${log}" 2>&1; then
    echo "FAIL ${name}: simulation exited with an error, see ${log}"
    status=1
    continue
  fi
  grep "THROUGHPUT\|guard checks" "${log}"
  if ! grep -q "^PASS core_tb" "${log}" || grep -q "%Error\|FAIL" "${log}"; then
    echo "FAIL ${name}, see ${log}"
    grep -m 10 "%Error\|FAIL" "${log}"
    status=1
    continue
  fi
  if ! python3 "${root}/tests/unit/core_check.py" "${trace}" > "${build}/${name}.check" 2>&1; then
    echo "FAIL ${name}: reference model mismatch, see ${build}/${name}.check"
    grep -m 10 "FAIL\|Error" "${build}/${name}.check"
    status=1
    continue
  fi
  echo "PASS ${name}"
done
exit ${status}
