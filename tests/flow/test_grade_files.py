"""The speed grade's SDC and design file agree with the 800 MHz ones, and a copy with any other change fails."""

import json
import pathlib
import re
import shutil
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "flow" / "check_grade_files.py"
FILES = ["constraints/func.sdc", "constraints/func_900.sdc", "design.json", "design_900.json"]


def run_check(root=None):
    command = [sys.executable, str(CHECK)] + (["--root", str(root)] if root else [])
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def copy_files(tmp_path):
    for name in FILES:
        (tmp_path / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, tmp_path / name)
    return tmp_path


def edit(path, old, new):
    text = path.read_text()
    assert text.count(old) == 1, old
    path.write_text(text.replace(old, new))


def line_number(path, text):
    """Line of a file that holds text, counted from 1."""
    found = [number for number, line in enumerate(path.read_text().splitlines(), 1) if text in line]
    assert len(found) == 1, text
    return found[0]


def test_committed_files_agree():
    code, output = run_check()
    assert code == 0, output
    assert "PASS  constraints/func_900.sdc against constraints/func.sdc" in output
    assert "PASS  design_900.json against design.json" in output
    assert output.rstrip().endswith("Grade files check PASS")


def test_copied_files_agree(tmp_path):
    code, output = run_check(copy_files(tmp_path))
    assert code == 0, output


# One line of the grade's SDC changed: the text before, after, and the text of the line reported
BROKEN_SDC = {
    "setup uncertainty": ("set_clock_uncertainty -setup 40", "set_clock_uncertainty -setup 30",
                          "set_clock_uncertainty -setup 30 [all_clocks]"),
    "hold uncertainty": ("set_clock_uncertainty -hold 8", "set_clock_uncertainty -hold 5",
                         "set_clock_uncertainty -hold 5 [all_clocks]"),
    "consensus budget": ("-max 560 $consensus_outputs", "-max 500 $consensus_outputs",
                         "set_output_delay {*}$core_arrival -max 500 $consensus_outputs"),
    "subread budget": ("-max 500 $subread_inputs", "-max 450 $subread_inputs",
                       "set_input_delay {*}$core_arrival -max 450 $subread_inputs"),
    "memory derate": ("-late 1.10 -cell_delay $memories", "-late 1.05 -cell_delay $memories",
                      "set_timing_derate -late 1.05 -cell_delay $memories"),
    "clock period left": ("-period 1111", "-period 1250", "create_clock -name clk -period 1250 [get_ports clk]"),
    "csr reset left": ("set_max_delay 2222", "set_max_delay 2500",
                       "set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_csr_n]"),
    "core reset at the csr period": ("set_max_delay 1111", "set_max_delay 2222",
                                     "set_max_delay 2222 -ignore_clock_latency -from [get_ports rst_n]"),
    "line added": ("set_load 5 [all_outputs]\n", "set_load 5 [all_outputs]\nset_max_fanout 16 [current_design]\n",
                   "set_max_fanout 16 [current_design]"),
    "command in the comment block": ("# that, and each reset", "set_clock_latency 350 [get_clocks clk]\n# that, and each reset",
                                     "set_clock_latency 350 [get_clocks clk]"),
    "first line": ("# Functional mode of brayer_poa_900,", "# Functional mode of brayer_poa,",
                   "# Functional mode of brayer_poa, the 900 MHz"),
}


@pytest.mark.parametrize("case", sorted(BROKEN_SDC))
def test_changed_sdc_line_fails(tmp_path, case):
    old, new, shown = BROKEN_SDC[case]
    root = copy_files(tmp_path)
    grade = root / "constraints" / "func_900.sdc"
    edit(grade, old, new)
    code, output = run_check(root)
    assert code == 1, output
    number = line_number(grade, shown)
    assert any(line.startswith("FAIL  constraints/func_900.sdc line %d: " % number) and shown in line
               for line in output.splitlines()), output
    assert "PASS  design_900.json against design.json" in output


