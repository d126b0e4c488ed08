"""The census sorts the placed cells of a small hand-made design by cause, meets its sign-off figures, and fails
on inputs that disagree or do not read."""

import collections
import json
import pathlib
import shutil
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import census  # noqa: E402

CASES = ROOT / "tests" / "cases" / "census"


def arguments(tmp_path, folder=CASES, **changes):
    files = {"def": folder / "design.def", "netlist": folder / "design.v", "lef": folder / "cells.lef",
             "liberty": folder / "cells.lib", "power": folder / "power.tsv", "report": folder / "report.json"}
    files.update(changes)
    argv = ["--netlist", str(files["netlist"]), "--lef", str(files["lef"]), "--liberty", str(files["liberty"]),
            "--macro-mw", "ram_4x2=1.0", "--out", str(tmp_path / "census.rst"), "--cells", str(tmp_path / "cells.tsv")]
    for key in ("def", "power", "report"):
        if files[key] is not None:
            argv += ["--%s" % key, str(files[key])]
    return argv


def causes(tmp_path):
    rows = (tmp_path / "cells.tsv").read_text().splitlines()[1:]
    return {line.split("\t")[0]: line.split("\t")[2] for line in rows}, \
        {line.split("\t")[0]: line.split("\t")[3] for line in rows}


def copy_case(tmp_path):
    folder = tmp_path / "case"
    shutil.copytree(CASES, folder)
    return folder


def test_cells_by_cause(tmp_path):
    assert census.main(arguments(tmp_path)) == 0
    found, clocks = causes(tmp_path)
    assert len(found) == 25
    expected = {
        "clkbuf_0_clk": "clock tree", "clkbuf_leaf_1_clk": "clock tree", "u_core.u_gate.u_cell": "clock gates",
        "hold7": "hold buffers", "rebuffer3": "timing repair, buffers and inverters",
        "remap9": "timing repair, restructured logic", "input2": "port buffers and slew repair",
        "output8": "port buffers and slew repair", "scan_lockup_1": "scan lockup latches",
        "spare_c001_bufx2_0": "spares, used", "spare_c001_invx1_0": "spares, unused",
        "spare_c001_tielo": "spares, unused", "u_core._07_": "other inverters", "u_core._04_": "logic",
        "u_core._10_": "logic",
    }
    for name, cause in expected.items():
        assert found[name] == cause, name
    # r1 reaches the next scan input through a hold buffer and r2 directly; word[0] feeds its inverter alone.
    for name in ("u_core._01_", "u_core._02_", "u_core._06_"):
        assert found[name] == "inverters behind a register, its only load but for the scan path", name
    # r3 also feeds a NAND and the lockup latch, r4 an output buffer.
    for name in ("u_core._03_", "u_core._05_"):
        assert found[name] == "inverters behind a register, beside other loads", name
    registers = [name for name, cause in found.items() if cause == "registers"]
    assert sorted(registers) == ["u_core.r1$_DFF_P_", "u_core.r2$_DFF_P_", "u_core.r3$_DFF_P_", "u_core.r4$_DFF_P_",
                                 "u_core.word[0]$_DFF_P_"]
    assert collections.Counter(clocks[name] for name in registers) == {"free": 4, "gated": 1}


def test_tables(tmp_path):
    assert census.main(arguments(tmp_path)) == 0
    text = (tmp_path / "census.rst").read_text()
    # Leakage without a condition only: 7 inverters at 2 nW, 5 registers at 10, 7 buffers at 3, 2 NAND at 1.5,
    # 2 tie cells at 0.5, the gate 7 and the latch 20
    assert "   * - all placed standard cells\n     - 25\n     - 3.5\n     - 100%\n     - 0.374\n     - 116.0" in text
    assert "   * - with an inverter as their only load\n     - 1\n     - 20.0%" in text
    assert "   * - with an inverter as their only load but for the scan path\n     - 3\n     - 60.0%" in text
    assert "   * - with an inverter among their loads\n     - 5\n     - 100.0%" in text
    assert "   * - clocked behind a clock gate\n     - 1\n     - 20.0%; 0.020 mW" in text
    # r3 takes its next value from remap9, which reads r3's own inverted output.
    assert "   * - clocked on the clock tree alone, holding their value through a gate at D\n     - 1\n     - 20.0%" in text
    # _01_ feeds the data input of r2 alone
    assert "   * - its only load but for the scan path\n     - registers\n     - 1" in text
    assert "   * - u_mem.u_macro (ram_4x2)\n     - 3.000\n     - 2.000 from Liberty, 1.000 added" in text
    assert "   * - clock network\n     - 0.250" in text
    assert "   * - registers\n     - 0.110" in text
    assert "   * - combinational logic\n     - 0.014" in text
    assert "   * - total\n     - 3.374" in text
    assert "   * - u_core\n     - 14\n" in text


