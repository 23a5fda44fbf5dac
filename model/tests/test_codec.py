# Compressed block format

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from bevel import codec  # noqa: E402


def zigzag_residuals(block):
    values = []
    previous_row_start = 128
    for row in range(4):
        left = previous_row_start
        for column in range(16):
            sample = int(block[row][column])
            d = ((sample - left + 128) % 256) - 128
            values.append(2 * d if d >= 0 else -2 * d - 1)
            left = sample
        previous_row_start = int(block[row][0])
    return values


def best_k(group):
    # Try every k, keep ones <= 31, fewest bits, ties to the smaller k
    candidates = []
    for k in range(8):
        ones = sum(u >> k for u in group)
        if ones <= 31:
            candidates.append((ones + 8 + 8 * k, k, ones))
    length, k, ones = min(candidates)
    return k, ones, length


def random_walk_block(rng, step):
    steps = rng.integers(-step, step + 1, size=(4, 16))
    return ((128 + np.cumsum(steps, axis=1)) % 256).astype(np.uint8)


def extreme_blocks():
    blocks = {}
    for value in (0, 1, 127, 128, 255):
        blocks[f"flat_{value}"] = np.full((4, 16), value, dtype=np.uint8)
    columns = np.arange(16) % 2
    rows = np.arange(4)[:, None] % 2
    blocks["alternate_columns"] = np.tile(columns * 255, (4, 1)).astype(np.uint8)
    blocks["checkerboard"] = ((columns ^ rows) * 255).astype(np.uint8)
    blocks["alternate_rows"] = np.repeat(rows * 255, 16, axis=1).astype(np.uint8)
    blocks["alternate_0_128"] = np.tile(columns * 128, (4, 1)).astype(np.uint8)
    blocks["ramp"] = (np.arange(64).reshape(4, 16) * 4 % 256).astype(np.uint8)
    return blocks


def check_round_trip(block):
    beats = codec.encode_beats(block)
    assert 1 <= len(beats) <= 5
    assert all(0 <= beat < 1 << 128 for beat in beats)
    assert len(beats) == codec.coded_beats(block)
    assert np.array_equal(codec.decode(beats), block)
    return len(beats)


@pytest.mark.parametrize("name", sorted(extreme_blocks()))
def test_extreme_blocks_round_trip(name):
    block = extreme_blocks()[name]
    length = check_round_trip(block)
    print(f"{name}: {length} beats")


def test_random_blocks_reach_every_length():
    rng = np.random.default_rng(7)
    seen = {}
    for step in (0, 1, 3, 8, 20, 60, 128):
        for _ in range(150):
            length = check_round_trip(random_walk_block(rng, step))
            seen[length] = seen.get(length, 0) + 1
    for _ in range(300):
        check_round_trip(rng.integers(0, 256, size=(4, 16), dtype=np.uint8))
    print("blocks per length:", dict(sorted(seen.items())))
    assert sorted(seen) == [1, 2, 3, 4, 5]


def test_flat_block_is_one_zero_beat():
    block = np.full((4, 16), 128, dtype=np.uint8)
    assert codec.encode_beats(block) == [0]


def test_worst_case_is_640_bits():
    # Samples alternate 0 and 128 from a start of 0, so every residual is -128 (u = 255)
    block = np.tile(np.array([0, 128] * 8, dtype=np.uint8), (4, 1))
    block[1::2] = np.tile(np.array([128, 0] * 8, dtype=np.uint8), (2, 1))
    assert set(zigzag_residuals(block)) == {255}
    assert codec.coded_bits(block) == 640
    assert len(codec.encode_beats(block)) == 5


def test_bit_order_of_a_small_stream():
    # One sample of 129 in a flat block: group 0 has u = 0, 2, 1, 0, 0, 0, 0, 0
    block = np.full((4, 16), 128, dtype=np.uint8)
    block[0][1] = 129
    expected = (3 << 3) | (1 << 65) | (1 << 66) | (1 << 68)
    assert codec.encode_beats(block) == [expected, 0]


def test_k_choice_follows_the_rule():
    rng = np.random.default_rng(11)
    checked = 0
    for step in (0, 1, 2, 5, 12, 30, 70, 128):
        for _ in range(60):
            block = random_walk_block(rng, step)
            u = zigzag_residuals(block)
            fields = codec.header_fields(codec.encode_beats(block))
            total = 64
            for g, (k, ones) in enumerate(fields):
                group = u[8 * g:8 * g + 8]
                want_k, want_ones, length = best_k(group)
                assert (k, ones) == (want_k, want_ones), f"group {g} of step {step}"
                total += length
            assert codec.coded_bits(block) == total
            checked += 1
    print(f"k choice checked on {checked} blocks")


def test_tie_goes_to_smaller_k():
    # u = 2 everywhere: k=0 gives 16 + 8 = 24 bits, k=1 gives 8 + 8 + 8 = 24 bits
    group = [2] * 8
    assert codec.choose_k(group) == (0, 16, 24)


def test_ones_limit_forces_larger_k():
    # k=0 and k=1 would need 32 or more ones
    group = [255, 0, 0, 0, 0, 0, 0, 0]
    k, ones, _ = codec.choose_k(group)
    assert ones <= 31
    assert k >= 3


def test_decoder_rejects_a_short_stream():
    rng = np.random.default_rng(3)
    block = rng.integers(0, 256, size=(4, 16), dtype=np.uint8)
    beats = codec.encode_beats(block)
    with pytest.raises(ValueError):
        codec.decode(beats[:-1])
    with pytest.raises(ValueError):
        codec.decode(beats + [0])


def test_length_map_beat():
    lengths = [(n % 5) + 1 for n in range(32)]
    beat = codec.length_map_beat(lengths)
    assert beat < 1 << 128
    assert [codec.length_from_map(beat, n) for n in range(32)] == lengths
    assert codec.length_map_beat([5, 1]) == 0x15
