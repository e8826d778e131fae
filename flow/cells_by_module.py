#!/usr/bin/env python3
"""Cells and area of a flat netlist by module.

Registers, clock gates and macros carry their module in their path. Every
other cell goes to the module of the registers that its output reaches,
walking forward through logic, and to "(ports)" where it reaches output
ports alone. A cell whose logic reaches several modules goes to the first by
name.
"""
import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
DEFAULT_MULTIPLIERS = [
    "u_bfly4.g_product[1].u_cmul",
    "u_bfly4.g_product[2].u_cmul",
    "u_bfly4.g_product[3].u_cmul",
    "u_target_pass.u_ramp",
    "u_target_pass.u_kernel",
]


def read_lefs(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        macro = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
    return sizes, outputs


def read_netlist(path):
    cells = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = [match.group(1), match.group(2).lstrip("\\"), {}]
                continue
            for pin, net in CONNECTION.findall(line):
                current[2][pin] = net.strip()
            if line.strip().startswith(");"):
                cells.append(current)
                current = None
    return cells


def module_of(name, multipliers):
    for prefix in multipliers:
        if name.startswith(prefix + "."):
            return prefix
    path = name.split("$")[0]
    return path.split(".")[0] if "." in path else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--multiplier", action="append", help="a multiplier instance to count alone")
    arguments = parser.parse_args()
    multipliers = arguments.multiplier or DEFAULT_MULTIPLIERS

    sizes, outputs = read_lefs(arguments.lefs)
    cells = read_netlist(arguments.netlist)
    loads = collections.defaultdict(list)
    for index, (master, _, pins) in enumerate(cells):
        if master not in sizes:
            sys.exit(f"FAIL: no LEF size for {master}")
        for pin, net in pins.items():
            if pin not in outputs[master] and net:
                loads[net].append(index)

    owner = [module_of(name, multipliers) for _, name, _ in cells]
    sequential = [owner[index] is not None for index in range(len(cells))]

    # forward walk from each unowned cell to the first owned loads
    reached = {}

    def reach(index, trail):
        if index in reached:
            return reached[index]
        if index in trail:
            return set()
        trail.add(index)
        found = set()
        master, _, pins = cells[index]
        for pin, net in pins.items():
            if pin not in outputs[master]:
                continue
            for load in loads.get(net, []):
                found |= {owner[load]} if sequential[load] else reach(load, trail)
        reached[index] = found
        return found

    sys.setrecursionlimit(100000)
    for index in range(len(cells)):
        if owner[index] is None:
            modules = reach(index, set())
            owner[index] = sorted(modules)[0] if modules else "(ports)"

    totals = collections.defaultdict(lambda: [0, 0.0])
    for index, (master, _, _) in enumerate(cells):
        totals[owner[index]][0] += 1
        totals[owner[index]][1] += sizes[master]
    print("module,cells,area_um2")
    for module in sorted(totals):
        count, area = totals[module]
        print(f"{module},{count},{area:.1f}")
    count = sum(value[0] for value in totals.values())
    area = sum(value[1] for value in totals.values())
    print(f"(all),{count},{area:.1f}")


if __name__ == "__main__":
    main()
