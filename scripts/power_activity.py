#!/usr/bin/env python3
import argparse
import os
import re
import sys

SIGNAL = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")
SECONDS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class SaifError(Exception):
    pass


# pins of the cells directly below each scope: {scope: {"cell/pin": (toggles, high)}},
# times in ns
def read_saif(path, scopes):
    if not os.path.isfile(path):
        raise SaifError("missing input %s" % path)
    pins = {scope: {} for scope in scopes}
    stack = []
    in_net = False
    duration = None
    unit = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text[len("(INSTANCE "):])
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net:
                match = SIGNAL.match(text)
                if not match:
                    raise SaifError("%s line %d: unreadable signal %r" % (path, number, text[:120]))
                if len(stack) < 2:
                    continue
                scope = "/".join(stack[:-1])
                if scope in pins:
                    if unit is None:
                        raise SaifError("%s line %d: a signal before the time scale" % (path, number))
                    name = match.group(1).replace("\\", "")
                    pins[scope]["%s/%s" % (stack[-1], name)] = (int(match.group(4)), int(match.group(3)) * unit)
            elif text.startswith("(DURATION "):
                duration = int(text[len("(DURATION "):].rstrip(")"))
            elif text.startswith("(TIMESCALE "):
                match = re.match(r"\(TIMESCALE (\d+)\s*(\w+)\)", text)
                if not match or match.group(2) not in SECONDS:
                    raise SaifError("%s line %d: unreadable time scale %r" % (path, number, text))
                unit = int(match.group(1)) * SECONDS[match.group(2)] * 1e9
            elif text and not text.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(PROGRAM_NAME",
                                                "(DIVIDER", "//")):
                raise SaifError("%s line %d: unreadable %r" % (path, number, text[:120]))
    if duration is None or unit is None:
        raise SaifError("%s: no duration or time scale" % path)
    if stack or in_net:
        raise SaifError("%s ends inside a scope" % path)
    for scope, found in pins.items():
        if not found:
            raise SaifError("%s has no cells below %s" % (path, scope))
    return pins, duration * unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="trace from time zero to the end of the span")
    parser.add_argument("--before", help="trace from time zero to the start of the span")
    parser.add_argument("--scope", action="append", required=True,
                        help="PATH=FILE: the cells directly below the instance path, with /, into FILE")
    args = parser.parse_args()

    outputs = dict(item.split("=", 1) for item in args.scope)
    try:
        pins, end = read_saif(args.saif, outputs)
        start = 0.0
        if args.before:
            earlier, start = read_saif(args.before, outputs)
            for scope in outputs:
                if set(earlier[scope]) != set(pins[scope]):
                    raise SaifError("%s and %s hold different pins below %s" % (args.before, args.saif, scope))
                for name, (toggles, high) in pins[scope].items():
                    before_toggles, before_high = earlier[scope][name]
                    if toggles < before_toggles or high < before_high - 1e-6:
                        raise SaifError("%s counts less than %s at %s/%s" % (args.saif, args.before, scope, name))
                    pins[scope][name] = (toggles - before_toggles, high - before_high)
        span = end - start
        if span <= 0:
            raise SaifError("the span from %.4f to %.4f ns is empty" % (start, end))
    except SaifError as error:
        sys.exit("power_activity: %s" % error)

    # transitions per ns and the share of time high, as the power run reads them
    for scope, path in outputs.items():
        with open(path, "w") as stream:
            stream.write("span_ns %.4f\n" % span)
            for name in sorted(pins[scope]):
                toggles, high = pins[scope][name]
                stream.write("%s %.9g %.6g\n" % (name, toggles / span, high / span))
        print("power_activity: %s, %d pins over %.4f ns" % (path, len(pins[scope]), span))


if __name__ == "__main__":
    main()
