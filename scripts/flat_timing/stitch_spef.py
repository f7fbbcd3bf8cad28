#!/usr/bin/env python3
# Usage: stitch_spef.py TOP.spef PARTITION.spef INSTANCE_PATTERN TOP_OUT.spef PARTITION_OUT.spef

import re
import sys

# OpenSTA does not join a partition's port net, read with -path, to the top net that it continues.
# The driver is then timed with the wire of its own level alone, and the loads beyond the boundary
# are reported as unannotated. Each port net of the partition is therefore joined to the top net at
# its instance pin, and the partition's SPEF keeps only its inner nets.

SECTION = re.compile(r"^\*(CONN|CAP|RES|INDUC)\b")


def read_spef(path):
    with open(path) as spef:
        chunks = re.split(r"^(?=\*D_NET\s)", spef.read(), flags=re.M)
    names = {}
    head = []
    section = None
    for line in chunks[0].splitlines():
        fields = line.split()
        if fields and re.match(r"^\*[A-Z_]+$", fields[0]):
            section = fields[0]
        if section == "*NAME_MAP":
            if len(fields) == 2 and re.match(r"^\*\d+$", fields[0]):
                names[fields[0]] = fields[1]
            continue
        if section == "*PORTS" and fields and fields[0] != "*PORTS":
            line = " ".join(unmap(field, names) for field in fields)
        head.append(line)
    nets = [parse_net(chunk, names) for chunk in chunks[1:]]
    return "\n".join(head).rstrip() + "\n", nets


def unmap(token, names):
    match = re.match(r"^(\*\d+)(.*)$", token)
    if match and match.group(1) in names:
        return names[match.group(1)] + match.group(2)
    return token


def parse_net(block, names):
    lines = [line for line in block.strip().splitlines() if line.strip()]
    header = lines[0].split()
    net = {"name": unmap(header[1], names), "cap": float(header[2]), "conn": [], "cap_lines": [], "res_lines": []}
    section = None
    for line in lines[1:]:
        fields = line.split()
        if fields[0] == "*END":
            break
        if SECTION.match(fields[0]):
            section = fields[0][1:]
            continue
        fields = [unmap(field, names) for field in fields]
        if section == "CONN":
            net["conn"].append(fields)
        elif section == "CAP":
            net["cap_lines"].append(fields[1:])
        elif section == "RES":
            net["res_lines"].append(fields[1:])
    return net


def write_net(out, net):
    out.write(f"\n*D_NET {net['name']} {net['cap']:.6g}\n*CONN\n")
    for fields in net["conn"]:
        out.write(" ".join(fields) + "\n")
    if net["cap_lines"]:
        out.write("*CAP\n")
        for index, fields in enumerate(net["cap_lines"], 1):
            out.write(f"{index} {' '.join(fields)}\n")
    if net["res_lines"]:
        out.write("*RES\n")
        for index, fields in enumerate(net["res_lines"], 1):
            out.write(f"{index} {' '.join(fields)}\n")
    out.write("*END\n")


# A bus bit may be written with or without escaped brackets.
def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def port_of(net):
    ports = [fields[1] for fields in net["conn"] if fields[0] == "*P"]
    return ports[0] if ports else None


# Nodes of a partition's port net as nodes of the top net: the port becomes the instance pin,
# inner nodes take new numbers on the top net, and cell pins get the instance path.
def join(top_net, port_net, instance, junction, first_index):
    numbers = {}

    def node(token):
        if token == port_net["port"]:
            return junction
        owner, _, suffix = token.rpartition(":")
        if owner == port_net["name"] and suffix.isdigit():
            if suffix not in numbers:
                numbers[suffix] = first_index + len(numbers)
            return f"{top_net['name']}:{numbers[suffix]}"
        return f"{instance}/{token}"

    for fields in port_net["conn"]:
        if fields[0] == "*I":
            top_net["conn"].append(["*I", node(fields[1])] + fields[2:])
    # A coupling capacitance counts to ground, as OpenSTA counts it by default.
    for fields in port_net["cap_lines"]:
        top_net["cap_lines"].append([node(fields[0]), fields[-1]])
    for fields in port_net["res_lines"]:
        top_net["res_lines"].append([node(fields[0]), node(fields[1]), fields[2]])
    top_net["cap"] += port_net["cap"]
    return first_index + len(numbers)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: stitch_spef.py TOP.spef PARTITION.spef INSTANCE_PATTERN TOP_OUT.spef PARTITION_OUT.spef")
    top_path, partition_path, pattern, top_out, partition_out = sys.argv[1:]
    instance_name = re.compile(pattern)
    top_head, top_nets = read_spef(top_path)
    partition_head, partition_nets = read_spef(partition_path)

    port_nets = {}
    inner_nets = []
    for net in partition_nets:
        port = port_of(net)
        if port is None:
            inner_nets.append(net)
        else:
            net["port"] = port
            port_nets[plain(port)] = net

    joined = 0
    instances = set()
    for net in top_nets:
        first_index = 1 + max([int(token.rpartition(":")[2]) for fields in net["cap_lines"] + net["res_lines"]
                               for token in fields[:-1] if token.startswith(net["name"] + ":")
                               and token.rpartition(":")[2].isdigit()] + [0])
        for fields in list(net["conn"]):
            instance, _, pin = fields[1].rpartition(":")
            if fields[0] != "*I" or not instance_name.fullmatch(instance):
                continue
            instances.add(instance)
            if plain(pin) in port_nets:
                first_index = join(net, port_nets[plain(pin)], instance, fields[1], first_index)
                joined += 1

    if not instances or not joined:
        sys.exit(f"no port net of {partition_path} joins a pin of an instance matching {pattern} in {top_path}")
    with open(top_out, "w") as out:
        out.write(top_head)
        for net in top_nets:
            write_net(out, net)
    with open(partition_out, "w") as out:
        out.write(partition_head)
        for net in inner_nets:
            write_net(out, net)
    print(f"{joined} port nets of {len(instances)} instances joined to top nets, {len(port_nets)} port nets "
          f"and {len(inner_nets)} inner nets in the partition")


if __name__ == "__main__":
    main()
