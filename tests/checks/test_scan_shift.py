"""The scan shift check flushes a small stitched netlist and fails one with a chain broken or misordered."""

import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]

PORTS = [("input", "clk", 1), ("input", "clk_csr_en", 1), ("input", "rst_n", 1), ("input", "rst_csr_n", 1),
         ("input", "sr_tdata", 64), ("input", "sr_tvalid", 1), ("output", "sr_tready", 1), ("input", "sr_tlast", 1),
         ("output", "cn_tdata", 64), ("output", "cn_tvalid", 1), ("input", "cn_tready", 1), ("output", "cn_tlast", 1),
         ("input", "csr_awaddr", 12), ("input", "csr_awvalid", 1), ("output", "csr_awready", 1),
         ("input", "csr_wdata", 32), ("input", "csr_wstrb", 4), ("input", "csr_wvalid", 1), ("output", "csr_wready", 1),
         ("output", "csr_bresp", 2), ("output", "csr_bvalid", 1), ("input", "csr_bready", 1),
         ("input", "csr_araddr", 12), ("input", "csr_arvalid", 1), ("output", "csr_arready", 1),
         ("output", "csr_rdata", 32), ("output", "csr_rresp", 2), ("output", "csr_rvalid", 1),
         ("input", "csr_rready", 1), ("input", "scan_en", 1), ("input", "test_mode", 1), ("input", "scan_in", 16),
         ("output", "scan_out", 16)]


def length_of(chain):
    return 2 + chain % 4


def netlist(swap=None, cut=None, ungated=None):
    """A top with the block's ports and sixteen chains of two to five scan flops, of two Vt flavours.
    A buffer of a third sits in one link, and chain 15 passes a lockup latch into a flop behind the
    clk_csr gate. swap=(chain, a, b) exchanges
    the scan inputs of two flops, cut=(chain, flop) ties one scan input low, and ungated=chain drives
    that scan_out without scan_en."""
    lines = ["module brayer_poa (%s);" % ", ".join(name for _, name, _ in PORTS)]
    for direction, name, width in PORTS:
        lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", name))
    lines.append("  wire clk_csr;")
    lines.append("  ICGx2_ASAP7_75t_R u_gate (.GCLK(clk_csr), .ENA(1'b0), .SE(test_mode), .CLK(clk));")
    report = []
    for chain in range(16):
        length = length_of(chain)
        sources = ["scan_in[%d]" % chain] + ["q_%d_%d" % (chain, flop) for flop in range(length - 1)]
        if swap and swap[0] == chain:
            sources[swap[1]], sources[swap[2]] = sources[swap[2]], sources[swap[1]]
        if cut and cut[0] == chain:
            sources[cut[1]] = "1'b0"
        if chain == 2:
            lines.append("  wire link_2;")
            lines.append("  BUFx2_ASAP7_75t_SL link_buffer_2 (.Y(link_2), .A(%s));" % sources[1])
            sources[1] = "link_2"
        for flop in range(length):
            clock = "clk_csr" if chain == 15 and flop == length - 1 else "clk"
            source = sources[flop]
            if clock == "clk_csr":
                lines.append("  wire lockup_%d;" % chain)
                lines.append("  DLLx1_ASAP7_75t_R scan_lockup_%d (.Q(lockup_%d), .D(%s), .CLK(clk));"
                             % (chain, chain, source))
                report.append("chain %d lockup scan_lockup_%d between flop_%d_%d and flop_%d_%d"
                              % (chain, chain, chain, flop - 1, chain, flop))
                source = "lockup_%d" % chain
            lines.append("  wire q_%d_%d;" % (chain, flop))
            lines.append("  SDFHx1_ASAP7_75t_%s flop_%d_%d (.QN(q_%d_%d), .D(1'b0), .SE(scan_en), .SI(%s), .CLK(%s));"
                         % ("L" if flop % 2 else "R", chain, flop, chain, flop, source, clock))
        last = "q_%d_%d" % (chain, length - 1)
        if ungated == chain:
            lines.append("  BUFx2_ASAP7_75t_SL scan_out_buffer_%d (.Y(scan_out[%d]), .A(%s));" % (chain, chain, last))
        else:
            lines.append("  AND2x2_ASAP7_75t_R scan_out_gate_%d (.Y(scan_out[%d]), .A(scan_en), .B(%s));"
                         % (chain, chain, last))
        report.append("chain %2d length %5d head flop_%d_0 tail flop_%d_%d" % (chain, length, chain, chain, length - 1))
    lines.append("endmodule")
    return "\n".join(lines) + "\n", "\n".join(report) + "\n"


