#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
PARTITIONS = ("ltm_lane", "ltm_grid")

SDC_COMMANDS = {
    "set_units", "create_clock", "create_generated_clock", "set_clock_latency", "set_clock_uncertainty",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_sense",
    "set_input_delay", "set_output_delay", "set_input_transition", "set_driving_cell", "set_load",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_fanout_load", "set_port_fanout_number",
    "set_timing_derate", "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc",
    "set_disable_timing", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "set_data_check", "set_clock_gating_check", "set_ideal_network", "set_ideal_latency", "set_ideal_transition",
    "set_min_pulse_width", "set_max_time_borrow", "group_path", "set_operating_conditions",
    "set_wire_load_model", "set_wire_load_mode", "set_resistance", "set_max_area", "current_design",
}
QUERIES = re.compile(r"^(get_\w+|all_\w+|current_design)$")
EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "set_clock_sense", "set_sense", "set_data_check"}
# Commands whose first positional argument is the value, which must be a number
VALUED = {"set_input_delay", "set_output_delay", "set_clock_latency", "set_clock_uncertainty",
          "set_clock_transition", "set_load", "set_max_transition", "set_max_capacitance", "set_max_fanout",
          "set_timing_derate", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_input_transition",
          "set_fanout_load", "set_max_time_borrow", "set_min_pulse_width"}
# -source is a flag of set_clock_latency and takes the master pin in create_generated_clock.
COMMAND_VALUE_OPTIONS = {"create_generated_clock": {"-source"}}
CASE_VALUES = {"0", "1", "zero", "one", "rise", "rising", "fall", "falling"}
VALUE_OPTIONS = {"-clock", "-reference_pin", "-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to",
                 "-fall_to", "-rise_through", "-fall_through", "-lib_cell", "-library", "-pin", "-from_pin",
                 "-name", "-period", "-waveform", "-master_clock", "-divide_by", "-multiply_by",
                 "-edges", "-edge_shift", "-input_transition_rise", "-input_transition_fall", "-group",
                 "-comment", "-time", "-capacitance", "-resistance", "-voltage", "-current", "-power",
                 "-dont_scale", "-no_design_rule"}


def handoff_files(level):
    files = {f"{level}.gds": f"build/{level}/final.gds",
             f"{level}.lef": f"build/{level}/views/{level}.lef",
             f"{level}.v": f"build/{level}/final.v",
             f"{level}.spef": f"build/{level}/final.spef"}
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = f"build/{level}/views/{level}_{corner}.lib"
        if level == "ltm_top":
            files[f"{level}_{corner}_min.lib"] = f"build/{level}/views/{level}_{corner}_min.lib"
    for mode in MODES:
        files[f"{level}.{mode}.sdc"] = None
    return files


def model_corners(level):
    return CORNERS + (tuple(f"{corner}_min" for corner in CORNERS) if level == "ltm_top" else ())


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def result(handle, passed, item, detail):
    handle.write(f"{'PASS' if passed else 'FAIL'} {item}: {detail}\n")


def figures(path):
    found = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "FIGURE":
                    found[fields[1]] = fields[2:]
    return found


def netlist_ports(path, level):
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    with open(path) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+{re.escape(level)}\b", line):
                inside = True
            elif inside and line.strip().startswith("endmodule"):
                break
            elif inside:
                match = declaration.match(line)
                if not match:
                    continue
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(low) >= int(high) else -1
                    for bit in range(int(high), int(low) + step, step):
                        ports[f"{name}[{bit}]"] = direction
    return ports


# FILES AND HASHES
def check_files(args, out):
    folder = os.path.join(args.dir, args.level)
    files = handoff_files(args.level)
    missing = [name for name in files if not os.path.isfile(os.path.join(folder, name))
               or os.path.getsize(os.path.join(folder, name)) == 0]
    result(out, not missing, "files", f"{len(files) - len(missing)} of {len(files)} present"
           + (f", missing or empty: {' '.join(missing)}" if missing else ""))
    sums = os.path.join(folder, "SHA256SUMS")
    if not os.path.isfile(sums):
        result(out, False, "SHA256SUMS", "missing")
        return
    wrong = []
    listed = set()
    with open(sums) as handle:
        for line in handle:
            digest, name = line.split(None, 1)
            name = name.strip().lstrip("*")
            listed.add(name)
            path = os.path.join(folder, name)
            if not os.path.isfile(path) or sha256(path) != digest:
                wrong.append(name)
    unlisted = sorted(set(files) - listed)
    result(out, not wrong and not unlisted, "SHA256SUMS",
           f"{len(listed)} files listed" + (f", differ: {' '.join(wrong)}" if wrong else "")
           + (f", not listed: {' '.join(unlisted)}" if unlisted else ""))


