"""The model at 32 and 40 lanes against the committed case files of both lane counts."""

import contextlib
import filecmp
import os
import random
import shutil
import subprocess
import sys
import tempfile

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import gen_datapath_cases as datapath  # noqa: E402
import gen_l40_cases as l40  # noqa: E402
import poa_model as model  # noqa: E402

LOCKED = sorted(gen_cases.CASES)
DATAPATH = [os.path.join(name, datapath.RUN_NAME) for name in sorted(datapath.CASES)]
L40_FOLDERS = ["l40", "l40_datapath_lanes", "l40_datapath_probes", "l40_datapath_scores"]

# Case files whose expected output changes at 40 lanes, by the run of gen_l40_cases.py --compare
DIFFERENT_AT_40 = {"band_miss", "random", "datapath_scores"}


@contextlib.contextmanager
def lanes(count):
    previous = model.set_lanes(count)
    try:
        yield
    finally:
        model.set_lanes(previous)


def expected_records(path):
    return model.output_records(model.run(model.packets_from_records(model.read_records(path))))


def test_lane_count_sets_the_half_band():
    assert (model.LANES, model.HALF_BAND) == (32, 16)
    with lanes(40):
        assert (model.LANES, model.HALF_BAND) == (40, 20)
        assert len(model.Row(0).h) == 40
    assert (model.LANES, model.HALF_BAND) == (32, 16)
    for count in (0, 24, 36, 48):
        with pytest.raises(ValueError):
            model.set_lanes(count)
    assert model.LANES == 32


def test_band_offsets_of_the_band_miss_window():
    # window 1 of band_miss: nodes at positions 1 and 2, then a 100-base subread (f = 12800)
    f, _ = model.scale_factors(100, 2)
    assert f == 12800
    with lanes(32):
        assert [model.band_offset(position, f, 100) for position in (1, 2)] == [34, 69]
    with lanes(40):
        assert [model.band_offset(position, f, 100) for position in (1, 2)] == [30, 61]


@pytest.mark.parametrize("name", LOCKED + DATAPATH)
def test_32_lane_outputs_equal_the_committed_files(name):
    with lanes(32):
        assert expected_records(os.path.join(CASES, name + ".in.hex")) == \
            model.read_records(os.path.join(CASES, name + ".out.hex"))


def test_40_lane_files_are_up_to_date():
    with tempfile.TemporaryDirectory() as scratch:
        for name in LOCKED:
            shutil.copy(os.path.join(CASES, name + ".in.hex"), scratch)
        for name in DATAPATH:
            os.makedirs(os.path.join(scratch, os.path.dirname(name)))
            shutil.copy(os.path.join(CASES, name + ".in.hex"), os.path.join(scratch, name + ".in.hex"))
        l40.write_all(scratch)
        assert model.LANES == 32
        for folder in L40_FOLDERS:
            fresh = sorted(os.listdir(os.path.join(scratch, folder)))
            assert fresh == sorted(os.listdir(os.path.join(CASES, folder))), folder
            match, mismatch, errors = filecmp.cmpfiles(os.path.join(scratch, folder), os.path.join(CASES, folder),
                                                       fresh, shallow=False)
            assert mismatch == [] and errors == [], (folder, mismatch, errors)


def test_40_lane_cases_keep_the_32_lane_inputs():
    pairs = [(name, os.path.join("l40", name)) for name in LOCKED]
    pairs += [(os.path.join("datapath_scores", datapath.RUN_NAME), os.path.join("l40_datapath_scores", datapath.RUN_NAME))]
    for source, target in pairs:
        assert filecmp.cmp(os.path.join(CASES, source + ".in.hex"), os.path.join(CASES, target + ".in.hex"),
                           shallow=False), target


def test_model_command_takes_the_lane_count():
    for option, expected in (([], "small.out.hex"), (["--lanes", "40"], os.path.join("l40", "band_miss.out.hex"))):
        source = "band_miss.in.hex" if option else "small.in.hex"
        run = subprocess.run([sys.executable, os.path.join(ROOT, "model", "poa_model.py"), os.path.join(CASES, source),
                              "--expect", os.path.join(CASES, expected)] + option, capture_output=True, text=True)
        assert run.returncode == 0, run.stdout + run.stderr


