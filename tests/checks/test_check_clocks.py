"""The clock check passes a small balanced tree and fails a long one, a missing or broken database and
result lines that it can't read."""

import os
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]

SDC = """\
create_clock -name clk -period 1250 [get_ports clk]
create_generated_clock -name clk_csr -source [get_ports clk] -divide_by 2 [get_pins u_clocking.u_gate/GCLK]
"""


def layout(chain_buffers=0):
    """DEF text of a small placed design: clk through a root buffer to four flops and a clock gate
    with two more, two of the four flops behind a chain of buffers when told so."""
    components = [("root", "BUFx4_ASAP7_75t_R", 5, 5), ("u_clocking.phase", "DFFHQNx1_ASAP7_75t_R", 6, 8),
                  ("u_clocking.u_gate", "ICGx2_ASAP7_75t_R", 8, 8)]
    nets = {"clk": [("PIN", "clk"), ("root", "A")], "test_mode": [("PIN", "test_mode"), ("u_clocking.u_gate", "SE")],
            "root_clk": [("root", "Y"), ("u_clocking.phase", "CLK"), ("u_clocking.u_gate", "CLK")],
            "phase": [("u_clocking.phase", "QN"), ("u_clocking.phase", "D"), ("u_clocking.u_gate", "ENA")],
            "clk_csr": [("u_clocking.u_gate", "GCLK")]}
    late_net = "root_clk"
    for index in range(chain_buffers):
        name = "delay_%d" % index
        components.append((name, "BUFx2_ASAP7_75t_R", 10 + index % 20, 12 + index // 20))
        nets[late_net].append((name, "A"))
        late_net = "delay_net_%d" % index
        nets[late_net] = [(name, "Y")]
    for index in range(4):
        name = "flop_%d" % index
        components.append((name, "DFFHQNx1_ASAP7_75t_R", 12 + 2 * index, 20))
        nets["root_clk" if index < 2 else late_net].append((name, "CLK"))
    for index in range(2):
        name = "u_csr.flop_%d" % index
        components.append((name, "DFFHQNx1_ASAP7_75t_R", 10 + 2 * index, 10))
        nets["clk_csr"].append((name, "CLK"))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN brayer_poa ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 40000 ) ;"]
    for layer, pitch in (("M1", 36), ("M2", 36), ("M3", 36), ("M4", 48), ("M5", 48), ("M6", 64), ("M7", 64),
                         ("M8", 80), ("M9", 80)):
        for axis in "XY":
            lines.append("TRACKS %s %d DO %d STEP %d LAYER %s ;" % (axis, pitch // 4, 40000 // pitch - 1, pitch, layer))
    lines.append("COMPONENTS %d ;" % len(components))
    for name, master, x, y in components:
        lines.append("    - %s %s + PLACED ( %d %d ) N ;" % (name, master, x * 1000, y * 1000))
    lines.append("END COMPONENTS")
    lines.append("PINS 2 ;")
    for name, y in (("clk", 2000), ("test_mode", 4000)):
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL" % (name, name))
        lines.append("      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 %d ) N ;" % y)
    lines.append("END PINS")
    lines.append("NETS %d ;" % len(nets))
    for name, pins in nets.items():
        lines.append("    - %s %s + USE %s ;" % (name, " ".join("( %s %s )" % pin for pin in pins),
                                                  "CLOCK" if "clk" in name or "delay" in name else "SIGNAL"))
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


def run_check(tmp_path, database):
    sdc = tmp_path / "clocks.sdc"
    sdc.write_text(SDC)
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "check-clocks", "CHECK_DB=%s" % database,
                             "CHECK_SDC=%s" % sdc, "CHECK_DIR=%s" % (tmp_path / "checks"),
                             "REPORT_DIR=%s" % (tmp_path / "reports"), "CHECK_THREADS=2"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_balanced_tree_passes(tmp_path):
    database = tmp_path / "balanced.def"
    database.write_text(layout())
    code, output = run_check(tmp_path, database)
    assert code == 0, output
    assert sum(1 for line in output.splitlines() if line.endswith("  PASS")) == 6, output
    assert "Clock check PASS" in output


def test_long_branch_fails(tmp_path):
    database = tmp_path / "long.def"
    database.write_text(layout(chain_buffers=30))
    code, output = run_check(tmp_path, database)
    assert code != 0
    assert "FAIL clk SS: insertion over 350" in output, output
    assert "FAIL clk SS: skew over 80" in output, output
    assert "Clock check FAIL" in output


def test_missing_database_fails(tmp_path):
    code, output = run_check(tmp_path, tmp_path / "absent.def")
    assert code != 0
    assert "Clock check FAIL missing input" in output, output


def test_broken_database_fails(tmp_path):
    database = tmp_path / "broken.def"
    database.write_text(layout().replace("COMPONENTS", "COMPONENT", 1))
    code, output = run_check(tmp_path, database)
    assert code != 0
    assert "Clock check FAIL the layout tool stopped" in output, output


FAKE_TOOL = """\
import os, sys
print(open(os.environ["FAKE_LINES"]).read().replace("CORNER", os.environ["CHECK_CORNER"]), end="")
sys.exit(int(os.environ["FAKE_EXIT"]))
"""

GOOD_LINES = """\
Clock check: corner CORNER database x.def parasitics estimated from placement
Clock macros: CORNER 0 0
Clock latency: CORNER clk 4 120.0 flop_3/CLK 100.0 flop_0/CLK
Clock latency: CORNER clk_csr 2 150.0 u_csr.flop_1/CLK 149.0 u_csr.flop_0/CLK
Clock sinks: CORNER 6 unclocked 0 shared 0
"""


def run_parser(tmp_path, lines, exit_code=0):
    """The check with a stand-in for the layout tool that prints the given result lines."""
    tool = tmp_path / "fake_tool.py"
    tool.write_text(FAKE_TOOL)
    (tmp_path / "lines.txt").write_text(lines)
    (tmp_path / "x.def").write_text("")
    (tmp_path / "x.sdc").write_text("")
    env = dict(os.environ, FAKE_LINES=str(tmp_path / "lines.txt"), FAKE_EXIT=str(exit_code))
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "check_clocks.py"), "--db", str(tmp_path / "x.def"),
                             "--sdc", str(tmp_path / "x.sdc"), "--insertion", "clk=350", "clk_csr=420", "--skew", "80",
                             "--run", "%s %s" % (sys.executable, tool), "--log-dir", str(tmp_path / "logs")],
                            capture_output=True, text=True, env=env)
    return result.returncode, result.stdout


