# ==============================================================================
# test_model.py -- unit tests of the reference model and generator
# ==============================================================================

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import partition_model as model
from partition_model import CU8S, CU16S, CU32, Config, Context, Ctu, MODE_AMVP, MODE_MERGE, MODE_SKIP


# ------------------------------------------------------------------------------
# Support functions
# ------------------------------------------------------------------------------

INVALID = model.encode_motion_word(0, 0, valid=False)


def make_ctu(config, candidates, sad=4000, ctu_x=0, ctu_y=0, amvp=(0, 0), collocated=None):
    sads = [[sad] * 64 for _ in candidates]
    words = collocated or [model.encode_tag(ctu_x, ctu_y, 0)] + [INVALID] * 6
    return Ctu(ctu_x, ctu_y, 0, amvp, config, list(candidates), sads, words)


def set_sads(ctu, k, values):
    for (bx, by), value in values.items():
        ctu.sads[k][8 * by + bx] = value


# ------------------------------------------------------------------------------
# Rates
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("value, length", [
    (0, 1), (1, 3), (-1, 3), (2, 5), (-2, 5), (3, 5), (-3, 5), (4, 7), (-4, 7),
    (7, 7), (8, 9), (16383, 29), (-16383, 29),
])
def test_se_length(value, length):
    assert model.se_length(value) == length


@pytest.mark.parametrize("refs, lengths", [
    (1, [0]), (2, [1, 1]), (4, [1, 2, 3, 3]), (8, [1, 2, 3, 4, 5, 6, 7, 7]),
])
def test_rb_length(refs, lengths):
    assert [model.rb_length(ref, refs) for ref in range(refs)] == lengths


def test_candidate_bits():
    # dx = 3 (5 bits), dy = -4 (7 bits), ref 1 of 4 (2 bits)
    assert model.candidate_bits((5, -3, 1), (2, 1), 4) == 14
    ctu = make_ctu(Config(10, 4, 4, 4), [(5, -3, 1), (2, 1, 0)], amvp=(2, 1))
    assert model.candidate_rates(ctu) == [140, 30]


def test_rate_at_the_extremes():
    # Differences of +-16383 fit the 15-bit difference without wrapping.
    bits = model.candidate_bits((8191, -8192, 0), (-8192, 8191), 1)
    assert bits == 58
    assert 255 * bits == 14790


# ------------------------------------------------------------------------------
# PU costs and AMVP
# ------------------------------------------------------------------------------

def test_pu_block_counts():
    sizes = {part: [len(pu) for pu in model.part_pus(part, 4)] for part in range(7)}
    assert sizes == {0: [16], 1: [8, 8], 2: [8, 8], 3: [4, 12], 4: [12, 4], 5: [4, 12], 6: [12, 4]}
    assert [len(pu) for pu in model.part_pus(6, 8)] == [48, 16]
    assert (0, 1) in model.part_pus(3, 8)[0] and (0, 2) in model.part_pus(3, 8)[1]
    pus = sum(len(list(model.cu_parts(cu))) * 2 - 1 for cu in CU8S + CU16S + [CU32])
    assert pus == 80 + 52 + 13


def cu8_example():
    # lambda 4, refs 1: candidate 0 = (0,0) costs 2 bits, candidate 1 = (4,0) costs 8 bits
    ctu = make_ctu(Config(4, 4, 4, 1), [(0, 0, 0), (4, 0, 0)])
    set_sads(ctu, 0, {(0, 0): 10, (1, 0): 20, (0, 1): 300, (1, 1): 400})
    set_sads(ctu, 1, {(0, 0): 200, (1, 0): 200, (0, 1): 15, (1, 1): 25})
    return ctu


def test_amvp_cu8():
    # 2Nx2N: min(730 + 8, 440 + 32) + 12 = 484
    # 2NxN: (30 + 8) + (40 + 32) + 20 = 130
    # Nx2N: (215 + 32) + (225 + 32) + 20 = 524
    ctu = cu8_example()
    choice = model.amvp_choice(ctu, CU8S[0], model.candidate_rates(ctu))
    assert choice == dict(part=1, cost=130, indices=[0, 1])


