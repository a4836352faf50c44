#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_islands.py
# Spare island places from the floorplan's regions
# ------------------------------------------------------------------

"""Usage: spare_islands.py LAYOUT.def LEF_DIR PITCH_UM OUT.txt

Writes one line an island, "island INDEX REGION X_UM Y_UM", with the
islands on the centre line of each standard-cell region at a pitch of
at most PITCH_UM along it.
"""

import math
import re
import sys

# Gaps between macro columns narrower than this are the back-to-back
# gaps under placement blockages. The 4 um clock spine holds port
# buffers and gets islands of its own.
CHANNEL_MIN_UM = 3.0


def macro_sizes(lef_dir, names):
    sizes = {}
    for name in names:
        with open(f"{lef_dir}/{name}.lef") as lef:
            text = lef.read()
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        if not match:
            sys.exit(f"spare_islands.py: no SIZE in {name}.lef")
        sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_layout(path):
    with open(path) as layout:
        text = layout.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
    if not rows:
        sys.exit("spare_islands.py: no rows in the layout")
    row_height = None
    core = [math.inf, math.inf, -math.inf, -math.inf]
    ys = sorted({int(row[1]) for row in rows})
    if len(ys) > 1:
        row_height = ys[1] - ys[0]
    for x, y, count, step in rows:
        x, y, count, step = int(x), int(y), int(count), int(step)
        core[0] = min(core[0], x)
        core[1] = min(core[1], y)
        core[2] = max(core[2], x + count * step)
        core[3] = max(core[3], y + row_height)
    macros = re.findall(r"^\s+- \S+ (fake\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    if not macros:
        sys.exit("spare_islands.py: no macros in the layout")
    return units, [value / units for value in core], macros


def spread(start, end, pitch):
    count = max(1, math.ceil((end - start) / pitch - 1e-9))
    return [start + (end - start) * (index + 0.5) / count for index in range(count)]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    layout, lef_dir, pitch, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    units, core, macros = read_layout(layout)
    sizes = macro_sizes(lef_dir, sorted({macro[0] for macro in macros}))

    # Macro columns
    columns = {}
    for master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        box = columns.setdefault(round(x0, 3), [x0, y0, x0 + width, y0 + height])
        box[1] = min(box[1], y0)
        box[2] = max(box[2], x0 + width)
        box[3] = max(box[3], y0 + height)
    columns = sorted(columns.values())
    bottom = min(box[1] for box in columns)
    top = max(box[3] for box in columns)

    # Regions
    regions = [("west", core[0], bottom, columns[0][0], top)]
    for left, right in zip(columns, columns[1:]):
        if right[0] - left[2] >= CHANNEL_MIN_UM:
            name = "spine" if right[0] - left[2] < 6.0 else f"channel{len(regions) - 1}"
            regions.append((name, left[2], bottom, right[0], top))
    regions.append(("east", columns[-1][2], bottom, core[2], top))
    regions.append(("south", core[0], core[1], core[2], bottom))
    regions.append(("north", core[0], top, core[2], core[3]))

    # Islands
    lines = []
    for name, x0, y0, x1, y1 in regions:
        if x1 - x0 >= y1 - y0:
            points = [(x, (y0 + y1) / 2) for x in spread(x0, x1, pitch)]
        else:
            points = [((x0 + x1) / 2, y) for y in spread(y0, y1, pitch)]
        for x, y in points:
            lines.append(f"island {len(lines)} {name} {x:.3f} {y:.3f}")
    with open(out, "w") as islands:
        islands.write("\n".join(lines) + "\n")
    for name, x0, y0, x1, y1 in regions:
        print(f"region {name:10s} {x0:8.2f} {y0:8.2f} {x1:8.2f} {y1:8.2f}  {x1 - x0:6.2f} x {y1 - y0:6.2f} um")
    print(f"{len(lines)} islands at a pitch of at most {pitch} um")


if __name__ == "__main__":
    main()
