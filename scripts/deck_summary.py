#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import xml.etree.ElementTree as ElementTree

import verdict

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RATIO_NAMES = dict(zip(["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"], METALS))
RATIO_NAMES.update(zip(["v1", "v2", "v3", "v4", "tv1", "tv2"], VIAS))

# every category that the antenna deck writes, empty or not
ANTENNA_RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
                 + ["Ant.%s_%s" % (rule, metal) for rule in "be" for metal in METALS]
                 + ["Ant.%s_%s" % (rule, via) for rule in "df" for via in VIAS])

DENSITY_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                  "TopMetal1", "TopMetal2", "LBE"]
LAYER_WORD = re.compile(r"\b(Activ|GatPoly|TopMetal\d|Metal\d|LBE)\b")


def strip_quotes(text):
    text = (text or "").strip()
    if len(text) >= 2 and text[0] == text[-1] and text[0] in "'\"":
        return text[1:-1]
    return text


def read_report(path, top):
    if not os.path.isfile(path):
        raise verdict.Miss("no report %s" % path)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise verdict.Miss("report %s does not parse (%s)" % (path, error))
    if root.tag != "report-database":
        raise verdict.Miss("%s is not a marker database" % path)
    cell = root.findtext("top-cell")
    if top and cell != top:
        raise verdict.Miss("report %s is of cell %s, not %s" % (path, cell, top))

    descriptions = {}
    for category in root.iter("category"):
        descriptions[strip_quotes(category.findtext("name"))] = category.findtext("description") or ""

    markers = []
    items = root.find("items")
    for item in (items if items is not None else []):
        marker = {"rule": strip_quotes(item.findtext("category")), "cell": strip_quotes(item.findtext("cell")),
                  "box": None, "values": {}, "texts": []}
        values = item.find("values")
        for value in (values if values is not None else []):
            read_value(value.text or "", marker)
        markers.append(marker)
    return descriptions, markers


def read_value(text, marker):
    shape = re.match(r"(polygon|box|path|edge-pair|edge): \((.*)\)", text)
    if shape:
        points = [tuple(float(number) for number in pair.split(",")[:2])
                  for pair in re.split(r"[;/|]", shape.group(2)) if "," in pair]
        if points:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            box = (min(xs), min(ys), max(xs), max(ys))
            if marker["box"]:
                old = marker["box"]
                box = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
            marker["box"] = box
        return
    named = re.match(r"\[#?([^\]]+)\] (?:float|int|string|text): (.*)$", text)
    if named:
        try:
            marker["values"][named.group(1)] = float(strip_quotes(named.group(2)))
        except ValueError:
            marker["values"][named.group(1)] = strip_quotes(named.group(2))
        return
    plain = re.match(r"text: (.*)$", text)
    if plain:
        marker["texts"].append(strip_quotes(plain.group(1)))


