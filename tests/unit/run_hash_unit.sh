#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_lanes}
jobs=${JOBS:-4}
mkdir -p "$build/vectors"

# VECTORS
python3 - "$root/model" "$build/vectors" <<'PYTHON'
import os
import random
import sys

sys.path.insert(0, sys.argv[1])
import kmac
from Crypto.Hash import KMAC128

out = sys.argv[2]
rng = random.Random(0x10DD0)
message_count = 24


def node_message(index):
    level = rng.choice([0, 0, 0, 1, 2, 7])
    address = (0x20_0000_0000 + 64 * 97 * index) & ((1 << 40) - 1)
    line = bytes(rng.getrandbits(8) for _ in range(64))
    return address.to_bytes(8, "little") + bytes([level]) + line


keys = [bytes(rng.getrandbits(8) for _ in range(kmac.KEY_BYTES)) for _ in range(2)]
messages = [node_message(i) for i in range(message_count)]
messages[0] = bytes(kmac.MESSAGE_BYTES)
messages[1] = bytes([0xFF]) * kmac.MESSAGE_BYTES

held = [kmac.held_state(key) for key in keys]
digests = []
for key, state in zip(keys, held):
    for message in messages:
        digest = kmac.node_digest(state, kmac.message_block(message))
        library = KMAC128.new(key=key, mac_len=8).update(message).digest()
        if kmac.digest_to_bytes(digest) != library:
            sys.exit("reference model and pycryptodome disagree")
        digests.append(digest)


def write(name, values, bits):
    with open(os.path.join(out, name), "w") as handle:
        for value in values:
            handle.write(f"{value:0{bits // 4}x}\n")


write("keys.hex", [int.from_bytes(key, "little") for key in keys], 256)
write("held.hex", held, 1600)
write("messages.hex", [int.from_bytes(message, "little") for message in messages], 584)
write("digests.hex", digests, 64)
PYTHON

# BUILD AND RUN
status=0
for lanes in 1 2 3; do
  obj="$build/obj_lanes$lanes"
  log="$build/run_lanes$lanes.log"
  verilator --binary --timing --assert --timescale 1ns/1ps -j "$jobs" \
    --top-module hash_unit_tb -GLANES="$lanes" -GVECTORS="\"$build/vectors\"" \
    -Mdir "$obj" -o hash_unit_tb \
    "$root/rtl/itr_keccak_round.sv" \
    "$root/rtl/itr_clock_gate.sv" \
    "$root/rtl/itr_hash_lane.sv" \
    "$root/rtl/itr_hash_unit.sv" \
    "$root/sim/ICGx1_ASAP7_75t_L.sv" \
    "$root/tests/unit/hash_unit_tb.sv" > "$build/build_lanes$lanes.log" 2>&1 \
    || { echo "FAIL LANES=$lanes: build failed, see $build/build_lanes$lanes.log"; status=1; continue; }
  if "$obj/hash_unit_tb" > "$log" 2>&1 && grep -q "^PASS" "$log" && ! grep -q "ERROR\|FAIL\|%Error" "$log"; then
    grep "^PASS" "$log"
  else
    echo "FAIL LANES=$lanes, see $log"
    grep -m 10 "ERROR\|FAIL\|%Error" "$log" || true
    status=1
  fi
done
exit $status
