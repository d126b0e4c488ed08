#!/usr/bin/env python3
"""Every run of a design's bench and of its configuration's extra benches, on a copy of the sources."""

import argparse
import json
import pathlib
import shlex
import subprocess
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "tb"))
from cell_models import CheckError, cell_files  # noqa: E402


def moved(path, prefix, sources):
    """A path of the design description, read from the copy when it lies under prefix."""
    if prefix and path.startswith(prefix + "/"):
        return sources / path[len(prefix) + 1:]
    return pathlib.Path(path)


def bench_runs(design, config):
    """(top, bench files, plusargs) of each run: the design's bench first, then the extra benches."""
    bench = design["bench"]
    runs = [(bench["top"], bench["files"], plusargs) for plusargs in bench["plusargs"]]
    for extra in config.get("extra_bench", []):
        runs += [(extra["top"], extra["files"], plusargs) for plusargs in extra["plusargs"]]
    return runs


def check_log(log_path, returncode, assertion):
    lines = [line for line in log_path.read_text(errors="replace").splitlines() if line.strip()]
    bench_pass = bool(lines) and lines[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    seen = next((line.strip() for line in lines if assertion in line), None)
    return returncode == 0 and bench_pass and not seen, bench_pass, seen, lines[-3:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the bench and the RTL files")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the macro models and extra benches")
    parser.add_argument("--sources", required=True, help="copy of the sources, read in place of --prefix")
    parser.add_argument("--prefix", default="", help="folder of the design description's RTL and bench files")
    parser.add_argument("--cells-dir", required=True, help="the kit's cell models (clock gate cells)")
    parser.add_argument("--run", required=True, help="simulator command, with {top} and {files}; plusargs follow")
    parser.add_argument("--out", required=True, help="folder for file lists and logs")
    parser.add_argument("--assertion", required=True, help="text of the assertion's failure message")
    parser.add_argument("--fault", action="store_true", help="a fault copy: some run must print the assertion's message")
    parser.add_argument("--expect", nargs=2, action="append", default=[], metavar=("PLUSARGS", "MESSAGE"),
                        help="a fault copy: run the design's bench with PLUSARGS alone, which must fail with MESSAGE")
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    sources = pathlib.Path(args.sources)
    try:
        if "{top}" not in args.run or "{files}" not in args.run:
            raise CheckError("the simulator command has no {top} or no {files}: %r" % args.run)
        design = json.loads(pathlib.Path(args.design).read_text())
        config = tomllib.loads(pathlib.Path(args.config).read_text())
        period = design["clocks"][0]["period_ns"]
        rtl = [moved(path, args.prefix, sources) for path in design["files"]]
        models = [pathlib.Path(model) for macro in config.get("macro", []) for model in macro["model"]]
        cells, _ = cell_files(args.cells_dir)
        runs = bench_runs(design, config)
        if args.expect:
            runs = [(design["bench"]["top"], design["bench"]["files"], plusargs) for plusargs, _ in args.expect]
        for path in rtl + models:
            if not path.is_file():
                raise CheckError("missing input %s" % path)
        if not runs:
            raise CheckError("no bench runs in %s and %s" % (args.design, args.config))
    except (CheckError, OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        print("BENCH RUNS FAIL %s" % error)
        return 1

    failures = 0
    fault_line = None
    print("%-4s %-22s %-50s %s" % ("run", "bench", "plusargs", "result"))
    for number, (top, files, plusargs) in enumerate(runs, 1):
        bench_files = [moved(path, args.prefix, sources) for path in files]
        missing = [str(path) for path in bench_files if not path.is_file()]
        if missing:
            print("%-4d %-22s %-50s FAIL missing %s" % (number, top, plusargs, ", ".join(missing)))
            failures += 1
            continue
        file_list = out_dir / ("run_%02d.f" % number)
        file_list.write_text("\n".join(str(path.resolve()) for path in cells + models + rtl + bench_files) + "\n")
        command = shlex.split(args.run.replace("{top}", top).replace("{files}", str(file_list)))
        command += plusargs.split() + ["+period_ns=%g" % period]
        log_path = out_dir / ("run_%02d.log" % number)
        with open(log_path, "w") as log:
            log.write("# %s\n" % shlex.join(command))
            log.flush()
            returncode = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        passed, bench_pass, seen, tail = check_log(log_path, returncode, args.assertion)
        if args.expect:
            message = args.expect[number - 1][1]
            seen = next((line.strip() for line in log_path.read_text(errors="replace").splitlines() if message in line), None)
            failed = returncode != 0 and not bench_pass
            result = "fault seen" if seen and failed else "FAIL, %s" % ("BENCH PASS" if bench_pass else "%r not printed" % message)
            failures += 0 if seen and failed else 1
            print("%-4d %-22s %-50s %s" % (number, top, plusargs, result))
            if seen:
                print("     " + seen)
            continue
        if args.fault:
            result = "%s, bench %s" % ("fault seen" if seen else "fault not seen", "PASS" if bench_pass else "FAIL")
            fault_line = fault_line or seen
        else:
            result = "PASS" if passed else "FAIL (exit %d)" % returncode
            failures += 0 if passed else 1
        print("%-4d %-22s %-50s %s" % (number, top, plusargs, result))
        if not args.fault and not passed:
            print("\n".join("     " + line for line in tail))

    if args.expect:
        if failures:
            print("FAULT RUNS FAIL %d of %d runs did not fail with their message (logs in %s)" % (failures, len(runs), out_dir))
            return 1
        print("FAULT RUNS PASS %d runs, each failed with its own message" % len(runs))
        return 0
    if args.fault:
        if failures:
            print("FAULT RUNS FAIL %d of %d runs could not start (logs in %s)" % (failures, len(runs), out_dir))
            return 1
        if not fault_line:
            print("FAULT NOT SEEN: no run printed %r (logs in %s)" % (args.assertion, out_dir))
            return 1
        print("FAULT SEEN: %s" % fault_line)
        return 0
    if failures:
        print("BENCH RUNS FAIL %d of %d runs (logs in %s)" % (failures, len(runs), out_dir))
        return 1
    print("BENCH RUNS PASS %d runs, each with BENCH PASS and no failed assertion" % len(runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
