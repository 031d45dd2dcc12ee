#!/usr/bin/env python3
import argparse
import re
import sys

# OpenSTA looks up the parasitics of a net that crosses a hierarchical pin under the highest net that it
# joins, so a partition's SPEF read with -path leaves out every net through the partition's pins: the top's
# part of such a net then ends at the pin, and the partition's part is never used. This script writes one SPEF
# for the linked top instead, with each partition copy's nets under its instance path and each net through a
# partition pin merged into the top's net of the same name.

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
# The divider may be / or |. Either way every divider inside a name is part of it, and the merged file
# divides by / with the others escaped.
FORMAT = {"*DELIMITER": [":"], "*BUS_DELIMITER": ["[]"]}
SECTIONS = ("*CONN", "*CAP", "*RES")
SCALES = {"": 1.0, "K": 1e3, "M": 1e-3, "U": 1e-6, "N": 1e-9, "P": 1e-12, "F": 1e-15}


class SpefError(Exception):
    pass


def unit_value(text, base):
    # '1 PF' in farads, '1 KOHM' in ohms
    fields = text.split()
    if len(fields) != 2 or not fields[1].endswith(base) or fields[1][:-len(base)] not in SCALES:
        raise SpefError(f"unknown unit '{text}'")
    return float(fields[0]) * SCALES[fields[1][:-len(base)]]


def split_node(token):
    # Last unescaped colon: 'net:3', 'inst:A' or a bare port name
    for index in range(len(token) - 1, -1, -1):
        if token[index] == ":" and (index == 0 or token[index - 1] != "\\"):
            return token[:index], token[index + 1:]
    return token, None


def escape_dividers(name):
    # Names in these netlists are flat, so every divider inside one is part of the name.
    return re.sub(r"(?<!\\)/", r"\\/", name)


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.name_map = {}
        self.ports = []

    def expand(self, token):
        if not self.name_map or "*" not in token:
            return token
        return re.sub(r"\*\d+", lambda found: self.name_map.get(found.group(0), found.group(0)), token)

    def read_nets(self):
        # (name, total, lines) of every D_NET, with the header, name map and ports read on the way
        self.header = []
        self.units = {}
        self.name_map = {}
        self.ports = []
        with open(self.path) as handle:
            section = "header"
            net = None
            for number, raw in enumerate(handle, 1):
                line = raw.strip()
                if not line or line.startswith("//"):
                    continue
                if section == "header":
                    if line.startswith("*NAME_MAP"):
                        section = "name_map"
                        continue
                    if line.startswith("*PORTS"):
                        section = "ports"
                        continue
                    if line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        self.header.append(line)
                        key = line.split()[0]
                        if key in UNITS:
                            self.units[key] = " ".join(line.split()[1:])
                        if key == "*DIVIDER" and line.split()[1:] not in (["/"], ["|"]):
                            raise SpefError(f"{self.path}:{number}: '{line}' is not supported")
                        if key in FORMAT and line.split()[1:] != FORMAT[key]:
                            raise SpefError(f"{self.path}:{number}: '{line}' is not supported")
                        continue
                if section == "name_map":
                    if line.startswith("*PORTS"):
                        section = "ports"
                        continue
                    if line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        fields = line.split(None, 1)
                        if len(fields) != 2 or not re.fullmatch(r"\*\d+", fields[0]):
                            raise SpefError(f"{self.path}:{number}: unparsed name map line '{line}'")
                        self.name_map[fields[0]] = fields[1]
                        continue
                if section == "ports":
                    if line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        self.ports.append(self.expand(line))
                        continue
                if line.startswith("*D_NET"):
                    if net is not None:
                        raise SpefError(f"{self.path}:{number}: D_NET inside {net[0]}")
                    fields = line.split()
                    if len(fields) != 3:
                        raise SpefError(f"{self.path}:{number}: unparsed line '{line}'")
                    net = (self.expand(fields[1]), fields[2], [])
                    continue
                if net is None:
                    raise SpefError(f"{self.path}:{number}: line outside a net '{line}'")
                if line == "*END":
                    yield net[0], net[1], net[2]
                    net = None
                    continue
                if line.startswith("*") and line.split()[0] not in SECTIONS + ("*P", "*I"):
                    raise SpefError(f"{self.path}:{number}: unsupported line '{line}'")
                net[2].append(line)
        if net is not None:
            raise SpefError(f"{self.path}: net {net[0]} has no *END")
        if section != "nets":
            raise SpefError(f"{self.path}: no D_NET found")


def conn_lines(lines):
    section = None
    for line in lines:
        if line in SECTIONS:
            section = line
        elif section == "*CONN":
            yield line


