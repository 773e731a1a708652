# ==============================================================================
# gen_cases.py -- test-case generator for the partition engine
# ==============================================================================

import argparse
import dataclasses
import math
import random
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import partition_model as model
from partition_model import Config, Ctu, MODE_AMVP

MASK64 = (1 << 64) - 1
MV_MIN = -8192
MV_MAX = 8191


# ------------------------------------------------------------------------------
# Hash noise
# ------------------------------------------------------------------------------

def mix(*values):
    state = 0x9E3779B97F4A7C15
    for value in values:
        state ^= value & MASK64
        state = (state * 0xBF58476D1CE4E5B9) & MASK64
        state ^= state >> 31
        state = (state * 0x94D049BB133111EB) & MASK64
        state ^= state >> 29
    return state


def unit(*values):
    return (mix(*values) >> 11) / float(1 << 53)


def clamp_mv(value):
    return max(MV_MIN, min(MV_MAX, value))


# ------------------------------------------------------------------------------
# Scenes
# ------------------------------------------------------------------------------

@dataclass
class Scene:
    config: Config
    picture: int
    seed: int
    motion: dict = field(default_factory=dict)
    texture: dict = field(default_factory=dict)
    collocated: dict = field(default_factory=dict)
    background: tuple = (0, 0, 0)

    @property
    def blocks_wide(self):
        return 2 * self.config.width8

    @property
    def blocks_high(self):
        return 2 * self.config.height8

    def true_motion(self, x4, y4):
        return self.motion.get((x4, y4), self.background)

    def block_texture(self, x4, y4):
        return self.texture.get((x4, y4), 0.3)


def random_motion(rng, refs, spread=48, centre=(0, 0)):
    return (clamp_mv(centre[0] + rng.randint(-spread, spread)),
            clamp_mv(centre[1] + rng.randint(-spread, spread)),
            rng.randrange(refs))


@dataclass
class Style:
    objects: tuple = (2, 6)
    object_size: int = 24
    spread: int = 64
    static_share: float = 0.3
    base_texture: tuple = (0.02, 0.5)
    patches: tuple = (2, 6)
    flat_share: float = 0.4
    bands: int = 0
    still_share: float = 0.25


def random_scene(rng, config, picture, style=None):
    style = style or Style()
    scene = Scene(config, picture, rng.getrandbits(48))
    if rng.random() < style.static_share:
        scene.background = (0, 0, 0)
    else:
        scene.background = random_motion(rng, 1, 40)
    wide, high = scene.blocks_wide, scene.blocks_high

    # Moving objects, painted back to front
    for _ in range(rng.randint(*style.objects)):
        width = rng.randint(1, max(1, min(style.object_size, wide)))
        height = rng.randint(1, max(1, min(style.object_size, high)))
        left = rng.randint(-2, wide - 1)
        top = rng.randint(-2, high - 1)
        motion = random_motion(rng, config.refs, style.spread, scene.background[:2])
        if rng.random() < style.still_share:
            motion = (0, 0, rng.randrange(config.refs))
        for y4 in range(max(0, top), min(high, top + height)):
            for x4 in range(max(0, left), min(wide, left + width)):
                scene.motion[(x4, y4)] = motion

    # Bands across the whole picture, for CU32 partitions
    for _ in range(style.bands):
        motion = random_motion(rng, config.refs, style.spread, scene.background[:2])
        across = rng.random() < 0.5
        start = rng.randint(0, (high if across else wide) - 1)
        thickness = rng.choice([2, 4, 6, 8, 12])
        for y4 in range(high):
            for x4 in range(wide):
                if start <= (y4 if across else x4) < start + thickness:
                    scene.motion[(x4, y4)] = motion

    # Texture: a base level with flat and strong patches
    base = rng.uniform(*style.base_texture)
    for y4 in range(high):
        for x4 in range(wide):
            scene.texture[(x4, y4)] = base * rng.uniform(0.7, 1.3)
    for _ in range(rng.randint(*style.patches)):
        width, height = rng.randint(2, 16), rng.randint(2, 16)
        left, top = rng.randint(0, wide - 1), rng.randint(0, high - 1)
        if rng.random() < style.flat_share:
            level = rng.uniform(0.0, 0.04)
        else:
            level = rng.uniform(0.7, 1.0)
        for y4 in range(top, min(high, top + height)):
            for x4 in range(left, min(wide, left + width)):
                scene.texture[(x4, y4)] = level

    fill_collocated(rng, scene)
    return scene


def fill_collocated(rng, scene, invalid_share=0.2):
    regions_wide = (scene.blocks_wide + 3) // 4
    regions_high = (scene.blocks_high + 3) // 4
    for ry in range(regions_high):
        for rx in range(regions_wide):
            x4 = min(4 * rx + 2, scene.blocks_wide - 1)
            y4 = min(4 * ry + 2, scene.blocks_high - 1)
            mv_x, mv_y, _ = scene.true_motion(x4, y4)
            draw = rng.random()
            if draw < invalid_share:
                word = model.encode_motion_word(rng.randint(MV_MIN, MV_MAX), rng.randint(MV_MIN, MV_MAX),
                                                valid=False, junk_ref=rng.randrange(8))
            elif draw < invalid_share + 0.5:
                word = model.encode_motion_word(mv_x, mv_y, junk_ref=rng.randrange(8))
            elif draw < invalid_share + 0.7:
                word = model.encode_motion_word(clamp_mv(mv_x + rng.randint(-3, 3)),
                                                clamp_mv(mv_y + rng.randint(-3, 3)),
                                                junk_ref=rng.randrange(8))
            else:
                word = model.encode_motion_word(rng.randint(MV_MIN, MV_MAX), rng.randint(MV_MIN, MV_MAX),
                                                junk_ref=rng.randrange(8))
            scene.collocated[(rx, ry)] = word


def sad_value(scene, x4, y4, motion):
    truth = scene.true_motion(x4, y4)
    texture = scene.block_texture(x4, y4)
    noise = unit(scene.seed, x4, y4, motion[0], motion[1], motion[2])
    floor = 1 + (3 + 90 * texture) * (0.5 + noise)
    if motion == truth:
        return min(4095, int(floor))
    distance = abs(motion[0] - truth[0]) + abs(motion[1] - truth[1])
    mismatch = texture * min(4200, 150 * math.sqrt(distance) + 40 * distance) + 8 * min(distance, 25)
    if motion[2] != truth[2]:
        mismatch += texture * 400 + 30
    return min(4095, int(floor + mismatch))


# ------------------------------------------------------------------------------
# CTU stimulus
# ------------------------------------------------------------------------------

def ctu_blocks(scene, ctu_x, ctu_y):
    for by in range(8):
        for bx in range(8):
            x4, y4 = 8 * ctu_x + bx, 8 * ctu_y + by
            yield bx, by, x4, y4, x4 < scene.blocks_wide and y4 < scene.blocks_high