def test_amvp_tie_takes_lowest_index_and_code():
    ctu = make_ctu(Config(0, 4, 4, 1), [(1, 0, 0), (2, 0, 0)], sad=50)
    choice = model.amvp_choice(ctu, CU16S[0], model.candidate_rates(ctu))
    assert choice == dict(part=0, cost=800, indices=[0])


# ------------------------------------------------------------------------------
# Merge list
# ------------------------------------------------------------------------------

def test_merge_list_pruning_and_zero_candidates():
    # CU8 3: A1 (1,3) and B1 (3,1) hold M, so B1 is pruned. B0 and A0 follow in
    # z-order. B2 (1,1) holds N. Word 4 is invalid, so the centre's word 1 is used.
    m_motion, n_motion = (6, 2, 0), (-3, 5, 1)
    words = [0] + [model.encode_motion_word(7, -2, junk_ref=5), INVALID, INVALID, INVALID,
                   INVALID, INVALID]
    ctu = make_ctu(Config(10, 8, 8, 2), [m_motion], collocated=words)
    inner = {(1, 3): m_motion, (3, 1): m_motion, (1, 1): n_motion}
    built = model.merge_list(ctu, Context(), CU8S[3], lambda bx, by: inner[(bx, by)])
    assert built["entries"] == [(m_motion, "A1"), (n_motion, "B2"), ((7, -2, 0), "T"),
                                ((0, 0, 0), "Z0"), ((0, 0, 1), "Z1")]
    assert built["pruned"] == ["B1"]
    assert built["temporal"] == dict(word=1, position="centre")


def test_zero_candidates_past_the_reference_count():
    ctu = make_ctu(Config(10, 4, 4, 2), [(0, 0, 0)])
    built = model.merge_list(ctu, Context(), CU32, None)
    assert [motion for motion, _ in built["entries"]] == [(0, 0, 0), (0, 0, 1), (0, 0, 0),
                                                         (0, 0, 0), (0, 0, 0)]


def test_b2_left_out_of_a_full_list():
    # CU8 12 at (4,4) with A1, B1, B0 and A0 all distinct and inside the CTU
    inner = {(3, 5): (1, 0, 0), (5, 3): (2, 0, 0), (6, 3): (3, 0, 0), (3, 6): (4, 0, 0),
             (3, 3): (5, 0, 0)}
    ctu = make_ctu(Config(10, 4, 4, 1), [(1, 0, 0)])
    built = model.merge_list(ctu, Context(), CU8S[12], lambda bx, by: inner[(bx, by)])
    assert [source for _, source in built["entries"]] == ["A1", "B1", "B0", "A0", "Z0"]
    assert built["pruned"] == ["B2 full"]


def test_neighbours_outside_the_ctu():
    above = [(-1, -1, 0)] + [(bx, 100, 0) for bx in range(8)] + [(8, 100, 0)]
    left = [(-1, by, 0) for by in range(8)]
    ctu = make_ctu(Config(10, 16, 16, 1), [(0, 0, 0)], ctu_x=1, ctu_y=1)
    chained = Context(True, above, left)
    built = model.merge_list(ctu, chained, CU32, None)
    # A1 (-1,7), B1 (7,-1), B0 (8,-1), A0 below the CTU, B2 (-1,-1)
    assert built["entries"][:4] == [((-1, 7, 0), "A1"), ((7, 100, 0), "B1"),
                                    ((8, 100, 0), "B0"), ((-1, -1, 0), "B2")]
    assert model.merge_list(ctu, Context(False, above, left), CU32, None)["entries"][0][1] == "Z0"

    # At the right picture edge B0 is outside the picture.
    edge = make_ctu(Config(10, 8, 16, 1), [(0, 0, 0)], ctu_x=1, ctu_y=1)
    sources = [source for _, source in model.merge_list(edge, chained, CU32, None)["entries"]]
    assert sources[:3] == ["A1", "B1", "B2"]


