#!/usr/bin/env python3
"""Clock insertion delay and skew of each clock at each corner, against the clock targets."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

# Result lines of flow/check_clocks.tcl, by their first words
PATTERNS = {
    "Clock check": re.compile(r"Clock check: corner (\S+) database (\S+) parasitics (.+)$"),
    "Clock macros": re.compile(r"Clock macros: (\S+) (\d+) (\d+)$"),
    "Clock latency": re.compile(r"Clock latency: (\S+) (\S+) (\d+) (-?[\d.]+) (\S+) (-?[\d.]+) (\S+)$"),
    "Clock registers": re.compile(r"Clock registers: (\S+) (\S+) (\d+) (-?[\d.]+) (\S+) (-?[\d.]+) (\S+)$"),
    "Clock sinks": re.compile(r"Clock sinks: (\S+) (\d+) unclocked (\d+) shared (\d+)$"),
    "Clock unclocked": re.compile(r"Clock unclocked: (\S+)$"),
    "Clock shared": re.compile(r"Clock shared: (\S+)$"),
}


class CheckError(Exception):
    pass


def parse_limits(items):
    limits = {}
    for item in items:
        clock, _, value = item.partition("=")
        if not clock or not value:
            raise CheckError("limit %r is not CLOCK=PS" % item)
        limits[clock] = float(value)
    return limits


def measure(corner, args, log_dir):
    """Runs the layout tool on one corner and returns its lines of results."""
    env = dict(os.environ, CHECK_DB=args.db, CHECK_CORNER=corner, CHECK_SDC=args.sdc, CHECK_SPEF="")
    if args.spef_dir:
        found = [path for path in pathlib.Path(args.spef_dir).glob("*.spef") if path.stem.lower() == corner.lower()]
        if len(found) != 1:
            raise CheckError("no single parasitics file %s/%s.spef" % (args.spef_dir, corner))
        env["CHECK_SPEF"] = str(found[0])
    log_path = log_dir / ("clocks_%s.log" % corner)
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(args.run) + [args.script], stdout=log, stderr=subprocess.STDOUT, env=env)
    lines = [line.rstrip() for line in open(log_path, errors="replace") if re.match(r"Clock \w+:", line)]
    if result.returncode != 0:
        raise CheckError("the layout tool stopped with exit code %d at %s (log %s)"
                         % (result.returncode, corner, log_path))
    return lines, log_path


def parse(corner, lines, log_path, limits, rows, alone, notes, failures):
    """Reads one corner's result lines into the table rows, the register figures, notes and failures."""
    seen = set()
    counted = False
    for line in lines:
        kind = line.split(":")[0]
        match = PATTERNS[kind].match(line) if kind in PATTERNS else None
        if not match:
            raise CheckError("unparsed line in %s: %s" % (log_path, line))
        fields = match.groups()
        if kind == "Clock check":
            notes.append("%s: %s, parasitics %s" % (corner, fields[1], fields[2]))
        elif kind == "Clock macros" and fields[1] != fields[2]:
            failures.append("%s: %s macros with %s clock pins" % (corner, fields[1], fields[2]))
        elif kind == "Clock latency":
            rows.append((fields[1], corner, int(fields[2]), float(fields[3]), fields[4], float(fields[5]), fields[6]))
            seen.add(fields[1])
        elif kind == "Clock registers":
            alone[(fields[1], corner)] = (int(fields[2]), float(fields[3]), fields[4], float(fields[5]), fields[6])
        elif kind == "Clock sinks":
            counted = True
            if int(fields[2]) or int(fields[3]):
                failures.append("%s: %s sinks without a clock, %s with several" % (corner, fields[2], fields[3]))
        elif kind in ("Clock unclocked", "Clock shared"):
            failures.append("%s: %s sink %s" % (corner, kind.split()[1], fields[0]))
    if not counted or not seen:
        raise CheckError("no latency measured at %s (log %s)" % (corner, log_path))
    for clock in sorted(set(limits) - seen):
        failures.append("%s: clock %s reaches no sink" % (corner, clock))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="database or DEF with the clock tree")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef-dir", help="CORNER.spef for each corner; estimated from placement without it")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--insertion", nargs="+", required=True, metavar="CLOCK=PS", help="insertion delay limits")
    parser.add_argument("--skew", type=float, required=True, help="skew limit in ps")
    parser.add_argument("--run", required=True, help="layout tool command, which takes the script last")
    parser.add_argument("--script", default="flow/check_clocks.tcl")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--report", help="table written here too")
    args = parser.parse_args()

    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    rows = []
    alone = {}
    notes = []
    failures = []
    try:
        limits = parse_limits(args.insertion)
        for path in (args.db, args.sdc):
            if not pathlib.Path(path).is_file():
                raise CheckError("missing input %s" % path)
        for corner in args.corners:
            lines, log_path = measure(corner, args, log_dir)
            parse(corner, lines, log_path, limits, rows, alone, notes, failures)
    except CheckError as error:
        print("Clock check FAIL %s" % error)
        return 1

    # Table
    table = ["%-8s %-6s %6s %10s %10s %8s  %s" % ("clock", "corner", "sinks", "insertion", "earliest", "skew",
                                                   "result (limits: insertion, skew %.0f ps)" % args.skew)]
    rows.sort(key=lambda row: (row[0], args.corners.index(row[1])))
    for clock, corner, count, latest, latest_pin, earliest, earliest_pin in rows:
        skew = latest - earliest
        limit = limits.get(clock)
        problems = []
        if limit is None:
            problems.append("no insertion limit")
        elif latest > limit:
            problems.append("insertion over %.0f" % limit)
        if skew > args.skew:
            problems.append("skew over %.0f" % args.skew)
        table.append("%-8s %-6s %6d %10.1f %10.1f %8.1f  %s" % (clock, corner, count, latest, earliest, skew,
                                                               "FAIL " + ", ".join(problems) if problems else "PASS"))
        table.append("%-8s latest %s, earliest %s" % ("", latest_pin, earliest_pin))
        if (clock, corner) in alone and alone[(clock, corner)][0] < count:
            registers, register_latest, register_latest_pin, register_earliest, register_earliest_pin = \
                alone[(clock, corner)]
            table.append("%-8s registers alone (%d): %.1f to %.1f, skew %.1f" % (
                "", registers, register_earliest, register_latest, register_latest - register_earliest))
            table.append("%-8s latest register %s, earliest %s" % ("", register_latest_pin, register_earliest_pin))
        failures += ["%s %s: %s" % (clock, corner, problem) for problem in problems]
    table += notes
    table.append("Late arrivals of the rising edge in ps, from the clock port, with propagated clocks and no derates.")
    table += ["FAIL %s" % failure for failure in failures]
    table.append("Clock check %s" % ("FAIL" if failures else "PASS"))
    print("\n".join(table))
    if args.report:
        pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.report).write_text("\n".join(table) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
