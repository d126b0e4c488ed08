"""Tests of flow/cell_summary.py on small DEF and LEF files written here."""
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow"))
import cell_summary  # noqa: E402

LEF = """MACRO BUFx2_ASAP7_75t_R
  SIZE 0.324 BY 0.27 ;
END BUFx2_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_L
  SIZE 0.162 BY 0.27 ;
END INVx1_ASAP7_75t_L
MACRO SDFHx1_ASAP7_75t_SL
  SIZE 1.188 BY 0.27 ;
END SDFHx1_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_R
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
"""

COMPONENTS = [
    ("hold12", "BUFx2_ASAP7_75t_R"),
    ("rebuffer7", "INVx1_ASAP7_75t_L"),
    ("u_lanes.key\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_SL"),
    ("TAP_1", "TAPCELL_ASAP7_75t_R"),
    ("u_score_mem.u_macro", "fakeram7_256x256"),
]


def write(tmp_path, components=COMPONENTS, declared=None):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    lines = ["COMPONENTS %d ;" % (len(components) if declared is None else declared)]
    lines += ["    - %s %s + PLACED ( 0 0 ) N ;" % item for item in components]
    lines += ["END COMPONENTS", ""]
    design = tmp_path / "design.def"
    design.write_text("VERSION 5.8 ;\n" + "\n".join(lines))
    return design, lef


def test_counts_area_vt_and_origin(tmp_path):
    design, lef = write(tmp_path)
    summary = cell_summary.summarize(design, cell_summary.lef_sizes([lef]), {"fakeram7_256x256"})
    assert summary["cells"] == 3
    assert summary["area"] == pytest.approx((0.324 + 0.162 + 1.188) * 0.27)
    assert summary["vt"] == {"RVT": 1, "LVT": 1, "SLVT": 1}
    assert summary["buffers"] == 1 and summary["inverters"] == 1
    assert summary["origin"]["hold buffers"] == 1
    assert summary["origin"]["timing repair"] == 1
    assert summary["origin"]["logic and registers"] == 1


def test_main_writes_a_table(tmp_path):
    design, lef = write(tmp_path)
    out = tmp_path / "table.rst"
    assert cell_summary.main(["--def", "a=%s" % design, "--lef", str(lef), "--macros", "fakeram7_256x256",
                              "--out", str(out)]) == 0
    assert "   * - Cells\n     - 3" in out.read_text()


@pytest.mark.parametrize("case", ["unknown cell", "count differs", "no components", "macro not named",
                                  "no vt", "missing def", "bad argument"])
def test_bad_inputs_fail(tmp_path, case):
    design, lef = write(tmp_path)
    macros = ["--macros", "fakeram7_256x256"]
    item = "a=%s" % design
    if case == "unknown cell":
        design, lef = write(tmp_path, COMPONENTS + [("x1", "NAND2x1_ASAP7_75t_R")])
    elif case == "count differs":
        design, lef = write(tmp_path, declared=7)
    elif case == "no components":
        design.write_text("VERSION 5.8 ;\nEND DESIGN\n")
    elif case == "macro not named":
        macros = []
    elif case == "no vt":
        design, lef = write(tmp_path, COMPONENTS + [("x2", "BUFx2_ASAP7")])
        lef.write_text(LEF + "MACRO BUFx2_ASAP7\n  SIZE 0.3 BY 0.27 ;\nEND BUFx2_ASAP7\n")
    elif case == "missing def":
        item = "a=%s" % (tmp_path / "none.def")
    elif case == "bad argument":
        item = str(design)
    assert cell_summary.main(["--def", item, "--lef", str(lef)] + macros) == 1
