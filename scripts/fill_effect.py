#!/usr/bin/env python3
import argparse
import os
import re
import sys

import verdict

# the worse end of each port figure
WORSE = {"setup": max, "hold": max, "clock_to_output_max": max, "clock_to_output_min": min}

# the model check's point of input edge (ns) and output load (pF) that the
# table gives; the largest change is taken over every point
REFERENCE = "0.1/0.020"


def read_flat(path):
    if not os.path.isfile(path):
        raise verdict.Miss("no flat timing report %s" % path)
    rows = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or not lines[0].startswith("corner"):
        raise verdict.Miss("%s does not start with its table" % path)
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4 or not re.match(r"-?\d", fields[2]):
            break
        corner, through, setup, hold = fields
        kind = "all paths" if through == "all" else "one-cycle paths into the tiles"
        worst = rows.setdefault((corner, kind), [None, None])
        for index, value in enumerate((float(setup), float(hold))):
            if worst[index] is None or value < worst[index]:
                worst[index] = value
    if not rows:
        raise verdict.Miss("no figures in %s" % path)
    return rows


def read_models(path):
    if not os.path.isfile(path):
        raise verdict.Miss("no model report %s" % path)
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 10 and fields[1] != "port" and fields[2] in WORSE:
                corner, port, figure, edge, point, flat = fields[:6]
                figures[(corner, port, figure, edge, point)] = float(flat)
    if not figures:
        raise verdict.Miss("no figures in %s" % path)
    return figures


def read_clock(path):
    if not os.path.isfile(path):
        raise verdict.Miss("no clock tree report %s" % path)
    rows = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if not lines or not lines[0].startswith("corner"):
        raise verdict.Miss("%s does not start with its table" % path)
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 8 or not re.match(r"\d", fields[2]):
            break
        if fields[1] == "registers":
            rows[fields[0]] = [float(value) for value in fields[3:]]
    if not rows:
        raise verdict.Miss("no register figures in %s" % path)
    return rows


def compare_clock(args):
    filled = read_clock(os.path.join(args.filled, "clock_flat.rpt"))
    plain = read_clock(os.path.join(args.plain, "clock_flat.rpt"))
    if set(filled) != set(plain):
        raise verdict.Miss("the clock reports with and without the fill do not cover the same corners")
    print()
    print("clock arrival at the registers in ns, with the fill and without it")
    print("%-16s %-8s %9s %9s %9s" % ("corner", "figure", "fill", "no fill", "change"))
    insertion = 0.0
    skew = 0.0
    slew = 0.0
    for corner in sorted(filled):
        for index, figure in enumerate(("min", "mean", "max", "skew", "slew")):
            change = filled[corner][index] - plain[corner][index]
            print("%-16s %-8s %9.4f %9.4f %+9.4f" % (corner, figure, filled[corner][index], plain[corner][index], change))
            if figure == "skew":
                skew = max(skew, abs(change))
            elif figure == "slew":
                slew = max(slew, abs(change))
            else:
                insertion = max(insertion, abs(change))
    return "; clock insertion by at most %.1f ps, skew by at most %.1f ps and slew by at most %.1f ps" % (
        1000 * insertion, 1000 * skew, 1000 * slew)


def compare(args):
    flat_filled = read_flat(os.path.join(args.filled, "flat_timing.rpt"))
    flat_plain = read_flat(os.path.join(args.plain, "flat_timing.rpt"))
    models_filled = read_models(os.path.join(args.filled, "check_models.rpt"))
    models_plain = read_models(os.path.join(args.plain, "check_models.rpt"))
    if set(flat_filled) != set(flat_plain) or set(models_filled) != set(models_plain):
        raise verdict.Miss("the reports with and without the fill do not cover the same figures")

    print("flat timing, worst slack in ns")
    print("%-16s %-32s %9s %9s %9s %9s" % ("corner", "paths", "setup", "no fill", "hold", "no fill"))
    for key in sorted(flat_filled):
        filled = flat_filled[key]
        plain = flat_plain[key]
        print("%-16s %-32s %+9.4f %+9.4f %+9.4f %+9.4f" % (key[0], key[1], filled[0], plain[0], filled[1], plain[1]))

    print()
    points = sorted(set(key[4] for key in models_filled))
    if REFERENCE not in points:
        raise verdict.Miss("the model check has no figures at %s (it has %s)" % (REFERENCE, " ".join(points)))
    print("port arcs in flat timing at an input edge of %s ns and a load of %s pF, worst over the ports and"
          % tuple(REFERENCE.split("/")))
    print("the largest change, in ns")
    print("%-16s %-20s %9s %9s %9s  %s" % ("corner", "figure", "worst", "no fill", "change", "at"))
    groups = sorted(set((key[0], key[2]) for key in models_filled))
    for corner, figure in groups:
        keys = [key for key in models_filled if key[0] == corner and key[2] == figure and key[4] == REFERENCE]
        worse = WORSE[figure]
        change, place = max((abs(models_filled[key] - models_plain[key]), key) for key in keys)
        print("%-16s %-20s %9.4f %9.4f %+9.4f  %s %s" % (
            corner, figure, worse(models_filled[key] for key in keys), worse(models_plain[key] for key in keys),
            models_filled[place] - models_plain[place], place[1], place[3]))

    print()
    print("largest change of a port figure at each point of input edge (ns) and load (pF)")
    changes = {}
    for point in points:
        keys = [key for key in models_filled if key[4] == point]
        change, place = max((abs(models_filled[key] - models_plain[key]), key) for key in keys)
        changes[point] = change
        print("%-12s %+9.4f  %s %s %s %s" % (point, models_filled[place] - models_plain[place], place[0], place[1],
                                             place[2], place[3]))
    largest = max(changes.values())
    text = ("%d flat and %d port figures compared; the fill moves a port figure by at most %.1f ps "
            "(%.1f ps at %s)" % (2 * len(flat_filled), len(models_filled), 1000 * largest,
                                 1000 * changes[REFERENCE], REFERENCE))
    if args.clock:
        text += compare_clock(args)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--filled", required=True, help="check folder with the fill")
    parser.add_argument("--plain", required=True, help="check folder without the fill")
    parser.add_argument("--clock", action="store_true", help="compare the flat clock tree reports too")
    args = parser.parse_args()
    verdict.run("fill_effect", lambda: compare(args))


if __name__ == "__main__":
    sys.exit(main())
