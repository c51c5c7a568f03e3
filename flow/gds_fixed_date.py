#!/usr/bin/env python3
"""Sets every BGNLIB and BGNSTR date of a GDS file to zero, in place."""
import struct
import sys

DATED = {0x01: "BGNLIB", 0x05: "BGNSTR"}

path = sys.argv[1]
data = bytearray(open(path, "rb").read())
offset = 0
counts = {name: 0 for name in DATED.values()}
while offset < len(data):
    if offset + 4 > len(data):
        sys.exit(f"{path}: record header cut off at byte {offset}")
    length, kind = struct.unpack_from(">HB", data, offset)
    if length < 4 or offset + length > len(data):
        sys.exit(f"{path}: bad record length {length} at byte {offset}")
    if kind in DATED:
        if length != 28:
            sys.exit(f"{path}: {DATED[kind]} of {length} bytes at byte {offset}")
        data[offset + 4:offset + 28] = bytes(24)
        counts[DATED[kind]] += 1
    offset += length
    if kind == 0x04:  # ENDLIB
        break
if counts["BGNLIB"] != 1 or counts["BGNSTR"] == 0:
    sys.exit(f"{path}: {counts['BGNLIB']} BGNLIB and {counts['BGNSTR']} BGNSTR records")
open(path, "wb").write(data)
print(f"{path}: dates cleared in 1 BGNLIB and {counts['BGNSTR']} BGNSTR records")
