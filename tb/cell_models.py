"""The kit's cell models for simulation, and wrappers for the Vt flavours that it has no models of."""

import pathlib
import re

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
VT_CELL = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class CheckError(Exception):
    pass


def modules_of(path):
    found = {}
    for match in MODULE.finditer(pathlib.Path(path).read_text(errors="replace")):
        name, ports, body = match.groups()
        directions = {}
        for declaration in DIRECTION.finditer(body):
            for port in declaration.group(2).split(","):
                directions[port.strip()] = declaration.group(1)
        found[name] = ([p.strip() for p in (ports or "").split(",") if p.strip()], directions)
    return found


def cell_files(cells_dir):
    """The kit's model files, each read where it lies; a file that only repeats modules is left out."""
    files = []
    modules = {}
    for path in sorted(pathlib.Path(cells_dir).glob("*.v")):
        found = modules_of(path)
        if not found:
            continue
        if all(name in modules for name in found):
            print("cells: %s left out, its modules are in the kit's other files" % path.name)
            continue
        repeated = sorted(name for name in found if name in modules)
        if repeated:
            raise CheckError("%s repeats %s" % (path, ", ".join(repeated[:4])))
        files.append(path)
        modules.update(found)
    if not files:
        raise CheckError("no cell models in %s" % cells_dir)
    return files, modules


def vt_wrappers(netlist, modules, other_modules):
    """Low and super-low Vt cells as wrappers of their regular-Vt twins, which have the same function."""
    used = {name for name in INSTANCE.findall(pathlib.Path(netlist).read_text()) if name not in KEYWORDS}
    lines = ["// Cells of other Vt flavours on their regular-Vt models", "`timescale 1ns / 10ps"]
    wrapped = 0
    for cell in sorted(used):
        if cell in modules or cell in other_modules:
            continue
        match = VT_CELL.match(cell)
        twin = match.group(1) + "R" if match else None
        if twin not in modules:
            raise CheckError("no simulation model for cell %s" % cell)
        ports, directions = modules[twin]
        lines.append("module %s (%s);" % (cell, ", ".join(ports)))
        for port in ports:
            lines.append("  %s %s;" % (directions[port], port))
        lines.append("  %s twin (%s);" % (twin, ", ".join(".%s(%s)" % (p, p) for p in ports)))
        lines.append("endmodule")
        wrapped += 1
    return "\n".join(lines) + "\n", len(used), wrapped
