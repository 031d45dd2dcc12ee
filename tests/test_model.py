import pathlib
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1]))

from model.ltm_model import (  # noqa: E402
    Config,
    Engine,
    apply_gain,
    bin_position,
    blend,
    blur,
    blur_grid,
    columns,
    curve,
    divide,
    lane_frame,
    lerp8,
    lines,
    luma,
    normalize_frames,
    normalize_stream,
    prefilter,
    reciprocal,
    slice_gain,
    splat,
    update_gains,
    zero_mean,
)


def pixel(red, green, blue):
    return (red << 24) | (green << 12) | blue


def small_config(**changes):
    settings = dict(
        width=1040,
        height=18,
        cell_w=256,
        cell_h=2,
        recip_w=65536,
        recip_h=reciprocal(2),
        blend=128,
        filter_k=64,
        luma_bins=16,
    )
    settings.update(changes)
    return Config(**settings)


def flat_frames(cfg, value):
    return [[[value] * cfg.width for _ in range(cfg.height)] for _ in range(4)]


# LUMA
def test_luma():
    assert luma(pixel(4095, 4095, 4095)) == 4095
    assert luma(pixel(4095, 0, 0)) == 1076
    assert luma(pixel(0, 1000, 0)) == 678
    assert luma(pixel(0, 0, 4095)) == 243
    assert luma(pixel(2048, 2048, 2048)) == 2048
    assert luma(0) == 0


# PREFILTER
def test_prefilter_centre_and_edges():
    frame = np.zeros((3, 3), dtype=np.int64)
    frame[1, 1] = 16
    assert prefilter(frame).tolist() == [[1, 2, 1], [2, 4, 2], [1, 2, 1]]


def test_prefilter_replicates_corner():
    frame = np.array([[16, 0], [0, 0]])
    assert prefilter(frame).tolist() == [[9, 3], [3, 1]]


# BINS
def test_bin_position():
    assert [int(v) for v in bin_position(4095, 16)] == [14, 255, 15]
    assert [int(v) for v in bin_position(2048, 16)] == [7, 128, 8]
    assert [int(v) for v in bin_position(0, 16)] == [0, 0, 0]
    assert [int(v) for v in bin_position(4095, 12)] == [10, 255, 11]
    assert [int(v) for v in bin_position(4095, 20)] == [18, 254, 19]


# LERP8
def test_lerp8():
    assert lerp8(4096, 8192, 128) == 6144
    assert lerp8(8192, 4096, 1) == 8176
    assert lerp8(0, 255, 256) == 255
    assert lerp8(4096, 5000, 0) == 4096
    assert lerp8(100, 101, 127) == 100
    assert lerp8(100, 101, 128) == 101
    assert lerp8(101, 100, 128) == 101
    assert lerp8(101, 100, 129) == 100


# CURVE
def test_curve_interpolates_and_extends_last_point():
    table = [4096 + 64 * point for point in range(64)]
    assert curve(table, 0) == 4096
    assert curve(table, 1000) == 5096
    assert curve(table, 4031) == 8127
    assert curve(table, 4032) == 8128
    assert curve(table, 4095) == 8128


def test_curve_rounding():
    rising = [0, 1] + [1] * 62
    assert curve(rising, 31) == 0
    assert curve(rising, 32) == 1
    falling = [100, 99] + [99] * 62
    assert curve(falling, 32) == 100
    assert curve(falling, 33) == 99


# COORDINATES
def test_columns_clamp_overlap():
    cfg = small_config(recip_w=65536)
    cell, offset, fraction = columns(cfg)
    assert (cell[0], offset[0], fraction[0]) == (0, 0, 0)
    assert (cell[8], offset[8], fraction[8]) == (0, 0, 0)
    assert (cell[263], offset[263], fraction[263]) == (0, 255, 255)
    assert (cell[264], offset[264], fraction[264]) == (1, 0, 0)
    assert (cell[392], offset[392], fraction[392]) == (1, 128, 128)
    assert (cell[1039], offset[1039], fraction[1039]) == (3, 255, 255)


def test_fraction_saturates():
    cfg = small_config(recip_w=(1 << 24) - 1)
    _, _, fraction = columns(cfg)
    assert fraction[8] == 0
    assert fraction[9] == 255
    assert fraction[10] == 255


