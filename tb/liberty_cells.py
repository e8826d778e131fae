#!/usr/bin/env python3
"""Writes zero-delay Verilog models of the cells that a netlist uses, from
the functions in the kit's Liberty files."""

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


GROUP = re.compile(r"\s*(\w+)\s*\(([^)]*)\)\s*\{")
# A simple attribute may end at the line without a semicolon.
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*(\"(?:[^\"\\]|\\[\s\S])*\"|[^;\n{}]*?)[ \t]*(?:;|\n)")


def parse_groups(text):
    """Returns the cells as dicts of their pins, flops, latches and
    clock-gating attributes; tables and power groups are skipped."""
    cells = {}
    stack = []
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character in " \t\r\n\\":
            position += 1
            continue
        if text.startswith("/*", position):
            position = text.index("*/", position) + 2
            continue
        if character == "}":
            stack.pop()
            position += 1
            continue
        match = GROUP.match(text, position)
        if match:
            kind, name = match.group(1), match.group(2).strip().strip('"')
            record = {"kind": kind, "name": name, "attributes": {}, "groups": []}
            if stack:
                stack[-1]["groups"].append(record)
            if kind == "cell":
                cells[name] = record
            stack.append(record)
            position = match.end()
            continue
        match = ATTRIBUTE.match(text, position)
        if match:
            value = match.group(2).strip().strip('"')
            if stack:
                stack[-1]["attributes"][match.group(1)] = value
            position = match.end()
            continue
        # complex attributes such as index_1 ("...") and define (...)
        end = text.find(";", position)
        position = length if end < 0 else end + 1
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def expression(function):
    """Liberty Boolean function to a Verilog expression."""
    tokens = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = TOKEN.match(function, position)
        if not match:
            if function[position:].strip() == "":
                break
            raise ValueError(f"cannot read function {function!r}")
        tokens.append(match.group(1))
        position = match.end()
    output = []
    previous_ends_operand = False
    for token in tokens:
        starts_operand = token == "(" or token == "!" or re.match(r"[\w]", token)
        if previous_ends_operand and starts_operand:
            output.append("&")
        if token == "'":
            # postfix negation of the operand just written
            depth = 0
            index = len(output) - 1
            while index >= 0:
                if output[index] == ")":
                    depth += 1
                elif output[index] == "(":
                    depth -= 1
                if depth == 0:
                    break
                index -= 1
            output[index:] = ["~(", *output[index:], ")"]
            previous_ends_operand = True
            continue
        output.append({"!": "~", "*": "&", "+": "|"}.get(token, "1'b0" if token == "0" else "1'b1" if token == "1" else token))
        previous_ends_operand = token == ")" or bool(re.match(r"[\w]", token))
    return " ".join(output)


def cell_model(cell):
    name = cell["name"]
    pins = [group for group in cell["groups"] if group["kind"] == "pin"]
    inputs = [pin["name"] for pin in pins if pin["attributes"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attributes"].get("direction") == "output"]
    internal = [pin for pin in pins if pin["attributes"].get("direction") == "internal"]
    ports = [f"input {pin}" for pin in inputs] + [f"output {pin['name']}" for pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]
    gating = cell["attributes"].get("clock_gating_integrated_cell")
    for group in cell["groups"]:
        if group["kind"] == "ff":
            state, inverse = [part.strip() for part in group["name"].split(",")]
            clock = expression(group["attributes"]["clocked_on"])
            if any(key in group["attributes"] for key in ("clear", "preset")):
                raise ValueError(f"{name}: flops with clear or preset are not modelled")
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  always @(posedge {clock}) {state} <= {expression(group['attributes']['next_state'])};")
        elif group["kind"] == "latch":
            state, inverse = [part.strip() for part in group["name"].split(",")]
            enable = expression(group["attributes"]["enable"])
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse} = ~{state};")
            lines.append(f"  always @* if ({enable}) {state} = {expression(group['attributes']['data_in'])};")
    if gating:
        if not gating.startswith("latch_posedge"):
            raise ValueError(f"{name}: clock gate {gating} is not modelled")
        role = {}
        for pin in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin["attributes"].get(key) == "true":
                    role[key] = pin["name"]
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        state = internal[0]["name"] if internal else "gate_state"
        lines.append(f"  reg {state};")
        lines.append(f"  always @* if (!{role['clock_gate_clock_pin']}) {state} = {enable};")
        lines.append(f"  assign {role['clock_gate_out_pin']} = {role['clock_gate_clock_pin']} & {state};")
    else:
        for pin in outputs:
            function = pin["attributes"].get("function")
            if function is None:
                raise ValueError(f"{name}: output {pin['name']} has no function")
            lines.append(f"  assign {pin['name']} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[], help="modules modelled elsewhere")
    parser.add_argument("--physical", default=None, help="pattern of cells without function, such as taps")
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    used = set()
    defined = set()
    for path in arguments.netlist:
        text = read_text(path)
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
        used.update(re.findall(r"^\s+([A-Za-z]\w*)\s+\S+\s*\(", text, re.MULTILINE))
    used -= defined | set(arguments.skip) | {"module", "input", "output", "wire", "assign"}

    cells = {}
    for path in arguments.liberty:
        cells.update({name: cell for name, cell in parse_groups(read_text(path)).items() if name in used})
    physical = sorted(name for name in used - set(cells) if arguments.physical and re.fullmatch(arguments.physical, name))
    missing = sorted(used - set(cells) - set(physical))
    if missing:
        sys.exit(f"no Liberty cell for {', '.join(missing)}")

    with open(arguments.output, "w") as handle:
        handle.write(f"// Generated by tb/liberty_cells.py from {len(arguments.liberty)} Liberty files\n")
        for name in sorted(cells):
            handle.write(cell_model(cells[name]) + "\n\n")
        for name in physical:
            handle.write(f"module {name} ();\nendmodule\n\n")
    print(f"{len(cells)} cell models in {arguments.output}")


if __name__ == "__main__":
    main()