def choose_candidates(rng, scene, ctu_x, ctu_y, n):
    refs = scene.config.refs
    present = Counter(scene.true_motion(x4, y4)
                      for _, _, x4, y4, inside in ctu_blocks(scene, ctu_x, ctu_y) if inside)
    ring = Counter()
    for offset in range(-1, 9):
        for x4, y4 in ((8 * ctu_x + offset, 8 * ctu_y - 1), (8 * ctu_x - 1, 8 * ctu_y + offset),
                       (8 * ctu_x + 8, 8 * ctu_y + offset)):
            if 0 <= x4 < scene.blocks_wide and 0 <= y4 < scene.blocks_high:
                ring[scene.true_motion(x4, y4)] += 1

    candidates = []

    def add(motion):
        if len(candidates) < n:
            candidates.append(motion)

    for motion, _ in present.most_common(max(1, n - 6)):
        add(motion)
    for motion, _ in ring.most_common(2):
        if motion not in candidates:
            add(motion)
    if rng.random() < 0.85 and (0, 0, 0) not in candidates:
        add((0, 0, 0))
    for motion, _ in present.most_common(2):
        add((clamp_mv(motion[0] + rng.choice([-2, -1, 1, 2])),
             clamp_mv(motion[1] + rng.choice([-1, 0, 1])), motion[2]))
        if refs > 1 and rng.random() < 0.4:
            add((motion[0], motion[1], (motion[2] + 1) % refs))
    for _ in range(rng.randint(1, 3)):
        add(random_motion(rng, refs, 600))
    if rng.random() < 0.15:
        add((rng.choice([MV_MIN, MV_MAX]), rng.choice([MV_MIN, MV_MAX, 0]), rng.randrange(refs)))
    for _ in range(rng.randint(0, 2)):
        if candidates:
            add(rng.choice(candidates))
    while len(candidates) < n:
        add(random_motion(rng, refs, 24, scene.background[:2]))

    # Keep the order partly sorted so that low indices favour likely motion
    head = candidates[:3]
    tail = candidates[3:]
    rng.shuffle(tail)
    if rng.random() < 0.5:
        rng.shuffle(head)
    return head + tail


def choose_amvp(rng, scene, candidates):
    style = rng.choices(["background", "candidate", "zero", "far"], [5, 3, 2, 1])[0]
    if style == "background":
        return scene.background[:2]
    if style == "candidate":
        motion = rng.choice(candidates[:4])
        return motion[:2]
    if style == "zero":
        return (0, 0)
    return (rng.choice([MV_MIN, MV_MAX, rng.randint(MV_MIN, MV_MAX)]),
            rng.choice([MV_MIN, MV_MAX, rng.randint(MV_MIN, MV_MAX)]))


def collocated_group(scene, ctu_x, ctu_y):
    regions_wide = (scene.blocks_wide + 3) // 4
    regions_high = (scene.blocks_high + 3) // 4

    def region(rx, ry):
        if rx >= regions_wide or ry >= regions_high:
            return model.encode_motion_word(0, 0, valid=False)
        return scene.collocated[(rx, ry)]

    words = [model.encode_tag(ctu_x, ctu_y, scene.picture)]
    for j in range(4):
        words.append(region(2 * ctu_x + (j & 1), 2 * ctu_y + (j >> 1)))
    if ctu_x + 1 < scene.config.row_ctus:
        words.append(region(2 * ctu_x + 2, 2 * ctu_y))
        words.append(region(2 * ctu_x + 2, 2 * ctu_y + 1))
    else:
        words.append(model.encode_motion_word(0, 0, valid=False))
        words.append(model.encode_motion_word(0, 0, valid=False))
    return words


def build_ctu(rng, scene, ctu_x, ctu_y, n, candidates=None, amvp=None):
    if candidates is None:
        candidates = choose_candidates(rng, scene, ctu_x, ctu_y, n)
    if amvp is None:
        amvp = choose_amvp(rng, scene, candidates)
    sads = []
    for motion in candidates:
        grid = []
        for bx, by, x4, y4, inside in ctu_blocks(scene, ctu_x, ctu_y):
            # Blocks outside the picture carry arbitrary SADs that must never count.
            grid.append(sad_value(scene, x4, y4, motion) if inside else rng.randrange(4096))
        sads.append(grid)
    return Ctu(ctu_x, ctu_y, scene.picture, amvp, scene.config, list(candidates), sads,
               collocated_group(scene, ctu_x, ctu_y))


# ------------------------------------------------------------------------------
# Stream encoding
# ------------------------------------------------------------------------------

UNKNOWN_TYPES = [0, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15]


@dataclass
class Noise:
    ignored_bits: float = 0.3
    unknown_words: float = 0.1
    stray_entries: float = 0.05
    sad_nibbles: float = 0.1


class CaseStream:
    def __init__(self, rng, n, noise=None):
        self.rng = rng
        self.n = n
        self.noise = noise or Noise()
        self.cmd = []
        self.sad = []
        self.col = []
        self.ctus = []
        self.first_words = []
        self.pending = []
        self.checks = []

    def junk(self, bits):
        return self.rng.getrandbits(bits) if self.rng.random() < self.noise.ignored_bits else 0

    def unknown_word(self):
        return (self.rng.choice(UNKNOWN_TYPES) << 60) | self.rng.getrandbits(60)

    def config(self, config):
        self.pending.append(model.encode_config(config, self.junk(31)))

    def add(self, ctu):
        rng = self.rng
        self.first_words.append(len(self.cmd))
        self.cmd.extend(self.pending)
        self.pending = []

        # Header and entries, with dropped words among them
        self.cmd.append(model.encode_header(ctu.ctu_x, ctu.ctu_y, ctu.picture, ctu.amvp, self.junk(8)))
        for motion in ctu.candidates:
            if rng.random() < self.noise.unknown_words / 4:
                self.cmd.append(self.unknown_word())
            self.cmd.append(model.encode_entry(motion, self.junk(29)))
        if rng.random() < self.noise.unknown_words:
            self.cmd.append(self.unknown_word())
        if rng.random() < self.noise.stray_entries:
            self.cmd.append(model.encode_entry(random_motion(rng, ctu.config.refs, 100), self.junk(29)))

        # SAD beats, candidate-major
        dirty = rng.random() < 0.5
        for grid in ctu.sads:
            for by in range(8):
                row = grid[8 * by:8 * by + 8]
                nibbles = None
                if dirty:
                    nibbles = [rng.randrange(1, 16) if rng.random() < self.noise.sad_nibbles else 0
                               for _ in range(8)]
                self.sad.append(model.encode_sad_beat(row, nibbles))

        self.col.extend(ctu.collocated)
        self.ctus.append(ctu)


def format_lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def same_ctu(built, parsed):
    return (built.tag == parsed.tag and built.amvp == parsed.amvp
            and built.config == parsed.config and built.candidates == parsed.candidates
            and built.sads == parsed.sads and built.collocated == parsed.collocated)


