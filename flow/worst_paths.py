#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, with the endpoints near their limit and the units that
limit the clock, as a reStructuredText excerpt for a run record."""

import argparse
import collections
import hashlib
import json
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

# Sides of the timing check: the sign-off's report file, the check names in report.json and the Tcl side
SIDES = {
    "setup": {"report": "setup.rpt", "tcl": "max", "checks": ("setup", "output_setup", "recovery")},
    "hold": {"report": "hold.rpt", "tcl": "min", "checks": ("hold", "output_hold", "removal")},
}

# Lines of a path block in report_checks -format full_clock_expanded -fields {slew cap fanout}
NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
ROW = re.compile(r"^\s*((?:%s\s+){0,4}%s)\s+(?:[\^v]\s+)?(\S.*?)\s*$" % (NUMBER, NUMBER))
PIN = re.compile(r"^(\S+) \(([^()\s]+)\)$")
LABELS = re.compile(r"^(clock \S+ \((?:rise|fall) edge\)|clock source latency|clock network delay \((?:propagated|ideal)\)"
                    r"|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism"
                    r"|library (?:setup|hold|recovery|removal) time|clock gating (?:setup|hold) time|max_delay|min_delay"
                    r"|time borrowed from endpoint|time given to startpoint|open edge \S+ \S+|data arrival time"
                    r"|data required time|slack \((?:MET|VIOLATED)\))$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
CLOCKED = re.compile(r"clocked by (\S+?)\)|against (?:rising|falling)-edge clock (\S+?)\)")

BUFFER_CELLS = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")


class CheckError(Exception):
    pass


# Sign-off report files

def parse_report(path, macro_pattern):
    """Path blocks of one report_checks file, each a dict; any line that does not read fails."""
    text = path.read_text(errors="replace")
    lines = text.splitlines()
    blocks = []
    current = None
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint: "):
            if current is not None:
                blocks.append(finish_block(current, path))
            current = {"line": number, "head": [line], "rows": [], "rules": 0, "table": False}
            continue
        if current is None:
            if line.strip():
                raise CheckError("unparsed line %s:%d before the first path: %s" % (path, number, line.strip()))
            continue
        if not line.strip():
            continue
        if HEADER.match(line.strip()) and not current["table"]:
            current["table"] = True
            continue
        if not current["table"]:
            current["head"].append(line)
            continue
        if re.fullmatch(r"-{20,}", line.strip()):
            current["rules"] += 1
            continue
        match = ROW.match(line)
        if not match:
            raise CheckError("unparsed line %s:%d: %s" % (path, number, line.strip()))
        numbers = [float(value) for value in match.group(1).split()]
        description = match.group(2)
        pin = PIN.match(description)
        if not pin and not LABELS.match(description):
            raise CheckError("unparsed line %s:%d: %s" % (path, number, line.strip()))
        current["rows"].append({"time": numbers[-1], "delay": numbers[-2] if len(numbers) > 1 else 0.0,
                                "text": description, "pin": pin.group(1) if pin else None,
                                "cell": pin.group(2) if pin else None})
    if current is not None:
        blocks.append(finish_block(current, path))
    for block in blocks:
        block["macro_start"] = bool(re.match(macro_pattern, block["start_cell"] or ""))
        block["macro_end"] = bool(re.match(macro_pattern, block["end_cell"] or ""))
    return blocks


def finish_block(block, path):
    """Reads the head and rows of one path block into its figures."""
    where = "%s:%d" % (path, block["line"])
    head = " ".join(line.strip() for line in block["head"])
    match = re.match(r"^Startpoint: (\S+)(?: (\(.*?\)))? Endpoint: (\S+)(?: (\(.*?\)))? Path Group: (.+?) "
                     r"Path Type: (max|min)$", head)
    if not match:
        raise CheckError("unparsed path block at %s: %s" % (where, head))
    start, start_kind, end, end_kind, group, path_type = match.groups()
    rows = block["rows"]
    texts = [row["text"] for row in rows]
    # Arrival, required, then the summary: required, arrival and slack
    summary = [text for text in texts if text in ("data arrival time", "data required time")]
    if not block["table"] or block["rules"] < 3 or not rows[-1]["text"].startswith("slack (") or summary != [
            "data arrival time", "data required time", "data required time", "data arrival time"]:
        raise CheckError("unparsed path block at %s: its arrival, required time and slack are not all there" % where)
    arrival_end = texts.index("data arrival time")
    required_end = texts.index("data required time", arrival_end)
    arrival = rows[:arrival_end]
    required = rows[arrival_end + 1:required_end]

    # Launch side: the clock network ends where the data starts, at the start's output or the input delay.
    edge = next((index for index, row in enumerate(arrival) if row["text"].startswith("clock ")
                 and row["text"].endswith("edge)")), None)
    start_rows = [index for index, row in enumerate(arrival) if row["pin"] and row["pin"].rpartition("/")[0] == start]
    external = next((index for index, row in enumerate(arrival) if row["text"] == "input external delay"), None)
    start_port = start_kind is not None and start_kind.startswith("(input port")
    hidden = False
    if start_port and external is None:
        # The timer leaves out the rows from a generated clock's gate to the reference register, the input
        # delay and the port itself, so the data starts where the times stop adding up.
        jump = next((index for index in range((edge or 0) + 1, len(arrival)) if arrival[index]["pin"]
                     and abs(arrival[index]["time"] - arrival[index - 1]["time"] - arrival[index]["delay"]) > 0.0003),
                    None)
        if edge is None or jump is None:
            raise CheckError("unparsed path block at %s: input port path without an input delay" % where)
        hidden = True
        launch = None
        data_start = jump - 1
    elif start_port:
        data_start = external
        launch = clock_arrival(arrival[:data_start], edge)
    else:
        if len(start_rows) < 2:
            raise CheckError("unparsed path block at %s: no clock and output pin of %s" % (where, start))
        data_start = start_rows[1]
        launch = clock_arrival(arrival[:data_start], edge)
    data_rows = [row for row in arrival[data_start + 1:] if row["pin"]]
    if not data_rows:
        raise CheckError("unparsed path block at %s: no data path" % where)
    end_row = data_rows[-1]
    inner = data_rows[:-1]
    if start_port and inner and inner[0]["cell"] == "in":
        inner = inner[1:]

    capture_edge = next((index for index, row in enumerate(required) if row["text"].startswith("clock ")
                         and row["text"].endswith("edge)")), None)
    capture = clock_arrival(required, capture_edge)
    start_clock = clock_of(start_kind, arrival[edge]["text"] if edge is not None else None)
    end_clock = clock_of(end_kind, required[capture_edge]["text"] if capture_edge is not None else None)
    start_cell = arrival[start_rows[0]]["cell"] if start_rows else None
    return {
        "start": start, "end": end, "end_pin": end_row["pin"], "end_cell": end_row["cell"], "start_cell": start_cell,
        "start_port": start_port, "end_port": end_row["cell"] == "out", "group": group, "type": path_type,
        "launch_clock": start_clock, "capture_clock": end_clock, "slack": rows[-1]["time"],
        "launch": launch, "capture": capture, "cells": len(inner),
        "buffers": sum(1 for row in inner if BUFFER_CELLS.match(row["cell"])),
        "where": where, "hidden": hidden,
    }


def clock_arrival(rows, edge):
    """Latency in ns of the last clock network row after the edge, or None for a path without a clock."""
    if edge is None:
        return None
    last = None
    for row in rows[edge:]:
        if row["pin"] or row["text"] in ("clock source latency", "clock network delay (propagated)",
                                         "clock network delay (ideal)"):
            last = row
    return (last["time"] if last else rows[edge]["time"]) - rows[edge]["time"]


def clock_of(kind, edge_text):
    found = CLOCKED.search(kind or "")
    if found:
        return found.group(1) or found.group(2)
    if edge_text:
        return edge_text.split()[1]
    return None


def parse_facts(path):
    """Endpoint slacks of the sign-off's table: {side: {pin: (ns, role, startpoint)}} and the worst of each side."""
    slacks = {"max": {}, "min": {}}
    worst = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in slacks:
                raise CheckError("unparsed line %s:%d: %s" % (path, number, line[:120]))
            try:
                value = float(fields[4])
            except ValueError:
                raise CheckError("unparsed line %s:%d: %s" % (path, number, line[:120]))
            known = slacks[fields[1]].get(fields[5])
            if known is None or value < known[0]:
                slacks[fields[1]][fields[5]] = (value, fields[2], fields[6])
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in slacks:
                raise CheckError("unparsed line %s:%d: %s" % (path, number, line[:120]))
            worst[fields[1]] = float(fields[2])
    return slacks, worst


