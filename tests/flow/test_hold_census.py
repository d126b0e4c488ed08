"""The hold-buffer census sorts buffers by the path they pad and the cause of its hold need, takes the worst path
over the modes, and fails where a session's results do not read or do not meet the run's own worst slack."""

import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))
import hold_census  # noqa: E402

PS = 1e-12


def point(pin, cell, arrival_ps, instance=True):
    return {"instance": pin.rpartition("/")[0] if instance else "", "cell": cell, "pin": pin, "arrival": arrival_ps * PS}


def clock_path(leaf, gate, register, arrival_ps):
    points = [point("clk", "top", 0, instance=False), point("root/Y", "BUFx16f_ASAP7_75t_L", 20)]
    if gate:
        points.append(point(gate + "/GCLK", "ICGx2_ASAP7_75t_R", 100))
    points += [point(leaf + "/Y", "BUFx12f_ASAP7_75t_L", arrival_ps - 2), point(register + "/CLK", "SDFHx1_ASAP7_75t_R", arrival_ps)]
    return points


def check(start, end, data, launch, capture, crpr_ps, slack_ps, hold_time_ps=9.0):
    found = {"type": "check", "path_type": "min", "startpoint": start, "endpoint": end, "source_path": data,
             "target_clock_path": capture, "crpr": crpr_ps * PS, "margin": hold_time_ps * PS, "slack": slack_ps * PS}
    if launch:
        found["source_clock_path"] = launch
    return found


def cases():
    """Five buffers: a scan link padded for skew, a short functional path, an input port, a buffer the final
    wires do not need, and one on no timed path."""
    scan = check("a/QN", "b/SI",
                 [point("a/QN", "SDFHx1_ASAP7_75t_R", 214.5), point("hold1/A", "BUFx2_ASAP7_75t_R", 214.6),
                  point("hold1/Y", "BUFx2_ASAP7_75t_R", 231.3), point("b/SI", "SDFHx1_ASAP7_75t_R", 231.3)],
                 clock_path("leaf_a", "gate_a", "a", 172.6), clock_path("leaf_b", "gate_b", "b", 204.1), -9.1, 19.0)
    short = check("c/QN", "d/D",
                  [point("c/QN", "SDFHx1_ASAP7_75t_R", 240.0), point("x/A", "NAND2x1_ASAP7_75t_R", 240.5),
                   point("x/Y", "NAND2x1_ASAP7_75t_R", 245.0), point("hold2/A", "BUFx2_ASAP7_75t_R", 245.1),
                   point("hold2/Y", "BUFx2_ASAP7_75t_R", 257.1), point("d/D", "SDFHx1_ASAP7_75t_R", 257.2)],
                  clock_path("leaf_c", None, "c", 200.0), clock_path("leaf_c", None, "d", 195.0), -2.0, 10.0)
    port = check("sr_tdata[3]", "e/D",
                 [point("sr_tdata[3]", "top", 182.3, instance=False), point("hold3/A", "BUFx2_ASAP7_75t_R", 183.0),
                  point("hold3/Y", "BUFx2_ASAP7_75t_R", 199.0), point("e/D", "SDFHx1_ASAP7_75t_R", 199.1)],
                 None, clock_path("leaf_e", None, "e", 200.0), 0.0, 6.0)
    spare = check("f/QN", "g/D",
                  [point("f/QN", "SDFHx1_ASAP7_75t_R", 230.0), point("hold4/A", "BUFx2_ASAP7_75t_R", 230.1),
                   point("hold4/Y", "BUFx2_ASAP7_75t_R", 240.1), point("g/D", "SDFHx1_ASAP7_75t_R", 240.2)],
                  clock_path("leaf_f", "gate_f", "f", 190.0), clock_path("leaf_g", "gate_f", "g", 192.0), -3.0, 30.0)
    return {"hold1": [scan], "hold2": [short], "hold3": [port], "hold4": [spare], "hold5": []}


def write_results(path, paths, worst_ns=0.005933, slack_shift=0.0, drop=None):
    lines = ["worst\t%.6f" % worst_ns]
    for name, checks in paths.items():
        if name == drop:
            continue
        shifted = [dict(item, slack=item["slack"] + slack_shift * PS) for item in checks]
        text = json.dumps({"checks": shifted}) if shifted else "No paths found."
        lines.append("buffer\t%s\tBUFx2_ASAP7_75t_R\t%s" % (name, text))
    lines.append("end\t%d" % (len(paths) - (1 if drop else 0)))
    path.write_text("\n".join(lines) + "\n")
    return path


