"""The closure classes sort failing endpoints by cause and fail on rows that do not read.

The rows file in tests/cases/closure_classes holds eight rows, verbatim, and the endpoint count of a
session on the 800 MHz design's final database (build/flow/final.odb) with constraints/func_900.sdc at
SS, slack in ps. The other rows are made up in the same form for classes that session did not show."""

import importlib.util
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "closure_classes.py"
ROWS = ROOT / "tests" / "cases" / "closure_classes" / "rows.tsv"
SPEC = importlib.util.spec_from_file_location("closure_classes", SCRIPT)
closure = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(closure)


def path_line(end, start, slack, cells, end_port=False, start_port=False):
    """One row as the session writes it; cells are (instance, master, pin) with the pin's own name."""
    items = " ".join("%s:%s:%s/%s" % (instance, master, instance, pin) for instance, master, pin in cells)
    return "\t".join(["path", end, "1" if end_port else "0", start, "1" if start_port else "0", str(slack), items])


def parse(line, folder):
    """A row dict from one line, through read_rows."""
    path = folder / "row.tsv"
    path.write_text("endpoints\t10\t2\n%s\nend\n" % line)
    rows, _ = closure.read_rows(path)
    return rows[0]


FLOP = "SDFHx1_ASAP7_75t_R"

# Rows of the real session: the endpoint's start of name, the class and the inverter after a QN start
REAL = [
    ("u_subread_in.drop", "port paths (sr)", None),
    ("u_subread_in.base_value[1]", "across units: update to subread input", "_7052_"),
    ("u_walker.open_match", "across units: window to walker", "u_lanes.u_constants._3121_"),
    ("u_lanes.u_realign.g_output[28].min_q", "realignment minimum", "u_lanes.u_realign._09688_"),
    ("u_lanes.g_group[3].u_group.g_lane[5].u_lane.candidate_e[12]", "lane compare-and-select", None),
    ("u_lanes.u_prefix_max.g_group[0].g_prefix[8]", "prefix maximum", "rebuffer1848"),
    ("u_walker.scaled[11]", "products: walker", "u_walker._1744_"),
    ("u_update.position_product[14]", "products: update", None),
]

# Made-up rows: end, start, cells, end at a port, start at a port, and the class
MADE = {
    "score macro read": (
        "u_lanes.read_q[600]$_DFF_P_/D", "u_score_mem.g_macro[2].u_macro/clk",
        [("u_score_mem.g_macro[2].u_macro", "fakeram7_256x256", "rd_out[88]"), ("hold40", "BUFx2_ASAP7_75t_R", "A"),
         ("u_lanes.read_q[600]$_DFF_P_", FLOP, "D")], False, False, "macro access"),
    "trace macro write": (
        "u_trace_mem.g_macro[1].u_macro/wd_in[5]", "u_lanes.u_moves.move_q[1]$_DFF_P_/QN",
        [("u_lanes.u_moves.move_q[1]$_DFF_P_", FLOP, "QN"), ("u_lanes._0451_", "INVx2_ASAP7_75t_R", "A"),
         ("u_trace_mem.g_macro[1].u_macro", "fakeram_256x128", "wd_in[5]")],
        False, False, "macro access"),
    "consensus output": (
        "cn_tdata[17]", "u_consensus.data_q[17]$_DFF_P_/QN",
        [("u_consensus.data_q[17]$_DFF_P_", FLOP, "QN"), ("output91", "BUFx4_ASAP7_75t_R", "A")],
        True, False, "port paths (cn)"),
    "csr input": (
        "u_csr.write_data[3]$_DFFE_PP_/D", "csr_wdata[3]",
        [("input12", "BUFx2_ASAP7_75t_R", "A"), ("u_csr.write_data[3]$_DFFE_PP_", FLOP, "D")],
        False, True, "port paths (csr)"),
    "counter": (
        "u_counters.counts[3][31]$_SDFFE_PN0P_/D", "u_counters.counts[3][4]$_SDFFE_PN0P_/QN",
        [("u_counters.counts[3][4]$_SDFFE_PN0P_", FLOP, "QN"), ("u_counters._0630_", "XOR2x2_ASAP7_75t_R", "B"),
         ("u_counters.counts[3][31]$_SDFFE_PN0P_", FLOP, "D")], False, False, "counters"),
    "event into a counter": (
        "u_counters.events[3]$_DFF_P_/D", "u_sequencer.state_q[1]$_DFF_P_/QN",
        [("u_sequencer.state_q[1]$_DFF_P_", FLOP, "QN"), ("u_counters.events[3]$_DFF_P_", FLOP, "D")],
        False, False, "counters"),
    "realignment product": (
        "u_lanes.u_realign.group_product_low[34]$_DFF_P_/D", "u_lanes.read_offset[0]$_DFF_P_/QN",
        [("u_lanes.read_offset[0]$_DFF_P_", FLOP, "QN"),
         ("u_lanes.u_realign.group_product_low[34]$_DFF_P_", FLOP, "D")],
        False, False, "realignment product"),
    "lane constants": (
        "u_lanes.u_constants.g_column[18].value_q[15]$_DFF_P_/D", "u_lanes.u_constants.column_base[0]$_DFF_P_/QN",
        [("u_lanes.u_constants.column_base[0]$_DFF_P_", FLOP, "QN"),
         ("u_lanes.u_constants.g_column[18].value_q[15]$_DFF_P_", FLOP, "D")], False, False, "lane constants"),
    "sequencer product": (
        "u_sequencer.product_low[19]$_DFF_P_/D", "u_sequencer.return_position[0]$_DFF_P_/QN",
        [("u_sequencer.return_position[0]$_DFF_P_", FLOP, "QN"), ("u_sequencer.product_low[19]$_DFF_P_", FLOP, "D")],
        False, False, "products: sequencer"),
    "sequencer state": (
        "u_sequencer.state_q[2]$_DFF_P_/D", "u_sequencer.issue_count[1]$_DFF_P_/QN",
        [("u_sequencer.issue_count[1]$_DFF_P_", FLOP, "QN"), ("u_sequencer.state_q[2]$_DFF_P_", FLOP, "D")],
        False, False, "in unit: sequencer"),
    "lane array other": (
        "u_lanes.tag_q[3]$_DFF_P_/D", "u_lanes.tag_q[2]$_DFF_P_/QN",
        [("u_lanes.tag_q[2]$_DFF_P_", FLOP, "QN"), ("u_lanes.tag_q[3]$_DFF_P_", FLOP, "D")],
        False, False, "in unit: lanes"),
    "sequencer to walker": (
        "u_walker.start_q$_DFF_P_/D", "u_sequencer.done_q$_DFF_P_/QN",
        [("u_sequencer.done_q$_DFF_P_", FLOP, "QN"), ("u_walker.start_q$_DFF_P_", FLOP, "D")],
        False, False, "across units: sequencer to walker"),
}


