# Interpolation against the per-sample equations

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from bevel import direct, interp  # noqa: E402


def direct_prediction(picture, command):
    """Return luma rows and interleaved chroma rows from the per-sample equations."""
    x_pb = 4 * command.x
    y_pb = 4 * command.y
    luma = direct.luma_block(picture.luma.tolist(), x_pb, y_pb, command.width, command.height,
                             command.mvx, command.mvy)
    planes = [picture.chroma[:, component::2].tolist() for component in (0, 1)]
    cb, cr = (direct.chroma_block(plane, x_pb, y_pb, command.width, command.height,
                                  command.mvx, command.mvy) for plane in planes)
    chroma = [[value for pair in zip(cb_row, cr_row) for value in pair] for cb_row, cr_row in zip(cb, cr)]
    return np.array(luma), np.array(chroma)


def planes_from_beats(beats, command):
    """Put beats back into sample arrays by the documented output order."""
    luma = np.zeros((command.height, command.width), dtype=np.int64)
    chroma = np.zeros((command.height // 2, command.width), dtype=np.int64)
    positions = list(interp.plane_order(command.width, command.height, interp.LUMA_TILE))
    positions += list(interp.plane_order(command.width, command.height // 2, interp.CHROMA_TILE))
    assert len(positions) == len(beats)
    for index, (beat, (row, column)) in enumerate(zip(beats, positions)):
        target = luma if index < command.width * command.height // 4 else chroma
        target[row, column:column + 4] = beat.samples
    return luma, chroma


def check_command(pictures, width, height, command):
    beats = interp.predict(pictures, width, height, command)
    luma, chroma = planes_from_beats(beats, command)
    want_luma, want_chroma = direct_prediction(pictures[command.ref], command)
    assert np.array_equal(luma, want_luma), f"luma differs for {command}"
    assert np.array_equal(chroma, want_chroma), f"chroma differs for {command}"
    return beats


def random_command(rng, width, height, reach):
    w = int(rng.integers(0, 16)) if rng.random() < 0.2 else int(rng.integers(0, 4))
    h = int(rng.integers(0, 16)) if rng.random() < 0.2 else int(rng.integers(0, 4))
    return interp.Command(
        x=int(rng.integers(0, width // 4)),
        y=int(rng.integers(0, height // 4)),
        w=w,
        h=h,
        mvx=int(rng.integers(-reach, reach)),
        mvy=int(rng.integers(-reach, reach)),
        ref=int(rng.integers(0, 2)),
    )


def test_random_commands_match_the_equations():
    rng = np.random.default_rng(2024)
    checked = 0
    for width, height in ((64, 32), (48, 24), (16, 8)):
        pictures = {ref: interp.random_picture(rng, width, height) for ref in range(2)}
        for _ in range(40):
            check_command(pictures, width, height, random_command(rng, width, height, 4 * width))
            checked += 1
    print(f"{checked} random commands match")


def test_every_fraction_pair():
    rng = np.random.default_rng(5)
    pictures = {0: interp.random_picture(rng, 32, 16)}
    for fraction_x in range(8):
        for fraction_y in range(8):
            command = interp.Command(x=2, y=1, w=1, h=1, mvx=8 + fraction_x, mvy=-16 + fraction_y, ref=0)
            check_command(pictures, 32, 16, command)


def test_extreme_samples_stay_in_16_bits():
    # Samples that drive each filter to its largest and smallest sums
    for pattern in ((0, 255), (255, 0)):
        luma = np.tile(np.array([pattern[0], pattern[0], pattern[1], pattern[1]] * 4, dtype=np.uint8), (8, 1))
        luma[1::2] = 255 - luma[1::2]
        picture = interp.Picture(luma, luma[:4].copy())
        for mv in range(8):
            check_command({0: picture}, 16, 8, interp.Command(x=0, y=0, w=3, h=1, mvx=mv, mvy=mv, ref=0))


def test_largest_output_at_the_half_sample_position():
    # Rows and columns alternate so that every positive tap sees 255 and every negative tap 0
    high = np.array([0, 255, 0, 255, 255, 0, 255, 0] * 2, dtype=np.uint8)
    positive_rows = [0, 1, 0, 1, 1, 0, 1, 0] * 2
    luma = np.array([high if positive else 255 - high for positive in positive_rows], dtype=np.uint8)
    picture = interp.Picture(luma, luma[:8].copy())
    beats = check_command({0: picture}, 16, 16, interp.Command(x=0, y=0, w=0, h=0, mvx=14, mvy=14, ref=0))
    assert beats[0].samples[0] == 33150
    assert beats[0].word() & 0xFFFF == 0x817E
    print("largest luma output 33150 needs 17 bits signed")


def test_largest_block():
    rng = np.random.default_rng(9)
    pictures = {0: interp.random_picture(rng, 80, 72)}
    beats = check_command(pictures, 80, 72, interp.Command(x=1, y=1, w=15, h=15, mvx=-7, mvy=13, ref=0))
    assert len(beats) == 64 * 64 // 4 + 32 * 32 * 2 // 4


# Clamping at each edge and corner
EDGE_CASES = {
    "left": (0, 4, -400, 0),
    "right": (14, 4, 400, 0),
    "top": (4, 0, 0, -400),
    "bottom": (4, 6, 0, 400),
    "top_left": (0, 0, -9, -9),
    "top_right": (15, 0, 9, -9),
    "bottom_left": (0, 7, -9, 9),
    "bottom_right": (15, 7, 9, 9),
    "far_top_left": (0, 0, -32768, -32768),
    "far_bottom_right": (15, 7, 32767, 32767),
    "straddle_left": (0, 3, -5, 2),
    "straddle_bottom": (6, 7, 3, 6),
}


@pytest.mark.parametrize("name", sorted(EDGE_CASES))
def test_clamping_at_edges(name):
    rng = np.random.default_rng(13)
    pictures = {0: interp.random_picture(rng, 64, 32)}
    x, y, mvx, mvy = EDGE_CASES[name]
    for w, h in ((0, 0), (1, 1), (3, 1)):
        check_command(pictures, 64, 32, interp.Command(x=x, y=y, w=w, h=h, mvx=mvx, mvy=mvy, ref=0))


def test_window_beyond_a_corner_repeats_the_corner_sample():
    rng = np.random.default_rng(17)
    picture = interp.random_picture(rng, 32, 16)
    corners = {
        (-4000, -4000): (0, 0),
        (4000, -4000): (0, 31),
        (-4000, 4000): (15, 0),
        (4000, 4000): (15, 31),
    }
    for (mvx, mvy), (row, column) in corners.items():
        command = interp.Command(x=2, y=1, w=1, h=1, mvx=mvx, mvy=mvy, ref=0)
        beats = interp.predict({0: picture}, 32, 16, command)
        luma = [s for beat in beats if beat.plane == 0 for s in beat.samples]
        chroma = [s for beat in beats if beat.plane == 1 for s in beat.samples]
        assert set(luma) == {int(picture.luma[row, column]) << 6}

        # Cb and Cr keep their own corner sample
        pair = 0 if column == 0 else 15
        cb = int(picture.chroma[row // 2, 2 * pair]) << 6
        cr = int(picture.chroma[row // 2, 2 * pair + 1]) << 6
        assert chroma[0::2] == [cb] * (len(chroma) // 2)
        assert chroma[1::2] == [cr] * (len(chroma) // 2)


def test_output_order_of_a_24_by_8_block():
    order = list(interp.plane_order(24, 8, interp.LUMA_TILE))
    expected = []
    for first, last in ((0, 8), (8, 16), (16, 24)):
        for row in range(8):
            expected += [(row, column) for column in range(first, last, 4)]
    assert order == expected


def test_output_order_of_a_12_wide_chroma_tile():
    # Luma 24 wide gives 12 pairs: one tile of 16 samples and one of 8
    order = list(interp.plane_order(24, 4, interp.CHROMA_TILE))
    expected = []
    for first, last in ((0, 8), (8, 16), (16, 24)):
        for row in range(4):
            expected += [(row, column) for column in range(first, last, 4)]
    assert order == expected

    # Luma 12 wide: strips of 8 and 4 samples
    order = list(interp.plane_order(12, 16, interp.LUMA_TILE))
    expected = [(row, column) for row in range(16) for column in (0, 4)]
    expected += [(row, 8) for row in range(16)]
    assert order == expected


def test_tiles_of_a_large_block_go_in_raster_order():
    order = list(interp.plane_order(32, 32, interp.LUMA_TILE))
    firsts = [order[n] for n in range(0, len(order), 64)]
    assert firsts == [(0, 0), (0, 16), (16, 0), (16, 16)]


def test_planes_and_last_flag():
    rng = np.random.default_rng(21)
    pictures = {0: interp.random_picture(rng, 32, 16)}
    beats = interp.predict(pictures, 32, 16, interp.Command(x=1, y=1, w=2, h=0, mvx=3, mvy=5, ref=0))
    planes = [beat.plane for beat in beats]
    assert planes == [0] * 12 + [1] * 6
    assert [beat.last for beat in beats] == [False] * 17 + [True]


def test_beat_word_packs_lane_zero_low():
    beat = interp.Beat((1, -1, 0x1234, -32768), 0, False)
    assert beat.word() == 0x8000_1234_FFFF_0001
