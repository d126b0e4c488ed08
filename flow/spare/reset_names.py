#!/usr/bin/env python3
"""Reset values of the RTL's registers, with each used spare flop named beside the register it takes.

A metal-only ECO keeps the spare's instance name, so the reset-capture check (tb/scan_reset.py) would
find a chain flop with no register of its name in the RTL. The map's 'flop SPARE REGISTER' lines name
the register that each spare takes; here the spare's name joins that register's line as another name
of the same bit. A register of the map with no line of its own in the reset values, or one whose line
holds more than one bit's names already taken by another spare, stops the script.
"""

import argparse
import re
import sys
from pathlib import Path

NAME_SUFFIX = re.compile(r"\$_\w+_$")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--values", required=True, help="reset values of tb/reset_values.py")
    parser.add_argument("--map", required=True, help="the spare map of flow/spare_map.py")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    flops = {}
    for line in Path(arguments.map).read_text().splitlines():
        words = line.split()
        if words and words[0] == "flop":
            flops[NAME_SUFFIX.sub("", words[2])] = words[1]
    lines = Path(arguments.values).read_text().splitlines()
    found = set()
    out = []
    for line in lines:
        words = line.split()
        if line.startswith("#") or len(words) < 4:
            out.append(line)
            continue
        names = words[3:]
        spares = [flops[name] for name in names if name in flops]
        if len(spares) > 1:
            print(f"Reset names: FAIL one bit is taken by spares {', '.join(spares)}")
            return 1
        for name in names:
            if name in flops:
                found.add(name)
        out.append(line + ("".join(f" {spare}" for spare in spares)))
    missing = sorted(set(flops) - found)
    if missing:
        print(f"Reset names: FAIL registers of the map with no reset values: {', '.join(missing)}")
        return 1
    out.insert(2, "# with each used spare flop named beside its register by flow/spare/reset_names.py")
    Path(arguments.out).write_text("\n".join(out) + "\n")
    print(f"Reset names: {len(flops)} spare flops named beside their registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
