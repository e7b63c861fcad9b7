#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_spef_join.py  wires across the slice edges, joined for flat timing
# ------------------------------------------------------------------
# Usage: flat_spef_join.py TOP.spef SLICE.spef OUT.spef INSTANCE...
#
# A net that crosses a slice's edge is cut at the slice pin: the top's
# extraction holds the part outside, the slice's the part inside. The
# timer keeps one network for each net, so the file read last wins and
# the net is timed with its pin loads alone. This writes each such net
# whole, both parts joined at the slice pin, under the top's net name,
# for the flat session to read after both extractions. Coupling
# capacitance is grounded at its own node, as the timer does by default.

import re
import sys


# inner node numbers of the joined nets: the top's keep theirs, each
# slice part is moved up by PART, and the slice pins take JUNCTION on
PART = 1000000
JUNCTION = 900000000


def fail(text):
    sys.exit("flat_spef_join: ERROR " + text)


def read_nets(path, keep):
    """Units, name map and the D_NETs of PATH for which keep(conns) holds."""
    units = {}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                units[head] = " ".join(words[1:])
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*PORTS":
                section = "ports"
            elif head == "*D_NET":
                section = "conn"
                net = {"name": words[1], "total": float(words[2]), "conns": [], "caps": [], "res": []}
            elif head == "*CONN":
                section = "conn"
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                if net is not None and keep(net["conns"]):
                    nets[net["name"]] = net
                net = None
                section = None
            elif section == "map" and head.startswith("*"):
                names[head] = words[1]
            elif section == "conn" and head in ("*I", "*P"):
                net["conns"].append(words)
            elif section == "cap" and net is not None:
                net["caps"].append(words[1:])
            elif section == "res" and net is not None:
                net["res"].append(words[1:])
    if not nets and not names:
        fail("nothing read from %s" % path)
    return units, names, nets


def local(entry, net, pins):
    """The node of a capacitance entry that belongs to the net itself."""
    for node in entry[:-1]:
        if node.split(":")[0] == net or node in pins:
            return node
    fail("capacitance %s touches no node of net %s" % (" ".join(entry), net))


def resolve(token, names):
    """A SPEF token with its name map index replaced by the name."""
    if token.startswith("*"):
        index, sep, rest = token.partition(":")
        if index not in names:
            fail("name map has no %s" % index)
        return names[index] + sep + rest
    return token


def spef_name(name):
    """An instance name as the top's SPEF writes it."""
    return re.sub(r"([\[\].$])", r"\\\1", name)


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: flat_spef_join.py TOP.spef SLICE.spef OUT.spef INSTANCE...")
    top_path, slice_path, out_path = sys.argv[1:4]
    instances = [spef_name(name) for name in sys.argv[4:]]

    # the top's map first, to know which indices stand for the slices
    top_units, top_names, _ = read_nets(top_path, lambda conns: False)
    slice_index = {index for index, name in top_names.items() if name in instances}
    if len(slice_index) != len(instances):
        fail("%d of %d slice instances in the top's name map" % (len(slice_index), len(instances)))

    def crosses(conns):
        return any(words[0] == "*I" and words[1].split(":")[0] in slice_index for words in conns)

    _, _, top_nets = read_nets(top_path, crosses)
    slice_units, slice_names, slice_nets = read_nets(
        slice_path, lambda conns: any(words[0] == "*P" for words in conns))
    if top_units != slice_units:
        fail("units differ: %s and %s" % (top_units, slice_units))

    # the slice's net of each port
    port_nets = {}
    for net in slice_nets.values():
        ports = [words[1] for words in net["conns"] if words[0] == "*P"]
        if len(ports) != 1:
            fail("slice net %s reaches %d ports" % (resolve(net["name"], slice_names), len(ports)))
        port_nets[ports[0]] = net

    with open(out_path, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "flat"\n*DATE ""\n*VENDOR ""\n*PROGRAM "flat_spef_join.py"\n')
        out.write('*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n')
        out.write("*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n")
        for unit in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
            out.write("%s %s\n" % (unit, top_units[unit]))
        out.write("\n")

        joined = 0
        open_ports = 0
        for net in top_nets.values():
            name = resolve(net["name"], top_names)
            conns = []
            caps = {}
            res = []
            total = net["total"]

            # The top's part. Each slice pin becomes an inner node of the
            # joined net, where the slice's part meets it.
            junctions = {}
            for words in net["conns"]:
                index = words[1].split(":")[0]
                if words[0] == "*I" and index in slice_index:
                    junctions[words[1]] = len(junctions)
                else:
                    conns.append(" ".join([words[0], resolve(words[1], top_names)] + words[2:]))

            def top_node(token):
                if token in junctions:
                    return "%s:%d" % (name, JUNCTION + junctions[token])
                return resolve(token, top_names)

            own = {words[1] for words in net["conns"]}
            for entry in net["caps"]:
                node = top_node(local(entry, net["name"], own))
                caps[node] = caps.get(node, 0.0) + float(entry[-1])
            for entry in net["res"]:
                res.append((top_node(entry[0]), top_node(entry[1]), entry[2]))

            # the slice's part behind each pin, its inner nodes renumbered
            for token, number in junctions.items():
                index, _, port = token.partition(":")
                instance = top_names[index]
                # A port that nothing inside the slice reads has no net there.
                if port not in port_nets:
                    open_ports += 1
                    continue
                inner = port_nets[port]
                total += inner["total"]
                base = (number + 1) * PART

                def slice_node(item):
                    if item == port:
                        return "%s:%d" % (name, JUNCTION + number)
                    owner, _, rest = item.partition(":")
                    if owner == inner["name"]:
                        if int(rest) >= PART:
                            fail("slice node %s out of range" % item)
                        return "%s:%d" % (name, base + int(rest))
                    return "%s/%s" % (instance, resolve(item, slice_names))

                for words in inner["conns"]:
                    if words[0] == "*I":
                        conns.append(" ".join(["*I", slice_node(words[1])] + words[2:]))
                inner_own = {words[1] for words in inner["conns"]} | {port}
                for entry in inner["caps"]:
                    node = slice_node(local(entry, inner["name"], inner_own))
                    caps[node] = caps.get(node, 0.0) + float(entry[-1])
                for entry in inner["res"]:
                    res.append((slice_node(entry[0]), slice_node(entry[1]), entry[2]))

            out.write("*D_NET %s %g\n*CONN\n" % (name, total))
            for conn in conns:
                out.write(conn + "\n")
            out.write("*CAP\n")
            for number, (node, value) in enumerate(caps.items(), 1):
                out.write("%d %s %g\n" % (number, node, value))
            out.write("*RES\n")
            for number, (first, second, value) in enumerate(res, 1):
                out.write("%d %s %s %s\n" % (number, first, second, value))
            out.write("*END\n\n")
            joined += 1

    print("flat_spef_join: %d nets joined across the edges of %d slices, %d slice pins with no net inside"
          % (joined, len(instances), open_ports))


if __name__ == "__main__":
    main()
