def ungate(source, target, clock="\\clk"):
    # Flops behind a clock-gate model (a latch open while CLK is low, GCLK = CLK & latch) are moved onto CLK
    # with the latch input as their enable, so that the proof has one clock.
    lines = open(source).read().split("\n")

    # CELLS
    cells = []
    index = 0
    while index < len(lines):
        if lines[index].startswith("  cell "):
            end = index
            while lines[end] != "  end":
                end += 1
            cells.append((index, end))
            index = end
        index += 1

    def parse(start, end):
        kind = lines[start].split()[1]
        parameters, connections = {}, {}
        for line in lines[start + 1:end]:
            parts = line.split(None, 2)
            if parts[0] == "parameter":
                parameters[parts[1]] = parts[2]
            elif parts[0] == "connect":
                connections[parts[1]] = parts[2]
        return kind, parameters, connections

    # GATED CLOCKS
    latches = {}
    for start, end in cells:
        kind, parameters, connections = parse(start, end)
        if kind == "$dlatch" and parameters.get("\\EN_POLARITY") == "0":
            latches[connections["\\Q"]] = (connections["\\EN"], connections["\\D"])
    gated = {}
    for start, end in cells:
        kind, parameters, connections = parse(start, end)
        if kind == "$and":
            a, b = connections["\\A"], connections["\\B"]
            for source_clock, latch in ((a, b), (b, a)):
                if latch in latches and latches[latch][0] == source_clock:
                    gated[connections["\\Y"]] = (source_clock, latches[latch][1])

    # FLOPS
    converted = 0
    for start, end in reversed(cells):
        kind, parameters, connections = parse(start, end)
        if kind == "$dff" and connections.get("\\CLK") in gated:
            if parameters.get("\\CLK_POLARITY") != "1":
                raise ValueError(f"flop on a falling gated clock: {lines[start]}")
            source_clock, enable = gated[connections["\\CLK"]]
            body = []
            for line in lines[start + 1:end]:
                if line.strip().startswith("connect \\CLK "):
                    line = f"    connect \\CLK {source_clock}"
                body.append(line)
            lines[start] = lines[start].replace("$dff", "$dffe", 1)
            lines[start + 1:end] = ["    parameter \\EN_POLARITY 1"] + body + [f"    connect \\EN {enable}"]
            converted += 1
        elif kind in ("$dff", "$dffe", "$adff", "$sdff") and connections.get("\\CLK") not in (None, clock):
            raise ValueError(f"flop on another clock: {lines[start]} {connections.get(chr(92) + 'CLK')}")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return len(gated), converted
