#!/usr/bin/env python3
"""Cells of a sign-off run that drive more than their load and slack need: a smaller variant of the same
function and Vt exists in the kit, the worst setup slack through the cell's output is large and its load is
small. Gives their count, the area and leakage that the smallest variant would save, and their power."""

import argparse
import collections
import fnmatch
import json
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import census  # noqa: E402
import hold_census  # noqa: E402
import worst_paths  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[1]

DRIVES = """\
# Worst setup slack, load and fanout at the output of each standard cell
set cells 0
set scene [sta::cmd_scene]
foreach cell [get_cells *] {{
  set library_cell [$cell liberty_cell]
  if {{$library_cell eq "" || $library_cell eq "NULL"}} continue
  incr cells
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {{
    set net [get_nets -quiet -of_objects $pin]
    if {{$net eq "" || $net eq "NULL"}} continue
    set fanout [expr {{[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \\
      + [llength [get_ports -quiet -of_objects $net]]}}]
    set pin_load [sta::capacitance_sta_ui [$net pin_capacitance $scene max]]
    set wire_load [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
    puts $out [join [list cell [get_full_name $cell] [get_property $cell ref_name] [get_property $pin lib_pin_name] \\
      [get_property $pin slack_max] $pin_load $wire_load $fanout] \\t]
  }}
}}
puts $out [join [list end $cells] \\t]
close $out
puts "Session: done"
"""

MASTER = re.compile(r"^(?P<base>\w+?)x(?P<drive>p?\d+)(?P<suffix>f?)_ASAP7_75t_(?P<vt>R|L|SL)$")


class DriveError(Exception):
    pass


