#!/usr/bin/env python3
# ==============================================================================
# database_hash.py : content hashes of a layout database's files
# ==============================================================================
"""Print the sha256 of each named file. A GDS is hashed with the dates of its
library and structure records cleared, because the stream writer stamps the
time of writing there."""

import hashlib
import struct
import sys

DATED_RECORDS = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        raise SystemExit(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: database_hash.py FILE...")
    for path in sys.argv[1:]:
        value = gds_digest(path) if path.endswith(".gds") else file_digest(path)
        print(f"{value}  {path.rsplit('/', 1)[-1]}")


if __name__ == "__main__":
    main()
