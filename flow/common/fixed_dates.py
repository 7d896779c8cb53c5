#!/usr/bin/env python3
"""Sets the dates that the flow writes into a GDS (BGNLIB and BGNSTR records) and a SPEF
(*DATE) to fixed values, in place, so that the same layout gives the same bytes.

  fixed_dates.py FILE...
"""
import os
import shutil
import struct
import sys

BGNLIB, ENDLIB, BGNSTR = 0x01, 0x04, 0x05
SPEF_DATE = b'*DATE "00:00:00 Thursday January 1, 1970"\n'


def fail(message):
    sys.exit(f"fixed_dates: {message}")


def gds(path, out):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    at = dates = 0
    while at < len(data):
        if at + 4 > len(data):
            fail(f"{path}: record header cut off at byte {at}")
        length, kind = struct.unpack_from(">HB", data, at)
        if length < 4 or at + length > len(data):
            fail(f"{path}: record of {length} bytes at byte {at}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                fail(f"{path}: date record of {length} bytes at byte {at}")
            data[at + 4:at + 28] = bytes(24)
            dates += 1
        at += length
        if kind == ENDLIB:
            break
    else:
        fail(f"{path}: no ENDLIB record")
    # Anything after ENDLIB is the writer's padding to a block boundary.
    if any(data[at:]):
        fail(f"{path}: {len(data) - at} bytes after ENDLIB are not padding")
    if not dates:
        fail(f"{path}: no BGNLIB or BGNSTR record")
    out.write(data)
    return f"{dates} date records"


def spef(path, out):
    with open(path, "rb") as handle:
        for count, line in enumerate(handle):
            if line.startswith(b"*DATE"):
                out.write(SPEF_DATE)
                break
            if line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET")) or count > 50:
                fail(f"{path}: no *DATE line in the header")
            out.write(line)
        else:
            fail(f"{path}: no *DATE line")
        shutil.copyfileobj(handle, out)
    return "*DATE line"


def rewrite(path):
    part = f"{path}.{os.getpid()}"
    try:
        with open(part, "wb") as out:
            if path.endswith(".gds"):
                found = gds(path, out)
            elif path.endswith(".spef"):
                found = spef(path, out)
            else:
                fail(f"{path} is neither GDS nor SPEF")
        shutil.copymode(path, part)
        os.replace(part, path)
    finally:
        if os.path.exists(part):
            os.remove(part)
    print(f"fixed_dates: {path}: {found} set")


def main():
    if len(sys.argv) < 2:
        fail("usage: fixed_dates.py FILE...")
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        rewrite(path)


if __name__ == "__main__":
    main()
