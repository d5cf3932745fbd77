#!/usr/bin/env python3
"""GDS digest without time stamps"""

import hashlib
import sys

# Record types whose data begins with time stamps: BGNLIB and BGNSTR
STAMPED = {0x0102, 0x0502}


def digest(path):
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_digest: {path}: record header cut off at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_digest: {path}: bad record length {length} at byte {offset}")
        if kind in STAMPED:
            data[offset + 4:offset + length] = bytes(length - 4)
        offset += length
        if kind == 0x0400:
            break
    return hashlib.md5(bytes(data[:offset])).hexdigest()


if __name__ == "__main__":
    print(digest(sys.argv[1]))
