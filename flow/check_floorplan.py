#!/usr/bin/env python3
"""Holds the floorplan, the placed design and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import sys

SOUTH_PAIRS = ("S", "FS")
NORTH_PAIR = ("FN", "N")
WEST_PORTS = ("sr_*", "csr_*", "rst_n", "rst_csr_n", "clk_csr_en")
EAST_PORTS = ("cn_*",)
NORTH_PORTS = ("scan_*", "test_mode")
CLOCK_CORNER_UM = 5.0


def read_settings(paths):
    """Flow settings; a later file overrides an earlier one, as make reads them."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE") and not line[0].isspace():
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_def(path, masters, nets=True):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "rows": [], "components": {}, "pins": {}, "nets": {}}
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site_width, site_height = masters[match.group(1)]["size"]
        design["site"] = (site_width, site_height)
        x, y, count_x, count_y, step_x, step_y = (float(v) / units for v in match.groups()[1:])
        count_x, count_y = round(count_x * units), round(count_y * units)
        design["rows"].append((x, y, x + (count_x - 1) * step_x + site_width, y + (count_y - 1) * step_y + site_height))
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    design["component_count"] = int(section.group(1)) if section else 0
    for entry in section.group(2).split(";") if section else []:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\S+) (\S+) (\S+) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "location": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "orient": place.group(3) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";\n") if section else []:
        match = re.match(r"\s*-\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        if match and place:
            design["pins"][match.group(1)] = (float(place.group(1)) / units, float(place.group(2)) / units)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S) if nets else None
    for entry in section.group(1).split(";\n") if section else []:
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    return design


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def check_settings(settings, report):
    layers = {"M%d" % level: level for level in range(1, 10)}
    low = layers.get(settings.get("MIN_ROUTING_LAYER"), 0)
    high = layers.get(settings.get("MAX_ROUTING_LAYER"), 0)
    report.check(1 <= low <= high == 7, "signal layers %s to %s lie in M1 to M7 and end at M7"
                 % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    report.check(settings.get("RAIL_LAYER") == "M1", "rails on %s" % settings.get("RAIL_LAYER"))
    report.check(settings.get("STRAP_LAYERS", "").split() == ["M8", "M9"], "straps on %s" % settings.get("STRAP_LAYERS"))
    outline = [settings.get(key) for key in ("CORE_ROWS", "CORE_SITES", "CORE_MARGIN_X", "CORE_MARGIN_Y",
                                              "CORE_UTILIZATION_MAX")]
    report.check(all(value is not None and re.fullmatch(r"\d+(\.\d+)?", value) for value in outline),
                 "fixed outline settings: %s rows, %s sites, margins %s and %s um, utilization up to %s%%"
                 % tuple(outline))
    report.check(settings.get("SCAN_CHAINS") == "16", "scan chains setting %s" % settings.get("SCAN_CHAINS"))


def core_of(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def check_floorplan(design, masters, settings, report):
    x0, y0, x1, y1 = core_of(design)
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] == "CORE":
            cells += area
    utilization = 100 * (cells + macros) / ((x1 - x0) * (y1 - y0))
    try:
        limit = float(settings["CORE_UTILIZATION_MAX"])
        rows, sites = int(settings["CORE_ROWS"]), int(settings["CORE_SITES"])
        margin_x, margin_y = float(settings["CORE_MARGIN_X"]), float(settings["CORE_MARGIN_Y"])
    except (KeyError, ValueError) as error:
        report.check(False, "fixed outline settings unreadable: %s" % error)
        return
    report.check(utilization <= limit, "utilization at the floorplan %.2f%% of the fixed core, limit %.0f%% "
                 "(cells %.0f um2, macros %.0f um2)" % (utilization, limit, cells, macros))

    # Outline: the fixed rows and sites, with the margins on every side. Macros cut rows into
    # segments, so rows are counted by their height and sites across the core.
    site_width, row_height = design.get("site", (0.0, 0.0))
    row_count = len({round(r[1], 4) for r in design["rows"]})
    site_count = round((x1 - x0) / site_width) if site_width else 0
    expected_core = (margin_x, margin_y, margin_x + sites * site_width, margin_y + rows * row_height)
    expected_die = (0.0, 0.0, expected_core[2] + margin_x, expected_core[3] + margin_y)
    core_ok = row_count == rows and site_count == sites and \
        all(abs(a - b) < 1e-3 for a, b in zip((x0, y0, x1, y1), expected_core))
    report.check(core_ok, "core %.2f x %.2f um in %d rows of %d sites, fixed at %.2f x %.2f um in %d rows of %d sites"
                 % (x1 - x0, y1 - y0, row_count, site_count,
                    expected_core[2] - expected_core[0], expected_core[3] - expected_core[1], rows, sites))
    die = design["die"]
    die_ok = all(abs(a - b) < 1e-3 for a, b in zip(die, expected_die))
    report.check(die_ok, "die %.2f x %.2f um (%.0f um2), fixed at %.2f x %.2f um"
                 % (die[2] - die[0], die[3] - die[1], (die[2] - die[0]) * (die[3] - die[1]),
                    expected_die[2], expected_die[3]))


def check_macros(design, masters, settings, report):
    x0, y0, x1, y1 = core_of(design)
    halo = float(settings["MACRO_HALO"])
    blocks = {name: c for name, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    boxes = {name: box_of(c, masters) for name, c in blocks.items()}

    # South band: every score macro, then every traceback macro, from the west in facing pairs
    band = sorted((n for n in blocks if boxes[n][1] < y0 + 1), key=lambda n: boxes[n][0])
    score = sorted((n for n in blocks if blocks[n]["master"] == "fakeram7_256x256"), key=index_of)
    trace = sorted((n for n in blocks if blocks[n]["master"] == "fakeram_256x128"), key=index_of)
    report.check(len(band) % 2 == 0 and band == score + trace,
                 "south band holds SM0 to SM%d then TB0 to TB%d from the west" % (len(score) - 1, len(trace) - 1))
    if band:
        east = x1 - max(boxes[n][2] for n in band)
        report.check(east > 0, "east column beside the band %.2f um wide" % east)
    for left, right in zip(band[0::2], band[1::2]):
        orients = (blocks[left]["orient"], blocks[right]["orient"])
        report.check(orients == SOUTH_PAIRS, "pair %s, %s turned R180, MX (found %s)" % (left, right, ", ".join(orients)))
    if band:
        start = boxes[band[0]][0] - x0
        report.check(abs(start - float(settings["MACRO_BAND_WEST"])) <= 1, "band starts %.2f um from the west" % start)

    # North tables near the middle, or centred TABLE_CENTER_X from the core's west edge where the
    # settings place them
    tables = sorted((n for n in blocks if blocks[n]["master"] == "fakeram_256x64"), key=lambda n: boxes[n][0])
    orients = tuple(blocks[n]["orient"] for n in tables)
    names_ok = len(tables) == 2 and "node" in tables[0] and "edge" in tables[1]
    report.check(names_ok and orients == NORTH_PAIR, "node and edge tables turned MY, R0 (found %s)" % ", ".join(orients))
    if tables:
        middle = (boxes[tables[0]][0] + boxes[tables[-1]][2]) / 2
        top = max(boxes[n][3] for n in tables)
        if "TABLE_CENTER_X" in settings:
            target, tolerance, where = x0 + float(settings["TABLE_CENTER_X"]), 1.0, "TABLE_CENTER_X"
        else:
            target, tolerance, where = (x0 + x1) / 2, 0.1 * (x1 - x0), "the middle"
        report.check(abs(middle - target) <= tolerance and top >= y1 - 1,
                     "tables at the north edge, centred %.1f um from %s" % (middle - target, where))

    # Keep-outs
    for name, component in blocks.items():
        report.check(component["halo"] is not None and min(component["halo"]) >= halo - 1e-6,
                     "%s keeps out %s um" % (name, component["halo"]))
    intruders = []
    for name, component in design["components"].items():
        if not masters[component["master"]]["class"].startswith("CORE") or component["location"] is None:
            continue
        cx0, cy0, cx1, cy1 = box_of(component, masters)
        for block, (bx0, by0, bx1, by1) in boxes.items():
            if cx0 < bx1 + halo and bx0 - halo < cx1 and cy0 < by1 + halo and by0 - halo < cy1:
                intruders.append("%s in %s" % (name, block))
    report.check(not intruders, "no cell inside a macro keep-out%s" % (": " + ", ".join(intruders[:5]) if intruders else ""))
    return band


def index_of(name):
    found = re.search(r"\[(\d+)\]", name.replace("\\", ""))
    return int(found.group(1)) if found else 0


def check_pins(design, band, masters, report):
    dx0, dy0, dx1, dy1 = design["die"]
    band_top = max((box_of(design["components"][n], masters)[3] for n in band), default=dy0)
    wrong = []
    for name, (x, y) in design["pins"].items():
        if name == "clk":
            continue
        if matches(name, WEST_PORTS):
            good = abs(x - dx0) < 0.5 and y > band_top
        elif matches(name, EAST_PORTS):
            good = abs(x - dx1) < 0.5
        elif matches(name, NORTH_PORTS):
            good = abs(y - dy1) < 0.5
        else:
            continue
        if not good:
            wrong.append(name)
    report.check(not wrong, "stream and AXI4-Lite pins west above the band, consensus east, test north%s"
                 % (": wrong " + ", ".join(wrong[:6]) if wrong else ""))
    clock = design["pins"].get("clk")
    report.check(clock is not None and (clock[0] - dx0) + (clock[1] - dy0) <= CLOCK_CORNER_UM,
                 "clock pin at the southwest corner %s" % (clock,))


def check_bus_order(design, report):
    """Each bus of two bits or more on one edge, its bits in index order along it."""
    dx0, dy0, dx1, dy1 = design["die"]
    buses = {}
    for name, (x, y) in design["pins"].items():
        match = re.match(r"^(.+)\[(\d+)\]$", name.replace("\\", ""))
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), x, y))
    broken = []
    for base, bits in sorted(buses.items()):
        if len(bits) < 2:
            continue
        bits.sort()
        vertical = all(abs(x - dx0) < 0.5 for _, x, _ in bits) or all(abs(x - dx1) < 0.5 for _, x, _ in bits)
        horizontal = all(abs(y - dy0) < 0.5 for _, _, y in bits) or all(abs(y - dy1) < 0.5 for _, _, y in bits)
        if not (vertical or horizontal):
            broken.append("%s spans two edges" % base)
            continue
        offsets = [y if vertical else x for _, x, y in bits]
        steps = [b - a for a, b in zip(offsets, offsets[1:])]
        if not (all(step > 0 for step in steps) or all(step < 0 for step in steps)):
            broken.append(base)
    report.check(not broken and buses, "%d buses, each in index order along its edge%s"
                 % (len(buses), (": not " + ", ".join(broken[:6])) if broken else ""))


