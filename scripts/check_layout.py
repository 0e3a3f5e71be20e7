#!/usr/bin/env python3
# =============================================================================
# check_layout.py : starting utilization, top channels and SLVT share
# =============================================================================
"""Usage: check_layout.py [--pipe FOLDER] [--top FOLDER]"""

import glob
import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEFS = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")

START_UTILIZATION = 66.0
UTILIZATION_TOLERANCE = 1.0
MAX_PLAIN_CHANNEL = 8.0
MAX_SLVT_SHARE = 32.0
PIPE_COPIES = 4

STAGES = ("final", "routed", "cts", "placed")
SLVT_SUFFIX = "_ASAP7_75t_SL"
EPSILON = 0.001


class InputFault(Exception):
    pass


# =============================================================================
# Reading
# =============================================================================

def read_lefs(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": ""}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_def(path):
    """Die, rows, fences and components of a DEF; the nets are not read."""
    if not os.path.exists(path):
        raise InputFault("%s is missing" % path)
    design = {"path": path, "scale": None, "die": None, "rows": [], "fences": [], "components": {}}
    section = None
    statement = ""
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["scale"] = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = tuple(value / design["scale"] for value in values[:4])
                elif words[0] == "ROW":
                    match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line.strip())
                    if not match:
                        raise InputFault("%s:%d: cannot read '%s'" % (path, number, line.strip()))
                    x, y, count, _, step, _ = (int(value) for value in match.groups())
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("REGIONS", "COMPONENTS"):
                    section = words[0]
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    break
                continue
            if words[:2] == ["END", section]:
                if section == "COMPONENTS":
                    break
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            if section == "REGIONS":
                read_region(design, statement, path, number)
            else:
                read_component(design, statement, path, number)
            statement = ""
    if design["scale"] is None or design["die"] is None:
        raise InputFault("%s has no UNITS or DIEAREA" % path)
    return design


def read_region(design, statement, path, number):
    match = re.match(r"\s*- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)(.*);", statement)
    if not match:
        raise InputFault("%s:%d: cannot read region '%s'" % (path, number, statement.strip()))
    if "FENCE" not in match.group(3):
        return
    values = [int(value) / design["scale"] for value in re.findall(r"-?\d+", match.group(2))]
    for index in range(0, len(values), 4):
        design["fences"].append((match.group(1), tuple(values[index:index + 4])))


def read_component(design, statement, path, number):
    match = re.match(r"\s*- (\S+) (\S+)", statement)
    if not match:
        raise InputFault("%s:%d: cannot read component '%s'" % (path, number, statement.strip()))
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    location = None
    if place:
        location = (int(place.group(1)) / design["scale"], int(place.group(2)) / design["scale"], place.group(3))
    design["components"][match.group(1).replace("\\", "")] = (match.group(2), location)


def latest_def(folder):
    for stage in STAGES:
        path = os.path.join(folder, stage + ".def")
        if os.path.exists(path):
            return stage, path
    raise InputFault("no %s or %s DEF in %s" % (", ".join(STAGES[:-1]), STAGES[-1], folder))


# =============================================================================
# Geometry
# =============================================================================

def box_of(masters, master, location):
    if master not in masters or masters[master]["size"] is None:
        raise InputFault("no LEF size for %s" % master)
    width, height = masters[master]["size"]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > EPSILON and
            min(first[3], second[3]) - max(first[1], second[1]) > EPSILON)


def is_physical_only(masters, master):
    return masters.get(master, {}).get("class", "").startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP"))


def is_block(masters, master):
    return masters.get(master, {}).get("class", "").startswith("BLOCK")


