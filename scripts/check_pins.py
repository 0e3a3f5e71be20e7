#!/usr/bin/env python3
# =============================================================================
# check_pins.py : pin order against the floorplan's pin plan
# =============================================================================
"""Usage: check_pins.py tte_pipe PINS.csv
       check_pins.py tte_top PINS.csv PIPE_PINS_IN_TOP.csv

Prints a line for each rule, 'pass' or the miss's key first, and exits 1 on
any miss."""

import csv
import re
import sys

PIN_PITCH = 0.096
TOLERANCE = 0.001


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


class Result:
    def __init__(self, level):
        self.level = level
        self.misses = 0

    def expect(self, rule, held, text):
        if held:
            print("pass  %s %s" % (self.level, text))
        else:
            self.misses += 1
            print("%s_pins_%s  %s" % (self.level, rule, text))


def names(rows):
    shown = ", ".join(row["pin"] for row in rows[:4])
    return shown + (" and %d more" % (len(rows) - 4) if len(rows) > 4 else "")


def position(row):
    return float(row["position_um"])


# =============================================================================
# Common rules
# =============================================================================

def check_table(result, rows):
    pins = [row["pin"] for row in rows]
    result.expect("table", rows and len(pins) == len(set(pins)), "every pin stands once in the table")
    crowded = []
    for edge in sorted({row["edge"] for row in rows}):
        along = sorted((row for row in rows if row["edge"] == edge), key=position)
        crowded += [second for first, second in zip(along, along[1:])
                    if position(second) - position(first) < PIN_PITCH - TOLERANCE]
        orders = [int(row["order"]) for row in along]
        result.expect("order", orders == list(range(1, len(along) + 1)),
                      "%s edge order counts 1 to %d along the edge" % (edge, len(along)))
    result.expect("pitch", not crowded, "pins at least %.3f um apart on each edge%s"
                  % (PIN_PITCH, " (closer: %s)" % names(crowded) if crowded else ""))


# =============================================================================
# Pipe: streams on the outer edge, the rest on the inner edge
# =============================================================================

def check_pipe(result, rows):
    streams = [row for row in rows if re.match(r"(rx|tx)_", row["pin"])]
    others = [row for row in rows if row not in streams]
    lookup = [row for row in others if row["pin"].startswith("lk_")]
    rest = [row for row in others if row not in lookup]

    astray = [row for row in streams if row["edge"] != "west"]
    result.expect("outer_edge", streams and not astray,
                  "stream pins on the outer (west) edge (%d)%s" % (len(streams), " but " + names(astray) if astray else ""))
    astray = [row for row in others if row["edge"] != "east"]
    result.expect("inner_edge", others and not astray,
                  "lookup, configuration, clock, test and BIST pins on the inner (east) edge (%d)%s" % (len(others), " but " + names(astray) if astray else ""))

    rx = [position(row) for row in streams if row["pin"].startswith("rx_")]
    tx = [position(row) for row in streams if row["pin"].startswith("tx_")]
    result.expect("rx_above_tx", rx and tx and min(rx) > max(tx),
                  "MAC stream pins above classifier stream pins (lowest rx %.3f um, highest tx %.3f um)"
                  % (min(rx or [0]), max(tx or [0])))
    result.expect("lookup_north", lookup and rest and min(map(position, lookup)) > max(map(position, rest)),
                  "lookup pins nearest the north end of the inner edge")

    astray = [row for row in rows if row["layer"] != "M4"]
    result.expect("layer", not astray, "every pin on M4%s" % (" but " + names(astray) if astray else ""))


# =============================================================================
# Top: chip streams west and east, the rest on the south edge
# =============================================================================

def check_top(result, rows, copies):
    streams = [row for row in rows if re.match(r"(rx|tx)[0-3]_", row["pin"])]
    south = [row for row in rows if row not in streams]

    astray = [row for row in streams if row["edge"] != ("west" if row["pin"][2] in "01" else "east")]
    result.expect("stream_edges", streams and not astray,
                  "stream pins of ports 0 and 1 on the west edge and of ports 2 and 3 on the east edge (%d)%s"
                  % (len(streams), " but " + names(astray) if astray else ""))
    astray = [row for row in south if row["edge"] != "south"]
    result.expect("south_edge", south and not astray,
                  "register port, test, BIST, clock and reset pins on the south edge (%d)%s"
                  % (len(south), " but " + names(astray) if astray else ""))

    clock = [position(row) for row in south if row["pin"] == "core_clk"]
    west_side = [row for row in south if re.match(r"(core_rst_n|test_mode|scan_|mbist_)", row["pin"])]
    east_side = [row for row in south if re.match(r"reg_", row["pin"])]
    wrong = [row for row in west_side if clock and position(row) >= clock[0]]
    wrong += [row for row in east_side if clock and position(row) <= clock[0]]
    result.expect("south_order", clock and west_side and east_side and not wrong,
                  "test, BIST and core reset pins west of core_clk, register port pins east of it%s"
                  % (" but " + names(wrong) if wrong else ""))

    astray = [row for row in streams if row["layer"] != "M4"] + [row for row in south if row["layer"] != "M5"]
    result.expect("layer", not astray, "stream pins on M4 and south pins on M5%s"
                  % (" but " + names(astray) if astray else ""))

    # Each stream pin faces the pin of its pipe copy that it feeds
    facing = {(row["instance"], row["pin"]): row for row in copies}
    astray = []
    for row in streams:
        copy = facing.get(("u_pipe" + row["pin"][2], row["pin"][:2] + row["pin"][3:]))
        if copy is None or copy["edge"] != row["edge"] or abs(float(copy["y_um"]) - position(row)) > TOLERANCE:
            astray.append(row)
    result.expect("facing", streams and not astray, "every stream pin at the height of its pipe pin%s"
                  % (" but " + names(astray) if astray else ""))


def main():
    level = sys.argv[1]
    result = Result(level)
    rows = read_table(sys.argv[2])
    check_table(result, rows)
    if level == "tte_pipe":
        check_pipe(result, rows)
    else:
        check_top(result, rows, read_table(sys.argv[3]))
    sys.exit(1 if result.misses else 0)


if __name__ == "__main__":
    main()
