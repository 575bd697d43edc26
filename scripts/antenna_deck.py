#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# The kit's deck decides between its with-diode and without-diode limits once
# the whole net is joined, so a gate whose driver is reached only through a
# higher metal is judged as protected on every layer. The copy counts a
# layer's ratio only while no diffusion of the minimum diode size (Ant.g) is
# joined up to that layer, and holds every gate to the without-diode limits.
EDITS = [
    ("layer ratio",
     r"\{ var => eval\(layer\.to_s\) \},\s*\n(\s*)\"put\('#\{ratio_name\}', area\(#\{var\}\) / area\)\"",
     "{ var => eval(layer.to_s), 'protect' => diode },\n\\1"
     "\"put('#{ratio_name}', area(protect) > #{drc_rules['Ant_g'].to_f} ? 0 : area(#{var}) / area)\""),
    ("diode flag",
     r"\"put\('has_diode', area\(d\) > [0-9.]+ \? 1 : 0\)\"",
     "\"put('has_diode', 0)\""),
]


# The margin run reads the same deck with the ratio limits of the rules that
# the deck judges without a diode (Ant.a to Ant.d) lowered to a fraction of
# the kit's, so that every gate above that fraction is listed with its
# ratios; the values are written to a run-time copy of the kit's rule values.
LOWERED = ["Ant_a", "Ant_b", "Ant_c", "Ant_d"]


def lowered_rules(path, fraction, out):
    if not 0 < fraction < 1:
        sys.exit("antenna deck: the fraction %s is not between 0 and 1" % fraction)
    with open(path) as handle:
        data = json.load(handle)
    rules = data.get("drc_rules")
    missing = [name for name in LOWERED if not isinstance(rules, dict) or name not in rules]
    if missing:
        sys.exit("antenna deck: %s holds no %s" % (path, " ".join(missing)))
    for name in LOWERED:
        rules[name] = float(rules[name]) * fraction
    with open(out, "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", help="the kit's antenna.drc, for --out")
    parser.add_argument("--out", help="the stricter copy of the deck")
    parser.add_argument("--rules", help="the kit's rule values, for --rules-out")
    parser.add_argument("--rules-out", help="a copy of the rule values with Ant.a to Ant.d lowered")
    parser.add_argument("--fraction", type=float, default=0.25, help="the share of each limit kept")
    args = parser.parse_args()
    if bool(args.kit) != bool(args.out) or bool(args.rules) != bool(args.rules_out):
        parser.error("--kit goes with --out, and --rules with --rules-out")
    if not (args.out or args.rules_out):
        parser.error("nothing to write: give --kit and --out, or --rules and --rules-out")

    if args.rules_out:
        if os.path.exists(args.rules_out) and os.path.samefile(args.rules_out, args.rules):
            sys.exit("antenna deck: refusing to write over the kit's rule values %s" % args.rules)
        lowered_rules(args.rules, args.fraction, args.rules_out)
    if not args.out:
        return
    if os.path.exists(args.out) and os.path.samefile(args.out, args.kit):
        sys.exit("antenna deck: refusing to write over the kit's deck %s" % args.kit)

    with open(args.kit) as handle:
        text = handle.read()
    for name, pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit("antenna deck: the %s edit matched %d times in %s, so the kit's deck has changed"
                     % (name, count, args.kit))
    with open(args.out, "w") as handle:
        handle.write(text)

if __name__ == "__main__":
    main()
