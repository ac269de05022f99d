#!/usr/bin/env python3
"""Clear the write dates of a GDS file, so that a rebuild of the same layout gives the same bytes."""

import pathlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def main():
    path = pathlib.Path(sys.argv[1])
    data = bytearray(path.read_bytes())
    position = 0
    cleared = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_dates: {path} ends inside a record header at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"gds_dates: {path} has a bad record length {length} at byte {position}")

        # Modification and access dates, twelve 16-bit words
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"gds_dates: {path} has a date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            cleared += 1
        position += length
        if kind == ENDLIB:
            break
    else:
        sys.exit(f"gds_dates: {path} has no ENDLIB record")

    if cleared == 0:
        sys.exit(f"gds_dates: {path} has no library or structure header")
    path.write_bytes(data)
    print(f"gds_dates: cleared the dates of {cleared} headers in {path}")


if __name__ == "__main__":
    main()