def write_run(tmp_path, func_ns=0.005933, shift_ns=0.005933):
    run = tmp_path / "signoff"
    run.mkdir()
    items = [{"name": "hold/func/FF", "status": "pass", "text": "%.6f ns (at least 0), a/QN to b/SI" % func_ns},
             {"name": "hold/shift/FF", "status": "pass", "text": "%.6f ns (at least 0), a/QN to b/SI" % shift_ns}]
    (run / "report.json").write_text(json.dumps({"verdict": "SIGNOFF PASS", "checks": {"slack": {"items": items}}}))
    return run


def run_census(tmp_path, func, shift, run=None):
    run = run or write_run(tmp_path)
    out = tmp_path / "hold.rst"
    buffers = tmp_path / "buffers.tsv"
    code = hold_census.main(["--signoff-dir", str(run), "--results", "func=%s" % func, "shift=%s" % shift,
                             "--out", str(out), "--buffers", str(buffers)])
    return code, out, buffers


def read_buffers(path):
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    return {fields[0]: dict(zip(header, fields)) for fields in (line.split("\t") for line in lines[1:])}


def test_paths_and_causes(tmp_path):
    func = write_results(tmp_path / "func.tsv", cases())
    shift = write_results(tmp_path / "shift.tsv", cases(), slack_shift=5.0)
    code, out, buffers = run_census(tmp_path, func, shift)
    assert code == 0
    found = read_buffers(buffers)
    assert sorted(found) == ["hold1", "hold2", "hold3", "hold4"]
    # Without its 16.7 ps the scan link keeps 2.3 ps; the capture clock is 22.4 ps late after the pessimism removal.
    assert found["hold1"]["group"] == "scan shift" and found["hold1"]["path"] == "register to scan input"
    assert found["hold1"]["cause"] == "clock skew" and found["hold1"]["clocks"] == "different clock gates"
    assert float(found["hold1"]["without"]) == pytest.approx(2.3, abs=0.01)
    assert float(found["hold1"]["skew"]) == pytest.approx(22.4, abs=0.01)
    assert found["hold2"]["group"] == "functional" and found["hold2"]["cause"] == "short path"
    assert found["hold2"]["logic"] == "1" and found["hold2"]["clocks"] == "same leaf buffer"
    assert found["hold3"]["path"] == "port sr_tdata to data input"
    assert found["hold3"]["cause"] == "input port, zero minimum input delay"
    assert found["hold4"]["cause"] == "not needed on the final wires"
    assert {entry["mode"] for entry in found.values()} == {"func"}
    text = out.read_text()
    assert "   * - all\n     - \n     - 4\n     - 4\n     - 1\n     - 1\n     - 1\n     - 1" in text
    assert "Buffers on no timed path: 1 (hold5)" in text


def test_worst_mode_is_taken(tmp_path):
    func = write_results(tmp_path / "func.tsv", cases())
    shift = write_results(tmp_path / "shift.tsv", cases(), slack_shift=-1.0)
    code, _, buffers = run_census(tmp_path, func, shift)
    assert code == 0
    assert {entry["mode"] for entry in read_buffers(buffers).values()} == {"shift"}


@pytest.mark.parametrize("case", ["worst differs", "buffer missing in a mode", "unparsed line", "bad report",
                                  "results missing", "no end"])
def test_failures(tmp_path, case, capsys):
    func = write_results(tmp_path / "func.tsv", cases())
    shift = write_results(tmp_path / "shift.tsv", cases())
    run = None
    if case == "worst differs":
        run = write_run(tmp_path, shift_ns=0.004)
        symptom = "the session of shift at FF gives a worst hold slack of 0.005933 ns, the run 0.004000 ns"
    elif case == "buffer missing in a mode":
        shift = write_results(tmp_path / "shift.tsv", cases(), drop="hold4")
        symptom = "the modes name different hold buffers"
    elif case == "unparsed line":
        shift.write_text(shift.read_text().replace("end\t5", "end\t5\nslack\t1"))
        symptom = "unparsed line"
    elif case == "bad report":
        shift.write_text(shift.read_text().replace('{"checks"', '{"check', 1))
        symptom = "the path report of hold1 does not read"
    elif case == "results missing":
        shift = tmp_path / "none.tsv"
        symptom = "missing results"
    elif case == "no end":
        shift.write_text(shift.read_text().replace("end\t5\n", ""))
        symptom = "ends early"
    code, out, _ = run_census(tmp_path, func, shift, run)
    assert code == 1
    output = capsys.readouterr().out
    assert "Hold census FAIL" in output and symptom in output, output
    assert not out.exists()