def signoff_worst(report, mode, corner, side):
    """The sign-off's worst slack in ns of one side at one mode and corner, from report.json's slack check."""
    items = report.get("checks", {}).get("slack", {}).get("items")
    if not items:
        raise CheckError("report.json has no slack section (checks.slack.items)")
    found = []
    for item in items:
        kind, _, place = item.get("name", "").partition("/")
        if place != "%s/%s" % (mode, corner) or kind not in SIDES[side]["checks"]:
            continue
        match = re.match(r"^(%s) ns" % NUMBER, item.get("text", ""))
        if not match:
            raise CheckError("unparsed slack item in report.json: %s %s" % (item.get("name"), item.get("text")))
        found.append((float(match.group(1)), item["name"]))
    if not found:
        modes = sorted({item.get("name", "").split("/")[1] for item in items if item.get("name", "").count("/") == 2})
        raise CheckError("report.json has no %s slack for %s at %s: the run left it out (modes timed: %s)"
                         % (side, mode, corner, ", ".join(modes) or "none"))
    value, name = min(found)
    # The figure carries more digits than the item's text.
    figure = report.get("figures", {}).get("%s_slack_%s_%s_ns" % (side, mode, corner))
    if isinstance(figure, (int, float)) and abs(figure - value) < 0.0001:
        value = float(figure)
    return value, name


