# ==============================================================================
# partition_model.py -- reference model of the partition engine
# ==============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path


# ------------------------------------------------------------------------------
# Stream fields
# ------------------------------------------------------------------------------

TYPE_CONFIG = 1
TYPE_HEADER = 2
TYPE_ENTRY = 3

MODE_AMVP = 0
MODE_MERGE = 1
MODE_SKIP = 2

SIZE_CU8 = 0
SIZE_CU16 = 1
SIZE_CU32 = 2

COST_LIMIT = 1 << 20

# Layout revisions of the decision header
REVISIONS = ("a0", "a1")
CHAINED_BIT = 27


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


@dataclass(frozen=True)
class Config:
    lambda_: int
    width8: int
    height8: int
    refs: int

    @property
    def width(self):
        return 8 * self.width8

    @property
    def height(self):
        return 8 * self.height8

    @property
    def row_ctus(self):
        return (self.width8 + 3) // 4


@dataclass
class Ctu:
    ctu_x: int
    ctu_y: int
    picture: int
    amvp: tuple
    config: Config
    candidates: list
    sads: list
    collocated: list = None

    @property
    def tag(self):
        return (self.ctu_x, self.ctu_y, self.picture)

    def sad(self, k, bx, by):
        return self.sads[k][8 * by + bx]


def decode_config(word):
    return Config(lambda_=word & 0xFF,
                  width8=(word >> 8) & 0x1FF,
                  height8=(word >> 17) & 0x1FF,
                  refs=((word >> 26) & 0x7) + 1)


def encode_config(config, junk=0):
    word = TYPE_CONFIG << 60
    word |= unsigned(junk, 31) << 29
    word |= (config.refs - 1) << 26
    word |= config.height8 << 17
    word |= config.width8 << 8
    word |= config.lambda_
    return word


def decode_header(word):
    return dict(ctu_x=word & 0xFF,
                ctu_y=(word >> 8) & 0xFF,
                picture=(word >> 16) & 0xFF,
                amvp=(signed(word >> 24, 14), signed(word >> 38, 14)))


def encode_header(ctu_x, ctu_y, picture, amvp, junk=0):
    word = TYPE_HEADER << 60
    word |= unsigned(junk, 8) << 52
    word |= unsigned(amvp[1], 14) << 38
    word |= unsigned(amvp[0], 14) << 24
    word |= picture << 16
    word |= ctu_y << 8
    word |= ctu_x
    return word


def decode_entry(word):
    return (signed(word, 14), signed(word >> 14, 14), (word >> 28) & 0x7)


def encode_entry(motion, junk=0):
    mv_x, mv_y, ref = motion
    word = TYPE_ENTRY << 60
    word |= unsigned(junk, 29) << 31
    word |= ref << 28
    word |= unsigned(mv_y, 14) << 14
    word |= unsigned(mv_x, 14)
    return word


def decode_motion_word(word):
    # The fabric scales every vector to reference 0, so bits 30:28 are ignored.
    if not word >> 31:
        return None
    return (signed(word, 14), signed(word >> 14, 14), 0)


def encode_motion_word(mv_x, mv_y, valid=True, junk_ref=0):
    word = (int(valid) << 31) | (unsigned(junk_ref, 3) << 28)
    return word | (unsigned(mv_y, 14) << 14) | unsigned(mv_x, 14)


def encode_tag(ctu_x, ctu_y, picture):
    return (picture << 16) | (ctu_y << 8) | ctu_x


def decode_sad_beat(beat):
    # Bits 15:12 of each field are ignored.
    return [(beat >> (16 * column)) & 0xFFF for column in range(8)]


def encode_sad_beat(values, junk=None):
    beat = 0
    for column, value in enumerate(values):
        nibble = junk[column] if junk else 0
        beat |= ((nibble << 12) | value) << (16 * column)
    return beat


# ------------------------------------------------------------------------------
# Geometry (specification, 2)
# ------------------------------------------------------------------------------

def z_index(bx, by):
    z = 0
    for bit in range(3):
        z |= ((bx >> bit) & 1) << (2 * bit)
        z |= ((by >> bit) & 1) << (2 * bit + 1)
    return z


@dataclass(frozen=True)
class Cu:
    size: int
    index: int
    bx0: int
    by0: int

    @property
    def span(self):
        return 2 << self.size

    @property
    def name(self):
        return "CU%d %d" % (8 << self.size, self.index)

    def blocks(self):
        return [(self.bx0 + dx, self.by0 + dy)
                for dy in range(self.span) for dx in range(self.span)]


