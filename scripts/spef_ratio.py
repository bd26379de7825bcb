#!/usr/bin/env python3

import argparse
import hashlib
import re
import statistics
import sys
from collections import defaultdict


def plain(name):
    return name.replace("\\", "")


# SPEF
def read_spef(path):
    names = {}
    pin_net = {}
    nets = {}
    current = None
    code = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("*D_NET"):
                code = words[1]
                current = {"total": float(words[2]), "ground": 0.0, "couplings": []}
                nets[code] = current
                section = None
                continue
            if current is None:
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "conn" and words[:1] in (["*I"], ["*P"]):
                pin_net[words[1]] = code
            elif section == "cap" and len(words) == 3:
                current["ground"] += float(words[2])
            elif section == "cap" and len(words) == 4:
                current["couplings"].append((words[1], words[2], float(words[3])))

    def owner(node):
        if node in pin_net:
            return pin_net[node]
        return node.split(":")[0]

    result = {}
    for code, net in nets.items():
        partners = defaultdict(float)
        for first, second, value in net["couplings"]:
            other = owner(second) if owner(first) == code else owner(first)
            partners[plain(names.get(other, other))] += value
        result[plain(names.get(code, code))] = {
            "total": net["total"],
            "ground": net["ground"],
            "coupling": sum(partners.values()),
            "partners": dict(partners),
        }
    return result


# DEF ROUTING
ROUTE = re.compile(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path):
    nets = {}
    inside = False
    entry = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                entry = {"length": defaultdict(float), "vias": 0, "boxes": [], "shapes": []}
                nets[plain(text.split()[1])] = entry
                continue
            match = ROUTE.match(text)
            if not match or entry is None:
                continue
            layer, rest = match.group(1), match.group(2).rstrip(" ;")
            entry["shapes"].append(f"{layer} {rest}")
            points = POINT.findall(rest)
            if "RECT" in rest:
                points = points[:1]
            coords = []
            for x, y in points:
                coords.append((coords[-1][0] if x == "*" else int(x), coords[-1][1] if y == "*" else int(y)))
            for (x1, y1), (x2, y2) in zip(coords, coords[1:]):
                entry["length"][layer] += abs(x2 - x1) + abs(y2 - y1)
            if coords:
                xs = [x for x, y in coords]
                ys = [y for x, y in coords]
                entry["boxes"].append((min(xs), min(ys), max(xs), max(ys)))
            if [word for word in re.sub(r"\([^)]*\)", " ", rest).split() if word != "RECT"]:
                entry["vias"] += 1
    for entry in nets.values():
        entry["digest"] = hashlib.sha1("\n".join(sorted(entry.pop("shapes"))).encode()).hexdigest()
    return nets


# Wires of the rerouted nets, old and new, in 5 um bins, so that a net can be found beside them.
BIN = 5000


