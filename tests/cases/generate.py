#!/usr/bin/env python3
"""Generate the testbench vector sets in tests/cases from the reference model."""

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import fbc_model as fbc  # noqa: E402

DEFAULT_ENTRIES = 24
ENTRIES = DEFAULT_ENTRIES
SIZE_LIMIT = 6 * 1024 * 1024
FILES = ("stim.hex", "writes.hex", "config.hex", "counts.hex", "codings.hex")


# Block content

def solid(pixel):
    return [[pixel] * 8 for _ in range(8)]


def step(left, right):
    return [[left if x < 4 else right for x in range(8)] for _ in range(8)]


def halves(top, bottom):
    return [[top if y < 4 else bottom for _ in range(8)] for y in range(8)]


def noise(rng):
    return [[rng.getrandbits(32) for _ in range(8)] for _ in range(8)]


def gradient(rng, slope, jitter=0, alpha=0xFF):
    start = [rng.getrandbits(8) for _ in range(3)]
    across = [rng.randint(-slope, slope) for _ in range(3)]
    down = [rng.randint(-slope, slope) for _ in range(3)]
    image = []
    for y in range(8):
        row = []
        for x in range(8):
            values = [start[c] + across[c] * x + down[c] * y + rng.randint(-jitter, jitter)
                      for c in range(3)]
            row.append(fbc.pack_pixel(values[0], values[1], values[2], alpha))
        image.append(row)
    return image


def scatter(rng, colours):
    return [[rng.choice(colours) for _ in range(8)] for _ in range(8)]


def patchwork(rng, colours):
    image = [[0] * 8 for _ in range(8)]
    for s in range(16):
        choice = rng.sample(colours, min(len(colours), rng.randint(1, 2)))
        for k in range(4):
            x, y = fbc.pixel_position(s, k)
            image[y][x] = rng.choice(choice)
    return image


def ranked(rng, ranks, classes):
    """Fill each sub-block from the palette ranks that give it the wanted class."""
    limits = {0: (0, 0), 1: (1, 1), 2: (2, 3), 3: (4, len(ranks) - 1)}
    image = [[0] * 8 for _ in range(8)]
    for s, wanted in enumerate(classes):
        low, high = limits[wanted]
        top = rng.randint(low, min(high, len(ranks) - 1))
        pixels = [rng.randint(0, top) for _ in range(4)]
        pixels[rng.randrange(4)] = top
        for k in range(4):
            x, y = fbc.pixel_position(s, k)
            image[y][x] = ranks[pixels[k]]
    return image


def speckle(rng, background, count):
    image = solid(background)
    for _ in range(count):
        image[rng.randrange(8)][rng.randrange(8)] = rng.getrandbits(32)
    return image


def from_residuals(first, residuals):
    """Image whose delta residual at (x, y) is residuals[y][x], in raster order of prediction."""
    image = [[first] * 8 for _ in range(8)]
    for y in range(8):
        for x in range(8):
            if x or y:
                predicted = image[y][x - 1] if x else image[y - 1][x]
                image[y][x] = fbc.pack_pixel(*[fbc.channel(predicted, c) + residuals[y][x][c]
                                               for c in range(4)])
    return image


def peak_residual(rng, width):
    """A residual that needs exactly this width."""
    if width == 1:
        return -1
    low = 1 << (width - 2)
    return rng.choice([rng.randint(low, 2 * low - 1), rng.randint(-2 * low, -low - 1)])


def controlled(rng, widths, peaks):
    """Delta block whose channel c needs exactly widths[c] bits. Its widest residual sits at one
    pixel of sub-block peaks[c], and every other residual fits in one bit less."""
    residuals = [[[0] * 4 for _ in range(8)] for _ in range(8)]
    for c, width in enumerate(widths):
        if width < 2:
            spread = None
        else:
            spread = (-(1 << (width - 2)), (1 << (width - 2)) - 1)
        for y in range(8):
            for x in range(8):
                residuals[y][x][c] = rng.randint(*spread) if spread else 0
        if width:
            k = rng.randrange(1 if peaks[c] == 0 else 0, 4)
            x, y = fbc.pixel_position(peaks[c], k)
            residuals[y][x][c] = peak_residual(rng, width)
    return from_residuals(rng.getrandbits(32), residuals)


def heavy_widths(rng, total):
    """Four channel widths of at most 8 that add up to total."""
    while True:
        widths = [rng.randint(max(0, total - 24), 8) for _ in range(3)]
        widths.append(total - sum(widths))
        if 0 <= widths[3] <= 8:
            return widths


# Cases

class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.stimulus = []
        self.bases = []
        self.frames = []

    def add_frame(self, blocks, bases):
        for number, (index, image) in enumerate(blocks):
            tuser = index | int(number == len(blocks) - 1) << 24
            self.stimulus += [(tuser, beat) for beat in fbc.image_to_beats(image)]
        self.bases.append(bases)
        self.frames.append([index for index, _ in blocks])

    def palette(self):
        if not self.stimulus:
            return fbc.empty_palette(ENTRIES)
        return fbc.run(self.stimulus, self.bases, ENTRIES).next_palette

    def ranks(self):
        return [value for valid, value in self.palette() if valid]


def fixed_bases(region):
    return fbc.Bases(palette_base=region << 32 | 0x3000_0000,
                     meta_base=region << 32 | 0x2000_0000,
                     data_base=region << 32 | 0x1000_0000)


def random_bases(rng):
    return fbc.Bases(palette_base=0xC0_0000_0000 | rng.getrandbits(30) << 8,
                     meta_base=0x80_0000_0000 | rng.getrandbits(35) << 3,
                     data_base=rng.getrandbits(31) << 8)


# Blocks in each timed frame. The bench times 1,000 blocks from the 100th, so a frame needs more
# than 1,100.
TIMED_BLOCKS = 1200


def workload():
    rng = random.Random(101)
    case = Case("workload", "Sustained throughput: 15-beat delta blocks, noise blocks, then "
                            "compressible blocks that owe two beats ahead of raw blocks.")

    def smooth(index):
        return gradient(rng, 1 + index % 6, jitter=index % 2)

    def heavy(total):
        return controlled(rng, heavy_widths(rng, total), [rng.randrange(15) for _ in range(4)])

    def rotation(step, offset):
        widths = [(step + spread * c + offset) % 9 for c, spread in enumerate((0, 2, 3, 5))]
        return controlled(rng, widths, [rng.randrange(15) for _ in range(4)])

    # Widths adding up to 28 or 29 take 32 + 63 * 28 = 1796 or 1859 bits, 15 beats either way
    first = [heavy(rng.choice((28, 29))) for _ in range(TIMED_BLOCKS)]
    case.add_frame(list(enumerate(first)), fixed_bases(0x01))

    rough = [(TIMED_BLOCKS + n, noise(rng)) for n in range(TIMED_BLOCKS)]
    case.add_frame(rough, fixed_bases(0x01))

    ranks = case.ranks()
    owing = [total for total in range(8, 30) if total >= 21 or total % 2 == 0]
    pattern = "SSSHNHNNSHNHNPHNPHNNNSS"
    third = []
    for kind in pattern:
        if kind == "S":
            third.append(smooth(len(third)))
        elif kind == "H":
            third.append(heavy(rng.choice(owing)))
        elif kind == "N":
            third.append(noise(rng))
        else:
            third.append(ranked(rng, ranks, [rng.randrange(4) for _ in range(16)]))
    third += [rotation(step, offset) for offset in (0, 4) for step in range(9)]
    case.add_frame([(2 * TIMED_BLOCKS + n, image) for n, image in enumerate(third)],
                   fixed_bases(0x01))
    return case


