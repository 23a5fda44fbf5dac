# Compressed 16x4 block format

import numpy as np

ROWS = 4
COLUMNS = 16
GROUPS = 8
GROUP_SIZE = 8
HEADER_BITS = 64
BEAT_BITS = 128
MAX_BEATS = 5
MAX_ONES = 31
MAX_K = 7


def group_samples(block, group):
    row = group // 2
    first = 8 * (group % 2)
    return [int(s) for s in block[row][first:first + GROUP_SIZE]]


def residuals(block):
    """Return the zigzagged DPCM residual u of every sample, row by row."""
    values = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            if column > 0:
                prediction = int(block[row][column - 1])
            elif row > 0:
                prediction = int(block[row - 1][0])
            else:
                prediction = 128
            difference = (int(block[row][column]) - prediction) & 0xFF
            if difference >= 128:
                difference -= 256
            values.append(2 * difference if difference >= 0 else -2 * difference - 1)
    return values


def group_residuals(block):
    values = residuals(block)
    return [values[8 * g:8 * g + 8] for g in range(GROUPS)]


def group_length(group, k):
    ones = sum(u >> k for u in group)
    return ones + GROUP_SIZE + GROUP_SIZE * k, ones


def choose_k(group):
    """Return (k, ones, length) with the fewest bits, ties to the smaller k."""
    best = None
    for k in range(MAX_K + 1):
        length, ones = group_length(group, k)
        if ones > MAX_ONES:
            continue
        if best is None or length < best[2]:
            best = (k, ones, length)
    return best


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, bits, count):
        self.value |= (bits & ((1 << count) - 1)) << self.length
        self.length += count


def encode(block):
    """Return the coded bit stream of a 4x16 block as (integer, length in bits)."""
    groups = group_residuals(block)
    choices = [choose_k(g) for g in groups]
    stream = BitWriter()

    # Write the header
    for k, ones, _ in choices:
        stream.put(k | (ones << 3), 8)

    # Write each group body
    for group, (k, _, _) in zip(groups, choices):
        for u in group:
            q = u >> k
            stream.put((1 << q) - 1, q + 1)
        for u in group:
            stream.put(u, k)
    return stream.value, stream.length


def coded_bits(block):
    return HEADER_BITS + sum(choose_k(g)[2] for g in group_residuals(block))


def coded_beats(block):
    return -(-coded_bits(block) // BEAT_BITS)


def to_beats(stream, length):
    beats = -(-length // BEAT_BITS)
    mask = (1 << BEAT_BITS) - 1
    return [(stream >> (BEAT_BITS * n)) & mask for n in range(beats)]


def encode_beats(block):
    """Return the 128-bit AXI beats of a block, beat 0 first."""
    stream, length = encode(block)
    return to_beats(stream, length)


def header_fields(beats):
    stream = beats[0]
    fields = []
    for group in range(GROUPS):
        byte = (stream >> (8 * group)) & 0xFF
        fields.append((byte & 7, byte >> 3))
    return fields


def group_offsets(fields):
    """Return the start bit of every group body, known from the header alone."""
    offsets = []
    position = HEADER_BITS
    for k, ones in fields:
        offsets.append(position)
        position += ones + GROUP_SIZE + GROUP_SIZE * k
    return offsets, position


def decode(beats):
    """Return the 4x16 block of a coded stream given as 128-bit beats."""
    if not 1 <= len(beats) <= MAX_BEATS:
        raise ValueError(f"{len(beats)} beats in a block")
    stream = 0
    for n, beat in enumerate(beats):
        stream |= beat << (BEAT_BITS * n)
    fields = header_fields(beats)
    offsets, end = group_offsets(fields)
    if -(-end // BEAT_BITS) != len(beats):
        raise ValueError(f"header gives {end} bits, stream has {len(beats)} beats")
    if stream >> end:
        raise ValueError("bits past the end of the stream are not zero")

    # Decode each group from its own offset
    values = []
    for (k, ones), offset in zip(fields, offsets):
        position = offset
        quotients = []
        for _ in range(GROUP_SIZE):
            q = 0
            while (stream >> position) & 1:
                q += 1
                position += 1
            position += 1
            quotients.append(q)
        if position != offset + ones + GROUP_SIZE:
            raise ValueError("unary section does not match the header")
        for q in quotients:
            remainder = (stream >> position) & ((1 << k) - 1)
            position += k
            values.append((q << k) | remainder)

    # Undo the zigzag and the prediction
    block = np.zeros((ROWS, COLUMNS), dtype=np.uint8)
    for index, u in enumerate(values):
        if u > 255:
            raise ValueError("residual out of range")
        row, column = divmod(index, COLUMNS)
        difference = u >> 1 if u % 2 == 0 else -((u + 1) >> 1)
        if column > 0:
            prediction = int(block[row][column - 1])
        elif row > 0:
            prediction = int(block[row - 1][0])
        else:
            prediction = 128
        block[row][column] = (prediction + difference) & 0xFF
    return block


def length_map_beat(lengths):
    """Pack up to 32 coded lengths (beats) into one 128-bit map beat."""
    if len(lengths) > 32:
        raise ValueError("a map beat holds 32 lengths")
    value = 0
    for n, length in enumerate(lengths):
        if not 0 <= length <= MAX_BEATS:
            raise ValueError(f"length {length} out of range")
        value |= length << (4 * n)
    return value


def length_from_map(beat, index):
    return (beat >> (4 * index)) & 0xF
