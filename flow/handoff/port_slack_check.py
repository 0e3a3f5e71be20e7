#!/usr/bin/env python3
# =============================================================================
# port_slack_check.py : hand-off SDC against the project's constraints
# =============================================================================
"""Usage: port_slack_check.py REPORT KEY:CHECKS:PROJECT_PORTS:HANDOFF_PORTS ...

Each PORTS file holds the setup and hold slack at every port of one level,
mode and corner (port_slack.tcl), from the project's constraints and from a
hand-off SDC. For each check named in CHECKS (setup, hold or setup+hold), no
port may read more slack from the hand-off SDC than from the project's
constraints, nor lose a check that they make. A check not named is reported
as a note. Writes REPORT, a line for each miss with its key and then pass and
note lines, and exits 1 on any miss."""

import sys

CHECKS = ("setup", "hold")

# Slack is printed to 0.001 ps
TOLERANCE_PS = 0.002


def read_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4:
                sys.exit("%s: bad line: %s" % (path, line.rstrip()))
            ports[words[0]] = {check: None if value == "-" else float(value)
                               for check, value in zip(CHECKS, words[2:])}
    if not ports:
        sys.exit("%s holds no port" % path)
    return ports


def compare(check, project, handoff):
    """Whether the check holds, and a line on the ports that read more slack
    from the hand-off SDC or on how far it stays below the project's."""
    excess, lost, margins = [], [], []
    for port in sorted(project):
        given = project[port][check]
        read = handoff[port][check] if port in handoff else None
        if given is None:
            continue
        if read is None:
            lost.append(port)
        elif read - given > TOLERANCE_PS:
            excess.append((read - given, port, read, given))
        else:
            margins.append(given - read)
    if lost:
        return False, "%d ports lose their %s check in the hand-off SDC, first %s" % (len(lost), check, lost[0])
    if excess:
        worst = max(excess)
        least = min(given for _, _, _, given in excess)
        return False, ("%d ports read more %s slack from the hand-off SDC, up to %.2f ps at %s "
                       "(%.2f against %.2f ps), where the project's constraints leave %.2f ps or more"
                       % (len(excess), check, worst[0], worst[1], worst[2], worst[3], least))
    if not margins:
        return True, "no port has a %s check" % check
    return True, ("%s slack at %d ports no more than the project's constraints give, and up to %.2f ps less"
                  % (check, len(margins), max(margins)))


def main():
    target, items = sys.argv[1], sys.argv[2:]
    lines, misses = [], 0
    for item in items:
        key, checks, project_path, handoff_path = item.split(":")
        project = read_ports(project_path)
        handoff = read_ports(handoff_path)
        binding = checks.split("+")
        for check in CHECKS:
            held, text = compare(check, project, handoff)
            if check not in binding:
                lines.append("note  %s %s" % (key, text))
            elif held:
                lines.append("pass  %s %s" % (key, text))
            else:
                misses += 1
                lines.append("%s_%s  %s" % (key, check, text))
    with open(target, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
