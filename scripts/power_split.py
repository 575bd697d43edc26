#!/usr/bin/env python3
import argparse
import json
import os
import re

import netlist
import verdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

PARTS = ("flip-flops", "clock gates", "clock tree", "hold buffers", "repair buffers", "port buffers",
         "reset and scan trees", "other logic", "fill and decap", "SRAMs", "tiles")

# names that the layout tools give the cells they insert
REPAIR_NAMES = re.compile(r"(rebuffer|split|fanout|max_length|max_cap|load_slew|wire)\d+$")
PORT_NAMES = re.compile(r"(input|output)\d+$|.*_port_buffer$")
TREE_NAMES = re.compile(r".*_tree_\d+_\d+_buffer$")
HOLD_NAMES = re.compile(r"hold\d+$")
CLOCK_NAMES = re.compile(r"clkbuf_|.*_clock_(buffer|pad_\d+)$")
CLOCK_PREFIX = re.compile(r"clkbuf_(leaf_\d+_|\d+_\d+__f_|\d+_\d+_\d+_|\d+_)")


def read_instances(path):
    if not os.path.isfile(path):
        raise verdict.Miss("missing input %s" % path)
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise verdict.Miss("%s: no column %s" % (path, ", ".join(missing)))
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise verdict.Miss("%s line %d: %d fields, not %d: %r" % (path, number, len(fields), len(header), line[:120]))
            name, cell = fields[index[0]], fields[index[1]]
            try:
                internal, switching, leakage, total = (float(fields[column]) for column in index[2:])
            except ValueError:
                raise verdict.Miss("%s line %d: unreadable number in %r" % (path, number, line[:120]))
            if not name or not cell:
                raise verdict.Miss("%s line %d: no instance or cell" % (path, number))
            if name in rows:
                raise verdict.Miss("%s line %d: %s is listed twice" % (path, number, name))
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise verdict.Miss("%s line %d: %s internal, switching and leakage do not add up to its total"
                                   % (path, number, name))
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise verdict.Miss("%s holds no instance" % path)
    return rows


def read_report(path):
    if not os.path.isfile(path):
        raise verdict.Miss("missing input %s" % path)
    with open(path) as stream:
        figures = json.load(stream).get("figures", {})
    if "power_mw" not in figures:
        raise verdict.Miss("%s has no power_mw" % path)
    return figures


# cells from the clock port through buffers, inverters and gates
def clock_network(design, port):
    if port not in design.port_bits:
        raise verdict.Miss("no clock port %s" % port)
    tree = set()
    gates = set()
    sinks = {}
    stack = [design.port_bits[port]]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, pin in design.loads.get(bit, []):
            if not name:
                sinks["port %s" % pin] = sinks.get("port %s" % pin, 0) + 1
                continue
            cell = design.cell(name)
            outputs = design.outputs(name)
            if cell.clock_gate:
                gates.add(name)
                stack.extend(bit for pin, bit in outputs if not isinstance(bit, str))
            elif buffer_like(design, name):
                tree.add(name)
                stack.extend(bit for pin, bit in outputs if not isinstance(bit, str))
            else:
                label = "%s of %s" % (pin, "flip-flops" if cell.state else design.kind(name))
                sinks[label] = sinks.get(label, 0) + 1
    return tree, gates, sinks


def buffer_like(design, name):
    outputs = design.outputs(name)
    if len(outputs) != 1 or len(design.inputs(name)) != 1:
        return False
    function = design.function(name, outputs[0][0])
    return function is not None and function.inverting() is not None


def classify(name, cell_name, design, library, macros, clock_tree):
    if cell_name in macros:
        return "tiles"
    cell = library.get(cell_name)
    if cell is None:
        raise verdict.Miss("%s is of %s, which no Liberty file gives" % (name, cell_name))
    if not any(direction == "output" for direction in cell.directions.values()):
        return "fill and decap"
    if name not in design.cells:
        raise verdict.Miss("%s (%s) is not in the netlist" % (name, cell_name))
    if cell.clock_gate:
        return "clock gates"
    if cell.is_macro:
        return "SRAMs"
    if cell.state:
        return "flip-flops"
    if not buffer_like(design, name):
        return "other logic"
    if name in clock_tree:
        return "clock tree"
    if HOLD_NAMES.match(name):
        return "hold buffers"
    if REPAIR_NAMES.match(name):
        return "repair buffers"
    if PORT_NAMES.match(name):
        return "port buffers"
    if TREE_NAMES.match(name):
        return "reset and scan trees"
    return "other logic"


# the RTL unit that a name keeps, where the tools kept one
def unit_of(name, units):
    if "." in name:
        return name.split(".")[0]
    match = re.match(r"(group\d+)_", name)
    if match:
        return match.group(1)
    if name.startswith("spare_"):
        return "spare cells"
    stem = CLOCK_PREFIX.sub("", name, count=1)
    for unit in sorted(units, key=len, reverse=True):
        if stem.startswith(unit + "_") or stem.startswith(unit + "."):
            return unit
    return "outside units"