def parse_results(path):
    """{(cell, pin): (master, slack_ns, load_ff, fanout)} and the cell count of a session's results file."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise DriveError("missing results %s" % path)
    outputs = {}
    count = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "cell" and len(fields) == 8:
                slack = math.inf if fields[4] in ("INF", "inf", "") else float(fields[4])
                outputs[(fields[1], fields[3])] = (fields[2], slack, float(fields[5]) + float(fields[6]),
                                                   int(fields[7]))
                continue
            if fields[0] == "end" and len(fields) == 2:
                count = int(fields[1])
                continue
        except ValueError:
            pass
        raise DriveError("unparsed line %s:%d: %s" % (path, number, line[:160]))
    if count is None:
        raise DriveError("%s ends early: no end line" % path)
    return outputs, count


def drive_of(text):
    return float("0." + text[1:]) if text.startswith("p") else float(text)


def smallest_variants(masters, dont_use):
    """{master: the weakest master of the same function and Vt that may be used, where it is also smaller}."""
    families = collections.defaultdict(list)
    for name, lef in masters.items():
        match = MASTER.match(name)
        if not match or lef["area"] is None:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in dont_use):
            continue
        families[(match.group("base"), match.group("vt"))].append((drive_of(match.group("drive")), lef["area"], name))
    smallest = {}
    for members in families.values():
        members.sort()
        weakest, weakest_area, weakest_name = members[0]
        for drive, area, name in members:
            smallest[name] = weakest_name if drive > weakest and area > weakest_area else name
    return smallest


def take_census(outputs, causes, masters, liberty, smallest, power, slack_ps, load_ff, excluded):
    """Oversized cells: a smaller variant exists, every output has at least slack_ps of setup slack and at most
    load_ff of load. Returns the rows by cause and the cells found."""
    by_cell = collections.defaultdict(list)
    for (cell, pin), figures in outputs.items():
        by_cell[cell].append(figures)
    found = {}
    for cell, figures in by_cell.items():
        master = figures[0][0]
        cause = causes.get(cell)
        if cause is None or cause in excluded:
            continue
        target = smallest.get(master)
        if target is None or target == master:
            continue
        if all(slack * 1000 >= slack_ps and load <= load_ff for _, slack, load, _ in figures):
            found[cell] = {"master": master, "target": target, "cause": cause,
                           "area": masters[master]["area"] - masters[target]["area"],
                           "leakage_nw": liberty[master]["leakage_nw"] - liberty[target]["leakage_nw"]
                           if master in liberty and target in liberty else None,
                           "power_mw": power.get(cell) if power is not None else None}
    return found


def write_tables(found, candidates, sources, args):
    lines = [".. Generated by flow/drive_census.py from %s" % ", ".join(sources), ""]
    rows = []
    by_cause = collections.defaultdict(list)
    for cell, entry in found.items():
        by_cause[entry["cause"]].append(entry)
    for cause, entries in sorted(by_cause.items(), key=lambda item: -len(item[1])):
        rows.append(row_of(cause, entries, candidates.get(cause, 0)))
    rows.append(row_of("all", list(found.values()), sum(candidates.values())))
    lines += ["Cells with a smaller variant, at least %g ps of setup slack at %s and at most %g fF of load"
              % (args.slack_ps, args.corner, args.load_ff), "",
              *hold_census.table(["Cause", "Cells with a smaller variant", "Oversized", "Area saved (um2)",
                                  "TT leakage saved (nW)", "Their power (mW)"], rows)]
    swaps = collections.Counter((entry["master"], entry["target"]) for entry in found.values())
    rows = [["%s to %s" % pair, "{:,}".format(count)] for pair, count in swaps.most_common(args.top)]
    lines += ["Most frequent swaps", "", *hold_census.table(["Swap", "Cells"], rows)]
    return "\n".join(lines)


def row_of(label, entries, candidates):
    leakage = [entry["leakage_nw"] for entry in entries if entry["leakage_nw"] is not None]
    power = [entry["power_mw"] for entry in entries if entry["power_mw"] is not None]
    return [label, "{:,}".format(candidates), "{:,}".format(len(entries)), "%.1f" % sum(entry["area"] for entry in entries),
            "%.1f" % sum(leakage) if leakage else "-", "%.3f" % sum(power) if power else "-"]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-dir", required=True, help="out folder of a whole sign-off run")
    parser.add_argument("--run", help="timing tool command, which takes the script last")
    parser.add_argument("--results", help="results file of an earlier session, in its place")
    parser.add_argument("--work", default=str(ROOT / "build" / "drivecensus"), help="folder of the session")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--cells", required=True, help="the census's TSV of every placed cell with its cause")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty at TT, every Vt used")
    parser.add_argument("--power", help="the sign-off's power/instances.tsv")
    parser.add_argument("--dont-use", nargs="*", default=["*x1p*_ASAP7*", "*xp*_ASAP7*", "DFFHQx4*", "DFFLQx4*", "ICG*"],
                        help="masters that the layout's repair may not use")
    parser.add_argument("--exclude", nargs="*", default=["clock tree", "clock gates", "spares, used", "spares, unused"],
                        help="census causes left out")
    parser.add_argument("--slack-ps", type=float, default=100.0)
    parser.add_argument("--load-ff", type=float, default=2.0)
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    args = parser.parse_args(argv)

    signoff_dir = pathlib.Path(args.signoff_dir).absolute()
    try:
        report_path = signoff_dir / "report.json"
        if not report_path.is_file():
            raise DriveError("missing report %s" % report_path)
        try:
            report = json.loads(report_path.read_text())
        except json.JSONDecodeError as error:
            raise DriveError("unparsed %s: %s" % (report_path, error))
        path = pathlib.Path(args.results) if args.results else hold_census.run_timer(
            signoff_dir, args.mode, args.corner, report, args.run, pathlib.Path(args.work).absolute(), DRIVES,
            "drive_census.py", "setup slack and load at the output of each cell", args.timeout)
        outputs, count = parse_results(path)
        causes = {}
        for number, line in enumerate(census.read_text(args.cells).splitlines()[1:], 2):
            fields = line.split("\t")
            if len(fields) < 3:
                raise DriveError("unparsed line %s:%d: %s" % (args.cells, number, line[:120]))
            causes[fields[0]] = fields[2]
        timed = {cell for cell, _ in outputs}
        # Unused spares drive no net, so the cells left out are not looked for.
        wanted = [cell for cell, cause in causes.items() if cause not in args.exclude]
        missing = [cell for cell in wanted if cell not in timed]
        if len(missing) > len(wanted) // 100:
            raise DriveError("%d of the census's %d cells have no timed output, such as %s"
                             % (len(missing), len(wanted), missing[0]))
        masters = census.read_lef(args.lef)
        liberty = census.read_liberty(args.liberty)
        smallest = smallest_variants(masters, args.dont_use)
        power = None
        if args.power:
            power = {name: values[1] * 1e3 for name, values in census.read_power(args.power).items()}
        candidates = collections.Counter()
        by_cell = {}
        for (cell, _), figures in outputs.items():
            by_cell[cell] = figures[0]
        for cell, master in by_cell.items():
            cause = causes.get(cell)
            if cause is None or cause in args.exclude:
                continue
            if smallest.get(master, master) != master:
                candidates[cause] += 1
        found = take_census(outputs, causes, masters, liberty, smallest, power, args.slack_ps, args.load_ff,
                            set(args.exclude))
        text = write_tables(found, candidates, [str(signoff_dir), str(path)], args)
    except (DriveError, hold_census.SessionError, census.CensusError) as error:
        print("Drive census FAIL %s" % error)
        return 1
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text + "\n")
    print("Drive census PASS %d of %d cells oversized; %s" % (len(found), count, out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
