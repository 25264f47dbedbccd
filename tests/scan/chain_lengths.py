#!/usr/bin/env python3
# ============================================================================
# chain_lengths.py: expected scan chain lengths from stitch reports
# ============================================================================
"""Usage: chain_lengths.py OUT REPORT [REPORT ...]

The reports are given in the order in which a chain passes through them:
one report for every partition instance on the chain, then the top's own,
whose chains come after the last partition. Chain k of the level is as long
as chain k of all reports together.
OUT receives one plusarg a chain (+scan_chainK_length=N). Exits 2 when a
report is missing, a line can't be parsed or a chain is missing.
"""

import re
import sys

CHAINS = 8
LINE = re.compile(r"^chain (\d+): (\d+) flops, (\S+) \.\. (\S+?)(?:, after (\S+))?$")


class Unreadable(Exception):
    pass


def read_report(path):
    chains = {}
    before = set()
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        chain, flops = int(match.group(1)), int(match.group(2))
        if chain >= CHAINS or chain in chains:
            raise Unreadable(f"{path}:{number}: chain {chain} out of range or twice")
        if flops < 1:
            raise Unreadable(f"{path}:{number}: chain {chain} has no flops")
        chains[chain] = flops
        before.add(match.group(5))
    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        raise Unreadable(f"{path}: no line for chain {', '.join(map(str, missing))}")
    if len(before) != 1:
        raise Unreadable(f"{path}: some chains come after a partition and some start at scan_in")
    return chains, before.pop()


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    out, paths = argv[1], argv[2:]
    totals = [0] * CHAINS
    try:
        for index, path in enumerate(paths):
            chains, before = read_report(path)
            last = index == len(paths) - 1
            if before is not None and index == 0:
                raise Unreadable(f"{path}: chains come after {before}, but no partition report comes first")
            if before is not None and not last:
                raise Unreadable(f"{path}: chains end at scan_out here, but more reports follow")
            if before is None and last and index > 0:
                raise Unreadable(f"{path}: chains start at scan_in here, so no top report closes the partitions' chains")
            for chain in range(CHAINS):
                totals[chain] += chains[chain]
            print(f"chain lengths: {path}: {' '.join(str(chains[chain]) for chain in range(CHAINS))}")
    except Unreadable as error:
        print(f"chain lengths: {error}", file=sys.stderr)
        return 2
    with open(out, "w") as plusargs:
        for chain in range(CHAINS):
            plusargs.write(f"+scan_chain{chain}_length={totals[chain]}\n")
    print(f"chain lengths: total: {' '.join(map(str, totals))}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
