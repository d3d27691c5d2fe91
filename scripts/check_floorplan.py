import argparse
import fnmatch
import os
import re
import sys

import odb

UTILIZATION = (0.44, 0.46)        # cells and macros of the first synthesis
# Placed cells over the core, macros included, on the placed or the final
# database (fill cells aside). LODDON_UTILIZATION_MAX overrides it only to
# show that the check fails on a bad input.
PLACED_UTILIZATION_MAX = float(os.environ.get("LODDON_UTILIZATION_MAX", 0.65))
ASPECT = (1.19, 1.21)
HALO = 2.16                       # rows kept clear around a macro
SITE = 0.054
MIN_ROWS = 14.0                   # shortest run of rows beside a macro
CHANNEL = (22.0, 24.0)
CHAINS = 16
TRACK_UNIT = 0.192
RESERVED_OFFSET = 0.016
FREE_OFFSETS = (0.080, 0.144)
M7_WIDTH = 0.032
PIN_PITCH = {"M4": 0.048, "M5": 0.048}
EDGES = [
    ("m_axi_*", "south", "M5"),
    ("fence_*", "west", "M4"),
    ("key_*", "west", "M4"),
    ("s_axil_*", "north", "M5"),
    ("irq", "north", "M5"),
    ("core_clk", "north", "M5"),
    ("cfg_clk", "north", "M5"),
    ("core_rst_n", "north", "M5"),
    ("cfg_rst_n", "north", "M5"),
    ("scan_*", "north", "M5"),
]
PAIRS = [("read staging", "fakeram7_64x256", "*g_staging*"),
         ("write-back", "fakeram7_64x256", "*g_write_back*")]
BUSES = [("m_axi_rdata", "*g_staging*"), ("m_axi_wdata", "*g_write_back*")]
LEVEL = ("fakeram_256x64", "*g_level*")

failures = []


