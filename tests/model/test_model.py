"""Unit tests of the reference model and the case generator."""

import os
import sys
import tempfile

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import poa_model as model  # noqa: E402

MIN = model.SCORE_MIN
MAX = model.SCORE_MAX
A, C, G, T = 0, 1, 2, 3


def packet(bases, last=False, tag=0, params=None):
    return model.Packet(len(bases), tag, last, bases, params=params)


def window(reads, tag=0, params=None):
    return [packet(read, i == len(reads) - 1, tag, params if i == 0 else None)
            for i, read in enumerate(reads)]


def random_bases(rng, count):
    return [rng.randrange(4) for _ in range(count)]


def predecessor_count(graph, v):
    return graph.nodes[v].predecessor_count()


# Arithmetic

def test_add_saturates_and_min_absorbs():
    assert model.add(0, -3) == -3
    assert model.add(MAX - 1, 5) == MAX
    assert model.add(MIN + 1, -5) == MIN
    assert model.add(-32767, -1) == MIN
    assert model.add(MIN, 255) == MIN
    assert model.add(MIN, 0) == MIN
    assert model.add(MAX, 255) == MAX


def test_start_row_is_clamped_once():
    params = model.Params(2, 4, 4, 2)
    assert model.start_row_h(0, params) == 0
    assert model.start_row_h(1, params) == -4
    assert model.start_row_h(3, params) == -8
    params = model.Params(255, 255, 255, 255)
    assert model.start_row_h(128, params) == -255 - 127 * 255
    assert model.start_row_h(129, params) == MIN
    assert model.start_row_h(256, params) == MIN


def test_scoring_register_raises_open_to_extend():
    value = model.scoring_write(model.SCORING_RESET, 3 | 5 << 8 | 1 << 16 | 4 << 24)
    params = model.Params.from_register(value)
    assert (params.match, params.mismatch, params.open, params.extend) == (3, 5, 4, 4)
    # strobe of the extend byte alone
    value = model.scoring_write(model.SCORING_RESET, 9 << 24, strobe=0x8)
    assert value == 0x09090402
    assert model.Params.from_register(model.SCORING_RESET).register() == model.SCORING_RESET


def test_packet_bits_above_length_and_header_bits_are_ignored():
    bases = [A, C, G, T, T]
    beat = model.pack_bases(bases)[0] | 0xFFFF << 20
    records = [(model.KIND_BEAT, model.subread_header(5, 7, True) | 0x5A5A << 40),
               (model.KIND_BEAT_LAST, beat), (model.KIND_END, 0)]
    packets = model.packets_from_records(records)
    assert packets[0].length == 5 and packets[0].tag == 7 and packets[0].last
    assert packets[0].read() == bases


# Band offsets

def test_scale_factors():
    assert model.scale_factors(200, 100) == (512, 128)
    assert model.scale_factors(100, 300) == (85, 768)
    assert model.scale_factors(256, 1) == (65536, 1)
    assert model.scale_factors(1, 256) == (1, 65536)
    for length in (1, 255, 256):
        for reference in (1, 2, 255, 256):
            f, g = model.scale_factors(length, reference)
            assert f < 1 << 17 and g < 1 << 17


def test_band_offset():
    f, _ = model.scale_factors(100, 100)
    assert model.band_offset(1, f, 100) == 0
    assert model.band_offset(50, f, 100) == 34
    assert model.band_offset(100, f, 100) == 69
    assert model.band_offset(256, f, 100) == 69
    f, _ = model.scale_factors(20, 100)
    assert model.band_offset(100, f, 20) == 0


def test_end_node_band_holds_last_column():
    # DR-4: a node at position Lref reaches column L for every length
    for reference in (1, 4, 30, 100, 160, 256):
        for length in range(1, 257):
            f, _ = model.scale_factors(length, reference)
            offset = model.band_offset(reference, f, length)
            assert offset <= length <= offset + model.LANES - 1


# Hand-worked alignment: chain ACG, read AG

