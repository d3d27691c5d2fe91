# Hold buffers of a database by the paths they serve.
#
#   openroad -python -exit -no_splash scripts/hold_groups.py DB [--report FILE]
#
# The flow's hold repair names its buffers hold<N>. A chain is one such
# buffer whose input is not driven by another, with every hold buffer behind
# it; the registers it serves are those within six cells after it. Each
# chain is put in the first group that fits:
#
#   scan links            every pin the chain feeds is a scan input (SI)
#   input ports           an input port lies within six cells before it
#   SRAM inputs           the chain reaches a macro pin
#   lane state and held   it serves state_q or held_q of a hash lane from the
#                         other of the two (within six cells before it)
#   cfg and core copies   a register upstream is on the other clock
#   other                 the rest
#
# Clocks are traced from each register's clock pin back to its clock port
# through buffers, inverters and clock gates. The report also counts the
# placed cells (fill, taps and decaps left out) and their area. The script
# fails on a database that it can't read and on one without hold buffers,
# since a flow that repairs hold always leaves some and a renamed buffer
# would otherwise read as none.
import argparse
import collections
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--report")
args = parser.parse_args()

lines = []


def say(text):
    lines.append(text)
    print(text)


def finish(ok):
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(0 if ok else 1)


say("HOLD BUFFERS BY GROUP")
say("database  %s" % args.odb)
tech = Tech()
design = Design(tech)
try:
    design.readDb(args.odb)
except Exception as error:  # the reader raises on a missing or damaged file
    say("FAIL  can't read the database: %s" % error)
    finish(False)
block = design.getBlock()
if block is None:
    say("FAIL  the database has no block")
    finish(False)

