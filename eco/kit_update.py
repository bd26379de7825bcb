#!/usr/bin/env python3

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ProcessPoolExecutor

from liberty import Library, write_text

# Wire capacitance of the kit update, by metal layer; every other layer and all resistances stay.
CAP_SCALE = {"M1": 1.12, "M2": 1.12, "M3": 1.12, "M4": 1.12, "M5": 1.12, "M6": 1.06, "M7": 1.06}

# The averaged signal and clock wires of the estimate lie mostly on M2 to M5.
AVERAGE_WIRE_SCALE = 1.12

CORNERS = {"WC": "SS", "TC": "TT", "BC": "FF"}
SEQUENTIAL_GROUPS = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}
FRACTIONAL_DRIVE = re.compile(r"x(\d*p\d+)[A-Za-z]*_")


# LIBERTY FILES
def kit_liberty_files(platform, vts):
    with open(os.path.join(platform, "config.mk")) as handle:
        text = handle.read().replace("\\\n", " ")
    files = []
    for tag in CORNERS:
        match = re.search(rf"^export\s+{tag}_NLDM_LIB_FILES_T\s*=\s*(.+)$", text, flags=re.M)
        if not match:
            raise SystemExit(f"KIT UPDATE FAIL: no {tag}_NLDM_LIB_FILES_T in the platform configuration")
        for template in match.group(1).split():
            for vt in vts:
                path = template.replace("$(LIB_DIR)", os.path.join(platform, "lib", "NLDM"))
                path = path.replace("PLACEHOLDER", vt.removesuffix("VT"))
                if not os.path.exists(path):
                    raise SystemExit(f"KIT UPDATE FAIL: {path} is missing from the kit")
                files.append(path)
    return files


def threshold_of(library):
    match = re.search(r"_(RVT|LVT|SLVT|SRAM)_", library.name)
    if not match:
        raise ValueError(f"{library.path}: no threshold flavour in library name {library.name}")
    return match.group(1)


def is_inverter_or_buffer(cell):
    if len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return False
    function = re.sub(r"[\s()]", "", cell.functions[cell.outputs[0]])
    pin = cell.inputs[0]
    return function in (pin, "!" + pin, pin + "'")


def is_sequential(cell):
    return bool(cell.child_kinds & SEQUENTIAL_GROUPS) or "clock_gating_integrated_cell" in cell.attributes


def banned_reason(cell, threshold):
    if is_inverter_or_buffer(cell) and FRACTIONAL_DRIVE.search(cell.name):
        return "fractional-drive inverter or buffer"
    if threshold == "SLVT" and is_sequential(cell):
        return "SLVT sequential cell"
    return None


def scan_library(path):
    library = Library(path)
    threshold = threshold_of(library)
    banned = {}
    for cell in library.cells:
        reason = banned_reason(cell, threshold)
        if reason:
            banned[cell.name] = reason
    return path, library.name, len(library.cells), banned


def write_library(path, out_dir, banned):
    library = Library(path)
    names = {cell.name for cell in library.cells}
    text = library.without(banned)
    target = os.path.join(out_dir, os.path.basename(path))
    write_text(target, text)
    return os.path.basename(path), len(names), len(names & set(banned))


# LAYER RC
CAPTURE = r"""
proc set_layer_rc {args} { puts "set_layer_rc $args" }
proc set_wire_rc {args} { puts "set_wire_rc $args" }
set ::env(PLATFORM_DIR) [lindex $argv 0]
source [lindex $argv 1]
"""


def layer_rc_commands(platform, tcl_file):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as capture:
        capture.write(CAPTURE)
        capture.flush()
        result = subprocess.run(["tclsh", capture.name, platform, tcl_file], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"KIT UPDATE FAIL: could not read {tcl_file}: {result.stderr.strip()}")
    commands = []
    for line in result.stdout.splitlines():
        words = line.split()
        options = {}
        index = 1
        while index < len(words):
            if index + 1 < len(words) and not words[index + 1].startswith("-"):
                options[words[index]] = words[index + 1]
                index += 2
            else:
                options[words[index]] = ""
                index += 1
        commands.append((words[0], options))
    return commands


def scaled_layer_rc(commands, unscaled):
    lines = []
    for command, options in commands:
        if "-capacitance" in options:
            layer = options.get("-layer")
            if command == "set_wire_rc":
                scale = AVERAGE_WIRE_SCALE
            else:
                scale = 1.0 if layer in unscaled else CAP_SCALE.get(layer, 1.0)
            options = dict(options, **{"-capacitance": f"{float(options['-capacitance']) * scale:.9g}"})
        words = [command]
        for key, value in options.items():
            words.append(key if value == "" else f"{key} {value}")
        lines.append(" ".join(words))
    return lines


