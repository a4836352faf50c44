#!/usr/bin/env python3
# ------------------------------------------------------------------
# frozen_list.py
# Frozen-layout exceptions from the ECO's change report
# ------------------------------------------------------------------

"""Usage: frozen_list.py [options] CHANGES OUT_TOML

CHANGES is the report that a layout ECO writes (lines "added NAME
MASTER", "removed NAME MASTER", "swapped NAME OLD NEW" and "moved NAME
..."). OUT_TOML gets the [frozen] table of the ECO level: the start
layout, what must stay as it was, and the cells that the ECO may
change, each group with its reason.

Without --spares the table is release 1.1's: the cells the ECO removed
and the added flops that joined the clock tree are named one by one.
With --spares, added cells of that name pattern are spare islands,
covered by the pattern itself; any moved cell is named, and a removed
cell or an added flop that is not a spare stops the script, since the
table could give no reason for it.
"""

import argparse
import fnmatch
import re
import sys

HEADER = """# ------------------------------------------------------------------
# {level}.frozen.toml
# ECO exceptions to the frozen {base} layout (generated)
# ------------------------------------------------------------------

# Written by eco/frozen_list.py from the layout ECO's change report;
# make {target} writes it anew.
"""

DEFAULT_KEEP = "ports,pins,pin_order,outline,placement,clock_tree"


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def toml_list(names):
    return "[" + ", ".join(toml_string(name) for name in names) + "]"


def read_changes(path):
    changes = {"added": [], "removed": [], "swapped": [], "moved": []}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] in ("added", "removed"):
            changes[words[0]].append((words[1], words[2]))
        elif len(words) == 4 and words[0] == "swapped":
            changes["swapped"].append((words[1], words[2], words[3]))
        elif len(words) >= 2 and words[0] == "moved":
            changes["moved"].append((words[1],))
    return changes


def counted(number, one, more):
    return "%d %s" % (number, one if number == 1 else more)


def is_flop(master):
    return re.match(r"^SDF", master) is not None


# Kit names end in the Vt flavour (_R, _L or _SL)
def without_vt(master):
    return re.sub(r"_(R|L|SL)$", "", master)


def cone_exceptions(changes, path):
    removed = [name for name, _ in changes["removed"]]
    added_flops = [name for name, master in changes["added"] if is_flop(master)]
    if not removed and not added_flops:
        sys.exit("frozen_list: no removed cell and no added flop in " + path)
    reason = ("%d gates of the changed registers' old fan-in cones, 1.0's hold buffers on them "
              "included, are removed because the copied cones replace them; %d added flops join the "
              "clock tree at the leaf of their neighbours and are stitched into the scan chains"
              % (len(removed), len(added_flops)))
    summary = "%d removed, %d added flops" % (len(removed), len(added_flops))
    return sorted(removed) + sorted(added_flops), reason, summary


def spare_exceptions(changes, path, pattern):
    spares = [(name, master) for name, master in changes["added"] if fnmatch.fnmatchcase(name, pattern)]
    if not spares:
        sys.exit("frozen_list: no added cell named %s in %s" % (pattern, path))
    if changes["removed"]:
        sys.exit("frozen_list: %d cells removed in %s, such as %s; this ECO may remove none"
                 % (len(changes["removed"]), path, changes["removed"][0][0]))
    other_flops = [name for name, master in changes["added"]
                   if is_flop(master) and not fnmatch.fnmatchcase(name, pattern)]
    if other_flops:
        sys.exit("frozen_list: %d added flops in %s are not spares, such as %s"
                 % (len(other_flops), path, other_flops[0]))

    # spare_<island>_<role>
    islands = {name.split("_")[1] for name, _ in spares if len(name.split("_")) >= 3}
    ties = [name for name, master in spares if master.startswith("TIELO")]
    vt_swaps = [name for name, old, new in changes["swapped"] if without_vt(old) == without_vt(new)]
    resized = len(changes["swapped"]) - len(vt_swaps)
    moved = sorted(name for name, in changes["moved"])

    sentences = ["%d spare cells in %d islands (%s), each island's tie cell among them, are new logic "
                 "that drives nothing, placed on sites that the removed fill left free"
                 % (len(spares), len(islands), pattern)]
    sentences.append("The ECO's Vt swaps, %d of them, are size changes that keep their footprint, "
                     "so they move no cell" % len(vt_swaps))
    if resized:
        sentences.append(counted(resized, "cell takes", "cells take") + " another drive strength")
    if moved:
        sentences.append(counted(len(moved), "cell is", "cells are") + " moved because the new size needs another site")
    else:
        sentences.append("No cell is moved")
    others = len(changes["added"]) - len(spares)
    summary = "%d spares with %d tie cells in %d islands, %d other cells added, %d Vt swaps, %d other resizes, " \
              "%d moved" % (len(spares), len(ties), len(islands), others, len(vt_swaps), resized, len(moved))
    return [pattern] + moved, ". ".join(sentences) + ".", summary


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0][len("Usage: "):])
    parser.add_argument("changes")
    parser.add_argument("out_toml")
    parser.add_argument("--level", default="palmas_rtr_eco1", help="level whose configuration includes the table")
    parser.add_argument("--base", default="1.0", help="release whose layout the ECO starts from")
    parser.add_argument("--start", default="build/flow/final/palmas_rtr.def", help="the start layout's final DEF")
    parser.add_argument("--keep", default=DEFAULT_KEEP, help="kinds kept, separated by commas")
    parser.add_argument("--spares", help="name pattern of the spare cells")
    parser.add_argument("--target", default="eco-frozen", help="make target that writes the table")
    options = parser.parse_args()

    changes = read_changes(options.changes)
    if options.spares:
        names, reason, summary = spare_exceptions(changes, options.changes, options.spares)
    else:
        names, reason, summary = cone_exceptions(changes, options.changes)

    with open(options.out_toml, "w") as out:
        out.write(HEADER.format(level=options.level, base=options.base, target=options.target))
        out.write("\n[frozen]\n")
        out.write("start  = %s\n" % toml_string(options.start))
        out.write("keep   = %s\n" % toml_list(options.keep.split(",")))
        out.write("reason = %s\n" % toml_string(reason))
        out.write("except = [\n")
        for name in names:
            out.write("    %s,\n" % toml_string(name))
        out.write("]\n")
    print("frozen_list: " + summary)


if __name__ == "__main__":
    main()
