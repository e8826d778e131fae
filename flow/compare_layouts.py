#!/usr/bin/env python3
"""Compare the layouts of two builds: DEF byte for byte, GDS record for record.

The GDS writer stamps the library and every cell with the time of writing,
so those dates are cleared before the records are compared. Everything else
(cells, shapes, layers, instances, text) must be equal.
"""
import argparse
import hashlib
import struct
import sys

# GDS record types that carry a date
DATED = (0x0102, 0x0502)


def gds_digest(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        records += 1
        if kind == 0x0400:
            break
    if records == 0:
        raise ValueError(f"{path}: no records")
    return digest.hexdigest(), records


def file_digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="build folder of the reference release")
    parser.add_argument("candidate", help="build folder to compare")
    parser.add_argument("files", nargs="+", help="paths inside both build folders")
    args = parser.parse_args()

    failed = 0
    for name in args.files:
        reference = f"{args.reference}/{name}"
        candidate = f"{args.candidate}/{name}"
        try:
            if name.endswith(".gds"):
                (first, records), (second, _) = gds_digest(reference), gds_digest(candidate)
                what = f"{records} records, dates cleared"
            else:
                first, second = file_digest(reference), file_digest(candidate)
                what = "bytes"
        except (OSError, ValueError) as error:
            print(f"FAIL: {name}: {error}")
            failed += 1
            continue
        if first == second:
            print(f"same: {name} ({what}) {first[:16]}")
        else:
            print(f"FAIL: {name} differs ({what}) {first[:16]} against {second[:16]}")
            failed += 1

    print(f"layouts: {len(args.files) - failed} of {len(args.files)} files equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