# Own timing session on the run's own inputs

SESSION = """\
# Generated by flow/worst_paths.py: worst {side} paths of {mode} at {corner} from the inputs of a sign-off run
set report {report}
set results {results}
set side {tcl_side}
set count {count}
set margin {margin}

# Libraries and database as the run read them
foreach library {libraries} {{ read_liberty $library }}
set database {odb}
if {{[catch {{ read_db $database }} message]}} {{
  # A database of another schema is read from the run's own DEF of it.
  puts "Worst paths: database not read: [string map {{\\n {{ }}}} $message]"
  set lefs {lefs}
  if {{![llength $lefs]}} {{ error "no LEF files for the DEF of the database" }}
  foreach lef $lefs {{ read_lef $lef }}
  set database {def_file}
  read_def $database
}}
puts "Worst paths: database $database"
read_spef {spef}

# Constraints as the run applied them
foreach {{name value}} {variables} {{
  set ::$name $value
  set ::env($name) $value
}}
source {helper}
set ::clock_tree_built 1
cd {root}
read_sdc {sdc}
cd {work}
foreach clock [all_clocks] {{
  if {{![$clock is_virtual]}} {{ set_propagated_clock $clock }}
}}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
# An arrival asked for by the constraints keeps each net's reduced model, so the parasitics are read again.
read_spef {spef}
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 effective.sdc

# Worst paths and whether each closes a loop
report_checks -path_delay $side -group_path_count $count -format full_clock_expanded -fields {{slew cap fanout}} -digits 4 > $report
# A search drops the path ends of the one before, so their figures are taken first.
set worst {{}}
foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1] {{
  lappend worst [list [get_property $end startpoint] [get_property $end endpoint] [get_property $end slack]]
}}
set out [open $results w]
foreach path $worst {{
  lassign $path start_pin end_pin slack
  set closes -
  set returns -
  if {{![get_property $start_pin is_port] && ![get_property $end_pin is_port]}} {{
    set start_cell [get_cells -of_objects $start_pin]
    set end_cell [get_cells -of_objects $end_pin]
    set closes [expr {{[llength [find_timing_paths -path_delay max -from $end_cell -to $start_cell]] > 0}}]
    set returns [expr {{[llength [find_timing_paths -path_delay max -from $start_cell -to $start_cell]] > 0}}]
  }}
  puts $out [join [list path [get_full_name $end_pin] [get_full_name $start_pin] $slack $closes $returns] \\t]
}}

# Endpoints near their limit, with a little more, so that the counts see the slacks as printed
foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -slack_max $margin] {{
  puts $out [join [list near [get_full_name [get_property $end endpoint]] [get_property $end slack]] \\t]
}}
puts $out end
close $out
puts "Worst paths: done"
"""


def tcl_word(value):
    text = str(value)
    if re.search(r"[{}\\\n]", text):
        raise CheckError("path %r can't be passed to the session" % text)
    return "{%s}" % text


def tcl_list(values):
    return "[list %s]" % " ".join(tcl_word(value) for value in values)


def read_script_settings(path):
    """The ::so:: settings of a sign-off Tcl script: {name: [words]}."""
    settings = {}
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r'^set ::so::(\w+) (.*)$', line)
        if not match:
            continue
        value = match.group(2)
        if value.startswith("[list"):
            settings[match.group(1)] = re.findall(r'"([^"]*)"', value)
        elif value.startswith('"') and value.endswith('"'):
            settings[match.group(1)] = [value[1:-1]]
    return settings


