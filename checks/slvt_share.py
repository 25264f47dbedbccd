#!/usr/bin/env python3
# ============================================================================
# slvt_share.py: SLVT share of the final cells of every level
# ============================================================================
"""Usage: slvt_share.py --level NAME=FINAL.def ... [--limit PERCENT]

Counts the standard cells of each level's final DEF by threshold flavour and
fails when SLVT cells are more than the limit of a level's cells, or of the
whole unit's (the top's own cells and its partitions' cells as many times as
the top places each partition). Exits 1 over the limit, and 2 when a DEF
can't be read or holds a master that is none of the classes below.
"""

import argparse
import fnmatch
import re
import sys

LIMIT = 35.0

# Fill, tap and decap cells are physical cells without logic. Fill follows the
# implant of the cells beside it, so that counting it would move the share
# with the free area of the rows rather than with the repair's choice of
# flavour. Macros and partitions are no standard cells; a partition's cells
# count in its own level and in the unit.
PHYSICAL = ["FILLER*", "FILLERxp5*", "TAPCELL*", "DECAP*"]
MACROS = ["fakeram*", "fakeregfile*"]
PARTITIONS = ["hxu_link", "hxu_mem"]
FLAVOURS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}


class Unreadable(Exception):
    pass


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


def classify(master):
    if matches(master, PHYSICAL):
        return "physical"
    if matches(master, MACROS):
        return "macro"
    if master in PARTITIONS:
        return "partition"
    for suffix, flavour in FLAVOURS.items():
        if master.endswith(suffix):
            return flavour
    raise Unreadable(f"master {master} is no kit cell, macro or partition")


# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------
def count(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    counts = dict.fromkeys(("RVT", "LVT", "SLVT", "physical", "macro", "partition"), 0)
    partitions = {}
    listed = 0
    for found in re.finditer(r"^\s*- (\S+) (\S+)", section.group(2), re.M):
        master = found.group(2)
        kind = classify(master)
        counts[kind] += 1
        if kind == "partition":
            partitions[master] = partitions.get(master, 0) + 1
        listed += 1
    if listed != int(section.group(1)):
        raise Unreadable(f"{path} declares {section.group(1)} components and lists {listed}")
    return counts, partitions


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


def level_argument(text):
    name, sep, path = text.partition("=")
    if not sep or not name or not path:
        raise argparse.ArgumentTypeError(f"NAME=FINAL.def expected, not '{text}'")
    return name, path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", type=level_argument, action="append", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    try:
        levels = {name: count(path) for name, path in args.level}
    except Unreadable as error:
        print(f"slvt share: {error}")
        return 2

    rows = []
    for name, (counts, _) in levels.items():
        cells = counts["RVT"] + counts["LVT"] + counts["SLVT"]
        rows.append((name, counts, cells, share(counts["SLVT"], cells)))

    # The unit: every level's cells, each partition as often as it is placed
    unit = dict.fromkeys(("RVT", "LVT", "SLVT", "physical", "macro", "partition"), 0)
    placing = [name for name, (_, partitions) in levels.items() if partitions]
    for name in placing:
        counts, partitions = levels[name]
        for kind in unit:
            unit[kind] += counts[kind]
        for partition, placed in partitions.items():
            if partition not in levels:
                print(f"slvt share: {name} places {partition}, whose DEF was not given")
                return 2
            for kind in unit:
                unit[kind] += placed * levels[partition][0][kind]
    if placing:
        cells = unit["RVT"] + unit["LVT"] + unit["SLVT"]
        rows.append(("unit", unit, cells, share(unit["SLVT"], cells)))

    print(f"SLVT share of the standard cells (fill, tap and decap cells, macros and partitions left out),"
          f" limit {args.limit:.0f}%")
    print(f"{'level':<10} {'LVT':>9} {'SLVT':>9} {'RVT':>6} {'cells':>9} {'share':>7} {'physical':>10} "
          f"{'macros':>7} {'result':<6}")
    over = []
    for name, counts, cells, percent in rows:
        result = "over" if percent > args.limit else "within"
        if cells == 0:
            result = "empty"
        if result != "within":
            over.append(name)
        print(f"{name:<10} {counts['LVT']:>9,} {counts['SLVT']:>9,} {counts['RVT']:>6,} {cells:>9,} "
              f"{percent:>6.2f}% {counts['physical']:>10,} {counts['macro']:>7,} {result}")
    if over:
        print(f"SLVT SHARE FAIL: {', '.join(over)} over {args.limit:.0f}% or without cells")
        return 1
    print("SLVT SHARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
