#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.ltm_model import Config, Engine, normalize_frames  # noqa: E402

MASK = 0xFFFFFFFF
LANES = 4
OVERLAP = 8


def luma_bins():
    text = (ROOT / "rtl/common/ltm_pkg.sv").read_text()
    return int(re.search(r"LUMA_BINS\s*=\s*(\d+)", text).group(1))


# STIMULUS
def xorshift32(state):
    state ^= (state << 13) & MASK
    state ^= state >> 17
    state ^= (state << 5) & MASK
    return state


def mix(seed, frame, lane, x, y):
    state = (seed ^ (frame * 0x9E3779B1) ^ (lane * 0x85EBCA77) ^ (y * 0xC2B2AE3D) ^ (x * 0x27D4EB2F)) & MASK
    if state == 0:
        state = 0x6D2B79F5
    for _ in range(3):
        state = xorshift32(state)
    return state


def rgb(red, green, blue):
    return (red << 24) | (green << 12) | blue


def gray(level):
    return rgb(level, level, level)


def mixed_pixel(seed, frame, lane, x, y):
    noise = mix(seed, frame, lane, x, y)
    tile = ((x >> 5) + 3 * (y >> 1) + frame + lane) & 7
    if tile == 0:
        return rgb(noise & 0xFFF, (noise >> 12) & 0xFFF, (noise >> 20) & 0xFFF)
    if tile == 1:
        flat = mix(seed, frame, lane, x >> 5, (y >> 1) + 65536)
        return rgb(flat & 0xFFF, (flat >> 12) & 0xFFF, (flat >> 20) & 0xFFF)
    if tile == 2:
        return gray((x * 29 + y * 3 + frame * 101) & 0xFFF)
    if tile == 3:
        return rgb(noise & 0x3F, (noise >> 6) & 0x3F, (noise >> 12) & 0x3F)
    if tile == 4:
        return rgb(4095 - (noise & 0x3F), 4095 - ((noise >> 6) & 0x3F), 4095 - ((noise >> 12) & 0x3F))
    if tile == 5:
        return gray(4095 if (x ^ y) & 1 else 0)
    if tile == 6:
        if (x & 15) == 5 and (y & 1) == 0:
            return gray(4095)
        return gray(64 + (noise & 7))
    return rgb(1792 + (noise & 0x1FF), 1792 + ((noise >> 9) & 0x1FF), 1792 + ((noise >> 18) & 0x1FF))


def burst_level(bins, cell_w, x):
    # Ramps through every bin on both sides of each vertex-column boundary and at the line wrap.
    top = bins - 1
    u = x - OVERLAP
    if u < 0 or u >= 4 * cell_w:
        return 0
    level = top - u if u < bins else 0
    for k in range(4):
        boundary = cell_w // 2 + k * cell_w
        if boundary - top <= u < boundary:
            level = u - (boundary - bins)
        elif boundary <= u < boundary + bins:
            level = top - (u - boundary)
    if u >= 4 * cell_w - top:
        level = u - (4 * cell_w - bins)
    return level


