import argparse
from dataclasses import dataclass, field

import numpy as np

# SIZES
LANES = 4
GRID_COLS = 17
GRID_ROWS = 10
GAIN_ONE = 4096
CURVE_POINTS = 64
OVERLAP = 8
MAX_WIDTH = 1936
MAX_HEIGHT = 4320
MAX_CELL_AREA = 262143
MIN_BINS = 12
MAX_BINS = 20
LANE_COUNT_BITS = 18
LANE_SUM_BITS = 30
GRID_COUNT_BITS = 24
GRID_SUM_BITS = 36

REGISTER_BITS = {
    "width": 11,
    "height": 13,
    "cell_w": 9,
    "cell_h": 10,
    "recip_w": 24,
    "recip_h": 24,
    "blend": 9,
    "filter_k": 9,
}


def reciprocal(size):
    return (1 << 24) // size


def unity_curve():
    return [GAIN_ONE] * CURVE_POINTS


# CONFIGURATION
@dataclass
class Config:
    width: int = 1936
    height: int = 4320
    cell_w: int = 480
    cell_h: int = 480
    recip_w: int = 34952
    recip_h: int = 34952
    blend: int = 128
    filter_k: int = 64
    lcurve: list = field(default_factory=unity_curve)
    gcurve: list = field(default_factory=unity_curve)
    luma_bins: int = 16

    def check(self):
        failed = []

        for name, bits in REGISTER_BITS.items():
            value = getattr(self, name)
            if not 0 <= value < (1 << bits):
                failed.append(f"{name} fits {bits} bits")
        for name in ("lcurve", "gcurve"):
            table = getattr(self, name)
            if len(table) != CURVE_POINTS or not all(0 <= entry < 65536 for entry in table):
                failed.append(f"{name} is 64 entries of 16 bits")
        if not MIN_BINS <= self.luma_bins <= MAX_BINS:
            failed.append("12 <= luma_bins <= 20")

        if self.width != 4 * self.cell_w + 2 * OVERLAP:
            failed.append("width = 4*cell_w + 16")
        if 4 * self.cell_w + 2 * OVERLAP > MAX_WIDTH:
            failed.append("4*cell_w + 16 <= 1936")
        if self.cell_w < 16 * self.luma_bins:
            failed.append("cell_w >= 16*luma_bins")
        if self.cell_h < 2:
            failed.append("cell_h >= 2")
        if self.height < 2:
            failed.append("height >= 2")
        if self.height > 9 * self.cell_h:
            failed.append("height <= 9*cell_h")
        if self.height > MAX_HEIGHT:
            failed.append("height <= 4320")
        if self.cell_w * self.cell_h > MAX_CELL_AREA:
            failed.append("cell_w*cell_h <= 262143")
        if self.blend > 256:
            failed.append("blend <= 256")
        if self.filter_k > 256:
            failed.append("filter_k <= 256")
        return failed


# ARITHMETIC STEPS
def lerp8(a, b, f):
    return a + (((b - a) * f + 128) >> 8)


def curve(table, level):
    points = np.asarray(list(table) + [table[-1]], dtype=np.int64)
    index = level >> 6
    fraction = level & 63
    low = points[index]
    return low + (((points[index + 1] - low) * fraction + 32) >> 6)


def channels(pixel):
    return (pixel >> 24) & 0xFFF, (pixel >> 12) & 0xFFF, pixel & 0xFFF


def luma(pixel):
    red, green, blue = channels(pixel)
    return (1076 * red + 2777 * green + 243 * blue + 2048) >> 12


def prefilter(luma_frame):
    padded = np.pad(np.asarray(luma_frame, dtype=np.int64), 1, mode="edge")
    rows = padded[:-2] + 2 * padded[1:-1] + padded[2:]
    total = rows[:, :-2] + 2 * rows[:, 1:-1] + rows[:, 2:]
    return (total + 8) >> 4


def bin_position(guide, bins):
    scaled = guide * (bins - 1)
    return scaled >> 12, (scaled >> 4) & 255, (scaled + 2048) >> 12


def columns(cfg):
    x = np.arange(cfg.width, dtype=np.int64)
    u = np.clip(x - OVERLAP, 0, 4 * cfg.cell_w - 1)
    cell = u // cfg.cell_w
    offset = u % cfg.cell_w
    fraction = np.minimum(255, (offset * cfg.recip_w) >> 16)
    return cell, offset, fraction


def lines(cfg):
    y = np.arange(cfg.height, dtype=np.int64)
    cell = y // cfg.cell_h
    offset = y % cfg.cell_h
    fraction = np.minimum(255, (offset * cfg.recip_h) >> 16)
    return cell, offset, fraction


def slice_gain(gains, col, row, zi, fz, fx, fy):
    def vertex(c, r):
        return lerp8(gains[c, r, zi], gains[c, r, zi + 1], fz)

    top = lerp8(vertex(col, row), vertex(col + 1, row), fx)
    bottom = lerp8(vertex(col, row + 1), vertex(col + 1, row + 1), fx)
    return lerp8(top, bottom, fy)


def blend(global_gain, local_gain, weight):
    return lerp8(global_gain, local_gain, weight)


