# Fractional sample interpolation, hardware form

from dataclasses import dataclass
from typing import NamedTuple

import numpy as np

# Filters of ITU-T H.265, clause 8.5.3.3.3 (fractional sample interpolation
# process), 8-bit samples
LUMA_TAPS = {
    0: (0, 0, 0, 64, 0, 0, 0, 0),
    1: (-1, 4, -10, 58, 17, -5, 1, 0),
    2: (-1, 4, -11, 40, 40, -11, 4, -1),
    3: (0, 1, -5, 17, 58, -10, 4, -1),
}

CHROMA_TAPS = {
    0: (0, 64, 0, 0),
    1: (-2, 58, 10, -2),
    2: (-4, 54, 16, -2),
    3: (-6, 46, 28, -4),
    4: (-4, 36, 36, -4),
    5: (-4, 28, 46, -6),
    6: (-2, 16, 54, -4),
    7: (-2, 10, 58, -2),
}

LANES = 4
STRIP_WIDTH = 2 * LANES
LUMA_TILE = (16, 16)
CHROMA_TILE = (16, 8)


@dataclass(frozen=True)
class Command:
    """One prediction-unit command with the fields of the pipe port.

    x, y are in 4-sample luma units, w and h are the port values (block
    size 4*(w+1) by 4*(h+1)), mvx and mvy are in quarter luma samples.
    """
    x: int
    y: int
    w: int
    h: int
    mvx: int
    mvy: int
    ref: int
    newpic: bool = False

    @property
    def width(self):
        return 4 * (self.w + 1)

    @property
    def height(self):
        return 4 * (self.h + 1)


@dataclass
class Picture:
    """A decoded reference picture: luma and interleaved Cb/Cr rows."""
    luma: np.ndarray
    chroma: np.ndarray

    @property
    def width(self):
        return self.luma.shape[1]

    @property
    def height(self):
        return self.luma.shape[0]


class Beat(NamedTuple):
    samples: tuple
    plane: int
    last: bool

    def word(self):
        """Return pred_data as an integer, lane i at bits 16i+15:16i.

        A lane keeps the low 16 bits of the sample. Only the half-sample
        position in both directions can exceed 32767 (up to 33150).
        """
        value = 0
        for lane, sample in enumerate(self.samples):
            value |= (sample & 0xFFFF) << (16 * lane)
        return value


