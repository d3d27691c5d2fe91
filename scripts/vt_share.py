import argparse
import os
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.environ.get("FLOW_RESULTS", os.path.join(ROOT, "build/flow/results/asap7/loddon_itr/base"))

FLAVORS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT", "_SRAM": "SRAM"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SEQUENTIAL = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL", "ICG")
CLOCK_THROUGH = ("BUF", "INV", "CKINV", "HB", "ICG")


def shown(path):
    """A path inside the checkout, from its root."""
    full = os.path.abspath(path)
    return os.path.relpath(full, ROOT) if full.startswith(ROOT + os.sep) else path


def arguments():
    parser = argparse.ArgumentParser(description="threshold-voltage share")
    parser.add_argument("database", nargs="?", default=os.environ.get("CHECK_ODB", os.path.join(RESULTS, "6_final.odb")))
    parser.add_argument("--report", default=os.environ.get("VT_REPORT", os.path.join(ROOT, "build/checks/vt_share.rpt")))
    parser.add_argument("--slvt-max-pct", type=float, default=float(os.environ.get("VT_SLVT_MAX_PCT", "35")))
    parser.add_argument("--clocks", default=os.environ.get("VT_CLOCK_PORTS", "core_clk cfg_clk"))
    parser.add_argument("--plant-slvt-flop", action="store_true",
                        help="swap one flop to its SLVT twin in memory before counting")
    return parser.parse_args(sys.argv[1:])


def flavor(name):
    for suffix, label in FLAVORS.items():
        if name.endswith("_ASAP7_75t" + suffix):
            return label
    return None


def clock_cells(block, ports):
    """Cells that the clock ports reach through buffers, inverters and clock gates."""
    found = {}
    others = {}
    missing = []
    nets = []
    for port in ports:
        term = block.findBTerm(port)
        if term is None or term.getNet() is None:
            missing.append(port)
        else:
            nets.append(term.getNet())
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for term in net.getITerms():
            if term.getIoType() != "INPUT":
                continue
            instance = term.getInst()
            master = instance.getMaster()
            name = master.getName()
            if master.isBlock():
                continue
            if name.startswith(CLOCK_THROUGH):
                if name.startswith("ICG") and term.getMTerm().getName() != "CLK":
                    continue
                found[instance.getName()] = name
                for output in instance.getITerms():
                    if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                        nets.append(output.getNet())
            elif not name.startswith(SEQUENTIAL):
                others[instance.getName()] = name
    return found, others, missing


def main():
    args = arguments()
    lines = []
    failures = []

    def say(text):
        lines.append(text)
        print(text)

    def fail(text):
        failures.append(text)
        say("FAIL  " + text)

    def finish():
        say(f"result FAIL ({len(failures)} failed)" if failures else "result PASS")
        os.makedirs(os.path.dirname(args.report), exist_ok=True)
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
        sys.exit(1 if failures else 0)

    os.makedirs(os.path.dirname(args.report), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("result FAIL (the check did not finish)\n")
    say("THRESHOLD VOLTAGE SHARE")
    say(f"database     {shown(args.database)}")
    if not os.path.isfile(args.database):
        fail(f"missing input {shown(args.database)}")
        finish()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail("the database holds no block")
        finish()

    if args.plant_slvt_flop:
        for instance in block.getInsts():
            name = instance.getMaster().getName()
            twin = db.findMaster(name[:-len("_L")] + "_SL") if name.endswith("_L") else None
            if name.startswith(("DFF", "SDF")) and twin is not None:
                instance.swapMaster(twin)
                say(f"planted      {instance.getName()} swapped from {name} to {twin.getName()}, in memory only")
                break

    # COUNTS
    # Physical-only cells (fill, decap, taps) and macros are not counted, so
    # the share is of the cells that carry logic or clock.
    counts = {}
    physical = 0
    macros = 0
    unknown = []
    flops = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        name = master.getName()
        if master.isBlock():
            macros += 1
            continue
        if name.startswith(PHYSICAL):
            physical += 1
            continue
        label = flavor(name)
        if label is None:
            unknown.append(f"{instance.getName()} ({name})")
            continue
        counts[label] = counts.get(label, 0) + 1
        if name.startswith(SEQUENTIAL):
            flops[instance.getName()] = name

    total = sum(counts.values())
    say(f"cells        {total} ({', '.join(f'{label} {counts[label]}' for label in sorted(counts))}), "
        f"not counted: {physical} fill, decap and tap cells, {macros} macros")
    for entry in unknown[:20]:
        fail(f"no threshold voltage in the master name of {entry}")
    if total == 0:
        fail("no standard cells to count")
        finish()

    # SLVT SHARE
    slvt = counts.get("SLVT", 0)
    share = 100.0 * slvt / total
    say(f"SLVT         {slvt} of {total} cells, {share:.2f}% (limit {args.slvt_max_pct:g}%)")
    if share > args.slvt_max_pct:
        fail(f"SLVT share {share:.2f}% above {args.slvt_max_pct:g}%")

    # FLOPS, LATCHES AND CLOCK GATES
    wrong = sorted((instance, name) for instance, name in flops.items() if flavor(name) != "LVT")
    say(f"sequential   {len(flops)} flops, latches and clock gates, {len(wrong)} not LVT")
    for instance, name in wrong[:50]:
        fail(f"sequential cell {instance} is {name}")

    # CLOCK TREE
    ports = args.clocks.split()
    tree, others, missing = clock_cells(block, ports)
    for port in missing:
        fail(f"clock port {port} is missing or unconnected")
    wrong = sorted((instance, name) for instance, name in tree.items() if flavor(name) != "LVT")
    say(f"clock tree   {len(tree)} buffers, inverters and gates on {', '.join(ports)}, {len(wrong)} not LVT")
    for instance, name in wrong[:50]:
        fail(f"clock cell {instance} is {name}")
    for instance, name in sorted(others.items())[:20]:
        fail(f"clock reaches {instance} ({name}), which is neither a buffer, a gate nor a register")

    finish()


if __name__ == "__main__":
    main()
