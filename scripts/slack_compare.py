#!/usr/bin/env python3
# ------------------------------------------------------------------
# slack_compare.py  every endpoint's slack on two extractions, compared
# ------------------------------------------------------------------
# Usage: slack_compare.py NAME SETUP_REF SETUP_OTHER HOLD_REF HOLD_OTHER
#
# Reads the endpoint files of scripts/view_timing.tcl ("setup|hold
# ENDPOINT PS" lines): setup from the slow corner's sessions and hold
# from the fast corner's, each on the reference extraction and on the
# other one. Prints one line a check: the endpoints in both, the
# largest difference each way (other minus reference, so a positive
# figure reads the other extraction faster than the reference) with its
# endpoint, and how many endpoints differ by more than 1 ps. Exits 1 on
# a file that cannot be read, a line that cannot be parsed, or no
# endpoint in common.

import sys


def read(path, check):
    slacks = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 3 or words[0] not in ("setup", "hold"):
                    sys.exit("slack_compare: ERROR %s:%d cannot be parsed" % (path, number))
                if words[0] == check:
                    slacks[words[1]] = float(words[2])
    except (OSError, ValueError) as error:
        sys.exit("slack_compare: ERROR %s: %s" % (path, error))
    return slacks


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: slack_compare.py NAME SETUP_REF SETUP_OTHER HOLD_REF HOLD_OTHER")
    name = sys.argv[1]
    for check, reference_path, other_path in (("setup", sys.argv[2], sys.argv[3]),
                                               ("hold", sys.argv[4], sys.argv[5])):
        reference = read(reference_path, check)
        other = read(other_path, check)
        common = sorted(set(reference) & set(other))
        if not common:
            sys.exit("slack_compare: ERROR no %s endpoint in both %s and %s" % (check, reference_path, other_path))
        differences = [(other[end] - reference[end], end) for end in common]
        high = max(differences)
        low = min(differences)
        over = sum(1 for difference, _ in differences if abs(difference) > 1.0)
        print("%-12s %-5s %6d endpoints (%d and %d alone), other - sign-off from %+.2f ps (%s) to %+.2f ps (%s), "
              "%d differ by over 1 ps" % (name, check, len(common), len(reference) - len(common),
                                          len(other) - len(common), low[0], low[1], high[0], high[1], over))


if __name__ == "__main__":
    main()
