"""The reset check passes the RTL and fails a copy with a control register left out of reset."""

import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]


def run_check(tmp_path, replace=""):
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "check-xstate",
                             "XCHECK_DIR=%s" % (tmp_path / "xcheck"), "XCHECK_REPLACE=%s" % replace,
                             "CHECK_THREADS=2"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def broken_copy(tmp_path, name, reset, kept):
    """A copy of one RTL file whose reset branch keeps only the kept part of its reset lines."""
    text = (ROOT / "rtl" / name).read_text()
    assert text.count(reset) == 1, "the reset lines are no longer in rtl/%s" % name
    copy = tmp_path / name
    copy.write_text(text.replace(reset, kept))
    return "rtl/%s=%s" % (name, copy)


def test_rtl_passes(tmp_path):
    code, output = run_check(tmp_path)
    assert code == 0, output
    assert "XCHECK PASS control outputs known after reset, and equal from 8 random starts" in output


@pytest.mark.parametrize("name, reset, kept, output_name", [
    ("poa_consensus_out.sv", "      cn_tvalid <= 1'b0;\n      cn_tlast <= 1'b0;\n", "      cn_tlast <= 1'b0;\n",
     "cn_tvalid"),
    ("poa_csr.sv", "      b_valid_q <= 1'b0;\n      b_resp_q <= RESP_OKAY;\n", "      b_resp_q <= RESP_OKAY;\n",
     "csr_bvalid"),
])
def test_register_without_reset_fails(tmp_path, name, reset, kept, output_name):
    code, output = run_check(tmp_path, broken_copy(tmp_path, name, reset, kept))
    assert code != 0
    assert "XCHECK FAIL %s is" % output_name in output, output
    assert "four-state             FAIL" in output, output


def test_simulator_error_fails(tmp_path):
    replace = broken_copy(tmp_path, "poa_consensus_out.sv", "  logic take;\n", "  logic take\n")
    code, output = run_check(tmp_path, replace)
    assert code != 0
    assert "four-state             FAIL" in output, output
    assert "XCHECK FAIL 9 of 9 runs" in output, output


def test_unknown_replacement_fails(tmp_path):
    code, output = run_check(tmp_path, "rtl/poa_absent.sv=%s" % (tmp_path / "poa_absent.sv"))
    assert code != 0
    assert "XCHECK FAIL rtl/poa_absent.sv is not an RTL file" in output, output
