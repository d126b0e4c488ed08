#!/usr/bin/env python3
"""Clock insertion of the latest registers split by segment (pin to trunk, trunk, gate, leaf), against the
insertion limits."""

import argparse
import os
import pathlib
import re
import shlex
import statistics
import subprocess
import sys

SEGMENTS = ("pin_to_trunk", "trunk", "gate", "leaf")
TITLES = {"pin_to_trunk": "pin to trunk", "trunk": "trunk", "gate": "gate", "leaf": "leaf"}

# Result lines of flow/clock_budget.tcl, by their first words
NUMBER = r"-?[\d.]+"
PATTERNS = {
    "Budget run": re.compile(r"Budget run: corner (\S+) database (\S+) parasitics (.+)$"),
    "Budget sinks": re.compile(r"Budget sinks: (\S+) (\d+)$"),
    "Budget path": re.compile(r"Budget path: (\S+) (g?\d+) (%s) (\S+) (%s) (%s) (\S+) (%s) (%s) (%s)$"
                              % ((NUMBER,) * 6)),
    "Budget segment": re.compile(r"Budget segment: (\S+) (g?\d+) (%s) (%s) (\d+) (\S+)$"
                                 % ("|".join(SEGMENTS), NUMBER)),
    "Budget cell": re.compile(r"Budget cell: (\S+) (g?\d+) (gate|leaf) (\S+) (\S+) (%s) (%s)$" % (NUMBER, NUMBER)),
    "Budget stage": re.compile(r"Budget stage: (\S+) (g?\d+) (\S+) (\S+) (%s) (%s) (%s) (%s)$" % ((NUMBER,) * 4)),
    "Budget group": re.compile(r"Budget group: (\S+) (g\d+) (\S+) (\d+) (%s) (%s) (%s) (%s)$" % ((NUMBER,) * 4)),
    "Budget error": re.compile(r"Budget error: (\S+) (g?\d+) (.+)$"),
    "Budget done": re.compile(r"Budget done$"),
}

# Segments may part from the register's arrival by rounding alone
SUM_TOLERANCE = 0.5


class BudgetError(Exception):
    pass


def parse_limits(items):
    limits = {}
    for item in items:
        clock, _, value = item.partition("=")
        try:
            limits[clock] = float(value)
        except ValueError:
            raise BudgetError("limit %r is not CLOCK=PS" % item)
        if not clock:
            raise BudgetError("limit %r is not CLOCK=PS" % item)
    return limits


def parse(lines, source):
    """Reads one corner's result lines into a dict: run, sinks by clock, paths by (clock, rank), groups, errors."""
    result = {"run": None, "sinks": {}, "paths": {}, "groups": [], "errors": [], "done": False}
    for line in lines:
        kind = line.split(":")[0]
        match = PATTERNS[kind].match(line) if kind in PATTERNS else None
        if not match:
            raise BudgetError("unparsed line in %s: %s" % (source, line))
        fields = match.groups()
        if kind == "Budget run":
            result["run"] = fields
        elif kind == "Budget sinks":
            result["sinks"][fields[0]] = int(fields[1])
        elif kind == "Budget path":
            clock, rank, arrival, pin, x, y, port, port_x, port_y, port_arrival = fields
            result["paths"][(clock, rank)] = {
                "clock": clock, "rank": rank, "arrival": float(arrival), "pin": pin, "place": (float(x), float(y)),
                "port": port, "port_place": (float(port_x), float(port_y)), "port_arrival": float(port_arrival),
                "segments": {}, "cells": [], "stages": []}
        elif kind == "Budget error":
            result["errors"].append("%s %s: %s" % fields)
        elif kind == "Budget done":
            result["done"] = True
        else:
            path = result["paths"].get((fields[0], fields[1]))
            if kind == "Budget group":
                if path is None:
                    raise BudgetError("group %s of %s has no path in %s" % (fields[1], fields[0], source))
                clock, rank, gate, members, min_x, min_y, max_x, max_y = fields
                result["groups"].append({"clock": clock, "rank": rank, "gate": gate, "registers": int(members),
                                         "span": (float(max_x) - float(min_x), float(max_y) - float(min_y)),
                                         "path": path})
                continue
            if path is None:
                raise BudgetError("%s line before its path in %s: %s" % (kind, source, line))
            if kind == "Budget segment":
                names = [] if fields[5] == "-" else fields[5].split(",")
                if len(names) != int(fields[4]):
                    raise BudgetError("cell count does not match the names in %s: %s" % (source, line))
                path["segments"][fields[2]] = (float(fields[3]), names)
            elif kind == "Budget cell":
                path["cells"].append((fields[2], fields[3], fields[4], float(fields[5]), float(fields[6])))
            elif kind == "Budget stage":
                path["stages"].append((fields[2], fields[3], float(fields[4]), float(fields[5]), float(fields[6]),
                                       float(fields[7])))
    return result


