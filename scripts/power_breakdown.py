#!/usr/bin/env python3
# =============================================================================
# power_breakdown.py : standard-cell power and area by class and unit
# =============================================================================
"""Usage: power_breakdown.py INSTANCES_TSV DEF LEF... > REPORT

INSTANCES_TSV is the per-instance table of sign-off's power check (instance,
cell, internal_w, switching_w, leakage_w, total_w). DEF is the final layout
that the check read, for the clock nets and the wiring, and the LEF files give
cell areas. Prints reStructuredText tables to standard output."""

import collections
import csv
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
CLASSES = ["Flip-flops", "Clock tree buffers", "Other buffers and inverters", "Logic",
           "Clock gates", "Hold buffers"]


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    areas[macro] = float(words[1]) * float(words[3])
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return areas


def read_def(path):
    """Components and, for every net, its pins and whether it is a clock net."""
    masters = {}
    nets = []
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[unescape(words[1])] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    current = {"pins": [], "clock": False}
                    nets.append(current)
                    words = words[2:]
                if current is None:
                    continue
                if "ROUTED" in words or "NEW" in words:
                    if "USE" in words:
                        current["clock"] = words[words.index("USE") + 1] == "CLOCK"
                    continue
                text = " ".join(words)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if inst != "PIN":
                        current["pins"].append((unescape(inst), pin))
                if "USE" in words:
                    current["clock"] = words[words.index("USE") + 1] == "CLOCK"
    return masters, nets


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    return power


# -----------------------------------------------------------------------------
# Classes and units
# -----------------------------------------------------------------------------

def base_cell(master):
    return master.split("_ASAP7")[0]


def vt_of(master):
    match = re.search(r"_75t_(SL|L|R)$", master)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "other"


def unit_of_register(name):
    head = re.split(r"[.]", name)[0]
    if head.startswith("g_lane"):
        return "lanes"
    return head


def classify(name, master, clock_outputs):
    cell = base_cell(master)
    if REGISTER.match(cell):
        return "Flip-flops"
    if CLOCK_GATE.match(cell):
        return "Clock gates"
    if name.startswith("hold"):
        return "Hold buffers"
    if BUFFER.match(cell):
        if name in clock_outputs:
            return "Clock tree buffers"
        return "Other buffers and inverters"
    return "Logic"


