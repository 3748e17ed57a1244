#!/usr/bin/env python3
import hashlib
import struct
import sys

# GDS records whose date fields are cleared before the comparison
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    offset = 0
    dated = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"FAIL: {path}: record header cut off at byte {offset}")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"FAIL: {path}: record of length {length} at byte {offset}")
        body = data[offset:offset + length]
        if record in DATED_RECORDS:
            body = body[:4]
            dated += 1
        sha.update(body)
        offset += length
        if record == 0x0400:
            break
    else:
        sys.exit(f"FAIL: {path}: no ENDLIB record")
    return sha.hexdigest(), dated


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_same.py FIRST.gds SECOND.gds")
    first, second = (digest(path) for path in sys.argv[1:])
    if first != second:
        print(f"FAIL: the GDS files differ beyond their dates ({first[0][:16]} with {first[1]} dated records, {second[0][:16]} with {second[1]})")
        sys.exit(1)
    print(f"PASS: equal apart from the dates of {first[1]} library and structure records")


if __name__ == "__main__":
    main()
