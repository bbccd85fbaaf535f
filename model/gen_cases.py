#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the test-vector sets into tests/cases
# ============================================================================

import argparse
import os
import random
import sys
import tempfile

import obmc_model as model


REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

INTRA = 0
INTER = 1

# span of a neighbour in 4-pixel units for each nb_size code
CODE_SPANS = {0: (1, 2), 1: (4,), 2: (8,), 3: (16,)}

LAYOUTS = {
    "count": "number of blocks, nbr records, cand records, res records, 0",
    "blk":   "[63:56] count [55:48] beats [33] LEFT_EN [32] ABOVE_EN [31:0] LAMBDA",
    "nbr":   "[512] nbr_motion [511:0] nbr_data",
    "cand":  "[663] block_end [662:656] index [655:640] rate [639:320] pred [319:0] src",
    "res":   "[63] best [62:56] index [55:32] tag [31:0] cost",
}


# ----------------------------------------------------------------------------
# Block description
# ----------------------------------------------------------------------------

class Candidate:
    def __init__(self, index, rate, pred, source):
        self.index = index
        self.rate = rate
        self.pred = pred
        self.source = source


class Block:
    def __init__(self, size, tag, lambda_value=0, above_enable=1, left_enable=1):
        self.size = size
        self.side = model.block_side(size)
        self.tag = tag
        self.lambda_value = lambda_value
        self.above_enable = above_enable
        self.left_enable = left_enable
        self.above_entries = None
        self.left_entries = None
        self.above_plane = None
        self.left_plane = None
        self.candidates = []


# ----------------------------------------------------------------------------
# Random content
# ----------------------------------------------------------------------------

def clamp(value):
    return max(0, min(model.PIXEL_MAX, value))


def uniform_plane(rng, side):
    return [[rng.randint(0, model.PIXEL_MAX) for x in range(side)] for y in range(side)]


def constant_plane(side, value):
    return model.empty_plane(side, value)


def smooth_plane(rng, side):
    base = rng.randint(0, model.PIXEL_MAX)
    slope_x = rng.randint(-40, 40)
    slope_y = rng.randint(-40, 40)
    noise = rng.choice((0, 3, 20))
    plane = model.empty_plane(side)
    for y in range(side):
        for x in range(side):
            value = base + slope_x * x + slope_y * y + rng.randint(-noise, noise)
            plane[y][x] = clamp(value)
    return plane


def source_plane(rng, side):
    if rng.random() < 0.5:
        return uniform_plane(rng, side)
    return smooth_plane(rng, side)


def noisy_copy(rng, plane, amplitude):
    if amplitude is None:
        return uniform_plane(rng, len(plane))
    return [[clamp(value + rng.randint(-amplitude, amplitude)) for value in row]
            for row in plane]


def scramble_outside_overlap(rng, block):
    # pixels the blend never reads get full-range values
    side = block.side
    half = side // 2
    for y in range(half, side):
        for x in range(side):
            block.above_plane[y][x] = rng.randint(0, model.PIXEL_MAX)
    for y in range(side):
        for x in range(half, side):
            block.left_plane[y][x] = rng.randint(0, model.PIXEL_MAX)


def random_neighbour_planes(rng, block, source):
    block.above_plane = noisy_copy(rng, source, rng.choice((None, 16, 128)))
    block.left_plane = noisy_copy(rng, source, rng.choice((None, 16, 128)))
    scramble_outside_overlap(rng, block)


def random_candidates(rng, block, source, count):
    for candidate in range(count):
        amplitude = rng.choice((None, 0, 4, 32, 256))
        pred = noisy_copy(rng, source, amplitude)
        index = rng.getrandbits(7)
        rate = random_bits(rng, 16)
        block.candidates.append(Candidate(index, rate, pred, source))


def random_bits(rng, most):
    bits = rng.randint(0, most)
    return rng.getrandbits(bits) if bits else 0


