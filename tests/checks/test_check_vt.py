"""The Vt check counts the flavours of a small layout, fails a mix off its targets and records the TT leakage."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_vt.py"
LIMITS = ["--slvt-max", "25", "--rvt-min", "35", "--macros", "fakeram_256x64"]


def layout(rvt=5, lvt=3, slvt=2, extra=()):
    """DEF text of a chain of inverters of each flavour between two ports, beside a tap, a filler and a macro."""
    cells = ["INVx1_ASAP7_75t_R"] * rvt + ["INVx1_ASAP7_75t_L"] * lvt + ["INVx1_ASAP7_75t_SL"] * slvt + list(extra)
    components = [("chain_%d" % index, master) for index, master in enumerate(cells)]
    others = [("tap_0", "TAPCELL_ASAP7_75t_R"), ("fill_0", "FILLER_ASAP7_75t_R"),
              ("u_node_mem.u_macro", "fakeram_256x64")]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN brayer_poa ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 60000 ) ;"]
    lines.append("COMPONENTS %d ;" % (len(components) + len(others)))
    for index, (name, master) in enumerate(components + others):
        location = (30000, 5000) if "macro" in name else (1000 + 1000 * index, 1000)
        lines.append("    - %s %s + PLACED ( %d %d ) N ;" % ((name, master) + location))
    lines.append("END COMPONENTS")
    lines.append("PINS 2 ;")
    for name, direction in (("a", "INPUT"), ("y", "OUTPUT")):
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction))
        lines.append("      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2000 ) N ;")
    lines.append("END PINS")
    nets = []
    previous = ("PIN", "a")
    for index, (name, _) in enumerate(components):
        nets.append(("a" if index == 0 else "n_%d" % index, [previous, (name, "A")]))
        previous = (name, "Y")
    nets.append(("y", [previous, ("PIN", "y")]))
    lines.append("NETS %d ;" % len(nets))
    for name, pins in nets:
        lines.append("    - %s %s + USE SIGNAL ;" % (name, " ".join("( %s %s )" % pin for pin in pins)))
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def count(tmp_path, text):
    path = tmp_path / "cells.def"
    path.write_text(text)
    result = subprocess.run([sys.executable, str(CHECK), "--cells", str(path)] + LIMITS, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_mix_on_target_passes(tmp_path):
    code, output = count(tmp_path, layout())
    assert code == 0, output
    assert "RVT         5   50.0%" in output
    assert "SLVT        2   20.0%" in output
    assert "left out 1 fill, 1 tap and 1 macro instances" in output
    assert "Vt check PASS" in output


@pytest.mark.parametrize("mix, symptom", [
    ({"rvt": 4, "lvt": 3, "slvt": 3}, "FAIL SLVT 30.0% is over 25%"),
    ({"rvt": 3, "lvt": 6, "slvt": 1}, "FAIL RVT 30.0% is under 35%"),
])
def test_mix_off_target_fails(tmp_path, mix, symptom):
    code, output = count(tmp_path, layout(**mix))
    assert code == 1
    assert symptom in output, output


@pytest.mark.parametrize("text, symptom", [
    (layout(extra=["INVx1_ASAP7_75t_SRAM"]), "cell INVx1_ASAP7_75t_SRAM has no Vt flavour of the kit"),
    (layout().replace("COMPONENTS 13 ;", "COMPONENTS 14 ;"), "lists 14 components and holds 13"),
    (layout().replace("    - chain_0 INVx1_ASAP7_75t_R", "    chain_0 INVx1_ASAP7_75t_R"), "unparsed component"),
    (layout().replace("COMPONENTS", "CELLS"), "has no COMPONENTS section"),
])
def test_unreadable_input_fails(tmp_path, text, symptom):
    code, output = count(tmp_path, text)
    assert code == 1
    assert symptom in output, output


def test_missing_input_fails(tmp_path):
    result = subprocess.run([sys.executable, str(CHECK), "--cells", str(tmp_path / "absent.def")] + LIMITS,
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "Vt check FAIL missing input" in result.stdout


def run_make(tmp_path, database):
    sdc = tmp_path / "empty.sdc"
    sdc.write_text("")
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "check-vt", "CHECK_DB=%s" % database,
                             "CHECK_SDC=%s" % sdc, "CHECK_DIR=%s" % (tmp_path / "checks"),
                             "REPORT_DIR=%s" % (tmp_path / "reports"), "CHECK_THREADS=2"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_leakage_recorded_once_a_database(tmp_path):
    database = tmp_path / "small.def"
    database.write_text(layout())
    for _ in range(2):
        code, output = run_make(tmp_path, database)
        assert code == 0, output
    record = (tmp_path / "reports" / "leakage.txt").read_text().splitlines()
    rows = [line for line in record if line.startswith(str(database))]
    assert len(rows) == 1, record
    assert float(rows[0].split()[2]) > 0
    assert "estimates" in record[-1]


def test_tool_error_fails(tmp_path):
    database = tmp_path / "broken.def"
    database.write_text(layout().replace("END COMPONENTS", "END PARTS"))
    code, output = run_make(tmp_path, database)
    assert code != 0
    assert "Vt check FAIL the layout tool stopped" in output, output