def finish(stream, folder):
    # Decide what the model reads back from the encoded streams.
    parsed = model.parse_streams(stream.sad, stream.cmd, stream.col, stream.n)
    if len(parsed) != len(stream.ctus):
        raise SystemExit("CTU count changed in the round trip")
    for built, read in zip(stream.ctus, parsed):
        if not same_ctu(built, read):
            raise SystemExit("CTU %s changed in the round trip" % (built.tag,))

    engine = model.Engine()
    chained = [engine.decide(ctu) for ctu in parsed]
    unchained = [model.decide_unchained(ctu) for ctu in parsed]

    dec, dec_unchained, index = [], [], []
    for first, result, alone in zip(stream.first_words, chained, unchained):
        index.append(first | (len(dec) << 16) | (len(dec_unchained) << 32))
        dec.extend(result.words)
        dec_unchained.extend(alone.words)

    # A1 expectation, decided again in that revision
    engine_a1 = model.Engine("a1")
    dec_a1 = [word for ctu in parsed for word in engine_a1.decide(ctu).words]
    dec_unchained_a1 = [word for ctu in parsed for word in model.decide_unchained(ctu, "a1").words]
    flag = 1 << model.CHAINED_BIT
    for words, words_a1 in ((dec, dec_a1), (dec_unchained, dec_unchained_a1)):
        if [word & ~flag if word >> 63 else word for word in words_a1] != words:
            raise SystemExit("the A1 words differ from A0 beyond the chained flag")

    folder.mkdir(parents=True, exist_ok=True)
    files = {
        "sad.hex": format_lines(stream.sad, 32),
        "cmd.hex": format_lines(stream.cmd, 16),
        "col.hex": format_lines(stream.col, 8),
        "dec.hex": format_lines(dec, 16),
        "dec_unchained.hex": format_lines(dec_unchained, 16),
        "dec_a1.hex": format_lines(dec_a1, 16),
        "dec_unchained_a1.hex": format_lines(dec_unchained_a1, 16),
        "ctu.hex": format_lines(index, 16),
        "len.hex": format_lines([len(stream.sad), len(stream.cmd), len(stream.col), len(dec),
                                 len(dec_unchained), len(index), stream.n, 0], 8),
    }
    for name, text in files.items():
        (folder / name).write_text(text)
    return chained, unchained


# ------------------------------------------------------------------------------
# Random cases
# ------------------------------------------------------------------------------

def paint_corner(rng, scene, ctu_x, ctu_y):
    # CTU (ctu_x, ctu_y) merges the motion of its above-left block, which its left
    # neighbour does not hold at (7,7), so a stale above-left entry changes it.
    corner = random_motion(rng, scene.config.refs, 40)
    left = random_motion(rng, scene.config.refs, 40)
    above = random_motion(rng, scene.config.refs, 40)
    x0, y0 = 8 * ctu_x, 8 * ctu_y
    for y4 in range(y0 - 8, y0 + 8):
        for x4 in range(x0 - 8, x0 + 8):
            if x4 >= x0 and y4 >= y0:
                motion, texture = corner, 0.02
            elif x4 >= x0 - 2 and y4 >= y0 - 2 and x4 < x0 and y4 < y0:
                motion, texture = corner, 0.8
            elif x4 < x0 and y4 >= y0:
                motion, texture = left, 0.8
            else:
                motion, texture = above, 0.8
            scene.motion[(x4, y4)] = motion
            scene.texture[(x4, y4)] = texture
    for rx in (2 * ctu_x, 2 * ctu_x + 1):
        for ry in (2 * ctu_y, 2 * ctu_y + 1):
            scene.collocated[(rx, ry)] = invalid_word()


def add_picture(stream, rng, config, picture, style=None, corners=()):
    scene = random_scene(rng, config, picture, style)
    for ctu_x, ctu_y in corners:
        paint_corner(rng, scene, ctu_x, ctu_y)
    stream.config(config)
    rows = (config.height8 + 3) // 4
    for ctu_y in range(rows):
        for ctu_x in range(config.row_ctus):
            stream.add(build_ctu(rng, scene, ctu_x, ctu_y, stream.n))
    return scene


def stale_above_left(results):
    # CTUs whose words change when entry 8c-1 holds the left CTU's write-back
    count = 0
    for previous, result in zip(results, results[1:]):
        context = result.context
        if context.chained and result.ctu.ctu_x > 0 and result.ctu.ctu_y > 0:
            stale = model.Context(True, [previous.final_motion.get((7, 7))] + context.above[1:],
                                  context.left)
            count += model.decide_ctu(result.ctu, stale).words != result.words
    return count


def stale_sensitive(results):
    return stale_above_left(results) >= 1


def stale_twice(results):
    return stale_above_left(results) >= 2


def early_config_sensitive(results):
    # The last CTU of each picture must decide differently under the next configuration.
    boundaries = 0
    for result, following in zip(results, results[1:]):
        if result.ctu.config != following.ctu.config:
            early = dataclasses.replace(result.ctu, config=following.ctu.config)
            if model.decide_ctu(early, result.context).words == result.words:
                return False
            boundaries += 1
    return boundaries >= 2


def case_workload(n):
    rng = random.Random(0x5701)
    stream = CaseStream(rng, n)
    stream.checks = [(48, [("DR-7 stale above-left entry changes a CTU", stale_sensitive)])]
    add_picture(stream, rng, Config(36, 30, 12, 2), 0, corners=[(4, 1)])
    add_picture(stream, rng, Config(52, 30, 12, 4), 1,
                Style(objects=(10, 20), object_size=6, spread=8, static_share=0.5,
                      base_texture=(0.3, 0.8)))
    return stream


def forced_splits(results):
    right = bottom = False
    for result in results:
        if model.cu_status(result.ctu, model.CU32) == "crossing":
            config = result.ctu.config
            right |= result.ctu.ctu_x == config.row_ctus - 1 and config.width8 % 4 != 0
            bottom |= 32 * result.ctu.ctu_y + 32 > config.height
    return right and bottom


def case_edges(n):
    rng = random.Random(0xED6E)
    stream = CaseStream(rng, n, Noise(unknown_words=0.2, sad_nibbles=0.2))
    stream.checks = [(25, [("forced splits at the right and bottom edges", forced_splits)])]
    pictures = [
        (Config(0, 9, 5, 1), 253),
        (Config(255, 10, 6, 2), 254),
        (Config(17, 11, 7, 4), 255),
        (Config(60, 8, 8, 2), 0),
        (Config(100, 1, 1, 1), 1),
        (Config(33, 6, 3, 4), 2),
    ]
    for config, picture in pictures:
        add_picture(stream, rng, config, picture,
                    Style(objects=(2, 5), object_size=10, spread=32))
    return stream


def case_configs(n):
    rng = random.Random(0xC0F6)
    stream = CaseStream(rng, n)
    stream.checks = [(18, [("DR-4 next configuration changes the last CTUs", early_config_sensitive)])]
    add_picture(stream, rng, Config(40, 20, 8, 1), 40)
    add_picture(stream, rng, Config(80, 12, 8, 2), 41)
    add_picture(stream, rng, Config(255, 7, 4, 4), 42,
                Style(objects=(0, 1), bands=3, spread=32, base_texture=(0.6, 0.9)))
    return stream


