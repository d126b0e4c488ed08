"""The spare map puts each new register and each mapped gate of a small ECO plan on the nearest free
spare of its kind, and fails on a spare out of reach, a kind that no spare holds or a failed synthesis.

Synthesis is replaced by a small script that writes a fixed mapped block, so no tool is needed."""

import pathlib
import shlex
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "spare_map.py"


def liberty_cell(name, inputs, outputs):
    pins = "".join(f"    pin ({pin}) {{\n      direction : input;\n    }}\n" for pin in inputs)
    pins += "".join(f"    pin ({pin}) {{\n      direction : output;\n      function : \"{function}\";\n    }}\n"
                    for pin, function in outputs.items())
    return f"  cell ({name}) {{\n{pins}  }}\n"


LIBERTY = ("library (small) {\n"
           + liberty_cell("INVx1_ASAP7_75t_R", ["A"], {"Y": "(!A)"})
           + liberty_cell("NAND2xp33_ASAP7_75t_R", ["A", "B"], {"Y": "(!(A * B))"})
           + liberty_cell("NOR2xp33_ASAP7_75t_R", ["A", "B"], {"Y": "(!(A + B))"})
           + liberty_cell("AND2x2_ASAP7_75t_R", ["A", "B"], {"Y": "(A * B)"})
           + liberty_cell("OR2x2_ASAP7_75t_R", ["A", "B"], {"Y": "(A) + (B)"})
           + liberty_cell("DFFHQNx1_ASAP7_75t_R", ["CLK", "D"], {"QN": "IQN"})
           + liberty_cell("SDFHx1_ASAP7_75t_R", ["CLK", "D", "SE", "SI"], {"QN": "IQN"})
           + liberty_cell("TIELOx1_ASAP7_75t_R", [], {"L": "0"})
           + "}\n")

# Database: u_core.r takes a & b, and y is !r | c; every spare's inputs are tied low.
DATABASE = [
    ("AND2x2_ASAP7_75t_R", "g1", {"A": "a", "B": "b", "Y": "n1"}, (10, 10)),
    ("DFFHQNx1_ASAP7_75t_R", "u_core.r", {"CLK": "clk", "D": "n1", "QN": "q"}, (12, 14)),
    ("INVx1_ASAP7_75t_R", "g2", {"A": "q", "Y": "n2"}, (30, 10)),
    ("OR2x2_ASAP7_75t_R", "g3", {"A": "n2", "B": "c", "Y": "y"}, (40, 10)),
    ("TIELOx1_ASAP7_75t_R", "spare_tie_1", {"L": "tie_low"}, (5, 5)),
]
PORTS = {"a": (0, 5), "b": (0, 15), "c": (0, 10), "clk": (0, 0), "y": (50, 0)}

# Spares by kind: instance, master, cluster, place
SPARES = [
    ("spare_flop_1", "SDFHx1_ASAP7_75t_R", "cluster_1", (8, 12)),
    ("spare_flop_2", "SDFHx1_ASAP7_75t_R", "cluster_2", (20, 20)),
    ("spare_flop_3", "SDFHx1_ASAP7_75t_R", "cluster_3", (90, 90)),
    ("spare_nand_1", "NAND2xp33_ASAP7_75t_R", "cluster_1", (5, 11)),
    ("spare_nand_2", "NAND2xp33_ASAP7_75t_R", "cluster_3", (60, 60)),
    ("spare_inv_1", "INVx1_ASAP7_75t_R", "cluster_1", (4, 10)),
    ("spare_inv_2", "INVx1_ASAP7_75t_R", "cluster_4", (38, 10)),
    ("spare_tie_1", "TIELOx1_ASAP7_75t_R", "cluster_1", (5, 5)),
]
SPARE_PINS = {"SDFHx1_ASAP7_75t_R": ["CLK", "D", "SE", "SI"], "NAND2xp33_ASAP7_75t_R": ["A", "B"],
              "INVx1_ASAP7_75t_R": ["A"]}
SPARE_OUTPUTS = {"SDFHx1_ASAP7_75t_R": "QN", "NAND2xp33_ASAP7_75t_R": "Y", "INVx1_ASAP7_75t_R": "Y"}

