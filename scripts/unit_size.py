#!/usr/bin/env python3
"""Cells and registers of each unit of a netlist synthesized with its hierarchy kept."""

import argparse
import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)")
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def read_modules(path):
    modules = defaultdict(list)
    current = None
    with open(path) as netlist:
        for line in netlist:
            started = MODULE.match(line)
            if started:
                current = started.group(1).lstrip("\\")
                modules[current]
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            found = INSTANCE.match(line)
            if current and found and found.group(1) not in KEYWORDS:
                modules[current].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="leg_matcher")
    parser.add_argument("--register", default=r"^(DFF|SDF|DHL|DLL)", help="pattern of register masters")
    parser.add_argument("--macro", default=r"^fakeram", help="pattern of macro masters")
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"UNIT SIZE FAIL: no module {arguments.top} in {arguments.netlist}")
    register = re.compile(arguments.register)
    macro = re.compile(arguments.macro)

    def count(name):
        cells = registers = macros = 0
        for master, _ in modules[name]:
            if master in modules:
                below = count(master)
                cells += below[0]
                registers += below[1]
                macros += below[2]
            else:
                cells += 1
                registers += bool(register.match(master))
                macros += bool(macro.match(master))
        return cells, registers, macros

    # UNITS
    units = defaultdict(lambda: [0, 0, 0])
    for master, instance in modules[arguments.top]:
        unit = re.sub(r"\[\d+\]", "", instance.split(".")[0]) if master in modules else "top level"
        figures = count(master) if master in modules else (1, int(bool(register.match(master))), int(bool(macro.match(master))))
        for index in range(3):
            units[unit][index] += figures[index]

    total = [sum(figures[index] for figures in units.values()) for index in range(3)]
    print(f"{'unit':24s} {'cells':>8s} {'registers':>10s} {'macros':>7s}")
    for unit, figures in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{unit:24s} {figures[0]:8d} {figures[1]:10d} {figures[2]:7d}")
    print(f"{'total':24s} {total[0]:8d} {total[1]:10d} {total[2]:7d}")


if __name__ == "__main__":
    main()