def apply_gain(pixel, gain):
    red, green, blue = (np.minimum(4095, (channel * gain + 2048) >> 12) for channel in channels(pixel))
    return (red << 24) | (green << 12) | blue


def splat(cfg, lane, guide):
    bins = cfg.luma_bins
    cell_x, offset_x, _ = columns(cfg)
    cell_y, offset_y, _ = lines(cfg)
    vertex_col = LANES * lane + cell_x + (2 * offset_x >= cfg.cell_w)
    vertex_row = cell_y + (2 * offset_y >= cfg.cell_h)
    _, _, nearest = bin_position(np.asarray(guide, dtype=np.int64), bins)

    # Overlap columns are left out so that every frame pixel is counted once.
    owned = np.arange(OVERLAP, cfg.width - OVERLAP)
    word = ((vertex_col[owned][None, :] * GRID_ROWS + vertex_row[:, None]) * bins + nearest[:, owned]).ravel()
    counts = np.zeros(GRID_COLS * GRID_ROWS * bins, dtype=np.int64)
    sums = np.zeros_like(counts)
    np.add.at(counts, word, 1)
    np.add.at(sums, word, np.asarray(guide, dtype=np.int64)[:, owned].ravel())
    shape = (GRID_COLS, GRID_ROWS, bins)
    return counts.reshape(shape), sums.reshape(shape)


def blur(values, axis):
    moved = np.moveaxis(np.asarray(values, dtype=np.int64), axis, 0)
    padded = np.concatenate([moved[:1], moved, moved[-1:]])
    return np.moveaxis(padded[:-2] + 2 * padded[1:-1] + padded[2:], 0, axis)


def blur_grid(values):
    for axis in (2, 1, 0):
        values = blur(values, axis)
    return values


