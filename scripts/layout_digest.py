#!/usr/bin/env python3

import argparse
import hashlib
import struct
import sys

# GDSII record types whose data holds the write time
BGNLIB = 0x01
BGNSTR = 0x05


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The GDS writer stamps each library and structure with the time it was
# written, so two writes of one layout differ in those dates alone. This digest
# takes every record with the dates set to zero.
def gds_digest(path):
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: record header cut short at byte %d" % (path, position))
        length, kind = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError("%s: bad record length %d at byte %d" % (path, length, position))
        record = data[position:position + length]
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError("%s: date record of %d bytes at byte %d" % (path, length, position))
            record = record[:4] + bytes(24)
        digest.update(record)
        records += 1
        position += length
        if kind == 0x04:
            break
    else:
        raise ValueError("%s: no end of library" % path)
    return digest.hexdigest(), records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["# made by scripts/layout_digest.py: sha256 of each file, and of each GDS with its dates set to zero",
             "\t".join(["file", "sha256", "dates_zeroed"])]
    for path in args.files:
        try:
            whole = file_digest(path)
            zeroed = "-"
            if path.endswith(".gds"):
                zeroed, _ = gds_digest(path)
        except (OSError, ValueError) as error:
            print("FAIL: %s" % error)
            return 1
        lines.append("\t".join([path, whole, zeroed]))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s written, %d files" % (args.out, len(args.files)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
