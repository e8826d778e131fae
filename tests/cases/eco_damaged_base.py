#!/usr/bin/env python3
"""Damage a B0 DEF for the base-layer check: the first spare NOR2x1 is
resized to NOR2x2, and the next spare cell is moved to the core's corner.

Usage: eco_damaged_base.py B0.def DAMAGED.def
Prints the resized cell, its master's size stem and the moved cell.
"""
import re
import sys

COMPONENT = re.compile(r"^(    - )(spare_\S+) (\S+)( .*)$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    lines = open(sys.argv[1]).read().split("\n")
    resized = moved = None
    for index, line in enumerate(lines):
        match = COMPONENT.match(line)
        if not match:
            continue
        lead, name, master, rest = match.groups()
        if resized is None and master == "NOR2x1_ASAP7_75t_R":
            lines[index] = f"{lead}{name} NOR2x2_ASAP7_75t_R{rest}"
            resized = name
        elif resized is not None and moved is None:
            placed, count = re.subn(r"\( -?\d+ -?\d+ \)", "( 1080 1080 )", line, count=1)
            if count:
                lines[index] = placed
                moved = name
        if resized and moved:
            break
    if not (resized and moved):
        sys.exit(f"{sys.argv[1]}: no spare NOR2x1 with a spare cell after it")
    open(sys.argv[2], "w").write("\n".join(lines))
    print(resized, "NOR2x1", moved)


if __name__ == "__main__":
    main()
