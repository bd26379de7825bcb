#!/usr/bin/env python3

import argparse
import os
import re
import shlex
import subprocess
import sys

CHAINS = 16
MODEL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def cell_models(folder, out):
    """One file of the kit's cell models for the LVT and SLVT flavours, each primitive once."""
    modules, primitives = [], {}
    for name in sorted(os.listdir(folder)):
        if not any(name.startswith(f"asap7sc7p5t_{kind}_") for kind in MODEL_FILES):
            continue
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for block in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.M | re.S):
            primitives.setdefault(block.group(1), block.group(0))
        modules += [block.group(0) for block in re.finditer(r"^module\s.*?^endmodule", text, flags=re.M | re.S)]
    if not modules:
        raise SystemExit(f"SCAN FAIL: no cell models in {folder}")
    with open(out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n".join(primitives.values()) + "\n")
        for flavour in ("L", "SL"):
            for module in modules:
                handle.write(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n")


def top_ports(text, top):
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, flags=re.M)
    if not start:
        raise SystemExit(f"SCAN FAIL: no module {top} in the netlist")
    end = text.index("endmodule", start.end())
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?([\w\\]+)\s*;", text[start.end():end], flags=re.M):
        ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    return ports


def break_one(text):
    """Ties the scan input of one flop in the middle of the netlist to scan_en, which breaks its chain."""
    flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+\s+\S+\s*\((.*?)\);", text, flags=re.S))
    flop = flops[len(flops) // 2]
    body = re.sub(r"\.SI\(([^()]*)\)", ".SI(scan_en)", flop.group(1), count=1)
    return text[:flop.start(1)] + body + text[flop.end(1):]


def testbench(ports, cycles, seed, top):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {width} {name};")
    lines += [
        "  integer out_file;",
        "  integer cycle;",
        f"  {top} dut (.*);",
        "  always #5 clk = ~clk;",
        "  assign axi_clk = clk;",
        "  initial begin",
    ]
    for direction, width, name in ports:
        if direction == "input" and name not in ("clk", "axi_clk"):
            value = "1'b1" if name in ("scan_en", "rst_n", "axi_rst_n") else "'0"
            lines.append(f"    {name} = {value};")
    lines += [
        "    clk = 1'b0;",
        "    out_file = $fopen(\"shift.txt\", \"w\");",
        f"    void'($urandom({seed}));",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        "      $fwrite(out_file, \"%b %b\\n\", scan_in, scan_out);",
        "      scan_in = $urandom;",
        "    end",
        "    $fclose(out_file);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def chain_stages(inputs, outputs, longest):
    """The stage count at which outputs repeat inputs, inverted for an odd count, over all filled cycles; else None.

    A trace row holds the scan input set before the row's clock edge and the scan output after it, so a chain of
    n stages shows its input n - 1 rows later.
    """
    found = []
    for stages in range(1, longest + 1):
        compared = 0
        for cycle in range(stages - 1, len(outputs)):
            expected = inputs[cycle - stages + 1] ^ (stages & 1)
            if outputs[cycle] != str(expected):
                break
            compared += 1
        else:
            if compared >= 64:
                found.append(stages)
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--models", default="", help="macro models, space separated")
    parser.add_argument("--simulate", required=True, help="simulator command, to which the top and files are added")
    parser.add_argument("--break-one", action="store_true", help="shift a copy with one chain broken")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--top", default="leg_matcher")
    args = parser.parse_args()

    # NETLIST
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    with open(args.netlist) as handle:
        text = handle.read()
    if args.break_one:
        text = break_one(text)
    netlist = os.path.join(args.work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)
    flops = len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s", text, flags=re.M))
    if not flops:
        print(f"SCAN FAIL: no scan flop in {args.netlist}")
        return 1

    # SIMULATION
    cells = os.path.join(args.work, "cells.v")
    cell_models(args.cells, cells)
    cycles = 2 * flops // CHAINS + 400
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(top_ports(text, args.top), cycles, args.seed, args.top))

    trace = os.path.join(args.work, "shift.txt")
    if os.path.exists(trace):
        os.remove(trace)
    models = [os.path.abspath(model) for model in args.models.split()]
    command = shlex.split(args.simulate) + ["scan_shift_tb", bench, netlist, cells] + models
    with open(os.path.join(args.work, "simulation.log"), "w") as log:
        result = subprocess.run(command, cwd=args.work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(trace):
        print(f"SCAN FAIL: the simulation ended with {result.returncode}; see {args.work}/simulation.log")
        return 1

    with open(trace) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if len(rows) != cycles:
        print(f"SCAN FAIL: {len(rows)} of {cycles} cycles traced")
        return 1
    # CHAINS
    # Each SDFH stage inverts, so an odd chain repeats its input inverted. The stage counts must add up to the
    # netlist's scan flops, so that every flop lies on one chain.
    total = 0
    faults = 0
    for chain in range(CHAINS):
        bit = CHAINS - 1 - chain
        inputs = [int(row[0][bit]) if row[0][bit] in "01" else 0 for row in rows]
        outputs = [row[1][bit] for row in rows]
        stages = chain_stages(inputs, outputs, cycles - 64)
        if stages is None:
            print(f"chain {chain:2d}: scan_out does not follow scan_in at any single stage count")
            faults += 1
        else:
            print(f"chain {chain:2d}: {stages} stages, {'inverting' if stages & 1 else 'non-inverting'}")
            total += stages
    if total != flops and not faults:
        print(f"chains hold {total} stages, the netlist {flops} scan flops")
        faults += 1
    print(f"SCAN {'PASS' if not faults else 'FAIL'}: {CHAINS} chains, {total} of {flops} scan flops shifted")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
