import re

PORT = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]*\]\s*)*)(\w+)", re.M)


def module_ports(text, module):
    match = re.search(rf"^module\s+{module}\b", text, re.M)
    if not match:
        raise ValueError(f"no module {module}")
    header = text[match.start():text.index(");", match.start())]
    return [(direction, dims.strip(), name) for direction, dims, name in PORT.findall(header)]


def declaration(direction, dims, name):
    return f"  {direction:6} logic {dims + ' ' if dims else ''}{name}"


def write_pair(top, gold_text, mutant_text, out, extra="", ties=None, driver=None):
    # Inputs that only the mutant has reach the mutant alone. The driver, one instance shared by both copies,
    # feeds every input of the top that has the name of one of its outputs.
    ties = dict(ties or {})
    gold = module_ports(gold_text, top)
    mutant = module_ports(mutant_text, top + "_mutant")
    gold_names = {name for _, _, name in gold}
    mutant_only = [port for port in mutant if port[2] not in gold_names]
    if any(direction == "output" for direction, _, _ in mutant_only):
        raise ValueError("the mutant has outputs that the RTL lacks")
    if gold_names - {name for _, _, name in mutant}:
        raise ValueError("the mutant lacks ports of the RTL")

    body, ports = [], []
    if driver:
        driver_name, driver_text = driver
        connections = []
        for direction, dims, name in module_ports(driver_text, driver_name):
            if direction == "output" and any(name == other and d == "input" for d, _, other in gold):
                body.append(f"  logic {dims + ' ' if dims else ''}driver_{name};")
                ties.setdefault(name, f"driver_{name}")
                connections.append(f"    .{name} (driver_{name})")
            elif direction == "output":
                connections.append(f"    .{name} ()")
            else:
                if name not in gold_names:
                    ports.append(declaration("input", dims, name))
                connections.append(f"    .{name} ({name})")
        body += [f"  {driver_name} u_driver (", ",\n".join(connections), "  );"]

    for direction, dims, name in gold:
        if direction == "input" and name in ties:
            body.append(f"  logic {dims + ' ' if dims else ''}{name};")
            body.append(f"  assign {name} = {ties[name]};")
        elif direction == "input":
            ports.append(declaration("input", dims, name))
        else:
            ports.append(declaration("output", dims, "gold_" + name))
            ports.append(declaration("output", dims, "mutant_" + name))
    ports += [declaration("input", dims, name) for _, dims, name in mutant_only]
    extra_lines = extra.splitlines()
    ports += ["  " + line.strip().rstrip(",") for line in extra_lines if re.match(r"\s*input\b", line)]
    body = [line for line in extra_lines if not re.match(r"\s*input\b", line)] + body

    lines = ["module pair", "  import ltm_pkg::*;", "(", ",\n".join(ports), ");"] + body
    for copy, module, port_list in (("gold", top, gold), ("mutant", top + "_mutant", mutant)):
        connections = []
        for direction, _, name in port_list:
            signal = name if direction == "input" else f"{copy}_{name}"
            connections.append(f"    .{name} ({signal})")
        lines += [f"  {module} {copy} (", ",\n".join(connections), "  );"]
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return [name for _, _, name in mutant_only]
