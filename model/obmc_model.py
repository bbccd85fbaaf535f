# ============================================================================
# obmc_model.py : bit-exact reference model of the OBMC cost unit
# ============================================================================

from collections import namedtuple


# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

LANES = 32
PIXEL_BITS = 10
PIXEL_MAX = (1 << PIXEL_BITS) - 1
WORD_MAX = 0xFFFFFFFF

ENTRY_BITS = 34
ENTRIES = 8
MOTION_BITS = 512

# AV1 overlapped-prediction masks, weight of the candidate's own prediction
MASKS = {
    4:  (39, 50, 59, 64),
    8:  (36, 42, 48, 53, 57, 61, 64, 64),
    16: (34, 37, 40, 43, 46, 49, 52, 54, 56, 58, 60, 61, 64, 64, 64, 64),
}

# edge walk, indexed by block side and by nb_size
NEIGHBOUR_LIMITS = {8: 1, 16: 2, 32: 3}
STEP_UNITS = (2, 4, 8, 16)


EdgeEntry = namedtuple("EdgeEntry", "mv_col mv_row ref_frame inter nb_size")
# count is the number of candidates, count_m1 + 1
Header = namedtuple("Header", "tag size count")
CandidateBeat = namedtuple("CandidateBeat", "block_end index rate pred source")
Result = namedtuple("Result", "best index tag cost")


# ----------------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------------

def mask_bits(width):
    return (1 << width) - 1


def field(value, low, width):
    return (value >> low) & mask_bits(width)


def to_signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


def to_unsigned(value, width):
    return value & mask_bits(width)


# ----------------------------------------------------------------------------
# Block geometry
# ----------------------------------------------------------------------------

def block_side(size):
    # size code 3 is reserved and scored as 32x32
    return 8 << min(size, 2)


def beats_per_candidate(size):
    side = block_side(size)
    return side * side // LANES


def lane_position(side, beat, lane):
    rows_per_beat = LANES // side
    return lane % side, rows_per_beat * beat + lane // side