def test_lines():
    cfg = small_config(cell_h=3, height=9, recip_h=reciprocal(3))
    cell, offset, fraction = lines(cfg)
    assert cell.tolist() == [0, 0, 0, 1, 1, 1, 2, 2, 2]
    assert offset.tolist() == [0, 1, 2] * 3
    assert fraction.tolist() == [0, 85, 170] * 3


# SLICE
def test_slice_gain():
    gains = np.full((17, 10, 16), 4096, dtype=np.int64)
    gains[5, 3, 8] = 4608
    assert slice_gain(gains, 5, 3, 7, 128, 0, 0) == 4352
    assert slice_gain(gains, 5, 3, 7, 128, 128, 0) == 4224
    assert slice_gain(gains, 5, 3, 7, 128, 128, 128) == 4160
    assert slice_gain(gains, 5, 3, 8, 0, 0, 0) == 4608
    assert slice_gain(gains, 4, 3, 8, 0, 255, 0) == 4606
    assert slice_gain(gains, 5, 2, 8, 0, 0, 255) == 4606


# BLEND AND APPLY
def test_blend():
    assert blend(4096, 8192, 0) == 4096
    assert blend(4096, 8192, 128) == 6144
    assert blend(4096, 8192, 256) == 8192


def test_apply_gain():
    assert apply_gain(pixel(4095, 2048, 1), 8192) == pixel(4095, 4095, 2)
    assert apply_gain(pixel(4095, 2048, 1), 2048) == pixel(2048, 1024, 1)
    assert apply_gain(pixel(123, 4095, 0), 4096) == pixel(123, 4095, 0)
    assert apply_gain(pixel(3, 0, 0), 0) == 0


# SPLAT
def test_splat_regions():
    cfg = small_config(height=4)
    guide = np.full((4, 1040), 2048, dtype=np.int64)
    counts, sums = splat(cfg, 1, guide)
    assert counts[4, 0, 8] == 128
    assert counts[5, 1, 8] == 512
    assert counts[6, 1, 8] == 512
    assert counts[7, 2, 8] == 256
    assert counts[8, 2, 8] == 128
    assert counts.sum() == 1024 * 4
    assert (sums == counts * 2048).all()
    assert counts[:4].sum() == 0 and counts[9:].sum() == 0


def test_splat_skips_overlap():
    cfg = small_config(height=2)
    guide = np.zeros((2, 1040), dtype=np.int64)
    guide[:, :8] = 4095
    guide[:, 1032:] = 4095
    counts, _ = splat(cfg, 0, guide)
    assert counts[:, :, 15].sum() == 0
    assert counts[:, :, 0].sum() == 2 * 1024


# BLUR
def test_blur_line():
    assert blur(np.array([0, 0, 4, 0, 0]), 0).tolist() == [0, 4, 8, 4, 0]
    assert blur(np.array([4, 0, 0]), 0).tolist() == [12, 4, 0]
    assert blur(np.array([0, 0, 4]), 0).tolist() == [0, 4, 12]


def test_blur_isolated_highlight_vertex():
    counts = np.zeros((17, 10, 16), dtype=np.int64)
    sums = np.zeros_like(counts)
    counts[5, 3, 7] = 15
    sums[5, 3, 7] = 15 * 4000
    blurred_counts = blur_grid(counts)
    blurred_sums = blur_grid(sums)
    assert blurred_counts[5, 3, 7] == 120
    assert blurred_counts[5, 3, 8] == 60
    assert blurred_counts[6, 4, 7] == 30
    assert blurred_counts[6, 4, 8] == 15
    assert blurred_counts[5, 3, 9] == 0
    assert blurred_counts.sum() == 64 * 15
    mean = divide(blurred_counts, blurred_sums, zero_mean(16))
    assert mean[5, 3, 7] == 4000 and mean[6, 4, 8] == 4000
    assert mean[5, 3, 9] == 2457
    assert mean[5, 3, 0] == 0


def test_blur_top_and_bottom_bins():
    counts = np.zeros((17, 10, 16), dtype=np.int64)
    counts[5, 3, 15] = 15
    counts[9, 6, 0] = 7
    blurred = blur_grid(counts)
    assert blurred[5, 3, 15] == 180
    assert blurred[5, 3, 14] == 60
    assert blurred[9, 6, 0] == 84
    assert blurred[9, 6, 1] == 28

    sums = np.zeros_like(counts)
    sums[5, 3, 15] = 15 * 4095
    mean = divide(blurred, blur_grid(sums), zero_mean(16))
    assert mean[5, 3, 15] == 4095
    assert mean[5, 3, 14] == 4095