def burst_pixel(seed, bins, cell_w, frame, lane, x, y):
    offset = mix(seed, frame, lane, x, y) % 97
    level = (burst_level(bins, cell_w, x) * 4095 + (bins - 1) // 2) // (bins - 1) + offset - 48
    return gray(min(4095, max(0, level)))


def blur_pixel(cell_w, lane, x, y):
    if lane == 0:
        return gray(4000 if y == 2 and OVERLAP + cell_w <= x < OVERLAP + cell_w + 15 else 0)
    if lane == 1:
        return gray(4095)
    if lane == 2:
        return gray(0)
    if x == OVERLAP + 2 * cell_w and y == 3:
        return gray(4095)
    if x == OVERLAP + 3 * cell_w + 5 and y == 1:
        return gray(0)
    return gray(1500)


# One dark grey per lane, all in the lowest bin, so that every pixel of a vertex lands in one word. Later
# frames turn their lower half bright, where the slice reads bins that the first frame left empty.
FLAT_LEVELS = (40, 160, 100, 180)


def flat_pixel(frame, lane, y, height):
    if frame > 0 and 2 * y >= height:
        return gray(2400 + 100 * lane)
    return gray(FLAT_LEVELS[lane])


def pixel(scenario, frame, lane, x, y):
    pattern = scenario["pattern"]
    if pattern == "flat":
        return flat_pixel(frame, lane, y, scenario["A"]["height"])
    if pattern == "burst":
        return burst_pixel(scenario["seed"], scenario["bins"], scenario["A"]["cell_w"], frame, lane, x, y)
    if pattern == "blur":
        return blur_pixel(scenario["A"]["cell_w"], lane, x, y)
    return mixed_pixel(scenario["seed"], frame, lane, x, y)


# CURVES
def curve_table(name):
    if name == "tone":
        return [6144 - 48 * i for i in range(64)]
    if name == "lift":
        return [4096 + 2 * i * (63 - i) for i in range(64)]
    if name == "steep":
        return [8192 - 128 * i for i in range(64)]
    if name == "dip":
        return [4096 - 24 * i for i in range(64)]
    if name == "saw":
        return [8192 if i % 2 == 0 else 0 for i in range(64)]
    if name == "noise_a":
        return [mix(0x5EED, 1, 0, i, 0) & 0xFFFF for i in range(64)]
    if name == "noise_b":
        return [mix(0x5EED, 2, 0, i, 0) & 0xFFFF for i in range(64)]
    return [4096] * 64


# SCENARIOS
def geometry(cell_w, cell_h, height, blend, filter_k, lcurve, gcurve):
    return dict(width=4 * cell_w + 2 * OVERLAP, height=height, cell_w=cell_w, cell_h=cell_h,
                recip_w=(1 << 24) // cell_w, recip_h=(1 << 24) // cell_h, blend=blend, filter_k=filter_k,
                lcurve=lcurve, gcurve=gcurve)


def steps(*frames):
    return [dict(frame=frame, pixel="A", update="A", reset=False) for frame in frames]


def scenarios(bins):
    cell = 16 * bins
    return {
        "workload": dict(pattern="mixed", seed=11, A=geometry(480, 3, 6, 160, 192, "tone", "lift"), plan=steps(0, 1)),
        "stalls": dict(pattern="mixed", seed=22, A=geometry(cell, 2, 6, 96, 256, "tone", "lift"), plan=steps(0, 1)),
        "evict_burst": dict(pattern="burst", seed=33, A=geometry(cell, 2, 18, 256, 256, "steep", "unity"),
                            plan=steps(0, 1)),
        "blur": dict(pattern="blur", seed=44, A=geometry(cell, 2, 6, 256, 256, "steep", "unity"), plan=steps(0, 1)),
        "stream": dict(pattern="mixed", seed=55, A=geometry(cell, 2, 4, 128, 128, "tone", "lift"),
                       plan=steps(0, 1, 2)),
        "resets": dict(pattern="mixed", seed=66, A=geometry(cell, 2, 4, 128, 160, "tone", "lift"),
                       plan=[dict(frame=f, pixel="A", update="A", reset=True) for f in (2, 4, 5, 6)]),
        "commit": dict(pattern="mixed", seed=77, A=geometry(cell, 2, 4, 64, 96, "tone", "lift"),
                       B=geometry(cell, 2, 4, 224, 200, "steep", "dip"),
                       plan=[dict(frame=0, pixel="A", update="B", reset=False),
                             dict(frame=1, pixel="B", update="B", reset=False),
                             dict(frame=2, pixel="A", update="A", reset=False)]),
        "geometry": dict(pattern="mixed", seed=88, A=geometry(cell, 2, 4, 200, 64, "lift", "tone"), plan=steps(0)),
        "sof_skew": dict(pattern="mixed", seed=99, A=geometry(cell, 2, 4, 128, 64, "tone", "lift"),
                         plan=steps(0, 2)),
        "registers": dict(pattern="mixed", seed=111, A=geometry(cell, 2, 4, 0, 128, "noise_b", "noise_a"),
                          plan=steps(0)),
        "banks": dict(pattern="mixed", seed=131, A=geometry(cell, 2, 4, 256, 160, "steep", "unity"),
                      plan=steps(0, 1)),
        "counts": dict(pattern="flat", seed=123, A=geometry(cell, 16, 16, 256, 256, "saw", "unity"),
                       plan=steps(0, 1)),
    }


# STREAM EDITS: (kind, line, amount) per frame and lane
def stream_edits(name, width, height):
    if name == "stream":
        return {
            (0, 0): ("short_line", 1, width - 37),
            (0, 1): ("long_line", 2, 23),
            (0, 2): ("short_frame", height - 1, 0),
            (0, 3): ("long_frame", 1, 0),
            (1, 0): ("cut", 2, 300),
            (1, 1): ("short_line", 0, 1),
            (1, 2): ("long_line", 0, 1),
            (1, 3): ("short_line", height - 1, width - 1),
        }
    if name == "counts":
        return {
            (0, 2): ("cut", height - 1, 300),
            (0, 3): ("long_line", height - 1, 23),
        }
    return {}


def lane_stream(scenario, name, frame, lane):
    config = scenario["A"]
    width, height = config["width"], config["height"]
    kind, line, amount = stream_edits(name, width, height).get((frame, lane), ("none", 0, 0))
    lines = height
    if kind == "short_frame":
        lines = line
    if kind == "long_frame":
        lines = height + line
    stream = []
    for y in range(lines):
        count = width
        if kind == "short_line" and y == line:
            count = amount
        if kind == "long_line" and y == line:
            count = width + amount
        for x in range(count):
            if kind == "cut" and y == line and x == amount:
                return stream
            stream.append((pixel(scenario, frame, lane, x, y), x == 0 and y == 0, x == count - 1))
    return stream


# CHECKSUMS
def checksum(values):
    total = 0
    for value in values:
        total = (total * 1000003 + (value & MASK)) & MASK
        total = (total * 1000003 + (value >> 32)) & MASK
    return total


def model_config(settings, bins):
    return Config(width=settings["width"], height=settings["height"], cell_w=settings["cell_w"],
                  cell_h=settings["cell_h"], recip_w=settings["recip_w"], recip_h=settings["recip_h"],
                  blend=settings["blend"], filter_k=settings["filter_k"], lcurve=curve_table(settings["lcurve"]),
                  gcurve=curve_table(settings["gcurve"]), luma_bins=bins)


def expected_words(name, scenario, bins):
    configs = {key: model_config(scenario[key], bins) for key in ("A", "B") if key in scenario}
    frames_used = max(step["frame"] for step in scenario["plan"]) + 1

    # Lane streams of every frame, normalized the way the lanes do it
    normalized = {}
    flags = 0
    for lane in range(LANES):
        stream = []
        for frame in range(frames_used):
            stream += lane_stream(scenario, name, frame, lane)
        results = normalize_frames(configs["A"], stream)
        for frame, (image, frame_flags) in enumerate(results):
            normalized[(frame, lane)] = image
            for bit, key in enumerate(("short_line", "long_line", "short_frame", "long_frame")):
                if frame_flags.get(key):
                    flags |= 1 << (4 * lane + bit)

    engine = Engine(luma_bins=bins)
    words = [len(scenario["plan"])]
    for step in scenario["plan"]:
        if step["reset"]:
            engine = Engine(luma_bins=bins)
        images = [normalized[(step["frame"], lane)] for lane in range(LANES)]
        outs = engine.run_frame(configs[step["pixel"]], images, update_cfg=configs[step["update"]])
        words += [checksum(value for row in out for value in row) for out in outs]
        words.append(checksum(int(value) for value in engine.gains.ravel()))
    if not stream_edits(name, scenario["A"]["width"], scenario["A"]["height"]):
        flags = 0
    words.append(flags)
    return words


def main():
    parser = argparse.ArgumentParser(description="Write the expected checksums of every testbench scenario.")
    parser.add_argument("--out", default=str(ROOT / "tests/cases"), help="output folder")
    parser.add_argument("names", nargs="*", help="scenarios (default all)")
    args = parser.parse_args()

    bins = luma_bins()
    table = scenarios(bins)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.names or table:
        table[name]["bins"] = bins
        words = expected_words(name, table[name], bins)
        lines = [f"// generated by tests/gen_expected.py from model/ltm_model.py, LUMA_BINS {bins}"]
        lines += [f"{word:08x}" for word in words]
        (out / f"{name}.hex").write_text("\n".join(lines) + "\n")
        print(f"{name}: {len(table[name]['plan'])} frames")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