def left_lane(side, position):
    half = side // 2
    return (position // half) * side + position % half


# ----------------------------------------------------------------------------
# Edge entries and motion beats
# ----------------------------------------------------------------------------

def pack_entry(entry):
    value = to_unsigned(entry.mv_col, 14)
    value |= to_unsigned(entry.mv_row, 14) << 14
    value |= (entry.ref_frame & 7) << 28
    value |= (entry.inter & 1) << 31
    value |= (entry.nb_size & 3) << 32
    return value


def unpack_entry(value):
    return EdgeEntry(
        mv_col=to_signed(field(value, 0, 14), 14),
        mv_row=to_signed(field(value, 14, 14), 14),
        ref_frame=field(value, 28, 3),
        inter=field(value, 31, 1),
        nb_size=field(value, 32, 2),
    )


def pack_header(header):
    value = (header.tag & mask_bits(24)) << 272
    value |= (header.size & 3) << 296
    value |= ((header.count - 1) & mask_bits(7)) << 298
    return value


def unpack_header(data):
    return Header(
        tag=field(data, 272, 24),
        size=field(data, 296, 2),
        count=field(data, 298, 7) + 1,
    )


def motion_used_bits(with_header):
    # entries fill [271:0], the header [304:272]
    return mask_bits(305 if with_header else ENTRY_BITS * ENTRIES)


def pack_motion_beat(entries, header=None, filler=0):
    # filler supplies the reserved bits, and the header bits of a left beat
    data = 0
    for unit, entry in enumerate(entries):
        data |= pack_entry(entry) << (ENTRY_BITS * unit)
    if header is not None:
        data |= pack_header(header)
    used = motion_used_bits(header is not None)
    return data | (filler & mask_bits(MOTION_BITS) & ~used)


def unpack_motion_beat(data):
    entries = []
    for unit in range(ENTRIES):
        entries.append(unpack_entry(field(data, ENTRY_BITS * unit, ENTRY_BITS)))
    return entries, unpack_header(data)


# ----------------------------------------------------------------------------
# Prediction words and pixel beats
# ----------------------------------------------------------------------------

def pack_word(above, left, filler=0):
    data = 0
    for group in range(8):
        base = 64 * group
        for lane in range(4):
            data |= (above[4 * group + lane] & PIXEL_MAX) << (base + 10 * lane)
        data |= (left[2 * group] & PIXEL_MAX) << (base + 40)
        data |= (left[2 * group + 1] & PIXEL_MAX) << (base + 50)
        data |= field(filler, base + 60, 4) << (base + 60)
    return data


def unpack_word(data):
    above = []
    left = []
    for group in range(8):
        base = 64 * group
        for lane in range(4):
            above.append(field(data, base + 10 * lane, PIXEL_BITS))
        left.append(field(data, base + 40, PIXEL_BITS))
        left.append(field(data, base + 50, PIXEL_BITS))
    return above, left


def pack_pixels(values):
    data = 0
    for lane, value in enumerate(values):
        data |= (value & PIXEL_MAX) << (PIXEL_BITS * lane)
    return data


def unpack_pixels(data):
    return [field(data, PIXEL_BITS * lane, PIXEL_BITS) for lane in range(LANES)]


# ----------------------------------------------------------------------------
# Result word
# ----------------------------------------------------------------------------

def pack_result(result):
    value = result.cost & WORD_MAX
    value |= (result.tag & mask_bits(24)) << 32
    value |= (result.index & mask_bits(7)) << 56
    value |= (result.best & 1) << 63
    return value


def unpack_result(value):
    return Result(
        best=field(value, 63, 1),
        index=field(value, 56, 7),
        tag=field(value, 32, 24),
        cost=field(value, 0, 32),
    )


# ----------------------------------------------------------------------------
# Planes from beats
# ----------------------------------------------------------------------------

def empty_plane(side, fill=None):
    return [[fill] * side for row in range(side)]


def beats_to_plane(side, beats):
    plane = empty_plane(side)
    for beat, values in enumerate(beats):
        for lane, value in enumerate(values):
            x, y = lane_position(side, beat, lane)
            plane[y][x] = value
    return plane


def plane_to_beats(side, plane):
    beats = []
    for beat in range(side * side // LANES):
        values = []
        for lane in range(LANES):
            x, y = lane_position(side, beat, lane)
            values.append(plane[y][x])
        beats.append(values)
    return beats


def words_to_planes(side, words):
    above_plane = empty_plane(side)
    left_plane = empty_plane(side)
    for beat, data in enumerate(words):
        above, left = unpack_word(data)
        for lane, value in enumerate(above):
            x, y = lane_position(side, beat, lane)
            above_plane[y][x] = value
        for position, value in enumerate(left):
            x, y = lane_position(side, beat, left_lane(side, position))
            left_plane[y][x] = value
    return above_plane, left_plane


def planes_to_words(side, above_plane, left_plane, fillers=None):
    # left_plane needs only its columns below side / 2
    words = []
    for beat in range(side * side // LANES):
        above = []
        for lane in range(LANES):
            x, y = lane_position(side, beat, lane)
            above.append(above_plane[y][x])
        left = []
        for position in range(LANES // 2):
            x, y = lane_position(side, beat, left_lane(side, position))
            left.append(left_plane[y][x])
        filler = fillers[beat] if fillers else 0
        words.append(pack_word(above, left, filler))
    return words


# ----------------------------------------------------------------------------
# Edge walk
# ----------------------------------------------------------------------------

def edge_walk(entries, side):
    units = side // 4
    limit = NEIGHBOUR_LIMITS[side]
    marked = [False] * units

    unit = 0
    count = 0
    while unit < units and count < limit:
        entry = entries[unit | 1]
        step = STEP_UNITS[entry.nb_size]
        if entry.inter:
            for covered in range(unit, min(unit + step, units)):
                marked[covered] = True
            count += 1
        unit += step

    return marked


# ----------------------------------------------------------------------------
# Blend
# ----------------------------------------------------------------------------

def blend(own, neighbour, weight):
    # Python's >> on a negative number is an arithmetic shift
    return own + (((64 - weight) * (neighbour - own) + 32) >> 6)


def blend_plane(side, pred, above_plane, left_plane, above_marks, left_marks):
    half = side // 2
    mask = MASKS[half]
    result = [row[:] for row in pred]

    # above stage
    for y in range(half):
        for x in range(side):
            if above_marks[x // 4]:
                result[y][x] = blend(result[y][x], above_plane[y][x], mask[y])

    # left stage
    for y in range(side):
        if not left_marks[y // 4]:
            continue
        for x in range(half):
            result[y][x] = blend(result[y][x], left_plane[y][x], mask[x])

    return result


# ----------------------------------------------------------------------------
# Hadamard and SATD
# ----------------------------------------------------------------------------

def hadamard8(values):
    data = list(values)
    span = 1
    while span < 8:
        for start in range(0, 8, 2 * span):
            for low in range(start, start + span):
                high = low + span
                data[low], data[high] = data[low] + data[high], data[low] - data[high]
        span *= 2
    return data


def hadamard_8x8(block):
    rows = [hadamard8(row) for row in block]
    columns = [hadamard8([rows[y][x] for y in range(8)]) for x in range(8)]
    return [[columns[x][y] for x in range(8)] for y in range(8)]


def satd(residual):
    side = len(residual)
    total = 0
    for top in range(0, side, 8):
        for left in range(0, side, 8):
            block = [row[left:left + 8] for row in residual[top:top + 8]]
            for row in hadamard_8x8(block):
                total += sum(abs(value) for value in row)
    return total


# ----------------------------------------------------------------------------
# Cost and best flag
# ----------------------------------------------------------------------------

def rate_term(lambda_value, rate):
    return min((lambda_value * rate + 128) >> 8, WORD_MAX)


def candidate_cost(satd_value, term):
    return min(satd_value + term, WORD_MAX)


def best_flags(scores):
    # scores are (cost, index) pairs in candidate order
    flags = []
    lowest = None
    for score in scores:
        better = lowest is None or score < lowest
        flags.append(1 if better else 0)
        if better:
            lowest = score
    return flags


# ----------------------------------------------------------------------------
# Block scoring from port data
# ----------------------------------------------------------------------------

def score_candidate(side, beats, above_plane, left_plane, above_marks, left_marks):
    pred = beats_to_plane(side, [unpack_pixels(beat.pred) for beat in beats])
    source = beats_to_plane(side, [unpack_pixels(beat.source) for beat in beats])
    blended = blend_plane(side, pred, above_plane, left_plane, above_marks, left_marks)

    residual = []
    for y in range(side):
        residual.append([source[y][x] - blended[y][x] for x in range(side)])
    return satd(residual)


def score_block(above_beat, left_beat, words, candidate_beats,
                lambda_value, above_enable, left_enable):
    above_entries, header = unpack_motion_beat(above_beat)
    left_entries = unpack_motion_beat(left_beat)[0]
    side = block_side(header.size)
    beats = beats_per_candidate(header.size)
    assert len(words) == beats
    assert len(candidate_beats) == header.count * beats

    # neighbour predictions and marked units
    above_plane, left_plane = words_to_planes(side, words)
    units = side // 4
    above_marks = edge_walk(above_entries, side) if above_enable else [False] * units
    left_marks = edge_walk(left_entries, side) if left_enable else [False] * units

    # cost per candidate
    scores = []
    for candidate in range(header.count):
        own_beats = candidate_beats[candidate * beats:(candidate + 1) * beats]
        first = own_beats[0]
        satd_value = score_candidate(side, own_beats, above_plane, left_plane,
                                     above_marks, left_marks)
        cost = candidate_cost(satd_value, rate_term(lambda_value, first.rate))
        scores.append((cost, first.index))

    # result words
    results = []
    for (cost, index), best in zip(scores, best_flags(scores)):
        results.append(pack_result(Result(best, index, header.tag, cost)))
    return results
