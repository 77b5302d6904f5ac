#!/usr/bin/env python3
import re
import struct
import sys
import zlib

# LAYER COLOURS
LAYER_COLOURS = {
    "M1": (120, 120, 120),
    "M2": (40, 110, 220),
    "M3": (220, 40, 40),
    "M4": (30, 160, 60),
    "M5": (200, 120, 0),
    "M6": (150, 40, 190),
    "M7": (0, 160, 170),
}
BACKGROUND = (255, 255, 255)
CELL_EDGE = (205, 205, 205)
SPARE_FREE = (190, 190, 190)
SPARE_USED = (255, 200, 60)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x) / units, int(y) / units)
    nets_text = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for block in re.split(r"\n\s*- ", nets_text)[1:]:
        name = block.split(None, 1)[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0])
        segments = []
        if "+ ROUTED" in block:
            routed = block.split("+ ROUTED", 1)[1]
            for piece in re.split(r"\bNEW\b", routed):
                layer = piece.split()[0] if piece.split() else ""
                points = []
                for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", piece):
                    last_x, last_y = points[-1] if points else (0, 0)
                    points.append((last_x if x == "*" else int(x) / units, last_y if y == "*" else int(y) / units))
                for first, second in zip(points, points[1:]):
                    segments.append((layer, first, second))
        nets[name] = (pins, segments)
    return cells, nets


# The spares that the change uses: a gate whose output is on a net, a flop whose data input has
# left its cluster's tie.
def used_spares(cells, nets):
    used = set()
    for name, (pins, segments) in nets.items():
        if "tie_lo" in name:
            continue
        for instance, pin in pins:
            if not instance.startswith("spare_"):
                continue
            if pin in ("Y", "H") or (pin == "D" and cells[instance][0].startswith("SDFH")):
                used.add(instance)
    return used


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 9:
        sys.exit("usage: eco_picture.py DEF PNG X0 Y0 X1 Y1 PIXELS_PER_UM LEF...")
    def_path, png_path = sys.argv[1:3]
    x0, y0, x1, y1, scale = (float(value) for value in sys.argv[3:8])
    sizes = read_sizes(sys.argv[8:])
    cells, nets = read_def(def_path)
    used = used_spares(cells, nets)
    width = int((x1 - x0) * scale)
    height = int((y1 - y0) * scale)
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(left, bottom, right, top, colour):
        for y in range(max(0, int((y1 - top) * scale)), min(height, int((y1 - bottom) * scale) + 1)):
            for x in range(max(0, int((left - x0) * scale)), min(width, int((right - x0) * scale) + 1)):
                index = (y * width + x) * 3
                pixels[index:index + 3] = bytes(colour)

    # Cells as outlines, the spares filled.
    for name, (master, x, y) in cells.items():
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        cell_width, cell_height = sizes[master]
        if not (x0 - cell_width <= x <= x1 and y0 - cell_height <= y <= y1):
            continue
        if name.startswith("spare_"):
            fill(x, y, x + cell_width, y + cell_height, SPARE_FREE)
        else:
            edge = 1.0 / scale
            fill(x, y, x + cell_width, y + edge, CELL_EDGE)
            fill(x, y, x + edge, y + cell_height, CELL_EDGE)

    # Wires of every net with a pin on a used spare.
    half = 1.0 / scale
    drawn = 0
    for name, (pins, segments) in nets.items():
        if not any(instance in used for instance, pin in pins):
            continue
        drawn += 1
        for layer, (ax, ay), (bx, by) in segments:
            colour = LAYER_COLOURS.get(layer)
            if colour is None:
                continue
            fill(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half, colour)
    # The used spares on top of their wires.
    for name in used:
        master, x, y = cells[name]
        cell_width, cell_height = sizes[master]
        fill(x, y, x + cell_width, y + cell_height, (0, 0, 0))
        edge = 1.5 / scale
        fill(x + edge, y + edge, x + cell_width - edge, y + cell_height - edge, SPARE_USED)
    write_png(png_path, width, height, pixels)
    print(f"{len(used)} spares used, {drawn} nets drawn, {width} x {height} pixels")


if __name__ == "__main__":
    main()
