"""Proves a netlist of the flow equal to the RTL with eqcheck, or that a planted fault is found."""

import argparse
import json
import os
import re
import shutil
import string
import subprocess
import sys
import time
from pathlib import Path

TEMPLATE = Path(__file__).resolve().with_name("equiv.yaml.in")

# Exit codes of eqcheck
EQUIVALENT = 0
DIFFERENT = 1
MEANING = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "netlist refused",
    4: "job, library or reference refused",
    5: "could not run",
}

# Gates of another function with the same pins, for the planted fault
COMPLEMENT = {
    "INV": "BUFx2",
    "BUF": "INVx2",
    "NAND2": "AND2x2",
    "AND2": "NAND2x1",
    "NOR2": "OR2x2",
    "OR2": "NOR2x1",
}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stage folder of the synthesis run")
    parser.add_argument("--work", required=True, help="folder of the run, made anew")
    parser.add_argument("--remove-port", nargs="*", default=[], help="outputs left out of both designs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall clock budget in seconds")
    parser.add_argument("--plant-fault", metavar="PORT",
                        help="change the gate that drives PORT, and pass only if the check finds a difference")
    parser.add_argument("--synthesis", default="gatesyn")
    parser.add_argument("--equivalence", default="eqcheck")
    return parser.parse_args()


def run_logged(command, log, cwd=None):
    with open(log, "w") as output:
        return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT).returncode


def write_reference(args, folder):
    command = [args.synthesis, "ref", "--top", args.top, "--threads", str(args.threads)]
    for library in args.lib:
        command += ["--lib", library]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += ["--findings", str(folder / "ref.findings"), "-o", str(folder / "ref.v")]
    command += args.rtl
    if run_logged(command, folder / "ref.log") != 0:
        sys.exit(f"equiv: the reference was not written, see {folder / 'ref.log'}")


# Ports left out
# A removed output becomes a wire of the same width, so that its drivers stay and read nothing.
def remove_ports(text, ports, top):
    for port in ports:
        header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
        if not header:
            sys.exit(f"equiv: no module {top} in the netlist")
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"equiv: the netlist has no port {port}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port} in the netlist")
    return text


# Planted fault
# The gate that drives the port gets the complement of its function, with the same pins.
def plant_fault(text, port):
    connection = re.escape(f".Y({port})")
    match = re.search(r"^([ \t]*)(\w+)([ \t]+\S+\s*\([^;]*?" + connection + r")", text, re.M)
    if not match:
        sys.exit(f"equiv: no gate drives {port}, so no fault can be planted there")
    cell = match.group(2)
    family = re.match(r"^(INV|BUF|NAND2|AND2|NOR2|OR2)x\w*?(_ASAP7_75t_\w+)$", cell)
    if not family:
        sys.exit(f"equiv: {port} is driven by {cell}, which has no complement here")
    changed = COMPLEMENT[family.group(1)] + family.group(2)
    instance = match.group(3).split("(")[0].strip()
    print(f"equiv: planted fault: {instance} changed from {cell} to {changed}, driving {port}")
    return text[:match.start(2)] + changed + text[match.end(2):]


def link_stages(source, target):
    if not (source / "hints.lec").is_file():
        sys.exit(f"equiv: no stages in {source}; synthesize again")
    try:
        shutil.copytree(source, target, copy_function=os.link)
    except OSError:
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(source, target)


def write_job(args, path):
    libraries = ", ".join(f"'{os.path.realpath(library)}'" for library in args.lib)
    job = string.Template(TEMPLATE.read_text()).substitute(
        top=args.top, libraries=libraries, threads=args.threads, budget=args.budget)
    path.write_text(job)


def main():
    args = parse_arguments()

    # Working folder
    # The check refuses paths through a symbolic link and inputs in its working folder, so it runs
    # in the real folder and reads from in/.
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    outputs = work / "out"
    for folder in (inputs, outputs):
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)

    # Inputs
    write_reference(args, inputs)
    netlist = remove_ports(Path(args.netlist).read_text(), args.remove_port, args.top)
    if args.plant_fault:
        netlist = plant_fault(netlist, args.plant_fault)
    (inputs / "net.v").write_text(netlist)
    link_stages(Path(os.path.realpath(args.stages)), inputs / "stages")
    write_job(args, inputs / "job.yaml")

    # Check
    start = time.monotonic()
    code = run_logged([args.equivalence, "--config", "in/job.yaml"], outputs / "eqcheck.txt", cwd=work)
    seconds = time.monotonic() - start
    report = outputs / "report.json"
    detail = ""
    if report.is_file():
        result = json.loads(report.read_text())
        detail = result.get("claim") or result.get("why") or ""
    print(f"equiv: {args.netlist}: {MEANING.get(code, 'unknown result')} (exit {code}) in {seconds:.0f} s")
    if detail:
        print(f"equiv: {detail}")
    print(f"equiv: log in {outputs / 'eqcheck.txt'}")

    if args.plant_fault:
        if code == DIFFERENT:
            print("equiv: fault found")
            return 0
        print("equiv: the planted fault was not found")
        return 1
    return 0 if code == EQUIVALENT else 1


if __name__ == "__main__":
    sys.exit(main())
