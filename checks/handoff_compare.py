#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py: port slacks of hand-off SDC against constraints
# ============================================================================
"""Usage: handoff_compare.py WORK_DIR --level NAME --mode NAME ... --signoff DIR [--clock PORT]

Reads the port slacks that handoff_timing.tcl wrote for the constraints as
sign-off's timer held them (signoff_MODE_CORNER, from its sessions in DIR)
and for the written SDC (handoff_MODE_CORNER), and prints setup at SS and
hold at FF side by side, with the register that sign-off took for the port
budgets at each corner. The written SDC takes the one of SS, so a port's
slack at SS must match to the tolerance; at FF the difference is reported.
The clock port is left out, because its slack is that of paths through the
clock tree. Exits 1 on a mismatch at SS, and 2 when a file can't be read.
"""

import argparse
import os
import re
import sys

TOLERANCE = 0.05
CHECKS = (("ss", "setup"), ("ff", "hold"))


class Unreadable(Exception):
    pass


def read_rows(path):
    try:
        with open(path) as stream:
            return [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None


def read_ports(path):
    rows = read_rows(path)
    if not rows or rows[0] != ["port", "direction", "setup", "hold"]:
        raise Unreadable(f"{path}: no header of port, direction, setup and hold")
    ports = {}
    for row in rows[1:]:
        if len(row) != 4:
            raise Unreadable(f"{path}: unparsed line {' '.join(row)}")
        ports[row[0]] = {"setup": row[2], "hold": row[3]}
    if not ports:
        raise Unreadable(f"{path}: no ports")
    return ports


def read_reference(path):
    rows = read_rows(path)
    if len(rows) != 1 or len(rows[0]) != 4:
        raise Unreadable(f"{path}: one row of pin, late and early arrival and mean expected")
    return rows[0]


def signoff_reference(path):
    try:
        with open(path) as stream:
            pins = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", stream.read()))
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None
    if len(pins) != 1:
        raise Unreadable(f"{path}: {len(pins)} reference pins, not one")
    return pins.pop()


def value(text):
    try:
        return float(text)
    except ValueError:
        return None


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(committed, written, check, clocks):
    if set(committed) != set(written):
        missing = sorted(set(committed) ^ set(written))
        raise Unreadable(f"the two readings list other ports, e.g. {missing[:3]}")
    timed = 0
    worst = {"constraints": None, "handoff": None}
    largest = (0.0, "-")
    differing = 0
    for port in sorted(set(committed) - set(clocks)):
        before, after = committed[port][check], written[port][check]
        if before == after and value(before) is None:
            continue
        if value(before) is None or value(after) is None:
            raise Unreadable(f"{port}: {check} slack {before} against {after}")
        timed += 1
        for side, slack in (("constraints", value(before)), ("handoff", value(after))):
            if worst[side] is None or slack < worst[side]:
                worst[side] = slack
        difference = value(after) - value(before)
        if abs(difference) > abs(largest[0]):
            largest = (difference, port)
        if abs(difference) > TOLERANCE:
            differing += 1
    return timed, worst, largest, differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work_dir")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--clock", action="append", default=["core_clk"])
    args = parser.parse_args()

    lines = [f"Port slacks of {args.level} (ps): constraints as sign-off's timer held them, and the hand-off SDC",
             f"{'mode':<6} {'corner':<6} {'check':<6} {'ports':>6} {'constraints':>12} {'handoff':>9} "
             f"{'largest difference':>19}  {'port':<24} {'over ' + str(TOLERANCE):>9}"]
    references = []
    failed = False
    apart = 0.0
    try:
        for mode in args.mode:
            for corner, check in CHECKS:
                committed = read_ports(os.path.join(args.work_dir, f"signoff_{mode}_{corner}.ports"))
                written = read_ports(os.path.join(args.work_dir, f"handoff_{mode}_{corner}.ports"))
                timed, worst, largest, differing = compare(committed, written, check, args.clock)
                if corner == CHECKS[0][0]:
                    failed |= differing > 0
                else:
                    apart = max(apart, abs(largest[0]))
                lines.append(f"{mode:<6} {corner:<6} {check:<6} {timed:>6} {worst['constraints']:>12.2f} "
                             f"{worst['handoff']:>9.2f} {largest[0]:>19.2f}  {largest[1]:<24} {differing:>9}")
                pin, late, early, _ = read_reference(os.path.join(args.work_dir, f"handoff_{mode}_{corner}.reference"))
                chosen = signoff_reference(
                    os.path.join(args.signoff, "timing", mode, corner.upper(), "effective.sdc"))
                references.append(f"{mode:<6} {corner:<6} {chosen:<60} {pin:<60} {late:>8} {early:>8}")
    except Unreadable as error:
        print(f"handoff_compare: {args.level}: {error}")
        return 2

    lines += ["", "Budget reference of sign-off's session and of the hand-off SDC, with the latter's arrivals (ps)",
              f"{'mode':<6} {'corner':<6} {'sign-off':<60} {'hand-off':<60} {'late':>8} {'early':>8}", *references]
    lines.append(f"HANDOFF SDC {'DIFFERS' if failed else 'MATCHES'} at {CHECKS[0][0].upper()}: {args.level}, "
                 f"at {CHECKS[1][0].upper()} up to {apart:.2f} ps apart")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
