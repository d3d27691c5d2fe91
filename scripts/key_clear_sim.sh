#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
results=${FLOW_RESULTS:-$root/build/flow/results/asap7/loddon_itr/base}
netlist=${1:-${KEYS_NETLIST:-$results/6_final.v}}
logs=${FLOW_LOGS:-$root/build/flow/logs/asap7/loddon_itr/base}
chains=${2:-${KEYS_CHAINS:-$logs/3_3_place_gp.log}}
lanes=${KEYS_LANES:-}
work=${KEYS_WORK:-$root/build/checks/keys}
report=${KEYS_REPORT:-$root/build/checks/key_clear.rpt}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=${CHECK_LIB_DIR:-$flow_home/platforms/asap7/lib/NLDM}
export TMPDIR=${TMPDIR:-/tmp}

netlist=$(realpath -ms "$netlist")
chains=$(realpath -ms "$chains")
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

say "KEY MATERIAL AFTER KEY_CLEAR AND CORE RESET"
say "netlist      $(shown "$netlist")"
say "chain order  $(shown "$chains")"

# INPUTS
for file in "$netlist" "$chains"; do
    if [ ! -r "$file" ]; then
        say "FAIL  missing input $(shown "$file")"
        finish FAIL
    fi
done
if ! [[ $lanes =~ ^[1-9][0-9]*$ ]]; then
    say "FAIL  KEYS_LANES must give the design's lane count, not '$lanes'"
    finish FAIL
fi
for tool in yosys python3 verilator; do
    if ! command -v "$tool" >/dev/null; then
        say "FAIL  $tool is not installed"
        finish FAIL
    fi
done

# CHAIN ORDER
# The chains are traced through the netlist and held to the flop counts of
# the stitching log, exactly as in the shift simulation.
if ! python3 "$root/tests/scan/scan_chains.py" "$netlist" "$chains" "$work" >"$work/chains.log" 2>&1; then
    grep '^problem' "$work/chains.log" | head -n 20 | sed 's/^problem /FAIL  chains: /' | tee -a "$report"
    if ! grep -q '^problem' "$work/chains.log"; then
        say "FAIL  chains: $(tail -n 1 "$work/chains.log")"
    fi
    finish FAIL
fi
say "chains       $(grep -c '^chain' "$work/chains.log") traced, $(awk '/^chain/ {flops += $4; latches += $7} END {print flops " flops, " latches " lockup latches"}' "$work/chains.log")"

# JUDGED FLOPS
# Every flop's place on its chain and the inversions between its QN and
# scan_out give the unload step at which it appears and its level there.
# A register bit is taken as the inverse of its flop's QN, because synthesis
# puts the next state on D of SDFHx1, whose QN inverts it. The reference case
# confirms this on every held-copy flop.
if ! python3 - "$root/tests/scan" "$netlist" "$work" "$lanes" >"$work/map.log" 2>&1 <<'EOF'; then
import re
import sys

sys.path.insert(0, sys.argv[1])
from scan_chains import CHAINS, SCAN_FLOPS, Netlist, next_elements

MAX_LENGTH = 8192
GROUPS = [
    (1, "lane state", r"g_lane\[(\d+)\]\.u_lane\.state_q\[(\d+)\]", "*.g_lane[*].u_lane.state_q[*]"),
    (2, "held copy", r"g_lane\[(\d+)\]\.u_lane\.held_q\[(\d+)\]", "*.g_lane[*].u_lane.held_q[*]"),
    (3, "key register", r"()(?:u_hash\.key_q|u_job_ctrl\.hash_key)\[(\d+)\]", "*.u_hash.key_q[*], *.u_job_ctrl.hash_key[*]"),
]

