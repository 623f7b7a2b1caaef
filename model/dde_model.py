import math

import numpy as np

TRIANGLE = (1, 2, 3, 4, 3, 2, 1)
CORDIC_STEPS = (256, 151, 80, 41, 20, 10, 5, 3)
ORIENTATIONS = 8
VALUES = 128
BEATS = 8

GATHER_LAG_ROWS = 10  # a gather trails its slot by 10 W + 14 items
GATHER_LAG_ITEMS = 14

MARK_LINE_FIRST = 1 << 8
MARK_LINE_LAST = 1 << 9
MARK_STRIP_FIRST_LINE = 1 << 10
MARK_STRIP_LAST_LINE = 1 << 11
MARK_FRAME_FIRST_STRIP = 1 << 12
MARK_FRAME_LAST_STRIP = 1 << 13
FRAME_START = MARK_LINE_FIRST | MARK_STRIP_FIRST_LINE | MARK_FRAME_FIRST_STRIP


# SCALAR ARITHMETIC

def isqrt(n):
    return math.isqrt(int(n))


def cordic(ax, ay):
    x = 4 * max(ax, ay)
    y = 4 * min(ax, ay)
    z = 0
    for i, step in enumerate(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return x >> 2, min(max(z, 0), 256)


def octant(gx, gy, swap, z):
    if gx >= 0 and gy >= 0:
        return (1, 256 - z) if swap else (0, z)
    if gx < 0 and gy >= 0:
        return (2, z) if swap else (3, 256 - z)
    if gx < 0:
        return (5, 256 - z) if swap else (4, z)
    return (6, z) if swap else (7, 256 - z)


def orientation_values(gx, gy):
    ax = abs(gx)
    ay = abs(gy)
    m, z = cordic(ax, ay)
    o, f = octant(gx, gy, ay > ax, z)
    values = [0] * ORIENTATIONS
    values[o] = (m * (256 - f)) >> 8
    values[(o + 1) % ORIENTATIONS] += (m * f) >> 8
    return values


def gradient(luma, x, y, W, H):
    gx = int(luma[y][min(x + 1, W - 1)]) - int(luma[y][max(x - 1, 0)])
    gy = int(luma[min(y + 1, H - 1)][x]) - int(luma[max(y - 1, 0)][x])
    return gx, gy


def triangle(values, center, shift):
    if center - 3 < 0 or center + 3 >= len(values):
        return None
    total = sum(w * int(values[center + k - 3]) for k, w in enumerate(TRIANGLE))
    return total >> shift


def hfilter(values, x):
    """Hf of column x from one row of G; None where a tap leaves the row."""
    return triangle(values, x, 4)


def vfilter(values, y):
    """C of row y from one column of Hf; None where a tap leaves the column."""
    return triangle(values, y, 5)


def normalize(values, clip):
    d = [int(v) for v in values]
    n1 = isqrt(16 * sum(v * v for v in d))
    t = (n1 * clip) >> 18
    u = [min(v, t) for v in d]
    n2 = isqrt(16 * sum(v * v for v in u))
    r = 0 if n2 == 0 else (1 << 24) // n2
    return [min(255, (v * r) >> 13) for v in u]


# DESCRIPTOR LAYOUT

def value_position(v):
    b, j = divmod(v, 16)
    return b // 2, j % 4, 2 * (j // 4) + b % 2


def value_index(c, r, o):
    b = 2 * c + o % 2
    j = 4 * (o // 2) + r
    return 16 * b + j


def descriptor_values(cells, x, y):
    """The 128 cell values d[v] of pixel (x, y) from cells[o][row][column]."""
    return [int(cells[o][y - 6 + 4 * r][x - 6 + 4 * c])
            for c, r, o in map(value_position, range(VALUES))]


def beat_words(descriptor):
    words = []
    for b in range(BEATS):
        word = 0
        for j in range(16):
            word |= int(descriptor[16 * b + j]) << (8 * j)
        words.append(word)
    return words


# ARRAY PIPELINE

def cordic_array(ax, ay):
    x = 4 * np.maximum(ax, ay)
    y = 4 * np.minimum(ax, ay)
    z = np.zeros_like(x)
    for i, step in enumerate(CORDIC_STEPS):
        up = y >= 0
        x, y, z = (np.where(up, x + (y >> i), x - (y >> i)),
                   np.where(up, y - (x >> i), y + (x >> i)),
                   np.where(up, z + step, z - step))
    return x >> 2, np.clip(z, 0, 256)


def orientation_array(gx, gy):
    """G[o] for arrays of gradients, shape (8,) + gx.shape."""
    gx = np.asarray(gx, dtype=np.int64)
    gy = np.asarray(gy, dtype=np.int64)
    ax = np.abs(gx)
    ay = np.abs(gy)
    swap = ay > ax
    m, z = cordic_array(ax, ay)

    # octant table
    east = gx >= 0
    south = gy >= 0
    base = np.where(south, np.where(east, 0, 3), np.where(east, 7, 4))
    o = np.where(swap, np.where(south, np.where(east, 1, 2),
                                np.where(east, 6, 5)), base)
    f = np.where((o % 2) == 1, 256 - z, z)

    values = np.zeros((ORIENTATIONS,) + gx.shape, dtype=np.int64)
    low = (m * (256 - f)) >> 8
    high = (m * f) >> 8
    for k in range(ORIENTATIONS):
        values[k] += np.where(o == k, low, 0)
        values[k] += np.where((o + 1) % ORIENTATIONS == k, high, 0)
    return values


def gradient_array(luma):
    """Gradients of a strip (or any region taken as one strip), luma[y][x]."""
    luma = np.asarray(luma, dtype=np.int64)
    rows, columns = luma.shape
    xs = np.arange(columns)
    ys = np.arange(rows)
    gx = luma[:, np.minimum(xs + 1, columns - 1)] - luma[:, np.maximum(xs - 1, 0)]
    gy = luma[np.minimum(ys + 1, rows - 1), :] - luma[np.maximum(ys - 1, 0), :]
    return gx, gy


def triangle_array(values, axis, shift):
    """Triangle filter along an axis. Positions whose taps leave the array hold -1."""
    out = np.full(values.shape, -1, dtype=np.int64)
    size = values.shape[axis]
    if size < 7:
        return out
    total = 0
    for k, w in enumerate(TRIANGLE):
        total = total + w * np.take(values, range(k, size - 6 + k), axis=axis)
    index = [slice(None)] * values.ndim
    index[axis] = slice(3, size - 3)
    out[tuple(index)] = total >> shift
    return out


def strip_cells(strip_luma):
    """G, Hf and C of a strip as arrays [o][y][x]."""
    gx, gy = gradient_array(strip_luma)
    g = orientation_array(gx, gy)
    hf = triangle_array(g, 2, 4)
    cells = triangle_array(hf, 1, 5)
    return g, hf, cells


def normalize_array(d, clip):
    """normalize() for an array of descriptors, shape (n, 128)."""
    d = np.asarray(d, dtype=np.int64)
    n1 = isqrt_array(16 * np.sum(d * d, axis=1))
    t = (n1 * clip) >> 18
    u = np.minimum(d, t[:, None])
    n2 = isqrt_array(16 * np.sum(u * u, axis=1))
    r = np.where(n2 == 0, 0, (1 << 24) // np.maximum(n2, 1))
    return np.minimum(255, (u * r[:, None]) >> 13)


def isqrt_array(n):
    root = np.floor(np.sqrt(n.astype(np.float64))).astype(np.int64)
    root -= (root * root > n)
    root += ((root + 1) * (root + 1) <= n)
    return root


# STRIPS AND FRAMES

def strip_layout(F, W):
    """(s_k, e_k) of every strip of a frame."""
    layout = [(0, 9)]
    while layout[-1][0] != F - W:
        start = layout[-1][0]
        following = min(start + W - 18, F - W)
        layout.append((following, start + W - 9 - following))
    return layout


def strip_descriptors(strip_luma, W, H, clip, first_column, last_item=None):
    """(x, y, bytes) of a strip's emitted window in emission order, strip coordinates.

    last_item limits the output to items i = y W + x up to it (abandoned strip).
    """
    luma = np.asarray(strip_luma, dtype=np.int64)[:H, :W]
    _, _, cells = strip_cells(luma)
    positions = [(x, y) for y in range(9, H - 9) for x in range(first_column, W - 9)
                 if last_item is None or y * W + x <= last_item]
    if not positions:
        return []

    # gather every value with one fancy index
    xs = np.array([p[0] for p in positions])
    ys = np.array([p[1] for p in positions])
    layout = np.array([value_position(v) for v in range(VALUES)])
    columns = xs[:, None] - 6 + 4 * layout[None, :, 0]
    rows = ys[:, None] - 6 + 4 * layout[None, :, 1]
    d = cells[layout[None, :, 2], rows, columns]
    q = normalize_array(d, clip)
    return [(x, y, [int(b) for b in q[n]]) for n, (x, y) in enumerate(positions)]


def abandoned_last_item(W, accepted):
    """Newest item whose gather was issued when a strip breaks after `accepted` pixels."""
    return accepted - 1 - (GATHER_LAG_ROWS * W + GATHER_LAG_ITEMS)


def frame_descriptors(frame_luma, F, H, W, clip):
    """(frame_x, y, bytes) of a whole frame in emission order."""
    frame = np.asarray(frame_luma, dtype=np.int64)
    found = []
    for start, first_column in strip_layout(F, W):
        strip = frame[:H, start:start + W]
        for x, y, q in strip_descriptors(strip, W, H, clip, first_column):
            found.append((start + x, y, q))
    return found


def pixel_markers(x, y, k, start, F, H, W):
    markers = 0
    if x == 0:
        markers |= MARK_LINE_FIRST
    if x == W - 1:
        markers |= MARK_LINE_LAST
    if y == 0:
        markers |= MARK_STRIP_FIRST_LINE
    if y == H - 1:
        markers |= MARK_STRIP_LAST_LINE
    if k == 0:
        markers |= MARK_FRAME_FIRST_STRIP
    if start == F - W:
        markers |= MARK_FRAME_LAST_STRIP
    return markers


def strip_words(frame_luma, F, H, W, k):
    """pix_data words of strip k in raster order."""
    start = strip_layout(F, W)[k][0]
    frame = np.asarray(frame_luma, dtype=np.int64)
    words = []
    for y in range(H):
        for x in range(W):
            luma = int(frame[y][start + x]) & 0xFF
            words.append(pixel_markers(x, y, k, start, F, H, W) | luma)
    return words


def pixel_words(frame_luma, F, H, W):
    """pix_data words of a frame in DMA order."""
    words = []
    for k in range(len(strip_layout(F, W))):
        words.extend(strip_words(frame_luma, F, H, W, k))
    return words


# STREAM

def stream_descriptors(words, geometries):
    """Descriptors of a pixel stream as the engine sends them, with its marker checks.

    geometries gives (F, H, W, clip) for each accepted frame start, in order.
    Returns (descriptors as (frame_x, y, bytes), marker errors, frames completed).
    """
    found, errors, completed, _ = stream_frame_ends(words, geometries)
    return found, errors, completed


def stream_frame_ends(words, geometries):
    """stream_descriptors with the indices of the descriptors that set STATUS.FRAME_SENT.

    From release 1.2: a frame's last descriptor, tag (F - 10, H - 10), is the
    last one that its last strip emits, and only a frame whose every pixel was
    accepted sends it.
    """
    geometry_queue = list(geometries)
    found = []
    errors = 0
    completed = 0
    ends = []
    expected = None  # iterator over the pixels of the current frame, or None while dropping
    strip_pixels = []

    def close_strip(count):
        start, first_column = layout[strip_index]
        luma = np.zeros((H, W), dtype=np.int64)
        flat = np.array(strip_pixels + [0] * (H * W - len(strip_pixels)))
        luma[:, :] = flat.reshape(H, W)
        last = None if count == H * W else abandoned_last_item(W, count)
        for x, y, q in strip_descriptors(luma, W, H, clip, first_column, last):
            found.append((start + x, y, q))

    for word in words:
        if expected is not None:
            want = next(expected)
            if (word & 0xFF00) == want:
                strip_pixels.append(word & 0xFF)
                if len(strip_pixels) == H * W:
                    close_strip(H * W)
                    strip_pixels = []
                    strip_index += 1
                    if strip_index == len(layout):
                        completed += 1
                        ends.append(len(found) - 1)
                        expected = None
                continue
            errors += 1
            close_strip(len(strip_pixels))
            strip_pixels = []
            expected = None

        # waiting for a frame start
        if (word & 0xFF00) & FRAME_START != FRAME_START or word & 0xC000:
            continue
        F, H, W, clip = geometry_queue.pop(0)
        layout = strip_layout(F, W)
        strip_index = 0
        expected = iter([pixel_markers(x, y, k, layout[k][0], F, H, W)
                         for k in range(len(layout)) for y in range(H) for x in range(W)])
        want = next(expected)
        if (word & 0xFF00) != want:
            errors += 1
            expected = None
            continue
        strip_pixels = [word & 0xFF]

    return found, errors, completed, ends


# OUTPUT STALL

OUT_DEPTH = 16


def slot_withheld(slot_open, slot_due, committed_beats):
    """Whether a decision cycle withholds a slot and so sets STATUS.OUTPUT_STALL (from release 1.4).

    slot_open: the spacing and phase allow a start. slot_due: a pixel waits in
    the head of the report queue, or a flush or drain slot is due.
    committed_beats: beats committed to the FIFO and not yet seen taken.
    """
    return slot_open and slot_due and committed_beats > OUT_DEPTH - 8


def output_stall_setting_edge(end_edge, aclk_parity):
    """The clk edge that sets the bit for a withheld slot whose cycle ends at end_edge (E1).

    s_axi_aclk edges are the clk edges of parity aclk_parity. The bit is set
    at the first of them from E3.
    """
    edge = end_edge + 2
    return edge if edge % 2 == aclk_parity else edge + 1


def output_stall_after_core_reset(end_edge, reset_edge, aclk_parity):
    """Whether a withheld slot still sets the bit when the core reset takes effect at reset_edge.

    Returns True or False, or None where the interface leaves it free.
    """
    if reset_edge <= end_edge + 1:
        return False
    if reset_edge == end_edge + 2:
        return None
    return True