def test_outputs_differ_at_40_lanes_where_expected():
    differ = set()
    pairs = [(name, os.path.join("l40", name)) for name in LOCKED]
    pairs += [(os.path.join("datapath_scores", datapath.RUN_NAME), os.path.join("l40_datapath_scores", datapath.RUN_NAME))]
    for narrow, wide in pairs:
        if model.read_records(os.path.join(CASES, narrow + ".out.hex")) != \
                model.read_records(os.path.join(CASES, wide + ".out.hex")):
            differ.add(narrow.split(os.sep)[0])
    assert differ == DIFFERENT_AT_40

    # the 2-base graph of band_miss window 1 misses the 100-base subread at 32 lanes only
    def window_1(path):
        headers = [data for kind, data in model.read_records(path) if kind == model.KIND_BEAT]
        packets = [data for data in headers if data >> 16 & 0xFF == 0x61]
        return packets[0] & 0xFFFF, packets[0] >> 24 & 0xFF

    assert window_1(os.path.join(CASES, "band_miss.out.hex")) == (2, 1 << model.STATUS_BAND_MISS)
    assert window_1(os.path.join(CASES, "l40", "band_miss.out.hex")) == (100, 0)


def lane_window_runs():
    with lanes(40):
        for builder, seed, arguments in l40.LANE_WINDOWS:
            scores, reads = builder(random.Random(seed), *arguments)[:2]
            packets = [model.Packet(len(read), 0, i == len(reads) - 1, read, params=scores if i == 0 else None)
                       for i, read in enumerate(reads)]
            yield builder, arguments, model.run(packets, keep_detail=True)


def test_40_lane_windows_reach_their_lanes():
    insertion_lanes = []
    shifts = set()
    end_lanes = set()
    skip_shifts = set()
    for builder, arguments, result in lane_window_runs():
        assert all(packet.status == 0 for packet in result.packets), builder.__name__
        for record in result.subreads:
            alignment = record.alignment
            if alignment is None:
                continue
            for v in alignment.order:
                row_shifts = {alignment.rows[v].offset - alignment.rows[u].offset + 39
                              for u in alignment.preds[v] if u != model.START}
                shifts |= row_shifts
                if builder is l40.window_skip:
                    skip_shifts |= row_shifts
            if builder is datapath.window_end_nodes and record.length == 39:
                ends = [v for v in alignment.order if result.subreads[1].node_words[v] >> 59 & 31]
                assert len(ends) >= 2
                end_lanes.update(39 - alignment.rows[v].offset for v in ends)
        if builder in (datapath.window_insertion_sweep, datapath.window_end_gaps):
            alignment = result.subreads[1].alignment
            insertion_lanes.append({column - alignment.rows[v].offset for kind, v, column in alignment.steps
                                    if kind == model.MOVE_INS and v != model.START})
    for boundary in (8, 16, 24, 32):
        assert any({boundary - 1, boundary} <= run for run in insertion_lanes), boundary
    assert any(39 in run for run in insertion_lanes)
    assert end_lanes == {39}
    assert set(range(80)) <= shifts
    assert 79 in skip_shifts


# The probe case

def detail_run(scores, reads):
    packets = [model.Packet(len(read), 0, i == len(reads) - 1, read, params=scores if i == 0 else None)
               for i, read in enumerate(reads)]
    return model.run(packets, keep_detail=True)


def probe_window_runs(builder):
    with lanes(40):
        for entry, seed, arguments in l40.PROBE_WINDOWS:
            if entry is builder:
                scores, reads = builder(random.Random(seed), *arguments)
                yield arguments, scores, detail_run(scores, reads)


