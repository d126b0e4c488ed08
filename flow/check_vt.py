#!/usr/bin/env python3
"""Vt mix of the cells against its targets, and the TT leakage record of the database."""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

FLAVOURS = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))
VT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
FILL = ("FILLER", "DECAP")
TAP = ("TAPCELL",)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class CheckError(Exception):
    pass


def counts_of_def(path):
    text = pathlib.Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError("%s has no COMPONENTS section" % path)
    counts = {}
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            raise CheckError("unparsed component in %s: %s" % (path, entry.strip()[:80]))
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    if len(entries) != int(section.group(1)):
        raise CheckError("%s lists %s components and holds %d" % (path, section.group(1), len(entries)))
    return counts


def counts_of_netlist(path):
    counts = {}
    for master in INSTANCE.findall(pathlib.Path(path).read_text()):
        if master not in KEYWORDS:
            counts[master] = counts.get(master, 0) + 1
    return counts


def counts_of_dump(path):
    counts = {}
    for number, line in enumerate(open(path), 1):
        match = re.match(r"(\S+) (\d+)$", line.strip())
        if not match:
            raise CheckError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
        counts[match.group(1)] = int(match.group(2))
    return counts


def classify(counts, macros):
    flavours = {short: 0 for short, _ in FLAVOURS}
    excluded = {"fill": 0, "tap": 0, "macro": 0}
    for master, count in counts.items():
        if master in macros:
            excluded["macro"] += count
        elif master.startswith(FILL):
            excluded["fill"] += count
        elif master.startswith(TAP):
            excluded["tap"] += count
        else:
            match = VT_CELL.match(master)
            if not match:
                raise CheckError("cell %s has no Vt flavour of the kit" % master)
            flavours[match.group(1)] += count
    if not sum(flavours.values()):
        raise CheckError("no standard cells to count")
    return flavours, excluded


def measure(args, out_dir):
    """Runs the layout tool on the database: cells by master and power by group at TT."""
    env = dict(os.environ, CHECK_DB=args.db, CHECK_CORNER="TT", CHECK_SDC=args.sdc, CHECK_OUT=str(out_dir))
    for name in ("cells.txt", "power.json"):
        (out_dir / name).unlink(missing_ok=True)
    log_path = out_dir / "vt.log"
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(args.run) + [args.script], stdout=log, stderr=subprocess.STDOUT, env=env)
    if result.returncode != 0:
        raise CheckError("the layout tool stopped with exit code %d (log %s)" % (result.returncode, log_path))
    try:
        power = json.loads((out_dir / "power.json").read_text())
        leakage = {group: float(power[group]["leakage"]) for group in ("Total", "Macro")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError("no power report in %s: %s" % (out_dir, error))
    return counts_of_dump(out_dir / "cells.txt"), leakage


def write_record(path, database, leakage, shares):
    """One row for each database measured, the row of this one replaced."""
    header = "%-40s %-6s %10s %10s %10s %6s %6s %6s" % ("database", "corner", "total_uw", "cells_uw", "macros_uw",
                                                        "RVT", "LVT", "SLVT")
    note = ("Leakage from report_power at TT, with the kit's TT Liberty for every Vt flavour. The fakeram views are "
            "typical only, so the macro and total figures are estimates.")
    row = "%-40s %-6s %10.3f %10.3f %10.3f %5.1f%% %5.1f%% %5.1f%%" % (
        database, "TT", 1e6 * leakage["Total"], 1e6 * (leakage["Total"] - leakage["Macro"]), 1e6 * leakage["Macro"],
        shares["R"], shares["L"], shares["SL"])
    rows = []
    record = pathlib.Path(path)
    if record.is_file():
        rows = [line for line in record.read_text().splitlines()[1:]
                if line.strip() and line != note and line.split()[0] != database]
    record.parent.mkdir(parents=True, exist_ok=True)
    record.write_text("\n".join([header] + rows + [row, note]) + "\n")
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", help="DEF or Verilog netlist to count; without it the database's cells count")
    parser.add_argument("--db", help="database or DEF for the TT leakage")
    parser.add_argument("--sdc", help="constraints read with the database")
    parser.add_argument("--run", help="layout tool command, which takes the script last")
    parser.add_argument("--script", default="flow/check_vt.tcl")
    parser.add_argument("--out-dir", default="build/checks/vt")
    parser.add_argument("--record", help="leakage record, one row a database")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--slvt-max", type=float, required=True, help="percent of cells")
    parser.add_argument("--rvt-min", type=float, required=True, help="percent of cells")
    args = parser.parse_args()

    try:
        if not args.cells and not args.db:
            raise CheckError("give --cells, --db or both")
        if args.db and not (args.run and args.sdc and args.record):
            raise CheckError("--db needs --run, --sdc and --record")
        for path in filter(None, (args.cells, args.db, args.sdc)):
            if not pathlib.Path(path).is_file():
                raise CheckError("missing input %s" % path)
        leakage = None
        if args.db:
            out_dir = pathlib.Path(args.out_dir)
            out_dir.mkdir(parents=True, exist_ok=True)
            counts, leakage = measure(args, out_dir)
            source = args.db
        if args.cells:
            counts = counts_of_def(args.cells) if args.cells.endswith(".def") else counts_of_netlist(args.cells)
            source = args.cells
        flavours, excluded = classify(counts, set(args.macros))
    except CheckError as error:
        print("Vt check FAIL %s" % error)
        return 1

    # Mix
    total = sum(flavours.values())
    shares = {short: 100.0 * flavours[short] / total for short, _ in FLAVOURS}
    print("Vt mix of %s: %d cells, clock tree included; left out %d fill, %d tap and %d macro instances"
          % (source, total, excluded["fill"], excluded["tap"], excluded["macro"]))
    for short, name in FLAVOURS:
        print("  %-5s %7d %6.1f%%" % (name, flavours[short], shares[short]))
    failures = []
    if shares["SL"] > args.slvt_max:
        failures.append("SLVT %.1f%% is over %.0f%%" % (shares["SL"], args.slvt_max))
    if shares["R"] < args.rvt_min:
        failures.append("RVT %.1f%% is under %.0f%%" % (shares["R"], args.rvt_min))

    # Leakage
    if leakage:
        row = write_record(args.record, args.db, leakage, shares)
        print("TT leakage (estimate, typical-only macro views): total %.3f uW, standard cells %.3f uW, macros %.3f uW"
              % (1e6 * leakage["Total"], 1e6 * (leakage["Total"] - leakage["Macro"]), 1e6 * leakage["Macro"]))
        print("recorded in %s: %s" % (args.record, row.split()[0]))
    else:
        print("TT leakage not measured: no database given")

    for failure in failures:
        print("FAIL %s" % failure)
    print("Vt check %s (SLVT at most %.0f%%, RVT at least %.0f%%)" % ("FAIL" if failures else "PASS", args.slvt_max,
                                                                     args.rvt_min))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
