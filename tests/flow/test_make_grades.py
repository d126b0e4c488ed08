"""The make variables GRADE and OUTLINE select each design's inputs and build folder (dry runs only)."""
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]


def dry_run(*variables):
    """make -n of the placement in an empty build root; returns (exit status, output)."""
    result = subprocess.run(["make", "-n", "BUILD_ROOT=/nonexistent/brayer-poa-dry-run", *variables, "place"],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_800_mhz_design_reads_its_own_inputs():
    status, output = dry_run()
    assert status == 0, output
    assert "flow/1_floorplan.tcl" in output and "flow/2_pins.tcl" in output
    assert "func_900" not in output and "flow/compact/" not in output and "/900/" not in output


def test_compact_design_reads_its_scripts_and_the_shared_netlist():
    status, output = dry_run("OUTLINE=compact")
    assert status == 0, output
    assert "flow/compact/1_floorplan.tcl" in output and "flow/compact/2_pins.tcl" in output
    assert "/compact/flow/" in output and "/900/" not in output and "func_900" not in output


def test_speed_grade_has_its_own_synthesis_constraints_and_folder():
    status, output = dry_run("GRADE=900")
    assert status == 0, output
    assert "constraints/func_900.sdc" in output and "flow/900/config.mk" in output
    assert "/900/synth" in output and "/900/flow/" in output
    assert "flow/compact/2_pins.tcl" in output


@pytest.mark.parametrize("variables,message", [
    (["GRADE=700"], "GRADE is 800 or 900"),
    (["GRADE=900", "OUTLINE=compact"], "frozen outline only"),
    (["OUTLINE=small"], "OUTLINE is frozen or compact"),
])
def test_unknown_selections_stop(variables, message):
    status, output = dry_run(*variables)
    assert status != 0 and message in output
