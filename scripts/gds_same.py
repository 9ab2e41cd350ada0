#!/usr/bin/env python3
"""Exits 0 when GDS files hold the same records, their library and structure dates aside."""
import hashlib
import sys

DATED = (0x01, 0x05)  # BGNLIB and BGNSTR


def digest(path):
    data = open(path, "rb").read()
    summary = hashlib.sha256()
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            sys.exit(f"gds_same: {path} ends inside a record header")
        length = int.from_bytes(data[index:index + 2], "big")
        if length < 4 or index + length > len(data):
            sys.exit(f"gds_same: {path} has a broken record at byte {index}")
        kind = data[index + 2]
        summary.update(data[index + 2:index + 4] if kind in DATED else data[index:index + length])
        index += length
        if kind == 0x04:  # ENDLIB
            break
    else:
        sys.exit(f"gds_same: {path} has no ENDLIB")
    return summary.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: gds_same.py GDS GDS...")
    digests = {path: digest(path) for path in sys.argv[1:]}
    for path, value in digests.items():
        print(f"{value[:16]} {path}")
    return 0 if len(set(digests.values())) == 1 else 1


if __name__ == "__main__":
    sys.exit(main())
