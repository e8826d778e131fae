#!/usr/bin/env python3
"""Power of two sign-off runs of one level by module, cell class and clock branch.

Registers, clock gates and macros carry their module in their name. Every
other cell goes to the module of the registers that its outputs reach through
logic, to their deepest common module where those differ, or to "(shared)".
"""
import argparse
import collections
import csv
import gzip
import json
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COMPONENTS = ["internal", "switching", "leakage", "total"]
CLASSES = ["register", "clock gate", "clock buffer", "combinational", "macro", "physical"]
REPORT_CLASSES = {
    "clock_power_mw": ["clock gate", "clock buffer"],
    "sequential_power_mw": ["register"],
    "combinational_power_mw": ["combinational", "physical"],
    "macro_power_mw": ["macro"],
}
# Half the last digit that runs/signoff.csv keeps of a figure in mW.
TOLERANCE_MW = 5e-5
# The power table prints rounded values, so a row's parts miss its total by up to 2e-7 of it.
ROW_TOLERANCE = 1e-6


class Failure(Exception):
    pass


def open_text(path):
    try:
        return gzip.open(path, "rt") if path.endswith(".gz") else open(path)
    except FileNotFoundError:
        raise Failure(f"missing file {path}")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


def read_lefs(paths):
    outputs = {}
    physical = set()
    blocks = set()
    for path in paths:
        macro = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    outputs[macro] = set()
                elif words[0] == "CLASS" and macro and pin is None:
                    if words[1] == "BLOCK":
                        blocks.add(macro)
                    if len(words) > 2 and words[1] == "CORE" and words[2] in ("SPACER", "WELLTAP"):
                        physical.add(macro)
                    if macro.startswith("DECAP"):
                        physical.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    if not outputs:
        raise Failure("no MACRO in the LEF files")
    return outputs, physical, blocks


def plain(name):
    return name.replace("\\", "")


