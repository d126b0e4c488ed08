"""The spare map puts each new register and each mapped gate of a small ECO plan on the nearest free
spare of its kind, drives a long net through a chain of spare buffers, and fails on a spare out of
reach, a kind that no spare holds or a failed synthesis.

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
           + liberty_cell("BUFx2_ASAP7_75t_R", ["A"], {"Y": "A"})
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
              "INVx1_ASAP7_75t_R": ["A"], "BUFx2_ASAP7_75t_R": ["A"]}
SPARE_OUTPUTS = {"SDFHx1_ASAP7_75t_R": "QN", "NAND2xp33_ASAP7_75t_R": "Y", "INVx1_ASAP7_75t_R": "Y",
                 "BUFx2_ASAP7_75t_R": "Y"}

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


def run(tmp_path, spares=SPARES, reach=25, mapped=MAPPED, status=0, plan=PLAN, repeat_length=1000,
        repeat_segment=100):
    (tmp_path / "small.lib").write_text(LIBERTY)
    (tmp_path / "plan.txt").write_text(plan)
    (tmp_path / "database.v").write_text(netlist(spares))
    (tmp_path / "database.def").write_text(def_file(spares))
    (tmp_path / "spares.txt").write_text("# instance master cluster x_um y_um\n" + "".join(
        f"{name} {master} {cluster} {x} {y}\n" for name, master, cluster, (x, y) in spares))
    out = tmp_path / "map.txt"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--plan", str(tmp_path / "plan.txt"), "--netlist", str(tmp_path / "database.v"),
         "--def", str(tmp_path / "database.def"), "--spares", str(tmp_path / "spares.txt"),
         "--lib", str(tmp_path / "small.lib"), "--synthesize", stand_in(tmp_path, mapped, status),
         "--scan-flop", "SDFHx1_ASAP7_75t_R", "--repeater", "BUFx2_ASAP7_75t_R",
         "--repeat-length", str(repeat_length), "--repeat-segment", str(repeat_segment),
         "--reach", str(reach), "--prefix", "eco_map_",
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


# Long nets
# u_core.r's D becomes !(!(u_core.t & c) & b), so x1 feeds u2 by g3 and u3 by u_core.r. No inverter
# is free near u1, so u2 takes spare_inv_2, 29 um from its point of least wire, and x1 spans 39 um
# (34 um from u1 to u2).
PLAN_FORK = PLAN + """cell eco_2 NAND2xp33_ASAP7_75t_R h2
connect eco_2 Y new eco_net_4
connect eco_2 A new eco_net_5
connect eco_2 B port b
cell eco_3 NAND2xp33_ASAP7_75t_R h3
connect eco_3 Y new eco_net_5
connect eco_3 A new eco_net_1
connect eco_3 B port c
drive pin u_core.r D new eco_net_4
"""

MAPPED_FORK = """module eco_patch (i0, i1, i2, o0, o1);
  input i0;
  input i1;
  input i2;
  output o0;
  output o1;
  wire x1;
  NAND2xp33_ASAP7_75t_R u1 (.A(i0), .B(i1), .Y(x1));
  INVx1_ASAP7_75t_R u2 (.A(x1), .Y(o0));
  NAND2xp33_ASAP7_75t_R u3 (.A(x1), .B(i2), .Y(o1));
