#!/usr/bin/env python3
# ------------------------------------------------------------------
# sram_views.py
# SRAM timing views without their energy tables
# ------------------------------------------------------------------

# The drop analysis takes each SRAM at the specification's power. The
# fake SRAM views carry energy tables of their own, which the sign-off
# power count adds to that figure, so these copies drop every
# internal_power group and keep the rest of each view unchanged.

import re
import sys


def strip_groups(text, group):
    kept = []
    position = 0
    for match in re.finditer(r"^[ \t]*" + group + r"\s*\(\s*\)\s*\{", text, re.M):
        if match.start() < position:
            continue
        kept.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit(f"FAIL SRAM views: unbalanced {group} group")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if index < len(text) and text[index] == "\n":
            index += 1
        position = index
    kept.append(text[position:])
    return "".join(kept)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: sram_views.py OUTPUT_DIR VIEW.lib ...")
    for path in sys.argv[2:]:
        with open(path) as handle:
            text = handle.read()
        stripped = strip_groups(text, "internal_power")
        if "internal_power" in stripped or stripped == text:
            sys.exit(f"FAIL SRAM views: {path} has no energy table to remove, or one was left")
        stripped, leakages = re.subn(r"(\bcell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", stripped)
        if leakages != 1:
            sys.exit(f"FAIL SRAM views: {path} has {leakages} cell leakage figures, not one")
        if stripped.count("timing()") != text.count("timing()") or not stripped.count("timing()"):
            sys.exit(f"FAIL SRAM views: {path} lost timing arcs")
        name = path.rsplit("/", 1)[-1]
        with open(f"{sys.argv[1]}/{name}", "w") as handle:
            handle.write(stripped)
        print(f"{name}: {text.count('internal_power')} energy tables removed, leakage set to zero, "
              f"{stripped.count('timing()')} timing arcs kept")


if __name__ == "__main__":
    main()
