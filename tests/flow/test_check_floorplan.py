"""The floorplan check passes a small layout built to the targets and fails each broken copy."""

import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_floorplan.py"

LEF = """\
SITE core
  SIZE 1.0 BY 1.0 ;
END core
MACRO fakeram7_256x256
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
END fakeram7_256x256
MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 5 BY 20 ;
END fakeram_256x128
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 5 BY 10 ;
END fakeram_256x64
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1 BY 1 ;
END SDFHx1_ASAP7_75t_R
MACRO AND2x2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1 BY 1 ;
END AND2x2_ASAP7_75t_R
MACRO BLOCKCELL
  CLASS CORE ;
  SIZE 10 BY 10 ;
END BLOCKCELL
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.1 BY 1 ;
END TAPCELL_ASAP7_75t_R
"""

SETTINGS = {
    "CORE_ROWS": "60",
    "CORE_SITES": "90",
    "CORE_MARGIN_X": "2",
    "CORE_MARGIN_Y": "2",
    "CORE_UTILIZATION_MAX": "55",
    "MACRO_BAND_WEST": "5",
    "MACRO_HALO": "1",
    "MIN_ROUTING_LAYER": "M2",
    "MAX_ROUTING_LAYER": "M7",
    "RAIL_LAYER": "M1",
    "STRAP_LAYERS": "M8 M9",
    "SCAN_CHAINS": "16",
    "SCAN_EXCLUDE": "u_clocking.u_*_reset.*",
}

# Core of 90 x 60 um at (2, 2) in a die of 94 x 64 um
CORE = (2, 2, 92, 62)