def check_hashes(args, out):
    folder = os.path.join(args.dir, args.level)
    stale = []
    compared = 0
    for name, source in handoff_files(args.level).items():
        path = os.path.join(folder, name)
        if source is None or not os.path.isfile(path):
            continue
        compared += 1
        if not os.path.isfile(source) or sha256(source) != sha256(path):
            stale.append(name)
    result(out, compared > 0 and not stale, "copies",
           f"{compared} files equal to their sources in build/{args.level}" if not stale
           else f"differ from build/{args.level}: {' '.join(stale)}")

    # The top's sign-off run records the hash of every view and layout it read.
    record = "build/signoff/ltm_top/report.json"
    if not os.path.isfile(record):
        result(out, False, "used by the top", f"{record} missing")
        return
    with open(record) as handle:
        inputs = json.load(handle).get("inputs", {})
    if args.level in PARTITIONS:
        names = [f"{args.level}.lef", f"{args.level}.gds"] + [f"{args.level}_{corner}.lib" for corner in CORNERS]
    else:
        names = ["ltm_top.gds"]
    files = handoff_files(args.level)
    differ = []
    for name in names:
        source = files[name]
        path = os.path.join(folder, name)
        if source not in inputs or not os.path.isfile(path) or inputs[source] != sha256(path):
            differ.append(name)
    result(out, not differ, "used by the top",
           f"{' '.join(names)} as read by the top's sign-off run" if not differ
           else f"not the files the top's sign-off run read: {' '.join(differ)}")


# VIEWS AGAINST THE NETLIST
def check_ports(args, out):
    folder = os.path.join(args.dir, args.level)
    netlist = os.path.join(folder, f"{args.level}.v")
    ports = set(netlist_ports(netlist, args.level)) if os.path.isfile(netlist) else set()
    result(out, bool(ports), "netlist ports", f"{len(ports)} in module {args.level}")
    lef_pins = os.path.join(args.work, f"{args.level}.lef.pins")
    supplies = set()
    if os.path.isfile(lef_pins):
        with open(lef_pins) as handle:
            fields = [line.split() for line in handle if len(line.split()) > 1]
        pins = {field[0] for field in fields if field[1] not in ("POWER", "GROUND")}
        supplies = {field[0] for field in fields if field[1] in ("POWER", "GROUND")}
        extra, lost = sorted(pins - ports), sorted(ports - pins)
        result(out, ports and not extra and not lost, "LEF pins",
               f"{len(pins)} signal pins" + (f", not in the netlist: {' '.join(extra[:5])}" if extra else "")
               + (f", missing: {' '.join(lost[:5])}" if lost else ""))
    else:
        result(out, False, "LEF pins", "no pin list from the LEF session")
    for corner in model_corners(args.level):
        lib_pins = os.path.join(args.work, f"{args.level}_{corner}.lib.pins")
        if not os.path.isfile(lib_pins):
            result(out, False, f"Liberty {corner} pins", "no pin list from the Liberty session")
            continue
        with open(lib_pins) as handle:
            pins = {line.strip() for line in handle if line.strip()}
        # write_timing_model declares the supplies as plain input pins, with no arc.
        plain_supplies = sorted(pins & supplies)
        pins -= supplies
        extra, lost = sorted(pins - ports), sorted(ports - pins)
        result(out, ports and not extra and not lost, f"Liberty {corner} pins",
               f"{len(pins)} signal pins" + (f", and {' '.join(plain_supplies)} as input pins" if plain_supplies else "")
               + (f", not in the netlist: {' '.join(extra[:5])}" if extra else "")
               + (f", missing: {' '.join(lost[:5])}" if lost else ""))


# SDC
def tcl_words(command):
    words = []
    word = ""
    depth = []
    for char in command:
        if not depth and char.isspace():
            if word:
                words.append(word)
                word = ""
            continue
        word += char
        if char in "{[":
            depth.append(char)
        elif char == "}" and depth and depth[-1] == "{":
            depth.pop()
        elif char == "]" and depth and depth[-1] == "[":
            depth.pop()
    if word:
        words.append(word)
    return words