def test_real_rows_read():
    rows, endpoints = closure.read_rows(ROWS)
    assert endpoints == 51505 + 124
    assert len(rows) == len(REAL)
    assert [row["slack"] for row in rows][:3] == [-14.099609, -21.658203, -60.847045]
    assert rows[0]["start"] == "sr_tdata[0]" and rows[0]["start_port"] and not rows[0]["end_port"]
    assert rows[0]["cells"][0] == {"inst": "hold12221", "master": "BUFx2_ASAP7_75t_R", "pin": "hold12221/A"}


@pytest.mark.parametrize("index", range(len(REAL)))
def test_real_row_class(index):
    end, name, _ = REAL[index]
    row = closure.read_rows(ROWS)[0][index]
    assert row["end"].startswith(end)
    assert closure.classify(row) == name


@pytest.mark.parametrize("case", sorted(MADE))
def test_made_row_class(tmp_path, case):
    end, start, cells, end_port, start_port, name = MADE[case]
    row = parse(path_line(end, start, -12.0, cells, end_port, start_port), tmp_path)
    assert closure.classify(row) == name


@pytest.mark.parametrize("index", range(len(REAL)))
def test_real_row_qn_inverter(index):
    _, _, inverter = REAL[index]
    assert closure.qn_inverter(closure.read_rows(ROWS)[0][index]) == inverter


def test_qn_inverter_needs_both(tmp_path):
    flop = ("u_walker.position[1]$_DFFE_PP_", FLOP, "QN")
    from_q = ("u_walker.position[1]$_DFFE_PP_", FLOP, "Q")
    inverter = ("u_walker._1744_", "INVx1_ASAP7_75t_L", "A")
    buffer = ("u_walker._1744_", "BUFx2_ASAP7_75t_L", "A")
    end = ("u_walker.scaled[11]$_DFFE_PP_", FLOP, "D")

    def inverter_of(cells, start="u_walker.position[1]$_DFFE_PP_/QN", start_port=False):
        line = path_line("u_walker.scaled[11]$_DFFE_PP_/D", start, -0.01, cells, start_port=start_port)
        return closure.qn_inverter(parse(line, tmp_path))

    assert inverter_of([flop, inverter, end]) == "u_walker._1744_"
    assert inverter_of([from_q, inverter, end]) is None
    assert inverter_of([flop, buffer, end]) is None
    assert inverter_of([flop]) is None
    assert inverter_of([("input3", "INVx1_ASAP7_75t_R", "A"), end], start="sr_tlast", start_port=True) is None


def broken_copy(tmp_path, change):
    lines = ROWS.read_text().splitlines()
    path = tmp_path / "rows.tsv"
    path.write_text("\n".join(change(lines)) + "\n")
    return path


def set_field(lines, row, field, value):
    words = lines[row].split("\t")
    words[field] = value
    return lines[:row] + ["\t".join(words)] + lines[row + 1:]