def run_inputs(signoff_dir, mode, corner, report, work):
    """Database, parasitics, Liberty and constraints that the run's own timing script names, mapped into
    signoff_dir, with the constraints checked against the run's record of its inputs."""
    script = signoff_dir / "timing" / mode / corner / "sta.tcl"
    if not script.is_file():
        raise CheckError("missing %s, which names the run's timing inputs" % script)
    settings = read_script_settings(script)
    for name in ("here", "odb", "libs", "spef", "sdc", "vars", "root", "helper"):
        if name not in settings:
            raise CheckError("unparsed %s: no ::so::%s" % (script, name))
    here = settings["here"][0]
    suffix = "/timing/%s/%s" % (mode, corner)
    if not here.endswith(suffix):
        raise CheckError("unparsed %s: its folder %s is not timing/%s/%s of a run" % (script, here, mode, corner))
    run_root = here[:-len(suffix)]

    def mapped(name):
        if name == run_root or name.startswith(run_root + "/"):
            name = str(signoff_dir) + name[len(run_root):]
        if not pathlib.Path(name).is_file():
            raise CheckError("missing input %s named by %s" % (name, script))
        return name

    inputs = {"odb": mapped(settings["odb"][0]), "spef": mapped(settings["spef"][0]) if settings["spef"] else "",
              "libraries": [mapped(name) for name in settings["libs"]], "helper": mapped(settings["helper"][0]),
              "variables": settings["vars"], "root": settings["root"][0], "script": script}
    if not inputs["spef"]:
        raise CheckError("%s reads no parasitics" % script)
    export = signoff_dir / "layout" / "export.tcl"
    inputs["lefs"] = read_script_settings(export).get("lefs", []) if export.is_file() else []
    inputs["def"] = str(signoff_dir / "layout" / "final.def")
    if len(settings["sdc"]) != 1:
        raise CheckError("%s names %d constraint files; one is handled" % (script, len(settings["sdc"])))
    inputs["sdc"], inputs["sdc_note"] = run_constraints(settings["sdc"][0], inputs["root"], report, work, mode)
    return inputs


def run_constraints(named, root, report, work, mode):
    """The constraint file as the run read it: the named file or this checkout's copy where its hash is the
    one report.json recorded, else the version of it in the history that has that hash."""
    relative = named[len(root) + 1:] if named.startswith(root + "/") else named
    recorded = report.get("inputs", {}).get(relative)
    if not recorded:
        raise CheckError("report.json records no hash of %s" % relative)
    for candidate in (pathlib.Path(named), ROOT / relative):
        if candidate.is_file() and hashlib.sha256(candidate.read_bytes()).hexdigest() == recorded:
            return str(candidate), "%s as named" % relative
    history = subprocess.run(["git", "-C", str(ROOT), "log", "--format=%H", "--", relative],
                             capture_output=True, text=True)
    for commit in history.stdout.split():
        shown = subprocess.run(["git", "-C", str(ROOT), "show", "%s:%s" % (commit, relative)], capture_output=True)
        if shown.returncode == 0 and hashlib.sha256(shown.stdout).hexdigest() == recorded:
            copy = work / ("%s.sdc" % mode)
            copy.write_bytes(shown.stdout)
            return str(copy), "%s of commit %s (the working copy changed after the run)" % (relative, commit[:7])
    raise CheckError("no copy of %s has the hash that report.json recorded (%s...)" % (relative, recorded[:12]))


def run_session(signoff_dir, mode, corner, side, report, args, work):
    """Runs the timing tool on one mode and corner; returns its report blocks, path rows and near endpoints."""
    if not args.run:
        raise CheckError("the run's reports do not hold the %d worst %s paths of %s at %s, and no --run was given "
                         "for an own timing session" % (args.count, side, mode, corner))
    folder = work / ("%s_%s_%s" % (mode, corner, side))
    folder.mkdir(parents=True, exist_ok=True)
    inputs = run_inputs(signoff_dir, mode, corner, report, folder)
    report_path = folder / SIDES[side]["report"]
    results_path = folder / "results.tsv"
    for stale in (report_path, results_path):
        if stale.exists():
            stale.unlink()
    script = folder / "session.tcl"
    script.write_text(SESSION.format(
        side=side, mode=mode, corner=corner, report=tcl_word(report_path), results=tcl_word(results_path),
        tcl_side=SIDES[side]["tcl"], count=args.count, margin="%.6f" % (max(args.margins) / 1000.0 + 0.001),
        libraries=tcl_list(inputs["libraries"]), odb=tcl_word(inputs["odb"]), lefs=tcl_list(inputs["lefs"]),
        def_file=tcl_word(inputs["def"]), spef=tcl_word(inputs["spef"]), variables=tcl_list(inputs["variables"]),
        helper=tcl_word(inputs["helper"]), root=tcl_word(inputs["root"]), sdc=tcl_word(inputs["sdc"]),
        work=tcl_word(folder)))
    log_path = folder / "session.log"
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(args.run) + [str(script)], stdout=log, stderr=subprocess.STDOUT,
                                    cwd=folder, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError("the timing session of %s at %s ran past %d s (log %s)"
                             % (mode, corner, args.timeout, log_path))
    log_text = log_path.read_text(errors="replace")
    if result.returncode != 0 or "Worst paths: done" not in log_text:
        raise CheckError("the timing session of %s at %s stopped with exit code %d before its end (log %s)"
                         % (mode, corner, result.returncode, log_path))
    database = re.findall(r"^Worst paths: database (\S+)$", log_text, re.M)
    if not report_path.is_file() or not results_path.is_file():
        raise CheckError("the timing session of %s at %s left no report or results (log %s)"
                         % (mode, corner, log_path))
    blocks = parse_report(report_path, args.macro_pattern)
    paths, near = parse_results(results_path)
    source = {"report": report_path, "log": log_path, "database": database[-1] if database else "?",
              "sdc": inputs["sdc_note"], "effective": folder / "effective.sdc"}
    return blocks, paths, near, source