def zero_mean(bins):
    return np.array([(z * 4095 + (bins - 1) // 2) // (bins - 1) for z in range(bins)], dtype=np.int64)


def divide(counts, sums, zero):
    counts = np.asarray(counts, dtype=np.int64)
    sums = np.asarray(sums, dtype=np.int64)
    quotient = np.minimum(4095, sums // np.maximum(counts, 1))
    return np.where(counts == 0, zero, quotient)


def fits(values, bits):
    return int(np.max(values)) < (1 << bits)


def update_gains(cfg, gains, counts, sums):
    counts = blur_grid(counts)
    sums = blur_grid(sums)
    if not (fits(counts, GRID_COUNT_BITS) and fits(sums, GRID_SUM_BITS)):
        raise OverflowError("blurred count or sum overflows the grid word")
    mean = divide(counts, sums, zero_mean(cfg.luma_bins))
    target = curve(cfg.lcurve, mean)
    return lerp8(np.asarray(gains, dtype=np.int64), target, cfg.filter_k)


def lane_frame(cfg, lane, frame, gains):
    pixels = np.asarray(frame, dtype=np.int64)
    if pixels.shape != (cfg.height, cfg.width):
        raise ValueError(f"lane {lane} frame is {pixels.shape}, expected {(cfg.height, cfg.width)}")

    level = luma(pixels)
    guide = prefilter(level)
    cell_x, _, fx = columns(cfg)
    cell_y, _, fy = lines(cfg)
    zi, fz, _ = bin_position(guide, cfg.luma_bins)

    local_gain = slice_gain(gains, LANES * lane + cell_x[None, :], cell_y[:, None], zi, fz, fx[None, :], fy[:, None])
    global_gain = curve(cfg.gcurve, level)
    gain = blend(global_gain, local_gain, cfg.blend)
    return apply_gain(pixels, gain), guide


# ENGINE
class Engine:
    def __init__(self, luma_bins=16):
        self.luma_bins = luma_bins
        shape = (GRID_COLS, GRID_ROWS, luma_bins)
        self.gains = np.full(shape, GAIN_ONE, dtype=np.int64)
        self.counts = np.zeros(shape, dtype=np.int64)
        self.sums = np.zeros(shape, dtype=np.int64)
        self.last_counts = self.counts.copy()
        self.last_sums = self.sums.copy()

    def _accept(self, cfg):
        failed = cfg.check()
        if failed:
            raise ValueError("configuration fails the commit check: " + ", ".join(failed))
        if cfg.luma_bins != self.luma_bins:
            raise ValueError(f"configuration has {cfg.luma_bins} bins, engine {self.luma_bins}")

    def process(self, cfg, frames):
        self._accept(cfg)
        if len(frames) != LANES:
            raise ValueError("expected one frame per lane")
        outs = []
        for lane, frame in enumerate(frames):
            out, guide = lane_frame(cfg, lane, frame, self.gains)
            counts, sums = splat(cfg, lane, guide)
            if not (fits(counts, LANE_COUNT_BITS) and fits(sums, LANE_SUM_BITS)):
                raise OverflowError(f"lane {lane} accumulator word overflows")
            self.counts += counts
            self.sums += sums
            outs.append(out.tolist())
        return outs

    def update(self, cfg):
        self._accept(cfg)
        self.last_counts = self.counts.copy()
        self.last_sums = self.sums.copy()
        self.gains = update_gains(cfg, self.gains, self.counts, self.sums)
        self.counts[:] = 0
        self.sums[:] = 0

    def run_frame(self, cfg, frames, update_cfg=None):
        outs = self.process(cfg, frames)
        self.update(cfg if update_cfg is None else update_cfg)
        return outs


# STREAM NORMALIZATION
def _pad_line(line, width):
    return line + [line[-1]] * (width - len(line))


def normalize_stream(cfg, stream):
    width, height = cfg.width, cfg.height
    flags = {"short_line": False, "long_line": False, "short_frame": False}

    start = next((index for index, entry in enumerate(stream) if entry[1]), None)
    if start is None:
        raise ValueError("stream holds no sof")

    frame = []
    line = []
    dropping = False
    position = start
    while position < len(stream):
        data, sof, eol = stream[position]
        if sof and position > start:
            break
        # The excess of a long last line reaches the lane only in its next hunt, but belongs to this frame.
        if len(frame) == height and not dropping:
            break
        position += 1

        if dropping:
            dropping = not eol
            continue

        line.append(data)
        if eol and len(line) < width:
            flags["short_line"] = True
            frame.append(_pad_line(line, width))
            line = []
        elif len(line) == width:
            frame.append(line)
            line = []
            dropping = not eol
            if not eol:
                flags["long_line"] = True

    # A sof inside the frame, or the end of the list, ends it early.
    if line:
        flags["short_line"] = True
        frame.append(_pad_line(line, width))
    if len(frame) < height:
        flags["short_frame"] = True
        frame.extend(list(frame[-1]) for _ in range(height - len(frame)))

    flags["consumed"] = position
    return frame, flags


# Pixels that follow a complete frame are dropped while the lane hunts for the next sof, so long_frame
# belongs to the frame before them and is known only once the next sof or the end of the list is seen.
def normalize_frames(cfg, stream):
    results = []
    position = 0
    while position < len(stream):
        hunted = position
        while position < len(stream) and not stream[position][1]:
            position += 1
        if results and position > hunted:
            results[-1][1]["long_frame"] = True
        if position == len(stream):
            break

        frame, flags = normalize_stream(cfg, stream[position:])
        flags["long_frame"] = False
        position += flags["consumed"]
        results.append((frame, flags))
    return results


# STIMULUS AND CHECKSUMS
def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def checksum(values):
    total = 0
    for value in values:
        total = (total * 1000003 + int(value)) & 0xFFFFFFFF
    return total


def frame_checksum(frame):
    return checksum(value for row in frame for value in row)


def gain_checksum(gains):
    return checksum(np.asarray(gains).ravel())


def pattern_frame(cfg, index, lane, seed=1):
    state = (seed ^ (index << 8) ^ (lane << 4) ^ 0x9E3779B9) & 0xFFFFFFFF or 1
    frame = []
    for y in range(cfg.height):
        row = []
        for x in range(cfg.width):
            state = xorshift32(state)
            ramp = (x * 4095) // (cfg.width - 1)
            level = (ramp + (state & 0x3FF) - 512 + 256 * index) & 0xFFF
            if (x + 37 * y) % 211 == 0:
                level = 4000
            row.append((level << 24) | (((level + (state >> 20)) & 0xFFF) << 12) | (level >> 1))
        frame.append(row)
    return frame


# COMMAND LINE
def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.ltm_model",
        description="Run the reference model of the tone mapping engine on a built-in pattern and print checksums.",
    )
    parser.add_argument("--frames", type=int, default=3, help="frames to run (default 3)")
    parser.add_argument("--bins", type=int, default=16, help="LUMA_BINS (default 16)")
    parser.add_argument("--cell-w", type=int, default=480, help="cell width; the stripe is 4*cell_w + 16 (default 480)")
    parser.add_argument("--cell-h", type=int, default=2, help="cell height (default 2)")
    parser.add_argument("--height", type=int, default=18, help="frame height in lines (default 18)")
    parser.add_argument("--blend", type=int, default=128)
    parser.add_argument("--filter-k", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    cfg = Config(
        width=4 * args.cell_w + 2 * OVERLAP,
        height=args.height,
        cell_w=args.cell_w,
        cell_h=args.cell_h,
        recip_w=reciprocal(args.cell_w),
        recip_h=reciprocal(args.cell_h),
        blend=args.blend,
        filter_k=args.filter_k,
        lcurve=[GAIN_ONE + 48 * (32 - point) for point in range(CURVE_POINTS)],
        gcurve=[GAIN_ONE + 16 * point for point in range(CURVE_POINTS)],
        luma_bins=args.bins,
    )
    failed = cfg.check()
    if failed:
        parser.error("illegal geometry: " + ", ".join(failed))

    engine = Engine(args.bins)
    for index in range(args.frames):
        frames = [pattern_frame(cfg, index, lane, args.seed) for lane in range(LANES)]
        outs = engine.run_frame(cfg, frames)
        lanes = " ".join(f"{frame_checksum(out):08x}" for out in outs)
        print(f"frame {index} out {lanes} gains {gain_checksum(engine.gains):08x}")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
