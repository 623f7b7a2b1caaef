import filecmp
import math
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(CASES))

from model import dde_model as m  # noqa: E402
import gen_cases  # noqa: E402

CLIP = 13107


def texture(height, width, seed):
    return gen_cases.texture(height, width, seed)


def frame_wide_descriptors(frame, F, H, clip):
    """Reference without seams: the frame taken as one strip, keyed by pixel."""
    return {(x, y): q for x, y, q in m.strip_descriptors(frame, F, H, clip, 9)}


# ARITHMETIC

@pytest.mark.parametrize("n, root", [
    (0, 0), (1, 1), (3, 1), (4, 2), (15, 3), (16, 4), (17, 4),
    (16 * 297 * 297, 4 * 297), ((1 << 28) - 1, (1 << 14) - 1), (1 << 28, 1 << 14),
])
def test_isqrt(n, root):
    assert m.isqrt(n) == root


def test_isqrt_array_matches_scalar():
    n = np.concatenate([np.arange(0, 5000), np.arange(0, 1 << 28, 65521)])
    roots = m.isqrt_array(n)
    assert all(int(r) == math.isqrt(int(k)) for r, k in zip(roots, n))


@pytest.mark.parametrize("ax, ay, expected", [
    (0, 0, (0, 256)),
    (200, 0, (329, 2)),
    (197, 35, (329, 58)),
    (185, 77, (330, 126)),
    (173, 100, (328, 172)),
    (141, 141, (329, 254)),
    (255, 0, (419, 2)),
    (255, 255, (594, 254)),
])
def test_cordic_pinned(ax, ay, expected):
    assert m.cordic(ax, ay) == expected


def test_cordic_tracks_angle_and_magnitude():
    # eight steps leave up to about 5 angle units of error on large vectors, more on short ones
    for ax in range(16, 256):
        for ay in range(0, ax + 1):
            magnitude, z = m.cordic(ax, ay)
            ideal = 256 * math.degrees(math.atan2(ay, ax)) / 45
            assert abs(z - ideal) <= (6 if ax >= 64 else 9)
            assert abs(magnitude - 1.6468 * math.hypot(ax, ay)) <= 2
            assert 0 <= z <= 256 and magnitude <= 594


@pytest.mark.parametrize("octant", range(8))
def test_orientation_mid_bin(octant):
    angle = math.radians(45 * octant + 22.5)
    gx = round(200 * math.cos(angle))
    gy = round(200 * math.sin(angle))
    values = m.orientation_values(gx, gy)
    lower = 167 if octant % 2 == 0 else 162
    upper = 162 if octant % 2 == 0 else 167
    assert values[octant] == lower
    assert values[(octant + 1) % 8] == upper
    assert sum(values) == lower + upper


def test_orientation_on_axes():
    # the CORDIC leaves z = 2 on an axis, so a sliver reaches the next bin
    assert m.orientation_values(100, 0) == [162, 1, 0, 0, 0, 0, 0, 0]
    assert m.orientation_values(0, 100) == [0, 1, 162, 0, 0, 0, 0, 0]
    assert m.orientation_values(-100, 0) == [0, 0, 0, 1, 162, 0, 0, 0]
    assert m.orientation_values(0, -100) == [0, 0, 0, 0, 0, 0, 162, 1]
    assert m.orientation_values(0, 0) == [0] * 8


def test_orientation_array_matches_scalar():
    span = np.arange(-255, 256)
    gx, gy = np.meshgrid(span, span)
    values = m.orientation_array(gx, gy)
    assert values.max() < 1 << 10
    assert values.min() >= 0
    for x in range(-255, 256, 7):
        for y in range(-255, 256, 11):
            assert list(values[:, y + 255, x + 255]) == m.orientation_values(x, y)


def test_filters():
    assert m.hfilter([16] * 7, 3) == 16
    assert m.hfilter([0, 0, 0, 16, 0, 0, 0], 3) == 4
    assert m.hfilter([1] * 7, 2) is None
    assert m.vfilter([32] * 7, 3) == 16
    assert m.vfilter([589] * 9, 4) == 294
    assert m.vfilter([1] * 7, 4) is None