def test_netlist_alone(tmp_path):
    assert census.main(arguments(tmp_path, **{"def": None, "power": None, "report": None})) == 0
    found, _ = causes(tmp_path)
    assert len(found) == 25


@pytest.mark.parametrize("case", ["cell only in the netlist", "other master", "placed cells differ", "power differs",
                                  "no liberty cell", "two drivers", "power row missing", "unparsed power",
                                  "missing netlist", "component count"])
def test_bad_inputs_fail(tmp_path, case, capsys):
    folder = copy_case(tmp_path)
    netlist = folder / "design.v"
    design = folder / "design.def"
    if case == "cell only in the netlist":
        design.write_text(design.read_text().replace("COMPONENTS 28 ;", "COMPONENTS 27 ;")
                          .replace("    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 2000 270 ) N ;\n", ""))
        symptom = "hold7 (BUFx2_ASAP7_75t_R) is in the netlist and not in the DEF"
    elif case == "other master":
        design.write_text(design.read_text().replace("hold7 BUFx2_ASAP7_75t_R", "hold7 INVx1_ASAP7_75t_R"))
        symptom = "hold7 is INVx1_ASAP7_75t_R in the DEF and BUFx2_ASAP7_75t_R in the netlist"
    elif case == "placed cells differ":
        report = json.loads((folder / "report.json").read_text())
        report["figures"]["placed_cells"] = 26
        (folder / "report.json").write_text(json.dumps(report))
        symptom = "25 placed standard cells counted, the sign-off's placed_cells is 26"
    elif case == "power differs":
        report = json.loads((folder / "report.json").read_text())
        report["figures"]["clock_power_mw"] = 0.2
        (folder / "report.json").write_text(json.dumps(report))
        symptom = "clock_power_mw 0.2500 mW by the census, 0.2000 mW by the sign-off"
    elif case == "no liberty cell":
        (folder / "cells.lib").write_text((folder / "cells.lib").read_text().replace("DLLx3_ASAP7_75t_L", "DLLx2_ASAP7_75t_L"))
        symptom = "no Liberty cell DLLx3_ASAP7_75t_L"
    elif case == "two drivers":
        netlist.write_text(netlist.read_text().replace(".Y(en_buf));", ".Y(a_buf));"))
        symptom = "net a_buf has 2 drivers"
    elif case == "power row missing":
        (folder / "power.tsv").write_text("\n".join(line for line in (folder / "power.tsv").read_text().splitlines()
                                                    if not line.startswith("hold7\t")) + "\n")
        symptom = "the power table has no row of hold7"
    elif case == "unparsed power":
        (folder / "power.tsv").write_text((folder / "power.tsv").read_text().replace("0.0\t0.0\t1e-06\n", "0.0\t0.0\tlow\n", 1))
        symptom = "unparsed line"
    elif case == "missing netlist":
        netlist.unlink()
        symptom = "missing %s" % netlist
    elif case == "component count":
        design.write_text(design.read_text().replace("COMPONENTS 28 ;", "COMPONENTS 29 ;"))
        symptom = "28 components read, 29 declared"
    assert census.main(arguments(tmp_path, folder)) == 1
    output = capsys.readouterr().out
    assert "Census FAIL" in output and symptom in output, output
    assert not (tmp_path / "census.rst").exists()