# EXTRACTION RULES
# Rows of OVER, UNDER, OVER n UNDER m and DIAGUNDER sections are spacing, coupling, fringe and resistance; a
# section's capacitances belong to the wire of its own metal, also where they reach the plane of another layer.
# RESOVER rows are width, spacing, 0 and resistance, and stay.
SECTION = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVERUNDER|OVER|UNDER|DIAGUNDER)\b")


def routing_layers(tech_lef):
    layers = []
    current = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                current = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and current:
                layers.append(current)
                current = None
    return layers


def scaled_rules(text, layers, unscaled):
    out = []
    scale = None
    scaled_layers = {}
    for line in text.splitlines(keepends=True):
        header = SECTION.match(line)
        if header:
            layer = layers[int(header.group(1)) - 1]
            capacitive = header.group(2) != "RESOVER"
            scale = (1.0 if layer in unscaled else CAP_SCALE.get(layer, 1.0)) if capacitive else None
            if capacitive:
                scaled_layers[layer] = scale
        elif line.startswith("END DIST") or not line.strip():
            pass
        elif scale is not None and re.match(r"^[-\d.]", line):
            fields = line.split()
            if len(fields) != 4:
                raise SystemExit(f"KIT UPDATE FAIL: rules row of {len(fields)} fields: {line.strip()}")
            spacing, coupling, fringe, resistance = fields
            line = f"{spacing} {float(coupling) * scale:.9g} {float(fringe) * scale:.9g} {resistance}\n"
        out.append(line)
    return "".join(out), scaled_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the installed kit's platform folder")
    parser.add_argument("--layer-rc", required=True, help="the flow's layer RC script")
    parser.add_argument("--vt", nargs="+", required=True, help="threshold flavours read by the flow and sign-off")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--keep-cell", action="append", default=[],
                        help="leave this banned cell in (builds a faulty kit for the check's self-test)")
    parser.add_argument("--unscaled-layer", action="append", default=[],
                        help="leave this layer unscaled (builds a faulty kit for the check's self-test)")
    args = parser.parse_args()

    lib_dir = os.path.join(args.out, "lib")
    os.makedirs(lib_dir, exist_ok=True)

    # BANNED CELLS
    files = kit_liberty_files(args.platform, args.vt)
    with ProcessPoolExecutor(max_workers=args.threads) as pool:
        scans = list(pool.map(scan_library, files))
    banned = {}
    for path, name, count, found in scans:
        banned.update(found)
    if not banned:
        raise SystemExit("KIT UPDATE FAIL: the query found no banned cell")
    with open(os.path.join(args.out, "banned_cells.txt"), "w") as handle:
        for name in sorted(banned):
            handle.write(name + "\n")
    for reason in sorted(set(banned.values())):
        names = sorted(name for name, why in banned.items() if why == reason)
        print(f"BANNED {reason}: {len(names)}")
        for name in names:
            print(f"  {name}")
    print(f"BANNED total: {len(banned)} masters")

    # LIBERTY COPIES
    removed = set(banned) - set(args.keep_cell)
    with ProcessPoolExecutor(max_workers=args.threads) as pool:
        written = list(pool.map(write_library, files, [lib_dir] * len(files), [removed] * len(files)))
    for name, cells, dropped in written:
        print(f"LIBERTY {name}: {cells - dropped} of {cells} cells")

    # FLOW LAYER RC
    commands = layer_rc_commands(args.platform, args.layer_rc)
    with open(os.path.join(args.out, "layer_rc.tcl"), "w") as handle:
        handle.write("\n".join(scaled_layer_rc(commands, set(args.unscaled_layer))) + "\n")

    # EXTRACTION RULES
    tech_lefs = glob.glob(os.path.join(args.platform, "lef", "*_tech_*.lef"))
    if len(tech_lefs) != 1:
        raise SystemExit(f"KIT UPDATE FAIL: expected one technology LEF, found {tech_lefs}")
    layers = routing_layers(tech_lefs[0])
    with open(os.path.join(args.platform, "rcx_patterns.rules")) as handle:
        rules, scales = scaled_rules(handle.read(), layers, set(args.unscaled_layer))
    with open(os.path.join(args.out, "rcx_patterns.rules"), "w") as handle:
        handle.write(rules)
    print("RULES capacitance scale: " + " ".join(f"{layer} {scale:.2f}" for layer, scale in scales.items()))
    print(f"KIT UPDATE written to {args.out}")


if __name__ == "__main__":
    sys.exit(main())
