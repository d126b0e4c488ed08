"""Bit-exact reference model of Brayer-POA as seen at its ports."""

import argparse
import sys

LANES = 32
HALF_BAND = LANES // 2
MAX_NODES = 256
MAX_EDGE_WORDS = 256
MAX_PREDS = 8
MAX_LENGTH = 256
MAX_EDGE_WEIGHT = 255
MAX_END_WEIGHT = 31
MAX_COUNT = 255

SCORE_MIN = -32768
SCORE_MAX = 32767

MOVE_DIAG = 0
MOVE_DEL = 1
MOVE_INS = 2

SCORING_RESET = 0x02040402

STATUS_NODE_LIMIT = 0
STATUS_EDGE_LIMIT = 1
STATUS_INDEG_LIMIT = 2
STATUS_LENGTH_DROP = 3
STATUS_BAND_MISS = 4
STATUS_WEIGHT_SAT = 5

# Record kinds of the case files
KIND_BEAT = 0x0
KIND_BEAT_LAST = 0x1
KIND_SCORING = 0x2
KIND_FIGURES = 0x3
KIND_END = 0xF

# Predecessor index value that stands for the start row
START = -1


class ModelError(Exception):
    pass


# Score arithmetic

def clamp(value, low, high):
    return max(low, min(high, value))


def add(value, delta):
    if value == SCORE_MIN:
        return SCORE_MIN
    return clamp(value + delta, SCORE_MIN, SCORE_MAX)


def to_hex16(value):
    return "%04x" % (value & 0xFFFF)


class Params:
    def __init__(self, match=2, mismatch=4, gap_open=4, extend=2):
        self.match = match
        self.mismatch = mismatch
        self.open = gap_open
        self.extend = extend

    @classmethod
    def from_register(cls, value):
        return cls(value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0xFF, (value >> 24) & 0xFF)

    def register(self):
        return self.match | self.mismatch << 8 | self.open << 16 | self.extend << 24

    def score(self, node_base, read_base):
        return self.match if node_base == read_base else -self.mismatch

    def __repr__(self):
        return "Params(match=%d, mismatch=%d, open=%d, extend=%d)" % (
            self.match, self.mismatch, self.open, self.extend)


def scoring_write(old, value, strobe=0xF):
    """SCORING after a write: byte strobes apply, then open is raised to extend."""
    new = 0
    for byte in range(4):
        source = value if strobe >> byte & 1 else old
        new |= source & (0xFF << 8 * byte)
    gap_open = (new >> 16) & 0xFF
    extend = (new >> 24) & 0xFF
    if gap_open < extend:
        new = (new & ~(0xFF << 16)) | extend << 16
    return new


# Band offsets

