"""The scan reset check takes reset values from a small RTL, follows small chains and judges their
unloads, and fails a netlist whose resets do not reach the registers or whose synchronizer holds
them after the release."""

import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb"))

from cell_models import CheckError  # noqa: E402
from reset_values import read_values, write_values  # noqa: E402
from scan_reset import chain_plan, judge, read_netlist, register_name, trace_chains  # noqa: E402
from test_scan_shift import PORTS  # noqa: E402

# Reset values from the RTL

GATE_LIBERTY = """\
library (gate) {
  cell (ICGx2_ASAP7_75t_R) {
    pin (GCLK) { direction : output ; }
    pin (ENA) { direction : input ; }
    pin (SE) { direction : input ; }
    pin (CLK) { direction : input ; clock : true ; }
  }
}
"""

TINY_RTL = """\
module tiny_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);
  logic stage_1;
  logic stage_2;
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end
  assign reset_out_n = test_mode ? reset_in_n : stage_2;
endmodule

module tiny_unit (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic [3:0] d,
  output logic [3:0] q
);
  logic [3:0] count;
  logic flag;
  logic [1:0] table_q [2];
  logic [3:0] data;
  logic tied;
  logic gated_clk;
  logic held;
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      flag <= 1'b1;
      table_q[0] <= 2'b10;
      table_q[1] <= 2'b01;
    end else begin
      count <= count + 4'd1;
      flag <= 1'b0;
      table_q[0] <= table_q[1];
      table_q[1] <= d[1:0];
    end
  end
  always_ff @(posedge clk) begin
    data <= d;
    tied <= 1'b1;
  end
  ICGx2_ASAP7_75t_R u_gate (.GCLK(gated_clk), .ENA(data[0]), .SE(scan_en), .CLK(clk));
  always_ff @(posedge gated_clk) begin
    held <= 1'b0;
  end
  assign q = count ^ data ^ {flag, held, tied, table_q[0][0]};
endmodule

module tiny (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] d,
  output logic [3:0] q
);
  logic reset_n;
  tiny_sync u_sync (.clk(clk), .reset_in_n(rst_n), .test_mode(test_mode), .reset_out_n(reset_n));
  tiny_unit u_unit (.clk(clk), .reset_n(reset_n), .scan_en(scan_en), .d(d), .q(q));
endmodule
"""

EXTRACT_ARGS = ["--reset-nets", "u_sync.reset_out_n", "--hold", "test_mode=1", "scan_en=0", "--exclude", "u_sync.*"]