def random_lambda(rng):
    # mostly unsaturated, so that the SATD stays visible in the cost
    if rng.random() < 0.1:
        return random_bits(rng, 32)
    return random_bits(rng, 20)


# ----------------------------------------------------------------------------
# Edge entries
# ----------------------------------------------------------------------------

def random_motion(rng):
    return (rng.randint(-8192, 8191), rng.randint(-8192, 8191), rng.getrandbits(3))


def make_entry(motion, inter, code):
    mv_col, mv_row, ref_frame = motion
    return model.EdgeEntry(mv_col, mv_row, ref_frame, inter, code)


def random_entry(rng):
    return make_entry(random_motion(rng), rng.getrandbits(1), rng.getrandbits(2))


def edge(rng, *spans):
    # each span is (units, code, inter) or (units, code, inter, motion)
    entries = []
    for span in spans:
        units, code, inter = span[:3]
        motion = span[3] if len(span) > 3 else random_motion(rng)
        entries.extend([make_entry(motion, inter, code)] * units)
    while len(entries) < model.ENTRIES:
        entries.append(random_entry(rng))
    return entries[:model.ENTRIES]


def intra_edge(rng):
    return [make_entry(random_motion(rng), INTRA, rng.getrandbits(2))
            for unit in range(model.ENTRIES)]


def tiled_edge(rng, inter_chance):
    entries = []
    while len(entries) < model.ENTRIES:
        code = rng.choice((0, 0, 1, 2, 3))
        units = rng.choice(CODE_SPANS[code])
        inter = 1 if rng.random() < inter_chance else 0
        entries.extend([make_entry(random_motion(rng), inter, code)] * units)
    return entries[:model.ENTRIES]


def scattered_edge(rng, inter_chance):
    entries = []
    for unit in range(model.ENTRIES):
        inter = 1 if rng.random() < inter_chance else 0
        entries.append(make_entry(random_motion(rng), inter, rng.getrandbits(2)))
    return entries


def random_edge(rng):
    inter_chance = rng.choice((0.0, 0.3, 0.7, 1.0))
    if rng.random() < 0.6:
        return tiled_edge(rng, inter_chance)
    return scattered_edge(rng, inter_chance)


# ----------------------------------------------------------------------------
# Whole random blocks
# ----------------------------------------------------------------------------

class TagSource:
    def __init__(self, rng):
        self.rng = rng
        self.used = set()

    def next(self):
        while True:
            tag = self.rng.getrandbits(24)
            if tag not in self.used:
                self.used.add(tag)
                return tag


def random_block(rng, tags, size, count, lambda_value=None, enables=None):
    if lambda_value is None:
        lambda_value = random_lambda(rng)
    if enables is None:
        enables = (rng.getrandbits(1), rng.getrandbits(1))
    block = Block(size, tags.next(), lambda_value, *enables)
    block.above_entries = random_edge(rng)
    block.left_entries = random_edge(rng)
    source = source_plane(rng, block.side)
    random_neighbour_planes(rng, block, source)
    random_candidates(rng, block, source, count)
    return block


def directed_block(rng, tags, size, count, above, left, enables=(1, 1)):
    block = random_block(rng, tags, size, count, random_bits(rng, 12), enables)
    block.above_entries = above
    block.left_entries = left
    return block


# ----------------------------------------------------------------------------
# Vector sets
# ----------------------------------------------------------------------------

def sizes_set():
    rng = random.Random(0x5125)
    tags = TagSource(rng)
    blocks = []
    for number in range(40):
        size = number % 3 if number < 6 else rng.randint(0, 2)
        blocks.append(random_block(rng, tags, size, rng.randint(1, 5)))
    return blocks