def random_picture(rng, width, height):
    luma = rng.integers(0, 256, size=(height, width), dtype=np.uint8)
    chroma = rng.integers(0, 256, size=(height // 2, width), dtype=np.uint8)
    return Picture(luma, chroma)


def check_picture_size(width, height):
    if width % 16 or height % 8 or not 16 <= width <= 4096 or not 8 <= height <= 4096:
        raise ValueError(f"picture size {width}x{height} not supported")


def luma_window(luma, column, row, columns, rows):
    height, width = luma.shape
    cols = np.clip(np.arange(column, column + columns), 0, width - 1)
    rws = np.clip(np.arange(row, row + rows), 0, height - 1)
    return luma[np.ix_(rws, cols)].astype(np.int32)


def chroma_window(chroma, pair, row, pairs, rows):
    height, width = chroma.shape
    pair_columns = np.clip(np.arange(pair, pair + pairs), 0, width // 2 - 1)
    columns = np.empty(2 * pairs, dtype=np.int64)
    columns[0::2] = 2 * pair_columns
    columns[1::2] = 2 * pair_columns + 1
    rws = np.clip(np.arange(row, row + rows), 0, height - 1)
    return chroma[np.ix_(rws, columns)].astype(np.int32)


def fits_16_bits(array):
    return bool(np.all(array >= -32768) and np.all(array <= 32767))


def filter_window(window, taps_x, taps_y, outputs_x, step):
    """Run the horizontal stage on every window row, then the vertical one.

    Fraction 0 is the tap 64, so the horizontal stage always runs. This equals
    the case split of the standard exactly for 8-bit samples. step is 2 for
    interleaved chroma, so that a tap moves one pair and keeps the component.
    """
    taps = len(taps_x)
    rows = window.shape[0] - (taps - 1)
    horizontal = np.zeros((window.shape[0], outputs_x), dtype=np.int64)
    for k, coefficient in enumerate(taps_x):
        horizontal += coefficient * window[:, k * step:k * step + outputs_x]
    if not fits_16_bits(horizontal):
        raise AssertionError("horizontal result exceeds 16 bits")

    # Take the centre row when the vertical fraction is 0
    centre = (taps // 2) - 1
    if taps_y[centre] == 64:
        return horizontal[centre:centre + rows]

    vertical = np.zeros((rows, outputs_x), dtype=np.int64)
    for k, coefficient in enumerate(taps_y):
        vertical += coefficient * horizontal[k:k + rows]
    return vertical >> 6


def predict_luma(luma, command):
    x_int = 4 * command.x + (command.mvx >> 2)
    y_int = 4 * command.y + (command.mvy >> 2)
    x_frac = command.mvx & 3
    y_frac = command.mvy & 3
    width = command.width
    height = command.height
    window = luma_window(luma, x_int - 3, y_int - 3, width + 7, height + 7)
    return filter_window(window, LUMA_TAPS[x_frac], LUMA_TAPS[y_frac], width, 1)


def predict_chroma(chroma, command):
    x_int = 2 * command.x + (command.mvx >> 3)
    y_int = 2 * command.y + (command.mvy >> 3)
    x_frac = command.mvx & 7
    y_frac = command.mvy & 7
    pairs = command.width // 2
    rows = command.height // 2
    window = chroma_window(chroma, x_int - 1, y_int - 1, pairs + 3, rows + 3)
    return filter_window(window, CHROMA_TAPS[x_frac], CHROMA_TAPS[y_frac], 2 * pairs, 2)


def plane_order(columns, rows, tile):
    """Yield (row, column) of the first sample of each beat of a plane."""
    tile_columns, tile_rows = tile
    for tile_row in range(0, rows, tile_rows):
        for tile_column in range(0, columns, tile_columns):
            tile_end_column = min(tile_column + tile_columns, columns)
            tile_end_row = min(tile_row + tile_rows, rows)
            for strip in range(tile_column, tile_end_column, STRIP_WIDTH):
                strip_end = min(strip + STRIP_WIDTH, tile_end_column)
                for row in range(tile_row, tile_end_row):
                    for column in range(strip, strip_end, LANES):
                        yield row, column


def output_beats(luma_prediction, chroma_prediction):
    beats = []
    for plane, prediction, tile in ((0, luma_prediction, LUMA_TILE),
                                    (1, chroma_prediction, CHROMA_TILE)):
        rows, columns = prediction.shape
        for row, column in plane_order(columns, rows, tile):
            samples = tuple(int(s) for s in prediction[row, column:column + LANES])
            beats.append(Beat(samples, plane, False))
    beats[-1] = beats[-1]._replace(last=True)
    return beats


def check_command(command):
    if not 0 <= command.w <= 15 or not 0 <= command.h <= 15:
        raise ValueError("block size field out of range")
    if not 0 <= command.x < 1024 or not 0 <= command.y < 1024:
        raise ValueError("block position field out of range")
    if not -32768 <= command.mvx <= 32767 or not -32768 <= command.mvy <= 32767:
        raise ValueError("motion vector exceeds 16 bits")
    if not 0 <= command.ref <= 15:
        raise ValueError("reference index out of range")


def predict(pictures, width, height, command):
    """Return the output beats of one command.

    pictures maps a DPB slot to its Picture, width and height give the luma
    picture size in samples.
    """
    check_picture_size(width, height)
    check_command(command)
    picture = pictures[command.ref]
    if picture.luma.shape != (height, width) or picture.chroma.shape != (height // 2, width):
        raise ValueError("reference picture does not match the picture size")
    luma_prediction = predict_luma(picture.luma, command)
    chroma_prediction = predict_chroma(picture.chroma, command)
    return output_beats(luma_prediction, chroma_prediction)
