"""Functional ECO plan: the fan-in cones of the target endpoints, from a new synthesized netlist, as edits of
the database of an old one.

Synthesis of a changed RTL restructures far more logic than changed, so the targets are named (the
registers and output ports that the RTL change writes), and the plan copies their cones only. Every
endpoint is then simulated in both netlists on the same random values of registers and inputs, and
the plan fails if an endpoint that is not a target gives a different value. The equivalence check of
the edited netlist against the new RTL proves the rest.
"""

import argparse
import gzip
import hashlib
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from collections import Counter, defaultdict
from pathlib import Path

# Cells whose outputs start a cone and whose inputs end one
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC|fakeram)")
# Draws of uniform words combined for each block of a leaf's bits: 1/2, 1/8, 7/8, 1/64, 63/64
BIASES = [(1, "and"), (3, "and"), (3, "or"), (6, "and"), (6, "or")]
INVERTER = "INVx1_ASAP7_75t_R"
# Gates of a rectified patch point (see plan)
RECTIFY_AND = "AND2x2_ASAP7_75t_R"
RECTIFY_OR = "OR2x2_ASAP7_75t_R"
CONSTANTS = {"1'b0": "0", "1'h0": "0", "1'b1": "1", "1'h1": "1"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)


class PlanError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Library:
    """Output pins of each cell, with the function of each combinational one."""

    def __init__(self, paths):
        self.outputs = defaultdict(dict)
        self.trees = {}
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as source:
                cell = None
                pin = None
                direction = None
                for line in source:
                    match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if match:
                        cell, pin = match.group(1), None
                        self.outputs.setdefault(cell, {})
                        continue
                    match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if match:
                        pin, direction = match.group(1), None
                        continue
                    match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                    if match and cell and pin:
                        direction = match.group(1)
                        if direction == "output":
                            self.outputs[cell].setdefault(pin, None)
                        continue
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                    if match and cell and pin and direction == "output":
                        self.outputs[cell][pin] = compile_function(match.group(1), f"{cell}/{pin}")
                        self.trees[(cell, pin)] = parse_function(match.group(1), f"{cell}/{pin}")

    def has(self, cell):
        return cell in self.outputs

    def is_output(self, cell, pin):
        return pin.split("[")[0] in self.outputs[cell]


def compile_function(text, where):
    """A Liberty function as Python over words of bits, masked by M."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|']|\d", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise PlanError(f"{where}: function {text!r} not understood")
    python = []
    for token in tokens:
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            python.append(f"value[{token!r}]")
        elif token == "0":
            python.append("0")
        elif token == "1":
            python.append("mask")
        else:
            python.append({"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}.get(token, None) or "")
            if token == "'":
                raise PlanError(f"{where}: postfix complement in {text!r} not supported")
    return eval(f"lambda value, mask: ({' '.join(python)}) & mask")


def parse_function(text, where):
    """A Liberty function as a tree: ("var", pin), ("const", bit), ("not", a), ("and" | "or" | "xor", a, b)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|]|\d", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise PlanError(f"{where}: function {text!r} ends early")
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = either()
            if take() != ")":
                raise PlanError(f"{where}: unbalanced function {text!r}")
            return tree
        if token in ("0", "1"):
            return ("const", token == "1")
        return ("var", token)

    def both():
        tree = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, primary())
        return tree

    def differ():
        tree = both()
        while peek() == "^":
            take()
            tree = ("xor", tree, both())
        return tree

    def either():
        tree = differ()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, differ())
        return tree

    tree = either()
    if position != len(tokens):
        raise PlanError(f"{where}: function {text!r} not understood")
    return tree


def smt_term(tree, inputs):
    if tree[0] == "var":
        return inputs[tree[1]]
    if tree[0] == "const":
        return "true" if tree[1] else "false"
    if tree[0] == "not":
        return f"(not {smt_term(tree[1], inputs)})"
    return f"({tree[0]} {smt_term(tree[1], inputs)} {smt_term(tree[2], inputs)})"


