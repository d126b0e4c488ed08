"""The ECO plan finds the changed cones of two small netlists, patches them, proves its reuses and fails on a
change outside its units, a removed register or a database that does not match. Held inputs and registers
that layout inserted are checked on the command line.

The netlists are written here in the synthesized form, with a small Liberty file of the kit's cell names."""

import importlib.util
import pathlib
import shutil

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SPEC = importlib.util.spec_from_file_location("eco_cones", ROOT / "flow" / "eco_cones.py")
eco = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(eco)

def liberty_cell(name, inputs, function):
    pins = "".join(f"    pin ({pin}) {{\n      direction : input;\n    }}\n" for pin in inputs)
    return (f"  cell ({name}) {{\n{pins}    pin (Y) {{\n      direction : output;\n      function : \"{function}\";\n"
            f"    }}\n  }}\n")


LIBERTY = ("library (small) {\n" + liberty_cell("INVx1_ASAP7_75t_R", ["A"], "(!A)")
           + liberty_cell("AND2x2_ASAP7_75t_R", ["A", "B"], "(A * B)")
           + liberty_cell("OR2x2_ASAP7_75t_R", ["A", "B"], "(A) + (B)")
           + liberty_cell("BUFx2_ASAP7_75t_R", ["A"], "A")
           + "  cell (DFFHQNx1_ASAP7_75t_R) {\n    pin (CLK) {\n      direction : input;\n    }\n"
           + "    pin (D) {\n      direction : input;\n    }\n    pin (QN) {\n      direction : output;\n"
           + "      function : \"IQN\";\n    }\n  }\n}\n")

needs_solver = pytest.mark.skipif(shutil.which("z3") is None, reason="the SMT solver z3 is not installed")


def netlist(cells, outputs="y", inputs="a, b, c, clk, hold"):
    """A flat netlist of the ports a, b, c, clk and hold, one output y and the cells given."""
    escape = lambda name: f"\\{name} " if "." in name else name
    body = "\n".join(f"  {cell} {escape(name)} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});"
                     for cell, name, pins in cells)
    return (f"module top({inputs}, {outputs});\n  input a;\n  input b;\n  input c;\n  input clk;\n  input hold;\n"
            f"  output y;\n{body}\nendmodule\n")


# Old design: a register r takes a & b, and y is r or c.
OLD = [
    ("AND2x2_ASAP7_75t_R", "g1", {"A": "a", "B": "b", "Y": "n1"}),
    ("DFFHQNx1_ASAP7_75t_R", "u_core.r", {"CLK": "clk", "D": "n1", "QN": "q"}),
    ("INVx1_ASAP7_75t_R", "g2", {"A": "q", "Y": "n2"}),
    ("OR2x2_ASAP7_75t_R", "g3", {"A": "n2", "B": "c", "Y": "y"}),
    ("AND2x2_ASAP7_75t_R", "u_other.g4", {"A": "b", "B": "c", "Y": "n4"}),
    ("DFFHQNx1_ASAP7_75t_R", "u_other.s", {"CLK": "clk", "D": "n4", "QN": "p"}),
]

# New design: r takes a & b & !hold, written by another synthesis, so the gate names differ.
NEW = [
    ("INVx1_ASAP7_75t_R", "h1", {"A": "hold", "Y": "m0"}),
    ("AND2x2_ASAP7_75t_R", "h2", {"A": "a", "B": "b", "Y": "m1"}),
    ("AND2x2_ASAP7_75t_R", "h3", {"A": "m1", "B": "m0", "Y": "m2"}),
    ("DFFHQNx1_ASAP7_75t_R", "u_core.r", {"CLK": "clk", "D": "m2", "QN": "q"}),
    ("INVx1_ASAP7_75t_R", "h4", {"A": "q", "Y": "m3"}),
    ("OR2x2_ASAP7_75t_R", "h5", {"A": "m3", "B": "c", "Y": "y"}),
    ("AND2x2_ASAP7_75t_R", "u_other.h6", {"A": "c", "B": "b", "Y": "m4"}),
    ("DFFHQNx1_ASAP7_75t_R", "u_other.s", {"CLK": "clk", "D": "m4", "QN": "p"}),
]


@pytest.fixture
def library(tmp_path):
    path = tmp_path / "small.lib"
    path.write_text(LIBERTY)
    return eco.Library([path])


def read(tmp_path, library, name, cells):
    path = tmp_path / f"{name}.v"
    path.write_text(netlist(cells))
    return eco.Netlist(path, library)


