#!/usr/bin/env python3

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

from liberty import Library

# EXPECTED RATIOS
EXPECTED_CAP = {"M1": 1.12, "M2": 1.12, "M3": 1.12, "M4": 1.12, "M5": 1.12, "M6": 1.06, "M7": 1.06}
EXPECTED_AVERAGE_WIRE = 1.12
TOLERANCE = 1e-6

faults = []


def fail(message):
    faults.append(message)
    print(f"KIT CHECK FAIL: {message}")


def expected_cap(layer):
    return EXPECTED_CAP.get(layer, 1.0)


def near(value, target):
    return abs(value - target) <= TOLERANCE * max(1.0, abs(target))


# FLOW LAYER RC
CAPTURE = r"""
proc set_layer_rc {args} { puts "layer $args" }
proc set_wire_rc {args} { puts "wire $args" }
set ::env(PLATFORM_DIR) [lindex $argv 0]
source [lindex $argv 1]
"""


def layer_rc(platform, path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as capture:
        capture.write(CAPTURE)
        capture.flush()
        result = subprocess.run(["tclsh", capture.name, platform, path], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"KIT CHECK FAIL: {path} does not run: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        kind, *words = line.split()
        key = None
        numbers = {}
        for index, word in enumerate(words):
            if word in ("-layer", "-via"):
                key = words[index + 1]
            elif word in ("-signal", "-clock"):
                key = "wire" + word
            elif word in ("-resistance", "-capacitance"):
                numbers[word[1:]] = float(words[index + 1])
        values.setdefault(key, {}).update(numbers)
    return values


def check_layer_rc(platform, original_path, updated_path):
    original = layer_rc(platform, original_path)
    updated = layer_rc(platform, updated_path)
    print("FLOW RC  layer        C ratio  R ratio  expected C")
    for key in sorted(set(original) | set(updated)):
        if key not in updated or key not in original:
            fail(f"flow RC: {key} is in only one of the two files")
            continue
        target = EXPECTED_AVERAGE_WIRE if key.startswith("wire") else expected_cap(key)
        ratios = {}
        for quantity in ("capacitance", "resistance"):
            if (quantity in original[key]) != (quantity in updated[key]):
                fail(f"flow RC: {key} {quantity} is set in only one of the two files")
                continue
            if quantity in original[key]:
                ratios[quantity] = updated[key][quantity] / original[key][quantity]
        cap = ratios.get("capacitance")
        res = ratios.get("resistance")
        cap_text = f"{cap:7.4f}" if cap is not None else "      -"
        res_text = f"{res:7.4f}" if res is not None else "      -"
        print(f"FLOW RC  {key:12s} {cap_text}  {res_text}  {target:.2f}")
        if cap is not None and not near(cap, target):
            fail(f"flow RC: {key} capacitance ratio {cap:.4f}, expected {target:.2f}")
        if res is not None and not near(res, 1.0):
            fail(f"flow RC: {key} resistance ratio {res:.4f}, expected 1.00")
    for layer in EXPECTED_CAP:
        if "capacitance" not in original.get(layer, {}):
            fail(f"flow RC: {layer} has no capacitance in {original_path}")


# EXTRACTION RULES
def routing_layer_names(tech_lef):
    names = []
    with open(tech_lef) as handle:
        text = handle.read()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, flags=re.M | re.S):
        kinds = re.findall(r"^\s*TYPE\s+(\w+)", match.group(2), flags=re.M)
        if kinds and kinds[0] == "ROUTING":
            names.append(match.group(1))
    return names


def rules_sections(path):
    sections = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["Metal"] and len(words) >= 4:
                sections.append((" ".join(words), []))
            elif sections and len(words) == 4 and re.match(r"^[-\d.]", words[0]):
                sections[-1][1].append([float(word) for word in words])
    return sections


def check_rules(original_path, updated_path, layers):
    original = rules_sections(original_path)
    updated = rules_sections(updated_path)
    if [header for header, rows in original] != [header for header, rows in updated]:
        fail("rules: the section headers differ from the kit's")
        return
    cap_ratios = {}
    res_ratios = {}
    for (header, old_rows), (_, new_rows) in zip(original, updated):
        words = header.split()
        layer = layers[int(words[1]) - 1]
        if len(old_rows) != len(new_rows):
            fail(f"rules: {header} has {len(new_rows)} rows, the kit {len(old_rows)}")
            continue
        for old, new in zip(old_rows, new_rows):
            if words[2] == "RESOVER":
                if old != new:
                    fail(f"rules: {header} resistance row changed: {old} to {new}")
                res_ratios.setdefault(layer, []).append(new[3] / old[3] if old[3] else 1.0)
                continue
            if old[0] != new[0]:
                fail(f"rules: {header} spacing {old[0]} became {new[0]}")
            for column in (1, 2):
                if old[column] == 0.0:
                    if new[column] != 0.0:
                        fail(f"rules: {header} zero capacitance became {new[column]}")
                else:
                    cap_ratios.setdefault(layer, []).append(new[column] / old[column])
            res_ratios.setdefault(layer, []).append(new[3] / old[3] if old[3] else (1.0 if new[3] == 0 else 0.0))
    print("RULES    layer  values  C ratio min..max   R ratio min..max  expected C")
    for layer in layers:
        caps = cap_ratios.get(layer, [])
        ress = res_ratios.get(layer, [])
        target = expected_cap(layer)
        if caps:
            print(f"RULES    {layer:5s}  {len(caps):6d}  {min(caps):.6f}..{max(caps):.6f}  "
                  f"{min(ress):.6f}..{max(ress):.6f}  {target:.2f}")
        else:
            print(f"RULES    {layer:5s}  no capacitance in the kit's rules")
        if layer in EXPECTED_CAP and not caps:
            fail(f"rules: no capacitance found for {layer}")
        if caps and not (near(min(caps), target) and near(max(caps), target)):
            fail(f"rules: {layer} capacitance ratio {min(caps):.4f} to {max(caps):.4f}, expected {target:.2f}")
        if ress and not (near(min(ress), 1.0) and near(max(ress), 1.0)):
            fail(f"rules: {layer} resistance ratio {min(ress):.4f} to {max(ress):.4f}, expected 1.00")


# LIBERTY
def drive_is_fractional(name):
    stem = name.split("_ASAP7")[0]
    drive = stem[stem.rfind("x") + 1:]
    return bool(re.match(r"^\d*p\d+", drive))


def is_buffer_or_inverter(cell):
    if len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return False
    function = cell.functions[cell.outputs[0]].replace(" ", "")
    pin = cell.inputs[0]
    return function.strip("()") in (pin, "!" + pin, f"!({pin})", pin + "'")


def is_sequential(cell):
    groups = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}
    return bool(groups & cell.child_kinds) or "clock_gating_integrated_cell" in cell.attributes


