#!/usr/bin/env python3
# =============================================================================
# drc_windows.py : windows and markers of sign-off's sampled DRC runs
# =============================================================================

"""Lists the 10 um windows that sign-off's drc check ran on in each given
output folder, the windows that they cover together, and the check's verdict
and marker counts, for the run records.

usage: drc_windows.py LEVEL:SEED:FOLDER ..."""

import collections
import glob
import json
import math
import os
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_of(path):
    # The clip keeps whole cells and whole wires across it, so each layer
    # reaches out of the window on some side: the median of the layers'
    # centres lies inside it
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty() or region.bbox() == top.bbox():
            continue
        centre = region.bbox().center().to_dtype(layout.dbu)
        xs.append(centre.x)
        ys.append(centre.y)
    if not xs:
        raise SystemExit(f"{path}: no window found")
    # The die splits into whole numbers of windows of at most 10 um a side
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    x = statistics.median(xs) - die.left
    y = statistics.median(ys) - die.bottom
    return int(x * columns // die.width()), int(y * rows // die.height())


def main(arguments):
    if not arguments:
        raise SystemExit(__doc__)
    covered = collections.defaultdict(set)
    for argument in arguments:
        level, seed, folder = argument.split(":", 2)
        windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        reports = glob.glob(os.path.join(folder, "drc", "window*.lyrdb"))
        if not windows or len(reports) != len(windows):
            raise SystemExit(f"{folder}: {len(windows)} windows, {len(reports)} reports")
        seen = {window_of(path) for path in windows}
        covered[level] |= seen
        with open(os.path.join(folder, "report.json")) as source:
            report = json.load(source)
        check = report["checks"]["drc"]
        figures = check["figures"]
        print(f"{level} seed {seed}: drc {check['status']}, {len(windows)} windows "
              f"({len(seen)} distinct), {figures['drc_violations']['value']} markers judged, "
              f"{figures['drc_stock_markers']['value']} in rules that stock blocks break")
    for level, windows in sorted(covered.items()):
        print(f"{level}: {len(windows)} distinct windows in all")


if __name__ == "__main__":
    main(sys.argv[1:])
