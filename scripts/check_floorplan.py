#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed design against the floorplan and scan plan
# =============================================================================
"""Usage: check_floorplan.py [--expect-failure] tte_pipe|tte_top FOLDER"""

import glob
import os
import re
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LEFS = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")

START_UTILIZATION = 66.0
UTILIZATION_TOLERANCE = 1.5
ASPECT_RANGE = (1.5, 1.7)
MACRO_HALO = 1.0
PIN_CHANNEL = 11.5
PIN_CHANNEL_DENSITY = 45.0
MAX_CHANNEL = 8.0
CENTRE_CHANNEL = (23.0, 27.0)
BANK_GAP = 8.0

PLAN = {
    "tte_pipe": {"chains": 8, "first_port": 0, "signal_layer": "M5", "supply_layer": "M6"},
    "tte_top": {"chains": 4, "first_port": 32, "signal_layer": "M7", "supply_layer": "M9"},
}

# DEF orientations of the plan's R0, MX, MY and R180
PIPE_ORIENTATIONS = {"u_pipe0": "FS", "u_pipe1": "N", "u_pipe2": "S", "u_pipe3": "FN"}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# =============================================================================
# Reading
# =============================================================================

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def statements(text, section):
    """The statements of a DEF section, one string each, without the dash."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r"^\s*-\s", match.group(1), flags=re.M) if part.strip()]


def read_def(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    design = {"units": 1000.0, "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "rows": [], "blockages": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))

    for item in statements(text, "COMPONENTS"):
        words = item.split()
        name = words[0].replace("\\", "")
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if place:
            location = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
        else:
            location = None
        design["components"][name] = (words[1], location)

    for item in statements(text, "PINS"):
        name = item.split()[0].replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    for item in statements(text, "NETS"):
        name = item.split()[0].replace("\\", "")
        design["nets"][name] = [(inst.replace("\\", ""), pin)
                                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]

    for item in statements(text, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)\b", item))

    # Placement blockages of the channels; those of macro halos name their macro
    for item in statements(text, "BLOCKAGES"):
        if "COMPONENT" in item or not item.startswith("PLACEMENT"):
            continue
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            design["blockages"].append(tuple(int(value) / scale for value in box))
    return design


def read_setting(level, name):
    with open(os.path.join(PROJECT, "flow", level, "config.mk")) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+%s\s*[:?]?=\s*(.*)" % name, line)
            if match:
                return match.group(1).strip()
    return None


# =============================================================================
# Geometry
# =============================================================================

def box_of(design, sizes, name):
    master, location = design["components"][name]
    x, y, orientation = location
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# =============================================================================
# Checks
# =============================================================================

class Result:
    def __init__(self):
        self.misses = []
        self.passes = []

    def expect(self, condition, text):
        (self.passes if condition else self.misses).append(text)


def check_utilization(result, design, sizes):
    cell_area = 0.0
    for master, location in design["components"].values():
        if master in sizes:
            width, height = sizes[master]
            cell_area += width * height
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[2] for row in design["rows"])
    top = max(row[1] for row in design["rows"]) + 0.27
    core_area = (right - left) * (top - bottom)
    utilization = 100.0 * cell_area / core_area
    result.expect(abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                  "starting utilization %.1f%% (target %.0f%%)" % (utilization, START_UTILIZATION))


def check_pipe(result, design, sizes):
    left, bottom, right, top = design["die"]
    aspect = (top - bottom) / (right - left)
    result.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], "outline aspect 1:%.2f" % aspect)

    # Macros
    payload = sorted(name for name, (master, _) in design["components"].items() if master == "fakeregfile_128x64")
    metadata = sorted(name for name, (master, _) in design["components"].items() if master == "fakeregfile_32x46")
    result.expect(len(payload) == 8 and len(metadata) == 2,
                  "%d payload and %d metadata macros" % (len(payload), len(metadata)))
    macros = payload + metadata
    for name in macros:
        orientation = design["components"][name][1][2]
        result.expect(orientation == "N", "%s oriented %s, pins facing west" % (name, orientation))
    boxes = {name: box_of(design, sizes, name) for name in macros}
    rows = sorted({round(boxes[name][1], 1) for name in payload})
    result.expect(len(rows) == 2 and all(boxes[name][3] <= (bottom + top) / 2 for name in payload),
                  "payload macros in two rows in the south half")
    for name in payload:
        channel = (boxes[name][0] - PIN_CHANNEL, boxes[name][1], boxes[name][0], boxes[name][3])
        blocked = [other for other in macros if other != name and overlap(channel, boxes[other]) > 0]
        result.expect(not blocked and channel[0] >= left, "%s has a %.1f um pin channel" % (name, PIN_CHANNEL))
    for name in metadata:
        result.expect(boxes[name][1] >= (bottom + top) / 2 and boxes[name][2] >= right - 25.0,
                      "%s near the lookup pins" % name)

    # Pins
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        x = pin["at"][0]
        if re.match(r"(rx|tx)_", name):
            result.expect(x <= left + 1.0, "%s on the outer (west) edge" % name)
        else:
            result.expect(x >= right - 1.0, "%s on the inner (east) edge" % name)
    rx = [pin["at"][1] for name, pin in design["pins"].items() if name.startswith("rx_") and pin["at"]]
    tx = [pin["at"][1] for name, pin in design["pins"].items() if name.startswith("tx_") and pin["at"]]
    result.expect(rx and tx and min(rx) > max(tx), "MAC stream pins above classifier stream pins")
    lookup = [pin["at"][1] for name, pin in design["pins"].items() if name.startswith("lk_") and pin["at"]]
    result.expect(lookup and min(lookup) > (bottom + top) / 2, "lookup pins in the north half of the inner edge")

    # Keep-outs
    check_keepouts(result, design, sizes, boxes)
    for box in design["blockages"]:
        cell_area = 0.0
        for name, (master, location) in design["components"].items():
            if location and master in sizes and master not in ("fakeregfile_128x64", "fakeregfile_32x46"):
                cell_area += overlap(box, box_of(design, sizes, name))
        area = (box[2] - box[0]) * (box[3] - box[1])
        filled = 100.0 * cell_area / area
        result.expect(filled <= PIN_CHANNEL_DENSITY,
                      "pin channel at x %.1f to %.1f filled to %.0f%%" % (box[0], box[2], filled))


def check_keepouts(result, design, sizes, boxes):
    crowded = []
    for name, (master, location) in design["components"].items():
        if location is None or name in boxes or master not in sizes or master.startswith("TAPCELL"):
            continue
        cell = box_of(design, sizes, name)
        for macro, macro_box in boxes.items():
            if overlap(cell, grown(macro_box, MACRO_HALO)) > 0:
                crowded.append((name, macro))
    result.expect(not crowded, "no cell within %.1f um of a macro%s" % (
        MACRO_HALO, "" if not crowded else " (%s beside %s and %d more)" % (crowded[0] + (len(crowded) - 1,))))


def check_top(result, design, sizes):
    left, bottom, right, top = design["die"]
    pipes = sorted(name for name, (master, _) in design["components"].items() if master == "tte_pipe")
    banks = sorted(name for name, (master, _) in design["components"].items() if master == "fakeram7_256x256")
    result.expect(pipes == sorted(PIPE_ORIENTATIONS), "four pipes %s" % " ".join(pipes))
    result.expect(len(banks) == 8, "%d banks" % len(banks))
    for name in pipes:
        orientation = design["components"][name][1][2]
        result.expect(orientation == PIPE_ORIENTATIONS.get(name), "%s oriented %s" % (name, orientation))

    boxes = {name: box_of(design, sizes, name) for name in pipes + banks}
    west = [boxes[name] for name in banks if int(re.search(r"g_bank\[(\d)\]", name).group(1)) % 2 == 0]
    east = [boxes[name] for name in banks if int(re.search(r"g_bank\[(\d)\]", name).group(1)) % 2 == 1]
    for name in banks:
        index = int(re.search(r"g_bank\[(\d)\]", name).group(1))
        orientation = design["components"][name][1][2]
        wanted = "FN" if index % 2 == 0 else "N"
        result.expect(orientation == wanted, "%s oriented %s, pins facing the centre channel" % (name, orientation))

    if west and east and len(pipes) == 4:
        centre = min(box[0] for box in east) - max(box[2] for box in west)
        result.expect(CENTRE_CHANNEL[0] <= centre <= CENTRE_CHANNEL[1], "centre channel %.1f um" % centre)
        middle = (bottom + top) / 2
        gap = min(box[1] for box in west if box[1] >= middle - 1.0) - max(box[3] for box in west if box[3] <= middle + 1.0)
        result.expect(gap >= BANK_GAP, "gap between banks on the centre line %.1f um" % gap)
        channels = {
            "west pipes to west banks": min(box[0] for box in west) - boxes["u_pipe0"][2],
            "east banks to east pipes": boxes["u_pipe2"][0] - max(box[2] for box in east),
            "between the west pipes": boxes["u_pipe0"][1] - boxes["u_pipe1"][3],
            "between the east pipes": boxes["u_pipe2"][1] - boxes["u_pipe3"][3],
            "west edge": boxes["u_pipe1"][0] - left,
            "east edge": right - boxes["u_pipe3"][2],
        }
        for text, width in channels.items():
            result.expect(0.0 <= width <= MAX_CHANNEL, "channel %s %.2f um" % (text, width))

    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        x, y = pin["at"]
        side = re.match(r"(rx|tx)([0-3])_", name)
        if side and side.group(2) in "01":
            result.expect(x <= left + 1.0, "%s on the west edge" % name)
        elif side:
            result.expect(x >= right - 1.0, "%s on the east edge" % name)
        else:
            result.expect(y <= bottom + 1.0, "%s on the south edge" % name)

    check_keepouts(result, design, sizes, {name: boxes[name] for name in banks + pipes})


def check_chains(result, level, folder, design):
    plan = PLAN[level]
    chains = []
    path = os.path.join(folder, "scan_chains.txt")
    members = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "chain":
                    chains.append((int(words[1]), words[2], int(words[3])))
                elif words:
                    members.append(words[0].replace("\\", ""))
    result.expect(len(chains) == plan["chains"], "%d scan chains (plan %d)" % (len(chains), plan["chains"]))
    ports = sorted(number for number, _, _ in chains)
    wanted = list(range(plan["first_port"], plan["first_port"] + plan["chains"]))
    result.expect(ports == wanted, "chains on scan_in and scan_out %s" % ports)

    scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDFH")}
    result.expect(set(members) == scan_flops and len(members) == len(scan_flops),
                  "every scan flop in one chain (%d flops, %d chain places)" % (len(scan_flops), len(members)))
    synchronizers = [name for name in members if re.search(r"_sync\.stage[12]_q", name)]
    result.expect(not synchronizers, "no synchronizer stage in a chain")

    connected = {inst for pins in design["nets"].values() for inst, pin in pins if pin == "SI"}
    open_inputs = sorted(scan_flops - connected)
    result.expect(not open_inputs, "every scan input connected%s" % (
        "" if not open_inputs else " (%s and %d more open)" % (open_inputs[0], len(open_inputs) - 1)))


def check_layers(result, level, design):
    plan = PLAN[level]
    top_signal = read_setting(level, "MAX_ROUTING_LAYER")
    result.expect(top_signal == plan["signal_layer"], "signals up to %s (plan %s)" % (top_signal, plan["signal_layer"]))
    highest = max((LAYERS.index(layer) for layer in design["special_layers"] if layer in LAYERS), default=-1)
    result.expect(highest >= 0 and LAYERS[highest] == plan["supply_layer"],
                  "grid up to %s (plan %s)" % (LAYERS[highest] if highest >= 0 else "none", plan["supply_layer"]))
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["layer"] is None:
            continue
        result.expect(LAYERS.index(pin["layer"]) <= LAYERS.index(plan["signal_layer"]),
                      "%s pin on %s" % (name, pin["layer"]))


# =============================================================================
# Main
# =============================================================================

def main(arguments):
    # FOLDER holds floorplan.def, placed.def and scan_chains.txt. Any miss
    # fails; with --expect-failure, a run that misses nothing fails.
    expect_failure = "--expect-failure" in arguments
    arguments = [word for word in arguments if word != "--expect-failure"]
    if len(arguments) != 2 or arguments[0] not in PLAN:
        print(__doc__)
        return 2
    level, folder = arguments

    lefs = glob.glob(os.path.join(KIT_LEFS, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(KIT_LEFS, "fake*.lef"))
    lefs += glob.glob(os.path.join(folder, "*.lef"))
    lefs += glob.glob(os.path.join(PROJECT, "build", "tte_pipe", "abstract", "tte_pipe.lef"))
    sizes = lef_sizes(lefs)

    result = Result()
    placed = read_def(os.path.join(folder, "placed.def"))
    if level == "tte_pipe":
        check_utilization(result, read_def(os.path.join(folder, "floorplan.def")), sizes)
        check_pipe(result, placed, sizes)
    else:
        check_top(result, placed, sizes)
    check_chains(result, level, folder, placed)
    check_layers(result, level, placed)

    for text in result.misses:
        print("MISS  %s" % text)
    print("%s: %d checks passed, %d missed" % (level, len(result.passes), len(result.misses)))

    if expect_failure:
        if result.misses:
            print("%s: the bad input was caught" % folder)
            return 0
        print("%s: the bad input passed" % folder)
        return 1
    return 1 if result.misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