class Prover:
    """Equality of cones by an SMT solver, with registers, macros and inputs as free leaves.

    An output port's net read inside the block stands for its cone, and patched nets of the old
    netlist (overrides) for their new nets' cones. An undecided or failed query counts as different.
    """

    def __init__(self, overrides=None, solver="z3", seconds=60):
        self.overrides = overrides or {}
        self.solver = solver
        self.seconds = seconds

    def query(self, cones, left=None):
        """The query that the first cone (or left(terms), an expression of all but the last) differs
        from the last."""
        declarations = {}
        definitions = []
        memos = {}

        def term(netlist, net, is_root):
            memo = memos.get(id(netlist))
            if memo is None:
                memo = memos[id(netlist)] = {}
                if netlist is self.overrides.get("netlist"):
                    for old_net, new_net in self.overrides["nets"].items():
                        memo[(old_net, False)] = memo[(old_net, True)] = term(self.overrides["new"], new_net, True)

            def at_leaf(leaf):
                if leaf[0] == "constant":
                    return "true" if leaf[1] == "1" else "false"
                if leaf[0] == "output":
                    return term(netlist, leaf[1], True)
                name = "leaf_" + re.sub(r"\W", "_", " ".join(leaf))
                declarations[name] = f"(declare-const {name} Bool)"
                return name

            def at_gate(name, pin, inputs):
                cell = netlist.cells[name][0]
                text = smt_term(netlist.library.trees[(cell, pin)], {p.split("[")[0]: v for p, v in inputs.items()})
                definition = f"net_{len(definitions)}"
                definitions.append(f"(define-fun {definition} () Bool {text})")
                return definition
            return netlist.walk(net, memo, is_root, at_leaf, at_gate)

        terms = [term(netlist, net, True) for netlist, net in cones]
        lhs = left(terms) if left else terms[0]
        return "\n".join(list(declarations.values()) + definitions +
                         [f"(assert (not (= {lhs} {terms[-1]})))", "(check-sat)"])

    def equal(self, cones):
        return self.decide(self.query(cones))

    def decide(self, text):
        try:
            result = subprocess.run([self.solver, "-in", f"-T:{self.seconds}"], input=text, capture_output=True, text=True)
        except OSError as error:
            raise PlanError(f"the SMT solver did not run: {error}")
        answer = result.stdout.strip().splitlines()[-1:] or [""]
        if answer[0] not in ("sat", "unsat", "unknown", "timeout"):
            raise PlanError(f"the SMT solver answered {result.stdout.strip()!r} {result.stderr.strip()!r}")
        return answer[0] == "unsat"