def sdc_commands(path):
    # (line number, command text, reason comment or None) for every command
    with open(path) as handle:
        lines = handle.read().split("\n")
    commands = []
    paragraph_reason = None
    text = ""
    start = 0
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not text:
            if not stripped:
                paragraph_reason = None
                continue
            if stripped.startswith("#"):
                if re.search(r"[a-z]", stripped):
                    paragraph_reason = stripped
                continue
            start = number
        text += line.rstrip("\\") + " "
        if line.endswith("\\"):
            continue
        commands.append((start, text.strip(), paragraph_reason))
        text = ""
    if text:
        commands.append((start, text.strip(), paragraph_reason))
    return commands


def lint_sdc(path):
    problems = []
    counts = {"commands": 0, "exceptions": 0}
    for number, text, reason in sdc_commands(path):
        words = tcl_words(text)
        name = words[0]
        counts["commands"] += 1
        if name not in SDC_COMMANDS:
            problems.append(f"line {number}: '{name}' is not an SDC command")
            continue
        unbraced = text
        while re.search(r"\{[^{}]*\}", unbraced):
            unbraced = re.sub(r"\{[^{}]*\}", "_", unbraced)
        if "$" in unbraced:
            problems.append(f"line {number}: Tcl variable in '{text[:60]}'")
        for query in re.findall(r"\[([^\s\]]+)", unbraced):
            if not QUERIES.match(query):
                problems.append(f"line {number}: '{query}' is not an object query")
        positional = []
        index = 1
        while index < len(words):
            word = words[index]
            if word in VALUE_OPTIONS or word in COMMAND_VALUE_OPTIONS.get(name, ()):
                if index + 1 >= len(words) or words[index + 1].startswith("-") and not is_number(words[index + 1]):
                    problems.append(f"line {number}: {word} without its value")
                index += 2
                continue
            if word.startswith("-") and not is_number(word):
                index += 1
                continue
            positional.append(word)
            index += 1
        if name == "create_clock":
            period = words[words.index("-period") + 1] if "-period" in words[:-1] else None
            if period is None or not is_number(period):
                problems.append(f"line {number}: create_clock without a numeric period")
        if name in VALUED and (not positional or not is_number(positional[0])):
            problems.append(f"line {number}: {name} without a number")
        if name == "set_case_analysis" and (not positional or positional[0] not in CASE_VALUES):
            problems.append(f"line {number}: set_case_analysis without a value")
        if name in EXCEPTIONS:
            counts["exceptions"] += 1
            if reason is None:
                problems.append(f"line {number}: {name} without a reason above it")
    return counts, problems


def is_number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


def check_sdc(args, out):
    for mode in MODES:
        path = args.sdc.get(f"{args.level}.{mode}", os.path.join(args.dir, args.level, f"{args.level}.{mode}.sdc"))
        if not os.path.isfile(path):
            result(out, False, f"{mode} SDC stands alone", f"{path} missing")
            continue
        counts, problems = lint_sdc(path)
        result(out, not problems and counts["commands"] > 0, f"{mode} SDC stands alone",
               f"{counts['commands']} commands, {counts['exceptions']} exceptions with reasons, no variable, "
               "procedure or sourced file" if not problems
               else f"{len(problems)} problems, first {problems[0]}")

        reference = figures(os.path.join(args.work, f"{args.level}.{mode}.reference.log"))
        readback = figures(os.path.join(args.work, f"{args.level}.{mode}.read.log"))
        messages = []
        log = os.path.join(args.work, f"{args.level}.{mode}.read.log")
        if os.path.isfile(log):
            with open(log) as handle:
                text = handle.read()
            section = re.search(r"^BEGIN SDC\n(.*?)^END SDC", text, re.S | re.M)
            if section is None:
                messages.append("the SDC was not read to its end")
            else:
                messages += [line for line in section.group(1).splitlines() if re.match(r"^(Error|Warning)", line)]
        else:
            messages.append("no readback log")
        result(out, not messages, f"{mode} SDC reads in OpenSTA",
               f"{os.path.basename(path)} read with {args.level}.v and {args.level}.spef, no message"
               if not messages else messages[0])
        compared = []
        same = True
        for check in ("setup", "hold"):
            if check not in reference or check not in readback:
                same = False
                compared.append(f"{check} not measured")
                continue
            project, handed = float(reference[check][0]), float(readback[check][0])
            same = same and abs(project - handed) <= 0.05
            compared.append(f"{check} {handed:.2f} ps against {project:.2f} ps")
        result(out, same, f"{mode} SDC timing at SS", ", ".join(compared) + " with the project SDC")