def facing_channels(objects, die):
    """Gaps between facing edges of the objects and the die edge, east and north of each."""
    left, bottom, right, top = die
    frame = [("the west edge", (left - 1, bottom, left, top)), ("the east edge", (right, bottom, right + 1, top)),
             ("the south edge", (left, bottom - 1, right, bottom)), ("the north edge", (left, top, right, top + 1))]
    everything = objects + frame
    channels = []
    for flipped in (False, True):
        # Boxes are turned about the diagonal for the northward pass
        turn = (lambda box: (box[1], box[0], box[3], box[2])) if flipped else (lambda box: box)
        boxes = [(name, turn(box)) for name, box in everything]
        for name, box in boxes:
            edge = box[2]
            stops = sorted({value for _, other in boxes for value in (other[1], other[3])
                            if box[1] < value < box[3]} | {box[1], box[3]})
            runs = []
            for start, end in zip(stops, stops[1:]):
                ahead = [(max(0.0, other[0] - edge), other_name) for other_name, other in boxes
                         if other[2] > edge + EPSILON and other[1] <= start + EPSILON and other[3] >= end - EPSILON
                         and other_name != name]
                if not ahead:
                    continue
                gap, neighbour = min(ahead)
                if runs and runs[-1][0] == neighbour and abs(runs[-1][3] - start) < EPSILON:
                    runs[-1][3] = end
                else:
                    runs.append([neighbour, gap, start, end])
            # A gap that is wider than it is long runs the other way, and is
            # measured in the other pass
            for neighbour, gap, start, end in runs:
                if EPSILON < gap <= end - start:
                    channels.append((name, neighbour, gap, turn((edge, start, edge + gap, end))))
    return channels


# =============================================================================
# Checks
# =============================================================================

def check_utilization(report, masters, folder):
    design = read_def(os.path.join(folder, "floorplan.def"))
    if not design["rows"]:
        raise InputFault("%s has no rows" % design["path"])
    scale = design["scale"]
    left = min(row[0] for row in design["rows"]) / scale
    right = max(row[2] for row in design["rows"]) / scale
    bottom = min(row[1] for row in design["rows"]) / scale
    levels = sorted({row[1] for row in design["rows"]})
    row_height = min(upper - lower for lower, upper in zip(levels, levels[1:])) / scale
    top = levels[-1] / scale + row_height
    used = 0.0
    for master, _ in design["components"].values():
        if master not in masters or masters[master]["size"] is None:
            raise InputFault("no LEF size for %s" % master)
        width, height = masters[master]["size"]
        used += width * height
    utilization = 100.0 * used / ((right - left) * (top - bottom))
    text = "starting utilization %.1f%% of the %.2f x %.2f um core at the floorplan (%.0f%% within %.0f point)" % (
        utilization, right - left, top - bottom, START_UTILIZATION, UTILIZATION_TOLERANCE)
    report.expect(abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE, "tte_pipe_utilization", text)


def check_channels(report, masters, folder):
    stage, path = latest_def(folder)
    design = read_def(path)
    objects = []
    logic = []
    for name, (master, location) in design["components"].items():
        if location is None:
            continue
        if is_block(masters, master):
            objects.append((name, box_of(masters, master, location)))
        elif not is_physical_only(masters, master):
            logic.append(box_of(masters, master, location))
    objects += design["fences"]
    if not any(is_block(masters, master) for master, _ in design["components"].values()):
        raise InputFault("%s holds no blocks" % path)

    # A channel is plain when no cell of logic stands in it
    plain = []
    for first, second, width, box in facing_channels(objects, design["die"]):
        if not any(overlaps(box, cell) for cell in logic):
            plain.append((width, first, second, box))
    plain.sort(reverse=True)
    over = [channel for channel in plain if channel[0] > MAX_PLAIN_CHANNEL + EPSILON]
    if over:
        listed = "; ".join("%.2f um between %s and %s at (%.1f, %.1f)" % (width, first, second, box[0], box[1])
                           for width, first, second, box in over[:4])
        report.miss("tte_top_plain_channel", "%d plain channels over %.0f um (%s DEF): %s" % (
            len(over), MAX_PLAIN_CHANNEL, stage, listed))
    if plain and not over:
        report.passed("tte_top_plain_channel", "widest %.2f um, between %s and %s (%d plain channels, %s DEF)" % (
            plain[0][0], plain[0][1], plain[0][2], len(plain), stage))
    elif not plain:
        report.passed("tte_top_plain_channel", "no plain channel (%s DEF)" % stage)


