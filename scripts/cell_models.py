#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist


def verilog(tree):
    kind = tree[0]
    if kind == "const":
        return "1'b%d" % tree[1]
    if kind == "pin":
        return tree[1]
    if kind == "not":
        return "~%s" % verilog(tree[1])
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (verilog(tree[1]), operator, verilog(tree[2]))


def expression(text):
    return verilog(netlist.parse_expression(text))


# a clock pin and its active edge
def clock_edge(text):
    tree = netlist.parse_expression(text)
    if tree[0] == "pin":
        return "posedge", tree[1]
    if tree[0] == "not" and tree[1][0] == "pin":
        return "negedge", tree[1][1]
    raise netlist.NetlistError("clock %r is not one pin" % text)


def model(name, attributes, groups):
    pins = []
    functions = {}
    state = None
    for group_name, args, group_attributes, _ in groups:
        if group_name == "pin":
            for pin in args:
                direction = group_attributes.get("direction")
                if direction in ("input", "output"):
                    pins.append((pin, direction))
                    if "function" in group_attributes:
                        functions[pin] = group_attributes["function"]
        elif group_name == "bus":
            raise netlist.NetlistError("cell %s has a bus" % name)
        elif group_name in ("latch", "statetable", "ff_bank", "latch_bank"):
            raise netlist.NetlistError("cell %s holds a %s, which needs a model of its own" % (name, group_name))
        elif group_name == "ff":
            state = (args, group_attributes)

    lines = ["module %s (%s);" % (name, ", ".join(pin for pin, _ in pins))]
    for pin, direction in pins:
        lines.append("  %s %s;" % (direction, pin))
    if state:
        (positive, negative), ff = state
        edge, clock = clock_edge(ff["clocked_on"])
        if "clear" in ff and "preset" in ff:
            raise netlist.NetlistError("cell %s has both a clear and a preset" % name)
        lines.append("  reg %s;" % positive)
        lines.append("  wire %s = ~%s;" % (negative, positive))
        events = ["%s %s" % (edge, clock)]
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in ff:
                lines.append("  wire %s = %s;" % (key, expression(ff[key])))
                events.append("posedge %s" % key)
        lines.append("  always @(%s)" % " or ".join(events))
        indent = "    "
        for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in ff:
                lines += ["    if (%s)" % key, "      %s <= %s;" % (positive, value), "    else"]
                indent = "      "
        lines.append("%s%s <= %s;" % (indent, positive, expression(ff["next_state"])))
    for pin, direction in pins:
        if direction != "output":
            continue
        if pin not in functions:
            raise netlist.NetlistError("cell %s output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, expression(functions[pin])))
    lines.append("endmodule")
    return lines


def used_cells(paths):
    cells = set()
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = pattern.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    cells.add(match.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[], help="a cell's own model file, CELL=PATH")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = [path for path in [args.liberty] + args.netlist if not os.path.isfile(path)]
    if missing:
        sys.exit("cell_models: missing input %s" % ", ".join(missing))
    own = dict(item.split("=", 1) for item in args.model)
    library = {cell_args[0]: (attributes, groups) for group_name, cell_args, attributes, groups
               in netlist.liberty_groups(args.liberty)[3] if group_name == "cell"}
    lines = []
    count = 0
    try:
        for cell in sorted(used_cells(args.netlist)):
            if cell in own or cell not in library:
                continue
            lines += model(cell, *library[cell]) + [""]
            count += 1
    except netlist.NetlistError as error:
        sys.exit("cell_models: %s" % error)
    with open(args.out, "w") as stream:
        stream.write("// written by scripts/cell_models.py from %s\n\n" % os.path.basename(args.liberty))
        stream.write("\n".join(lines))
    print("cell_models: %d cells from %s" % (count, args.liberty))


if __name__ == "__main__":
    main()