def table(title, rows, total):
    lines = []
    widths = (max(len(title), max(len(row[0]) for row in rows), 13), 9, 8, 9, 8, 8, 6)
    rule = "  ".join("=" * width for width in widths)
    heading = (title, "Instances", "Internal", "Switching", "Leakage", "Total", "Share")
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                           for index, (text, width) in enumerate(zip(heading, widths))))
    lines.append(rule)
    for label, count, internal, switching, leakage, power in rows + [("total",) + total]:
        if label == "total":
            lines.append(rule)
        cells = [label, "{:,}".format(count)] + ["%.3f" % (value if abs(value) >= 5e-4 else 0.0)
                                                 for value in (internal, switching, leakage, power)]
        cells.append("%.1f%%" % (100.0 * power / total[4]) if total[4] else "-")
        lines.append("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                               for index, (text, width) in enumerate(zip(cells, widths))))
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="the sign-off run, for the result line")
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power report")
    parser.add_argument("--netlist", required=True, help="the final netlist of the layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--report", help="report.json of the same run, whose power_mw the total must equal")
    parser.add_argument("--macro", action="append", default=[],
                        help="CELL=report.json: a hardened block counted at its own run's power_mw")
    parser.add_argument("--out", help="file for the tables")
    parser.add_argument("--work", help="folder for the netlist reader")
    args = parser.parse_args()

    def check():
        rows = read_instances(args.instances)
        macros = {}
        for item in args.macro:
            cell, _, path = item.partition("=")
            figures = read_report(path)
            macros[cell] = tuple(figures.get(key, 0.0) for key in
                                 ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"))
        design = netlist.Netlist(args.top, [args.netlist], args.liberty, args.work)
        library = design.library

        # netlist and report must hold the same cells
        for name, (kind, _) in design.cells.items():
            if name not in rows:
                raise verdict.Miss("%s (%s) of the netlist is not in %s" % (name, kind, args.instances))
            if rows[name][0] != kind:
                raise verdict.Miss("%s is %s in the netlist and %s in the report" % (name, kind, rows[name][0]))

        clock_tree, clock_gates, sinks = clock_network(design, args.clock)
        lost = sorted(name for name in design.cells if CLOCK_NAMES.match(name)
                      and name not in clock_tree and name not in clock_gates)
        if lost:
            raise verdict.Miss("%d clock cells are not on the clock network from %s, such as %s"
                               % (len(lost), args.clock, ", ".join(lost[:3])))
        stray = sorted(name for name in clock_tree if not CLOCK_NAMES.match(name))
        held = [name for name in design.cells if HOLD_NAMES.match(name) and not buffer_like(design, name)]
        if held:
            raise verdict.Miss("%d cells named as hold buffers are no buffers, such as %s" % (len(held), held[0]))

        units = {name.split(".")[0] for name in rows if "." in name}
        parts = {}
        by_unit = {}
        file_total = [0.0, 0.0, 0.0, 0.0]
        for name, (cell, internal, switching, leakage, power) in rows.items():
            part = classify(name, cell, design, library, macros, clock_tree)
            values = (internal * 1e3, switching * 1e3, leakage * 1e3, power * 1e3)
            file_total = [sum(pair) for pair in zip(file_total, values)]
            if part == "tiles":
                if power != 0.0:
                    raise verdict.Miss("%s (%s) draws %.6f mW in the report and would count twice"
                                       % (name, cell, power * 1e3))
                values = macros[cell]
            unit = name if part == "tiles" else part if part == "fill and decap" else unit_of(name, units)
            for key, table_rows in ((part, parts), (unit, by_unit)):
                entry = table_rows.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
                entry[0] += 1
                for column in range(4):
                    entry[column + 1] += values[column]

        tiles = parts.get("tiles", [0, 0.0, 0.0, 0.0, 0.0])
        summed = [sum(entry[column] for key, entry in parts.items() if key != "tiles") for column in range(1, 5)]
        if any(abs(a - b) > 1e-9 + 1e-9 * abs(b) for a, b in zip(summed, file_total)):
            raise verdict.Miss("the parts add up to %.6f mW, the file to %.6f mW" % (summed[3], file_total[3]))
        total = (len(rows),) + tuple(file_total[column] + tiles[column + 1] for column in range(4))

        part_rows = [(part,) + tuple(parts[part]) for part in PARTS if part in parts]
        ordered = sorted(by_unit, key=lambda unit: (unit in ("outside units", "spare cells", "fill and decap"), unit))
        unit_rows = [(unit,) + tuple(by_unit[unit]) for unit in ordered]
        lines = ["%s: power in mW by part and by unit, from %s" % (args.name, args.instances), ""]
        lines += table("Part", part_rows, total) + [""] + table("Unit", unit_rows, total) + [""]
        lines.append("clock network from %s: %d buffers and inverters (%d not named by the tree builder), %d gates;"
                     % (args.clock, len(clock_tree), len(stray), len(clock_gates)))
        lines.append("  sinks: " + ", ".join("%d %s" % (count, label) for label, count in sorted(sinks.items())))
        if tiles[0]:
            lines.append("tiles at their own run: %d x %.3f mW" % (tiles[0], tiles[4] / tiles[0]))
        result = "%.3f mW over %d parts" % (total[4], len(part_rows))
        if args.report:
            reported = read_report(args.report)["power_mw"]
            if abs(total[4] - reported) > 1e-6 + 1e-6 * abs(reported):
                raise verdict.Miss("the parts add up to %.6f mW, but %s gives power_mw %.6f mW"
                                   % (total[4], args.report, reported))
            result += ", equal to power_mw of %s" % args.report

        text = "\n".join(lines) + "\n"
        print(text)
        if args.out:
            with open(args.out, "w") as stream:
                stream.write(text)
        return result

    verdict.run("power_split %s" % args.name, check)


if __name__ == "__main__":
    main()
