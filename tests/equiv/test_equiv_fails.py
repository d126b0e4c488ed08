"""The equivalence check fails on a copy of the placed netlist with one gate changed."""

import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]


# The make target passes only if the check reports a difference. A run that gives no answer, or
# that refuses its inputs, fails it.
def test_planted_fault_is_found():
    result = subprocess.run(["make", "--no-print-directory", "equiv-fault"], cwd=ROOT,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    assert "equiv: planted fault:" in output, output
    assert "equiv: fault found" in output, output