def case_long(n):
    rng = random.Random(0x1096)
    stream = CaseStream(rng, n)
    stream.checks = [(24, [("DR-7 stale above-left entry changes two CTUs", stale_twice)])]
    config = Config(48, 16, 12, 2)
    add_picture(stream, rng, config, 7, corners=[(1, 1), (3, 2)])
    add_picture(stream, rng, config, 8,
                Style(objects=(30, 60), object_size=3, spread=12, static_share=0.5,
                      base_texture=(0.4, 0.9), flat_share=0.2))
    return stream


# ------------------------------------------------------------------------------
# Broken chain
# ------------------------------------------------------------------------------

# Pictures of four CTUs a row and two rows, each given by the CTUs that the
# stream carries, in stream order
CHAIN_PICTURES = [
    (60, [(0, 0), (1, 0), (3, 0), (0, 1), (1, 1), (2, 1), (3, 1)]),
    (61, [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (2, 1), (3, 1)]),
    (62, [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1)]),
    (63, [(1, 1), (2, 1), (3, 1)]),
    (64, [(0, 0), (1, 0), (2, 0), (3, 0)]),
    (65, [(0, 1), (1, 1), (2, 1), (3, 1)]),
]

CHAIN_FLAGS = ([True, True] + [False] * 5 + [True] * 3 + [False] * 4
               + [True] * 5 + [False] * 3 + [True] * 4 + [False] * 4)


class BreakBlindEngine(model.Engine):
    # Chains every CTU that follows a chained one, as an engine that misses
    # the raster and picture checks would.
    def is_chained(self, ctu):
        if (ctu.ctu_x, ctu.ctu_y) == (0, 0):
            return True
        return self.previous is not None and self.previous["chained"]


def chain_flags_as_planned(results):
    return [result.chained for result in results] == CHAIN_FLAGS


def breaks_change_decisions(results):
    # The first CTU after each break must decide otherwise with its
    # neighbours, so that a break is seen in A0 too.
    engine = BreakBlindEngine()
    blind = [engine.decide(result.ctu) for result in results]
    breaks = 0
    for previous, result, other in zip(results, results[1:], blind[1:]):
        if previous.chained and not result.chained:
            if other.words == result.words:
                return False
            breaks += 1
    return breaks == 4


# Seed of the chain_break case for each candidate count. At 20 candidates the
# 12-candidate seed gave a break that did not change the next CTU's decision,
# so the first later seed whose breaks all do is taken (found by trying
# 0xC4A2 up; 0xC4A3 to 0xC4A6 lost that property).
CHAIN_BREAK_SEEDS = {12: 0xC4A2, 20: 0xC4A7}


def case_chain_break(n):
    rng = random.Random(CHAIN_BREAK_SEEDS.get(n, 0xC4A2))
    stream = CaseStream(rng, n)
    stream.checks = [(30, [("chain broken by skipped CTUs and picture changes", chain_flags_as_planned),
                           ("the first CTU after each break decides otherwise with neighbours",
                            breaks_change_decisions)])]
    config = Config(44, 16, 8, 2)
    for picture, positions in CHAIN_PICTURES:
        scene = random_scene(rng, config, picture)
        stream.config(config)
        for ctu_x, ctu_y in positions:
            stream.add(build_ctu(rng, scene, ctu_x, ctu_y, n))
    return stream


# ------------------------------------------------------------------------------
# Coverage tally
# ------------------------------------------------------------------------------

MODE_NAMES = ["AMVP", "merge", "skip"]


def tally(results, counts=None):
    counts = counts if counts is not None else Counter()
    for result in results:
        if len(result.words) == 33:
            counts["32 words"] += 1
        for decision in result.coded:
            size = 8 << decision.cu.size
            counts["CU%d %s %s" % (size, MODE_NAMES[decision.mode],
                                    model.PART_NAMES[decision.part])] += 1
            if decision.trace.get("recoded"):
                counts["recoded"] += 1
            if decision.mode != MODE_AMVP:
                counts["merge index %d" % decision.merge_index] += 1
                if decision.merge_index != decision.trace["phase3_index"]:
                    counts["index changed"] += 1
                built = decision.trace["list"]
                source = built["entries"][decision.merge_index][1]
                if source == "T":
                    counts["temporal word %d %s" % (built["temporal"]["word"],
                                                    built["temporal"]["position"])] += 1
                else:
                    counts["source %s" % source] += 1
                for item in built["pruned"]:
                    counts["pruned %s" % item] += 1
            if len(decision.motions) == 2 and decision.motions[0][2] != decision.motions[1][2]:
                counts["two references"] += 1
        for cu, decision in result.depth.items():
            if decision.trace["merge"] is None:
                counts["no merge choice"] += 1
        for cu, (cost, split) in result.tree.items():
            if split and model.cu_status(result.ctu, cu) == "crossing":
                counts["forced split CU%d" % (8 << cu.size)] += 1
    return counts


def stream_tally(stream, counts):
    for beat in stream.sad:
        for column in range(8):
            field = (beat >> (16 * column)) & 0xFFFF
            counts["SAD 4095"] += (field & 0xFFF) == 4095
            counts["SAD junk in bits 15:12"] += field >> 12 != 0
    for word in stream.cmd:
        kind = word >> 60
        counts["command words of unknown type"] += kind not in (1, 2, 3)
    for ctu in stream.ctus:
        counts["lambda %d" % ctu.config.lambda_] += 1
        counts["references %d" % ctu.config.refs] += 1
        extreme = any(value in (MV_MIN, MV_MAX) for motion in ctu.candidates for value in motion[:2])
        counts["candidates at the extremes"] += extreme
        counts["predictor at the extremes"] += any(value in (MV_MIN, MV_MAX) for value in ctu.amvp)
        counts["invalid collocated words"] += sum(1 for word in ctu.collocated[1:] if not word >> 31)
    return counts


REQUIRED = (
    ["CU8 AMVP %s" % name for name in model.PART_NAMES[:3]]
    + ["CU%d AMVP %s" % (size, name) for size in (16, 32) for name in model.PART_NAMES]
    + ["CU%d %s 2Nx2N" % (size, mode) for size in (8, 16, 32) for mode in ("merge", "skip")]
    + ["merge index %d" % index for index in range(5)]
    + ["source %s" % source for source in ("A1", "B1", "B0", "A0", "B2")]
    + ["temporal word %d bottom-right" % word for word in (5, 6)]
    + ["recoded", "index changed", "pruned B2 full", "32 words", "no merge choice",
       "forced split CU16", "forced split CU32", "two references", "SAD 4095",
       "SAD junk in bits 15:12", "command words of unknown type", "lambda 0", "lambda 255",
       "references 1", "references 2", "references 4", "candidates at the extremes",
       "predictor at the extremes", "invalid collocated words"]
)


# ------------------------------------------------------------------------------
# Directed case
# ------------------------------------------------------------------------------

def painted_scene(config, picture, seed, motion, texture, collocated):
    scene = Scene(config, picture, seed)
    for y4 in range(scene.blocks_high):
        for x4 in range(scene.blocks_wide):
            scene.motion[(x4, y4)] = motion(x4, y4)
            scene.texture[(x4, y4)] = texture(x4, y4)
    scene.collocated = dict(collocated)
    return scene


