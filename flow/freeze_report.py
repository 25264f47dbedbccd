#!/usr/bin/env python3
# ============================================================================
# freeze_report.py: cell counts, areas and outlines of each level
# ============================================================================
import argparse
import math
import re
import sys

FLOP_PREFIXES = ("DFF", "SDF", "ASYNC")
LATCH_PREFIXES = ("DHL", "DLL")
NETLIST_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path, masters, sites):
    """Adds each MACRO as name -> (class, width, height), each SITE as name -> (width, height)."""
    kind = name = None
    cell_class = size = None
    in_properties = False
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or in_properties:
            in_properties = words != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] in ("MACRO", "SITE") and len(words) > 1 and name is None:
            kind, name, cell_class, size = words[0], words[1], None, None
        elif name is None:
            continue
        elif words[0] == "CLASS" and cell_class is None:
            cell_class = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE" and size is None:
            if len(words) < 4 or words[2] != "BY":
                raise Unreadable(f"{path}: unparsed SIZE of {name}: {line.strip()}")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            if size is None:
                raise Unreadable(f"{path}: {name} has no SIZE")
            if kind == "MACRO":
                masters[name] = (cell_class or "", size[0], size[1])
            else:
                sites[name] = size
            name = None
    if name is not None:
        raise Unreadable(f"{path}: {name} has no END")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def read_def(path):
    """Die box, row boxes and component masters, in um."""
    units = None
    die = None
    rows = []
    masters = []
    declared = None
    in_components = False
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    break
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    fields = statement.split()
                    if fields[0] != "-" or len(fields) < 3:
                        raise Unreadable(f"{path}: unparsed component: {statement.strip()}")
                    masters.append(fields[2])
                    statement = ""
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?", line.strip())
                if not match:
                    raise Unreadable(f"{path}: unparsed row: {line.strip()}")
                site, x, y, count_x, count_y, step_x, step_y = match.groups()
                rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x or 0), int(step_y or 0)))
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                in_components = True
        else:
            if in_components:
                raise Unreadable(f"{path}: COMPONENTS has no END")

    if units is None:
        raise Unreadable(f"{path}: no UNITS")
    if die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    if not rows:
        raise Unreadable(f"{path}: no ROW")
    if declared is None:
        raise Unreadable(f"{path}: no COMPONENTS")
    if declared != len(masters):
        raise Unreadable(f"{path}: COMPONENTS declares {declared}, read {len(masters)}")
    return {"units": units, "die": tuple(value / units for value in die), "rows": rows, "masters": masters}


def core_box(design, sites, path):
    units = design["units"]
    x0 = y0 = math.inf
    x1 = y1 = -math.inf
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise Unreadable(f"{path}: no LEF defines site {site}")
        width, height = sites[site]
        x0 = min(x0, x / units)
        y0 = min(y0, y / units)
        x1 = max(x1, x / units + (count_x - 1) * step_x / units + width)
        y1 = max(y1, y / units + (count_y - 1) * step_y / units + height)
    return (x0, y0, x1, y1), sites[design["rows"][0][0]]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    """Masters of the instances of a flat gate netlist."""
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    masters = []
    modules = 0
    for line in read_text(path).splitlines():
        match = instance.match(line)
        if line.lstrip().startswith("module "):
            modules += 1
        if match and match.group(1) not in NETLIST_KEYWORDS:
            masters.append(match.group(1))
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules, a flat netlist has one")
    if not masters:
        raise Unreadable(f"{path}: no instances")
    return masters


# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
GROUPS = ("cells", "flops", "gates", "latches", "fillers", "taps", "decaps", "macros", "partitions")


def tally(masters, library, partitions, source):
    counts = {group: 0 for group in GROUPS}
    areas = {group: 0.0 for group in GROUPS}

    def add(group, area):
        counts[group] += 1
        areas[group] += area

    sizes = {}
    for master in masters:
        if master not in sizes:
            if master not in library:
                raise Unreadable(f"{source}: no LEF defines master {master}")
            cell_class, width, height = library[master]
            sizes[master] = (cell_class, width * height)
        cell_class, area = sizes[master]
        if cell_class.startswith("BLOCK"):
            add("partitions" if master in partitions else "macros", area)
        elif master.startswith("FILLER"):
            add("fillers", area)
        elif master.startswith("TAPCELL"):
            add("taps", area)
        elif master.startswith("DECAP"):
            add("decaps", area)
        elif cell_class.startswith("CORE"):
            add("cells", area)
            if master.startswith(FLOP_PREFIXES):
                add("flops", area)
            elif master.startswith("ICG"):
                add("gates", area)
            elif master.startswith(LATCH_PREFIXES):
                add("latches", area)
        else:
            raise Unreadable(f"{source}: master {master} has class '{cell_class}', which the report does not count")
    if counts["cells"] == 0:
        raise Unreadable(f"{source}: no standard cells")
    return counts, areas


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
def on_grid(value, step):
    return math.ceil(value / step - 1e-6) * step


