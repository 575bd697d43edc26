#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import tomllib

import netlist
import power_split
import verdict

TILES = ["u_tile%d" % index for index in range(6)]
SPANS = ("workload", "stream")

# rows of the pending list that this check reads; a key without a colon is
# the project's own, so the sign-off command leaves these rows alone
ITEMS = {"tiles": "power-own-tiles", "block": "power-own-block"}


def read_limits(path):
    if not os.path.isfile(path):
        raise verdict.Miss("missing input %s" % path)
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except (tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
        raise verdict.Miss("%s can't be read: %s" % (path, error))
    goals = [goal for goal in limits.get("goal", []) if isinstance(goal, dict) and goal.get("figure") == "power_mw"]
    if len(goals) != 1:
        raise verdict.Miss("%s holds %d power_mw goals, not one" % (path, len(goals)))
    limit = goals[0].get("max")
    if isinstance(limit, bool) or not isinstance(limit, (int, float)):
        raise verdict.Miss("%s: the power_mw goal has no numeric max" % path)
    periods = {clock.get("period_ns") for clock in limits.get("timing", {}).get("clock", [])
               if isinstance(clock, dict) and "func" in clock.get("modes", [])}
    if len(periods) != 1:
        raise verdict.Miss("%s gives %d functional clock periods, not one" % (path, len(periods)))
    return float(limit), float(periods.pop())


def read_pending(path):
    if not os.path.isfile(path):
        raise verdict.Miss("missing input %s" % path)
    rows = {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.strip().split(None, 1)
            if not fields or ":" in fields[0] or not fields[0].startswith("power-own"):
                continue
            key = fields[0]
            if key not in ITEMS.values():
                raise verdict.Miss("%s line %d: %s is no item of this check (%s)"
                                   % (path, line_number, key, ", ".join(ITEMS.values())))
            if key in rows:
                raise verdict.Miss("%s line %d: %s is listed twice" % (path, line_number, key))
            if len(fields) < 2:
                raise verdict.Miss("%s line %d: %s gives no reason" % (path, line_number, key))
            rows[key] = fields[1]
    return rows


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise verdict.Miss("%s is not a number: %r" % (what, value))
    return float(value)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_figures(path, tile_run, top_run):
    if not os.path.isfile(path):
        raise verdict.Miss("missing input %s; run make power-stream first" % path)
    try:
        with open(path) as stream:
            figures = json.load(stream)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise verdict.Miss("%s can't be read: %s" % (path, error))

    # the figures must come from the layouts as they are now
    inputs = figures.get("inputs", {})
    if not inputs:
        raise verdict.Miss("%s names no layout that it was measured on" % path)
    for layout, expected in sorted(inputs.items()):
        if not os.path.isfile(layout):
            raise verdict.Miss("missing input %s, which %s was measured on" % (layout, path))
        if digest(layout) != expected:
            raise verdict.Miss("%s changed since %s was measured; run make power-stream again" % (layout, path))

    grades = [grade for grade in figures.get("grades", {}).values()
              if grade.get("tile_run") == tile_run and grade.get("top_run") == top_run]
    if len(grades) != 1:
        raise verdict.Miss("%s holds %d grades measured for %s and %s, not one" % (path, len(grades), tile_run, top_run))
    grade = grades[0]
    spans = {}
    for span in SPANS:
        entry = grade.get("spans", {}).get(span)
        if entry is None:
            raise verdict.Miss("%s has no %s figures for %s" % (path, span, tile_run))
        tiles = entry.get("tiles", {})
        if sorted(tiles) != TILES:
            raise verdict.Miss("%s gives %s figures for %s, not for %s" % (path, span, ", ".join(sorted(tiles)) or "no tile",
                                                                            ", ".join(TILES)))
        spans[span] = dict(top_own=number(entry.get("top_own"), "%s top_own at %s" % (path, span)),
                           tiles={tile: number(tiles[tile], "%s %s at %s" % (path, tile, span)) for tile in TILES},
                           instances=entry.get("instances", {}))
    return number(grade.get("period_ns"), "%s period_ns" % path), spans


# each tile's instance table by part and by unit, which must add up to its
# figure
def part_tables(spans, folder, design):
    clock_tree, _, _ = power_split.clock_network(design, "clk")
    tables = {}
    for span in SPANS:
        tables[span] = {}
        for tile in TILES:
            relative = spans[span]["instances"].get(tile)
            if not relative:
                raise verdict.Miss("no instance table of %s at %s" % (tile, span))
            path = os.path.join(folder, relative)
            rows = power_split.read_instances(path)
            for name, (kind, _) in design.cells.items():
                if name not in rows:
                    raise verdict.Miss("%s (%s) of the netlist is not in %s" % (name, kind, path))
            units = {name.split(".")[0] for name in rows if "." in name}
            parts = {}
            by_unit = {}
            for name, (cell, _, _, _, power) in rows.items():
                part = power_split.classify(name, cell, design, design.library, {}, clock_tree)
                unit = part if part == "fill and decap" else power_split.unit_of(name, units)
                parts[part] = parts.get(part, 0.0) + power * 1e3
                by_unit[unit] = by_unit.get(unit, 0.0) + power * 1e3
            total = sum(parts.values())
            figure = spans[span]["tiles"][tile]
            if abs(total - figure) > 1e-6 + 1e-6 * abs(figure):
                raise verdict.Miss("%s adds up to %.6f mW, but the figures give %s %.6f mW at %s"
                                   % (path, total, tile, figure, span))
            tables[span][tile] = dict(part=parts, unit=by_unit)
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="figures.json of the power-stream run")
    parser.add_argument("--tile-limits", required=True, help="the locked limits of the tile's grade")
    parser.add_argument("--top-limits", required=True, help="the locked limits of the top's grade")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--netlist", help="the tile's final netlist, for the tables by part")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--work", help="folder for the netlist reader")
    parser.add_argument("--out", help="file for the tables")
    args = parser.parse_args()

    def check():
        tile_run = os.path.basename(args.tile_limits).replace(".limits.toml", "")
        top_run = os.path.basename(args.top_limits).replace(".limits.toml", "")
        tile_limit, tile_period = read_limits(args.tile_limits)
        block_limit, top_period = read_limits(args.top_limits)
        period, spans = read_figures(args.figures, tile_run, top_run)
        for path, limit_period in ((args.tile_limits, tile_period), (args.top_limits, top_period)):
            if abs(limit_period - period) > 1e-6:
                raise verdict.Miss("the figures were measured at %.3f ns, but %s clocks the design at %.3f ns"
                                   % (period, path, limit_period))
        pending = read_pending(args.pending)

        # the goals, on the workload
        workload = spans["workload"]
        tiles = workload["tiles"]
        block = workload["top_own"] + sum(tiles.values())
        over = {"tiles": [tile for tile in TILES if tiles[tile] > tile_limit], "block": block > block_limit}
        heaviest = max(TILES, key=lambda tile: tiles[tile])
        failures = []
        notes = {}
        for item, key in ITEMS.items():
            listed = pending.get(key)
            if over[item] and listed:
                notes[item] = "over, listed under %s" % key
            elif over[item]:
                notes[item] = "over"
            elif listed:
                notes[item] = "pass, but listed under %s" % key
            else:
                notes[item] = "pass"
            if item == "tiles" and over[item]:
                text = "%d of 6 tiles over %.3f mW at their own activity, the heaviest %s at %.3f mW" % (
                    len(over[item]), tile_limit, heaviest, tiles[heaviest])
            elif item == "block" and over[item]:
                text = "the block at its tiles' own activity %.3f mW, over %.3f mW" % (block, block_limit)
            elif listed:
                text = "nothing fails under the pending row %s: remove the row" % key
            else:
                continue
            if over[item] and listed:
                text += " (listed under %s: %s)" % (key, listed)
            failures.append(text)

        lines = ["Power at each tile's own activity, workload at %.3f ns, typical corner, parasitics without fill"
                 % period, ""]
        lines.append("%-30s %10s %10s %10s  %s" % ("Item", "Power", "Limit", "Margin", "Result"))
        for tile in TILES:
            lines.append("%-30s %10.3f %10.3f %+10.3f  %s" % (
                tile, tiles[tile], tile_limit, tile_limit - tiles[tile],
                "pass" if tiles[tile] <= tile_limit else notes["tiles"]))
        lines.append("%-30s %10.3f %10.3f %+10.3f  %s" % ("block (top own + six tiles)", block, block_limit,
                                                          block_limit - block, notes["block"]))
        lines.append("")
        lines.append("Limits: power_mw max of %s and of %s. The top's own cells and SRAMs draw %.3f mW."
                     % (args.tile_limits, args.top_limits, workload["top_own"]))
        for item, key in ITEMS.items():
            if key in pending:
                lines.append("Pending %s: %s" % (key, pending[key]))
        lines.append("")

        # each tile at its own activity against u_tile0's, which the sign-off
        # figures count for all six
        lines.append("%-30s %10s %10s %10s %10s" % ("Tile, own activity", "Workload", "Change", "Streaming", "Change"))
        for tile in TILES:
            lines.append("%-30s %10.3f %+10.3f %10.3f %+10.3f" % (
                tile, tiles[tile], tiles[tile] - tiles["u_tile0"], spans["stream"]["tiles"][tile],
                spans["stream"]["tiles"][tile] - spans["stream"]["tiles"]["u_tile0"]))
        for label, count in (("block, each tile at its own", None), ("block, six at u_tile0's", "u_tile0")):
            values = [spans[span]["top_own"] + (6 * spans[span]["tiles"][count] if count else
                                                sum(spans[span]["tiles"].values())) for span in SPANS]
            lines.append("%-30s %10.3f %10s %10.3f %10s" % (label, values[0], "", values[1], ""))
        lines.append("")
        lines.append("Figures in mW; a change is against u_tile0. Streaming is the window of advancing cycles.")

        # by part and by unit, where the netlist is given
        if args.netlist:
            design = netlist.Netlist("kdp_tile", [args.netlist], args.liberty, args.work)
            tables = part_tables(spans, os.path.dirname(args.figures), design)
            for kind in ("part", "unit"):
                for span in SPANS:
                    found = {key for tile in TILES for key in tables[span][tile][kind]}
                    if kind == "part":
                        keys = [part for part in power_split.PARTS if part in found]
                    else:
                        keys = sorted(found, key=lambda unit: (unit in ("outside units", "spare cells", "fill and decap"),
                                                               unit))
                    lines.append("")
                    lines.append("%-22s" % ("%s, %s" % (kind.capitalize(), span)) + "".join("%10s" % tile for tile in TILES))
                    for key in keys:
                        lines.append("%-22s" % key + "".join("%10.3f" % tables[span][tile][kind].get(key, 0.0)
                                                             for tile in TILES))
                    lines.append("%-22s" % "total" + "".join("%10.3f" % spans[span]["tiles"][tile] for tile in TILES))

        text = "\n".join(lines) + "\n"
        print(text)
        if args.out:
            with open(args.out, "w") as stream:
                stream.write(text)
        if failures:
            raise verdict.Miss("; ".join(failures))
        return "6 tiles within %.3f mW at their own activity (heaviest %s at %.3f mW), the block %.3f mW within %.3f mW" % (
            tile_limit, heaviest, tiles[heaviest], block, block_limit)

    verdict.run("power_own", check)


if __name__ == "__main__":
    main()