# ------------------------------------------------------------------------------
# Temporal candidate
# ------------------------------------------------------------------------------

def temporal_ctu(width8=16, ctu_x=0):
    words = [0] + [model.encode_motion_word(10 * word, -word) for word in range(1, 7)]
    return make_ctu(Config(10, width8, 16, 1), [(0, 0, 0)], ctu_x=ctu_x, collocated=words)


@pytest.mark.parametrize("cu, word, position", [
    (CU8S[0], 1, "bottom-right"),
    (CU8S[5], 5, "bottom-right"),
    (CU8S[7], 6, "bottom-right"),
    (CU8S[15], 4, "centre"),
    (CU16S[0], 4, "bottom-right"),
    (CU16S[1], 6, "bottom-right"),
    (CU16S[3], 4, "centre"),
    (CU32, 4, "centre"),
])
def test_temporal_position(cu, word, position):
    motion, found, where = model.temporal_candidate(temporal_ctu(), cu)
    assert (found, where) == (word, position)
    assert motion == (10 * word, -word, 0)


def test_temporal_at_the_right_picture_edge():
    # Width 48 pixels: CTU 1 holds 16 pixels, so the bottom-right of CU8 0 is outside.
    ctu = temporal_ctu(width8=6, ctu_x=1)
    assert model.temporal_candidate(ctu, CU8S[0])[1:] == (1, "bottom-right")
    assert model.temporal_candidate(ctu, CU8S[1])[1:] == (1, "centre")


def test_temporal_falls_back_to_the_centre():
    ctu = temporal_ctu()
    ctu.collocated[6] = INVALID
    assert model.temporal_candidate(ctu, CU16S[1])[1:] == (2, "centre")
    ctu.collocated[2] = INVALID
    assert model.temporal_candidate(ctu, CU16S[1]) is None


# ------------------------------------------------------------------------------
# Merge, skip and the CU tree
# ------------------------------------------------------------------------------

def test_skip_threshold():
    # CU8 at lambda 10: skip while the merge SAD is at most 10
    ctu = make_ctu(Config(10, 4, 4, 1), [(3, 0, 0), (0, 0, 0), (3, 0, 0)])
    entries = [((3, 0, 0), "A1"), ((0, 0, 0), "Z0")] + [((0, 0, 0), "Z%d" % z) for z in (1, 2, 3)]
    canonical = model.canonical_indices(ctu)
    assert canonical == {(3, 0, 0): 0, (0, 0, 0): 1}

    set_sads(ctu, 0, {(0, 0): 4, (1, 0): 3, (0, 1): 2, (1, 1): 1})
    choice = model.merge_choice(ctu, CU8S[0], entries, canonical)
    assert (choice["index"], choice["mode"], choice["cost"]) == (0, MODE_SKIP, 10 + 20)

    set_sads(ctu, 0, {(0, 0): 5})
    choice = model.merge_choice(ctu, CU8S[0], entries, canonical)
    assert (choice["mode"], choice["cost"]) == (MODE_MERGE, 11 + 30)

    # CU32 threshold 16 lambda = 160 over 64 blocks
    ctu.sads[1] = [2] * 64
    ctu.sads[1][0] = 32
    choice = model.merge_choice(ctu, CU32, entries, canonical)
    assert (choice["index"], choice["mode"], choice["cost"]) == (1, MODE_SKIP, 158 + 30)


def test_no_merge_choice():
    ctu = make_ctu(Config(10, 4, 4, 1), [(3, 0, 0)])
    entries = [((0, 0, 0), "Z%d" % z) for z in range(5)]
    assert model.merge_choice(ctu, CU8S[0], entries, model.canonical_indices(ctu)) is None