class Netlist:
    def __init__(self, path, library, physical=(), held=None):
        text = Path(path).read_text()
        self.library = library
        # Inputs held at a value, such as the scan enable in functional mode
        self.held = dict(held or {})
        self.inputs = set()
        self.output_ports = set()
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.output_ports).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = clean(name)
            if not library.has(cell):
                if any(re.fullmatch(pattern, cell) for pattern in physical):
                    continue
                raise PlanError(f"{path}: cell {cell} of {name} is in no Liberty file given")
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if library.is_output(cell, pin):
                    if net in self.driver:
                        raise PlanError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise PlanError(f"{path}: no cells read")

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def inputs_of(self, name):
        cell, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if not self.library.is_output(cell, pin))

    def endpoints(self):
        """Register and macro inputs, and output ports, each with the net that feeds it."""
        points = {}
        for name, (cell, pins) in self.cells.items():
            if self.sequential(name):
                for pin, net in pins.items():
                    if not self.library.is_output(cell, pin):
                        points[f"{name}/{pin}"] = net
        for port in self.output_ports:
            points[port] = port
        return points

    def leaf(self, net, is_root=False):
        """The leaf that net is, or None for a gate's output: registers, macros, inputs and constants.

        An output port's net is a leaf where other logic reads it, so that this logic keeps its cone
        when only the port's own cone changes.
        """
        if net in CONSTANTS:
            return ("constant", CONSTANTS[net])
        if net in self.held:
            return ("constant", self.held[net])
        if net in self.inputs:
            return ("port", net)
        if net in self.output_ports and not is_root:
            return ("output", net)
        if net not in self.driver:
            raise PlanError(f"net {net} has no driver")
        name, pin = self.driver[net]
        if self.sequential(name):
            return ("register", name, pin)
        return None

    def walk(self, net, memo, is_root, at_leaf, at_gate):
        """Post-order evaluation of net's cone, without recursion."""
        stack = [(net, is_root)]
        while stack:
            current, root = stack[-1]
            if (current, root) in memo:
                stack.pop()
                continue
            leaf = self.leaf(current, root)
            if leaf is not None:
                memo[(current, root)] = at_leaf(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            waiting = [(n, False) for _, n in self.inputs_of(name) if (n, False) not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[(current, root)] = at_gate(name, pin, {p: memo[(n, False)] for p, n in self.inputs_of(name)})
            stack.pop()
        return memo[(net, is_root)]


class Hasher:
    """Structural identity of cones; the table is shared, so identical cones get one number in both netlists."""

    def __init__(self):
        self.table = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def cone(self, netlist, net, memo, is_root=False):
        def at_gate(name, pin, inputs):
            return self.number(("gate", netlist.cells[name][0], pin) + tuple(sorted(inputs.items())))
        return netlist.walk(net, memo, is_root, self.number, at_gate)


class Simulator:
    """Values of cones on random words of bits, with registers, macros and inputs as free leaves."""

    def __init__(self, vectors, seed):
        self.mask = (1 << vectors) - 1
        self.bytes = vectors // 8
        self.seed = seed
        self.leaves = {}

    def leaf_value(self, leaf):
        """Bits of a leaf, in blocks of equal width with a 1 drawn at 1/2, 1/8, 7/8, 1/64 and 63/64.

        The skewed blocks reach decodes of wide buses, such as one register address, that even
        draws would almost never hit.
        """
        if leaf[0] == "constant":
            return self.mask if leaf[1] == "1" else 0
        if leaf not in self.leaves:
            width = self.bytes * 8 // len(BIASES)
            block_mask = (1 << width) - 1
            value = 0
            for index, (draws, combine) in enumerate(BIASES):
                bits = block_mask if combine == "and" else 0
                for draw in range(draws):
                    word = self.draw(f"{leaf}:{index}:{draw}", width)
                    bits = bits & word if combine == "and" else bits | word
                value |= bits << (index * width)
            self.leaves[leaf] = value
        return self.leaves[leaf]

    def draw(self, key, width):
        stream = b""
        counter = 0
        while len(stream) * 8 < width:
            stream += hashlib.sha256(f"{self.seed}:{key}:{counter}".encode()).digest()
            counter += 1
        return int.from_bytes(stream, "little") & ((1 << width) - 1)

    def value(self, netlist, net, memo, is_root=False, outputs=None, forced=None):
        """outputs gives the value of an output port's net where other logic reads it, and forced
        fixed values of some leaves."""
        def at_leaf(leaf):
            if leaf[0] == "output" and outputs is not None:
                return outputs(leaf[1])
            if forced and leaf in forced:
                return forced[leaf]
            return self.leaf_value(leaf)

        def at_gate(name, pin, inputs):
            function = netlist.library.outputs[netlist.cells[name][0]][pin]
            if function is None:
                raise PlanError(f"cell {netlist.cells[name][0]} has no function on {pin}")
            return function({p.split("[")[0]: v for p, v in inputs.items()}, self.mask)
        return netlist.walk(net, memo, is_root, at_leaf, at_gate)


def flipped_registers(old, database, simulator, old_value, rounds=6):
    """Registers that the database holds in the complement, as the layout's repair may leave them.

    A register is flipped where its next state in the database is the complement of the old
    netlist's, with the flipped registers' outputs complemented in turn; the search repeats until no
    register changes side. Its gates keep their functions, since the repair puts inverters on the
    register's loads, so only a direct read of the register needs one.
    """
    registers = [name for name in old.cells if old.sequential(name) and "D" in old.cells[name][1]
                 and name in database.cells and "D" in database.cells[name][1]]
    flipped = set()
    for _ in range(rounds):
        forced = {("register", name, "QN"): ~simulator.leaf_value(("register", name, "QN")) & simulator.mask
                  for name in flipped}
        values = {}

        def database_value(net):
            return simulator.value(database, net, values, is_root=True, outputs=database_value, forced=forced)
        found = set()
        unmatched = []
        for name in registers:
            before = old_value(old.cells[name][1]["D"])
            after = database_value(database.cells[name][1]["D"])
            if after == before:
                continue
            if after == ~before & simulator.mask:
                found.add(name)
            else:
                unmatched.append(name)
        if found == flipped and not unmatched:
            return flipped
        flipped = found
    raise PlanError(f"the database's registers do not match the old netlist's: {' '.join(sorted(unmatched)[:10])}")


def verify_patches(simulator, old, new, old_points, new_points, shared, patches, new_value):
    """Endpoints whose value in the old netlist, with the patch points given their new nets'
    values, still differs from the new netlist."""
    patched_values = {}

    def patched_value(net):
        return simulator.value(old, net, patched_values, is_root=True, outputs=patched_value)
    for net in patches:
        patched_values[(net, True)] = patched_values[(net, False)] = new_value(patches[net])
    return [key for key in shared if patched_value(old_points[key]) != new_value(new_points[key])]


def unit_of(name):
    head = name.split(".")[0].split("/")[0]
    return head if head.startswith("u_") and "." in name else "(top)"


def matcher(patterns):
    expressions = [re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$") for pattern in patterns]
    return lambda name: [e.pattern for e in expressions if e.match(name)]


def plan(old, new, database, prefix, units, vectors=4096, seed=1, threads=4, inserted=(), rectify=False):
    """Edits that give the database of the old netlist the function of the new one.

    inserted names registers of the old netlist that layout added and the RTL lacks (scan lockup
    latches, where the old netlist is a database's own); they are not counted as removed.
    """
    old_points = old.endpoints()
    new_points = new.endpoints()
    if set(new.inputs) != set(old.inputs) or set(new.output_ports) != set(old.output_ports):
        raise PlanError("the netlists' ports differ")
    is_inserted = matcher(inserted) if inserted else (lambda name: False)
    removed_registers = sorted({key.split("/")[0] for key in old_points if key not in new_points and
                                not is_inserted(key.split("/")[0])} - set(new.cells))
    new_registers = sorted({key.split("/")[0] for key in new_points if key not in old_points} - set(old.cells))
    for name in new_registers:
        if name in database.cells:
            raise PlanError(f"new register {name} already names a cell of the database")
    shared = sorted(key for key in new_points if key in old_points)

    # Values on random words, output ports evaluated through (no cut)
    simulator = Simulator(vectors, seed)
    new_values = {}
    old_values = {}

    def new_value(net):
        return simulator.value(new, net, new_values, is_root=True, outputs=new_value)

    def old_value(net):
        return simulator.value(old, net, old_values, is_root=True, outputs=old_value)

    changed = [key for key in shared if new_value(new_points[key]) != old_value(old_points[key])]

    # Patch points
    # Each changed endpoint's cones are matched from the endpoint down, gate for gate while the
    # cells agree. Where a pair of nets differs in value and their gates differ, the old net takes
    # the new net's function; below a pair with equal values nothing changes.
    patches = {}
    conflicts = set()
    root_patches = []

    def same_gate(old_net, new_net):
        old_name, old_pin = old.driver[old_net]
        new_name, new_pin = new.driver[new_net]
        family = lambda cell: cell.split("_ASAP7")[0].rstrip("0123456789x")
        return family(old.cells[old_name][0]) == family(new.cells[new_name][0]) and old_pin == new_pin and \
            [p for p, _ in old.inputs_of(old_name)] == [p for p, _ in new.inputs_of(new_name)]

    def pairs_of(old_name, new_name):
        return list(zip([net for _, net in old.inputs_of(old_name)], [net for _, net in new.inputs_of(new_name)]))

    allowed = matcher(units) if units else (lambda name: True)

    matched = {}

    def matched_pairs():
        return [pair for result in matched.values() if result for pair in result]

    def match(old_net, new_net, is_root=False):
        """Patches that make old_net carry new_net's value, or None where only a parent can."""
        key = (old_net, new_net, is_root)
        if key in matched:
            return matched[key]
        if old_value(old_net) == new_value(new_net):
            result = []
        elif old.leaf(old_net, True) is not None or (old_net in old.output_ports and not is_root):
            result = None
        elif new.leaf(new_net, True) is None and same_gate(old_net, new_net):
            result = []
            for old_input, new_input in pairs_of(old.driver[old_net][0], new.driver[new_net][0]):
                below = match(old_input, new_input)
                if below is None:
                    result = [(old_net, new_net)]
                    break
                result += below
        else:
            result = [(old_net, new_net)]
        if result and result[0] == (old_net, new_net) and not is_root and \
                (old.driver[old_net][0] not in database.cells or not allowed(old.driver[old_net][0])):
            result = None
        matched[key] = result
        return result

    votes = defaultdict(Counter)

    def record(pairs):
        for old_net, new_net in pairs:
            votes[old_net][new_value(new_net)] += 1
            if old_net in patches and new_value(patches[old_net]) != new_value(new_net):
                conflicts.add(old_net)
            patches.setdefault(old_net, new_net)

    # Corresponding nets
    # With the new registers at their reset values the new design behaves as the old one, so a new
    # net that then takes an old net's value is that net's new form. Where all such new nets agree
    # on a value that differs from the old one, the old net is a patch point; the lowest of them
    # are patched, and what they feed follows.
    reset_values = {}
    forced = {("register", name, pin): simulator.mask for name in new_registers
              for pin in new.cells[name][1] if new.library.is_output(new.cells[name][0], pin)}

    def reset_value(net):
        return simulator.value(new, net, reset_values, is_root=True, outputs=reset_value, forced=forced)
    by_reset = defaultdict(list)
    for net, (name, pin) in new.driver.items():
        if not new.sequential(name):
            by_reset[reset_value(net)].append(net)
    corresponding = {}
    visited = set()
    for key in changed:
        stack = [old_points[key]]
        while stack:
            net = stack.pop()
            if net in visited or old.leaf(net, True) is not None:
                continue
            visited.add(net)
            name = old.driver[net][0]
            stack.extend(n for _, n in old.inputs_of(name))
            if name not in database.cells or not allowed(name) or net in old.output_ports:
                continue
            value = old_value(net)
            candidates = by_reset.get(value, [])
            full = {new_value(m) for m in candidates}
            if candidates and value not in full and len(full) == 1:
                corresponding[net] = candidates[0]
    for net, partner in corresponding.items():
        if not any(n in corresponding for _, n in old.inputs_of(old.driver[net][0])):
            patches[net] = partner
    corresponded = len(patches)
    still = set(verify_patches(simulator, old, new, old_points, new_points, shared, patches, new_value))

    for key in [key for key in changed if key in still]:
        pairs = match(old_points[key], new_points[key], is_root=True)
        if pairs is None:
            root_patches.append(key)
        else:
            record(pairs)
    # Where one old net was paired with new nets of different values, the value most paths asked
    # for wins; the check below patches any endpoint that this leaves wrong.
    for net in conflicts:
        value, count = votes[net].most_common(1)[0]
        patches[net] = next(n for n in [patches[net]] + [n for o, n in matched_pairs() if o == net] if new_value(n) == value)

    # Endpoints that the patches leave wrong, and those with no patch point, are patched at the
    # endpoint itself
    def verify():
        patched_values = {}

        def patched_value(net):
            return simulator.value(old, net, patched_values, is_root=True, outputs=patched_value)
        for net in patches:
            patched_values[(net, True)] = patched_values[(net, False)] = new_value(patches[net])
        return [key for key in shared if key not in root_patches and
                patched_value(old_points[key]) != new_value(new_points[key])]

    endpoint_patches = list(root_patches) + verify()
    port_patches = [key for key in endpoint_patches if key in old.output_ports]
    root_patches = [key for key in endpoint_patches if key not in old.output_ports]
    for key in port_patches:
        patches[key] = key
    remaining = verify()
    if remaining:
        raise PlanError(f"endpoints still differ after patching: {' '.join(remaining[:10])}")

    outside = [key for key in changed if not allowed(key)]

    # Nets that the database still drives from the same instance and pin as the old netlist, by
    # cone identity, for reuse
    hasher = Hasher()
    old_memo = {}
    new_memo = {}
    restructured_keys = [key for key in shared if
                         hasher.cone(new, new_points[key], new_memo, True) != hasher.cone(old, old_points[key], old_memo, True)]
    restructured = len(restructured_keys)

    # Proof
    # Random values can miss a change that only a rare input shows, such as one register address.
    # Every endpoint of the units that the RTL change writes whose cone synthesis restructured is
    # therefore proved equal to the new one, with the patch points standing for their new nets; an
    # endpoint that is not proved takes its whole new cone.
    prover = Prover({"netlist": old, "new": new, "nets": dict(patches)})
    to_prove = [key for key in restructured_keys if allowed(key) and key not in root_patches]
    with ThreadPoolExecutor(max_workers=threads) as pool:
        texts = [prover.query([(old, old_points[key]), (new, new_points[key])]) for key in to_prove]
        proved = list(pool.map(prover.decide, texts))
    unproved = [key for key, ok in zip(to_prove, proved) if not ok]
    for key in unproved:
        if key in old.output_ports:
            patches[key] = key
            port_patches.append(key)
        else:
            root_patches.append(key)
    endpoint_patches = root_patches + port_patches
    # An old net is reused where the patches cannot reach it, by identical cone or by a value that
    # is equal on every vector and then proved equal.
    # Nets that read a patched net, through gates and the output ports' nets, change with it and are
    # never reused.
    affected = set(patches)
    frontier = list(patches)
    while frontier:
        net = frontier.pop()
        for name, pin in old.loads.get(net, []):
            if old.sequential(name):
                continue
            cell = old.cells[name][0]
            for output_pin, output_net in old.cells[name][1].items():
                if old.library.is_output(cell, output_pin) and output_net not in affected:
                    affected.add(output_net)
                    frontier.append(output_net)
    # The layout's repair may keep a net's name for another function, for example where it puts an
    # inverter pair on a register's loads, so a database net is reused only where the database gives
    # it the old netlist's value, and every reuse is proved on the database itself.
    database_values = {}

    def database_value(net):
        return simulator.value(database, net, database_values, is_root=True, outputs=database_value)
    reusable = {}
    by_value = {}
    for net, (name, pin) in sorted(old.driver.items()):
        if database.driver.get(net) != (name, pin) or old.sequential(name) or net in affected:
            continue
        if database_value(net) != old_value(net):
            continue
        reusable.setdefault(hasher.cone(old, net, old_memo, True), net)
        by_value.setdefault(old_value(net), net)

    flipped = flipped_registers(old, database, simulator, old_value)

    # Rectification
    # A patch point whose new value only adds ones to the old one (new = old | g), or only takes
    # ones away (new = old & ~g), keeps its old cone: g is the AND of one net that the database
    # already carries and one new register's output or its complement, or that net alone. Such a
    # patch takes two or three gates where the new cone, which synthesis may build quite otherwise,
    # takes many; a metal-only ECO then needs few spares, near the logic it changes. Each
    # rectification is proved by the SMT solver; a patch point without one keeps its new cone.
    rectified = {}
    rectify_refuted = set()
    if rectify:
        mask = simulator.mask
        literals = [(None, mask, False, None)]
        for name in new_registers:
            cell, pins = new.cells[name]
            for pin, net in sorted(pins.items()):
                if new.library.is_output(cell, pin):
                    value = new_value(net)
                    literals += [(f"pin {name} {pin}", value, False, net), (f"pin {name} {pin}", ~value & mask, True, net)]
        pool = []
        for net, (name, pin) in sorted(old.driver.items()):
            if net in affected or database.driver.get(net) != (name, pin):
                continue
            if database_value(net) != old_value(net):
                continue
            pool.append((not allowed(name), net, old_value(net)))
        pool.sort()
        for old_net, new_net in sorted(patches.items()):
            if old_net in port_patches:
                continue
            before, after = old_value(old_net), new_value(new_net)
            if before & ~after == 0:
                mode, need = "or", after & ~before
            elif after & ~before == 0:
                mode, need = "and", before & ~after
            else:
                continue
            found = None
            for literal_ref, literal_value, literal_inverted, literal_net in literals:
                for _, net, value in pool:
                    term = value & literal_value
                    if need & ~term or (mode == "or" and term & ~after) or (mode == "and" and term & after):
                        continue
                    cones = [(old, old_net), (old, net)] + ([(new, literal_net)] if literal_net else []) + [(new, new_net)]

                    def left(terms, literal_net=literal_net, literal_inverted=literal_inverted, mode=mode):
                        term = terms[1]
                        if literal_net:
                            literal = f"(not {terms[2]})" if literal_inverted else terms[2]
                            term = f"(and {terms[1]} {literal})"
                        return f"(or {terms[0]} {term})" if mode == "or" else f"(and {terms[0]} (not {term}))"
                    if Prover().decide(Prover().query(cones, left)):
                        found = (mode, net, literal_ref, literal_inverted)
                        break
                    rectify_refuted.add((old_net, net))
                if found:
                    break
            if not found:
                # Two nets of the units that the RTL change writes, each of which covers every
                # one to add or remove on its own
                covering = [(net, value) for unallowed, net, value in pool if not unallowed and not need & ~value]
                for index, (first, first_value) in enumerate(covering):
                    for second, second_value in covering[index + 1:]:
                        term = first_value & second_value
                        if (mode == "or" and term & ~after) or (mode == "and" and term & after):
                            continue
                        cones = [(old, old_net), (old, first), (old, second), (new, new_net)]

                        def left(terms, mode=mode):
                            term = f"(and {terms[1]} {terms[2]})"
                            return f"(or {terms[0]} {term})" if mode == "or" else f"(and {terms[0]} (not {term}))"
                        if Prover().decide(Prover().query(cones, left)):
                            found = (mode, first, f"net {second}", False)
                            break
                    if found:
                        break
            if found:
                rectified[old_net] = found


    lines = []
    created = {}
    counter = Counter()
    reused = set()
    reuses = []
    refuted = set()

    def reference(net):
        leaf = new.leaf(net, True)
        if leaf is not None:
            if leaf[0] == "register" and leaf[1] in flipped:
                return inverted(f"pin {leaf[1]} {leaf[2]}")
            return {"constant": "constant", "port": "port", "register": "pin"}[leaf[0]] + " " + " ".join(leaf[1:])
        identity = hasher.cone(new, net, new_memo, True)
        candidate = reusable.get(identity)
        if candidate is not None and (net, candidate) not in refuted:
            if Prover().equal([(database, candidate), (new, net)]):
                reused.add(candidate)
                reuses.append((net, candidate, "cone"))
                return f"net {candidate}"
            refuted.add((net, candidate))
        candidate = by_value.get(new_value(net))
        if candidate is not None and (net, candidate) not in refuted:
            if Prover().equal([(database, candidate), (new, net)]):
                reused.add(candidate)
                reuses.append((net, candidate, "value"))
                return f"net {candidate}"
            refuted.add((net, candidate))
        if net not in created:
            build_gate(new.driver[net][0])
        return created[net]

    inverters = {}

    def inverted(source):
        """A new inverter of a reference, one for each."""
        if source not in inverters:
            counter["cell"] += 1
            counter["net"] += 1
            instance = f"{prefix}{counter['cell']}"
            inverters[source] = f"new {prefix}net_{counter['net']}"
            lines.append(f"cell {instance} {INVERTER} polarity")
            lines.append(f"connect {instance} Y {inverters[source]}")
            lines.append(f"connect {instance} A {source}")
        return inverters[source]

    def build_gate(name):
        cell, pins = new.cells[name]
        counter["cell"] += 1
        instance = f"{prefix}{counter['cell']}"
        lines.append(f"cell {instance} {cell} {name}")
        for pin, net in sorted(pins.items()):
            if new.library.is_output(cell, pin):
                counter["net"] += 1
                created[net] = f"new {prefix}net_{counter['net']}"
                lines.append(f"connect {instance} {pin} {created[net]}")
        for pin, net in new.inputs_of(name):
            lines.append(f"connect {instance} {pin} {reference(net)}")

    # New registers first, so that cones can read them
    for name in new_registers:
        cell, pins = new.cells[name]
        lines.append(f"register {name} {cell}")
        for pin, net in sorted(pins.items()):
            if new.library.is_output(cell, pin):
                counter["net"] += 1
                lines.append(f"output {name} {pin} {prefix}net_{counter['net']}")
    for name in new_registers:
        for pin, net in new.inputs_of(name):
            if pin == "CLK":
                lines.append(f"clock {name} {clock_reference(new, old, net, name)}")
            else:
                lines.append(f"drive pin {name} {pin} {reference(net)}")

    # Patches: an inner net by its driver, which the database keeps by name, or an endpoint pin
    for old_net, new_net in sorted(patches.items()):
        if old_net in port_patches:
            lines.append(f"drive output {old_net} {reference(new_net)}")
            continue
        driver = old.driver.get(old_net)
        if driver is None:
            raise PlanError(f"patch point {old_net} has no driver")
        if database.cells.get(driver[0], (None,))[0] is None:
            raise PlanError(f"the database has no instance {driver[0]}, the driver of patch point {old_net}")
        database_net = database.cells[driver[0]][1].get(driver[1])
        if database_net is None or database_value(database_net) != old_value(old_net):
            raise PlanError(f"the database's {driver[0]}/{driver[1]} does not carry the old netlist's {old_net}")
        if old_net in rectified:
            # The old net keeps its driver and feeds the new gate alone: its loads move first.
            mode, net, literal_ref, literal_inverted = rectified[old_net]
            counter["net"] += 1
            patched = f"new {prefix}net_{counter['net']}"
            lines.append(f"drive net {driver[0]} {driver[1]} {patched}")
            term = f"net {net}"
            if literal_ref:
                literal = inverted(literal_ref) if literal_inverted else literal_ref
                counter["cell"] += 1
                counter["net"] += 1
                instance = f"{prefix}{counter['cell']}"
                term = f"new {prefix}net_{counter['net']}"
                lines.append(f"cell {instance} {RECTIFY_AND} rectify")
                lines.append(f"connect {instance} Y {term}")
                lines.append(f"connect {instance} A net {net}")
                lines.append(f"connect {instance} B {literal}")
            if mode == "and":
                term = inverted(term)
            counter["cell"] += 1
            instance = f"{prefix}{counter['cell']}"
            lines.append(f"cell {instance} {RECTIFY_OR if mode == 'or' else RECTIFY_AND} rectify")
            lines.append(f"connect {instance} Y {patched}")
            lines.append(f"connect {instance} A net {old_net}")
            lines.append(f"connect {instance} B {term}")
            continue
        lines.append(f"drive net {driver[0]} {driver[1]} {reference(new_net)}")
    for key in root_patches:
        if key not in old.output_ports:
            name, pin = key.rsplit("/", 1)
            source = reference(new_points[key])
            if name in flipped and pin == "D":
                source = inverted(source)
            lines.append(f"drive pin {name} {pin} {source}")

    return lines, {
        "changed": changed,
        "outside": outside,
        "patches": sorted(patches),
        "endpoint_patches": endpoint_patches,
        "conflicts": sorted(conflicts),
        "corresponded": corresponded,
        "flipped": sorted(flipped),
        "inverters": len(inverters),
        "proved": len(to_prove) - len(unproved),
        "unproved": unproved,
        "reuses": reuses,
        "refuted": len(refuted),
        "restructured": restructured,
        "endpoints": len(new_points),
        "new_registers": new_registers,
        "removed_registers": removed_registers,
        "cells": counter["cell"],
        "rectified": rectified,
        "reused": len(reused),
        "vectors": vectors,
        "old": old,
    }


def clock_reference(new, old, net, name):
    """A register of both netlists on the same clock net, whose clock a new register shares: one of
    its own unit if there is one, and never a reset synchronizer, which has no scan twin."""
    candidates = [load for load, pin in new.loads.get(net, []) if pin == "CLK" and new.sequential(load) and
                  load in old.cells and new.cells[load][0].startswith("DFFHQN") and "_reset" not in load]
    if not candidates:
        raise PlanError(f"no register of the old netlist shares clock net {net}")
    candidates.sort(key=lambda load: (unit_of(load) != unit_of(name), load))
    return f"like {candidates[0]}"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--database", required=True, help="netlist written from the frozen database")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell used")
    parser.add_argument("--units", nargs="*", default=[],
                        help="endpoints (INSTANCE/PIN or output port, * matches any text) that may change; empty for any")
    parser.add_argument("--prefix", default="eco_", help="start of every new instance and net name")
    parser.add_argument("--vectors", type=int, default=10240)
    parser.add_argument("--threads", type=int, default=4, help="SMT queries at once")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE",
                        help="inputs held at 0 or 1 in every netlist, such as the scan enable")
    parser.add_argument("--rectify", action="store_true",
                        help="patch a point whose new value only adds or removes ones by a gate on its old net")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="registers of the old netlist that layout added (* matches any text)")
    parser.add_argument("--plan", required=True, help="edits, one a line")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        library = Library(arguments.lib)
        # The old netlist may be a database's own (revision 3 starts from a database with spare cells),
        # so physical cells are left out of every netlist.
        physical = [r"TAPCELL.*", r"FILLER.*", r"DECAP.*"]
        held = {}
        for item in arguments.hold:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise PlanError(f"--hold {item}: the value is 0 or 1")
            held[port] = value
        old = Netlist(arguments.old, library, physical=physical, held=held)
        new = Netlist(arguments.new, library, physical=physical, held=held)
        database = Netlist(arguments.database, library, physical=physical, held=held)
        for port in held:
            if port not in old.inputs or port not in new.inputs:
                raise PlanError(f"--hold {port}: no such input in both netlists")
        lines, summary = plan(old, new, database, arguments.prefix, arguments.units, arguments.vectors,
                             threads=arguments.threads, inserted=arguments.inserted, rectify=arguments.rectify)
    except (PlanError, OSError) as error:
        print(f"ECO plan: FAIL {error}")
        return 1

    old = summary["old"]
    report = [
        f"endpoints {summary['endpoints']}",
        f"restructured by synthesis {summary['restructured']}",
        f"changed {len(summary['changed'])} ({summary['vectors']} random vectors)",
        f"patch points {len(summary['patches'])} ({summary['corresponded']} by correspondence)",
        f"endpoint patches {len(summary['endpoint_patches'])}",
        f"endpoints proved equal {summary['proved']}, not proved {len(summary['unproved'])} (patched whole)",
        f"registers the database holds in the complement {len(summary['flipped'])}, read through {summary['inverters']} new inverters",
        f"new registers {len(summary['new_registers'])}",
        f"removed registers {len(summary['removed_registers'])}",
        f"new cells {summary['cells']}",
        f"patch points rectified {len(summary['rectified'])}",
        f"reused nets {summary['reused']} ({sum(1 for r in summary['reuses'] if r[2] == 'value')} by proved equal value, {summary['refuted']} values refuted)",
    ]
    by_unit = Counter(unit_of(key) for key in summary["changed"] + summary["new_registers"])
    report += [f"changed in unit {unit} {count}" for unit, count in sorted(by_unit.items())]
    report += [f"patch {net} driven by {' '.join(old.driver[net])} ({unit_of(old.driver[net][0])})" for net in summary["patches"]]
    report += [f"rectified {net}: new = old {'|' if mode == 'or' else '& ~'} ({other}{' & ' + ('~' if inv else '') + literal if literal else ''})"
               for net, (mode, other, literal, inv) in sorted(summary["rectified"].items())]
    report += [f"endpoint patch {key}" for key in summary["endpoint_patches"]]
    report += [f"not proved {key}" for key in summary["unproved"]]
    report += [f"conflict {net}" for net in summary["conflicts"]]
    report += [f"new {name}" for name in summary["new_registers"]]
    report += [f"removed {name}" for name in summary["removed_registers"]]
    report += [f"outside {key}" for key in summary["outside"]]
    Path(arguments.report).write_text("\n".join(report) + "\n")
    Path(arguments.plan).write_text("\n".join(lines) + "\n")
    print("\n".join(report))

    status = 0
    if summary["removed_registers"]:
        print(f"ECO plan: FAIL registers removed: {' '.join(summary['removed_registers'])}")
        status = 1
    if summary["outside"]:
        print(f"ECO plan: FAIL {len(summary['outside'])} endpoints changed outside the units given")
        status = 1
    if not summary["changed"] and not summary["new_registers"]:
        print("ECO plan: FAIL no endpoint changed")
        status = 1
    print(f"ECO plan: {'pass' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
