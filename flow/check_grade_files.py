#!/usr/bin/env python3
"""The 900 MHz speed grade's SDC and design file against the 800 MHz ones: equal but for the grade's lines."""

import argparse
import copy
import difflib
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

# The grade beside the 800 MHz design
BASE_NAME = "brayer_poa"
GRADE_NAME = "brayer_poa_900"
BASE_PERIOD = 1250
GRADE_PERIOD = 1111
BASE_SDC = "constraints/func.sdc"
GRADE_SDC = "constraints/func_900.sdc"
BASE_DESIGN = "design.json"
GRADE_DESIGN = "design_900.json"
BASE_CONFIG = "flow/config.mk"
GRADE_CONFIG = "flow/900/config.mk"

# Lines of the SDC that change with the period: clk, and each reset's release within its clock's period
PERIOD_LINES = [
    (r"create_clock -name clk -period %d( .*)?", "create_clock -name clk -period %d\\1", 1),
    (r"set_max_delay %d( .*-from \[get_ports rst_n\])", "set_max_delay %d\\1", 1),
    (r"set_max_delay %d( .*-from \[get_ports rst_csr_n\])", "set_max_delay %d\\1", 2),
]


class GradeError(Exception):
    """A file that is missing or does not read."""


def read_text(root, name):
    path = root / name
    if not path.is_file():
        raise GradeError("missing %s" % name)
    return path.read_text()


def first_lines(base, grade):
    """Failures of the first lines: the grade's names the grade where the base's names the design."""
    parts = re.split(r"\b%s\b" % re.escape(BASE_NAME), base)
    if len(parts) != 2:
        return ["%s line 1 does not name %s exactly once: %r" % (BASE_SDC, BASE_NAME, base)]
    prefix, suffix = parts
    if (grade.startswith(prefix + GRADE_NAME) and grade.endswith(suffix)
            and len(grade) >= len(prefix + GRADE_NAME + suffix)):
        return []
    return ["%s line 1: %r, expected %r with the design name %s" % (GRADE_SDC, grade, base, GRADE_NAME)]


def expected_body(base):
    """The base SDC's lines after the first, with the grade's period in the period lines."""
    lines = base[1:]
    for pattern, replacement, multiple in PERIOD_LINES:
        matcher = re.compile(pattern % (multiple * BASE_PERIOD))
        found = [index for index, line in enumerate(lines) if matcher.fullmatch(line)]
        if len(found) != 1:
            raise GradeError("%s has %d lines like %r, expected one" % (BASE_SDC, len(found),
                                                                        pattern % (multiple * BASE_PERIOD)))
        index = found[0]
        lines[index] = matcher.sub(replacement % (multiple * GRADE_PERIOD), lines[index])
    return lines


def compare_sdc(root):
    base = read_text(root, BASE_SDC).splitlines()
    grade = read_text(root, GRADE_SDC).splitlines()
    if not base or not grade:
        raise GradeError("%s or %s is empty" % (BASE_SDC, GRADE_SDC))
    failures = first_lines(base[0], grade[0])

    # Comment block after the first line
    if len(base) < 2:
        raise GradeError("%s has a first line only" % BASE_SDC)
    block = 1
    while block < len(grade) and grade[block] != base[1]:
        if not grade[block].startswith("#"):
            failures.append("%s line %d: %r is neither a comment after the first line nor line 2 of %s (%r)"
                            % (GRADE_SDC, block + 1, grade[block], BASE_SDC, base[1]))
            return failures
        block += 1
    if block == len(grade):
        failures.append("%s has no line %r (line 2 of %s)" % (GRADE_SDC, base[1], BASE_SDC))
        return failures

    # The rest, line by line
    expected = expected_body(base)
    rest = grade[block:]
    matcher = difflib.SequenceMatcher(None, expected, rest, autojunk=False)
    for tag, low, high, grade_low, grade_high in matcher.get_opcodes():
        if tag == "equal":
            continue
        for offset in range(max(high - low, grade_high - grade_low)):
            base_line = low + offset + 2 if low + offset < high else None
            grade_line = grade_low + offset + block + 1 if grade_low + offset < grade_high else None
            if base_line and grade_line:
                failures.append("%s line %d: %r, expected %r from %s line %d"
                                % (GRADE_SDC, grade_line, rest[grade_low + offset], expected[low + offset],
                                   BASE_SDC, base_line))
            elif grade_line:
                failures.append("%s line %d: %r is not in %s"
                                % (GRADE_SDC, grade_line, rest[grade_low + offset], BASE_SDC))
            else:
                failures.append("%s has no line %r (%s line %d)"
                                % (GRADE_SDC, expected[low + offset], BASE_SDC, base_line))
    return failures