SEQUENTIAL = ("SDF", "DFF", "DLL", "DHL", "ICG")
# Ports that start no data path with a hold budget: clocks, resets (whose
# hold check is void) and the static test controls.
CONTROL_PORTS = {"core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "scan_en", "scan_mode"}
UPSTREAM_DEPTH = 6


def is_hold(inst):
    return inst.getName().startswith("hold")


def is_register(inst):
    return inst.getMaster().getName().startswith(SEQUENTIAL[:-1])


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


clock_of_net = {}


def clock_of(inst):
    """The clock port behind a register's clock pin, or '?'."""
    pin = inst.findITerm("CLK")
    net = pin.getNet() if pin is not None else None
    seen = []
    name = "?"
    for _ in range(40):
        if net is None:
            break
        if net.getId() in clock_of_net:
            name = clock_of_net[net.getId()]
            break
        seen.append(net.getId())
        bterms = [b for b in net.getBTerms() if b.getIoType() == "INPUT"]
        if bterms:
            name = bterms[0].getName()
            break
        source = driver(net)
        if source is None:
            break
        upstream = source.getInst()
        master = upstream.getMaster().getName()
        if master.startswith("ICG"):
            net = upstream.findITerm("CLK").getNet()
        else:
            inputs = [i for i in upstream.getITerms() if i.isInputSignal() and i.getNet() is not None]
            net = inputs[0].getNet() if len(inputs) == 1 else None
    for net_id in seen:
        clock_of_net[net_id] = name
    return name


def upstream_registers(net):
    """Registers and ports within UPSTREAM_DEPTH cells behind a net."""
    found = set()
    ports = False
    frontier = [net]
    seen = set()
    for _ in range(UPSTREAM_DEPTH + 1):
        following = []
        for each in frontier:
            if each.getId() in seen:
                continue
            seen.add(each.getId())
            if any(b.getIoType() == "INPUT" and b.getName() not in CONTROL_PORTS for b in each.getBTerms()):
                ports = True
            source = driver(each)
            if source is None:
                continue
            inst = source.getInst()
            if is_register(inst):
                found.add(inst)
                continue
            if inst.getMaster().isBlock():
                continue
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    following.append(iterm.getNet())
        frontier = following
    return found, ports


def downstream(sinks):
    """Register pins, macro pins and output ports within UPSTREAM_DEPTH cells after the chain."""
    registers = []
    macros = False
    ports = False
    frontier = list(sinks)
    seen = set()
    for _ in range(UPSTREAM_DEPTH + 1):
        following = []
        for iterm in frontier:
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                macros = True
                continue
            if is_register(inst):
                registers.append(inst)
                continue
            if inst.getId() in seen:
                continue
            seen.add(inst.getId())
            net = output_net(inst)
            if net is None:
                continue
            if net.getBTerms():
                ports = True
            following.extend(i for i in net.getITerms() if i.isInputSignal())
        frontier = following
    return registers, macros, ports


def lane_register(inst):
    name = inst.getName()
    if ".u_lane." not in name:
        return None
    for kind in ("state_q", "held_q"):
        if ".u_lane.%s" % kind in name:
            return name.split(".u_lane.")[0] + "/" + kind
    return None


holds = [inst for inst in block.getInsts() if is_hold(inst)]
say("hold buffers  %d" % len(holds))
if not holds:
    say("FAIL  no cell named hold*: the flow repairs hold, so the names have changed")
    finish(False)

counts = collections.Counter()
chains = collections.Counter()
for head in holds:
    head_input = [i for i in head.getITerms() if i.isInputSignal()][0]
    source = driver(head_input.getNet())
    if source is not None and is_hold(source.getInst()):
        continue
    stack = [head]
    size = 0
    sinks = []
    while stack:
        inst = stack.pop()
        size += 1
        net = output_net(inst)
        if net is None:
            continue
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                if is_hold(iterm.getInst()):
                    stack.append(iterm.getInst())
                else:
                    sinks.append(iterm)
    start_net = head_input.getNet()
    start_inst = source.getInst() if source is not None else None
    from_port = bool([b for b in start_net.getBTerms() if b.getIoType() == "INPUT"])
    if start_inst is not None and start_inst.getName().startswith(("input", "scan_in_buffer")):
        from_port = True
    sink_regs, to_macro, _ = downstream(sinks)
    starts, port_upstream = upstream_registers(start_net)
    if sinks and all(s.getMTerm().getName() == "SI" for s in sinks):
        group = "scan links"
    elif from_port or port_upstream:
        group = "input ports"
    elif to_macro:
        group = "SRAM inputs"
    else:
        sink_lanes = set(filter(None, (lane_register(s) for s in sink_regs)))
        start_lanes = set(filter(None, (lane_register(s) for s in starts)))
        sink_clocks = set(clock_of(s) for s in sink_regs)
        start_clocks = set(clock_of(s) for s in starts)
        crossing = any(a != b for a in start_clocks for b in sink_clocks)
        lane_copy = any(a.split("/")[0] == b.split("/")[0] and a != b for a in start_lanes for b in sink_lanes)
        if lane_copy:
            group = "lane state and held"
        elif crossing:
            group = "cfg and core copies"
        else:
            group = "other"
    counts[group] += size
    chains[group] += 1

ORDER = ["scan links", "input ports", "lane state and held", "SRAM inputs", "cfg and core copies", "other"]
say("")
say("%-22s %8s %8s" % ("group", "buffers", "chains"))
for group in ORDER:
    say("%-22s %8d %8d" % (group, counts[group], chains[group]))
say("%-22s %8d %8d" % ("all", sum(counts.values()), sum(chains.values())))
if sum(counts.values()) != len(holds):
    say("FAIL  %d hold buffers lie in no chain" % (len(holds) - sum(counts.values())))
    finish(False)

# PLACED CELLS
# Fill, taps, decaps and the macros are left out, as the flow's own count
# of placed standard cells does.
placed = 0
area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(("FILLER", "TAPCELL", "DECAP")) or master.isFiller():
        continue
    placed += 1
    area += master.getWidth() * master.getHeight()
dbu = block.getDbUnitsPerMicron()
say("")
say("placed cells  %d" % placed)
say("cell area     %.1f um2" % (area / dbu / dbu))
say("result PASS")
finish(True)
