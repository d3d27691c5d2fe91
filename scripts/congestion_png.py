import argparse
import os
import struct
import sys
import zlib

import odb

SCALE = 2                              # pixels per gcell
STEPS = 20                             # colour bins of 5% usage
MARGIN = 6
LINE = 10                              # text line height in pixels
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# 5x7 glyphs, one byte per column, bit 0 at the top
FONT = {
    " ": (0x00, 0x00, 0x00, 0x00, 0x00), ".": (0x00, 0x60, 0x60, 0x00, 0x00),
    ",": (0x00, 0x50, 0x30, 0x00, 0x00), ":": (0x00, 0x36, 0x36, 0x00, 0x00),
    "%": (0x23, 0x13, 0x08, 0x64, 0x62), "(": (0x00, 0x1C, 0x22, 0x41, 0x00),
    ")": (0x00, 0x41, 0x22, 0x1C, 0x00), "-": (0x08, 0x08, 0x08, 0x08, 0x08),
    "/": (0x20, 0x10, 0x08, 0x04, 0x02), "=": (0x14, 0x14, 0x14, 0x14, 0x14),
    "+": (0x08, 0x08, 0x3E, 0x08, 0x08), "_": (0x40, 0x40, 0x40, 0x40, 0x40),
    "0": (0x3E, 0x51, 0x49, 0x45, 0x3E), "1": (0x00, 0x42, 0x7F, 0x40, 0x00),
    "2": (0x42, 0x61, 0x51, 0x49, 0x46), "3": (0x21, 0x41, 0x45, 0x4B, 0x31),
    "4": (0x18, 0x14, 0x12, 0x7F, 0x10), "5": (0x27, 0x45, 0x45, 0x45, 0x39),
    "6": (0x3C, 0x4A, 0x49, 0x49, 0x30), "7": (0x01, 0x71, 0x09, 0x05, 0x03),
    "8": (0x36, 0x49, 0x49, 0x49, 0x36), "9": (0x06, 0x49, 0x49, 0x29, 0x1E),
    "A": (0x7E, 0x11, 0x11, 0x11, 0x7E), "B": (0x7F, 0x49, 0x49, 0x49, 0x36),
    "C": (0x3E, 0x41, 0x41, 0x41, 0x22), "D": (0x7F, 0x41, 0x41, 0x22, 0x1C),
    "E": (0x7F, 0x49, 0x49, 0x49, 0x41), "F": (0x7F, 0x09, 0x09, 0x09, 0x01),
    "G": (0x3E, 0x41, 0x49, 0x49, 0x7A), "H": (0x7F, 0x08, 0x08, 0x08, 0x7F),
    "I": (0x00, 0x41, 0x7F, 0x41, 0x00), "J": (0x20, 0x40, 0x41, 0x3F, 0x01),
    "K": (0x7F, 0x08, 0x14, 0x22, 0x41), "L": (0x7F, 0x40, 0x40, 0x40, 0x40),
    "M": (0x7F, 0x02, 0x0C, 0x02, 0x7F), "N": (0x7F, 0x04, 0x08, 0x10, 0x7F),
    "O": (0x3E, 0x41, 0x41, 0x41, 0x3E), "P": (0x7F, 0x09, 0x09, 0x09, 0x06),
    "Q": (0x3E, 0x41, 0x51, 0x21, 0x5E), "R": (0x7F, 0x09, 0x19, 0x29, 0x46),
    "S": (0x46, 0x49, 0x49, 0x49, 0x31), "T": (0x01, 0x01, 0x7F, 0x01, 0x01),
    "U": (0x3F, 0x40, 0x40, 0x40, 0x3F), "V": (0x1F, 0x20, 0x40, 0x20, 0x1F),
    "W": (0x3F, 0x40, 0x38, 0x40, 0x3F), "X": (0x63, 0x14, 0x08, 0x14, 0x63),
    "Y": (0x07, 0x08, 0x70, 0x08, 0x07), "Z": (0x61, 0x51, 0x49, 0x45, 0x43),
}

