"""Writes the expected outputs of brayer_poa_l40 (40 lanes) into tests/cases/l40*.

The locked cases and datapath_scores keep their 32-lane inputs, copied unchanged, and get
outputs at 40 lanes. l40_datapath_lanes holds windows of its own, aimed at the 40-lane array.
l40_datapath_probes holds datapath_lanes' windows, then probe windows for faults that the
other cases leave unseen at 40 lanes.
The derivative has revision 3's function, so the outputs come from revision 3's model:

    make ECO=rev3 eco-sources
    python3 build/rev3/src/model/gen_l40_cases.py --directory tests/cases

Run from the repository's own model/, the script writes the same files, since revision 3's
model patches leave the alignment and the graph update as they are.
"""

import argparse
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import gen_datapath_cases as datapath
import poa_model as model

LANES = 40
DEFAULT_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# Windows aimed at the 40-lane array

def window_skip(rng, count, length, at):
    """A subread that skips count template bases from base at. The template after it puts
    the skipping edge's two nodes count + 1 columns apart, so their bands are too."""
    template = datapath.random_bases(rng, length)
    read = template[:at] + template[at + count:]
    return model.Params(2, 4, 4, 1), [template, read, template, template]


def window_cut_insertion(rng):
    """A piece of the template with an insertion. Its nodes keep positions in the scale of the
    shorter subread, far from those of the template, so shifts of either sign follow."""
    length = rng.randrange(60, 200)
    template = datapath.random_bases(rng, length)
    start = rng.randrange(0, length // 3)
    end = rng.randrange(start + 10, length + 1)
    at = rng.randrange(start + 1, end)
    count = rng.randrange(5, 39)
    read = template[start:at] + datapath.random_bases(rng, count) + template[at:end]
    return model.Params(2, 4, 4, 1), [template, read, template, template]


def window_overhang(rng, count, length):
    """count leading bases, none equal to the first template base, before a template of length
    bases. With 32 the template's first base takes its diagonal from the start score of column 32,
    which is output lane 33 of the realignment in a row at offset 0."""
    template = datapath.random_bases(rng, length)
    prefix = [datapath.other_base(rng, template[0]) for _ in range(count)]
    return datapath.scoring(rng), [template, prefix + template, template]


def window_short_first(rng, length, extend, gap_open):
    """A 1-base first subread, then subreads of length bases. The first node keeps position 1,
    so its band lies at offset length - 39, and lane 0 reads the start score of the column
    before it."""
    template = datapath.random_bases(rng, length)
    scores = model.Params(rng.randrange(4), rng.randrange(1, 8), gap_open, extend)
    return scores, [template[:1], template, datapath.random_bases(rng, 2) + template[2:], template]


def long_header_records(rng, tag):
    """A 30-base template, then headers of 257 to 320 bases with the beat count that their low
    eight bits ask for (one up to 288, two above), which the block drops for length, and the
    template again."""
    case = gen_cases.Case(0)
    template = datapath.random_bases(rng, 30)
    case.packet(template, tag, False)
    for length in LONG_LENGTHS:
        case.packet(datapath.random_bases(rng, length), tag, False, beat_count=(length - 257) // 32 + 1)
    case.packet(template, tag, True)
    return case.records


# Each window is (builder, seed, arguments), as in the datapath cases. The cut insertions were
# kept for the realignment shift indices (s + 39) that they add, and with the skip of 39 bases
# they reach every index from 0 to 79.
SMALL = datapath.SMALL
LARGE = datapath.LARGE

LANE_WINDOWS = [
    # insertion runs across the prefix groups at lanes 8, 16, 24 and 32, and into lane 39
    (datapath.window_insertion_sweep, 0, (5, 4, SMALL)),
    (datapath.window_insertion_sweep, 0, (12, 4, LARGE)),
    (datapath.window_insertion_sweep, 0, (20, 6, SMALL)),
    (datapath.window_end_gaps, 0, (6, "insertion5", (0, 7, 12, 1))),
    (datapath.window_end_gaps, 0, (0, "insertion3", SMALL)),
    # an insertion run from lane 8 to lane 15
    (datapath.window_long_insertion, 16, (8,)),
    # two end nodes, with end cells in lane 39 of rows at offset 0
    (datapath.window_end_nodes, 2, (39,)),
    # shift index 79, where only lane 39 of the predecessor reaches lane 0
    (window_skip, 1, (39, 160, 65)),
    # shift indices 0 to 78
    (window_cut_insertion, 490, ()),
    (window_cut_insertion, 945, ()),
    (window_cut_insertion, 600, ()),
    (window_cut_insertion, 1244, ()),
]

# Probe windows after datapath_lanes' own
PROBE_WINDOWS = [
    # the start score of output lane 33 on the path, under random scoring
    (window_overhang, 0, (32, 12)),
    (window_overhang, 1, (32, 16)),
    (window_overhang, 2, (32, 19)),
    # band offsets 8, 11 and 10, where offset times extend carries into bit 5 of lane 0's start
    # score sum (open at most twice extend)
    (window_short_first, 0, (47, 4, 6)),
    (window_short_first, 0, (50, 3, 5)),
    (window_short_first, 0, (49, 6, 9)),
    # 7 to 12 bases inserted after read base 1, from a lane 1 key of 206 across lane 8, where
    # the insertion takes group 0's maximum
    (datapath.window_insertion_sweep, 0, (1, 7, LARGE)),
    (datapath.window_insertion_sweep, 0, (1, 9, LARGE)),
    (datapath.window_insertion_sweep, 0, (1, 12, LARGE)),
]
LONG_LENGTHS = (257, 260, 288, 289, 300, 320)
LONG_SEED = 0

# Copies of the 32-lane inputs
LOCKED = sorted(gen_cases.CASES)
DATAPATH_COPIES = {"l40_datapath_scores": "datapath_scores"}
LANE_CASE = ("l40_datapath_lanes", 0xC0)
PROBE_CASE = ("l40_datapath_probes", datapath.CASES["datapath_lanes"][1])


def output_header(source):
    return "// Generated by model/gen_l40_cases.py from %s at 40 lanes. Do not edit.\n" % source


def write_output(path, records, source):
    if len(records) + 1 > gen_cases.MAX_RECORDS:
        raise ValueError("%s holds %d records" % (path, len(records)))
    with open(path, "w") as stream:
        stream.write(output_header(source))
        for kind, data in records:
            stream.write(model.format_record(kind, data) + "\n")


def copy_case(directory, source_name, target_name):
    """Copies source_name.in.hex and writes target_name.out.hex from it at 40 lanes."""
    source = os.path.join(directory, source_name + ".in.hex")
    target = os.path.join(directory, target_name)
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target + ".in.hex")
    result = model.run(model.packets_from_records(model.read_records(source)))
    write_output(target + ".out.hex", model.output_records(result), "tests/cases/%s.in.hex" % source_name)
    return result


def probe_records():
    """datapath_lanes' input records, then the probe windows and the long headers."""
    first_tag = PROBE_CASE[1]
    windows = datapath.build_windows(datapath.LANE_WINDOWS + PROBE_WINDOWS)
    records = datapath.case_records(windows, first_tag)[:-1]
    tag = (first_tag + len(windows)) & 0xFF
    return records + long_header_records(random.Random(LONG_SEED), tag) + [(model.KIND_END, 0)]


def write_lane_case(directory, name, records):
    result = model.run(model.packets_from_records(records))
    folder = os.path.join(directory, name)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, datapath.RUN_NAME)
    header = "// Generated by model/gen_l40_cases.py from fixed seeds. Do not edit.\n"
    with open(path + ".in.hex", "w") as stream:
        stream.write(header)
        for kind, data in records:
            stream.write(model.format_record(kind, data) + "\n")
    write_output(path + ".out.hex", model.output_records(result), "fixed seeds")
    return result