def scale_factors(length, reference_length):
    f = (length * 256 // reference_length) & 0x1FFFF
    g = (reference_length * 256 // length) & 0x1FFFF
    return f, g


def band_offset(position, f, length):
    return clamp(((position * f) >> 8) - HALF_BAND, 0, max(0, length + 1 - LANES))


def start_row_h(column, params):
    if column == 0:
        return 0
    return max(SCORE_MIN, -params.open - (column - 1) * params.extend)


# Graph with the node and edge table word formats

class Node:
    __slots__ = ("base", "position", "next", "prev", "indegree", "pred0", "weight0",
                 "edge_pointer", "start_weight", "end_weight")

    def __init__(self, base, position):
        self.base = base
        self.position = position
        self.next = 0
        self.prev = 0
        self.indegree = 0
        self.pred0 = 0
        self.weight0 = 0
        self.edge_pointer = 0
        self.start_weight = 0
        self.end_weight = 0

    def word(self):
        return (self.base
                | (self.position - 1) << 2
                | self.next << 10
                | self.prev << 18
                | self.indegree << 26
                | self.pred0 << 30
                | self.weight0 << 38
                | self.edge_pointer << 46
                | self.start_weight << 54
                | self.end_weight << 59)

    def is_start(self):
        return self.start_weight != 0 or self.indegree == 0

    def predecessor_count(self):
        return self.indegree + (1 if self.is_start() else 0)


class EdgeWord:
    __slots__ = ("pred1", "weight1", "pred2", "weight2", "next_word")

    def __init__(self):
        self.pred1 = 0
        self.weight1 = 0
        self.pred2 = 0
        self.weight2 = 0
        self.next_word = 0

    def word(self):
        return (self.pred1
                | self.weight1 << 8
                | self.pred2 << 16
                | self.weight2 << 24
                | self.next_word << 32)


class Graph:
    """Node table, edge table and the head and tail registers of one window.

    The list links of the head's previous and the tail's next node are 0, and
    so are unused fields of a word.
    """

    def __init__(self):
        self.nodes = []
        self.edge_words = []
        self.head = 0
        self.tail = 0
        self.reference_length = 0

    @property
    def node_count(self):
        return len(self.nodes)

    def order(self):
        result = []
        if not self.nodes:
            return result
        v = self.head
        while True:
            result.append(v)
            if v == self.tail:
                break
            v = self.nodes[v].next
            if len(result) > len(self.nodes):
                raise ModelError("topological list is not terminated")
        return result

    def in_edges(self, v):
        """In-edges of v in predecessor index order as (pred, weight) pairs."""
        node = self.nodes[v]
        edges = []
        if node.indegree == 0:
            return edges
        edges.append((node.pred0, node.weight0))
        word_index = node.edge_pointer
        remaining = node.indegree - 1
        while remaining > 0:
            word = self.edge_words[word_index]
            edges.append((word.pred1, word.weight1))
            remaining -= 1
            if remaining > 0:
                edges.append((word.pred2, word.weight2))
                remaining -= 1
            word_index = word.next_word
        return edges

    def predecessors(self, v):
        """Predecessor list of the row recurrence: in-edges, then the start row."""
        preds = [u for u, _ in self.in_edges(v)]
        if self.nodes[v].is_start():
            preds.append(START)
        return preds

    def find_edge(self, u, v):
        for index, (pred, _) in enumerate(self.in_edges(v)):
            if pred == u:
                return index
        return None

    def _edge_slot(self, v, index):
        """Edge word and slot (1 or 2) that hold in-edge index of v (index >= 1)."""
        node = self.nodes[v]
        word_index = node.edge_pointer
        for _ in range((index - 1) // 2):
            word_index = self.edge_words[word_index].next_word
        return word_index, 1 if (index - 1) % 2 == 0 else 2

    def increment_edge(self, v, index):
        """Add 1 to in-edge index of v; returns False when the weight was saturated."""
        node = self.nodes[v]
        if index == 0:
            if node.weight0 >= MAX_EDGE_WEIGHT:
                return False
            node.weight0 += 1
            return True
        word_index, slot = self._edge_slot(v, index)
        word = self.edge_words[word_index]
        if slot == 1:
            if word.weight1 >= MAX_EDGE_WEIGHT:
                return False
            word.weight1 += 1
        else:
            if word.weight2 >= MAX_EDGE_WEIGHT:
                return False
            word.weight2 += 1
        return True

    @staticmethod
    def needs_edge_word(indegree):
        return indegree in (1, 3, 5, 7)

    def add_edge(self, u, v):
        """Append u -> v with weight 1 as the last in-edge of v."""
        node = self.nodes[v]
        index = node.indegree
        if index == 0:
            node.pred0 = u
            node.weight0 = 1
        elif (index - 1) % 2 == 0:
            new_index = len(self.edge_words)
            word = EdgeWord()
            word.pred1 = u
            word.weight1 = 1
            self.edge_words.append(word)
            if index == 1:
                node.edge_pointer = new_index
            else:
                last_index, _ = self._edge_slot(v, index - 1)
                self.edge_words[last_index].next_word = new_index
        else:
            word_index, _ = self._edge_slot(v, index)
            word = self.edge_words[word_index]
            word.pred2 = u
            word.weight2 = 1
        node.indegree += 1

    def new_node(self, base, position, before):
        """Create a node and put it before node `before`, or at the tail when None."""
        x = len(self.nodes)
        node = Node(base, position)
        self.nodes.append(node)
        if x == 0:
            self.head = x
            self.tail = x
        elif before is None:
            node.prev = self.tail
            self.nodes[self.tail].next = x
            self.tail = x
        else:
            successor = self.nodes[before]
            if before == self.head:
                self.head = x
            else:
                node.prev = successor.prev
                self.nodes[successor.prev].next = x
            node.next = before
            successor.prev = x
        return x

    def node_words(self):
        return [node.word() for node in self.nodes]

    def edge_table_words(self):
        return [word.word() for word in self.edge_words]


# Alignment

class Row:
    __slots__ = ("offset", "h", "e", "trace")

    def __init__(self, offset):
        self.offset = offset
        self.h = [SCORE_MIN] * LANES
        self.e = [SCORE_MIN] * LANES
        self.trace = [0] * LANES


class Alignment:
    def __init__(self):
        self.order = []
        self.rows = {}
        self.preds = {}
        self.f = 0
        self.g = 0
        self.end_node = None
        self.end_h = SCORE_MIN
        self.steps = []


def row_h(rows, u, column, params):
    if u == START:
        return start_row_h(column, params)
    row = rows[u]
    lane = column - row.offset
    if 0 <= lane < LANES:
        return row.h[lane]
    return SCORE_MIN


def row_e(rows, u, column):
    if u == START:
        return SCORE_MIN
    row = rows[u]
    lane = column - row.offset
    if 0 <= lane < LANES:
        return row.e[lane]
    return SCORE_MIN


def compute_row(graph, v, preds, offset, read, params, rows):
    length = len(read)
    base = graph.nodes[v].base
    row = Row(offset)
    d_max = [SCORE_MIN] * LANES
    e_max = [SCORE_MIN] * LANES
    d_pred = [0] * LANES
    e_pred = [0] * LANES

    # Running maxima over the predecessors
    for index, u in enumerate(preds):
        for lane in range(LANES):
            column = offset + lane
            if column == 0:
                d = SCORE_MIN
            else:
                diagonal_h = row_h(rows, u, column - 1, params)
                read_base = read[column - 1] if column - 1 < length else 0
                d = add(diagonal_h, params.score(base, read_base))
            e = max(add(row_h(rows, u, column, params), -params.open),
                    add(row_e(rows, u, column), -params.extend))
            if index == 0 or d > d_max[lane]:
                d_max[lane] = d
                d_pred[lane] = index
            if index == 0 or e > e_max[lane]:
                e_max[lane] = e
                e_pred[lane] = index

    # H before insertions
    h_pre = [d_max[lane] if d_max[lane] >= e_max[lane] else e_max[lane] for lane in range(LANES)]

    # Insertions in closed form
    best = None
    for lane in range(LANES):
        if best is None:
            f = SCORE_MIN
        else:
            f = clamp(best - params.open - (lane - 1) * params.extend, SCORE_MIN, SCORE_MAX)
        if h_pre[lane] > SCORE_MIN:
            candidate = h_pre[lane] + lane * params.extend
            if best is None or candidate > best:
                best = candidate

        column = offset + lane
        if column > length:
            row.h[lane] = SCORE_MIN
            row.e[lane] = SCORE_MIN
            row.trace[lane] = 0
            continue
        h = h_pre[lane] if h_pre[lane] >= f else f
        if f > h_pre[lane]:
            move = MOVE_INS
        elif d_max[lane] >= e_max[lane]:
            move = MOVE_DIAG
        else:
            move = MOVE_DEL
        row.h[lane] = h
        row.e[lane] = e_max[lane]
        row.trace[lane] = move | d_pred[lane] << 2 | e_pred[lane] << 5
    return row


def align(graph, read, params):
    """DP over the whole graph, end cell and traceback path for one subread."""
    length = len(read)
    result = Alignment()
    result.f, result.g = scale_factors(length, graph.reference_length)
    result.order = graph.order()
    for v in result.order:
        preds = graph.predecessors(v)
        if not preds or len(preds) > MAX_PREDS:
            raise ModelError("node %d has %d predecessors" % (v, len(preds)))
        offset = band_offset(graph.nodes[v].position, result.f, length)
        result.preds[v] = preds
        result.rows[v] = compute_row(graph, v, preds, offset, read, params, result.rows)

    # End cell
    for v in result.order:
        if graph.nodes[v].end_weight == 0:
            continue
        row = result.rows[v]
        lane = length - row.offset
        if not 0 <= lane < LANES:
            continue
        if result.end_node is None or row.h[lane] > result.end_h:
            result.end_node = v
            result.end_h = row.h[lane]
    if result.end_node is not None and result.end_h > SCORE_MIN:
        result.steps = traceback(result, length, params)
    return result


def _lane(alignment, v, column):
    row = alignment.rows[v]
    lane = column - row.offset
    if not 0 <= lane < LANES:
        raise ModelError("traceback left the band of node %d at column %d" % (v, column))
    return lane


def traceback(alignment, length, params):
    """Path steps from the end cell back to the start, as (kind, node, column).

    kind is MOVE_DIAG, MOVE_DEL or MOVE_INS; node is START for the insertions
    emitted on the start row.
    """
    rows = alignment.rows
    steps = []
    state = "H"
    v = alignment.end_node
    column = length
    gap = 0
    while True:
        if v == START:
            for c in range(column, 0, -1):
                steps.append((MOVE_INS, START, c))
            return steps
        if state == "H":
            lane = _lane(alignment, v, column)
            trace = rows[v].trace[lane]
            move = trace & 3
            if move == MOVE_DIAG:
                steps.append((MOVE_DIAG, v, column))
                v = alignment.preds[v][(trace >> 2) & 7]
                column -= 1
            elif move == MOVE_DEL:
                state = "E"
                gap = rows[v].h[lane]
            elif move == MOVE_INS:
                state = "F"
                gap = rows[v].h[lane]
            else:
                raise ModelError("move code 3 at node %d column %d" % (v, column))
        elif state == "E":
            lane = _lane(alignment, v, column)
            steps.append((MOVE_DEL, v, column))
            u = alignment.preds[v][(rows[v].trace[lane] >> 5) & 7]
            if u == START or add(row_h(rows, u, column, params), -params.open) == gap:
                state = "H"
            else:
                _lane(alignment, u, column)
                gap = row_e(rows, u, column)
            v = u
        else:
            _lane(alignment, v, column)
            _lane(alignment, v, column - 1)
            steps.append((MOVE_INS, v, column))
            if add(row_h(rows, v, column - 1, params), -params.open) == gap:
                state = "H"
            else:
                gap = add(gap, params.extend)
            column -= 1
        if column < 0:
            raise ModelError("traceback ran below column 0")


# Graph update

def clamp_position(column, g):
    return clamp((column * g) >> 8, 1, MAX_NODES)


def build_chain(graph, read):
    graph.reference_length = len(read)
    previous = None
    for index, base in enumerate(read):
        x = graph.new_node(base, index + 1, None)
        if previous is not None:
            graph.add_edge(previous, x)
        previous = x
    graph.nodes[0].start_weight = 1
    graph.nodes[previous].end_weight = 1


class FusionResult:
    def __init__(self):
        self.flags = 0
        self.stopped = False
        self.applied = 0


def add_start_weight(graph, v, result):
    node = graph.nodes[v]
    if node.start_weight != 0:
        node.start_weight = min(MAX_END_WEIGHT, node.start_weight + 1)
    elif node.predecessor_count() < MAX_PREDS:
        node.start_weight = 1
    else:
        result.flags |= 1 << STATUS_INDEG_LIMIT


def fuse(graph, read, steps, g):
    result = FusionResult()
    succ = None
    first = True
    for kind, v, column in steps:
        if kind == MOVE_DEL:
            continue
        base = read[column - 1]
        match = kind == MOVE_DIAG and graph.nodes[v].base == base

        # Needs of this step
        need_node = not match
        need_edge = succ is not None and (not match or graph.find_edge(v, succ) is None)
        failed = 0
        if need_node and graph.node_count >= MAX_NODES:
            failed |= 1 << STATUS_NODE_LIMIT
        if need_edge:
            successor = graph.nodes[succ]
            after = successor.indegree + 1 + (1 if successor.start_weight != 0 else 0)
            if after > MAX_PREDS:
                failed |= 1 << STATUS_INDEG_LIMIT
            if graph.needs_edge_word(successor.indegree) and len(graph.edge_words) >= MAX_EDGE_WORDS:
                failed |= 1 << STATUS_EDGE_LIMIT
        if failed:
            result.flags |= failed
            result.stopped = True
            break

        # Apply
        position = clamp_position(column, g)
        if match:
            x = v
            graph.nodes[x].position = position
        else:
            x = graph.new_node(base, position, succ)
        if succ is not None:
            index = graph.find_edge(x, succ)
            if index is None:
                graph.add_edge(x, succ)
            elif not graph.increment_edge(succ, index):
                result.flags |= 1 << STATUS_WEIGHT_SAT
        if first:
            node = graph.nodes[x]
            node.end_weight = min(MAX_END_WEIGHT, node.end_weight + 1)
            first = False
        succ = x
        result.applied += 1
    if succ is not None:
        add_start_weight(graph, succ, result)
    return result


# Heaviest path

def heaviest_path(graph):
    if graph.node_count == 0:
        return []
    order = graph.order()
    score = {}
    back = {}
    for v in order:
        best = None
        pointer = None
        for u, weight in graph.in_edges(v):
            candidate = score[u] + weight
            if best is None or candidate > best:
                best = candidate
                pointer = u
        start_weight = graph.nodes[v].start_weight
        if start_weight != 0 and (best is None or start_weight > best):
            best = start_weight
            pointer = None
        score[v] = 0 if best is None else best
        back[v] = pointer
    end = None
    end_score = None
    for v in order:
        end_weight = graph.nodes[v].end_weight
        if end_weight == 0:
            continue
        total = score[v] + end_weight
        if end is None or total > end_score:
            end = v
            end_score = total
    bases = []
    v = end
    while v is not None:
        bases.append(graph.nodes[v].base)
        v = back[v]
    bases.reverse()
    return bases


# Packets

def pack_bases(bases):
    beats = []
    for start in range(0, len(bases), 32):
        word = 0
        for i, base in enumerate(bases[start:start + 32]):
            word |= (base & 3) << (2 * i)
        beats.append(word)
    return beats


def unpack_bases(beats, length):
    bases = []
    for i in range(length):
        bases.append((beats[i // 32] >> (2 * (i % 32))) & 3)
    return bases


def subread_header(length, tag, last):
    return (length & 0xFFFF) | (tag & 0xFF) << 16 | (1 if last else 0) << 24


class Packet:
    """One subread packet: header fields, base beats and, for a window's first
    header, the scoring parameters captured with it."""

    def __init__(self, length, tag, last, bases=None, beats=None, params=None):
        self.length = length
        self.tag = tag
        self.last = last
        self.bases = list(bases) if bases is not None else []
        if beats is None:
            beats = pack_bases(self.bases)
        self.beats = beats
        self.params = params

    def kept(self):
        return 1 <= self.length <= MAX_LENGTH and len(self.beats) == (self.length + 31) // 32

    def read(self):
        return unpack_bases(self.beats, self.length)


class ConsensusPacket:
    def __init__(self, length, tag, status, kept, received, bases):
        self.length = length
        self.tag = tag
        self.status = status
        self.kept = kept
        self.received = received
        self.bases = bases

    def header(self):
        return (self.length
                | self.tag << 16
                | self.status << 24
                | self.kept << 32
                | self.received << 40)

    def beats(self):
        return [self.header()] + pack_bases(self.bases)


class SubreadRecord:
    """What happened to one subread, for figures and the debug dump."""

    def __init__(self, window, index, length, outcome, rows=0, alignment=None, fusion=None):
        self.window = window
        self.index = index
        self.length = length
        self.outcome = outcome
        self.rows = rows
        self.alignment = alignment
        self.fusion = fusion
        self.node_words = []
        self.edge_words = []
        self.head = 0
        self.tail = 0


class Counters:
    def __init__(self):
        self.windows = 0
        self.subreads = 0
        self.dropped = 0
        self.rows = 0
        self.misses = 0


class Result:
    def __init__(self):
        self.packets = []
        self.window_rows = []
        self.subreads = []
        self.counters = Counters()

    @property
    def total_rows(self):
        return sum(self.window_rows)


class Engine:
    """Window state of the block, fed one subread packet at a time."""

    def __init__(self, keep_detail=False):
        self.keep_detail = keep_detail
        self.result = Result()
        self._open_window()

    def _open_window(self):
        self.graph = Graph()
        self.first_header = True
        self.params = Params()
        self.tag = 0
        self.status = 0
        self.kept = 0
        self.received = 0
        self.rows = 0
        self.subread_index = 0

    def subread(self, packet):
        counters = self.result.counters
        if self.first_header:
            self.params = packet.params if packet.params is not None else Params()
            self.tag = packet.tag & 0xFF
            self.first_header = False
        self.received = min(MAX_COUNT, self.received + 1)
        window = len(self.result.packets)
        record = SubreadRecord(window, self.subread_index, packet.length, "dropped")
        self.subread_index += 1

        if not packet.kept():
            self.status |= 1 << STATUS_LENGTH_DROP
            counters.dropped += 1
        elif self.graph.node_count == 0:
            build_chain(self.graph, packet.read())
            record.outcome = "built"
            self.kept = min(MAX_COUNT, self.kept + 1)
            counters.subreads += 1
        else:
            read = packet.read()
            record.rows = self.graph.node_count
            self.rows += record.rows
            counters.rows += record.rows
            alignment = align(self.graph, read, self.params)
            if self.keep_detail:
                record.alignment = alignment
            if not alignment.steps:
                self.status |= 1 << STATUS_BAND_MISS
                counters.misses += 1
                record.outcome = "band_miss"
            else:
                fusion = fuse(self.graph, read, alignment.steps, alignment.g)
                record.fusion = fusion
                self.status |= fusion.flags
                self.kept = min(MAX_COUNT, self.kept + 1)
                counters.subreads += 1
                if fusion.stopped:
                    counters.misses += 1
                    record.outcome = "stopped"
                else:
                    record.outcome = "fused"
        if self.keep_detail:
            record.node_words = self.graph.node_words()
            record.edge_words = self.graph.edge_table_words()
            record.head = self.graph.head
            record.tail = self.graph.tail
        self.result.subreads.append(record)

        if packet.last:
            self._close_window()

    def _close_window(self):
        bases = heaviest_path(self.graph)
        packet = ConsensusPacket(len(bases), self.tag, self.status, self.kept, self.received, bases)
        self.result.packets.append(packet)
        self.result.window_rows.append(self.rows)
        self.result.counters.windows += 1
        self._open_window()


def run(packets, keep_detail=False):
    """Consensus packets and figures for a list of subread packets."""
    engine = Engine(keep_detail)
    for packet in packets:
        engine.subread(packet)
    return engine.result


# Case files

def packets_from_records(records):
    """Subread packets from case file records, with SCORING captured at each
    window's first header."""
    packets = []
    scoring = SCORING_RESET
    beats = []
    window_open = False
    for kind, data in records:
        if kind == KIND_END:
            break
        if kind == KIND_SCORING:
            scoring = scoring_write(scoring, data & 0xFFFFFFFF)
            continue
        if kind not in (KIND_BEAT, KIND_BEAT_LAST):
            raise ModelError("unexpected record kind %x" % kind)
        beats.append(data)
        if len(beats) == 1 and not window_open:
            params = Params.from_register(scoring)
        if kind == KIND_BEAT_LAST:
            header = beats[0]
            packet = Packet(header & 0xFFFF, (header >> 16) & 0xFF, bool(header >> 24 & 1),
                            beats=beats[1:])
            if not window_open:
                packet.params = params
            window_open = not packet.last
            packets.append(packet)
            beats = []
    return packets


def read_records(path):
    records = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].strip()
            if not line:
                continue
            value = int(line, 16)
            records.append((value >> 64, value & (2**64 - 1)))
    return records


def format_record(kind, data):
    return "%x%016x" % (kind, data)


def output_records(result):
    records = []
    for packet in result.packets:
        beats = packet.beats()
        for i, beat in enumerate(beats):
            records.append((KIND_BEAT_LAST if i == len(beats) - 1 else KIND_BEAT, beat))
    records.append((KIND_FIGURES, result.total_rows | len(result.packets) << 32))
    records.append((KIND_END, 0))
    return records


# Debug dump

def dump_alignment(record, stream):
    """Rows in topological order, with H and E as 16-bit hex and the traceback
    bytes of lanes 0 to LANES-1, then the end cell and the path steps in walker order."""
    alignment = record.alignment
    stream.write("subread window %d index %d length %d rows %d f %d g %d outcome %s\n" % (
        record.window, record.index, record.length, record.rows, alignment.f, alignment.g,
        record.outcome))
    for v in alignment.order:
        row = alignment.rows[v]
        preds = " ".join("S" if u == START else str(u) for u in alignment.preds[v])
        stream.write("node %d offset %d preds %s\n" % (v, row.offset, preds))
        stream.write("  H " + " ".join(to_hex16(h) for h in row.h) + "\n")
        stream.write("  E " + " ".join(to_hex16(e) for e in row.e) + "\n")
        stream.write("  T " + " ".join("%02x" % t for t in row.trace) + "\n")
    if alignment.end_node is None:
        stream.write("end none\n")
    else:
        stream.write("end node %d h %s\n" % (alignment.end_node, to_hex16(alignment.end_h)))
    names = {MOVE_DIAG: "diagonal", MOVE_DEL: "deletion", MOVE_INS: "insertion"}
    for kind, v, column in alignment.steps:
        stream.write("step %s node %s column %d\n" % (names[kind], "S" if v == START else v, column))


def dump_graph(record, stream):
    stream.write("graph after window %d index %d (%s) nodes %d edge words %d head %d tail %d\n" % (
        record.window, record.index, record.outcome, len(record.node_words), len(record.edge_words),
        record.head, record.tail))
    for i, word in enumerate(record.node_words):
        stream.write("  node %d %016x\n" % (i, word))
    for i, word in enumerate(record.edge_words):
        stream.write("  edge %d %016x\n" % (i, word))


def write_dump(result, stream, graph=False):
    for record in result.subreads:
        if record.alignment is not None:
            dump_alignment(record, stream)
        if graph and record.outcome != "dropped":
            dump_graph(record, stream)


# Lane count
# 32 for brayer_poa and 40 for brayer_poa_l40. Every function reads LANES and HALF_BAND
# when it is called, so set_lanes changes the whole model.

LANE_COUNTS = (32, 40)


def set_lanes(count):
    """Sets LANES and HALF_BAND and returns the previous lane count."""
    global LANES, HALF_BAND
    if count not in LANE_COUNTS:
        raise ValueError("lane count %r is not one of %s" % (count, LANE_COUNTS))
    previous = LANES
    LANES = count
    HALF_BAND = count // 2
    return previous


def main(argv=None):
    parser = argparse.ArgumentParser(description="Brayer-POA reference model on a case file")
    parser.add_argument("input", help="NAME.in.hex")
    parser.add_argument("--expect", help="NAME.out.hex to compare with")
    parser.add_argument("--dump", help="write the per-subread DP dump to this file")
    parser.add_argument("--graph", action="store_true", help="add node and edge words to the dump")
    parser.add_argument("--lanes", type=int, choices=LANE_COUNTS, default=32, help="lane count of the DP array")
    args = parser.parse_args(argv)
    set_lanes(args.lanes)

    packets = packets_from_records(read_records(args.input))
    result = run(packets, keep_detail=args.dump is not None)
    for i, packet in enumerate(result.packets):
        print("window %d tag %d length %d status 0x%02x kept %d received %d rows %d" % (
            i, packet.tag, packet.length, packet.status, packet.kept, packet.received,
            result.window_rows[i]))
    counters = result.counters
    print("total rows %d windows %d subreads %d dropped %d misses %d" % (
        counters.rows, counters.windows, counters.subreads, counters.dropped, counters.misses))
    if args.dump:
        with open(args.dump, "w") as stream:
            write_dump(result, stream, args.graph)
    if args.expect:
        expected = [r for r in read_records(args.expect)]
        if expected != output_records(result):
            print("MISMATCH against %s" % args.expect)
            return 1
        print("match against %s" % args.expect)
    return 0


if __name__ == "__main__":
    sys.exit(main())
