"""Proves a mutant of the RTL equal to the RTL: the mutated copy is synthesized with tools/synth.tcl
and checked against the original RTL by tools/equiv.py."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
MACROS = ["fakeram7_256x256", "fakeram_256x128", "fakeram_256x64"]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="folder name of the mutant under --work")
    parser.add_argument("--file", required=True, help="RTL file that the mutant changes, such as rtl/poa_csr.sv")
    parser.add_argument("--old", required=True, help="text that occurs exactly once in the file")
    parser.add_argument("--new", required=True, help="the mutated text")
    parser.add_argument("--work", default="build/mut/equiv")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--synthesis", default="gatesyn")
    parser.add_argument("--equivalence", default="eqcheck")
    return parser.parse_args()


def rtl_files(folder):
    names = sorted(path.name for path in (ROOT / "rtl").glob("*.sv"))
    names.remove("poa_pkg.sv")
    return [str(Path(folder) / name) for name in ["poa_pkg.sv"] + names]


def main():
    args = parse_arguments()
    work = ROOT / args.work / args.name
    shutil.rmtree(work, ignore_errors=True)
    (work / "rtl").mkdir(parents=True)

    # Mutated copy
    for path in (ROOT / "rtl").glob("*.sv"):
        shutil.copy(path, work / "rtl" / path.name)
    target = work / "rtl" / Path(args.file).name
    text = target.read_text()
    if text.count(args.old) != 1:
        sys.exit(f"mutant_equiv: the text occurs {text.count(args.old)} times in {args.file}, not once")
    target.write_text(text.replace(args.old, args.new))

    # Synthesis of the copy
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    environment = dict(os.environ, DESIGN_TOP="brayer_poa", SYNTH_DIR=str(work / "synth"),
                       PLATFORM_DIR=str(platform), THREADS=str(args.threads), MACRO_NAMES=" ".join(MACROS),
                       RTL_FILES=" ".join(rtl_files(work / "rtl")), SIGNOFF_SDC_DIR="/opt/signoff",
                       FUNC_SDC="constraints/func.sdc")
    with open(work / "synth.log", "w") as log:
        if subprocess.run([args.synthesis, "tools/synth.tcl"], cwd=ROOT, env=environment, stdout=log,
                          stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"mutant_equiv: synthesis of the mutated copy failed, see {work / 'synth.log'}")

    # Check against the original RTL
    libraries = platform / "lib" / "NLDM"
    lib_files = [str(libraries / f"asap7sc7p5t_{kind}_{vt}_SS_nldm_{date}")
                 for vt in ("RVT", "LVT")
                 for kind, date in (("INVBUF", "220122.lib.gz"), ("SIMPLE", "211120.lib.gz"),
                                    ("AO", "211120.lib.gz"), ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"))]
    lib_files += [str(libraries / f"{macro}.lib") for macro in MACROS]
    command = [sys.executable, "tools/equiv.py", "--synthesis", args.synthesis, "--equivalence", args.equivalence,
               "--top", "brayer_poa", "--rtl", *rtl_files(ROOT / "rtl"), "--lib", *lib_files,
               "--stages", str(work / "synth" / "stages"), "--remove-port", "scan_out",
               "--threads", str(args.threads), "--budget", str(args.budget),
               "--netlist", str(work / "synth" / "brayer_poa.v"), "--work", str(work / "equiv")]
    return subprocess.run(command, cwd=ROOT).returncode


if __name__ == "__main__":
    sys.exit(main())