def hand_worked():
    graph = model.Graph()
    model.build_chain(graph, [A, C, G])
    alignment = model.align(graph, [A, G], model.Params(2, 4, 4, 2))
    return graph, alignment


def test_hand_worked_rows():
    _, alignment = hand_worked()
    assert (alignment.f, alignment.g) == (170, 384)
    expected = {
        0: ([-4, 2, -2], [-4, -8, -10], [0x01, 0x00, 0x02]),
        1: ([-6, -2, -2], [-6, -2, -6], [0x01, 0x01, 0x00]),
        2: ([-8, -4, 0], [-8, -4, -6], [0x01, 0x01, 0x00]),
    }
    for v, (h, e, trace) in expected.items():
        row = alignment.rows[v]
        assert row.offset == 0
        assert row.h[:3] == h
        assert row.e[:3] == e
        assert row.trace[:3] == trace
        # columns above L
        assert row.h[3:] == [MIN] * 29
        assert row.e[3:] == [MIN] * 29
        assert row.trace[3:] == [0] * 29
    assert alignment.preds == {0: [model.START], 1: [0], 2: [1]}


def test_hand_worked_path_and_fusion():
    graph, alignment = hand_worked()
    assert (alignment.end_node, alignment.end_h) == (2, 0)
    assert alignment.steps == [(model.MOVE_DIAG, 2, 2), (model.MOVE_DEL, 1, 1), (model.MOVE_DIAG, 0, 1)]
    result = model.fuse(graph, [A, G], alignment.steps, alignment.g)
    assert result.flags == 0 and not result.stopped
    assert graph.node_words() == [
        A | 1 << 10 | 2 << 54,
        C | 1 << 2 | 2 << 10 | 0 << 18 | 1 << 26 | 0 << 30 | 1 << 38,
        G | 2 << 2 | 1 << 18 | 2 << 26 | 1 << 30 | 1 << 38 | 0 << 46 | 2 << 59,
    ]
    assert graph.edge_table_words() == [0 | 1 << 8]
    assert graph.in_edges(2) == [(1, 1), (0, 1)]


# Tie orders

def crafted_row(pred_rows, base, read, params):
    """Row of a node whose predecessors carry the given (H, E) lanes at offset 0."""
    graph = model.Graph()
    preds = []
    rows = {}
    for h, e in pred_rows:
        u = graph.new_node(A, 1, None)
        row = model.Row(0)
        row.h = list(h) + [MIN] * (model.LANES - len(h))
        row.e = list(e) + [MIN] * (model.LANES - len(e))
        rows[u] = row
        preds.append(u)
    v = graph.new_node(base, 1, None)
    return model.compute_row(graph, v, preds, 0, read, params, rows)


def test_tie_diagonal_before_deletion():
    params = model.Params(0, 4, 4, 4)
    # lane 1: D = H[0] + 0 = 10, E = H[1] - 4 = 10
    row = crafted_row([([10, 14], [MIN, MIN])], A, [A], params)
    assert row.h[1] == 10
    assert row.trace[1] & 3 == model.MOVE_DIAG


def test_tie_deletion_before_insertion():
    params = model.Params(0, 100, 4, 4)
    # lane 0 E = 20 - 4 = 16, lane 1 F = 16 - 4 = 12, lane 1 E = 16 - 4 = 12, D = -80
    row = crafted_row([([20, 16], [MIN, MIN])], A, [C], params)
    assert row.h[0] == 16 and row.trace[0] & 3 == model.MOVE_DEL
    assert row.h[1] == 12 and row.trace[1] & 3 == model.MOVE_DEL
    # one more on H[1] makes E win alone, one less makes F win
    row = crafted_row([([20, 15], [MIN, MIN])], A, [C], params)
    assert row.h[1] == 12 and row.trace[1] & 3 == model.MOVE_INS