def test_blur_grid_corner():
    counts = np.zeros((17, 10, 12), dtype=np.int64)
    counts[0, 0, 0] = 1
    counts[16, 9, 11] = 2
    blurred = blur_grid(counts)
    assert blurred[0, 0, 0] == 27
    assert blurred[16, 9, 11] == 54


# DIVIDE
def test_divide_floor_and_clamp():
    assert divide(3, 10, 273) == 3
    assert divide(4, 4095 * 4 + 3, 273) == 4095
    assert divide(1, 5000, 273) == 4095
    assert divide(7, 0, 273) == 0
    assert divide(0, 0, 273) == 273


def test_zero_count_rule():
    assert zero_mean(16)[[0, 1, 8, 15]].tolist() == [0, 273, 2184, 4095]
    assert zero_mean(12)[[0, 1, 11]].tolist() == [0, 372, 4095]
    assert zero_mean(20)[[0, 1, 19]].tolist() == [0, 216, 4095]
    counts = np.zeros((17, 10, 16), dtype=np.int64)
    mean = divide(counts, counts, zero_mean(16))
    assert mean[3, 4, 1] == 273 and mean[0, 0, 15] == 4095


# GRID UPDATE
def test_update_filter_weights():
    cfg = small_config(lcurve=[2048 + 64 * point for point in range(64)])
    gains = np.full((17, 10, 16), 4096, dtype=np.int64)
    counts = np.zeros_like(gains)
    cfg.filter_k = 0
    assert (update_gains(cfg, gains, counts, counts) == 4096).all()
    cfg.filter_k = 256
    updated = update_gains(cfg, gains, counts, counts)
    assert updated[0, 0, 0] == 2048
    assert updated[0, 0, 1] == 2321
    assert updated[0, 0, 15] == 6080


def test_full_flat_cell():
    cfg = small_config(lcurve=[2048 + 64 * point for point in range(64)])
    engine = Engine(16)
    engine.run_frame(cfg, flat_frames(cfg, pixel(1000, 1000, 1000)))
    assert engine.last_counts[:, :, 4].sum() == 4 * 1024 * 18
    assert engine.last_counts[:, :, 4].min() > 0
    assert (engine.gains[:, :, 3:6] == 3834).all()
    assert (engine.gains[:, :, 0] == 3584).all()
    assert (engine.gains[:, :, 15] == 4592).all()
    assert engine.counts.sum() == 0


# ENGINE
def test_unity_passes_pixels():
    cfg = small_config(lcurve=[1000] * 64)
    rng = random.Random(7)
    frames = [[[rng.getrandbits(36) for _ in range(cfg.width)] for _ in range(cfg.height)] for _ in range(4)]
    engine = Engine(16)
    assert engine.run_frame(cfg, frames) == frames
    assert engine.last_counts.sum() == 4 * 1024 * 18
    assert engine.run_frame(cfg, frames) != frames


def test_shared_column_takes_both_lanes():
    cfg = small_config(height=2)
    engine = Engine(16)
    engine.run_frame(cfg, flat_frames(cfg, pixel(2048, 2048, 2048)))
    assert engine.last_counts[4, 0, 8] == 256
    assert engine.last_counts[5, 0, 8] == 256
    assert engine.last_counts[0, 0, 8] == 128
    assert engine.last_counts[16, 0, 8] == 128


def test_commit_at_boundary_uses_new_update_settings():
    cfg = small_config()
    later = small_config(filter_k=256, lcurve=[5000] * 64)
    engine = Engine(16)
    engine.run_frame(cfg, flat_frames(cfg, pixel(1000, 1000, 1000)), update_cfg=later)
    assert (engine.gains == 5000).all()


def test_engine_refuses_illegal_configuration():
    cfg = small_config(width=1036)
    with pytest.raises(ValueError):
        Engine(16).run_frame(cfg, flat_frames(cfg, 0))