def layout(orient_sm1="FS", pin_cn=None, chain_cut=False, intruder=False, rows=60, logic=17, table_x=None,
           swap_scan_in=False):
    """DEF text of a small layout that meets the targets unless told otherwise."""
    x0, y0, x1, y1 = CORE
    components = []
    band = [("u_score_mem.g_macro\\[0\\].u_macro", "fakeram7_256x256", 10, "S"),
            ("u_score_mem.g_macro\\[1\\].u_macro", "fakeram7_256x256", 10, orient_sm1),
            ("u_score_mem.g_macro\\[2\\].u_macro", "fakeram7_256x256", 10, "S"),
            ("u_score_mem.g_macro\\[3\\].u_macro", "fakeram7_256x256", 10, "FS"),
            ("u_trace_mem.g_macro\\[0\\].u_macro", "fakeram_256x128", 5, "S"),
            ("u_trace_mem.g_macro\\[1\\].u_macro", "fakeram_256x128", 5, "FS")]
    x = x0 + 5
    for index, (name, master, width, orient) in enumerate(band):
        components.append((name, master, x, y0, orient, True))
        x += width + (3 if index % 2 == 0 else 0)
    middle = (x0 + x1) / 2 if table_x is None else x0 + table_x
    components.append(("u_node_mem.u_macro", "fakeram_256x64", middle - 6.5, y1 - 10, "FN", True))
    components.append(("u_edge_mem.u_macro", "fakeram_256x64", middle + 1.5, y1 - 10, "N", True))
    for index in range(logic):
        components.append(("logic_%d" % index, "BLOCKCELL", x0 + 70, y0 + 24, "N", False))
    nets = []
    for chain in range(16):
        flop = "u_lanes.flop_%d" % chain
        gate = "scan_out_gate_%d" % chain
        # One flop within the keep-out above SM0 when told so
        spot = (x0 + 5.5, y0 + 20.5) if intruder and chain == 0 else (x0 + 50 + chain, y0 + 30)
        components.append((flop, "SDFHx1_ASAP7_75t_R", spot[0], spot[1], "N", False))
        components.append((gate, "AND2x2_ASAP7_75t_R", x0 + 50 + chain, y0 + 32, "N", False))
        nets.append(("scan_in[%d]" % chain, [("PIN", "scan_in[%d]" % chain), (flop, "SI")]))
        if not (chain_cut and chain == 3):
            nets.append(("chain_%d" % chain, [(flop, "QN"), (gate, "B")]))
        nets.append(("scan_out[%d]" % chain, [(gate, "Y"), ("PIN", "scan_out[%d]" % chain)]))
    nets.append(("scan_en", [("PIN", "scan_en")] + [("scan_out_gate_%d" % c, "A") for c in range(16)]))

    pins = [("clk", 0, y0 + 1), ("sr_tdata[0]", 0, y0 + 30), ("csr_awvalid", 0, y0 + 40),
            ("cn_tdata[0]",) + (pin_cn or (94, 30)), ("scan_en", 40, 64), ("test_mode", 44, 64)]
    pins += [("scan_in[%d]" % c, 10 + c, 64) for c in range(16)]
    if swap_scan_in:
        # Bits 4 and 5 change places on the edge.
        pins = [(name, {"scan_in[4]": 15, "scan_in[5]": 14}.get(name, x), y) for name, x, y in pins]
    pins += [("scan_out[%d]" % c, 50 + c, 64) for c in range(16)]

    lines = ["VERSION 5.8 ;", "DESIGN brayer_poa ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 94000 64000 ) ;"]
    for row in range(rows):
        lines.append("ROW ROW_%d core %d %d N DO 90 BY 1 STEP 1000 0 ;" % (row, x0 * 1000, (y0 + row) * 1000))
    lines.append("COMPONENTS %d ;" % len(components))
    for name, master, x, y, orient, fixed in components:
        halo = " + HALO 1000 1000 1000 1000" if fixed else ""
        lines.append("    - %s %s + %s ( %d %d ) %s%s ;" % (name, master, "FIXED" if fixed else "PLACED",
                                                         x * 1000, y * 1000, orient, halo))
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % len(pins))
    for name, x, y in pins:
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL\n      + PLACED ( %d %d ) N ;"
                     % (name, name, x * 1000, y * 1000))
    lines.append("END PINS")
    lines.append("NETS %d ;" % len(nets))
    for name, pins_of_net in nets:
        lines.append("    - %s %s + USE SIGNAL ;" % (name, " ".join("( %s %s )" % p for p in pins_of_net)))
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def run_check(tmp_path, settings=None, floorplan_broken=None, overrides=None, **broken):
    lef_dir = tmp_path / "lef"
    lef_dir.mkdir(exist_ok=True)
    (lef_dir / "cells.lef").write_text(LEF)
    config = tmp_path / "config.mk"
    config.write_text("".join("export %s = %s\n" % item for item in (settings or SETTINGS).items()))
    settings_files = [config]
    if overrides:
        extra = tmp_path / "outline.mk"
        extra.write_text("".join("export %s = %s\n" % item for item in overrides.items()))
        settings_files.append(extra)
    floorplan = tmp_path / "floorplan.def"
    floorplan.write_text(layout(**(floorplan_broken or {})))
    placed = tmp_path / "placed.def"
    placed.write_text(layout(**broken))
    result = subprocess.run([sys.executable, str(CHECK), "--settings", *map(str, settings_files), "--floorplan", str(floorplan),
                             "--placed", str(placed), "--lef-dir", str(lef_dir)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_good_layout_passes(tmp_path):
    code, output = run_check(tmp_path)
    assert code == 0, output
    assert "FAIL" not in output


@pytest.mark.parametrize("broken, symptom", [
    ({"orient_sm1": "N"}, "turned R180, MX"),
    ({"pin_cn": (0, 50)}, "consensus east"),
    ({"chain_cut": True}, "chain 3 does not reach scan_out[3]"),
    ({"intruder": True}, "no cell inside a macro keep-out"),
])
def test_broken_layout_fails(tmp_path, broken, symptom):
    code, output = run_check(tmp_path, **broken)
    assert code == 1
    assert any(line.startswith("FAIL") and symptom in line for line in output.splitlines()), output


@pytest.mark.parametrize("key, value", [("MAX_ROUTING_LAYER", "M9"), ("STRAP_LAYERS", "M6 M7"),
                                        ("CORE_ROWS", "sixty"), ("SCAN_CHAINS", "8")])
def test_broken_settings_fail(tmp_path, key, value):
    code, output = run_check(tmp_path, settings=dict(SETTINGS, **{key: value}))
    assert code == 1
    assert "FAIL" in output


@pytest.mark.parametrize("broken, symptom", [
    ({"rows": 61}, "fixed at 90.00 x 60.00 um in 60 rows"),
    ({"rows": 59}, "fixed at 90.00 x 60.00 um in 60 rows"),
    ({"logic": 19}, "limit 55%"),
])
def test_floorplan_off_the_fixed_outline_fails(tmp_path, broken, symptom):
    """A core one row off the fixed outline, or a netlist that overfills it, fails the check."""
    code, output = run_check(tmp_path, floorplan_broken=broken)
    assert code == 1
    assert any(line.startswith("FAIL") and symptom in line for line in output.splitlines()), output


def test_fixed_outline_matches_the_frozen_die():
    """The fixed outline in the flow settings gives the die that the specification freezes."""
    text = (ROOT / "flow" / "config.mk").read_text()
    values = dict(re.findall(r"export (CORE_\w+) = (\S+)", text))
    core_w = int(values["CORE_SITES"]) * 0.054
    core_h = int(values["CORE_ROWS"]) * 0.27
    die_w = core_w + 2 * float(values["CORE_MARGIN_X"])
    die_h = core_h + 2 * float(values["CORE_MARGIN_Y"])
    assert (round(core_w, 2), round(core_h, 2)) == (281.07, 187.38)
    assert (round(die_w, 2), round(die_h, 2)) == (287.55, 191.70)
    assert die_w * die_h <= 55124


# The compact outline: its settings over the frozen ones, tables west of the middle, buses in index order
COMPACT = {"CORE_ROWS": "60", "TABLE_CENTER_X": "30", "PIN_ORDER": "index"}


def test_compact_layout_passes(tmp_path):
    code, output = run_check(tmp_path, overrides=COMPACT, floorplan_broken={"table_x": 30}, table_x=30)
    assert code == 0, output
    assert "in index order" in output


@pytest.mark.parametrize("floorplan_broken, broken, symptom", [
    ({"table_x": 30, "rows": 61}, {"table_x": 30}, "fixed at 90.00 x 60.00 um in 60 rows"),
    ({"table_x": 30}, {}, "centred 15.0 um from TABLE_CENTER_X"),
    ({"table_x": 30}, {"table_x": 30, "swap_scan_in": True}, "not scan_in"),
])
def test_broken_compact_layout_fails(tmp_path, floorplan_broken, broken, symptom):
    """A compact core one row off, tables at the middle, or a bus out of index order fails."""
    code, output = run_check(tmp_path, overrides=COMPACT, floorplan_broken=floorplan_broken, **broken)
    assert code == 1
    assert any(line.startswith("FAIL") and symptom in line for line in output.splitlines()), output


def test_compact_outline_matches_its_derivation():
    """The compact outline: 65% of the frozen netlist's 27,420 um2 in a 1.5:1 core, within its die-area goal."""
    values = {}
    for path in (ROOT / "flow" / "config.mk", ROOT / "flow" / "compact" / "config.mk"):
        values.update(re.findall(r"export (CORE_\w+) = (\S+)", path.read_text()))
    core_w = int(values["CORE_SITES"]) * 0.054
    core_h = int(values["CORE_ROWS"]) * 0.27
    die_w = core_w + 2 * float(values["CORE_MARGIN_X"])
    die_h = core_h + 2 * float(values["CORE_MARGIN_Y"])
    assert (int(values["CORE_ROWS"]), int(values["CORE_SITES"])) == (621, 4657)
    assert abs(100 * (12034.6 + 15385.4) / (core_w * core_h) - 65) < 0.1
    assert abs(core_w / core_h - 1.5) < 0.01
    assert die_w * die_h <= 44400
