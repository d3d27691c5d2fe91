"""Checks the core testbench log against the reference model: every parent
line written, every zeroed leaf, the root and the node count of each job."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import kmac  # noqa: E402

MASK64 = (1 << 64) - 1


def pattern(line_index):
    value = 0
    for word in range(8):
        w = ((line_index * 0x9E3779B97F4A7C15) ^ (word * 0xC2B2AE3D27D4EB4F) ^ 0x0123456789ABCDEF) & MASK64
        value |= w << (64 * word)
    return value


def line_bytes(value):
    return value.to_bytes(64, "little")


def node_digest(held, address, level, line):
    message = address.to_bytes(8, "little") + bytes([level]) + line
    return kmac.node_digest(held, kmac.message_block(message))


def expected_tree(held, height, base, level_base, leaf_line):
    writes = {}
    digests = [node_digest(held, base + 64 * j, 0, line_bytes(leaf_line(base + 64 * j)))
               for j in range(8 ** height)]
    nodes = len(digests)
    for level in range(1, height + 1):
        parents = []
        for j in range(len(digests) // 8):
            line = b"".join(kmac.digest_to_bytes(d) for d in digests[8 * j:8 * j + 8])
            address = level_base[level - 1] + 64 * j
            writes[address] = int.from_bytes(line, "little")
            parents.append(node_digest(held, address, level, line))
        digests = parents
        nodes += len(digests)
    return digests[0], nodes, writes


def main(path):
    memory = {}
    held = None
    failures = 0
    checked = 0
    job = None
    job_writes = {}
    for raw in Path(path).read_text().splitlines():
        fields = raw.split()
        if not fields:
            continue
        if fields[0] == "KEY":
            held = kmac.held_state(kmac.key_from_shares(int(fields[1], 16), int(fields[2], 16)))
        elif fields[0] == "JOB":
            values = dict(f.split("=", 1) for f in fields[2:])
            level_word = int(values["LB"], 16)
            job = {
                "name": fields[1],
                "height": int(values["H"]),
                "base": int(values["BASE"], 16),
                "zero": values["ZERO"] == "1",
                "level_base": [(level_word >> (40 * k)) & ((1 << 40) - 1) for k in range(8)],
                "memory": dict(memory),
                "held": held,
            }
            job_writes = {}
        elif fields[0] == "W":
            address = int(fields[1], 16)
            data = int(fields[2], 16)
            memory[address >> 6] = data
            job_writes.setdefault(address, []).append(data)
        elif fields[0] == "RESULT":
            values = dict(f.split("=", 1) for f in fields[2:])
            if values["DONE"] != "1":
                print(f"job {fields[1]}: ERROR={values['ERROR']} CODE={values['CODE']}, not compared")
                continue
            snapshot = job["memory"]
            if job["zero"]:
                def leaf_line(address):
                    return 0
            else:
                def leaf_line(address, snapshot=snapshot):
                    return snapshot.get(address >> 6, pattern(address >> 6))
            root, nodes, writes = expected_tree(job["held"], job["height"], job["base"],
                                                job["level_base"], leaf_line)
            if job["zero"]:
                for j in range(8 ** job["height"]):
                    writes[job["base"] + 64 * j] = 0
            errors = []
            if int(values["ROOT"], 16) != root:
                errors.append(f"root {values['ROOT']} expected {root:016x}")
            if int(values["NODES"]) != nodes:
                errors.append(f"node count {values['NODES']} expected {nodes}")
            for address, data in writes.items():
                seen = job_writes.get(address)
                if seen is None:
                    errors.append(f"no write at {address:010x}")
                elif len(seen) != 1 or seen[0] != data:
                    errors.append(f"write at {address:010x} wrong ({len(seen)} writes)")
            for address in job_writes:
                if address not in writes:
                    errors.append(f"unexpected write at {address:010x}")
            checked += 1
            if errors:
                failures += 1
                print(f"job {job['name']}: FAIL")
                for line in errors[:10]:
                    print("   ", line)
            else:
                print(f"job {job['name']}: root {root:016x}, {nodes} nodes, {len(writes)} writes match")
    print(f"{checked - failures} passed, {failures} failed")
    return 1 if failures or checked == 0 else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
