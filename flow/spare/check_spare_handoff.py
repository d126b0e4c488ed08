#!/usr/bin/env python3
"""The hand-off SDC check of a database with spare cells.

flow/check_handoff_sdc.py fails on every register pin that no clock reaches. In a database with spare
cells, the spare flops' clock pins are held by tie cells on purpose, so that the clock tree and its
power do not change: a timer reads each of them as an unclocked register pin. This check passes the
hand-off SDC check's report only where that is all it failed on: every failure line must count
unclocked register pins, and the count must equal, in every mode and corner, the number of spare flops
of the hand-off netlist whose clock pin a tie cell drives. Any other failure, or a count that differs,
fails. Exit status: 0 pass, 1 fail, 2 when the check could not run.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
UNCLOCKED = re.compile(r"^FAIL (\S+ \S+): (\d+) unclocked register or latch pins, with no clock, such as (\S+)$")


def tied_spare_flops(netlist, pattern):
    text = open(netlist).read()
    tie_nets = set()
    flops = {}
    for cell, name, body in INSTANCE.findall(text):
        name = name.strip().lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
        if cell.startswith("TIE"):
            tie_nets.update(pins.values())
        elif re.fullmatch(pattern, name) and (cell.startswith("DFF") or cell.startswith("SDF")):
            flops[name] = pins.get("CLK")
    return sorted(name for name, net in flops.items() if net in tie_nets)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True, help="report of flow/check_handoff_sdc.py")
    parser.add_argument("--status", type=int, required=True, help="its exit status")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--spares", default="spare_.*", help="regular expression of spare instance names")
    arguments = parser.parse_args()
    try:
        lines = open(arguments.report).read().splitlines()
        tied = tied_spare_flops(arguments.netlist, arguments.spares)
    except OSError as error:
        print(f"Spare hand-off check could not run: {error}")
        return 2
    if not any(line.startswith("Handoff SDC check") for line in lines):
        print("Spare hand-off check FAIL: the hand-off SDC check wrote no verdict")
        return 1
    if arguments.status == 0:
        print(f"Spare hand-off check PASS: the hand-off SDC check passed ({len(tied)} tied spare flops)")
        return 0
    if arguments.status != 1:
        print(f"Spare hand-off check FAIL: the hand-off SDC check could not run (exit {arguments.status})")
        return 1
    failures = [line for line in lines if line.startswith("FAIL")]
    other = []
    counted = []
    for line in failures:
        match = UNCLOCKED.match(line)
        if not match or int(match.group(2)) != len(tied) or not re.fullmatch(arguments.spares, match.group(3).split("/")[0]):
            other.append(line)
        else:
            counted.append(match.group(1))
    if other or not counted:
        for line in other[:20]:
            print(line)
        print(f"Spare hand-off check FAIL: {len(other)} failures other than the {len(tied)} tied spare flops")
        return 1
    print(f"Spare hand-off check PASS: the only failures are the {len(tied)} spare flops whose clock pin a tie cell "
          f"holds, unclocked in {', '.join(counted)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
