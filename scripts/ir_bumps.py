#!/usr/bin/env python3
import argparse
import sys

# OUTLINE
DIE_WIDTH = 351.162
DIE_HEIGHT = 562.140
CORE_ORIGIN = 0.270                  # pdngen counts strap offsets from the core's lower-left corner

# M9 STRAPS, as in flow/ltm_top/pdn.tcl
M9_WIDTH = 1.7
M9_SPACING = 1.0
M9_PITCH = 5.4
M9_OFFSET = 1.0
M9_NETS = ("VSS", "VDD")             # pdngen's order within each pair

# BUMP ARRAY
BUMP_PITCH = 54.0                    # twenty M9 half-pitches
PAD = 16.0
FIRST_COLUMN = 32.32
FIRST_ROW = 35.112
POINT_STEP = 2.0                     # feed points along and across the straps under a pad


def strap_centers(net):
    first = CORE_ORIGIN + M9_OFFSET + M9_NETS.index(net) * (M9_WIDTH + M9_SPACING)
    count = int((DIE_WIDTH - first) // M9_PITCH) + 1
    return [first + index * M9_PITCH for index in range(count)]


def bumps():
    array = []
    column = 0
    while FIRST_COLUMN + column * BUMP_PITCH + PAD / 2 <= DIE_WIDTH:
        row = 0
        while FIRST_ROW + row * BUMP_PITCH + PAD / 2 <= DIE_HEIGHT:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            array.append((net, FIRST_COLUMN + column * BUMP_PITCH, FIRST_ROW + row * BUMP_PITCH))
            row += 1
        column += 1
    return array


# Points fill the part of each of the bump's own straps that lies under its pad, on a grid of POINT_STEP.
def feed_points(net, x, y):
    points = []
    for center in strap_centers(net):
        low = max(center - M9_WIDTH / 2, x - PAD / 2)
        high = min(center + M9_WIDTH / 2, x + PAD / 2)
        if high - low < 0.8:
            continue
        across = max(1, int((high - low) // POINT_STEP))
        for step in range(across):
            point_x = low + (high - low) * (step + 0.5) / across
            along = int(PAD // POINT_STEP)
            for position in range(along):
                points.append((point_x, y - PAD / 2 + POINT_STEP * (position + 0.5)))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="store_true", help="list the bumps instead of the feed points")
    arguments = parser.parse_args()

    array = bumps()
    for net, x, y in array:
        gap = (x - CORE_ORIGIN - M9_OFFSET - (M9_WIDTH + M9_SPACING) / 2) % (M9_PITCH / 2)
        if abs(gap) > 1e-6 and abs(gap - M9_PITCH / 2) > 1e-6:
            sys.exit(f"bump at {x:.3f} is not centred between two M9 straps")
    if arguments.table:
        for net, x, y in array:
            print(f"{net} {x:.3f} {y:.3f}")
        return

    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for bump_net, x, y in array:
            if bump_net != net:
                continue
            print(f"  # bump at ({x:.3f}, {y:.3f})")
            points = feed_points(net, x, y)
            for point_x in sorted(set(point[0] for point in points)):
                line = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in points if px == point_x)
                print(f"  {line},")
        print("]")


if __name__ == "__main__":
    main()
