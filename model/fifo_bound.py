import argparse
import itertools
import sys
from collections import deque

OVERLAP = 8
DRAIN_CYCLES = 8
MAX_WIDTH = 1936
MAX_HEIGHT = 4320
MAX_CELL_AREA = 262143

# A placement puts a region's first hits of every bin on the first or last line of the vertex row
# and at the start or end of the region.
PLACEMENTS = [(line, side) for line in ("first", "last") for side in ("start", "end")]

NAMED = {
    "boundary 0/1": (("first", "end"), ("first", "start"), ("first", "start"), ("first", "start"), ("first", "start")),
    "boundary 1/2": (("first", "start"), ("first", "end"), ("first", "start"), ("first", "start"), ("first", "start")),
    "boundary 2/3": (("first", "start"), ("first", "start"), ("first", "end"), ("first", "start"), ("first", "start")),
    "boundary 3/4": (("first", "start"), ("first", "start"), ("first", "start"), ("first", "end"), ("first", "start")),
    "line wrap": (("last", "start"), ("first", "start"), ("first", "start"), ("first", "start"), ("first", "end")),
    "row wrap": (("first", "start"), ("first", "start"), ("first", "start"), ("first", "start"), ("last", "end")),
}


def vertex_col(x, cell_w):
    u = min(max(x - OVERLAP, 0), 4 * cell_w - 1)
    return u // cell_w + (2 * (u % cell_w) >= cell_w)


def vertex_row(y, cell_h):
    return y // cell_h + (2 * (y % cell_h) >= cell_h)


def regions(width, cell_w):
    spans = {}
    for x in range(OVERLAP, width - OVERLAP):
        column = vertex_col(x, cell_w)
        first, _ = spans.get(column, (x, x))
        spans[column] = (first, x)
    return spans


def splat_order(bins, width, cell_w, cell_h, height, placement):
    spans = regions(width, cell_w)
    first_line = {}
    last_line = {}
    for y in range(height):
        row = vertex_row(y, cell_h)
        first_line.setdefault(row, y)
        last_line[row] = y

    # Lines inside a vertex row only hit bin 0, which its first line has already taken, so they are skipped.
    # Runs of (cycle, length, address, row) for uninterrupted input at one pixel per cycle.
    order = []
    for row in sorted(first_line):
        for y in sorted({first_line[row], last_line[row]}):
            for column, (start, end) in sorted(spans.items()):
                line, side = placement[column]
                chosen = first_line[row] if line == "first" else last_line[row]
                if y != chosen:
                    order.append((y * width + start, end - start + 1, column * bins, row))
                    continue
                size = min(bins, end - start + 1)
                burst = start if side == "start" else end - size + 1
                if burst > start:
                    order.append((y * width + start, burst - start, column * bins, row))
                for z in range(size):
                    order.append((y * width + burst + z, 1, column * bins + z, row))
                if burst + size <= end:
                    order.append((y * width + burst + size, end - burst - size + 1, column * bins, row))
    return order


def evictions(order):
    tags = {}
    times = []
    for cycle, _, address, row in order:
        if tags.get(address, row) != row:
            times.append(cycle)
        tags[address] = row
    return times


def peak_occupancy(times):
    # The grid takes one entry every DRAIN_CYCLES at worst, so model it as a server of that period.
    waiting = deque()
    departure = 0
    peak = 0
    for cycle in times:
        while waiting and waiting[0] <= cycle:
            waiting.popleft()
        departure = max(cycle, departure) + DRAIN_CYCLES
        waiting.append(departure)
        peak = max(peak, len(waiting))
    return peak


def run(bins, width, cell_w, cell_h, height, placement):
    return peak_occupancy(evictions(splat_order(bins, width, cell_w, cell_h, height, placement)))


def legal(bins, width, cell_w, cell_h, height):
    return (
        width == 4 * cell_w + 2 * OVERLAP
        and width <= MAX_WIDTH
        and cell_w >= 16 * bins
        and cell_h >= 2
        and 2 <= height <= min(9 * cell_h, MAX_HEIGHT)
        and cell_w * cell_h <= MAX_CELL_AREA
    )


def search(bins, cell_heights):
    worst = (0, None, None)
    cell_w = 16 * bins
    for cell_h in cell_heights:
        for placement in itertools.product(PLACEMENTS, repeat=5):
            peak = run(bins, 4 * cell_w + 2 * OVERLAP, cell_w, cell_h, 3 * cell_h, placement)
            if peak > worst[0]:
                worst = (peak, (cell_w, cell_h), placement)
    return worst


def sweep(bins, cell_heights):
    worst = (0, None, None)
    for cell_w in range(16 * bins, (MAX_WIDTH - 2 * OVERLAP) // 4 + 1):
        for cell_h in cell_heights + (min(MAX_CELL_AREA // cell_w, 1023),):
            for name, placement in NAMED.items():
                height = min(9 * cell_h, MAX_HEIGHT)
                peak = run(bins, 4 * cell_w + 2 * OVERLAP, cell_w, cell_h, height, placement)
                if peak > worst[0]:
                    worst = (peak, (cell_w, cell_h), name)
    return worst


def describe(placement):
    return " ".join(f"{line[0]}{side[0]}" for line, side in placement)


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 model/fifo_bound.py",
        description="Peak eviction FIFO occupancy of one lane under the worst splat orders.",
        epilog="An order gives, for vertex-column regions 0 to 4, the line of the vertex row (f first, l last) "
        "and the side of the region (s start, e end) where every bin is first hit.",
    )
    parser.add_argument("--bins", type=int, nargs="+", default=[12, 16, 20])
    parser.add_argument("--cell-w", type=int, help="run one geometry, legal or not, with every placement")
    parser.add_argument("--cell-h", type=int, default=2)
    parser.add_argument("--width", type=int, help="stripe width for --cell-w (default 4*cell_w + 16)")
    args = parser.parse_args(argv)

    failed = False
    for bins in args.bins:
        depth = 2 * bins
        if args.cell_w:
            width = args.width or 4 * args.cell_w + 2 * OVERLAP
            height = 3 * args.cell_h
            peak, placement = max(
                (run(bins, width, args.cell_w, args.cell_h, height, placement), placement)
                for placement in itertools.product(PLACEMENTS, repeat=5)
            )
            state = "legal" if legal(bins, width, args.cell_w, args.cell_h, height) else "illegal"
            print(f"B={bins} depth {depth} peak {peak}: W={width} CW={args.cell_w} CH={args.cell_h} ({state}), order {describe(placement)}")
            failed |= peak > depth
            continue

        searched, geometry, placement = search(bins, (2, 3))
        swept, swept_geometry, name = sweep(bins, (2, 3))
        print(
            f"B={bins} depth {depth} peak {max(searched, swept)}: "
            f"every order at CW={geometry[0]} gives {searched} (CH={geometry[1]}, {describe(placement)}), "
            f"named orders at CW {16 * bins}..480 give {swept} (CW={swept_geometry[0]} CH={swept_geometry[1]}, {name})"
        )
        failed |= max(searched, swept) > depth

    print("FIFO bound " + ("EXCEEDED" if failed else "held"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
