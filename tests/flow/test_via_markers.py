"""The V1 spacing check finds two vias too close corner to corner, passes apart ones, and fails
when it cannot run."""

import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "via_markers.py"
DECK = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "drc" / "asap7.lydrc"

db = pytest.importorskip("klayout.db")


def write_gds(path, gap_nm):
    """Two V1 vias of 18 nm on one M2 track, gap_nm apart, each on an M1 line of its own."""
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("brayer_poa")
    m1, v1, m2 = (layout.layer(n, 0) for n in (19, 21, 20))
    second = 0.018 + gap_nm / 1000.0
    for x in (0.0, second):
        top.shapes(v1).insert(db.DBox(x, 0.0, x + 0.018, 0.018))
        top.shapes(m1).insert(db.DBox(x, -0.05, x + 0.018, 0.068))
    top.shapes(m2).insert(db.DBox(-0.1, 0.0, second + 0.118, 0.018))
    layout.write(str(path))


def run(tmp_path, gds, deck=DECK):
    out = tmp_path / "markers.txt"
    return subprocess.run([sys.executable, str(SCRIPT), "--gds", str(gds), "--deck", str(deck), "--work",
                           str(tmp_path / "work"), "--out", str(out), "--threads", "1"],
                          capture_output=True, text=True), out


@pytest.mark.skipif(not DECK.is_file(), reason="the platform's DRC deck is not installed")
def test_close_vias_give_a_marker(tmp_path):
    gds = tmp_path / "close.gds"
    write_gds(gds, 10)
    result, out = run(tmp_path, gds)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "V1.S." in out.read_text()


@pytest.mark.skipif(not DECK.is_file(), reason="the platform's DRC deck is not installed")
def test_apart_vias_pass(tmp_path):
    gds = tmp_path / "apart.gds"
    write_gds(gds, 60)
    result, out = run(tmp_path, gds)
    assert result.returncode == 0, result.stdout + result.stderr
    assert len(out.read_text().splitlines()) == 1


def test_missing_gds_fails(tmp_path):
    result, _ = run(tmp_path, tmp_path / "none.gds")
    assert result.returncode == 2
    assert "V1 spacing FAIL" in result.stdout


def test_deck_without_the_rules_fails(tmp_path):
    gds = tmp_path / "apart.gds"
    write_gds(gds, 60)
    deck = tmp_path / "deck.drc"
    deck.write_text("m1 = input(19, 0)\n")
    result, _ = run(tmp_path, gds, deck)
    assert result.returncode == 2
    assert "were not found" in result.stdout
