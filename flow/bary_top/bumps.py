#!/usr/bin/env python3
"""Bump feed points of the top's supplies for sign-off's drop analysis."""

import argparse
import re
import sys

# Assumed bump array: each rail's bumps 50 um apart both ways, VSS offset by half a pitch both ways from VDD,
# each bump a 16 um pad over the M9 straps.
BUMP_PITCH = 50000
PAD = 16000
POINT_STEP = 4000
LAYER = "M9"


def m9_straps(path):
    """Vertical M9 straps of VDD and VSS as (x, y_low, y_high, width) in nm."""
    straps = {"VDD": [], "VSS": []}
    net = None
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                die = [int(v) for v in re.findall(r"-?\d+", line)][:4]
            elif line.startswith("SPECIALNETS"):
                section = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif section:
                found = re.match(r"\s*-\s+(\S+)", line)
                if found:
                    net = found.group(1)
                wire = re.search(r"(?:ROUTED|NEW)\s+%s\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+"
                                 r"(-?\d+|\*)\s*\)" % LAYER, line)
                if wire and net in straps:
                    width, x1, y1, x2, y2 = wire.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if x1 == x2:
                        straps[net].append((int(x1), min(int(y1), int(y2)), max(int(y1), int(y2)), int(width)))
    return die, straps


def bump_centres(die, offset):
    """Centres of one rail's bumps whose pad centre lies on the die, the array centred on the die."""
    x1, y1, x2, y2 = die
    centres = []
    for low, high, axis in ((x1, x2, 0), (y1, y2, 1)):
        span = high - low
        count = span // BUMP_PITCH + 1
        first = low + (span - (count - 1) * BUMP_PITCH) // 2 + offset
        values = [first + i * BUMP_PITCH for i in range(count + 1)]
        centres.append([v for v in values if low <= v <= high])
    return [(x, y) for x in centres[0] for y in centres[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a placed or routed DEF of bary_top")
    args = parser.parse_args()

    die, straps = m9_straps(args.def_file)
    lines = []
    for net, offset in (("VDD", 0), ("VSS", BUMP_PITCH // 2)):
        if not straps[net]:
            sys.exit("bumps: no %s straps on %s in %s" % (net, LAYER, args.def_file))
        points = []
        bumps = bump_centres(die, offset)
        for cx, cy in bumps:
            under = [s for s in straps[net] if cx - PAD / 2 <= s[0] <= cx + PAD / 2]
            for x, low, high, _ in under:
                for step in range(-PAD // 2, PAD // 2 + 1, POINT_STEP):
                    y = cy + step
                    if low <= y <= high:
                        points.append((x, y))
        if not points:
            sys.exit("bumps: no %s strap lies under any bump" % net)
        print("bumps: %s, %d bumps, %d feed points" % (net, len(bumps), len(points)), file=sys.stderr)
        entries = ['["%s", %.3f, %.3f]' % (LAYER, x / 1000, y / 1000) for x, y in points]
        rows = [", ".join(entries[i:i + 4]) for i in range(0, len(entries), 4)]
        lines.append("sources.%s = [\n    %s,\n]" % (net, ",\n    ".join(rows)))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
