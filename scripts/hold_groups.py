import argparse
import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--report")
args = parser.parse_args()

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
lines = []


def shown(path):
    """A path inside the checkout, from its root."""
    full = os.path.abspath(path)
    return os.path.relpath(full, ROOT) if full.startswith(ROOT + os.sep) else path


def say(text):
    lines.append(text)
    print(text)


def finish(ok):
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(0 if ok else 1)


say("HOLD BUFFERS BY GROUP")
say("database  %s" % shown(args.odb))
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


LANE_REGISTER = re.compile(r"g_lane\\?\[(\d+)\\?\]\.u_lane\.(state_q|held_q)\b")


def lane_register(inst):
    """(lane, register) of a lane's state or held flop, or None."""
    found = LANE_REGISTER.search(inst.getName())
    return (int(found.group(1)), found.group(2)) if found else None


holds = [inst for inst in block.getInsts() if is_hold(inst)]
say("hold buffers  %d" % len(holds))
# The flow always repairs some hold, so a database without hold* cells has
# renamed them and would otherwise read as clean.
if not holds:
    say("FAIL  no cell named hold*: the flow repairs hold, so the names have changed")
    finish(False)

# CHAINS AND GROUPS
# A chain is a hold buffer whose input no other hold buffer drives, with
# every hold buffer behind it. It serves the registers within six cells
# after it and goes to the first group that fits: scan links (it feeds only
# SI pins), input ports (a port within six cells before it), SRAM inputs (it
# reaches a macro pin), lane state and held (it serves state_q or held_q of
# a lane from the other of the two in that same lane), cfg and core copies
# (a register before it is on the other clock), and other.
counts = collections.Counter()
chains = collections.Counter()
lane_counts = collections.Counter()
lane_chains = collections.Counter()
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
        copy_lanes = sorted({a[0] for a in start_lanes for b in sink_lanes if a[0] == b[0] and a[1] != b[1]})
        if copy_lanes:
            group = "lane state and held"
            lane = " and ".join(str(number) for number in copy_lanes)
            lane_counts[lane] += size
            lane_chains[lane] += 1
        elif crossing:
            group = "cfg and core copies"
        else:
            group = "other"
    counts[group] += size
    chains[group] += 1

ORDER = ["scan links", "input ports", "lane state and held", "SRAM inputs", "cfg and core copies", "other"]
say("")
say("%-22s %8s %8s" % ("group", "buffers", "chains"))
design_lanes = sorted({found[0] for found in map(lane_register, block.getInsts()) if found})
for group in ORDER:
    say("%-22s %8d %8d" % (group, counts[group], chains[group]))
    if group == "lane state and held" and len(design_lanes) > 1:
        for lane in sorted(set(map(str, design_lanes)) | set(lane_counts)):
            say("%-22s %8d %8d" % ("  lane " + lane, lane_counts[lane], lane_chains[lane]))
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