def check(ok, message):
    print(("PASS  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def um(value):
    return value / 1000.0


def shown(path):
    """A path inside the checkout, from its root."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    full = os.path.abspath(path)
    return os.path.relpath(full, root) if full.startswith(root + os.sep) else path


# SETTINGS
# The exports of the configuration as text. Lines between
# ifeq ($(FLOW_VARIANT),NAME) and endif count only for that variant, and a
# later export overrides an earlier one, as in make. Any other conditional
# can't be judged here and fails the check.
def settings(path, variant):
    values = {}
    applies = []
    with open(path) as config:
        for number, line in enumerate(config, 1):
            where = f"{shown(path)}:{number}"
            condition = re.match(r"\s*ifeq\s*\(\s*\$\(FLOW_VARIANT\)\s*,\s*([\w.-]+)\s*\)\s*(#.*)?$", line)
            if condition:
                applies.append(condition.group(1) == variant)
                continue
            if re.match(r"\s*endif\s*(#.*)?$", line):
                if not applies:
                    sys.exit(f"FAIL  {where}: endif without ifeq")
                applies.pop()
                continue
            if re.match(r"\s*(ifeq|ifneq|ifdef|ifndef|else)\b", line):
                sys.exit(f"FAIL  {where}: unparsed conditional: {line.strip()}")
            found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found and all(applies):
                values[found.group(1)] = found.group(2)
    if applies:
        sys.exit(f"FAIL  {shown(path)}: ifeq without endif")
    return values


def area(inst):
    box = inst.getBBox()
    return um(box.getDX()) * um(box.getDY())


def clean(name):
    return name.replace("\\", "")


def macros(block, master, pattern):
    return sorted((inst for inst in block.getInsts()
                   if inst.getMaster().getName() == master and fnmatch.fnmatch(clean(inst.getName()), pattern)),
                  key=lambda inst: clean(inst.getName()))


# OUTLINE AND UTILIZATION
def outline(block, config, synth_block):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = um(die.dx()), um(die.dy())
    expected = [float(value) for value in config["DIE_AREA"].split()]
    check([um(die.xMin()), um(die.yMin()), width, height] == expected,
          f"die {width:.3f} x {height:.3f} um as set in the configuration")
    turns = (width - 0.032) / TRACK_UNIT
    check(abs(turns - round(turns)) < 1e-6, f"die width = 0.192 x {turns:.3f} + 0.032 um")
    check(ASPECT[0] <= width / height <= ASPECT[1], f"aspect {width / height:.3f}:1")
    core_area = um(core.dx()) * um(core.dy())
    band = south_band(block)
    if synth_block is None:
        check(False, "no synthesized database beside the placed one")
    else:
        start = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                    for inst in synth_block.getInsts()) / core_area
        # Below the target the die must be the narrowest that still holds
        # the south band of SRAMs.
        narrowest = band is not None and um(core.dx()) < band + TRACK_UNIT
        check(UTILIZATION[0] <= start <= UTILIZATION[1] or (start < UTILIZATION[0] and narrowest),
              f"utilization at synthesis {100 * start:.1f}% (cells and macros over the core), "
              f"core {um(core.dx()):.3f} um wide for a south band of {band or 0:.3f} um")
    placed = sum(area(inst) for inst in block.getInsts()
                 if not inst.getMaster().getType().startswith("CORE_SPACER"))
    check(placed / core_area <= PLACED_UTILIZATION_MAX, f"utilization placed {100 * placed / core_area:.1f}%")


def south_band(block):
    """Width that the four 64x256 macros, their channels, the halos and the
    rows between the pairs take."""
    spans = []
    for _, master, pattern in PAIRS:
        pair = macros(block, master, pattern)
        if len(pair) != 2:
            return None
        spans.append(um(max(inst.getBBox().xMax() for inst in pair) - min(inst.getBBox().xMin() for inst in pair)))
    return sum(spans) + 2 * (HALO + SITE) + MIN_ROWS


# MACROS AND KEEP-OUTS
def keep_outs(block):
    core = block.getCoreArea()
    all_macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(all_macros) == 6, f"{len(all_macros)} SRAM macros")
    for name, master, pattern in PAIRS:
        pair = macros(block, master, pattern)
        if len(pair) != 2:
            check(False, f"{name}: two {master} at {pattern}, found {len(pair)}")
            continue
        west, east = sorted(pair, key=lambda inst: inst.getBBox().xMin())
        check(west.getOrient() == "MY" and east.getOrient() == "R0",
              f"{name}: west macro {west.getOrient()}, east macro {east.getOrient()}, pins facing each other")
        channel = um(east.getBBox().xMin() - west.getBBox().xMax())
        check(CHANNEL[0] <= channel <= CHANNEL[1], f"{name}: channel {channel:.2f} um")
    level = macros(block, *LEVEL)
    check(len(level) == 2 and all(inst.getOrient() == "R0" for inst in level)
          and all(inst.getBBox().xMax() == core.xMax() for inst in level),
          "level buffers R0 on the east edge, pins facing west")

    # Each macro is flush with the core edge or a neighbour, or stands so close
    # that the halos leave no row between (the routing gap between stacked
    # SRAMs), or leaves at least 14 um of rows beyond the halos.
    for inst in all_macros:
        box = inst.getBBox()
        gaps = [(um(box.xMin() - core.xMin()), HALO + MIN_ROWS), (um(core.xMax() - box.xMax()), HALO + MIN_ROWS),
                (um(box.yMin() - core.yMin()), HALO + MIN_ROWS), (um(core.yMax() - box.yMax()), HALO + MIN_ROWS)]
        for other in all_macros:
            other_box = other.getBBox()
            if other is inst:
                continue
            if other_box.yMin() < box.yMax() and box.yMin() < other_box.yMax() and other_box.xMin() >= box.xMax():
                gaps.append((um(other_box.xMin() - box.xMax()), 2 * HALO + MIN_ROWS))
            if other_box.xMin() < box.xMax() and box.xMin() < other_box.xMax() and other_box.yMin() >= box.yMax():
                gaps.append((um(other_box.yMin() - box.yMax()), 2 * HALO + MIN_ROWS))
        narrow = [round(gap, 3) for gap, needed in gaps if needed - MIN_ROWS < gap < needed]
        sealed = [round(gap, 3) for gap, needed in gaps if 1e-6 < gap <= needed - MIN_ROWS]
        check(not narrow, f"{clean(inst.getName())}: {inst.getOrient()}, flush, sealed by halos {sealed} "
              f"or clear by 14 um of rows {narrow}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{clean(inst.getName())} fixed")

    rows = [um(row.getBBox().dx()) for row in block.getRows()]
    check(min(rows) >= MIN_ROWS, f"shortest row {min(rows):.2f} um")

    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for macro in all_macros:
            keep = macro.getBBox()
            halo = round(HALO * 1000)
            if (box.xMin() < keep.xMax() + halo and keep.xMin() - halo < box.xMax()
                    and box.yMin() < keep.yMax() + halo and keep.yMin() - halo < box.yMax()):
                intruders += 1
                break
    check(intruders == 0, f"{intruders} cells inside a macro halo of {HALO} um")


# PINS
def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes[0] if len(boxes) == 1 else None


def pins(block):
    die = block.getDieArea()
    wrong = []
    places = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        rule = next(((edge, layer) for pattern, edge, layer in EDGES if fnmatch.fnmatch(name, pattern)), None)
        box = pin_box(bterm)
        if rule is None or box is None:
            wrong.append(f"{name} (no rule or no single pin shape)")
            continue
        edge, layer = rule
        at_edge = {"south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax(),
                   "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}[edge]
        if not at_edge or box.getTechLayer().getName() != layer:
            wrong.append(f"{name} on {box.getTechLayer().getName()}, wanted {edge} on {layer}")
            continue
        position = (box.xMin() + box.xMax()) / 2 if edge in ("south", "north") else (box.yMin() + box.yMax()) / 2
        places.setdefault(edge, []).append((position, name, layer))
    check(not wrong, f"pin sides and layers, {len(wrong)} wrong {wrong[:3]}")
    for edge, found in sorted(places.items()):
        found.sort()
        closest = min(um(b[0] - a[0]) for a, b in zip(found, found[1:]))
        pitch = PIN_PITCH[found[0][2]]
        check(closest >= 2 * pitch - 1e-6, f"{edge} edge: {len(found)} pins, closest {closest:.3f} um apart")
    for prefix, pattern in BUSES:
        pair = macros(block, "fakeram7_64x256", pattern)
        if len(pair) != 2:
            continue
        west, east = sorted(pair, key=lambda inst: inst.getBBox().xMin())
        centre = um(west.getBBox().xMax() + east.getBBox().xMin()) / 2
        xs = [um(position) for position, name, _ in places.get("south", []) if name.startswith(prefix + "[")]
        span = max(xs) - min(xs)
        middle = (max(xs) + min(xs)) / 2
        check(len(xs) == 512 and span <= 60 and abs(middle - centre) <= 3,
              f"{prefix}: {len(xs)} pins over {span:.1f} um, centred {middle - centre:+.1f} um off the channel")


# SCAN CHAINS
def clock_port(net, memo):
    name = net.getName()
    if name not in memo:
        memo[name] = ""
        if net.getBTerms():
            memo[name] = net.getBTerms()[0].getName()
        else:
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    inst = iterm.getInst()
                    source = inst.findITerm("CLK") or inst.findITerm("A")
                    if source and source.getNet():
                        memo[name] = clock_port(source.getNet(), memo)
    return memo[name]


def next_stage(net, depth=0):
    """The scan loads of a net: SI pins, lockup latches or the chain's port
    buffer, through any buffers that repair put in between."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if pin == "SI" or (pin == "D" and master.startswith("DLL")) or \
                (pin == "A" and inst.getName().startswith("scan_out_buffer")):
            found.append(iterm)
        elif master.startswith(("BUF", "INV")) and depth < 8:
            found.extend(next_stage(inst.findITerm("Y").getNet(), depth + 1))
    return found


def chains(block):
    memo = {}
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    seen = set()
    lengths = []
    stray = []
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        loads = [iterm for iterm in net.getITerms()] if net else []
        if len(loads) != 1:
            check(False, f"chain {index}: scan_in[{index}] drives {len(loads)} cells")
            continue
        net = loads[0].getInst().findITerm("Y").getNet()
        flops, changes, latched, domain, ended = 0, 0, 0, None, None
        previous = None
        while True:
            stage = next_stage(net)
            if len(stage) != 1:
                ended = f"a fork or an open after {previous}"
                break
            stage = stage[0]
            inst = stage.getInst()
            master = inst.getMaster().getName()
            if master.startswith("DLL"):
                latched += 1
                net = inst.findITerm("Q").getNet()
                continue
            if inst.getName().startswith("scan_out_buffer"):
                ports = inst.findITerm("Y").getNet().getBTerms()
                ended = ports[0].getName() if len(ports) == 1 else "a buffer without its port"
                break
            if inst.getName() in seen:
                ended = "a loop"
                break
            # A synchronizer's first stage may feed its own second stage only.
            if previous is not None and "sync_stage1_q" in previous and \
                    inst.getName() != previous.replace("sync_stage1_q", "sync_stage2_q"):
                stray.append(f"{previous} to {inst.getName()}")
            seen.add(inst.getName())
            flops += 1
            port = clock_port(inst.findITerm("CLK").getNet(), memo)
            if domain is not None and port != domain:
                changes += 1
            domain = port
            previous = inst.getName()
            net = inst.findITerm("QN").getNet()
        last_ok = previous is not None and "sync_stage1_q" not in previous
        check(ended == f"scan_out[{index}]" and changes == latched and last_ok,
              f"chain {index}: {flops} flops to {ended}, {changes} clock changes, {latched} lockup latches")
        lengths.append(flops)
    check(len(lengths) == CHAINS and seen == scan_flops,
          f"{len(lengths)} chains hold {len(seen)} of {len(scan_flops)} scan flops")
    if lengths:
        check(max(lengths) - min(lengths) <= max(2, 0.01 * max(lengths)),
              f"chain lengths {min(lengths)} to {max(lengths)}")
    check(not stray, f"{len(stray)} synchronizer first stages shift into another flop"
          + (f": {', '.join(stray[:3])}" if stray else ""))
    unswapped = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    check(not unswapped, f"{len(unswapped)} flops without scan")


# ROUTING LAYERS AND RESERVED TRACKS
def on_free_track(centre_um):
    phase = round((centre_um - RESERVED_OFFSET) / 0.064, 6)
    return abs(phase - round(phase)) < 1e-6 and round(phase) % 3 != 0


def layers(block, config, tech):
    check(config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == "M7",
          f"signal layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")
    grid = block.findTrackGrid(tech.findLayer("M7"))
    patterns = [grid.getGridPatternX(i) for i in range(grid.getNumGridPatternsX())] if grid else []
    offsets = sorted(round(um(origin) % TRACK_UNIT, 3) for origin, count, step in patterns)
    check(bool(patterns) and all(um(step) == TRACK_UNIT for _, _, step in patterns)
          and offsets == list(FREE_OFFSETS),
          f"M7 routing tracks {[(um(o), um(s)) for o, _, s in patterns]}, free tracks only")
    bad_straps = 0
    straps = 0
    supply_layers = set()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                name = wire.getTechLayer().getName()
                supply_layers.add(name)
                if name == "M7":
                    straps += 1
                    centre = um(wire.xMin() + wire.xMax()) / 2
                    if um(wire.getDX()) != M7_WIDTH or not on_free_track(centre):
                        bad_straps += 1
    check(straps > 0 and bad_straps == 0, f"M7 straps: {straps}, {bad_straps} off the free tracks or wider than 0.032 um")
    check({"M8", "M9"} <= supply_layers, f"supply layers {sorted(supply_layers)}")
    for supply in ("VDD", "VSS"):
        bterm = block.findBTerm(supply)
        pin_layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()} \
            if bterm else set()
        check(pin_layers == {"M9"}, f"{supply} pins on {sorted(pin_layers)}")
    high = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
            and any(box.getTechLayer().getName() not in ("M4", "M5")
                    for bpin in bterm.getBPins() for box in bpin.getBoxes())]
    check(not high, f"{len(high)} signal pins off M4 and M5")


