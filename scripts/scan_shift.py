#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys

CHAINS = {"ltm_lane": 6, "ltm_grid": 6, "ltm_top": 8}
PARTITIONS = ["ltm_lane", "ltm_grid"]
EXTRA_CYCLES = 200          # pattern bits beyond the longest chain
SEED = 20250
BUILD_SECONDS = 300
RUN_SECONDS = 300
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


# NETLIST
# Names keep their Verilog form: an escaped identifier keeps its backslash, so that \a[0] and the bit a[0]
# stay apart as they do in a simulator.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path, top):
        self.ports = {}             # name: (direction, msb, lsb)
        self.instances = []         # (cell, name, {pin: [bits]})
        self.assigns = []           # (left bit, right bit)
        self.read(path, top)

    def read(self, path, top):
        items = tokens(open(path).read())
        position = 0
        found = False
        while position < len(items):
            if items[position] == "module" and items[position + 1] == top:
                found = True
                position = items.index(";", position) + 1
                break
            position += 1
        if not found:
            fail(f"no module {top} in {path}")

        while True:
            if position >= len(items):
                fail(f"module {top} in {path} has no endmodule")
            word = items[position]
            if word == "endmodule":
                return
            end = items.index(";", position)
            statement = items[position:end]
            position = end + 1
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                rest = statement[1:]
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                if word != "wire":
                    for name in rest:
                        if name != ",":
                            self.ports[name] = (word, msb, lsb)
            elif word == "assign":
                equal = statement.index("=")
                left = self.bits(statement[1:equal])
                right = self.bits(statement[equal + 1:])
                if len(left) != len(right):
                    fail(f"{path}: assign of unequal widths near {' '.join(statement[:6])}")
                self.assigns += list(zip(left, right))
            else:
                self.instance(statement, path)

    def instance(self, statement, path):
        cell, name = statement[0], statement[1]
        if statement[2] != "(":
            fail(f"{path}: unreadable statement near {' '.join(statement[:6])}")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != ".":
                fail(f"{path}: instance {name} is not connected by name")
            pin = statement[index + 1]
            depth = 0
            start = index + 3
            stop = start
            while True:
                if statement[stop] == "(":
                    depth += 1
                elif statement[stop] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                stop += 1
            pins[pin] = self.bits(statement[start:stop])
            index = stop + 1
        self.instances.append((cell, name, pins))

    def bits(self, items):
        # an expression of nets, bit selects, ranges, constants and concatenations, most significant bit first
        if not items:
            return []
        if items[0] == "{":
            result = []
            parts = []
            depth = 0
            current = []
            for item in items[1:-1]:
                if item == "{":
                    depth += 1
                elif item == "}":
                    depth -= 1
                if item == "," and depth == 0:
                    parts.append(current)
                    current = []
                else:
                    current.append(item)
            parts.append(current)
            for part in parts:
                result += self.bits(part)
            return result
        name = items[0]
        if re.match(r"\d+'", name):
            width, value = name.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if len(items) == 1:
            if name in self.ports and self.ports[name][1] is not None:
                direction, msb, lsb = self.ports[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]
        if items[1] == "[" and len(items) == 4:
            return [f"{name}[{items[2]}]"]
        if items[1] == "[" and items[3] == ":":
            msb, lsb = int(items[2]), int(items[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        fail(f"unreadable net expression {' '.join(items)}")


# CELL MODELS
# The models are written from the kit's Liberty functions. The kit's own Verilog gives the same logic, but its
# flops carry timing-check primitives that made the lane's shift five times slower in Icarus.
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def read_liberty(flow_home, suffixes):
    folder = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    paths = {}
    for suffix in suffixes:
        for path in sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{VT_NAMES[suffix]}_TT_*.lib*"))):
            paths.setdefault(re.sub(r"\.gz$", "", os.path.basename(path)), path)
    if not paths:
        fail(f"no typical Liberty under {folder}")
    cells = {}
    for path in paths.values():
        handle = gzip.open(path, "rt") if path.endswith(".gz") else open(path)
        cell = None
        group = None
        depth = 0
        for line in handle:
            opened = line.count("{")
            closed = line.count("}")
            found = re.match(r"\s*(cell|pin|ff|latch)\s*\(([^)]*)\)\s*\{", line)
            if found and found.group(1) == "cell" and depth == 1:
                cell = cells.setdefault(found.group(2).strip('" '), {"pins": {}, "functions": {}, "ff": None,
                                                                       "latch": None, "icg": False})
            elif found and cell is not None and depth == 2:
                group = (found.group(1), found.group(2).strip('" '))
                if group[0] in ("ff", "latch"):
                    cell[group[0]] = {"variables": [name.strip('" ') for name in group[1].split(",")]}
            elif cell is not None:
                attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if attribute:
                    key, value = attribute.groups()
                    if depth == 2 and key == "clock_gating_integrated_cell":
                        cell["icg"] = value.strip()
                    elif depth == 3 and group and group[0] == "pin" and key == "direction":
                        cell["pins"][group[1]] = value.strip()
                    elif depth == 3 and group and group[0] == "pin" and key == "function":
                        cell["functions"][group[1]] = value.strip()
                    elif depth == 3 and group and group[0] in ("ff", "latch"):
                        cell[group[0]][key] = value.strip()
            depth += opened - closed
            if depth <= 2:
                group = None
            if depth <= 1:
                cell = None
        handle.close()
    return cells


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", text)


def liberty_model(name, cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs] + [f"  input {pin};" for pin in inputs]
    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            return None
        lines += ["  reg enabled;", "  always @(*) if (!CLK) enabled = ENA | SE;", "  assign GCLK = CLK & enabled;"]
    elif cell["ff"] or cell["latch"]:
        state = cell["ff"] or cell["latch"]
        if any(key in state for key in ("clear", "preset")):
            return None
        first, second = state["variables"]
        lines += [f"  reg {first};", f"  wire {second} = ~{first};"]
        if cell["ff"]:
            edge = "negedge" if state["clocked_on"].startswith("!") else "posedge"
            lines.append(f"  always @({edge} {state['clocked_on'].lstrip('!')}) {first} <= {expression(state['next_state'])};")
        else:
            lines.append(f"  always @(*) if ({expression(state['enable'])}) {first} = {expression(state['data_in'])};")
    for pin in outputs:
        if pin not in cell["functions"] and not cell["icg"]:
            return None
        if pin in cell["functions"]:
            lines.append(f"  assign {pin} = {expression(cell['functions'][pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def module_ports(text):
    directions = {}
    pattern = r"\b(input|output|inout)\b(.*?)(?=\b(?:input|output|inout)\b|;|\))"
    for direction, names in re.findall(pattern, text, re.S):
        names = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", names)
        for name in re.findall(r"[A-Za-z_]\w*", names):
            directions[name] = direction
    return directions


def cell_models(netlist, flow_home, own_models, stubs, folder):
    own = {}
    for path in own_models:
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", open(path).read(), re.M | re.S):
            own[match.group(1)] = match.group(0)
    used = {}
    for cell, name, pins in netlist.instances:
        used.setdefault(cell, bool(pins))
    suffixes = {found.group(1) for cell in used for found in [re.search(r"_ASAP7_75t_(L|SL|R)$", cell)] if found}
    liberty = read_liberty(flow_home, suffixes) if suffixes else {}

    directions = {}
    lines = []
    missing = []
    for cell in sorted(used):
        if cell in own:
            directions[cell] = module_ports(own[cell])
        elif cell in stubs:
            continue
        elif cell in liberty and liberty_model(cell, liberty[cell]):
            lines.append(liberty_model(cell, liberty[cell]))
            directions[cell] = liberty[cell]["pins"]
        elif not used[cell]:
            # tap, filler and decap cells have no pins
            lines.append(f"module {cell};\nendmodule")
        else:
            missing.append(cell)
    if missing:
        fail(f"no model for {', '.join(missing)}")

    # Hard partitions in the top are empty boxes, with every pin an input so that nothing drives their nets.
    for cell in stubs:
        widths = {}
        for kind, name, pins in netlist.instances:
            if kind == cell:
                for pin, bits in pins.items():
                    widths[pin] = max(widths.get(pin, 0), len(bits))
        ports = ", ".join(f"input [{width - 1}:0] {pin}" for pin, width in sorted(widths.items()))
        lines.append(f"module {cell} ({ports});\nendmodule")
        directions[cell] = {pin: "input" for pin in widths}
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")
    return path, directions


# CHAINS
def trace_chains(netlist, directions, count):
    drivers = {}
    for cell, name, pins in netlist.instances:
        for pin, bits in pins.items():
            if directions.get(cell, {}).get(pin) == "output":
                for bit in bits:
                    drivers.setdefault(bit, []).append(("cell", cell, name, pin, pins))
    for left, right in netlist.assigns:
        drivers.setdefault(left, []).append(("assign", right))

    chains = []
    problems = []
    for index in range(count):
        port = f"scan_out[{index}]"
        if port not in drivers:
            problems.append(f"{port} has no driver")
            chains.append(None)
            continue
        if len(drivers[port]) > 1:
            named = [f"{driver[1]} {driver[2]}" if driver[0] == "cell" else f"assign from {driver[1]}"
                     for driver in drivers[port]]
            problems.append(f"{port} has {len(drivers[port])} drivers in the netlist: {', '.join(named)}")

        # Of several drivers the one that leads back to a scan input is the chain.
        best = None
        for driver in drivers[port]:
            result = walk(driver, drivers, index)
            if best is None or (result["error"] is None and best["error"] is not None):
                best = result
        chains.append(best)
        if best["error"]:
            problems.append(f"chain {index}: {best['error']}")
    return chains, problems


def walk(driver, drivers, index):
    flops = []
    inversions = 0
    end_net = None
    seen = set()
    for step in range(1000000):
        if driver[0] == "assign":
            net = driver[1]
        else:
            kind, cell, name, pin, pins = driver
            if SCAN_FLOP.match(cell) and pin == "QN":
                if name in seen:
                    return {"flops": flops, "inversions": inversions, "end_net": end_net, "error": "loops"}
                seen.add(name)
                if not flops:
                    end_net = pins["QN"][0]
                flops.append(name)
                net = pins["SI"][0]
            elif BUFFER.match(cell) and pin == "Y":
                net = pins["A"][0]
            elif INVERTER.match(cell) and pin == "Y":
                inversions += 1
                net = pins["A"][0]
            else:
                return {"flops": flops, "inversions": inversions, "end_net": end_net,
                        "error": f"passes {cell} {name} pin {pin}"}
        found = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if found:
            error = None if int(found.group(1)) == index else f"starts at {net}"
            if not flops:
                error = "holds no flop"
            flops.reverse()
            return {"flops": flops, "inversions": inversions, "end_net": end_net, "error": error}
        if net not in drivers:
            return {"flops": flops, "inversions": inversions, "end_net": end_net, "error": f"net {net} has no driver"}
        if len(drivers[net]) != 1:
            return {"flops": flops, "inversions": inversions, "end_net": end_net,
                    "error": f"net {net} has {len(drivers[net])} drivers"}
        driver = drivers[net][0]
    return {"flops": flops, "inversions": inversions, "end_net": end_net, "error": "does not end"}


# TESTBENCH
def verilog_name(name):
    return name + " " if name.startswith("\\") else name


def testbench(netlist, top, count, chains, cycles, folder):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    for port, (direction, msb, lsb) in sorted(netlist.ports.items()):
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input":
            value = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "presetn": "1'b1"}.get(port, "'0")
            if port in ("clk", "pclk"):
                lines.append(f"  logic {port} = 1'b0;")
            elif port == "scan_in":
                lines.append(f"  logic {width}{port} = '0;")
            else:
                lines.append(f"  wire {width}{port} = {value};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f"    .{port}({port})")
    ends = [f"dut.{verilog_name(chain['end_net'])}" if chain and chain["end_net"] else "1'bx" for chain in chains]
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  logic [{count - 1}:0] pattern [0:{cycles - 1}];",
        "  integer log;",
        "  integer cycle;",
        "",
        "  // Both clocks run together in shift mode. A bit is applied after the falling edge, taken at the rising",
        "  // edge, and every output is sampled before the next rising edge.",
        "  initial begin",
        '    $readmemb("pattern.mem", pattern);',
        '    log = $fopen("shift.log", "w");',
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      #1;",
        "      scan_in[%d:0] = pattern[cycle];" % (count - 1),
        "      #4;",
    ]
    clocks = [port for port in ("clk", "pclk") if port in netlist.ports]
    if not clocks:
        fail("the netlist has no clk port")
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += ["      #4;"]
    lines += ['      $fdisplay(log, "%%b %%b", scan_out[%d:0], {%s});' % (count - 1, ", ".join(reversed(ends)))]
    lines += ["      #1;"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "    end",
        '    $fdisplay(log, "end");',
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(folder, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def patterns(count, cycles, folder):
    generator = random.Random(SEED)
    rows = [[generator.getrandbits(1) for chain in range(count)] for cycle in range(cycles)]
    with open(os.path.join(folder, "pattern.mem"), "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    return rows


# COMPARISON
# After rising edge c the output of a chain of L flops and I inverters holds the bit applied at edge c - L + 1,
# inverted L + I times.
def compare(samples, rows, chain, index, parity_extra):
    length = len(chain["flops"])
    parity = (length + parity_extra) % 2
    wrong = 0
    unknown = 0
    checked = 0
    for cycle, value in enumerate(samples):
        source = cycle - length + 1
        if source < 0:
            continue
        checked += 1
        if value[index] not in "01":
            unknown += 1
        elif int(value[index]) != rows[source][index] ^ parity:
            wrong += 1
    return checked, wrong, unknown


def observed_length(samples, rows, index):
    # a lag is taken only where at least half the extra bits can be compared
    for length in range(1, len(samples) - EXTRA_CYCLES // 2):
        for parity in (0, 1):
            good = all(value[index] in "01" and int(value[index]) == rows[cycle - length + 1][index] ^ parity
                       for cycle, value in enumerate(samples) if cycle - length + 1 >= 0)
            if good:
                return length, parity
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("netlist")
    parser.add_argument("--out", default=None)
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    level = arguments.level
    count = CHAINS[level]
    folder = os.path.abspath(arguments.out or f"build/simchecks/scan/{level}")
    os.makedirs(folder, exist_ok=True)
    if not os.path.exists(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")

    netlist = Netlist(arguments.netlist, level)
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in netlist.ports:
            fail(f"{level} has no port {port}")
    width = netlist.ports["scan_out"]
    if abs(width[1] - width[2]) + 1 < count:
        fail(f"{level} has {abs(width[1] - width[2]) + 1} scan outputs, {count} chains expected")

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    own_models = sorted(glob.glob(os.path.join(root, "sim/*.sv"))) + sorted(glob.glob(os.path.join(root, "sim/*.v")))
    if not own_models:
        fail(f"no models under {root}/sim")
    stubs = [cell for cell in PARTITIONS if cell != level and any(kind == cell for kind, n, p in netlist.instances)]
    models, directions = cell_models(netlist, flow_home, own_models, stubs, folder)
    chains, problems = trace_chains(netlist, directions, count)

    flops = sum(1 for cell, name, pins in netlist.instances if SCAN_FLOP.match(cell))
    plain = sum(1 for cell, name, pins in netlist.instances if re.match(r"^DFF|^DHL|^DLL", cell))
    on_chains = sum(len(chain["flops"]) for chain in chains if chain)
    print(f"{level}: {flops} scan flops, {on_chains} on the {count} chains, {plain} flops or latches without scan"
          + (f", partitions {' '.join(stubs)} as empty boxes" if stubs else ""))
    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'parity':>6}  first and last flop")
    for index, chain in enumerate(chains):
        if chain and chain["flops"]:
            parity = (len(chain["flops"]) + chain["inversions"]) % 2
            print(f"{index:>5} {len(chain['flops']):>6} {chain['inversions']:>9} {parity:>6}  "
                  f"{chain['flops'][0]} ... {chain['flops'][-1]}")
        else:
            print(f"{index:>5} {0:>6}")
    for problem in problems:
        print(f"error: {problem}")
    if any(chain is None or not chain["flops"] for chain in chains):
        fail("a chain holds no flop")
    if any(chain["error"] for chain in chains):
        fail("a chain does not trace from its scan input to its scan output")

    # SIMULATION
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + EXTRA_CYCLES
    rows = patterns(count, cycles, folder)
    bench = testbench(netlist, level, count, chains, cycles, folder)
    image = os.path.join(folder, "scan_shift.vvp")
    for stale in (image, os.path.join(folder, "shift.log")):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", models] + \
        [os.path.abspath(path) for path in own_models] + [os.path.abspath(arguments.netlist), bench]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=BUILD_SECONDS)
    except FileNotFoundError:
        fail("iverilog not found")
    except subprocess.TimeoutExpired:
        fail(f"iverilog past {BUILD_SECONDS} s")
    with open(os.path.join(folder, "iverilog.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[:12]))
        fail(f"iverilog failed, see {folder}/iverilog.log")
    try:
        result = subprocess.run(["vvp", "-n", image], cwd=folder, capture_output=True, text=True, timeout=RUN_SECONDS)
    except FileNotFoundError:
        fail("vvp not found")
    except subprocess.TimeoutExpired:
        fail(f"simulation past {RUN_SECONDS} s")
    with open(os.path.join(folder, "vvp.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    log = os.path.join(folder, "shift.log")
    if result.returncode != 0 or not os.path.exists(log):
        fail(f"simulation failed, see {folder}/vvp.log")
    lines = open(log).read().split("\n")
    if "end" not in lines:
        fail("the simulation log has no end line")
    samples = []
    for line in lines[:lines.index("end")]:
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != count or len(fields[1]) != count:
            fail(f"unreadable simulation line: {line}")
        samples.append((fields[0][::-1], fields[1][::-1]))
    if len(samples) != cycles:
        fail(f"{len(samples)} samples for {cycles} cycles")

    # Each chain is judged at its scan_out port. The net of its last flop is compared too, so that a fault
    # between the chain and the port is told apart from one inside the chain.
    misses = []
    for index, chain in enumerate(chains):
        ports = [sample[0] for sample in samples]
        ends = [sample[1] for sample in samples]
        checked, wrong, unknown = compare(ports, rows, chain, index, chain["inversions"])
        line = f"chain {index}: {len(chain['flops'])} flops, {checked} bits compared at scan_out[{index}]"
        if wrong or unknown:
            end_checked, end_wrong, end_unknown = compare(ends, rows, chain, index, 0)
            found = observed_length(ports, rows, index)
            line += f", {wrong} wrong and {unknown} unknown"
            line += f"; at its last flop {end_wrong} wrong and {end_unknown} unknown"
            if found:
                line += f"; the port shows a chain of {found[0]} flops with parity {found[1]}"
            misses.append(index)
        print(line)
    summary = f"{level} {count} chains of {min(len(chain['flops']) for chain in chains)} to {longest} flops, " \
              f"{cycles} shift cycles"
    if misses or problems:
        fail(f"{summary}; {len(misses)} chains miss at scan_out ({' '.join(str(index) for index in misses)})"
             + (f", {len(problems)} netlist problems" if problems else ""))
    print(f"PASS scan_shift: {summary}, every bit out as shifted in")


if __name__ == "__main__":
    main()