endmodule
"""

# Along x1 from u1 (5, 11) to u2 (38, 10) every 15 um, ceil(34 / 15) = 3 repeaters are placed near
# (5, 11), (16, 10.7) and (27, 10.3). spare_buf_4 sits by u2 and spare_buf_5 by u1, off the line.
BUFFERS = [
    ("spare_buf_1", "BUFx2_ASAP7_75t_R", "cluster_1", (6, 12)),
    ("spare_buf_2", "BUFx2_ASAP7_75t_R", "cluster_5", (16, 13)),
    ("spare_buf_3", "BUFx2_ASAP7_75t_R", "cluster_6", (27, 13)),
    ("spare_buf_4", "BUFx2_ASAP7_75t_R", "cluster_4", (36, 12)),
    ("spare_buf_5", "BUFx2_ASAP7_75t_R", "cluster_7", (5, 20)),
]
SPARES_FORK = ([spare for spare in SPARES if spare[0] != "spare_inv_1"]
               + [("spare_nand_3", "NAND2xp33_ASAP7_75t_R", "cluster_2", (10, 16))] + BUFFERS)


def run_fork(tmp_path, spares=SPARES_FORK, repeat_length=30):
    return run(tmp_path, spares=spares, reach=30, mapped=MAPPED_FORK, plan=PLAN_FORK,
               repeat_length=repeat_length, repeat_segment=15)


def test_long_net_runs_through_a_chain_of_the_nearest_spare_buffers(tmp_path):
    result, out = run_fork(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert ("Spare map: 1 nets longer than 30 um driven through 3 spare BUFx2_ASAP7_75t_R; "
            "eco_map_x1 39 um through 3") in result.stdout

    # u1 drives the chain, and the last repeater drives x1
    lines = out.read_text().splitlines()
    assert "connect spare_nand_1 Y new eco_map_repeat_1" in lines
    assert [line for line in lines if line.startswith("gate spare_buf") or line.startswith("connect spare_buf")] == [
        "gate spare_buf_1 BUFx2_ASAP7_75t_R repeater",
        "connect spare_buf_1 A new eco_map_repeat_1",
        "connect spare_buf_1 Y new eco_map_repeat_2",
        "gate spare_buf_2 BUFx2_ASAP7_75t_R repeater",
        "connect spare_buf_2 A new eco_map_repeat_2",
        "connect spare_buf_2 Y new eco_map_repeat_3",
        "gate spare_buf_3 BUFx2_ASAP7_75t_R repeater",
        "connect spare_buf_3 A new eco_map_repeat_3",
        "connect spare_buf_3 Y new eco_map_x1",
    ]
    assert not any("eco_map_repeat_4" in line for line in lines)

    report = (tmp_path / "report.txt").read_text().splitlines()
    assert "used BUFx2_ASAP7_75t_R=3 INVx1_ASAP7_75t_R=1 NAND2xp33_ASAP7_75t_R=2 SDFHx1_ASAP7_75t_R=2" in report
    assert [line.split()[0] for line in report if "repeater:eco_map_x1" in line] == \
        ["spare_buf_1", "spare_buf_2", "spare_buf_3"]


def test_each_load_of_a_long_net_reads_the_nearest_repeater(tmp_path):
    result, out = run_fork(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = out.read_text().splitlines()

    # u3 at (10, 16) is nearest spare_buf_1, and u2 at (38, 10) nearest spare_buf_3
    assert "gate spare_nand_3 NAND2xp33_ASAP7_75t_R u3" in lines
    assert "connect spare_nand_3 A new eco_map_repeat_2" in lines
    assert "gate spare_inv_2 INVx1_ASAP7_75t_R u2" in lines
    assert "connect spare_inv_2 A new eco_map_x1" in lines
    assert ("Spare map: 1 loads of repeated nets read an earlier repeater; spare_nand_3/A on eco_map_repeat_2\n"
            in result.stdout)


def test_net_at_the_repeat_length_takes_no_repeater(tmp_path):
    # x1 of the first map spans 34 um, from u1 at (5, 11) to u2 at (38, 10), so a limit of 33 um repeats it
    (tmp_path / "at").mkdir()
    (tmp_path / "over").mkdir()
    result, out = run(tmp_path / "at", spares=SPARES + BUFFERS, repeat_length=34)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Spare map: 0 nets longer than 34 um driven through 0 spare BUFx2_ASAP7_75t_R\n" in result.stdout
    assert out.read_text() == EXPECTED
    assert "BUFx2" not in (tmp_path / "at" / "report.txt").read_text()

    result, out = run(tmp_path / "over", spares=SPARES + BUFFERS, repeat_length=33)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Spare map: 1 nets longer than 33 um driven through 1 spare BUFx2_ASAP7_75t_R; eco_map_x1 34 um through 1" \
        in result.stdout


def test_no_free_repeater_in_reach_fails(tmp_path):
    # spare_buf_2 is taken by the second repeater, and spare_buf_5 is 31.7 um from the third point
    spares = [spare for spare in SPARES_FORK if spare[0] not in ("spare_buf_3", "spare_buf_4")]
    result, out = run_fork(tmp_path, spares=spares)
    assert result.returncode == 1, result.stdout + result.stderr
    assert ("Spare map: FAIL no free spare BUFx2_ASAP7_75t_R within 30.0 um of (27.0, 10.3) "
            "for the 39 um net eco_map_x1") in result.stdout
    assert not out.exists()