netlist = Netlist(sys.argv[2])
work = sys.argv[3]
lanes = int(sys.argv[4])
ends = {netlist.net(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}


def group_of(name):
    for number, _, pattern, _ in GROUPS:
        match = re.search(pattern + r"(?:\$|$)", name)
        if match:
            return number, int(match.group(1) or 0), int(match.group(2))
    return 0, 0, 0


counts = {number: 0 for number, *_ in GROUPS}
lane_counts = {}
lines = []
for chain in range(CHAINS):
    net = netlist.net(f"scan_in[{chain}]")
    hops = []
    while True:
        found = next_elements(netlist, net, ends)
        if len(found) != 1 or len(hops) > MAX_LENGTH * 2:
            sys.exit(f"chain {chain}: no single path after {len(hops)} elements")
        kind, element, flips = found[0]
        hops.append((kind, element, flips))
        if kind == "end":
            break
        net = netlist.pins[element].get("QN" if kind == "flop" else "Q")

    # Inversions from each flop's QN to scan_out, last flop first
    after = 0
    unload = []
    for kind, element, flips in reversed(hops):
        if kind == "flop":
            unload.append((element, after))
            after += 1
        after += flips
    if len(unload) > MAX_LENGTH:
        sys.exit(f"chain {chain}: {len(unload)} flops, more than {MAX_LENGTH}")

    lines.append(f"@{chain * MAX_LENGTH:x}")
    for element, inversions in unload:
        group, lane, index = group_of(element)
        if group:
            counts[group] += 1
            if group != 3:
                lane_counts[group, lane] = lane_counts.get((group, lane), 0) + 1
        if lane > 3 or index > 4095:
            sys.exit(f"{element}: lane or bit index out of range")
        invert = (inversions + 1) % 2
        lines.append(f"{invert | index << 1 | lane << 13 | group << 16:x}")

with open(f"{work}/key_unload.mem", "w") as out:
    out.write("\n".join(lines) + "\n")

for number, name, _, shown in GROUPS:
    print(f"judged {counts[number]} {name} flops matching {shown}")

# 1600 state and 1600 held flops on each lane, none on others
problems = []
found_lanes = sorted({lane for _, lane in lane_counts} | set(range(lanes)))
for lane in found_lanes:
    print(f"lane {lane} {lane_counts.get((1, lane), 0)} lane state and {lane_counts.get((2, lane), 0)} held copy flops")
    for number, name, _, _ in GROUPS[:2]:
        count = lane_counts.get((number, lane), 0)
        if lane >= lanes:
            if count:
                problems.append(f"lane {lane}: {count} {name} flops, but KEYS_LANES gives {lanes} lanes")
        elif count != 1600:
            problems.append(f"lane {lane}: {count} {name} flops, not 1600")
if counts[3] == 0:
    problems.append("no key register flop matched")
for problem in problems:
    print("problem " + problem)
sys.exit(1 if problems else 0)
EOF
    grep '^problem' "$work/map.log" | sed 's/^problem /FAIL  judged flops: /' | tee -a "$report"
    if ! grep -q '^problem' "$work/map.log"; then
        say "FAIL  judged flops: $(tail -n 1 "$work/map.log")"
    fi
    finish FAIL
fi
grep '^judged' "$work/map.log" | sed 's/^judged /judged       /' | tee -a "$report"
grep '^lane ' "$work/map.log" | sed 's/^\(lane [0-9]*\) */\1       /' | tee -a "$report"

# CELL MODELS
# As in the shift simulation, cells come from their Liberty functions at TT
# and the project's own models stand in for the clock gate and the SRAMs.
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

models="$work/cells.v $work/physical.v $root/sim/ICGx1_ASAP7_75t_L.sv $root/sim/fakeram7_64x256.sv $root/sim/fakeram_256x64.sv"
bench="$root/tb/itr_tb_pkg.sv $root/tb/itr_tb_kmac_pkg.sv $root/tb/itr_tb_axi_memory.sv $root/tb/itr_tb_axil_driver.sv $root/tb/itr_tb_key_manager.sv $root/tests/scan/key_clear_tb.sv"

# BUILD AND RUN
start=$SECONDS
cd "$work" || finish FAIL
rm -rf obj
if ! verilator --binary --timing -j "${CHECK_THREADS:-4}" --top-module key_clear_tb -Mdir obj \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-PINMISSING \
    --timescale 1ns/1ps --x-assign unique --x-initial unique \
    $bench "$netlist" $models >build.log 2>&1; then
    say "FAIL  verilator build failed, see $(shown "$work/build.log")"
    finish FAIL
fi
timeout "${KEYS_TIMEOUT:-900}" ./obj/Vkey_clear_tb +verilator+rand+reset+2 +verilator+seed+11 >run.log 2>&1
status=$?
say "run          $((SECONDS - start)) s including the build, exit status $status"
grep '^KEYS ' run.log | sed 's/^KEYS /             /' | tee -a "$report"
if [ $status -ne 0 ] || ! grep -q '^KEYS PASS' run.log; then
    grep '^BENCH FAIL' run.log | head -n 10 | sed 's/^/FAIL  /' | tee -a "$report"
    say "FAIL  $(grep '^KEYS \(PASS\|FAIL\)$' run.log || echo "no result line, see $(shown "$work/run.log")")"
    finish FAIL
fi
finish PASS