def check_netlist(args, out):
    found = figures(os.path.join(args.work, f"{args.level}.func.read.log"))
    needed = ("cells", "unlinked", "unannotated", "partially_annotated", "open_drivers")
    if any(key not in found for key in needed):
        result(out, False, "netlist and SPEF", "the readback session left no figures")
        return
    unlinked = int(found["unlinked"][0])
    result(out, unlinked == 0, "netlist links in OpenSTA",
           f"{found['cells'][0]} cells, {unlinked} without a model, {found['physical_only'][0]} physical only")
    unannotated, partial = int(found["unannotated"][0]), int(found["partially_annotated"][0])
    result(out, unannotated == 0 and partial == 0, "SPEF annotates the netlist",
           f"{unannotated} unannotated and {partial} partially annotated drivers, "
           f"{found['open_drivers'][0]} drivers of open nets")


def check_lef_gds(args, out):
    lef = figures(os.path.join(args.work, f"{args.level}.lef.log"))
    if "size" not in lef:
        result(out, False, "LEF reads in OpenROAD", "no figures from the LEF session")
    else:
        good = lef.get("class") == ["BLOCK"] and lef.get("pins_without_shapes") == ["0"]
        result(out, good, "LEF reads in OpenROAD",
               f"macro {args.level}, class {' '.join(lef.get('class', []))}, SIZE {' x '.join(lef['size'])} um, "
               f"{lef['pins'][0]} pins ({lef['pins_without_shapes'][0]} without shapes), "
               f"obstructions on {' '.join(lef.get('obstruction_layers', []))}")
    gds = figures(os.path.join(args.work, f"{args.level}.gds.log"))
    if "top_cells" not in gds:
        result(out, False, "GDS reads in KLayout", "no figures from the GDS session")
        return
    tops = gds["top_cells"]
    result(out, tops == [args.level], "GDS top cell", f"top cells {' '.join(tops) or 'none'}")
    if tops != [args.level]:
        return
    layers = int(gds["layers"][0])
    result(out, layers > 0, "GDS layers", f"{layers} layers with shapes")
    box = [float(value) for value in gds["bbox"]]
    size = [float(value) for value in gds.get("lef_size", [])] or [float(value) for value in lef.get("size", [])]
    matches = len(size) == 2 and abs(box[0]) < 5e-4 and abs(box[1]) < 5e-4 \
        and abs(box[2] - size[0]) < 5e-4 and abs(box[3] - size[1]) < 5e-4
    result(out, matches, "GDS outline equals the LEF SIZE",
           f"bounding box {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} um, SIZE "
           + (f"{size[0]:.3f} x {size[1]:.3f} um" if size else "not found"))


def check_liberty(args, out):
    found = figures(os.path.join(args.work, f"{args.level}.liberty.log"))
    for corner in model_corners(args.level):
        cell = found.get(f"{corner}_cell")
        arcs = found.get(f"{corner}_arcs", [])
        roles = dict(zip(arcs[0::2], (int(count) for count in arcs[1::2])))
        good = cell == [args.level] and roles.get("setup", 0) > 0 and roles.get("Reg_Clk_to_Q", 0) > 0
        result(out, good, f"Liberty {corner} reads in OpenSTA",
               f"cell {' '.join(cell or ['missing'])} in library {args.level}_{corner}, "
               + ", ".join(f"{count} {role.replace('_', ' ')}" for role, count in sorted(roles.items())))


# MODEL AGAINST FLAT TIMING
GROUPS = (
    ("pixel inputs", "input", "clk", re.compile(r"^(pix_in_(valid|data|sof|eol)|pix_out_ready)\[")),
    ("pixel outputs", "output", "clk", re.compile(r"^(pix_in_ready|pix_out_(valid|data|sof|eol))\[")),
    ("APB inputs", "input", "pclk", re.compile(r"^apb_")),
    ("APB outputs", "output", "pclk", re.compile(r"^apb_")),
    ("scan inputs on clk", "input", "clk", re.compile(r"^scan_in\[")),
    ("scan inputs on pclk", "input", "pclk", re.compile(r"^scan_in\[")),
    ("scan outputs on clk", "output", "clk", re.compile(r"^scan_out\[")),
    ("scan outputs on pclk", "output", "pclk", re.compile(r"^scan_out\[")),
)
PERIODS = {"clk": 941.0, "pclk": 5000.0}
VIEWS = ("flat", "views", "model")
LABELS = {"setup": "setup requirement", "hold": "hold requirement", "max": "clock-to-output max",
          "min": "clock-to-output min"}


