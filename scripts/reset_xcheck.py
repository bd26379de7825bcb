#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

from scan_shift import cell_models


def lose_reset(folder):
    """Takes the reset of the sweep row counter out of the copied series map, so the readies never settle."""
    source = os.path.join(folder, "series_map.sv")
    with open(source) as handle:
        text = handle.read()
    changed = re.sub(r"(sweeping\s*<= 1'b1;)\s*sweep_row\s*<= '0;", r"\1", text, count=1)
    if changed == text:
        raise SystemExit("XCHECK FAIL: the reset of sweep_row was not found in series_map.sv")
    with open(source, "w") as handle:
        handle.write(changed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="a netlist in place of the RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--simulate", required=True, help="simulator command, to which the top and files are added")
    parser.add_argument("--lose-reset", action="store_true", help="simulate a copy that misses one reset")
    parser.add_argument("--top", help="top module, when not the design file's own")
    args = parser.parse_args()

    root = os.path.dirname(os.path.abspath(args.design))
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    with open(args.design) as handle:
        design = json.load(handle)

    # SOURCES
    if args.netlist:
        sources = [os.path.abspath(args.netlist)]
    else:
        sources = [os.path.join(root, name) for name in design["files"]]
    if args.lose_reset:
        copy = os.path.join(work, "rtl")
        os.makedirs(copy, exist_ok=True)
        copied = []
        for name in sources:
            target = os.path.join(copy, os.path.basename(name))
            with open(name) as handle, open(target, "w") as out:
                out.write(handle.read())
            copied.append(target)
        lose_reset(copy)
        sources = copied
    models = sorted(os.path.join(root, "rtl", "models", name) for name in os.listdir(os.path.join(root, "rtl", "models")))
    cells = os.path.join(work, "cells.v")
    cell_models(args.cells, cells)
    bench = os.path.join(root, "tb", "reset_xcheck_tb.sv")
    top = args.top or design.get("top", "leg_matcher")
    if top != "leg_matcher":
        with open(bench) as handle:
            text = handle.read()
        changed = re.sub(r"^(\s*)leg_matcher(\s+dut\b)", rf"\g<1>{top}\g<2>", text, count=1, flags=re.M)
        if changed == text:
            raise SystemExit(f"XCHECK FAIL: no leg_matcher instance in {bench} to take {top}")
        bench = os.path.join(work, f"reset_xcheck_tb_{top}.sv")
        with open(bench, "w") as handle:
            handle.write(changed)

    # SIMULATION
    command = shlex.split(args.simulate) + ["reset_xcheck_tb", bench, *sources, *models, cells]
    log_name = os.path.join(work, "simulation.log")
    with open(log_name, "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    with open(log_name) as handle:
        text = handle.read()
    verdicts = re.findall(r"^XCHECK (PASS|FAIL).*$", text, flags=re.M)
    for line in re.findall(r"^(?:cycle \d+: unknown.*|ports not ready.*|XCHECK .*)$", text, flags=re.M)[:12]:
        print(line)
    if result.returncode != 0 or verdicts != ["PASS"]:
        print(f"XCHECK FAIL: exit {result.returncode}, verdicts {verdicts or 'none'}; see {log_name}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
