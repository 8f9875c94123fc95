#!/usr/bin/env python3
"""Copy a GDS or SPEF view with its time stamps blanked.

The hand-off manifest gives each view's size and checksum. A GDS stream holds
the time of writing in every BGNLIB and BGNSTR record, and a SPEF file in its
*DATE line, so two builds of the same layout differ there and nowhere else.
This copies the view with those stamps set to zero (GDS) or to an empty
string (SPEF), so that the checksum follows the layout alone.

    blank_timestamps.py gds IN OUT
    blank_timestamps.py spef IN OUT

It fails on a GDS whose records don't parse, on a GDS without a BGNLIB
record, and on a SPEF without a *DATE line in its header.
"""

import sys

GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05
GDS_ENDLIB = 0x04
DATE_BYTES = 24  # 12 two-byte integers: modification and access times


def blank_gds(data):
    """Zeroes the dates of every BGNLIB and BGNSTR record, in place.
    Returns the number of records changed."""
    position = 0
    changed = 0
    seen_lib = False
    size = len(data)
    while position < size:
        if position + 4 > size:
            raise ValueError(f"GDS record header cut short at byte {position}")
        length = (data[position] << 8) | data[position + 1]
        if length < 4 or position + length > size:
            raise ValueError(f"GDS record of length {length} at byte {position} does not fit")
        record = data[position + 2]
        if record in (GDS_BGNLIB, GDS_BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"GDS date record of length {length} at byte {position}")
            data[position + 4:position + 4 + DATE_BYTES] = bytes(DATE_BYTES)
            changed += 1
            seen_lib = seen_lib or record == GDS_BGNLIB
        position += length
        if record == GDS_ENDLIB:
            break
    if not seen_lib:
        raise ValueError("no BGNLIB record")
    # anything after ENDLIB is padding, which must be zero
    if any(data[position:]):
        raise ValueError(f"data after ENDLIB at byte {position}")
    return changed


def blank_spef(source, target):
    """Copies a SPEF file with its *DATE line blanked. Returns 1."""
    header_lines = 0
    found = False
    for line in source:
        if not found and line.startswith(b"*DATE"):
            line = b'*DATE ""\n'
            found = True
        header_lines += 1
        if not found and header_lines > 50:
            raise ValueError("no *DATE line in the first 50 lines")
        target.write(line)
    if not found:
        raise ValueError("no *DATE line")
    return 1


def main(argv):
    if len(argv) != 4 or argv[1] not in ("gds", "spef"):
        print(__doc__.strip().splitlines()[0])
        print("usage: blank_timestamps.py gds|spef IN OUT")
        return 2
    kind, source, target = argv[1:]
    try:
        if kind == "gds":
            with open(source, "rb") as handle:
                data = bytearray(handle.read())
            changed = blank_gds(data)
            with open(target, "wb") as handle:
                handle.write(data)
        else:
            with open(source, "rb") as handle, open(target, "wb") as out:
                changed = blank_spef(handle, out)
    except (OSError, ValueError) as error:
        print(f"FAIL blank_timestamps: {source}: {error}")
        return 1
    print(f"blank_timestamps: {target}: {changed} time stamp record(s) blanked")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