# PALETTE
# Blue through green and yellow to red in 5% steps, as the GUI's heat map
# runs, then magenta for overflow, grey where no layer has capacity, black
# and white for outlines and text.
def ramp(fraction):
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 170, 90)), (0.65, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


COLOURS = [ramp(step / (STEPS - 1)) for step in range(STEPS)]
OVERFLOW = len(COLOURS)
COLOURS.append((230, 0, 230))
EMPTY = len(COLOURS)
COLOURS.append((170, 170, 170))
BLACK = len(COLOURS)
COLOURS.append((0, 0, 0))
WHITE = len(COLOURS)
COLOURS.append((255, 255, 255))


def shown(path):
    """A path inside the checkout, from its root."""
    full = os.path.abspath(path)
    return os.path.relpath(full, ROOT) if full.startswith(ROOT + os.sep) else path


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width:(y + 1) * width]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in COLOURS)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Global-route congestion map as a PNG")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--report", help="text summary beside the picture")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        sys.exit(f"congestion_png: missing input {shown(args.odb)}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"congestion_png: {shown(args.odb)} holds no global-route grid")
    xs, ys = list(grid.getGridX()), list(grid.getGridY())
    die = block.getDieArea()
    columns, rows = len(xs), len(ys)
    unit = block.getDbUnitsPerMicron()
    layers = [layer for layer in db.getTech().getLayers()
              if layer.getType() == "ROUTING" and layer.getRoutingLevel() > 0]

    # USAGE PER GCELL
    # The router stores capacity and usage per layer and gcell at the end
    # of global routing. Its usage counts blockages and the tracks held
    # back by the layer adjustments, as the GUI's congestion map does.
    horizontal = [[0, 0] for _ in range(columns * rows)]
    vertical = [[0, 0] for _ in range(columns * rows)]
    layer_totals = []
    overflow_total = 0
    overflow_max = (0, None)
    for layer in layers:
        direction = horizontal if layer.getDirection() == "HORIZONTAL" else vertical
        capacity_sum = usage_sum = 0
        for x in range(columns):
            for y in range(rows):
                capacity = grid.getCapacity(layer, x, y)
                usage = grid.getUsage(layer, x, y)
                cell = direction[y * columns + x]
                cell[0] += capacity
                cell[1] += usage
                capacity_sum += capacity
                usage_sum += usage
                if usage > capacity:
                    overflow_total += usage - capacity
                    if usage - capacity > overflow_max[0]:
                        overflow_max = (usage - capacity, (layer.getName(), x, y))
        layer_totals.append((layer.getName(), layer.getDirection()[0], capacity_sum, usage_sum))
    if not any(capacity for _, _, capacity, _ in layer_totals):
        sys.exit(f"congestion_png: {shown(args.odb)} holds no routing capacity, so global routing has not run")

    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

    def centre(x, y):
        right = xs[x + 1] if x + 1 < columns else die.xMax()
        top = ys[y + 1] if y + 1 < rows else die.yMax()
        return (xs[x] + right) // 2, (ys[y] + top) // 2

    def under_macro(x, y):
        cx, cy = centre(x, y)
        return any(box.xMin() <= cx <= box.xMax() and box.yMin() <= cy <= box.yMax() for box in macros)

    values = []
    for index in range(columns * rows):
        shares = [(usage / capacity, name) for (capacity, usage), name in
                  ((horizontal[index], "H"), (vertical[index], "V")) if capacity > 0]
        values.append(max(shares) if shares else None)

    full = [index for index, value in enumerate(values) if value and value[0] >= 1.0]
    full_macro = sum(1 for index in full if under_macro(index % columns, index // columns))
    ranked = sorted((value[0], index, value[1]) for index, value in enumerate(values)
                    if value and not under_macro(index % columns, index // columns))
    worst = []
    for share, index, name in reversed(ranked[-3:]):
        cx, cy = centre(index % columns, index // columns)
        worst.append(f"{100 * share:.0f}% {name} at ({cx / unit:.1f}, {cy / unit:.1f})")

    overflow_text = "0 tracks"
    if overflow_max[1]:
        name, x, y = overflow_max[1]
        cx, cy = centre(x, y)
        overflow_text = f"{overflow_max[0]} tracks on {name} at ({cx / unit:.1f}, {cy / unit:.1f})"
    routed = [name for name, _, capacity, _ in layer_totals if capacity]
    title = [
        f"Global route congestion of {os.path.basename(args.odb)}, {columns} x {rows} gcells, {routed[0]} to {routed[-1]}",
        "Colour: usage over capacity, the larger of H and V, blockages counted as usage",
        f"Max overflow {overflow_text}, total {overflow_total}",
        f"Gcells at 100%: {len(full)}, {full_macro} of them over macros",
        "Worst outside macros: " + ", ".join(worst),
    ]

    # PICTURE
    map_width, map_height = columns * SCALE, rows * SCALE
    text_width = max(len(line) for line in title) * 6
    width = max(map_width, text_width) + 2 * MARGIN
    legend_top = MARGIN + len(title) * LINE + 4
    map_top = legend_top + 22
    height = map_top + map_height + MARGIN
    pixels = bytearray([WHITE]) * (width * height)

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            pixels[py * width + px] = colour

    def text(px, py, words):
        for character in words.upper():
            for column, bits in enumerate(FONT.get(character, FONT[" "])):
                for row in range(7):
                    if bits >> row & 1:
                        put(px + column, py + row, BLACK)
            px += 6

    for number, line in enumerate(title):
        text(MARGIN, MARGIN + number * LINE, line)

    for step in range(STEPS + 1):
        colour = OVERFLOW if step == STEPS else step
        for px in range(12):
            for py in range(8):
                put(MARGIN + step * 12 + px, legend_top + py, colour)
    for step, label in ((0, "0"), (5, "25"), (10, "50"), (15, "75"), (19, "100")):
        text(MARGIN + step * 12, legend_top + 11, label)
    text(MARGIN + (STEPS + 1) * 12 + 4, legend_top + 1, "overflow")

    for index, value in enumerate(values):
        x, y = index % columns, index // columns
        if value is None:
            colour = EMPTY
        elif value[0] > 1.0:
            colour = OVERFLOW
        else:
            colour = min(STEPS - 1, int(value[0] * STEPS))
        for px in range(SCALE):
            for py in range(SCALE):
                put(MARGIN + x * SCALE + px, map_top + (rows - 1 - y) * SCALE + py, colour)

    def outline(box):
        x0 = MARGIN + int((box.xMin() - die.xMin()) / (die.dx() / map_width))
        x1 = MARGIN + int((box.xMax() - die.xMin()) / (die.dx() / map_width)) - 1
        y0 = map_top + map_height - int((box.yMax() - die.yMin()) / (die.dy() / map_height))
        y1 = map_top + map_height - int((box.yMin() - die.yMin()) / (die.dy() / map_height)) - 1
        for px in range(x0, x1 + 1):
            put(px, y0, BLACK)
            put(px, y1, BLACK)
        for py in range(y0, y1 + 1):
            put(x0, py, BLACK)
            put(x1, py, BLACK)

    for box in macros:
        outline(box)
    outline(die)
    write_png(args.png, width, height, pixels)

    lines = list(title)
    lines.append("")
    lines.append(f"{'layer':<6} {'dir':<4} {'capacity':>10} {'usage':>10} {'usage %':>8}")
    for name, direction, capacity, usage in layer_totals:
        if not capacity:
            continue
        share = f"{100 * usage / capacity:.1f}"
        lines.append(f"{name:<6} {direction:<4} {capacity:>10.0f} {usage:>10.0f} {share:>8}")
    lines.append("")
    lines.append(f"picture {shown(args.png)}, {width} x {height} pixels, {os.path.getsize(args.png)} bytes")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