def main():
    parser = argparse.ArgumentParser(description="floorplan, pin, scan and layer targets of a placed database")
    parser.add_argument("placed")
    parser.add_argument("config")
    parser.add_argument("--variant", default="base", help="the flow variant whose settings apply")
    parser.add_argument("--final", action="store_true", help="the final database, whose chains are not traced")
    args = parser.parse_args()
    placed, config_path, final = args.placed, args.config, args.final
    if not os.path.exists(placed) or not os.path.exists(config_path):
        print(f"FAIL  missing input {shown(placed if not os.path.exists(placed) else config_path)}")
        sys.exit(1)
    config = settings(config_path, args.variant)
    db = odb.dbDatabase.create()
    odb.read_db(db, placed)
    block = db.getChip().getBlock()
    synth_path = os.path.join(os.path.dirname(placed), "1_synth.odb")
    synth_block = None
    if os.path.exists(synth_path):
        synth_db = odb.dbDatabase.create()
        odb.read_db(synth_db, synth_path)
        synth_block = synth_db.getChip().getBlock()
    outline(block, config, synth_block)
    keep_outs(block)
    pins(block)
    if final:
        # After the tree and repair, buffers stand in the scan paths; the
        # chains of the final netlist are flushed by the scan shift
        # simulation instead.
        print("note  chains not traced on the final database (see the scan shift simulation)")
    else:
        chains(block)
    layers(block, config, db.getTech())
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


main()