def edges_set():
    rng = random.Random(0xED6E)
    tags = TagSource(rng)
    blocks = []

    def add(size, count, above, left, enables=(1, 1)):
        blocks.append(directed_block(rng, tags, size, count, above, left, enables))

    # four 8-wide neighbours with one motion, limit 3 stops at unit 5
    same = random_motion(rng)
    four_narrow = [(2, 0, INTER, same)] * 4
    add(2, 2, edge(rng, *four_narrow), intra_edge(rng))
    add(2, 2, intra_edge(rng), edge(rng, *four_narrow))

    # 16-wide then two 8-wide neighbours
    wide_narrow = [(4, 1, INTER), (2, 0, INTER), (2, 0, INTER)]
    add(2, 2, edge(rng, *wide_narrow), intra_edge(rng))
    add(2, 2, intra_edge(rng), edge(rng, *wide_narrow))

    # left blocks 32 wide and 8 high, only the first inter
    add(2, 2, intra_edge(rng),
        edge(rng, (2, 0, INTER), (2, 0, INTRA), (2, 0, INTRA), (2, 0, INTRA)))

    # one left neighbour 8 wide and 32 high
    add(2, 2, intra_edge(rng), edge(rng, (8, 2, INTER)))

    # neighbours of 64 or more
    add(2, 2, edge(rng, (8, 3, INTER)), intra_edge(rng))
    add(2, 2, intra_edge(rng), edge(rng, (8, 3, INTER)))

    # all intra
    add(2, 2, intra_edge(rng), intra_edge(rng))

    # enables off with fully inter edges
    add(2, 2, edge(rng, (8, 2, INTER)), edge(rng, (8, 2, INTER)), (0, 1))
    add(2, 2, edge(rng, (8, 2, INTER)), edge(rng, (8, 2, INTER)), (1, 0))
    add(2, 2, edge(rng, (8, 2, INTER)), edge(rng, (8, 2, INTER)), (0, 0))

    # odd entry decides, and a wide intra neighbour skips the edge
    alternate_even = [(1, 0, INTER), (1, 0, INTRA)] * 4
    alternate_odd = [(1, 0, INTRA), (1, 0, INTER)] * 4
    add(2, 2, edge(rng, *alternate_even), edge(rng, *alternate_odd))
    add(2, 2, edge(rng, (4, 1, INTRA), (4, 1, INTER)),
        edge(rng, (2, 3, INTRA), (6, 0, INTER)))

    # a step past the block's edge is cut at the last unit
    add(2, 2, edge(rng, (2, 0, INTER), (6, 2, INTER)),
        edge(rng, (2, 0, INTRA), (2, 1, INTER), (4, 0, INTER)))

    # 16x16: the count reaches its limit of 2
    add(1, 2, edge(rng, (2, 0, INTER), (2, 0, INTER)), edge(rng, (4, 1, INTER)))
    add(1, 2, edge(rng, (2, 0, INTRA), (2, 0, INTER)), edge(rng, (4, 3, INTER)))
    add(1, 2, edge(rng, (1, 0, INTER), (1, 0, INTRA), (1, 0, INTRA), (1, 0, INTER)),
        edge(rng, (2, 1, INTRA), (2, 0, INTER)))
    add(1, 2, edge(rng, (4, 2, INTER)), intra_edge(rng), (1, 0))

    # 8x8: the count reaches its limit of 1
    add(0, 4, edge(rng, (2, 0, INTER)), edge(rng, (2, 0, INTER)))
    add(0, 4, edge(rng, (1, 0, INTER), (1, 0, INTRA)), edge(rng, (2, 3, INTER)))
    add(0, 4, edge(rng, (2, 2, INTER)), intra_edge(rng))
    add(0, 4, intra_edge(rng), edge(rng, (2, 1, INTER)), (0, 1))

    return blocks


def single_change(rng, source, amount):
    pred = [row[:] for row in source]
    while True:
        y = rng.randrange(len(source))
        x = rng.randrange(len(source))
        if pred[y][x] + amount <= model.PIXEL_MAX:
            pred[y][x] += amount
            return pred