def random_indices(rng, count):
    indices = [rng.getrandbits(24) for _ in range(count - 1)]
    indices[0] |= 1
    indices[1] &= ~1
    indices.insert(rng.randrange(1, count), indices[rng.randrange(count - 1)])
    return indices


def random_case(name, seed, frame_count, wrap_frame=None):
    rng = random.Random(seed)
    case = Case(name, "Mixed content over several frames with random block indices and bases.")
    family = [fbc.pack_pixel(0x40 + rng.randint(-1, 1) * k, 0x90, 0x20, 0xFF) for k in range(4)]
    colour_set = list(dict.fromkeys(
        [0x00000000, 0xFFFFFFFF] + [rng.getrandbits(32) for _ in range(6)] + family))

    for frame in range(frame_count):
        ranks = case.ranks()
        usable = [value for value in colour_set if value in ranks] or colour_set
        blocks = []
        for index in random_indices(rng, rng.randint(10, 24)):
            kind = rng.choices(
                ["solid", "scatter", "patchwork", "ranked", "gradient", "noise", "speckle",
                 "step", "family"],
                weights=[4, 3, 3, 3, 3, 2, 2, 1, 1])[0]
            if kind == "ranked" and len(ranks) >= 5:
                classes = [0, 1, 2, 3] * 4
                rng.shuffle(classes)
                image = ranked(rng, ranks, classes)
            elif kind == "solid":
                image = solid(rng.choice(usable))
            elif kind in ("scatter", "ranked"):
                image = scatter(rng, rng.sample(colour_set, rng.randint(2, 6)))
            elif kind == "patchwork":
                image = patchwork(rng, rng.sample(colour_set, rng.randint(2, 6)))
            elif kind == "gradient":
                image = gradient(rng, rng.randint(1, 8), jitter=rng.randint(0, 2))
            elif kind == "noise":
                image = noise(rng)
            elif kind == "speckle":
                image = speckle(rng, rng.choice(usable), rng.randint(1, 3))
            elif kind == "step" and len(ranks) >= 2:
                image = step(ranks[0], ranks[1])
            else:
                image = scatter(rng, family)
            blocks.append((index, image))

        bases = random_bases(rng)
        if frame == wrap_frame:
            bases = fbc.Bases(palette_base=bases.palette_base, meta_base=0xFF_FFFF_FF00,
                              data_base=0xFF_FFFF_F000)
        case.add_frame(blocks, bases)
    return case


# Colours of the ranking-tie case, in order of first appearance
BACKGROUND = fbc.pack_pixel(0x30, 0x30, 0x30, 0xFF)
SHADE = fbc.pack_pixel(0x2F, 0x30, 0x30, 0xFF)
TIED = [fbc.pack_pixel(0xA0 + k, 0x40, 0x80, 0xFF) for k in (3, 2, 1, 0)]
GREEN = fbc.pack_pixel(0x00, 0xC0, 0x00, 0xFF)
CLEAR = 0x00000000


def palette_case():
    rng = random.Random(303)
    case = Case("palette", "Collector ranking ties, palette classes, zero-beat blocks and "
                           "replacement under many new colours.")
    bases = fbc.Bases(palette_base=0x04_0000_0000, meta_base=0x04_1000_0000,
                      data_base=0x04_2000_0000)

    first = ([solid(BACKGROUND)] * 3 + [solid(SHADE)] * 2 + [solid(c) for c in TIED]
             + [halves(GREEN, CLEAR)])
    case.add_frame(list(enumerate(first)), bases)

    ranks = case.ranks()
    second = [
        solid(BACKGROUND),
        solid(BACKGROUND),
        step(BACKGROUND, SHADE),
        scatter(rng, ranks[:2]),
        scatter(rng, ranks[:4]),
        scatter(rng, ranks[:8]),
        ranked(rng, ranks, [0, 1, 2, 3] * 4),
        scatter(rng, TIED),
        halves(GREEN, CLEAR),
        gradient(rng, 3),
        noise(rng),
        speckle(rng, BACKGROUND, 1),
        solid(BACKGROUND),
    ]
    case.add_frame([(0x40 + n, image) for n, image in enumerate(second)], bases)

    fresh = [fbc.pack_pixel(0x10 * k, 0xFF - 0x10 * k, 0x55, 0xFF) for k in range(1, 7)]
    third = [noise(rng), solid(fresh[0]), noise(rng), solid(fresh[1]), gradient(rng, 6),
             solid(fresh[2]), noise(rng), solid(BACKGROUND), solid(fresh[3]), gradient(rng, 8),
             solid(fresh[4]), noise(rng), solid(fresh[5]), solid(BACKGROUND)]
    case.add_frame([(0x80 + n, image) for n, image in enumerate(third)], bases)

    case.add_frame([(0x40 + n, image) for n, image in enumerate(second)], bases)
    return case


def basecommit():
    rng = random.Random(404)
    case = Case("basecommit", "Incompressible frames, each with its own base set.")
    for frame in range(3):
        blocks = [(index, noise(rng)) for index in range(12)]
        case.add_frame(blocks, fixed_bases(0x10 + frame))
    return case


def halves_of(bases):
    """The six base register values of a base set."""
    values = (bases.data_base, bases.meta_base, bases.palette_base)
    return [value >> shift & mask for value in values
            for shift, mask in ((0, 0xFFFF_FFFF), (32, 0xFF))]


COMMIT_FRAMES = 21
COMMIT_OFFSETS = 16
COMMIT_PHASES = 5
COMMIT_PAIRS = COMMIT_OFFSETS * COMMIT_PHASES


def differs(bases, other):
    return all(a != b for a, b in zip(halves_of(bases), halves_of(other)))


# Frames from COMMIT_FRAMES on come in pairs that share a set. When a pair's commit comes late
# the bench can find any earlier set still in use, so a pair's set differs from all of them.
def commits():
    rng = random.Random(707)
    case = Case("commits", "Short frames for base commits around frame starts.")
    flat = fbc.pack_pixel(0x18, 0x60, 0xA8, 0xFF)
    sets = []
    for frame in range(COMMIT_FRAMES + 2 * COMMIT_PAIRS):
        paired = frame >= COMMIT_FRAMES
        if not paired or (frame - COMMIT_FRAMES) % 2 == 0:
            while True:
                bases = fbc.Bases(palette_base=rng.getrandbits(32) << 8,
                                  meta_base=rng.getrandbits(37) << 3,
                                  data_base=rng.getrandbits(32) << 8)
                earlier = sets if paired else sets[-1:]
                if all(differs(bases, other) for other in earlier):
                    break
            sets.append(bases)
        indices = rng.sample(range(1 << 24), 3)
        blocks = [gradient(rng, 4), noise(rng), solid(flat)]
        rng.shuffle(blocks)
        case.add_frame(list(zip(indices, blocks)), sets[-1])
    return case