def center(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else (float("nan"), float("nan"))


def tool_status(args):
    if args.status == 124:
        raise verdict.Miss("KLayout ran past the time limit of %s s" % args.limit)
    if args.status not in args.ok_status:
        raise verdict.Miss("KLayout exited with %d; see %s" % (args.status, args.log))


# antenna: markers grouped by gate, gates grouped by equal per-layer ratios,
# which the deck computes per net
def antenna(args):
    tool_status(args)
    descriptions, markers = read_report(args.report, args.top)
    missing = [rule for rule in ANTENNA_RULES if rule not in descriptions]
    if missing:
        raise verdict.Miss("report %s lacks %d of the deck's rules (%s), so the run did not finish"
                           % (args.report, len(missing), " ".join(missing[:4])))

    counts = {}
    gates = {}
    for marker in markers:
        counts[marker["rule"]] = counts.get(marker["rule"], 0) + 1
        key = (marker["rule"] if marker["rule"] in ("Ant.a", "Ant.c") else "net", marker["cell"], marker["box"])
        gate = gates.setdefault(key, {"box": marker["box"], "cell": marker["cell"], "rules": [], "values": {}})
        gate["rules"].append(marker["rule"])
        gate["values"].update(marker["values"])

    groups = {}
    for gate in gates.values():
        layers = tuple(round(gate["values"].get(name + "_ratio", 0.0), 6) for name in RATIO_NAMES)
        group = groups.setdefault((gate["cell"], tuple(sorted(set(gate["rules"]))), layers), [])
        group.append(gate)

    rows = []
    for (cell, rules, layers), members in groups.items():
        sums = [value for name, value in members[0]["values"].items() if name.startswith("sum_")]
        worst = max(sums) if sums else float("nan")
        shares = sorted(((value, RATIO_NAMES[name]) for name, value in zip(RATIO_NAMES, layers) if value > 0),
                        reverse=True)
        boxes = sorted(member["box"] for member in members if member["box"])
        span = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                max(b[3] for b in boxes)) if boxes else None
        first = min(rules, key=lambda rule: ANTENNA_RULES.index(rule) if rule in ANTENNA_RULES else 99)
        diode = members[0]["values"].get("has_diode")
        x, y = center(boxes[0] if boxes else None)
        rows.append({"cell": cell, "first": first, "rules": len(rules), "gates": len(members), "x": x, "y": y,
                     "span": span,
                     "worst": worst, "diode": "-" if diode is None else ("yes" if diode else "no"),
                     "layers": ", ".join("%s %.1f" % (layer, value) for value, layer in shares[:3]) or "-"})
    rows.sort(key=lambda row: -row["worst"] if row["worst"] == row["worst"] else 0)

    with open(args.table, "w") as handle:
        handle.write("group\tcell\tfirst_rule\trules\tgates\tx_um\ty_um\tspan_um\tworst_ratio\tdiode_flag\t"
                     "layer_ratios\n")
        for number, row in enumerate(rows, 1):
            span = "%.2f,%.2f;%.2f,%.2f" % row["span"] if row["span"] else "-"
            handle.write("%d\t%s\t%s\t%d\t%d\t%.2f\t%.2f\t%s\t%.1f\t%s\t%s\n" % (
                number, row["cell"], row["first"], row["rules"], row["gates"], row["x"], row["y"], span, row["worst"],
                row["diode"], row["layers"]))

    print("%s: %d markers on %d gates in %d groups (the report names no nets, so gates with equal ratios "
          "form a group; x and y are in the coordinates of the cell named)" % (args.name, len(markers), len(gates),
                                                                              len(rows)))
    if counts:
        print("%-18s %s" % ("rule", "markers"))
        for rule in sorted(counts, key=lambda rule: ANTENNA_RULES.index(rule) if rule in ANTENNA_RULES else 99):
            print("%-18s %d" % (rule, counts[rule]))
        print("%-5s %-12s %-16s %5s %10s %10s %8s  %s" % ("group", "cell", "first rule", "gates", "x um", "y um",
                                                          "ratio", "largest layer ratios"))
        for number, row in enumerate(rows[:args.rows], 1):
            print("%-5d %-12s %-16s %5d %10.2f %10.2f %8.1f  %s" % (number, row["cell"], row["first"], row["gates"],
                                                                   row["x"], row["y"], row["worst"], row["layers"]))
        if len(rows) > args.rows:
            print("... %d more groups in %s" % (len(rows) - args.rows, args.table))
        worst = rows[0]
        raise verdict.Miss("%d markers (%s), worst ratio %.1f at a gate at (%.2f, %.2f) in %s by %s; table in %s" % (
            len(markers), " ".join("%s %d" % (rule, count) for rule, count in sorted(counts.items())),
            worst["worst"], worst["x"], worst["y"], worst["cell"], worst["first"], args.table))
    return "0 markers in the deck's %d antenna rules" % len(ANTENNA_RULES)


# antenna margin: the same deck with the no-diode limits lowered lists every
# gate shape (gate poly over Activ) above that share of a limit with its
# per-layer ratios, which the deck computes per net; Ant.a and Ant.c
# come from KLayout's own antenna check, whose markers carry no ratio
MARGIN_SUMS = {"Ant.b": [name + "_ratio" for name in ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]],
               "Ant.d": [name + "_ratio" for name in ["v1", "v2", "v3", "v4", "tv1", "tv2"]]}
MARGIN_LIMITS = {"Ant.a": "Ant_a", "Ant.b": "Ant_b", "Ant.c": "Ant_c", "Ant.d": "Ant_d"}


def rule_values(path, names):
    if not path or not os.path.isfile(path):
        raise verdict.Miss("no rule values %s" % path)
    with open(path) as handle:
        values = json.load(handle).get("drc_rules", {})
    missing = [name for name in names if name not in values]
    if missing:
        raise verdict.Miss("%s holds no %s" % (path, " ".join(missing)))
    return dict((name, float(values[name])) for name in names)