def _deinterleave(index, bits):
    x = y = 0
    for bit in range(bits):
        x |= ((index >> (2 * bit)) & 1) << bit
        y |= ((index >> (2 * bit + 1)) & 1) << bit
    return x, y


def _make_cus():
    cu8 = []
    for i in range(16):
        x, y = _deinterleave(i, 2)
        cu8.append(Cu(SIZE_CU8, i, 2 * x, 2 * y))
    cu16 = []
    for j in range(4):
        x, y = _deinterleave(j, 1)
        cu16.append(Cu(SIZE_CU16, j, 4 * x, 4 * y))
    return cu8, cu16, Cu(SIZE_CU32, 0, 0, 0)


CU8S, CU16S, CU32 = _make_cus()


def cu8s_of(cu16):
    return CU8S[4 * cu16.index:4 * cu16.index + 4]


def block_inside(ctu, bx, by):
    x = 32 * ctu.ctu_x + 4 * bx
    y = 32 * ctu.ctu_y + 4 * by
    return 0 <= x < ctu.config.width and 0 <= y < ctu.config.height


def cu_status(ctu, cu):
    inside = [block_inside(ctu, bx, by) for bx, by in cu.blocks()]
    if all(inside):
        return "inside"
    if any(inside):
        return "crossing"
    return "outside"


# ------------------------------------------------------------------------------
# Rates (specification, 3.1)
# ------------------------------------------------------------------------------

def se_length(value):
    code = 2 * value - 1 if value > 0 else -2 * value
    return 2 * ((code + 1).bit_length() - 1) + 1


def rb_length(ref, refs):
    if refs == 1:
        return 0
    return ref + 1 if ref < refs - 1 else ref


def candidate_bits(motion, amvp, refs):
    mv_x, mv_y, ref = motion
    difference_x = signed(mv_x - amvp[0], 15)
    difference_y = signed(mv_y - amvp[1], 15)
    return se_length(difference_x) + se_length(difference_y) + rb_length(ref, refs)


def candidate_rates(ctu):
    return [ctu.config.lambda_ * candidate_bits(motion, ctu.amvp, ctu.config.refs)
            for motion in ctu.candidates]


# ------------------------------------------------------------------------------
# PU SADs and AMVP (specification, 3.2)
# ------------------------------------------------------------------------------

PART_NAMES = ["2Nx2N", "2NxN", "Nx2N", "2NxnU", "2NxnD", "nLx2N", "nRx2N"]


def part_pus(part, span):
    quarter = span // 4
    half = span // 2

    def rows(first, last):
        return [(dx, dy) for dy in range(first, last) for dx in range(span)]

    def columns(first, last):
        return [(dx, dy) for dy in range(span) for dx in range(first, last)]

    table = {
        0: [rows(0, span)],
        1: [rows(0, half), rows(half, span)],
        2: [columns(0, half), columns(half, span)],
        3: [rows(0, quarter), rows(quarter, span)],
        4: [rows(0, span - quarter), rows(span - quarter, span)],
        5: [columns(0, quarter), columns(quarter, span)],
        6: [columns(0, span - quarter), columns(span - quarter, span)],
    }
    return table[part]


def part_bits(part, size):
    if part == 0:
        return 3
    if part <= 2:
        return 5 if size == SIZE_CU8 else 6
    return 7


def cu_parts(cu):
    return range(3) if cu.size == SIZE_CU8 else range(7)


def pu_sad(ctu, k, cu, pu):
    return sum(ctu.sad(k, cu.bx0 + dx, cu.by0 + dy) for dx, dy in pu)


def amvp_choice(ctu, cu, rates):
    lambda_ = ctu.config.lambda_
    best = None
    for part in cu_parts(cu):
        cost = lambda_ * part_bits(part, cu.size)
        chosen = []
        for pu in part_pus(part, cu.span):
            pu_best = None
            for k in range(len(ctu.candidates)):
                pu_cost = pu_sad(ctu, k, cu, pu) + rates[k]
                if pu_best is None or pu_cost < pu_best[0]:
                    pu_best = (pu_cost, k)
            cost += pu_best[0]
            chosen.append(pu_best[1])
        if best is None or cost < best["cost"]:
            best = dict(part=part, cost=cost, indices=chosen)
    return best