def scalar_pixel(cfg, lane, frame, gains, x, y):
    bins = cfg.luma_bins

    def level(px, py):
        px = min(max(px, 0), cfg.width - 1)
        py = min(max(py, 0), cfg.height - 1)
        value = frame[py][px]
        return (1076 * (value >> 24) + 2777 * ((value >> 12) & 4095) + 243 * (value & 4095) + 2048) >> 12

    weights = (1, 2, 1)
    total = sum(weights[i + 1] * weights[j + 1] * level(x + i, y + j) for i in (-1, 0, 1) for j in (-1, 0, 1))
    guide = (total + 8) >> 4

    u = min(max(x - 8, 0), 4 * cfg.cell_w - 1)
    cx, xc = divmod(u, cfg.cell_w)
    cy, yc = divmod(y, cfg.cell_h)
    fx = min(255, (xc * cfg.recip_w) >> 16)
    fy = min(255, (yc * cfg.recip_h) >> 16)
    zf = guide * (bins - 1)
    zi, fz = zf >> 12, (zf >> 4) & 255

    def mix(a, b, f):
        return a + (((b - a) * f + 128) >> 8)

    col = 4 * lane + cx
    corner = [[mix(int(gains[col + i][cy + j][zi]), int(gains[col + i][cy + j][zi + 1]), fz) for j in (0, 1)] for i in (0, 1)]
    local = mix(mix(corner[0][0], corner[1][0], fx), mix(corner[0][1], corner[1][1], fx), fy)

    own = level(x, y)
    table = list(cfg.gcurve) + [cfg.gcurve[-1]]
    index, fraction = own >> 6, own & 63
    global_gain = table[index] + (((table[index + 1] - table[index]) * fraction + 32) >> 6)
    gain = mix(global_gain, local, cfg.blend)

    value = frame[y][x]
    parts = [min(4095, (((value >> shift) & 4095) * gain + 2048) >> 12) for shift in (24, 12, 0)]
    return (parts[0] << 24) | (parts[1] << 12) | parts[2], guide


@pytest.mark.parametrize("bins", [12, 16, 20])
def test_lane_frame_matches_scalar_reference(bins):
    rng = random.Random(bins)
    cell_w = 16 * bins + 3
    cfg = Config(
        width=4 * cell_w + 16,
        height=7,
        cell_w=cell_w,
        cell_h=3,
        recip_w=reciprocal(cell_w),
        recip_h=reciprocal(3),
        blend=rng.randrange(257),
        filter_k=64,
        gcurve=[rng.randrange(1024, 12000) for _ in range(64)],
        luma_bins=bins,
    )
    gains = np.array([[[rng.randrange(65536) for _ in range(bins)] for _ in range(10)] for _ in range(17)])
    frame = [[rng.getrandbits(36) for _ in range(cfg.width)] for _ in range(cfg.height)]
    for lane in range(4):
        out, guide = lane_frame(cfg, lane, frame, gains)
        for y in range(cfg.height):
            for x in range(0, cfg.width, 7):
                assert (out[y, x], guide[y, x]) == scalar_pixel(cfg, lane, frame, gains, x, y), (lane, x, y)


# COMMIT CHECK
def test_check_defaults_are_legal():
    assert Config().check() == []


@pytest.mark.parametrize(
    "changes, rule",
    [
        (dict(width=1936, cell_w=544, recip_w=reciprocal(544)), "width = 4*cell_w + 16"),
        (dict(cell_h=547), "cell_w*cell_h <= 262143"),
        (dict(height=4320, cell_h=470), "height <= 9*cell_h"),
        (dict(width=4 * 255 + 16, cell_w=255), "cell_w >= 16*luma_bins"),
        (dict(width=4 * 500 + 16, cell_w=500), "4*cell_w + 16 <= 1936"),
        (dict(height=1), "height >= 2"),
        (dict(cell_h=1, height=9), "cell_h >= 2"),
        (dict(blend=257), "blend <= 256"),
        (dict(filter_k=300), "filter_k <= 256"),
        (dict(recip_w=1 << 24), "recip_w fits 24 bits"),
    ],
)
def test_check_refuses(changes, rule):
    assert rule in Config(**changes).check()


def test_check_legal_extremes():
    assert Config(width=1936, cell_w=480, cell_h=546, height=4320).check() == []
    assert Config(width=4 * 192 + 16, cell_w=192, cell_h=2, height=2, luma_bins=12).check() == []
    assert Config(width=1936, cell_w=480, cell_h=2, height=18, blend=256, filter_k=256, luma_bins=20).check() == []
    assert "cell_w >= 16*luma_bins" in Config(width=4 * 319 + 16, cell_w=319, luma_bins=20).check()


# STREAM NORMALIZATION
def stream_of(lines, sof=True):
    entries = []
    for row in lines:
        for index, value in enumerate(row):
            entries.append([value, False, index == len(row) - 1])
    if sof:
        entries[0][1] = True
    return [tuple(entry) for entry in entries]


def tiny():
    return Config(width=4, height=3)


