#!/usr/bin/env python3
# ------------------------------------------------------------------
# make_bad.py
# Copy of a layout with one spare island removed
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "checks"))
import island_check  # noqa: E402


# The island removed is the one whose loss leaves a standard cell
# farthest from every other island, so the copy is the hardest case of
# its kind for the check.
def costliest_island(units, components):
    islands = island_check.find_islands(components, [])
    centres = []
    for index, cells in sorted(islands.items()):
        points = [cell.centre(units) for cell in cells.values() if cell.placed]
        if points:
            centres.append((index, (sum(point[0] for point in points) / len(points),
                                    sum(point[1] for point in points) / len(points))))
    if len(centres) < 2:
        sys.exit("make_bad: fewer than two placed islands")
    loss = {index: 0.0 for index, _ in centres}
    for cell in island_check.standard_cells(components):
        if not cell.placed:
            continue
        point = cell.centre(units)
        distances = sorted((island_check.manhattan(point, centre), index) for index, centre in centres)
        (first, index), (second, _) = distances[0], distances[1]
        loss[index] = max(loss[index], second)
    return max(loss, key=lambda index: loss[index]), loss


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF without one spare island.")
    parser.add_argument("def_in", metavar="DEF")
    parser.add_argument("def_out", metavar="BAD_DEF")
    parser.add_argument("--lef-dir", default=island_check.LEF_DIR)
    parser.add_argument("--index", type=int, help="island to remove")
    args = parser.parse_args()

    masters = island_check.read_lef([os.path.join(args.lef_dir, name) for name in island_check.LEF_FILES])
    units, components, nets, pin_net = island_check.read_def(args.def_in, masters)
    if args.index is None:
        index, loss = costliest_island(units, components)
        print("make_bad: island %d removed; its cells would be up to %.2f um from another island"
              % (index, loss[index]))
    else:
        index = args.index
        print("make_bad: island %d removed" % index)

    prefix = "spare_%d_" % index
    tie_net = prefix + "lo"
    members = {name for name in components if name.startswith(prefix)}
    if not members or tie_net not in nets:
        sys.exit("make_bad: no island %d (cells %s*, net %s) in %s" % (index, prefix, tie_net, args.def_in))
    for net, pins in nets.items():
        if net != tie_net and any(inst in members for inst, _ in pins):
            sys.exit("make_bad: net %s reaches island %d; no clean copy can be made" % (net, index))

    with open(args.def_in) as handle:
        text = handle.read()

    # Whole statements of the island's cells and of its tie net, then
    # the section counts
    cells = "|".join(re.escape(name) for name in sorted(members))
    text, removed_cells = re.subn(r"^[ \t]*-[ \t]+(?:%s)\s[^;]*;[ \t]*\n" % cells, "", text, flags=re.M)
    text, removed_nets = re.subn(r"^[ \t]*-[ \t]+%s\s[^;]*;[ \t]*\n" % re.escape(tie_net), "", text, flags=re.M)
    if removed_cells != len(members) or removed_nets != 1:
        sys.exit("make_bad: removed %d of %d cells and %d nets" % (removed_cells, len(members), removed_nets))
    for name, removed in (("COMPONENTS", removed_cells), ("NETS", removed_nets)):
        text, changed = re.subn(r"^(%s) (\d+) ;" % name,
                                lambda match: "%s %d ;" % (match.group(1), int(match.group(2)) - removed),
                                text, count=1, flags=re.M)
        if changed != 1:
            sys.exit("make_bad: no %s header" % name)

    with open(args.def_out, "w") as handle:
        handle.write(text)
    print("make_bad: %d cells and net %s removed, written to %s" % (removed_cells, tie_net, args.def_out))


if __name__ == "__main__":
    main()
