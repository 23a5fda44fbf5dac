# Fractional sample interpolation, per-sample equations

# Shifts and filters of ITU-T H.265, clause 8.5.3.3.3 (fractional sample
# interpolation process), taken sample by sample on separate Cb and Cr planes
BIT_DEPTH = 8
SHIFT1 = min(4, BIT_DEPTH - 8)
SHIFT2 = 6
SHIFT3 = max(2, 14 - BIT_DEPTH)

FL = [
    None,
    [-1, 4, -10, 58, 17, -5, 1, 0],
    [-1, 4, -11, 40, 40, -11, 4, -1],
    [0, 1, -5, 17, 58, -10, 4, -1],
]

FC = [
    None,
    [-2, 58, 10, -2],
    [-4, 54, 16, -2],
    [-6, 46, 28, -4],
    [-4, 36, 36, -4],
    [-4, 28, 46, -6],
    [-2, 16, 54, -4],
    [-2, 10, 58, -2],
]


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def luma_sample(plane, x_int, y_int, x_frac, y_frac):
    height = len(plane)
    width = len(plane[0])

    def a(i, j):
        return int(plane[clip3(0, height - 1, y_int + j)][clip3(0, width - 1, x_int + i)])

    if x_frac == 0 and y_frac == 0:
        return a(0, 0) << SHIFT3
    if y_frac == 0:
        return sum(FL[x_frac][i] * a(i - 3, 0) for i in range(8)) >> SHIFT1
    if x_frac == 0:
        return sum(FL[y_frac][i] * a(0, i - 3) for i in range(8)) >> SHIFT1

    # Horizontal results on rows -3..4, then the vertical filter
    column = [sum(FL[x_frac][i] * a(i - 3, j) for i in range(8)) >> SHIFT1 for j in range(-3, 5)]
    return sum(FL[y_frac][j] * column[j] for j in range(8)) >> SHIFT2


def chroma_sample(plane, x_int, y_int, x_frac, y_frac):
    height = len(plane)
    width = len(plane[0])

    def b(i, j):
        return int(plane[clip3(0, height - 1, y_int + j)][clip3(0, width - 1, x_int + i)])

    if x_frac == 0 and y_frac == 0:
        return b(0, 0) << SHIFT3
    if y_frac == 0:
        return sum(FC[x_frac][i] * b(i - 1, 0) for i in range(4)) >> SHIFT1
    if x_frac == 0:
        return sum(FC[y_frac][i] * b(0, i - 1) for i in range(4)) >> SHIFT1

    column = [sum(FC[x_frac][i] * b(i - 1, j) for i in range(4)) >> SHIFT1 for j in range(-1, 3)]
    return sum(FC[y_frac][j] * column[j] for j in range(4)) >> SHIFT2


def luma_block(plane, x_pb, y_pb, width, height, mv_x, mv_y):
    """Return rows of predicted luma samples of a block at (x_pb, y_pb)."""
    rows = []
    for y_l in range(height):
        row = []
        for x_l in range(width):
            x_int = x_pb + (mv_x >> 2) + x_l
            y_int = y_pb + (mv_y >> 2) + y_l
            row.append(luma_sample(plane, x_int, y_int, mv_x & 3, mv_y & 3))
        rows.append(row)
    return rows


def chroma_block(plane, x_pb, y_pb, width, height, mv_x, mv_y):
    """Return rows of one chroma component for a 4:2:0 block.

    x_pb, y_pb, width and height are in luma samples, the motion vector in
    quarter luma samples, which is eighth chroma samples in 4:2:0.
    """
    rows = []
    for y_c in range(height // 2):
        row = []
        for x_c in range(width // 2):
            x_int = x_pb // 2 + (mv_x >> 3) + x_c
            y_int = y_pb // 2 + (mv_y >> 3) + y_c
            row.append(chroma_sample(plane, x_int, y_int, mv_x & 7, mv_y & 7))
        rows.append(row)
    return rows