def test_normalize_pinned():
    assert m.normalize([297] + [0] * 127, CLIP) == [255] + [0] * 127
    assert m.normalize([4] + [0] * 127, CLIP) == [0] * 128
    assert m.normalize([10] * 128, CLIP) == [45] * 128
    assert m.normalize([0] * 128, CLIP) == [0] * 128

    # one strong value is clipped to the level of the rest
    assert m.normalize([200] + [20] * 127, CLIP) == [131] + [43] * 127


def test_normalize_against_real_arithmetic():
    rng = np.random.default_rng(7)
    for _ in range(200):
        d = [int(v) for v in rng.integers(0, 298, 128) * (rng.random(128) < 0.3)]
        q = m.normalize(d, CLIP)
        s1 = sum(v * v for v in d)
        if s1 == 0:
            assert q == [0] * 128
            continue
        u = [min(v, math.isqrt(16 * s1) * CLIP >> 18) for v in d]
        norm = math.sqrt(sum(v * v for v in u))
        for byte, value in zip(q, u):
            assert abs(byte - min(255, 512 * value / norm)) <= 1.5
        assert list(m.normalize_array([d], CLIP)[0]) == q


# DESCRIPTOR LAYOUT

def test_value_positions():
    assert m.value_position(0) == (0, 0, 0)
    assert m.value_position(1) == (0, 1, 0)
    assert m.value_position(4) == (0, 0, 2)
    assert m.value_position(15) == (0, 3, 6)
    assert m.value_position(16) == (0, 0, 1)
    assert m.value_position(32) == (1, 0, 0)
    assert m.value_position(127) == (3, 3, 7)
    positions = {m.value_position(v) for v in range(128)}
    assert positions == {(c, r, o) for c in range(4) for r in range(4) for o in range(8)}
    assert all(m.value_index(*m.value_position(v)) == v for v in range(128))


def test_beat_words():
    words = m.beat_words(list(range(128)))
    assert len(words) == 8
    assert words[0] == int.from_bytes(bytes(range(16)), "little")
    assert words[7] & 0xFF == 112
    assert words[7] >> 120 == 127


def test_strip_matches_scalar_path():
    W, H = 40, 22
    luma = texture(H, W, 11)
    grid = [[m.orientation_values(*m.gradient(luma, x, y, W, H)) for x in range(W)]
            for y in range(H)]
    hf = [[[m.hfilter([grid[y][k][o] for k in range(W)], x) for x in range(W)]
           for y in range(H)] for o in range(8)]
    cells = [[[m.vfilter([hf[o][k][x] for k in range(H)], y) if 3 <= x < W - 3 else None
               for x in range(W)] for y in range(H)] for o in range(8)]
    for x, y, q in m.strip_descriptors(luma, W, H, CLIP, 9):
        assert q == m.normalize(m.descriptor_values(cells, x, y), CLIP)


# STRIPS AND FRAMES

def emitted_columns(F, W):
    columns = []
    for start, first in m.strip_layout(F, W):
        columns += [start + x for x in range(first, W - 9)]
    return columns


def test_reset_geometry_layout():
    layout = m.strip_layout(1280, 256)
    assert layout == [(0, 9), (238, 9), (476, 9), (714, 9), (952, 9), (1024, 175)]
    assert emitted_columns(1280, 256) == list(range(9, 1271))


@pytest.mark.parametrize("F, W", [
    (1280, 128), (1280, 32), (1280, 200), (2047, 256), (2047, 32), (256, 256),
    (144, 64), (300, 128), (64, 64), (65, 64), (33, 32), (1000, 47),
])
def test_layout_covers_every_column_once(F, W):
    layout = m.strip_layout(F, W)
    assert emitted_columns(F, W) == list(range(9, F - 9))
    expected = 1 if F == W else math.ceil((F - W) / (W - 18)) + 1
    assert len(layout) == expected
    assert layout[-1][0] == F - W
    assert all(start + W <= F for start, _ in layout)