def test_tie_lower_predecessor_index():
    params = model.Params(2, 4, 4, 2)
    same = ([5, 5, 5], [1, 1, 1])
    row = crafted_row([same, same], A, [A, A], params)
    assert (row.trace[1] >> 2) & 7 == 0
    assert (row.trace[1] >> 5) & 7 == 0
    higher = ([6, 6, 6], [2, 2, 2])
    row = crafted_row([same, higher], A, [A, A], params)
    assert (row.trace[1] >> 2) & 7 == 1
    assert (row.trace[1] >> 5) & 7 == 1
    row = crafted_row([higher, same], A, [A, A], params)
    assert (row.trace[1] >> 2) & 7 == 0


def test_insertion_closed_form():
    params = model.Params(2, 4, 6, 1)
    # only lane 0 is above MIN before insertions
    row = crafted_row([([MIN] * 32, [50] + [MIN] * 31)], A, [A] * 40, params)
    assert row.h[0] == 49
    for lane in range(1, 32):
        assert row.h[lane] == 49 - 6 - (lane - 1)
        assert row.trace[lane] & 3 == model.MOVE_INS


def test_unbanded_score_matches_plain_alignment():
    # With L < 32 every band covers the matrix, so a chain gives the
    # global affine alignment score.
    import random
    rng = random.Random(11)
    params = model.Params(2, 4, 4, 2)
    for _ in range(30):
        template = random_bases(rng, rng.randrange(1, 25))
        read = random_bases(rng, rng.randrange(1, 25))
        graph = model.Graph()
        model.build_chain(graph, template)
        alignment = model.align(graph, read, params)
        assert alignment.end_h == gotoh(template, read, params)


def gotoh(graph_bases, read, params):
    n, m = len(graph_bases), len(read)
    low = -10 ** 9
    h = [[low] * (m + 1) for _ in range(n + 1)]
    e = [[low] * (m + 1) for _ in range(n + 1)]
    f = [[low] * (m + 1) for _ in range(n + 1)]
    h[0][0] = 0
    for j in range(1, m + 1):
        f[0][j] = -params.open - (j - 1) * params.extend
        h[0][j] = f[0][j]
    for i in range(1, n + 1):
        for j in range(0, m + 1):
            e[i][j] = max(h[i - 1][j] - params.open, e[i - 1][j] - params.extend)
            if j:
                f[i][j] = max(h[i][j - 1] - params.open, f[i][j - 1] - params.extend)
            d = h[i - 1][j - 1] + params.score(graph_bases[i - 1], read[j - 1]) if j else low
            h[i][j] = max(d, e[i][j], f[i][j])
    return h[n][m]


# Limits

def test_node_limit_stops_before_the_step():
    rng = __import__("random").Random(3)
    template = random_bases(rng, 256)
    read = list(template[:200])
    read[150] = (read[150] + 1) % 4
    result = model.run(window([template, read]))
    assert result.packets[0].status == 1 << model.STATUS_NODE_LIMIT
    assert result.subreads[1].outcome == "stopped"
    assert result.counters.misses == 1
    assert result.packets[0].kept == 2


def chain_graph(length):
    graph = model.Graph()
    model.build_chain(graph, [A] * length)
    return graph


def test_indegree_limit_counts_the_start_row():
    graph = chain_graph(10)
    for u in range(1, 7):
        graph.add_edge(u, 9)
    assert graph.nodes[9].indegree == 7
    assert predecessor_count(graph, 9) == 7
    graph.nodes[9].start_weight = 1
    assert predecessor_count(graph, 9) == 8
    # node 9 matches, then a new node x -> 9 would be the ninth predecessor
    steps = [(model.MOVE_DIAG, 9, 2), (model.MOVE_INS, 9, 1)]
    result = model.fuse(graph, [C, A], steps, 256)
    assert result.stopped and result.flags == 1 << model.STATUS_INDEG_LIMIT
    assert result.applied == 1
    assert graph.node_count == 10
    assert graph.nodes[9].start_weight == 2 and graph.nodes[9].end_weight == 2
    # without the start weight the new in-edge is the eighth predecessor
    graph.nodes[9].start_weight = 0
    result = model.fuse(graph, [C, A], steps, 256)
    assert not result.stopped and graph.nodes[9].indegree == 8
    assert graph.nodes[9].start_weight == 0 and graph.nodes[10].start_weight == 1


