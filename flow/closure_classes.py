#!/usr/bin/env python3
"""Endpoints that miss a clock period on a routed database, sorted into classes by cause.

The closure plan of a speed grade times a closed database at the grade's period and asks, for every
endpoint that falls short, why: which units its worst path joins, whether a port or a memory ends it,
whether it is one of the known deep paths (the realignment minimum, the sequencer's product, the
counters), and whether it starts at a register's QN output through an inverter. A timing session of
the layout tool writes one row per failing endpoint with the cells of its worst path; this script
sorts the rows into classes, first match wins, and writes a table of the count short in each class
and by how much (worst, median and total negative slack).

Any row that does not read, a session that fails or ends without its end marker, and an empty
database (no endpoint timed) make the script fail; zero failing endpoints is a result, not a skip.
"""
import argparse
import math
import pathlib
import re
import statistics
import subprocess
import sys

SESSION = r"""
# Timing session of the closure plan: setup at one corner, one row per endpoint that falls short
foreach library [list {libraries}] {{ read_liberty $library }}
read_db {odb}
{parasitics}
set ::clock_tree_built 1
read_sdc {sdc}
foreach clock [all_clocks] {{
  if {{![$clock is_virtual]}} {{ set_propagated_clock $clock }}
}}
set_operating_conditions -analysis_type on_chip_variation
# An arrival asked for by the constraints keeps each net's reduced model, so the parasitics are read again.
{parasitics}
set out [open {rows} w]
puts $out [join [list endpoints [llength [all_registers -data_pins]] [llength [all_outputs]]] \t]
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max {slack_max}] {{
  set cells {{}}
  set previous {{}}
  foreach point [get_property $end points] {{
    set pin [get_property $point pin]
    if {{[get_property $pin is_port]}} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {{$name eq $previous}} continue
    set previous $name
    lappend cells "$name:[get_property $cell ref_name]:[get_full_name $pin]"
  }}
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  puts $out [join [list path [get_full_name $finish] [get_property $finish is_port] [get_full_name $start] \
    [get_property $start is_port] [get_property $end slack] [join $cells " "]] \t]
}}
puts $out end
close $out
puts "Closure classes: done"
"""

MEMORY_PREFIX = "fakeram"
# Classes inside the lane array, by endpoint: first match wins.
LANE_CLASSES = [
    (r"\.u_realign\..*\.min_q", "realignment minimum"),
    (r"\.u_realign\..*group_product", "realignment product"),
    (r"\.u_realign\.", "realignment output"),
    (r"\.u_lane\.(key|candidate_|best_|final_key)", "lane compare-and-select"),
    (r"\.u_prefix_max\.|\.end_value\[", "prefix maximum"),
    (r"\.u_constants\.", "lane constants"),
]


class ClassError(Exception):
    pass


def unit_of(name):
    """The unit of an instance or pin name: its first hierarchy level, else (top)."""
    first = name.split(".")[0].split("/")[0]
    return first if first.startswith("u_") and ("." in name or "/" in name) else "(top)"


def short(unit):
    """A unit's name without its u_ prefix; (top) as it is."""
    return unit[2:] if unit.startswith("u_") else unit


def read_rows(path):
    """Rows of the session: a list of dicts, and the endpoint count; any unread line fails."""
    if not pathlib.Path(path).is_file():
        raise ClassError("no rows file %s" % path)
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ClassError("%s: the session did not finish (no end marker)" % path)
    rows = []
    endpoints = None
    for number, line in enumerate(lines[:-1], 1):
        words = line.split("\t")
        if words[0] == "endpoints" and len(words) == 3:
            if not (words[1].isdigit() and words[2].isdigit()):
                raise ClassError("%s:%d: endpoint counts %r do not read" % (path, number, line))
            endpoints = int(words[1]) + int(words[2])
        elif words[0] == "path" and len(words) == 7:
            cells = []
            for item in words[6].split():
                parts = item.split(":")
                if len(parts) != 3:
                    raise ClassError("%s:%d: cell %r does not read" % (path, number, item))
                cells.append({"inst": parts[0], "master": parts[1], "pin": parts[2]})
            try:
                slack = float(words[5])
            except ValueError:
                raise ClassError("%s:%d: slack %r does not read" % (path, number, words[5]))
            if not math.isfinite(slack):
                raise ClassError("%s:%d: slack %r is not a number" % (path, number, words[5]))
            rows.append({"end": words[1], "end_port": words[2] == "1", "start": words[3],
                         "start_port": words[4] == "1", "slack": slack, "cells": cells})
        else:
            raise ClassError("%s:%d: line does not read: %r" % (path, number, line[:120]))
    if not endpoints:
        raise ClassError("%s: no endpoint was timed" % path)
    return rows, endpoints


def qn_inverter(row):
    """The start register's QN output drives an inverter first (the inverter's instance), else None."""
    cells = row["cells"]
    if row["start_port"] or len(cells) < 2:
        return None
    start, first = cells[0], cells[1]
    if start["pin"].endswith("/QN") and first["master"].startswith("INV"):
        return first["inst"]
    return None