def read_instances(path):
    rows = []
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                raise Failure(f"{path}: missing column {column}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or any(fields[i] == "" for i in index):
                raise Failure(f"{path}:{number}: unparsed row: {line.rstrip()}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                values = [float(fields[i]) for i in index[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed row: {line.rstrip()}")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: unparsed row: {line.rstrip()}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE * abs(total) + 1e-15:
                raise Failure(f"{path}:{number}: total_w {total} is not the sum of its components")
            rows.append((name, cell, values))
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_groups(path):
    groups = {}
    finished = False
    with open_text(path) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP":
                if words[1] == "clock" or words[2] not in groups:
                    groups[words[2]] = words[1]
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished:
        raise Failure(f"{path}: no SCRIPT FINISHED line")
    if not groups:
        raise Failure(f"{path}: no GROUP lines")
    return groups


def read_power_log(path):
    pins = None
    finished = False
    with open_text(path) as log:
        for line in log:
            if line.startswith("Error"):
                raise Failure(f"{path}: {line.strip()}")
            if line.startswith("PINS "):
                pins = int(line.split()[1])
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished or pins is None:
        raise Failure(f"{path}: no PINS or SCRIPT FINISHED line")
    return pins


def read_gate_activity(path):
    activity = re.compile(r'^set "::so::activity\(([^"]*)\.GCLK\)" \{(\S+) (\S+)\}')
    clock = re.compile(r'^set "::so::activity\((core_clk|ring_clk)\)" \{(\S+) (\S+)\}')
    rates = {}
    with open_text(path) as script:
        for line in script:
            match = activity.match(line) or clock.match(line)
            if match:
                rates[plain(match.group(1))] = float(match.group(2))
    if "core_clk" not in rates:
        raise Failure(f"{path}: no activity of core_clk")
    return rates


def read_def(path):
    components = {}
    nets = []
    section = None
    net = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open_text(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[plain(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = [plain(words[1]), [], False, True]
                    nets.append(net)
                if net is None:
                    continue
                if net[3]:
                    head = line.split("+", 1)[0]
                    net[1].extend((plain(instance), pin) for instance, pin in connection.findall(head))
                    if "+" in line or ";" in line:
                        net[3] = False
                if "+ USE CLOCK" in line:
                    net[2] = True
                if line.rstrip().endswith(";"):
                    net = None
    if not components or not nets:
        raise Failure(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def read_report(path):
    with open_text(path) as report:
        try:
            content = json.load(report)
            figures = content["figures"]
        except (ValueError, KeyError):
            raise Failure(f"{path}: no figures")
    for name in ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"] + list(REPORT_CLASSES):
        if name not in figures:
            raise Failure(f"{path}: no figure {name}")
    return content


def module_of(name):
    base = name.split("$")[0]
    if "." not in base:
        return "(top)"
    path = base.rsplit(".", 1)[0]
    if path.endswith(".u_icg") or path == "u_icg":
        path = path[: -len(".u_icg")] if "." in path else ""
        path = path.rsplit(".", 1)[0] if "." in path else "(top)"
    return path


def common_module(modules):
    if len(modules) == 1:
        return next(iter(modules))
    parts = [module.split(".") for module in modules]
    prefix = []
    for level in zip(*parts):
        if len(set(level)) != 1:
            break
        prefix.append(level[0])
    return ".".join(prefix) if prefix else "(shared)"


class Run:
    def __init__(self, label, folder, outputs, physical, blocks):
        self.label = label
        self.folder = folder
        self.rows = read_instances(f"{folder}/power/instances.tsv")
        self.pins = read_power_log(f"{folder}/power/power.log")
        with open_text(f"{folder}/power/unannotated.txt") as unannotated:
            self.unannotated = sum(1 for line in unannotated if line.strip())
        self.groups = read_groups(f"{folder}/power/clocks.log")
        self.gate_rates = read_gate_activity(f"{folder}/activity/activity.tcl")
        self.report = read_report(f"{folder}/report.json")
        self.components, nets = read_def(f"{folder}/layout/final.def")

        # one row per placed instance
        names = {name for name, _, _ in self.rows}
        if len(names) != len(self.rows):
            raise Failure(f"{folder}/power/instances.tsv: an instance is listed twice")
        if names != set(self.components):
            different = sorted(set(self.components) ^ names)
            raise Failure(f"{folder}: instances.tsv and final.def differ in {len(different)} instances, "
                          f"such as {different[:3]}")

        for name, cell, _ in self.rows:
            if cell not in outputs:
                raise Failure(f"{folder}: no LEF view of {cell}")

        self.classify(physical, blocks)
        self.connect(nets, outputs)
        self.assign_modules()
        self.assign_branches()

    def classify(self, physical, blocks):
        self.cell_class = {}
        for name, cell, _ in self.rows:
            group = self.groups.get(name)
            if cell.startswith("ICG"):
                kind = "clock gate"
            elif group == "clock":
                kind = "clock buffer"
            elif group == "sequential":
                kind = "macro" if cell in blocks else "register"
            elif cell in physical:
                kind = "physical"
            else:
                kind = "combinational"
            self.cell_class[name] = kind

    def connect(self, nets, outputs):
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.clock_net = {}
        self.drives_port = set()
        for name, pins, is_clock, _ in nets:
            source = None
            sinks = []
            for instance, pin in pins:
                if instance == "PIN":
                    sinks.append(("PIN", pin))
                elif pin in outputs[self.components[instance]]:
                    source = instance
                else:
                    sinks.append((instance, pin))
            ports = [pin for instance, pin in sinks if instance == "PIN"]
            if source is None:
                source = ("PIN", ports[0]) if ports else None
            elif ports:
                self.drives_port.add(source)
            self.driver[name] = source
            if isinstance(source, str):
                self.loads[source].extend(instance for instance, _ in sinks if instance != "PIN")
            if is_clock:
                for instance, _ in sinks:
                    if instance != "PIN":
                        self.clock_net[instance] = name

    def assign_modules(self):
        self.module = {}
        owned = set()
        for name, _, _ in self.rows:
            kind = self.cell_class[name]
            if kind == "physical":
                self.module[name] = "(physical)"
            elif name.startswith("spare_"):
                self.module[name] = "(spares)"
            elif kind == "clock buffer":
                self.module[name] = "(clock tree)"
            elif kind in ("register", "clock gate", "macro") or "." in name.split("$")[0]:
                self.module[name] = module_of(name)
            else:
                continue
            owned.add(name)

        # forward walk from each unowned cell to the owned cells that it reaches
        reached = {}
        for start in self.module.keys() ^ {name for name, _, _ in self.rows}:
            if start in reached:
                continue
            stack = [(start, iter(self.loads.get(start, [])))]
            found = {start: set(["(top)"]) if start in self.drives_port else set()}
            while stack:
                current, pending = stack[-1]
                advanced = False
                for load in pending:
                    if load in owned:
                        found[current].add(self.module[load])
                    elif load in reached:
                        found[current] |= reached[load]
                    elif load not in found:
                        found[load] = set(["(top)"]) if load in self.drives_port else set()
                        stack.append((load, iter(self.loads.get(load, []))))
                        advanced = True
                        break
                if not advanced:
                    stack.pop()
                    reached[current] = found[current]
                    if stack:
                        found[stack[-1][0]] |= found[current]
            for name in found:
                reached.setdefault(name, found[name])
        for name, modules in reached.items():
            if name not in self.module:
                self.module[name] = common_module(modules) if modules else "(unloaded)"

    def branch_of_net(self, net, trail):
        source = self.driver.get(net)
        if source is None:
            raise Failure(f"{self.folder}: clock net {net} has no driver")
        if isinstance(source, tuple):
            return source[1]
        if self.cell_class[source] == "clock gate":
            return source
        if source in trail:
            raise Failure(f"{self.folder}: clock net {net} loops")
        trail.add(source)
        if source not in self.clock_net:
            raise Failure(f"{self.folder}: clock cell {source} has no clock input")
        return self.branch_of_net(self.clock_net[source], trail)

    def assign_branches(self):
        self.branch = {}
        for name, _, _ in self.rows:
            kind = self.cell_class[name]
            if kind == "clock gate":
                self.branch[name] = name
            elif kind in ("clock buffer", "register", "macro"):
                if name not in self.clock_net:
                    raise Failure(f"{self.folder}: {name} has no clock net")
                self.branch[name] = self.branch_of_net(self.clock_net[name], set())

        # logic goes to the branch of the registers it reaches, if they share one
        owners = {}
        for name, _, _ in self.rows:
            if name in self.branch:
                continue
            if self.cell_class[name] == "physical":
                self.branch[name] = "(physical)"
                continue
            branches = set()
            stack = list(self.loads.get(name, []))
            seen = set(stack)
            while stack and len(branches) < 2:
                load = stack.pop()
                if load in self.branch and self.cell_class[load] != "combinational":
                    branches.add(self.branch[load])
                elif load in owners:
                    branches |= owners[load]
                else:
                    for next_load in self.loads.get(load, []):
                        if next_load not in seen:
                            seen.add(next_load)
                            stack.append(next_load)
            owners[name] = branches
            self.branch[name] = next(iter(branches)) if len(branches) == 1 else "(several)"

    def gate_open(self, branch):
        rate = self.gate_rates.get(branch)
        if rate is None:
            return None
        return rate / self.gate_rates["core_clk"]

    def check_totals(self):
        figures = self.report["figures"]
        sums = [sum(values[i] for _, _, values in self.rows) * 1e3 for i in range(4)]
        lines = []
        for value, figure in zip(sums, ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"]):
            if abs(value - figures[figure]) > TOLERANCE_MW:
                raise Failure(f"{self.folder}: the rows sum to {value:.6f} mW, and report.json {figure} is {figures[figure]:.6f}")
            lines.append(f"{figure} {value:.6f} = report.json {figures[figure]:.6f}")
        by_class = collections.Counter()
        for name, _, values in self.rows:
            by_class[self.cell_class[name]] += values[3] * 1e3
        for figure, kinds in REPORT_CLASSES.items():
            value = sum(by_class[kind] for kind in kinds)
            if abs(value - figures[figure]) > TOLERANCE_MW:
                raise Failure(f"{self.folder}: {' and '.join(kinds)} sum to {value:.6f} mW, and report.json {figure} is {figures[figure]:.6f}")
            lines.append(f"{figure} {value:.6f} = report.json {figures[figure]:.6f}")
        return lines


def check_record(path, runs):
    lines = []
    with open_text(path) as record:
        rows = list(csv.DictReader(record))
    for run in runs:
        name = run.report["name"]
        value = run.report["figures"]["power_mw"]
        recorded = [row["value"] for row in rows if row.get("name") == name and row.get("figure") == "power_mw"]
        if len(recorded) != 1:
            raise Failure(f"{path}: {len(recorded)} power_mw rows of {name}")
        if abs(float(recorded[0]) - round(value, 4)) > 1e-9:
            raise Failure(f"{path}: {name} power_mw {recorded[0]} is not report.json's {value:.6f}")
        lines.append(f"{path}: {name} power_mw {recorded[0]} = {run.folder}/report.json {value:.6f}")
    return lines


def fold(module):
    module = re.sub(r"\[\d+\]", "[*]", module)
    return re.sub(r"^u_bank_[ab]\d", "u_bank_*", module)


def table(title, header, rows, widths):
    lines = ["", title, ""]
    form = "  ".join(f"{{:<{width}}}" if i == 0 else f"{{:>{width}}}" for i, width in enumerate(widths))
    lines.append(form.format(*header))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append(form.format(*row))
    return lines


def sums(run, key):
    power = collections.defaultdict(lambda: [0.0] * 4)
    count = collections.Counter()
    for name, cell, values in run.rows:
        group = key(run, name)
        count[group] += 1
        for index in range(4):
            power[group][index] += values[index] * 1e3
    return power, count


def compare(runs, key, order=None, least=0.0):
    (released, released_count), (compact, compact_count) = [sums(run, key) for run in runs]
    groups = order or sorted(set(released) | set(compact), key=lambda g: -abs(compact[g][3] - released[g][3]))
    rows = []
    for group in groups:
        difference = compact[group][3] - released[group][3]
        if abs(difference) < least:
            continue
        rows.append([group, released_count[group], f"{released[group][3]:.4f}", compact_count[group],
                     f"{compact[group][3]:.4f}", f"{difference:+.4f}"])
    before = sum(value[3] for value in released.values())
    after = sum(value[3] for value in compact.values())
    rows.append(["all", sum(released_count.values()), f"{before:.4f}", sum(compact_count.values()),
                 f"{after:.4f}", f"{after - before:+.4f}"])
    return rows


def differences(runs, key, columns, least):
    released, compact = [sums(run, key)[0] for run in runs]
    rows = []
    for group in sorted(set(released) | set(compact)):
        values = [compact[group][index] - released[group][index] for index in columns]
        if max(abs(value) for value in values) >= least:
            rows.append([group] + [f"{value:+.4f}" for value in values])
    return rows


def branch_rows(runs):
    rows = []
    totals = [sums(run, lambda run, name: (run.branch[name], run.cell_class[name]))[0] for run in runs]
    registers = [sums(run, lambda run, name: run.branch[name] if run.cell_class[name] == "register" else None)[1]
                 for run in runs]
    branches = sorted({run.branch[name] for run in runs for name, _, _ in run.rows})
    for branch in branches:
        row = [branch]
        for run, power, count in zip(runs, totals, registers):
            part = {kind: power[(branch, kind)][3] if (branch, kind) in power else 0.0 for kind in CLASSES}
            opening = run.gate_open(branch)
            row += [count[branch], "-" if opening is None else f"{100 * opening:.1f}",
                    f"{part['clock gate'] + part['clock buffer']:.4f}",
                    f"{part['register'] + part['macro']:.4f}",
                    f"{part['combinational']:.4f}",
                    f"{sum(part.values()):.4f}"]
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="sign-off folder of the released build")
    parser.add_argument("compact", help="sign-off folder of the compact build")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF")
    parser.add_argument("--record", help="runs/signoff.csv, to compare the recorded power_mw")
    parser.add_argument("--least-mw", type=float, default=0.002, help="smallest difference listed by module")
    parser.add_argument("--register-mw", type=float, default=0.05, help="smallest module difference whose registers are listed")
    arguments = parser.parse_args()

    try:
        views = read_lefs(arguments.lef)
        runs = [Run("released", arguments.released, *views), Run("compact", arguments.compact, *views)]
        lines = []
        for run in runs:
            lines.append(f"{run.label}: {run.folder}, {len(run.rows)} instances, "
                         f"sign-off run {run.report['name']}, verdict {run.report['verdict']}, "
                         f"{run.unannotated} of {run.pins} pins without workload activity")
            lines.extend("  " + line for line in run.check_totals())
        if arguments.record:
            lines.extend(check_record(arguments.record, runs))
    except Failure as failure:
        print(f"FAIL: {failure}", file=sys.stderr)
        return 1

    least = arguments.least_mw
    header = ["cells", "released mW", "cells", "compact mW", "difference"]
    widths = [7, 12, 7, 12, 10]

    # by component
    rows = []
    for index, component in enumerate(COMPONENTS):
        values = [sum(v[index] for _, _, v in run.rows) * 1e3 for run in runs]
        rows.append([component, f"{values[0]:.4f}", f"{values[1]:.4f}", f"{values[1] - values[0]:+.4f}"])
    lines += table("Power by component", ["component", "released mW", "compact mW", "difference"], rows,
                   [14, 12, 12, 10])

    # by cell class
    by_class = lambda run, name: run.cell_class[name]
    lines += table("Power by cell class", ["class"] + header, compare(runs, by_class, CLASSES), [14] + widths)
    lines += table("Difference by cell class and component (mW)", ["class"] + COMPONENTS,
                   differences(runs, by_class, range(4), 0.0), [14, 10, 10, 10, 10])

    # by module
    folded = lambda run, name: fold(run.module[name])
    lines += table("Power by module, indices folded to [*] and banks to u_bank_*", ["module"] + header,
                   compare(runs, folded), [44] + widths)
    lines += table(f"Power by module, differences of {least} mW or more", ["module"] + header,
                   compare(runs, lambda run, name: run.module[name], least=least), [44] + widths)
    lines += table("Difference by folded module and component (mW)", ["module"] + COMPONENTS,
                   differences(runs, folded, range(4), least), [44, 10, 10, 10, 10])

    # module and class
    rows = []
    released, compact = [sums(run, lambda run, name: (folded(run, name), run.cell_class[name]))[0] for run in runs]
    for group in sorted({key[0] for key in set(released) | set(compact)}):
        values = [compact[(group, kind)][3] - released[(group, kind)][3] for kind in CLASSES[:5]]
        if max(abs(value) for value in values) >= least:
            rows.append([group] + [f"{value:+.4f}" for value in values])
    lines += table("Difference by folded module and cell class (mW)", ["module"] + CLASSES[:5], rows,
                   [44, 9, 10, 12, 13, 8])

    # registers of the modules that changed most
    changed = {row[0] for row in compare(runs, folded, least=arguments.register_mw)[:-1]}
    register_group = lambda run, name: (f"{folded(run, name)} {fold(name.split('$')[0].rsplit('.', 1)[-1])}"
                                        if run.cell_class[name] == "register" and folded(run, name) in changed
                                        else None)
    rows = [row for row in compare(runs, register_group, least=least)[:-1] if row[0] is not None]
    lines += table(f"Registers by name in the modules that changed by {arguments.register_mw} mW or more",
                   ["module and register"] + header, sorted(rows), [58] + widths)

    # clock branches
    lines += table("Power by clock branch: the gate instance or clock port, registers on it, share of core_clk "
                   "edges passed, gate and tree buffers, registers and macros, logic whose loads are all on it, "
                   "total (mW)",
                   ["branch", "regs", "open%", "clock", "seq", "logic", "released", "regs", "open%", "clock",
                    "seq", "logic", "compact"], branch_rows(runs), [52, 5, 5, 7, 7, 7, 8, 5, 5, 7, 7, 7, 8])

    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
