#!/usr/bin/env python3
# ==============================================================================
# gds_content_sum.py    GDS checksum without its time stamps
# ==============================================================================
"""Print the SHA-256 of a GDS stream whose library and structure dates are
set to zero, so that two writes of the same layout give the same sum."""

import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)
CHUNK = 1 << 24


def content_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    start = 0
    length_total = len(data)
    while position < length_total:
        if position + 4 > length_total:
            raise SystemExit(f"{path}: stream ends inside a record header at byte {position}")
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4:
            raise SystemExit(f"{path}: record of length {length} at byte {position}")
        if kind in DATED:
            digest.update(data[start:position + 4])
            digest.update(bytes(length - 4))
            start = position + length
        position += length
        if kind == 0x0400:
            break
    digest.update(data[start:position])
    if kind != 0x0400:
        raise SystemExit(f"{path}: no ENDLIB record")
    return digest.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_content_sum.py GDS...")
    for name in sys.argv[1:]:
        print(f"{content_sum(name)}  {name}")