def test_start_weight_needs_a_free_predecessor():
    graph = chain_graph(10)
    for u in range(1, 8):
        graph.add_edge(u, 9)
    assert predecessor_count(graph, 9) == 8
    result = model.FusionResult()
    model.add_start_weight(graph, 9, result)
    assert graph.nodes[9].start_weight == 0
    assert result.flags == 1 << model.STATUS_INDEG_LIMIT
    graph.nodes[9].start_weight = 30
    result = model.FusionResult()
    model.add_start_weight(graph, 9, result)
    model.add_start_weight(graph, 9, result)
    assert graph.nodes[9].start_weight == 31 and result.flags == 0


def test_edge_words_are_taken_at_even_indegrees():
    graph = chain_graph(12)
    words = []
    for u in range(0, 7):
        graph.add_edge(u, 11)
        words.append(len(graph.edge_words))
    assert words == [1, 1, 2, 2, 3, 3, 4]
    assert graph.nodes[11].indegree == 8
    assert [u for u, _ in graph.in_edges(11)] == [10, 0, 1, 2, 3, 4, 5, 6]
    assert graph.edge_table_words()[0] == 0 | 1 << 8 | 1 << 16 | 1 << 24 | 1 << 32


def test_edge_word_limit():
    graph = chain_graph(10)
    graph.edge_words = [model.EdgeWord() for _ in range(model.MAX_EDGE_WORDS)]
    # node 5 has one in-edge, so a second one needs a word
    steps = [(model.MOVE_DIAG, 5, 2), (model.MOVE_INS, 5, 1)]
    result = model.fuse(graph, [C, A], steps, 256)
    assert result.stopped and result.flags == 1 << model.STATUS_EDGE_LIMIT
    assert graph.node_count == 10 and graph.nodes[5].start_weight == 1
    # node 5 with two in-edges takes its third without a new word
    graph = chain_graph(10)
    graph.add_edge(2, 5)
    graph.edge_words += [model.EdgeWord() for _ in range(model.MAX_EDGE_WORDS - 1)]
    steps = [(model.MOVE_DIAG, 5, 2), (model.MOVE_DIAG, 3, 1)]
    result = model.fuse(graph, [A, A], steps, 256)
    assert not result.stopped and result.flags == 0
    assert graph.nodes[5].indegree == 3


def test_limits_report_every_failed_need():
    graph = model.Graph()
    model.build_chain(graph, [A] * 256)
    for u in range(100, 107):
        graph.add_edge(u, 200)
    graph.nodes[200].start_weight = 1
    steps = [(model.MOVE_DIAG, 200, 2), (model.MOVE_INS, 200, 1)]
    result = model.fuse(graph, [C, A], steps, 256)
    assert result.flags == (1 << model.STATUS_NODE_LIMIT | 1 << model.STATUS_INDEG_LIMIT)


def test_weight_saturation():
    result = model.run(window([[A, C]] * 258))
    status = result.packets[0].status
    assert status == 1 << model.STATUS_WEIGHT_SAT
    assert result.packets[0].kept == 255 and result.packets[0].received == 255
    # the chain gives 1 and 254 alignments bring the edge to 255
    packets = model.run(window([[A, C]] * 255)).packets
    assert packets[0].status == 0
    packets = model.run(window([[A, C]] * 256)).packets
    assert packets[0].status == 1 << model.STATUS_WEIGHT_SAT
    graph = model.Graph()
    model.build_chain(graph, [A, C])
    for _ in range(40):
        alignment = model.align(graph, [A, C], model.Params())
        model.fuse(graph, [A, C], alignment.steps, alignment.g)
    assert graph.nodes[0].start_weight == 31 and graph.nodes[1].end_weight == 31
    assert graph.nodes[1].weight0 == 41


