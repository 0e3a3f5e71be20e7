#!/usr/bin/env python3
# =============================================================================
# macro_power_view.py : run-time copy of a memory's Liberty without power
# =============================================================================
"""Usage: macro_power_view.py KIT.lib OUT.lib

The requirements give each memory's power at one access a cycle, and that
figure replaces the power of the kit's view. The copy keeps every timing
group and drops the internal power groups, with the leakage set to zero, so
that power analysis adds the figure alone.
"""

import re
import sys


def strip_groups(text, keyword):
    out = []
    position = 0
    dropped = 0
    pattern = re.compile(r"^[ \t]*" + keyword + r"\s*\([^)]*\)\s*\{", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        position = text.index("\n", index) + 1
        dropped += 1
    return "".join(out), dropped


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    text, dropped = strip_groups(text, "internal_power")
    text, leakage = re.subn(r"(\bcell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", text)
    if dropped == 0 or leakage == 0:
        sys.exit("%s: no power groups found (%d internal, %d leakage)" % (source, dropped, leakage))
    with open(target, "w") as handle:
        handle.write(text)
    print("%s: %d internal power groups dropped, leakage set to 0" % (target, dropped))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