def margin(args):
    tool_status(args)
    limits = rule_values(args.rules, sorted(MARGIN_LIMITS.values()))
    lowered = rule_values(args.lowered, sorted(MARGIN_LIMITS.values()))
    for name in limits:
        if not lowered[name] < limits[name]:
            raise verdict.Miss("%s does not lower %s (%g, the kit's %g)" % (args.lowered, name, lowered[name],
                                                                           limits[name]))
    descriptions, markers = read_report(args.report, args.top)
    missing = [rule for rule in ANTENNA_RULES if rule not in descriptions]
    if missing:
        raise verdict.Miss("report %s lacks %d of the deck's rules (%s), so the run did not finish"
                           % (args.report, len(missing), " ".join(missing[:4])))

    gates = {}
    other = {}
    for marker in markers:
        family = marker["rule"].split("_")[0]
        if family not in MARGIN_LIMITS:
            other[marker["rule"]] = other.get(marker["rule"], 0) + 1
            continue
        ratio = None
        if family in MARGIN_SUMS:
            parts = [marker["values"][name] for name in MARGIN_SUMS[family] if name in marker["values"]]
            if not parts or not all(isinstance(part, float) for part in parts):
                raise verdict.Miss("a %s marker at %s carries no ratios" % (marker["rule"], marker["box"]))
            ratio = sum(parts)
        key = (family, marker["cell"], marker["box"])
        gate = gates.setdefault(key, {"family": family, "cell": marker["cell"], "box": marker["box"],
                                      "ratio": ratio, "rule": marker["rule"]})
        if ratio is not None and ratio > gate["ratio"]:
            gate["ratio"] = ratio
            gate["rule"] = marker["rule"]
    if other:
        raise verdict.Miss("markers of rules that the run does not lower: %s" % " ".join(
            "%s %d" % item for item in sorted(other.items())))

    rows = sorted(gates.values(), key=lambda gate: (gate["family"], -(gate["ratio"] or 0.0)))
    with open(args.table, "w") as handle:
        handle.write("rule\tcell\tx_um\ty_um\tratio\tlimit\n")
        for gate in rows:
            x, y = center(gate["box"])
            handle.write("%s\t%s\t%.2f\t%.2f\t%s\t%g\n" % (gate["rule"], gate["cell"], x, y,
                                                            "-" if gate["ratio"] is None else "%.2f" % gate["ratio"],
                                                            limits[MARGIN_LIMITS[gate["family"]]]))

    text = []
    over = []
    for family in sorted(MARGIN_LIMITS):
        limit = limits[MARGIN_LIMITS[family]]
        floor = lowered[MARGIN_LIMITS[family]]
        listed = [gate for gate in rows if gate["family"] == family]
        if not listed:
            text.append("%s no gate shape at %g or more of %g" % (family, floor, limit))
            continue
        if family not in MARGIN_SUMS:
            text.append("%s %d gate shapes at %g or more of %g (the marker carries no ratio)"
                        % (family, len(listed), floor, limit))
            continue
        worst = listed[0]
        x, y = center(worst["box"])
        near = sum(1 for gate in listed if gate["ratio"] >= 0.9 * limit)
        text.append("%s worst %.1f of %g at (%.2f, %.2f) in %s by %s, %d gate shapes at %g or more, %d at 90%% or more"
                    % (family, worst["ratio"], limit, x, y, worst["cell"], worst["rule"], len(listed), floor, near))
        over.extend(gate for gate in listed if gate["ratio"] >= limit)
        print("%s: the %d highest of %d gate shapes listed:" % (family, min(args.rows, len(listed)), len(listed)))
        for gate in listed[:args.rows]:
            gx, gy = center(gate["box"])
            print("  %-18s %-12s %10.2f %10.2f %8.1f" % (gate["rule"], gate["cell"], gx, gy, gate["ratio"]))
    if over:
        worst = max(over, key=lambda gate: gate["ratio"])
        raise verdict.Miss("%d gate shapes at or over the limit, worst %.1f by %s; %s; table in %s"
                           % (len(over), worst["ratio"], worst["rule"], "; ".join(text), args.table))
    return "; ".join(text)


# density: the kit's deck says which rules are a minimum and which a maximum
def density_rules(path):
    with open(path) as handle:
        text = handle.read()
    rules = []
    calls = re.finditer(r"output_(global|local)_density_violations?\(\s*report_channel,\s*logger,\s*"
                        r"(['\"])(.+?)\2,(.*?):(min|max)\)", text, re.S)
    for call in calls:
        pattern = re.sub(r"\\#\\\{[^}]*\\\}", r"\\d+", re.escape(call.group(3)))
        rules.append((re.compile(pattern + "$"), call.group(5), call.group(3), call.group(1)))
    if not rules:
        raise verdict.Miss("no density rule found in %s" % path)
    return rules