# Plan: new registers u_core.t and u_core.u load n1 on u_core.r's clock, and n2 becomes !u_core.t & c.
PLAN = """register u_core.t DFFHQNx1_ASAP7_75t_R
output u_core.t QN eco_net_1
register u_core.u DFFHQNx1_ASAP7_75t_R
output u_core.u QN eco_net_3
clock u_core.t like u_core.r
drive pin u_core.t D net n1
clock u_core.u like u_core.r
drive pin u_core.u D net n1
cell eco_1 AND2x2_ASAP7_75t_R h1
connect eco_1 Y new eco_net_2
connect eco_1 A new eco_net_1
connect eco_1 B port c
drive net g2 Y new eco_net_2
"""

# The block of the plan has inputs i0 (eco_net_1) and i1 (port c) and output o0 (eco_net_2).
MAPPED = """module eco_patch (i0, i1, o0);
  input i0;
  input i1;
  output o0;
  wire x1;
  NAND2xp33_ASAP7_75t_R u1 (.A(i0), .B(i1), .Y(x1));
  INVx1_ASAP7_75t_R u2 (.A(x1), .Y(o0));
endmodule
"""

EXPECTED = """flop spare_flop_1 u_core.t
clock spare_flop_1 like u_core.r
connect spare_flop_1 QN new eco_net_1
connect spare_flop_1 D net n1
flop spare_flop_2 u_core.u
clock spare_flop_2 like u_core.r
connect spare_flop_2 QN new eco_net_3
connect spare_flop_2 D net n1
gate spare_nand_1 NAND2xp33_ASAP7_75t_R u1
connect spare_nand_1 A new eco_net_1
connect spare_nand_1 B port c
connect spare_nand_1 Y new eco_map_x1
gate spare_inv_2 INVx1_ASAP7_75t_R u2
connect spare_inv_2 A new eco_map_x1
connect spare_inv_2 Y new eco_net_2
drive net g2 Y new eco_net_2
"""


def netlist(spares):
    cells = [(cell, name, pins) for cell, name, pins, _ in DATABASE]
    for name, master, _, _ in spares:
        if master in SPARE_PINS:
            pins = {pin: "tie_low" for pin in SPARE_PINS[master]}
            pins[SPARE_OUTPUTS[master]] = ""
            cells.append((master, name, pins))
    escape = lambda name: f"\\{name} " if "." in name else name
    body = "\n".join(f"  {cell} {escape(name)} ({', '.join(f'.{pin}({net})' for pin, net in pins.items())});"
                     for cell, name, pins in cells)
    return ("module top(a, b, c, clk, y);\n  input a;\n  input b;\n  input c;\n  input clk;\n  output y;\n"
            f"{body}\nendmodule\n")


def def_file(spares):
    places = [(name, cell, place) for cell, name, _, place in DATABASE]
    places += [(name, master, place) for name, master, _, place in spares if name != "spare_tie_1"]
    components = [f"- {name.replace('.', chr(92) + '.')} {master} + PLACED ( {x * 1000} {y * 1000} ) N ;"
                  for name, master, (x, y) in places]
    pins = [f"- {port} + NET {port} + DIRECTION INPUT + USE SIGNAL + PLACED ( {x * 1000} {y * 1000} ) N ;"
            for port, (x, y) in PORTS.items()]
    return ("VERSION 5.8 ;\nDESIGN top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
            f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\nEND DESIGN\n")


def stand_in(tmp_path, mapped=MAPPED, status=0):
    """A synthesis command that records its arguments, writes mapped unless it is None, and exits with
    status. The block is written on a failure too, so that the status alone must stop the map."""
    script = tmp_path / "synthesize.py"
    script.write_text("import pathlib\nimport sys\n"
                      f"pathlib.Path({str(tmp_path / 'call.txt')!r}).write_text(' '.join(sys.argv[1:]))\n"
                      + (f"pathlib.Path(sys.argv[2]).write_text({mapped!r})\n" if mapped is not None else "")
                      + f"sys.exit({status})\n")
    return f"{shlex.quote(sys.executable)} {shlex.quote(str(script))}"


def run(tmp_path, spares=SPARES, reach=25, mapped=MAPPED, status=0):
    (tmp_path / "small.lib").write_text(LIBERTY)
    (tmp_path / "plan.txt").write_text(PLAN)
    (tmp_path / "database.v").write_text(netlist(spares))
    (tmp_path / "database.def").write_text(def_file(spares))
    (tmp_path / "spares.txt").write_text("# instance master cluster x_um y_um\n" + "".join(
        f"{name} {master} {cluster} {x} {y}\n" for name, master, cluster, (x, y) in spares))
    out = tmp_path / "map.txt"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--plan", str(tmp_path / "plan.txt"), "--netlist", str(tmp_path / "database.v"),
         "--def", str(tmp_path / "database.def"), "--spares", str(tmp_path / "spares.txt"),
         "--lib", str(tmp_path / "small.lib"), "--synthesize", stand_in(tmp_path, mapped, status),
         "--scan-flop", "SDFHx1_ASAP7_75t_R", "--repeater", "BUFx2_ASAP7_75t_R", "--repeat-length", "1000", "--reach", str(reach), "--prefix", "eco_map_",
         "--work", str(tmp_path / "work"), "--out", str(out), "--report", str(tmp_path / "report.txt")],
        capture_output=True, text=True, timeout=60)
    return result, out