def classify(row):
    """The class of a failing endpoint: first match wins."""
    start_unit = "port" if row["start_port"] else unit_of(row["start"])
    end_unit = "port" if row["end_port"] else unit_of(row["end"])
    masters = [cell["master"] for cell in row["cells"]]
    if row["start_port"] or row["end_port"]:
        port = row["start"] if row["start_port"] else row["end"]
        return "port paths (%s)" % port.split("[")[0].rstrip("_0123456789").split("_")[0]
    if masters and (masters[0].startswith(MEMORY_PREFIX) or masters[-1].startswith(MEMORY_PREFIX)):
        return "macro access"
    if start_unit == "u_update" and end_unit == "u_subread_in":
        return "across units: update to subread input"
    if start_unit == "u_window" and end_unit == "u_walker":
        return "across units: window to walker"
    if start_unit != end_unit and not (start_unit == "u_counters" or end_unit == "u_counters"):
        return "across units: %s to %s" % (short(start_unit), short(end_unit))
    if end_unit == "u_counters" or start_unit == "u_counters":
        return "counters"
    for pattern, name in LANE_CLASSES:
        if re.search(pattern, row["end"]):
            return name
    if re.search(r"\.product_|position_product|\.scaled\[", row["end"]):
        return "products: %s" % short(end_unit)
    return "in unit: %s" % short(end_unit)


def summarize(rows):
    classes = {}
    for row in rows:
        classes.setdefault(classify(row), []).append(row)
    table = []
    for name, members in classes.items():
        slacks = [row["slack"] for row in members]
        inverted = [row for row in members if qn_inverter(row)]
        table.append({"class": name, "count": len(members), "worst": min(slacks),
                      "median": statistics.median(slacks), "total": sum(slacks), "qn_inverter": len(inverted)})
    table.sort(key=lambda item: item["worst"])
    return table


def format_table(table, endpoints, title, scale, slack_max=0.0):
    lines = [title, "", ".. list-table::", "   :header-rows: 1", ""]
    counted = "Endpoints short" if slack_max == 0 else "Endpoints below %g ps" % (slack_max * scale)
    header = ["Class", counted, "Worst (ps)", "Median (ps)", "Total (ps)", "Starting at a QN inverter"]
    lines.append("   * - " + header[0])
    lines += ["     - " + word for word in header[1:]]
    total_count = 0
    total_slack = 0.0
    for item in table:
        lines.append("   * - " + item["class"])
        for value in [str(item["count"]), "%.1f" % (item["worst"] * scale), "%.1f" % (item["median"] * scale),
                      "%.0f" % (item["total"] * scale), str(item["qn_inverter"])]:
            lines.append("     - " + value)
        total_count += item["count"]
        total_slack += item["total"]
    lines.append("   * - all")
    worst = min((item["worst"] for item in table), default=0.0)
    for value in [str(total_count), "%.1f" % (worst * scale) if table else "-", "-", "%.0f" % (total_slack * scale),
                  str(sum(item["qn_inverter"] for item in table))]:
        lines.append("     - " + value)
    if slack_max == 0:
        lines += ["", "%d of %d timed endpoints fall short." % (total_count, endpoints), ""]
    else:
        lines += ["", "%d of %d timed endpoints have less than %g ps of slack." % (total_count, endpoints,
                                                                                  slack_max * scale), ""]
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", help="routed database (.odb)")
    parser.add_argument("--spef", help="its parasitics, for a routed database")
    parser.add_argument("--wires", help="the flow's wire settings, for placement estimates of an unrouted database")
    parser.add_argument("--sdc", help="constraints at the period to judge")
    parser.add_argument("--lib", nargs="+", default=[], help="Liberty of the corner")
    parser.add_argument("--run", help="command line of the layout tool, to which the session script is appended")
    parser.add_argument("--work", help="folder for the session script and its rows")
    parser.add_argument("--rows", help="read these rows and run no session")
    parser.add_argument("--slack-max", type=float, default=0.0, help="endpoints up to this slack, in the SDC's unit")
    parser.add_argument("--scale", type=float, default=1.0, help="factor from the SDC's time unit to ps")
    parser.add_argument("--title", default="Endpoints short of the period, by class")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        if args.rows:
            rows_path = pathlib.Path(args.rows)
        else:
            for name in ["db", "sdc", "run", "work"]:
                if not getattr(args, name):
                    raise ClassError("--%s is needed for a session" % name)
            if not args.lib:
                raise ClassError("--lib is needed for a session")
            if bool(args.spef) == bool(args.wires):
                raise ClassError("give either --spef (a routed database) or --wires (placement estimates)")
            parasitics = ("read_spef {%s}" % args.spef if args.spef
                          else "source {%s}\nestimate_parasitics -placement" % args.wires)
            for path in [args.db, args.spef or args.wires, args.sdc] + args.lib:
                if not pathlib.Path(path).exists():
                    raise ClassError("no %s" % path)
            work = pathlib.Path(args.work)
            work.mkdir(parents=True, exist_ok=True)
            rows_path = work / "rows.tsv"
            if rows_path.exists():
                rows_path.unlink()
            script = work / "classes.tcl"
            script.write_text(SESSION.format(
                libraries=" ".join("{%s}" % path for path in args.lib), odb="{%s}" % args.db,
                parasitics=parasitics, sdc="{%s}" % args.sdc, rows="{%s}" % rows_path, slack_max=args.slack_max))
            log = work / "classes.log"
            with open(log, "w") as handle:
                status = subprocess.call(args.run.split() + [str(script)], stdout=handle, stderr=subprocess.STDOUT)
            if status != 0 or "Closure classes: done" not in log.read_text():
                raise ClassError("timing session failed (status %d), see %s" % (status, log))
        rows, endpoints = read_rows(rows_path)
        table = summarize(rows)
        pathlib.Path(args.out).write_text(format_table(table, endpoints, args.title, args.scale, args.slack_max))
        print(pathlib.Path(args.out).read_text())
    except ClassError as error:
        print("Closure classes: FAIL: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
