"""Metal-only ECO map: the new logic of a functional ECO plan on the spare cells of the database.

The plan (flow/eco_cones.py) gives the new registers and the gates of the changed cones in whatever
cells synthesis chose. Here the gates become one combinational block whose inputs are the database's
nets and the new registers' outputs and whose outputs are the nets that the plan drives; synthesis
maps that block onto the kinds of gate that the spare clusters hold, for least area. Each mapped gate
and each new register then takes a free spare of its kind, nearest to the pins it connects to, with
registers first and gates in a few rounds, each round placing a gate at the point of least wire to its
pins and to the spares already chosen for its neighbours (the median along each axis). A kind that no free spare within the reach offers
stops the map, naming the cell and the place: that is a fault of the spare plan.

The map is written as lines for the ECO's first stage:
  flop SPARE REGISTER             a spare scan flop takes the new register's place
  gate SPARE MASTER NAME          a spare gate takes mapped gate NAME
  connect SPARE PIN REFERENCE     the pin leaves its tie net for the referenced net
  clock SPARE like REGISTER       the spare flop's clock pin joins REGISTER's clock net
  drive ...                       as in the plan
References are those of the plan: new NET, net NAME, pin INSTANCE PIN, port NAME, constant 0|1.
"""

import argparse
import math
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import CONNECTION, INSTANCE, Library, Netlist, PlanError, clean  # noqa: E402

TIE_KINDS = ("TIEHI", "TIELO")
FLOP_KINDS = ("SDF", "DFF")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)


def reference(words):
    kind = words[0]
    if kind in ("new", "net", "port", "constant"):
        return (kind, words[1])
    if kind == "pin":
        return (kind, words[1], words[2])
    raise PlanError(f"reference not understood: {' '.join(words)}")


def text_of(ref):
    return " ".join(ref)


class Plan:
    def __init__(self, path, library):
        self.registers = {}
        self.register_outputs = {}
        self.clocks = {}
        self.cells = {}
        self.connections = defaultdict(dict)
        self.drives = []
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "register":
                self.registers[words[1]] = words[2]
            elif words[0] == "output":
                self.register_outputs[words[3]] = (words[1], words[2])
            elif words[0] == "clock":
                self.clocks[words[1]] = words[3]
            elif words[0] == "cell":
                self.cells[words[1]] = words[2]
            elif words[0] == "connect":
                self.connections[words[1]][words[2]] = reference(words[3:])
            elif words[0] == "drive":
                if words[1] in ("pin", "net"):
                    self.drives.append((words[1], words[2], words[3], reference(words[4:])))
                elif words[1] == "output":
                    self.drives.append((words[1], words[2], None, reference(words[3:])))
                else:
                    raise PlanError(f"plan line not understood: {line}")
            else:
                raise PlanError(f"plan line not understood: {line}")
        for name, cell in self.cells.items():
            if not library.has(cell):
                raise PlanError(f"plan cell {name} is a {cell}, which no Liberty file gives")
        # A new register's output goes by its new net: the register is a spare of another name.
        register_nets = {(register, pin): net for net, (register, pin) in self.register_outputs.items()}

        def own(ref):
            if ref[0] == "pin" and ref[1] in self.registers:
                if (ref[1], ref[2]) not in register_nets:
                    raise PlanError(f"new register output {ref[1]}/{ref[2]} has no net in the plan")
                return ("new", register_nets[(ref[1], ref[2])])
            return ref
        for name in self.connections:
            self.connections[name] = {pin: own(ref) for pin, ref in self.connections[name].items()}
        self.drives = [(kind, first, second, own(ref)) for kind, first, second, ref in self.drives]

        # The net each gate drives
        self.output_of = {}
        for name, cell in self.cells.items():
            outputs = [(pin, ref) for pin, ref in self.connections[name].items() if library.is_output(cell, pin)]
            if len(outputs) != 1 or outputs[0][1][0] != "new":
                raise PlanError(f"plan cell {name} drives {len(outputs)} nets, not one new net")
            self.output_of[name] = outputs[0]


