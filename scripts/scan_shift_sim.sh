#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
results=${FLOW_RESULTS:-$root/build/flow/results/asap7/loddon_itr/base}
netlist=${1:-${SCAN_NETLIST:-$results/6_final.v}}
logs=${FLOW_LOGS:-$root/build/flow/logs/asap7/loddon_itr/base}
chains=${2:-${SCAN_CHAINS:-$logs/3_3_place_gp.log}}
work=${SCAN_WORK:-$root/build/checks/scan}
report=${SCAN_REPORT:-$root/build/checks/scan_shift.rpt}
simulator=${SCAN_SIMULATOR:-verilator}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=${CHECK_LIB_DIR:-$flow_home/platforms/asap7/lib/NLDM}
export TMPDIR=${TMPDIR:-/tmp}

netlist=$(realpath -ms "$netlist")
if [ "$chains" != trace ]; then
    chains=$(realpath -ms "$chains")
fi
work=$(realpath -ms "$work")
report=$(realpath -ms "$report")

mkdir -p "$work" "$(dirname "$report")"
: >"$report"

say() {
    echo "$*" | tee -a "$report"
}

# Paths from the checkout root
shown() {
    case $1 in
        "$root"/*) echo "${1#"$root"/}" ;;
        *) echo "$1" ;;
    esac
}

finish() {
    say "result $1"
    [ "$1" = PASS ]
    exit $?
}

say "SCAN SHIFT SIMULATION"
say "netlist      $(shown "$netlist")"
say "chain order  $(shown "$chains")"
say "simulator    $simulator"

# INPUTS
for file in "$netlist" "$chains"; do
    if [ "$file" != trace ] && [ ! -r "$file" ]; then
        say "FAIL  missing input $(shown "$file")"
        finish FAIL
    fi
done
case $simulator in
    verilator | iverilog) ;;
    *)
        say "FAIL  unknown simulator $simulator"
        finish FAIL
        ;;
esac
for tool in yosys python3 "$simulator"; do
    if ! command -v "$tool" >/dev/null; then
        say "FAIL  $tool is not installed"
        finish FAIL
    fi
done

# CHAIN ORDER
# The testbench expects the chain lengths and inversions that the stitching
# step made, and the netlist's own chains must match them. The step's log
# gives each chain's flop count ("scan: chain N has M flops"). An order file
# ("chain N" lines, each followed by its flops and latches from scan_in to
# scan_out) is held against the netlist element by element.
if ! python3 "$root/tests/scan/scan_chains.py" "$netlist" "$chains" "$work" >"$work/chains.log" 2>&1; then
    grep '^problem' "$work/chains.log" | head -n 20 | sed 's/^problem /FAIL  chains: /' | tee -a "$report"
    if ! grep -q '^problem' "$work/chains.log"; then
        say "FAIL  chains: $(tail -n 1 "$work/chains.log")"
    fi
    finish FAIL
fi
grep '^chain' "$work/chains.log" | sed 's/^/             /' >>"$report"
grep '^order' "$work/chains.log" | sed 's/^/note         /' | tee -a "$report"
say "chains       $(grep -c '^chain' "$work/chains.log") traced, $(awk '/^chain/ {flops += $4; latches += $7} END {print flops " flops, " latches " lockup latches"}' "$work/chains.log")"

# CELL MODELS
# The cells are modelled from their Liberty functions at TT. Yosys leaves
# out the clock gate, whose statetable it cannot read, so the project's own
# model stands in for it.
flavors=$(grep -o '_ASAP7_75t_\(SL\|L\|R\)\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//; s/^SL$/SLVT/; s/^L$/LVT/; s/^R$/RVT/' | tr '\n' ' ')
libs=""
for flavor in $flavors; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        file=$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavor}_TT_nldm_{211120,220122,220123}.lib* 2>/dev/null)
        if [ "$(echo "$file" | wc -w)" != 1 ]; then
            say "FAIL  no single $group $flavor Liberty file at TT in $lib_dir"
            finish FAIL
        fi
        libs="$libs read_liberty -ignore_miss_func $file;"
    done
done
if ! yosys -q -l "$work/cells.log" -p "$libs delete ICG*_ASAP7_75t_*; write_verilog -noattr $work/cells.v" >/dev/null 2>&1; then
    say "FAIL  cell models: yosys failed, see $(shown "$work/cells.log")"
    finish FAIL
fi

# Physical-only cells (taps, fill, decap) get empty models. Any other master
# without a model fails the run.
defined=$(cat "$work/cells.v" "$root"/sim/*.sv | sed -n 's/^ *module \+\([A-Za-z0-9_]\+\).*/\1/p' | sort -u)
: >"$work/physical.v"
for master in $(sed -n 's/^ *\([A-Za-z0-9_]\+\) \+\\\?[^ ]\+ *(.*/\1/p' "$netlist" | sort -u); do
    case $master in
        module | input | output | inout | wire | assign) continue ;;
    esac
    if echo "$defined" | grep -qx "$master"; then
        continue
    fi
    case $master in
        TAPCELL* | FILLER* | DECAP*)
            echo "module $master (); endmodule" >>"$work/physical.v"
            ;;
        *)
            say "FAIL  no simulation model for $master"
            finish FAIL
            ;;
    esac
done
say "cell models  Liberty functions of ${flavors% } cells, clock gate and SRAMs from sim/"

models="$work/cells.v $work/physical.v $root/sim/ICGx1_ASAP7_75t_L.sv $root/sim/fakeram7_64x256.sv $root/sim/fakeram_256x64.sv"
bench=$root/tests/scan/scan_shift_tb.sv

# BUILD AND RUN
start=$SECONDS
cd "$work" || finish FAIL
if [ "$simulator" = verilator ]; then
    rm -rf obj
    if ! verilator --binary --timing -j 4 --top-module scan_shift_tb -Mdir obj \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING \
        --x-assign unique --x-initial unique \
        "$bench" "$netlist" $models >build.log 2>&1; then
        say "FAIL  verilator build failed, see $(shown "$work/build.log")"
        finish FAIL
    fi
    run=(./obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+7)
else
    if ! iverilog -g2012 -s scan_shift_tb -o scan_shift.vvp "$bench" "$netlist" $models >build.log 2>&1; then
        say "FAIL  iverilog build failed, see $(shown "$work/build.log")"
        finish FAIL
    fi
    run=(vvp -n scan_shift.vvp)
fi
timeout "${SCAN_TIMEOUT:-3600}" "${run[@]}" >run.log 2>&1
status=$?
say "run          $((SECONDS - start)) s including the build, exit status $status"
grep '^SCAN chain' run.log | sed 's/^SCAN /             /' >>"$report"
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' run.log; then
    grep '^SCAN chain' run.log | awk '$11 != 0' | sed 's/^SCAN /FAIL  /' | tee -a "$report"
    say "FAIL  shift simulation: $(grep '^SCAN \(PASS\|FAIL\)' run.log || echo "no result line, see $(shown "$work/run.log")")"
    finish FAIL
fi
say "shift        $(grep '^SCAN PASS' run.log | sed 's/^SCAN PASS //'), every chain as expected"
finish PASS
