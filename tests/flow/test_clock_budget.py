"""The clock budget splits the latest registers of an excerpt of a real run into segments, reports the gate groups
and the limits, and fails on an unparsed line, a path that was not walked, a clock without sinks, segments that do
not add up, results that end early and a tool that stops."""

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import clock_budget  # noqa: E402

CASES = ROOT / "tests" / "cases" / "clock_budget"
LOG = CASES / "budget_SS.log"

# Stands in for the layout tool: prints the excerpt without the lines of a path that it cannot walk, with the
# asked replacements, and exits as told.
FAKE_TOOL = """\
import os, pathlib, sys
lines = pathlib.Path(os.environ["FAKE_LOG"]).read_text().splitlines(keepends=True)
drop = os.environ.get("FAKE_DROP")
text = "".join(line for line in lines if not drop or not line.startswith(("Budget segment: " + drop,
                                                                          "Budget cell: " + drop)))
for old, new in [item.split("=>", 1) for item in os.environ.get("FAKE_REPLACE", "").split(";;") if item]:
    text = text.replace(old, new)
print("[INFO] tool banner")
print(text, end="")
sys.exit(int(os.environ.get("FAKE_EXIT", "0")))
"""


def run(tmp_path, monkeypatch, capsys, replace="", drop="", exit_code=0, limits=("clk=350", "clk_csr=420"),
        clocks=None):
    tool = tmp_path / "fake_tool.py"
    tool.write_text(FAKE_TOOL)
    database = tmp_path / "9_clock.odb"
    database.write_text("")
    monkeypatch.setenv("FAKE_LOG", str(LOG))
    monkeypatch.setenv("FAKE_REPLACE", replace)
    monkeypatch.setenv("FAKE_DROP", drop)
    monkeypatch.setenv("FAKE_EXIT", str(exit_code))
    argv = ["--db", str(database), "--sdc", str(ROOT / "constraints" / "func.sdc"), "--count", "3",
            "--run", "%s %s" % (sys.executable, tool), "--log-dir", str(tmp_path / "logs"),
            "--report", str(tmp_path / "budget.txt"), "--insertion", *limits]
    if clocks:
        argv += ["--clocks", *clocks]
    status = clock_budget.main(argv)
    return status, capsys.readouterr().out


def test_parse_excerpt():
    lines = [line.rstrip() for line in LOG.open()]
    result = clock_budget.parse(lines, LOG)
    assert result["done"]
    assert result["sinks"] == {"clk": 19604, "clk_csr": 129}
    latest = result["paths"][("clk", "1")]
    assert latest["arrival"] == pytest.approx(376.6)
    assert latest["segments"]["pin_to_trunk"] == (pytest.approx(7.6), [])
    delay, names = latest["segments"]["trunk"]
    assert delay == pytest.approx(275.3)
    assert names[0] == "clkbuf_0_clk" and len(names) == 7
    assert latest["segments"]["gate"] == (pytest.approx(27.3), ["u_sequencer.clockgate$_4"])
    assert latest["segments"]["leaf"][0] == pytest.approx(66.4)
    assert [cell[0] for cell in latest["cells"]] == ["gate", "leaf"]
    assert len(latest["stages"]) == 10
    ungated = [group for group in result["groups"] if group["gate"] == "ungated"][0]
    assert ungated["registers"] == 1679
    assert ungated["path"]["segments"]["gate"] == (0.0, [])
    assert clock_budget.check(result, ["clk", "clk_csr"], 3, LOG) == []


def test_report_and_limits(tmp_path, monkeypatch, capsys):
    status, out = run(tmp_path, monkeypatch, capsys)
    assert status == 1
    report = (tmp_path / "budget.txt").read_text()
    assert "clk at SS: 19604 registers, latest 376.6 ps (FAIL over 350 by 26.6)" in report
    assert "clk_csr at SS: 129 registers, latest 361.5 ps (PASS)" in report
    assert "gates in front: u_sequencer.clockgate$_4 (3)" in report
    assert "last leaf buffer clkbuf_leaf_1_u_sequencer__0264_ (BUFx8_ASAP7_75t_L) at (213.0, 198.8)" in report
    assert "FAIL clk SS: latest register at 376.6 ps, over 350" in report
    # The largest group is the ungated one, then the prefix network's first gate.
    largest = report.split("largest clock gate groups")[1].splitlines()[3:5]
    assert largest[0].split()[:2] == ["ungated", "1679"]
    assert largest[1].split()[:2] == ["u_lanes.u_prefix_max.u_gate_first.u_cell", "702"]
    status, out = run(tmp_path, monkeypatch, capsys, limits=("clk=380", "clk_csr=420"))
    assert status == 0
    assert out.strip().endswith("Clock budget PASS")


@pytest.mark.parametrize("replace, drop, message", [
    ("Budget segment: clk 2 gate 27.3=>Budget segment: clk 2 gates 27.3", "", "unparsed line"),
    ("Budget path: clk 3 376.4 u_sequencer.score_addr[2]$_DFFE_PP_/CLK 207.50 206.69 clk 0.04 3.18 0.0=>"
     "Budget error: clk 3 u_sequencer.score_addr[2]$_DFFE_PP_/CLK: net clk has no driver and no port", "clk 3 ",
     "net clk has no driver and no port"),
    ("Budget sinks: clk_csr 129=>Budget sinks: clk_csr 0", "", "clock clk_csr has no register sinks"),
    ("Budget segment: clk 1 leaf 66.4=>Budget segment: clk 1 leaf 76.4", "", "segments add to 386.6 ps"),
    ("Budget done=>", "", "results of"),
    ("Budget segment: clk 1 gate 27.3 1 u_sequencer.clockgate$_4=>Budget segment: clk 1 gate 27.3 2 "
     "u_sequencer.clockgate$_4", "", "cell count does not match"),
])
def test_bad_results_fail(tmp_path, monkeypatch, capsys, replace, drop, message):
    status, out = run(tmp_path, monkeypatch, capsys, replace=replace, drop=drop, limits=("clk=380", "clk_csr=420"))
    assert status == 1
    assert out.startswith("Clock budget FAIL")
    assert message in out


def test_unknown_clock_fails(tmp_path, monkeypatch, capsys):
    status, out = run(tmp_path, monkeypatch, capsys, clocks=["clk", "clk_core"])
    assert status == 1
    assert "clock clk_core has no register sinks" in out


def test_tool_stop_fails(tmp_path, monkeypatch, capsys):
    status, out = run(tmp_path, monkeypatch, capsys, exit_code=1)
    assert status == 1
    assert "stopped with exit code 1" in out
