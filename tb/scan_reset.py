#!/usr/bin/env python3
"""Reset capture through the scan test path of the stitched netlist, in every chain."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

from cell_models import CheckError, cell_files, modules_of, vt_wrappers
from reset_values import read_values
from scan_shift import read_chains

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^\s(){}]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "endmodule", "reg", "supply0", "supply1"}
PASSING = ("BUF", "HB", "INV", "CKINV")
INVERTING = ("INV", "CKINV")
NAME_SUFFIX = re.compile(r"\$_\w+_$")
UNLOAD_LINE = re.compile(r"RESET (capture|release) chain (\d+) unload ([01xz]+)$")
JUDGED = ("0", "1")
SHOWN = 5


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def register_name(instance):
    """A scan flop keeps its register's name, followed by the kind of flop that synthesis gave it."""
    return NAME_SUFFIX.sub("", instance)


def read_netlist(path):
    """Cells with the net on each pin, and the nets that assign statements join."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(errors="replace"), flags=re.S)
    cells = {}
    alias = {}
    modules = 0
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            continue
        if words[0] == "module":
            modules += 1
            continue
        if words[0] == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise CheckError("unparsed assign in %s: %s" % (path, statement.strip()[:80]))
            alias[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise CheckError("unparsed statement in %s: %s" % (path, statement.strip()[:80]))
        master, name, body = match.groups()
        if PIN.sub("", body).strip(" ,\n\t"):
            raise CheckError("unparsed connections of %s in %s: %s" % (name, path, body.strip()[:80]))
        # Buses of the macros are joined in braces, and no chain passes them
        cells[net_name(name)] = (master, {pin: net_name(net) for pin, net in PIN.findall(body)
                                          if net and not net.startswith("{")})
    if modules != 1:
        raise CheckError("%s holds %d modules, expected one flat module" % (path, modules))
    return cells, alias


def trace_chains(cells, alias, count):
    """Flops of each chain from scan_in to scan_out, each as (name, 1 where the link into its SI
    inverts), with the same for the link from the last QN to scan_out. A link passes the buffers and
    inverters that repair added, and a lockup latch."""

    def root(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(root(net), []).append((name, pin))
    names_of = {}
    for net in set(alias) | set(alias.values()):
        names_of.setdefault(root(net), set()).add(net)

    def behind(net, parity):
        """Nets behind a net through buffers and inverters, with their parity."""
        stack = [(root(net), parity)]
        seen = {}
        while stack:
            current, odd = stack.pop()
            if current in seen:
                continue
            seen[current] = odd
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if master.startswith(PASSING) and pin == "A" and "Y" in pins:
                    stack.append((root(pins["Y"]), odd ^ master.startswith(INVERTING)))
        return seen

    chains = []
    in_chain = set()
    for chain in range(count):
        port = "scan_out[%d]" % chain
        net = "scan_in[%d]" % chain
        if root(net) not in loads:
            raise CheckError("scan_in[%d] drives nothing" % chain)
        flops = []
        parity = 0
        end = None
        while end is None:
            steps = []
            for current, odd in behind(net, parity).items():
                for name, pin in loads.get(current, []):
                    master, pins = cells[name]
                    if master.startswith("SDFH") and pin == "SI":
                        steps.append((name, "QN", odd))
                    elif master.startswith("DLL") and pin == "D":
                        steps.append((name, "Q", odd))
                    elif master.startswith("AND2") and pin in ("A", "B") and "Y" in pins:
                        for out, out_odd in behind(pins["Y"], odd).items():
                            if port in names_of.get(out, {out}):
                                end = out_odd
            if end is not None and steps:
                raise CheckError("chain %d reaches scan_out and goes on to %s" % (chain, steps[0][0]))
            if end is not None:
                break
            if len(steps) != 1:
                raise CheckError("chain %d %s after %d flops" % (
                    chain, "forks to " + ", ".join(s[0] for s in steps[:3]) if steps else "ends before scan_out",
                    len(flops)))
            name, pin, odd = steps[0]
            if pin == "QN":
                if name in in_chain:
                    raise CheckError("chain %d meets %s a second time" % (chain, name))
                in_chain.add(name)
                flops.append((name, odd))
                parity = 0
            else:
                parity = odd
            net = cells[name][1].get(pin)
            if net is None:
                raise CheckError("%s has no %s net" % (name, pin))
        chains.append((flops, end))
    scan_flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
    missing = sorted(scan_flops - in_chain)
    if missing:
        raise CheckError("%d scan flops in no chain, first %s" % (len(missing), ", ".join(missing[:SHOWN])))
    return chains


def chain_plan(chains, records):
    """Load words, one a shift edge with a bit for each chain, and what each chain's unload shows.
    After S shift edges the flop at position p (1 at scan_in) holds the bit driven before edge
    S - p + 1, inverted by every QN and inverter on the way. After the capture, unload cycle L - p
    of a chain of L flops shows that flop's captured value behind the inversions to scan_out."""
    by_name = {name: record for record in records for name in record["names"]}
    cycles = max(len(flops) for flops, _ in chains)
    words = [0] * cycles
    plans = []
    for chain, (flops, out_parity) in enumerate(chains):
        registers = [register_name(name) for name, _ in flops]
        unknown = [name for name in registers if name not in by_name]
        if unknown:
            raise CheckError("chain %d: %d flops have no register of their name in the RTL, first %s"
                             % (chain, len(unknown), ", ".join(unknown[:SHOWN])))
        chosen = [by_name[name] for name in registers]

        # Load: the complement of each reset value, 0 in the others
        load_parity = 0
        for position, (_, odd) in enumerate(flops, 1):
            load_parity ^= odd ^ (position > 1)
            value = chosen[position - 1]["value"]
            target = 1 - int(value) if value in JUDGED else 0
            if target ^ load_parity:
                words[cycles - position] |= 1 << chain

        # Unload: parity from each flop's captured value to scan_out
        parities = [0] * len(flops)
        unload_parity = out_parity ^ 1
        for position in range(len(flops), 0, -1):
            parities[position - 1] = unload_parity
            unload_parity ^= flops[position - 1][1] ^ 1
        plans.append({"registers": registers, "records": chosen, "parities": parities})
    return words, plans


