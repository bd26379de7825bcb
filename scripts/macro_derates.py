#!/usr/bin/env python3

import argparse
import gzip
import math
import os
import re
import statistics
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
ARC_TYPES = {"rising_edge": "clock to output", "setup_rising": "setup", "hold_rising": "hold"}
MACROS = ("fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256")


class DerateError(Exception):
    pass


# LIBERTY READER
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_text(path):
    if not os.path.isfile(path):
        raise DerateError(f"no file {path}")
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("utf-8", errors="replace")


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), read_text(path), flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    line = 1

    def fail(message):
        raise DerateError(f"{os.path.basename(path)} line {line}: {message}")

    def skip_newlines():
        nonlocal position, line
        while position < len(tokens) and tokens[position] == "\n":
            position += 1
            line += 1

    def take():
        nonlocal position
        skip_newlines()
        if position >= len(tokens):
            fail("unexpected end of file")
        position += 1
        return tokens[position - 1]

    def peek():
        skip_newlines()
        return tokens[position] if position < len(tokens) else None

    def read_args():
        args = []
        while True:
            token = take()
            if token == ")":
                return args
            if token != ",":
                args.append(token.strip('"'))

    def read_body(group):
        nonlocal position, line
        while True:
            token = peek()
            if token is None:
                if group.kind == "file":
                    return
                fail(f"group {group.kind} ({group.name()}) opened at line {group.line} is not closed")
            if token in (";", "\n"):
                take()
                continue
            if token == "}":
                if group.kind == "file":
                    fail("unmatched '}'")
                take()
                return
            word = take()
            if re.fullmatch(r"[(){}:;,]", word):
                fail(f"unexpected '{word}'")
            start = line
            separator = take()
            if separator == "(":
                args = read_args()
                if peek() == "{":
                    take()
                    child = Group(word, args, start)
                    read_body(child)
                    group.groups.append(child)
                else:
                    if peek() == ";":
                        take()
                    group.complex.setdefault(word, []).append(args)
            elif separator == ":":
                value = []
                while position < len(tokens) and tokens[position] not in (";", "\n", "}"):
                    value.append(tokens[position])
                    position += 1
                if not value:
                    fail(f"attribute {word} has no value")
                group.attributes[word] = " ".join(value).strip('"')
            else:
                fail(f"'{word}' is followed by '{separator}'")

    top = Group("file", [], 1)
    read_body(top)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise DerateError(f"{os.path.basename(path)}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text, where):
    values = []
    for item in text.split(","):
        item = item.strip()
        try:
            values.append(float(item))
        except ValueError:
            raise DerateError(f"{where}: '{item}' is not a number") from None
    return values


def table_values(table, templates, where):
    """Indices and values of a table, indices taken from its template where the table gives none."""
    template = templates.get(table.name())
    indices = []
    for name in ("index_1", "index_2"):
        given = table.complex.get(name) or (template.complex.get(name) if template else None)
        if given:
            indices.append(tuple(numbers(given[0][0], where)))
    rows = [numbers(row, where) for args in table.complex.get("values", []) for row in args]
    if not rows:
        raise DerateError(f"{where}: no values")
    height = len(indices[0]) if len(indices) == 2 else 1
    width = len(indices[-1]) if indices else 1
    if len(rows) != height or any(len(row) != width for row in rows):
        raise DerateError(f"{where}: values are not {height} x {width}")
    return tuple(indices), [value for row in rows for value in row]


# ARCS OF THE FLOPS
def flop_arcs(library, path, cells):
    """Tables of the clock-to-output and check arcs, keyed by cell, pin, arc, related pin, condition and table."""
    found = {}
    templates = {template.name(): template for template in library.children("lu_table_template")}
    by_name = {cell.name(): cell for cell in library.children("cell")}
    for cell_name in cells:
        cell = by_name.get(cell_name)
        if cell is None:
            raise DerateError(f"{os.path.basename(path)} has no cell {cell_name}")
        kinds = set()
        for pin in cell.children("pin"):
            for timing in pin.children("timing"):
                arc = timing.attributes.get("timing_type")
                if arc not in ARC_TYPES:
                    continue
                wanted = DELAY_TABLES if arc == "rising_edge" else CHECK_TABLES
                for table_kind in wanted:
                    tables = timing.children(table_kind)
                    where = f"{os.path.basename(path)} {cell_name} {pin.name()} {arc} {table_kind} (line {timing.line})"
                    if len(tables) != 1:
                        raise DerateError(f"{where}: expected one table, found {len(tables)}")
                    key = (cell_name, pin.name(), arc, timing.attributes.get("related_pin", ""),
                           timing.attributes.get("when", ""), table_kind)
                    found[key] = table_values(tables[0], templates, where)
                kinds.add(arc)
        for arc in ARC_TYPES:
            if arc not in kinds:
                raise DerateError(f"cell {cell_name} in {os.path.basename(path)} has no {arc} arc")
    return found


# RATIOS
def describe(key):
    return " ".join(part for part in key if part)


def ratios(typical, corner, corner_name, floor):
    """Entry-by-entry ratios against the typical corner, per arc type; check entries under the floor are left out."""
    result = {arc: [] for arc in ARC_TYPES}
    skipped = {arc: 0 for arc in ARC_TYPES}
    for key, (indices, values) in typical.items():
        if key not in corner:
            raise DerateError(f"{corner_name} has no arc {describe(key)}")
        other_indices, other_values = corner[key]
        if other_indices != indices:
            raise DerateError(f"{corner_name} arc {describe(key)} has other table indices")
        arc = key[2]
        for value, other in zip(values, other_values):
            if arc != "rising_edge" and abs(value) < floor:
                skipped[arc] += 1
                continue
            if value <= 0 and arc == "rising_edge":
                raise DerateError(f"typical clock-to-output {value} in {describe(key)}")
            result[arc].append((other / value, key))
    return result, skipped


def summary(found):
    values = [ratio for ratio, _ in found]
    low = min(found, key=lambda item: item[0])
    high = max(found, key=lambda item: item[0])
    return len(values), low, statistics.median(values), high


def fragment(rows, derates, args, names):
    late, early, hold = derates
    cells = [cell.split("_")[0] for cell in args.cells]
    lines = ["# Generated by scripts/macro_derates.py (make macro-derates).",
             f"# Ratios at SS and FF against TT of {', '.join(cells)}, entry by entry, in",
             f"# {', '.join(names)}.",
             f"# Check entries count where the typical value is at least {args.floor:g} ps in magnitude."]
    for label, corner, (count, low, middle, high) in rows:
        lines.append(f"#   {label} {corner} {low[0]:.3f} to {high[0]:.3f}, median {middle:.3f}, {count} entries")
    lines += [
        "# The macros have a typical view only, so the derates are estimates. Delays and setup checks take the",
        f"# largest clock-to-output SS/TT with the OCV on top ({late[0]:.3f} x {1 + args.ocv:.2f}), and delays at FF",
        f"# the smallest FF/TT less the OCV ({early[0]:.3f} x {1 - args.ocv:.2f}).",
        "# The check tables' ratios scatter with their characterization step, so they set no derate.",
        "# OpenSTA scales a hold check by the early factor. A typical view gives no ground for a shorter hold time,",
        "# and a factor under 1 would shorten it, so the hold check takes the larger of 1 and the largest FF/TT,",
        f"# with the OCV on top ({hold[0]:.3f} x {1 + args.ocv:.2f}).",
    ]
    macros = f"[get_lib_cells {{{' '.join('*/' + macro for macro in args.macros)}}}]"
    lines += [
        f"set_timing_derate -late {late[1]:.3f} -cell_delay {macros}",
        f"set_timing_derate -early {early[1]:.3f} -cell_delay {macros}",
        f"set_timing_derate -late {late[1]:.3f} -cell_check {macros}",
        f"set_timing_derate -early {hold[1]:.3f} -cell_check {macros}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="sequential Liberty at SS")
    parser.add_argument("--typical", required=True, help="sequential Liberty at TT")
    parser.add_argument("--fast", required=True, help="sequential Liberty at FF")
    parser.add_argument("--cells", nargs="+", required=True, help="flops whose arcs give the ratios")
    parser.add_argument("--macros", nargs="+", default=list(MACROS), help="macro lib cells that take the derates")
    parser.add_argument("--floor", type=float, default=20.0, help="smallest typical check magnitude used, ps")
    parser.add_argument("--ocv", type=float, default=0.05)
    parser.add_argument("--sane", type=float, nargs=2, default=(0.3, 3.0), metavar=("LOW", "HIGH"))
    parser.add_argument("--out", required=True, help="SDC fragment to write")
    args = parser.parse_args()

    try:
        arcs = {}
        names = []
        units = set()
        for corner in ("slow", "typical", "fast"):
            path = getattr(args, corner)
            library = parse_liberty(path)
            arcs[corner] = flop_arcs(library, path, args.cells)
            names.append(library.name())
            units.add(library.attributes.get("time_unit", ""))
            print(f"{corner:8s} {library.name()}: {len(arcs[corner])} tables")
        if len(units) != 1:
            raise DerateError(f"the three corners differ in time unit: {', '.join(sorted(units))}")
        slow, skipped = ratios(arcs["typical"], arcs["slow"], "SS", args.floor)
        fast, _ = ratios(arcs["typical"], arcs["fast"], "FF", args.floor)

        rows = []
        for arc, label in ARC_TYPES.items():
            if not slow[arc]:
                raise DerateError(f"no {label} entry above the {args.floor:g} ps floor")
            for corner, found in (("SS/TT", slow[arc]), ("FF/TT", fast[arc])):
                row = summary(found)
                for ratio, key in (row[1], row[3]):
                    if not args.sane[0] <= ratio <= args.sane[1]:
                        raise DerateError(f"{corner} ratio {ratio:.3f} of {describe(key)} "
                                          f"is outside {args.sane[0]:g} to {args.sane[1]:g}")
                rows.append((label, corner, row))
    except DerateError as error:
        print(f"MACRO DERATES FAIL: {error}")
        return 1

    # Rounded towards the stricter side
    slow_delay = summary(slow["rising_edge"])
    fast_delay = summary(fast["rising_edge"])
    late = (slow_delay[3][0], math.ceil(slow_delay[3][0] * (1 + args.ocv) * 1000) / 1000)
    early = (fast_delay[1][0], math.floor(fast_delay[1][0] * (1 - args.ocv) * 1000) / 1000)
    hold_ratio = max(1.0, fast_delay[3][0])
    hold = (hold_ratio, math.ceil(hold_ratio * (1 + args.ocv) * 1000) / 1000)

    print(f"{'arc':16s} {'ratio':6s} {'entries':>7s} {'min':>6s} {'median':>6s} {'max':>6s}  extremes")
    for label, corner, (count, low, middle, high) in rows:
        print(f"{label:16s} {corner:6s} {count:7d} {low[0]:6.3f} {middle:6.3f} {high[0]:6.3f}  "
              f"{describe(low[1])} / {describe(high[1])}")
    print("check entries under the floor: " + ", ".join(f"{ARC_TYPES[arc]} {count}" for arc, count in skipped.items()
                                                       if arc != "rising_edge"))
    print(f"late {late[1]:.3f} (SS/TT {late[0]:.3f} x {1 + args.ocv:.2f}), early {early[1]:.3f} "
          f"(FF/TT {early[0]:.3f} x {1 - args.ocv:.2f}), hold check {hold[1]:.3f} (FF/TT {hold[0]:.3f} x {1 + args.ocv:.2f})")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(fragment(rows, (late, early, hold), args, names))
    print(f"MACRO DERATES PASS: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
