#!/usr/bin/env python3
"""Share of SLVT cells in a placed DEF, against the specification's 32%."""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    counts = {"SL": 0, "other": 0}
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components or not line.lstrip().startswith("-"):
                continue
            fields = line.split()
            master = fields[2]
            if "_ASAP7_75t_" not in master or PHYSICAL.match(master):
                continue
            flavour = master.rsplit("_", 1)[1]
            counts["SL" if flavour == "SL" else "other"] += 1

    total = counts["SL"] + counts["other"]
    if total == 0:
        print(f"FAIL: no standard cells found in {args.def_file}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"vt: {counts['SL']} of {total} cells are SLVT, {share:.1f}% (limit {args.limit:.0f}%)")
    if share > args.limit:
        print(f"FAIL: SLVT share {share:.1f}% is over {args.limit:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
