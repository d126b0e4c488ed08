#!/usr/bin/env python3
"""Reset check on the RTL: one four-state run from all X, then random two-state starts that must match it."""

import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys

from cell_models import CheckError, cell_files

SIGNATURE = re.compile(r"XCHECK signature (\S+) over (\d+) cycles$")


def rtl_files(design, replacements):
    files = json.loads(pathlib.Path(design).read_text())["files"]
    for original, copy in replacements.items():
        if original not in files:
            raise CheckError("%s is not an RTL file of %s" % (original, design))
        files[files.index(original)] = copy
        print("xcheck: %s read from %s" % (original, copy))
    return files


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
    output = log_path.read_text(errors="replace").splitlines()
    report = [line for line in output if line.startswith("XCHECK")]
    signatures = [SIGNATURE.match(line) for line in report if SIGNATURE.match(line)]
    passed = result.returncode == 0 and len(signatures) == 1 and report[-1].startswith("XCHECK PASS")
    return passed, (signatures[0].group(1) if signatures else None), report, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json, for the RTL files")
    parser.add_argument("--replace", nargs="*", default=[], metavar="FILE=COPY", help="read COPY in place of FILE")
    parser.add_argument("--cells-dir", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--file-list", required=True, help="written here, read by the simulator commands")
    parser.add_argument("--run", required=True, help="four-state simulator command")
    parser.add_argument("--run-random", required=True, help="two-state command, with {seed} for the seed")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4, 5, 6, 7, 8])
    args = parser.parse_args()

    out_dir = pathlib.Path(args.file_list).parent
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        replacements = dict(item.split("=", 1) for item in args.replace if item)
        files = rtl_files(args.design, replacements)
        for path in files + args.models + [args.bench]:
            if not pathlib.Path(path).is_file():
                raise CheckError("missing input %s" % path)
        cells, _ = cell_files(args.cells_dir)
        if "{seed}" not in args.run_random:
            raise CheckError("the two-state command has no {seed}")
    except (CheckError, ValueError, KeyError) as error:
        print("XCHECK FAIL %s" % error)
        return 1

    lines = [str(path) for path in cells] + [str(pathlib.Path(path).resolve()) for path in args.models + files]
    lines.append(str(pathlib.Path(args.bench).resolve()))
    pathlib.Path(args.file_list).write_text("\n".join(lines) + "\n")

    # Four-state run from all X
    failures = 0
    passed, reference, report, output = run(args.run, out_dir / "four_state.log")
    print("%-22s %-5s %s" % ("run", "check", "signature"))
    print("%-22s %-5s %s" % ("four-state", "PASS" if passed else "FAIL", reference))
    if not passed:
        print("\n".join(report if report else output[-20:]))
        failures += 1

    # Random two-state starts
    for seed in args.seeds:
        log_path = out_dir / ("two_state_%d.log" % seed)
        passed, signature, report, output = run(args.run_random.replace("{seed}", str(seed)), log_path)
        same = passed and signature == reference and reference is not None
        print("%-22s %-5s %s%s" % ("two-state random %d" % seed, "PASS" if same else "FAIL", signature,
                                   "" if signature == reference else " (four-state %s)" % reference))
        if not passed:
            print("\n".join(report if report else output[-20:]))
        if not same:
            failures += 1

    if failures:
        print("XCHECK FAIL %d of %d runs (logs in %s)" % (failures, len(args.seeds) + 1, out_dir))
        return 1
    print("XCHECK PASS control outputs known after reset, and equal from %d random starts" % len(args.seeds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