def test_frame_emission_order():
    F, H, W = 144, 24, 64
    found = m.frame_descriptors(texture(H, F, 5), F, H, W, CLIP)
    tags = [(x, y) for x, y, _ in found]
    assert len(set(tags)) == len(tags) == (F - 18) * (H - 18)
    starts = [s for s, _ in m.strip_layout(F, W)]
    keys = []
    for x, y in tags:
        k = max(k for k, (s, e) in enumerate(m.strip_layout(F, W)) if s + e <= x)
        keys.append((k, y, x - starts[k]))
    assert keys == sorted(keys)


@pytest.mark.parametrize("F, H, W", [(200, 30, 64), (300, 24, 48), (300, 20, 128)])
def test_seam_difference(F, H, W):
    frame = texture(H, F, 17)
    reference = frame_wide_descriptors(frame, F, H, CLIP)
    layout = m.strip_layout(F, W)

    # only the outermost emitted column beside a seam may read a one-sided gradient
    allowed = set()
    for k, (start, first) in enumerate(layout):
        if k > 0 and first == 9:
            allowed.add(start + 9)
        if k < len(layout) - 1:
            allowed.add(start + W - 10)

    differing = set()
    count = 0
    largest = 0
    for x, y, q in m.frame_descriptors(frame, F, H, W, CLIP):
        if q != reference[(x, y)]:
            differing.add(x)
            count += 1
            largest = max(largest, max(abs(a - b) for a, b in zip(q, reference[(x, y)])))
    print(f"seam F={F} H={H} W={W}: {count} of {len(allowed) * (H - 18)} descriptors in "
          f"columns {sorted(differing)} differ, largest byte difference {largest}")
    assert differing <= allowed
    assert differing


def test_flat_region_is_zero():
    F, H, W = 144, 24, 64
    assert all(q == [0] * 128 for _, _, q in m.frame_descriptors(np.full((H, F), 77), F, H, W, CLIP))

    banded = gen_cases.with_flat_band(texture(H, F, 3), 30, 72)
    found = m.frame_descriptors(banded, F, H, W, CLIP)
    zero_columns = {x for x, _, q in found if q == [0] * 128}
    assert set(range(40, 63)) <= zero_columns


# PIXEL STREAM

def test_pixel_words_markers():
    F, H, W = 144, 24, 64
    words = m.pixel_words(texture(H, F, 9), F, H, W)
    assert len(words) == 3 * H * W
    assert all(word >> 14 == 0 for word in words)
    assert words[0] & 0xFF00 == m.FRAME_START | m.MARK_FRAME_FIRST_STRIP
    assert words[W - 1] & 0xFF00 == m.MARK_LINE_LAST | m.MARK_STRIP_FIRST_LINE | m.MARK_FRAME_FIRST_STRIP
    assert words[H * W] & 0xFF00 == m.MARK_LINE_FIRST | m.MARK_STRIP_FIRST_LINE
    assert words[-1] & 0xFF00 == m.MARK_LINE_LAST | m.MARK_STRIP_LAST_LINE | m.MARK_FRAME_LAST_STRIP
    starts = [n for n, word in enumerate(words) if word & m.FRAME_START == m.FRAME_START]
    assert starts == [0]


def test_single_strip_frame_markers():
    words = m.pixel_words(texture(20, 64, 9), 64, 20, 64)
    assert all(word & m.MARK_FRAME_FIRST_STRIP and word & m.MARK_FRAME_LAST_STRIP for word in words)


def test_stream_of_whole_frames():
    F, H, W = 144, 24, 64
    frames = [texture(H, F, 21), texture(H, F, 22)]
    words = m.pixel_words(frames[0], F, H, W) + m.pixel_words(frames[1], F, H, W)
    found, errors, completed = m.stream_descriptors(words, [(F, H, W, CLIP)] * 2)
    assert (errors, completed) == (0, 2)
    assert found == m.frame_descriptors(frames[0], F, H, W, CLIP) + m.frame_descriptors(frames[1], F, H, W, CLIP)


