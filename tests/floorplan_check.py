#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py: placed DEF against the floorplan settings
# ============================================================================
"""Usage: floorplan_check.py SETTINGS.tcl PLACED.def [ENTRY.def]

ENTRY.def is the netlist as it enters placement (scan flops in), which sets
the utilization. Exits 1 on any miss, and 2 when an input can't be read or parsed.
"""

import os
import re
import sys
import tkinter

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SLVT_LIMIT = 35.0
UTILIZATION_TOLERANCE = 0.5
ASPECT_TARGET = 3.5
ASPECT_TOLERANCE = 0.05
CHANNEL_LIMIT = 12.0
PARTITION_MOVE = (0.432, 2.16)
FIXED_PIN_TOLERANCE = 0.05
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_settings(path, build_dir):
    interp = tkinter.Tcl()
    try:
        # The level's own build folder, so that a top reads the views it was placed with
        interp.eval("set build_dir {%s}" % build_dir)
        interp.eval("source {%s}" % path)
    except tkinter.TclError as error:
        raise Unreadable(f"{path}: {error}")

    def value(name):
        try:
            return interp.eval("set %s" % name)
        except tkinter.TclError:
            raise Unreadable(f"{path}: no setting {name}")

    def words(text):
        return list(interp.tk.splitlist(text))

    def optional(name):
        return value(name) if interp.eval("info exists %s" % name) == "1" else ""

    settings = {
        "utilization_limit": float(optional("utilization_limit") or "nan"),
        "macro_halo": float(value("macro_halo")),
        "tap_master": value("tap_master"),
        "macro_masters": words(value("macro_masters")),
        "macro_stacks": [words(stack) for stack in words(optional("macro_stacks"))],
        "macro_slots": [words(slot) for slot in words(optional("macro_slots"))],
        "scan_pin_edge": value("scan_pin_edge"),
        "clock_pin": value("clock_pin"),
        "scan_chains": int(value("scan_chains")),
        "routing_layers": words(value("routing_layers")),
        "scan_partitions": words(optional("scan_partitions")),
    }
    settings["supply_top_layer"] = optional("supply_top_layer") or settings["routing_layers"][1]
    views = words(optional("partition_views"))
    settings["partition_lefs"] = {views[i]: os.path.join(views[i + 1], views[i] + ".lef")
                                  for i in range(0, len(views), 2)}
    settings["fixed_pins"] = {}
    for pin in words(optional("fixed_pins")):
        name, layer, x, y, width, height, to_edge = words(pin)
        settings["fixed_pins"][name] = (float(x), float(y), to_edge == "1")
    edges = words(value("pin_edges"))
    settings["pin_edges"] = [(edges[i], edges[i + 1], words(edges[i + 2])) for i in range(0, len(edges), 3)]
    return settings


def glob_regex(pattern):
    """Tcl string match pattern as a regular expression."""
    out = ""
    i = 0
    while i < len(pattern):
        char = pattern[i]
        if char == "\\" and i + 1 < len(pattern):
            out += re.escape(pattern[i + 1])
            i += 1
        elif char == "*":
            out += ".*"
        elif char == "?":
            out += "."
        elif char == "[":
            end = pattern.index("]", i)
            out += "[" + pattern[i + 1:end] + "]"
            i = end
        else:
            out += re.escape(char)
        i += 1
    return re.compile(out + r"\Z", re.S)


class Patterns:
    """A list of Tcl patterns: names without wildcards are looked up directly."""

    def __init__(self, patterns):
        self.names = set()
        self.globs = []
        for pattern in patterns:
            if re.search(r"(^|[^\\])[*?\[]", pattern):
                self.globs.append(glob_regex(pattern))
            else:
                self.names.add(pattern.replace("\\", ""))

    def match(self, name):
        return name in self.names or any(glob.match(name) for glob in self.globs)


def read_sizes(masters, partition_lefs):
    sizes = {}
    paths = [os.path.join(KIT_LEF, name) for name in CELL_LEFS]
    paths += [os.path.join(KIT_LEF, master + ".lef") for master in masters]
    paths += list(partition_lefs.values())
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(str(error))
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        raise Unreadable(f"DEF has no {name} section")
    return found.group(1)


