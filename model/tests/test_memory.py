# DPB image and read addresses

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from bevel import codec, interp, memory  # noqa: E402

CONFIG = memory.StreamConfig(
    width_m1=64 // 4 - 1,
    height_m1=32 // 4 - 1,
    dpb_base=0x100,
    slot_stride=0x40,
    chroma_offset=0x10,
    lenmap_offset=0x30,
    row_pages=1,
)


def test_block_address_by_hand():
    address = memory.block_address(CONFIG, ref=2, plane=1, bx=3, by=3)
    assert address == 0x100000 + 2 * 0x40000 + 0x10000 + 3 * 0x1000 + 3 * 128


def test_length_map_location_by_hand():
    # Chroma block row 3 sits 0x13 pages above the slot base
    address, nibble = memory.length_map_location(CONFIG, ref=2, plane=1, bx=3, by=3)
    assert address == 0x100000 + 2 * 0x40000 + 0x30000 + 0x13 * 16
    assert nibble == 3


def test_wide_rows_use_more_map_beats():
    config = memory.StreamConfig(4096 // 4 - 1, 16 // 4 - 1, 0, 0x800, 0x200, 0x400, 8)
    first, nibble_first = memory.length_map_location(config, 0, 0, 31, 1)
    second, nibble_second = memory.length_map_location(config, 0, 0, 32, 1)
    assert (nibble_first, nibble_second) == (31, 0)
    assert second == first + 16


def test_length_miss_ignores_low_column_bits():
    reads = {memory.miss_read(CONFIG, 1, 0, 0, ux, 2, 1) for ux in range(3)}
    assert len(reads) == 1
    read = reads.pop()
    assert read.arlen == 0
    assert read.address == memory.length_map_location(CONFIG, 0, 0, 0, 2)[0]


def test_block_miss_read():
    read = memory.miss_read(CONFIG, 0, 1, 0, 2, 3, 4)
    assert read == memory.Read(memory.block_address(CONFIG, 1, 0, 2, 3), 3, 4, 1)
    with pytest.raises(ValueError):
        memory.miss_read(CONFIG, 0, 1, 0, 2, 3, 6)


def test_no_burst_crosses_4k():
    config = memory.StreamConfig(4096 // 4 - 1, 64 // 4 - 1, 0x10, 0x900, 0x400, 0x800, 8)
    for plane in (0, 1):
        for by in range(memory.block_rows(config, plane)):
            for bx in range(memory.block_columns(config, plane)):
                address = memory.block_address(config, 3, plane, bx, by)
                assert address // 4096 == (address + 5 * 16 - 1) // 4096


def test_image_round_trip():
    rng = np.random.default_rng(31)
    pictures = {ref: interp.random_picture(rng, 64, 32) for ref in (0, 3)}
    image = memory.build_image(CONFIG, pictures)
    for ref, picture in pictures.items():
        assert np.array_equal(memory.unpack_plane(image, CONFIG, ref, 0), picture.luma)
        assert np.array_equal(memory.unpack_plane(image, CONFIG, ref, 1), picture.chroma)
    print(f"{len(image.beats)} beats written")


def test_image_lengths_match_the_codec():
    rng = np.random.default_rng(37)
    picture = interp.random_picture(rng, 64, 32)
    picture.luma[:4, :16] = 128
    image = memory.build_image(CONFIG, {0: picture})
    address, nibble = memory.length_map_location(CONFIG, 0, 0, 0, 0)
    assert codec.length_from_map(image.read(address)[0], nibble) == 1
    address, nibble = memory.length_map_location(CONFIG, 0, 0, 1, 0)
    expected = codec.coded_beats(picture.luma[:4, 16:32])
    assert codec.length_from_map(image.read(address)[0], nibble) == expected


def test_picture_of_another_size_is_refused():
    rng = np.random.default_rng(43)
    with pytest.raises(ValueError):
        memory.build_image(CONFIG, {0: interp.random_picture(rng, 32, 16)})


def test_overlapping_layout_is_refused():
    rng = np.random.default_rng(41)
    crowded = memory.StreamConfig(64 // 4 - 1, 32 // 4 - 1, 0x100, 0x40, 0x4, 0x30, 1)
    with pytest.raises(ValueError):
        memory.build_image(crowded, {0: interp.random_picture(rng, 64, 32)})


def test_row_pages_too_small_is_refused():
    narrow = memory.StreamConfig(1024 // 4 - 1, 8 // 4 - 1, 0, 0x100, 0x10, 0x20, 1)
    with pytest.raises(ValueError):
        memory.check_config(narrow)
