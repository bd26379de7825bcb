#!/usr/bin/env python3

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def masters_of_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, flags=re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(1)


def masters_of_def(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", text[start:end], flags=re.M):
        yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    args = parser.parse_args()

    with open(args.design) as handle:
        text = handle.read()
    masters = list(masters_of_def(text) if args.design.endswith(".def") else masters_of_verilog(text))
    counted = [master for master in masters if not PHYSICAL.match(master)]
    unknown = sorted({master for master in counted if not CELL.search(master)})
    slvt = sum(1 for master in counted if master.endswith("_ASAP7_75t_SL"))
    if not counted:
        print(f"SLVT FAIL: no instance found in {args.design}")
        return 1
    share = 100.0 * slvt / len(counted)
    print(f"instances {len(masters)}, without taps, fill and decap {len(counted)}, SLVT {slvt}")
    print(f"other masters (macros): {', '.join(unknown) if unknown else 'none'}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT {verdict}: {share:.2f}% of instances (limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