def captured(plan, observed):
    """Value that each flop of the chain captured, from its unload bits."""
    length = len(plan["registers"])
    values = []
    for position in range(1, length + 1):
        bit = observed[length - position]
        values.append(str(int(bit) ^ plan["parities"][position - 1]) if bit in "01" else "x")
    return values


def unloads_of(output, phase):
    unloads = {}
    repeated = set()
    for line in output:
        match = UNLOAD_LINE.match(line.strip())
        if match and match.group(1) == phase:
            chain = int(match.group(2))
            if chain in unloads:
                repeated.add(chain)
            unloads[chain] = match.group(3)
    return unloads, repeated


def judge(plans, output, exit_code, reset_nets):
    """Summary lines and the failure count, from the simulator's output and exit code. The capture
    with the resets asserted must give every register its reset value. The capture just after their
    release must give each register with a reset value the value that the RTL gives it then, which
    for most of them is another: a reset that still came from a synchronizer would hold them."""
    phases = {phase: unloads_of(output, phase) for phase in ("capture", "release")}
    lines = []
    failures = 0
    mismatches = {"capture": [], "release": []}
    totals = {"checked": 0, "without": 0, "constant": 0, "gated": 0, "released": 0, "leaving": 0}
    per_net = {net: [0, 0, 0, 0] for net in reset_nets}
    for chain, plan in enumerate(plans):
        length = len(plan["registers"])
        missing = [phase for phase, (unloads, repeated) in phases.items()
                   if chain in repeated or len(unloads.get(chain, "")) < length]
        if missing:
            lines.append("RESET FAIL chain %d length %d: no single unload of %d bits after the %s"
                         % (chain, length, length, " and the ".join(missing)))
            failures += 1
            continue
        bad = {"capture": [], "release": []}
        for phase in bad:
            for register, record, value in zip(plan["registers"], plan["records"],
                                               captured(plan, phases[phase][0][chain])):
                wanted = record["value"] if phase == "capture" else record["release"]
                if record["value"] in JUDGED and wanted in JUDGED and value != wanted:
                    bad[phase].append("%s (%s %s, captured %s)" % (
                        register, "reset" if phase == "capture" else "after release", wanted, value))
                    for net in record["nets"]:
                        if net in per_net:
                            per_net[net][2 if phase == "capture" else 3] += 1
        kinds = [record["value"] for record in plan["records"]]
        checked = sum(1 for kind in kinds if kind in JUDGED)
        released = sum(1 for record in plan["records"] if record["value"] in JUDGED and record["release"] in JUDGED)
        leaving = sum(1 for record in plan["records"] if record["value"] in JUDGED and record["release"] in JUDGED
                      and record["release"] != record["value"])
        totals["checked"] += checked
        totals["without"] += length - checked
        totals["constant"] += kinds.count("c0") + kinds.count("c1")
        totals["gated"] += kinds.count("g")
        totals["released"] += released
        totals["leaving"] += leaving
        for record in plan["records"]:
            for net in record["nets"]:
                if net in per_net:
                    per_net[net][0] += 1
                    per_net[net][1] += record["release"] in JUDGED and record["release"] != record["value"]
        lines.append("RESET chain %d length %d: %d with a reset value checked, %d without reset, %d mismatches; "
                     "after release %d checked, %d mismatches%s"
                     % (chain, length, checked, length - checked, len(bad["capture"]), released, len(bad["release"]),
                        "".join(", first %s" % ", ".join(bad[phase][:SHOWN]) for phase in bad if bad[phase])))
        for phase in bad:
            mismatches[phase] += bad[phase]
        failures += 1 if bad["capture"] or bad["release"] else 0
    for net, (count, leaving, in_reset, released) in per_net.items():
        lines.append("RESET %s sets %d registers of the chains, %d mismatches; %d of them leave their reset value "
                     "one clock after its release, %d mismatches" % (net, count, in_reset, leaving, released))

    problems = []
    if totals["checked"] == 0:
        problems.append("no register with a reset value")
    if totals["leaving"] == 0:
        problems.append("no register that shows the release")
    if "RESET unload done" not in (line.strip() for line in output):
        problems.append("the bench did not finish")
    if exit_code != 0:
        problems.append("simulator exit code %d" % exit_code)
    failures += len(problems)
    shown = mismatches["capture"][:SHOWN] + mismatches["release"][:SHOWN]
    lines.append("RESET %s %d chains, %d registers with a reset value checked, %d without reset "
                 "(%d of them constant, %d behind a clock gate that stays closed), %d mismatches; after release "
                 "%d checked (%d leave their reset value), %d mismatches%s%s"
                 % ("PASS" if failures == 0 else "FAIL", len(plans), totals["checked"], totals["without"],
                    totals["constant"], totals["gated"], len(mismatches["capture"]), totals["released"],
                    totals["leaving"], len(mismatches["release"]), (": " + ", ".join(shown)) if shown else "",
                    "".join("; " + problem for problem in problems)))
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reset-values", required=True, help="expected values, taken from the RTL")
    parser.add_argument("--chains", help="chain report of the stitch stage, held to the traced lengths")
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--cells-dir", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--file-list", required=True, help="written here, read by the simulator command")
    parser.add_argument("--run", required=True, help="simulator command, which reads the file list")
    parser.add_argument("--timeout", type=int, default=900, help="seconds the simulator may take")
    args = parser.parse_args()

    out_dir = pathlib.Path(args.file_list).parent
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        inputs = [args.netlist, args.reset_values, args.bench] + args.models + ([args.chains] if args.chains else [])
        for path in inputs:
            if not pathlib.Path(path).is_file():
                raise CheckError("missing input %s" % path)
        reset_nets, records = read_values(args.reset_values)
        cells, alias = read_netlist(args.netlist)
        chains = trace_chains(cells, alias, args.count)
        lengths = [len(flops) for flops, _ in chains]
        if args.chains and read_chains(args.chains, args.count) != lengths:
            raise CheckError("traced chain lengths %s differ from the report's %s"
                             % (lengths, read_chains(args.chains, args.count)))
        words, plans = chain_plan(chains, records)
        files, modules = cell_files(args.cells_dir)
        other_modules = modules_of(args.netlist)
        for path in args.models:
            other_modules.update(modules_of(path))
        wrapper_text, used, wrapped = vt_wrappers(args.netlist, modules, other_modules)
    except CheckError as error:
        print("RESET FAIL %s" % error)
        return 1

    # Registers of the RTL that synthesis left out
    in_chains = {name for plan in plans for name in plan["registers"]}
    absent = [record for record in records if not in_chains.intersection(record["names"])]
    absent_reset = [record["names"][0] for record in absent if record["value"] in JUDGED]
    print("reset: %s, %d cell kinds (%d on regular-Vt models), chains of %d to %d flops; %d RTL registers are in "
          "no chain, %d of them with a reset value%s"
          % (args.netlist, used, wrapped, min(lengths), max(lengths), len(absent), len(absent_reset),
             (" (" + ", ".join(absent_reset[:SHOWN]) + ")") if absent_reset else ""))

    # Load words and file list
    wrapper_file = out_dir / "vt_cells.v"
    wrapper_file.write_text(wrapper_text)
    load_file = out_dir / "load.hex"
    load_file.write_text("".join("%0*x\n" % ((args.count + 3) // 4, word) for word in words))
    lines = [str(path) for path in files] + [str(wrapper_file.resolve())]
    lines += [str(pathlib.Path(path).resolve()) for path in args.models + [args.netlist, args.bench]]
    lines += ["+load=%s" % load_file.resolve(), "+cycles=%d" % len(words), "+chains=%d" % args.count]
    pathlib.Path(args.file_list).write_text("\n".join(lines) + "\n")

    # Simulation
    log_path = out_dir / "scan_reset.log"
    with open(log_path, "w") as log:
        try:
            exit_code = subprocess.run(shlex.split(args.run), stdout=log, stderr=subprocess.STDOUT,
                                       timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            print("RESET FAIL the simulator ran past %d s" % args.timeout)
            exit_code = -1
    output = log_path.read_text(errors="replace").splitlines()
    report, failures = judge(plans, output, exit_code, reset_nets)
    if failures and not any(UNLOAD_LINE.match(line.strip()) for line in output):
        print("\n".join(output[-20:]))
    print("\n".join(report))
    if failures:
        print("log %s" % log_path)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