def test_forced_split_at_the_picture_edge():
    # 72 x 40 pixels: CTU (2,1) holds only CU8 0, decided 2NxN at cost 130.
    ctu = cu8_example()
    ctu.config = Config(4, 9, 5, 1)
    ctu.ctu_x, ctu.ctu_y, ctu.picture = 2, 1, 3
    ctu.collocated = [model.encode_tag(2, 1, 3)] + [INVALID] * 6
    assert model.cu_status(ctu, CU16S[0]) == "crossing"
    assert model.cu_status(ctu, CU16S[1]) == "outside"
    assert model.cu_status(ctu, CU32) == "crossing"

    result = model.decide_unchained(ctu)
    header = (1 << 63) | (2 << 55) | (1 << 47) | (3 << 39) | (1 << 34) | (2 << 28) | 130
    first = (1 << 50) | 0
    second = (1 << 61) | 4
    assert result.words == [header, first, second]


def test_tree_keeps_the_cu32_on_a_tie():
    # lambda 0 and flat SADs: every decision costs the same, so nothing splits.
    ctu = make_ctu(Config(0, 4, 4, 1), [(0, 0, 0)], sad=0)
    result = model.decide_unchained(ctu)
    assert [decision.cu for decision in result.coded] == [CU32]
    assert result.coded[0].mode == MODE_SKIP
    assert result.cost == 0


# ------------------------------------------------------------------------------
# Phase 4 and chaining
# ------------------------------------------------------------------------------

def test_phase4_recodes_a_merge_cu():
    stream = gen_cases.case_directed(16)
    results = [model.Engine().decide(ctu) for ctu in stream.ctus[:1]]
    recoded = [decision for decision in results[0].coded if decision.trace.get("recoded")]
    assert recoded
    for decision in recoded:
        assert (decision.mode, decision.part, decision.merge_index) == (MODE_AMVP, 0, 0)
        assert decision.trace["depth"]["merge"]["motion"] == decision.motions[0]


def test_chaining():
    engine = model.Engine()
    config = Config(10, 9, 16, 1)

    def decide(ctu_x, ctu_y, picture=0):
        ctu = make_ctu(config, [(0, 0, 0)], ctu_x=ctu_x, ctu_y=ctu_y)
        ctu.picture = picture
        return engine.decide(ctu).chained

    assert decide(0, 0)
    assert decide(1, 0)
    assert decide(2, 0)
    assert decide(0, 1)
    assert not decide(2, 1)
    assert not decide(0, 2)
    assert decide(0, 0, picture=1)
    assert not decide(1, 0, picture=2)


def test_above_left_entry_is_the_value_read_before():
    engine = model.Engine()
    config = Config(10, 8, 16, 1)
    for ctu_y in range(2):
        for ctu_x in range(2):
            ctu = make_ctu(config, [(ctu_x, ctu_y, 0)], sad=0, ctu_x=ctu_x, ctu_y=ctu_y)
            result = engine.decide(ctu)
    # CTU (1,1) saw CTU (0,0)'s corner, not the write-back of CTU (0,1).
    assert result.context.above[0] == (0, 0, 0)
    assert engine.line[7] == (0, 1, 0)


# ------------------------------------------------------------------------------
# Stream formats and the generator
# ------------------------------------------------------------------------------

def test_word_round_trips():
    config = Config(255, 256, 511, 8)
    assert model.decode_config(model.encode_config(config, junk=(1 << 31) - 1)) == config
    header = model.decode_header(model.encode_header(63, 200, 255, (-8192, 8191), junk=255))
    assert header == dict(ctu_x=63, ctu_y=200, picture=255, amvp=(-8192, 8191))
    assert model.decode_entry(model.encode_entry((8191, -8192, 7), junk=(1 << 29) - 1)) == (8191, -8192, 7)
    values = [0, 1, 4095, 17, 2048, 3, 4094, 100]
    beat = model.encode_sad_beat(values, [15, 1, 0, 8, 0, 0, 3, 0])
    assert model.decode_sad_beat(beat) == values
    assert model.decode_motion_word(model.encode_motion_word(-5, 9, junk_ref=6)) == (-5, 9, 0)
    assert model.decode_motion_word(model.encode_motion_word(-5, 9, valid=False)) is None


