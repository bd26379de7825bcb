#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, flags=re.M)
    end = re.search(rf"^END {name}\b", text, flags=re.M)
    if not start or not end:
        raise ValueError(f"no {name} section")
    return text[start.end():end.start()]


def macro_masters(lef_files):
    masters = set()
    for path in lef_files:
        with open(path) as handle:
            current = None
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    current = words[1]
                elif current and words[:2] == ["CLASS", "BLOCK"]:
                    masters.add(current)
    return masters


def components(text):
    placed = {}
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, flags=re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        where = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        placed[name] = (master, where.groups() if where else None)
    return placed


def supply_shapes(text):
    """Each supply net's wires, vias and rectangles, with the '*' of a path resolved, as a count of shapes."""
    nets = {}
    for statement in section(text, "SPECIALNETS").split(";"):
        statement = " ".join(statement.split())
        match = re.match(r"- (\S+) (.*)", statement)
        if not match:
            continue
        name, body = match.groups()
        if not re.search(r"\+ USE (POWER|GROUND)\b", body):
            continue
        shapes = collections.Counter()
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b|\bNEW\b", body)[1:]:
            part = re.split(r"\+ (?:USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|ESTCAP|PROPERTY|RECT|POLYGON|VIA)\b", part)[0]
            tokens = re.findall(r"\([^)]*\)|\+ SHAPE \S+|\+ MASK \S+|\S+", part)
            if len(tokens) < 2:
                continue
            layer, width = tokens[0], tokens[1]
            attributes = []
            x = y = None
            points = []
            for token in tokens[2:]:
                if token.startswith("("):
                    values = token.strip("()").split()
                    x = x if values[0] == "*" else values[0]
                    y = y if values[1] == "*" else values[1]
                    points.append((x, y))
                elif token.startswith("+"):
                    attributes.append(token)
                else:
                    shapes[("via", layer, token, points[-1] if points else None)] += 1
            if len(points) > 1:
                for first, second in zip(points, points[1:]):
                    shapes[("wire", layer, width, " ".join(attributes), first, second)] += 1
            elif len(points) == 1 and layer.upper() == "RECT":
                shapes[("rect", tokens[1], tuple(points))] += 1
        for rect in re.finditer(r"\+ RECT (\S+) \(\s*(\S+) (\S+)\s*\) \(\s*(\S+) (\S+)\s*\)", body):
            shapes[("rect",) + rect.groups()] += 1
        for polygon in re.finditer(r"\+ POLYGON (\S+)((?: \([^)]*\))+)", body):
            shapes[("polygon", polygon.group(1), polygon.group(2))] += 1
        nets[name] = shapes
    return nets


def compare(frozen_text, eco_text, macros):
    faults = []

    frozen_cells = components(frozen_text)
    eco_cells = components(eco_text)
    frozen_macros = {name: cell for name, cell in frozen_cells.items() if cell[0] in macros}
    if not frozen_macros:
        faults.append("the frozen DEF holds no macro of the given LEFs")
    for name, (master, where) in sorted(frozen_macros.items()):
        if name not in eco_cells:
            faults.append(f"macro {name} is missing")
        elif eco_cells[name] != (master, where):
            faults.append(f"macro {name}: frozen {master} at {where}, now {eco_cells[name][0]} at {eco_cells[name][1]}")
    for name, (master, where) in sorted(eco_cells.items()):
        if master in macros and name not in frozen_macros:
            faults.append(f"macro {name} ({master}) is new")
    print(f"macros: {len(frozen_macros)} frozen, {sum(1 for cell in eco_cells.values() if cell[0] in macros)} now")

    frozen_nets = supply_shapes(frozen_text)
    eco_nets = supply_shapes(eco_text)
    if not frozen_nets:
        faults.append("the frozen DEF holds no supply net")
    for name in sorted(set(frozen_nets) | set(eco_nets)):
        if name not in eco_nets:
            faults.append(f"supply net {name} is missing")
            continue
        if name not in frozen_nets:
            faults.append(f"supply net {name} is new")
            continue
        missing = frozen_nets[name] - eco_nets[name]
        extra = eco_nets[name] - frozen_nets[name]
        print(f"supply net {name}: {sum(frozen_nets[name].values())} shapes frozen, {sum(eco_nets[name].values())} now")
        for shape in list(missing)[:5]:
            faults.append(f"supply net {name}: frozen shape gone: {shape}")
        for shape in list(extra)[:5]:
            faults.append(f"supply net {name}: new shape: {shape}")
        if len(missing) > 5 or len(extra) > 5:
            faults.append(f"supply net {name}: {sum(missing.values())} shapes gone and {sum(extra.values())} new in all")
    return faults


# FAULTY COPIES FOR THE SELF-TEST
def write_faults(frozen_text, macros, folder):
    step = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+)", frozen_text, flags=re.M).group(1))
    start = re.search(r"^COMPONENTS \d+ ;", frozen_text, flags=re.M).end()
    pattern = re.compile(r"^(\s*-\s+\S+\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)", flags=re.M)
    for match in pattern.finditer(frozen_text, start):
        if match.group(2) in macros:
            break
    else:
        raise SystemExit("no macro to move")
    moved = frozen_text[:match.start(3)] + str(int(match.group(3)) + step) + frozen_text[match.end(3):]
    with open(os.path.join(folder, "macro_moved.def"), "w") as handle:
        handle.write(moved)

    nets = re.search(r"^SPECIALNETS \d+ ;", frozen_text, flags=re.M).end()
    strap = re.compile(r"\n\s+NEW (M\d+) \d+ \+ SHAPE STRIPE \([^)]*\) \([^)]*\)")
    last = None
    for last in strap.finditer(frozen_text, nets):
        pass
    if last is None:
        raise SystemExit("no strap to remove")
    with open(os.path.join(folder, "strap_removed.def"), "w") as handle:
        handle.write(frozen_text[:last.start()] + frozen_text[last.end():])
    print(f"wrote {folder}/macro_moved.def (one macro {step} units east) and strap_removed.def (one {last.group(1)} strap)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="the frozen DEF")
    parser.add_argument("eco", nargs="?", help="the DEF to compare")
    parser.add_argument("--lef", action="append", required=True, help="a LEF file whose CLASS BLOCK masters are macros")
    parser.add_argument("--write-faults", metavar="FOLDER", help="write faulty copies of the frozen DEF and stop")
    args = parser.parse_args()

    macros = macro_masters(args.lef)
    if not macros:
        print("FROZEN FAIL: no CLASS BLOCK master in the LEF files")
        return 1
    with open(args.frozen) as handle:
        frozen_text = handle.read()
    if args.write_faults:
        write_faults(frozen_text, macros, args.write_faults)
        return 0
    if not args.eco:
        parser.error("give the DEF to compare")
    with open(args.eco) as handle:
        eco_text = handle.read()

    faults = compare(frozen_text, eco_text, macros)
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FROZEN FAIL: {len(faults)} differences in macros or supply shapes")
        return 1
    print("FROZEN PASS: macros and supply shapes as frozen")
    return 0


if __name__ == "__main__":
    sys.exit(main())
