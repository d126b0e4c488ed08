"""The mask comparison passes a change of metal and via layers that are allowed, and fails on another
changed mask, on a moved or changed cell and, as a check that could not run, on a missing top cell."""

import importlib.util
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "mask_diff.py"

db = pytest.importorskip("klayout.db")

LAYERS = {(1, 0): "well drawing", (19, 0): "M1 drawing", (20, 0): "M2 drawing", (21, 0): "V1 drawing",
          (30, 0): "M3 drawing"}
METAL = ["M1 drawing", "V1 drawing", "M2 drawing", "M3 drawing"]


def write_lyp(path):
    entries = "".join(f" <properties>\n  <name>{layer}    / {datatype}     {name}</name>\n"
                      f"  <source>{layer}/{datatype}@1</source>\n </properties>\n"
                      for (layer, datatype), name in LAYERS.items())
    path.write_text(f"<?xml version=\"1.0\" encoding=\"utf-8\"?>\n<layer-properties>\n{entries}</layer-properties>\n")


def write_gds(path, top="brayer_poa", cell_at=(0.0, 0.0), vias=((1.0, 0.2),), m2=(0.0, 0.2, 2.0, 0.24),
              m3=(0.9, 0.0, 0.94, 1.0), well=(0.0, 0.0, 0.5, 0.27), extra=None):
    """A top cell with one standard cell, a V1 via cell at each of vias, an M2 and an M3 wire.

    m2 and m3 are a box or a tuple of boxes; extra puts one more shape, (layer, datatype, box), into
    the standard cell."""
    layout = db.Layout()
    layout.dbu = 0.001
    index = {key: layout.layer(*key) for key in LAYERS}
    standard = layout.create_cell("INVx1_ASAP7_75t_R")
    standard.shapes(index[(1, 0)]).insert(db.DBox(*well))
    standard.shapes(index[(19, 0)]).insert(db.DBox(0.1, 0.05, 0.12, 0.22))
    if extra:
        standard.shapes(layout.layer(extra[0], extra[1])).insert(db.DBox(*extra[2]))
    via = layout.create_cell("VIA12")
    for key in ((19, 0), (21, 0), (20, 0)):
        via.shapes(index[key]).insert(db.DBox(-0.01, -0.01, 0.01, 0.01))
    cell = layout.create_cell(top)
    cell.insert(db.DCellInstArray(standard.cell_index(), db.DTrans(*cell_at)))
    for x, y in vias:
        cell.insert(db.DCellInstArray(via.cell_index(), db.DTrans(x, y)))
    for key, boxes in (((20, 0), m2), ((30, 0), m3)):
        for box in (boxes if isinstance(boxes[0], tuple) else (boxes,)):
            cell.shapes(index[key]).insert(db.DBox(*box))
    layout.write(str(path))
    return path


def run(tmp_path, allowed, top="brayer_poa", **final):
    write_lyp(tmp_path / "layers.lyp")
    start = write_gds(tmp_path / "start.gds")
    changed = write_gds(tmp_path / "final.gds", **final)
    out = tmp_path / "masks.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--start", str(start), "--final", str(changed),
                             "--top", top, "--lyp", str(tmp_path / "layers.lyp"), "--allowed", *allowed,
                             "--out", str(out)], capture_output=True, text=True, timeout=60)
    return result, out


def test_lyp_names_are_read(tmp_path):
    write_lyp(tmp_path / "layers.lyp")
    spec = importlib.util.spec_from_file_location("mask_diff", SCRIPT)
    mask_diff = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(mask_diff)
    assert mask_diff.layer_names(str(tmp_path / "layers.lyp")) == LAYERS


def test_unchanged_layout_passes(tmp_path):
    result, out = run(tmp_path, METAL)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Mask diff: pass, 0 masks changed, metal-only" in result.stdout
    assert "# masks changed: none" in out.read_text()


def test_metal_change_within_the_allowed_masks_passes(tmp_path):
    result, out = run(tmp_path, METAL, m2=(0.0, 0.2, 1.5, 0.24), m3=(0.8, 0.0, 0.84, 1.0), vias=((1.0, 0.2), (1.5, 0.2)))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Mask diff: pass, 4 masks changed, metal-only" in result.stdout
    report = out.read_text().splitlines()
    assert "M2_drawing 20/0 1 1" in report
    assert "M3_drawing 30/0 1 1" in report
    # The added via cell counts to each of its layers
    assert "V1_drawing via-cells 0 1" in report
    assert "M1_drawing via-cells 0 1" in report