def test_command_parsing():
    config = Config(20, 4, 4, 1)
    entry = model.encode_entry((1, 2, 0))
    words = [
        model.encode_header(0, 0, 0, (0, 0)),               # before any configuration
        *[entry] * 12,
        model.encode_config(config),
        model.encode_header(1, 0, 0, (0, 0)), entry,       # incomplete, dropped
        model.encode_header(2, 0, 0, (0, 0)),
        *[entry] * 6, 0xF << 60, *[entry] * 6,
        entry,                                              # after the N-th, dropped
    ]
    groups = model.parse_commands(words, 12)
    assert [group["header"]["ctu_x"] for group in groups] == [0, 2]
    assert groups[0]["config"] is None and groups[1]["config"] == config


def read_lines(path):
    return path.read_text().splitlines()


@pytest.mark.parametrize("name", ["edges", "directed", "chain_break"])
def test_generated_case_round_trip(tmp_path, name):
    stream = gen_cases.CASES[name](12)
    gen_cases.finish(stream, tmp_path)

    widths = {"sad.hex": 32, "cmd.hex": 16, "col.hex": 8, "dec.hex": 16,
              "dec_unchained.hex": 16, "dec_a1.hex": 16, "dec_unchained_a1.hex": 16,
              "ctu.hex": 16, "len.hex": 8}
    lines = {file: read_lines(tmp_path / file) for file in widths}
    for file, width in widths.items():
        assert all(len(line) == width and line == line.lower() for line in lines[file]), file
    lengths = [int(line, 16) for line in lines["len.hex"]]
    order = ["sad.hex", "cmd.hex", "col.hex", "dec.hex", "dec_unchained.hex", "ctu.hex"]
    assert lengths == [len(lines[file]) for file in order] + [12, 0]
    assert lengths[0] == 8 * 12 * lengths[5] and lengths[2] == 7 * lengths[5]

    ctus, n = model.read_case(tmp_path)
    assert n == 12 and len(ctus) == lengths[5]
    cmd = [int(line, 16) for line in lines["cmd.hex"]]
    dec = [int(line, 16) for line in lines["dec.hex"]]
    alone = [int(line, 16) for line in lines["dec_unchained.hex"]]
    for ctu, line in zip(ctus, lines["ctu.hex"]):
        index = int(line, 16)
        assert cmd[index & 0xFFFF] >> 60 in (1, 2)
        for words, at in ((dec, (index >> 16) & 0xFFFF), (alone, (index >> 32) & 0xFFFF)):
            assert words[at] >> 63 == 1
            assert (words[at] >> 39) & 0xFFFFFF == (ctu.ctu_x << 16) | (ctu.ctu_y << 8) | ctu.picture
        assert index >> 48 == 0

    decided = [word for result in model.decide_stream(ctus) for word in result.words]
    assert decided == dec
    assert [word for ctu in ctus for word in model.decide_unchained(ctu).words] == alone

    decided = [word for result in model.decide_stream(ctus, "a1") for word in result.words]
    assert decided == [int(line, 16) for line in lines["dec_a1.hex"]]
    alone = [word for ctu in ctus for word in model.decide_unchained(ctu, "a1").words]
    assert alone == [int(line, 16) for line in lines["dec_unchained_a1.hex"]]


def test_committed_cases_are_current(tmp_path):
    folder = ROOT / "tests" / "cases"
    names = [name for name in gen_cases.CASES if (folder / name / "len.hex").exists()]
    if not names:
        pytest.fail("no generated cases under tests/cases")
    for name in names:
        n = int(read_lines(folder / name / "len.hex")[6], 16)
        gen_cases.finish(gen_cases.CASES[name](n), tmp_path / name)
        for file in ("sad.hex", "cmd.hex", "col.hex", "dec.hex", "dec_unchained.hex", "dec_a1.hex",
                     "dec_unchained_a1.hex", "ctu.hex", "len.hex"):
            assert (tmp_path / name / file).read_text() == (folder / name / file).read_text(), \
                "%s/%s is stale: run model/gen_cases.py" % (name, file)


