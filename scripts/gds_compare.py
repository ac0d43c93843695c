#!/usr/bin/env python3
"""Compare GDS files record by record, leaving out only the time stamps.

A GDS file dates its library (BGNLIB) and each structure (BGNSTR), so two
streams of the same layout differ in those bytes alone. This reads every
record of each file, blanks the dates, and exits 0 if all files give the same
digest, 1 if they differ, and 2 if a file cannot be read as GDS.
"""

import hashlib
import struct
import sys

DATED = (0x01, 0x05)  # BGNLIB, BGNSTR


def digest(path):
    """The digest and record count of a GDS file without its dates."""
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        sys.exit(f"gds_compare: cannot read {path}: {error}")
    if len(data) < 4:
        print(f"gds_compare: {path} is no GDS file")
        sys.exit(2)
    sha = hashlib.sha256()
    records = 0
    offset = 0
    ended = False
    while offset + 4 <= len(data):
        (length,) = struct.unpack(">H", data[offset:offset + 2])
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            print(f"gds_compare: {path}: bad record at byte {offset}")
            sys.exit(2)
        record = data[offset:offset + length]
        sha.update(record[:4] if kind in DATED else record)
        records += 1
        offset += length
        if kind == 0x04:  # ENDLIB
            ended = True
            break
    if not ended:
        print(f"gds_compare: {path} has no end of library")
        sys.exit(2)
    return sha.hexdigest(), records


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: gds_compare.py GDS GDS [GDS ...]")
    results = [(path, *digest(path)) for path in sys.argv[1:]]
    for path, value, records in results:
        print(f"gds_compare: {value[:16]} {records} records {path}")
    if len({value for _, value, _ in results}) != 1:
        print("gds_compare: DIFFER")
        sys.exit(1)
    print("gds_compare: same apart from time stamps")


if __name__ == "__main__":
    main()
