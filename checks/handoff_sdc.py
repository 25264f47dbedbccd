#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py: stand-alone SDC of a level and mode
# ============================================================================
"""Usage: handoff_sdc.py MODE.sdc SIGNOFF.sdc --corner NAME --out FILE

Writes MODE.sdc with every file that it sources written in, its bus loads
among them, and the port budgets counted from the register that sign-off
took for them: the one reference pin of the port delays in SIGNOFF.sdc, the
constraints as sign-off's timer held them at that corner. Exits 1 when a line
it must replace is not found, SIGNOFF.sdc names no reference pin or several,
or an input can't be read.
"""

import argparse
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(constraints/\S+)\s*$")
BUS_LOADS = re.compile(r"^\s*set\s+bus_loads\s+(constraints/\S+)\s*$")
HELPER = re.compile(r"^\s*source\s+/\S*sdc\.tcl\s*$")
OUTSIDE = re.compile(r"^(\s*)set\s+outside\s+\[at_mean_arrival\s+(\S+)\]\s*$")
BUS_LOAD_BLOCK = ["if {[info exists bus_loads]} {", "  source $bus_loads", "}"]


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None


def read_reference(path):
    pins = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", "\n".join(read_lines(path))))
    if len(pins) != 1:
        raise Unreadable(f"{path}: {len(pins)} reference pins in the port delays, not one")
    return pins.pop()


# ----------------------------------------------------------------------------
# Writing in
# ----------------------------------------------------------------------------
# The budget reference becomes a pin of the netlist. Brackets in a flattened
# register name are escaped, so that the timer takes them as part of the name.
def reference_lines(indent, clock, pin, corner):
    escaped = pin.replace("[", "\\[").replace("]", "\\]")
    return [
        f"{indent}# Port budgets count from the register that sign-off took nearest the mean clock",
        f"{indent}# arrival of the routed tree at {corner.upper()}.",
        f"{indent}set outside [list -clock {clock} -reference_pin [get_pins {{{escaped}}}]]",
    ]


def write_in(path, reference, corner, state, depth=0):
    if depth > 4:
        raise Unreadable(f"{path}: sources nest deeper than four files")
    lines = read_lines(path)
    written = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if lines[index:index + len(BUS_LOAD_BLOCK)] == BUS_LOAD_BLOCK:
            if state.get("bus_loads"):
                written.append(f"# written in from {state['bus_loads']}")
                written += write_in(state["bus_loads"], reference, corner, state, depth + 1)
                state["bus_loads_written"] = True
            index += len(BUS_LOAD_BLOCK)
            continue
        found = BUS_LOADS.match(line)
        if found:
            state["bus_loads"] = found.group(1)
        elif HELPER.match(line):
            if written and written[-1].lstrip().startswith("#"):
                written.pop()
            state["helper"] = True
        elif OUTSIDE.match(line):
            indent, clock = OUTSIDE.match(line).groups()
            written += reference_lines(indent, clock, reference, corner)
            state["outside"] = True
        elif SOURCE.match(line):
            source = SOURCE.match(line).group(1)
            written.append(f"# written in from {source}")
            written += write_in(source, reference, corner, state, depth + 1)
        else:
            written.append(line)
        index += 1
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode_file")
    parser.add_argument("signoff_sdc")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        reference = read_reference(args.signoff_sdc)
        state = {}
        lines = write_in(args.mode_file, reference, args.corner, state)
    except Unreadable as error:
        print(f"handoff_sdc: {error}")
        return 1

    # Every dependency on other files must have been replaced
    faults = []
    if not state.get("outside"):
        faults.append("no 'set outside [at_mean_arrival ...]' line")
    if not state.get("helper"):
        faults.append("no source line of the sign-off helper")
    if state.get("bus_loads") and not state.get("bus_loads_written"):
        faults.append(f"the bus loads {state['bus_loads']} are set but never sourced")
    left = [line for line in lines if re.match(r"^\s*(source\b|.*\bat_mean_arrival\b|.*\$bus_loads\b)", line)]
    faults += [f"line left that needs another file: {line.strip()}" for line in left]
    if faults:
        for fault in faults:
            print(f"handoff_sdc: {args.mode_file}: {fault}")
        return 1

    session = args.signoff_sdc.split("timing/", 1)[-1]
    head = [
        f"# Written by checks/handoff_sdc.py from {args.mode_file} and the files that it sources, with",
        f"# the budget reference of sign-off's session at {args.corner.upper()} (timing/{session}). Reads alone.",
    ]
    with open(args.out, "w") as stream:
        stream.write("\n".join(head + lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
