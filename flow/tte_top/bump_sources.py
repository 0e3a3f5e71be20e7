#!/usr/bin/env python3
# =============================================================================
# bump_sources.py : supply bumps of the top as sign-off feed points
# =============================================================================
"""Usage: bump_sources.py TOP.def > power.toml"""

import re
import sys

# VDD and VSS alternate on a 50 um grid from 25 um off the lower left corner.
# Each 16 um bump feeds the M9 straps of its net under it, at its centre.
PITCH = 50.0
OFFSET = 25.0
PAD = 16.0


def main(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    straps = {"VDD": set(), "VSS": set()}
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    for net, body in re.findall(r"^\s*- (VDD|VSS)\b(.*?);\s*$", special, re.S | re.M):
        for x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", body):
            if x2 in ("*", x1):
                straps[net].add(int(x1) / scale)

    points = {"VDD": [], "VSS": []}
    column = 0
    x = die[0] + OFFSET
    while x < die[2]:
        row = 0
        y = die[1] + OFFSET
        while y < die[3]:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            for strap in sorted(straps[net]):
                if abs(strap - x) <= PAD / 2:
                    points[net].append((strap, y))
            row += 1
            y += PITCH
        column += 1
        x += PITCH

    print("[power]")
    for net in ("VDD", "VSS"):
        print("sources.%s = [" % net)
        for start in range(0, len(points[net]), 4):
            line = ", ".join('["M9", %.3f, %.3f]' % point for point in points[net][start:start + 4])
            print("    %s," % line)
        print("]")


if __name__ == "__main__":
    main(sys.argv[1])