def test_abandoned_strip_rule():
    F, H, W = 144, 24, 64
    broken = texture(H, F, 31)
    whole = texture(H, F, 32)
    accepted = (H - 1) * W
    assert m.abandoned_last_item(W, accepted) == accepted - 1 - (10 * W + 14) == 817

    words = m.strip_words(broken, F, H, W, 0)
    words += m.strip_words(broken, F, H, W, 1)[:accepted]
    words += m.strip_words(broken, F, H, W, 2)
    words += m.pixel_words(whole, F, H, W)
    found, errors, completed = m.stream_descriptors(words, [(F, H, W, CLIP)] * 2)
    assert (errors, completed) == (1, 1)

    # strip 0 whole, strip 1 up to item 817 (row 12, column 49), frame 1 whole
    layout = m.strip_layout(F, W)
    first = [d for d in m.frame_descriptors(broken, F, H, W, CLIP) if d[0] < layout[1][0] + layout[1][1]]
    start = layout[1][0]
    partial = [d for d in m.frame_descriptors(broken, F, H, W, CLIP)
               if start + 9 <= d[0] <= start + W - 10 and d[1] * W + d[0] - start <= 817]
    assert partial[-1][:2] == (start + 49, 12)
    assert found == first + partial + m.frame_descriptors(whole, F, H, W, CLIP)


def test_error_on_first_pixel_of_strip_emits_nothing_more():
    F, H, W = 144, 24, 64
    image = texture(H, F, 41)
    words = m.strip_words(image, F, H, W, 0) + m.strip_words(image, F, H, W, 2)
    found, errors, completed = m.stream_descriptors(words, [(F, H, W, CLIP)])
    assert (errors, completed) == (1, 0)
    assert found == m.frame_descriptors(image, F, H, W, CLIP)[:46 * 6]


def test_unexpected_frame_start_counts_and_restarts():
    F, H, W = 144, 24, 64
    image = texture(H, F, 51)
    words = m.strip_words(image, F, H, W, 0)[:500] + m.pixel_words(image, F, H, W)
    found, errors, completed = m.stream_descriptors(words, [(F, H, W, CLIP)] * 2)
    assert (errors, completed) == (1, 1)
    assert found == m.frame_descriptors(image, F, H, W, CLIP)


def test_repeated_strip_restarts_frame():
    F, H, W = 144, 24, 64
    image = texture(H, F, 71)
    words = m.strip_words(image, F, H, W, 0) + m.pixel_words(image, F, H, W)
    found, errors, completed = m.stream_descriptors(words, [(F, H, W, CLIP)] * 2)
    assert (errors, completed) == (1, 1)

    # the first copy of strip 0 is complete, then the whole frame follows
    whole = m.frame_descriptors(image, F, H, W, CLIP)
    assert found == whole[:46 * 6] + whole


def test_bad_upper_bits_is_an_error():
    F, H, W = 64, 20, 64
    image = texture(H, F, 61)
    words = m.pixel_words(image, F, H, W)
    words[700] |= 1 << 14
    found, errors, completed = m.stream_descriptors(words, [(F, H, W, CLIP)])
    assert (errors, completed) == (1, 0)
    assert found == m.strip_descriptors(image, W, H, CLIP, 9, 700 - 1 - (10 * W + 14))


# TESTBENCH CASES

