# ------------------------------------------------------------------
# macro_places.py  macro places of two DEFs compared
# ------------------------------------------------------------------
# Usage: macro_places.py FROZEN_DEF ECO_DEF MASTER...

import re
import sys

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
)


def macro_places(def_file, masters):
    places = {}
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match and match.group(2) in masters:
                name, master, status, x, y, orient = match.groups()
                places[name] = (master, status, int(x), int(y), orient)
    if not inside:
        sys.exit(f"macro_places: {def_file} has no COMPONENTS section")
    return places


frozen_def, eco_def, *masters = sys.argv[1:]
if not masters:
    sys.exit("macro_places: no macro master given")

frozen = macro_places(frozen_def, set(masters))
eco = macro_places(eco_def, set(masters))
if not frozen:
    sys.exit(f"macro_places: {frozen_def} holds none of {' '.join(masters)}")

faults = 0
for name in sorted(set(frozen) | set(eco)):
    before = frozen.get(name)
    after = eco.get(name)
    if before != after:
        print(f"macro_places: {name} was {before}, is {after}")
        faults += 1

if faults:
    sys.exit(f"macro_places: {faults} of {len(frozen)} macros moved, turned or changed")
print(f"macro_places: {len(frozen)} macros in the same places and orientations")
