# Same cells, masters and places in two layouts (a metal-only change)
import re
import sys

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    rows = re.findall(r"^ROW\s+(.*?);", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not die or not rows or not section:
        raise SystemExit(f"FAIL: {path} has no die area, rows or components")
    cells = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise SystemExit(f"FAIL: {path}: unread component line: {statement[:80]}")
        place = PLACEMENT.search(statement)
        if not place:
            raise SystemExit(f"FAIL: {path}: component {words[1]} is not placed")
        cells[words[1]] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    if len(cells) != int(section.group(1)):
        raise SystemExit(f"FAIL: {path} lists {len(cells)} components, not {section.group(1)}")
    return " ".join(die.group(1).split()), [" ".join(row.split()) for row in rows], cells


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_base_layers.py START.def FINAL.def")
    start_die, start_rows, start = read_def(sys.argv[1])
    final_die, final_rows, final = read_def(sys.argv[2])
    failures = []
    if start_die != final_die:
        failures.append(f"die area {final_die} differs from {start_die}")
    if start_rows != final_rows:
        failures.append("rows differ")
    counts = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
    for name in sorted(set(start) | set(final)):
        if name not in final:
            kind, text = "removed", f"cell {name} is removed"
        elif name not in start:
            kind, text = "added", f"cell {name} ({final[name][0]}) is added"
        elif start[name][0] != final[name][0]:
            kind, text = "resized", f"cell {name} is {final[name][0]}, not {start[name][0]}"
        elif start[name][1:] != final[name][1:]:
            kind, text = "moved", "cell {} is at {} {} {}, not {} {} {}".format(name, *final[name][1:], *start[name][1:])
        else:
            continue
        counts[kind] += 1
        if sum(counts.values()) <= 10:
            failures.append(text)
    figures = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    print(f"base layers: {len(start)} cells in the start, {len(final)} in the final layout, {figures}")
    for text in failures:
        print(f"FAIL: {text}")
    if failures:
        raise SystemExit(1)
    print("base layers: equal")


if __name__ == "__main__":
    main()
