#!/usr/bin/env python3
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--copy", required=True)
parser.add_argument("--runs", required=True, nargs="+")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.base) as stream:
    design = json.load(stream)


# a source of the base as it lies in the patched copy, from the project's root
def in_copy(path):
    copied = os.path.join(args.copy, path)
    if not os.path.isfile(copied):
        sys.exit("patched_design: %s is not in the copy %s" % (path, args.copy))
    return os.path.relpath(copied)


design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
design["model"] = in_copy(design["model"])

# the bench takes twelve runs at most
if len(args.runs) > 12:
    sys.exit("patched_design: %d runs, and the bench takes twelve at most" % len(args.runs))
design["bench"]["plusargs"] = args.runs

with open(args.out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