class Rename:
    # Node names of one SPEF as they stand in the linked top. prefix is the instance path of a partition
    # copy; ports maps its port names, merged the node indices of its nets that join the top's.
    def __init__(self, spef, prefix, ports, merged, junctions, scales=(1.0, 1.0)):
        self.spef = spef
        self.prefix = prefix
        self.ports = ports
        self.merged = merged
        self.junctions = junctions
        self.capacitance, self.resistance = scales

    def node(self, token):
        token = self.spef.expand(token)
        base, tail = split_node(token)
        if tail is None:
            if self.prefix is None:
                return token
            if token not in self.ports:
                raise SpefError(f"{self.spef.path}: node {token} is neither a port nor a pin")
            return self.ports[token]
        if tail.isdigit():
            if base in self.merged:
                name, offset = self.merged[base]
                return f"{name}:{int(tail) + offset}"
            if self.prefix is None:
                return f"{escape_dividers(base)}:{tail}"
            return f"{self.prefix}/{escape_dividers(base)}:{tail}"
        if self.prefix is None:
            if (base, tail) in self.junctions:
                return self.junctions[(base, tail)]
            return f"{escape_dividers(base)}:{tail}"
        return f"{self.prefix}/{escape_dividers(base)}:{tail}"

    def net(self, name):
        if self.prefix is None:
            return escape_dividers(name)
        return f"{self.prefix}/{escape_dividers(name)}"


def renamed(lines, rename, drop_conn):
    # CONN, CAP and RES lines with their nodes renamed; drop_conn(kind, node) leaves a pin out of CONN.
    result = {section: [] for section in SECTIONS}
    section = None
    for line in lines:
        if line in SECTIONS:
            section = line
            continue
        fields = line.split()
        if section == "*CONN":
            if drop_conn(fields[0], rename.spef.expand(fields[1])):
                continue
            if "*L" in fields and rename.capacitance != 1.0:
                raise SpefError(f"{rename.spef.path}: pin load in other units than the top's '{line}'")
            fields[1] = rename.node(fields[1])
        elif section == "*CAP":
            if len(fields) not in (3, 4):
                raise SpefError(f"{rename.spef.path}: unparsed capacitance '{line}'")
            fields[1:-1] = [rename.node(field) for field in fields[1:-1]]
            fields[-1] = scaled(fields[-1], rename.capacitance, rename.spef.path)
        elif section == "*RES":
            if len(fields) != 4:
                raise SpefError(f"{rename.spef.path}: unparsed resistance '{line}'")
            fields[1] = rename.node(fields[1])
            fields[2] = rename.node(fields[2])
            fields[-1] = scaled(fields[-1], rename.resistance, rename.spef.path)
        else:
            raise SpefError(f"{rename.spef.path}: line before *CONN '{line}'")
        result[section].append(fields)
    return result


def scaled(value, factor, path):
    try:
        number = float(value)
    except ValueError:
        raise SpefError(f"{path}: unparsed value '{value}'")
    return value if factor == 1.0 else f"{number * factor:.6g}"


def max_index(lines, spef, net):
    highest = -1
    for token in (field for line in lines for field in line.split()):
        base, tail = split_node(spef.expand(token))
        if tail is not None and tail.isdigit() and base == net:
            highest = max(highest, int(tail))
    return highest


def write_net(handle, name, total, parts):
    handle.write(f"*D_NET {name} {total:.6g}\n")
    for section in SECTIONS:
        handle.write(section + "\n")
        count = 0
        for fields in (fields for part in parts for fields in part[section]):
            if section == "*CONN":
                handle.write(" ".join(fields) + "\n")
            else:
                count += 1
                handle.write(" ".join([str(count)] + fields[1:]) + "\n")
    handle.write("*END\n\n")


