#!/usr/bin/env python3
"""Agreement of the hand-off views: ports, die size, clock pins and input arcs, first lines and sums."""

import argparse
import collections
import hashlib
import pathlib
import re
import sys


class ViewError(Exception):
    """A view that is missing or holds a line that the check cannot read."""


Port = collections.namedtuple("Port", "direction indices")

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "in": "input", "out": "output"}
BIT = re.compile(r"^(.+)\[(\d+)\]$")


def group_bits(bits, where):
    """Ports by base name from bit names and directions: a bus is every index of one base name."""
    ports = {}
    for name, direction in bits.items():
        match = BIT.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if base in ports and (index is None) != (ports[base].indices is None):
            raise ViewError("%s: %s is both a bus and a single port" % (where, base))
        if base in ports and ports[base].direction != direction:
            raise ViewError("%s: the bits of %s have different directions" % (where, base))
        indices = None if index is None else (ports[base].indices if base in ports else frozenset()) | {index}
        ports[base] = Port(direction, indices)
    return ports


def bits_of(ports):
    bits = {}
    for base, port in ports.items():
        if port.indices is None:
            bits[base] = port.direction
        else:
            for index in port.indices:
                bits["%s[%d]" % (base, index)] = port.direction
    return bits


def describe(base, port):
    if port.indices is None:
        return "%s %s" % (port.direction, base)
    indices = sorted(port.indices)
    if len(indices) == 1:
        return "%s %s[%d]" % (port.direction, base, indices[0])
    if indices == list(range(indices[0], indices[-1] + 1)):
        return "%s %s[%d:%d]" % (port.direction, base, indices[-1], indices[0])
    return "%s %s[%s]" % (port.direction, base, ",".join(str(index) for index in indices))


def compare_ports(reference, ports):
    """Differences of a view's ports from the netlist's, in names, directions and bus widths."""
    problems = []
    for base in sorted(set(reference) | set(ports)):
        if base not in ports:
            problems.append("no %s" % describe(base, reference[base]))
        elif base not in reference:
            problems.append("%s, which the netlist lacks" % describe(base, ports[base]))
        elif reference[base] != ports[base]:
            problems.append("%s, the netlist has %s" % (describe(base, ports[base]), describe(base, reference[base])))
    return problems


def names_of(bits):
    """Bit names shortened to buses where a run of indices is whole, for messages."""
    ports = group_bits({name: "input" for name in bits}, "names")
    return ", ".join(describe(base, port).split(" ", 1)[1] for base, port in sorted(ports.items()))


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise ViewError("missing %s" % path)
    return path.read_text()


# Netlist

def strip_verilog_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


DECLARATION = re.compile(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.S)
NAME = re.compile(r"^[A-Za-z_][\w$]*$")
STATEMENT = (re.compile(r"^wire\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?[^;]+$", re.S),
             re.compile(r"^assign\s+\S.*=.+$", re.S),
             re.compile(r"^\S+\s+(#\s*\(.*\)\s*)?\S+\s*\(.*\)$", re.S))


def read_netlist(path, top):
    """Ports of the top module of a Verilog netlist, every statement of it read."""
    text = strip_verilog_comments(read_text(path))
    # Escaped names may hold any character but white space, so they are set aside first.
    text = re.sub(r"\\\S+", "escaped_name", text)
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        raise ViewError("%s: no module %s" % (path, top))
    line_of = text.count("\n", 0, module.start()) + 1
    statements = module.group(1).split(";")
    if statements[-1].strip():
        raise ViewError("%s: module %s ends in an unparsed statement: %s" % (path, top, statements[-1].strip()[:60]))
    header = statements[0].strip()
    match = re.match(r"^\((.*)\)$", header, re.S)
    if not match:
        raise ViewError("%s:%d: unparsed module header of %s" % (path, line_of, top))
    listed = [name.strip() for name in match.group(1).split(",") if name.strip()]
    if any(not NAME.match(name) for name in listed):
        raise ViewError("%s:%d: module %s lists its ports with directions or ranges, which the check does not read"
                        % (path, line_of, top))
    bits = {}
    declared = set()
    offset = module.start(1) + len(statements[0]) + 1
    for statement in statements[1:-1]:
        start = offset + len(statement) - len(statement.lstrip())
        offset += len(statement) + 1
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = DECLARATION.match(statement)
        if match:
            direction, msb, lsb, names = match.groups()
            for name in (name.strip() for name in names.split(",")):
                if not NAME.match(name):
                    raise ViewError("%s:%d: unparsed port name %s" % (path, text.count("\n", 0, start) + 1, name))
                declared.add(name)
                if msb is None:
                    bits[name] = direction
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for index in range(low, high + 1):
                        bits["%s[%d]" % (name, index)] = direction
        elif not any(pattern.match(statement) for pattern in STATEMENT):
            raise ViewError("%s:%d: unparsed statement: %s" % (path, text.count("\n", 0, start) + 1, statement[:60]))
    if set(listed) != declared:
        raise ViewError("%s: module %s lists %s and declares %s" % (
            path, top, ", ".join(sorted(set(listed) - declared)) or "no other port",
            ", ".join(sorted(declared - set(listed))) or "no other port"))
    return group_bits(bits, path)


# LEF

def lef_tokens(path):
    tokens = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.split("#", 1)[0]
        tokens.extend((token, number) for token in re.findall(r'"[^"]*"|;|[^\s;]+', line))
    return tokens


LEF_SKIP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
            "USEMINSPACING"}
