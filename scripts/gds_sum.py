#!/usr/bin/env python3
# GDS checksum without the stream's dates

import hashlib
import struct
import sys

# Record types whose data begins with modification and access dates
DATED = {0x0102, 0x0502}

status = 0
for path in sys.argv[1:]:
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        print(f"gds sum: FAIL, cannot read {path}: {error}")
        status = 1
        continue
    offset = 0
    complete = False
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            break
        record = bytearray(data[offset:offset + length])

        # Zero the two dates of library and cell headers
        if kind in DATED and length == 28:
            record[4:28] = bytes(24)
        digest.update(record)
        offset += length
        if kind == 0x0400:
            complete = True
            break
    if not complete:
        print(f"gds sum: FAIL, {path} is not a whole GDS stream (stopped at byte {offset})")
        status = 1
        continue
    print(f"{digest.hexdigest()}  {path}")
sys.exit(status)