def check(result, clocks, count, source):
    """Failures of one corner's results that mean the budget could not be made."""
    problems = list(result["errors"])
    if not result["done"]:
        problems.append("results of %s end early" % source)
    for clock in clocks:
        sinks = result["sinks"].get(clock)
        if not sinks:
            problems.append("clock %s has no register sinks" % clock)
            continue
        ranks = [path["rank"] for path in result["paths"].values() if path["clock"] == clock]
        expected = min(count, sinks)
        if len([rank for rank in ranks if not rank.startswith("g")]) != expected:
            problems.append("clock %s: %d of the %d latest registers walked back to the port"
                            % (clock, len([rank for rank in ranks if not rank.startswith("g")]), expected))
    for path in result["paths"].values():
        missing = [segment for segment in SEGMENTS if segment not in path["segments"]]
        if missing:
            problems.append("%s %s: no %s segment" % (path["clock"], path["pin"], ", ".join(missing)))
            continue
        total = sum(delay for delay, names in path["segments"].values())
        if abs(total - (path["arrival"] - path["port_arrival"])) > SUM_TOLERANCE:
            problems.append("%s %s: segments add to %.1f ps against an arrival of %.1f ps"
                            % (path["clock"], path["pin"], total, path["arrival"]))
    return problems


def measure(corner, args, log_dir):
    """Runs the layout tool on one corner and returns its result lines and log."""
    env = dict(os.environ, CHECK_DB=args.db, CHECK_CORNER=corner, CHECK_SDC=args.sdc, CHECK_SPEF="",
               BUDGET_CLOCKS=" ".join(args.clocks), BUDGET_COUNT=str(args.count))
    if args.spef_dir:
        found = [path for path in pathlib.Path(args.spef_dir).glob("*.spef") if path.stem.lower() == corner.lower()]
        if len(found) != 1:
            raise BudgetError("no single parasitics file %s/%s.spef" % (args.spef_dir, corner))
        env["CHECK_SPEF"] = str(found[0])
    log_path = log_dir / ("budget_%s.log" % corner)
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(args.run) + [args.script], stdout=log, stderr=subprocess.STDOUT, env=env)
    lines = [line.rstrip() for line in open(log_path, errors="replace") if re.match(r"Budget \w+:?", line)]
    if status.returncode != 0:
        raise BudgetError("the layout tool stopped with exit code %d at %s (log %s)"
                          % (status.returncode, corner, log_path))
    return lines, log_path


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def gate_names(path):
    return [name for role, name, master, x, y in path["cells"] if role == "gate"] or ["ungated"]


def report_latest(path):
    lines = ["  latest register %s at (%.1f, %.1f), %.1f ps from port %s"
             % (path["pin"], path["place"][0], path["place"][1], path["arrival"], path["port"])]
    lines.append("    %-13s %9s %6s  %s" % ("segment", "delay ps", "cells", "cells on the path"))
    for segment in SEGMENTS:
        delay, names = path["segments"][segment]
        lines.append("    %-13s %9.1f %6d  %s" % (TITLES[segment], delay, len(names), " ".join(names) or "-"))
    lines.append("    %-13s %9.1f" % ("total", path["arrival"] - path["port_arrival"]))
    for role, name, master, x, y in path["cells"]:
        lines.append("    %s %s (%s) at (%.1f, %.1f)" % ("gate" if role == "gate" else "last leaf buffer",
                                                         name, master, x, y))
    if path["stages"]:
        lines.append("    %-44s %-22s %8s %8s %8s  %s" % ("cell", "master", "in ps", "out ps", "cell ps", "at (x, y)"))
        for name, master, arrival_in, arrival_out, x, y in path["stages"]:
            lines.append("    %-44s %-22s %8.1f %8.1f %8.1f  (%.1f, %.1f)"
                         % (name, master, arrival_in, arrival_out, arrival_out - arrival_in, x, y))
    return lines


