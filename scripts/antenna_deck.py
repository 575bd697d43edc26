#!/usr/bin/env python3
import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the kit's antenna.drc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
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
