#!/usr/bin/env python3
"""Reset reach: where each reset port can change a register or an output between clock edges.

Reads the RTL as a flat netlist (JSON written by Yosys with test_mode tied to 0, as in functional
mode) and follows each reset port forward through the logic and through the asynchronous clear of
a register to its output, and stops at every other register input. Each register input or output
port so reached can see the reset fall between two edges of its clock. That is harmless where only
the reset's own domain reads the register, and a fault where a partner outside that reset reads it
(the interface description, Resets): such a register must take its reset from a synchronizer that
asserts at a clock edge. The rules below list, for each reset port, the registers and outputs it
must not reach (rst_n) or the only ones it may reach (rst_csr_n).

Exit 0 when every rule holds, 1 when one fails, 2 when the netlist can't be read or a rule names
nothing in it.
"""
import argparse
import fnmatch
import json
import sys

# Registers of the AXI4-Lite port, read only by the master, whose partner rst_csr_n resets too
CSR_PORT_REGISTERS = ["u_csr.aw_ready_q", "u_csr.w_ready_q", "u_csr.b_valid_q", "u_csr.b_resp_q",
                      "u_csr.ar_ready_q", "u_csr.r_valid_q", "u_csr.r_resp_q", "u_csr.r_data_q",
                      "u_csr.write_address", "u_csr.write_data", "u_csr.write_strobe"]
# clk_csr registers that the clk domain reads
CSR_SHARED_REGISTERS = ["u_csr.scoring.*", "u_csr.input_hold", "u_csr.clear_counters_level",
                        "u_csr.clear_status_level", "u_csr.clear_stalled_level"]
# clk registers that the AXI4-Lite port reads as multi-bit values
CORE_SHARED_REGISTERS = ["u_counters.*"]

RULES = {
    # rst_n resets the clk domain and both streams: not the AXI4-Lite port's outputs, nor any
    # clk_csr register, nor the counters that the port reads
    "rst_n": {
        "forbid_ports": ["csr_*"],
        "forbid_registers": CSR_PORT_REGISTERS + CSR_SHARED_REGISTERS + CORE_SHARED_REGISTERS,
    },
    # rst_csr_n resets the clk_csr domain and the AXI4-Lite port: only the port's outputs and
    # registers, and its own synchronizers
    "rst_csr_n": {
        "allow_ports": ["csr_*"],
        "allow_registers": CSR_PORT_REGISTERS + ["u_clocking.u_csr_reset.*", "u_clocking.u_csr_timed_reset.*"],
    },
}

REGISTER_PREFIXES = ("$dff", "$adff", "$sdff", "$aldff", "$dffsr", "$dlatch", "$adlatch", "$sr", "$mem")
# Register inputs through which a reset passes to the output between clock edges
ASYNC_PINS = {"ARST", "AD", "ALOAD", "SET", "CLR"}


