import argparse
import os
import sys
from bisect import bisect_left

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.environ.get("FLOW_RESULTS", os.path.join(ROOT, "build/flow/results/asap7/loddon_itr/base"))

# RESERVED PATTERN
# M7 track k lies at 0.016 + 0.064 k um from the die origin, and the top
# level owns every track with k a multiple of 3. Its wires are 0.032 um wide.
LAYER = "M7"
OFFSET_UM = 0.016
PITCH_UM = 0.064
EVERY = 3
TOP_WIDTH_UM = 0.032


def shown(path):
    """A path inside the checkout, from its root."""
    full = os.path.abspath(path)
    return os.path.relpath(full, ROOT) if full.startswith(ROOT + os.sep) else path


def arguments():
    parser = argparse.ArgumentParser(description="M7 reserved-track check")
    parser.add_argument("database", nargs="?", default=os.environ.get("CHECK_ODB", os.path.join(RESULTS, "6_final.odb")))
    parser.add_argument("--report", default=os.environ.get("TRACKS_REPORT", os.path.join(ROOT, "build/checks/reserved_tracks.rpt")))
    parser.add_argument("--lef", metavar="LEF",
                        help="check the M7 pins and obstructions of this LEF abstract of the block too")
    parser.add_argument("--plant-wire", metavar="ODB",
                        help="write a copy of the database with one M7 wire on a reserved track, and stop")
    return parser.parse_args(sys.argv[1:])


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = []
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as out:
            out.write("result FAIL (the check did not finish)\n")

    def say(self, text=""):
        self.lines.append(text)
        print(text)

    def fail(self, text):
        self.failures.append(text)
        self.say("FAIL  " + text)

    def finish(self):
        if self.failures:
            self.say(f"result FAIL ({len(self.failures)} failed)")
        else:
            self.say("result PASS")
        os.makedirs(os.path.dirname(self.path), exist_ok=True)
        with open(self.path, "w") as out:
            out.write("\n".join(self.lines) + "\n")
        sys.exit(1 if self.failures else 0)