def check_liberty(platform, kit_dir, vts, corners):
    with open(os.path.join(kit_dir, "banned_cells.txt")) as handle:
        banned = {line.strip() for line in handle if line.strip()}
    if not banned:
        fail("the banned list is empty")
    kit_names = set()
    updated_count = 0
    for vt in vts:
        for corner in corners:
            originals = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_*_{vt}_{corner}_nldm_*")))
            for original_path in originals:
                updated_path = os.path.join(kit_dir, "lib", os.path.basename(original_path))
                if not os.path.exists(updated_path):
                    if re.search(r"_(AO|OA|INVBUF|SIMPLE|SEQ)_", original_path) and "250407" not in original_path:
                        fail(f"liberty: no updated copy of {os.path.basename(original_path)}")
                    continue
                updated_count += 1
                original = Library(original_path)
                updated = Library(updated_path)
                kit_names |= {cell.name for cell in original.cells}
                before = {cell.name for cell in original.cells}
                after = {cell.name for cell in updated.cells}
                if updated.name != original.name:
                    fail(f"liberty: {updated_path} is library {updated.name}, the kit's {original.name}")
                for name in sorted(after & banned):
                    fail(f"liberty: banned cell {name} is in {os.path.basename(updated_path)}")
                for name in sorted(before - after - banned):
                    fail(f"liberty: {name} was removed from {os.path.basename(updated_path)} but is not banned")
                for cell in updated.cells:
                    if is_buffer_or_inverter(cell) and drive_is_fractional(cell.name):
                        fail(f"liberty: fractional-drive {cell.name} is in {os.path.basename(updated_path)}")
                    if vt == "SLVT" and is_sequential(cell):
                        fail(f"liberty: SLVT sequential {cell.name} is in {os.path.basename(updated_path)}")
                print(f"LIBERTY  {os.path.basename(updated_path)}: {len(after)} of {len(before)} cells")
    for name in sorted(banned - kit_names):
        fail(f"banned list names {name}, which no kit Liberty holds")
    if updated_count == 0:
        fail("no updated Liberty found")
    print(f"LIBERTY  {updated_count} files, {len(banned)} banned masters")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--layer-rc", required=True, help="the flow's layer RC script, before the update")
    parser.add_argument("--kit-dir", required=True)
    parser.add_argument("--vt", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    for name in ("banned_cells.txt", "layer_rc.tcl", "rcx_patterns.rules", "lib"):
        if not os.path.exists(os.path.join(args.kit_dir, name)):
            fail(f"{name} is missing from {args.kit_dir}")
    if faults:
        print(f"KIT CHECK FAIL: {len(faults)} faults")
        return 1

    check_layer_rc(args.platform, args.layer_rc, os.path.join(args.kit_dir, "layer_rc.tcl"))
    tech_lef = glob.glob(os.path.join(args.platform, "lef", "*_tech_*.lef"))
    if len(tech_lef) != 1:
        fail(f"expected one technology LEF, found {tech_lef}")
    else:
        check_rules(os.path.join(args.platform, "rcx_patterns.rules"),
                    os.path.join(args.kit_dir, "rcx_patterns.rules"), routing_layer_names(tech_lef[0]))
    check_liberty(args.platform, args.kit_dir, args.vt, args.corners)

    if faults:
        print(f"KIT CHECK FAIL: {len(faults)} faults")
        return 1
    print("KIT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