def test_probe_case_starts_with_the_datapath_lanes_inputs_and_fits_the_bench():
    lane_records = model.read_records(os.path.join(CASES, "datapath_lanes", datapath.RUN_NAME + ".in.hex"))
    records = model.read_records(os.path.join(CASES, l40.PROBE_CASE[0], datapath.RUN_NAME + ".in.hex"))
    assert records == l40.probe_records()
    assert records[:len(lane_records) - 1] == lane_records[:-1]
    with lanes(40):
        result = model.run(model.packets_from_records(records))
    assert len(result.packets) == len(datapath.LANE_WINDOWS) + len(l40.PROBE_WINDOWS) + 1
    # the bench's budget is 120,000 cycles, and a row costs about 20
    assert len(records) + 1 < gen_cases.MAX_RECORDS and result.total_rows < 4000


def test_start_weight_window_keeps_its_start_row_at_queue_entry_twelve_at_40_lanes():
    entry = next(e for e in datapath.LANE_WINDOWS if e[0] is datapath.window_start_weight)
    scores, reads = entry[0](random.Random(entry[1]), *entry[2])
    with lanes(40):
        alignment = detail_run(scores, reads).subreads[2].alignment
    slots = []
    count = 0
    for v in alignment.order:
        slots += [count + i for i, u in enumerate(alignment.preds[v]) if u == model.START]
        count += len(alignment.preds[v])
    assert 12 in slots


def test_overhang_windows_leave_the_start_row_in_output_lane_33():
    runs = list(probe_window_runs(l40.window_overhang))
    assert runs
    for arguments, scores, result in runs:
        alignment = result.subreads[1].alignment
        kind, v, column = [step for step in alignment.steps if step[1] != model.START][-1]
        # the start cell's column: one before a diagonal, the same for a deletion
        start_column = column - 1 if kind == model.MOVE_DIAG else column
        assert start_column - alignment.rows[v].offset + 1 == 33, arguments


def test_short_first_windows_carry_into_bit_5_of_lane_0():
    runs = list(probe_window_runs(l40.window_short_first))
    assert runs
    for arguments, scores, result in runs:
        # lane 0's start score is the complement of a carry-save sum of open - 2 extend - 1 and
        # offset times extend (offset below 16)
        offsets = [alignment.rows[v].offset for alignment in
                   (record.alignment for record in result.subreads[1:] if record.alignment is not None)
                   for v in alignment.order if model.START in alignment.preds[v]]
        carries = [offset for offset in offsets if 8 <= offset < 16
                   and (scores.open - 2 * scores.extend - 1) >> 5 & 1 and offset * scores.extend >> 5 & 1]
        assert carries, arguments


def test_insertions_after_base_1_cross_lane_8_from_a_key_with_bit_7():
    runs = list(probe_window_runs(datapath.window_insertion_sweep))
    assert runs
    for (column, count, _), scores, result in runs:
        alignment = result.subreads[1].alignment
        steps = [(v, step_column - alignment.rows[v].offset) for kind, v, step_column in alignment.steps
                 if kind == model.MOVE_INS and v != model.START]
        assert column == 1 and len({v for v, _ in steps}) == 1
        assert sorted(lane for _, lane in steps) == list(range(2, count + 2)) and count + 1 >= 8
        # lane 1's key, H plus extend, is the maximum of group 0
        row = alignment.rows[steps[0][0]]
        assert (row.h[1] + scores.extend) >> 7 & 1


def test_long_headers_take_the_beat_count_of_their_low_bits_and_are_dropped():
    records = l40.long_header_records(random.Random(l40.LONG_SEED), 0)
    packets = model.packets_from_records(records)
    long = [packet for packet in packets if packet.length > 256]
    assert [packet.length for packet in long] == list(l40.LONG_LENGTHS)
    assert min(l40.LONG_LENGTHS) == 257 and max(l40.LONG_LENGTHS) == 320
    # the beat count that a length of at most 256 with the same low eight bits asks for
    assert all(len(packet.beats) == ((packet.length & 0xFF) + 31) // 32 for packet in long)
    with lanes(40):
        consensus = model.run(packets).packets[0]
    assert consensus.status == 1 << model.STATUS_LENGTH_DROP and consensus.kept == 2
