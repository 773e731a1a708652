#!/usr/bin/env python3
# ==============================================================================
# gds_same.py
# GDS files equal apart from their time stamps
# ==============================================================================
# gds_same.py A.gds B.gds
#
# The layout viewer writes the time of writing into every library and
# structure header, so two streams of one layout never match byte for
# byte. The dates of those records are zeroed and the rest compared; a file
# that ends inside a record fails.
import hashlib
import sys

DATED = (0x01, 0x05)


def digest(path):
    data = open(path, "rb").read()
    hasher = hashlib.sha256()
    position = 0
    records = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            if length == 0 and not data[position:].strip(b"\0"):
                break
            raise SystemExit(f"FAIL {path}: broken record at byte {position}")
        record = bytearray(data[position:position + length])
        if record[2] in DATED:
            record[4:] = bytes(length - 4)
        hasher.update(record)
        records += 1
        position += length
    return hasher.hexdigest(), records


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: gds_same.py A.gds B.gds")
    (first, count), (second, _) = digest(sys.argv[1]), digest(sys.argv[2])
    if first != second:
        print(f"DIFF {sys.argv[1]} {sys.argv[2]}")
        return 1
    print(f"SAME {sys.argv[1]} {sys.argv[2]}: {count} records, dates aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
