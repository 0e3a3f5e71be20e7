#!/usr/bin/env python3
# =============================================================================
# header.py : generated-file header in place of the writer's stamp
# =============================================================================
"""Usage: header.py SOURCE TARGET "LINE" ["LINE" ...]

Copies SOURCE to TARGET with the writer's stamp lines at the top taken out
and the given lines put first, as comments of the file's format.
"""

import shutil
import sys

COMMENTS = {".lib": ("/* ", " */"), ".v": ("// ", ""), ".lef": ("# ", ""), ".sdc": ("# ", "")}

# Stamp lines that a writer puts at the top: its name and version, and the
# libraries that were loaded, which differ from corner to corner
STAMPS = ("generated-by:", "# libraries:")


def main():
    source, target, lines = sys.argv[1], sys.argv[2], sys.argv[3:]
    suffix = "." + target.rsplit(".", 1)[-1]
    opening, closing = COMMENTS[suffix]
    with open(source, errors="replace") as reader, open(target, "w") as writer:
        for line in lines:
            writer.write(opening + line + closing + "\n")
        first = reader.readline()
        while first and any(stamp in first for stamp in STAMPS):
            first = reader.readline()
        writer.write(first)
        shutil.copyfileobj(reader, writer)


if __name__ == "__main__":
    main()
