#!/usr/bin/env python3
# =============================================================================
# pin_order.py : pin order tables of both levels
# =============================================================================
"""Usage: pin_order.py LEVEL DEF CSV
       pin_order.py --in-top TOP_DEF PIPE_DEF CSV"""

import csv
import re
import sys

EDGES = ("west", "east", "south", "north")

# Plan names of the DEF orientations, and where each edge of the master goes
ORIENTATIONS = {
    "N": ("R0", {}),
    "FS": ("MX", {"south": "north", "north": "south"}),
    "S": ("R180", {"west": "east", "east": "west", "south": "north", "north": "south"}),
    "FN": ("MY", {"west": "east", "east": "west"}),
}

# Offset of a shape's centre in each DEF orientation
ROTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}

INTERFACES = [
    (r"(rx\d?)_", r"\1_stream"),
    (r"(tx\d?)_", r"\1_stream"),
    (r"lk_req_", "lookup_request"),
    (r"lk_rsp_", "lookup_response"),
    (r"cfg_", "configuration"),
    (r"ev_", "events"),
    (r"(core|reg)_clk$", "clock"),
    (r"(core|reg)_rst_n$", "reset"),
    (r"reg_", "register_port"),
    (r"(scan_|test_mode)", "test"),
    (r"mbist_", "bist"),
]


# =============================================================================
# Reading
# =============================================================================

def read_pins(path):
    """Die box and {pin: {direction, layer, at}} of the signal pins, in um."""
    units, die, pins = 1000.0, None, {}
    with open(path, errors="replace") as handle:
        in_pins = False
        name = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                name = words[1].replace("\\", "")
                use = re.search(r"\+ USE (\S+)", line)
                direction = re.search(r"\+ DIRECTION (\S+)", line)
                if use and use.group(1) in ("POWER", "GROUND"):
                    name = None
                else:
                    pins[name] = {"direction": direction.group(1).lower() if direction else "input"}
            elif in_pins and name and words[:2] == ["+", "LAYER"]:
                box = [int(value) for value in re.findall(r"-?\d+", line)[-4:]]
                pins[name]["layer"] = words[2]
                pins[name]["offset"] = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
            elif in_pins and name and words[0] == "+" and words[1] in ("FIXED", "PLACED", "COVER"):
                x, y = (int(value) for value in re.findall(r"-?\d+", line)[:2])
                orient = line.split(")")[-1].split()[0]
                dx, dy = ROTATIONS[orient](*pins[name]["offset"])
                pins[name]["at"] = ((x + dx) / units, (y + dy) / units)
    if die is None:
        sys.exit("%s: no DIEAREA" % path)
    return die, pins


def read_blocks(path, master):
    """{instance: (x, y, orientation)} of the placed copies of master, in um."""
    units, blocks = 1000.0, {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
                         % re.escape(master))
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name, x, y, orient = match.groups()
                blocks[name] = (int(x) / units, int(y) / units, orient)
            elif line.startswith("END COMPONENTS"):
                break
    return blocks


# =============================================================================
# Tables
# =============================================================================

def interface_of(name):
    for pattern, label in INTERFACES:
        match = re.match(pattern, name)
        if match:
            return match.expand(label)
    return "other"


def edge_of(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(distances, key=distances.get)
    if distances[edge] > 1.0:
        sys.exit("pin at (%.3f, %.3f) is %.3f um inside the %s edge" % (x, y, distances[edge], edge))
    return edge


def pin_rows(die, pins):
    rows = []
    for name, pin in pins.items():
        if "at" not in pin:
            sys.exit("%s has no place" % name)
        x, y = pin["at"]
        edge = edge_of(die, x, y)
        position = y if edge in ("west", "east") else x
        rows.append([name, pin["direction"], interface_of(name), edge, pin["layer"], position])
    rows.sort(key=lambda row: (EDGES.index(row[3]), row[5], row[0]))
    order = {}
    for row in rows:
        order[row[3]] = order.get(row[3], 0) + 1
        row[5] = "%.3f" % row[5]
        row.append(order[row[3]])
    return rows


def copy_rows(top_def, pipe_def):
    die, pins = read_pins(pipe_def)
    width, height = die[2] - die[0], die[3] - die[1]
    rows = []
    for instance, (left, bottom, orient) in sorted(read_blocks(top_def, "tte_pipe").items()):
        if orient not in ORIENTATIONS:
            sys.exit("%s: orientation %s is not in the plan" % (instance, orient))
        plan, edges = ORIENTATIONS[orient]
        for name, pin in sorted(pins.items()):
            x, y = pin["at"][0] - die[0], pin["at"][1] - die[1]
            if plan in ("R180", "MY"):
                x = width - x
            if plan in ("R180", "MX"):
                y = height - y
            edge = edge_of(die, *pin["at"])
            rows.append([instance, plan, name, pin["direction"], interface_of(name), edges.get(edge, edge),
                         pin["layer"], "%.3f" % (left + x), "%.3f" % (bottom + y)])
    if not rows:
        sys.exit("%s: no placed tte_pipe" % top_def)
    return rows


def write_table(path, comments, header, rows):
    with open(path, "w", newline="") as handle:
        for comment in comments:
            handle.write("# %s\n" % comment)
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    if len(sys.argv) != (5 if sys.argv[1:2] == ["--in-top"] else 4) or not sys.argv[-1].endswith(".csv"):
        sys.exit(__doc__)
    if sys.argv[1] == "--in-top":
        top_def, pipe_def, target = sys.argv[2:5]
        write_table(target, ["Generated by make handoff (flow/handoff/pin_order.py) from the final DEF of both "
                             "levels. Do not edit.",
                             "Pin centres of each pipe copy in the top's coordinates (um). The edge is the side of "
                             "the copy that the pin lies on, as placed."],
                    ["instance", "orientation", "pin", "direction", "interface", "edge", "layer", "x_um", "y_um"],
                    copy_rows(top_def, pipe_def))
        return

    level, source, target = sys.argv[1:4]
    die, pins = read_pins(source)
    write_table(target, ["Generated by make handoff (flow/handoff/pin_order.py) from the final DEF of %s. "
                         "Do not edit." % level,
                         "Signal pins only. Position is the pin centre along its edge (um), and the order counts "
                         "from the south end of a west or east edge and from the west end of a south or north edge."],
                ["pin", "direction", "interface", "edge", "layer", "position_um", "order"], pin_rows(die, pins))


if __name__ == "__main__":
    main()
