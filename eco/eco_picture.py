#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_picture.py
# Picture of the ECO layout with the ECO's cells marked
# ------------------------------------------------------------------
"""Draw the final DEF of the ECO as a PNG, one colour for each kind of cell.

Usage: eco_picture.py [--spares PATTERN] DEF LEF_DIR CHANGES PNG

CHANGES is the ECO's list of changed cells (eco_changes.txt), or "-"
for a layout without an ECO, whose cells are then all grey. Macros
are green, cells that the ECO kept are grey, the copied cone cells red,
new flops blue, repair, port and hold buffers orange. Fill, taps and
decap are left out. The picture is drawn at four pixels a micrometre,
with the origin at the bottom left.

With --spares, added cells of that name pattern are spare cells,
purple, each island framed in purple, and cells whose Vt the ECO
swapped are cyan. Hold buffers and swapped cells, a micrometre or two
wide, are framed in their colour too, so that they show at this scale.
"""

import argparse
import fnmatch
import glob
import os
import re
import struct
import sys
import zlib

import numpy

SCALE = 4  # pixels per micrometre

COLOURS = {
    "background": (255, 255, 255),
    "outline": (0, 0, 0),
    "macro": (120, 190, 120),
    "kept": (200, 200, 200),
    "cone": (220, 30, 30),
    "flop": (30, 60, 220),
    "buffer": (240, 150, 0),
    "spare": (150, 40, 190),
    "swapped": (0, 180, 200),
}

# Frame margins in micrometres
ISLAND_MARGIN = 2.0
MARKER_MARGIN = 1.5

PHYSICAL = re.compile(r"^(FILLER|TAP|DECAP|PHY_|WELLTAP)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"FAIL ECO picture: {message}")
    sys.exit(1)


def read_sizes(lef_dir):
    """Size in micrometres of every macro in the LEF files of a folder."""
    sizes = {}
    files = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not files:
        fail(f"no LEF file in {lef_dir}")
    for path in files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_changes(path, spares=None):
    """Kinds of the ECO's added and swapped cells, by instance name."""
    kinds = {}
    with open(path) as changes:
        for line in changes:
            words = line.split()
            if spares and len(words) == 4 and words[0] == "swapped":
                kinds[words[1]] = "swapped"
            if len(words) >= 3 and words[0] == "added":
                name, master = words[1], words[2]
                if spares and fnmatch.fnmatchcase(name, spares):
                    kinds[name] = "spare"
                elif "DFF" in master or "SDF" in master:
                    kinds[name] = "flop"
                elif name.startswith("eco") and "._" in name:
                    kinds[name] = "cone"
                else:
                    kinds[name] = "buffer"
    if not kinds:
        fail(f"no added cell in {path}")
    return kinds


def read_def(path):
    """Database units, die size and (name, master, x, y, orientation) of each placed cell."""
    units = None
    die = None
    cells = []
    with open(path) as def_file:
        text = def_file.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = [int(value) for value in match.groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if units is None or die is None or section is None:
        fail(f"{path} has no units, die area or components")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            fail(f"unread component entry: {entry.strip()[:80]}")
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not placed:
            fail(f"component {words[1]} is not placed")
        cells.append((words[1], words[2], int(placed.group(2)), int(placed.group(3)), placed.group(4)))
    return units, die, cells


def write_png(path, image):
    """Write an RGB array as a PNG without any imaging package."""
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


def box_rows_columns(height, left, bottom, right, top):
    """Pixel rows and columns of a box in micrometres, rows counted from the top."""
    column_0 = int(left * SCALE)
    column_1 = max(column_0 + 1, int(right * SCALE))
    row_0 = height - max(int(bottom * SCALE) + 1, int(top * SCALE))
    row_1 = height - int(bottom * SCALE)
    return row_0, row_1, column_0, column_1


def draw_frame(image, box, margin, colour):
    """Two-pixel frame around a box, the margin outside it."""
    height, width, _ = image.shape
    left, bottom, right, top = box
    row_0, row_1, column_0, column_1 = box_rows_columns(
        height, left - margin, bottom - margin, right + margin, top + margin)
    row_0, column_0 = max(row_0, 0), max(column_0, 0)
    row_1, column_1 = min(row_1, height), min(column_1, width)
    image[row_0:row_0 + 2, column_0:column_1] = colour
    image[row_1 - 2:row_1, column_0:column_1] = colour
    image[row_0:row_1, column_0:column_0 + 2] = colour
    image[row_0:row_1, column_1 - 2:column_1] = colour


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("Usage: ")[1].splitlines()[0])
    parser.add_argument("--spares", help="name pattern of the ECO's spare cells")
    parser.add_argument("def_path")
    parser.add_argument("lef_dir")
    parser.add_argument("changes_path")
    parser.add_argument("png_path")
    options = parser.parse_args()
    def_path, png_path = options.def_path, options.png_path
    sizes = read_sizes(options.lef_dir)
    kinds = {} if options.changes_path == "-" else read_changes(options.changes_path, options.spares)
    units, die, cells = read_def(def_path)

    width = int((die[2] - die[0]) / units * SCALE) + 1
    height = int((die[3] - die[1]) / units * SCALE) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["background"]

    kind_names = ["macro", "kept", "cone", "flop", "buffer"]
    if options.spares:
        kind_names += ["spare", "swapped"]
    counts = {kind: 0 for kind in kind_names}
    found = set()
    islands = {}
    # Kept cells first, so that the ECO's cells lie on top of them.
    layers = {kind: [] for kind in counts}
    for name, master, x, y, orientation in cells:
        if PHYSICAL_MASTER.match(master) or PHYSICAL.match(name):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")
        size_x, size_y = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if name in kinds:
            kind = kinds[name]
            found.add(name)
        elif master.startswith("fake"):
            kind = "macro"
        else:
            kind = "kept"
        counts[kind] += 1
        left = (x - die[0]) / units
        bottom = (y - die[1]) / units
        box = (left, bottom, left + size_x, bottom + size_y)
        layers[kind].append(box)

        # spare_<island>_<role>
        if kind == "spare":
            island = name.split("_")[1] if name.count("_") >= 2 else name
            low = islands.get(island, box)
            islands[island] = (min(low[0], box[0]), min(low[1], box[1]), max(low[2], box[2]), max(low[3], box[3]))

    missing = set(kinds) - found
    if missing:
        fail(f"{len(missing)} added cells are not in {def_path}, such as {sorted(missing)[0]}")

    for kind in ("macro", "kept", "buffer", "swapped", "cone", "flop", "spare"):
        for left, bottom, right, top in layers.get(kind, []):
            row_0, row_1, column_0, column_1 = box_rows_columns(height, left, bottom, right, top)
            image[row_0:row_1, column_0:column_1] = COLOURS[kind]
    if options.spares:
        for box in islands.values():
            draw_frame(image, box, ISLAND_MARGIN, COLOURS["spare"])
        for kind in ("buffer", "swapped"):
            for box in layers[kind]:
                draw_frame(image, box, MARKER_MARGIN, COLOURS[kind])
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = COLOURS["outline"]

    write_png(png_path, image)
    islands_text = f" in {len(islands)} islands" if options.spares else ""
    print(
        "ECO picture: "
        + ", ".join(f"{counts[kind]} {kind}" for kind in counts)
        + f" cells drawn{islands_text} in {png_path} ({width} x {height} px)"
    )


if __name__ == "__main__":
    main()
