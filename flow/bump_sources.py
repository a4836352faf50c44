#!/usr/bin/env python3
# ------------------------------------------------------------------
# bump_sources.py
# Supply feed points under the chip's bumps
# ------------------------------------------------------------------

import re
import sys

PAD_UM = 16.0
PITCH_UM = 40.0
STEP_UM = 2.0
RAIL_OFFSET_UM = 20.0
STRAP_LAYER = "M7"
ALIGNMENTS = {"centre": "centred on the die", "corner": "aligned to the die's lower left corner"}


def read_def(path):
    units = None
    die = None
    design = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2] / units, numbers[3] / units
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE STRIPE\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if wire and wire.group(1) == STRAP_LAYER and net in straps:
                    x0, y0 = int(wire.group(3)), int(wire.group(4))
                    x1 = x0 if wire.group(5) == "*" else int(wire.group(5))
                    y1 = y0 if wire.group(6) == "*" else int(wire.group(6))
                    if x0 == x1:
                        straps[net].append((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    if units is None or die is None:
        sys.exit("FAIL bump sources: no UNITS or DIEAREA in " + path)
    for name, found in straps.items():
        if not found:
            sys.exit(f"FAIL bump sources: no {STRAP_LAYER} straps on {name}")
    if design is None:
        sys.exit(f"FAIL bump sources: no DESIGN line in {path}")
    return design, die, straps


# A centred array sets VDD half an offset below and left of the die's
# centre and VSS half an offset above and right of it. A corner-aligned
# array puts a VDD pad on the die's lower left corner and the first VSS
# pad one offset inside it.
def pad_origin(die, net, align):
    if align == "corner":
        shift = 0.0 if net == "VDD" else RAIL_OFFSET_UM
        return shift, shift
    shift = -RAIL_OFFSET_UM / 2 if net == "VDD" else RAIL_OFFSET_UM / 2
    return tuple((size / 2 + shift) % PITCH_UM for size in die)


def pad_centres(origin, die):
    x = origin[0]
    while x < die[0]:
        y = origin[1]
        while y < die[1]:
            yield x, y
            y += PITCH_UM
        x += PITCH_UM


# A pad joins every strap under it over the pad's whole height, so each
# such strap is fed at points 2 um apart along that length.
def feed_points(die, straps, origin):
    points = []
    steps = int(PAD_UM / STEP_UM)
    for cx, cy in pad_centres(origin, die):
        for x, y_low, y_high in straps:
            if abs(x - cx) > PAD_UM / 2:
                continue
            for step in range(steps + 1):
                y = cy - PAD_UM / 2 + step * STEP_UM
                if y_low <= y <= y_high:
                    points.append((x, y))
    return sorted(set(points))


def main():
    if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] not in ALIGNMENTS):
        sys.exit("usage: bump_sources.py DEF OUTPUT_TOML [centre|corner]")
    align = sys.argv[3] if len(sys.argv) == 4 else "centre"
    design, die, straps = read_def(sys.argv[1])
    lines = [
        "# ------------------------------------------------------------------",
        f"# {design}.sources.toml",
        "# Supply feed points under the bumps (generated)",
        "# ------------------------------------------------------------------",
        "",
        "# Written by flow/bump_sources.py from the routed DEF: 16 um pads on",
        f"# a 40 um pitch for each rail, {ALIGNMENTS[align]}, VSS offset",
        "# from VDD by 20 um in both directions, fed only where an M7 strap",
        "# passes under a pad, at points 2 um apart over the pad's height.",
        "",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = feed_points(die, straps[net], pad_origin(die, net, align))
        if not points:
            sys.exit(f"FAIL bump sources: no {net} strap under a pad")
        body = ",\n    ".join(f'["{STRAP_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [\n    {body},\n]")
        print(f"{net}: {len(points)} feed points")
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
