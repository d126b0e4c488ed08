"""The drive census finds cells with a smaller variant, large slack and a small load, leaves out barred variants
and the clock network, and fails on results that do not read."""

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import drive_census  # noqa: E402

SIZES = {"INVxp33": 0.108, "INVx1": 0.162, "INVx2": 0.216, "BUFx2": 0.324, "BUFx4": 0.432, "AND2x2": 0.324,
         "AND2x4": 0.432}


def write_views(tmp_path):
    lef = ["VERSION 5.8 ;"]
    lib = ['library (cells) {', '  leakage_power_unit : "1nW";']
    for base, width in SIZES.items():
        for vt in ("R", "L"):
            name = "%s_ASAP7_75t_%s" % (base, vt)
            lef += ["MACRO %s" % name, "  CLASS CORE ;", "  SIZE %g BY 0.27 ;" % width, "END %s" % name]
            lib += ["  cell (%s) {" % name, "    leakage_power () {", "      value : %g;" % (width * 10), "    }",
                    "    pin (Y) {", "      direction : output;", "    }", "  }"]
    (tmp_path / "cells.lef").write_text("\n".join(lef + ["END LIBRARY", ""]))
    (tmp_path / "cells.lib").write_text("\n".join(lib + ["}", ""]))


def write_case(tmp_path, extra=""):
    write_views(tmp_path)
    run = tmp_path / "signoff"
    run.mkdir()
    (run / "report.json").write_text(json.dumps({"verdict": "SIGNOFF PASS"}))
    cells = [("big_inverter", "INVx2_ASAP7_75t_R", "logic", 0.300, 0.8, 0.4, 1),
             ("loaded_inverter", "INVx2_ASAP7_75t_R", "logic", 0.300, 3.0, 1.0, 4),
             ("tight_buffer", "BUFx4_ASAP7_75t_L", "timing repair, buffers and inverters", 0.020, 0.5, 0.2, 1),
             ("small_buffer", "BUFx4_ASAP7_75t_L", "timing repair, buffers and inverters", 0.250, 0.5, 0.2, 1),
             ("gate", "AND2x4_ASAP7_75t_R", "logic", 0.500, 0.6, 0.1, 1),
             ("smallest_gate", "AND2x2_ASAP7_75t_R", "logic", 0.500, 0.6, 0.1, 1),
             ("leaf", "BUFx4_ASAP7_75t_L", "clock tree", 0.900, 0.5, 0.1, 1),
             ("inverter_x1", "INVx1_ASAP7_75t_R", "logic", 0.400, 0.5, 0.1, 1)]
    results = ["cell\t%s\t%s\tY\t%.6f\t%s\t%s\t%d" % (name, master, slack, pins, wire, fanout)
               for name, master, _, slack, pins, wire, fanout in cells]
    (tmp_path / "results.tsv").write_text("\n".join(results) + extra + "\nend\t%d\n" % len(cells))
    (tmp_path / "cells.tsv").write_text("instance\tmaster\tcause\tclock\tarea_um2\tpower_mw\n" + "".join(
        "%s\t%s\t%s\t-\t0.1\t0.001\n" % (name, master, cause) for name, master, cause, *_ in cells))
    return run


def run_census(tmp_path, run):
    out = tmp_path / "drive.rst"
    code = drive_census.main(["--signoff-dir", str(run), "--results", str(tmp_path / "results.tsv"),
                              "--cells", str(tmp_path / "cells.tsv"), "--lef", str(tmp_path / "cells.lef"),
                              "--liberty", str(tmp_path / "cells.lib"), "--out", str(out)])
    return code, out


def test_oversized_cells(tmp_path):
    code, out = run_census(tmp_path, write_case(tmp_path))
    assert code == 0
    text = out.read_text()
    # INVx2 to INVx1 (INVxp33 is barred), BUFx4 to BUFx2, AND2x4 to AND2x2; the loaded inverter, the tight buffer,
    # the smallest variants and the clock leaf stay.
    assert "   * - logic\n     - 3\n     - 2\n     - %.1f" % (0.054 * 0.27 + 0.108 * 0.27) in text
    assert "   * - timing repair, buffers and inverters\n     - 2\n     - 1\n     - %.1f" % (0.108 * 0.27) in text
    assert "   * - all\n     - 5\n     - 3\n" in text
    assert "   * - INVx2_ASAP7_75t_R to INVx1_ASAP7_75t_R\n     - 1" in text
    assert "BUFx4_ASAP7_75t_L to BUFx2_ASAP7_75t_L" in text


def test_unparsed_results_fail(tmp_path, capsys):
    code, out = run_census(tmp_path, write_case(tmp_path, extra="\ncell\tx\tINVx1_ASAP7_75t_R\tY\tslow\t1\t1\t1"))
    assert code == 1
    assert "Drive census FAIL unparsed line" in capsys.readouterr().out
    assert not out.exists()


def test_cells_without_timing_fail(tmp_path, capsys):
    run = write_case(tmp_path)
    lines = (tmp_path / "results.tsv").read_text().splitlines()
    (tmp_path / "results.tsv").write_text("\n".join(lines[4:-1] + ["end\t4"]) + "\n")
    code, _ = run_census(tmp_path, run)
    assert code == 1
    assert "of the census's 7 cells have no timed output" in capsys.readouterr().out
