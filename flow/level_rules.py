#!/usr/bin/env python3
# ------------------------------------------------------------------
# level_rules.py
# Extraction rules that a level's sign-off configuration names
# ------------------------------------------------------------------
"""Print the extraction rules file of a sign-off configuration.

Usage: level_rules.py CONFIG

The project checks and the hand-off of a level extract the routed
wires with the rules that the level's sign-off configuration gives in
its [[corner]] tables, so that a check reads the parasitics that
sign-off reads. Every corner must name one and the same file: the kit
ships one set of rules. A configuration without corners, a corner
without rules, or corners with different rules is an error, and the
script then prints nothing and exits 1.
"""

import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: level_rules.py CONFIG")
    config = sys.argv[1]
    try:
        with open(config, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"level_rules.py: {config}: {error}")
    corners = table.get("corner", [])
    if not corners:
        sys.exit(f"level_rules.py: {config} has no [[corner]] tables")
    rules = set()
    for corner in corners:
        path = corner.get("rcx")
        if not path:
            sys.exit(f"level_rules.py: corner {corner.get('name', '?')} of {config} names no rcx file")
        rules.add(path)
    if len(rules) != 1:
        sys.exit(f"level_rules.py: corners of {config} name different rules: {sorted(rules)}")
    print(rules.pop())


if __name__ == "__main__":
    main()