def test_functions_are_read_from_liberty():
    tree = eco.parse_function("(!A1 * !B) + (A2 ^ B)", "test")
    assert tree == ("or", ("and", ("not", ("var", "A1")), ("not", ("var", "B"))), ("xor", ("var", "A2"), ("var", "B")))
    with pytest.raises(eco.PlanError):
        eco.parse_function("(A * B", "test")


@needs_solver
def test_changed_register_is_patched_and_the_rest_kept(tmp_path, library):
    old = read(tmp_path, library, "old", OLD)
    new = read(tmp_path, library, "new", NEW)
    lines, summary = eco.plan(old, new, old, "eco_", ["u_core.*"], vectors=512)
    assert summary["changed"] == ["u_core.r/D"]
    assert summary["outside"] == []
    # The old driver of r's input is the patch point, and its new cone reads hold.
    assert summary["patches"] == ["n1"]
    assert any(line.startswith("drive net g1 Y") for line in lines)
    assert "connect eco_1 A port hold" in lines or any("port hold" in line for line in lines)
    # u_other.s is restructured but equal, so nothing of it is copied.
    assert not any("u_other" in line for line in lines)


@needs_solver
def test_change_outside_the_units_fails(tmp_path, library):
    old = read(tmp_path, library, "old", OLD)
    changed = [cell if cell[1] != "u_other.h6" else ("OR2x2_ASAP7_75t_R", "u_other.h6", cell[2]) for cell in NEW]
    new = read(tmp_path, library, "new", changed)
    lines, summary = eco.plan(old, new, old, "eco_", ["u_core.*"], vectors=512)
    assert summary["outside"] == ["u_other.s/D"]


@needs_solver
def test_removed_register_is_reported(tmp_path, library):
    old = read(tmp_path, library, "old", OLD)
    without = [cell for cell in NEW if cell[1] not in ("u_other.s", "u_other.h6")]
    new = read(tmp_path, library, "new", without)
    lines, summary = eco.plan(old, new, old, "eco_", ["u_core.*"], vectors=512)
    assert summary["removed_registers"] == ["u_other.s"]


@needs_solver
def test_prover_tells_equal_from_different_cones(tmp_path, library):
    old = read(tmp_path, library, "old", OLD)
    new = read(tmp_path, library, "new", NEW)
    prover = eco.Prover()
    assert prover.equal([(old, "n4"), (new, "m4")])
    assert not prover.equal([(old, "n1"), (new, "m2")])


@needs_solver
def test_database_net_of_another_function_is_not_reused(tmp_path, library):
    # The database keeps g2's name but feeds it through a second inverter, as the layout's repair may.
    old = read(tmp_path, library, "old", OLD)
    new = read(tmp_path, library, "new", NEW)
    database_cells = [cell for cell in OLD if cell[1] != "g2"] + [
        ("INVx1_ASAP7_75t_R", "rebuffer1", {"A": "q", "Y": "qbar"}),
        ("INVx1_ASAP7_75t_R", "g2", {"A": "qbar", "Y": "n2"}),
        ("INVx1_ASAP7_75t_R", "fix", {"A": "n2", "Y": "n2b"}),
    ]
    database_cells = [cell if cell[1] != "g3" else ("OR2x2_ASAP7_75t_R", "g3", {"A": "n2b", "B": "c", "Y": "y"})
                      for cell in database_cells]
    database = read(tmp_path, library, "database", database_cells)
    lines, summary = eco.plan(old, new, database, "eco_", ["u_core.*"], vectors=512)
    assert not any(line.endswith("net n2") for line in lines)


def test_command_line_fails_on_a_missing_netlist(tmp_path, monkeypatch, capsys):
    path = tmp_path / "small.lib"
    path.write_text(LIBERTY)
    monkeypatch.setattr("sys.argv", ["eco_cones.py", "--old", str(tmp_path / "none.v"), "--new", str(tmp_path / "none.v"),
                                     "--database", str(tmp_path / "none.v"), "--lib", str(path),
                                     "--plan", str(tmp_path / "plan.txt"), "--report", str(tmp_path / "report.txt")])
    assert eco.main() == 1
    assert "ECO plan: FAIL" in capsys.readouterr().out


def write_case(tmp_path, old_cells, new_cells, old_text=None, new_text=None):
    """The Liberty file and the three netlists on disk; the database is the old netlist."""
    library = tmp_path / "small.lib"
    library.write_text(LIBERTY)
    old = tmp_path / "old.v"
    new = tmp_path / "new.v"
    old.write_text(old_text or netlist(old_cells))
    new.write_text(new_text or netlist(new_cells))
    return ["--old", str(old), "--new", str(new), "--database", str(old), "--lib", str(library),
            "--plan", str(tmp_path / "plan.txt"), "--report", str(tmp_path / "report.txt"), "--vectors", "512",
            "--threads", "1"]