def rule_mode(rules, name):
    for pattern, mode, _, _ in rules:
        if pattern.match(name):
            return mode
    return None


def window_size(path):
    with open(path) as handle:
        values = json.load(handle).get("drc_rules", {})
    sizes = [float(values[key]) for key in ("AFil_g_w", "MFil_h_w") if key in values]
    if not sizes:
        raise verdict.Miss("no density window size in %s" % path)
    return min(sizes)


def marker_figures(marker):
    figures = {}
    for text in marker["texts"]:
        match = re.match(r"(\w+)\s*:\s*(.*)$", text)
        if match:
            figures[match.group(1)] = match.group(2).strip()
    return figures


def read_density_log(path):
    if not os.path.isfile(path):
        raise verdict.Miss("no density log %s" % path)
    with open(path, errors="replace") as handle:
        text = handle.read()
    if "Density Report" not in text or "completed in" not in text:
        raise verdict.Miss("density log %s has no final report, so the run did not finish" % path)
    layers = {}
    for match in re.finditer(r"(\w+)\s+Density % =\s*([\d.]+)%\s*(?:\[(.*?)\])?", text):
        limits = dict((key.lower(), float(value)) for key, value in
                      re.findall(r"(Min|Max) = ([\d.]+)%", match.group(3) or ""))
        layers[match.group(1)] = {"density": float(match.group(2)), "min": limits.get("min"),
                                  "max": limits.get("max")}
    missing = [layer for layer in DENSITY_LAYERS if layer not in layers]
    if missing:
        raise verdict.Miss("density log %s lacks %s" % (path, " ".join(missing)))
    extent = re.search(r"Using bbox \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)", text)
    sources = [("Using prBoundary", "the prBoundary"), ("Using EdgeSeal", "the seal ring's boundary"),
               ("No prBoundary found", "the layout's extent")]
    source = next((name for word, name in sources if word in text), "an unknown boundary")
    box = tuple(float(number) for number in extent.groups()) if extent else None
    return layers, box, source


