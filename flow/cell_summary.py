#!/usr/bin/env python3
"""Cells of one or more placed designs side by side: by Vt, cell area, buffers and inverters by origin.

Reads the COMPONENTS of each DEF and the cell sizes of the LEF files, and leaves out fill, tap and
macro instances as the Vt check does. Buffers and inverters are counted by the name that the flow
gives the cells it adds (hold repair, timing repair, the clock tree, port buffers) and the rest as
logic. A DEF without COMPONENTS, a cell that no LEF knows or a line of COMPONENTS that does not read
makes the script fail.
"""
import argparse
import pathlib
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# Instance names of the cells that the flow adds, by origin; first match wins.
ORIGINS = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clk_|cts_|delaybuf)|clknet")),
    ("timing repair", re.compile(r"^(rebuffer|split|gate_cloning|clone|remap|sizeup|pin_swap)\w*\d+$")),
    ("design repair and ports", re.compile(r"^(input|output|wire|max_length|load_slew|place|fanout|tie\w*)\d+$")),
]


class SummaryError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not sizes:
        raise SummaryError("no cell sizes in the LEF files")
    return sizes


def components(def_path):
    text = pathlib.Path(def_path).read_text(errors="replace")
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise SummaryError("%s has no COMPONENTS" % def_path)
    found = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise SummaryError("%s: component %r does not read" % (def_path, statement[:80]))
        found.append((words[1].replace("\\", ""), words[2]))
    if len(found) != int(match.group(1)):
        raise SummaryError("%s: %d components read, %s declared" % (def_path, len(found), match.group(1)))
    return found


def summarize(def_path, sizes, macros):
    summary = {"cells": 0, "area": 0.0, "vt": {name: 0 for name in VT_SUFFIX.values()},
               "origin": {name: 0 for name, _ in ORIGINS}, "buffers": 0, "inverters": 0}
    summary["origin"]["logic and registers"] = 0
    for name, master in components(def_path):
        if PHYSICAL.match(master) or master in macros:
            continue
        if master not in sizes:
            raise SummaryError("%s: no LEF size for %s" % (def_path, master))
        vt = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not vt:
            raise SummaryError("%s: no Vt in the name of %s" % (def_path, master))
        summary["cells"] += 1
        summary["area"] += sizes[master]
        summary["vt"][VT_SUFFIX[vt.group(1)]] += 1
        if master.startswith(("BUF", "HB")):
            summary["buffers"] += 1
        elif master.startswith("INV"):
            summary["inverters"] += 1
        for origin, pattern in ORIGINS:
            if pattern.search(name.split(".")[-1]):
                summary["origin"][origin] += 1
                break
        else:
            summary["origin"]["logic and registers"] += 1
    if not summary["cells"]:
        raise SummaryError("%s: no standard cell" % def_path)
    return summary


def table(named):
    names = list(named)
    rows = [["Cells"] + ["{:,}".format(named[name]["cells"]) for name in names],
            ["Cell area (um2)"] + ["{:,.1f}".format(named[name]["area"]) for name in names]]
    for vt in VT_SUFFIX.values():
        rows.append([vt] + ["{:,} ({:.1f}%)".format(named[name]["vt"][vt], 100.0 * named[name]["vt"][vt] / named[name]["cells"])
                            for name in names])
    rows.append(["Buffers (BUF, HB)"] + ["{:,}".format(named[name]["buffers"]) for name in names])
    rows.append(["Inverters"] + ["{:,}".format(named[name]["inverters"]) for name in names])
    for origin in list(named[names[0]]["origin"]):
        rows.append(["Added by %s" % origin if origin != "logic and registers" else "Other cells (synthesized logic, registers, scan cells)"]
                    + ["{:,}".format(named[name]["origin"][origin]) for name in names])
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Figure"] + ["     - %s" % name for name in names]
    for row in rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + value for value in row[1:]]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="NAME=DEF for each design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--out")
    args = parser.parse_args(argv)
    try:
        sizes = lef_sizes(args.lef)
        named = {}
        for item in args.defs:
            if "=" not in item:
                raise SummaryError("--def takes NAME=DEF, not %r" % item)
            name, path = item.split("=", 1)
            if not pathlib.Path(path).is_file():
                raise SummaryError("no %s" % path)
            named[name] = summarize(path, sizes, set(args.macros))
        text = table(named)
    except SummaryError as error:
        print("Cell summary: FAIL: %s" % error, file=sys.stderr)
        return 1
    if args.out:
        pathlib.Path(args.out).write_text(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