def read_json(root, name):
    try:
        return json.loads(read_text(root, name))
    except json.JSONDecodeError as error:
        raise GradeError("%s does not read: %s" % (name, error))


def differences(expected, found, where):
    """Items where found differs from expected, each named by its key path."""
    if isinstance(expected, dict) and isinstance(found, dict):
        failures = []
        for key in expected:
            if key not in found:
                failures.append("%s: no %s" % (GRADE_DESIGN, where + key))
            else:
                failures += differences(expected[key], found[key], where + key + ".")
        failures += ["%s: %s is not in %s" % (GRADE_DESIGN, where + key, BASE_DESIGN)
                     for key in found if key not in expected]
        return failures
    if isinstance(expected, list) and isinstance(found, list):
        name = where.rstrip(".")
        if len(expected) == len(found):
            return sum((differences(old, new, "%s[%d]." % (name, index))
                        for index, (old, new) in enumerate(zip(expected, found))), [])

        # Items added or dropped
        failures = []
        matcher = difflib.SequenceMatcher(None, [json.dumps(item, sort_keys=True) for item in expected],
                                          [json.dumps(item, sort_keys=True) for item in found], autojunk=False)
        for tag, low, high, found_low, found_high in matcher.get_opcodes():
            if tag == "equal":
                continue
            failures += ["%s: no %s[%d] %s of %s" % (GRADE_DESIGN, name, index, json.dumps(expected[index]),
                                                      BASE_DESIGN) for index in range(low, high)]
            failures += ["%s: %s[%d] %s is not in %s" % (GRADE_DESIGN, name, index, json.dumps(found[index]),
                                                          BASE_DESIGN) for index in range(found_low, found_high)]
        return failures
    if type(expected) is type(found) and expected == found:
        return []
    return ["%s: %s is %s, expected %s" % (GRADE_DESIGN, where.rstrip("."), json.dumps(found), json.dumps(expected))]


def compare_design(root):
    base = read_json(root, BASE_DESIGN)
    grade = read_json(root, GRADE_DESIGN)
    expected = copy.deepcopy(base)
    try:
        clocks = expected["clocks"]
        flow = expected["flow"]
        sdc = flow["sdc"]
    except (KeyError, TypeError) as error:
        raise GradeError("%s has no %s" % (BASE_DESIGN, error))

    # Clocks at the grade's period
    if not clocks:
        raise GradeError("%s has no clock" % BASE_DESIGN)
    for index, clock in enumerate(clocks):
        for key in ["period_ns", "target_ns"]:
            if clock.get(key) != BASE_PERIOD / 1000:
                raise GradeError("%s: clocks[%d].%s is %r, not the %d ps of %s"
                                 % (BASE_DESIGN, index, key, clock.get(key), BASE_PERIOD, BASE_SDC))
            clock[key] = GRADE_PERIOD / 1000

    # Flow settings and constraints of the grade
    if flow.get("config") != BASE_CONFIG or BASE_SDC not in sdc:
        raise GradeError("%s: flow does not name %s and %s" % (BASE_DESIGN, BASE_CONFIG, BASE_SDC))
    flow["config"] = GRADE_CONFIG
    flow["sdc"] = [GRADE_SDC if name == BASE_SDC else name for name in sdc]
    return differences(expected, grade, "")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=str(ROOT), help="checkout that holds the four files")
    args = parser.parse_args(argv)
    root = pathlib.Path(args.root)

    failures = 0
    for name, compare in [("%s against %s" % (GRADE_SDC, BASE_SDC), compare_sdc),
                          ("%s against %s" % (GRADE_DESIGN, BASE_DESIGN), compare_design)]:
        try:
            found = compare(root)
        except (GradeError, OSError, UnicodeDecodeError) as error:
            found = [str(error)]
        for text in found:
            print("FAIL  %s" % text)
        if not found:
            print("PASS  %s" % name)
        failures += len(found)
    print("Grade files check %s" % ("FAIL: %d differences" % failures if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