def density(args):
    tool_status(args)
    rules = density_rules(args.deck)
    report = args.report
    if os.path.isdir(report):
        found = glob.glob(os.path.join(report, "*_density.lyrdb"))
        if len(found) != 1:
            raise verdict.Miss("%d density reports in %s" % (len(found), report))
        report = found[0]
    log = args.log
    if os.path.isdir(log):
        found = glob.glob(os.path.join(log, "*_density.log"))
        if len(found) != 1:
            raise verdict.Miss("%d density logs in %s" % (len(found), log))
        log = found[0]
    descriptions, markers = read_report(report, args.top)
    layers, box, source = read_density_log(log)

    over = []
    under = []
    inside = []
    above = []
    for marker in markers:
        mode = rule_mode(rules, marker["rule"])
        figures = marker_figures(marker)
        stated = re.search(r"\((min|max)\)", figures.get("limit_percent", ""))
        if mode is None or stated is None or stated.group(1) != mode:
            over.append((marker, figures, "not a density limit of the kit's deck (%s)" % (mode or "unknown")))
            continue
        # the deck marks a window that crosses the boundary by its whole area,
        # then states the ratio of the part inside, which is what the rule takes
        gap = re.match(r"([\d.]+)", figures.get("gap_percent", ""))
        if "window_bbox_um" in figures and gap and float(gap.group(1)) == 0.0:
            inside.append(marker["rule"])
            continue
        layer = LAYER_WORD.search(descriptions.get(marker["rule"], ""))
        marker["layer"] = layer.group(1) if layer else "?"
        if mode == "min" and marker["layer"] in args.above:
            above.append((marker["layer"], marker["rule"]))
            continue
        (under if mode == "min" else over).append((marker, figures, mode))

    with open(args.table, "w") as handle:
        handle.write("rule\tlayer\tmode\tkind\tx1\ty1\tx2\ty2\tratio_percent\tlimit_percent\n")
        for marker, figures, mode in over + under:
            kind = "window" if "window_bbox_um" in figures else "global"
            handle.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\n" % (
                marker["rule"], marker.get("layer", "?"), mode, kind,
                "\t".join("%.2f" % value for value in (marker["box"] or (0, 0, 0, 0))),
                figures.get("ratio_percent", "-"), figures.get("limit_percent", "-")))

    under_rules = {}
    for marker, figures, _ in under:
        under_rules.setdefault(marker["rule"], []).append(marker)
    if box:
        print("%s: %.2f x %.2f um, taken from %s" % (args.name, box[2] - box[0], box[3] - box[1], source))
    print("%-10s %8s %6s %6s  %s" % ("layer", "density", "min", "max", "result"))
    for layer in DENSITY_LAYERS:
        figures = layers[layer]
        low = sorted(rule for rule, members in under_rules.items() if members[0]["layer"] == layer)
        high = sorted(marker["rule"] for marker, _, mode in over if marker.get("layer") == layer)
        result = []
        if high:
            result.append("over max (%s)" % " ".join(sorted(set(high))))
        left = sorted(set(rule for name, rule in above if name == layer))
        if left:
            result.append("under min (%s), left to the level above" % " ".join(left))
        if low:
            result.append("under min (%s)" % " ".join(
                "%s%s" % (rule, "" if len(under_rules[rule]) == 1 else " x%d" % len(under_rules[rule]))
                for rule in low))
        print("%-10s %7.2f%% %6s %6s  %s" % (layer, figures["density"],
                                              "-" if figures["min"] is None else "%.1f" % figures["min"],
                                              "-" if figures["max"] is None else "%.1f" % figures["max"],
                                              "; ".join(result) or "ok"))

    # the kit's deck keeps only windows inside the layout's box
    windows = sorted(set(name.replace("M#{metalfiller_no}", "Mn") for _, _, name, kind in rules if kind == "local"))
    window = window_size(args.rules)
    if above:
        print("note: minimum rules left to the level above, which fills %s over this one: %s"
              % (" ".join(args.above), " ".join(sorted(set(rule for _, rule in above)))))
    if inside:
        print("note: %d window markers whose part inside the boundary meets the limit, not counted (%s)"
              % (len(inside), " ".join(sorted(set(inside)))))
    if box and min(box[2] - box[0], box[3] - box[1]) < window:
        print("note: the layout is smaller than the %.0f um window, so no window was judged (%s)"
              % (window, " ".join(windows)))

    if over or under:
        for marker, figures, mode in (over + under)[:args.rows]:
            x, y = center(marker["box"])
            print("%s: %s %s at (%.2f, %.2f), %s%% against %s" % (
                "under" if mode == "min" else "over", marker["rule"], figures.get("window_bbox_um", "chip"), x, y,
                figures.get("ratio_percent", "?"), figures.get("limit_percent", mode)))
        high = [marker["rule"] for marker, _, mode in over if mode == "max"]
        other = [marker["rule"] for marker, _, mode in over if mode != "max"]
        text = []
        if high:
            text.append("%d markers over a maximum density (%s)" % (len(high), " ".join(sorted(set(high)))))
        if other:
            text.append("%d markers of rules that are no density limit (%s)" % (len(other),
                                                                               " ".join(sorted(set(other)))))
        if under:
            text.append("%d markers under a minimum density (%s)" % (len(under), " ".join(sorted(under_rules))))
        raise verdict.Miss("%s; table in %s" % (", ".join(text), args.table))
    if above:
        return "every density rule met over %s but the minima left to the level above (%s)" % (
            source, " ".join(sorted(set(rule for _, rule in above))))
    return "every density rule met, minimum and maximum, over %s" % source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["antenna", "margin", "density"])
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True, help="marker database, or the density run folder")
    parser.add_argument("--log", required=True, help="KLayout's log, or the density run folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--deck", help="the kit's density.drc")
    parser.add_argument("--above", nargs="*", default=[], help="layers that the level above fills over this one")
    parser.add_argument("--rules", help="the kit's rule values (sg13g2_tech_default.json)")
    parser.add_argument("--lowered", help="with margin: the run-time copy of the rule values that the deck read")
    parser.add_argument("--status", type=int, default=0, help="KLayout's exit status")
    parser.add_argument("--ok-status", type=int, action="append", default=[0])
    parser.add_argument("--limit", default="?", help="the time limit, in s")
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()
    if args.kind == "density" and not (args.deck and args.rules):
        parser.error("density needs --deck and --rules")
    if args.kind == "margin" and not (args.rules and args.lowered):
        parser.error("margin needs --rules and --lowered")
    verdict.run(args.name, lambda: {"antenna": antenna, "margin": margin, "density": density}[args.kind](args))


if __name__ == "__main__":
    main()