@pytest.mark.parametrize("final, outside", [
    ({"m3": (0.8, 0.0, 0.84, 1.0)}, "M3 drawing"),
    ({"vias": ((1.0, 0.2), (1.5, 0.2))}, "M1 drawing, V1 drawing"),
])
def test_mask_outside_the_allowed_list_fails(tmp_path, final, outside):
    result, _ = run(tmp_path, ["M2 drawing"], **final)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"Mask diff: FAIL masks changed outside the allowed list: {outside}" in result.stdout


def test_moved_standard_cell_is_not_metal_only(tmp_path):
    result, out = run(tmp_path, METAL, cell_at=(0.054, 0.0))
    assert result.returncode == 1, result.stdout + result.stderr
    assert ("Mask diff: FAIL not metal-only (cell placements: 1 only in the start, 1 only in the final)"
            in result.stdout)
    assert "# base: cell placements: 1 only in the start, 1 only in the final" in out.read_text()


def test_changed_standard_cell_is_not_metal_only(tmp_path):
    result, _ = run(tmp_path, METAL, well=(0.0, 0.0, 0.6, 0.27))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "Mask diff: FAIL not metal-only (cell INVx1_ASAP7_75t_R differs on 1/0)" in result.stdout


def test_missing_top_cell_cannot_run(tmp_path):
    result, out = run(tmp_path, METAL, top="other_top")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "Mask diff: could not run: no top cell other_top in both files" in result.stdout
    assert not out.exists()


def test_missing_file_cannot_run(tmp_path):
    write_lyp(tmp_path / "layers.lyp")
    result = subprocess.run([sys.executable, str(SCRIPT), "--start", str(tmp_path / "none.gds"), "--final",
                             str(tmp_path / "none.gds"), "--top", "brayer_poa", "--lyp", str(tmp_path / "layers.lyp"),
                             "--out", str(tmp_path / "masks.txt")], capture_output=True, text=True, timeout=60)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "Mask diff: could not run" in result.stdout


def test_cell_shape_on_a_layer_only_in_the_final_fails(tmp_path):
    # The standard cell gains a 2/0 shape, a layer the start file does not hold at all.
    result, _ = run(tmp_path, METAL, extra=(2, 0, (0.0, 0.0, 0.2, 0.2)))
    assert result.returncode == 1, result.stdout
    assert "cell INVx1_ASAP7_75t_R differs on 2/0" in result.stdout


def test_wire_split_in_two_leaves_the_mask_as_it_was(tmp_path):
    # A new branch joins the M3 wire at y = 0.5: the router writes it as two segments.
    result, out = run(tmp_path, ["M2 drawing"], m3=((0.9, 0.0, 0.94, 0.5), (0.9, 0.5, 0.94, 1.0)))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Mask diff: pass, 0 masks changed, metal-only" in result.stdout
    report = out.read_text().splitlines()
    assert "M3_drawing 30/0 1 2" in report
    assert "# M3 drawing: shapes differ, drawn mask equal" in report
    assert "# masks changed: none" in report


def test_via_inside_wires_changes_only_its_cut(tmp_path):
    # A second via whose metal lies inside the M2 wire and inside an M1 strip drawn for it in both
    # files: only the cut layer's drawing changes.
    m2 = ((0.0, 0.2, 2.0, 0.24), (1.48, 0.18, 1.52, 0.22))
    write_lyp(tmp_path / "layers.lyp")
    start = write_gds(tmp_path / "start.gds", m2=m2, extra=None)
    final = write_gds(tmp_path / "final.gds", m2=m2, vias=((1.0, 0.2), (1.5, 0.2)))
    # M1 under the new via, in both files
    for path in (start, final):
        layout = db.Layout()
        layout.read(str(path))
        layout.top_cell().shapes(layout.layer(19, 0)).insert(db.DBox(1.48, 0.18, 1.52, 0.22))
        layout.write(str(path))
    out = tmp_path / "masks.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), "--start", str(start), "--final", str(final),
                             "--top", "brayer_poa", "--lyp", str(tmp_path / "layers.lyp"), "--allowed",
                             "V1 drawing", "--out", str(out)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    report = out.read_text().splitlines()
    assert "# M1 drawing: shapes differ, drawn mask equal" in report
    assert "# M2 drawing: shapes differ, drawn mask equal" in report
    assert "# masks changed: V1 drawing" in report


def test_wire_that_grows_changes_the_mask(tmp_path):
    # Seen failing: the same split, with one half 10 nm longer, is a changed M3 mask outside the list.
    result, out = run(tmp_path, ["M2 drawing"], m3=((0.9, 0.0, 0.94, 0.5), (0.9, 0.5, 0.94, 1.01)))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "Mask diff: FAIL masks changed outside the allowed list: M3 drawing" in result.stdout
    assert "# M3 drawing: drawn mask differs over 0.0004 um2" in out.read_text().splitlines()