# Design review findings

def test_dr3_dropped_last_subread_closes_the_window():
    rng = __import__("random").Random(5)
    template = random_bases(rng, 40)
    packets = [packet(template, tag=1), packet(template, tag=1),
               model.Packet(0, 1, True),
               packet(template, tag=2), packet(template, True, tag=2)]
    result = model.run(packets)
    assert len(result.packets) == 2
    first, second = result.packets
    assert first.status == 1 << model.STATUS_LENGTH_DROP
    assert (first.kept, first.received, first.tag) == (2, 3, 1)
    assert (second.status, second.kept, second.received, second.tag) == (0, 2, 2, 2)
    assert second.bases == template


def test_dr3_window_of_dropped_subreads_sends_an_empty_packet():
    rng = __import__("random").Random(6)
    packets = [model.Packet(0, 9, False),
               model.Packet(257, 9, False, random_bases(rng, 257)),
               model.Packet(10, 9, False, beats=[0, 0]),
               model.Packet(40, 9, True, beats=[0])]
    result = model.run(packets)
    assert len(result.packets) == 1
    empty = result.packets[0]
    assert (empty.length, empty.tag, empty.kept, empty.received) == (0, 9, 0, 4)
    assert empty.status == 1 << model.STATUS_LENGTH_DROP
    assert empty.beats() == [0 | 9 << 16 | 8 << 24 | 4 << 40]
    assert result.counters.dropped == 4 and result.total_rows == 0


def test_dr4_longer_shorter_and_full_length_subreads_are_fused():
    rng = __import__("random").Random(7)
    template = random_bases(rng, 100)
    longer = list(template)
    for _ in range(20):
        longer.insert(rng.randrange(len(longer) + 1), rng.randrange(4))
    shorter = list(template)
    for _ in range(20):
        del shorter[rng.randrange(len(shorter))]
    result = model.run(window([template, longer, shorter, template]))
    assert [record.outcome for record in result.subreads] == ["built", "fused", "fused", "fused"]
    assert result.packets[0].status == 0
    full = random_bases(rng, 256)
    result = model.run(window([full, full]))
    assert result.subreads[1].outcome == "fused"
    assert result.packets[0].bases == full


def test_dr5_source_nodes_take_the_start_row():
    rng = __import__("random").Random(8)
    template = random_bases(rng, 50)
    result = model.run(window([template, [C, G, T] + template, template]), keep_detail=True)
    first, second = result.subreads[1], result.subreads[2]
    assert first.alignment.preds[0] == [model.START]
    # the leading insertion made a second source node
    graph_nodes = second.alignment.order
    sources = [v for v in graph_nodes if model.START in second.alignment.preds[v]]
    assert len(sources) >= 2
    assert second.rows == len(graph_nodes) == 53
    # a source row at column 0 holds the leading deletion from the start row
    assert first.alignment.rows[0].e[0] == -4 and first.alignment.rows[0].h[0] == -4


def test_dr7_trailing_insertion_and_last_base_mismatch_go_to_the_tail():
    rng = __import__("random").Random(9)
    template = random_bases(rng, 40)
    other = (template[-1] + 1) % 4
    graph = model.Graph()
    model.build_chain(graph, template)
    params = model.Params()
    read = template + [other, other]
    alignment = model.align(graph, read, params)
    assert alignment.steps[:2] == [(model.MOVE_INS, 39, 42), (model.MOVE_INS, 39, 41)]
    model.fuse(graph, read, alignment.steps, alignment.g)
    assert graph.order()[-3:] == [39, 41, 40]
    assert graph.tail == 40 and graph.nodes[40].end_weight == 1
    assert graph.nodes[40].next == 0 and graph.nodes[39].next == 41

    graph = model.Graph()
    model.build_chain(graph, template)
    mismatch = template[:-1] + [other]
    alignment = model.align(graph, mismatch, params)
    assert alignment.steps[0] == (model.MOVE_DIAG, 39, 40)
    model.fuse(graph, mismatch, alignment.steps, alignment.g)
    assert graph.tail == 40 and graph.nodes[40].base == other
    assert graph.nodes[40].end_weight == 1 and graph.nodes[39].end_weight == 1
    assert graph.order()[-2:] == [39, 40]
    assert graph.in_edges(40) == [(38, 1)]