def count_cells(masters, folder):
    stage, path = latest_def(folder)
    design = read_def(path)
    cells = 0
    slvt = 0
    for master, _ in design["components"].values():
        if master not in masters:
            raise InputFault("no LEF for %s in %s" % (master, path))
        if is_block(masters, master) or is_physical_only(masters, master):
            continue
        cells += 1
        slvt += master.endswith(SLVT_SUFFIX)
    return stage, cells, slvt


def check_slvt(report, masters, pipe_folder, top_folder):
    counts = {}
    for level, folder in (("tte_pipe", pipe_folder), ("tte_top", top_folder)):
        try:
            counts[level] = count_cells(masters, folder)
        except InputFault as fault:
            report.fault("%s_slvt_share" % level, "cannot run: %s" % fault)
            continue
        stage, cells, slvt = counts[level]
        share = 100.0 * slvt / cells if cells else 0.0
        report.expect(cells > 0 and share <= MAX_SLVT_SHARE, "%s_slvt_share" % level,
                      "SLVT %.1f%% of %d cells (%s DEF), at most %.0f%%" % (share, cells, stage, MAX_SLVT_SHARE))
    if len(counts) == 2:
        cells = PIPE_COPIES * counts["tte_pipe"][1] + counts["tte_top"][1]
        slvt = PIPE_COPIES * counts["tte_pipe"][2] + counts["tte_top"][2]
        share = 100.0 * slvt / cells
        report.expect(share <= MAX_SLVT_SHARE, "slvt_share",
                      "SLVT %.1f%% of %d cells over the four pipes and the top, at most %.0f%%" % (
                          share, cells, MAX_SLVT_SHARE))
    else:
        report.fault("slvt_share", "cannot run: a level has no DEF to count")


# =============================================================================
# Main
# =============================================================================

class Report:
    def __init__(self):
        self.misses = 0
        self.faults = 0

    def passed(self, key, text):
        print("pass  %s  %s" % (key, text))

    def miss(self, key, text):
        print("%s  %s" % (key, text))
        self.misses += 1

    def fault(self, key, text):
        print("%s  %s" % (key, text))
        self.faults += 1

    def expect(self, condition, key, text):
        if condition:
            self.passed(key, text)
        else:
            self.miss(key, text)


def main(arguments):
    folders = {"--pipe": os.path.join(PROJECT, "build", "tte_pipe"), "--top": os.path.join(PROJECT, "build", "tte_top")}
    while arguments:
        if arguments[0] not in folders or len(arguments) < 2:
            print(__doc__)
            return 2
        folders[arguments[0]] = arguments[1]
        arguments = arguments[2:]
    pipe_folder, top_folder = folders["--pipe"], folders["--top"]

    # The top reads the pipe's own LEF where its folder has one
    lefs = glob.glob(os.path.join(KIT_LEFS, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(KIT_LEFS, "fake*.lef"))
    lefs += glob.glob(os.path.join(top_folder, "*.lef"))
    if not glob.glob(os.path.join(top_folder, "tte_pipe.lef")):
        lefs += glob.glob(os.path.join(PROJECT, "build", "tte_pipe", "abstract", "tte_pipe.lef"))
    masters = read_lefs(lefs)

    report = Report()
    for key, check, folder in (("tte_pipe_utilization", check_utilization, pipe_folder),
                               ("tte_top_plain_channel", check_channels, top_folder)):
        try:
            check(report, masters, folder)
        except InputFault as fault:
            report.fault(key, "cannot run: %s" % fault)
    check_slvt(report, masters, pipe_folder, top_folder)

    if report.faults:
        return 2
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
