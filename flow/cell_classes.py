#!/usr/bin/env python3
# ============================================================================
# cell_classes.py: placed cells by class at each stage
# ============================================================================
"""Usage: cell_classes.py STAGE.def [STAGE.def ...]

Counts the cells of each stage's DEF by the class that the stage names them
by, so that growth from repair shows from stage to stage. Exits 2 when a DEF
can't be read.
"""

import fnmatch
import os
import re
import sys

# First match wins; what matches nothing is logic from synthesis.
CLASSES = [
    ("physical", ["TAP*", "PHY_EDGE_ROW*", "FILLER*", "DECAP*"]),
    ("clock tree", ["clk*", "clock_*"]),
    ("hold buffers", ["hold*", "sram_hold*"]),
    ("bus repeaters", ["bus_repeater*"]),
    ("port buffers", ["input*", "output*"]),
    ("repair buffers", ["load_slew*", "rebuffer*", "max_length*", "split*", "wire*"]),
]
BLOCKS = ["fakeram*", "fakeregfile*", "hxu_*"]
ORDER = ["logic", "clock tree", "hold buffers", "bus repeaters", "port buffers", "repair buffers"]


def classify(name, master):
    if any(fnmatch.fnmatchcase(master, pattern) for pattern in BLOCKS):
        return "macros"
    for label, patterns in CLASSES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return label
    return "logic"


def count(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"cell classes: {error}") from None
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        print(f"cell classes: {path} has no COMPONENTS section")
        sys.exit(2)
    counts = {}
    for found in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
        label = classify(found.group(1), found.group(2))
        counts[label] = counts.get(label, 0) + 1
    return counts


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    stages = [(os.path.splitext(os.path.basename(path))[0], count(path)) for path in argv[1:]]
    width = max(14, *(len(name) for name, _ in stages))
    print(f"{'class':<16}" + "".join(f"{name:>{width + 2}}" for name, _ in stages))
    for label in ORDER + ["placed cells", "macros", "physical"]:
        if label == "placed cells":
            values = [sum(counts.get(key, 0) for key in ORDER) for _, counts in stages]
        else:
            values = [counts.get(label, 0) for _, counts in stages]
        print(f"{label:<16}" + "".join(f"{value:>{width + 2},}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