def test_cases_regenerate_exactly(tmp_path):
    subprocess.run([sys.executable, str(CASES / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    # the unit tests keep their vectors beside the cases, as NAME.hex without a kind
    generated = sorted(p.name for p in tmp_path.glob("*.hex"))
    committed = sorted(p.name for p in CASES.glob("*.*.hex"))
    expected = sorted(f"{name}.{kind}.hex" for name in gen_cases.CASES
                      for kind in ("cfg", "pix", "desc", "tag"))
    assert generated == expected
    assert committed == expected
    for name in expected:
        assert filecmp.cmp(tmp_path / name, CASES / name, shallow=False), name


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == "// generated by tests/cases/gen_cases.py"
    return [int(line, 16) for line in lines[1:]]


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_agree(name):
    config = read_hex(CASES / f"{name}.cfg.hex")
    pixels = read_hex(CASES / f"{name}.pix.hex")
    beats = read_hex(CASES / f"{name}.desc.hex")
    tags = read_hex(CASES / f"{name}.tag.hex")
    assert len(config) == 9
    assert config[4] == len(pixels)
    assert config[5] == len(tags) and 8 * config[5] == len(beats)
    assert config[8] <= config[6]
    assert all(word < 1 << 14 for word in pixels)
    F, H = config[0], config[1]
    assert all(9 <= tag >> 10 <= F - 10 and 9 <= (tag & 0x3FF) <= H - 10 for tag in tags)


@pytest.mark.parametrize("name, errors, frames", [
    ("strips", 0, 2), ("single", 0, 1), ("wide", 0, 1), ("markers", 2, 2),
])
def test_case_counters(name, errors, frames):
    config = read_hex(CASES / f"{name}.cfg.hex")
    assert config[7:] == [errors, frames]


def test_case_size():
    assert sum(p.stat().st_size for p in CASES.glob("*.hex")) < 2_000_000


def test_cases_exercise_bins_and_clip():
    F, H, W = 144, 24, 64
    clipped = 0
    bins = np.zeros(8, dtype=np.int64)
    for seed in (101, 102):
        frame = texture(H, F, seed)
        for start, first in m.strip_layout(F, W):
            g, _, cells = m.strip_cells(frame[:, start:start + W])
            bins += (g > 0).reshape(8, -1).sum(axis=1)
            for x in range(first, W - 9):
                for y in range(9, H - 9):
                    d = m.descriptor_values(cells, x, y)
                    level = m.isqrt(16 * sum(v * v for v in d)) * CLIP >> 18
                    clipped += max(d) > level
    assert (bins > 100).all()
    assert clipped > 100

    found = m.frame_descriptors(gen_cases.with_flat_band(texture(H, F, 102), 30, 72), F, H, W, CLIP)
    assert sum(q == [0] * 128 for _, _, q in found) >= 23 * 6


# FRAME SENT (from release 1.2)

def test_frame_ends_at_last_descriptor_of_whole_frames():
    F, H, W = 144, 24, 64
    frames = [texture(H, F, 81), texture(H, F, 82)]
    words = m.pixel_words(frames[0], F, H, W) + m.pixel_words(frames[1], F, H, W)
    found, errors, completed, ends = m.stream_frame_ends(words, [(F, H, W, CLIP)] * 2)
    assert (errors, completed) == (0, 2)
    assert [found[i][:2] for i in ends] == [(F - 10, H - 10)] * 2
    assert ends == [len(found) // 2 - 1, len(found) - 1]


def test_frame_ends_follow_each_frame_geometry():
    first, second = (144, 24, 64), (96, 20, 96)
    words = m.pixel_words(texture(24, 144, 83), *first) + m.pixel_words(texture(20, 96, 84), *second)
    found, _, completed, ends = m.stream_frame_ends(words, [first + (CLIP,), second + (CLIP,)])
    assert completed == 2
    assert [found[i][:2] for i in ends] == [(134, 14), (86, 10)]


def test_broken_last_strip_sends_no_frame_end():
    F, H, W = 144, 24, 64
    broken = texture(H, F, 85)
    words = m.strip_words(broken, F, H, W, 0) + m.strip_words(broken, F, H, W, 1)
    words += m.strip_words(broken, F, H, W, 2)[:(H - 2) * W]
    words += m.strip_words(broken, F, H, W, 0)
    found, errors, completed, ends = m.stream_frame_ends(words, [(F, H, W, CLIP)] * 2)
    assert (errors, completed, ends) == (1, 0, [])
    assert all(d[:2] != (F - 10, H - 10) for d in found)


# OUTPUT STALL

def test_slot_withheld_only_by_credit():
    assert m.slot_withheld(True, True, 9)
    assert not m.slot_withheld(True, True, 8)
    assert not m.slot_withheld(False, True, 16)
    assert not m.slot_withheld(True, False, 16)


def test_output_stall_setting_edge():
    assert m.output_stall_setting_edge(101, 1) == 103
    assert m.output_stall_setting_edge(101, 0) == 104


def test_output_stall_core_reset():
    # With E1 = 101: a reset at E1 or E2 drops the event, at E3 it is free, later it sets the bit.
    assert m.output_stall_after_core_reset(101, 101, 1) is False
    assert m.output_stall_after_core_reset(101, 102, 1) is False
    assert m.output_stall_after_core_reset(101, 103, 1) is None
    assert m.output_stall_after_core_reset(101, 104, 0) is True