def extreme_patterns(side):
    # source and prediction pairs with residuals of +-1023 everywhere
    def pattern(choose):
        source = model.empty_plane(side)
        pred = model.empty_plane(side)
        for y in range(side):
            for x in range(side):
                high = choose(x, y)
                source[y][x] = model.PIXEL_MAX if high else 0
                pred[y][x] = 0 if high else model.PIXEL_MAX
        return source, pred

    def hadamard_sign(x, y):
        return bin(x & y & 7).count("1") % 2 == 0

    return [
        pattern(lambda x, y: True),
        pattern(lambda x, y: False),
        pattern(lambda x, y: (x + y) % 2 == 0),
        pattern(lambda x, y: x % 2 == 0),
        pattern(hadamard_sign),
    ]


def quiet_block(rng, tags, size, lambda_value, enables=(1, 1)):
    # intra edges, so every prediction reaches the residual unblended
    block = Block(size, tags.next(), lambda_value, *enables)
    block.above_entries = intra_edge(rng)
    block.left_entries = intra_edge(rng)
    block.above_plane = uniform_plane(rng, block.side)
    block.left_plane = uniform_plane(rng, block.side)
    return block


def saturate_set():
    rng = random.Random(0x5A7)
    tags = TagSource(rng)
    blocks = []

    # term of exactly 2^32 clamps, and 0xFFFE0000 with small and large SATD
    block = random_block(rng, tags, 1, 0, 0x02000000, (1, 1))
    source = source_plane(rng, 16)
    block.candidates = [
        Candidate(5, 0x8000, noisy_copy(rng, source, 32), source),
        Candidate(6, 0x7FFF, noisy_copy(rng, source, 2), source),
        Candidate(7, 0x7FFF, noisy_copy(rng, source, None), source),
    ]
    block.above_plane = noisy_copy(rng, source, 2)
    block.left_plane = noisy_copy(rng, source, 2)
    scramble_outside_overlap(rng, block)
    blocks.append(block)

    # term 0xFFFFFF80 with SATD 0, 64, 128 and large
    block = quiet_block(rng, tags, 2, 0x01FFFFFF)
    source = source_plane(rng, 32)
    block.candidates = [
        Candidate(20, 0x8000, [row[:] for row in source], source),
        Candidate(21, 0x8000, single_change(rng, source, 1), source),
        Candidate(22, 0x8000, single_change(rng, source, 2), source),
        Candidate(23, 0x8000, noisy_copy(rng, source, 64), source),
    ]
    blocks.append(block)

    # rate 256 makes the term equal to LAMBDA, so SATD 64 just fills 32 bits
    block = quiet_block(rng, tags, 1, 0xFFFFFFBF)
    source = source_plane(rng, 16)
    block.candidates = [
        Candidate(40, 256, single_change(rng, source, 1), source),
        Candidate(41, 256, [row[:] for row in source], source),
        Candidate(39, 256, single_change(rng, source, 2), source),
        Candidate(38, 255, single_change(rng, source, 1), source),
        Candidate(38, 256, single_change(rng, source, 1), source),
        Candidate(37, 256, single_change(rng, source, 1), source),
    ]
    blocks.append(block)

    # largest LAMBDA with rates 0xFFFF, 0, 1 and 256
    block = random_block(rng, tags, 0, 0, 0xFFFFFFFF, (1, 1))
    source = source_plane(rng, 8)
    for index, rate in ((60, 0xFFFF), (61, 0), (62, 1), (63, 256), (64, 0)):
        block.candidates.append(Candidate(index, rate, noisy_copy(rng, source, 32), source))
    blocks.append(block)

    # rate 0 on every candidate, cost equals SATD
    block = random_block(rng, tags, 2, 3, rng.getrandbits(32) | 0x80000000, (1, 1))
    for candidate in block.candidates:
        candidate.rate = 0
    blocks.append(block)

    # equal costs, the index decides
    block = quiet_block(rng, tags, 0, 0x40)
    source = source_plane(rng, 8)
    pred = noisy_copy(rng, source, 8)
    for index in (9, 4, 4, 12, 2):
        block.candidates.append(Candidate(index, 100, pred, source))
    blocks.append(block)

    # residuals of +-1023 at every size, the largest SATD crossing 2^32
    for size, lambda_value, enables in ((0, 0, (0, 0)), (1, 0, (1, 1)),
                                        (2, 0xFF802000, (1, 1))):
        block = quiet_block(rng, tags, size, lambda_value, enables)
        if size == 0:
            block.above_entries = edge(rng, (8, 3, INTER))
            block.left_entries = edge(rng, (8, 3, INTER))
        rate = 256 if lambda_value else rng.getrandbits(16)
        for number, (source, pred) in enumerate(extreme_patterns(block.side)):
            block.candidates.append(Candidate(70 + number, rate, pred, source))
        flat = constant_plane(block.side, model.PIXEL_MAX)
        block.candidates.append(Candidate(69, rate, flat, flat))
        blocks.append(block)

    # blend at the pixel extremes
    for size, neighbour in ((2, model.PIXEL_MAX), (1, 0)):
        block = Block(size, tags.next(), 0, 1, 1)
        side = block.side
        block.above_entries = edge(rng, (8, 3, INTER))
        block.left_entries = edge(rng, (8, 3, INTER))
        block.above_plane = constant_plane(side, neighbour)
        block.left_plane = constant_plane(side, neighbour)
        scramble_outside_overlap(rng, block)
        low = constant_plane(side, 0)
        high = constant_plane(side, model.PIXEL_MAX)
        block.candidates = [
            Candidate(80, 0, low, high),
            Candidate(81, 0, high, low),
            Candidate(82, 0, low, low),
            Candidate(83, 0, high, high),
        ]
        blocks.append(block)

    return blocks


