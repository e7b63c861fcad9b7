#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_classes.py  cells of a routed level, by class
# ------------------------------------------------------------------
# Usage: cell_classes.py FINAL.def SYNTH.v
#
# Reads the COMPONENTS of a routed DEF and the instance names of the
# synthesized netlist, and prints how many cells each class holds. A
# cell is synthesized logic when its name is in the synthesized netlist;
# the other classes follow the names that the layout stages give to the
# cells they add. A cell that fits no class stops the script with an
# error, so that no cell is left out of the table.

import re
import sys

# (class, name pattern), first match wins; names are the DEF's, with
# the escapes removed
CLASSES = [
    ("fill",                    None),
    ("taps",                    None),
    ("hardened blocks",         None),
    ("clock buffers",           re.compile(r"^(clkbuf_|clkload)")),
    ("port buffers",            re.compile(r"^(port_buffer_|input\d|output\d)")),
    ("scan enable buffers",     re.compile(r"^scan_en_port\d")),
    ("repeaters (slew, length, load)", re.compile(r"^(load_slew|max_length|max_cap|wire|split)\d")),
    ("setup repair buffers",    re.compile(r"^rebuffer\d")),
    ("gates remapped by setup repair", re.compile(r"^remap\d")),
    ("hold buffers",            re.compile(r"^hold\d")),
]


def read_components(path):
    cells = []
    inside = False
    with open(path) as f:
        for line in f:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                cells.append((words[1].replace("\\", ""), words[2]))
    if not cells:
        sys.exit("cell_classes: no COMPONENTS in %s" % path)
    return cells


def read_synth_names(path):
    names = set()
    cell_line = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    with open(path) as f:
        for line in f:
            m = cell_line.match(line)
            if m and m.group(1) not in ("module", "input", "output", "wire", "assign"):
                name = m.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                names.add(name)
    if not names:
        sys.exit("cell_classes: no cells in %s" % path)
    return names


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_classes.py FINAL.def SYNTH.v")
    cells = read_components(sys.argv[1])
    synth = read_synth_names(sys.argv[2])
    counts = {name: 0 for name, _ in CLASSES}
    counts["synthesized logic"] = 0
    flops = 0
    unknown = []
    for name, master in cells:
        if master.startswith("FILLER"):
            counts["fill"] += 1
        elif master.startswith("TAPCELL"):
            counts["taps"] += 1
        elif not master.endswith(("_L", "_R", "_SL")):
            counts["hardened blocks"] += 1
        elif name in synth:
            counts["synthesized logic"] += 1
            if master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
                flops += 1
        else:
            for cls, pattern in CLASSES:
                if pattern is not None and pattern.match(name):
                    counts[cls] += 1
                    break
            else:
                unknown.append((name, master))
    if unknown:
        for name, master in unknown[:20]:
            print("unclassified: %s %s" % (name, master), file=sys.stderr)
        sys.exit("cell_classes: %d cells fit no class" % len(unknown))

    order = ["synthesized logic"] + [c for c, _ in CLASSES if c not in ("fill", "taps", "hardened blocks")]
    own = sum(counts[c] for c in order)
    print("%-34s %8s" % ("class", "cells"))
    for c in order:
        print("%-34s %8d" % (c, counts[c]))
    print("%-34s %8d" % ("  of the synthesized logic: flops and clock gates", flops))
    print("%-34s %8d" % ("own cells (all of the above)", own))
    for c in ("taps", "fill", "hardened blocks"):
        print("%-34s %8d" % (c, counts[c]))
    print("%-34s %8d" % ("components in the DEF", len(cells)))


if __name__ == "__main__":
    main()