def report_clock(clock, corner, result, limits, group_count, failures):
    paths = sorted((path for path in result["paths"].values() if path["clock"] == clock and path["rank"].isdigit()),
                   key=lambda path: int(path["rank"]))
    latest = paths[0]
    limit = limits.get(clock)
    verdict = "no insertion limit"
    if limit is not None:
        verdict = "PASS"
        if latest["arrival"] > limit:
            verdict = "FAIL over %.0f by %.1f" % (limit, latest["arrival"] - limit)
            failures.append("%s %s: latest register at %.1f ps, over %.0f" % (clock, corner, latest["arrival"], limit))
    lines = ["%s at %s: %d registers, latest %.1f ps (%s)" % (clock, corner, result["sinks"][clock], latest["arrival"],
                                                              verdict)]
    lines += report_latest(latest)

    # The N latest
    lines.append("  %d latest registers" % len(paths))
    lines.append("    %4s %8s %8s %8s %8s %8s %6s  %-40s %-14s %-14s %s" % (
        "rank", "arrival", "to trunk", "trunk", "gate", "leaf", "cells", "gate", "gate at", "last leaf at",
        "register"))
    for path in paths:
        places = {role: "(%.1f, %.1f)" % (x, y) for role, name, master, x, y in path["cells"]}
        lines.append("    %4s %8.1f %8.1f %8.1f %8.1f %8.1f %6s  %-40s %-14s %-14s %s" % (
            path["rank"], path["arrival"], *(path["segments"][segment][0] for segment in SEGMENTS),
            "/".join(str(len(path["segments"][segment][1])) for segment in SEGMENTS),
            ",".join(gate_names(path)), places.get("gate", "-"), places.get("leaf", "-"), path["pin"]))
    lines.append("    %-13s %8s %8s %6s %6s" % ("segment", "max ps", "median", "cells", "median"))
    for segment in SEGMENTS:
        delays = [path["segments"][segment][0] for path in paths]
        cells = [len(path["segments"][segment][1]) for path in paths]
        lines.append("    %-13s %8.1f %8.1f %6d %6.1f" % (TITLES[segment], max(delays), statistics.median(delays),
                                                         max(cells), statistics.median(cells)))
    fronts = {}
    for path in paths:
        for name in gate_names(path):
            fronts[name] = fronts.get(name, 0) + 1
    lines.append("    gates in front: " + ", ".join("%s (%d)" % (name, number) for name, number in
                                                    sorted(fronts.items(), key=lambda item: (-item[1], item[0]))))

    # Latest register of each gate group
    groups = [group for group in result["groups"] if group["clock"] == clock]
    lines += group_table("latest register of the %d latest clock gate groups" % min(group_count, len(groups)),
                         groups[:group_count])
    largest = sorted(groups, key=lambda group: -group["registers"])[:group_count]
    lines += group_table("latest register of the %d largest clock gate groups" % len(largest), largest)
    return lines


def group_table(title, groups):
    lines = ["  " + title]
    lines.append("    %-50s %5s %13s %8s %8s %8s %8s %8s %5s %9s %9s" % (
        "gate", "regs", "span um", "latest", "trunk", "trunk", "gate", "leaf", "leaf", "gate-reg", "port-gate"))
    lines.append("    %-50s %5s %13s %8s %8s %8s %8s %8s %5s %9s %9s" % (
        "", "", "", "ps", "out ps", "cells", "ps", "ps", "cells", "um", "um"))
    for group in groups:
        path = group["path"]
        gate_cells = [cell for cell in path["cells"] if cell[0] == "gate"]
        trunk_out = path["segments"]["pin_to_trunk"][0] + path["segments"]["trunk"][0] + path["port_arrival"]
        if gate_cells:
            gate_place = gate_cells[-1][3:5]
            to_register = "%9.1f" % distance(gate_place, path["place"])
            from_port = "%9.1f" % distance(path["port_place"], gate_place)
        else:
            to_register = from_port = "%9s" % "-"
        lines.append("    %-50s %5d %6.1fx%-6.1f %8.1f %8.1f %8d %8.1f %8.1f %5d %s %s" % (
            group["gate"], group["registers"], group["span"][0], group["span"][1], path["arrival"], trunk_out,
            len(path["segments"]["trunk"][1]), path["segments"]["gate"][0], path["segments"]["leaf"][0],
            len(path["segments"]["leaf"][1]), to_register, from_port))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="database or DEF with the clock tree")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef-dir", help="CORNER.spef for each corner; estimated from placement without it")
    parser.add_argument("--corners", nargs="+", default=["SS"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "clk_csr"])
    parser.add_argument("--count", type=int, default=20, help="latest registers walked for each clock")
    parser.add_argument("--groups", type=int, default=12, help="clock gate groups listed for each clock")
    parser.add_argument("--insertion", nargs="+", default=[], metavar="CLOCK=PS", help="insertion delay limits")
    parser.add_argument("--run", required=True, help="layout tool command, which takes the script last")
    parser.add_argument("--script", default="flow/clock_budget.tcl")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--report", help="report written here too")
    args = parser.parse_args(argv)
    args.corners = [corner.upper() for corner in args.corners]

    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    report = []
    failures = []
    try:
        limits = parse_limits(args.insertion)
        if args.count < 1:
            raise BudgetError("--count must be 1 or more")
        for path in (args.db, args.sdc):
            if not pathlib.Path(path).is_file():
                raise BudgetError("missing input %s" % path)
        for corner in args.corners:
            lines, log_path = measure(corner, args, log_dir)
            result = parse(lines, log_path)
            problems = check(result, args.clocks, args.count, log_path)
            if problems:
                shown = problems[:5] + (["and %d more" % (len(problems) - 5)] if len(problems) > 5 else [])
                raise BudgetError("at %s: %s" % (corner, "; ".join(shown)))
            for clock in args.clocks:
                report += report_clock(clock, corner, result, limits, args.groups, failures)
                report.append("")
            report.append("%s: database %s, parasitics %s" % (corner, result["run"][1], result["run"][2]))
    except BudgetError as error:
        print("Clock budget FAIL %s" % error)
        return 1

    report.append("Late arrivals of the rising edge in ps, from the clock port, with propagated clocks and no derates.")
    report += ["FAIL %s" % failure for failure in failures]
    report.append("Clock budget %s" % ("FAIL" if failures else "PASS"))
    print("\n".join(report))
    if args.report:
        pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