def extract(tmp_path, rtl=TINY_RTL, extra=()):
    (tmp_path / "tiny.sv").write_text(rtl)
    (tmp_path / "gate.lib").write_text(GATE_LIBERTY)
    (tmp_path / "design.json").write_text('{"top": "tiny", "files": ["tiny.sv"]}')
    out = tmp_path / "values" / "reset_values.txt"
    result = subprocess.run([sys.executable, str(ROOT / "tb" / "reset_values.py"), "--design",
                             str(tmp_path / "design.json"), "--lib", str(tmp_path / "gate.lib"),
                             "--out", str(out)] + EXTRACT_ARGS + list(extra), capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, out


def test_values_from_rtl(tmp_path):
    code, output, out = extract(tmp_path)
    assert code == 0, output
    nets, records = read_values(out)
    assert nets == ["u_sync.reset_out_n"]
    found = {name: (record["value"], record["release"], record["nets"]) for record in records
             for name in record["names"]}
    # The counter wraps from the loaded complement to its reset value, so it shows no release.
    for bit in range(4):
        assert found["u_unit.count[%d]" % bit] == ("0", "0", ["u_sync.reset_out_n"])
        assert found["u_unit.data[%d]" % bit][:2] == ("x", "-")
    assert found["u_unit.flag"] == ("1", "0", ["u_sync.reset_out_n"])
    assert found["u_unit.table_q[0][1]"] == ("1", "1", ["u_sync.reset_out_n"])
    assert found["u_unit.table_q[0][0]"] == ("0", "0", ["u_sync.reset_out_n"])
    assert found["u_unit.table_q[1][0]"] == ("1", "-", ["u_sync.reset_out_n"])
    assert found["u_unit.tied"][0] == "c1"
    assert found["u_unit.held"][0] == "g"
    assert not any(name.startswith("u_sync.") for name in found)
    assert "reset values: 15 flops in the RTL, 6 reset to 0, 3 reset to 1 (1 of them known to leave it one clock " \
           "after the release), 4 without reset, 1 constant, 1 behind a clock gate that stays closed" in output, output


def test_wrong_reset_net_fails(tmp_path):
    code, output, out = extract(tmp_path, extra=["--reset-nets", "u_sync.no_such_net"])
    assert code != 0
    assert "RESET FAIL no net u_sync.no_such_net in the RTL" in output, output
    assert not out.exists()


def test_unreadable_rtl_fails(tmp_path):
    code, output, out = extract(tmp_path, rtl=TINY_RTL.replace("logic flag;", "logic flag"))
    assert code != 0
    assert "RESET FAIL yosys exit code" in output, output


def test_flop_kind_without_model_fails(tmp_path):
    code, output, out = extract(tmp_path, extra=["--exclude"])
    assert code != 0
    assert "RESET FAIL 2 flops of kinds without a model" in output, output


def test_values_file_is_read_strictly(tmp_path):
    records = [{"value": "0", "release": "1", "nets": ["reset_n"], "names": ["u_a.q[0]", "q_out[0]"]}]
    path = tmp_path / "values.txt"
    write_values(path, records, "design.json", ["reset_n"])
    assert read_values(path) == (["reset_n"], records)
    path.write_text(path.read_text() + "2 1 reset_n u_a.q[1]\n")
    with pytest.raises(CheckError, match="unparsed line: 2 1 reset_n"):
        read_values(path)
    path.write_text("0 1 reset_n u_a.q[0]\n")
    with pytest.raises(CheckError, match="is not a file of reset values"):
        read_values(path)


# Chains of a made-up netlist, with a Python model of the shift

def chain_netlist(count=3, length=4, inverted=(1, 2), buffered=(0, 1), lockup=2, fork=None):
    """Chains of scan flops, with an inverter in one link, a buffer in another and a lockup latch."""
    lines = ["module brayer_poa (scan_en, scan_in, scan_out);", "  input scan_en;",
             "  input [%d:0] scan_in;" % (count - 1), "  output [%d:0] scan_out;" % (count - 1)]
    for chain in range(count):
        source = "scan_in[%d]" % chain
        for flop in range(length):
            if (chain, flop) == inverted:
                lines.append("  INVx1_ASAP7_75t_R link_inverter (.A(%s), .Y(link_%d_%d));" % (source, chain, flop))
                source = "link_%d_%d" % (chain, flop)
            if (chain, flop) == buffered:
                lines.append("  BUFx2_ASAP7_75t_SL link_buffer (.A(%s), .Y(\\link_%d[%d] ));" % (source, chain, flop))
                source = "\\link_%d[%d] " % (chain, flop)
            if chain == lockup and flop == length - 1:
                lines.append("  DLLx1_ASAP7_75t_R scan_lockup (.CLK(clk), .D(%s), .Q(lockup_net));" % source)
                source = "lockup_net"
            if fork == (chain, flop):
                source = "q_%d_0" % chain
            lines.append("  SDFHx1_ASAP7_75t_R \\u_unit.r_%d[%d]$_DFF_P_  (.CLK(clk), .D(d), .QN(q_%d_%d), "
                         ".SE(scan_en), .SI(%s));" % (chain, flop, chain, flop, source))
            source = "q_%d_%d" % (chain, flop)
        lines.append("  AND2x2_ASAP7_75t_R scan_out_gate_%d (.A(scan_en), .B(%s), .Y(\\scan_out[%d]_net ));"
                     % (chain, source, chain))
        lines.append("  assign scan_out[%d] = \\scan_out[%d]_net ;" % (chain, chain))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def records_for(count=3, length=4):
    """Reset 0, reset 1, no reset and again reset 0 along each chain, rotated by chain."""
    kinds = [("0", "1"), ("1", "0"), ("x", "-"), ("0", "0")]
    records = []
    for chain in range(count):
        for flop in range(length):
            value, release = kinds[(flop + chain) % len(kinds)]
            records.append({"value": value, "release": release, "nets": [] if value == "x" else ["reset_n"],
                            "names": ["u_unit.r_%d[%d]" % (chain, flop)]})
    return records


def shift_model(cells, alias, words, capture):
    """Cell by cell: load the words, take the captured state, and return each chain's unload and
    the state that the load left."""
    state = {name: None for name, (master, _) in cells.items() if master.startswith("SDFH")}
    count = max(int(net[8:-1]) for _, pins in cells.values() for net in pins.values() if net.startswith("scan_in[")) + 1

    def settle(scan_in):
        nets = {"scan_en": 1}
        nets.update(("scan_in[%d]" % chain, scan_in >> chain & 1) for chain in range(count))
        for name, value in state.items():
            nets[cells[name][1]["QN"]] = None if value is None else 1 - value
        for _ in range(len(cells)):
            for name, (master, pins) in cells.items():
                source = pins.get("A") if master.startswith(("BUF", "INV", "AND2")) else pins.get("D")
                if master.startswith(("BUF", "INV", "DLL")) and nets.get(source) is not None:
                    nets[pins.get("Y", pins.get("Q"))] = nets[source] ^ master.startswith("INV")
                elif master.startswith("AND2") and nets.get(pins["B"]) is not None:
                    nets[pins["Y"]] = nets[pins["A"]] & nets[pins["B"]]
        return nets

    for word in words:
        nets = settle(word)
        for name in state:
            state[name] = nets.get(cells[name][1]["SI"])
    loaded = dict(state)
    state.update(capture)
    observed = {chain: "" for chain in range(count)}
    for cycle in range(len(words)):
        if cycle:
            nets = settle(0)
            for name in state:
                state[name] = nets.get(cells[name][1]["SI"])
        nets = settle(0)
        for chain in range(count):
            bit = nets.get(alias.get("scan_out[%d]" % chain))
            observed[chain] += "x" if bit is None else str(bit)
    return observed, loaded


def planned(tmp_path, text=None, records=None):
    path = tmp_path / "stitched.v"
    path.write_text(text or chain_netlist())
    cells, alias = read_netlist(path)
    chains = trace_chains(cells, alias, 3)
    words, plans = chain_plan(chains, records or records_for())
    return cells, alias, chains, words, plans


def unload_lines(cells, alias, words, capture, phase):
    observed, _ = shift_model(cells, alias, words, capture)
    return ["RESET %s chain %d unload %s" % (phase, chain, bits) for chain, bits in observed.items()]


def captures(records, field, changes=None):
    """Captured state of each flop: the record's value, and 0 where it has none."""
    values = {record["names"][0] + "$_DFF_P_": int(record[field]) if record[field] in "01" else 0
              for record in records}
    values.update(changes or {})
    return values


def test_chains_traced_with_their_inversions(tmp_path):
    cells, alias, chains, words, plans = planned(tmp_path)
    assert [[register_name(name) for name, _ in flops] for flops, _ in chains] == \
        [["u_unit.r_%d[%d]" % (chain, flop) for flop in range(4)] for chain in range(3)]
    assert [odd for name, odd in chains[1][0]] == [0, 0, 1, 0]
    assert all(end == 0 for _, end in chains)


def test_load_gives_the_complement(tmp_path):
    cells, alias, chains, words, plans = planned(tmp_path)
    _, state = shift_model(cells, alias, words, {})
    for record in records_for():
        name = record["names"][0] + "$_DFF_P_"
        if record["value"] in "01":
            assert state[name] == 1 - int(record["value"]), name


def test_reset_and_release_pass(tmp_path):
    cells, alias, chains, words, plans = planned(tmp_path)
    records = records_for()
    output = unload_lines(cells, alias, words, captures(records, "value"), "capture")
    output += unload_lines(cells, alias, words, captures(records, "release"), "release")
    lines, failures = judge(plans, output + ["RESET unload done"], 0, ["reset_n"])
    assert failures == 0, lines
    assert lines[0] == "RESET chain 0 length 4: 3 with a reset value checked, 1 without reset, 0 mismatches; " \
                       "after release 3 checked, 0 mismatches"
    assert lines[-1].startswith("RESET PASS 3 chains, 9 registers with a reset value checked, 3 without reset"), lines
    assert "after release 9 checked (6 leave their reset value), 0 mismatches" in lines[-1]


def test_reset_that_does_not_reach_fails(tmp_path):
    cells, alias, chains, words, plans = planned(tmp_path)
    records = records_for()
    held = captures(records, "value", {"u_unit.r_1[0]$_DFF_P_": 0})
    output = unload_lines(cells, alias, words, held, "capture")
    output += unload_lines(cells, alias, words, captures(records, "release"), "release")
    lines, failures = judge(plans, output + ["RESET unload done"], 0, ["reset_n"])
    assert failures == 1
    assert "RESET chain 1 length 4: 3 with a reset value checked, 1 without reset, 1 mismatches; after release 3 " \
           "checked, 0 mismatches, first u_unit.r_1[0] (reset 1, captured 0)" in lines
    assert lines[-1].startswith("RESET FAIL 3 chains")
    assert lines[-1].endswith("0 mismatches: u_unit.r_1[0] (reset 1, captured 0)")


def test_reset_held_after_release_fails(tmp_path):
    cells, alias, chains, words, plans = planned(tmp_path)
    records = records_for()
    output = unload_lines(cells, alias, words, captures(records, "value"), "capture")
    output += unload_lines(cells, alias, words, captures(records, "value"), "release")
    lines, failures = judge(plans, output + ["RESET unload done"], 0, ["reset_n"])
    assert failures == 3
    assert "RESET reset_n sets 9 registers of the chains, 0 mismatches; 6 of them leave their reset value one " \
           "clock after its release, 6 mismatches" in lines
    assert lines[-1].startswith("RESET FAIL")


@pytest.mark.parametrize("edit, symptom", [
    (lambda output: [line for line in output if "release chain 2" not in line],
     "RESET FAIL chain 2 length 4: no single unload of 4 bits after the release"),
    (lambda output: output + [output[0]], "RESET FAIL chain 0 length 4: no single unload of 4 bits after the capture"),
    (lambda output: [line[:-2] if "capture chain 1" in line else line for line in output],
     "RESET FAIL chain 1 length 4: no single unload"),
    (lambda output: [line for line in output if line != "RESET unload done"], "the bench did not finish"),
])
def test_broken_output_fails(tmp_path, edit, symptom):
    cells, alias, chains, words, plans = planned(tmp_path)
    records = records_for()
    output = unload_lines(cells, alias, words, captures(records, "value"), "capture")
    output += unload_lines(cells, alias, words, captures(records, "release"), "release")
    lines, failures = judge(plans, edit(output + ["RESET unload done"]), 0, ["reset_n"])
    assert failures > 0
    assert any(symptom in line for line in lines), lines


def test_simulator_failure_fails(tmp_path):
    cells, alias, chains, words, plans = planned(tmp_path)
    records = records_for()
    output = unload_lines(cells, alias, words, captures(records, "value"), "capture")
    output += unload_lines(cells, alias, words, captures(records, "release"), "release")
    lines, failures = judge(plans, output + ["RESET unload done"], 1, ["reset_n"])
    assert failures == 1
    assert lines[-1].startswith("RESET FAIL") and lines[-1].endswith("; simulator exit code 1")


@pytest.mark.parametrize("edit, symptom", [
    (lambda text: text.replace(".SI(q_0_1)", ".SI(q_0_0)"), "chain 0 forks to"),
    (lambda text: text.replace(".B(q_2_3)", ".B(q_2_2)"), "chain 2 reaches scan_out and goes on to"),
    (lambda text: text.replace("  assign scan_out[1] = \\scan_out[1]_net ;\n", ""),
     "chain 1 ends before scan_out after 4 flops"),
    (lambda text: text.replace("(.CLK(clk), .D(d), .QN(q_1_3)", "(.CLK(clk) .D(d, .QN(q_1_3)"),
     "unparsed connections"),
    (lambda text: text.replace("SDFHx1_ASAP7_75t_R \\u_unit.r_1[3]$_DFF_P_  (", "SDFHx1_ASAP7_75t_R ("),
     "unparsed statement"),
])
def test_broken_chain_fails(tmp_path, edit, symptom):
    with pytest.raises(CheckError, match=symptom):
        planned(tmp_path, text=edit(chain_netlist()))


def test_register_missing_from_rtl_fails(tmp_path):
    records = [record for record in records_for() if record["names"] != ["u_unit.r_2[1]"]]
    with pytest.raises(CheckError, match=r"chain 2: 1 flops have no register of their name in the RTL, first "
                                         r"u_unit.r_2\[1\]"):
        planned(tmp_path, records=records)


STUB_CELLS = "".join("module %s (%s);\n%sendmodule\n" % (name, ", ".join(pins), "".join(
    "  %s %s;\n" % ("output" if pin in ("Y", "Q", "QN") else "input", pin) for pin in pins)) for name, pins in [
    ("INVx1_ASAP7_75t_R", ["A", "Y"]), ("BUFx2_ASAP7_75t_R", ["A", "Y"]), ("AND2x2_ASAP7_75t_R", ["A", "B", "Y"]),
    ("DLLx1_ASAP7_75t_R", ["CLK", "D", "Q"]), ("SDFHx1_ASAP7_75t_R", ["CLK", "D", "SE", "SI", "QN"])])


@pytest.mark.parametrize("command, symptom", [
    ("sleep 20", "RESET FAIL the simulator ran past 1 s"),
    ("false", "the bench did not finish; simulator exit code 1"),
])
def test_simulator_that_stops_or_stalls_fails(tmp_path, command, symptom):
    (tmp_path / "cells").mkdir()
    (tmp_path / "cells" / "cells.v").write_text(STUB_CELLS)
    (tmp_path / "model.sv").write_text("module fakeram_256x64 (); endmodule\n")
    (tmp_path / "bench.sv").write_text("module scan_reset_tb; endmodule\n")
    (tmp_path / "stitched.v").write_text(chain_netlist())
    write_values(tmp_path / "values.txt", records_for(), "made-up case", ["reset_n"])
    arguments = ["--netlist", tmp_path / "stitched.v", "--reset-values", tmp_path / "values.txt", "--count", "3",
                 "--cells-dir", tmp_path / "cells", "--models", tmp_path / "model.sv", "--bench", tmp_path / "bench.sv",
                 "--file-list", tmp_path / "run" / "run.f", "--run", command, "--timeout", "1"]
    result = subprocess.run([sys.executable, str(ROOT / "tb" / "scan_reset.py")] + [str(a) for a in arguments],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert symptom in result.stdout, result.stdout + result.stderr
    assert "RESET FAIL 3 chains" in result.stdout


# Simulation of a small stitched netlist

def small_netlist(reset="bypass", unreset=None):
    """The block's ports and sixteen chains of reset-0, reset-1 and unreset flops on the kit's cells.
    reset gives the clk domain's reset: the test bypass, a two-stage synchronizer with asynchronous
    assertion, or a constant that never resets. unreset names one flop whose reset term is missing.
    Chain 15 ends behind a lockup latch on the gated clock, in the csr domain."""
    lines = ["module brayer_poa (%s);" % ", ".join(name for _, name, _ in PORTS)]
    for direction, name, width in PORTS:
        lines.append("  %s %s%s;" % (direction, "[%d:0] " % (width - 1) if width > 1 else "", name))
    lines += ["  wire clk_csr;", "  wire high;", "  wire core_reset_n;", "  wire csr_reset_n;",
              "  TIEHIx1_ASAP7_75t_R tie_high (.H(high));",
              "  ICGx2_ASAP7_75t_R u_gate (.GCLK(clk_csr), .ENA(1'b0), .SE(test_mode), .CLK(clk));",
              "  AND2x2_ASAP7_75t_R csr_bypass (.A(test_mode), .B(rst_csr_n), .Y(csr_reset_n));"]
    if reset == "bypass":
        lines.append("  AND2x2_ASAP7_75t_R core_bypass (.A(test_mode), .B(rst_n), .Y(core_reset_n));")
    elif reset == "synchronizer":
        lines += ["  wire stage_1_n;", "  wire stage_1;", "  wire stage_2_n;",
                  "  DFFASRHQNx1_ASAP7_75t_R stage_1_flop (.CLK(clk), .D(high), .QN(stage_1_n), .RESETN(rst_n), "
                  ".SETN(high));",
                  "  INVx1_ASAP7_75t_R stage_1_inverter (.A(stage_1_n), .Y(stage_1));",
                  "  DFFASRHQNx1_ASAP7_75t_R stage_2_flop (.CLK(clk), .D(stage_1), .QN(stage_2_n), .RESETN(rst_n), "
                  ".SETN(high));",
                  "  INVx1_ASAP7_75t_R stage_2_inverter (.A(stage_2_n), .Y(core_reset_n));"]
    else:
        lines.append("  BUFx2_ASAP7_75t_R core_tie (.A(high), .Y(core_reset_n));")
    lines += ["  wire core_reset;", "  wire csr_reset;",
              "  INVx1_ASAP7_75t_R core_reset_inverter (.A(core_reset_n), .Y(core_reset));",
              "  INVx1_ASAP7_75t_R csr_reset_inverter (.A(csr_reset_n), .Y(csr_reset));"]
    records = []
    for chain in range(16):
        source = "scan_in[%d]" % chain
        for flop in range(3):
            name = "u_unit.r_%d[%d]" % (chain, flop)
            csr = chain == 15 and flop == 2
            kind = 0 if csr else (chain + flop) % 3
            reset_n, reset = ("csr_reset_n", "csr_reset") if csr else ("core_reset_n", "core_reset")
            if name == unreset:
                data = "high"
            elif kind == 0:
                data = reset_n
            elif kind == 1:
                data = reset
            else:
                data = "sr_tdata[%d]" % chain
            if csr:
                lines.append("  wire lockup_15;")
                lines.append("  DLLx1_ASAP7_75t_R scan_lockup_15 (.Q(lockup_15), .D(%s), .CLK(clk));" % source)
                source = "lockup_15"
            lines.append("  wire q_%d_%d;" % (chain, flop))
            lines.append("  SDFHx1_ASAP7_75t_%s \\%s$_DFF_P_  (.QN(q_%d_%d), .D(%s), .SE(scan_en), .SI(%s), "
                         ".CLK(%s));" % ("L" if flop == 1 else "R", name, chain, flop, data, source,
                                         "clk_csr" if csr else "clk"))
            source = "q_%d_%d" % (chain, flop)
            nets = ["u_clocking.csr_reset_n" if csr else "u_clocking.core_reset_n"]
            records.append({"value": ("0", "1", "x")[kind], "release": ("1", "0", "-")[kind],
                            "nets": nets if kind < 2 else [], "names": [name]})
        if chain == 3:
            lines.append("  wire out_3;")
            lines.append("  INVx1_ASAP7_75t_SL out_inverter_3 (.A(%s), .Y(out_3));" % source)
            source = "out_3"
        lines.append("  AND2x2_ASAP7_75t_R scan_out_gate_%d (.Y(scan_out[%d]), .A(scan_en), .B(%s));"
                     % (chain, chain, source))
    lines.append("endmodule")
    return "\n".join(lines) + "\n", records


def run_check(tmp_path, text, records):
    (tmp_path / "stitched.v").write_text(text)
    write_values(tmp_path / "reset_values.txt", records, "made-up case",
                 ["u_clocking.core_reset_n", "u_clocking.csr_reset_n"])
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "check-scan-reset",
                             "SCAN_NETLIST=%s" % (tmp_path / "stitched.v"),
                             "RESET_VALUES=%s" % (tmp_path / "reset_values.txt"), "SCAN_CHAIN_REPORT=",
                             "SCAN_RESET_DIR=%s" % (tmp_path / "scan_reset"), "CHECK_THREADS=2"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_bypass_passes(tmp_path):
    code, output = run_check(tmp_path, *small_netlist())
    assert code == 0, output
    assert "RESET chain 15 length 3: 3 with a reset value checked, 0 without reset, 0 mismatches; after release " \
           "3 checked, 0 mismatches" in output, output
    assert "RESET PASS 16 chains, 33 registers with a reset value checked, 15 without reset" in output, output


def test_resets_that_never_reach_fail(tmp_path):
    code, output = run_check(tmp_path, *small_netlist(reset="tied"))
    assert code != 0
    assert "RESET u_clocking.core_reset_n sets 32 registers of the chains, 32 mismatches" in output, output
    assert "RESET u_clocking.csr_reset_n sets 1 registers of the chains, 0 mismatches" in output, output
    assert "RESET FAIL 16 chains" in output


def test_synchronizer_holding_the_release_fails(tmp_path):
    code, output = run_check(tmp_path, *small_netlist(reset="synchronizer"))
    assert code != 0
    assert "RESET u_clocking.core_reset_n sets 32 registers of the chains, 0 mismatches; 32 of them leave their " \
           "reset value one clock after its release, 32 mismatches" in output, output
    assert "RESET FAIL 16 chains" in output


def test_register_without_reset_term_fails(tmp_path):
    code, output = run_check(tmp_path, *small_netlist(unreset="u_unit.r_6[0]"))
    assert code != 0
    assert "0 mismatches: u_unit.r_6[0] (reset 0, captured 1)" in output, output


def test_missing_netlist_fails(tmp_path):
    _, records = small_netlist()
    write_values(tmp_path / "reset_values.txt", records, "made-up case", ["u_clocking.core_reset_n"])
    result = subprocess.run(["make", "--no-print-directory", "-C", str(ROOT), "check-scan-reset",
                             "SCAN_NETLIST=%s" % (tmp_path / "stitched.v"),
                             "RESET_VALUES=%s" % (tmp_path / "reset_values.txt"), "SCAN_CHAIN_REPORT=",
                             "SCAN_RESET_DIR=%s" % (tmp_path / "scan_reset")], capture_output=True, text=True)
    assert result.returncode != 0
    assert "RESET FAIL missing input" in result.stdout