def parse_results(path):
    paths = {}
    near = {}
    ended = False
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "path" and len(fields) == 6:
                paths[fields[1]] = {"start": fields[2], "slack": float(fields[3]), "closes": fields[4],
                                    "returns": fields[5]}
                continue
            if fields[0] == "near" and len(fields) == 3:
                value = float(fields[2])
                near[fields[1]] = min(value, near.get(fields[1], value))
                continue
        except ValueError:
            pass
        if fields == ["end"]:
            ended = True
            continue
        raise CheckError("unparsed line %s:%d: %s" % (path, number, line[:120]))
    if not ended:
        raise CheckError("%s ends early" % path)
    return paths, near


def first_difference(own, run):
    """The first line that one of two SDC files written by the timer holds and the other does not, comments aside,
    or None. Each written line sets one object, and the timer writes the objects of one command in the order of its
    own tables, which differs between sessions (the memories' derates were seen in two orders), so the order of the
    lines is left out."""
    if not own.is_file():
        return "%s is missing" % own
    lines = [[line for line in path.read_text(errors="replace").splitlines() if line.strip() and not line.startswith("#")]
             for path in (own, run)]
    mine, theirs = (collections.Counter(found) for found in lines)
    for index, line in enumerate(lines[0]):
        if mine[line] > theirs[line]:
            return "line %d is %r, which the run's lacks" % (index + 1, line[:100])
    for index, line in enumerate(lines[1]):
        if theirs[line] > mine[line]:
            return "the run's line %d is %r, which this one lacks" % (index + 1, line[:100])
    return None


def shown(path):
    """A path as the reader knows it: under the current folder where it lies there."""
    try:
        return str(pathlib.Path(path).relative_to(pathlib.Path.cwd()))
    except ValueError:
        return str(path)


def reference_pins(path):
    """The reference pins of the port delays in an SDC written by the timer."""
    if not path.is_file():
        return set()
    return set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", path.read_text(errors="replace")))


# Figures of one mode and side

def worst_blocks(blocks, count):
    """The count worst paths, one per endpoint, over all path groups."""
    by_end = {}
    for block in blocks:
        known = by_end.get(block["end_pin"])
        if known is None or block["slack"] < known["slack"]:
            by_end[block["end_pin"]] = block
    return sorted(by_end.values(), key=lambda block: (block["slack"], block["end_pin"]))[:count]


