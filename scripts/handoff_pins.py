import re
import sys

from openroad import Design, Tech

# Rows of the pin map in doc/integration.rst: the signal pins of each edge, in groups that lie together along
# it. Run as: openroad -no_init -no_splash -exit -python scripts/handoff_pins.py [DATABASE]
database = sys.argv[1] if len(sys.argv) > 1 else "build/ltm_top/final.odb"
gap_um = 10.0

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
microns = block.getDbUnitsPerMicron()
# The block's bounding box is its die area, and unlike getDieArea it leaves no unowned Rect behind.
bounds = block.getBBox()
width, height = bounds.xMax() / microns, bounds.yMax() / microns


def edge_of(box):
    left, bottom, right, top = (value / microns for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if left <= 0.0:
        return "west", (bottom + top) / 2
    if right >= width:
        return "east", (bottom + top) / 2
    if bottom <= 0.0:
        return "south", (left + right) / 2
    if top >= height:
        return "north", (left + right) / 2
    raise SystemExit(f"{database}: a pin box at ({left}, {bottom}) lies on no edge")


def ranges(name, bits):
    if bits == [None]:
        return name
    bits = sorted(bits)
    parts = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        parts.append(f"{name}[{previous}:{start}]" if previous != start else f"{name}[{start}]")
        if bit is not None:
            start = previous = bit
    return ", ".join(reversed(parts))


# PINS BY EDGE
pins = {}
for terminal in block.getBTerms():
    if terminal.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in terminal.getBPins():
        for box in pin.getBoxes():
            edge, position = edge_of(box)
            pins.setdefault(edge, []).append((position, terminal.getName(), box.getTechLayer().getName()))

# GROUPS ALONG EACH EDGE
for edge in ("west", "north", "east", "south"):
    found = sorted(pins.get(edge, []))
    groups = []
    for position, name, layer in found:
        if not groups or position - groups[-1][-1][0] > gap_um:
            groups.append([])
        groups[-1].append((position, name, layer))
    for group in groups:
        buses = {}
        for _, name, _ in sorted(group, key=lambda pin: pin[1]):
            match = re.match(r"^(.+)\[(\d+)\]$", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            buses.setdefault(base, []).append(bit)
        layers = sorted({layer for _, _, layer in group})
        print(f"   * - {edge}")
        first, last = group[0][0], group[-1][0]
        print(f"     - {first:.1f}" if last - first < 0.05 else f"     - {first:.1f} to {last:.1f}")
        print(f"     - {', '.join(layers)}")
        print(f"     - {'; '.join(ranges(base, bits) for base, bits in buses.items())}")
