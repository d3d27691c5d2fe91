import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
SCAN_FLOPS = ("SDFH", "SDFL")
LATCHES = ("DLL", "DHL")


def plain(name):
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        text = open(path).read()
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
        for master, instance, body in statement.findall(text):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            instance = plain(instance)
            self.masters[instance] = master
            self.pins[instance] = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
                net = plain(net)
                if net:
                    self.pins[instance][pin] = net
                    self.loads[net].append((instance, pin))
        for left, right in re.findall(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", text, re.M):
            self.aliases[plain(left)] = plain(right)

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


def next_elements(netlist, net, ends):
    """Chain elements (or ends) that net reaches through buffers and inverters."""
    frontier = [(net, 0)]
    seen = set()
    found = []
    while frontier:
        current, flips = frontier.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        if current in ends:
            found.append(("end", ends[current], flips))
        for instance, pin in netlist.loads.get(current, []):
            master = netlist.masters[instance]
            if master.startswith(SCAN_FLOPS) and pin == "SI":
                found.append(("flop", instance, flips))
            elif master.startswith(LATCHES) and pin == "D":
                found.append(("latch", instance, flips))
            elif master.startswith(("BUF", "HB")) and pin == "A":
                frontier.append((netlist.pins[instance].get("Y"), flips))
            elif master.startswith("INV") and pin == "A":
                frontier.append((netlist.pins[instance].get("Y"), flips + 1))
    return found


# Each chain runs from its scan_in port through buffers, inverters, lockup
# latches and scan flops (SI in, QN out) to its scan_out port. Every SDFH
# inverts, and a lockup latch adds neither a cycle nor an inversion.
def trace(netlist, problems):
    ends = {netlist.net(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}
    chains = {}
    for chain in range(CHAINS):
        net = netlist.net(f"scan_in[{chain}]")
        elements = []
        inversions = 0
        while True:
            found = next_elements(netlist, net, ends)
            if len(found) != 1:
                where = "ends nowhere" if not found else "forks to " + ", ".join(str(item[1]) for item in found[:4])
                problems.append(f"chain {chain}: after {len(elements)} elements the chain {where}")
                break
            kind, element, flips = found[0]
            inversions += flips
            if kind == "end":
                if element != chain:
                    problems.append(f"chain {chain} ends at scan_out[{element}]")
                break
            elements.append(element)
            if kind == "flop":
                inversions += 1
                net = netlist.pins[element].get("QN")
            else:
                net = netlist.pins[element].get("Q")
            if len(elements) > len(netlist.masters):
                problems.append(f"chain {chain} loops")
                break
        chains[chain] = (elements, inversions)
    return chains


def read_order(path, problems):
    """Chain elements by chain, or only flop counts when path is the stitching step's log."""
    lines = open(path).read().splitlines()
    counts = {}
    for line in lines:
        match = re.search(r"scan: chain (\d+) has (\d+) flops", line)
        if match:
            counts[int(match.group(1))] = int(match.group(2))
    if counts:
        return {}, counts
    order = {}
    current = None
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 2 and words[1].isdigit():
            current = int(words[1])
            order.setdefault(current, [])
        elif current is not None and len(words) in (1, 2):
            order[current].append(plain(words[0]))
        else:
            problems.append(f"{path}:{number}: unread line: {line.strip()}")
    return order, {}


def main():
    parser = argparse.ArgumentParser(description="scan chains of a netlist against the stitching order")
    parser.add_argument("netlist")
    parser.add_argument("order", help="the stitching step's chain order, or 'trace' to take the netlist's own")
    parser.add_argument("work")
    args = parser.parse_args()

    problems = []
    netlist = Netlist(args.netlist)
    traced = trace(netlist, problems)

    # Full scan
    scan_flops = {name for name, master in netlist.masters.items() if master.startswith(SCAN_FLOPS)}
    plain_flops = sorted(name for name, master in netlist.masters.items() if master.startswith(("DFF", "ASYNC_DFF")))
    on_chains = [name for elements, _ in traced.values() for name in elements if name in scan_flops]
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    if len(on_chains) != len(set(on_chains)):
        problems.append("a scan flop appears twice on the chains")
    missing = scan_flops - set(on_chains)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    counts = {}
    if args.order == "trace":
        order = {chain: elements for chain, (elements, _) in traced.items()}
        print("order traced from the netlist, no stitching order given")
    else:
        order, counts = read_order(args.order, problems)
        if counts:
            order = {chain: elements for chain, (elements, _) in traced.items()}
            print("order traced from the netlist, flop counts from the stitching log")

    lengths = []
    parities = []
    for chain in range(CHAINS):
        elements = order.get(chain, [])
        if not elements:
            problems.append(f"chain {chain} is missing from the order")
        flops = latches = 0
        for element in elements:
            master = netlist.masters.get(element, "")
            if master.startswith(SCAN_FLOPS):
                flops += 1
            elif master.startswith(LATCHES):
                latches += 1
            else:
                problems.append(f"chain {chain}: {element} is " + (f"a {master}" if master else "not in the netlist"))
        if counts and counts.get(chain) != flops:
            problems.append(f"chain {chain}: {flops} flops traced, {counts.get(chain)} in the stitching log")
        traced_elements, traced_inversions = traced[chain]
        if elements != traced_elements:
            position = next((index for index, (a, b) in enumerate(zip(elements, traced_elements)) if a != b),
                            min(len(elements), len(traced_elements)))
            problems.append(f"chain {chain}: the netlist departs from the order at element {position} "
                            f"({len(traced_elements)} elements traced, {len(elements)} in the order)")
        # Inverters between elements come from the netlist, since the order
        # names only flops and latches.
        inverters = traced_inversions - sum(1 for element in traced_elements if element in scan_flops)
        inversions = flops + inverters
        lengths.append(flops)
        parities.append(inversions % 2)
        print(f"chain {chain} flops {flops} lockup latches {latches} inversions {inversions}")

    with open(f"{args.work}/chain_length.mem", "w") as out:
        out.write("\n".join(f"{length:x}" for length in lengths) + "\n")
    with open(f"{args.work}/chain_parity.mem", "w") as out:
        out.write("\n".join(f"{parity:x}" for parity in parities) + "\n")
    for problem in problems:
        print("problem " + problem)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