def verilog_of(expression, names):
    """A Liberty function tree as a Verilog expression over names."""
    kind = expression[0]
    if kind == "var":
        return names[expression[1]]
    if kind == "const":
        return "1'b1" if expression[1] else "1'b0"
    if kind == "not":
        return f"~({verilog_of(expression[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_of(expression[1], names)} {operator} {verilog_of(expression[2], names)})"


def patch_block(plan, library):
    """The plan's gates as one module: its text, the reference of each input and the net of each output."""
    gate_nets = {ref[1] for _, ref in plan.output_of.values()}
    driven = [ref for _, _, _, ref in plan.drives if ref[0] == "new"]
    outputs = sorted({ref[1] for ref in driven if ref[1] in gate_nets})
    inputs = {}
    wires = {}
    identifiers = {}

    def identifier(ref):
        if ref[0] == "new" and ref[1] in gate_nets:
            if ref[1] not in wires:
                wires[ref[1]] = f"w{len(wires)}"
            return wires[ref[1]]
        if ref[0] == "constant":
            return "1'b1" if ref[1] == "1" else "1'b0"
        key = text_of(ref)
        if key not in inputs:
            inputs[key] = f"i{len(inputs)}"
            identifiers[inputs[key]] = ref
        return inputs[key]

    lines = []
    for name in sorted(plan.cells):
        cell = plan.cells[name]
        out_pin, out_ref = plan.output_of[name]
        names = {pin.split("[")[0]: identifier(ref) for pin, ref in plan.connections[name].items()
                 if not library.is_output(cell, pin)}
        tree = library.trees[(cell, out_pin)]
        lines.append(f"  assign {identifier(out_ref)} = {verilog_of(tree, names)};  // {name} {cell}")
    ports = [f"input {i}" for i in sorted(identifiers, key=lambda n: int(n[1:]))]
    ports += [f"output o{index}" for index in range(len(outputs))]
    text = ["// ECO patch block, written by flow/spare_map.py from the ECO plan", "module eco_patch (",
            ",\n".join(f"  {port}" for port in ports), ");"]
    text += [f"  wire {wire};" for wire in sorted(wires.values(), key=lambda n: int(n[1:]))]
    text += lines
    text += [f"  assign o{index} = {wires[net]};" for index, net in enumerate(outputs)]
    text += ["endmodule", ""]
    return "\n".join(text), identifiers, {f"o{index}": net for index, net in enumerate(outputs)}


def read_mapped(path, library, allowed):
    """Gates and aliases of the mapped block."""
    text = Path(path).read_text()
    gates = []
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell not in allowed:
            raise PlanError(f"the mapped block uses {cell}, which no spare cluster holds")
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
        gates.append((clean(name), cell, pins))
    aliases = {clean(left): clean(right) for left, right in ASSIGN.findall(text)}
    return gates, aliases


