#!/usr/bin/env python3
# =============================================================================
# scan_view.py : synthesis Liberty with scan flop area and timing
# =============================================================================

import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def find_block(text, header, start=0, end=None):
    match = re.compile(header).search(text, start, end if end is not None else len(text))
    if not match:
        return None
    return match.start(), block_end(text, match.start())


def timing_groups(pin_text):
    groups = []
    position = 0
    while True:
        found = find_block(pin_text, r"\btiming\s*\(\s*\)", position)
        if not found:
            return groups
        groups.append(pin_text[found[0]:found[1]])
        position = found[1]


def pin_span(cell_text, pin):
    return find_block(cell_text, r"\bpin\s*\(\s*%s\s*\)" % pin)


def replace_timing(target_pin, source_pin, keep):
    """Put the source pin's timing groups that keep() accepts in place of the target's."""
    first = target_pin.find("timing ()")
    if first < 0:
        first = target_pin.rfind("}")
    body = target_pin
    for group in timing_groups(target_pin):
        body = body.replace(group, "", 1)
    # The scan twin's conditions name SE and SI, which the plain flop lacks
    taken = [re.sub(r"\n\s*(when|sdf_cond)\s*:[^\n]*", "", group) for group in timing_groups(source_pin) if keep(group)]
    return body[:first] + "\n      ".join(taken) + body[first:]


def related_to(group, pins):
    match = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
    return match is not None and match.group(1) in pins


def main(source, target):
    # Synthesis maps to DFFHQN, and the flops become SDFH after the floorplan.
    # Each DFFHQNxN takes the area, D pin checks and clock-to-output arcs of
    # SDFHxN, so that the netlist is sized and timed as it will be placed.
    text = read(source)

    for drive in ("1", "2", "3"):
        plain_name = "DFFHQNx%s_" % drive
        scan_name = "SDFHx%s_" % drive

        plain = find_block(text, r"\bcell\s*\(\s*%s\w*\s*\)" % plain_name)
        scan = find_block(text, r"\bcell\s*\(\s*%s\w*\s*\)" % scan_name)
        if not plain or not scan:
            continue
        plain_text = text[plain[0]:plain[1]]
        scan_text = text[scan[0]:scan[1]]

        scan_area = re.search(r"\barea\s*:\s*([\d.]+)", scan_text).group(1)
        new_text = re.sub(r"(\barea\s*:\s*)[\d.]+", r"\g<1>" + scan_area, plain_text, count=1)

        # D pin setup and hold, and the clock to QN arcs
        for pin in ("D", "QN"):
            target_span = pin_span(new_text, pin)
            source_span = pin_span(scan_text, pin)
            target_pin = new_text[target_span[0]:target_span[1]]
            source_pin = scan_text[source_span[0]:source_span[1]]
            edited = replace_timing(target_pin, source_pin, lambda group: related_to(group, {"CLK"}))
            new_text = new_text[:target_span[0]] + edited + new_text[target_span[1]:]

        text = text[:plain[0]] + new_text + text[plain[1]:]

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
