#!/usr/bin/env python3
# =============================================================================
# bump_sources.py : supply bumps of the top as sign-off feed points
# =============================================================================
"""Usage: bump_sources.py TOP.def > power.toml"""

import re
import sys

# VDD and VSS alternate on a 50 um grid from 25 um off the lower left corner
PITCH = 50.0
OFFSET = 25.0
PAD = 16.0

# Sign-off makes a 1.6 um square source at each point. A pad touches its
# net's M9 straps along the whole 16 um overlap, so every strap whose point
# boxes fit under the pad gets a row of boxes that tiles that overlap.
BOX = 1.6
ALONG = round(PAD / BOX)


def main(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # Vertical M9 straps of each net, with the span of each along y
    straps = {"VDD": {}, "VSS": {}}
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    for net, body in re.findall(r"^\s*- (VDD|VSS)\b(.*?);\s*$", special, re.S | re.M):
        for x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", body):
            if x2 in ("*", x1) and y2 != "*":
                low, high = sorted((int(y1) / scale, int(y2) / scale))
                spans = straps[net].setdefault(int(x1) / scale, [])
                spans.append((low, high))

    # A point's box must lie on its strap, since sign-off takes a source
    # beside the strap's end as lying on no wire
    def on_strap(spans, y):
        return any(low <= y - BOX / 2 and y + BOX / 2 <= high for low, high in spans)

    # Points under each bump
    points = {"VDD": [], "VSS": []}
    reach = (PAD - BOX) / 2
    column = 0
    x = die[0] + OFFSET
    while x < die[2]:
        row = 0
        y = die[1] + OFFSET
        while y < die[3]:
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            for strap, spans in sorted(straps[net].items()):
                if abs(strap - x) <= reach + 1e-6:
                    for step in range(ALONG):
                        point = y - reach + step * (PAD - BOX) / (ALONG - 1)
                        if on_strap(spans, point):
                            points[net].append((strap, point))
            row += 1
            y += PITCH
        column += 1
        x += PITCH

    for net in ("VDD", "VSS"):
        if not points[net]:
            sys.exit("bump_sources.py: no M9 strap of %s lies under a bump" % net)

    print("[power]")
    for net in ("VDD", "VSS"):
        print("sources.%s = [" % net)
        for start in range(0, len(points[net]), 4):
            line = ", ".join('["M9", %.3f, %.3f]' % point for point in points[net][start:start + 4])
            print("    %s," % line)
        print("]")


if __name__ == "__main__":
    main(sys.argv[1])
