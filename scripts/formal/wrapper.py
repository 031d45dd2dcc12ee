import re

PORT = re.compile(r"^\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$", re.M)
PINS = ("enable", "write", "address", "write_data", "read_data")


def safe(name):
    return "o_" + re.sub(r"\W", "_", name)


def memory_model(base, widths):
    # The mutant must make every access of the RTL, and any other write of the mutant must store the data that
    # its word already holds. A copy whose macro was not enabled reads the other copy's data.
    key = re.sub(r"\W", "_", base)
    gold = {pin: safe(f"gold.{base}.{pin}") for pin in PINS}
    mutant = {pin: safe(f"mutant.{base}.{pin}") for pin in PINS}
    data = widths[f"gold.{base}.write_data"]
    words = 2 ** widths[f"gold.{base}.address"]
    gold_write = f"{gold['enable']} && {gold['write']}"
    mutant_write = f"{mutant['enable']} && {mutant['write']}"
    return [
        "",
        f"  // MACRO {key}",
        f"  reg [{data - 1}:0] memory_{key} [0:{words - 1}];",
        f"  reg gold_enabled_{key} = 1'b0;",
        f"  reg mutant_enabled_{key} = 1'b0;",
        f"  reg [{data - 1}:0] gold_data_{key};",
        f"  reg [{data - 1}:0] mutant_data_{key};",
        f"  (* anyseq *) reg [{data - 1}:0] unknown_{key};",
        "  always @(posedge clk) begin",
        f"    gold_enabled_{key} <= {gold['enable']};",
        f"    mutant_enabled_{key} <= {mutant['enable']};",
        f"    gold_data_{key} <= memory_{key}[{gold['address']}];",
        f"    mutant_data_{key} <= memory_{key}[{mutant['address']}];",
        f"    if ({gold_write}) memory_{key}[{gold['address']}] <= {gold['write_data']};",
        "  end",
        f"  assign read_gold_{key} = gold_enabled_{key} ? gold_data_{key} : "
        f"mutant_enabled_{key} ? mutant_data_{key} : unknown_{key};",
        f"  assign read_mutant_{key} = mutant_enabled_{key} ? mutant_data_{key} : "
        f"gold_enabled_{key} ? gold_data_{key} : unknown_{key};",
        "  always @* begin",
        f"    if (started && {gold_write}) assert ({mutant_write} && {mutant['address']} == {gold['address']} && "
        f"{mutant['write_data']} == {gold['write_data']});",
        f"    if (started && {mutant_write} && !({gold_write})) "
        f"assert (memory_{key}[{mutant['address']}] == {mutant['write_data']});",
        f"    if (started && {gold['enable']}) assert ({mutant['enable']} && "
        f"{mutant['address']} == {gold['address']} && {mutant['write']} == {gold['write']});",
        "  end",
    ]


def write_wrapper(pair_il, out, setup, constants=()):
    text = open(pair_il).read()
    start = text.index("module \\pair")
    module = text[start:text.index("\nend\n", start)]
    ports = [(int(width or 1), direction, name) for width, direction, name in PORT.findall(module)]
    widths = {name: width for width, _, name in ports}
    outputs = sorted(name for _, direction, name in ports if direction == "output")
    macro = "." + setup.get("macro", "u_bank") + "."
    memory = setup.get("macros", "shared") == "memory"
    exclude = [re.compile(pattern) for pattern in setup.get("exclude", [])]

    inputs, declarations, connections = [], [], []
    for width, direction, name in ports:
        bits = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input" and macro in name and name.endswith(".read_data"):
            copy, base = name.split(".", 1)
            if memory:
                signal = f"read_{copy}_" + re.sub(r"\W", "_", base.rsplit(".", 1)[0])
                declarations.append(f"  wire {bits}{signal};")
            else:
                signal = "read_" + re.sub(r"\W", "_", base)
                if copy == "gold":
                    inputs.append(f"  input {bits}{signal}")
            connections.append(f"    .\\{name} ({signal})")
        elif direction == "input" and name in constants:
            declarations.append(f"  (* anyconst *) reg {bits}{name};")
            connections.append(f"    .{name} ({name})")
        elif direction == "input":
            inputs.append(f"  input {bits}{name}")
            connections.append(f"    .{name} ({name})")
        else:
            declarations.append(f"  wire {bits}{safe(name)};")
            connections.append(f"    .\\{name} ({safe(name)})")

    lines = ["module wrapper (", ",\n".join(inputs), ");"] + declarations
    lines += ["  pair dut (", ",\n".join(connections), "  );", ""]

    # TWINS START EQUAL
    for name in outputs:
        if name.startswith("gold.") and macro not in name and "mutant." + name[5:] in outputs:
            lines.append(f"  initial assume ({safe(name)} == {safe('mutant.' + name[5:])});")

    # RESET
    lines += ["", "  reg started = 1'b0;", "  reg settled = 1'b0;", "  always @(posedge clk) begin",
              "    started <= 1'b1;", "    settled <= started;", "  end"]
    lines += ["  " + line for line in setup.get("head", "").splitlines()]
    if memory:
        bases = sorted({name[5:].rsplit(".", 1)[0] for name in outputs if name.startswith("gold.") and macro in name})
        for base in bases:
            lines += memory_model(base, widths)

    # CHECKS
    lines += ["", "  always @* begin"]
    lines += [f"    assume ({expression});" for expression in setup.get("assume", [])]
    lines += ["    if (!settled) assume (!rst_n);", "    if (started) begin"]
    twins = 0
    for name in outputs:
        if name.startswith("gold_") and "mutant_" + name[5:] in outputs:
            lines.append(f"      assert ({safe(name)} == {safe('mutant_' + name[5:])});")
        elif name.startswith("gold.") and macro in name:
            if memory:
                continue
            base, pin = name.rsplit(".", 1)
            twin = safe("mutant." + name[5:])
            enable = safe(base + ".enable")
            if pin == "address":
                lines.append(f"      if ({enable}) assert ({safe(name)} == {twin});")
            elif pin == "write_data":
                lines.append(f"      if ({enable} && {safe(base + '.write')}) assert ({safe(name)} == {twin});")
            else:
                lines.append(f"      assert ({safe(name)} == {twin});")
        elif name.startswith("gold.") and "mutant." + name[5:] in outputs:
            if any(pattern.search(name) for pattern in exclude):
                continue
            twins += 1
            lines.append(f"      assert ({safe(name)} == {safe('mutant.' + name[5:])});")
    lines += ["      " + line for line in setup.get("lemmas", [])]
    lines += ["    end", "  end", "endmodule"]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(ports), twins
