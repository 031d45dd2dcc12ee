#!/usr/bin/env python3
import re
import sys

import odb

# TARGETS
UTILIZATION_BOUNDS = (0.50, 0.54)    # partitions at the floorplan, cells, taps and blocks over the core
PLACED_UTILIZATION_MAX = 0.60        # partitions after repair
CHANNEL_MAX_UM = 12.0                # between partitions in the top
ASPECT = (1.58, 1.62)                # top outline, height over width
KEEPOUT_MIN_UM = 1.0
CHAIN_MAX_FLOPS = 1500
CROSSING_SHARE_MAX = 0.60

# Two M4/M5 tracks of 48 nm. A partition pin on every track leaves the top's wire that lands on it no free
# track for end-of-line and via spacing to the next pin, which is where the grid's south-edge markers sit.
PIN_PITCH_MIN_UM = 2 * 0.048

LEVELS = {
    "ltm_lane": {
        "chains": 6,
        "top_layer": "M5",
        "supply_layer": "M5",
        "pins": [
            ("left", ["pix_in_*"]),
            ("right", ["pix_out_*"]),
            ("bottom", ["refill_*", "acc_*", "cfg_*", "sts_*", "clk", "rst_n", "scan_*", "test_mode",
                        "lane_index*"]),
        ],
    },
    "ltm_grid": {
        "chains": 6,
        "top_layer": "M5",
        "supply_layer": "M5",
        "pins": [
            ("left", ["acc*"]),
            ("bottom", ["gain_*", "clk"]),
            ("right", ["cfg_*", "sts_*", "rst_n", "scan_*", "test_mode"]),
        ],
    },
    "ltm_top": {
        "chains": 8,
        "top_layer": "M7",
        "supply_layer": "M9",
        "pins": [
            ("left", ["pix_in_*", "clk", "rst_n"]),
            ("right", ["pix_out_*"]),
            ("bottom", ["pclk", "presetn", "apb_*", "scan_*", "test_mode"]),
        ],
    },
}

SETTING_PATTERNS = {
    "die": r"die [0-9.]+ [0-9.]+",
    "utilization_target": r"utilization_target [0-9.]+",
    "block_keepout": r"block_keepout [0-9.]+ [0-9.]+",
    "placement_density": r"placement_density [0-9.]+",
    "scan_chains": r"scan_chains \d+",
    "top_routing_layer": r"top_routing_layer M\d",
    "pin_side": r"pin_side (left|right|top|bottom) [0-9.]+ [0-9.]+ \S+( \S+)*",
}