# ------------------------------------------------------------------------------
# Decisions
# ------------------------------------------------------------------------------

INDEX_RATE = [1, 2, 3, 4, 4]


@dataclass
class Decision:
    cu: Cu
    mode: int
    part: int
    motions: list
    cost: int
    merge_index: int = 0
    trace: dict = field(default_factory=dict)

    def motion_at(self, bx, by):
        if self.mode != MODE_AMVP:
            return self.motions[0]
        dx, dy = bx - self.cu.bx0, by - self.cu.by0
        for motion, pu in zip(self.motions, part_pus(self.part, self.cu.span)):
            if (dx, dy) in pu:
                return motion
        raise ValueError("block outside CU")


@dataclass
class Context:
    chained: bool = False
    above: list = field(default_factory=lambda: [None] * 10)
    left: list = field(default_factory=lambda: [None] * 8)


# ------------------------------------------------------------------------------
# Merge list (specification, 4.1 and 4.2)
# ------------------------------------------------------------------------------

def neighbour_motion(ctu, context, cu, bx, by, inner_motion):
    if not block_inside(ctu, bx, by):
        return None
    if by == 8:
        return None
    if bx == 8 and by != -1:
        return None
    if by == -1:
        if ctu.ctu_y == 0 or not context.chained:
            return None
        return context.above[bx + 1]
    if bx == -1:
        if ctu.ctu_x == 0 or not context.chained:
            return None
        return context.left[by]
    if z_index(bx, by) < z_index(cu.bx0, cu.by0):
        return inner_motion(bx, by)
    return None


