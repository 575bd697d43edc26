#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

import verdict

SCOPE = "TOP/power_window_tb/bench/dut"
TILES = ["u_tile%d" % index for index in range(6)]
STOPS = ("start", "end", "finish")


def run(command, log, timeout, environment=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except subprocess.TimeoutExpired:
            raise verdict.Miss("%s ran past %d s; see %s" % (os.path.basename(command[0]), timeout, log))
    if result.returncode != 0:
        raise verdict.Miss("%s exited %d; see %s" % (os.path.basename(command[0]), result.returncode, log))
    with open(log) as stream:
        return stream.read()


def parallel(jobs, workers):
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = {key: pool.submit(*job) for key, job in jobs.items()}
        return {key: future.result() for key, future in futures.items()}


def figure(text, pattern, what, log):
    match = re.search(pattern, text, re.M)
    if not match:
        raise verdict.Miss("no %s in %s" % (what, log))
    return match.groups()


def signoff_power(folder, name):
    path = os.path.join(folder, name, "report.json")
    if not os.path.isfile(path):
        raise verdict.Miss("missing input %s" % path)
    with open(path) as stream:
        figures = json.load(stream).get("figures", {})
    if "power_mw" not in figures:
        raise verdict.Miss("%s has no power_mw" % path)
    return figures["power_mw"]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, help="the top bench built with the final netlists")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window-from", type=int, required=True, help="rising edges before the window")
    parser.add_argument("--window-cycles", type=int, required=True)
    parser.add_argument("--grade", nargs=6, action="append", required=True,
                        metavar=("LABEL", "PERIOD_NS", "TILE_RUN", "TOP_RUN", "TILE_SDC", "TOP_SDC"))
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs to compare with")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--macro-lib", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEF of the top")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tolerance", type=float, default=1.0, help="percent between this run and sign-off")
    parser.add_argument("--keep", action="store_true", help="keep the traces and activity files")
    args = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))

    def remove_traces():
        if args.keep:
            return
        for label, *_ in args.grade:
            for stop in STOPS:
                path = os.path.join(args.out, label, stop + ".saif")
                if os.path.exists(path):
                    os.remove(path)

    def check():
        try:
            return measure()
        finally:
            remove_traces()

    def measure():
        started = time.time()
        os.makedirs(args.out, exist_ok=True)
        figures_path = os.path.join(args.out, "figures.json")
        if os.path.exists(figures_path):
            os.remove(figures_path)
        for path in [args.binary, args.tile_def, args.tile_spef, args.top_def, args.top_spef, args.cell_lib] + \
                args.macro_lib + args.lef:
            if not os.path.isfile(path):
                raise verdict.Miss("missing input %s" % path)

        # the workload at each grade, its trace closed at the window's start,
        # at its end and at the end of the run
        jobs = {}
        for label, period, *_ in args.grade:
            folder = os.path.join(args.out, label)
            os.makedirs(folder, exist_ok=True)
            for stop in STOPS:
                command = [args.binary, "+test=workload", "+period_ns=%s" % period,
                           "+window_from=%d" % args.window_from, "+window_cycles=%d" % args.window_cycles,
                           "+trace_stop=%s" % stop, "+trace_file=%s" % os.path.join(folder, stop + ".saif")]
                jobs[(label, stop)] = (run, command, os.path.join(folder, "simulation_%s.log" % stop), args.timeout)
        logs = parallel(jobs, args.threads)
        simulated = time.time()

        windows = {}
        for label, period, *_ in args.grade:
            period = float(period)
            finish_log = os.path.join(args.out, label, "simulation_finish.log")
            text = logs[(label, "finish")]
            if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
                raise verdict.Miss("the workload did not pass on the netlists; see %s" % finish_log)
            first, last, cycles, held, idle = map(int, figure(
                text, r"^POWER WINDOW edges (\d+) to (\d+): (\d+) cycles, (\d+) held, (\d+) with valid low$",
                "window line", finish_log))
            if held != 0 or cycles != args.window_cycles:
                raise verdict.Miss("the window at %s holds %d held edges of %d; see %s" % (label, held, cycles, finish_log))
            bench = tuple(map(int, figure(text, r"^run workload seed \d+: (\d+) cycles, (\d+) advancing, (\d+) held",
                                          "run summary", finish_log)))
            tile_held, last_held = map(int, figure(
                text, r"^POWER HOLD (\d+) edges with the tiles held, the last at edge (\d+)$", "hold count", finish_log))
            expected = {"start": args.window_from * period, "end": (args.window_from + args.window_cycles) * period}
            for stop, at in expected.items():
                closed = float(figure(logs[(label, stop)], r"^TRACE closed at (\S+) ns$", "trace end",
                                      os.path.join(args.out, label, "simulation_%s.log" % stop))[0])
                if abs(closed - at) > 1e-3:
                    raise verdict.Miss("the %s trace at %s closed at %.4f ns, not at %.4f ns" % (stop, label, closed, at))
            windows[label] = dict(first=first, last=last, cycles=cycles, idle=idle, bench=bench,
                                  tile_held=tile_held, last_held=last_held)

        # activity of the top's own cells and of each tile, over the whole
        # workload and over the window
        jobs = {}
        for label, *_ in args.grade:
            folder = os.path.join(args.out, label)
            for span, traces in (("workload", ["finish"]), ("stream", ["end", "start"])):
                command = [sys.executable, os.path.join(here, "power_activity.py"),
                           "--saif", os.path.join(folder, traces[0] + ".saif")]
                if len(traces) > 1:
                    command += ["--before", os.path.join(folder, traces[1] + ".saif")]
                command += ["--scope", "%s=%s" % (SCOPE, os.path.join(folder, "top_%s.act" % span))]
                for tile in TILES:
                    command += ["--scope", "%s/%s=%s" % (SCOPE, tile, os.path.join(folder, "%s_%s.act" % (tile, span)))]
                jobs[(label, span)] = (run, command, os.path.join(folder, "activity_%s.log" % span), args.timeout)
        parallel(jobs, args.threads)
        remove_traces()

        # power of each level under every activity
        jobs = {}
        for label, period, tile_run, top_run, tile_sdc, top_sdc in args.grade:
            folder = os.path.join(args.out, label)
            common = dict(os.environ, POWER_CELL_LIB=args.cell_lib)
            tile_files = [os.path.join(folder, "%s_%s.act" % (tile, span)) for span in ("workload", "stream")
                          for tile in TILES]
            tile_environment = dict(common, POWER_NAME="%s %s" % (tile_run, label), POWER_WORK=os.path.join(folder, "tile"),
                                    POWER_DEF=args.tile_def, POWER_SPEF=args.tile_spef, POWER_SDC=tile_sdc,
                                    POWER_ACTIVITY=" ".join(tile_files))
            top_files = [os.path.join(folder, "top_%s.act" % span) for span in ("workload", "stream")]
            top_environment = dict(common, POWER_NAME="%s %s" % (top_run, label), POWER_WORK=os.path.join(folder, "top"),
                                   POWER_DEF=args.top_def, POWER_SPEF=args.top_spef, POWER_SDC=top_sdc,
                                   POWER_LEFS=" ".join(args.lef), POWER_MACRO_LIBS=" ".join(args.macro_lib),
                                   POWER_ACTIVITY=" ".join(top_files))
            for level, environment in (("tile", tile_environment), ("top", top_environment)):
                command = [args.openroad, "-threads", "1", "-no_init", "-no_splash", "-exit",
                           os.path.join(here, "power_run.tcl")]
                jobs[(label, level)] = (run, command, os.path.join(folder, "power_%s.log" % level), args.timeout,
                                        environment)
        logs = parallel(jobs, args.threads)
        if not args.keep:
            for label, *_ in args.grade:
                folder = os.path.join(args.out, label)
                for name in os.listdir(folder):
                    if name.endswith(".act"):
                        os.remove(os.path.join(folder, name))

        powers = {}
        for (label, level), text in logs.items():
            for file_name, total in re.findall(r"^POWER .* (\S+)\.act span \S+ ns, \d+ pins: total (\S+) mW", text, re.M):
                powers[(label, file_name)] = float(total)
        lines = []
        errors = []
        for label, period, tile_run, top_run, *_ in args.grade:
            rows = {}
            for span in ("workload", "stream"):
                tiles = []
                for tile in TILES:
                    key = (label, "%s_%s" % (tile, span))
                    if key not in powers:
                        raise verdict.Miss("no power of %s %s at %s" % (tile, span, label))
                    tiles.append(powers[key])
                own = powers.get((label, "top_%s" % span))
                if own is None:
                    raise verdict.Miss("no power of the top at %s %s" % (label, span))
                rows[span] = dict(tile=tiles[0], tiles=tiles, own=own, top=own + 6 * tiles[0], top_each=own + sum(tiles))
            for level, run_name in (("tile", tile_run), ("top", top_run)):
                reported = signoff_power(args.signoff, run_name)
                error = 100.0 * (rows["workload"][level] - reported) / reported
                rows[level + "_signoff"] = reported
                rows[level + "_error"] = error
                if abs(error) > args.tolerance:
                    errors.append("%s %.3f mW against sign-off %.3f mW (%+.2f%%)" % (run_name, rows["workload"][level],
                                                                                   reported, error))
            windows[label]["rows"] = rows
            windows[label]["runs"] = (tile_run, top_run)

        lines.append("Power at the workload and in steady streaming, typical corner, parasitics without fill")
        lines.append("")
        lines.append("%-8s %-12s %10s %10s %7s %10s %8s" % ("Grade", "Run", "Sign-off", "Workload", "Error",
                                                            "Streaming", "Change"))
        for label, *_ in args.grade:
            rows = windows[label]["rows"]
            for level, run_name in zip(("tile", "top"), windows[label]["runs"]):
                workload = rows["workload"][level]
                stream = rows["stream"][level]
                lines.append("%-8s %-12s %10.3f %10.3f %+6.2f%% %10.3f %+7.1f%%" % (
                    label, run_name, rows[level + "_signoff"], workload, rows[level + "_error"], stream,
                    100.0 * (stream - workload) / workload))
        lines.append("")
        lines.append("Figures in mW. A tile figure is u_tile0's, as the sign-off's tile figure is, and a top figure")
        lines.append("is the top's own cells and SRAMs plus six times that tile.")
        lines.append("")
        lines.append("%-8s %-10s %10s %10s %10s %10s" % ("Grade", "Span", "Top own", "Tiles", "Tile mean",
                                                        "Top, each tile"))
        for label, *_ in args.grade:
            rows = windows[label]["rows"]
            for span in ("workload", "stream"):
                tiles = rows[span]["tiles"]
                lines.append("%-8s %-10s %10.3f %10s %10.3f %10.3f" % (
                    label, span, rows[span]["own"], "%.2f-%.2f" % (min(tiles), max(tiles)),
                    sum(tiles) / len(tiles), rows[span]["top_each"]))
        lines.append("")
        for label, *_ in args.grade:
            window = windows[label]
            cycles, advancing, held = window["bench"]
            lines.append("%s: window of edges %d to %d, %d cycles, none held, %d with slice_valid low; the workload runs"
                         % (label, window["first"], window["last"], window["cycles"], window["idle"]))
            lines.append("  %d cycles, %d advancing and %d held by the bench, and the tiles see hold at %d edges, the "
                         "last at edge %d" % (cycles, advancing, held, window["tile_held"], window["last_held"]))
        lines.append("simulation %.0f s, all steps %.0f s" % (simulated - started, time.time() - started))
        text = "\n".join(lines) + "\n"
        with open(os.path.join(args.out, "stream.txt"), "w") as stream:
            stream.write(text)
        print(text)
        if errors:
            raise verdict.Miss("the workload differs from sign-off by more than %.1f%%: %s" % (args.tolerance,
                                                                                            "; ".join(errors)))

        # figures that the power check judges, written only once they agree
        # with sign-off
        grades = {}
        for label, period, tile_run, top_run, *_ in args.grade:
            rows = windows[label]["rows"]
            spans = {}
            for span in ("workload", "stream"):
                spans[span] = dict(top_own=rows[span]["own"], tiles=dict(zip(TILES, rows[span]["tiles"])),
                                   instances={tile: os.path.join(label, "%s_%s.instances.tsv" % (tile, span))
                                              for tile in TILES})
            grades[label] = dict(period_ns=float(period), tile_run=tile_run, top_run=top_run, spans=spans)
        layouts = [args.tile_def, args.tile_spef, args.top_def, args.top_spef]
        with open(figures_path, "w") as stream:
            json.dump(dict(grades=grades, inputs={path: digest(path) for path in layouts}), stream, indent=1)

        worst = max(abs(windows[label]["rows"][level + "_error"]) for label, *_ in args.grade for level in ("tile", "top"))
        return "%d grades, both levels within %.2f%% of sign-off at the workload; report %s" % (
            len(args.grade), worst, os.path.join(args.out, "stream.txt"))

    verdict.run("power_stream", check)


if __name__ == "__main__":
    main()