def small():
    rng = random.Random(505)
    case = Case("small", "One short frame of mixed blocks.")
    blocks = [
        (0x10, solid(0xFF204060)),
        (0x11, gradient(rng, 2)),
        (0x12, noise(rng)),
        (0x13, step(0xFF808080, 0xFF80807F)),
        (0x14, scatter(rng, [0xFF000000, 0xFFFFFFFF])),
        (0x15, speckle(rng, 0xFF204060, 2)),
    ]
    case.add_frame(blocks, fixed_bases(0x02))
    return case


def sampled_blocks(samples):
    """Blocks whose sub-block n is filled with the colour of sample n, which the collector takes."""
    blocks = []
    for first in range(0, len(samples), 16):
        image = [[0] * 8 for _ in range(8)]
        for s, colour in enumerate(samples[first:first + 16]):
            for k in range(4):
                x, y = fbc.pixel_position(s, k)
                image[y][x] = colour
        blocks.append(image)
    return blocks


def count_frame(rng, least, heavy):
    """Fill the collector in entry order with a new colour every third sample, so that each miss
    meets the victim that the lag has only just moved on to. Then raise entry heavy to 512
    samples and entry least to the least count, 16, and end on a new colour that replaces it.
    The last entry is raised to 32 or more, so that it is not the victim of that colour."""
    colours = [fbc.pack_pixel(*[rng.randrange(256) for _ in range(3)], 0xFF)
               for _ in range(ENTRIES + 1)]
    samples = [colour for colour in colours[:ENTRIES] for _ in range(3)]
    for entry, colour in enumerate(colours[:ENTRIES]):
        target = 512 if entry == heavy else 32 if entry < least or entry == ENTRIES - 1 else 16
        samples += [colour] * (target - 3)
    samples += [colours[ENTRIES - 1]] * (-(len(samples) + 16) % 16)
    samples += [colours[ENTRIES]] * 16
    return sampled_blocks(samples)


def counts():
    rng = random.Random(606)
    case = Case("counts", "Collector counts of 512 that decide a victim, palette blocks after.")
    bases = fixed_bases(0x06)
    for number, (least, heavy) in enumerate(((4, 5), (18, 19))):
        case.add_frame([(0x200 * number + n, image)
                        for n, image in enumerate(count_frame(rng, least, heavy))], bases)
        ranks = case.ranks()
        blocks = [solid(ranks[0]), ranked(rng, ranks, [0, 1, 2, 3] * 4), solid(ranks[ENTRIES - 1])]
        blocks += [ranked(rng, ranks, [rng.randrange(4) for _ in range(16)]) for _ in range(5)]
        case.add_frame([(0x200 * number + 0x100 + n, image) for n, image in enumerate(blocks)],
                       bases)
    return case


# Coding restriction (ECO 1). CODING travels in the committed set with the bases, so each frame
# of these cases gives its value with its bases.

def coded(bases, coding):
    return fbc.Bases(bases.palette_base, bases.meta_base, bases.data_base, coding)


# Every channel of the two far colours differs by 0x80, which takes all 8 bits of a residual, and
# the near colours differ in red alone.
LIGHT = fbc.pack_pixel(0x58, 0x60, 0x68, 0xFF)
DARK = fbc.pack_pixel(0x57, 0x60, 0x68, 0xFF)
FAR = [fbc.pack_pixel(0x18, 0x30, 0x48, 0xE0), fbc.pack_pixel(0x98, 0xB0, 0xC8, 0x60)]
NEAR = [fbc.pack_pixel(0xC0 + k, 0x20, 0x90, 0xFF) for k in (3, 2, 1, 0)]


