#!/usr/bin/env python3
# =============================================================================
# check_slack.py : flow slack against the pending list
# =============================================================================
"""Usage: check_slack.py [--expect-failure] [--pending FILE] LEVEL:REPORT ...

Each REPORT is a figures file of the flow (name and value on each line).
Negative setup or hold slack fails unless signoff/pending lists the key
LEVEL_STAGE_setup or LEVEL_STAGE_hold, where STAGE is the report's stem
without its _timing suffix (placed_timing.txt gives placed). A routed report
also gives the router's violation count, which fails above zero unless the
key LEVEL_routed_drc is listed."""

import os
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_pending(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
        figures[words[0]] = float(words[1])
    return figures


def main(argv):
    expect_failure = "--expect-failure" in argv
    argv = [word for word in argv if word != "--expect-failure"]
    pending_path = os.path.join(PROJECT, "signoff", "pending")
    if "--pending" in argv:
        index = argv.index("--pending")
        pending_path = argv[index + 1]
        del argv[index:index + 2]
    if not argv:
        print(__doc__)
        return 2

    pending = read_pending(pending_path)
    misses = 0
    for item in argv:
        level, report = item.split(":", 1)
        stage = os.path.basename(report).replace("_timing.txt", "")
        try:
            figures = read_figures(report)
        except (OSError, ValueError) as error:
            print(f"FAIL {level}: {error}")
            misses += 1
            continue

        for kind in ("setup", "hold"):
            name = f"{kind}_wns_ps"
            key = f"{level}_{stage}_{kind}"
            if name not in figures:
                print(f"FAIL {key}: no {name} in {report}")
                misses += 1
            elif figures[name] < 0 and key not in pending:
                print(f"FAIL {key}: {figures[name]:.1f} ps, not in the pending list")
                misses += 1
            elif figures[name] < 0:
                print(f"open {key}: {figures[name]:.1f} ps, listed as pending")
            else:
                print(f"pass {key}: {figures[name]:.1f} ps")

        if stage == "routed":
            key = f"{level}_routed_drc"
            if "router_drc" not in figures:
                print(f"FAIL {key}: no router_drc in {report}")
                misses += 1
            elif figures["router_drc"] > 0 and key not in pending:
                print(f"FAIL {key}: {figures['router_drc']:.0f} router violations, not in the pending list")
                misses += 1
            elif figures["router_drc"] > 0:
                print(f"open {key}: {figures['router_drc']:.0f} router violations, listed as pending")
            else:
                print(f"pass {key}: no router violations")

    if expect_failure:
        if misses:
            print(f"failed as expected ({misses} misses)")
            return 0
        print("FAIL: the bad case passed")
        return 1
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
