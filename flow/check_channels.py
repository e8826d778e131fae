#!/usr/bin/env python3
"""Channels between the engines of the top, and the outline's aspect."""
import argparse
import re
import sys

PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    units = 1000
    die = None
    blocks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2] / units, numbers[3] / units
            else:
                match = PLACED.match(line)
                if match and match.group(2) == "erg_engine":
                    blocks[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return die, blocks


def lef_size(path, macro):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % macro, text, re.S)
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("engine_lef")
    parser.add_argument("--max-channel", type=float, default=12.0)
    parser.add_argument("--aspect", type=float, default=2.0, help="planned width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=0.05, help="share of the planned aspect")
    args = parser.parse_args()

    die, blocks = read_def(args.def_file)
    if die is None or len(blocks) != 8:
        print(f"FAIL: expected a die and 8 engines, found {len(blocks)} engines")
        return 1
    width, height = lef_size(args.engine_lef, "erg_engine")
    failures = []

    rows = {}
    for name, (x, y) in blocks.items():
        rows.setdefault(round(y, 3), []).append((x, name))
    lowest = sorted(rows)
    if len(lowest) != 2:
        failures.append(f"engines stand in {len(lowest)} rows, not 2")
    for y in lowest:
        row = sorted(rows[y])
        for (left_x, left), (right_x, right) in zip(row, row[1:]):
            gap = right_x - left_x - width
            print(f"channel {left} to {right}: {gap:.2f} um")
            if gap > args.max_channel + 0.01:
                failures.append(f"channel {left} to {right} is {gap:.2f} um, over {args.max_channel} um")
    if len(lowest) == 2:
        gap = lowest[1] - lowest[0] - height
        print(f"channel between rows: {gap:.2f} um")
        if gap > args.max_channel + 0.01:
            failures.append(f"channel between rows is {gap:.2f} um, over {args.max_channel} um")

    aspect = die[0] / die[1]
    print(f"outline: {die[0]:.1f} x {die[1]:.1f} um, {aspect:.2f}:1")
    if abs(aspect - args.aspect) > args.aspect_tolerance * args.aspect:
        failures.append(f"outline is {aspect:.2f}:1, not about {args.aspect:.0f}:1")

    for failure in failures:
        print(f"FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