def first_band_change(source, amount):
    # a pixel of row 0, so the cost is complete before the last band
    pred = [row[:] for row in source]
    x = next(x for x in range(len(source)) if source[0][x] + amount <= model.PIXEL_MAX)
    pred[0][x] += amount
    return pred


def ceiling_set():
    rng = random.Random(0xCE11)
    tags = TagSource(rng)
    blocks = []

    # cost 0, then SATD 64 on a term of 0xFFFFFFBE, one below the ceiling
    block = quiet_block(rng, tags, 1, 0xFFFFFFBE)
    source = source_plane(rng, 16)
    block.candidates = [
        Candidate(10, 0, [row[:] for row in source], source),
        Candidate(11, 256, first_band_change(source, 1), source),
    ]
    blocks.append(block)

    # SATD 64 on a term of 0xFFFFFFBF gives exactly 2^32 - 1
    block = quiet_block(rng, tags, 1, 0xFFFFFFBF)
    source = source_plane(rng, 16)
    block.candidates = [Candidate(12, 256, first_band_change(source, 1), source)]
    blocks.append(block)

    # term 0xFFFE0000, then the clamp of 2^32 with SATD 0
    block = quiet_block(rng, tags, 0, 0x02000000)
    source = source_plane(rng, 8)
    block.candidates = [
        Candidate(13, 0x7FFF, [row[:] for row in source], source),
        Candidate(14, 0x8000, [row[:] for row in source], source),
    ]
    blocks.append(block)

    # clamped term with SATD above 0
    block = quiet_block(rng, tags, 1, 0xFFFFFFFF)
    source = source_plane(rng, 16)
    block.candidates = [Candidate(15, 0xFFFF, noisy_copy(rng, source, 32), source)]
    blocks.append(block)

    # term 0xFFFF0000 and a first band that crosses the ceiling
    block = quiet_block(rng, tags, 2, 0xFFFF0000)
    source = source_plane(rng, 32)
    block.candidates = [
        Candidate(16, 0, noisy_copy(rng, source, 16), source),
        Candidate(17, 256, noisy_copy(rng, source, None), source),
    ]
    blocks.append(block)

    # 32x32 traffic whose edge walks take their fourth step, then two
    # clamped costs
    block = random_block(rng, tags, 2, 2, 0x100, (1, 1))
    block.above_entries = edge(rng, (2, 0, INTER), (2, 0, INTRA), (2, 0, INTER), (2, 0, INTER))
    block.left_entries = edge(rng, (2, 0, INTRA), (2, 0, INTER), (2, 0, INTER), (2, 0, INTER))
    blocks.append(block)
    block = random_block(rng, tags, 2, 2, 0x02000000, (1, 1))
    for candidate in block.candidates:
        candidate.rate = 0x8000
    blocks.append(block)

    # the ceiling with one bit cleared, for bits 1 to 31
    for bit in range(1, 32):
        block = quiet_block(rng, tags, 0, model.WORD_MAX ^ (1 << bit))
        source = source_plane(rng, 8)
        block.candidates = [Candidate(bit, 256, [row[:] for row in source], source)]
        blocks.append(block)

    # an ordinary cost, then a clamped one, and a last ordinary block
    block = random_block(rng, tags, 1, 2, 0x02000000, (1, 1))
    block.candidates[0].rate = 0
    block.candidates[1].rate = 0x8000
    blocks.append(block)
    blocks.append(random_block(rng, tags, 0, 4, 0x100, (1, 1)))

    return blocks


