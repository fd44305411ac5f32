#!/usr/bin/env python3
# ============================================================================
# content_hash.py : SHA-256 of a hand-off file without its write time
# ============================================================================
"""A GDS carries its write time in every BGNLIB and BGNSTR record and a
SPEF in its *DATE line, so two writes of one database differ byte for byte.
Those fields are zeroed or dropped before the hash."""

import hashlib
import struct
import sys
from pathlib import Path

GDS_BGNLIB  = 0x01
GDS_BGNSTR  = 0x05
GDS_ENDLIB  = 0x04
GDS_DATES   = 24


class ContentError(Exception):
    pass


def gds_content(data):
    out = bytearray(data)
    position = 0
    libraries = 0
    ended = False
    header = struct.Struct(">HB")
    while position < len(out):
        if ended:
            # Streams may be padded to whole tape blocks after ENDLIB
            if any(out[position:]):
                raise ContentError(f"data after ENDLIB at byte {position}")
            break
        if position + 4 > len(out):
            raise ContentError(f"record header cut at byte {position}")
        length, kind = header.unpack_from(out, position)
        if length < 4 or position + length > len(out):
            raise ContentError(f"record of length {length} at byte {position} runs past the end")
        if kind in (GDS_BGNLIB, GDS_BGNSTR):
            if length != 4 + GDS_DATES:
                raise ContentError(f"date record of length {length} at byte {position}")
            out[position + 4:position + length] = bytes(GDS_DATES)
            libraries += kind == GDS_BGNLIB
        elif kind == GDS_ENDLIB:
            ended = True
        position += length
    if libraries != 1 or not ended:
        raise ContentError(f"{libraries} BGNLIB records, ENDLIB {'found' if ended else 'missing'}")
    return bytes(out)


def spef_content(data):
    lines = data.split(b"\n")
    dates = [index for index, line in enumerate(lines) if line.startswith(b"*DATE")]
    if len(dates) != 1:
        raise ContentError(f"{len(dates)} *DATE lines")
    del lines[dates[0]]
    return b"\n".join(lines)


def content_hash(path):
    data = path.read_bytes()
    if path.suffix == ".gds":
        data = gds_content(data)
    elif path.suffix == ".spef":
        data = spef_content(data)
    return hashlib.sha256(data).hexdigest()


def main(paths):
    if not paths:
        print("usage: content_hash.py FILE...", file=sys.stderr)
        return 2
    status = 0
    for name in paths:
        try:
            print(f"{content_hash(Path(name))}  {name}")
        except (OSError, ContentError) as error:
            print(f"content_hash: FAIL {name}: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
