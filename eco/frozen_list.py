#!/usr/bin/env python3
# ------------------------------------------------------------------
# frozen_list.py
# Frozen-layout exceptions from the ECO's change report
# ------------------------------------------------------------------

"""Usage: frozen_list.py CHANGES OUT_TOML

CHANGES is the report eco_layout.tcl writes (lines "removed NAME
MASTER" and "added NAME MASTER"). OUT_TOML gets the [frozen] table of
the ECO level: release 1.0's final DEF as start, what must stay as it
was, and the cells the ECO removed or whose flops joined the clock
tree, each group with its reason.
"""

import re
import sys

HEADER = """# ------------------------------------------------------------------
# palmas_rtr_eco1.frozen.toml
# ECO exceptions to the frozen 1.0 layout (generated)
# ------------------------------------------------------------------

# Written by eco/frozen_list.py from the layout ECO's change report;
# make eco-frozen writes it anew.
"""


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    changes_path, out_path = sys.argv[1:]
    removed = []
    added_flops = []
    for line in open(changes_path):
        words = line.split()
        if len(words) == 3 and words[0] == "removed":
            removed.append(words[1])
        elif len(words) == 3 and words[0] == "added" and re.match(r"^SDF", words[2]):
            added_flops.append(words[1])
    if not removed and not added_flops:
        sys.exit("frozen_list: no removed cell and no added flop in " + changes_path)
    names = sorted(removed) + sorted(added_flops)
    with open(out_path, "w") as out:
        out.write(HEADER)
        out.write("\n[frozen]\n")
        out.write('start  = "build/flow/final/palmas_rtr.def"\n')
        out.write('keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write("reason = \"%d gates of the changed registers' old fan-in cones, 1.0's hold buffers on them "
                  "included, are removed because the copied cones replace them; %d added flops join the "
                  "clock tree at the leaf of their neighbours and are stitched into the scan chains\"\n"
                  % (len(removed), len(added_flops)))
        out.write("except = [\n")
        for name in names:
            out.write("    %s,\n" % toml_string(name))
        out.write("]\n")
    print("frozen_list: %d removed, %d added flops" % (len(removed), len(added_flops)))


if __name__ == "__main__":
    main()