def sustained_set():
    rng = random.Random(0x5057)
    tags = TagSource(rng)
    return [random_block(rng, tags, 1, 2) for number in range(64)]


def widths_set():
    rng = random.Random(0x3D7)
    tags = TagSource(rng)
    pattern = [0, 1, 2, 0, 2, 1, 0, 0, 0, 1, 0, 2, 0, 0, 0, 0, 1, 2, 1, 0, 2,
               0, 0, 0, 1, 2, 0, 1, 0, 2]
    blocks = []
    for size in pattern:
        count = rng.randint(4, 6) if size == 0 else rng.randint(1, 3)
        blocks.append(random_block(rng, tags, size, count))
    return blocks


def errors_set():
    rng = random.Random(0xE770)
    tags = TagSource(rng)
    blocks = []
    for size, count in ((1, 2), (0, 4), (3, 2), (1, 2), (2, 1), (0, 4)):
        blocks.append(random_block(rng, tags, size, count))
    return blocks


def size_step_set():
    # Kingcup-OBMC specification, section 12.3: 16x16 blocks of two
    # candidates, then one 8x8 block of one candidate and three 32x32 blocks
    # of one candidate each, where the derivative's throughput rule holds
    # exactly for the first 32x32 block and fails by two cycles for the
    # second and third. Two 16x16 blocks end the set. All blocks share one
    # LAMBDA and both edges, so that the testbench writes no configuration
    # between blocks and its candidate sender offers a beat in every cycle.
    rng = random.Random(0x5173)
    tags = TagSource(rng)
    lambda_value = random_lambda(rng)

    def block(size, count):
        return random_block(rng, tags, size, count, lambda_value, (1, 1))

    blocks = [block(1, 2) for number in range(6)]
    blocks.append(block(0, 1))
    blocks.extend(block(2, 1) for number in range(3))
    blocks.extend(block(1, 2) for number in range(2))
    return blocks