def scan_loads(net, loads, net_of, components):
    """Loads of a net that a chain may step to, through the buffers and inverters that repair added,
    its clock inverters (CKINVDC) among them."""
    found = []
    nets = [net]
    visited = set()
    while nets:
        current = nets.pop()
        if current in visited or current is None:
            continue
        visited.add(current)
        for inst, pin in loads.get(current, []):
            if inst == "PIN":
                continue
            master = components[inst]["master"]
            if master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                nets.append(net_of.get((inst, "Y")))
            elif pin in ("SI", "D", "B"):
                found.append((inst, pin))
    return found


def check_chains(design, settings, report):
    components = design["components"]
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    lengths = []
    seen = set()
    problems = []
    for chain in range(int(settings["SCAN_CHAINS"])):
        port = "scan_in[%d]" % chain
        net = net_of.get(("PIN", port)) or net_of.get(("PIN", port.replace("[", "\\[").replace("]", "\\]")))
        length = 0
        ended = False
        for _ in range(len(scan_flops) + 8):
            step = None
            for inst, pin in scan_loads(net, loads, net_of, components):
                master = components[inst]["master"]
                if pin == "SI" and master.startswith("SDFH"):
                    step = (inst, "QN", True)
                elif pin == "D" and master.startswith("DLL"):
                    step = (inst, "Q", False)
                elif pin == "B" and master.startswith("AND2"):
                    out = net_of.get((inst, "Y"))
                    ports = [p for i, p in loads.get(out, []) if i == "PIN"]
                    ended = ended or any(p.replace("\\", "") == "scan_out[%d]" % chain for p in ports)
            if ended or step is None:
                break
            inst, pin, counted = step
            if inst in seen:
                problems.append("chain %d loops at %s" % (chain, inst))
                break
            if counted:
                seen.add(inst)
                length += 1
                if matches(inst, [settings.get("SCAN_EXCLUDE", "")]):
                    problems.append("chain %d holds synchronizer %s" % (chain, inst))
            net = net_of.get((inst, pin))
        if not ended:
            problems.append("chain %d does not reach scan_out[%d]" % (chain, chain))
        lengths.append(length)
    missing = len(scan_flops - seen)
    report.check(not problems and missing == 0,
                 "%d chains stitched from scan_in to scan_out over all %d scan flops%s"
                 % (len(lengths), len(scan_flops), "; " + "; ".join(problems[:4]) if problems else
                    ("; %d flops in no chain" % missing if missing else "")))
    report.check(bool(lengths) and max(lengths) - min(lengths) <= 1, "chain lengths %d to %d"
                 % (min(lengths, default=0), max(lengths, default=0)))


