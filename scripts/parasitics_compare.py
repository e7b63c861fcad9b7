#!/usr/bin/env python3
# ------------------------------------------------------------------
# parasitics_compare.py  three extractions of one routed layout, compared
# ------------------------------------------------------------------
# Reads sign-off's extraction, the layout flow's extraction and the
# global-route estimate of one layout (SPEF), with the routed DEF and
# the technology LEF. Writes reStructuredText tables to standard output
# or --out, and one CSV line for each net to --csv.

import argparse
import csv
import hashlib
import math
import os
import re
import sys
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

LENGTH_CLASSES = (("short", 0.0, 10.0), ("medium", 10.0, 100.0), ("long", 100.0, math.inf))
EXTRACTIONS = ("signoff", "flow", "estimate")
TITLES = {"signoff": "sign-off", "flow": "layout flow", "estimate": "global-route estimate"}
FILE_TITLES = {"signoff": "sign-off's extraction", "flow": "the layout flow's extraction",
               "estimate": "the global-route estimate"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ESCAPE = re.compile(r"\\(.)")


class InputError(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name)


def where(path, number):
    return "%s:%d" % (path, number)


# ==================================================================
# Technology LEF
# ==================================================================

def read_lef(path):
    """Routing layers in order, cut layers in order, and LEF vias."""
    kinds = {}
    order = []
    vias = {}
    block = None
    name = None
    layers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if block is None:
                if words[0] == "LAYER" and len(words) == 2:
                    block, name = "layer", words[1]
                    order.append(name)
                elif words[0] == "VIA" and len(words) >= 2:
                    block, name, layers = "via", words[1], []
                elif words[0] in ("VIARULE", "SITE", "MACRO", "SPACINGTABLE", "NONDEFAULTRULE"):
                    block, name = "other", words[1] if len(words) > 1 else ""
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == name:
                if block == "via":
                    vias[name] = layers
                block = None
                continue
            if block == "layer" and words[0] == "TYPE":
                kinds[name] = words[1]
            elif block == "via" and words[0] == "LAYER":
                layers.append(words[1])
    routing = [layer for layer in order if kinds.get(layer) == "ROUTING"]
    cuts = [layer for layer in order if kinds.get(layer) == "CUT"]
    if not routing or not cuts:
        raise InputError("%s: no routing or cut layers found" % path)
    return routing, cuts, vias


def via_layers(name, layers, routing, cuts, origin):
    """Bottom metal, cut and top metal of a via from its layer list."""
    cut = [layer for layer in layers if layer in cuts]
    metal = sorted({layer for layer in layers if layer in routing}, key=routing.index)
    if len(cut) < 1 or len(set(cut)) != 1 or len(metal) != 2:
        raise InputError("%s: via %s has layers %s, not two metals and one cut" % (origin, name, layers))
    return metal[0], cut[0], metal[1]


# ==================================================================
# Routed DEF
# ==================================================================

def def_vias(lines, path, start, routing, cuts):
    vias = {}
    text = []
    for offset, line in enumerate(lines):
        if line.startswith("END VIAS"):
            break
        text.append((start + offset, line))
    statement = []
    first = None
    for number, line in text:
        words = line.split()
        if not statement:
            first = number
        statement.extend(words)
        if statement and statement[-1] == ";":
            if statement[0] != "-":
                raise InputError("%s: cannot parse via definition" % where(path, first))
            name = statement[1]
            layers = []
            index = 2
            while index < len(statement):
                if statement[index] == "+" and statement[index + 1] == "LAYERS":
                    layers.extend(statement[index + 2:index + 5])
                    index += 5
                elif statement[index] == "+" and statement[index + 1] in ("RECT", "POLYGON"):
                    layers.append(statement[index + 2])
                    index += 3
                else:
                    index += 1
            vias[name] = via_layers(name, layers, routing, cuts, where(path, first))
            statement = []
    if statement:
        raise InputError("%s: via definition not closed" % where(path, first))
    return vias


def route_lengths(tokens, path, number, net, lengths, counts, units, routing, cuts, vias):
    """Wire length per metal and vias per cut of one net's ROUTED paths."""
    index = 0
    total = len(tokens)
    layer = None
    last = None

    def fail(text):
        raise InputError("%s: net %s: %s (near '%s')" % (where(path, number), net, text,
                                                        " ".join(tokens[max(0, index - 4):index + 4])))

    def point(at):
        if tokens[at] != "(":
            fail("expected a point")
        if ")" not in tokens[at:at + 6]:
            fail("point not closed")
        close = tokens.index(")", at)
        values = tokens[at + 1:close]
        if len(values) not in (2, 3):
            fail("point with %d values" % len(values))
        try:
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
        except (ValueError, TypeError):
            fail("coordinate is not an integer")
        return (x, y), close + 1

    while index < total:
        word = tokens[index]
        if word == "NEW" or index == 0:
            if word == "NEW":
                index += 1
            layer = tokens[index]
            if layer not in routing:
                fail("unknown layer %s" % layer)
            index += 1
            last = None
            while index < total and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if tokens[index] == "TAPER" else 2
            last, index = point(index)
            continue
        if word == "(":
            here, index = point(index)
            if here[0] != last[0] and here[1] != last[1]:
                fail("diagonal wire")
            lengths[layer] += (abs(here[0] - last[0]) + abs(here[1] - last[1])) / units
            last = here
        elif word == "RECT":
            index += 7
            if tokens[index - 1] != ")":
                fail("cannot parse RECT")
        elif word == "VIRTUAL":
            last, index = point(index + 1)
        elif word == "MASK":
            index += 2
        elif word in ORIENTATIONS:
            index += 1
        else:
            if word not in vias:
                fail("via %s is defined neither in the DEF nor in the LEF" % word)
            bottom, cut, top = vias[word]
            if layer not in (bottom, top):
                fail("via %s does not land on %s" % (word, layer))
            counts[cut] += 1
            layer = top if layer == bottom else bottom
            index += 1


def read_def(path, lef_path):
    routing, cuts, lef_vias = read_lef(lef_path)
    vias = {}
    for name, layers in lef_vias.items():
        if any(layer in cuts for layer in layers):
            vias[name] = via_layers(name, layers, routing, cuts, lef_path)
    units = None
    declared = None
    nets = {}
    section = None
    statement = []
    first = 0
    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("VIAS "):
                vias.update(def_vias(lines[number:], path, number + 1, routing, cuts))
            elif line.startswith("NETS "):
                if units is None:
                    raise InputError("%s: NETS before UNITS DISTANCE MICRONS" % where(path, number))
                section = "nets"
                declared = int(line.split()[1])
            continue
        if line.startswith("END NETS"):
            section = "done"
            break
        words = line.split()
        if not words:
            continue
        if not statement:
            first = number
            if words[0] != "-":
                raise InputError("%s: expected a net" % where(path, number))
        statement.extend(words)
        if statement[-1] != ";":
            continue
        name = plain(statement[1])
        lengths = dict.fromkeys(routing, 0.0)
        counts = dict.fromkeys(cuts, 0)
        index = statement.index("+") if "+" in statement else len(statement) - 1
        while index < len(statement) - 1:
            key = statement[index + 1]
            end = index + 2
            while end < len(statement) - 1 and statement[end] != "+":
                end += 1
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                try:
                    route_lengths(statement[index + 2:end], path, first, name, lengths, counts, units, routing, cuts,
                                  vias)
                except IndexError:
                    raise InputError("%s: route of net %s ends early" % (where(path, first), name))
            elif key in ("SUBNET", "VPIN", "SHIELDNET"):
                raise InputError("%s: net %s has %s, which this script does not read" % (where(path, first), name, key))
            index = end
        nets[name] = (lengths, counts)
        statement = []
    if units is None:
        raise InputError("%s: no UNITS DISTANCE MICRONS" % path)
    if section != "done":
        raise InputError("%s: NETS section missing or not closed" % path)
    if statement:
        raise InputError("%s: net not closed" % where(path, first))
    if len(nets) != declared:
        raise InputError("%s: NETS declares %d nets, %d read" % (path, declared, len(nets)))
    return {"routing": routing, "cuts": cuts, "nets": nets}


# ==================================================================
# SPEF
# ==================================================================

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}
UNIT_SCALE = {"PF": 1.0, "FF": 1e-3, "NF": 1e3, "UF": 1e6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def elmore(root, nodes, resistors, capacitance, moved):
    """Elmore delay to every node from root, or the reason there is none."""
    neighbours = {}
    for first, second, value in resistors:
        neighbours.setdefault(first, []).append((second, value))
        neighbours.setdefault(second, []).append((first, value))
    parent = {root: (None, 0.0)}
    order = [root]
    seen_edges = 0
    for node in order:
        for other, value in neighbours.get(node, ()):
            if other in parent:
                continue
            parent[other] = (node, value)
            order.append(other)
    for node in order:
        seen_edges += len(neighbours.get(node, ()))
    if seen_edges // 2 != len(order) - 1:
        return "loop", None, None, None
    cap = dict(capacitance)
    if moved:
        # half of each node's coupling moves to the driver-side end of
        # the resistor that joins the node to the tree
        for node, value in moved.items():
            upstream = parent.get(node, (None,))[0]
            if upstream is not None:
                cap[node] = cap.get(node, 0.0) - value / 2
                cap[upstream] = cap.get(upstream, 0.0) + value / 2
    downstream = {}
    for node in reversed(order):
        downstream[node] = downstream.get(node, 0.0) + cap.get(node, 0.0)
        upstream = parent[node][0]
        if upstream is not None:
            downstream[upstream] = downstream.get(upstream, 0.0) + downstream[node]
    delay = {root: 0.0}
    for node in order[1:]:
        upstream, value = parent[node]
        delay[node] = delay[upstream] + value * downstream[node]
    floating = len(nodes) - len(order)
    return None, delay, floating, parent


def inner(node, prefix):
    """An inner node of the net, seen only in a coupling entry."""
    return node.startswith(prefix) and node[len(prefix):].isdigit()


def finish_net(net, path, centred):
    """Totals and Elmore delays of one net."""
    own = net["own"]
    coupling = {}
    for number, first, second, value in net["couplings"]:
        first_own = first in own or inner(first, net["prefix"])
        second_own = second in own or inner(second, net["prefix"])
        if first_own == second_own:
            raise InputError("%s: coupling %s %s does not join this net to another"
                             % (where(path, number), first, second))
        node = first if first_own else second
        coupling[node] = coupling.get(node, 0.0) + value
        own.add(node)
    feeding = {}
    for first, second, _ in net["resistors"]:
        feeding.setdefault(second, []).append(first)
    ground = net["ground"]
    capacitance = dict(ground)
    for node, value in coupling.items():
        capacitance[node] = capacitance.get(node, 0.0) + value
    ground_total = sum(ground.values())
    coupling_total = sum(coupling.values())
    result = {
        "header": net["header"],
        "ground": ground_total,
        "coupling": coupling_total,
        "total": ground_total + coupling_total,
        "resistance": sum(value for _, _, value in net["resistors"]),
        "loads": len(net["loads"]),
        "status": None,
        "elmore": None,
        "centred": None,
        "far_end": 0.0,
    }
    if len(net["drivers"]) != 1:
        result["status"] = "no driver" if not net["drivers"] else "several drivers"
        return result
    if not net["loads"]:
        result["status"] = "no load"
        return result
    driver = net["drivers"][0]
    status, delay, floating, parent = elmore(driver, own, net["resistors"], capacitance, None)
    if status:
        result["status"] = status
        return result
    missing = [load for load in net["loads"] if load not in delay]
    if missing:
        result["status"] = "disconnected load"
        return result
    if floating:
        result["status"] = "floating node"
        return result
    result["elmore"] = max(delay[load] for load in net["loads"])
    for node, value in coupling.items():
        if feeding.get(node) == [parent[node][0]]:
            result["far_end"] += value
    if centred:
        _, delay, _, _ = elmore(driver, own, net["resistors"], capacitance, coupling)
        result["centred"] = max(delay[load] for load in net["loads"])
    return result


def read_spef(path, centred):
    units = {}
    names = {}
    nets = {}
    histogram = Counter()
    section = "header"
    net = None
    delimiter = ":"

    def node_name(token, number):
        if token[0] != "*":
            return plain(token)
        head, sep, tail = token[1:].partition(delimiter)
        if head not in names:
            raise InputError("%s: %s is not in the name map" % (where(path, number), token))
        return names[head] + (":" if sep else "") + tail

    def number_of(text, number):
        try:
            return float(text)
        except ValueError:
            raise InputError("%s: '%s' is not a number" % (where(path, number), text))

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if section in ("cap", "res"):
                if key[0] != "*":
                    if section == "cap" and len(words) == 3:
                        node = node_name(words[1], number)
                        net["ground"][node] = net["ground"].get(node, 0.0) + number_of(words[2], number) * units["C"]
                        net["own"].add(node)
                    elif section == "cap" and len(words) == 4:
                        net["couplings"].append((number, node_name(words[1], number), node_name(words[2], number),
                                                 number_of(words[3], number) * units["C"]))
                    elif section == "res" and len(words) == 4:
                        first = node_name(words[1], number)
                        second = node_name(words[2], number)
                        value = number_of(words[3], number) * units["R"]
                        net["resistors"].append((first, second, value))
                        net["own"].update((first, second))
                        histogram[words[3]] += 1
                    else:
                        raise InputError("%s: cannot parse '%s'" % (where(path, number), line.strip()))
                    continue
            if section == "conn" and key in ("*P", "*I"):
                if len(words) < 3 or words[2] not in ("I", "O", "B"):
                    raise InputError("%s: cannot parse '%s'" % (where(path, number), line.strip()))
                pin = node_name(words[1], number)
                net["own"].add(pin)
                drives = (words[2] == "O") == (key == "*I")
                if words[2] == "B":
                    net["drivers"].append(pin)
                    net["loads"].append(pin)
                elif drives:
                    net["drivers"].append(pin)
                else:
                    net["loads"].append(pin)
                continue
            if key == "*D_NET":
                if net is not None or len(words) != 3:
                    raise InputError("%s: unexpected *D_NET" % where(path, number))
                if "C" not in units or "R" not in units:
                    raise InputError("%s: *C_UNIT or *R_UNIT missing before the first net" % where(path, number))
                name = node_name(words[1], number)
                if name in nets:
                    raise InputError("%s: net %s appears twice" % (where(path, number), name))
                net = {"name": name, "header": number_of(words[2], number) * units["C"], "own": set(),
                       "ground": {}, "couplings": [], "resistors": [], "drivers": [], "loads": [],
                       "prefix": name + ":", "start": number}
                section = "net"
            elif key == "*CONN" and net is not None:
                section = "conn"
            elif key == "*CAP" and net is not None:
                section = "cap"
            elif key == "*RES" and net is not None:
                section = "res"
            elif key == "*END" and net is not None:
                nets[net["name"]] = finish_net(net, path, centred)
                net = None
                section = "nets"
            elif key == "*NAME_MAP" and section == "header":
                section = "map"
            elif key == "*PORTS" and section in ("header", "map"):
                section = "ports"
            elif key in ("*C_UNIT", "*R_UNIT") and section == "header":
                if len(words) != 3 or words[2].upper() not in UNIT_SCALE:
                    raise InputError("%s: cannot parse '%s'" % (where(path, number), line.strip()))
                units[key[1]] = number_of(words[1], number) * UNIT_SCALE[words[2].upper()]
            elif key == "*DELIMITER" and section == "header" and len(words) == 2:
                delimiter = words[1]
            elif section == "header" and key in HEADER_KEYS:
                pass
            elif section == "map" and len(words) == 2 and key[0] == "*":
                names[key[1:]] = plain(words[1])
            elif section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                pass
            else:
                raise InputError("%s: cannot parse '%s'" % (where(path, number), line.strip()))
    if net is not None:
        raise InputError("%s: file ends inside net %s (begun at line %d)" % (path, net["name"], net["start"]))
    if not nets:
        raise InputError("%s: no nets" % path)
    return {"nets": nets, "histogram": histogram}


# ==================================================================
# Statistics
# ==================================================================

def percentile(values, fraction):
    """Linear interpolation between closest ranks."""
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def spread(values):
    if not values:
        return ("-", "-", "-")
    return tuple("%.3f" % percentile(values, fraction) for fraction in (0.1, 0.5, 0.9))


def median(values):
    return percentile(values, 0.5) if values else None


def table(title, header, rows, note=None):
    """A reStructuredText simple table."""
    text = [title, "-" * len(title), ""]
    if note:
        text += [note, ""]
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text.append(rule)
    text.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    text.append(rule)
    for row in cells[1:]:
        text.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    text.append("")
    return "\n".join(text)


def length_class(length):
    for name, low, high in LENGTH_CLASSES:
        if low <= length < high:
            return name
    return None


def ratio(top, bottom):
    if top is None or bottom is None or bottom <= 0:
        return None
    return top / bottom


# ==================================================================
# Tables
# ==================================================================

def net_totals(common, layout, spefs):
    rows = []
    quantities = (("total C", "total"), ("total R", "resistance"), ("coupling C", "coupling"))
    classes = [("all", None)] + [(name, name) for name, _, _ in LENGTH_CLASSES]
    for class_title, class_name in classes:
        names = [name for name in common if class_name is None or layout[name]["class"] == class_name]
        for quantity_title, field in quantities:
            for extraction in ("flow", "estimate"):
                if field == "coupling" and extraction == "estimate":
                    continue
                values = []
                for name in names:
                    if name not in spefs[extraction]["nets"]:
                        continue
                    value = ratio(spefs[extraction]["nets"][name][field], spefs["signoff"]["nets"][name][field])
                    if value is not None:
                        values.append(value)
                low, middle, high = spread(values)
                rows.append((class_title, len(names), "%s / sign-off" % TITLES[extraction], quantity_title,
                             len(values), middle, low, high))
    return table("Net totals against sign-off",
                 ["Class", "Nets", "Ratio", "Quantity", "Ratios", "Median", "P10", "P90"], rows,
                 "Each net's total against sign-off's. Nets counts the nets of the class found in the DEF and "
                 "in sign-off's and the layout flow's extraction, Ratios those with a ratio (the estimate holds "
                 "the net and sign-off's value is above zero). Coupling C is the sum of the net's own side of "
                 "its coupling entries. Short is under 10 um of routed wire, medium 10 to 100 um, long 100 um "
                 "and more. Percentiles interpolate linearly between closest ranks.")


def layer_rc(common, layout, spefs, routing):
    groups = []
    for layer in routing:
        for class_title, test in (("short", lambda length: length <= 10.0), ("long", lambda length: length >= 20.0)):
            names = [name for name in common
                     if layout[name]["dominant"] == layer and layout[name]["share"] >= 0.9
                     and layout[name]["length"] > 0 and test(layout[name]["length"])]
            if names:
                groups.append((layer, class_title, names))
    text = []
    for field, scale, title, unit in (("resistance", 1.0, "Resistance", "ohm/um"),
                                      ("total", 1000.0, "Capacitance", "fF/um")):
        rows = []
        for layer, class_title, names in groups:
            row = [layer, class_title, len(names)]
            for extraction in EXTRACTIONS:
                values = [spefs[extraction]["nets"][name][field] * scale / layout[name]["length"]
                          for name in names if name in spefs[extraction]["nets"]]
                row.append("%.3f" % median(values) if values else "-")
            for extraction in ("flow", "estimate"):
                ratios = [ratio(spefs[extraction]["nets"][name][field], spefs["signoff"]["nets"][name][field])
                          for name in names if name in spefs[extraction]["nets"]]
                ratios = [value for value in ratios if value is not None]
                row.append("%.3f" % median(ratios) if ratios else "-")
            rows.append(row)
        note = ("Nets with at least 90%% of their routed wire on one layer, either at most 10 um (short) or at "
                "least 20 um (long) long. Each net's total %s over its routed length in %s, as the median "
                "of the nets. The pin-to-wire end stubs and the vias are included, so short nets read higher. "
                "The ratio columns are medians of each net's ratio to sign-off's value."
                % ("resistance" if field == "resistance" else "capacitance, ground and coupling,", unit))
        text.append(table("%s per micron by layer" % title,
                          ["Layer", "Class", "Nets", "Sign-off", "Flow", "Estimate", "Flow ratio",
                           "Estimate ratio"], rows, note))
    return "\n".join(text)


def cut_range(cut_group):
    return cut_group[0] if len(cut_group) == 1 else "%s-%s" % (cut_group[0], cut_group[-1])


def via_stacks(via_ohms, cuts):
    """Resistance of each stack of vias on consecutive cut layers."""
    ordered = [cut for cut in cuts if cut in via_ohms]
    stacks = {}
    for first in range(len(ordered)):
        total = 0.0
        for last in range(first, len(ordered)):
            total += via_ohms[ordered[last]]
            key = round(total, 6)
            name = ordered[first] if first == last else "%s-%s" % (ordered[first], ordered[last])
            stacks.setdefault(key, []).append((name, last - first + 1))
    return stacks


def via_table(layout, spefs, cuts, via_ohms):
    stacks = via_stacks(via_ohms, cuts)
    values = {extraction: [(float(text), count) for text, count in spefs[extraction]["histogram"].items()]
              for extraction in EXTRACTIONS}
    def_counts = {cut: sum(net["vias"][cut] for net in layout.values()) for cut in cuts}

    # cut layers that share one nominal value
    groups = []
    for cut in cuts:
        if cut not in via_ohms or not def_counts[cut]:
            continue
        if groups and groups[-1][1] == via_ohms[cut]:
            groups[-1][0].append(cut)
        else:
            groups.append(([cut], via_ohms[cut]))

    rows = []
    for cut in cuts:
        if def_counts[cut]:
            holders = sum(1 for net in layout.values() if net["vias"][cut])
            rows.append((cut, def_counts[cut], holders, "%g" % via_ohms[cut] if cut in via_ohms else "not given"))
    first = table("Vias in the routed DEF", ["Cut layer", "Vias", "Nets", "Nominal ohm"], rows,
                  "Vias of the signal nets by cut layer, from the routed DEF with power nets left out, and "
                  "the nominal resistance of one via given to this script.")

    rows = []
    for cut_group, value in groups:
        vias = sum(def_counts[cut] for cut in cut_group)
        row = [cut_range(cut_group), "%g" % value, vias]
        for extraction in EXTRACTIONS:
            exact = sum(count for resistance, count in values[extraction] if abs(resistance - value) <= 1e-6 * value)
            near = sum(count for resistance, count in values[extraction]
                       if 1e-6 * value < abs(resistance - value) <= 0.01 * value)
            row += [exact, "%.1f%%" % (100.0 * exact / vias), near]
        rows.append(row)
    second = table("Resistors of exactly one via",
                   ["Cuts", "Ohm", "DEF vias",
                    "Sign-off", "Share", "Near",
                    "Flow", "Share", "Near",
                    "Estimate", "Share", "Near"], rows,
                   "For each group of cut layers with one nominal via resistance, the resistors of each "
                   "extraction that equal it, their share of the DEF's vias on those cuts, and the resistors "
                   "within 1% of it but not equal (Near). A via whose resistor is merged with wire in the "
                   "extraction does not show here. The global-route estimate places its own vias, so its share "
                   "is not a count of the DEF's vias.")

    rows = []
    for extraction in EXTRACTIONS:
        histogram = spefs[extraction]["histogram"]
        total = sum(histogram.values())
        for text, count in histogram.most_common(12):
            key = round(float(text), 6)
            matches = stacks.get(key, [])
            rows.append((TITLES[extraction], total, text, count, "%.1f%%" % (100.0 * count / total),
                         " or ".join(name for name, _ in matches) if matches else "-"))
    third = table("Most frequent resistor values",
                  ["Extraction", "Resistors", "Ohm", "Count", "Share", "Equals vias"], rows,
                  "The twelve resistor values that recur most often in each extraction. Equals vias names "
                  "the via, or the stack of vias on consecutive cut layers, whose nominal resistance the "
                  "value equals.")

    verdict = []
    for extraction in EXTRACTIONS:
        found = []
        for cut_group, value in groups:
            exact = sum(count for resistance, count in values[extraction] if abs(resistance - value) <= 1e-6 * value)
            if exact:
                found.append("%s %g ohm (%d resistors)" % (cut_range(cut_group), value, exact))
        if found:
            verdict.append("In the %s extraction, resistors of exactly one via's nominal value are seen for %s. "
                           "The remaining vias are merged with wire or carry other values, and are not isolated."
                           % (TITLES[extraction], ", ".join(found)))
        else:
            verdict.append("In the %s extraction, no resistor equals a via's nominal value, so its vias are not "
                           "isolated." % TITLES[extraction])
    return first + "\n" + second + "\n" + third + "\n" + "\n\n".join(verdict) + "\n"


def delay_tables(common, layout, spefs):
    signoff = spefs["signoff"]["nets"]
    status_rows = []
    statuses = {extraction: Counter(net["status"] or "timed" for net in spefs[extraction]["nets"].values())
                for extraction in EXTRACTIONS}
    for status in ("timed", "no load", "no driver", "several drivers", "loop", "disconnected load",
                   "floating node"):
        status_rows.append([status] + [statuses[extraction].get(status, 0) for extraction in EXTRACTIONS])

    rows = []
    classes = [("all", None)] + [(name, name) for name, _, _ in LENGTH_CLASSES]
    comparisons = (("flow / sign-off", "flow", "elmore", "signoff", "elmore"),
                   ("estimate / sign-off", "estimate", "elmore", "signoff", "elmore"),
                   ("sign-off, couplings centred / sign-off", "signoff", "centred", "signoff", "elmore"),
                   ("flow / sign-off, couplings centred", "flow", "elmore", "signoff", "centred"))
    for class_title, class_name in classes:
        names = [name for name in common if class_name is None or layout[name]["class"] == class_name]
        for title, top, top_field, bottom, bottom_field in comparisons:
            values = []
            for name in names:
                if name not in spefs[top]["nets"]:
                    continue
                value = ratio(spefs[top]["nets"][name][top_field], spefs[bottom]["nets"][name][bottom_field])
                if value is not None:
                    values.append(value)
            low, middle, high = spread(values)
            rows.append((class_title, len(names), title, len(values), middle, low, high))

    long_names = [name for name in common if layout[name]["class"] == "long"
                  and signoff[name]["elmore"] and spefs["flow"]["nets"][name]["elmore"] is not None
                  and signoff[name]["centred"] is not None]
    gap = sum(signoff[name]["elmore"] - spefs["flow"]["nets"][name]["elmore"] for name in long_names)
    moved = sum(signoff[name]["elmore"] - signoff[name]["centred"] for name in long_names)
    total = sum(signoff[name]["elmore"] for name in long_names)
    coupling = sum(net["coupling"] for net in signoff.values())
    far_end = sum(net["far_end"] for net in signoff.values())
    share = ("On the %d long nets timed in both, sign-off's Elmore delays to the farthest load add up to %.1f ps "
             "and the layout flow's are %.1f ps lower. Centring sign-off's couplings lowers its sum by %.1f ps, "
             "%.1f%% of that difference. Of sign-off's coupling capacitance, %.1f%% sits on nodes that are the "
             "second, load-side node of exactly one resistor, the one that joins them to the tree, so centring "
             "moves half of it back along that resistor."
             % (len(long_names), total, gap, moved, 100.0 * moved / gap if gap else float("nan"),
                100.0 * far_end / coupling if coupling else float("nan")))

    first = table("Nets timed in each extraction", ["Result", "Sign-off", "Flow", "Estimate"], status_rows,
                  "Every net of each extraction, by the outcome of its Elmore delay. A net is timed when it has "
                  "exactly one driver, at least one load, a resistor tree without a loop that reaches every "
                  "load, and no node outside that tree. The other nets are left out of the ratios below.")
    second = table("Elmore delay to the farthest load against sign-off",
                   ["Class", "Nets", "Ratio", "Ratios", "Median", "P10", "P90"], rows,
                   "Elmore delay from the driver pin to the load with the largest delay, with coupling "
                   "capacitance grounded at its node. Couplings centred moves half of each node's coupling in "
                   "sign-off's extraction to the driver-side end of the resistor that joins the node to the "
                   "tree. Nets counts the nets of the class, Ratios those timed in both extractions.")
    return first + "\n" + second + "\n" + share + "\n"


def worst_table(common, layout, spefs):
    signoff = spefs["signoff"]["nets"]
    flow = spefs["flow"]["nets"]
    estimate = spefs["estimate"]["nets"]
    candidates = []
    for name in common:
        if layout[name]["class"] != "long":
            continue
        value = ratio(signoff[name]["elmore"], flow[name]["elmore"])
        if value is not None:
            candidates.append((value, name))
    candidates.sort(reverse=True)
    rows = []
    for value, name in candidates[:10]:
        net = layout[name]
        estimate_ratio = ratio(estimate[name]["elmore"], signoff[name]["elmore"]) if name in estimate else None
        rows.append((name, "%.1f" % net["length"], "%s %.0f%%" % (net["dominant"], 100 * net["share"]),
                     "%.2f" % signoff[name]["elmore"], "%.2f" % flow[name]["elmore"], "%.2f" % value,
                     "%.2f" % estimate_ratio if estimate_ratio is not None else "-",
                     "%.2f" % ratio(signoff[name]["centred"], signoff[name]["elmore"])))
    return table("Long nets with the largest sign-off to layout flow delay ratio",
                 ["Net", "Length um", "Main layer", "Sign-off ps", "Flow ps", "Sign-off / flow",
                  "Estimate / sign-off", "Centred / sign-off"], rows,
                 "The ten long nets, among %d timed in both, whose Elmore delay to the farthest load is largest "
                 "in sign-off's extraction against the layout flow's." % len(candidates))


# ==================================================================
# Main
# ==================================================================

def run(job):
    kind, path, extra = job
    try:
        if kind == "def":
            return read_def(path, extra)
        return read_spef(path, extra)
    except (ValueError, IndexError, KeyError) as error:
        raise InputError("%s: cannot parse (%s %s)" % (path, type(error).__name__, error))


def main():
    parser = argparse.ArgumentParser(description="Compare three parasitic extractions of one routed layout.")
    parser.add_argument("--signoff", required=True, help="sign-off's extraction (SPEF)")
    parser.add_argument("--flow", required=True, help="the layout flow's extraction (SPEF)")
    parser.add_argument("--estimate", required=True, help="the global-route estimate (SPEF)")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the layout")
    parser.add_argument("--lef", required=True, help="technology LEF that defines the fixed vias")
    parser.add_argument("--via-ohms", required=True,
                        help="nominal resistance of one via by cut layer, as 'V1=17.2 V2=17.2 ...'")
    parser.add_argument("--csv", required=True, help="CSV written with one line for each net")
    parser.add_argument("--out", help="tables written here instead of standard output")
    parser.add_argument("--title", default="Parasitics of the routed top", help="title of the tables")
    arguments = parser.parse_args()

    via_ohms = {}
    for item in arguments.via_ohms.replace(",", " ").split():
        cut, _, value = item.partition("=")
        try:
            via_ohms[cut] = float(value)
        except ValueError:
            sys.exit("parasitics_compare: ERROR --via-ohms: cannot read '%s'" % item)

    inputs = {"signoff": arguments.signoff, "flow": arguments.flow, "estimate": arguments.estimate,
              "def": arguments.layout, "lef": arguments.lef}
    for name, path in inputs.items():
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            sys.exit("parasitics_compare: ERROR --%s %s is missing or unreadable" % (name, path))

    jobs = {"def": ("def", arguments.layout, arguments.lef),
            "signoff": ("spef", arguments.signoff, True),
            "flow": ("spef", arguments.flow, False),
            "estimate": ("spef", arguments.estimate, False)}
    try:
        with ProcessPoolExecutor(max_workers=4) as pool:
            futures = {key: pool.submit(run, job) for key, job in jobs.items()}
            results = {key: future.result() for key, future in futures.items()}
    except (InputError, OSError, UnicodeDecodeError) as error:
        sys.exit("parasitics_compare: ERROR %s" % error)

    routing = results["def"]["routing"]
    cuts = results["def"]["cuts"]
    unknown = [cut for cut in via_ohms if cut not in cuts]
    if unknown:
        sys.exit("parasitics_compare: ERROR --via-ohms names %s, not cut layers of the LEF" % " ".join(unknown))
    spefs = {extraction: results[extraction] for extraction in EXTRACTIONS}

    # layout figures of each net
    layout = {}
    for name, (lengths, counts) in results["def"]["nets"].items():
        length = sum(lengths.values())
        dominant = max(routing, key=lambda layer: lengths[layer])
        layout[name] = {"lengths": lengths, "vias": counts, "length": length, "class": length_class(length),
                        "dominant": dominant, "share": lengths[dominant] / length if length else 0.0}

    # nets found in each file
    names = {extraction: set(spefs[extraction]["nets"]) for extraction in EXTRACTIONS}
    routed = set(layout)
    common = sorted(routed & names["signoff"] & names["flow"])
    coverage = [("the routed DEF", len(routed), "-", "-")]
    for extraction in EXTRACTIONS:
        coverage.append((FILE_TITLES[extraction], len(names[extraction]),
                         len(routed - names[extraction]), len(names[extraction] - routed)))
    header_rows = []
    for extraction in EXTRACTIONS:
        nets = spefs[extraction]["nets"].values()
        off = sum(1 for net in nets if abs(net["header"] - net["total"]) > 1e-3 * max(net["header"], 1e-9) + 1e-9)
        header_rows.append((TITLES[extraction], len(spefs[extraction]["nets"]), off))

    digest = hashlib.sha256()
    with open(arguments.layout, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    text = [arguments.title, "=" * len(arguments.title), ""]
    text.append("Compared: %s (%s), %s (%s) and %s (%s), on the routed DEF %s (SHA-256 %s), with vias "
                "resolved by %s." % (FILE_TITLES["signoff"], arguments.signoff, FILE_TITLES["flow"],
                                     arguments.flow, FILE_TITLES["estimate"], arguments.estimate, arguments.layout,
                                     digest.hexdigest()[:8], arguments.lef))
    text.append("")
    text.append(table("Nets in each file", ["File", "Nets", "Missing from it", "Not in the DEF"], coverage,
                      "%d nets are in the DEF and in both detailed extractions, and are compared below. "
                      "%d of them are missing from the global-route estimate." %
                      (len(common), sum(1 for name in common if name not in names["estimate"]))))
    text.append(table("Total capacitance against the net header",
                      ["Extraction", "Nets", "Off by over 0.1%"], header_rows,
                      "Each net's ground and coupling entries summed, against the total given on its *D_NET line."))
    text.append(net_totals(common, layout, spefs))
    text.append(layer_rc(common, layout, spefs, routing))
    text.append(via_table(layout, spefs, cuts, via_ohms))
    text.append(delay_tables(common, layout, spefs))
    text.append(worst_table(common, layout, spefs))
    output = "\n".join(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(output)
    else:
        sys.stdout.write(output)

    # one line for each net
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        fields = ["net", "length_um"] + ["%s_um" % layer for layer in routing]
        for extraction in EXTRACTIONS:
            fields += ["%s_c_pf" % extraction, "%s_coupling_pf" % extraction, "%s_r_ohm" % extraction,
                       "%s_elmore_ps" % extraction]
        fields.append("signoff_centred_elmore_ps")
        writer.writerow(fields)
        for name in sorted(routed | names["signoff"] | names["flow"] | names["estimate"]):
            net = layout.get(name)
            row = [name, "%.3f" % net["length"] if net else ""]
            row += ["%.3f" % net["lengths"][layer] if net else "" for layer in routing]
            for extraction in EXTRACTIONS:
                values = spefs[extraction]["nets"].get(name)
                if values is None:
                    row += ["", "", "", ""]
                    continue
                row += ["%.6g" % values["total"], "%.6g" % values["coupling"], "%.6g" % values["resistance"],
                        "%.6g" % values["elmore"] if values["elmore"] is not None else ""]
            values = spefs["signoff"]["nets"].get(name)
            row.append("%.6g" % values["centred"] if values and values["centred"] is not None else "")
            writer.writerow(row)


if __name__ == "__main__":
    main()