SETS = {
    "sizes": sizes_set,
    "edges": edges_set,
    "saturate": saturate_set,
    "sustained": sustained_set,
    "widths": widths_set,
    "errors": errors_set,
    "ceiling": ceiling_set,
    "size_step": size_step_set,
}


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def block_records(rng, block):
    side = block.side
    beats = model.beats_per_candidate(block.size)
    count = len(block.candidates)
    header = model.Header(block.tag, block.size, count)

    # neighbour beats
    above_beat = model.pack_motion_beat(block.above_entries, header, rng.getrandbits(512))
    left_beat = model.pack_motion_beat(block.left_entries, None, rng.getrandbits(512))
    fillers = [rng.getrandbits(512) for beat in range(beats)]
    words = model.planes_to_words(side, block.above_plane, block.left_plane, fillers)

    # candidate beats, index and rate random after the first beat
    candidate_beats = []
    for number, candidate in enumerate(block.candidates):
        pred_beats = model.plane_to_beats(side, candidate.pred)
        source_beats = model.plane_to_beats(side, candidate.source)
        for beat in range(beats):
            first = beat == 0
            candidate_beats.append(model.CandidateBeat(
                block_end=int(number == count - 1 and beat == beats - 1),
                index=candidate.index if first else rng.getrandbits(7),
                rate=candidate.rate if first else rng.getrandbits(16),
                pred=model.pack_pixels(pred_beats[beat]),
                source=model.pack_pixels(source_beats[beat]),
            ))

    results = model.score_block(above_beat, left_beat, words, candidate_beats,
                                block.lambda_value, block.above_enable,
                                block.left_enable)

    block_record = (count << 56) | (beats << 48) | (block.left_enable << 33)
    block_record |= (block.above_enable << 32) | block.lambda_value
    neighbour_records = [(1 << 512) | above_beat, (1 << 512) | left_beat] + words
    candidate_records = []
    for beat in candidate_beats:
        record = (beat.block_end << 663) | (beat.index << 656) | (beat.rate << 640)
        candidate_records.append(record | (beat.pred << 320) | beat.source)
    return block_record, neighbour_records, candidate_records, results


def write_file(folder, name, kind, digits, records):
    path = os.path.join(folder, "%s_%s.hex" % (name, kind))
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_cases.py, do not edit\n")
        handle.write("// %s_%s.hex: %s\n" % (name, kind, LAYOUTS[kind]))
        for record in records:
            handle.write("%0*x\n" % (digits, record))


def write_set(folder, name, blocks):
    rng = random.Random(name)
    block_records_all = []
    neighbour_records = []
    candidate_records = []
    result_records = []
    for block in blocks:
        block_record, neighbours, candidates, results = block_records(rng, block)
        block_records_all.append(block_record)
        neighbour_records.extend(neighbours)
        candidate_records.extend(candidates)
        result_records.extend(results)

    counts = [len(blocks), len(neighbour_records), len(candidate_records),
              len(result_records), 0]
    write_file(folder, name, "count", 8, counts)
    write_file(folder, name, "blk", 16, block_records_all)
    write_file(folder, name, "nbr", 129, neighbour_records)
    write_file(folder, name, "cand", 166, candidate_records)
    write_file(folder, name, "res", 16, result_records)


def generate(folder):
    os.makedirs(folder, exist_ok=True)
    for name, build in SETS.items():
        write_set(folder, name, build())


# ----------------------------------------------------------------------------
# Entry point
# ----------------------------------------------------------------------------

def hex_files(folder):
    if not os.path.isdir(folder):
        return set()
    return {name for name in os.listdir(folder) if name.endswith(".hex")}


def check():
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        expected = hex_files(scratch)
        present = hex_files(CASES)
        differing = sorted(expected ^ present)
        for name in sorted(expected & present):
            with open(os.path.join(scratch, name), "rb") as fresh:
                with open(os.path.join(CASES, name), "rb") as stored:
                    if fresh.read() != stored.read():
                        differing.append(name)
    for name in differing:
        print("differs: tests/cases/%s" % name)
    return 1 if differing else 0


def main():
    parser = argparse.ArgumentParser(description="Write the test-vector sets.")
    parser.add_argument("--check", action="store_true",
                        help="compare a fresh set with tests/cases and exit 1 on a difference")
    arguments = parser.parse_args()
    if arguments.check:
        return check()
    generate(CASES)
    return 0


if __name__ == "__main__":
    sys.exit(main())