def check_side(signoff_dir, mode, corner, side, report, args, work, notes):
    """The worst paths and near-endpoint counts of one side, each with its source."""
    folder = signoff_dir / "timing" / mode / corner
    if not folder.is_dir() or not any(folder.iterdir()):
        worst, _ = signoff_worst(report, mode, corner, side)
        raise CheckError("the run holds no %s timing at %s (%s is missing or empty), although report.json gives "
                         "its worst %s slack as %.4f ns" % (mode, corner, shown(folder), side, worst))
    worst_ns, worst_item = signoff_worst(report, mode, corner, side)
    report_path = folder / SIDES[side]["report"]
    if not report_path.is_file():
        raise CheckError("missing report %s" % report_path)
    blocks = parse_report(report_path, args.macro_pattern)
    if not blocks:
        raise CheckError("missing section: %s holds no path" % report_path)
    tcl_side = SIDES[side]["tcl"]
    facts_path = folder / "sta.tsv"
    facts = None
    if facts_path.is_file():
        slacks, tsv_worst = parse_facts(facts_path)
        if not slacks[tcl_side] or tcl_side not in tsv_worst:
            raise CheckError("missing section: %s has no %s slack rows or no worst row" % (facts_path, tcl_side))
        facts = slacks[tcl_side]
        if abs(tsv_worst[tcl_side] - worst_ns) * 1000 > args.tolerance:
            raise CheckError("%s gives the worst %s slack as %.6f ns and report.json (%s) as %.6f ns"
                             % (facts_path, side, tsv_worst[tcl_side], worst_item, worst_ns))

    # The run's own report serves where it holds the worst endpoints of its table.
    chosen = None
    loops = {}
    if facts is not None:
        needed = sorted(facts.items(), key=lambda item: (item[1][0], item[0]))[:args.count]
        by_end = {block["end_pin"]: block for block in worst_blocks(blocks, len(blocks))}
        if all(pin in by_end and abs(by_end[pin]["slack"] - value[0]) * 1000 <= args.tolerance
               for pin, value in needed):
            chosen = [by_end[pin] for pin, _ in needed]
            path_source = "sign-off report %s" % shown(report_path)
    if chosen is None:
        session_blocks, paths, near, source = run_session(signoff_dir, mode, corner, side, report, args, work)
        chosen = worst_blocks(session_blocks, args.count)
        loops = paths
        reproduce(mode, corner, side, chosen, blocks, facts, near, worst_ns, args, source, folder)
        path_source = "own timing session %s (database %s, constraints %s)" % (
            shown(source["report"]), shown(source["database"]), source["sdc"])
    if len(chosen) < args.count:
        notes.append("%s %s at %s: only %d paths are timed" % (mode, side, corner, len(chosen)))

    # Endpoint counts: the run's table, else the own session's near endpoints
    if facts is not None:
        values = [value[0] for value in facts.values()]
        count_source = "sign-off table %s" % shown(facts_path)
        if loops:
            count_source += ", and the own session gives the same"
    else:
        values = list(near.values())
        count_source = "own timing session %s" % shown(source["report"].parent)
    counts = [sum(1 for value in values if value * 1000 <= margin) for margin in args.margins]
    for block in chosen:
        found = loops.get(block["end_pin"], {})
        block["closes"] = found.get("closes", "-")
        block["returns"] = found.get("returns", "-")
    return {"paths": chosen, "path_source": path_source, "counts": counts, "count_source": count_source,
            "endpoints": len(values) if facts is not None else None, "worst": worst_ns, "worst_item": worst_item}


def reproduce(mode, corner, side, chosen, signoff_blocks, facts, near, worst_ns, args, source, folder):
    """Fails unless the own session gives the run's own slacks: its worst, each endpoint's and the counts."""
    problems = []
    worst = min((block["slack"] for block in chosen), default=None)
    if worst is None or abs(worst - worst_ns) * 1000 > args.tolerance + 0.05:
        problems.append("worst slack %s ns against the run's %.6f ns" % (worst, worst_ns))
    reference = {block["end_pin"]: block["slack"] for block in signoff_blocks}
    for block in chosen:
        if facts is not None and block["end_pin"] in facts:
            expected = facts[block["end_pin"]][0]
        elif block["end_pin"] in reference:
            expected = reference[block["end_pin"]]
        else:
            if facts is not None:
                problems.append("%s is not an endpoint of the run" % block["end_pin"])
            continue
        if abs(block["slack"] - expected) * 1000 > args.tolerance + 0.05:
            problems.append("%s %.4f ns against the run's %.6f ns" % (block["end_pin"], block["slack"], expected))
    if facts is not None:
        for margin in args.margins:
            own = sum(1 for value in near.values() if value * 1000 <= margin)
            run = sum(1 for value in facts.values() if value[0] * 1000 <= margin)
            if own != run:
                problems.append("%d endpoints within %g ps against the run's %d" % (own, margin, run))
    # The constraints as the timer holds them come first, since they explain most differences.
    run_sdc = folder / "effective.sdc"
    if run_sdc.is_file():
        difference = first_difference(source["effective"], run_sdc)
        if difference:
            own_pins = reference_pins(source["effective"])
            run_pins = reference_pins(run_sdc)
            if own_pins != run_pins:
                difference = "port delays refer to %s, the run's to %s" % (
                    ", ".join(sorted(own_pins)) or "no pin", ", ".join(sorted(run_pins)) or "no pin")
            problems.insert(0, "the constraints that it holds differ from the run's %s: %s" % (run_sdc.name,
                                                                                             difference))
        else:
            source["sdc"] += ", as applied equal to the run's effective.sdc"
    if problems:
        raise CheckError("the own session (%s, database %s) does not reproduce the run's %s timing of %s at %s: %s%s "
                         "(log %s)" % (args.run, shown(source["database"]), side, mode, corner, "; ".join(problems[:6]),
                                       "; and %d more" % (len(problems) - 6) if len(problems) > 6 else "",
                                       shown(source["log"])))