def port_figures(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            name, direction, clock, setup, hold = line.split()
            ports[name] = (direction, clock, float(setup), float(hold))
    return ports


def port_value(figures_of, check):
    # OpenSTA gives an unconstrained port an infinite slack, or 0 for both checks where a netlist reads
    # nothing from it (the unused APB bits).
    direction, clock, setup, hold = figures_of
    if abs(setup) > 1e9 or abs(hold) > 1e9 or (setup == 0.0 and hold == 0.0):
        return None
    if check in ("setup", "max"):
        return PERIODS[clock] - setup
    return -hold if check == "hold" else hold


def check_model(args, out):
    rows = []
    complete = True
    for corner in ("SS", "FF"):
        paths = {view: os.path.join(args.work, f"ports_{view}_{corner}.txt") for view in VIEWS}
        missing = [view for view, path in paths.items() if not os.path.isfile(path)]
        if missing:
            result(out, False, f"model at {corner}", f"port figures of {' '.join(missing)} missing")
            complete = False
            continue
        timed = {view: port_figures(path) for view, path in paths.items()}
        if not set(timed["flat"]) == set(timed["views"]) == set(timed["model"]):
            result(out, False, f"model at {corner}", "the model and the netlists time different ports")
            complete = False
            continue
        for group, direction, clock, pattern in GROUPS:
            names = [name for name, values in timed["flat"].items()
                     if values[0] == direction and values[1] == clock and pattern.match(name)]
            if not names:
                continue
            for check in ("setup", "hold") if direction == "input" else ("max", "min"):
                values = []
                unpaired = 0
                for name in names:
                    triple = [port_value(timed[view][name], check) for view in VIEWS]
                    if None not in triple:
                        values.append(triple)
                    elif triple != [None, None, None]:
                        unpaired += 1
                rows.append((corner, group, len(names), check, values, unpaired))

    # A larger requirement or maximum, or a smaller minimum, is pessimistic.
    def pessimism(check, measured, reference):
        return reference - measured if check == "min" else measured - reference

    table = os.path.join(args.work, "model_against_flat.rpt")
    optimistic = []
    with open(table, "w") as handle:
        handle.write("ltm_top timing model against flat timing of all levels and against the top on the partitions' views\n")
        handle.write("ports 0 ps outside the ideal clock edge at the clock port, 28 and 8 ps uncertainty, figures in ps\n")
        handle.write("model - flat and views - flat are the worst port's, positive where pessimistic\n\n")
        handle.write("| corner | port group | ports | figure | flat | views | model | model - flat | views - flat |\n")
        handle.write("|--------|------------|-------|--------|------|-------|-------|--------------|--------------|\n")
        for corner, group, count, check, values, unpaired in rows:
            if not values:
                handle.write(f"| {corner} | {group} | {count} | {LABELS[check]} | no timed path | | | | |\n")
                continue
            worst = min if check == "min" else max
            flat, views, model = (worst(value[index] for value in values) for index in range(3))
            model_error = min(pessimism(check, value[2], value[0]) for value in values)
            views_error = min(pessimism(check, value[1], value[0]) for value in values)
            handle.write(f"| {corner} | {group} | {count} | {LABELS[check]} | {flat:.1f} | {views:.1f} | {model:.1f} "
                         f"| {model_error:+.1f} | {views_error:+.1f} |\n")
            if model_error < -args.tolerance:
                optimistic.append((corner, group, check, model_error, views_error))
            if unpaired:
                result(out, False, f"model at {corner}", f"{group} {LABELS[check]}: {unpaired} ports timed on one side only")
                complete = False
    for corner, group, check, model_error, views_error in optimistic:
        share = (f"{-views_error:.1f} ps of it already in the top on the partitions' views" if views_error < -0.05
                 else "the top on the partitions' views is not optimistic there")
        result(out, False, f"model at {corner}",
               f"{group} {LABELS[check]} {-model_error:.1f} ps optimistic against flat timing ({share})")
    write_boundaries(args)
    if complete and not optimistic:
        result(out, bool(rows), "model against flat timing",
               f"every port group within {args.tolerance:.0f} ps of flat timing or pessimistic at SS and FF, see {table}")


# Partition ports that face the other partitions, by group as their SDCs set the budgets. Pixel and scan ports
# face the top's ports, which the top's own SDC budgets.
BOUNDARY_GROUPS = {
    "ltm_lane": (("refill responses", r"^refill_rsp_"), ("refill requests", r"^refill_req_"),
                 ("evictions", r"^acc_(?!ready)"), ("acc_ready", r"^acc_ready$"),
                 ("configuration", r"^(cfg_|lane_index)"), ("status", r"^sts_")),
    "ltm_grid": (("evictions", r"^acc\d_(?!ready)"), ("acc_ready", r"^acc\d_ready$"),
                 ("gain bank inputs", r"^gain_(rd_ready|rd_rsp_|wr_ready)"),
                 ("gain bank outputs", r"^gain_(rd_(valid|col|row)|wr_(valid|col|row|data))"),
                 ("configuration", r"^cfg_"), ("status", r"^sts_")),
}


def write_boundaries(args):
    rows = []
    for corner in ("SS", "FF"):
        path = os.path.join(args.work, f"boundary_{corner}.txt")
        if not os.path.isfile(path):
            continue
        worst = {}
        with open(path) as handle:
            for line in handle:
                instance, master, port, direction, setup, hold = line.split()
                for group, pattern in BOUNDARY_GROUPS.get(master, ()):
                    if re.match(pattern, port):
                        key = (master, group, direction)
                        old = worst.get(key, (float("inf"), float("inf")))
                        worst[key] = (min(old[0], float(setup)), min(old[1], float(hold)))
                        break
        for (master, group, direction), (setup, hold) in sorted(worst.items()):
            rows.append((corner, master, group, direction, setup, hold))
    with open(os.path.join(args.work, "boundaries.rpt"), "w") as handle:
        handle.write("\nflat slack through the partition pins between levels, worst of all instances, 28 and 8 ps uncertainty, in ps\n\n")
        handle.write("| corner | partition | ports | direction | setup slack | hold slack |\n")
        handle.write("|--------|-----------|-------|-----------|-------------|------------|\n")
        for corner, master, group, direction, setup, hold in rows:
            text = [f"{value:.1f}" if abs(value) < 1e9 else "-" for value in (setup, hold)]
            handle.write(f"| {corner} | {master} | {group} | {direction} | {text[0]} | {text[1]} |\n")


def write_wrapper(args, out):
    ports = netlist_ports(os.path.join(args.dir, "ltm_top", "ltm_top.v"), "ltm_top")
    buses = {}
    for name, direction in ports.items():
        match = re.match(r"^(.+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, []])[1].append(bit)
    with open(args.wrapper, "w") as handle:
        handle.write(f"module ltm_top_model ({', '.join(buses)});\n")
        for base, (direction, bits) in buses.items():
            width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}] "
            handle.write(f"  {direction} {width}{base};\n")
        connections = ", ".join(f".{base}({base})" for base in buses)
        handle.write(f"  ltm_top u_block ({connections});\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="hand-off checks that need no tool session")
    parser.add_argument("check", choices=["files", "hashes", "ports", "sdc", "netlist", "views", "liberty",
                                          "model", "wrapper"])
    parser.add_argument("--level")
    parser.add_argument("--dir", default="build/handoff")
    parser.add_argument("--work", default="build/handoff_check")
    parser.add_argument("--sdc", action="append", default=[], metavar="LEVEL.MODE=FILE")
    parser.add_argument("--wrapper")
    parser.add_argument("--tolerance", type=float, default=5.0)
    args = parser.parse_args()
    args.sdc = dict(item.split("=", 1) for item in args.sdc)
    checks = {"files": check_files, "hashes": check_hashes, "ports": check_ports, "sdc": check_sdc,
              "netlist": check_netlist, "views": check_lef_gds, "liberty": check_liberty, "model": check_model,
              "wrapper": write_wrapper}
    checks[args.check](args, sys.stdout)


if __name__ == "__main__":
    main()
