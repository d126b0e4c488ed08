"""flow/spare/check_spare_handoff.py: the hand-off SDC check's report passes only where its failures are
the spare flops whose clock pin a tie cell holds, counted exactly."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "spare" / "check_spare_handoff.py"

NETLIST = """module top (clk);
  input clk;
  wire spare_c0_lo;
  TIELOx1_ASAP7_75t_R spare_c0_tielo (.L(spare_c0_lo));
  SDFHx1_ASAP7_75t_R spare_c0_sdfhx1_0 (.CLK(spare_c0_lo), .D(spare_c0_lo), .SE(spare_c0_lo), .SI(spare_c0_lo), .QN());
  DFFHQNx1_ASAP7_75t_R spare_c0_dffhqnx1_0 (.CLK(spare_c0_lo), .D(spare_c0_lo), .QN());
  SDFHx1_ASAP7_75t_R spare_c1_sdfhx1_0 (.CLK(clk), .D(n1), .SE(n2), .SI(n3), .QN(n4));
  DFFHQNx1_ASAP7_75t_R u_core_r (.CLK(clk), .D(n5), .QN(n6));
endmodule
"""


def report(count=2, first="spare_c0_sdfhx1_0/CLK", extra=()):
    lines = [f"FAIL {mode} {corner}: {count} unclocked register or latch pins, with no clock, such as {first}"
             for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
    return "\n".join(lines + list(extra) + ["Handoff SDC check FAIL"]) + "\n"


def run(tmp_path, text, status=1):
    (tmp_path / "top.v").write_text(NETLIST)
    (tmp_path / "report.txt").write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), "--report", str(tmp_path / "report.txt"), "--status", str(status),
                           "--netlist", str(tmp_path / "top.v")], capture_output=True, text=True)


def test_tied_spares_alone_pass(tmp_path):
    result = run(tmp_path, report())
    assert result.returncode == 0, result.stdout
    assert "the only failures are the 2 spare flops" in result.stdout


def test_a_count_other_than_the_tied_spares_fails(tmp_path):
    # The used spare on clk is not tied; a third unclocked pin is a real fault.
    result = run(tmp_path, report(count=3))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_an_unclocked_register_outside_the_spares_fails(tmp_path):
    result = run(tmp_path, report(first="u_core_r/CLK"))
    assert result.returncode == 1


def test_another_failure_fails(tmp_path):
    result = run(tmp_path, report(extra=["FAIL func SS: setup WNS 5.1 ps below the sign-off's"]))
    assert result.returncode == 1


def test_no_verdict_fails(tmp_path):
    result = run(tmp_path, "FAIL func SS: 2 unclocked register or latch pins, with no clock, such as spare_c0_x/CLK\n")
    assert result.returncode == 1


def test_a_passing_check_passes(tmp_path):
    result = run(tmp_path, "Handoff SDC check PASS\n", status=0)
    assert result.returncode == 0


def test_a_check_that_could_not_run_fails(tmp_path):
    result = run(tmp_path, report(), status=2)
    assert result.returncode == 1