def binned(nets, names):
    bins = defaultdict(list)
    for layout in nets:
        for name in names:
            for box in layout.get(name, {}).get("boxes", []):
                for column in range(box[0] // BIN, box[2] // BIN + 1):
                    for row in range(box[1] // BIN, box[3] // BIN + 1):
                        bins[column, row].append(box)
    return bins


def is_beside(boxes, bins, margin):
    for x1, y1, x2, y2 in boxes:
        for column in range((x1 - margin) // BIN, (x2 + margin) // BIN + 1):
            for row in range((y1 - margin) // BIN, (y2 + margin) // BIN + 1):
                for a1, b1, a2, b2 in bins.get((column, row), []):
                    if a1 <= x2 + margin and x1 <= a2 + margin and b1 <= y2 + margin and y1 <= b2 + margin:
                        return True
    return False


def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    raise SystemExit(f"SPEF RATIO FAIL: no UNITS in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--bound", type=float, default=1.12)
    parser.add_argument("--tolerance", type=float, default=1e-4,
                        help="relative, for the six significant digits that SPEF values carry")
    parser.add_argument("--def-before", help="DEF of the first SPEF's layout, for wires and vias")
    parser.add_argument("--def-after", help="DEF of the second SPEF's layout")
    parser.add_argument("--margin", type=float, default=0.5, help="um from a rerouted wire that counts as beside it")
    parser.add_argument("--list", type=int, default=10, help="nets to list above the bound")
    parser.add_argument("--net", action="append", default=[], help="net to list whatever its ratio")
    args = parser.parse_args()

    before = read_spef(args.before)
    after = read_spef(args.after)
    common = [name for name in before if name in after]
    if not common:
        raise SystemExit("SPEF RATIO FAIL: the two files share no net")
    print(f"SPEF nets {len(before)} and {len(after)}, common {len(common)}, "
          f"only in the first {len(set(before) - set(after))}, only in the second {len(set(after) - set(before))}")

    # TOTALS
    total_before = sum(before[name]["total"] for name in common)
    total_after = sum(after[name]["total"] for name in common)
    print(f"SPEF total {total_before * 1e3:.1f} fF to {total_after * 1e3:.1f} fF, ratio {total_after / total_before:.4f}")
    ratios = {name: after[name]["total"] / before[name]["total"] for name in common if before[name]["total"] > 0}
    print(f"SPEF per net ratio median {statistics.median(ratios.values()):.4f}, "
          f"min {min(ratios.values()):.4f}, max {max(ratios.values()):.4f}")
    limit = args.bound * (1 + args.tolerance)
    above = sorted((name for name in ratios if ratios[name] > limit), key=lambda name: -ratios[name])
    below = [name for name in ratios if ratios[name] < 1 - args.tolerance]
    print(f"SPEF above {args.bound:.4f}: {len(above)} nets, below 1.0000: {len(below)} nets")

    # WIRES OF BOTH LAYOUTS
    routes = None
    if args.def_before and args.def_after:
        routes = (read_def(args.def_before), read_def(args.def_after))
        units = def_units(args.def_before)
        rerouted = {name for name in routes[1]
                    if name not in routes[0] or routes[0][name]["digest"] != routes[1][name]["digest"]}
        print(f"DEF nets with other wires or new: {len(rerouted)}")
        bins = binned(routes, rerouted)
        margin = round(args.margin * units)
        kinds = defaultdict(int)
        for name in above:
            if name in rerouted:
                kinds["rerouted"] += 1
            elif is_beside(routes[0].get(name, {}).get("boxes", []), bins, margin):
                kinds[f"within {args.margin} um of a rerouted wire"] += 1
            else:
                kinds["elsewhere"] += 1
        print("SPEF above the bound: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    # NETS
    shown = above[:args.list] + [name for name in args.net if name not in above[:args.list]]
    for name in shown:
        first = before.get(name)
        second = after.get(name)
        if not first or not second:
            print(f"NET {name}: not in both files")
            continue
        new_partners = sum(value for partner, value in second["partners"].items() if partner not in first["partners"])
        print(f"NET {name} ratio {second['total'] / first['total']:.4f}: "
              f"total {first['total'] * 1e3:.3f} to {second['total'] * 1e3:.3f} fF, "
              f"ground {first['ground'] * 1e3:.3f} to {second['ground'] * 1e3:.3f}, "
              f"coupling {first['coupling'] * 1e3:.3f} to {second['coupling'] * 1e3:.3f} "
              f"({len(first['partners'])} to {len(second['partners'])} neighbours, new ones {new_partners * 1e3:.3f})")
        if routes:
            for label, layout in zip(("first", "second"), routes):
                wire = layout.get(name)
                if wire is None:
                    print(f"    {label} layout: no such net")
                    continue
                layers = " ".join(f"{layer} {length / units:.2f}" for layer, length in sorted(wire["length"].items()))
                print(f"    {label} layout: {layers or 'no wire'} um, {wire['vias']} vias")
    return 0


if __name__ == "__main__":
    sys.exit(main())
