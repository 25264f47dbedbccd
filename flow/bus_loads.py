#!/usr/bin/env python3
# ============================================================================
# bus_loads.py: partition bus output loads from the top's bus plan
# ============================================================================
"""Writes the load of every bus output of the link and memory partitions.

Each output drives the first piece of its bit in the top's bus plan: the wire
to the next driver's input and that input's pin. The link partition takes the
largest load of its four instances.
"""

import argparse
import gzip
import re
import sys

# Extracted capacitance of the pieces of each bus in the release build's final
# route (run record Top bus repeaters and slews, section 9.1). The spinor
# pieces run mostly on M6, the return pieces on M7; the credits go by the bus
# of their name.
WIRE_FF_PER_UM = {"spn": 0.210, "ret": 0.173}
# Detailed routes against pin to pin in the same route (runs/top_bus_pieces.rpt):
# 1.15 times on average for pieces within the plan's limit, and 1.30 times for
# the far pieces beyond it, which the router detours most.
ROUTE_FACTOR = 1.15
FAR_ROUTE_FACTOR = 1.30
# A piece from a memory bus output to its feedthrough pin, which stands
# inside the partition under the bit's M6 track, routed 1.37 times its span
# at the median and 1.83 times at the 90th percentile in the build of the
# bus slew ECO (runs/bus_slew_eco.rst), against 1.15 for the other pieces.
# The feedthrough outputs keep the plan's factor: their buffer is fixed, and
# at 1.83 times their arcs took up to 71.7 ps against the 70 ps of their
# budget, which flat timing checks with the routed loads.
FEEDTHROUGH_ROUTE_FACTOR = 1.83


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def pin_capacitance(lib_path, cell, pin):
    """Capacitance of an input pin of a cell (or of the library's one cell)."""
    text = read_text(lib_path)
    if cell:
        start = text.find(f"cell ({cell})")
        if start < 0:
            start = text.find(f'cell ("{cell}")')
        if start < 0:
            sys.exit(f"bus_loads: no cell {cell} in {lib_path}")
        text = text[start:]
    match = re.search(r'pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{(.*?)\bcapacitance\s*:\s*([0-9.]+)',
                      text, re.S)
    if not match:
        sys.exit(f"bus_loads: no capacitance for pin {pin} in {lib_path}")
    return float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("plan", help="bus_plan.rpt of the top's detailed placement")
    parser.add_argument("--repeater", required=True, help="repeater cell")
    parser.add_argument("--repeater-lib", required=True)
    parser.add_argument("--link-lib", required=True, help="slow view of the link partition")
    parser.add_argument("--mem-lib", required=True, help="slow view of the memory partition")
    parser.add_argument("--link-out", required=True)
    parser.add_argument("--mem-out", required=True)
    parser.add_argument("--piece-limit", type=float, required=True, help="the plan's piece limit in um")
    args = parser.parse_args()

    repeater_pin = pin_capacitance(args.repeater_lib, args.repeater, "A")
    link_loads = {}
    mem_loads = {}
    rows = 0
    with open(args.plan) as plan:
        header = plan.readline().split()
        if header[:5] != ["memory_pin", "link", "link_pin", "driver", "length"]:
            sys.exit(f"bus_loads: {args.plan} is not a bus plan report")
        for line in plan:
            fields = line.split()
            if not fields:
                continue
            memory_pin, link, link_pin, driver, _, sites = fields[:6]
            pieces = [float(value) for value in fields[6:]]
            if len(pieces) != (0 if sites == "none" else len(sites.split(","))) + 1:
                sys.exit(f"bus_loads: unreadable line in {args.plan}: {line.strip()}")
            if driver == "memory":
                first = pieces[0]
                receiver_lib = args.mem_lib if link == "u_mem" else args.link_lib
                receiver = repeater_pin if sites != "none" else pin_capacitance(receiver_lib, None, link_pin)
                to_feedthrough = link == "u_mem" and not memory_pin.startswith("ft_")
                factor = FEEDTHROUGH_ROUTE_FACTOR if to_feedthrough else route_factor(first, args.piece_limit)
                load = first * factor * wire_capacitance(memory_pin) + receiver
                mem_loads[memory_pin] = max(load, mem_loads.get(memory_pin, 0.0))
            elif driver == "link" and link == "u_mem":
                sys.exit(f"bus_loads: a piece inside u_mem driven from a link partition: {line.strip()}")
            elif driver == "link":
                first = pieces[-1]
                receiver = repeater_pin if sites != "none" else pin_capacitance(args.mem_lib, None, memory_pin)
                load = first * route_factor(first, args.piece_limit) * wire_capacitance(memory_pin) + receiver
                link_loads[link_pin] = max(load, link_loads.get(link_pin, 0.0))
            else:
                sys.exit(f"bus_loads: unknown driver {driver} in {args.plan}")
            rows += 1
    if rows == 0:
        sys.exit(f"bus_loads: no bus bit in {args.plan}")

    for path, level, loads in ((args.link_out, "hxu_link", link_loads), (args.mem_out, "hxu_mem", mem_loads)):
        name = path.rsplit("/", 1)[-1]
        with open(path, "w") as out:
            out.write("# " + "=" * 76 + "\n")
            out.write(f"# {name}: bus output loads from the top's bus plan\n")
            out.write("# " + "=" * 76 + "\n")
            out.write("# Generated by flow/bus_loads.py from the bus plan report of the top's\n")
            out.write("# detailed placement; do not edit. Loads in fF: the first piece's wire\n")
            out.write(f"# at {WIRE_FF_PER_UM['spn']} fF/um (spn) or {WIRE_FF_PER_UM['ret']} fF/um (ret) times "
                      f"{ROUTE_FACTOR}\n# ({FAR_ROUTE_FACTOR} past {args.piece_limit:g} um, {FEEDTHROUGH_ROUTE_FACTOR} from a bus "
                      "output to a\n# feedthrough pin), and the receiving pin.\n")
            for port in sorted(loads, key=port_order):
                out.write(f"set_load {loads[port]:6.1f} [get_ports {{{port}}}]\n")
        print(f"bus_loads: {len(loads)} ports of {level} in {path}, "
              f"{min(loads.values()):.1f} to {max(loads.values()):.1f} fF")


def wire_capacitance(memory_pin):
    """Wire capacitance per um of the bus that a memory pin belongs to."""
    kind = memory_pin.split("_", 1)[0]
    # A feedthrough pin carries a spinor bit up to index 127, a return bit above.
    match = re.match(r"ft_._(?:in|out)\[(\d+)\]$", memory_pin)
    if match:
        kind = "spn" if int(match.group(1)) < 128 else "ret"
    if kind not in WIRE_FF_PER_UM:
        sys.exit(f"bus_loads: no bus kind for {memory_pin}")
    return WIRE_FF_PER_UM[kind]


def route_factor(span, limit):
    """Routed length over pin to pin length of a piece of this span."""
    return FAR_ROUTE_FACTOR if span > limit else ROUTE_FACTOR


def port_order(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


if __name__ == "__main__":
    main()