def transform(orient, offset, x0, y0, x1, y1):
    """Box of a master placed with orient and offset, as odb places it."""
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        x, y = {
            "R0": (x, y), "R90": (-y, x), "R180": (-x, -y), "R270": (y, -x),
            "MY": (-x, y), "MX": (x, -y), "MYR90": (-y, -x), "MXR90": (y, x),
        }[orient]
        corners.append((x + offset[0], y + offset[1]))
    (ax, ay), (bx, by) = corners
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def shapes(block):
    """Every M7 shape of the block as (kind, owner, (x0, y0, x1, y1))."""
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                step = odb.dbWirePathShape()
                while paths.getNextShape(step):
                    shape = step.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        x, y = shape.getViaXY()
                        for layer, box in via_boxes(via, x, y):
                            yield layer, "via", net.getName(), box
                    else:
                        yield shape.getTechLayer(), "wire", net.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
        for special in net.getSWires():
            for box in special.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    for layer, part in via_boxes(via, x, y):
                        yield layer, "special via", net.getName(), part
                else:
                    yield box.getTechLayer(), "special wire", net.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                yield box.getTechLayer(), "pin", term.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # Standard cells stop below M7, so only masters that reach it are walked.
    reaching = set()
    for library in block.getDb().getLibs():
        for master in library.getMasters():
            boxes = list(master.getObstructions())
            for term in master.getMTerms():
                for pin in term.getMPins():
                    boxes.extend(pin.getGeometry())
            for box in boxes:
                layers = [part.getTechLayer() for part in box.getTechVia().getBoxes()] if box.isVia() else [box.getTechLayer()]
                if any(layer is not None and layer.getName() == LAYER for layer in layers):
                    reaching.add(master.getName())
                    break
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getName() not in reaching:
            continue
        transform_ = instance.getTransform()
        orient, offset = transform_.getOrient(), transform_.getOffset()
        for term in instance.getITerms():
            for layer, rect in term.getGeometries():
                owner = f"{instance.getName()}/{term.getMTerm().getName()}"
                yield layer, "instance pin", owner, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        for box in master.getObstructions():
            if box.isVia():
                x, y = box.getViaXY()
                for layer, (x0, y0, x1, y1) in via_boxes(box.getTechVia(), x, y):
                    yield layer, "instance obstruction", instance.getName(), transform(orient, offset, x0, y0, x1, y1)
            else:
                yield box.getTechLayer(), "instance obstruction", instance.getName(), \
                    transform(orient, offset, box.xMin(), box.yMin(), box.xMax(), box.yMax())

    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        yield box.getTechLayer(), "obstruction", str(obstruction.getId()), (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    for fill in block.getFills():
        rect = fill.getRect()
        yield fill.getTechLayer(), "fill", str(fill.getId()), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def lef_shapes(path, dbu):
    """Every M7 rectangle of a LEF abstract's MACRO, pins and obstructions, in database units."""
    layer = None
    section = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                section = "lef pin " + words[1]
            elif words[0] == "OBS":
                section = "lef obstruction"
            elif words[0] == "LAYER" and section is not None:
                layer = words[1]
            elif words[0] == "RECT" and section is not None:
                try:
                    x0, y0, x1, y1 = (round(float(word) * dbu) for word in words[-4:])
                except ValueError:
                    raise SystemExit(f"{shown(path)}:{number}: unparsed RECT line: {line.strip()}")
                yield layer, section, f"line {number}", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            elif words[0] == "END" and len(words) == 1:
                layer = None


def plant(block, layer, die, period, offset, path):
    """Copy of the database with one minimum-width M7 wire on a reserved track near the die centre."""
    net = block.findNet("VDD") or odb.dbNet_create(block, "planted_m7")
    if net.getSigType() not in ("POWER", "GROUND"):
        net.setSpecial()
    track = die.xMin() + offset + period * ((die.xMax() - die.xMin()) // 2 // period)
    half = layer.getWidth() // 2
    y = (die.yMin() + die.yMax()) // 2
    wire = odb.dbSWire_create(net, "ROUTED")
    odb.dbSBox_create(wire, layer, track - half, y - 5000, track + half, y + 5000, "STRIPE")
    odb.write_db(block.getDb(), path)
    print(f"planted an M7 wire on net {net.getName()} at x = {track / 1000:.3f} um in {shown(path)}")


def main():
    args = arguments()
    report = Report(args.report)
    report.say("RESERVED M7 TRACKS")
    report.say(f"database     {shown(args.database)}")
    if not os.path.isfile(args.database):
        report.fail(f"missing input {shown(args.database)}")
        report.finish()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    tech = db.getTech()
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        report.fail("the database holds no block")
        report.finish()
    dbu = tech.getDbUnitsPerMicron()
    layer = tech.findLayer(LAYER)

    # LAYER RULES
    pitch = round(PITCH_UM * dbu)
    offset = round(OFFSET_UM * dbu)
    period = pitch * EVERY
    top_half = round(TOP_WIDTH_UM * dbu) // 2
    if layer is None:
        report.fail(f"the technology has no {LAYER}")
        report.finish()
    if layer.getDirection() != "VERTICAL" or layer.getPitch() != pitch or layer.getWidth() != 2 * top_half:
        report.fail(f"{LAYER} is {layer.getDirection()} with pitch {layer.getPitch() / dbu} um and width "
                    f"{layer.getWidth() / dbu} um; the reserved pattern assumes vertical, {PITCH_UM} and {TOP_WIDTH_UM}")
        report.finish()
    narrow = layer.getSpacing(2 * top_half)
    report.say(f"layer        {LAYER}, vertical, width {layer.getWidth() / dbu:.3f} um, pitch {pitch / dbu:.3f} um, "
               f"spacing {narrow / dbu:.3f} um ({layer.getSpacing(10 * top_half) / dbu:.3f} um beside a wide wire)")

    if args.plant_wire:
        plant(block, layer, block.getDieArea(), period, offset, args.plant_wire)
        sys.exit(0)

    # RESERVED TRACKS
    # The block may be placed mirrored (MY), so the pattern counted from the
    # right die edge is reserved too. Both coincide when the die width
    # less two offsets is a whole number of periods.
    die = block.getDieArea()
    left = [die.xMin() + offset + period * m for m in range((die.xMax() - die.xMin() - 2 * offset) // period + 1)]
    right = [die.xMax() - offset - period * m for m in range(len(left))]
    tracks = sorted(set(left) | set(right))
    mirrored = set(left) == set(right)
    report.say(f"die          {die.xMin() / dbu:.3f} to {die.xMax() / dbu:.3f} um in x, width {(die.xMax() - die.xMin()) / dbu:.3f} um")
    report.say(f"reserved     x = {offset / dbu:.3f} + {period / dbu:.3f} m um, {len(left)} tracks"
               + (", the same pattern when mirrored" if mirrored else f"; mirrored (MY) adds {len(tracks) - len(left)}"))
    if not mirrored:
        report.fail(f"die width less {2 * offset / dbu:.3f} um is not a multiple of {period / dbu:.3f} um, "
                    "so the reserved tracks move when the block is mirrored")

    # SHAPES
    counts = {}
    violations = []
    checked = 0
    scanned = 0
    for shape_layer, kind, owner, (x0, y0, x1, y1) in shapes(block):
        scanned += 1
        if shape_layer is None or shape_layer.getName() != LAYER:
            continue
        checked += 1
        counts[kind] = counts.get(kind, 0) + 1
        width = min(x1 - x0, y1 - y0)
        clearance = top_half + layer.getSpacing(max(width, 2 * top_half))
        first = bisect_left(tracks, x0 - clearance + 1)
        for track in tracks[first:]:
            if track >= x1 + clearance:
                break
            distance = max(x0 - track, track - x1, 0)
            violations.append((kind, owner, (x0, y0, x1, y1), track, distance, clearance))

    lef_checked = 0

    # LEF ABSTRACT
    # The abstract must leave the same tracks open: its M7 pins and
    # obstructions are held to the same clearance.
    if args.lef:
        report.say(f"abstract     {shown(args.lef)}")
        if not os.path.isfile(args.lef):
            report.fail(f"missing input {shown(args.lef)}")
            report.finish()
        for shape_layer, kind, owner, (x0, y0, x1, y1) in lef_shapes(args.lef, dbu):
            if shape_layer != LAYER:
                continue
            lef_checked += 1
            checked += 1
            counts[kind.split(" ")[0] + " " + kind.split(" ")[1]] = counts.get(kind.split(" ")[0] + " " + kind.split(" ")[1], 0) + 1
            width = min(x1 - x0, y1 - y0)
            clearance = top_half + layer.getSpacing(max(width, 2 * top_half))
            first = bisect_left(tracks, x0 - clearance + 1)
            for track in tracks[first:]:
                if track >= x1 + clearance:
                    break
                violations.append((kind, owner, (x0, y0, x1, y1), track, max(x0 - track, track - x1, 0), clearance))
        if lef_checked == 0:
            report.fail(f"the abstract has no {LAYER} rectangle, although the block has {LAYER} straps")

    detail = ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) or "none"
    report.say(f"checked      {checked} shapes on {LAYER} ({detail}) of {scanned} on all layers")
    # The two sources apart: shapes of the routed database, and of the abstract.
    touching_db = len({(kind, owner, box) for kind, owner, box, *_ in violations if not kind.startswith("lef ")})
    touching_lef = len({(kind, owner, box) for kind, owner, box, *_ in violations if kind.startswith("lef ")})
    report.say(f"layout       {checked - lef_checked} {LAYER} shapes checked in the database, {touching_db} on or beside a reserved track")
    if args.lef:
        report.say(f"abstract     {lef_checked} {LAYER} shapes checked in the LEF, {touching_lef} on or beside a reserved track")
    report.say(f"limit        no shape within {LAYER} spacing of a reserved wire: "
               f"{(top_half + narrow) / dbu:.3f} um from a track centre, "
               f"{(top_half + layer.getSpacing(10 * top_half)) / dbu:.3f} um for a wide shape")

    # ROUTING TRACKS
    # The router's own M7 tracks are not geometry, so a track on a reserved
    # position is reported but does not fail the check.
    grid = block.findTrackGrid(layer)
    if grid is None:
        report.say(f"note         no {LAYER} routing tracks are defined")
    else:
        lines = grid.getGridX()
        near = 0
        for x in lines:
            index = bisect_left(tracks, x)
            if min(abs(x - track) for track in tracks[max(0, index - 1):index + 1]) < top_half + narrow:
                near += 1
        report.say(f"note         {len(lines)} {LAYER} routing tracks, {near} on or beside a reserved track")

    # Every violation goes to the report, the first 50 to the terminal too.
    report.say(f"violations   {len(violations)}")
    for index, (kind, owner, (x0, y0, x1, y1), track, distance, clearance) in enumerate(violations):
        line = (f"  {kind:<20} {owner:<40} x {x0 / dbu:.3f} to {x1 / dbu:.3f}  y {y0 / dbu:.3f} to {y1 / dbu:.3f}  "
                f"track {track / dbu:.3f}  {distance / dbu:.3f} um from it, needs {clearance / dbu:.3f}")
        if index < 50:
            report.say(line)
        else:
            report.lines.append(line)
    if len(violations) > 50:
        print(f"  ... {len(violations) - 50} more in {shown(report.path)}")
    if violations:
        report.fail(f"{len(violations)} {LAYER} shapes touch or come within spacing of a reserved track")
    if checked == 0:
        report.say(f"note         the database has no {LAYER} geometry")
    report.finish()


if __name__ == "__main__":
    main()