def test_stream_exact_frame():
    lines = [[1, 2, 3, 4], [5, 6, 7, 8], [9, 10, 11, 12]]
    frame, flags = normalize_stream(tiny(), stream_of(lines))
    assert frame == lines
    assert flags == {"short_line": False, "long_line": False, "short_frame": False, "consumed": 12}


def test_stream_short_line_padded():
    frame, flags = normalize_stream(tiny(), stream_of([[1, 2], [5, 6, 7, 8], [9, 10, 11, 12]]))
    assert frame[0] == [1, 2, 2, 2]
    assert frame[1] == [5, 6, 7, 8]
    assert flags["short_line"] and not flags["long_line"] and not flags["short_frame"]


def test_stream_long_line_dropped():
    frame, flags = normalize_stream(tiny(), stream_of([[1, 2, 3, 4], [5, 6, 7, 8, 80, 81], [9, 10, 11, 12]]))
    assert frame == [[1, 2, 3, 4], [5, 6, 7, 8], [9, 10, 11, 12]]
    assert flags["long_line"] and not flags["short_line"]


def test_stream_missing_eol_before_sof_is_long():
    entries = stream_of([[1, 2, 3, 4]]) + stream_of([[20, 21, 22, 23]])
    entries[3] = (4, False, False)
    frame, flags = normalize_stream(tiny(), entries)
    assert frame == [[1, 2, 3, 4]] * 3
    assert flags["short_frame"] and flags["long_line"]


def test_stream_missing_eol_drops_next_line():
    entries = stream_of([[1, 2, 3, 4], [5, 6, 7, 8], [9, 10, 11, 12], [13, 14, 15, 16]])
    entries[3] = (4, False, False)
    frame, flags = normalize_stream(tiny(), entries)
    assert frame == [[1, 2, 3, 4], [9, 10, 11, 12], [13, 14, 15, 16]]
    assert flags["long_line"]


def test_stream_sof_in_mid_line_ends_frame():
    entries = stream_of([[1, 2, 3, 4], [5, 6]]) + stream_of([[20, 21, 22, 23]])
    entries[5] = (6, False, False)
    frame, flags = normalize_stream(tiny(), entries)
    assert frame == [[1, 2, 3, 4], [5, 6, 6, 6], [5, 6, 6, 6]]
    assert flags["short_line"] and flags["short_frame"]
    assert flags["consumed"] == 6


def test_stream_short_frame_at_line_end():
    entries = stream_of([[1, 2, 3, 4]]) + stream_of([[20, 21, 22, 23]])
    frame, flags = normalize_stream(tiny(), entries)
    assert frame == [[1, 2, 3, 4]] * 3
    assert flags["short_frame"] and not flags["short_line"]


def test_stream_hunts_for_sof():
    entries = [(99, False, False), (98, False, True)] + stream_of([[1, 2, 3, 4], [5, 6, 7, 8], [9, 10, 11, 12]])
    frame, flags = normalize_stream(tiny(), entries)
    assert frame[0] == [1, 2, 3, 4]
    assert flags["consumed"] == 14


def test_frames_long_frame_and_excess_of_last_line():
    first = stream_of([[1, 2, 3, 4], [5, 6, 7, 8], [9, 10, 11, 12], [13, 14, 15, 16]])
    second = stream_of([[21, 22, 23, 24, 25], [26, 27, 28, 29], [30, 31, 32, 33]])
    third = stream_of([[41, 42, 43, 44], [45, 46, 47, 48], [49, 50, 51, 52, 53]])
    fourth = stream_of([[61, 62, 63, 64], [65, 66, 67, 68], [69, 70, 71, 72, 73], [74]])
    results = normalize_frames(tiny(), [(7, False, True)] + first + second + third + fourth)
    assert [frame[0][0] for frame, _ in results] == [1, 21, 41, 61]
    assert [flags["long_line"] for _, flags in results] == [False, True, True, True]
    assert [flags["long_frame"] for _, flags in results] == [True, False, False, True]
    assert results[2][0][2] == [49, 50, 51, 52]
    assert results[2][1]["consumed"] == 13


def test_grid_word_widths():
    cfg = small_config()
    gains = np.full((17, 10, 16), 4096, dtype=np.int64)
    counts = np.full_like(gains, 262143)
    update_gains(cfg, gains, counts, counts * 4095)
    with pytest.raises(OverflowError):
        update_gains(cfg, gains, counts + 1, counts * 4095)
