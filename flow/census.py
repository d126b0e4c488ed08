#!/usr/bin/env python3
"""Placed standard cells of a final database by cause, with their area, power on the workload and TT leakage."""

import argparse
import collections
import gzip
import json
import pathlib
import re
import sys


class CensusError(Exception):
    pass


# Names that the layout flow gives the cells it adds
HOLD = r"^(hold\d+|eco_\w+?_hold_\d+)$"
TIMING_REPAIR = r"^(rebuffer|split|sizeup|clone|gate_cloning|pin_swap|remap)\d+$"
DESIGN_REPAIR = r"^(input|output|wire|max_length|load_slew|fanout)\d+$"
SPARE = r"^spare_"

CAUSES = [
    "registers",
    "inverters behind a register, its only load but for the scan path",
    "inverters behind a register, beside other loads",
    "other inverters",
    "hold buffers",
    "timing repair, buffers and inverters",
    "timing repair, restructured logic",
    "port buffers and slew repair",
    "clock tree",
    "clock gates",
    "scan lockup latches",
    "spares, used",
    "spares, unused",
    "logic",
]


# Kit views

def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CensusError("missing %s" % path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    return path.read_text(errors="replace")


def read_lef(paths):
    """{master: {"area": um2, "class": words, "pins": {pin: direction}}} from LEF MACRO statements."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = masters.setdefault(words[1], {"area": None, "class": "", "pins": {}})
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and len(words) >= 2:
                macro["pins"][pin] = words[1].lower()
            elif words[0] == "END" and len(words) >= 2 and pin is not None and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                macro = None
    if not masters:
        raise CensusError("no MACRO in the LEF files")
    return masters


CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
PIN_GROUP = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
LEAKAGE_GROUP = re.compile(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
UNIT = re.compile(r"leakage_power_unit\s*:\s*\"?1?(\w+)\"?\s*;")
UNITS_NW = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}


def read_liberty(paths):
    """{cell: {"kind", "function", "leakage_nw", "pins"}} from Liberty files. Kind is ff, latch, icg or logic;
    function is "buffer" or "inverter" for a one-input cell that passes or inverts its input. The leakage is
    the state-independent value, the sum of the cell's leakage_power groups that have no when."""
    cells = {}
    for path in paths:
        text = read_text(path)
        unit = UNIT.search(text)
        if not unit or unit.group(1) not in UNITS_NW:
            raise CensusError("%s has no leakage_power_unit that reads" % path)
        scale = UNITS_NW[unit.group(1)]
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        if not starts:
            raise CensusError("%s holds no cell" % path)
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            kind = "logic"
            if re.search(r"^\s*ff\s*\(", body, re.M):
                kind = "ff"
            elif re.search(r"^\s*latch\s*\(", body, re.M):
                kind = "latch"
            elif re.search(r"clock_gating_integrated_cell\s*:", body):
                kind = "icg"
            leakage = 0.0
            for group in LEAKAGE_GROUP.findall(body):
                if "when" in group:
                    continue
                value = re.search(r"value\s*:\s*\"?(-?[\d.eE+-]+)\"?\s*;", group)
                if not value:
                    raise CensusError("%s: cell %s has a leakage_power group without a value" % (path, name))
                leakage += float(value.group(1)) * scale
            pins = {}
            clocks = []
            functions = {}
            pin_starts = list(PIN_GROUP.finditer(body))
            for pin_index, match in enumerate(pin_starts):
                end = pin_starts[pin_index + 1].start() if pin_index + 1 < len(pin_starts) else len(body)
                group = body[match.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?\s*;", group)
                if not direction:
                    raise CensusError("%s: pin %s of %s has no direction" % (path, match.group(1), name))
                pins[match.group(1)] = direction.group(1)
                if re.search(r"^\s*clock\s*:\s*true\s*;", group, re.M):
                    clocks.append(match.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", group)
                if function and direction.group(1) == "output":
                    functions[match.group(1)] = function.group(1).replace(" ", "")
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            function = None
            if kind == "logic" and len(inputs) == 1 and len(functions) == 1:
                value = next(iter(functions.values()))
                while value.startswith("(") and value.endswith(")"):
                    value = value[1:-1]
                if value == inputs[0]:
                    function = "buffer"
                elif value in ("!" + inputs[0], inputs[0] + "'"):
                    function = "inverter"
            if kind in ("ff", "latch", "icg") and not clocks:
                raise CensusError("%s: %s has no clock pin" % (path, name))
            cells[name] = {"kind": kind, "function": function, "leakage_nw": leakage, "pins": pins, "clocks": clocks}
    return cells


# Design views

def read_def_components(path):
    """[(instance, master)] of a DEF's COMPONENTS, names without their escapes."""
    text = read_text(path)
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise CensusError("%s has no COMPONENTS" % path)
    found = []
    for statement in match.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise CensusError("%s: component %r does not read" % (path, statement[:80]))
        found.append((words[1].replace("\\", ""), words[2]))
    if len(found) != int(match.group(1)):
        raise CensusError("%s: %d components read, %s declared" % (path, len(found), match.group(1)))
    return found


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(%s)\s*(%s)\s*\((.*?)\)\s*;" % (IDENTIFIER, IDENTIFIER), re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(%s)\s*;" % IDENTIFIER, re.M)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Ports and instances of a flat Verilog netlist: ({net: direction}, {instance: (master, {pin: net})})."""
    text = read_text(path)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise CensusError("%s holds %d modules; a flat netlist of one module is read" % (path, len(modules)))
    if re.search(r"^\s*assign\s", text, re.M):
        raise CensusError("%s has assign statements, which this census does not follow" % path)
    body = text[text.index(";", text.index("module")) + 1:]
    ports = {}
    for kind, high, low, name in DECLARATION.findall(body):
        if kind == "wire":
            continue
        name = plain(name)
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = kind
        else:
            ports[name] = kind
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        master = plain(master)
        if master in KEYWORDS:
            continue
        name = plain(name)
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            net = net.strip()
            if not net:
                continue
            if "'" in net or (net.startswith("{") and not net.endswith("}")):
                raise CensusError("%s: %s.%s connects to %r, which this census does not follow" % (path, name, pin, net))
            if net.startswith("{"):
                # A bus pin takes a concatenation, most significant bit first.
                bits = [plain(item) for item in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                continue
            pins[pin] = plain(net)
        if name in instances:
            raise CensusError("%s: instance %s appears twice" % (path, name))
        instances[name] = (master, pins)
    if not instances:
        raise CensusError("%s holds no instance" % path)
    return ports, instances


# Census

def is_physical(lef):
    return lef["class"].startswith("CORE SPACER") or lef["class"].startswith("CORE WELLTAP") \
        or lef["class"].startswith("CORE ANTENNA")


def unit_of(name):
    """The first level of a hierarchical name, or the top level."""
    parts = re.split(r"\.(?![^\[]*\])", name)
    return parts[0] if len(parts) > 1 else "(top level)"


def take_census(netlist, lef, liberty, components=None, clock_ports=("clk",), spare=SPARE, hold=HOLD,
                timing_repair=TIMING_REPAIR, design_repair=DESIGN_REPAIR):
    """Cause of each placed standard cell, with the register figures.

    components, where given, are the DEF's (instance, master); they must name the netlist's instances
    with the same masters."""
    ports, instances = netlist
    if components is not None:
        listed = dict(components)
        if len(listed) != len(components):
            raise CensusError("the DEF names an instance twice")
        for name, master in listed.items():
            if master not in lef:
                raise CensusError("no LEF macro %s (instance %s)" % (master, name))
            if is_physical(lef[master]):
                continue
            if name not in instances:
                raise CensusError("%s (%s) is in the DEF and not in the netlist" % (name, master))
            if instances[name][0] != master:
                raise CensusError("%s is %s in the DEF and %s in the netlist" % (name, master, instances[name][0]))
        for name, (master, _) in instances.items():
            if master in lef and is_physical(lef[master]):
                continue
            if name not in listed:
                raise CensusError("%s (%s) is in the netlist and not in the DEF" % (name, master))

    cells = {}
    macros = {}
    for name, (master, pins) in instances.items():
        if master not in lef:
            raise CensusError("no LEF macro %s (instance %s)" % (master, name))
        if is_physical(lef[master]):
            continue
        if lef[master]["class"].startswith("BLOCK"):
            macros[name] = master
            continue
        if master not in liberty:
            raise CensusError("no Liberty cell %s (instance %s)" % (master, name))
        if lef[master]["area"] is None:
            raise CensusError("no LEF size of %s" % master)
        cells[name] = master

    # Drivers and loads of each net
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for net, direction in ports.items():
        (drivers if direction == "input" else loads)[net].append(("(port)", net))
    for name, (master, pins) in instances.items():
        if name not in cells and name not in macros:
            continue
        directions = liberty[master]["pins"] if master in liberty else lef[master]["pins"]
        for pin, net in pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise CensusError("%s has no pin %s (instance %s)" % (master, pin, name))
            if direction == "output":
                drivers[net].append((name, pin))
            elif direction == "input":
                loads[net].append((name, pin))
            else:
                raise CensusError("pin %s of %s is %s, which this census does not follow" % (pin, master, direction))
    for net, found in drivers.items():
        if len(found) > 1:
            raise CensusError("net %s has %d drivers" % (net, len(found)))

    def kind(name):
        return liberty[cells[name]]["kind"] if name in cells else "macro"

    def function(name):
        return liberty[cells[name]]["function"] if name in cells else None

    def outputs(name):
        master, pins = instances[name]
        return [net for pin, net in pins.items() if liberty[master]["pins"].get(pin) == "output"]

    # Spares in use: one that drives a cell other than an unused spare, or a port
    spares = {name for name in cells if re.search(spare, name)}
    used = set()
    changed = True
    while changed:
        changed = False
        for name in spares - used:
            for net in outputs(name):
                if any(load == "(port)" or load not in spares or load in used for load, _ in loads[net]):
                    used.add(name)
                    changed = True
                    break

    # Clock network: buffers, inverters and clock gates reached from the clock ports
    tree = set()
    gates = set()
    front = [net for net in clock_ports]
    for net in front:
        if net not in ports or ports[net] != "input":
            raise CensusError("clock port %s is not an input of the netlist" % net)
    gated = {net: False for net in front}
    while front:
        net = front.pop()
        for load, pin in loads[net]:
            if load == "(port)" or load not in cells or load in spares:
                continue
            if function(load) in ("buffer", "inverter"):
                tree.add(load)
                behind_gate = gated[net]
            elif kind(load) == "icg" and pin in liberty[cells[load]]["clocks"]:
                gates.add(load)
                behind_gate = True
            else:
                continue
            for out in outputs(load):
                if out not in gated:
                    gated[out] = behind_gate
                    front.append(out)

    # Registers and what their outputs drive. A load on the scan path is a scan input, or a buffer that
    # leads to scan inputs alone; the scan links of the chains hang on the registers' output nets.
    scan_nets = {}

    def scan_path(net):
        if net not in scan_nets:
            scan_nets[net] = False
            sinks = loads[net]
            scan_nets[net] = bool(sinks) and all(
                load in cells and ((kind(load) == "ff" and pin == "SI")
                                   or (function(load) == "buffer" and all(scan_path(out) for out in outputs(load))))
                for load, pin in sinks)
        return scan_nets[net]

    def on_scan_path(load, pin):
        if load not in cells:
            return False
        if kind(load) == "ff" and pin == "SI":
            return True
        return function(load) == "buffer" and all(scan_path(out) for out in outputs(load))

    registers = {name for name in cells if kind(name) == "ff" and name not in spares}
    behind = {}
    sole_loads = {"inverter": 0, "inverter but for the scan path": 0, "any inverter": 0}
    clocking = {"gated": set(), "free": set()}
    for name in registers:
        master, pins = instances[name]
        for pin in liberty[master]["clocks"]:
            net = pins.get(pin)
            clocking["gated" if gated.get(net) else "free"].add(name)
        for net in outputs(name):
            sinks = loads[net]
            functional = [(load, pin) for load, pin in sinks if not on_scan_path(load, pin)]
            inverters = [load for load, _ in sinks if load in cells and function(load) == "inverter"]
            for load in inverters:
                behind[load] = len(functional) == 1
            if inverters:
                sole_loads["any inverter"] += 1
            if len(sinks) == 1 and inverters:
                sole_loads["inverter"] += 1
            if len(functional) == 1 and functional[0][0] in inverters:
                sole_loads["inverter but for the scan path"] += 1

    # Registers that hold their value through a gate at D, which reads the register's own output directly or
    # through one inverter: an enable made in logic
    driver_of = {net: found[0][0] for net, found in drivers.items()}
    feedback = set()
    for name in registers:
        master, pins = instances[name]
        own = set(outputs(name))
        own |= {out for net in list(own) for load, _ in loads[net]
                if load in cells and function(load) == "inverter" for out in outputs(load)}
        data = pins.get("D")
        gate = driver_of.get(data)
        if gate in cells and gate not in registers:
            if any(net in own for pin, net in instances[gate][1].items()
                   if liberty[cells[gate]]["pins"].get(pin) == "input"):
                feedback.add(name)

    causes = {}
    for name, master in cells.items():
        leaf = re.split(r"\.(?![^\[]*\])", name)[-1]
        if name in spares:
            cause = "spares, used" if name in used else "spares, unused"
        elif kind(name) == "latch":
            cause = "scan lockup latches"
        elif name in gates or kind(name) == "icg":
            cause = "clock gates"
        elif name in tree:
            cause = "clock tree"
        elif re.search(hold, leaf):
            cause = "hold buffers"
        elif re.search(timing_repair, leaf):
            cause = "timing repair, buffers and inverters" if function(name) else "timing repair, restructured logic"
        elif re.search(design_repair, leaf):
            cause = "port buffers and slew repair"
        elif kind(name) == "ff":
            cause = "registers"
        elif name in behind:
            cause = "inverters behind a register, its only load but for the scan path" if behind[name] else \
                "inverters behind a register, beside other loads"
        elif function(name) == "inverter":
            cause = "other inverters"
        else:
            cause = "logic"
        causes[name] = cause

    # What the inverters behind the registers feed
    feeds = collections.Counter()
    for name, sole in behind.items():
        if not causes.get(name, "").startswith("inverters behind"):
            continue
        kinds = {"registers" if load in cells and kind(load) == "ff" else "other cells"
                 for out in outputs(name) for load, _ in loads[out]}
        feeds[(sole, " and ".join(sorted(kinds)) or "nothing")] += 1
    return {"cells": cells, "macros": macros, "causes": causes, "registers": registers, "sole_loads": sole_loads,
            "clock_network": tree | gates, "clocking": clocking, "feeds": feeds, "feedback": feedback}


def read_power(path):
    """{instance: (total_w, leakage_w)} of the sign-off's power/instances.tsv."""
    lines = read_text(path).splitlines()
    header = lines[0].split("\t") if lines else []
    needed = ("instance", "cell", "leakage_w", "total_w")
    if any(column not in header for column in needed):
        raise CensusError("%s: header %r lacks one of %s" % (path, header, ", ".join(needed)))
    columns = {column: header.index(column) for column in needed}
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            found[fields[columns["instance"]]] = (fields[columns["cell"]], float(fields[columns["total_w"]]),
                                                  float(fields[columns["leakage_w"]]))
        except (IndexError, ValueError):
            raise CensusError("unparsed line %s:%d: %s" % (path, number, line[:120]))
    return found


def summarize(result, lef, liberty, power=None, macro_mw=None):
    cells = result["cells"]
    causes = result["causes"]
    rows = {cause: {"cells": 0, "area": 0.0, "leakage_nw": 0.0, "power_mw": 0.0} for cause in CAUSES}
    units = {}
    parts = {"clock network": 0.0, "registers": 0.0, "combinational logic": 0.0}
    if power is not None:
        for name, master in list(cells.items()) + list(result["macros"].items()):
            if name not in power:
                raise CensusError("the power table has no row of %s" % name)
            if power[name][0] != master:
                raise CensusError("the power table gives %s as %s, the netlist as %s" % (name, power[name][0], master))
    for name, master in cells.items():
        row = rows[causes[name]]
        row["cells"] += 1
        row["area"] += lef[master]["area"]
        row["leakage_nw"] += liberty[master]["leakage_nw"]
        unit = units.setdefault(unit_of(name), {"cells": 0, "area": 0.0, "power_mw": 0.0, "macro_mw": 0.0})
        unit["cells"] += 1
        unit["area"] += lef[master]["area"]
        if power is not None:
            watts = power[name][1] * 1e3
            row["power_mw"] += watts
            unit["power_mw"] += watts
            if name in result["clock_network"]:
                parts["clock network"] += watts
            elif liberty[master]["kind"] in ("ff", "latch"):
                parts["registers"] += watts
            else:
                parts["combinational logic"] += watts
    macros = {}
    for name, master in sorted(result["macros"].items()):
        added = (macro_mw or {}).get(master, 0.0)
        listed = power[name][1] * 1e3 if power is not None else 0.0
        macros[name] = {"master": master, "liberty_mw": listed, "added_mw": added}
        unit = units.setdefault(unit_of(name), {"cells": 0, "area": 0.0, "power_mw": 0.0, "macro_mw": 0.0})
        unit["macro_mw"] += listed + added
    total_cells = sum(row["cells"] for row in rows.values())
    registers = len(result["registers"])
    summary = {
        "rows": rows, "units": units, "parts": parts, "macros": macros,
        "cells": total_cells, "area": sum(row["area"] for row in rows.values()),
        "leakage_nw": sum(row["leakage_nw"] for row in rows.values()),
        "registers": registers,
        "sole_loads": result["sole_loads"],
        "clocking": {side: (len(names), sum(power[name][1] * 1e3 for name in names) if power is not None else None)
                     for side, names in result["clocking"].items()},
        "feedback": {side: (len(names & result["feedback"]),
                            sum(power[name][1] * 1e3 for name in names & result["feedback"]) if power is not None else None)
                     for side, names in result["clocking"].items()},
        "feeds": result["feeds"],
        "power": power is not None,
    }
    summary["cell_power_mw"] = sum(parts.values())
    summary["cell_leakage_mw"] = sum(power[name][2] * 1e3 for name in cells) if power is not None else None
    summary["macro_power_mw"] = sum(entry["liberty_mw"] + entry["added_mw"] for entry in macros.values())
    summary["power_mw"] = summary["cell_power_mw"] + summary["macro_power_mw"]
    return summary


def check_report(summary, report_path, tolerance_mw):
    """Fails unless the census agrees with the sign-off's own figures."""
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        raise CensusError("unparsed %s: %s" % (report_path, error))
    figures = report.get("figures", {})
    for key in ("placed_cells", "cell_area_um2"):
        if key not in figures:
            raise CensusError("%s has no figure %s" % (report_path, key))
    if summary["cells"] != figures["placed_cells"]:
        raise CensusError("%d placed standard cells counted, the sign-off's placed_cells is %s"
                          % (summary["cells"], figures["placed_cells"]))
    if abs(summary["area"] - figures["cell_area_um2"]) > 0.01:
        raise CensusError("%.3f um2 of cells counted, the sign-off's cell_area_um2 is %s"
                          % (summary["area"], figures["cell_area_um2"]))
    notes = ["placed cells %d and cell area %.2f um2 equal the sign-off's" % (summary["cells"], summary["area"])]
    if summary["power"]:
        pairs = [("power_mw", summary["power_mw"]), ("clock_power_mw", summary["parts"]["clock network"]),
                 ("sequential_power_mw", summary["parts"]["registers"]),
                 ("combinational_power_mw", summary["parts"]["combinational logic"]),
                 ("macro_power_mw", summary["macro_power_mw"])]
        for key, value in pairs:
            if key not in figures:
                raise CensusError("%s has no figure %s" % (report_path, key))
            if abs(value - figures[key]) > tolerance_mw:
                raise CensusError("%s %.4f mW by the census, %.4f mW by the sign-off" % (key, value, figures[key]))
        notes.append("power, clock, sequential, combinational and macro power equal the sign-off's within %g mW"
                     % tolerance_mw)
    return notes


# Tables

def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append("   %s %s" % ("* -" if index == 0 else "  -", cell))
    return lines + [""]


def write_tables(summary, sources):
    lines = [".. Generated by flow/census.py from %s" % ", ".join(sources), ""]
    total_area = summary["area"]
    power = summary["power"]
    header = ["Cause", "Cells", "Area (um2)", "Share of area"] + (["Power (mW)"] if power else []) + \
        ["TT leakage (nW)"]
    rows = []
    for cause in CAUSES:
        row = summary["rows"][cause]
        rows.append([cause, "{:,}".format(row["cells"]), "{:,.1f}".format(row["area"]),
                     "%.1f%%" % (100.0 * row["area"] / total_area)] +
                    (["%.3f" % row["power_mw"]] if power else []) + ["{:,.1f}".format(row["leakage_nw"])])
    rows.append(["all placed standard cells", "{:,}".format(summary["cells"]), "{:,.1f}".format(total_area), "100%"]
                + (["%.3f" % summary["cell_power_mw"]] if power else []) + ["{:,.1f}".format(summary["leakage_nw"])])
    lines += ["Placed standard cells by cause", "", *table(header, rows)]
    registers = summary["registers"]
    rows = []
    for label, key in (("with an inverter as their only load", "inverter"),
                       ("with an inverter as their only load but for the scan path", "inverter but for the scan path"),
                       ("with an inverter among their loads", "any inverter")):
        count = summary["sole_loads"][key]
        rows.append([label, "{:,}".format(count), "%.1f%%" % (100.0 * count / max(registers, 1))])
    for side, label in (("gated", "behind a clock gate"), ("free", "on the clock tree alone")):
        for key, what in (("clocking", "clocked %s" % label),
                          ("feedback", "clocked %s, holding their value through a gate at D" % label)):
            count, watts = summary[key][side]
            rows.append([what, "{:,}".format(count), "%.1f%%" % (100.0 * count / max(registers, 1))
                         + ("; %.3f mW" % watts if watts is not None else "")])
    lines += ["Registers (%s, spares left out)" % "{:,}".format(registers), "",
              *table(["Registers", "Count", "Share"], rows)]
    rows = []
    for sole, label in ((True, "its only load but for the scan path"), (False, "beside other loads")):
        for feeds in ("other cells", "registers", "other cells and registers"):
            count = summary["feeds"].get((sole, feeds), 0)
            rows.append([label, feeds, "{:,}".format(count)])
    lines += ["Inverters behind a register by what they feed", "",
              *table(["Inverter", "Feeds", "Inverters"], rows)]
    if power:
        rows = []
        for name, entry in summary["macros"].items():
            rows.append(["%s (%s)" % (name, entry["master"]), "%.3f" % (entry["liberty_mw"] + entry["added_mw"]),
                         "%.3f from Liberty, %.3f added" % (entry["liberty_mw"], entry["added_mw"])])
        for part, value in summary["parts"].items():
            rows.append([part, "%.3f" % value, ""])
        rows.append(["standard cells", "%.3f" % summary["cell_power_mw"], "total less the macros, of it %.4f leakage"
                     % summary["cell_leakage_mw"]])
        rows.append(["macros", "%.3f" % summary["macro_power_mw"], ""])
        rows.append(["total", "%.3f" % summary["power_mw"], ""])
        lines += ["Power on the workload by part", "", *table(["Part", "Power (mW)", "Note"], rows)]
        rows = []
        for unit, entry in sorted(summary["units"].items(), key=lambda item: -(item[1]["power_mw"] + item[1]["macro_mw"])):
            rows.append([unit, "{:,}".format(entry["cells"]), "{:,.1f}".format(entry["area"]),
                         "%.3f" % entry["power_mw"], "%.3f" % entry["macro_mw"] if entry["macro_mw"] else "-"])
        lines += ["Power on the workload by unit", "",
                  *table(["Unit", "Cells", "Area (um2)", "Standard cells (mW)", "Macros (mW)"], rows)]
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", help="final DEF; without it the netlist's cells are counted")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's Liberty at TT, every Vt used")
    parser.add_argument("--power", help="the sign-off's power/instances.tsv")
    parser.add_argument("--macro-mw", nargs="*", default=[], help="MASTER=MW that the sign-off adds to each macro")
    parser.add_argument("--report", help="the sign-off's report.json, whose figures the census must meet")
    parser.add_argument("--tolerance-mw", type=float, default=0.001)
    parser.add_argument("--clock-ports", nargs="+", default=["clk"])
    parser.add_argument("--out", required=True, help="reStructuredText tables")
    parser.add_argument("--cells", help="TSV of every placed standard cell with its cause")
    args = parser.parse_args(argv)
    try:
        macro_mw = {}
        for item in args.macro_mw:
            master, equals, value = item.partition("=")
            try:
                macro_mw[master] = float(value)
            except ValueError:
                raise CensusError("--macro-mw takes MASTER=MW, not %r" % item)
            if not equals:
                raise CensusError("--macro-mw takes MASTER=MW, not %r" % item)
        lef = read_lef(args.lef)
        liberty = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist)
        components = read_def_components(args.def_file) if args.def_file else None
        result = take_census(netlist, lef, liberty, components, clock_ports=args.clock_ports)
        power = read_power(args.power) if args.power else None
        summary = summarize(result, lef, liberty, power, macro_mw)
        notes = check_report(summary, args.report, args.tolerance_mw) if args.report else []
        sources = [path for path in (args.def_file, args.netlist, args.power, args.report) if path]
        text = write_tables(summary, sources)
    except CensusError as error:
        print("Census FAIL %s" % error)
        return 1
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text + "\n")
    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("instance\tmaster\tcause\tclock\tarea_um2\tpower_mw\n")
            for name, master in sorted(result["cells"].items()):
                watts = "%.6g" % (power[name][1] * 1e3) if power else "-"
                clock = "gated" if name in result["clocking"]["gated"] else "free" if name in result["clocking"]["free"] else "-"
                handle.write("%s\t%s\t%s\t%s\t%.5f\t%s\n" % (name, master, result["causes"][name], clock,
                                                               lef[master]["area"], watts))
    for note in notes:
        print("Census: %s" % note)
    print("Census PASS %d cells, %.1f um2, %s" % (summary["cells"], summary["area"], out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
