#!/usr/bin/env python3

import argparse
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def instances_of_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, flags=re.M):
        if match.group(1) not in KEYWORDS:
            yield match.group(2), match.group(1)


def instances_of_def(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], flags=re.M):
        yield match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+", help="netlists (.v) or DEFs")
    parser.add_argument("--banned", required=True, help="one banned master a line")
    args = parser.parse_args()

    with open(args.banned) as handle:
        banned = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    if not banned:
        print(f"BANNED FAIL: {args.banned} lists no cell")
        return 1

    failed = False
    for design in args.designs:
        with open(design) as handle:
            text = handle.read()
        instances = list(instances_of_def(text) if design.endswith(".def") else instances_of_verilog(text))
        if not instances:
            print(f"BANNED FAIL: no instance found in {design}")
            failed = True
            continue
        found = [(name, master) for name, master in instances if master in banned]
        for name, master in found:
            print(f"  {name} {master}")
        print(f"{design}: {len(instances)} instances, {len(found)} banned")
        failed = failed or bool(found)
    print("BANNED FAIL" if failed else "BANNED PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
