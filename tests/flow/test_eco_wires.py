"""The ECO wire comparison counts touched nets, wire length and vias by layer, and fails as a
comparison that could not run on a routing statement it does not understand or a missing section."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "eco_wires.py"
CASES = ROOT / "tests" / "cases" / "eco_wires"


def run(tmp_path, start, final):
    out = tmp_path / "wires.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--start", str(start), "--final", str(final),
                             "--out", str(out)], capture_output=True, text=True, timeout=60)
    return result, out


def test_touched_nets_lengths_and_vias(tmp_path):
    result, out = run(tmp_path, CASES / "start.def", CASES / "final.def")
    assert result.returncode == 0, result.stdout + result.stderr
    lines = out.read_text().splitlines()
    assert lines[0] == "# touched nets: 3"
    # The split M3 wire counts removed and added; the branch adds 2 um of M4 and a VIA34.
    assert "wire M3 added 6.000 um removed 6.000 um" in lines
    assert "wire M4 added 2.000 um removed 0.000 um" in lines
    assert "wire M2 added 0.800 um removed 0.000 um" in lines
    assert "via VIA34 added 1 removed 0" in lines
    assert "# touched nets in the start: 10.700 um of wire, 2 vias" in lines
    assert "# touched nets in the final: 13.500 um of wire, 3 vias" in lines
    assert [line for line in lines if line.startswith("net ")] == ["net a", "net new", "net tie"]


def test_unchanged_layout_touches_nothing(tmp_path):
    result, out = run(tmp_path, CASES / "start.def", CASES / "start.def")
    assert result.returncode == 0, result.stdout + result.stderr
    assert out.read_text().splitlines()[0] == "# touched nets: 0"


def test_unparsed_statement_cannot_run(tmp_path):
    bad = tmp_path / "bad.def"
    bad.write_text((CASES / "final.def").read_text().replace("( * 400 )", "( * 400 ) % 7"))
    result, out = run(tmp_path, CASES / "start.def", bad)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "ECO wires: could not run: unparsed token %" in result.stdout
    assert not out.exists()


def test_missing_nets_section_cannot_run(tmp_path):
    bad = tmp_path / "bad.def"
    bad.write_text("VERSION 5.8 ;\nDESIGN top ;\nEND DESIGN\n")
    result, _ = run(tmp_path, bad, CASES / "final.def")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "ECO wires: could not run: no NETS section" in result.stdout
