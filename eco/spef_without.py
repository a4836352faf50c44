#!/usr/bin/env python3
# ------------------------------------------------------------------
# spef_without.py
# SPEF copy without the nets an ECO changed
# ------------------------------------------------------------------

"""Usage: spef_without.py SPEF NET_LIST OUT

Copies SPEF to OUT, leaving out the *D_NET sections of the nets that
NET_LIST names one a line, so that the layout ECO estimates them
anew while every other net keeps its extracted parasitics.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    spef_path, list_path, out_path = sys.argv[1:]
    wanted = set(plain(line.strip()) for line in open(list_path) if line.strip())
    names = {}
    dropped = 0
    skipping = False
    in_map = False
    with open(spef_path) as spef, open(out_path, "w") as out:
        for line in spef:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = plain(name.strip())
            elif line.startswith("*D_NET"):
                reference = line.split()[1]
                name = names.get(reference, plain(reference))
                if name in wanted:
                    skipping = True
                    dropped += 1
                    continue
            out.write(line)
    if skipping:
        sys.exit("spef_without: %s ends inside a net" % spef_path)
    print("spef_without: %d of %d changed nets left out of %s" % (dropped, len(wanted), out_path))


if __name__ == "__main__":
    main()
