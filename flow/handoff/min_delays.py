#!/usr/bin/env python3
# =============================================================================
# min_delays.py : hand-off SDC with hold budgets held at the fast corner
# =============================================================================
"""Usage: min_delays.py SDC PROJECT_PORTS SDC_PORTS TARGET

SDC is a mode's constraints as written at the slow corner. PROJECT_PORTS and
SDC_PORTS hold the slack at each port at the fast corner, from the project's
constraints and from SDC (port_slack.tcl). Writes SDC to TARGET with the
minimum delay of each port lowered by what its hold reads above the project's
constraints, plus GUARD_PS, rounded up to STEP_PS."""

import math
import re
import sys

STEP_PS = 0.1

# OpenSTA picks its own reference register at the fast corner, and on the
# layouts of run 050 it read the change of register 0.44 to 0.62 ps further
# than the layout tool. Every port within this much of the project's hold is
# therefore lowered as well.
GUARD_PS = 1.0

DELAY = re.compile(r"^(set_(?:input|output)_delay) (-?[0-9.]+) (.* -min .*)\[get_ports \{([^}]+)\}\]$")


def read_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4:
                sys.exit("%s: bad line: %s" % (path, line.rstrip()))
            ports[words[0]] = None if words[3] == "-" else float(words[3])
    return ports


def main():
    source, project_path, written_path, target = sys.argv[1:5]
    project = read_ports(project_path)
    written = read_ports(written_path)
    if set(project) != set(written):
        sys.exit("%s and %s name different ports" % (project_path, written_path))

    # Each port's excess and the guard, in whole steps
    lowering = {}
    for port, hold in project.items():
        if (hold is None) != (written[port] is None):
            sys.exit("%s has a hold check from one set of constraints only" % port)
        if hold is not None and written[port] - hold + GUARD_PS > 0:
            lowering[port] = max(1, math.ceil(round((written[port] - hold + GUARD_PS) / STEP_PS, 6))) * STEP_PS

    lowered = set()
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = DELAY.match(line.rstrip("\n"))
            if match and match.group(4) in lowering:
                command, delay, options, port = match.groups()
                line = "%s %.4f %s[get_ports {%s}]\n" % (command, float(delay) - lowering[port], options, port)
                lowered.add(port)
            writer.write(line)

    missing = sorted(set(lowering) - lowered)
    if missing:
        sys.exit("no minimum delay to lower at %s" % ", ".join(missing[:4]))
    if lowering:
        print("minimum delay lowered at %d ports, by %.1f to %.1f ps"
              % (len(lowering), min(lowering.values()), max(lowering.values())))
    else:
        print("no minimum delay lowered")


if __name__ == "__main__":
    main()