# Classification

def components(name):
    """Parts of a hierarchical name, split at dots outside brackets."""
    return [part for part in re.split(r"\.(?![^\[]*\])", name) if part]


def unit_of(name, port):
    if port:
        return "(port)"
    parts = components(name)
    return parts[0] if len(parts) > 1 else "(top)"


def block_of(name):
    """The module instance that holds a register: the name up to its last u_ part, the register left off."""
    parts = components(name)[:-1]
    while parts and not parts[-1].startswith("u_"):
        parts.pop()
    return ".".join(parts)


def classify(block, scan_pins):
    start_unit = unit_of(block["start"], block["start_port"])
    end_unit = unit_of(block["end"], block["end_port"])
    unit = end_unit if not block["end_port"] else start_unit
    if block["macro_start"] or block["macro_end"]:
        kind = "memory " + ("read" if block["macro_start"] and not block["macro_end"] else
                            "write" if block["macro_end"] and not block["macro_start"] else "to memory")
    elif block["start_port"] and block["end_port"]:
        kind = "port to port"
    elif block["start_port"] or block["end_port"]:
        kind = "input port" if block["start_port"] else "output port"
    elif block["end_pin"].rpartition("/")[2] in scan_pins:
        kind = "scan chain"
    elif block["start"] == block["end"]:
        kind = "loop"
    elif block_of(block["start"]) and block_of(block["start"]) == block_of(block["end"]):
        kind = "in block" if block["closes"] == "0" else "loop"
    elif start_unit == end_unit:
        kind = "in unit"
    else:
        kind = "across units"
    if block["start_port"] or block["end_port"]:
        recurrence = "-"
    elif block["start"] == block["end"]:
        recurrence = "self"
    elif block["closes"] == "1":
        recurrence = "end to start"
    elif block["returns"] == "1":
        recurrence = "start only"
    elif block["closes"] == "0":
        recurrence = "none"
    else:
        recurrence = "not checked"
    return unit, start_unit, kind, recurrence


# Excerpt

def literal(text):
    return "``%s``" % text


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append("   %s %s" % ("* -" if index == 0 else "  -", cell if str(cell) else "-"))
    return lines + [""]


def ps(value):
    return "-" if value is None else "%.1f" % (value * 1000)