def test_each_register_and_gate_takes_the_nearest_free_spare(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert out.read_text() == EXPECTED
    assert "Spare map: 4 spares used" in result.stdout
    assert result.stdout.rstrip().endswith(": pass")

    # Synthesis is given the block and the gate kinds of the spares, without flops and ties
    call = (tmp_path / "call.txt").read_text().split()
    assert call == [str(tmp_path / "work" / "patch.v"), str(tmp_path / "work" / "mapped.v"),
                    "INVx1_ASAP7_75t_R", "NAND2xp33_ASAP7_75t_R"]
    block = (tmp_path / "work" / "patch.v").read_text()
    assert "module eco_patch (" in block
    assert "assign w0 = (i0 & i1);  // eco_1 AND2x2_ASAP7_75t_R" in block
    assert "assign o0 = w0;" in block

    report = (tmp_path / "report.txt").read_text().splitlines()
    assert "used INVx1_ASAP7_75t_R=1 NAND2xp33_ASAP7_75t_R=1 SDFHx1_ASAP7_75t_R=2" in report
    assert any(line.startswith("spare_flop_2 SDFHx1_ASAP7_75t_R cluster_2 u_core.u ") for line in report)


@pytest.mark.parametrize("spares, reach, message", [
    # u_core.u finds spare_flop_1 taken by u_core.t, and spare_flop_2 is 17 um from its pins
    (SPARES, 10, "no free spare SDFHx1_ASAP7_75t_R within 10.0 um of (10.0, 10.0) for register u_core.u"),
    # Without spare_inv_2 the nearest inverter to n2's load is 36 um away
    ([spare for spare in SPARES if spare[0] != "spare_inv_2"], 25,
     "no free spare INVx1_ASAP7_75t_R within 25.0 um of (40.0, 10.0) for mapped gate u2"),
])
def test_spare_out_of_reach_fails(tmp_path, spares, reach, message):
    result, out = run(tmp_path, spares=spares, reach=reach)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"Spare map: FAIL {message}" in result.stdout
    assert not out.exists()


def test_kind_that_no_spare_holds_fails(tmp_path):
    mapped = MAPPED.replace("NAND2xp33_ASAP7_75t_R", "NOR2xp33_ASAP7_75t_R")
    result, out = run(tmp_path, mapped=mapped)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "Spare map: FAIL the mapped block uses NOR2xp33_ASAP7_75t_R, which no spare cluster holds" in result.stdout
    assert not out.exists()


def test_failed_synthesis_fails(tmp_path):
    result, out = run(tmp_path, status=3)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "Spare map: FAIL synthesis of the patch block failed (exit 3)" in result.stdout
    assert not out.exists()


def test_synthesis_without_a_mapped_block_fails(tmp_path):
    result, out = run(tmp_path, mapped=None)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "Spare map: FAIL synthesis of the patch block failed (exit 0)" in result.stdout
    assert not out.exists()


def test_stale_mapped_block_is_not_reused(tmp_path):
    # A first map leaves work/mapped.v behind; a synthesis that then exits 0 without writing must fail.
    result, out = run(tmp_path)
    assert result.returncode == 0
    out.unlink()
    result, out = run(tmp_path, mapped=None)
    assert result.returncode == 1, result.stdout
    assert "Spare map: FAIL synthesis of the patch block failed (exit 0)" in result.stdout