def final_utilization(path, masters):
    """Utilization of the final layout, (standard cells + macros) / core area, with taps and fill apart."""
    design = read_def(path, masters, nets=False)
    if not design["rows"] or not design["components"]:
        raise ValueError("%s has no rows or no components" % path)
    if len(design["components"]) != design["component_count"]:
        raise ValueError("%s lists %d components and %d were read" % (path, design["component_count"],
                                                                       len(design["components"])))
    x0, y0, x1, y1 = core_of(design)
    areas = {"cells": 0.0, "macros": 0.0, "taps": 0.0, "fill": 0.0}
    for name, component in design["components"].items():
        if component["master"] not in masters:
            raise ValueError("%s: no LEF for %s of %s" % (path, component["master"], name))
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            areas["macros"] += area
        elif master["class"] == "CORE WELLTAP":
            areas["taps"] += area
        elif master["class"] == "CORE SPACER":
            areas["fill"] += area
        elif master["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            areas["cells"] += area
        else:
            raise ValueError("%s: class %s of %s is not counted" % (path, master["class"], component["master"]))
    core = (x1 - x0) * (y1 - y0)
    print("final utilization %.2f%% of %s: cells %.0f um2 + macros %.0f um2 over a core of %.0f um2"
          % (100 * (areas["cells"] + areas["macros"]) / core, path, areas["cells"], areas["macros"], core))
    print("  %.2f%% with the well taps (%.0f um2); fill and decap (%.0f um2) left out"
          % (100 * (areas["cells"] + areas["macros"] + areas["taps"]) / core, areas["taps"], areas["fill"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", help="flow settings, later files over earlier ones")
    parser.add_argument("--floorplan", help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", help="placed DEF")
    parser.add_argument("--final", help="final DEF, whose utilization is printed alone")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()

    masters = read_lefs(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))))
    if args.final:
        try:
            final_utilization(args.final, masters)
        except (OSError, ValueError, KeyError, AttributeError) as error:
            print("FAIL final utilization: %s" % error)
            return 1
        return 0
    if not (args.settings and args.floorplan and args.placed):
        parser.error("--settings, --floorplan and --placed are needed without --final")
    settings = read_settings(args.settings)
    report = Report()
    check_settings(settings, report)
    check_floorplan(read_def(args.floorplan, masters), masters, settings, report)
    placed = read_def(args.placed, masters)
    band = check_macros(placed, masters, settings, report)
    check_pins(placed, band, masters, report)
    if settings.get("PIN_ORDER") == "index":
        check_bus_order(placed, report)
    check_chains(placed, settings, report)
    print("%d failed" % report.failures if report.failures else "all passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