def run_check(tmp_path, text, report):
    (tmp_path / "stitched.v").write_text(text)
    (tmp_path / "scan_chains.txt").write_text(report)
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "check-scan",
                             "SCAN_NETLIST=%s" % (tmp_path / "stitched.v"),
                             "SCAN_CHAIN_REPORT=%s" % (tmp_path / "scan_chains.txt"),
                             "SCAN_DIR=%s" % (tmp_path / "scan"), "CHECK_THREADS=2"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_stitched_chains_flush(tmp_path):
    code, output = run_check(tmp_path, *netlist())
    assert code == 0, output
    for chain in range(16):
        assert "SCAN chain %d length %d flushed" % (chain, length_of(chain)) in output, output
    assert "SCAN PASS 16 chains" in output


def test_swapped_links_fail(tmp_path):
    code, output = run_check(tmp_path, *netlist(swap=(5, 0, 2)))
    assert code != 0
    assert "SCAN FAIL chain 5 length 3" in output, output
    assert "SCAN chain 5: scan_out follows scan_in after 1 cycles, inverted, not after 3" in output, output


def test_broken_link_fails(tmp_path):
    code, output = run_check(tmp_path, *netlist(cut=(7, 2)))
    assert code != 0
    assert "SCAN FAIL chain 7 length 5" in output, output


def test_scan_out_without_scan_en_fails(tmp_path):
    code, output = run_check(tmp_path, *netlist(ungated=4))
    assert code != 0
    assert "with scan_en low" in output, output


@pytest.mark.parametrize("edit, symptom", [
    (lambda report: report.replace("chain  9 length     3", "chain  9 length     4"), "SCAN FAIL chain 9 length 4"),
    (lambda report: report + "chain 3 ends early\n", "unparsed line: chain 3 ends early"),
    (lambda report: report.replace("chain 12 length", "chain 11 length"), "chain 11 listed twice"),
])
def test_wrong_chain_report_fails(tmp_path, edit, symptom):
    text, report = netlist()
    code, output = run_check(tmp_path, text, edit(report))
    assert code != 0
    assert symptom in output, output


@pytest.mark.parametrize("edit, symptom", [
    (lambda text: text.replace("AND2x2_ASAP7_75t_R scan_out_gate_3", "AND2x9_ASAP7_75t_R scan_out_gate_3"),
     "SCAN FAIL no simulation model for cell AND2x9_ASAP7_75t_R"),
    (lambda text: text.replace("  wire clk_csr;", "  wire clk_csr"), "SCAN FAIL exit code"),
])
def test_unreadable_netlist_fails(tmp_path, edit, symptom):
    text, report = netlist()
    code, output = run_check(tmp_path, edit(text), report)
    assert code != 0
    assert symptom in output, output


def test_missing_netlist_fails(tmp_path):
    _, report = netlist()
    (tmp_path / "scan_chains.txt").write_text(report)
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "check-scan",
                             "SCAN_NETLIST=%s" % (tmp_path / "absent.v"),
                             "SCAN_CHAIN_REPORT=%s" % (tmp_path / "scan_chains.txt"),
                             "SCAN_DIR=%s" % (tmp_path / "scan")], capture_output=True, text=True)
    assert result.returncode != 0
    assert "SCAN FAIL missing input" in result.stdout