MACRO_SKIP = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
PIN_SKIP = {"USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
SHAPE_SKIP = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"}


def read_lef(path, top):
    """Pins with directions and uses, and the SIZE of the top macro, every statement read."""
    tokens = lef_tokens(path)
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position][0] != ";":
            position += 1
        if position == len(tokens):
            raise ViewError("%s:%d: statement without ';'" % (path, tokens[start][1]))
        position += 1
        return [token for token, _ in tokens[start:position - 1]]

    def shapes(end_name):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise ViewError("%s: file ends inside %s" % (path, end_name))
            token, number = tokens[position]
            if token == "END":
                position += 1
                return
            if token not in SHAPE_SKIP:
                raise ViewError("%s:%d: unparsed statement %s in %s" % (path, number, token, end_name))
            statement()

    macros = {}
    while position < len(tokens):
        token, number = tokens[position]
        if token in LEF_SKIP:
            statement()
        elif token == "UNITS":
            position += 1
            while position < len(tokens) and tokens[position][0] != "END":
                statement()
            if tokens[position:position + 2] and [t for t, _ in tokens[position:position + 2]] != ["END", "UNITS"]:
                raise ViewError("%s:%d: unparsed end of UNITS" % (path, tokens[position][1]))
            position += 2
        elif token == "END" and position + 1 < len(tokens) and tokens[position + 1][0] == "LIBRARY":
            position += 2
        elif token == "MACRO":
            name = tokens[position + 1][0]
            position += 2
            macro = {"size": None, "pins": {}}
            while True:
                if position >= len(tokens):
                    raise ViewError("%s: file ends inside MACRO %s" % (path, name))
                token, number = tokens[position]
                if token == "END":
                    if position + 1 >= len(tokens) or tokens[position + 1][0] != name:
                        raise ViewError("%s:%d: unparsed END in MACRO %s" % (path, number, name))
                    position += 2
                    break
                if token == "SIZE":
                    words = statement()
                    if len(words) != 4 or words[2] != "BY":
                        raise ViewError("%s:%d: unparsed SIZE" % (path, number))
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except ValueError:
                        raise ViewError("%s:%d: unparsed SIZE" % (path, number))
                elif token in MACRO_SKIP:
                    statement()
                elif token == "OBS":
                    position += 1
                    shapes("OBS")
                elif token == "PIN":
                    pin = tokens[position + 1][0]
                    position += 2
                    fields = {"direction": None, "use": "SIGNAL"}
                    while True:
                        if position >= len(tokens):
                            raise ViewError("%s: file ends inside PIN %s" % (path, pin))
                        token, number = tokens[position]
                        if token == "END":
                            if position + 1 >= len(tokens) or tokens[position + 1][0] != pin:
                                raise ViewError("%s:%d: unparsed END in PIN %s" % (path, number, pin))
                            position += 2
                            break
                        if token == "PORT":
                            position += 1
                            shapes("PIN %s" % pin)
                        elif token == "DIRECTION":
                            words = statement()
                            fields["direction"] = words[1].lower() if len(words) == 2 else None
                            if fields["direction"] not in ("input", "output", "inout"):
                                raise ViewError("%s:%d: unparsed DIRECTION of %s" % (path, number, pin))
                        elif token == "USE":
                            fields["use"] = statement()[1].upper()
                        elif token in PIN_SKIP or token.startswith("ANTENNA"):
                            statement()
                        else:
                            raise ViewError("%s:%d: unparsed statement %s in PIN %s" % (path, number, token, pin))
                    if fields["direction"] is None:
                        raise ViewError("%s: PIN %s has no DIRECTION" % (path, pin))
                    macro["pins"][pin] = fields
                else:
                    raise ViewError("%s:%d: unparsed statement %s in MACRO %s" % (path, number, token, name))
            macros[name] = macro
        else:
            raise ViewError("%s:%d: unparsed statement %s" % (path, number, token))
    if top not in macros:
        raise ViewError("%s: no MACRO %s" % (path, top))
    macro = macros[top]
    if macro["size"] is None:
        raise ViewError("%s: MACRO %s has no SIZE" % (path, top))
    signal = {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name: pin["use"] for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    return group_bits(signal, path), supply, macro["size"]


# DEF

def read_die(path):
    """DIEAREA of a DEF in microns, from its header alone."""
    units = None
    path = pathlib.Path(path)
    if not path.is_file():
        raise ViewError("missing %s" % path)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2 or not line.rstrip().endswith(";"):
                    raise ViewError("%s:%d: DIEAREA is not one rectangle on one line" % (path, number))
                if units is None:
                    raise ViewError("%s: DIEAREA comes before UNITS" % path)
                (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                return (x1 - x0) / units, (y1 - y0) / units, units
            elif words[:1] in (["COMPONENTS"], ["ROW"], ["PINS"]):
                break
    raise ViewError("%s: no DIEAREA in the header" % path)


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def liberty_tokens(path):
    text = read_text(path)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError("%s:%d: unparsed text" % (path, line))
        token = match.group(0)
        if token.startswith("/*") and not token.endswith("*/"):
            raise ViewError("%s:%d: comment without end" % (path, line))
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    """Groups and attributes of a Liberty file; a statement of any other shape is an unparsed line."""
    tokens = liberty_tokens(path)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != token:
            where = tokens[position][1] if position < len(tokens) else tokens[-1][1]
            raise ViewError("%s:%d: unparsed statement, '%s' expected" % (path, where, token))
        position += 1

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                raise ViewError("%s: file ends inside %s" % (path, group.kind))
            name, line = tokens[position]
            if name == "}":
                position += 1
                return
            if name in "(){};:,":
                raise ViewError("%s:%d: unparsed statement at '%s'" % (path, line, name))
            position += 1
            following = tokens[position][0] if position < len(tokens) else ""
            if following == ":":
                position += 1
                if position >= len(tokens) or tokens[position][0] in "(){};:,":
                    raise ViewError("%s:%d: attribute %s without a value" % (path, line, name))
                group.attributes[name] = unquote(tokens[position][0])
                position += 1
                expect(";")
            elif following == "(":
                position += 1
                args = []
                while position < len(tokens) and tokens[position][0] != ")":
                    if tokens[position][0] != ",":
                        if tokens[position][0] in "(){};:":
                            raise ViewError("%s:%d: unparsed arguments of %s" % (path, tokens[position][1], name))
                        args.append(unquote(tokens[position][0]))
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    child = Group(name, args)
                    child.line = line
                    body(child)
                    group.groups.append(child)
                else:
                    expect(";")
            else:
                raise ViewError("%s:%d: unparsed statement %s" % (path, line, name))

    root = Group("file", [])
    root.groups = []
    tokens.append(("}", tokens[-1][1] if tokens else 1))
    body(root)
    if position != len(tokens):
        raise ViewError("%s:%d: text after the last group" % (path, tokens[position][1]))
    return root


Timing = collections.namedtuple("Timing", "related kind")
Model = collections.namedtuple("Model", "ports clocks timings supply")


def read_liberty(path, top):
    """Pins, clock pins, timing arcs by pin and supply pins of the top cell of a Liberty model."""
    root = parse_liberty(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError("%s: %d library groups" % (path, len(libraries)))
    library = libraries[0]
    types = {}
    for group in library.children("type"):
        try:
            low, high = sorted((int(group.attributes["bit_from"]), int(group.attributes["bit_to"])))
        except (KeyError, ValueError):
            raise ViewError("%s:%d: type %s without a bit range" % (path, group.line, group.args))
        if int(group.attributes.get("bit_width", high - low + 1)) != high - low + 1:
            raise ViewError("%s:%d: type %s has a bit_width off its range" % (path, group.line, group.args))
        types[group.args[0]] = range(low, high + 1)
    cells = [group for group in library.children("cell") if group.args == [top]]
    if len(cells) != 1:
        raise ViewError("%s: no cell %s" % (path, top))
    cell = cells[0]
    bits, clocks, timings = {}, set(), collections.defaultdict(list)

    def pin_of(group, name, direction, inherited):
        direction = group.attributes.get("direction", direction)
        if direction not in ("input", "output", "inout"):
            raise ViewError("%s:%d: pin %s has no direction" % (path, group.line, name))
        bits[name] = direction
        if group.attributes.get("clock") == "true":
            clocks.add(name)
        for timing in group.children("timing"):
            related = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type", "combinational")
            timings[name].append(Timing(related, kind))
        timings[name].extend(inherited)

    for group in cell.children("pin"):
        for name in group.args:
            if BIT.match(name):
                raise ViewError("%s:%d: bus bit %s outside its bus" % (path, group.line, name))
            pin_of(group, name, None, [])
    for bus in cell.children("bus"):
        name = bus.args[0]
        kind = bus.attributes.get("bus_type")
        if kind not in types:
            raise ViewError("%s:%d: bus %s of unknown type %s" % (path, bus.line, name, kind))
        inherited = [Timing(timing.attributes.get("related_pin"), timing.attributes.get("timing_type", "combinational"))
                     for timing in bus.children("timing")]
        direction = bus.attributes.get("direction")
        named = set()
        for group in bus.children("pin"):
            for bit in group.args:
                match = BIT.match(bit)
                if not match or match.group(1) != name or int(match.group(2)) not in types[kind]:
                    raise ViewError("%s:%d: pin %s is no bit of bus %s" % (path, group.line, bit, name))
                named.add(bit)
                pin_of(group, bit, direction, inherited)
        for index in types[kind]:
            bit = "%s[%d]" % (name, index)
            if bit not in named:
                if direction is None:
                    raise ViewError("%s:%d: bus %s has no direction" % (path, bus.line, name))
                bits[bit] = direction
                timings[bit].extend(inherited)
                if bus.attributes.get("clock") == "true":
                    clocks.add(bit)
    supply = {group.args[0]: group.attributes.get("pg_type", "") for group in cell.children("pg_pin")}
    return Model(group_bits(bits, path), clocks, timings, supply)


# SDC

class Objects:
    """A collection that a query returns: ports by bit name, or other objects the check only passes on."""

    def __init__(self, kind, items=()):
        self.kind = kind
        self.items = list(items)


def tcl_words(command, path, line):
    """Words of one Tcl command as (kind, text): brace, quote, bare or expand."""
    words = []
    command = re.sub(r"\\\n[ \t]*", " ", command)
    position = 0
    while position < len(command):
        while position < len(command) and command[position] in " \t\n":
            position += 1
        if position >= len(command):
            break
        expand = command.startswith("{*}", position) and position + 3 < len(command) and command[position + 3] not in " \t\n"
        if expand:
            position += 3
        start = position
        if command[position] == "{":
            depth = 0
            while position < len(command):
                if command[position] == "\\":
                    position += 2
                    continue
                if command[position] == "{":
                    depth += 1
                elif command[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if position >= len(command):
                raise ViewError("%s:%d: unbalanced braces" % (path, line))
            word = ("brace", command[start + 1:position])
            position += 1
        elif command[position] == '"':
            position += 1
            depth = 0
            while position < len(command) and (command[position] != '"' or depth):
                if command[position] == "\\":
                    position += 1
                elif command[position] == "[":
                    depth += 1
                elif command[position] == "]":
                    depth -= 1
                position += 1
            if position >= len(command):
                raise ViewError("%s:%d: unbalanced quotes" % (path, line))
            word = ("quote", command[start + 1:position])
            position += 1
        else:
            depth = 0
            while position < len(command) and (depth or command[position] not in " \t\n"):
                if command[position] == "\\":
                    position += 1
                elif command[position] == "[":
                    depth += 1
                elif command[position] == "]":
                    depth -= 1
                position += 1
            if depth:
                raise ViewError("%s:%d: unbalanced brackets" % (path, line))
            word = ("bare", command[start:position])
        if position < len(command) and command[position] not in " \t\n":
            raise ViewError("%s:%d: text right after a closing brace or quote" % (path, line))
        words.append(("expand", word) if expand else word)
    return words


def tcl_commands(text, path):
    """Commands of a Tcl script with the line each starts on; comments and blank lines dropped."""
    commands = []
    position, line, length = 0, 1, len(text)
    while position < length:
        character = text[position]
        if character in " \t\r\n;":
            line += character == "\n"
            position += 1
            continue
        if character == "#":
            end = text.find("\n", position)
            position = length if end < 0 else end
            continue
        start, start_line = position, line
        brace = bracket = 0
        quoted = False
        word_start = True
        while position < length:
            character = text[position]
            if character == "\\" and position + 1 < length:
                line += text[position + 1] == "\n"
                position += 2
                word_start = False
                continue
            if brace:
                brace += {"{": 1, "}": -1}.get(character, 0)
            elif quoted:
                quoted = character != '"'
                bracket += {"[": 1, "]": -1}.get(character, 0)
            elif character == "{":
                brace += 1
            elif character == '"' and word_start:
                quoted = True
            elif character in "[]":
                bracket += 1 if character == "[" else -1
            elif character in "\n;" and not bracket:
                break
            word_start = character in " \t\n["
            line += character == "\n"
            position += 1
        if brace or bracket or quoted:
            raise ViewError("%s:%d: command without end" % (path, start_line))
        commands.append((start_line, text[start:position].strip()))
    return commands


# Options that take a value, by command; any other option is a flag of the command. Commands not
# listed are unparsed lines.
PATH_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through",
                "-fall_through", "-comment"}
SDC_COMMANDS = {
    "create_clock": ({"-name", "-period", "-waveform", "-comment"}, {"-add"}),
    "create_generated_clock": ({"-name", "-source", "-master_clock", "-divide_by", "-multiply_by", "-duty_cycle",
                                "-edges", "-edge_shift", "-comment"}, {"-add", "-invert", "-combinational"}),
    "set_input_delay": ({"-clock", "-reference_pin"}, {"-clock_fall", "-level_sensitive", "-rise", "-fall", "-max",
                                                       "-min", "-add_delay", "-network_latency_included",
                                                       "-source_latency_included"}),
    "set_case_analysis": (set(), set()),
    "set_false_path": (PATH_OPTIONS, {"-setup", "-hold", "-rise", "-fall", "-reset_path"}),
    "set_max_delay": (PATH_OPTIONS, {"-rise", "-fall", "-ignore_clock_latency", "-reset_path", "-probe"}),
    "set_min_delay": (PATH_OPTIONS, {"-rise", "-fall", "-ignore_clock_latency", "-reset_path", "-probe"}),
    "set_multicycle_path": (PATH_OPTIONS, {"-setup", "-hold", "-rise", "-fall", "-start", "-end", "-reset_path"}),
    "set_driving_cell": ({"-lib_cell", "-library", "-pin", "-from_pin", "-multiply_by", "-input_transition_rise",
                          "-input_transition_fall"}, {"-rise", "-fall", "-min", "-max", "-dont_scale",
                                                      "-no_design_rule"}),
    "set_load": ({"-corner"}, {"-pin_load", "-wire_load", "-subtract_pin_load", "-min", "-max", "-rise", "-fall"}),
    "set_input_transition": ({"-clock", "-corner"}, {"-rise", "-fall", "-min", "-max", "-clock_fall"}),
    "set_clock_uncertainty": ({"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"},
                              {"-setup", "-hold", "-rise", "-fall"}),
    "set_timing_derate": (set(), {"-early", "-late", "-rise", "-fall", "-clock", "-data", "-net_delay", "-cell_delay",
                                  "-cell_check"}),
    "set_propagated_clock": (set(), set()),
    "set_clock_latency": ({"-clock"}, {"-source", "-min", "-max", "-rise", "-fall", "-early", "-late"}),
    "set_clock_transition": (set(), {"-rise", "-fall", "-min", "-max"}),
    "set_clock_groups": ({"-name", "-group", "-comment"}, {"-logically_exclusive", "-physically_exclusive",
                                                           "-asynchronous", "-allow_paths"}),
    "set_max_fanout": (set(), set()),
    "set_max_transition": (set(), {"-clock_path", "-data_path", "-rise", "-fall"}),
    "set_max_capacitance": (set(), set()),
    "set_disable_timing": ({"-from", "-to"}, set()),
    "set_ideal_network": (set(), {"-no_propagate"}),
    "set_units": ({"-time", "-capacitance", "-resistance", "-voltage", "-current", "-power", "-distance"}, set()),
    "current_design": (set(), set()),
    "set_operating_conditions": ({"-analysis_type", "-library", "-min", "-max", "-min_library", "-max_library"},
                                 set()),
    "set_wire_load_model": ({"-name", "-library"}, {"-min", "-max"}),
    "set_wire_load_mode": (set(), set()),
    "set_max_area": (set(), set()),
    "group_path": ({"-name", "-weight", "-from", "-to", "-through", "-comment"}, {"-default"}),
    "set_max_time_borrow": (set(), set()),
    "set_min_pulse_width": (set(), {"-high", "-low"}),
    "set_clock_gating_check": ({"-setup", "-hold"}, {"-rise", "-fall", "-high", "-low"}),
    "set_logic_zero": (set(), set()),
    "set_logic_one": (set(), set()),
    "set_logic_dc": (set(), set()),
    "set_port_fanout_number": (set(), {"-min", "-max"}),
    "set_fanout_load": (set(), set()),
}
OUTPUT_DELAY = "set_output_delay"
SDC_COMMANDS[OUTPUT_DELAY] = SDC_COMMANDS["set_input_delay"]
QUERIES = {"get_pins", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins"}
QUERY_OPTIONS = ({"-filter", "-of_objects", "-hsc"}, {"-quiet", "-nocase", "-regexp", "-hierarchical", "-hier"})


class Constraints:
    """Ports that one SDC names, with what it says of each, from a small Tcl evaluation."""

    def __init__(self, path, netlist_bits):
        self.path = path
        self.bits = netlist_bits
        self.ports = self.bits_by_base()
        self.variables = {}
        self.named = set()
        self.clocks = set()
        self.input_delay = set()
        self.case = {}
        self.false_from = collections.defaultdict(set)
        self.max_from = {}
        self.notes = []
        self.line = 0

    def bits_by_base(self):
        bases = collections.defaultdict(list)
        for name in self.bits:
            match = BIT.match(name)
            bases[match.group(1) if match else name].append(name)
        return bases

    def fail(self, message):
        raise ViewError("%s:%d: %s" % (self.path, self.line, message))

    def run(self):
        for self.line, command in tcl_commands(read_text(self.path), self.path):
            self.command(self.evaluate(tcl_words(command, self.path, self.line)), top=True)
        return self

    # Evaluation

    def substitute(self, text, kind):
        """Value of a quoted or bare word: one substitution alone keeps its collection."""
        if kind == "brace":
            return text
        whole = re.fullmatch(r"\$(\w+)|\$\{(\w+)\}", text)
        if whole:
            return self.variable(whole.group(1) or whole.group(2))
        if text.startswith("[") and self.closing(text, 0) == len(text) - 1:
            return self.command(self.evaluate(tcl_words(text[1:-1], self.path, self.line)))
        parts = []
        position = 0
        while position < len(text):
            character = text[position]
            if character == "\\" and position + 1 < len(text):
                parts.append(text[position + 1])
                position += 2
            elif character == "$":
                match = re.match(r"\$(\w+)|\$\{(\w+)\}", text[position:])
                if not match:
                    self.fail("unparsed variable in %s" % text)
                parts.append(self.variable(match.group(1) or match.group(2)))
                position += match.end()
            elif character == "[":
                end = self.closing(text, position)
                parts.append(self.command(self.evaluate(tcl_words(text[position + 1:end], self.path, self.line))))
                position = end + 1
            else:
                parts.append(character)
                position += 1
        if any(not isinstance(part, str) for part in parts):
            self.fail("a collection inside the text of a word: %s" % text)
        return "".join(parts)

    def closing(self, text, start):
        depth = 0
        position = start
        while position < len(text):
            if text[position] == "\\":
                position += 2
                continue
            if text[position] == "[":
                depth += 1
            elif text[position] == "]":
                depth -= 1
                if depth == 0:
                    return position
            position += 1
        self.fail("unbalanced brackets in %s" % text)

    def variable(self, name):
        if name not in self.variables:
            self.fail("variable %s is not set" % name)
        return self.variables[name]

    def evaluate(self, words):
        values = []
        for word in words:
            if word[0] == "expand":
                value = self.substitute(word[1][1], word[1][0])
                values.extend(value if isinstance(value, list) else self.split_list(value))
            else:
                values.append(self.substitute(word[1], word[0]))
        return values

    def split_list(self, value):
        if not isinstance(value, str):
            self.fail("{*} of a collection")
        return [text for kind, text in tcl_words(value, self.path, self.line)]

    # Commands

    def options(self, name, args, with_value, flags):
        options, positional = {}, []
        index = 0
        while index < len(args):
            arg = args[index]
            if isinstance(arg, str) and re.match(r"^-[A-Za-z_]", arg):
                if arg in with_value:
                    if index + 1 >= len(args):
                        self.fail("%s %s without a value" % (name, arg))
                    options.setdefault(arg, []).append(args[index + 1])
                    index += 2
                    continue
                if arg not in flags:
                    self.fail("%s has no option %s" % (name, arg))
                options[arg] = True
            else:
                positional.append(arg)
            index += 1
        return options, positional

    def port_bits(self, value):
        """Bit names of the ports in a value, lists flattened."""
        if isinstance(value, Objects):
            return list(value.items) if value.kind == "ports" else []
        if isinstance(value, list):
            return [bit for item in value for bit in self.port_bits(item)]
        return []

    def want(self, bits, direction, reason):
        for bit in bits:
            if self.bits[bit] != direction and self.bits[bit] != "inout":
                self.fail("%s on %s port %s" % (reason, self.bits[bit], bit))

    def get_ports(self, args):
        options, patterns = self.options("get_ports", args, {"-filter"}, {"-quiet", "-nocase"})
        found = []
        for value in patterns:
            if not isinstance(value, str):
                self.fail("get_ports of a collection")
            for pattern in value.split():
                matched = self.match_ports(pattern.replace("\\[", "[").replace("\\]", "]"))
                if not matched and "-quiet" not in options:
                    self.fail("get_ports %s matches no port of the netlist" % pattern)
                found.extend(bit for bit in matched if bit not in found)
        for expression in options.get("-filter", []):
            found = [bit for bit in found if self.filter(expression, bit)]
        return Objects("ports", found)

    def match_ports(self, pattern):
        expression = re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")
        matched = [bit for bit in sorted(self.bits) if expression.match(bit)]
        for base, bits in sorted(self.ports.items()):
            if BIT.match(bits[0]) and expression.match(base):
                matched.extend(bit for bit in sorted(bits) if bit not in matched)
        return matched

    def filter(self, expression, bit):
        result = True
        for term in expression.split("&&"):
            match = re.fullmatch(r"\s*direction\s*(==|!=)\s*(\w+)\s*", term)
            if not match or match.group(2) not in DIRECTIONS:
                self.fail("unparsed port filter %s" % expression)
            same = self.bits[bit] == DIRECTIONS[match.group(2)]
            result = result and (same if match.group(1) == "==" else not same)
        return result

    def command(self, values, top=False):
        if not values:
            return ""
        name, args = values[0], values[1:]
        if not isinstance(name, str):
            self.fail("a collection in place of a command")
        if name == "set" and len(args) == 2 and isinstance(args[0], str):
            self.variables[args[0]] = args[1]
            return args[1]
        if name == "source" and top and len(args) == 1:
            # The helpers that set port budgets against the clock arrival come from a file of their own.
            self.notes.append("sources %s, which is not read" % args[0])
            return ""
        if name == "list":
            return list(args)
        if name in ("at_mean_arrival", "mean_clock_arrival") and len(args) == 1:
            return ["-clock", args[0]]
        if name == "get_ports":
            return self.get_ports(args)
        if name in ("all_inputs", "all_outputs"):
            options, rest = self.options(name, args, set(), {"-no_clocks", "-level_sensitive", "-edge_triggered",
                                                             "-clock"})
            if rest:
                self.fail("%s with arguments" % name)
            direction = "input" if name == "all_inputs" else "output"
            bits = [bit for bit in sorted(self.bits) if self.bits[bit] in (direction, "inout")]
            if "-no_clocks" in options:
                bits = [bit for bit in bits if bit not in self.clocks]
            return Objects("ports", bits)
        if name in ("get_clocks", "all_clocks"):
            return Objects("clocks", [value for value in args if isinstance(value, str) and not value.startswith("-")])
        if name == "current_design" and not top:
            return Objects("design")
        if name in QUERIES:
            self.options(name, args, *QUERY_OPTIONS)
            return Objects(name[4:])
        if name not in SDC_COMMANDS or not top:
            self.fail("unparsed command %s" % name)
        options, positional = self.options(name, args, *SDC_COMMANDS[name])
        for value in list(options.values()) + positional:
            self.named.update(self.port_bits(value))
        self.meaning(name, options, positional)
        return ""

    def meaning(self, name, options, positional):
        """What a constraint says of the ports that it names."""
        objects = self.port_bits(positional[-1]) if positional else []
        if name == "create_clock":
            self.want(objects, "input", "create_clock")
            self.clocks.update(objects)
        elif name == "create_generated_clock":
            sources = [bit for value in options.get("-source", []) for bit in self.port_bits(value)]
            self.want(sources, "input", "create_generated_clock -source")
            self.clocks.update(sources + objects)
        elif name == "set_input_delay":
            self.want(objects, "input", name)
            self.input_delay.update(objects)
        elif name == OUTPUT_DELAY:
            self.want(objects, "output", name)
        elif name == "set_case_analysis":
            self.want(objects, "input", name)
            for bit in objects:
                self.case[bit] = positional[0]
        elif name in ("set_driving_cell", "set_input_transition"):
            self.want(objects, "input", name)
        elif name in ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path"):
            sources = [bit for value in options.get("-from", []) + options.get("-rise_from", []) +
                       options.get("-fall_from", []) for bit in self.port_bits(value)]
            self.want(sources, "input", "%s -from" % name)
            for bit in sources:
                if name == "set_false_path":
                    checks = {check for check in ("setup", "hold") if "-" + check in options} or {"setup", "hold"}
                    self.false_from[bit].update(checks)
                else:
                    self.max_from.setdefault(bit, []).append("%s %s" % (name, positional[0] if positional else ""))


# Checks

class Report:
    def __init__(self):
        self.failures = 0
        self.items = 0

    def item(self, name, problems, passed):
        self.items += 1
        if problems:
            self.failures += 1
            for problem in problems:
                print("FAIL %s: %s" % (name, problem))
        else:
            print("PASS %s: %s" % (name, passed))

    def excused(self, name, reason):
        print("EXCUSED %s: %s" % (name, reason))


def view(report, name, reader, *args):
    """A view read, or None with a FAIL when it is missing or has an unparsed line."""
    try:
        return reader(*args)
    except ViewError as error:
        report.item(name, [str(error)], "")
        return None
    except (OSError, UnicodeDecodeError) as error:
        report.item(name, ["unreadable: %s" % error], "")
        return None


def check_sums(folder):
    sums = folder / "SHA256SUMS"
    listed = {}
    problems = []
    for number, line in enumerate(read_text(sums).splitlines(), 1):
        match = re.fullmatch(r"([0-9a-f]{64}) [ *](\S+)", line)
        if not match or "/" in match.group(2) or match.group(2) in listed:
            raise ViewError("%s:%d: unparsed line" % (sums, number))
        listed[match.group(2)] = match.group(1)
    present = sorted(path.name for path in folder.iterdir() if path.is_file() and path.name != "SHA256SUMS")
    for name in present:
        if name not in listed:
            problems.append("%s is not listed" % name)
    for name, digest in sorted(listed.items()):
        path = folder / name
        if not path.is_file():
            problems.append("%s is listed and missing" % name)
            continue
        hasher = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
        if hasher.hexdigest() != digest:
            problems.append("%s differs from its sum" % name)
    return problems, len(listed)


FIRST_LINES = {".lef": r"# Generated by \S+.*", ".sdc": r"# Generated by \S+.*", ".txt": r"# Generated by \S+.*",
               ".lib": r"/\* Generated by \S+.*\*/"}
LEAKAGE_ROW = re.compile(r"^(closed|final_mix)\s+(\S+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+(\d+\.\d+)\s+"
                         r"(\d+\.\d)%\s+(\d+\.\d)%\s+(\d+\.\d)%$")


def check_leakage(path):
    lines = read_text(path).splitlines()
    rows = {}
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if line.split()[:1] == ["design"]:
            header = line.split()
            continue
        match = LEAKAGE_ROW.match(line)
        if not match or match.group(1) in rows:
            raise ViewError("%s:%d: unparsed line" % (path, number))
        rows[match.group(1)] = [float(value) for value in match.group(3, 4, 5)]
    problems = []
    if header is None or "std_cells_uw" not in header or not any("memories" in word and "estimate" in word
                                                                 for word in header):
        problems.append("no column header with standard cells and memories apart, the memories marked as estimates")
    for label in ("closed", "final_mix"):
        if label not in rows:
            problems.append("no row of the %s design" % label.replace("_", " "))
        elif abs(rows[label][0] + rows[label][1] - rows[label][2]) > 0.002:
            problems.append("%s: standard cells and memories do not add up to the total" % label)
    return problems, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the database handed off, for DIEAREA")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--model-mode", default="func", help="mode whose constraints the timing models are written from")
    args = parser.parse_args()
    folder = pathlib.Path(args.dir)
    top = args.top
    report = Report()

    # Every view present
    names = {"gds": "%s.gds" % top, "lef": "%s.lef" % top, "netlist": "%s.v" % top, "leakage": "leakage.txt"}
    libs = {corner: "%s_%s.lib" % (top, corner) for corner in args.corners}
    spefs = {corner: "%s_%s.spef" % (top, corner) for corner in args.corners}
    sdcs = {(mode, corner): "%s_%s_%s.sdc" % (top, mode, corner) for mode in args.modes for corner in args.corners}
    every = list(names.values()) + list(libs.values()) + list(spefs.values()) + list(sdcs.values()) + ["SHA256SUMS"]
    missing = [name for name in every if not (folder / name).is_file() or not (folder / name).stat().st_size]
    report.item("files", ["missing or empty %s" % name for name in missing], "%d views in %s" % (len(every), folder))

    sums = view(report, "sums", check_sums, folder)
    if sums:
        report.item("sums", sums[0], "SHA256SUMS matches all %d files" % sums[1])

    # First lines of the committed views
    committed = [names["lef"], names["leakage"]] + list(libs.values()) + list(sdcs.values())
    problems = []
    for name in committed:
        if name in missing:
            continue
        with open(folder / name, errors="replace") as stream:
            first = stream.readline().rstrip("\n")
        if not re.fullmatch(FIRST_LINES[pathlib.Path(name).suffix], first):
            problems.append("%s opens with '%s', not the name of its generator" % (name, first[:60]))
    report.item("first lines", problems + ["%s not checked: missing" % name for name in committed if name in missing],
                "each committed view opens with its generator")

    leakage = view(report, "leakage record", check_leakage, folder / names["leakage"])
    if leakage:
        report.item("leakage record", leakage[0], "closed %.3f uW and final mix %.3f uW of standard cells, memories "
                    "%.3f uW (estimate)" % (leakage[1].get("closed", [0])[0], leakage[1].get("final_mix", [0])[0],
                                            leakage[1].get("final_mix", [0, 0])[1]))

    # Ports against the netlist
    netlist = view(report, "netlist", read_netlist, folder / names["netlist"], top)
    if netlist:
        print("PASS netlist: %d ports, %d bits" % (len(netlist), len(bits_of(netlist))))
    lef = view(report, "lef", read_lef, folder / names["lef"], top)
    models = {corner: view(report, "liberty %s" % corner, read_liberty, folder / libs[corner], top)
              for corner in args.corners}
    constraints = {}
    if netlist:
        for key, name in sdcs.items():
            constraints[key] = view(report, "sdc %s %s" % key, lambda path: Constraints(path, bits_of(netlist)).run(),
                                    folder / name)
    if netlist is None:
        report.item("ports", ["not checked: the netlist is unreadable"], "")
    else:
        reference = ", ".join(describe(base, port) for base, port in sorted(netlist.items()))
        if lef:
            report.item("ports lef", compare_ports(netlist, lef[0]),
                        "%d ports, %d bits, as the netlist" % (len(lef[0]), len(bits_of(lef[0]))))
        for corner, model in models.items():
            if model:
                report.item("ports liberty %s" % corner, compare_ports(netlist, model.ports),
                            "%d ports, %d bits, as the netlist" % (len(model.ports), len(bits_of(model.ports))))
        for (mode, corner), sdc in constraints.items():
            if sdc:
                for note in sdc.notes:
                    print("NOTE sdc %s %s: %s" % (mode, corner, note))
                unnamed = sorted(set(bits_of(netlist)) - sdc.named)
                report.item("ports sdc %s %s" % (mode, corner),
                            ["names no constraint on %s" % names_of(unnamed)] if unnamed else [],
                            "names every port of the netlist, directions agree")
        print("NOTE netlist ports: %s" % reference)

    # Supply pins of the abstract and the models
    if lef:
        for corner, model in models.items():
            if model:
                supply = {"POWER": "primary_power", "GROUND": "primary_ground"}
                lef_supply = {name: supply[use] for name, use in lef[1].items()}
                report.item("supply liberty %s" % corner,
                            [] if lef_supply == model.supply else
                            ["LEF supply pins %s, Liberty pg_pins %s" % (sorted(lef_supply.items()),
                                                                         sorted(model.supply.items()))],
                            "pg_pins %s as the LEF" % ", ".join(sorted(model.supply)))

    # Abstract size against the die
    die = view(report, "size", read_die, args.def_file)
    if lef and die:
        width, height, units = die
        off = [abs(lef[2][0] - width) * units >= 0.5, abs(lef[2][1] - height) * units >= 0.5]
        report.item("size", ["LEF SIZE %g BY %g, die %g x %g um" % (lef[2] + (width, height))] if any(off) else [],
                    "LEF SIZE %g BY %g um is the die" % lef[2])
    elif lef:
        report.item("size", ["not checked: no die area"], "")

    # Clock pins and input arcs of each model
    clock_ports = set()
    for sdc in constraints.values():
        if sdc:
            clock_ports |= sdc.clocks
    for corner, model in models.items():
        sdc = constraints.get((args.model_mode, corner))
        if not model or not sdc:
            report.item("arcs liberty %s" % corner, ["not checked: the model or its %s SDC is unreadable or missing"
                                                     % args.model_mode], "")
            continue
        problems = []
        if not model.clocks:
            problems.append("no pin with clock : true")
        for bit in sorted(clock_ports - model.clocks):
            problems.append("clock port %s has no clock : true" % bit)
        for bit in sorted(model.clocks - clock_ports):
            problems.append("pin %s has clock : true and no SDC clocks it" % bit)
        for bit in sorted(model.clocks):
            if not {timing.kind for timing in model.timings.get(bit, [])} & {"min_pulse_width", "minimum_period"}:
                problems.append("clock pin %s has no pulse width or period arc" % bit)
        report.item("clocks liberty %s" % corner, problems, "clock pins %s" % ", ".join(sorted(model.clocks)))

        problems = []
        budgeted = 0
        excused = collections.defaultdict(list)
        inputs = sorted(bit for bit, direction in bits_of(model.ports).items() if direction == "input")
        for bit in inputs:
            arcs = {timing.kind for timing in model.timings.get(bit, []) if timing.related in model.clocks}
            has = {"setup": bool(arcs & {"setup_rising", "setup_falling"}),
                   "hold": bool(arcs & {"hold_rising", "hold_falling"})}
            if bit in sdc.clocks:
                excused["clock pin, whose own arcs are its pulse width and period"].append(bit)
            elif bit in sdc.case:
                excused["held at %s by set_case_analysis in %s mode" % (sdc.case[bit], args.model_mode)].append(bit)
            elif bit in sdc.input_delay:
                budgeted += 1
                for check in ("setup", "hold"):
                    if has[check]:
                        continue
                    if check in sdc.false_from.get(bit, set()):
                        excused["%s cut by set_false_path -%s from the port" % (check, check)].append(bit)
                    else:
                        problems.append("%s has set_input_delay and no %s arc" % (bit, check))
            elif bit in sdc.false_from or bit in sdc.max_from:
                reasons = sorted(set(sdc.max_from.get(bit, [])))
                if bit in sdc.false_from:
                    reasons.append("set_false_path -%s" % "/".join(sorted(sdc.false_from[bit])))
                excused["no set_input_delay and only %s from the port, so no setup and hold pair is due"
                        % " and ".join(reasons)].append(bit)
            else:
                problems.append("input %s has no set_input_delay, set_case_analysis or path exception in %s mode"
                                % (bit, args.model_mode))
        for reason, bits in sorted(excused.items()):
            report.excused("arcs liberty %s %s" % (corner, names_of(bits)), reason)
        report.item("arcs liberty %s" % corner, problems,
                    "%d inputs with set_input_delay in %s mode have a setup and a hold arc" % (budgeted,
                                                                                               args.model_mode))

    print("Views check %s: %d items, %d failed" % ("FAIL" if report.failures else "PASS", report.items,
                                                    report.failures))
    return 1 if report.failures else 0


def guarded():
    try:
        return main()
    except Exception as error:  # a crash is a failure of the check, never a silent pass
        print("FAIL views check stopped: %s: %s" % (type(error).__name__, error))
        print("Views check FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(guarded())
