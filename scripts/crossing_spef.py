#!/usr/bin/env python3
# ============================================================================
# crossing_spef.py : stitched parasitics of the partition crossing nets
# ============================================================================

"""Writes one SPEF holding every net that crosses a partition boundary, with
the top's wire and the partition's wire joined at the partition pin.

OpenSTA keys the parasitics of a net on its highest hierarchical net, so a
partition's port net read with read_spef -path replaces the top's wire of the
same net, or is replaced by it. Read after both, this file gives each such
net its whole wire.
"""

import argparse
import sys

HEADER_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT")


class SpefError(Exception):
    pass


def plain(name):
    """A name without its escapes, to match a pin of the top to a port of a partition."""
    return name.replace("\\", "")


def without_coordinates(attributes):
    words = attributes.split()
    while "*C" in words:
        at = words.index("*C")
        del words[at:at + 3]
    return " ".join(words)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Net:
    def __init__(self, name):
        self.name = name
        self.ports = []      # (port, direction, attributes)
        self.pins = []       # (node, direction, attributes)
        self.caps = []       # (node, other node or None, value)
        self.resistors = []  # (node, node, value)


def read_spef(path):
    try:
        stream = open(path)
    except OSError as error:
        raise SpefError(f"cannot read {path}: {error.strerror}")
    header, names, nets = {}, {}, {}
    section, net = None, None

    def expand(token):
        if not token.startswith("*"):
            return token
        head, colon, tail = token.partition(":")
        if head not in names:
            raise SpefError(f"{path}: name {head} is not in the name map")
        return names[head] + colon + tail

    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            try:
                if key == "*NAME_MAP":
                    section = "names"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    net = Net(expand(words[1]))
                    if net.name in nets:
                        raise SpefError(f"net {net.name} is given twice")
                    nets[net.name] = net
                    section = "net"
                elif key in ("*CONN", "*CAP", "*RES"):
                    if net is None:
                        raise SpefError(f"{key} outside a net")
                    section = key
                elif key == "*END":
                    net, section = None, None
                elif key in HEADER_KEYS:
                    header[key] = " ".join(words[1:])
                elif key in ("*R_NET", "*D_PNET", "*R_PNET", "*INDUC"):
                    raise SpefError(f"{key} is not supported")
                elif section == "names":
                    names[key] = words[1]
                elif section == "*CONN" and key in ("*P", "*I"):
                    entry = (expand(words[1]), words[2], without_coordinates(" ".join(words[3:])))
                    (net.ports if key == "*P" else net.pins).append(entry)
                elif section == "*CONN" and key == "*N":
                    continue
                elif section == "*CAP" and len(words) == 3:
                    net.caps.append((expand(words[1]), None, float(words[2])))
                elif section == "*CAP" and len(words) == 4:
                    net.caps.append((expand(words[1]), expand(words[2]), float(words[3])))
                elif section == "*RES" and len(words) == 4:
                    net.resistors.append((expand(words[1]), expand(words[2]), float(words[3])))
                elif section in ("ports", None) or key.startswith("*"):
                    continue
                else:
                    raise SpefError(f"line not understood: {line.strip()}")
            except (IndexError, ValueError):
                raise SpefError(f"{path} line {number}: line not understood: {line.strip()}")
            except SpefError as error:
                raise SpefError(f"{path} line {number}: {error}")
    if net is not None:
        raise SpefError(f"{path}: net {net.name} has no *END")
    if not nets:
        raise SpefError(f"{path} holds no net")
    return header, nets


# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

def own_nodes(net):
    nodes = {node for node, _, _ in net.pins} | {port for port, _, _ in net.ports}
    for first, second, _ in net.resistors:
        nodes.update((first, second))
    return nodes


def stitch(top, partitions):
    """top: nets of the top; partitions: {instance: nets}. Returns the merged nets."""
    junctions = {}
    for net in top.values():
        for node, _, _ in net.pins:
            instance, _, pin = node.rpartition(":")
            if instance in partitions:
                if (instance, plain(pin)) in junctions:
                    raise SpefError(f"pin {node} is on two top nets")
                junctions[(instance, plain(pin))] = net.name

    merged = {}
    for instance, nets in partitions.items():
        for net in nets.values():
            if not net.ports:
                continue
            owners = {junctions.get((instance, plain(port))) for port, _, _ in net.ports}
            if None in owners:
                continue
            if len(owners) > 1:
                raise SpefError(f"{instance}/{net.name} joins top nets {sorted(owners)}, a feedthrough")
            merged.setdefault(owners.pop(), []).append((instance, net))

    stitched = []
    for name, parts in sorted(merged.items()):
        stitched.append(join(top[name], parts))
    return stitched, len(junctions)


