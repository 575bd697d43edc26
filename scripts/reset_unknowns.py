#!/usr/bin/env python3
import argparse
import os
import re
import subprocess

import verdict

# configuration registers (the interface's programmable registers), the
# control registers that decide whether a word writes them, and each tile
# group's copies of hold, the tap registers and the reset
REGISTERS = [
    ("coefficient write address", r"u_feeder\d\.write_address"),
    ("equalizer tap", r"u_tile\d\.u_fir\.taps"),
    ("turn offset", r"u_turn_delay\.offset"),
    ("ring position", r"u_turn_delay\.wpos"),
    ("write count", r"u_turn_delay\.wcount"),
    ("realignment", r"u_turn_delay\.(aligned|phase_seen)"),
    ("segment enable", r"u_collector\.segment_off"),
    ("hold", r"u_pipe_ctrl\.hold_q"),
    ("group hold", r"group\d_hold_q"),
    ("feedback enable", r"u_stream_rx\.fb_enable_q"),
    ("word copies", r"u_stream_rx\.(delay_word|enable_word)"),
    ("configuration strobes", r"u_stream_rx\.(address_write|data_write|offset_write|offset_accept|ring_write|enable_write)"
     r"|group\d_tap_write"),
    ("group tap payload", r"group\d_tap_(index|data)"),
    ("reset synchronizer", r"u_reset_sync\.u_sync\.(first_stage|second_stage)"),
    ("group reset copies", r"group\d_rst_q"),
]

CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


# register name of a dumped variable; a netlist flop is a scope named after
# its register, with Q inside
def register_name(scopes, variable):
    parts = [scope.lstrip("\\").rstrip() for scope in scopes]
    if variable == "Q" and parts and CELL_SUFFIX.search(parts[-1]):
        return ".".join(parts[:-1] + [CELL_SUFFIX.sub("", parts[-1])])
    return ".".join(parts + [variable])


# watched register values at each rise of the marker
def read_dump(path, root, marker):
    patterns = [(label, re.compile(r"%s\.(%s)(\[\d+\])?$" % (re.escape(root), pattern)))
                for label, pattern in REGISTERS]
    watched = {}
    marker_code = None
    scopes = []
    snapshots = []
    values = {}
    pending = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                width, code, reference = int(words[2]), words[3], words[4]
                name = register_name(scopes, reference)
                if name == marker:
                    marker_code = code
                for label, pattern in patterns:
                    if pattern.match(name):
                        watched.setdefault(code, []).append((label, name, width))
            elif words[0] == "$enddefinitions":
                break
        if marker_code is None:
            raise verdict.Miss("the dump has no %s" % marker)
        for line in stream:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                if pending:
                    snapshots.append(dict(values))
                    pending = False
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            if code == marker_code and value == "1":
                pending = True
            if code in watched:
                values[code] = value.lower()
        if pending:
            snapshots.append(dict(values))
    return watched, snapshots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--source", action="append", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="simulator command, run after the file list is written")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def check():
        os.makedirs(args.out, exist_ok=True)
        sources = args.source + [args.bench]
        missing = [path for path in sources if not os.path.isfile(path)]
        if missing:
            raise verdict.Miss("missing input: %s" % ", ".join(missing))
        with open(os.path.join(args.out, "files.f"), "w") as handle:
            handle.writelines(os.path.abspath(path) + "\n" for path in sources)
        dump = os.path.join(args.out, "reset.vcd")
        if os.path.exists(dump):
            os.remove(dump)
        log = os.path.join(args.out, "sim.log")
        try:
            with open(log, "w") as stream:
                result = subprocess.run(args.run, shell=True, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise verdict.Miss("the simulation ran past %d s; see %s" % (args.timeout, log))
        with open(log) as stream:
            lines = stream.read().splitlines()
        for line in lines:
            if line.startswith("reset:"):
                print(line)
        results = [line for line in lines if line.startswith("RESET ")]
        if result.returncode != 0 or len(results) != 1 or results[0] != "RESET PASS":
            tail = results[-1] if results else "no result line, exit %d" % result.returncode
            raise verdict.Miss("%s; see %s" % (tail, log))
        if not os.path.isfile(dump):
            raise verdict.Miss("the simulation wrote no dump")
        watched, snapshots = read_dump(dump, "reset_unknowns_tb.dut", "reset_unknowns_tb.checkpoint")
        if len(snapshots) != 2:
            raise verdict.Miss("%d checkpoints in the dump, 2 expected" % len(snapshots))
        bits = {label: 0 for label, _ in REGISTERS}
        unknown = []
        for code, entries in watched.items():
            for label, name, width in entries:
                bits[label] += width
                for when, snapshot in zip(("after_reset", "after_idle"), snapshots):
                    value = snapshot.get(code, "x")
                    if re.search(r"[xz]", value):
                        unknown.append("%s %s=%s" % (when, name, value))
        absent = [label for label, count in bits.items() if count == 0]
        if absent:
            raise verdict.Miss("no register found for: %s" % ", ".join(absent))
        if unknown:
            for item in unknown[:20]:
                print("reset: unknown %s" % item)
            raise verdict.Miss("%d register values unknown after the minimum reset, first %s"
                               % (len(unknown), unknown[0]))
        counted = ", ".join("%s %d" % (label, count) for label, count in bits.items())
        return ("after a 4-cycle reset from all unknown, dac_valid, the DAC words (zero) and scan_out are known, "
                "and %d register bits (%s)" % (sum(bits.values()), counted))

    verdict.run("reset_unknowns %s" % args.name, check)


if __name__ == "__main__":
    main()