def test_removed_sdc_line_fails(tmp_path):
    root = copy_files(tmp_path)
    removed = "set_false_path -hold -from [get_ports rst_csr_n]"
    edit(root / "constraints" / "func_900.sdc", removed + "\n", "")
    code, output = run_check(root)
    assert code == 1, output
    number = line_number(root / "constraints" / "func.sdc", removed)
    assert "FAIL  constraints/func_900.sdc has no line %r (constraints/func.sdc line %d)" % (removed, number) in output


def test_changed_base_sdc_fails(tmp_path):
    root = copy_files(tmp_path)
    edit(root / "constraints" / "func.sdc", "set_load 5 [all_outputs]", "set_load 4 [all_outputs]")
    code, output = run_check(root)
    assert code == 1, output
    assert "expected 'set_load 4 [all_outputs]' from constraints/func.sdc line" in output


# One item of the grade's design file changed: the change and the key path reported
BROKEN_DESIGN = {
    "bench test dropped": (lambda design: design["bench"]["plusargs"].remove("+test=ends"), "bench.plusargs[4]"),
    "bench test added": (lambda design: design["bench"]["plusargs"].append("+test=limits_edges"),
                         "bench.plusargs[12]"),
    "bench test renamed": (lambda design: design["bench"]["plusargs"].__setitem__(2, "+test=tiny"),
                           "bench.plusargs[2]"),
    "bench file": (lambda design: design["bench"]["files"].append("tb/brayer_poa_900_tb.sv"), "bench.files[1]"),
    "clock left at 800 MHz": (lambda design: design["clocks"][0].__setitem__("target_ns", 1.25),
                              "clocks[0].target_ns"),
    "period as text": (lambda design: design["clocks"][0].__setitem__("period_ns", "1.111"), "clocks[0].period_ns"),
    "flow constraints left": (lambda design: design["flow"].__setitem__("sdc", ["constraints/func.sdc"]),
                              "flow.sdc[0]"),
    "flow settings left": (lambda design: design["flow"].__setitem__("config", "flow/config.mk"), "flow.config"),
    "top renamed": (lambda design: design.__setitem__("top", "brayer_poa_900"), "top"),
    "key added": (lambda design: design.__setitem__("grade", 900), "grade"),
    "key removed": (lambda design: design.pop("lineage"), "lineage"),
}


@pytest.mark.parametrize("case", sorted(BROKEN_DESIGN))
def test_changed_design_item_fails(tmp_path, case):
    function, item = BROKEN_DESIGN[case]
    root = copy_files(tmp_path)
    path = root / "design_900.json"
    design = json.loads(path.read_text())
    function(design)
    path.write_text(json.dumps(design, indent=2) + "\n")
    code, output = run_check(root)
    assert code == 1, output
    failures = [line for line in output.splitlines() if line.startswith("FAIL  ")]
    assert failures and all(line.startswith("FAIL  design_900.json: ") for line in failures), output
    assert any(re.search(r": (no )?%s( |$)" % re.escape(item), line) for line in failures), output


def test_unreadable_design_fails(tmp_path):
    root = copy_files(tmp_path)
    edit(root / "design_900.json", '"top": "brayer_poa",', '"top": "brayer_poa"')
    code, output = run_check(root)
    assert code == 1, output
    assert "FAIL  design_900.json does not read" in output


@pytest.mark.parametrize("name", FILES)
def test_missing_file_fails(tmp_path, name):
    root = copy_files(tmp_path)
    (root / name).unlink()
    code, output = run_check(root)
    assert code == 1, output
    assert "FAIL  missing %s" % name in output
    assert "Grade files check FAIL" in output


def test_empty_checkout_fails(tmp_path):
    code, output = run_check(tmp_path)
    assert code == 1, output
    assert output.count("FAIL  missing") == 2