def excerpt(signoff_dir, report, results, args):
    lines = [".. Generated by flow/worst_paths.py from %s" % shown(signoff_dir), "", "Worst paths", "-----------", ""]
    lines += ["From the sign-off run in %s (verdict %s). Setup is read at %s and hold at %s, one path per endpoint "
              "over every path group, on the run's own database, parasitics, Liberty and constraints. Each table "
              "names the file that its figures come from. Times are in ps. A path's cells are those between its "
              "startpoint and endpoint, with the buffers and inverters among them in brackets. Launch and capture "
              "are the clock arrivals at the launching and capturing clock pins, as timed with the OCV derates, and "
              "for a port those at its reference register." % (
                  shown(signoff_dir), report.get("verdict", "?"), args.setup_corner, args.hold_corner), ""]
    for mode in args.modes:
        title = "%s mode" % mode
        lines += [title, "~" * len(title), ""]
        setup = results[(mode, "setup")]
        hold = results[(mode, "hold")]
        rows = []
        for side, corner, figures in (("setup", args.setup_corner, setup), ("hold", args.hold_corner, hold)):
            rows.append([side, corner, figures["endpoints"] if figures["endpoints"] is not None else "-",
                         *figures["counts"], "%.1f" % (figures["worst"] * 1000), figures["count_source"]])
        lines += ["Endpoints near their limit, with the worst slack from report.json:", ""]
        lines += table(["Check", "Corner", "Endpoints"] + ["Within %g ps" % margin for margin in args.margins]
                       + ["Worst", "Source of the counts"], rows)
        for side, corner, figures in (("setup", args.setup_corner, setup), ("hold", args.hold_corner, hold)):
            lines += ["The %d worst %s paths at %s, from the %s:" % (len(figures["paths"]), side, corner,
                                                                    figures["path_source"]), ""]
            rows = []
            for index, block in enumerate(figures["paths"], 1):
                unit, start_unit, kind, recurrence = block["class"]
                rows.append([index, literal(block["start"]), literal(block["end_pin"]),
                             "%s to %s" % (block["launch_clock"] or "none", block["capture_clock"] or "none"),
                             ps(block["slack"]), "%d (%d)" % (block["cells"], block["buffers"]),
                             "not shown" if block["hidden"] else ps(block["launch"]), ps(block["capture"]),
                             unit if start_unit in (unit, "(port)") else "%s from %s" % (unit, start_unit), kind,
                             recurrence])
            lines += table(["Rank", "Startpoint", "Endpoint", "Clocks", "Slack", "Cells", "Launch", "Capture", "Unit",
                            "Kind", "Recurrence"], rows)

        # Units that limit the clock
        units = {}
        for side, figures in (("setup", setup), ("hold", hold)):
            for block in figures["paths"]:
                unit, _, kind, _ = block["class"]
                entry = units.setdefault(unit, {"setup": [], "hold": [], "kinds": set()})
                entry[side].append(block["slack"])
                entry["kinds"].add("%s %s" % (side, kind))
        rows = []
        for unit, entry in sorted(units.items(), key=lambda item: (min(item[1]["setup"] or [9e9]),
                                                                    min(item[1]["hold"] or [9e9]))):
            rows.append([literal(unit) if not unit.startswith("(") else unit, len(entry["setup"]),
                         ps(min(entry["setup"])) if entry["setup"] else "-", len(entry["hold"]),
                         ps(min(entry["hold"])) if entry["hold"] else "-", ", ".join(sorted(entry["kinds"]))])
        lines += ["What limits the clock in %s mode, by the unit that captures each of the paths above:" % mode, ""]
        lines += table(["Unit", "Setup paths", "Worst setup", "Hold paths", "Worst hold", "Kinds"], rows)
    lines += ["Kinds: memory paths start or end at a macro pin, port paths at a port, and scan chain paths end at "
              "a scan data pin. A loop starts and ends in registers of one module instance. Where the own timing "
              "session ran, the recurrence column says whether the endpoint feeds the startpoint back within a "
              "cycle (end to start), only the startpoint feeds itself (start only), or neither (none), and a path "
              "in one module instance that feeds nothing back is in block. In unit is a path between module "
              "instances of one unit.", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", required=True, help="out folder of a whole sign-off run")
    parser.add_argument("--out", required=True, help="reStructuredText excerpt written here")
    parser.add_argument("--work", default=str(ROOT / "build" / "worstpaths"), help="folder of the own sessions")
    parser.add_argument("--run", help="timing tool command, which takes the script last; needed only where the "
                                      "run's reports do not hold the worst paths")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--count", type=int, default=10, help="worst paths of each side")
    parser.add_argument("--margins", type=float, nargs="+", default=[25, 50], help="ps from the limit")
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps by which a slack may differ from the run's")
    parser.add_argument("--macro-pattern", default=r"fakeram", help="cell names of the memory macros")
    parser.add_argument("--scan-pins", nargs="+", default=["SI"], help="scan data pins of the registers")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one timing session")
    args = parser.parse_args()

    signoff_dir = pathlib.Path(args.signoff_dir).absolute()
    work = pathlib.Path(args.work).absolute()
    results = {}
    notes = []
    try:
        report_path = signoff_dir / "report.json"
        if not report_path.is_file():
            raise CheckError("missing report %s" % report_path)
        try:
            report = json.loads(report_path.read_text())
        except json.JSONDecodeError as error:
            raise CheckError("unparsed %s: %s" % (report_path, error))
        work.mkdir(parents=True, exist_ok=True)
        for mode in args.modes:
            for side, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
                figures = check_side(signoff_dir, mode, corner, side, report, args, work, notes)
                for block in figures["paths"]:
                    block["class"] = classify(block, args.scan_pins)
                results[(mode, side)] = figures
                worst = figures["paths"][0]
                print("Worst paths: %s %s at %s: worst %s ps %s to %s; %s endpoints within %s ps; paths from the %s"
                      % (mode, side, corner, ps(worst["slack"]), worst["start"], worst["end_pin"],
                         "/".join(str(count) for count in figures["counts"]),
                         "/".join("%g" % margin for margin in args.margins), figures["path_source"]))
        text = excerpt(signoff_dir, report, results, args)
    except CheckError as error:
        print("Worst paths FAIL %s" % error)
        return 1
    except Exception as error:
        print("Worst paths FAIL crash: %s: %s" % (type(error).__name__, error))
        raise
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    for note in notes:
        print("Worst paths: note %s" % note)
    print("Worst paths PASS %s" % out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
