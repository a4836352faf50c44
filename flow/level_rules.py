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
ships one set of rules. Entries of [vars] and environment variables in
the path are expanded. A configuration without corners, a corner
without rules, a name left unexpanded, or corners with different rules
is an error, and the script then prints nothing and exits 1.
"""

import os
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
    variables = table.get("vars", {})
    rules = set()
    for corner in corners:
        path = corner.get("rcx")
        if not path:
            sys.exit(f"level_rules.py: corner {corner.get('name', '?')} of {config} names no rcx file")
        for name in sorted(variables, key=len, reverse=True):
            path = path.replace("$" + name, str(variables[name]))
        path = os.path.expandvars(path)
        if "$" in path:
            sys.exit(f"level_rules.py: {config} leaves '{path}' unexpanded")
        rules.add(path)
    if len(rules) != 1:
        sys.exit(f"level_rules.py: corners of {config} name different rules: {sorted(rules)}")
    print(rules.pop())


if __name__ == "__main__":
    main()