def filled_candidates(rng, motions, n, refs):
    candidates = list(motions)[:n]
    while len(candidates) < n:
        candidates.append(random_motion(rng, refs, 400, (200, -150)))
    return candidates


def invalid_word():
    return model.encode_motion_word(0, 0, valid=False)


def region_words(words):
    # Picture regions (rx, ry) of a one-CTU-high picture, from a flat list
    return {(index % (len(words) // 2), index // (len(words) // 2)): word
            for index, word in enumerate(words)}


def coded_in(result, size, index):
    for decision in result.coded:
        if decision.cu.size == size and decision.cu.index == index:
            return decision
    return None


def chosen_entry(decision):
    built = decision.trace["list"]
    return built["entries"][decision.merge_index], built


def search(trials, build, checks):
    for parameters in trials:
        ctus = build(**parameters)
        engine = model.Engine()
        results = [engine.decide(ctu) for ctu in ctus]
        if all(check(results) for _, check in checks):
            return ctus
    raise RuntimeError("no stimulus shows %s" % ", ".join(what for what, _ in checks))


# DR-1: phase-4 lists differ from the same-depth hypothesis
P_MOTION = (8, 0, 0)


def build_recode(n, picture, q_motion, texture, lambda_, region1):
    config = Config(lambda_, 4, 4, 1)
    others = {(6, 0): (-20, 12, 0), (4, 2): (16, -24, 0), (6, 2): (30, 30, 0)}

    def motion(x4, y4):
        if x4 < 4 and y4 < 4:
            return q_motion if (x4 >= 2 and y4 < 2) else P_MOTION
        if x4 >= 4 and y4 < 4:
            return q_motion if (x4 < 6 and y4 < 2) else others[(x4 & ~1, y4 & ~1)]
        return (-8, -8, 0) if y4 >= 4 and x4 < 4 else (12, -4, 0)

    def block_texture(x4, y4):
        if (2 <= x4 < 6) and y4 < 2:
            return texture
        return 0.5 if x4 < 4 or y4 >= 4 else 0.8

    words = [model.encode_motion_word(*P_MOTION[:2]), region1,
             model.encode_motion_word(-8, -8), invalid_word()]
    scene = painted_scene(config, picture, 0xD1 + picture, motion, block_texture,
                          region_words(words))
    rng = random.Random(picture)
    candidates = filled_candidates(rng, [P_MOTION, q_motion, (-20, 12, 0), (16, -24, 0),
                                         (30, 30, 0), (-8, -8, 0), (12, -4, 0), (0, 0, 0)], n, 1)
    return [build_ctu(rng, scene, 0, 0, n, candidates=candidates, amvp=P_MOTION[:2])]


def recode_trials(n, picture, region1):
    for lambda_ in (20, 12, 30, 40):
        for q_motion in ((4, 0, 0), (0, 4, 0), (6, 2, 0), (8, 4, 0)):
            for step in range(1, 40):
                yield dict(n=n, picture=picture, q_motion=q_motion, texture=0.01 * step,
                           lambda_=lambda_, region1=region1)


def shows_recode(results):
    return any(d.trace.get("recoded") for d in results[0].coded)


def shows_index_change(results):
    return any(d.mode != MODE_AMVP and d.merge_index != d.trace["phase3_index"]
               for d in results[0].coded)


# DR-2: CU16 1 takes word 6, and a CTU at the right picture edge
def build_temporal(n, picture, texture, lambda_):
    config = Config(lambda_, 8, 4, 2)
    r_motion = (-36, 20, 0)
    quadrant_motion = {(0, 0): (10, 2, 0), (1, 0): r_motion, (0, 1): (-6, 14, 1), (1, 1): (22, -10, 0),
                       (2, 0): (4, 4, 0), (3, 0): (4, 4, 0), (2, 1): (-6, 14, 1), (3, 1): (4, 4, 0)}

    def motion(x4, y4):
        return quadrant_motion[(x4 // 4, y4 // 4)]

    def block_texture(x4, y4):
        return texture if (x4 // 4, y4 // 4) == (1, 0) else 0.6

    words = [model.encode_motion_word(10, 2), model.encode_motion_word(40, 40),
             model.encode_motion_word(4, 4), invalid_word(),
             model.encode_motion_word(-6, 14), model.encode_motion_word(22, -10),
             model.encode_motion_word(*r_motion[:2]), model.encode_motion_word(4, 4)]
    scene = painted_scene(config, picture, 0xD2, motion, block_texture, region_words(words))
    rng = random.Random(picture + lambda_)
    motions = [(10, 2, 0), r_motion, (-6, 14, 1), (22, -10, 0), (4, 4, 0), (0, 0, 0), (0, 0, 1)]
    ctus = []
    for ctu_x in range(2):
        candidates = filled_candidates(rng, motions, n, 2)
        ctus.append(build_ctu(rng, scene, ctu_x, 0, n, candidates=candidates, amvp=(0, 0)))
    return ctus


def temporal_trials(n, picture):
    for lambda_ in (24, 16, 32, 48):
        for step in range(0, 30):
            yield dict(n=n, picture=picture, texture=0.01 * step, lambda_=lambda_)


def shows_word6(results):
    decision = coded_in(results[0], model.SIZE_CU16, 1)
    if decision is None or decision.mode == MODE_AMVP:
        return False
    (motion, source), built = chosen_entry(decision)
    group = results[0].ctu.collocated
    others = {model.decode_motion_word(word) for word in group[1:6]}
    return source == "T" and built["temporal"]["word"] == 6 and motion not in others


def shows_right_edge(results):
    edge = results[1]
    for decision in edge.depth.values():
        temporal = decision.trace["list"]["temporal"]
        if decision.cu.bx0 + decision.cu.span == 8 and temporal and temporal["position"] == "centre":
            return model.decode_motion_word(edge.ctu.collocated[6]) is None
    return False


# DR-3: pruning pulls zero candidates into the list
def build_zero(n, picture, texture, lambda_):
    config = Config(lambda_, 4, 4, 4)
    moving = (24, 8, 0)
    still = {(2, 2): (0, 0, 2), (6, 6): (0, 0, 3)}

    def motion(x4, y4):
        return still.get((x4 & ~1, y4 & ~1), moving)

    words = [invalid_word(), model.encode_motion_word(24, 8), model.encode_motion_word(24, 8),
             invalid_word()]
    scene = painted_scene(config, picture, 0xD3, motion, lambda x4, y4: texture, region_words(words))
    rng = random.Random(picture)
    candidates = filled_candidates(rng, [moving, (0, 0, 0), (0, 0, 2), (0, 0, 3), (0, 0, 1)], n, 4)
    return [build_ctu(rng, scene, 0, 0, n, candidates=candidates, amvp=moving[:2])]


def zero_trials(n, picture):
    for lambda_ in (20, 30, 12, 45):
        for step in range(3, 10):
            yield dict(n=n, picture=picture, texture=0.1 * step, lambda_=lambda_)


def shows_pruned_zero(results):
    found = set()
    for decision in results[0].coded:
        if decision.mode == MODE_AMVP:
            continue
        (motion, source), built = chosen_entry(decision)
        if source.startswith("Z") and built["pruned"]:
            found.add(decision.merge_index)
    return {3, 4} <= found


# DR-5: the largest record set, and AMP CU16s with two references
def build_words(n, picture, texture, lambda_):
    config = Config(lambda_, 4, 4, 2)
    motions = [(4, 0, 0), (-4, 4, 1), (8, -4, 1), (-8, 8, 0)]

    def motion(x4, y4):
        quadrant = (x4 // 4) ^ (y4 // 4)
        if quadrant == 0:
            return motions[y4 & 1]
        return motions[2 + (x4 & 1)]

    words = [invalid_word()] * 4
    scene = painted_scene(config, picture, 0xD5, motion, lambda x4, y4: texture, region_words(words))
    rng = random.Random(picture)
    candidates = filled_candidates(rng, motions + [(0, 0, 0)], n, 2)
    return [build_ctu(rng, scene, 0, 0, n, candidates=candidates, amvp=(0, 0))]


def words_trials(n, picture):
    for lambda_ in (4, 8, 2, 12, 0):
        for step in range(5, 11):
            yield dict(n=n, picture=picture, texture=0.1 * step, lambda_=lambda_)


def shows_full_record(results):
    result = results[0]
    return (len(result.coded) == 16 and len(result.words) == 33
            and all(d.mode == MODE_AMVP and d.part in (1, 2) for d in result.coded))


AMP_LAYOUT = [
    (3, lambda dx, dy: dy < 1, (6, 2, 0), (-10, 6, 2)),
    (4, lambda dx, dy: dy < 3, (14, -8, 1), (2, 18, 3)),
    (5, lambda dx, dy: dx < 1, (-14, -2, 3), (20, 4, 0)),
    (6, lambda dx, dy: dx < 3, (-2, 12, 1), (16, 16, 2)),
]


def build_amp(n, picture, texture, lambda_):
    config = Config(lambda_, 4, 4, 4)

    def motion(x4, y4):
        _, first, motion0, motion1 = AMP_LAYOUT[(y4 // 4) * 2 + x4 // 4]
        return motion0 if first(x4 % 4, y4 % 4) else motion1

    words = [invalid_word()] * 4
    scene = painted_scene(config, picture, 0xD6, motion, lambda x4, y4: texture, region_words(words))
    rng = random.Random(picture)
    motions = [m for layout in AMP_LAYOUT for m in layout[2:]] + [(0, 0, 0)]
    candidates = filled_candidates(rng, motions, n, 4)
    return [build_ctu(rng, scene, 0, 0, n, candidates=candidates, amvp=(4, 4))]


def amp_trials(n, picture):
    for lambda_ in (20, 30, 12, 45):
        for step in range(5, 11):
            yield dict(n=n, picture=picture, texture=0.1 * step, lambda_=lambda_)


def shows_amp_references(results):
    result = results[0]
    parts = set()
    for j in range(4):
        decision = coded_in(result, model.SIZE_CU16, j)
        if decision is None or decision.mode != MODE_AMVP or decision.part < 3:
            return False
        if decision.motions[0][2] == decision.motions[1][2]:
            return False
        parts.add(decision.part)
    return parts == {3, 4, 5, 6}


def build_word5(n, picture, texture, lambda_):
    config = Config(lambda_, 8, 4, 2)
    w_motion = (18, -30, 0)
    cu8_motion = {(4, 0): (-12, 6, 1), (6, 0): w_motion, (4, 2): (30, 2, 0), (6, 2): (2, 26, 1)}

    def motion(x4, y4):
        if 4 <= x4 < 8 and y4 < 4:
            return cu8_motion[(x4 & ~1, y4 & ~1)]
        return (10, 2, 0) if x4 < 4 else (-4, -4, 0)

    def block_texture(x4, y4):
        return texture if (x4 & ~1, y4 & ~1) == (6, 0) else 0.8

    words = [model.encode_motion_word(10, 2), model.encode_motion_word(30, 2),
             model.encode_motion_word(*w_motion[:2]), model.encode_motion_word(-4, -4),
             invalid_word(), model.encode_motion_word(-4, -4),
             model.encode_motion_word(-4, -4), invalid_word()]
    scene = painted_scene(config, picture, 0xD4, motion, block_texture, region_words(words))
    rng = random.Random(picture + lambda_)
    motions = [(10, 2, 0), (-12, 6, 1), w_motion, (30, 2, 0), (2, 26, 1), (-4, -4, 0), (0, 0, 0)]
    return [build_ctu(rng, scene, ctu_x, 0, n, candidates=filled_candidates(rng, motions, n, 2),
                      amvp=(0, 0)) for ctu_x in range(2)]


def shows_word5(results):
    decision = coded_in(results[0], model.SIZE_CU8, 5)
    if decision is None or decision.mode == MODE_AMVP:
        return False
    (motion, source), built = chosen_entry(decision)
    return source == "T" and built["temporal"]["word"] == 5


# Every partition at CU32 and at CU16, one CTU each in a row of seven
def sweep_motions(k, j, refs):
    return ((8 + 6 * j + 30 * k, 4 - 5 * j, j % refs),
            (-10 - 4 * j - 20 * k, 14 + 3 * j, (j + 1) % refs))


def build_sweep(n, picture, texture, lambda_, size):
    config = Config(lambda_, 28, 4, 2)

    def motion(x4, y4):
        k = x4 // 8
        bx, by = x4 % 8, y4 % 8
        if size == model.SIZE_CU32:
            part, span, j, dx, dy = k, 8, 0, bx, by
        else:
            j = (by // 4) * 2 + bx // 4
            part, span, dx, dy = (k + j) % 7, 4, bx % 4, by % 4
        first, second = sweep_motions(k, j, config.refs)
        return first if (dx, dy) in model.part_pus(part, span)[0] else second

    words = [invalid_word()] * 28
    scene = painted_scene(config, picture, 0xD8 + size, motion, lambda x4, y4: texture,
                          region_words(words))
    rng = random.Random(picture)
    ctus = []
    for k in range(7):
        motions = [m for j in range(4) for m in sweep_motions(k, j, config.refs)]
        if size == model.SIZE_CU32:
            motions = list(sweep_motions(k, 0, config.refs))
        candidates = filled_candidates(rng, motions + [(0, 0, 0)], n, 2)
        ctus.append(build_ctu(rng, scene, k, 0, n, candidates=candidates, amvp=(0, 0)))
    return ctus


def sweep_trials(n, picture, size):
    for lambda_ in (20, 30, 12, 45):
        for step in range(5, 11):
            yield dict(n=n, picture=picture, texture=0.1 * step, lambda_=lambda_, size=size)


def shows_cu32_parts(results):
    for k, result in enumerate(results):
        if len(result.coded) != 1 or result.coded[0].cu.size != model.SIZE_CU32:
            return False
        if result.coded[0].part != k:
            return False
    return True


def shows_cu16_parts(results):
    for k, result in enumerate(results):
        for j in range(4):
            decision = coded_in(result, model.SIZE_CU16, j)
            if decision is None or decision.part != (k + j) % 7:
                return False
    return True


# Spatial sources A0 and B2, and B2 left out of a full list
NEIGHBOUR_MOTIONS = {
    0: (12, 0, 0), 1: (-6, 10, 1), 2: (20, -8, 0), 3: (12, 0, 0),
    4: (-18, -4, 0), 5: (-18, -4, 0), 6: (4, 22, 1), 7: (-22, 14, 0),
    8: (16, 16, 1), 9: (16, 16, 1), 10: (-10, -20, 0), 11: (26, 6, 1),
    12: (26, 6, 1), 13: (2, -14, 0), 14: (2, -14, 0), 15: (2, -14, 0),
}


def build_neighbours(n, picture, texture, lambda_):
    config = Config(lambda_, 4, 4, 2)

    def motion(x4, y4):
        return NEIGHBOUR_MOTIONS[model.z_index(x4, y4) >> 2]

    words = [invalid_word()] * 4
    scene = painted_scene(config, picture, 0xDA, motion, lambda x4, y4: texture, region_words(words))
    rng = random.Random(picture)
    motions = sorted(set(NEIGHBOUR_MOTIONS.values())) + [(0, 0, 0)]
    candidates = filled_candidates(rng, motions, n, 2)
    return [build_ctu(rng, scene, 0, 0, n, candidates=candidates, amvp=(0, 0))]


def neighbour_trials(n, picture):
    for lambda_ in (30, 45, 20, 60):
        for step in range(5, 11):
            yield dict(n=n, picture=picture, texture=0.1 * step, lambda_=lambda_)


def chosen_sources(results):
    sources = set()
    for decision in results[0].coded:
        if decision.mode != MODE_AMVP:
            (_, source), built = chosen_entry(decision)
            sources.add(source)
            if "B2 full" in built["pruned"]:
                sources.add("B2 full")
    return sources


def shows_neighbour_sources(results):
    return {"A0", "B2", "B2 full"} <= chosen_sources(results)


# Vectors and predictor at the 14-bit extremes
EXTREME_MOTIONS = [(MV_MIN, MV_MAX, 3), (MV_MAX, MV_MIN, 0), (MV_MIN, MV_MIN, 1), (MV_MAX, MV_MAX, 2)]


def build_extremes(n, picture, texture, lambda_):
    config = Config(lambda_, 4, 4, 4)

    def motion(x4, y4):
        return EXTREME_MOTIONS[(y4 // 4) * 2 + x4 // 4]

    words = [model.encode_motion_word(MV_MIN, MV_MAX), model.encode_motion_word(MV_MAX, MV_MIN),
             invalid_word(), model.encode_motion_word(MV_MAX, MV_MAX)]
    scene = painted_scene(config, picture, 0xD7, motion, lambda x4, y4: texture, region_words(words))
    rng = random.Random(picture)
    candidates = filled_candidates(rng, EXTREME_MOTIONS, n, 4)
    return [build_ctu(rng, scene, 0, 0, n, candidates=candidates, amvp=(MV_MAX, MV_MIN))]


def extremes_trials(n, picture):
    for lambda_ in (255, 200, 128):
        for step in range(5, 11):
            yield dict(n=n, picture=picture, texture=0.1 * step, lambda_=lambda_)


def shows_extremes(results):
    motions = {motion for decision in results[0].coded for motion in decision.motions}
    no_merge = any(decision.trace["merge"] is None for decision in results[0].depth.values())
    return (results[0].ctu.config.lambda_ == 255 and no_merge
            and all(motion in motions for motion in EXTREME_MOTIONS))


# Merge index 4 where bit 1 of lambda weighs in its rate
LAST_ZERO = (0, 0, 4)


def build_last_index(n, picture, texture, lambda_):
    config = Config(lambda_, 4, 4, 5)
    words = [invalid_word()] * 4
    scene = painted_scene(config, picture, 0xDB, lambda x4, y4: LAST_ZERO, lambda x4, y4: texture,
                          region_words(words))
    rng = random.Random(picture)
    candidates = filled_candidates(rng, [LAST_ZERO, (0, 0, 0), (0, 0, 2), (6, -4, 1)], n, 5)
    return [build_ctu(rng, scene, 0, 0, n, candidates=candidates, amvp=(0, 0))]


def last_index_trials(n, picture):
    for lambda_ in (30, 22, 46, 14):
        for step in range(1, 10):
            yield dict(n=n, picture=picture, texture=0.05 * step, lambda_=lambda_)


def shows_last_index(results):
    result = results[0]
    if len(result.coded) != 1 or result.coded[0].cu != model.CU32:
        return False
    decision = result.coded[0]
    return (decision.mode != MODE_AMVP and decision.merge_index == 4
            and result.ctu.config.lambda_ & 2 != 0)


# CU8 9 without a temporal candidate merges a zero candidate past reference 0
def build_cu8_zero(n, picture, texture, lambda_):
    config = Config(lambda_, 4, 4, 2)
    moving = (20, 10, 0)
    still = (0, 0, 1)

    def motion(x4, y4):
        return still if (x4 & ~1, y4 & ~1) == (2, 4) else moving

    words = [invalid_word()] * 4
    scene = painted_scene(config, picture, 0xDC, motion, lambda x4, y4: texture, region_words(words))
    rng = random.Random(picture)
    candidates = filled_candidates(rng, [moving, still, (0, 0, 0)], n, 2)
    return [build_ctu(rng, scene, 0, 0, n, candidates=candidates, amvp=moving[:2])]


def cu8_zero_trials(n, picture):
    for lambda_ in (20, 30, 12):
        for step in range(3, 11):
            yield dict(n=n, picture=picture, texture=0.1 * step, lambda_=lambda_)


def shows_cu8_zero(results):
    decision = coded_in(results[0], model.SIZE_CU8, 9)
    if decision is None or decision.mode == MODE_AMVP:
        return False
    (motion, source), built = chosen_entry(decision)
    return built["temporal"] is None and source.startswith("Z") and motion[2] != 0


# Above-right entry past the right edge of a narrower picture
def build_narrow(n, picture, texture, lambda_):
    moving = (16, 4, 0)
    stale = (-40, 24, 0)
    wide = Config(lambda_, 8, 4, 1)
    narrow = Config(lambda_, 4, 8, 1)
    words = [invalid_word()] * 8
    first = painted_scene(wide, picture, 0xDD, lambda x4, y4: stale if x4 >= 8 else moving,
                          lambda x4, y4: texture, region_words(words))

    def motion(x4, y4):
        return stale if x4 >= 4 and 8 <= y4 < 12 else moving

    second = painted_scene(narrow, picture + 1, 0xDE, motion, lambda x4, y4: texture,
                           {(rx, ry): invalid_word() for rx in range(2) for ry in range(4)})
    rng = random.Random(picture)
    candidates = filled_candidates(rng, [moving, stale, (0, 0, 0)], n, 1)
    ctus = [build_ctu(rng, first, ctu_x, 0, n, candidates=candidates, amvp=moving[:2])
            for ctu_x in range(2)]
    ctus += [build_ctu(rng, second, 0, ctu_y, n, candidates=candidates, amvp=moving[:2])
             for ctu_y in range(2)]
    return ctus


def narrow_trials(n, picture):
    for lambda_ in (24, 16, 40):
        for step in range(3, 11):
            yield dict(n=n, picture=picture, texture=0.1 * step, lambda_=lambda_)


def shows_stale_right_entry(results):
    # The entry right of the picture holds a valid motion of the wider
    # picture, and the CTU decides otherwise when B0 is taken from it.
    result = results[-1]
    ctu, context = result.ctu, result.context
    config = ctu.config
    if not context.chained or ctu.ctu_y == 0 or ctu.ctu_x != config.row_ctus - 1:
        return False
    if config.width8 % 4 != 0 or context.above[9] is None:
        return False
    wider = dataclasses.replace(ctu, config=dataclasses.replace(config, width8=config.width8 + 4))
    return model.decide_ctu(wider, context).words != result.words


# B1 of CU8 0 taken from motion-line entry 1
def build_entry1(n, picture, texture, lambda_):
    config = Config(lambda_, 4, 8, 1)
    moving = (-12, 8, 0)
    marked = (22, -6, 0)

    def motion(x4, y4):
        return marked if x4 < 2 and 6 <= y4 < 10 else moving

    scene = painted_scene(config, picture, 0xDF, motion, lambda x4, y4: texture,
                          {(rx, ry): invalid_word() for rx in range(2) for ry in range(4)})
    rng = random.Random(picture)
    candidates = filled_candidates(rng, [moving, marked, (0, 0, 0)], n, 1)
    return [build_ctu(rng, scene, 0, ctu_y, n, candidates=candidates, amvp=moving[:2])
            for ctu_y in range(2)]


def entry1_trials(n, picture):
    for lambda_ in (24, 16, 40):
        for step in range(3, 11):
            yield dict(n=n, picture=picture, texture=0.1 * step, lambda_=lambda_)


def shows_above_entry1(results):
    # CU8 0 merges B1 from the CTU above, and the CTU decides otherwise when
    # entry 1 of the motion line is unavailable.
    result = results[-1]
    context = result.context
    if not context.chained or result.ctu.ctu_y == 0:
        return False
    decision = coded_in(result, model.SIZE_CU8, 0)
    if decision is None or decision.mode == MODE_AMVP:
        return False
    (motion, source), built = chosen_entry(decision)
    if source != "B1" or context.above[2] != motion:
        return False
    blind = model.Context(True, context.above[:2] + [None] + context.above[3:], context.left)
    return model.decide_ctu(result.ctu, blind).words != result.words


def case_directed(n):
    rng = random.Random(0xD1EC)
    stream = CaseStream(rng, n)
    plans = [
        (recode_trials(n, 100, invalid_word()), build_recode,
         [("DR-1 merge CU recoded as AMVP 2Nx2N", shows_recode)]),
        (recode_trials(n, 101, model.encode_motion_word(4, 0)), build_recode,
         [("DR-1 merge index changed in phase 4", shows_index_change)]),
        (temporal_trials(n, 102), build_temporal,
         [("DR-2 CU16 1 takes word 6", shows_word6),
          ("DR-2 right picture edge", shows_right_edge)]),
        (zero_trials(n, 103), build_zero,
         [("DR-3 pruning pulls in zero candidates", shows_pruned_zero)]),
        (words_trials(n, 104), build_words,
         [("DR-5 every CU8 with two PUs", shows_full_record)]),
        (amp_trials(n, 105), build_amp,
         [("DR-5 AMP CU16s with two references", shows_amp_references)]),
        (neighbour_trials(n, 106), build_neighbours,
         [("merge from A0 and B2, B2 left out of a full list", shows_neighbour_sources)]),
        (extremes_trials(n, 107), build_extremes,
         [("vectors at the 14-bit extremes, CUs with no merge choice", shows_extremes)]),
        (temporal_trials(n, 108), build_word5,
         [("CU8 5 takes word 5", shows_word5)]),
        (sweep_trials(n, 109, model.SIZE_CU32), build_sweep,
         [("every CU32 partition", shows_cu32_parts)]),
        (sweep_trials(n, 110, model.SIZE_CU16), build_sweep,
         [("every CU16 partition", shows_cu16_parts)]),
        (last_index_trials(n, 111), build_last_index,
         [("CU32 merges at index 4 with bit 1 of lambda set", shows_last_index)]),
        (cu8_zero_trials(n, 112), build_cu8_zero,
         [("CU8 9 with no temporal candidate takes a zero candidate of reference 1", shows_cu8_zero)]),
        (narrow_trials(n, 113), build_narrow,
         [("stale above-right entry past a narrower picture's edge", shows_stale_right_entry)]),
        (entry1_trials(n, 115), build_entry1,
         [("CU8 0 merges B1 from motion-line entry 1", shows_above_entry1)]),
    ]
    for trials, build, checks in plans:
        ctus = search(trials, build, checks)
        for index, ctu in enumerate(ctus):
            if index == 0 or ctu.config != ctus[index - 1].config:
                stream.config(ctu.config)
            stream.add(ctu)
        stream.checks.append((len(ctus), checks))
    return stream


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

CASES = {
    "workload": case_workload,
    "edges": case_edges,
    "configs": case_configs,
    "directed": case_directed,
    "long": case_long,
    "chain_break": case_chain_break,
}


def check_properties(name, stream, results):
    # Directed properties are checked again on the decisions of the written streams.
    first = 0
    for count, checks in stream.checks:
        picture = results[first:first + count]
        first += count
        for what, check in checks:
            if not check(picture):
                raise SystemExit("%s: property lost: %s" % (name, what))
            print("  property holds: %s" % what)


def main():
    parser = argparse.ArgumentParser(description="Generate the partition engine test cases.")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    parser.add_argument("--n", type=int, default=12, help="candidates per CTU (12 to 20)")
    parser.add_argument("--case", action="append", choices=sorted(CASES),
                        help="generate only this case (repeatable)")
    arguments = parser.parse_args()
    if not 12 <= arguments.n <= 20:
        parser.error("N must be 12 to 20")

    counts = Counter()
    for name in arguments.case or list(CASES):
        stream = CASES[name](arguments.n)
        results, _ = finish(stream, Path(arguments.out) / name)
        words = sum(len(result.words) for result in results)
        print("%-11s %3d CTUs %5d decision words" % (name, len(results), words))
        check_properties(name, stream, results)
        tally(results, counts)
        stream_tally(stream, counts)

    print("coverage over the generated cases:")
    for key in sorted(counts):
        print("  %-34s %5d" % (key, counts[key]))
    if not arguments.case:
        missing = [key for key in REQUIRED if key not in counts]
        if missing:
            raise SystemExit("coverage lost: %s" % ", ".join(missing))


if __name__ == "__main__":
    main()
