#!/usr/bin/env python3
"""Join the top's SPEF and a partition's SPEF into one SPEF of the whole die.

Flat timing links the top netlist with the partitions as hierarchical
instances. Read one SPEF a level, a net that crosses a partition pin gets the
parasitics of only one of its two sides: whichever file is read last takes
the net over. This script writes one SPEF in which each crossing net is a
single network: the top's part of the net, joined at the partition pin to
the partition's part of it (the port net of the partition's SPEF), with the
partition's nodes, pins and coupling renamed under the instance path. Every
other partition net is written under its instance path.

Usage: flat_spef.py TOP.spef PART.spef OUT.spef INST [INST ...]

Capacitances are written in pF and resistances in ohms, each file's units
applied. The script stops with an error on a line that it cannot parse, on a
partition pin of the top that the partition's SPEF does not have as a port,
and on a partition net that joins two different top nets.
"""

import re
import sys


class SpefError(Exception):
    pass


UNIT_SCALE = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Parse a SPEF file into its units, ports and nets, names expanded."""
    names = {}
    ports = []
    nets = []
    cap_unit = res_unit = None
    section = "header"
    net = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            try:
                if section == "header":
                    if line.startswith("*C_UNIT"):
                        _, value, unit = line.split()
                        cap_unit = float(value) * UNIT_SCALE[unit.upper()]
                    elif line.startswith("*R_UNIT"):
                        _, value, unit = line.split()
                        res_unit = float(value) * UNIT_SCALE[unit.upper()]
                    elif line == "*NAME_MAP":
                        section = "names"
                    elif line == "*PORTS":
                        section = "ports"
                    elif line.startswith("*D_NET"):
                        section = "nets"
                    if section != "nets":
                        continue
                if section == "names":
                    if line == "*PORTS":
                        section = "ports"
                        continue
                    if line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        key, name = line.split(None, 1)
                        names[key] = name
                        continue
                if section == "ports":
                    if line.startswith("*D_NET"):
                        section = "nets"
                    else:
                        name, direction = line.split()[:2]
                        ports.append((expand(names, name), direction))
                        continue
                # nets
                if line.startswith("*D_NET"):
                    _, name, total = line.split()[:3]
                    net = {"name": expand(names, name), "conn": [], "cap": [], "res": []}
                    nets.append(net)
                    part = None
                elif line == "*CONN":
                    part = "conn"
                elif line == "*CAP":
                    part = "cap"
                elif line == "*RES":
                    part = "res"
                elif line == "*END":
                    net = None
                    part = None
                elif part == "conn":
                    fields = line.split()
                    kind = fields[0]
                    if kind not in ("*P", "*I"):
                        raise SpefError("unknown connection")
                    net["conn"].append((kind, expand(names, fields[1]), fields[2:]))
                elif part == "cap":
                    fields = line.split()
                    if len(fields) == 3:
                        net["cap"].append((expand(names, fields[1]), None,
                                           float(fields[2]) * cap_unit))
                    elif len(fields) == 4:
                        net["cap"].append((expand(names, fields[1]), expand(names, fields[2]),
                                           float(fields[3]) * cap_unit))
                    else:
                        raise SpefError("capacitance line")
                elif part == "res":
                    fields = line.split()
                    if len(fields) != 4:
                        raise SpefError("resistance line")
                    net["res"].append((expand(names, fields[1]), expand(names, fields[2]),
                                       float(fields[3]) * res_unit))
                else:
                    raise SpefError("line outside a section")
            except (SpefError, ValueError, KeyError, TypeError) as error:
                raise SpefError("%s line %d: cannot parse %r (%s)" % (path, number, line, error))
    if cap_unit is None or res_unit is None:
        raise SpefError("%s: no *C_UNIT or *R_UNIT" % path)
    return ports, nets


def expand(names, token):
    """Replace a name-map index by its name, keeping a ':pin' or ':node' suffix"""
    if not token.startswith("*"):
        return token
    key, sep, rest = token.partition(":")
    return names[key] + sep + rest


def split_node(node):
    """'inst:pin' or 'net:3' into its two parts; a port or a net alone has no colon"""
    head, sep, tail = node.rpartition(":")
    return (head, tail) if sep else (node, None)


def main(argv):
    if len(argv) < 5:
        sys.stderr.write(__doc__)
        return 2
    top_path, part_path, out_path = argv[1:4]
    instances = argv[4:]

    top_ports, top_nets = read_spef(top_path)
    part_ports, part_nets = read_spef(part_path)
    part_port_names = {name for name, _ in part_ports}

    # Partition port -> partition net that carries it
    port_net = {}
    for index, net in enumerate(part_nets):
        for kind, node, _ in net["conn"]:
            if kind == "*P":
                port_net[node] = index

    # Top node 'INST:PORT' -> top net that reaches the partition there
    junctions = {}
    for net in top_nets:
        for kind, node, rest in net["conn"]:
            inst, pin = split_node(node)
            if kind == "*I" and inst in instances:
                if pin not in part_port_names:
                    raise SpefError("top pin %s is not a port of the partition" % node)
                junctions[node] = net["name"]

    unparasitic = sorted(node for node in junctions if node.split(":", 1)[1] not in port_net)
    if unparasitic:
        print("flat_spef: %d partition pins of the top have no port net in the partition's SPEF, "
              "first %s" % (len(unparasitic), unparasitic[0]))

    # Where each partition net goes, per instance: the top net it joins
    # (through one or more of its ports), or a net of its own
    joined = {}
    for inst in instances:
        for port, index in port_net.items():
            node = inst + ":" + port
            if node in junctions:
                top = junctions[node]
                previous = joined.get((inst, index))
                if previous is not None and previous != top:
                    raise SpefError("partition net %s joins top nets %s and %s"
                                    % (part_nets[index]["name"], previous, top))
                joined[(inst, index)] = top

    # Node names of the output, for every partition node of every instance
    def part_node(inst, index, node, base):
        net = part_nets[index]
        head, tail = split_node(node)
        top = joined.get((inst, index))
        if tail is None:
            # a port node: the joint with the top, or a node of the net alone
            if top is not None:
                return "%s:%s" % (top, junction_index(inst + ":" + node))
            return "%s/%s:%d" % (inst, net["name"], 900000 + port_index(node))
        if head == net["name"] and tail.isdigit():
            if top is not None:
                return "%s:%d" % (top, base + int(tail))
            return "%s/%s" % (inst, node)
        return "%s/%s" % (inst, node)

    # Stable numbers for joints and ports
    joint_numbers = {}

    def junction_index(node):
        if node not in joint_numbers:
            joint_numbers[node] = 800000 + len(joint_numbers)
        return joint_numbers[node]

    port_numbers = {}

    def port_index(port):
        if port not in port_numbers:
            port_numbers[port] = len(port_numbers)
        return port_numbers[port]

    # Internal nodes of a joined partition net are numbered above a base of
    # their own, so that they cannot meet the top's node numbers
    bases = {}
    for number, key in enumerate(sorted(joined, key=lambda k: (k[0], k[1]))):
        bases[key] = 1000000 * (number + 1)

    # Each partition node (per instance) by its name in the partition's file,
    # for coupling capacitances that name another net's node
    node_owner = {}
    for index, net in enumerate(part_nets):
        for kind, node, _ in net["conn"]:
            node_owner[node] = index
        for a, b, _ in net["cap"]:
            node_owner.setdefault(a, index)
        for a, b, _ in net["res"]:
            node_owner.setdefault(a, index)
            node_owner.setdefault(b, index)

    def rename_part(inst, node):
        index = node_owner.get(node)
        if index is None:
            # a node of a net without parasitics in the file: keep its path
            return "%s/%s" % (inst, node)
        return part_node(inst, index, node, bases.get((inst, index), 0))

    def rename_top(node):
        if node in junctions:
            return "%s:%s" % (junctions[node], junction_index(node))
        return node

    out_nets = {}
    order = []
    for net in top_nets:
        name = net["name"]
        entry = {"conn": [], "cap": [], "res": []}
        for kind, node, rest in net["conn"]:
            if node in junctions:
                continue
            entry["conn"].append((kind, node, rest))
        entry["cap"] = [(rename_top(a), rename_top(b) if b else None, c) for a, b, c in net["cap"]]
        entry["res"] = [(rename_top(a), rename_top(b), r) for a, b, r in net["res"]]
        out_nets[name] = entry
        order.append(name)

    for inst in instances:
        for index, net in enumerate(part_nets):
            top = joined.get((inst, index))
            if top is None:
                name = "%s/%s" % (inst, net["name"])
                entry = {"conn": [], "cap": [], "res": []}
                out_nets[name] = entry
                order.append(name)
            else:
                entry = out_nets[top]
            for kind, node, rest in net["conn"]:
                if kind == "*P":
                    continue
                entry["conn"].append((kind, "%s/%s" % (inst, node), rest))
            for a, b, c in net["cap"]:
                entry["cap"].append((rename_part(inst, a), rename_part(inst, b) if b else None, c))
            for a, b, r in net["res"]:
                entry["res"].append((rename_part(inst, a), rename_part(inst, b), r))

    with open(out_path, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "bdm_top"\n*DATE ""\n*VENDOR ""\n')
        out.write('*PROGRAM "flat_spef.py"\n*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        out.write('*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n')
        out.write("*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\n")
        for name, direction in top_ports:
            out.write("%s %s\n" % (name, direction))
        for name in order:
            entry = out_nets[name]
            total = sum(c for _, _, c in entry["cap"])
            out.write("\n*D_NET %s %.6g\n*CONN\n" % (name, total))
            for kind, node, rest in entry["conn"]:
                out.write("%s %s %s\n" % (kind, node, " ".join(rest)))
            out.write("*CAP\n")
            # A joint's capacitance comes from both files: one line a node
            grounded = {}
            coupled = []
            for a, b, c in entry["cap"]:
                if b is None:
                    grounded[a] = grounded.get(a, 0.0) + c
                else:
                    coupled.append((a, b, c))
            caps = [(a, None, c) for a, c in grounded.items()] + coupled
            for number, (a, b, c) in enumerate(caps, 1):
                if b is None:
                    out.write("%d %s %.6g\n" % (number, a, c))
                else:
                    out.write("%d %s %s %.6g\n" % (number, a, b, c))
            out.write("*RES\n")
            for number, (a, b, r) in enumerate(entry["res"], 1):
                out.write("%d %s %s %.6g\n" % (number, a, b, r))
            out.write("*END\n")
    print("flat_spef: %d top nets, %d partition nets x %d, %d joined at %d partition pins"
          % (len(top_nets), len(part_nets), len(instances), len(joined), len(junctions)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except SpefError as error:
        sys.stderr.write("flat_spef: %s\n" % error)
        sys.exit(1)