def read_def(path):
    """Places of instances and ports, in micrometres."""
    places = {}
    ports = {}
    units = 1000.0
    section = None
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END COMPONENTS") or line.startswith("END PINS"):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+\S+", line)
                if match:
                    current = match.group(1).replace("\\", "")
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and current:
                    places[current] = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "pins":
                match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET", line)
                if match:
                    current = match.group(1).replace("\\", "")
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and current:
                    ports[current] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places, ports


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    """The point of least summed Manhattan distance to the points: the median along each axis."""
    def median(values):
        values = sorted(values)
        middle = len(values) // 2
        return values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2
    return (median([p[0] for p in points]), median([p[1] for p in points]))


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--plan", required=True, help="ECO plan of flow/eco_cones.py")
    parser.add_argument("--netlist", required=True, help="netlist of the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    parser.add_argument("--spares", required=True, help="spare cells: instance master cluster x_um y_um")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell used")
    parser.add_argument("--synthesize", required=True,
                        help="command that maps PATCH.v to OUT.v with the cells named after them")
    parser.add_argument("--scan-flop", required=True, help="spare kind that takes a new register")
    parser.add_argument("--reach", type=float, required=True, help="largest distance of a spare from the centre of the pins it connects to, um")
    parser.add_argument("--repeater", required=True, help="spare kind that drives a long net of the map")
    parser.add_argument("--repeat-length", type=float, required=True,
                        help="half perimeter (um) of a net's pins above which its driver takes a repeater")
    parser.add_argument("--repeat-segment", type=float, default=100.0,
                        help="largest distance (um) between repeaters of a long net")
    parser.add_argument("--prefix", required=True, help="start of the names of the mapped block's inner nets")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        library = Library(arguments.lib)
        plan = Plan(arguments.plan, library)
        database = Netlist(arguments.netlist, library, physical=[r"TAPCELL.*", r"FILLER.*", r"DECAP.*"])
        places, ports = read_def(arguments.def_file)

        spares = []
        for line in Path(arguments.spares).read_text().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                raise PlanError(f"spare line not understood: {line}")
            # The database's place: a later stage of the base may have moved a spare.
            spares.append((words[0], words[1], words[2], places.get(words[0], (float(words[3]), float(words[4])))))
        if not spares:
            raise PlanError("no spare cells listed")
        for name, _, _, _ in spares:
            if name not in places or name not in database.cells:
                raise PlanError(f"spare {name} is not in the start database")
        kinds = Counter(master for _, master, _, _ in spares)
        gate_kinds = sorted(k for k in kinds if not k.startswith(TIE_KINDS) and not k.startswith(FLOP_KINDS))
        if arguments.scan_flop not in kinds:
            raise PlanError(f"no spare {arguments.scan_flop}")

        # The block and its mapping
        text, inputs, outputs = patch_block(plan, library)
        (work / "patch.v").write_text(text)
        (work / "mapped.v").unlink(missing_ok=True)
        command = shlex.split(arguments.synthesize) + [str(work / "patch.v"), str(work / "mapped.v")] + gate_kinds
        with open(work / "synthesis.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not (work / "mapped.v").exists():
            raise PlanError(f"synthesis of the patch block failed (exit {result.returncode}); see {work / 'synthesis.log'}")
        gates, aliases = read_mapped(work / "mapped.v", library, set(gate_kinds))
        print(f"Spare map: the plan's {len(plan.cells)} gates map onto {len(gates)} spare-kind gates "
              f"({', '.join(f'{k} {v}' for k, v in sorted(Counter(g[1] for g in gates).items()))})")

        # Names in the block: inputs are database references, outputs and internal nets new nets
        def block_ref(net):
            while net in aliases:
                net = aliases[net]
            if net in inputs:
                return inputs[net]
            if net in outputs:
                return ("new", outputs[net])
            if net in ("1'b0", "1'h0"):
                return ("constant", "0")
            if net in ("1'b1", "1'h1"):
                return ("constant", "1")
            return ("new", f"{arguments.prefix}{net}")
        # An output that is another net (an alias) takes no gate: its drive reads that net.
        output_alias = {}
        for port, net in outputs.items():
            target = port
            while target in aliases:
                target = aliases[target]
            if target != port and not any(port in pins.values() for _, _, pins in gates):
                output_alias[net] = block_ref(target)

        # Places of references
        def place_of(ref):
            if ref[0] == "pin":
                return [places[ref[1].replace("\\", "")]] if ref[1].replace("\\", "") in places else []
            if ref[0] == "port":
                return [ports[ref[1]]] if ref[1] in ports else []
            if ref[0] == "net":
                net = ref[1]
                if net in database.driver:
                    inst = database.driver[net][0]
                    return [places[inst]] if inst in places else []
                return [ports[net]] if net in ports else []
            return []

        # Anchors: the pins outside the block that each new net meets
        anchors = defaultdict(list)
        for kind, first, second, ref in plan.drives:
            if ref[0] != "new":
                continue
            if kind == "pin" and first not in plan.registers:
                anchors[ref[1]] += place_of(("pin", first, second))
            elif kind == "net":
                net = database.cells[first][1].get(second) if first in database.cells else None
                for inst, _ in database.loads.get(net, []):
                    if inst in places:
                        anchors[ref[1]].append(places[inst])
            elif kind == "output":
                anchors[ref[1]] += place_of(("port", first))

        # Elements to place: the new registers and the mapped gates, each with the nets it joins
        # (new nets, by name) and the places of the database pins it meets directly
        free = defaultdict(list)
        for name, master, cluster, place in spares:
            free[master].append((name, cluster, place))
        register_d = {}
        for kind, first, second, ref in plan.drives:
            if kind == "pin" and first in plan.registers:
                register_d[first] = (second, ref)
        gate_pins = {name: pins for name, _, pins in gates}
        net_gates = defaultdict(set)
        driver_gate = {}
        for name, cell, pins in gates:
            for pin, net in pins.items():
                net_gates[net].add(name)
                if library.is_output(cell, pin):
                    driver_gate[net] = name

        elements = {}
        for name in sorted(plan.registers):
            refs = [("new", net) for net, (register, _) in plan.register_outputs.items() if register == name]
            if name in register_d:
                refs.append(register_d[name][1])
            elements[name] = (arguments.scan_flop, refs)
        for name, cell, pins in gates:
            elements[name] = (cell, [block_ref(net) for net in pins.values()])
        joins = defaultdict(set)
        external = {}
        for name, (_, refs) in elements.items():
            points = []
            for ref in refs:
                if ref[0] == "new":
                    joins[ref[1]].add(name)
                    points += anchors.get(ref[1], [])
                else:
                    points += place_of(ref)
            external[name] = points

        # Long wires start at registers: a new register and the gates of its data cone sit by the
        # database pins of that cone, and another gate is not drawn towards a register whose output
        # it reads. A path that crosses
        # the block then crosses it from register to register, with a whole cycle, and the gates of
        # a late input, such as one behind an input port, stay beside it.
        register_nets = {net for net in plan.register_outputs}
        fixed = {}
        cone_of = {}
        for name in sorted(plan.registers):
            if name not in register_d:
                continue
            points = []
            members = []
            seen = set()
            stack = [register_d[name][1]]
            while stack:
                ref = stack.pop()
                if text_of(ref) in seen:
                    continue
                seen.add(text_of(ref))
                if ref[0] != "new":
                    points += place_of(ref)
                    continue
                if ref[1] in register_nets:
                    continue
                for gate in joins[ref[1]]:
                    if gate in plan.registers:
                        continue
                    cell = next(c for g, c, _ in gates if g == gate)
                    if not any(library.is_output(cell, pin) and block_ref(net) == ref for pin, net in gate_pins[gate].items()):
                        continue
                    members.append(gate)
                    for pin, net in gate_pins[gate].items():
                        if not library.is_output(cell, pin):
                            stack.append(block_ref(net))
            if points:
                fixed[name] = centre(points)
                # The gates of the data cone sit with their register.
                for gate in members:
                    cone_of.setdefault(gate, name)
        for gate, register in cone_of.items():
            fixed[gate] = fixed[register]

        def neighbours(name):
            """Elements that share a net with name, but for registers whose output name reads."""
            found = []
            for ref in elements[name][1]:
                if ref[0] != "new":
                    continue
                for other in joins[ref[1]]:
                    if other == name:
                        continue
                    if other in plan.registers and ref[1] in register_nets and plan.register_outputs[ref[1]][0] == other:
                        continue
                    found.append(other)
            return found

        # Rounds: each element at the point of least wire to its database pins and to the elements it
        # shares a net with, then the nearest free spare of its kind, registers first
        positions = {name: centre(points) for name, points in external.items() if points}
        positions.update(fixed)
        chosen = {}
        for _ in range(len(elements)):
            missing = [name for name in elements if name not in positions]
            if not missing:
                break
            for name in missing:
                near = [positions[other] for other in neighbours(name) if other in positions]
                if near:
                    positions[name] = centre(near)
        order = [name for name in sorted(elements) if name in plan.registers] + \
            [name for name in sorted(elements) if name not in plan.registers]
        for round_index in range(4):
            for name in list(chosen):
                free[elements[name][0]].append(chosen.pop(name))
            for name in order:
                kind = elements[name][0]
                if name not in positions:
                    raise PlanError(f"{name} has no placed pin to start from")
                target = positions[name]
                options = sorted(free[kind], key=lambda s: (distance(s[2], target), s[0]))
                if not options or distance(options[0][2], target) > arguments.reach:
                    what = "register" if name in plan.registers else "mapped gate"
                    raise PlanError(f"no free spare {kind} within {arguments.reach} um of "
                                    f"({target[0]:.1f}, {target[1]:.1f}) for {what} {name}")
                chosen[name] = options[0]
                free[kind].remove(options[0])
            for name in order:
                if name in fixed:
                    continue
                points = list(external[name]) + [chosen[other][2] for other in neighbours(name)]
                positions[name] = centre(points)
        register_spare = {name: spare for name, spare in chosen.items() if name in plan.registers}
        gate_spare = {name: spare for name, spare in chosen.items() if name not in plan.registers}
        chosen = {name: spare[2] for name, spare in register_spare.items()}
        lines = []

        # Repeaters
        # A net of the map whose pins span more than --repeat-length (half the perimeter of their box)
        # is driven through spare buffers, since the spare gates and flops are of the weakest drives and
        # such a wire is slow: one next to its driver, and one more every --repeat-segment along the line
        # from the driver to its farthest load.
        places_of = {name: spare[2] for name, spare in list(register_spare.items()) + list(gate_spare.items())}
        drivers = {}
        loads = defaultdict(list)
        for name in plan.registers:
            for net, (register, _) in plan.register_outputs.items():
                if register == name:
                    drivers[("new", net)] = name
            if name in register_d and register_d[name][1][0] == "new":
                loads[register_d[name][1]].append(places_of[name])
        for name, cell, pins in gates:
            for pin, net in pins.items():
                ref = block_ref(net)
                if ref[0] != "new":
                    continue
                if library.is_output(cell, pin):
                    drivers[ref] = name
                else:
                    loads[ref].append(places_of[name])
        repeated = {}
        links = {}
        repeaters = []
        long_nets = []
        for ref in sorted(drivers, key=text_of):
            sinks = loads.get(ref, []) + anchors.get(ref[1], [])
            points = [places_of[drivers[ref]]] + sinks
            span = (max(p[0] for p in points) - min(p[0] for p in points)) + \
                (max(p[1] for p in points) - min(p[1] for p in points))
            if span <= arguments.repeat_length:
                continue
            origin = places_of[drivers[ref]]
            far = max(sinks, key=lambda point: (distance(origin, point), point)) if sinks else origin
            count = max(1, math.ceil(distance(origin, far) / arguments.repeat_segment))
            chain = []
            for index in range(count):
                point = (origin[0] + (far[0] - origin[0]) * index / count, origin[1] + (far[1] - origin[1]) * index / count)
                options = sorted(free[arguments.repeater], key=lambda s: (distance(s[2], point), s[0]))
                if not options or distance(options[0][2], point) > arguments.reach:
                    raise PlanError(f"no free spare {arguments.repeater} within {arguments.reach} um of "
                                    f"({point[0]:.1f}, {point[1]:.1f}) for the {span:.0f} um net {ref[1]}")
                spare = options[0]
                free[arguments.repeater].remove(spare)
                chain.append(spare)
            nets = [("new", f"{arguments.prefix}repeat_{len(repeaters) + index + 1}") for index in range(count)] + [ref]
            repeated[ref] = nets[0]
            links[ref] = [(nets[index + 1], spare[2]) for index, spare in enumerate(chain)]
            for index, spare in enumerate(chain):
                repeaters.append((spare, nets[index], nets[index + 1], ref, span))
                gate_spare[f"repeat_{len(repeaters)}"] = spare
            long_nets.append((ref, span, count))
        print(f"Spare map: {len(long_nets)} nets longer than {arguments.repeat_length:.0f} um driven through "
              f"{len(repeaters)} spare {arguments.repeater}" +
              "".join(f"; {ref[1]} {span:.0f} um through {count}" for ref, span, count in long_nets))

        def driven(ref):
            return repeated.get(ref, ref)

        # A load of a repeated net reads the output of the repeater nearest to it: the chain runs
        # towards the farthest load, and a load near its start would otherwise take a wire back
        # along the whole chain.
        relinked = []

        def nearest_link(ref, place, load):
            if ref not in links:
                return ref
            best = min(links[ref], key=lambda link: (distance(link[1], place), text_of(link[0])))[0]
            if best != ref:
                relinked.append(f"{load} on {best[1]}")
            return best

        # Copies of a database net
        # A net and the outputs of the buffers it feeds, and theirs, carry one value; a spare reads the
        # copy whose driver is nearest, so that no net of the database gains a long branch. Nets that
        # the plan patches are read as they are.
        patched = set()
        for kind, first, second, _ in plan.drives:
            if kind == "net" and first in database.cells:
                patched.add(database.cells[first][1].get(second))

        def is_buffer(inst):
            return database.cells[inst][0].startswith("BUF")

        def copies(net):
            root = net
            for _ in range(64):
                driver = database.driver.get(root)
                if driver is None or not is_buffer(driver[0]):
                    break
                root = database.cells[driver[0]][1]["A"]
            found = [root]
            index = 0
            while index < len(found):
                for inst, pin in database.loads.get(found[index], []):
                    if is_buffer(inst) and pin == "A":
                        found.append(database.cells[inst][1]["Y"])
                index += 1
            return found

        substituted = {}

        def nearest_copy(ref, place):
            if ref[0] != "net" or ref[1] in patched:
                return ref
            members = [net for net in copies(ref[1]) if net not in patched and net in database.driver]
            best = min(members, key=lambda net: (distance(places.get(database.driver[net][0], (1e9, 1e9)), place), net),
                       default=ref[1])
            if best != ref[1]:
                substituted[ref[1]] = best
            return ("net", best)

        # Lines
        for name in sorted(register_spare):
            spare = register_spare[name][0]
            lines.append(f"flop {spare} {name}")
            if name in plan.clocks:
                lines.append(f"clock {spare} like {plan.clocks[name]}")
            for net, (register, pin) in sorted(plan.register_outputs.items()):
                if register == name:
                    lines.append(f"connect {spare} {pin} {text_of(driven(('new', net)))}")
            if name in register_d:
                pin, ref = register_d[name]
                ref = output_alias.get(ref[1], ref) if ref[0] == "new" else nearest_copy(ref, register_spare[name][2])
                ref = nearest_link(ref, register_spare[name][2], f"{spare}/{pin}")
                lines.append(f"connect {spare} {pin} {text_of(ref)}")
        for name, cell, pins in sorted(gates):
            spare = gate_spare[name][0]
            lines.append(f"gate {spare} {cell} {name}")
            for pin, net in sorted(pins.items()):
                ref = block_ref(net)
                if library.is_output(cell, pin):
                    ref = driven(ref)
                else:
                    ref = nearest_link(nearest_copy(ref, gate_spare[name][2]), gate_spare[name][2], f"{spare}/{pin}")
                lines.append(f"connect {spare} {pin} {text_of(ref)}")
        for spare, source, target, _, _ in repeaters:
            lines.append(f"gate {spare[0]} {arguments.repeater} repeater")
            lines.append(f"connect {spare[0]} A {text_of(source)}")
            lines.append(f"connect {spare[0]} Y {text_of(target)}")
        for kind, first, second, ref in plan.drives:
            if kind == "pin" and first in plan.registers:
                continue
            if ref[0] == "new":
                ref = output_alias.get(ref[1], ref)
            if kind == "output":
                lines.append(f"drive output {first} {text_of(ref)}")
            else:
                lines.append(f"drive {kind} {first} {second} {text_of(ref)}")
        Path(arguments.out).write_text("\n".join(lines) + "\n")
        print(f"Spare map: {len(relinked)} loads of repeated nets read an earlier repeater" +
              "".join(f"; {item}" for item in relinked))
        print(f"Spare map: {len(substituted)} inputs read a nearer buffered copy of their net" +
              "".join(f"; {old} as {new}" for old, new in sorted(substituted.items())))

        # Report: spares by kind, and each one's distance from the pins of its fan-in
        report = ["spare instance master cluster role distance_to_fanin_um(max) x_um y_um"]
        used = Counter()
        worst = 0.0
        for name, spare in sorted(register_spare.items()):
            used[arguments.scan_flop] += 1
            _, d_ref = register_d.get(name, (None, None))
            fan_in = [chosen.get(plan.register_outputs.get(d_ref[1], (None,))[0])] if d_ref and d_ref[0] == "new" else []
            fan_in = [p for p in fan_in if p] + (place_of(nearest_copy(d_ref, spare[2])) if d_ref and d_ref[0] != "new" else [])
            for net, gate in driver_gate.items():
                if d_ref and block_ref(net) == d_ref:
                    fan_in.append(gate_spare[gate][2])
            far = max((distance(spare[2], p) for p in fan_in), default=0.0)
            worst = max(worst, far)
            report.append(f"{spare[0]} {arguments.scan_flop} {spare[1]} {name} {far:.1f} {spare[2][0]:.2f} {spare[2][1]:.2f}")
        for name, cell, pins in sorted(gates):
            spare = gate_spare[name]
            used[cell] += 1
            fan_in = []
            for pin, net in pins.items():
                if library.is_output(cell, pin):
                    continue
                ref = block_ref(net)
                if ref[0] == "new":
                    if net in driver_gate:
                        fan_in.append(gate_spare[driver_gate[net]][2])
                    owner = plan.register_outputs.get(ref[1])
                    if owner and owner[0] in chosen:
                        fan_in.append(chosen[owner[0]])
                else:
                    fan_in += place_of(nearest_copy(ref, spare[2]))
            far = max((distance(spare[2], p) for p in fan_in), default=0.0)
            worst = max(worst, far)
            report.append(f"{spare[0]} {cell} {spare[1]} {name} {far:.1f} {spare[2][0]:.2f} {spare[2][1]:.2f}")
        previous = {}
        for spare, source, target, ref, span in repeaters:
            used[arguments.repeater] += 1
            far = distance(spare[2], previous.get(ref, places_of[drivers[ref]]))
            previous[ref] = spare[2]
            worst = max(worst, far)
            report.append(f"{spare[0]} {arguments.repeater} {spare[1]} repeater:{ref[1]} {far:.1f} {spare[2][0]:.2f} {spare[2][1]:.2f}")
        report.append("used " + " ".join(f"{k}={v}" for k, v in sorted(used.items())))
        report.append(f"largest distance to fan-in {worst:.1f} um")
        Path(arguments.report).write_text("\n".join(report) + "\n")
        print("\n".join(report))
        print(f"Spare map: {sum(used.values())} spares used ({' '.join(f'{k} {v}' for k, v in sorted(used.items()))}), "
              f"largest distance to fan-in {worst:.1f} um: pass")
        return 0
    except (PlanError, OSError, KeyError) as error:
        print(f"Spare map: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