def join(top_net, parts):
    """One net of the top's wire and the partition wires behind its pins.

    Partition nodes are named by the partition's own nets (u_slice0/NET:N), so
    that no node name depends on the top net's name, which OpenSTA would read
    as a pin when an instance has the same name.
    """
    result = Net(top_net.name)
    counter = iter(range(9_000_000, 10_000_000))
    fresh = {}

    def internal(key, net_path):
        if key not in fresh:
            fresh[key] = f"{net_path}:{next(counter)}"
        return fresh[key]

    owner = {(instance, plain(port)): f"{instance}/{net.name}"
             for instance, net in parts for port, _, _ in net.ports}

    def top_node(node):
        instance, _, pin = node.rpartition(":")
        key = (instance, plain(pin))
        return internal(("junction",) + key, owner[key]) if key in owner else node

    # Coupling capacitors become ground capacitors on this net's own node,
    # as OpenSTA reduces them when it reads a SPEF without coupling
    result.ports = list(top_net.ports)
    result.pins = [entry for entry in top_net.pins if top_node(entry[0]) == entry[0]]
    result.resistors = [(top_node(a), top_node(b), value) for a, b, value in top_net.resistors]
    nodes = own_nodes(top_net)
    for node, other, value in top_net.caps:
        result.caps.append((top_node(node if other is None or node in nodes else other), None, value))

    for instance, net in parts:
        pins = {node for node, _, _ in net.pins}
        ports = {port for port, _, _ in net.ports}
        path = f"{instance}/{net.name}"

        def partition_node(node):
            if node in ports:
                key = (instance, plain(node))
                return internal(("junction",) + key, owner[key])
            if node in pins:
                return f"{instance}/{node}"
            name, _, index = node.rpartition(":")
            if name == net.name and index.isdigit():
                return f"{path}:{index}"
            return internal((instance, net.name, node), path)

        result.pins += [(partition_node(node), direction, attributes)
                        for node, direction, attributes in net.pins]
        result.resistors += [(partition_node(a), partition_node(b), value) for a, b, value in net.resistors]
        nodes = own_nodes(net)
        for node, other, value in net.caps:
            result.caps.append((partition_node(node if other is None or node in nodes else other), None, value))

    # A junction without a resistor to it would leave the two wires apart
    touched = {node for a, b, _ in result.resistors for node in (a, b)}
    for key, node in fresh.items():
        if key[0] == "junction" and node not in touched:
            raise SpefError(f"net {top_net.name}: pin {key[1]}/{key[2]} has no wire on one side")
    return result


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def write_spef(path, header, nets):
    with open(path, "w") as stream:
        stream.write('*SPEF "ieee 1481-1999"\n*DESIGN "pilica_ilm"\n*DATE ""\n*VENDOR ""\n'
                     '*PROGRAM "crossing_spef.py"\n*VERSION "1.0"\n')
        stream.write('*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        for key in HEADER_KEYS:
            stream.write(f"{key} {header[key]}\n")
        stream.write("*L_UNIT 1 HENRY\n")
        for net in nets:
            total = sum(value for _, _, value in net.caps)
            stream.write(f"\n*D_NET {net.name} {total:.6g}\n*CONN\n")
            for port, direction, attributes in net.ports:
                stream.write(f"*P {port} {direction} {attributes}".rstrip() + "\n")
            for node, direction, attributes in net.pins:
                stream.write(f"*I {node} {direction} {attributes}".rstrip() + "\n")
            stream.write("*CAP\n")
            for index, (node, _, value) in enumerate(net.caps, 1):
                stream.write(f"{index} {node} {value:.6g}\n")
            stream.write("*RES\n")
            for index, (first, second, value) in enumerate(net.resistors, 1):
                stream.write(f"{index} {first} {second} {value:.6g}\n")
            stream.write("*END\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top", help="the top's SPEF")
    parser.add_argument("partition", nargs="+", help="INSTANCE=SPEF of each partition instance")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        header, top = read_spef(arguments.top)
        partitions, cache = {}, {}
        for entry in arguments.partition:
            instance, equals, path = entry.partition("=")
            if not equals or not instance or not path:
                raise SpefError(f"partition {entry!r} is not INSTANCE=SPEF")
            if path not in cache:
                cache[path] = read_spef(path)
            own_header, nets = cache[path]
            for key in HEADER_KEYS:
                if own_header.get(key) != header.get(key):
                    raise SpefError(f"{path} has {key} {own_header.get(key)}, the top {header.get(key)}")
            partitions[instance] = nets
        stitched, pins = stitch(top, partitions)
        if not stitched:
            raise SpefError("no net crosses a partition boundary")
        write_spef(arguments.output, header, stitched)
    except SpefError as error:
        print(f"FAIL crossing parasitics: {error}")
        return 1
    print(f"crossing parasitics: {len(stitched)} nets over {pins} partition pins, in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