def main():
    power_path, def_path = sys.argv[1:3]
    areas = read_lef_areas(sys.argv[3:])
    power = read_power(power_path)
    masters, nets = read_def(def_path)

    # Instances of interest: standard cells with a power entry
    cells = {}
    blocks = collections.Counter()
    for name, master in masters.items():
        if base_cell(master) == master:
            blocks[master] += 1
            continue
        if PHYSICAL.match(master):
            continue
        if master not in areas:
            sys.exit("power_breakdown: no LEF gives the size of %s (%s)" % (master, name))
        cells[name] = master
    missing = [name for name in cells if name not in power]
    if missing:
        sys.exit("power_breakdown: %d cells of the layout have no power entry, such as %s"
                 % (len(missing), missing[0]))

    # Drivers and loads of each net
    driver_of_net = {}
    loads_of_net = collections.defaultdict(list)
    output_net = collections.defaultdict(list)
    input_nets = collections.defaultdict(list)
    clock_outputs = set()
    for index, net in enumerate(nets):
        for inst, pin in net["pins"]:
            if pin in OUTPUT_PINS:
                driver_of_net[index] = inst
                output_net[inst].append(index)
                if net["clock"]:
                    clock_outputs.add(inst)
            else:
                loads_of_net[index].append((inst, pin))
                input_nets[inst].append((index, pin))

    kind = {name: classify(name, master, clock_outputs) for name, master in cells.items()}

    # Gated registers: the clock pin's net traces back through tree buffers to a gate
    def gated(name):
        seen = 0
        for index, pin in input_nets[name]:
            if pin != "CLK":
                continue
            while index in driver_of_net and seen < 64:
                driver = driver_of_net[index]
                master = masters.get(driver, "")
                if CLOCK_GATE.match(base_cell(master)):
                    return True
                if not BUFFER.match(base_cell(master)):
                    return False
                clock_inputs = [net for net, _ in input_nets[driver]]
                if not clock_inputs:
                    return False
                index = clock_inputs[0]
                seen += 1
        return False

    # Units: registers by name, other cells by the registers that they feed
    unit = {}
    frontier = []
    for name, master in masters.items():
        cell = base_cell(master)
        if REGISTER.match(cell) or CLOCK_GATE.match(cell):
            unit[name] = unit_of_register(name)
            frontier.append(name)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for index, _ in input_nets[name]:
                driver = driver_of_net.get(index)
                if driver and driver not in unit and driver in cells:
                    votes[driver][unit[name]] += 1
        frontier = []
        for driver, counter in votes.items():
            unit[driver] = counter.most_common(1)[0][0]
            frontier.append(driver)
    for name in cells:
        unit.setdefault(name, "ports")

    # -------------------------------------------------------------------------
    # Tables
    # -------------------------------------------------------------------------

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, collections.Counter()])
    for name, master in cells.items():
        entry = by_class[kind[name]]
        entry[0] += 1
        entry[1] += power[name]
        entry[2] += areas[master]
        entry[3][vt_of(master)] += 1

    print("Macros and hardened blocks left out: %s." % ", ".join(
        "%d %s" % (count, master) for master, count in sorted(blocks.items())))
    print()
    print("Standard cells by class (power in mW at the peak workload, area in um2).")
    print()
    header = "%-30s %8s %9s %9s %8s %6s %6s %6s" % ("Class", "Cells", "mW", "uW/cell", "Area",
                                                     "RVT", "LVT", "SLVT")
    rule = " ".join("=" * len(word) for word in ["=" * 30, "=" * 8, "=" * 9, "=" * 9, "=" * 8,
                                                  "=" * 6, "=" * 6, "=" * 6])
    print(rule)
    print(header)
    print(rule)
    total = [0, 0.0, 0.0, collections.Counter()]
    for name in CLASSES:
        count, watts, area, vts = by_class[name]
        total[0] += count
        total[1] += watts
        total[2] += area
        total[3].update(vts)
        print("%-30s %8d %9.3f %9.3f %8.1f %6d %6d %6d" % (
            name, count, watts * 1e3, watts * 1e6 / max(count, 1), area,
            vts["RVT"], vts["LVT"], vts["SLVT"]))
    print("%-30s %8d %9.3f %9.3f %8.1f %6d %6d %6d" % (
        "All standard cells", total[0], total[1] * 1e3, total[1] * 1e6 / max(total[0], 1), total[2],
        total[3]["RVT"], total[3]["LVT"], total[3]["SLVT"]))
    print(rule)
    print()

    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, master in cells.items():
        row = units[unit[name]]
        row["cells"] += 1
        row["mw"] += power[name] * 1e3
        row["area"] += areas[master]
        if kind[name] == "Flip-flops":
            row["flops"] += 1
            row["flop_mw"] += power[name] * 1e3
            if gated(name):
                row["gated"] += 1
            elif "DFFE" in name:
                row["enabled"] += 1
        elif kind[name] == "Clock tree buffers":
            row["tree_mw"] += power[name] * 1e3
        elif kind[name] in ("Other buffers and inverters", "Hold buffers"):
            row["buffers"] += 1

    print("Standard cells by unit. Flops are gated where their clock comes from a clock gate, "
          "and held by an enable where synthesis gave them a feedback multiplexer instead.")
    print()
    columns = ["Unit", "Cells", "Area", "mW", "Flops", "Flop mW", "uW/flop", "Gated", "Enabled",
               "Buffers", "Tree mW"]
    widths = [16, 7, 8, 7, 6, 7, 7, 6, 7, 7, 7]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(column.ljust(width) if index == 0 else column.rjust(width)
                   for index, (column, width) in enumerate(zip(columns, widths))))
    print(rule)
    for name in sorted(units, key=lambda key: -units[key]["mw"]):
        row = units[name]
        print("%-16s %7d %8.1f %7.3f %6d %7.3f %7.3f %6d %7d %7d %7.3f" % (
            name, row["cells"], row["area"], row["mw"], row["flops"], row["flop_mw"],
            row["flop_mw"] * 1e3 / max(row["flops"], 1), row["gated"], row["enabled"],
            row["buffers"], row["tree_mw"]))
    print(rule)
    print()

    # Clock tree: buffers by size, above or below a clock gate, and the
    # number of tree cells between the root and each register
    def tree_path(name):
        depth = 0
        gated_below = False
        driver = name
        while depth < 64:
            nets_in = [net for net, pin in input_nets[driver] if pin in ("A", "CLK")]
            if not nets_in or nets_in[0] not in driver_of_net:
                break
            driver = driver_of_net[nets_in[0]]
            cell = base_cell(masters.get(driver, ""))
            if CLOCK_GATE.match(cell):
                gated_below = True
            elif not BUFFER.match(cell):
                break
            depth += 1
        return depth, gated_below

    tree = collections.defaultdict(lambda: [0, 0.0])
    for name, master in cells.items():
        if kind[name] == "Clock tree buffers":
            _, below = tree_path(name)
            entry = tree[(base_cell(master), "below a gate" if below else "free")]
            entry[0] += 1
            entry[1] += power[name] * 1e3
    depths = [tree_path(name)[0] for name in cells if kind[name] == "Flip-flops"]
    tree_mw = sum(entry[1] for entry in tree.values())
    below_mw = sum(entry[1] for key, entry in tree.items() if key[1] == "below a gate")
    print("Clock tree buffers by cell and by place, above or below a clock gate. Tree power is "
          "%.3f mW, %.3f uW for each of %d registers, and %.0f%% of it lies below clock gates. "
          "Registers stand %d to %d tree cells below the root, %.1f on average."
          % (tree_mw, tree_mw * 1e3 / max(len(depths), 1), len(depths),
             100.0 * below_mw / max(tree_mw, 1e-12), min(depths or [0]), max(depths or [0]),
             sum(depths) / max(len(depths), 1)))
    print()
    rule = "=" * 24 + " " + "=" * 14 + " " + "=" * 7 + " " + "=" * 8
    print(rule)
    print("%-24s %-14s %7s %8s" % ("Cell", "Place", "Cells", "mW"))
    print(rule)
    for (cell, place), (count, mw) in sorted(tree.items(), key=lambda item: (item[0][1], item[0][0])):
        print("%-24s %-14s %7d %8.3f" % (cell, place, count, mw))
    print(rule)
    print()

    prefixes = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, master in cells.items():
        if kind[name] != "Other buffers and inverters":
            continue
        prefix = re.sub(r"[0-9_]+$", "", name)
        prefix = re.sub(r"^.*[.]", "", prefix) or "(synthesis)"
        prefix = re.sub(r"_.*$", "", prefix) if not prefix.startswith("(") else prefix
        entry = prefixes[prefix]
        entry[0] += 1
        entry[1] += power[name] * 1e3
        entry[2] += areas[master]
    print("Buffers and inverters outside the tree, by the name that the step which placed them gives.")
    print()
    rule = "=" * 24 + " " + "=" * 7 + " " + "=" * 7 + " " + "=" * 8
    print(rule)
    print("%-24s %7s %7s %8s" % ("Name", "Cells", "mW", "Area"))
    print(rule)
    for prefix, (count, mw, area) in sorted(prefixes.items(), key=lambda item: -item[1][0]):
        if count >= 10:
            print("%-24s %7d %7.3f %8.1f" % (prefix, count, mw, area))
    print(rule)


if __name__ == "__main__":
    main()
