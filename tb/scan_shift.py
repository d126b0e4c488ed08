#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist through every chain."""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

from cell_models import CheckError, cell_files, modules_of, vt_wrappers

CHAIN_LINE = re.compile(r"chain\s+(\d+)\s+length\s+(\d+)\s+head\s+\S+\s+tail\s+\S+$")
LOCKUP_LINE = re.compile(r"chain\s+(\d+)\s+lockup\s+\S+\s+between\s+\S+\s+and\s+\S+$")


def read_chains(path, count):
    lengths = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or LOCKUP_LINE.match(text):
            continue
        match = CHAIN_LINE.match(text)
        if not match:
            raise CheckError("%s:%d: unparsed line: %s" % (path, number, text))
        chain = int(match.group(1))
        if chain in lengths:
            raise CheckError("%s:%d: chain %d listed twice" % (path, number, chain))
        lengths[chain] = int(match.group(2))
    if sorted(lengths) != list(range(count)):
        raise CheckError("%s lists chains %s, expected 0 to %d" % (path, sorted(lengths), count - 1))
    return [lengths[chain] for chain in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitch stage")
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--cells-dir", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--file-list", required=True, help="written here, read by the simulator command")
    parser.add_argument("--run", required=True, help="simulator command, which reads the file list")
    args = parser.parse_args()

    out_dir = pathlib.Path(args.file_list).parent
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.netlist, args.chains, args.bench] + args.models:
            if not pathlib.Path(path).is_file():
                raise CheckError("missing input %s" % path)
        lengths = read_chains(args.chains, args.count)
        files, modules = cell_files(args.cells_dir)
        other_modules = modules_of(args.netlist)
        for path in args.models:
            other_modules.update(modules_of(path))
        wrapper_text, used, wrapped = vt_wrappers(args.netlist, modules, other_modules)
    except CheckError as error:
        print("SCAN FAIL %s" % error)
        return 1

    # File list and chain lengths
    wrapper_file = out_dir / "vt_cells.v"
    wrapper_file.write_text(wrapper_text)
    lines = [str(path) for path in files] + [str(wrapper_file.resolve())]
    lines += [str(pathlib.Path(path).resolve()) for path in args.models + [args.netlist, args.bench]]
    lines += ["+chain_length_%d=%d" % (chain, length) for chain, length in enumerate(lengths)]
    pathlib.Path(args.file_list).write_text("\n".join(lines) + "\n")
    print("scan: %s, %d cell kinds (%d on regular-Vt models), chains of %d to %d flops"
          % (args.netlist, used, wrapped, min(lengths), max(lengths)))

    # Simulation
    log_path = out_dir / "scan_shift.log"
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(args.run), stdout=log, stderr=subprocess.STDOUT)
    output = log_path.read_text(errors="replace").splitlines()
    report = [line for line in output if line.startswith("SCAN")]
    print("\n".join(report))
    flushed = [line for line in report if re.match(r"SCAN chain \d+ length \d+ flushed", line)]
    if result.returncode == 0 and len(flushed) == args.count and report[-1:] == ["SCAN PASS %d chains" % args.count]:
        return 0
    if not report:
        print("\n".join(output[-20:]))
    print("SCAN FAIL exit code %d, %d of %d chains flushed (log %s)"
          % (result.returncode, len(flushed), args.count, log_path))
    return 1


if __name__ == "__main__":
    sys.exit(main())
