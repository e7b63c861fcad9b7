#!/usr/bin/env python3
# ------------------------------------------------------------------
# liberty_compare.py  two timing models of one block, table by table
# ------------------------------------------------------------------
# Usage: liberty_compare.py A.lib B.lib
#
# Reads two Liberty files that the layout tool's write_timing_model
# wrote for the same block and compares every table of every pin's
# timing groups: the tables are keyed by pin, related pin, timing type,
# the group's rank among those of the same key, and the table's name.
# Prints the number of tables, the cells' areas, and the largest
# difference of one table entry, overall and for each timing type, in
# the library's time unit for delays, transitions and constraints,
# and for each related pin and timing type. Where the two tables stand
# on different axes, the second is read at the first's points,
# bilinearly, and linearly beyond its last point, as a timer reads a
# table.
# Exits 1 when the two files differ in their pins or tables, or when a
# file cannot be read or holds no table.

import re
import sys
from collections import defaultdict

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'values\s*\((.*)\)\s*;', re.S)
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint"}


class InputError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r'-?[0-9.]+(?:e-?[0-9]+)?', text)]


def segment(axis, x):
    """Index i of the segment axis[i]..axis[i+1] that reads x."""
    if len(axis) == 1:
        return 0
    for i in range(len(axis) - 2):
        if x <= axis[i + 1]:
            return i
    return len(axis) - 2


def line(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = segment(axis, x)
    share = (x - axis[i]) / (axis[i + 1] - axis[i])
    return values[i] + share * (values[i + 1] - values[i])


def lookup(table, x, y):
    axis_1, axis_2, values = table
    if axis_2 is None:
        return line(axis_1, values, x)
    rows = [values[r * len(axis_2):(r + 1) * len(axis_2)] for r in range(len(axis_1))]
    column = [line(axis_2, row, y) for row in rows]
    return line(axis_1, column, x)


def difference(first, second):
    axis_1, axis_2, values = first
    largest = 0.0
    for r, x in enumerate(axis_1):
        for c, y in enumerate(axis_2 or [None]):
            value = values[r * len(axis_2) + c] if axis_2 else values[r]
            largest = max(largest, abs(value - lookup(second, x, y)))
    return largest


def read(path):
    """Returns {key: (axis 1, axis 2, values)} and the cell's area."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise InputError("%s cannot be read: %s" % (path, error))
    tables = {}
    templates = {"scalar": ([0.0], None)}
    template = None
    area = None
    stack = []
    timing = None
    ranks = defaultdict(int)
    table = None
    text = ""
    for number, line in enumerate(lines, 1):
        if table is not None:
            text += line.strip().rstrip("\\")
            if ";" in line:
                match = VALUES.search(text)
                if not match:
                    raise InputError("%s:%d: a table without values" % (path, number))
                axis_1, axis_2 = templates[table[1]]
                values = numbers(match.group(1))
                if len(values) != len(axis_1) * len(axis_2 or [None]):
                    raise InputError("%s:%d: %d values for a %s table" % (path, number, len(values), table[1]))
                tables[timing["key"] + (table[0],)] = (axis_1, axis_2, values)
                table = None
            continue
        group = GROUP.match(line)
        if group:
            name, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append((name, argument))
            if name == "lu_table_template":
                template = argument
                templates[template] = (None, None)
            elif name == "timing":
                timing = {"related_pin": "", "timing_type": "combinational", "key": None}
            elif name in TABLES and timing is not None:
                if timing["key"] is None:
                    pin = next((arg for kind, arg in reversed(stack) if kind in ("pin", "bus")), "")
                    base = (pin, timing["related_pin"], timing["timing_type"])
                    ranks[base] += 1
                    timing["key"] = base + (ranks[base],)
                if argument not in templates or templates[argument][0] is None:
                    raise InputError("%s:%d: table template %s is not defined" % (path, number, argument))
                table = (name, argument)
                text = ""
                rest = line[line.index("{") + 1:]
                if "values" in rest:
                    text = rest
            continue
        if line.strip() == "}":
            if not stack:
                raise InputError("%s:%d: a brace closes no group" % (path, number))
            name, _ = stack.pop()
            if name == "timing":
                timing = None
            elif name == "lu_table_template":
                template = None
            continue
        index = re.match(r'^\s*index_([12])\s*\("([^"]*)"\)\s*;', line)
        if index and template is not None:
            axis_1, axis_2 = templates[template]
            if index.group(1) == "1":
                templates[template] = (numbers(index.group(2)), axis_2)
            else:
                templates[template] = (axis_1, numbers(index.group(2)))
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and timing is not None and stack and stack[-1][0] == "timing":
            if attribute.group(1) in ("related_pin", "timing_type"):
                if timing["key"] is not None:
                    raise InputError("%s:%d: %s after the group's first table" %
                                     (path, number, attribute.group(1)))
                timing[attribute.group(1)] = attribute.group(2)
        elif attribute and attribute.group(1) == "area" and stack and stack[-1][0] == "cell":
            area = float(attribute.group(2))
    if stack:
        raise InputError("%s: %d groups are not closed" % (path, len(stack)))
    if not tables:
        raise InputError("%s holds no table" % path)
    return tables, area


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_compare.py A.lib B.lib")
    try:
        first, first_area = read(sys.argv[1])
        second, second_area = read(sys.argv[2])
    except InputError as error:
        sys.exit("liberty_compare: ERROR %s" % error)
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    status = 0
    for key in only_first[:10]:
        print("liberty_compare: only in %s: %s" % (sys.argv[1], "/".join(map(str, key))))
    for key in only_second[:10]:
        print("liberty_compare: only in %s: %s" % (sys.argv[2], "/".join(map(str, key))))
    if only_first or only_second:
        status = 1
    worst = (0.0, None)
    by_type = defaultdict(lambda: (0.0, None))
    by_clock = defaultdict(lambda: (0.0, None))
    for key in sorted(set(first) & set(second)):
        if (first[key][1] is None) != (second[key][1] is None):
            print("liberty_compare: tables of different dimensions: %s" % "/".join(map(str, key)))
            status = 1
            continue
        largest = difference(first[key], second[key])
        if largest > worst[0] or worst[1] is None:
            worst = (largest, key)
        if largest > by_type[key[2]][0] or by_type[key[2]][1] is None:
            by_type[key[2]] = (largest, key)
        clock = (key[1] or key[0], key[2])
        if largest > by_clock[clock][0] or by_clock[clock][1] is None:
            by_clock[clock] = (largest, key)
    print("liberty_compare: tables %d and %d, %d in both" %
          (len(first), len(second), len(set(first) & set(second))))
    if first_area is not None and second_area is not None:
        print("liberty_compare: area %.3f and %.3f, difference %+.3f" %
              (first_area, second_area, second_area - first_area))
    print("liberty_compare: largest difference %.2f at %s" % (worst[0], "/".join(map(str, worst[1]))))
    for timing_type in sorted(by_type):
        largest, key = by_type[timing_type]
        print("  %-24s %8.2f  %s" % (timing_type, largest, "/".join(map(str, key))))
    print("liberty_compare: by related pin and timing type")
    for clock in sorted(by_clock):
        largest, key = by_clock[clock]
        print("  %-10s %-24s %8.2f  %s" % (clock[0], clock[1], largest, "/".join(map(str, key))))
    return status


if __name__ == "__main__":
    sys.exit(main())
