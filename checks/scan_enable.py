#!/usr/bin/env python3
# ============================================================================
# scan_enable.py: scan_en settling against the tester's cycles
# ============================================================================
"""Usage: scan_enable.py DIR --scope NAME ... --cycles N [--period PS]

Reads the scan_en paths that scan_enable.tcl wrote for each scope (a
partition alone, or the unit from the top's port) at SS and FF, and prints
the latest arrival and largest slew at the pins that scan_en reaches, and the
functional cycles that each pin needs between the scan_en edge and the
capture edge. Exits 1 when a pin needs more than N cycles, and 2 when a
report can't be read or is empty, or when a scan or test enable pin (SE) is
on no path from scan_en.
"""

import argparse
import json
import math
import os
import sys

CORNERS = ("ss", "ff")


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as stream:
            return [line.strip() for line in stream if line.strip()]
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None


def read_paths(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None
    except ValueError as error:
        raise Unreadable(f"{path}: {error}") from None
    checks = report.get("checks") if isinstance(report, dict) else None
    if not checks:
        raise Unreadable(f"{path}: no paths")
    return checks


# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
# Times come in seconds and are kept in ps. The level of a pin is the
# partition instance that its name starts with, or the top.
def picoseconds(value, where):
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{where}: '{value}' is no time")
    return value * 1e12


def level_of(pin, partitions):
    head = pin.split("/")[0]
    return head if head in partitions and "/" in pin else "top"


def summarize(checks, partitions, period, source):
    ends = {}
    reached = {}
    entries = {}
    for check in checks:
        endpoint = check.get("endpoint")
        points = check.get("source_path")
        if not endpoint or not points:
            raise Unreadable(f"{source}: a path without endpoint or points")
        slack = picoseconds(check.get("slack"), f"{source}: {endpoint} slack")
        arrival = picoseconds(check.get("data_arrival_time"), f"{source}: {endpoint} arrival")
        slew = picoseconds(points[-1].get("slew"), f"{source}: {endpoint} slew")
        cycles = 1 + max(0, math.ceil(-slack / period - 1e-9))
        ends[endpoint] = (arrival, slew, slack, cycles)
        for point in points:
            pin = point.get("pin", "")
            time = picoseconds(point.get("arrival"), f"{source}: {pin} arrival")
            pin_slew = picoseconds(point.get("slew"), f"{source}: {pin} slew")
            known = reached.get(pin, (time, pin_slew))
            reached[pin] = (max(time, known[0]), max(pin_slew, known[1]))
            level = level_of(pin, partitions)
            if level != "top" and (level not in entries or time < entries[level][0]):
                entries[level] = (time, pin)
    return ends, reached, entries


def worst(items, index):
    name, values = max(items, key=lambda item: item[1][index])
    return values[index], name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--scope", action="append", required=True)
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--period", type=float, default=1000.0)
    args = parser.parse_args()

    lines = [f"scan_en from its port at the clock edge, capture in func at {args.period:.0f} ps, worst path to each pin",
             f"{'scope':<9} {'corner':<6} {'level':<10} {'ends':>7} {'pins':>7} {'latest':>8} {'slew':>7} "
             f"{'slack':>8} {'cycles':>6}  latest pin"]
    needed = 0
    late_pins = []
    try:
        for scope in args.scope:
            endpoints = set(read_lines(os.path.join(args.directory, f"{scope}_endpoints.txt")))
            partitions = {pin.split("/")[0] for pin in
                          read_lines(os.path.join(args.directory, f"{scope}_partition_pins.txt"))}
            for corner in CORNERS:
                source = os.path.join(args.directory, f"{scope}_{corner}.json")
                ends, reached, entries = summarize(read_paths(source), partitions, args.period, source)
                untimed = sorted(endpoints - set(ends))
                if untimed:
                    raise Unreadable(f"{source}: {len(untimed)} scan and test enable pins are on no path "
                                     f"from scan_en, e.g. {untimed[:3]}")
                # A partition alone has one row; the unit has one for itself,
                # one for the top's own pins and one for each partition.
                levels = ["all", "top", *sorted(partitions)] if partitions else ["all"]
                for level in levels:
                    chosen = [(pin, values) for pin, values in ends.items()
                              if level == "all" or level_of(pin, partitions) == level]
                    pins = [(pin, values) for pin, values in reached.items()
                            if level == "all" or level_of(pin, partitions) == level]
                    if not chosen:
                        raise Unreadable(f"{source}: no scan enable pin of {level} is timed")
                    latest, latest_pin = worst(chosen, 0)
                    largest_slew, _ = worst(pins, 1)
                    least_slack = min(values[2] for _, values in chosen)
                    cycles = max(values[3] for _, values in chosen)
                    label = {"all": "unit" if partitions else scope, "top": scope}.get(level, level)
                    lines.append(f"{scope:<9} {corner:<6} {label:<10} {len(chosen):>7} {len(pins):>7} "
                                 f"{latest:>8.1f} {largest_slew:>7.1f} {least_slack:>8.1f} {cycles:>6}  {latest_pin}")
                    if level == "all":
                        needed = max(needed, cycles)
                        late_pins += [(scope, corner, pin, values) for pin, values in ends.items()
                                      if values[3] > args.cycles]
                for level, (time, pin) in sorted(entries.items()):
                    lines.append(f"{'':<9} {corner:<6} {level:<10} earliest pin inside at {time:.1f} ps, {pin}")
    except Unreadable as error:
        print(f"scan enable: {error}")
        return 2

    lines.append("Ends are the scan and test enable pins, pins all pins on their paths. Latest is the arrival at an"
                 " end, slew the largest at any pin, slack that of a capture one cycle after the edge.")
    for scope, corner, pin, (arrival, slew, slack, cycles) in sorted(late_pins, key=lambda row: row[3][2])[:10]:
        lines.append(f"{scope} {corner}: {pin} settles at {arrival:.1f} ps and needs {cycles} cycles "
                     f"(slack {slack:.1f} ps at one)")
    if late_pins:
        count = len({(scope, pin) for scope, _, pin, _ in late_pins})
        lines.append(f"SCAN ENABLE FAIL: {count} pins need more than the stated {args.cycles} cycles "
                     f"(up to {needed})")
    else:
        lines.append(f"SCAN ENABLE PASS: every pin settles within the stated {args.cycles} cycles "
                     f"(needed {needed})")
    print("\n".join(lines))
    return 1 if late_pins else 0


if __name__ == "__main__":
    sys.exit(main())