def run_plan(monkeypatch, capsys, arguments):
    monkeypatch.setattr("sys.argv", ["eco_cones.py"] + arguments)
    status = eco.main()
    return status, capsys.readouterr().out


# Test mode: u_core.r changes from a & b to a | b, and u_other.s takes hold as well, which matters
# only while hold is 1 (as a scan enable would).
WITH_TEST_MODE = [cell for cell in OLD if cell[1] not in ("g1", "u_other.s")] + [
    ("OR2x2_ASAP7_75t_R", "g1", {"A": "a", "B": "b", "Y": "n1"}),
    ("OR2x2_ASAP7_75t_R", "u_other.g5", {"A": "n4", "B": "hold", "Y": "n5"}),
    ("DFFHQNx1_ASAP7_75t_R", "u_other.s", {"CLK": "clk", "D": "n5", "QN": "p"}),
]


@needs_solver
def test_held_input_hides_a_change_of_test_mode(tmp_path, library):
    old = read(tmp_path, library, "old", OLD)
    new = read(tmp_path, library, "new", WITH_TEST_MODE)
    lines, summary = eco.plan(old, new, old, "eco_", ["u_core.*"], vectors=512)
    assert summary["outside"] == ["u_other.s/D"]

    path_old = tmp_path / "old.v"
    path_new = tmp_path / "new.v"
    held_old = eco.Netlist(path_old, library, held={"hold": "0"})
    held_new = eco.Netlist(path_new, library, held={"hold": "0"})
    lines, summary = eco.plan(held_old, held_new, held_old, "eco_", ["u_core.*"], vectors=512)
    assert summary["changed"] == ["u_core.r/D"]
    assert summary["outside"] == []
    assert not any("u_other" in line for line in lines)


@needs_solver
def test_hold_on_the_command_line(tmp_path, monkeypatch, capsys):
    arguments = write_case(tmp_path, OLD, WITH_TEST_MODE) + ["--units", "u_core.*"]
    status, out = run_plan(monkeypatch, capsys, arguments)
    assert status == 1
    assert "endpoints changed outside the units given" in out
    assert "outside u_other.s/D" in out

    status, out = run_plan(monkeypatch, capsys, arguments + ["--hold", "hold=0"])
    assert status == 0, out
    assert "ECO plan: pass" in out
    assert "u_other" not in (tmp_path / "plan.txt").read_text()


@pytest.mark.parametrize("item", ["hold=2", "hold=x", "hold"])
def test_hold_value_other_than_0_or_1_fails(tmp_path, monkeypatch, capsys, item):
    arguments = write_case(tmp_path, OLD, WITH_TEST_MODE) + ["--hold", item]
    status, out = run_plan(monkeypatch, capsys, arguments)
    assert status == 1
    assert f"ECO plan: FAIL --hold {item}: the value is 0 or 1" in out


def test_held_port_missing_from_a_netlist_fails(tmp_path, monkeypatch, capsys):
    # The new netlist calls the port test_enable, so neither name is an input of both.
    renamed = netlist(WITH_TEST_MODE).replace("hold", "test_enable")
    arguments = write_case(tmp_path, OLD, None, new_text=renamed)
    for item in ("test_enable=0", "hold=0", "scan_enable=1"):
        status, out = run_plan(monkeypatch, capsys, arguments + ["--hold", item])
        assert status == 1
        port = item.split("=")[0]
        assert f"ECO plan: FAIL --hold {port}: no such input in both netlists" in out


# The old netlist is a database's own, with a lockup register that the layout added after u_core.r.
WITH_LOCKUP = OLD + [("DFFHQNx1_ASAP7_75t_R", "u_core.lockup_1", {"CLK": "clk", "D": "q", "QN": "l1"})]


@needs_solver
def test_inserted_registers_are_not_removed(tmp_path, monkeypatch, capsys):
    arguments = write_case(tmp_path, WITH_LOCKUP, NEW) + ["--units", "u_core.*"]
    status, out = run_plan(monkeypatch, capsys, arguments)
    assert status == 1
    assert "ECO plan: FAIL registers removed: u_core.lockup_1" in out

    status, out = run_plan(monkeypatch, capsys, arguments + ["--inserted", "u_core.lockup_*"])
    assert status == 0, out
    assert "removed registers 0" in out
    assert "ECO plan: pass" in out

    # A pattern that matches another register leaves the lockup register counted as removed
    status, out = run_plan(monkeypatch, capsys, arguments + ["--inserted", "u_other.lockup_*"])
    assert status == 1
    assert "ECO plan: FAIL registers removed: u_core.lockup_1" in out