BROKEN = {
    "no end marker": (lambda lines: lines[:-1], "the session did not finish (no end marker)"),
    "cut short": (lambda lines: lines[:4], "the session did not finish (no end marker)"),
    "empty": (lambda lines: [], "the session did not finish (no end marker)"),
    "warning line": (lambda lines: lines[:3] + ["[WARNING STA-0450] no clock"] + lines[3:], "4: line does not read"),
    "field missing": (lambda lines: lines[:2] + ["\t".join(lines[2].split("\t")[:6])] + lines[3:],
                      "3: line does not read"),
    "bad slack": (lambda lines: set_field(lines, 2, 5, "-21.66ps"), "3: slack '-21.66ps' does not read"),
    "empty slack": (lambda lines: set_field(lines, 5, 5, ""), "6: slack '' does not read"),
    "bad cell": (lambda lines: set_field(lines, 1, 6, "hold12221:BUFx2_ASAP7_75t_R"), "2: cell 'hold12221:"),
    "no endpoint count": (lambda lines: lines[1:], "no endpoint was timed"),
    "no endpoint timed": (lambda lines: ["endpoints\t0\t0"] + lines[1:], "no endpoint was timed"),
    "nan slack": (lambda lines: set_field(lines, 2, 5, "nan"), "3: slack 'nan' is not a number"),
    "endpoint count text": (lambda lines: ["endpoints\tmany\t124"] + lines[1:], "1: endpoint counts"),
}


@pytest.mark.parametrize("case", sorted(BROKEN))
def test_rows_that_do_not_read_fail(tmp_path, case):
    change, message = BROKEN[case]
    with pytest.raises(closure.ClassError) as error:
        closure.read_rows(broken_copy(tmp_path, change))
    assert message in str(error.value)


def table_rows(text):
    """Class, count and the other columns of each table row."""
    found = {}
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.startswith("   * - ") and line != "   * - Class":
            found[line[len("   * - "):]] = [value[len("     - "):] for value in lines[index + 1:index + 6]]
    return found


def test_table_of_the_real_rows(tmp_path, capsys):
    out = tmp_path / "classes.rst"
    assert closure.main(["--rows", str(ROWS), "--out", str(out)]) == 0
    text = out.read_text()
    assert capsys.readouterr().out.strip() == text.strip()
    table = table_rows(text)
    assert set(table) == {name for _, name, _ in REAL} | {"all"}
    assert int(table["all"][0]) == sum(line.startswith("path\t") for line in ROWS.read_text().splitlines())
    assert int(table["all"][0]) == len(REAL)
    assert sum(int(values[0]) for name, values in table.items() if name != "all") == len(REAL)
    assert table["all"][1] == "-60.8"
    assert table["all"][4] == str(sum(1 for _, _, inverter in REAL if inverter))
    assert table["across units: window to walker"] == ["1", "-60.8", "-60.8", "-61", "1"]
    assert "%d of %d timed endpoints fall short." % (len(REAL), 51505 + 124) in text


def test_table_of_real_and_made_rows(tmp_path):
    lines = ROWS.read_text().splitlines()
    made = [path_line(end, start, -12.0, cells, end_port, start_port)
            for end, start, cells, end_port, start_port, _ in MADE.values()]
    rows = tmp_path / "rows.tsv"
    rows.write_text("\n".join(lines[:-1] + made + lines[-1:]) + "\n")
    out = tmp_path / "classes.rst"
    assert closure.main(["--rows", str(rows), "--out", str(out)]) == 0
    table = table_rows(out.read_text())
    assert int(table["all"][0]) == len(REAL) + len(MADE)
    assert table["counters"][:3] == ["2", "-12.0", "-12.0"]
    assert table["macro access"][4] == "1"
    assert table["all"][1] == "-60.8"


def test_table_with_no_row_short(tmp_path):
    rows = tmp_path / "rows.tsv"
    rows.write_text("endpoints\t10\t2\nend\n")
    out = tmp_path / "classes.rst"
    assert closure.main(["--rows", str(rows), "--out", str(out)]) == 0
    table = table_rows(out.read_text())
    assert list(table) == ["all"]
    assert table["all"][0] == "0"
    assert "0 of 12 timed endpoints fall short." in out.read_text()


@pytest.mark.parametrize("case", ["no end marker", "bad slack", "no endpoint count", "endpoint count text",
                                  "missing file"])
def test_command_fails_on_rows_that_do_not_read(tmp_path, case):
    if case == "missing file":
        rows = tmp_path / "none.tsv"
    elif case == "endpoint count text":
        rows = broken_copy(tmp_path, lambda lines: ["endpoints\t51505\tmany"] + lines[1:])
    else:
        rows = broken_copy(tmp_path, BROKEN[case][0])
    out = tmp_path / "classes.rst"
    result = subprocess.run([sys.executable, str(SCRIPT), "--rows", str(rows), "--out", str(out)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout + result.stderr
    assert not out.exists()
    if case in BROKEN:
        assert "Closure classes: FAIL: " in result.stderr