def test_dr11_first_in_edge_sits_in_the_node_word():
    rng = __import__("random").Random(10)
    template = random_bases(rng, 256)
    graph = model.Graph()
    model.build_chain(graph, template)
    assert graph.edge_words == []
    assert all(node.indegree == 1 for node in graph.nodes[1:])
    word = graph.nodes[5].word()
    assert (word >> 30) & 0xFF == 4 and (word >> 38) & 0xFF == 1 and (word >> 26) & 0xF == 1


# Second review

def test_extra_end_bases_stay_out_of_the_consensus():
    rng = __import__("random").Random(12)
    template = random_bases(rng, 80)
    reads = [list(template) for _ in range(8)]
    reads[0] = [C] + reads[0]
    reads[3] = reads[3] + [G]
    result = model.run(window(reads))
    assert result.packets[0].bases == template
    reads = [list(template) for _ in range(8)]
    reads[2] = [T] + reads[2]
    reads[5] = reads[5] + [A]
    result = model.run(window(reads))
    assert result.packets[0].bases == template


def test_short_first_subread_flags_band_miss():
    rng = __import__("random").Random(13)
    template = random_bases(rng, 200)
    result = model.run(window([template[:4], template]), keep_detail=True)
    assert result.packets[0].status == 1 << model.STATUS_BAND_MISS
    assert result.subreads[1].outcome == "band_miss"
    assert result.subreads[1].alignment.end_h == MIN
    assert result.subreads[1].rows == 4
    assert result.packets[0].bases == template[:4]
    assert result.packets[0].kept == 1 and result.packets[0].received == 2
    assert result.counters.misses == 1


def test_parameters_are_captured_at_the_first_header():
    rng = __import__("random").Random(14)
    template = random_bases(rng, 60)
    reads = [template, [C] * 20 + template[20:], template[:30] + [T] * 5 + template[35:]]
    other = 8 | 1 << 8 | 9 << 16 | 1 << 24
    records = []
    for i, read in enumerate(reads):
        for kind, data in beat_records(read, 1, i == 2):
            records.append((kind, data))
        if i == 0:
            records.append((model.KIND_SCORING, other))
    for i, read in enumerate(reads):
        records += beat_records(read, 2, i == 2)
    records.append((model.KIND_END, 0))
    from_stream = model.run(model.packets_from_records(records), keep_detail=True)
    expected_first = model.run(window(reads, 1, model.Params()))
    expected_second = model.run(window(reads, 2, model.Params.from_register(other)))
    assert from_stream.packets[0].beats() == expected_first.packets[0].beats()
    assert from_stream.packets[1].beats() == expected_second.packets[0].beats()
    assert from_stream.subreads[1].alignment.end_h != from_stream.subreads[4].alignment.end_h


def beat_records(read, tag, last):
    words = [model.subread_header(len(read), tag, last)] + model.pack_bases(read)
    return [(model.KIND_BEAT_LAST if i == len(words) - 1 else model.KIND_BEAT, word)
            for i, word in enumerate(words)]


# Heaviest path and packets

def test_heaviest_path_ties_go_to_the_first_in_order():
    graph = model.Graph()
    model.build_chain(graph, [A, C])
    x = graph.new_node(G, 2, 1)
    graph.add_edge(0, x)
    graph.nodes[x].end_weight = 1
    # both paths weigh the same, and node x comes first
    assert graph.order() == [0, 2, 1]
    assert model.heaviest_path(graph) == [A, G]


