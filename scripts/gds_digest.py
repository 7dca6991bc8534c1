#!/usr/bin/env python3
# Digest of a GDS file without its timestamps

import hashlib
import sys

# BGNLIB and BGNSTR carry the time of writing, which differs between two equal layouts
DATED_RECORDS = (0x0102, 0x0502)


def digest(path):
    data = open(path, "rb").read()
    hasher = hashlib.sha256()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: truncated record header at byte %d" % (path, position))
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            raise ValueError("%s: bad record length %d at byte %d" % (path, length, position))
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        hasher.update(record)
        position += length
        if kind == 0x0400:
            break
    return hasher.hexdigest()


if __name__ == "__main__":
    try:
        print(digest(sys.argv[1]))
    except (OSError, ValueError, IndexError) as error:
        print("GDS FAIL: %s" % error)
        sys.exit(1)