def write_all(directory):
    """Results by case file, at 40 lanes; the lane count is set back afterwards."""
    previous = model.set_lanes(LANES)
    try:
        results = {}
        for name in LOCKED:
            results["l40/" + name] = copy_case(directory, name, os.path.join("l40", name))
        for target, source in DATAPATH_COPIES.items():
            run = datapath.RUN_NAME
            results[target] = copy_case(directory, os.path.join(source, run), os.path.join(target, run))
        windows = datapath.build_windows(LANE_WINDOWS)
        results[LANE_CASE[0]] = write_lane_case(directory, LANE_CASE[0], datapath.case_records(windows, LANE_CASE[1]))
        results[PROBE_CASE[0]] = write_lane_case(directory, PROBE_CASE[0], probe_records())
        return results
    finally:
        model.set_lanes(previous)


def compare(directory):
    """Per case with 32-lane inputs: windows, consensus packets that differ at 40 lanes, with
    their beats and bytes that differ (packets compared beat by beat, the longer one's extra
    beats counted whole), each such packet's length and status, and the ROWS figure."""
    sources = LOCKED + [os.path.join(source, datapath.RUN_NAME) for source in DATAPATH_COPIES.values()]
    lines = []
    for name in sources:
        packets = model.packets_from_records(model.read_records(os.path.join(directory, name + ".in.hex")))
        results = {}
        for lanes in (32, LANES):
            previous = model.set_lanes(lanes)
            try:
                results[lanes] = model.run(packets)
            finally:
                model.set_lanes(previous)
        narrow, wide = results[32], results[LANES]
        notes = []
        beats = octets = 0
        for window, (a, b) in enumerate(zip(narrow.packets, wide.packets)):
            if a.beats() == b.beats():
                continue
            first = b"".join(beat.to_bytes(8, "little") for beat in a.beats())
            second = b"".join(beat.to_bytes(8, "little") for beat in b.beats())
            beats += sum(1 for x, y in zip(a.beats(), b.beats()) if x != y) + abs(len(a.beats()) - len(b.beats()))
            octets += sum(1 for x, y in zip(first, second) if x != y) + abs(len(first) - len(second))
            notes.append("window %d length %d>%d status %02x>%02x" % (window, a.length, b.length, a.status, b.status))
        lines.append("%-16s windows %2d differ %d beats %d bytes %d rows %d>%d %s" % (
            name.split(os.sep)[0], len(narrow.packets), len(notes), beats, octets,
            narrow.total_rows, wide.total_rows, ", ".join(notes)))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the 40-lane case files")
    parser.add_argument("--directory", default=DEFAULT_DIRECTORY, help="folder of the 32-lane cases")
    parser.add_argument("--compare", action="store_true", help="print how the 40-lane outputs differ, write nothing")
    args = parser.parse_args(argv)
    if args.compare:
        print("\n".join(compare(args.directory)))
        return 0
    for name, result in write_all(args.directory).items():
        flags = " ".join("%02x" % packet.status for packet in result.packets)
        print("%-20s windows %d rows %d status %s" % (name, len(result.packets), result.total_rows, flags))
    return 0


if __name__ == "__main__":
    sys.exit(main())