def read_def(path, placed=True):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("DEF has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows:
        raise Unreadable("DEF has no rows")
    x0 = min(int(r[0]) for r in rows)
    y0 = min(int(r[1]) for r in rows)
    x1 = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows)
    y1 = max(int(r[1]) for r in rows) + 270
    design["core"] = [x0 / scale, y0 / scale, x1 / scale, y1 / scale]
    design["site_width"] = int(rows[0][4]) / scale

    design["components"] = []
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            if placed:
                raise Unreadable(f"component {name} is not placed")
            design["components"].append((name, master, None, None, "N"))
            continue
        design["components"].append(
            (name, master, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)))

    design["pins"] = {}
    design["pin_layers"] = set()
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if not place or not layer:
            raise Unreadable(f"pin {name.group(1)} is not placed")
        design["pins"][name.group(1)] = (int(place.group(2)) / scale, int(place.group(3)) / scale)
        design["pin_layers"].add(layer.group(1))

    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", section(text, "SPECIALNETS")))

    design["nets"] = []
    for entry in section(text, "NETS").split(";"):
        found = re.search(r"- (\S+)(.*)", entry, re.S)
        if found:
            design["nets"].append(re.findall(r"\( (\S+) (\S+) \)", found.group(2)))
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def overlaps(a, b, margin=1e-6):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def check(settings, design, sizes, entry=None):
    misses = []
    die = design["die"]
    core = design["core"]
    macros = set(settings["macro_masters"]) | set(settings["partition_lefs"])

    def box(name, master, x, y, orient):
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return [x, y, x + width, y + height]

    # Utilization: the cells that enter placement, without taps, and the
    # macros over the core; the placed figure is only reported
    def area(components, skip=()):
        used = 0.0
        for name, master, x, y, orient in components:
            if master in skip:
                continue
            width, height = sizes.get(master, (None, None))
            if width is None:
                raise Unreadable(f"no LEF size for {master}")
            used += width * height
        return used

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = 100.0 * area(design["components"]) / core_area
    print(f"placed utilization {placed:.1f}% (cells, taps, fillers and macros; reported only)")
    limit = settings["utilization_limit"]
    if limit != limit:
        print(f"utilization {placed:.1f}% (no limit at this level)")
    elif entry is None:
        raise Unreadable("a level with a utilization limit needs the DEF that enters placement")
    else:
        utilization = 100.0 * area(entry["components"], {settings["tap_master"]}) / core_area
        print(f"utilization {utilization:.2f}% at placement entry (target {limit:.0f}% within {UTILIZATION_TOLERANCE})")
        if abs(utilization - limit) > UTILIZATION_TOLERANCE:
            misses.append(f"utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE} of {limit:.0f}%")

    # Threshold flavours: SLVT at most 35% of the standard cells
    cells = [c for c in design["components"] if c[1] not in settings["macro_masters"]
             and c[1] not in settings["partition_lefs"]]
    slvt = sum(1 for c in cells if c[1].endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells) if cells else 0.0
    print(f"slvt share {share:.1f}% of {len(cells)} cells (limit {SLVT_LIMIT:.0f}%)")
    if share > SLVT_LIMIT:
        misses.append(f"slvt share {share:.1f}% over {SLVT_LIMIT:.0f}%")

    # Die shape and channels between partitions, where the level has them
    if settings["partition_lefs"]:
        aspect = (die[2] - die[0]) / (die[3] - die[1])
        print(f"aspect ratio {aspect:.2f}:1 (target {ASPECT_TARGET}:1 within {ASPECT_TOLERANCE:.0%})")
        if abs(aspect / ASPECT_TARGET - 1.0) > ASPECT_TOLERANCE:
            misses.append(f"aspect ratio {aspect:.2f}:1 is not about {ASPECT_TARGET}:1")
        blocks = sorted(box(c[0], c[1], c[2], c[3], c[4]) for c in design["components"]
                        if c[1] in settings["partition_lefs"])
        for left, right in zip(blocks, blocks[1:]):
            channel = right[0] - left[2]
            print(f"channel at x {left[2]:.2f}: {channel:.2f} um (limit {CHANNEL_LIMIT:.0f} um)")
            if channel > CHANNEL_LIMIT + 1e-6:
                misses.append(f"channel at x {left[2]:.2f} is {channel:.2f} um wide, over {CHANNEL_LIMIT:.0f} um")

    # Macro stacks, slots and orientation
    placed_macros = [c for c in design["components"] if c[1] in macros]
    stacks = [(Patterns([s[0]]), s) for s in settings["macro_stacks"]]
    slots = [(Patterns([s[0]]), s) for s in settings["macro_slots"]]
    halos = []
    for name, master, x, y, orient in placed_macros:
        outline = box(name, master, x, y, orient)
        plain = name.replace("\\", "")
        in_stacks = [s for p, s in stacks if p.match(plain)]
        in_slots = [s for p, s in slots if p.match(plain)]
        if len(in_stacks) + len(in_slots) != 1:
            misses.append(f"macro {name} is in {len(in_stacks)} stacks and {len(in_slots)} slots")
            continue
        if in_stacks:
            pattern, column, orient_wanted = in_stacks[0]
            if column == "west" and abs(outline[0] - core[0]) > 1e-6:
                misses.append(f"macro {name} is not flush with the west core edge")
            if column == "east" and core[2] - outline[2] >= design["site_width"] - 1e-6:
                misses.append(f"macro {name} is not flush with the east core edge")
        else:
            pattern, slot_x, slot_y, orient_wanted = in_slots[0]
            # A partition moves from its slot onto the level's tracks, by less
            # than the common step of the site or row grid and the tracks.
            slack_x, slack_y = (PARTITION_MOVE if master in settings["partition_lefs"] else (1e-3, 1e-3))
            if abs(outline[0] - core[0] - float(slot_x)) > slack_x or abs(outline[1] - core[1] - float(slot_y)) > slack_y:
                misses.append(f"macro {name} is at ({outline[0] - core[0]:.3f}, {outline[1] - core[1]:.3f}) "
                              f"in the core, not at its slot ({float(slot_x):.3f}, {float(slot_y):.3f})")
        if DEF_ORIENT.get(orient) != orient_wanted:
            misses.append(f"macro {name} is {DEF_ORIENT.get(orient, orient)}, not {orient_wanted}")
        if outline[0] < core[0] or outline[1] < core[1] or outline[2] > core[2] or outline[3] > core[3]:
            misses.append(f"macro {name} leaves the core")
        halo = settings["macro_halo"]
        halos.append((name, [max(outline[0] - halo, core[0]), max(outline[1] - halo, core[1]),
                             min(outline[2] + halo, core[2]), min(outline[3] + halo, core[3])]))
    print(f"macros {len(placed_macros)}")

    # Keep-outs: no standard cell in a macro or its halo
    intruders = 0
    for name, master, x, y, orient in design["components"]:
        if master in macros:
            continue
        outline = box(name, master, x, y, orient)
        for macro, halo in halos:
            if overlaps(outline, halo):
                intruders += 1
                if intruders <= 10:
                    misses.append(f"cell {name} lies in the keep-out of {macro}")
    if intruders > 10:
        misses.append(f"{intruders} cells lie in macro keep-outs")

    # Pin sides
    def side(x, y):
        tolerance = 0.5
        if y >= die[3] - tolerance:
            return "top"
        if y <= die[1] + tolerance:
            return "bottom"
        if x <= die[0] + tolerance:
            return "left"
        if x >= die[2] - tolerance:
            return "right"
        return "inside"

    wanted = {}
    for edge, span, patterns in settings["pin_edges"]:
        group = Patterns(patterns)
        for pin in design["pins"]:
            if pin not in wanted and group.match(pin):
                wanted[pin] = (edge, span)
    for pin in design["pins"]:
        if pin.startswith("scan_"):
            wanted.setdefault(pin, (settings["scan_pin_edge"], "*"))
    wanted[settings["clock_pin"]] = ("bottom", "*")
    for pin, (x, y) in sorted(design["pins"].items()):
        edge = side(x, y)
        if pin in settings["fixed_pins"]:
            # Pins that the level places itself: on their edge, or inside, at the planned place
            planned_x, planned_y, to_edge = settings["fixed_pins"][pin]
            planned_edge = side(planned_x, planned_y) if to_edge else "inside"
            if edge != planned_edge:
                misses.append(f"pin {pin} is at {x:.2f}, {y:.2f} on the {edge} side, not the {planned_edge} side")
            elif abs(x - planned_x) > FIXED_PIN_TOLERANCE or (not to_edge and abs(y - planned_y) > FIXED_PIN_TOLERANCE):
                along = x if edge in ("top", "bottom") else y
                misses.append(f"pin {pin} is at {along:.2f} on the {edge} edge, not at its planned "
                              f"{planned_x:.2f}, {planned_y:.2f}")
            continue
        if pin not in wanted:
            misses.append(f"pin {pin} is on no planned edge")
            continue
        edge_wanted, span = wanted[pin]
        if edge != edge_wanted:
            misses.append(f"pin {pin} is on the {edge} edge, not the {edge_wanted} edge")
        elif span != "*":
            low, high = (float(v) for v in span.split("-"))
            along = x if edge in ("top", "bottom") else y
            if along < low - 0.5 or along > high + 0.5:
                misses.append(f"pin {pin} is at {along:.2f} on the {edge} edge, outside {span}")
    clock_x = design["pins"].get(settings["clock_pin"], (None, None))[0]
    if clock_x is None or abs(clock_x - (die[0] + die[2]) / 2) > 1.0:
        misses.append(f"clock pin {settings['clock_pin']} is not at the centre of the south edge")
    print(f"pins {len(design['pins'])}")

    # Layers: no pin above the top routing layer, no supply above the top
    # supply layer
    for layers, top_layer in ((design["pin_layers"], settings["routing_layers"][1]),
                              (design["special_layers"], settings["supply_top_layer"])):
        top = LAYER_ORDER.index(top_layer)
        for layer in sorted(layers):
            if layer not in LAYER_ORDER or LAYER_ORDER.index(layer) > top:
                misses.append(f"layer {layer} is above {top_layer}")

    # Scan chains: scan_in[k] through SI and QN to scan_out[k], across the
    # buffers and inverters that repair puts on long nets
    loads = {}
    output_of = {}
    pin_net = {}
    terminal_net = {}
    for index, terminals in enumerate(design["nets"]):
        for owner, terminal in terminals:
            terminal_net[(owner, terminal.replace("\\", ""))] = index
            if owner == "PIN":
                pin_net[terminal] = index
            elif terminal in ("QN", "Y"):
                output_of[owner] = index
            else:
                loads.setdefault(index, []).append((owner, terminal))
    masters = {c[0]: c[1] for c in design["components"]}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}

    def next_flops(net, depth=0):
        found = []
        for owner, terminal in loads.get(net, []):
            if terminal == "SI":
                found.append(owner)
            elif depth < 8 and re.match(r"(BUF|HB|INV)", masters.get(owner, "")) and owner in output_of:
                found += next_flops(output_of[owner], depth + 1)
        return found

    def reaches(net, end, depth=0):
        if net == end:
            return True
        return depth < 8 and any(
            reaches(output_of[owner], end, depth + 1)
            for owner, terminal in loads.get(net, [])
            if re.match(r"(BUF|HB|INV)", masters.get(owner, "")) and owner in output_of)

    # A partition carries chain k from its scan_in[k] to its scan_out[k].
    def through_partition(net, chain, depth=0):
        for owner, terminal in loads.get(net, []):
            if masters.get(owner) in settings["partition_lefs"] and terminal.replace("\\", "") == f"scan_in[{chain}]":
                return owner, terminal_net.get((owner, f"scan_out[{chain}]"))
            if depth < 8 and re.match(r"(BUF|HB|INV)", masters.get(owner, "")) and owner in output_of:
                after = through_partition(output_of[owner], chain, depth + 1)
                if after is not None:
                    return after
        return None

    # At the top, chain k passes the partitions in the planned order and
    # only then the top's own flops.
    planned = settings["scan_partitions"]
    chained = set()
    for chain in range(settings["scan_chains"]):
        net = pin_net.get(f"scan_in[{chain}]")
        end = pin_net.get(f"scan_out[{chain}]")
        length = 0
        passed = []
        ahead = 0
        while net is not None and not reaches(net, end) and length <= len(scan_flops):
            after = through_partition(net, chain)
            if after is not None and len(passed) < len(masters):
                passed.append(after[0])
                ahead = length
                net = after[1]
                continue
            flops = next_flops(net)
            if len(flops) != 1:
                break
            chained.add(flops[0])
            length += 1
            net = output_of.get(flops[0])
        if net is None or end is None or not reaches(net, end) or length == 0:
            misses.append(f"scan chain {chain} is broken after {length} flops")
            continue
        if planned and passed != planned:
            misses.append(f"scan chain {chain} passes the partitions as {', '.join(passed) or 'none'}, "
                          f"not {', '.join(planned)}")
        elif planned and ahead > 0:
            misses.append(f"scan chain {chain} has {ahead} of the top's flops ahead of {planned[-1]}")
        else:
            print(f"scan chain {chain}: {length} flops" + (f" after {planned[-1]}" if planned else ""))
    if chained != scan_flops:
        misses.append(f"{len(scan_flops - chained)} scan flops are on no chain")
    return misses


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__)
        return 2
    try:
        settings = read_settings(argv[1], os.path.dirname(os.path.abspath(argv[2])))
        design = read_def(argv[2])
        sizes = read_sizes(settings["macro_masters"], settings["partition_lefs"])
        entry = read_def(argv[3], placed=False) if len(argv) == 4 else None
        misses = check(settings, design, sizes, entry)
    except (Unreadable, ValueError, IndexError) as error:
        print(f"floorplan check: cannot judge: {error}")
        return 2
    for miss in misses:
        print(f"MISS {miss}")
    print("floorplan check: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
