"""The datapath case files: up to date with their generator, and each window reaching its aim."""

import os
import random
import sys
import tempfile

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import gen_datapath_cases as gen  # noqa: E402
import poa_model as model  # noqa: E402

MIN = model.SCORE_MIN


def test_datapath_case_files_are_up_to_date():
    with tempfile.TemporaryDirectory() as scratch:
        gen.main(["--directory", scratch])
        for name in gen.CASES:
            for suffix in (".in.hex", ".out.hex"):
                relative = os.path.join(name, gen.RUN_NAME + suffix)
                with open(os.path.join(scratch, relative)) as fresh:
                    with open(os.path.join(ROOT, "tests", "cases", relative)) as stored:
                        assert fresh.read() == stored.read(), relative


def test_datapath_cases_fit_the_bench():
    for name, (entries, first_tag) in gen.CASES.items():
        records = gen.case_records(gen.build_windows(entries), first_tag)
        result = model.run(model.packets_from_records(records))
        assert len(records) + 1 < gen_cases.MAX_RECORDS
        assert len(result.packets) == len(entries)
        # the bench's budget for the run is 120,000 cycles, and a row costs about 20
        assert result.total_rows < 4000, name


def window(builder, *arguments, seed=0):
    for entry in gen.LANE_WINDOWS + gen.SCORE_WINDOWS:
        if entry[0] is builder and entry[2] == arguments and (seed is None or entry[1] == seed):
            return builder(random.Random(entry[1]), *arguments)
    raise KeyError(builder.__name__)


def run_window(scores, reads):
    packets = [model.Packet(len(read), 0, i == len(reads) - 1, read, params=scores if i == 0 else None)
               for i, read in enumerate(reads)]
    return model.run(packets, keep_detail=True)


def path_lanes(alignment, kind):
    return [column - alignment.rows[v].offset for step, v, column in alignment.steps
            if step == kind and v != model.START]


def test_insertion_sweep_starts_its_run_in_the_named_lane():
    for column, count in ((4, 1), (5, 1), (4, 3), (10, 1)):
        scores, reads = window(gen.window_insertion_sweep, column, count,
                               gen.LARGE if column == 10 else gen.SMALL, seed=0)
        alignment = run_window(scores, reads).subreads[1].alignment
        lanes = sorted(path_lanes(alignment, model.MOVE_INS))
        assert lanes == list(range(column + 1, column + count + 1))


def test_end_gaps_lie_in_the_last_lanes_with_negative_scores():
    for back, kind, scores in ((4, "insertion1", (0, 7, 12, 1)), (6, "deletion2", (0, 5, 9, 2))):
        params, reads = window(gen.window_end_gaps, back, kind, scores, seed=0)
        alignment = run_window(params, reads).subreads[1].alignment
        move = model.MOVE_INS if kind.startswith("insertion") else model.MOVE_DEL
        lanes = path_lanes(alignment, move)
        assert lanes and min(lanes) >= 24
        assert alignment.end_h < 0


def test_end_node_windows_choose_between_two_end_nodes():
    for length, seed in ((7, 2), (10, 2987)):
        scores, reads = window(gen.window_end_nodes, length, seed=seed)
        result = run_window(scores, reads)
        record = result.subreads[2]
        ends = [v for v, word in enumerate(result.subreads[1].node_words) if word >> 59 & 31]
        assert record.length == length and len(ends) >= 2
        assert record.alignment.rows[record.alignment.end_node].offset == 0


def test_start_weight_window_puts_a_start_row_at_queue_entry_twelve():
    scores, reads = window(gen.window_start_weight, 11, seed=75)
    alignment = run_window(scores, reads).subreads[2].alignment
    entry = 0
    slots = []
    for v in alignment.order:
        preds = alignment.preds[v]
        slots += [entry + i for i, u in enumerate(preds) if u == model.START]
        entry += len(preds)
    assert 12 in slots


def test_far_start_window_has_a_start_row_below_the_minimum():
    scores, reads = gen.window_far_start(random.Random(23))
    offsets = [record.alignment.rows[v].offset for record in run_window(scores, reads).subreads
               if record.alignment is not None
               for v in record.alignment.order if model.START in record.alignment.preds[v]]
    # lane 22 holds the start score of column offset + 21
    assert any(-scores.open - (offset + 20) * scores.extend < MIN for offset in offsets)


def test_short_read_window_misses_its_band():
    scores, reads = gen.window_short_read(random.Random(23))
    result = run_window(scores, reads)
    assert scores.open == scores.extend
    assert result.subreads[1].outcome == "band_miss"
    assert result.packets[0].status >> model.STATUS_BAND_MISS & 1


def test_deep_insertion_window_passes_the_gap_value():
    scores, reads = gen.window_deep_insertion(random.Random(0))
    alignment = run_window(scores, reads).subreads[1].alignment
    gaps = []
    for kind, v, column in alignment.steps:
        if kind == model.MOVE_INS and v != model.START:
            gaps.append(alignment.rows[v].h[column - alignment.rows[v].offset])
    # the value is met inside the run, where the walker extends the gap from it
    assert -32752 in gaps[:-1]


def test_dropped_first_window_keeps_the_scoring_of_its_first_header():
    scores, reads, later = gen.window_dropped_first(random.Random(0))
    records = gen.case_records([(scores, reads, later)], 0)
    kept = model.run(model.packets_from_records(records))
    moved = model.run(model.packets_from_records(gen.case_records([(later, reads)], 0)))
    assert kept.packets[0].status == 1 << model.STATUS_LENGTH_DROP
    assert kept.total_rows != moved.total_rows


@pytest.mark.parametrize("count, behind_first", [(253, False), (255, True)])
def test_edge_weight_windows_count_without_saturating(count, behind_first):
    _, reads = gen.window_edge_weights(None, count, behind_first)
    result = run_window(None, reads)
    assert result.packets[0].status == 0
    assert result.subreads[-1].outcome == "fused"
