#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_digest.py
# MD5 of a GDS stream without its dates
# ------------------------------------------------------------------

# The stream writer stamps each library and structure with the time
# of writing, so two builds of one layout differ in those bytes alone.
# The digest zeroes the dates of BGNLIB and BGNSTR and hashes the rest.

import hashlib
import sys

DATED_RECORDS = {0x0102, 0x0502}


def digest(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    raw = hashlib.md5(data).hexdigest()
    position = 0
    dated = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        record = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            sys.exit(f"FAIL gds digest: broken record at byte {position} of {path}")
        if record in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
            dated += 1
        position += length
        if record == 0x0400:
            break
    else:
        sys.exit(f"FAIL gds digest: no ENDLIB record in {path}")
    if dated == 0:
        sys.exit(f"FAIL gds digest: no BGNLIB or BGNSTR record in {path}")
    return raw, hashlib.md5(data).hexdigest(), dated


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py GDS..")
    for path in sys.argv[1:]:
        raw, undated, dated = digest(path)
        print(f"{undated}  {path}  (undated, {dated} dates zeroed; file MD5 {raw})")


if __name__ == "__main__":
    main()
