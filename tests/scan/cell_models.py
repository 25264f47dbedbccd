#!/usr/bin/env python3
# ============================================================================
# cell_models.py: zero-delay ASAP7 cell models for netlist runs
# ============================================================================
"""Usage: cell_models.py KIT_VERILOG_DIR OUT_DIR [REPLACED_MODEL.sv ...]

Writes OUT_DIR/asap7_L.v and OUT_DIR/asap7_SL.v from the kit's RVT models,
renamed to each threshold. Modules that a REPLACED_MODEL.sv defines are left
out. Exits 2 when a kit file is missing or a model has an unexpected form.
"""

import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
KIT_SUFFIX = "_ASAP7_75t_R"
THRESHOLDS = ["L", "SL"]


class Malformed(Exception):
    pass


# ----------------------------------------------------------------------------
# One module
# ----------------------------------------------------------------------------
def strip_timing(name, lines):
    """Drops the timing section and the specify block, and drives each
    delayed_<input> wire straight from its input."""
    inputs = set()
    delayed = []
    kept = []
    in_timing = False
    for line in lines:
        text = line.strip()
        if text.startswith("// Timing"):
            in_timing = True
            continue
        if in_timing:
            if text == "endspecify":
                in_timing = False
            continue
        declared = re.match(r"input\s+(.*);", text)
        if declared:
            inputs.update(port.strip() for port in declared.group(1).split(","))
        wires = re.match(r"wire\s+(.*);", text)
        if wires:
            for wire in (item.strip() for item in wires.group(1).split(",")):
                if wire.startswith("delayed_") and wire[len("delayed_"):] in inputs:
                    delayed.append(wire)
        kept.append(line)
    if in_timing:
        raise Malformed(f"{name}: specify block without its end")
    check_nets(name, kept)
    assigns = [f"\tassign {wire} = {wire[len('delayed_'):]};\n" for wire in delayed]
    return kept[:-1] + assigns + kept[-1:]


def check_nets(name, lines):
    """Every net that a gate of the function uses must be declared, because
    an implicit net would float once the timing section is gone."""
    declared = set()
    for line in lines:
        match = re.match(r"\s*(input|output|inout|wire|reg)\s+(.*);", line)
        if match:
            declared.update(item.strip() for item in match.group(2).split(","))
    for line in lines:
        gate = re.match(r"\s*\w+\s*\((.*)\);", line)
        if not gate or line.lstrip().startswith("module"):
            continue
        for net in re.findall(r"[A-Za-z_]\w*", re.sub(r"\d*'[bBhHdD]\w+", "", gate.group(1))):
            if net not in declared:
                raise Malformed(f"{name}: the function uses the undeclared net {net}")


# ----------------------------------------------------------------------------
# One kit file
# ----------------------------------------------------------------------------
def convert(path, suffix, replaced):
    out = []
    module = None
    with open(path) as source:
        for line in source:
            line = line.replace(KIT_SUFFIX, suffix)
            header = re.match(r"\s*module\s+(\w+)", line)
            if header:
                if module is not None:
                    raise Malformed(f"{path}: module {header.group(1)} inside {module[0]}")
                module = (header.group(1), [line])
                continue
            if module is None:
                out.append(line)
                continue
            module[1].append(line)
            if line.strip() == "endmodule":
                name, lines = module
                module = None
                if name in replaced:
                    continue
                out.extend(strip_timing(name, lines))
    if module is not None:
        raise Malformed(f"{path}: module {module[0]} without its end")
    return out


def defined_modules(path):
    with open(path) as source:
        return set(re.findall(r"^\s*module\s+(\w+)", source.read(), re.MULTILINE))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main(argv):
    if len(argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    kit_dir, out_dir = argv[1], argv[2]
    try:
        replaced = set()
        for path in argv[3:]:
            replaced |= defined_modules(path)
        os.makedirs(out_dir, exist_ok=True)
        for threshold in THRESHOLDS:
            suffix = f"_ASAP7_75t_{threshold}"
            text = []
            for name in KIT_FILES:
                text.extend(convert(os.path.join(kit_dir, name), suffix, replaced))
            target = os.path.join(out_dir, f"asap7_{threshold}.v")
            with open(target + ".new", "w") as out:
                out.writelines(text)
            os.replace(target + ".new", target)
            print(f"cell models: {target}")
    except (OSError, Malformed) as error:
        print(f"cell models: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