def test_consensus_packet_layout():
    bases = [T] * 33
    packet_out = model.ConsensusPacket(33, 0xAB, 0x21, 200, 255, bases)
    beats = packet_out.beats()
    assert beats[0] == 33 | 0xAB << 16 | 0x21 << 24 | 200 << 32 | 255 << 40
    assert beats[1] == 2 ** 64 - 1 and beats[2] == 3
    assert len(beats) == 3


# Case files

def test_case_files_are_up_to_date():
    directory = os.path.join(ROOT, "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        for name in gen_cases.CASES:
            gen_cases.write_case(name, scratch)
            for suffix in (".in.hex", ".out.hex"):
                with open(os.path.join(scratch, name + suffix)) as fresh:
                    with open(os.path.join(directory, name + suffix)) as stored:
                        assert fresh.read() == stored.read(), name + suffix


@pytest.fixture(scope="module")
def built_cases():
    return {name: gen_cases.build(name) for name in gen_cases.CASES}


def test_case_files_fit_the_bench(built_cases):
    rows = {}
    for name, (inputs, outputs, result) in built_cases.items():
        assert len(inputs) + 1 < gen_cases.MAX_RECORDS
        assert len(outputs) + 1 < gen_cases.MAX_RECORDS
        assert outputs[-2] == (model.KIND_FIGURES, result.total_rows | len(result.packets) << 32)
        rows[name] = result.total_rows
    assert max(rows, key=rows.get) == "workload"


def test_cases_reach_their_conditions(built_cases):
    def statuses(name):
        return [packet.status for packet in built_cases[name][2].packets]

    def flagged(name, bit):
        return any(status >> bit & 1 for status in statuses(name))

    nodes = built_cases["limits_nodes"][2]
    assert statuses("limits_nodes") == [1 << model.STATUS_NODE_LIMIT, 1 << model.STATUS_EDGE_LIMIT]
    assert nodes.packets[0].received >= 12
    assert all(status == 1 << model.STATUS_INDEG_LIMIT for status in statuses("limits_indegree"))
    assert flagged("lengths", model.STATUS_LENGTH_DROP)
    assert statuses("lengths")[2] == 1 << model.STATUS_LENGTH_DROP
    assert built_cases["lengths"][2].packets[2].length == 0
    assert flagged("saturation", model.STATUS_WEIGHT_SAT)
    assert statuses("band_miss")[0] == 1 << model.STATUS_BAND_MISS
    assert statuses("workload") == [0, 0, 0, 0]


@pytest.fixture(scope="module")
def detailed_cases():
    detail = {}
    for name in ("random", "limits_indegree"):
        packets = model.packets_from_records(gen_cases.build(name)[0])
        detail[name] = (packets, model.run(packets, keep_detail=True))
    return detail


def path_cells(result):
    """Every step of every path, as in the debug dump, with its lane and
    traceback byte. entered tells whether the walker came to the cell in state
    H, which is where it reads the move of an insertion."""
    cells = []
    for record in result.subreads:
        alignment = record.alignment
        if alignment is None:
            continue
        previous = None
        for kind, v, column in alignment.steps:
            if v != model.START:
                row = alignment.rows[v]
                lane = column - row.offset
                entered = kind != model.MOVE_INS or previous != (model.MOVE_INS, v, column + 1)
                cells.append((record, kind, v, column, lane, row.trace[lane], entered))
            previous = (kind, v, column)
    return cells


def test_random_case_reaches_full_scoring_and_band_edges(detailed_cases):
    packets, result = detailed_cases["random"]
    params = [packet.params for packet in packets if packet.params is not None]
    assert all(p.open >= p.extend for p in params)
    assert max(p.match for p in params) >= 192 and max(p.mismatch for p in params) >= 128
    assert max(p.open for p in params) >= 224 and max(p.extend for p in params) >= 128
    cells = path_cells(result)

    # insertions entered in lanes 24 to 31
    lanes = {lane for _, kind, _, _, lane, trace, entered in cells
             if kind == model.MOVE_INS and entered and trace & 3 == model.MOVE_INS}
    assert set(range(24, 32)) <= lanes

    # leading deletions below -64
    deletions = [(record, v) for record, kind, v, column, lane, _, _ in cells
                 if kind == model.MOVE_DEL and column == 0 and lane == 0
                 and record.alignment.rows[v].e[0] < -64]
    assert len(deletions) >= 3
    for record, _ in deletions:
        window = params[record.window]
        assert window.extend >= 64 and window.open - window.extend <= 64

    # start row into a band from column 6
    entries = [(record.window, lane) for record, kind, v, _, lane, trace, _ in cells
               if kind == model.MOVE_DIAG and record.alignment.rows[v].offset >= 6
               and record.alignment.preds[v][(trace >> 2) & 7] == model.START]
    assert entries and all(lane > 0 for _, lane in entries)


def test_indegree_case_deletes_through_a_late_predecessor(detailed_cases):
    _, result = detailed_cases["limits_indegree"]
    late = [(record, v, lane, trace >> 5) for record, kind, v, _, lane, trace, _ in path_cells(result)
            if kind == model.MOVE_DEL and trace >> 5 >= 4]
    assert any(lane == 15 and index >= 5 for _, _, lane, index in late)
    for record, v, lane, index in late:
        preds = record.alignment.preds[v]
        assert len(preds) >= 6
        # the first further in-edge ends a branch of T bases
        assert record.node_words[preds[1]] & 3 == T


def test_saturation_case_reaches_both_limits():
    inputs, _, _ = gen_cases.build("saturation")
    result = model.run(model.packets_from_records(inputs), keep_detail=True)
    values = set()
    for record in result.subreads:
        if record.alignment is not None:
            for row in record.alignment.rows.values():
                values.update(row.h)
    assert MAX in values
    assert result.subreads[6].alignment.end_h == MIN
    assert any(MIN < h < -30000 for h in values)


def path_score(graph, read, steps, params):
    """Score of a path with each run of deletions or insertions as one gap."""
    score = 0
    previous = None
    for kind, v, column in steps:
        if kind == model.MOVE_DIAG:
            score += params.score(graph.nodes[v].base, read[column - 1])
        elif kind != previous:
            score -= params.open
        else:
            score -= params.extend
        previous = kind
    return score


def test_traceback_paths_are_valid_and_reach_the_end_score():
    import random
    rng = random.Random(15)
    checked = 0
    for _ in range(25):
        extend = rng.randrange(0, 5)
        params = model.Params(rng.randrange(0, 6), rng.randrange(0, 8), extend + rng.randrange(0, 6), extend)
        template = random_bases(rng, rng.randrange(1, 120))
        graph = model.Graph()
        model.build_chain(graph, template)
        for _ in range(3):
            read = [base if rng.random() > 0.15 else rng.randrange(4) for base in template]
            read = [base for base in read if rng.random() > 0.05] or [A]
            alignment = model.align(graph, read, params)
            if not alignment.steps:
                continue
            consumed = [column for kind, v, column in alignment.steps if kind != model.MOVE_DEL]
            assert consumed == list(range(len(read), 0, -1))
            nodes = []
            for kind, v, _ in alignment.steps:
                if kind != model.MOVE_INS and (not nodes or nodes[-1] != v):
                    nodes.append(v)
            for v, u in zip(nodes, nodes[1:]):
                assert u in alignment.preds[v]
            if nodes:
                assert model.START in alignment.preds[nodes[-1]]
            assert path_score(graph, read, alignment.steps, params) == alignment.end_h
            model.fuse(graph, read, alignment.steps, alignment.g)
            checked += 1
    assert checked > 50


def test_ends_case_keeps_the_template():
    inputs, _, _ = gen_cases.build("ends")
    packets = model.packets_from_records(inputs)
    result = model.run(packets, keep_detail=True)
    assert result.packets[0].bases == packets[0].read()
    last = result.subreads[-1].alignment
    sources = [v for v in last.order if model.START in last.preds[v]]
    assert len(sources) >= 2
    tails = [record.tail for record in result.subreads if record.window == 1]
    assert len(set(tails)) >= 3
