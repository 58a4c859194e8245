#!/usr/bin/env python3
"""sha256 of a GDS stream with the time stamps of BGNLIB and BGNSTR set to zero"""
import hashlib
import struct
import sys

STAMPED = {0x0102, 0x0502}


def digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if len(data) < 4:
        raise SystemExit(f"gds_digest: {path} is not a GDS stream")
    sha = hashlib.sha256()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"gds_digest: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"gds_digest: {path} has a record of {length} bytes at byte {offset}")
        record = data[offset:offset + length]
        if kind in STAMPED:
            if length != 28:
                raise SystemExit(f"gds_digest: {path} has a time stamp of {length} bytes at byte {offset}")
            record = record[:4] + bytes(24)
        sha.update(record)
        offset += length
        if kind == 0x0400:
            ended = True
            break
    if not ended:
        raise SystemExit(f"gds_digest: {path} has no ENDLIB record")
    return sha.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_digest.py FILE.gds ...")
    for name in sys.argv[1:]:
        print(f"{digest(name)}  {name}")