# ------------------------------------------------------------------------------
# Chained flag of the decision header
# ------------------------------------------------------------------------------

FIELD = 0xFF << 20
FLAG = 1 << model.CHAINED_BIT


def headers(words):
    return [word for word in words if word >> 63]


def chaining_stream(revision):
    engine = model.Engine(revision)
    config = Config(10, 9, 16, 1)
    results = []
    for ctu_x, ctu_y in ((0, 0), (1, 0), (2, 0), (0, 1), (2, 1), (0, 2)):
        ctu = make_ctu(config, [(0, 0, 0)], ctu_x=ctu_x, ctu_y=ctu_y)
        results.append(engine.decide(ctu))
    return results


def test_chained_flag_by_revision():
    a0 = chaining_stream("a0")
    a1 = chaining_stream("a1")
    assert [result.chained for result in a1] == [True, True, True, True, False, False]
    for before, after in zip(a0, a1):
        assert before.words[0] & FIELD == 0
        assert after.words[0] & FIELD == int(after.chained) * FLAG
        assert after.words[0] & ~FLAG == before.words[0]
        assert after.words[1:] == before.words[1:]
    assert model.decide_unchained(a1[0].ctu, "a1").words[0] & FIELD == 0


def test_unknown_revision():
    ctu = make_ctu(Config(10, 4, 4, 1), [(0, 0, 0)])
    with pytest.raises(ValueError):
        model.decide_unchained(ctu, "b0")


def read_words(path):
    return [int(line, 16) for line in read_lines(path)]


def committed_cases():
    folder = ROOT / "tests" / "cases"
    names = [name for name in gen_cases.CASES if (folder / name / "len.hex").exists()]
    if not names:
        pytest.fail("no generated cases under tests/cases")
    return [folder / name for name in names]


def test_committed_a0_headers_leave_the_field_zero():
    for case in committed_cases():
        for file in ("dec.hex", "dec_unchained.hex"):
            fields = {word & FIELD for word in headers(read_words(case / file))}
            assert fields == {0}, "%s/%s" % (case.name, file)


def test_committed_a1_headers_carry_the_chained_flag():
    for case in committed_cases():
        ctus, _ = model.read_case(case)
        chained = [result.chained for result in model.decide_stream(ctus)]
        expected = [int(flag) * FLAG for flag in chained]
        words = headers(read_words(case / "dec_a1.hex"))
        assert [word & FIELD for word in words] == expected, case.name
        alone = headers(read_words(case / "dec_unchained_a1.hex"))
        assert {word & FIELD for word in alone} == {0}, case.name
        assert {word & FIELD for word in words + alone} == {0, FLAG}, case.name


def test_chain_break_case_clears_the_flag_after_each_break():
    case = ROOT / "tests" / "cases" / "chain_break"
    ctus, _ = model.read_case(case)
    words = headers(read_words(case / "dec_a1.hex"))
    assert [bool(word & FLAG) for word in words] == gen_cases.CHAIN_FLAGS
    assert [ctu.tag for ctu in ctus] == [(x, y, picture) for picture, positions in gen_cases.CHAIN_PICTURES
                                          for x, y in positions]

    # After a break the expected words are the CTU's unchained decision.
    dec = read_words(case / "dec_a1.hex")
    alone = read_words(case / "dec_unchained_a1.hex")
    index = read_words(case / "ctu.hex")
    ends = [((line >> 16) & 0xFFFF, (line >> 32) & 0xFFFF) for line in index[1:]] + [(len(dec), len(alone))]
    for line, end, chained in zip(index, ends, gen_cases.CHAIN_FLAGS):
        words = dec[(line >> 16) & 0xFFFF:end[0]]
        if not chained:
            assert words == alone[(line >> 32) & 0xFFFF:end[1]]
