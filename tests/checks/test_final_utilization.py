"""The final utilization of a small layout is (standard cells + macros) / core, and a layout it can't read fails."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_floorplan.py"

LEF = """\
SITE core
  SIZE 1.0 BY 1.0 ;
END core
MACRO LOGIC
  CLASS CORE ;
  SIZE 2 BY 1 ;
END LOGIC
MACRO TIE
  CLASS CORE TIELOW ;
  SIZE 1 BY 1 ;
END TIE
MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE 1 BY 1 ;
END TAP
MACRO FILL
  CLASS CORE SPACER ;
  SIZE 1 BY 1 ;
END FILL
MACRO RAM
  CLASS BLOCK ;
  SIZE 10 BY 9 ;
END RAM
"""


def layout(extra=()):
    """A core of 20 x 20 um holding 50 um2 of logic, 50 of ties, 4 taps, 10 fillers and a 90 um2 macro."""
    components = [("logic_%d" % index, "LOGIC") for index in range(25)]
    components += [("tie_%d" % index, "TIE") for index in range(50)]
    components += [("tap_%d" % index, "TAP") for index in range(4)]
    components += [("fill_%d" % index, "FILL") for index in range(10)]
    components += [("u_macro", "RAM")] + list(extra)
    lines = ["VERSION 5.8 ;", "DESIGN brayer_poa ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 24000 24000 ) ;"]
    for row in range(20):
        lines.append("ROW ROW_%d core 2000 %d N DO 20 BY 1 STEP 1000 0 ;" % (row, 2000 + 1000 * row))
    lines.append("COMPONENTS %d ;" % len(components))
    for index, (name, master) in enumerate(components):
        lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (name, master, 2000 + 1000 * (index % 20),
                                                              2000 + 1000 * (index // 20)))
    lines.append("END COMPONENTS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def run_check(tmp_path, text=None):
    lef_dir = tmp_path / "lef"
    lef_dir.mkdir(exist_ok=True)
    (lef_dir / "cells.lef").write_text(LEF)
    final = tmp_path / "final.def"
    if text is not None:
        final.write_text(text)
    result = subprocess.run([sys.executable, str(CHECK), "--final", str(final), "--lef-dir", str(lef_dir)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_utilization_printed(tmp_path):
    code, output = run_check(tmp_path, layout())
    assert code == 0, output
    assert "final utilization 47.50%" in output, output
    assert "cells 100 um2 + macros 90 um2 over a core of 400 um2" in output
    assert "48.50% with the well taps (4 um2); fill and decap (10 um2) left out" in output


def test_unknown_cell_fails(tmp_path):
    code, output = run_check(tmp_path, layout(extra=[("odd_0", "ODD")]))
    assert code == 1
    assert "FAIL final utilization" in output and "no LEF for ODD" in output, output


def test_unread_component_fails(tmp_path):
    code, output = run_check(tmp_path, layout().replace("    - tie_3 TIE", "    tie_3 TIE"))
    assert code == 1
    assert "lists 90 components and 89 were read" in output, output


def test_layout_without_rows_fails(tmp_path):
    code, output = run_check(tmp_path, "\n".join(line for line in layout().splitlines() if not line.startswith("ROW")))
    assert code == 1
    assert "has no rows or no components" in output, output


def test_missing_layout_fails(tmp_path):
    code, output = run_check(tmp_path)
    assert code == 1
    assert "FAIL final utilization" in output, output