@pytest.mark.parametrize("lines, exit_code, symptom", [
    (GOOD_LINES, 0, "Clock check PASS"),
    (GOOD_LINES.replace("120.0 flop_3/CLK", "120.0"), 0, "Clock check FAIL unparsed line"),
    (GOOD_LINES + "Clock estimate: CORNER 3\n", 0, "Clock check FAIL unparsed line"),
    (GOOD_LINES.replace("unclocked 0", "unclocked 2") + "Clock unclocked: flop_9/CLK\n", 0, "FAIL SS: unclocked sink"),
    (GOOD_LINES.replace("Clock macros: CORNER 0 0", "Clock macros: CORNER 2 1"), 0, "FAIL SS: 2 macros with 1 clock"),
    ("\n".join(line for line in GOOD_LINES.splitlines() if "clk_csr" not in line) + "\n", 0,
     "FAIL SS: clock clk_csr reaches no sink"),
    (GOOD_LINES.replace("Clock sinks", "Clock  sinks"), 0, "Clock check FAIL no latency measured"),
    (GOOD_LINES, 1, "Clock check FAIL the layout tool stopped with exit code 1"),
])
def test_result_lines(tmp_path, lines, exit_code, symptom):
    code, output = run_parser(tmp_path, lines, exit_code)
    assert symptom in output, output
    assert code == (0 if symptom == "Clock check PASS" else 1)