def ramp():
    """Near colours that fall by at most 1 in red from each pixel to the next, so delta takes one
    beat, while their ranks of 4 and more put every sub-block in class 3."""
    return [[NEAR[min(3, (x + y) // 4)] for x in range(8)] for y in range(8)]


def checker():
    return [[FAR[(x + y) % 2] for x in range(8)] for y in range(8)]


def restriction_frame(rng):
    """A frame in which palette, delta and raw each win some blocks, and whose samples rank the
    same palette again, so that every later frame of these blocks is coded from one palette."""
    return ([noise(rng), gradient(rng, 3)]
            + [solid(LIGHT)] * 3 + [solid(DARK)] * 2 + [solid(c) for c in FAR]
            + [solid(c) for c in NEAR]
            + [step(LIGHT, DARK), checker(), ramp(), scatter(rng, [LIGHT, DARK] + FAR),
               gradient(rng, 6, jitter=1), noise(rng), solid(LIGHT)])


def add_frames(case, images, first_index, sets):
    for bases in sets:
        case.add_frame([(first_index + n, image) for n, image in enumerate(images)], bases)


# Each frame is committed with its own value, 3 followed by 0 to lift the restriction again
VALUE_ORDER = (0, 1, 2, 3, 0)


def coding_values():
    rng = random.Random(808)
    case = Case("coding_values", "Each CODING value on frames where each coding wins.")
    bases = fixed_bases(0x07)
    add_frames(case, restriction_frame(rng), 0x300, [coded(bases, c) for c in VALUE_ORDER])
    return case


# Value committed for the reset runs: delta_off leaves the first frame raw and keeps palette
# blocks in the second, which tells it from each other value.
RESET_CODING = fbc.DELTA_OFF


def coding_reset():
    rng = random.Random(809)
    case = Case("coding_reset", "Two frames under one committed CODING, for resets.")
    add_frames(case, restriction_frame(rng), 0x400, [coded(fixed_bases(0x08), RESET_CODING)] * 2)
    return case


# Frames of the commit run: CODING alone changes, a frame keeps the set before it, and the bases
# change with CODING at frame 4.
COMMIT_CODINGS = (2, 1, 1, 3, 0, 2, 2, 0)
COMMIT_BASES_CHANGE = 4


def coding_commits():
    rng = random.Random(810)
    case = Case("coding_commits", "CODING committed while frames run.")
    images = restriction_frame(rng) + [gradient(rng, 2), noise(rng), scatter(rng, FAR), solid(DARK)]
    sets = []
    for frame, coding in enumerate(COMMIT_CODINGS):
        region = 0x09 if frame < COMMIT_BASES_CHANGE else 0x0A
        sets.append(coded(fixed_bases(region), coding))
    add_frames(case, images, 0x500, sets)
    return case


# Frames with raw tails, each under another value than the frame before
FLIGHT_CODINGS = (0, 1, 0, 2, 3, 0)


def coding_flight():
    rng = random.Random(811)
    case = Case("coding_flight", "Frames whose raw tails are written while the next frame runs "
                                 "under another CODING.")
    images = ([solid(LIGHT), solid(NEAR[0]), step(LIGHT, DARK)] + [solid(DARK)] * 2
              + [solid(c) for c in FAR] + [solid(c) for c in NEAR[1:]]
              + [gradient(rng, 4), noise(rng), ramp(), scatter(rng, [LIGHT, DARK] + FAR)]
              + [solid(LIGHT)] * 2 + [checker(), noise(rng), checker(), gradient(rng, 5), noise(rng)])
    bases = fixed_bases(0x0B)
    add_frames(case, images, 0x600, [coded(bases, c) for c in FLIGHT_CODINGS])
    return case


# CODING and the bases committed around the first frame of each pair, as in the commits case.
# That frame may take the new set or keep the set before, so kept.hex holds the writes with every
# such frame at the set and CODING of the frame before. Its blocks take as many beats under either
# value, which keeps the two files burst for burst.
RACE_OFFSETS = 8
RACE_PHASES = 2
RACE_PAIRS = RACE_OFFSETS * RACE_PHASES


def race_frame(rng):
    return [step(LIGHT, DARK), gradient(rng, 3), halves(LIGHT, DARK), noise(rng)]


def coding_race():
    rng = random.Random(813)
    case = Case("coding_race", "CODING committed with the bases around frame starts.")
    sets = []
    while len(sets) < RACE_PAIRS + 1:
        bases = fbc.Bases(palette_base=rng.getrandbits(32) << 8, meta_base=rng.getrandbits(37) << 3,
                          data_base=rng.getrandbits(32) << 8, coding=(len(sets) + 1) % 2)
        if all(differs(bases, other) for other in sets):
            sets.append(bases)
    case.add_frame(list(zip(rng.sample(range(1 << 24), 4), race_frame(rng))), sets[0])
    for pair in range(RACE_PAIRS):
        for _ in range(2):
            case.add_frame(list(zip(rng.sample(range(1 << 24), 4), race_frame(rng))),
                           sets[pair + 1])
    return case


def kept_bases(case):
    """The sets of a race case when the first frame of every pair keeps the set before."""
    return [case.bases[frame - 1] if frame % 2 else bases for frame, bases in enumerate(case.bases)]


# An APB reset meets a pending commit of CODING and the bases. Each step has three frames: one
# that races the reset, one after it with no commit, and one committed once the reset is over.
# kept.hex has the first two at the set and CODING of the frame before them, which the reset
# leaves in use when it drops the commit. CODING alternates between 0 and 1 from step to step, so
# the value kept is 1 in half of the steps and 0 in the other half.
PENDING_STEPS = 6


def pending_frame(rng):
    return [step(LIGHT, DARK), gradient(rng, 3), halves(LIGHT, DARK)]


def coding_pending():
    rng = random.Random(814)
    case = Case("coding_pending", "CODING and the bases committed, then met by an APB reset.")
    sets = []
    while len(sets) < 2 * PENDING_STEPS + 1:
        bases = fbc.Bases(palette_base=rng.getrandbits(32) << 8, meta_base=rng.getrandbits(37) << 3,
                          data_base=rng.getrandbits(32) << 8, coding=(len(sets) + 1) // 2 % 2)
        if all(differs(bases, other) for other in sets):
            sets.append(bases)
    frames = [sets[0]]
    for number in range(PENDING_STEPS):
        frames += [sets[2 * number + 1], sets[2 * number + 1], sets[2 * number + 2]]
    for bases in frames:
        case.add_frame(list(zip(rng.sample(range(1 << 24), 3), pending_frame(rng))), bases)
    return case


def dropped_bases(case):
    """The sets of the pending case when every commit is dropped, so that the frame that races
    the reset and the frame after it keep the set before."""
    sets = list(case.bases)
    for first in range(1, len(sets), 3):
        sets[first] = sets[first + 1] = case.bases[first - 1]
    return sets


# Throughput under a restriction. The bench times blocks CODING_TIMED_SKIP to CODING_TIMED_SKIP +
# CODING_TIMED_BLOCKS of frames 1 and 2 at their metadata beats.
CODING_TIMED_SKIP = 16
CODING_TIMED_BLOCKS = 64
CODING_TIMED_FRAME = 84
SPREAD_COLOURS = 16


def spread_block(rng, colours):
    """Palette colours drawn at random, whose channels span 64 values, so that every channel
    needs a residual of 7 bits and delta takes 32 + 63 * 28 = 1796 bits, 15 beats."""
    while True:
        image = scatter(rng, colours)
        widths, _, _ = fbc.delta_encode(fbc.image_to_beats(image))
        if widths == [7] * 4:
            return image


def coding_throughput():
    rng = random.Random(812)
    case = Case("coding_throughput", "Palette-codable blocks of 15 delta beats under palette_off, "
                                     "then under both bits.")
    low = [0x20, 0x70, 0x40, 0x90]
    colours = [fbc.pack_pixel(*[low[c] + rng.randrange(64) for c in range(4)])
               for _ in range(SPREAD_COLOURS)]
    bases = fixed_bases(0x0C)
    case.add_frame([(0x700 + n, solid(c)) for n, c in enumerate(colours)], bases)
    timed = [spread_block(rng, colours) for _ in range(CODING_TIMED_FRAME)]
    add_frames(case, timed, 0x800, [coded(bases, fbc.PALETTE_OFF),
                                    coded(bases, fbc.PALETTE_OFF | fbc.DELTA_OFF)])
    return case


# Checks on what each case covers

def collector_events(case):
    """Collector events per frame, from the sampled pixels of the stimulus."""
    frames = []
    collector = fbc.Collector(ENTRIES)
    events = []
    for index, beats, frame_end in fbc.split_blocks(case.stimulus):
        for tdata in beats:
            events.append(collector.sample(fbc.subblock_pixels(tdata)[collector.samples % 4]))
        if frame_end:
            frames.append(events)
            events = []
            collector.clear()
    return frames


def collector_summary(events):
    misses = [event for event in events if not event.hit]
    overwrites = sum(1 for before, after in zip(events, events[1:])
                     if not before.hit and not after.hit and before.entry == after.entry)
    filled = set()
    replacements = 0
    for event in misses:
        if event.entry in filled:
            replacements += 1
        filled.add(event.entry)
    return len(misses), overwrites, replacements


def tally(blocks):
    return {
        "raw": sum(b.coding == fbc.CODING_RAW for b in blocks),
        "palette": sum(b.coding == fbc.CODING_PALETTE for b in blocks),
        "delta": sum(b.coding == fbc.CODING_DELTA for b in blocks),
        "zero": sum(b.coding == fbc.CODING_PALETTE and b.beats == 0 for b in blocks),
    }


def chunk_lengths(block):
    """Payload bits that the packer takes from each sub-block of a block."""
    if block.coding == fbc.CODING_PALETTE:
        widths = fbc.class_widths(ENTRIES)
        return [4 * widths[c] for c in block.classes]
    if block.coding == fbc.CODING_DELTA:
        total = sum(block.widths)
        return [32 + 3 * total] + [4 * total] * 15
    return [128] * 16


def owes_two(block):
    """The payload ends in the block's last cycle with a beat completed and a remainder left."""
    lengths = chunk_lengths(block)
    return sum(lengths[:15]) % 128 + lengths[15] > 128


def palette_classes(blocks):
    return {c for b in blocks if b.coding == fbc.CODING_PALETTE for c in b.classes}


def coded_under(case, result, frame, coding):
    """Coding and beats of each block of a frame under another CODING, from the same palette."""
    blocks = fbc.split_blocks(case.stimulus)
    palette = result.palettes[frame]
    outcome = []
    for block in result.blocks:
        if block.frame == frame:
            coding_value, payload, *_ = fbc.encode_block(blocks[block.number][1], palette, 0, coding)
            outcome.append((coding_value, len(payload)))
    return outcome


def outcome(blocks):
    return [(b.coding, b.beats) for b in blocks]


def winners(case, result, frame):
    return {coding for coding, _ in coded_under(case, result, frame, 0)}


def require(condition, case, message):
    if not condition:
        raise SystemExit(f"{case.name}: {message}")


def check_coverage(case, result):
    blocks = result.blocks
    codings = tally(blocks)
    by_frame = [[b for b in blocks if b.frame == f] for f in range(len(case.frames))]

    if case.name == "workload":
        for frame, coding, beats in ((0, fbc.CODING_DELTA, 15), (1, fbc.CODING_RAW, 16)):
            require(len(by_frame[frame]) >= TIMED_BLOCKS
                    and all(b.coding == coding and b.beats == beats for b in by_frame[frame]),
                    case, f"frame {frame} must be {TIMED_BLOCKS} or more blocks of "
                          f"{fbc.CODING_NAMES[coding]} coding in {beats} beats")
        require(all(owes_two(b) for b in by_frame[0]), case,
                "every block of frame 0 must owe two beats in its last cycle")
        require(len({b.index for b in blocks}) == len(blocks), case,
                "block indices must be distinct")
        pairs = list(zip(by_frame[2], by_frame[2][1:]))
        require(sum(owes_two(a) and b.coding == fbc.CODING_RAW for a, b in pairs) >= 4, case,
                "frame 2 needs raw blocks right after blocks that owe two beats")
        require(sum(a.coding == fbc.CODING_RAW and b.coding != fbc.CODING_RAW
                    for a, b in pairs) >= 3, case,
                "frame 2 needs compressible blocks right after raw ones")
        peaks = {(c, b.widths[c]) for b in blocks if b.coding == fbc.CODING_DELTA
                 for c in range(4)}
        require(all((c, w) in peaks for c in range(4) for w in range(9)), case,
                "delta blocks need every width on every channel")
        heavy = {(c, b.widths[c]) for b in by_frame[0] for c in range(4)}
        require(all((c, w) in heavy for c in range(4) for w in range(4, 9)), case,
                "frame 0 needs the widths 4 to 8 on every channel")
    elif case.name == "counts":
        for frame in (0, 2):
            table = result.tables[frame]
            heavy = [e for e, (_, _, count) in enumerate(table) if count >= 512]
            require(len(heavy) == 1 and table[heavy[0]][2] < 512 + 16, case,
                    f"frame {frame} needs one count of 512 to 527")
            least = heavy[0] - 1
            others = [count for e, (_, _, count) in enumerate(table) if e not in (least, heavy[0])]
            require(all(valid for valid, _, _ in table) and min(others) >= 16, case,
                    f"frame {frame} must fill the table with counts of 16 or more")
            events = collector_events(case)[frame]
            require(events[-16].entry == least and not events[-16].hit, case,
                    f"the last colour of frame {frame} must replace entry {least}")
        require(palette_classes(blocks) == {0, 1, 2, 3}, case, "not every class is used")
    elif case.name.startswith("random"):
        require(all(codings[name] for name in codings), case, f"codings {codings}")
        require(palette_classes(blocks) == {0, 1, 2, 3}, case, "not every class is used")
        require(all(len(set(f)) < len(f) for f in case.frames), case,
                "every frame repeats an index")
        require(all({i % 2 for i in f} == {0, 1} for f in case.frames), case,
                "every frame has odd and even indices")
        require(all(a != b for a, b in zip(case.bases, case.bases[1:])), case,
                "bases must change between frames")
        # At another size the draws change, and random2 then keeps bit 3 of its metadata
        # bases at one value. random1 and commits still cover both byte lanes there.
        lanes = {b.meta_base >> 3 & 1 for b in case.bases}
        require(lanes == {0, 1} or (ENTRIES != DEFAULT_ENTRIES and case.name == "random2"), case,
                "metadata bases need bit 3 both clear and set, which moves the byte lane")
        require(any(b.palette_beats == b.delta_beats and b.coding == fbc.CODING_PALETTE
                    for b in blocks), case, "no palette and delta tie")
    elif case.name == "palette":
        counts = Counter(count for valid, _, count in result.tables[0] if valid)
        require(any(n > 1 for n in counts.values()), case, "frame 0 has no count tie")
        require(tally(by_frame[1])["zero"] >= 3, case, "frame 1 needs zero-beat blocks")
        require(palette_classes(by_frame[1]) == {0, 1, 2, 3}, case, "frame 1 classes")
        require(any(b.palette_beats == b.delta_beats and b.coding == fbc.CODING_PALETTE
                    for b in by_frame[1]), case, "no palette and delta tie")
        misses, overwrites, replacements = collector_summary(collector_events(case)[2])
        require(misses > ENTRIES and overwrites and replacements, case,
                "frame 2 must overflow the collector")
    elif case.name == "commits":
        single = case.bases[:COMMIT_FRAMES]
        paired = case.bases[COMMIT_FRAMES:]
        require(len(paired) == 2 * COMMIT_PAIRS, case,
                f"{COMMIT_FRAMES + 2 * COMMIT_PAIRS} frames needed")
        require(all(differs(before, after) for before, after in zip(single, single[1:])), case,
                "every base register must change between frames")
        require(all(paired[2 * n] == paired[2 * n + 1] for n in range(COMMIT_PAIRS)), case,
                "the second frame of a pair must keep the set of the first")
        require(all(differs(paired[2 * n], other) for n in range(COMMIT_PAIRS)
                    for other in case.bases[:COMMIT_FRAMES + 2 * n]), case,
                "the set of a pair must differ from every set before it")
        require({b.meta_base >> 3 & 1 for b in case.bases} == {0, 1}, case,
                "metadata bases need bit 3 both clear and set")
        require(all(codings[name] for name in codings), case, f"codings {codings}")
    elif case.name.startswith("coding_"):
        check_restriction(case, result, by_frame)
    elif case.name == "basecommit":
        require(codings["raw"] == len(blocks), case, "every block must be raw")
        require(len(set((b.palette_base, b.meta_base, b.data_base) for b in case.bases)) == 3,
                case, "every frame needs its own bases")


def check_restriction(case, result, by_frame):
    codings = [bases.coding for bases in case.bases]
    everything = {fbc.CODING_PALETTE, fbc.CODING_DELTA, fbc.CODING_RAW}

    def moved(frame, before, after):
        unrestricted = coded_under(case, result, frame, 0)
        return any(old[0] == before and new.coding == after
                   for old, new in zip(unrestricted, by_frame[frame]))

    def changes(frame, blocks, coding):
        return outcome(blocks) != [pair for block, pair in zip(by_frame[frame],
                                                                coded_under(case, result, frame,
                                                                            coding))
                                   if block in blocks]

    if case.name == "coding_values":
        require(tuple(codings) == VALUE_ORDER, case, f"CODING per frame {codings}")
        require(all(result.palettes[f] == result.palettes[1] for f in range(2, len(codings))),
                case, "every frame after the first must be coded from one palette")
        for frame in range(1, len(codings)):
            require(winners(case, result, frame) == everything, case,
                    f"frame {frame}: palette, delta and raw must each win somewhere under 0")
        by_value = {codings[f]: f for f in range(1, len(codings))}
        P, D, R = fbc.CODING_PALETTE, fbc.CODING_DELTA, fbc.CODING_RAW
        require(moved(by_value[1], P, D) and moved(by_value[1], P, R), case,
                "palette_off must turn palette blocks into delta and raw ones")
        require(moved(by_value[2], D, P) and moved(by_value[2], D, R), case,
                "delta_off must turn delta blocks into palette and raw ones")
        require(all(b.coding == R for b in by_frame[by_value[3]]), case,
                "both bits must leave raw blocks only")
        require(outcome(by_frame[-1]) == coded_under(case, result, 1, 0), case,
                "the last frame, back at CODING 0, must be coded as if no restriction had been")
    elif case.name == "coding_reset":
        require(codings == [RESET_CODING] * 2, case, f"CODING per frame {codings}")
        for coding in range(4):
            if coding != RESET_CODING:
                require(any(changes(frame, by_frame[frame], coding) for frame in range(2)), case,
                        f"the frames must tell CODING {RESET_CODING} from {coding}")
        require(changes(0, by_frame[0], 0), case, "the first frame must show the restriction")
    elif case.name == "coding_commits":
        require(tuple(codings) == COMMIT_CODINGS, case, f"CODING per frame {codings}")
        require(any(a == b for a, b in zip(case.bases, case.bases[1:])), case,
                "a frame must keep the set of the frame before")
        for frame in range(1, len(codings)):
            if codings[frame] != codings[frame - 1]:
                require(changes(frame, by_frame[frame], codings[frame - 1]), case,
                        f"frame {frame} must show that it took its CODING")
                require(changes(frame - 1, by_frame[frame - 1][-8:], codings[frame]), case,
                        f"frame {frame - 1} must show in its last eight blocks that it kept its "
                        "CODING")
    elif case.name == "coding_flight":
        require(tuple(codings) == FLIGHT_CODINGS, case, f"CODING per frame {codings}")
        for frame in range(1, len(codings) - 1):
            require(changes(frame, by_frame[frame][-3:], codings[frame + 1]), case,
                    f"the tail of frame {frame} must show its own CODING")
            require(changes(frame + 1, by_frame[frame + 1][:3], codings[frame]), case,
                    f"the head of frame {frame + 1} must show its own CODING")
        require(sum(b.coding == fbc.CODING_RAW for b in by_frame[1][-5:]) >= 3, case,
                "frames must end with raw blocks")
    elif case.name == "coding_race":
        kept = fbc.run(case.stimulus, kept_bases(case), ENTRIES)
        require([len(w.beats) for w in kept.writes] == [len(w.beats) for w in result.writes], case,
                "kept.hex must match writes.hex burst for burst")
        for frame in range(1, len(case.frames), 2):
            taken = [w for w in result.writes if w.frame == frame]
            kept_writes = [w for w in kept.writes if w.frame == frame]
            require(case.bases[frame].coding != case.bases[frame - 1].coding, case,
                    f"frame {frame} must change CODING")
            require(all(a.address != b.address for a, b in zip(taken, kept_writes)), case,
                    f"frame {frame} must write elsewhere under the set before")
            require({b.coding for b in by_frame[frame]} != {b.coding for b in kept.blocks
                                                             if b.frame == frame}, case,
                    f"frame {frame} must be coded otherwise under the CODING before")
    elif case.name == "coding_pending":
        require(len(case.frames) == 1 + 3 * PENDING_STEPS, case,
                f"{1 + 3 * PENDING_STEPS} frames needed")
        kept = fbc.run(case.stimulus, dropped_bases(case), ENTRIES)
        require([len(w.beats) for w in kept.writes] == [len(w.beats) for w in result.writes], case,
                "kept.hex must match writes.hex burst for burst")
        for first in range(1, len(case.frames), 3):
            before, raced, after, committed = case.bases[first - 1:first + 3]
            require(after == raced, case, f"frame {first + 1} must keep the set of frame {first}")
            require(raced.coding != before.coding and committed.coding == raced.coding, case,
                    f"frames {first} to {first + 2} must change CODING once, at frame {first}")
            require(all(differs(committed, other) for other in case.bases[:first + 1]), case,
                    f"frame {first + 2} must differ from every set before it")
            for frame in (first, first + 1):
                taken = [w for w in result.writes if w.frame == frame]
                kept_writes = [w for w in kept.writes if w.frame == frame]
                require(all(a.address != b.address for a, b in zip(taken, kept_writes)), case,
                        f"frame {frame} must write elsewhere under the set before")
                require(outcome(by_frame[frame]) != outcome(b for b in kept.blocks
                                                            if b.frame == frame), case,
                        f"frame {frame} must be coded otherwise under the CODING before")
    elif case.name == "coding_throughput":
        require(codings[1:] == [fbc.PALETTE_OFF, fbc.PALETTE_OFF | fbc.DELTA_OFF], case,
                f"CODING per frame {codings}")
        timed = by_frame[1:]
        require(all(len(blocks) >= CODING_TIMED_SKIP + CODING_TIMED_BLOCKS + 1 for blocks in timed),
                case, "the timed frames are too short")
        require(all(b.coding == fbc.CODING_DELTA and b.beats == 15 and b.palette_codable
                    and b.palette_beats < b.delta_beats for b in timed[0]), case,
                "frame 1 must be palette-codable blocks coded as delta in 15 beats")
        require(all(b.coding == fbc.CODING_RAW for b in timed[1]), case, "frame 2 must be raw")


# Output

def case_files(case, result):
    files = {
        "stim.hex": fbc.stimulus_lines(case.stimulus),
        "writes.hex": fbc.write_lines(result.writes),
        "config.hex": fbc.config_lines(case.bases),
        "counts.hex": [f"{len(case.stimulus):08x}"],
        "codings.hex": fbc.coding_lines(result.blocks),
    }
    if case.name == "coding_race":
        kept = fbc.run(case.stimulus, kept_bases(case), ENTRIES)
        files["kept.hex"] = fbc.write_lines(kept.writes)
    if case.name == "coding_pending":
        kept = fbc.run(case.stimulus, dropped_bases(case), ENTRIES)
        files["kept.hex"] = fbc.write_lines(kept.writes)
    return files


def colour_name(value):
    names = {BACKGROUND: "background", SHADE: "shade", GREEN: "green", CLEAR: "clear"}
    names.update({value: f"tied {n}" for n, value in enumerate(TIED)})
    return names.get(value, "")


def readme(cases):
    lines = [
        "These files are generated by generate.py from the reference model. Do not edit them.",
        "",
        "Test vectors",
        "============",
        "",
        "Each folder holds one vector set for the testbench. The stimulus starts from a core "
        "reset and every frame ends on a block with the frame-end bit. Unless a case says "
        "otherwise, the bench commits frame *f*'s bases before frame *f* starts, and it "
        "compares every write with "
        f"``writes.hex`` in order. The palette has {ENTRIES} entries. Regenerate with "
        "``python3 tests/cases/generate.py`` and check the committed files with "
        "``--check``.",
        "",
        "The ``coding_*`` cases test the coding restriction, present from release 1.3. Their "
        "frames' sets also hold CODING, in bits [121:120] of ``config.hex``, and the bench "
        "commits it with the bases. The other cases leave it at 0.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Frames",
        "     - Blocks per frame",
        "     - Raw",
        "     - Palette",
        "     - Of which 0 beats",
        "     - Delta",
    ]
    for case, result in cases:
        codings = tally(result.blocks)
        sizes = [len(f) for f in case.frames]
        if len(sizes) > 4 and len(set(sizes)) == 1:
            per_frame = f"{sizes[0]} each"
        else:
            per_frame = ", ".join(str(n) for n in sizes)
        lines += [
            f"   * - ``{case.name}``",
            f"     - {len(case.frames)}",
            f"     - {per_frame}",
            f"     - {codings['raw']}",
            f"     - {codings['palette']}",
            f"     - {codings['zero']}",
            f"     - {codings['delta']}",
        ]
    lines.append("")

    descriptions = {
        "workload": [
            f"Frame 0 holds {TIMED_BLOCKS:,} blocks (indices 0 to {TIMED_BLOCKS - 1}), all "
            "delta coded because the first frame has no palette. Their channel widths add up "
            "to 28 or 29, so every block takes exactly 15 payload beats and, with its metadata "
            "beat, fills the write channel for 16 cycles. Every channel has its widest residual "
            "at one pixel of a sub-block other than the last, and all its other residuals fit "
            "in one bit less. Every block ends in its last cycle with one beat complete and "
            "part of another left, which the packer must hold.",
            "",
            f"Frame 1 holds {TIMED_BLOCKS:,} noise blocks (indices {TIMED_BLOCKS} to "
            f"{2 * TIMED_BLOCKS - 1}), all raw. The bench times blocks 100 to 1,100 of frames "
            "0 and 1 where their metadata is written.",
            "",
            f"Frame 2 (indices from {2 * TIMED_BLOCKS}) puts a noise block right after a delta "
            "block that ends with a held beat, six times, so that the held beat is still "
            "waiting when the raw block's last sub-block arrives. Raw blocks are followed by "
            "delta blocks and by palette blocks built from the palette of frame 1. The frame "
            "ends with eighteen delta blocks that step every channel through the widths 0 to 8.",
        ],
        "random1": [
            "Four frames of 10 to 24 blocks drawn from a fixed colour set (transparent black, "
            "white, six random colours and a family of near colours), gradients, noise, "
            "speckled solids and blocks built from the current palette ranks so that every "
            "class appears. Block indices are random 24-bit values with odd and even "
            "indices and one index repeated in each frame. Every frame has new bases.",
        ],
        "random2": [
            "Like ``random1`` with another seed and five frames. Frame 2 puts the data base "
            "at 0xFFFFFFF000 and the metadata base at 0xFFFFFFFF00, so most of its addresses "
            "wrap at 40 bits.",
        ],
        "palette": [
            "Frame 0 is made of solid blocks and one block split into a green top and a "
            "clear (all-zero) bottom, so the sampled counts below are exact. Four colours "
            "tie at 16 samples and two at 8. The tied colours arrive in falling value order, "
            "so the ranking by table entry differs from a ranking by value.",
            "",
            "Frame 1 uses those colours: solid background blocks (palette coded with no "
            "payload, written as the metadata beat alone), a background and shade step in "
            "which palette and delta both need one beat, scattered blocks over the top 2, 4 "
            "and 8 ranks, a block with every class, the tied colours scattered (palette "
            "codable but delta is smaller), a gradient, noise and a background with one "
            "foreign pixel.",
            "",
            "Frame 2 brings many new colours through noise, gradients and new solid colours, "
            "which fill the collector and force replacement and back-to-back misses. Frame 3 "
            "repeats frame 1 against the palette ranked from frame 2.",
        ],
        "basecommit": [
            "Three frames of 12 noise blocks (indices 0 to 11), all raw, each frame with its "
            "own bases. The bench commits frame *f+1*'s bases while frame *f* runs.",
        ],
        "commits": [
            f"The case has {COMMIT_FRAMES + 2 * COMMIT_PAIRS} frames of three blocks (a "
            "gradient, noise and a solid colour, which is palette coded with no payload from "
            f"frame 1 on) at random indices. In the first {COMMIT_FRAMES} frames each frame's "
            "bases differ from the frame before in all six base registers, so a frame that "
            "starts with any register of the wrong set is written elsewhere. The bench uses "
            "them for shadow writes, back-to-back writes and APB resets at the moment a frame "
            "takes its committed set.",
            "",
            f"The other {2 * COMMIT_PAIRS} frames come in pairs, and the second frame of a pair "
            "keeps the bases of the first. Each pair's set differs in every register from all "
            "sets before it. The bench writes the commit of a pair's set around the first "
            "frame's start, and the second frame is then written at that set whichever frame "
            f"took it. It sweeps {COMMIT_OFFSETS} commit times at each of {COMMIT_PHASES} "
            "phases of ``apb_clk`` against ``core_clk``, one pair each.",
        ],
        "small": [
            "One frame of six blocks (indices 0x10 to 0x15): a solid colour, a gradient, "
            "noise, a one-step edge, a two-colour scatter and a speckled solid. The bench "
            "runs it again after each reset.",
        ],
    }

    descriptions["counts"] = [
        "In frames 0 and 2 each sub-block has one colour, so the sampled pixels are chosen "
        "directly. A new colour arrives every third sample until every entry is filled, "
        "which is just when the victim search, two samples behind, has moved on to the next "
        "free entry. Each miss is then followed by two samples that must hit the entry "
        "just written. Further samples raise one colour to exactly 512, which sets bit 9 "
        "alone. The entry just below it (entry 4 in frame 0, entry 18 in frame 2) has the "
        "least count, 16, every lower entry has 32 and every higher one 16 or more. A last "
        "new colour then misses, and the victim must be that entry of least count.",
        "",
        "Frames 1 and 3 are coded from the palette ranked at the end of the frame before: "
        "solid blocks of the first and last rank, a block with every class and blocks of "
        "random classes.",
    ]

    descriptions["coding_values"] = [
        f"Five frames of the same {len(case_named(cases, 'coding_values').frames[0])} blocks "
        "at one set of bases, committed with CODING 0, 1, 2, 3 and 0 again. The frame mixes "
        "noise, gradients, solid blocks of eight colours, an edge between two colours one "
        "step apart, a checker of two colours 0x80 apart in every channel, a ramp of four near "
        "colours and a scatter, and it ranks the same palette for the frame after it. From "
        "the second frame on, palette, delta and raw each win some blocks without a "
        "restriction. With ``palette_off`` the palette blocks go delta or raw, with "
        "``delta_off`` the delta blocks go palette or raw, and with both bits every block is "
        "raw. The last frame is coded as if no restriction had been set.",
    ]
    descriptions["coding_reset"] = [
        "Two frames of the blocks of ``coding_values`` under CODING 2 (``delta_off``), "
        "committed once. The first frame has no palette and is all raw, and the second keeps "
        "its palette blocks, so the writes tell CODING 2 from every other value. The bench "
        "resets the core alone and the APB side alone in the middle of this case.",
    ]
    descriptions["coding_commits"] = [
        f"Eight frames of {len(case_named(cases, 'coding_commits').frames[0])} blocks, those "
        "of ``coding_values`` and four more, under CODING "
        + ", ".join(str(c) for c in COMMIT_CODINGS[:-1]) + f" and {COMMIT_CODINGS[-1]}. "
        f"The bases change with CODING at frame {COMMIT_BASES_CHANGE}, and frames 2 and 6 "
        "keep the set of the frame before. The bench commits each new value while the frame "
        "before runs, with eight of its blocks or more still to come, and each change shows in "
        "the last eight blocks of the frame before and in the frame that takes it.",
    ]
    descriptions["coding_flight"] = [
        f"Six frames of {len(case_named(cases, 'coding_flight').frames[0])} blocks under "
        "CODING " + ", ".join(str(c) for c in FLIGHT_CODINGS[:-1])
        + f" and {FLIGHT_CODINGS[-1]}. Each frame begins with solid blocks and ends with "
        "checkers, noise and a gradient. From frame 1 on, the last three blocks of a frame and "
        "the first three of the next are coded differently under the two values, so a tail "
        "coded under the next frame's value, or a head under the previous one, changes the "
        "writes.",
    ]
    descriptions["coding_race"] = [
        f"A first frame and then {RACE_PAIRS} pairs of frames of four blocks: an edge and two "
        "halves between two colours one step apart, a gradient and noise. Every pair has a "
        "set of its own that differs in every base register from all sets before it, and "
        "CODING alternates between 0 and 1 from set to set. The edge and the halves take one "
        "beat as palette and as delta, so a frame takes as many beats under either value. "
        "``writes.hex`` has the first frame of every pair at its pair's set, and ``kept.hex`` "
        "at the set and CODING of the frame before. The bench commits each pair's set around "
        f"the first frame's start, at {RACE_OFFSETS} commit times and {RACE_PHASES} phases of "
        "``apb_clk``, and that frame must then follow one of the two files whole.",
    ]
    descriptions["coding_pending"] = [
        f"A first frame and then {PENDING_STEPS} steps of three frames of three blocks: an edge "
        "and two halves between two colours one step apart, and a gradient. The first frame of a "
        "step has a new set, the second keeps it, and the third has a set of its own that differs "
        "in every base register from all sets before it. CODING alternates between 0 and 1 from "
        "step to step, so it changes at the first frame of each step and the third keeps it. "
        "``writes.hex`` has every frame at its own set, and ``kept.hex`` has the first two frames "
        "of each step at the set and CODING of the frame before them. The bench commits the "
        "first set of a step and resets the APB side alone around that frame's start, and the "
        "two frames must then follow one of the two files whole. The third set is committed "
        "after the reset.",
    ]
    descriptions["coding_throughput"] = [
        f"Frame 0 holds {SPREAD_COLOURS} solid blocks of colours whose channels each span 64 "
        f"values, and they become the palette. Frames 1 and 2 hold the same {CODING_TIMED_FRAME} "
        "blocks of those colours drawn at random. Each is palette-codable, and every delta "
        "channel needs 7 bits, which takes 15 beats. Frame 1 is committed with "
        "``palette_off`` and is delta coded in 15 beats a block, frame 2 with both bits and is "
        f"raw. The bench times blocks {CODING_TIMED_SKIP} to "
        f"{CODING_TIMED_SKIP + CODING_TIMED_BLOCKS} of both frames at their metadata beats.",
    ]

    for case, result in cases:
        title = f"``{case.name}``"
        lines += [title, "-" * len(title), ""]
        lines += descriptions[case.name]
        lines.append("")
        if case.name == "palette":
            lines += tie_table(result)
        if case.name in ("palette", "random1", "random2", "counts"):
            lines += collector_table(case)
    return lines


def case_named(cases, name):
    return next(case for case, _ in cases if case.name == name)


def tie_table(result):
    ranking = result.palettes[1]
    lines = [
        "Sampled counts at the end of frame 0:",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Table entry",
        "     - Colour",
        "     - Value",
        "     - Samples",
        "     - Rank",
    ]
    for entry, (valid, value, count) in enumerate(result.tables[0]):
        if valid:
            lines += [
                f"   * - {entry}",
                f"     - {colour_name(value)}",
                f"     - 0x{value:08X}",
                f"     - {count}",
                f"     - {ranking.index((True, value))}",
            ]
    lines.append("")
    return lines


def collector_table(case):
    lines = [
        "Collector activity per frame (misses, misses that overwrite the entry written by "
        "the sample just before, and misses that replace a valid entry):",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Frame",
        "     - Samples",
        "     - Misses",
        "     - Back-to-back overwrites",
        "     - Replacements",
    ]
    for frame, events in enumerate(collector_events(case)):
        misses, overwrites, replacements = collector_summary(events)
        lines += [
            f"   * - {frame}",
            f"     - {len(events)}",
            f"     - {misses}",
            f"     - {overwrites}",
            f"     - {replacements}",
        ]
    lines.append("")
    return lines


def build():
    cases = []
    for case in (workload(), random_case("random1", 1, 4),
                 random_case("random2", 2, 5, wrap_frame=2),
                 palette_case(), basecommit(), commits(), small(), counts(), coding_values(),
                 coding_reset(), coding_commits(), coding_flight(), coding_race(),
                 coding_pending(), coding_throughput()):
        result = fbc.run(case.stimulus, case.bases, ENTRIES)
        errors = fbc.round_trip_errors(case.stimulus, case.bases, result.writes, ENTRIES)
        if errors:
            for error in errors:
                print(f"{case.name}: {error}", file=sys.stderr)
            raise SystemExit(f"{case.name}: {len(errors)} blocks do not round-trip")
        check_coverage(case, result)
        cases.append((case, result))
    return cases


def main():
    global ENTRIES
    parser = argparse.ArgumentParser(description="Generate the testbench vector sets.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    parser.add_argument("--entries", type=int, default=DEFAULT_ENTRIES,
                        help=f"palette entries of the model (default {DEFAULT_ENTRIES})")
    parser.add_argument("--out", type=Path, default=HERE,
                        help="folder of the vector sets (default this folder)")
    args = parser.parse_args()
    if not 16 <= args.entries <= 48 or args.entries % 4:
        parser.error("the palette takes 16 to 48 entries in steps of 4")
    ENTRIES = args.entries
    out = args.out.resolve()

    cases = build()
    outputs = {}
    for case, result in cases:
        for name, lines in case_files(case, result).items():
            outputs[out / case.name / name] = "\n".join(lines) + "\n"
    outputs[out / "README.rst"] = "\n".join(readme(cases))

    total = sum(len(text) for text in outputs.values())
    if total > SIZE_LIMIT:
        raise SystemExit(f"vector sets take {total} bytes, over {SIZE_LIMIT}")

    stale = []
    for path, text in outputs.items():
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(path.relative_to(out))
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)

    for case, result in cases:
        codings = tally(result.blocks)
        print(f"{case.name:17s} frames {len(case.frames)} blocks {len(result.blocks):3d} "
              f"raw {codings['raw']:3d} palette {codings['palette']:3d} "
              f"(0 beats {codings['zero']:2d}) delta {codings['delta']:3d} round trip ok")
    if stale:
        for path in stale:
            print(f"out of date: {path}", file=sys.stderr)
        return 1
    print(f"{len(outputs)} files, {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