CHAIN_HEADER = "chain  clock   flops  length_um  scan_in      scan_out     first_flop last_flop"
CHAIN_ROW = re.compile(r"(\d+) +(\S+) +(\d+) +([0-9.]+)  (scan_in\[\d+\]) +(scan_out\[\d+\]) +(\S+) (\S+)$")
SYNC_FIRST_STAGE = re.compile(r"(^|/)(u_)?[a-z_]*sync[a-z_0-9]*(\[\d+\])?/stage1")
REPEATER = re.compile(r"(BUF|CKBUF|HB|INV|CKINV)")
SCAN_PORT = re.compile(r"scan_(in|out)\[(\d+)\]")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def ok(message):
    print("ok   " + message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def utilization(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        used += master.getWidth() * master.getHeight()
    return used / core_area


def read_settings(path):
    settings = {"pin_side": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            key = line.split(" ")[0] if line else ""
            pattern = SETTING_PATTERNS.get(key)
            if pattern is None or not re.fullmatch(pattern, line):
                fail(f"{path}:{number}: unparsed line '{line}'")
                continue
            values = line.split(" ")[1:]
            if key == "pin_side":
                settings["pin_side"].append(values)
            else:
                settings[key] = values
    for key in SETTING_PATTERNS:
        if key not in settings:
            fail(f"{path}: setting {key} missing")
    return settings


def matches(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


def pin_edge(block, bterm):
    die = block.getDieArea()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                return "left", box.getTechLayer().getName()
            if box.xMax() >= die.xMax():
                return "right", box.getTechLayer().getName()
            if box.yMin() <= die.yMin():
                return "bottom", box.getTechLayer().getName()
            if box.yMax() >= die.yMax():
                return "top", box.getTechLayer().getName()
            return "inside", box.getTechLayer().getName()
    return "unplaced", ""


def layer_number(name):
    return int(name[1:])


def check_pins(block, target):
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
            if layers != {target["supply_layer"]}:
                fail(f"supply pin {name} on {sorted(layers)}, {target['supply_layer']} wanted")
            continue
        edge, layer = pin_edge(block, bterm)
        wanted = [side for side, patterns in target["pins"] if matches(name, patterns)]
        if not wanted:
            fail(f"pin {name} has no side in the targets")
            continue
        if edge != wanted[0]:
            wrong.append(f"{name} on {edge}, {wanted[0]} wanted")
        elif layer_number(layer) > layer_number(target["top_layer"]):
            wrong.append(f"{name} on {layer}, above {target['top_layer']}")
    for item in wrong[:10]:
        fail("pin " + item)
    if not wrong:
        ok(f"{len(block.getBTerms())} pins on their sides and layers")


def check_pin_pitch(block):
    dbu = block.getDbUnitsPerMicron()
    rows = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge, layer = pin_edge(block, bterm)
        if edge not in ("left", "right", "bottom", "top"):
            continue
        box = bterm.getBPins()[0].getBoxes()[0]
        if edge in ("left", "right"):
            position = (box.yMin() + box.yMax()) // 2
        else:
            position = (box.xMin() + box.xMax()) // 2
        rows.setdefault((edge, layer), []).append((position, bterm.getName()))

    # adjacent pins on one edge and layer
    for (edge, layer), pins in sorted(rows.items()):
        pins.sort()
        gaps = [(after[0] - before[0], before[1], after[1]) for before, after in zip(pins, pins[1:])]
        if not gaps:
            continue
        closest = min(gaps)
        crowded = sum(1 for gap in gaps if gap[0] < PIN_PITCH_MIN_UM * dbu - 0.5)
        summary = f"{edge} edge: {len(pins)} pins on {layer}, closest {closest[0] / dbu:.3f} um apart"
        if crowded:
            fail(f"{summary} ({closest[1]}, {closest[2]}), {crowded} neighbours under {PIN_PITCH_MIN_UM:.3f} um")
        else:
            ok(f"{summary}, at least {PIN_PITCH_MIN_UM:.3f} um wanted")


def check_keepouts(block, keepout):
    dbu = block.getDbUnitsPerMicron()
    margin_x = round(keepout[0] * dbu)
    margin_y = round(keepout[1] * dbu)
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in blocks:
            around = macro.getBBox()
            if (box.xMin() < around.xMax() + margin_x and around.xMin() - margin_x < box.xMax() and
                    box.yMin() < around.yMax() + margin_y and around.yMin() - margin_y < box.yMax()):
                intruders.append(f"{inst.getName()} in the keep-out of {macro.getName()}")
    for item in intruders[:10]:
        fail(item)
    if not intruders:
        ok(f"no cell within {keepout[0]} x {keepout[1]} um of {len(blocks)} blocks")


def boxes_of(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))


def check_lane_blocks(block):
    buffers = boxes_of(block, "fakeram_256x128")
    orients = [inst.getOrient() for inst in buffers]
    if orients != ["MY", "R0", "MY", "R0"]:
        fail(f"line buffers west to east are {orients}, MY R0 MY R0 wanted (pins facing each pair's controller)")
    else:
        ok("line buffers in two pairs, pins facing their controllers")
    if len(buffers) == 4:
        inner = buffers[1].getBBox().xMax() == buffers[2].getBBox().xMin()
        channels = [buffers[1].getBBox().xMin() - buffers[0].getBBox().xMax(),
                    buffers[3].getBBox().xMin() - buffers[2].getBBox().xMax()]
        if not inner:
            fail("the two pairs do not stand back to back")
        if min(channels) <= 0:
            fail("a pair has no controller channel")
    accumulator = boxes_of(block, "fakeregfile_128x64")
    die = block.getDieArea()
    if len(accumulator) != 1:
        fail(f"{len(accumulator)} accumulators")
    elif not (buffers[-1].getBBox().xMax() < accumulator[0].getBBox().xMin() < die.xMax() * 0.75):
        fail("the accumulator is not between the line buffers and the arithmetic")
    else:
        ok("accumulator in the middle")


def check_lane_crossing(block):
    # Nets that pass a line buffer may take at most 60% of the M2 and M4 tracks above and below it.
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDataBase().getTech()
    buffers = boxes_of(block, "fakeram_256x128")
    die = block.getDieArea()
    rail = round(0.27 * dbu)
    worst = 0.0
    for buffer in buffers:
        box = buffer.getBBox()
        cut = (box.xMin() + box.xMax()) // 2
        tracks = 0
        for layer_name in ("M2", "M4"):
            grid = block.findTrackGrid(tech.findLayer(layer_name))
            for y in grid.getGridY():
                if box.yMin() <= y <= box.yMax() or y < die.yMin() or y > die.yMax():
                    continue
                if layer_name == "M2" and y % rail == 0:
                    continue
                tracks += 1
        crossing = 0
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            sides = set()
            for iterm in net.getITerms():
                placed, x, y = iterm.getAvgXY()
                if placed:
                    sides.add(x < cut)
            for bterm in net.getBTerms():
                placed, x, y = bterm.getFirstPinLocation()
                if placed:
                    sides.add(x < cut)
            if len(sides) == 2:
                crossing += 1
        share = crossing / tracks
        worst = max(worst, share)
        print(f"     {buffer.getName()}: {crossing} nets pass, {tracks} tracks, {100 * share:.1f}%")
    if worst > CROSSING_SHARE_MAX:
        fail(f"nets passing a line buffer take {100 * worst:.1f}% of the tracks, at most 60% allowed")
    else:
        ok(f"nets passing the line buffers take at most {100 * worst:.1f}% of the tracks")


def check_grid_blocks(block):
    rams = boxes_of(block, "fakeram_256x64")
    columns = {}
    for inst in rams:
        columns.setdefault(inst.getBBox().xMin(), []).append(inst.getOrient())
    orients = [sorted(set(columns[x])) for x in sorted(columns)]
    if orients != [["MY"], ["R0"]]:
        fail(f"RAM columns west to east have {orients}, MY then R0 wanted (pins facing the logic between)")
    else:
        ok(f"{len(rams)} RAMs in two columns, pins facing the logic between them")


def check_top_blocks(block):
    before = len(failures)
    wanted = {"u_lane0": "R0", "u_lane1": "R0", "u_lane2": "MX", "u_lane3": "MX", "u_grid": "R0"}
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() in ("ltm_lane", "ltm_grid"):
            found[inst.getName()] = inst
    for name, orient in wanted.items():
        if name not in found:
            fail(f"partition {name} not found")
        elif found[name].getOrient() != orient:
            fail(f"partition {name} is {found[name].getOrient()}, {orient} wanted")
    stack = [found[name].getBBox() for name in ("u_lane0", "u_lane1", "u_lane2", "u_lane3") if name in found]
    if [box.yMin() for box in stack] != sorted([box.yMin() for box in stack], reverse=True):
        fail("lanes are not stacked 0 to 3 from north to south")
    dbu = block.getDbUnitsPerMicron()
    gaps = []
    if len(stack) == 4:
        gaps = [stack[0].yMin() - stack[1].yMax(), stack[2].yMin() - stack[3].yMax()]
    if "u_grid" in found and stack:
        gaps.append(found["u_grid"].getBBox().xMin() - stack[0].xMax())
    for gap in gaps:
        if not 0 < gap <= CHANNEL_MAX_UM * dbu:
            fail(f"channel of {gap / dbu:.2f} um between partitions, at most {CHANNEL_MAX_UM} wanted")
    die = block.getDieArea()
    aspect = die.dy() / die.dx()
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        fail(f"outline {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um is {aspect:.3f}:1, 1.6:1 wanted")
    banks = boxes_of(block, "fakeram7_128x64")
    orients = [inst.getOrient() for inst in banks]
    if orients != ["MY", "R0"] * (len(banks) // 2) or len(banks) != 8:
        fail(f"gain banks west to east are {orients}, four MY R0 pairs wanted")
    if len(failures) == before:
        ok("partitions and gain banks placed and oriented")


def check_chains(block, path, count):
    try:
        handle = open(path)
    except OSError:
        fail(f"{path}: no chain report")
        return
    with handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != CHAIN_HEADER:
        fail(f"{path}:1: unexpected header")
        return
    rows = []
    for number, line in enumerate(lines[1:], 2):
        found = CHAIN_ROW.fullmatch(line)
        if not found:
            fail(f"{path}:{number}: unparsed line '{line}'")
            continue
        rows.append(found.groups())
    if len(rows) != count:
        fail(f"{len(rows)} chains, {count} wanted")

    # The chains are traced in the database: each from its scan_in through SI pins to its scan_out.
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    if plain:
        fail(f"{len(plain)} flops without scan, for example {plain[0]}")
    seen = set()
    broken = 0
    for index, clock, length, _, scan_in, scan_out, first, last in rows:
        traced = trace_chain(block, scan_in, scan_out)
        if traced is None:
            broken += 1
            continue
        traced, passes = traced
        if passes:
            fail(f"chain {index} passes through {passes[0][0]}, the report lists flops of this level only")
        if len(traced) != int(length):
            fail(f"chain {index}: {len(traced)} flops traced, {length} reported")
        if len(traced) > CHAIN_MAX_FLOPS:
            fail(f"chain {index}: {len(traced)} flops, at most {CHAIN_MAX_FLOPS}")
        if traced and SYNC_FIRST_STAGE.search(traced[-1].getName()):
            fail(f"chain {index} ends on a synchronizer's first stage {traced[-1].getName()}")
        if traced and (traced[0].getName() != first or traced[-1].getName() != last):
            fail(f"chain {index}: ends differ from the report")
        roots = {clock_root(flop.findITerm("CLK")) for flop in traced}
        if roots != {clock}:
            fail(f"chain {index}: clocks {sorted(roots)}, only {clock} reported")
        seen.update(flop.getName() for flop in traced)
    # A broken chain leaves its flops unseen, so they are counted only when every chain was traced.
    if broken == 0 and seen != flops:
        fail(f"{len(flops - seen)} scan flops are on no chain")
    elif broken == 0 and len(rows) == count:
        ok(f"{len(rows)} chains hold all {len(flops)} scan flops, longest {max(int(r[2]) for r in rows)}")

    check_partition_chains(block, {row[4] for row in rows})


def check_partition_chains(block, own_inputs):
    # Every further scan_in port goes through exactly one chain of a hardened partition to its own scan_out.
    wanted = set()
    for inst in block.getInsts():
        target = LEVELS.get(inst.getMaster().getName())
        if target:
            wanted.update((inst.getName(), f"scan_in[{index}]") for index in range(target["chains"]))
    inputs = []
    for bterm in block.getBTerms():
        found = SCAN_PORT.fullmatch(bterm.getName())
        if found and found.group(1) == "in" and bterm.getName() not in own_inputs:
            inputs.append(int(found.group(2)))
    if not wanted and not inputs:
        return
    before = len(failures)
    reached = set()
    broken = 0
    for index in sorted(inputs):
        traced = trace_chain(block, f"scan_in[{index}]", f"scan_out[{index}]")
        if traced is None:
            broken += 1
            continue
        traced, passes = traced
        if traced or len(passes) != 1:
            fail(f"scan_in[{index}] meets {len(traced)} flops and {len(passes)} partition chains, one chain wanted")
        for item in passes:
            if item in reached:
                fail(f"{item[0]}/{item[1]} is reached twice")
            reached.add(item)
    if broken == 0:
        for inst_name, pin in sorted(wanted - reached):
            fail(f"{inst_name}/{pin} is reached from no scan_in port")
    for inst_name, pin in sorted(reached - wanted):
        fail(f"{inst_name}/{pin} is not a partition chain")
    if len(failures) == before:
        ok(f"{len(wanted)} partition chains pass from their scan_in ports through "
           f"{len({name for name, _ in wanted})} partitions to their scan_out ports")


def shift_loads(net):
    # Scan inputs and scan output ports reached from a net, through however many buffers, hold buffers and
    # inverters repair has put on a long hop or in front of a port. Functional ports on the way are left out.
    loads = []
    ports = []
    frontier = [net]
    visited = {net.getId()}
    while frontier:
        current = frontier.pop()
        ports.extend(term.getName() for term in current.getBTerms()
                     if term.getIoType() == "OUTPUT" and SCAN_PORT.fullmatch(term.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI" or (inst.getMaster().isBlock() and SCAN_PORT.fullmatch(pin)):
                loads.append(iterm)
            elif REPEATER.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    following = output.getNet() if output.isOutputSignal() else None
                    if following is not None and following.getId() not in visited:
                        visited.add(following.getId())
                        frontier.append(following)
    return loads, sorted(ports)


def trace_chain(block, scan_in, scan_out):
    # Returns the flops of a chain in shift order and the partition chains that it passes, or None.
    bterm = block.findBTerm(scan_in)
    if bterm is None or bterm.getNet() is None:
        fail(f"{scan_in} is not connected")
        return None
    net = bterm.getNet()
    traced = []
    passes = []
    visited = set()
    while True:
        loads, ports = shift_loads(net)
        if ports == [scan_out] and not loads:
            return traced, passes
        if len(loads) != 1 or ports:
            reached = f"{len(loads)} scan inputs" + (f" and {', '.join(ports)}" if ports else "")
            fail(f"chain from {scan_in} breaks after {len(traced)} flops ({reached} from {net.getName()})")
            return None
        inst = loads[0].getInst()
        pin = loads[0].getMTerm().getName()
        if (inst.getName(), pin) in visited:
            fail(f"chain from {scan_in} comes back to {inst.getName()}")
            return None
        visited.add((inst.getName(), pin))
        if pin == "SI":
            traced.append(inst)
            output = inst.findITerm("QN")
        else:
            passes.append((inst.getName(), pin))
            output = inst.findITerm(pin.replace("scan_in", "scan_out"))
        net = output.getNet() if output is not None else None
        if net is None:
            fail(f"chain from {scan_in} ends at {inst.getName()}")
            return None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return ""
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in LEVELS:
        print("usage: check_floorplan.py ltm_lane|ltm_grid|ltm_top [build folder]")
        sys.exit(2)
    level = sys.argv[1]
    folder = sys.argv[2] if len(sys.argv) > 2 else f"build/{level}"
    target = LEVELS[level]

    settings = read_settings(f"{folder}/reports/floorplan_settings.rpt")
    if settings.get("top_routing_layer", [""])[0] != target["top_layer"]:
        fail(f"routing up to {settings.get('top_routing_layer')}, M1 to {target['top_layer']} wanted")
    if settings.get("scan_chains", [""])[0] != str(target["chains"]):
        fail(f"flow asks for {settings.get('scan_chains')} chains, {target['chains']} wanted")
    keepout = [float(value) for value in settings.get("block_keepout", ["0", "0"])]
    if min(keepout) < KEEPOUT_MIN_UM:
        fail(f"block keep-out {keepout} um, at least {KEEPOUT_MIN_UM} wanted")

    _, floorplan = load(f"{folder}/1_floorplan.odb")
    database, block = load(f"{folder}/4_place.odb")
    ratio = utilization(floorplan)
    placed = utilization(block)
    if level == "ltm_top":
        ok(f"utilization {100 * ratio:.1f}% at the floorplan, {100 * placed:.1f}% placed (no bound at the top)")
    elif not UTILIZATION_BOUNDS[0] <= ratio <= UTILIZATION_BOUNDS[1]:
        fail(f"floorplan utilization {100 * ratio:.1f}%, {UTILIZATION_BOUNDS} wanted")
    elif placed > PLACED_UTILIZATION_MAX:
        fail(f"placed utilization {100 * placed:.1f}%, at most {100 * PLACED_UTILIZATION_MAX:.0f}%")
    else:
        ok(f"utilization {100 * ratio:.1f}% at the floorplan, {100 * placed:.1f}% placed")
    check_pins(block, target)
    if level != "ltm_top":
        check_pin_pitch(block)
    check_keepouts(block, keepout)
    if level == "ltm_lane":
        check_lane_blocks(block)
        check_lane_crossing(block)
    elif level == "ltm_grid":
        check_grid_blocks(block)
    else:
        check_top_blocks(block)
    check_chains(block, f"{folder}/reports/scan_chains.rpt", target["chains"])

    print(f"{level}: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
