#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_spec_power.py
# Drop items of the run at the specification's SRAM powers
# ------------------------------------------------------------------

import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ir_spec_power.py REPORT_JSON")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        items = report["checks"]["ir"]["items"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL drop at the specification's SRAM powers: no ir result ({error})")
        return 1
    drops = [item for item in items if item["name"].startswith("drop/")]
    if not drops:
        print("FAIL drop at the specification's SRAM powers: the report has no drop item")
        return 1
    for item in drops:
        print(f"{item['status'].upper():5} {item['name']}: {item['text']}")
    if all(item["status"] == "pass" for item in drops):
        print("PASS drop at the specification's SRAM powers")
        return 0
    print("FAIL drop at the specification's SRAM powers")
    return 1


if __name__ == "__main__":
    sys.exit(main())