def outline(design, core, site, layout, target):
    die = design["die"]
    margins = (core[0] - die[0], die[2] - core[2], core[1] - die[1], die[3] - core[3])
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    blocked = layout[1]["macros"] + layout[1]["partitions"]
    result = {
        "die": (die[2] - die[0], die[3] - die[1]),
        "core": (core_width, core_height),
        "blocked": blocked,
        "open": core_width * core_height - blocked,
    }
    if result["open"] <= 0:
        raise Unreadable(f"macros fill the core ({blocked:.1f} of {core_width * core_height:.1f} um2)")
    result["utilization"] = 100.0 * layout[1]["cells"] / result["open"]
    if target is None:
        return result

    area = layout[1]["cells"] / (target / 100.0) + blocked
    aspect = core_width / core_height
    width = on_grid(math.sqrt(area * aspect), site[0])
    height = on_grid(area / width, site[1])
    result["target_core"] = (width, height)
    result["target_die"] = (width + margins[0] + margins[1], height + margins[2] + margins[3])
    width = on_grid(area / core_height, site[0])
    result["target_core_height"] = (width, core_height)
    result["target_die_height"] = (width + margins[0] + margins[1], core_height + margins[2] + margins[3])
    return result


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def count(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


def size(pair):
    return f"{pair[0]:.2f} x {pair[1]:.2f}"


def level_section(name, paths, synthesis, layout, shape, target):
    lines = [name, "-" * len(name), ""]
    lines.append(f"The layout is read from ``{paths[0]}`` and the synthesized netlist from ``{paths[1]}``. "
                 "Flops, clock gates and latches are part of the standard cells. Fillers, tap cells and "
                 "decaps are not.")
    lines.append("")
    labels = [
        ("cells", "Standard cells"),
        ("flops", "Flops (DFF, SDF, ASYNC)"),
        ("gates", "Clock gates (ICG)"),
        ("latches", "Latches"),
        ("fillers", "Fillers"),
        ("taps", "Tap cells"),
        ("decaps", "Decaps"),
        ("macros", "SRAMs and register files"),
    ]
    if layout[0]["partitions"] or synthesis[0]["partitions"]:
        labels.append(("partitions", "Partitions"))
    rows = [[label, count(synthesis[0][group]), area(synthesis[1][group]),
             count(layout[0][group]), area(layout[1][group])] for group, label in labels]
    lines += table(["Group", "Synthesis", "Area (um2)", "Layout", "Area (um2)"], rows)
    lines.append("")

    core_area = shape["core"][0] * shape["core"][1]
    open_label = "Channels and strips" if layout[0]["partitions"] else "Core less macros"
    rows = [
        ["Die", size(shape["die"]), area(shape["die"][0] * shape["die"][1])],
        ["Core", size(shape["core"]), area(core_area)],
        ["Macros and partitions", "", area(shape["blocked"])],
        [open_label, "", area(shape["open"])],
    ]
    if target is not None:
        for key, label in (("target_core", "Core"), ("target_die", "Die"),
                           ("target_core_height", "Core, present height"),
                           ("target_die_height", "Die, present height")):
            pair = shape[key]
            rows.append([f"{label} at {target:g}%", size(pair), area(pair[0] * pair[1])])
    lines.append(f"The outline is given in the following table. Standard cells take {shape['utilization']:.1f}% "
                 f"of the {open_label.lower()}.")
    if target is None:
        lines.append("No utilization is set for this level, so the present outline stands.")
    else:
        lines.append(f"The outlines at the target of {target:g}% keep the core margins and either the aspect "
                     "ratio or the height of the present core, rounded up to the site and row grid. They "
                     "count the macro area but not the arrangement of the macros.")
    lines.append("")
    lines += table(["Outline", "Size (um)", "Area (um2)"], rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Freeze report of each level, as reStructuredText.")
    parser.add_argument("--lef", action="append", default=[], help="kit LEF, repeated")
    parser.add_argument("--partition-lef", action="append", default=[], help="partition abstract, repeated")
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "DEF", "NETLIST"), required=True)
    parser.add_argument("--target", action="append", default=[], metavar="NAME=PERCENT",
                        help="target utilization of a level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        targets = {}
        for entry in args.target:
            name, _, value = entry.partition("=")
            try:
                targets[name] = float(value)
            except ValueError:
                raise Unreadable(f"unparsed target {entry}")
        library, sites = {}, {}
        for path in args.lef:
            read_lef(path, library, sites)
        partition_library = {}
        for path in args.partition_lef:
            read_lef(path, partition_library, sites)
        library.update(partition_library)

        lines = ["Freeze report", "=============", ""]
        lines.append("Each level is counted on its layout and on its synthesized netlist, with areas "
                     "from the LEF sizes. Utilization is the standard-cell area over the core less the "
                     "macros and partitions.")
        lines.append("")
        for name, def_path, netlist_path in args.level:
            design = read_def(def_path)
            core, site = core_box(design, sites, def_path)
            layout = tally(design["masters"], library, partition_library, def_path)
            synthesis = tally(read_netlist(netlist_path), library, partition_library, netlist_path)
            shape = outline(design, core, site, layout, targets.get(name))
            lines += level_section(name, (def_path, netlist_path), synthesis, layout, shape, targets.get(name))
        unknown = set(targets) - {level[0] for level in args.level}
        if unknown:
            raise Unreadable(f"target for a level not read: {' '.join(sorted(unknown))}")
    except Unreadable as error:
        print(f"freeze report: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines)
    print(text)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