def collocated_region_word(bx, by):
    if bx == 8:
        return 5 if by < 4 else 6
    return 1 + (by // 4) * 2 + bx // 4


def temporal_candidate(ctu, cu):
    words = ctu.collocated
    span = cu.span
    bx, by = cu.bx0 + span, cu.by0 + span
    if by < 8 and block_inside(ctu, bx, by):
        word = collocated_region_word(bx, by)
        motion = decode_motion_word(words[word])
        if motion is not None:
            return motion, word, "bottom-right"
    bx, by = cu.bx0 + span // 2, cu.by0 + span // 2
    word = collocated_region_word(bx, by)
    motion = decode_motion_word(words[word])
    if motion is not None:
        return motion, word, "centre"
    return None


def merge_list(ctu, context, cu, inner_motion):
    bx0, by0, span = cu.bx0, cu.by0, cu.span

    def at(bx, by):
        return neighbour_motion(ctu, context, cu, bx, by, inner_motion)

    a1 = at(bx0 - 1, by0 + span - 1)
    b1 = at(bx0 + span - 1, by0 - 1)
    b0 = at(bx0 + span, by0 - 1)
    a0 = at(bx0 - 1, by0 + span)
    b2 = at(bx0 - 1, by0 - 1)

    entries = []
    pruned = []

    def offer(motion, source, *others):
        if motion is None:
            return
        if any(other is not None and motion == other for other in others):
            pruned.append(source)
            return
        entries.append((motion, source))

    offer(a1, "A1")
    offer(b1, "B1", a1)
    offer(b0, "B0", b1)
    offer(a0, "A0", a1)
    if len(entries) < 4:
        offer(b2, "B2", a1, b1)
    elif b2 is not None:
        pruned.append("B2 full")

    temporal = temporal_candidate(ctu, cu)
    temporal_info = None
    if temporal is not None:
        motion, word, position = temporal
        entries.append((motion, "T"))
        temporal_info = dict(word=word, position=position)

    zero = 0
    while len(entries) < 5:
        ref = zero if zero < ctu.config.refs else 0
        entries.append(((0, 0, ref), "Z%d" % zero))
        zero += 1

    return dict(entries=entries, pruned=pruned, temporal=temporal_info)


# ------------------------------------------------------------------------------
# Merge and skip (specification, 3.3)
# ------------------------------------------------------------------------------

def canonical_indices(ctu):
    canonical = {}
    for k, motion in enumerate(ctu.candidates):
        canonical.setdefault(motion, k)
    return canonical


def merge_choice(ctu, cu, entries, canonical):
    lambda_ = ctu.config.lambda_
    best = None
    for m, (motion, _) in enumerate(entries):
        k = canonical.get(motion)
        if k is None:
            continue
        sad = pu_sad(ctu, k, cu, part_pus(0, cu.span)[0])
        score = sad + lambda_ * INDEX_RATE[m]
        if best is None or score < best["score"]:
            best = dict(index=m, motion=motion, sad=sad, score=score)
    if best is None:
        return None
    threshold = lambda_ * cu.span * cu.span // 4
    if best["sad"] <= threshold:
        best["mode"] = MODE_SKIP
        best["cost"] = best["sad"] + lambda_ * (1 + INDEX_RATE[best["index"]])
    else:
        best["mode"] = MODE_MERGE
        best["cost"] = best["sad"] + lambda_ * (2 + INDEX_RATE[best["index"]])
    return best


def decide_depth(ctu, context, cu, rates, canonical, inner_motion):
    amvp = amvp_choice(ctu, cu, rates)
    built = merge_list(ctu, context, cu, inner_motion)
    merge = merge_choice(ctu, cu, built["entries"], canonical)
    trace = dict(cu=cu, amvp=amvp, list=built, merge=merge)
    if merge is not None and merge["cost"] <= amvp["cost"]:
        return Decision(cu, merge["mode"], 0, [merge["motion"]], merge["cost"],
                        merge["index"], trace)
    motions = [ctu.candidates[k] for k in amvp["indices"]]
    return Decision(cu, MODE_AMVP, amvp["part"], motions, amvp["cost"], 0, trace)


# ------------------------------------------------------------------------------
# CTU decision
# ------------------------------------------------------------------------------

@dataclass
class CtuResult:
    ctu: Ctu
    chained: bool
    cost: int
    coded: list
    words: list
    depth: dict
    tree: dict
    final_motion: dict
    context: Context


def decide_ctu(ctu, context=None, revision="a0"):
    context = context or Context()
    rates = candidate_rates(ctu)
    canonical = canonical_indices(ctu)

    # Phase 3, same-depth hypothesis (specification, 4.3)
    depth = {}
    status = {cu: cu_status(ctu, cu) for cu in CU8S + CU16S + [CU32]}

    def cu8_motion(bx, by):
        return depth[CU8S[z_index(bx, by) >> 2]].motion_at(bx, by)

    def cu16_motion(bx, by):
        cu16 = CU16S[z_index(bx, by) >> 4]
        if status[cu16] == "inside":
            return depth[cu16].motion_at(bx, by)
        return cu8_motion(bx, by)

    for cu in CU8S:
        if status[cu] == "inside":
            depth[cu] = decide_depth(ctu, context, cu, rates, canonical, cu8_motion)
    for cu in CU16S:
        if status[cu] == "inside":
            depth[cu] = decide_depth(ctu, context, cu, rates, canonical, cu16_motion)
    if status[CU32] == "inside":
        depth[CU32] = decide_depth(ctu, context, CU32, rates, canonical, None)

    # CU tree (specification, 3.4)
    lambda_ = ctu.config.lambda_
    tree = {}
    for cu16 in CU16S:
        cu8_sum = sum(depth[cu].cost for cu in cu8s_of(cu16) if cu in depth)
        if status[cu16] == "inside":
            unsplit = depth[cu16].cost + lambda_
            split = cu8_sum + lambda_
            tree[cu16] = (unsplit, False) if unsplit <= split else (split, True)
        else:
            tree[cu16] = (cu8_sum, True)
    cu16_sum = sum(tree[cu][0] for cu in CU16S)
    if status[CU32] == "inside":
        unsplit = depth[CU32].cost + lambda_
        split = cu16_sum + lambda_
        tree[CU32] = (unsplit, False) if unsplit <= split else (split, True)
    else:
        tree[CU32] = (cu16_sum, True)
    cost = tree[CU32][0]
    assert cost < COST_LIMIT

    if not tree[CU32][1]:
        coded_cus = [CU32]
    else:
        coded_cus = []
        for cu16 in CU16S:
            if status[cu16] == "inside" and not tree[cu16][1]:
                coded_cus.append(cu16)
            else:
                coded_cus.extend(cu for cu in cu8s_of(cu16) if cu in depth)

    # Phase 4, merge indices on the chosen tree (specification, 4.3)
    final_motion = {}
    coded = []
    for cu in coded_cus:
        chosen = depth[cu]
        final = Decision(cu, chosen.mode, chosen.part, list(chosen.motions),
                         chosen.cost, chosen.merge_index,
                         dict(depth=chosen.trace, phase3_index=chosen.merge_index))
        if chosen.mode != MODE_AMVP:
            built = merge_list(ctu, context, cu, lambda bx, by: final_motion[(bx, by)])
            motions = [motion for motion, _ in built["entries"]]
            final.trace["list"] = built
            if chosen.motions[0] in motions:
                final.merge_index = motions.index(chosen.motions[0])
                final.trace["recoded"] = False
            else:
                final.mode = MODE_AMVP
                final.part = 0
                final.merge_index = 0
                final.trace["recoded"] = True
        for bx, by in cu.blocks():
            final_motion[(bx, by)] = final.motion_at(bx, by)
        coded.append(final)

    words = decision_words(ctu, cost, coded, context.chained, revision)
    return CtuResult(ctu, context.chained, cost, coded, words, depth, tree, final_motion, context)


def decide_unchained(ctu, revision="a0"):
    return decide_ctu(ctu, Context(chained=False), revision)


# ------------------------------------------------------------------------------
# Decision words (interface, 3.4)
# ------------------------------------------------------------------------------

def motion_bits(motion):
    mv_x, mv_y, ref = motion
    return (ref << 28) | (unsigned(mv_y, 14) << 14) | unsigned(mv_x, 14)


def decision_words(ctu, cost, coded, chained=False, revision="a0"):
    if revision not in REVISIONS:
        raise ValueError("unknown revision %r" % (revision,))
    body = []
    for decision in coded:
        cu = decision.cu
        word = decision.cu.size << 59
        word |= (cu.bx0 // 2) << 57
        word |= (cu.by0 // 2) << 55
        word |= decision.mode << 53
        word |= decision.part << 50
        word |= decision.merge_index << 47
        word |= motion_bits(decision.motions[0])
        body.append(word)
        if len(decision.motions) == 2:
            body.append((1 << 61) | motion_bits(decision.motions[1]))
    header = 1 << 63
    header |= ctu.ctu_x << 55
    header |= ctu.ctu_y << 47
    header |= ctu.picture << 39
    header |= len(coded) << 34
    header |= len(body) << 28
    if revision == "a1":
        header |= int(chained) << CHAINED_BIT
    header |= cost
    return [header] + body


def describe_word(word):
    if word >> 63:
        return "header x%d y%d picture %d cus %d words %d%s cost %d" % (
            (word >> 55) & 0xFF, (word >> 47) & 0xFF, (word >> 39) & 0xFF,
            (word >> 34) & 0x1F, (word >> 28) & 0x3F,
            " chained" if (word >> CHAINED_BIT) & 1 else "", word & 0xFFFFF)
    motion = (signed(word, 14), signed(word >> 14, 14), (word >> 28) & 7)
    if (word >> 61) & 3:
        return "  second PU %s" % (motion,)
    return "  CU%d at (%d,%d) %s %s index %d %s" % (
        8 << ((word >> 59) & 3), 8 * ((word >> 57) & 3), 8 * ((word >> 55) & 3),
        ["AMVP", "merge", "skip", "?"][(word >> 53) & 3],
        PART_NAMES[(word >> 50) & 7] if (word >> 50) & 7 < 7 else "?",
        (word >> 47) & 7, motion)


# ------------------------------------------------------------------------------
# Chaining and stored motion (specification, 4.4 and 4.5)
# ------------------------------------------------------------------------------

class Engine:
    def __init__(self, revision="a0"):
        self.revision = revision
        self.previous = None
        self.line = {}
        self.last_read = {}
        self.left = [None] * 8

    def is_chained(self, ctu):
        if (ctu.ctu_x, ctu.ctu_y) == (0, 0):
            return True
        previous = self.previous
        if previous is None or not previous["chained"]:
            return False
        if previous["picture"] != ctu.picture:
            return False
        if ctu.ctu_x > 0:
            expected = (ctu.ctu_x - 1, ctu.ctu_y)
        else:
            expected = (ctu.config.row_ctus - 1, ctu.ctu_y - 1)
        return (previous["x"], previous["y"]) == expected

    def decide(self, ctu):
        chained = self.is_chained(ctu)
        base = 8 * ctu.ctu_x

        # The above-left entry is the value read by the previous CTU, because
        # that CTU's write-back may already have replaced it.
        read = {entry: self.line.get(entry) for entry in range(base, base + 9)}
        read[base - 1] = self.last_read.get(base - 1, self.line.get(base - 1))
        context = Context(chained=chained,
                          above=[read[base + bx] for bx in range(-1, 9)],
                          left=list(self.left))
        result = decide_ctu(ctu, context, self.revision)

        for bx in range(8):
            self.line[base + bx] = result.final_motion.get((bx, 7))
        self.left = [result.final_motion.get((7, by)) for by in range(8)]
        self.last_read = read
        self.previous = dict(x=ctu.ctu_x, y=ctu.ctu_y, picture=ctu.picture,
                             chained=chained)
        return result


# ------------------------------------------------------------------------------
# Stream parsing (interface, 3)
# ------------------------------------------------------------------------------

def parse_commands(cmd_words, n):
    config = None
    groups = []
    current = None
    for index, word in enumerate(cmd_words):
        kind = word >> 60
        if kind == TYPE_CONFIG:
            config = decode_config(word)
        elif kind == TYPE_HEADER:
            current = dict(header=decode_header(word), config=config,
                           entries=[], index=index)
        elif kind == TYPE_ENTRY and current is not None:
            current["entries"].append(decode_entry(word))
            if len(current["entries"]) == n:
                groups.append(current)
                current = None
    return groups


def parse_streams(sad_beats, cmd_words, col_words, n):
    groups = parse_commands(cmd_words, n)
    if len(sad_beats) < 8 * n * len(groups):
        raise ValueError("SAD stream shorter than the command stream")
    col_groups = [col_words[i:i + 7] for i in range(0, len(col_words) - 6, 7)]
    col_position = 0
    ctus = []
    for number, group in enumerate(groups):
        # A CTU with no configuration in force is discarded and takes no group.
        if group["config"] is None:
            continue
        beats = sad_beats[8 * n * number:8 * n * (number + 1)]
        sads = []
        for k in range(n):
            grid = []
            for row in beats[8 * k:8 * k + 8]:
                grid.extend(decode_sad_beat(row))
            sads.append(grid)
        header = group["header"]
        ctu = Ctu(header["ctu_x"], header["ctu_y"], header["picture"], header["amvp"],
                  group["config"], group["entries"], sads)
        tag = encode_tag(*ctu.tag)
        while col_position < len(col_groups) and col_groups[col_position][0] & 0xFFFFFF != tag:
            col_position += 1
        if col_position == len(col_groups):
            raise ValueError("no collocated group for CTU %s" % (ctu.tag,))
        ctu.collocated = col_groups[col_position]
        col_position += 1
        ctus.append(ctu)
    return ctus


def decide_stream(ctus, revision="a0"):
    engine = Engine(revision)
    return [engine.decide(ctu) for ctu in ctus]


# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------

def expectation_file(stem, revision):
    return stem + ".hex" if revision == "a0" else "%s_%s.hex" % (stem, revision)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(folder):
    folder = Path(folder)
    lengths = read_hex(folder / "len.hex")
    n = lengths[6]
    ctus = parse_streams(read_hex(folder / "sad.hex"), read_hex(folder / "cmd.hex"),
                         read_hex(folder / "col.hex"), n)
    return ctus, n


def main():
    parser = argparse.ArgumentParser(description="Decide a test case and compare it.")
    parser.add_argument("case", help="case folder holding sad.hex, cmd.hex and col.hex")
    parser.add_argument("--dump", action="store_true", help="print the decisions")
    parser.add_argument("--revision", choices=REVISIONS, default="a0",
                        help="layout revision of the decision header (default a0)")
    arguments = parser.parse_args()

    folder = Path(arguments.case)
    revision = arguments.revision
    ctus, _ = read_case(folder)
    chained = [word for result in decide_stream(ctus, revision) for word in result.words]
    unchained = [word for ctu in ctus for word in decide_unchained(ctu, revision).words]
    if arguments.dump:
        for word in chained:
            print("%016x %s" % (word, describe_word(word)))

    failures = 0
    for name, words in ((expectation_file("dec", revision), chained),
                        (expectation_file("dec_unchained", revision), unchained)):
        expected = read_hex(folder / name)
        if expected != words:
            failures += 1
            print("%s: mismatch (%d words expected, %d decided)" % (name, len(expected), len(words)))
        else:
            print("%s: %d words match" % (name, len(words)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
