#!/usr/bin/env python3
"""Clear the dates in a GDS stream.

KLayout writes the time of streaming into the library header (BGNLIB) and
into every structure header (BGNSTR), so a layout streamed again from the
same database has new bytes, and sign-off no longer finds the partition's
verdict for it. This sets those dates to zero, as KLayout does when told to
write no timestamps, and leaves every other byte as it was.

Usage: gds_dates.py FILE   (rewrites FILE in place)
"""
import sys

BGNLIB = 0x01
BGNSTR = 0x05
DATES = 24  # two dates of six 16-bit fields


def clear_dates(data):
    """Zero the dates of BGNLIB and BGNSTR records; return how many were cleared."""
    cleared = 0
    position = 0
    end = len(data)
    ended = False
    while position < end:
        if position + 4 > end:
            raise ValueError(f"record header cut short at byte {position}")
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or position + length > end:
            raise ValueError(f"bad record length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError(f"date record of {length} bytes at byte {position}")
            data[position + 4:position + 4 + DATES] = bytes(DATES)
            cleared += 1
        position += length
        if kind == 0x04:  # ENDLIB; what follows is padding
            ended = True
            break
    if not ended:
        raise ValueError("no end of library record: the stream is cut short")
    if cleared == 0:
        raise ValueError("no library or structure header found")
    return cleared


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    try:
        cleared = clear_dates(data)
    except ValueError as error:
        sys.exit(f"gds_dates.py: {path}: {error}")
    with open(path, "wb") as handle:
        handle.write(data)
    print(f"gds_dates.py: cleared the dates of {cleared} headers in {path}")


if __name__ == "__main__":
    main()