def load(path):
    with open(path) as handle:
        data = json.load(handle)
    tops = [name for name, module in data["modules"].items()
            if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    if len(tops) != 1:
        raise ValueError("%s: expected one top module, found %s" % (path, tops))
    return data["modules"][tops[0]]


def bit_names(module):
    """The public net names that carry each bit."""
    names = {}
    for name, net in module["netnames"].items():
        if name.startswith("$") or net.get("hide_name", 0):
            continue
        for bit in net["bits"]:
            if not isinstance(bit, str):
                names.setdefault(bit, []).append(name)
    return names


def reach(module, port):
    """Register inputs and output ports that the port reaches, each with one path as names."""
    loads = {}
    for cell_name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for bit in bits:
                    if not isinstance(bit, str):
                        loads.setdefault(bit, []).append((cell_name, pin))
    output_bits = {}
    for name, info in module["ports"].items():
        if info["direction"] == "output":
            for bit in info["bits"]:
                if not isinstance(bit, str):
                    output_bits.setdefault(bit, []).append(name)
    start = [bit for bit in module["ports"][port]["bits"] if not isinstance(bit, str)]
    seen = set(start)
    queue = list(start)
    registers = {}
    ports = set()
    visited_cells = set()
    while queue:
        bit = queue.pop()
        for name in output_bits.get(bit, []):
            ports.add(name)
        for cell_name, pin in loads.get(bit, []):
            cell = module["cells"][cell_name]
            kind = cell["type"]
            if kind.startswith(REGISTER_PREFIXES):
                registers.setdefault(cell_name, set()).add(pin)
                if pin not in ASYNC_PINS:
                    continue
            key = (cell_name, kind.startswith(REGISTER_PREFIXES))
            if key in visited_cells:
                continue
            visited_cells.add(key)
            for out_pin, bits in cell["connections"].items():
                if cell["port_directions"].get(out_pin) != "output":
                    continue
                for out in bits:
                    if not isinstance(out, str) and out not in seen:
                        seen.add(out)
                        queue.append(out)
    return registers, ports


def register_name(module, names, cell_name):
    """The register's own name: the name the reader gave the register's driver, a memory's name,
    or else, of the public names of its first output bit, the shortest one inside the deepest
    instance that holds the cell (a flattened output also carries the names of the ports it
    drives)."""
    cell = module["cells"][cell_name]
    if cell_name.startswith("$driver$"):
        return cell_name[len("$driver$"):]
    if cell["type"].startswith("$mem") and "MEMID" in cell.get("parameters", {}):
        return cell["parameters"]["MEMID"].lstrip("\\$")
    bits = []
    for pin in ("Q", "RD_DATA"):
        bits = [bit for bit in cell["connections"].get(pin, []) if not isinstance(bit, str)]
        if bits:
            break
    candidates = names.get(bits[0], []) if bits else []
    scope = cell_name.split(".")[:-1]
    while candidates:
        prefix = ".".join(scope) + "." if scope else ""
        inside = [name for name in candidates if name.startswith(prefix)]
        if inside:
            return min(inside, key=lambda name: (len(name), name))
        if not scope:
            break
        scope.pop()
    return cell_name


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) or name == pattern for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat JSON netlist of the RTL, test_mode tied to 0")
    args = parser.parse_args()
    try:
        module = load(args.netlist)
        names = bit_names(module)
        all_registers = {register_name(module, names, cell) for cell, info in module["cells"].items()
                         if info["type"].startswith(REGISTER_PREFIXES)}
        for port, rule in RULES.items():
            if port not in module["ports"]:
                raise ValueError("no port %s in the netlist" % port)
            # A forbidden name that matches nothing would pass unseen; an allowed one may be absent.
            for pattern in rule.get("forbid_registers", []):
                if not any(matches(name, [pattern]) for name in all_registers):
                    raise ValueError("rule of %s names no register: %s" % (port, pattern))
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print("ERROR reset reach: %s" % error)
        return 2
    failures = 0
    for port, rule in RULES.items():
        registers, ports = reach(module, port)
        reached = {}
        for cell, pins in registers.items():
            reached.setdefault(register_name(module, names, cell), set()).update(pins)
        bad = []
        for name, pins in sorted(reached.items()):
            if "forbid_registers" in rule and matches(name, rule["forbid_registers"]):
                bad.append("%s (%s)" % (name, ",".join(sorted(pins))))
            if "allow_registers" in rule and not matches(name, rule["allow_registers"]):
                bad.append("%s (%s)" % (name, ",".join(sorted(pins))))
        for name in sorted(ports):
            if "forbid_ports" in rule and matches(name, rule["forbid_ports"]):
                bad.append("output %s" % name)
            if "allow_ports" in rule and not matches(name, rule["allow_ports"]):
                bad.append("output %s" % name)
        print("%s  %s reaches %d registers and %d outputs between clock edges; %d outside its rule%s"
              % ("FAIL" if bad else "PASS", port, len(reached), len(ports), len(bad),
                 ": " + "; ".join(bad[:12]) + (" ..." if len(bad) > 12 else "") if bad else ""))
        failures += bool(bad)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