def partition_instances(netlist, modules):
    found = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in modules:
                found[match.group(2).strip()] = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description="one SPEF for the linked top from the levels' own")
    parser.add_argument("--netlist", required=True, help="the top's netlist, for its partition instances")
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=SPEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    partitions = {}
    for item in args.partition:
        module, _, path = item.partition("=")
        if not path:
            parser.error(f"--partition {item}: MODULE=SPEF wanted")
        partitions[module] = Spef(path)
    instances = partition_instances(args.netlist, partitions)
    for module in partitions:
        if module not in instances.values():
            raise SpefError(f"{args.netlist}: no instance of {module}")

    # PARTITION NETS ON PORTS
    port_nets = {}
    for module, spef in partitions.items():
        nets = {}
        for name, total, lines in spef.read_nets():
            ports = [spef.expand(line.split()[1]) for line in conn_lines(lines) if line.startswith("*P ")]
            if ports:
                nets[name] = (float(total), lines, ports)
        port_nets[module] = nets

    # TOP NETS ON PARTITION PINS
    top = Spef(args.top)
    boundary = {}
    for name, total, lines in top.read_nets():
        pins = []
        for line in conn_lines(lines):
            kind, node = line.split()[:2]
            base, tail = split_node(top.expand(node))
            if kind == "*I" and base in instances:
                pins.append((base, tail))
        if pins:
            boundary[name] = (float(total), lines, pins)
    # A partition's values are written in the top's units.
    scales = {}
    for module, spef in partitions.items():
        factors = []
        for key, base in (("*C_UNIT", "F"), ("*R_UNIT", "OHM")):
            if key not in spef.units or key not in top.units:
                raise SpefError(f"{spef.path} or {top.path}: no {key}")
            factors.append(unit_value(spef.units[key], base) / unit_value(top.units[key], base))
        scales[module] = tuple(factors)

    # MERGES
    # Each top net on partition pins takes the partition nets on those ports. Node indices of a partition
    # net continue above the top net's own, and each pin becomes one internal node of the merged net.
    merged = {instance: {} for instance in instances}
    port_nodes = {instance: {} for instance in instances}
    junctions = {}
    pieces = {}
    for name, (total, lines, pins) in boundary.items():
        next_index = max_index(lines, top, name) + 1
        pieces[name] = []
        for instance, port in pins:
            module = instances[instance]
            owners = [net for net, (_, _, ports) in port_nets[module].items() if port in ports]
            if len(owners) != 1:
                raise SpefError(f"{partitions[module].path}: port {port} is on {len(owners)} nets")
            owner = owners[0]
            if owner in merged[instance]:
                if merged[instance][owner][0] != name:
                    raise SpefError(f"{instance}/{owner} joins two top nets, {merged[instance][owner][0]} and {name}")
            else:
                merged[instance][owner] = (name, next_index)
                next_index += max_index(port_nets[module][owner][1], partitions[module], owner) + 1
                pieces[name].append((instance, owner))
            node = f"{name}:{next_index}"
            next_index += 1
            junctions[(instance, port)] = node
            port_nodes[instance][port] = node

    # Ports that no top net reaches keep their partition net, with the port as an internal node.
    for instance, module in instances.items():
        for owner, (_, lines, ports) in port_nets[module].items():
            if owner in merged[instance]:
                continue
            next_index = max_index(lines, partitions[module], owner) + 1
            for port in ports:
                port_nodes[instance][port] = f"{instance}/{escape_dividers(owner)}:{next_index}"
                next_index += 1

    with open(args.out, "w") as handle:
        # HEADER AND PORTS
        for line in top.header:
            if line.startswith("*DIVIDER"):
                line = "*DIVIDER /"
            handle.write(line + "\n")
        handle.write("\n*PORTS\n")
        for line in top.ports:
            handle.write(line + "\n")
        handle.write("\n")

        # TOP NETS
        top_rename = Rename(top, None, {}, {}, junctions)
        count = 0
        for name, total, lines in top.read_nets():
            if name in boundary:
                continue
            write_net(handle, escape_dividers(name), float(total), [renamed(lines, top_rename, lambda kind, node: False)])
            count += 1

        # MERGED NETS
        renames = {}
        for instance, module in instances.items():
            renames[instance] = Rename(partitions[module], instance, port_nodes[instance],
                                       merged[instance], junctions, scales[module])
        for name, (total, lines, pins) in boundary.items():
            own = {instance for instance, _ in pins}
            parts = [renamed(lines, top_rename,
                             lambda kind, node: kind == "*I" and split_node(node)[0] in own)]
            for instance, owner in pieces[name]:
                net_total, net_lines, _ = port_nets[instances[instance]][owner]
                total += net_total * scales[instances[instance]][0]
                parts.append(renamed(net_lines, renames[instance], lambda kind, node: kind == "*P"))
            write_net(handle, escape_dividers(name), total, parts)
            count += 1

        # PARTITION NETS
        for instance, module in instances.items():
            rename = renames[instance]
            for name, total, lines in partitions[module].read_nets():
                if name in merged[instance]:
                    continue
                write_net(handle, rename.net(name), float(total) * rename.capacitance,
                          [renamed(lines, rename, lambda kind, node: kind == "*P")])
                count += 1
    merged_count = sum(len(nets) for nets in merged.values())
    print(f"{args.out}: {count} nets, {len(boundary)} top nets merged with {merged_count} partition nets "
          f"of {len(instances)} instances ({', '.join(sorted(instances))})")


if __name__ == "__main__":
    try:
        main()
    except (SpefError, OSError) as error:
        print(f"flat_timing.py: {error}", file=sys.stderr)
        sys.exit(1)
