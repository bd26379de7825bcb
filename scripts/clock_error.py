#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys


class TraceError(Exception):
    pass


def fail(message):
    raise TraceError(message)


def plain(name):
    return name.replace("\\", "")


def existing(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    return path


# SPEF
def read_spef(path, wanted):
    header, name_map, ports, nets = [], {}, [], {}
    units = {}
    section = "header"
    current = None
    name = None
    count = 0
    with open(existing(path)) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "map"
                    continue
                if words and words[0] in ("*C_UNIT", "*R_UNIT"):
                    units[words[0]] = " ".join(words[1:])
                header.append(line)
                continue
            if section == "map":
                if line.startswith("*PORTS"):
                    section = "ports"
                    continue
                if not line.startswith("*D_NET"):
                    if len(words) == 2:
                        name_map[words[0]] = words[1]
                    elif words:
                        fail(f"{path}:{number}: unparsed name map line: {line.strip()}")
                    continue
                section = "nets"
            if section == "ports":
                if not line.startswith("*D_NET"):
                    ports.append(line)
                    continue
                section = "nets"
            if line.startswith("*D_NET"):
                if name is not None:
                    fail(f"{path}:{number}: net {name} has no *END")
                if len(words) != 3:
                    fail(f"{path}:{number}: unparsed net header: {line.strip()}")
                count += 1
                key = words[1]
                name = plain(name_map.get(key, key))
                current = None
                if name in wanted:
                    current = {"key": key, "lines": []}
                    nets[name] = current
            elif name is None:
                if words:
                    fail(f"{path}:{number}: line outside a net: {line.strip()}")
                continue
            if current is not None:
                current["lines"].append(line)
            if line.startswith("*END"):
                name = None
                current = None
    if name is not None:
        fail(f"{path}: ends inside net {name}")
    if units.get("*C_UNIT") != "1 PF" or units.get("*R_UNIT") != "1 OHM":
        fail(f"{path}: units {units}, expected *C_UNIT 1 PF and *R_UNIT 1 OHM")
    missing = sorted(set(wanted) - set(nets))
    if missing:
        fail(f"{path}: {len(missing)} nets not found, first {missing[0]}")
    for net_name, net in nets.items():
        parse_net(path, net_name, net)
    return {"header": header, "map": name_map, "ports": ports, "nets": nets, "count": count}


def parse_net(path, name, net):
    section = None
    net["caps"], net["res"] = [], []
    for line in net["lines"]:
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            net["total"] = float(words[2])
        elif words[0] in ("*CONN", "*CAP", "*RES"):
            section = words[0]
        elif words[0] == "*END":
            section = None
        elif section == "*CONN" and words[0] in ("*P", "*I"):
            pass
        elif section == "*CAP" and len(words) == 3:
            net["caps"].append([words[0], words[1], None, float(words[2])])
        elif section == "*CAP" and len(words) == 4:
            net["caps"].append([words[0], words[1], words[2], float(words[3])])
        elif section == "*RES" and len(words) == 4:
            net["res"].append([words[0], words[1], words[2], float(words[3])])
        else:
            fail(f"{path}: net {name}: unparsed line: {line.strip()}")
    if not net["caps"] or not net["res"]:
        fail(f"{path}: net {name} has {len(net['caps'])} capacitors and {len(net['res'])} resistors")


def is_internal(node, key):
    return node.startswith(key + ":")


def pin_resistors(net):
    key = net["key"]
    return [not (is_internal(r[1], key) and is_internal(r[2], key)) for r in net["res"]]


def summary(net):
    ground = sum(c[3] for c in net["caps"] if c[2] is None)
    coupling = sum(c[3] for c in net["caps"] if c[2] is not None)
    pins = pin_resistors(net)
    pin_res = sum(r[3] for r, pin in zip(net["res"], pins) if pin)
    wire_res = sum(r[3] for r, pin in zip(net["res"], pins) if not pin)
    return ground, coupling, wire_res, pin_res


# Coupling capacitors are written to ground: timing without crosstalk grounds them anyway, and the other net's
# node is not in the file.
def rebuild(net, resistances, caps):
    if len(resistances) != len(net["res"]) or len(caps) != len(net["caps"]):
        fail(f"net {net['key']}: {len(resistances)} resistances and {len(caps)} capacitances for "
             f"{len(net['res'])} resistors and {len(net['caps'])} capacitors")
    lines, section, r_index, c_index = [], None, 0, 0
    for line in net["lines"]:
        words = line.split()
        if line.startswith("*D_NET"):
            lines.append(f"*D_NET {net['key']} {sum(caps):.6g}\n")
            continue
        if line.startswith("*CAP") or line.startswith("*RES"):
            section = words[0]
        elif line.startswith("*END") or line.startswith("*CONN"):
            section = None
        elif section == "*CAP" and len(words) in (3, 4):
            lines.append(f"{words[0]} {words[1]} {caps[c_index]:.6g}\n")
            c_index += 1
            continue
        elif section == "*RES" and len(words) == 4:
            lines.append(f"{words[0]} {words[1]} {words[2]} {resistances[r_index]:.6g}\n")
            r_index += 1
            continue
        lines.append(line)
    if r_index != len(resistances) or c_index != len(caps):
        fail(f"net {net['key']}: wrote {r_index} resistors and {c_index} capacitors")
    return lines


def write_spef(path, source, nets):
    used = set()
    for lines in nets.values():
        for line in lines:
            used.update(re.findall(r"\*\d+", line))
    with open(path, "w") as out:
        out.writelines(source["header"])
        out.write("*NAME_MAP\n")
        for key, value in source["map"].items():
            if key in used:
                out.write(f"{key} {value}\n")
        out.write("\n")
        if source["ports"]:
            out.write("*PORTS\n")
            out.writelines(source["ports"])
        for lines in nets.values():
            out.writelines(lines)
            out.write("\n")


# LAYER RC
# Resistance in ohm/um and capacitance in fF/um, from the set_layer_rc and set_wire_rc lines of the flow's file and
# the files it sources.
def read_layer_rc(path):
    layers, wires = {}, {}
    with open(existing(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if words[0] == "source" and len(words) == 2:
                target = re.sub(r"\$::env\((\w+)\)", lambda match: environment(match.group(1)), words[1])
                sourced_layers, sourced_wires = read_layer_rc(target)
                layers.update(sourced_layers)
                wires.update(sourced_wires)
                continue
            match = re.fullmatch(r"set_layer_rc -(?:layer|via) (\w+) -resistance (\S+)(?: -capacitance (\S+))?", text)
            if match:
                layers[match.group(1)] = (float(match.group(2)) * 1000, float(match.group(3) or 0))
                continue
            match = re.fullmatch(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", text)
            if match:
                wires[match.group(1)] = (float(match.group(2)) * 1000, float(match.group(3)))
                continue
            fail(f"{path}:{number}: unparsed line: {text}")
    return layers, wires


def environment(name):
    if name not in os.environ:
        fail(f"environment variable {name} is not set")
    return os.environ[name]


# LOGS
NUMBER = r"[-+0-9.eE]+"
MEAN_LINE = re.compile(rf"MEAN (\w+) clk at (\d+) crossing registers ({NUMBER}) ps")
LEVEL_LINE = re.compile(rf"LEVEL (\w+) +(\d+) sinks +(\d+) cell +{NUMBER} wire +{NUMBER} slew in +{NUMBER} "
                        rf"at load +{NUMBER} weighted cell +({NUMBER}) wire +({NUMBER})")
LAYER_LINE = re.compile(r"LAYER (\w+) (HORIZONTAL|VERTICAL|NONE)")
STEP_LINE = re.compile(rf"STEP (\w+) sinks (\d+) mean ({NUMBER})((?: L\d+ {NUMBER} {NUMBER})+)")
NET_KEYS = {"sinks_below": int, "driver": str, "pins": int, "rule": str, "steiner": float, "routed": float}


def read_log(path):
    log = {"means": {}, "sinks": {}, "levels": {}, "nets": {}, "layers": {}, "steps": {}}
    with open(existing(path)) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            keyword = text.split(" ", 1)[0]
            if keyword not in ("MEAN", "LEVEL", "NET", "LAYER", "STEP"):
                continue
            if keyword == "MEAN":
                match = MEAN_LINE.fullmatch(text)
                if match:
                    log["means"][match.group(1)] = float(match.group(3))
                    log["sinks"][match.group(1)] = int(match.group(2))
            elif keyword == "LEVEL":
                match = LEVEL_LINE.fullmatch(text)
                if match:
                    levels = log["levels"].setdefault(match.group(1), [])
                    if int(match.group(2)) != len(levels):
                        fail(f"{path}:{number}: level {match.group(2)} after {len(levels)} levels")
                    levels.append((float(match.group(4)), float(match.group(5))))
            elif keyword == "LAYER":
                match = LAYER_LINE.fullmatch(text)
                if match:
                    log["layers"][match.group(1)] = match.group(2)
            elif keyword == "STEP":
                match = STEP_LINE.fullmatch(text)
                if match:
                    values = match.group(4).split()
                    levels = [(float(values[i + 1]), float(values[i + 2])) for i in range(0, len(values), 3)]
                    log["steps"][match.group(1)] = {"sinks": int(match.group(2)), "mean": float(match.group(3)),
                                                    "levels": levels}
            else:
                match = read_net_line(text)
                if match:
                    log["nets"][match[0]] = match[1]
            if not match:
                fail(f"{path}:{number}: unparsed line: {text}")
    return log


def read_net_line(text):
    words = text.split()
    if len(words) < 2 or len(words) % 2:
        return None
    fields = dict(zip(words[2::2], words[3::2]))
    try:
        net = {key: kind(fields[key]) for key, kind in NET_KEYS.items()}
        net["lengths"] = {key[4:]: float(value) for key, value in fields.items() if key.startswith("len_")}
        net["vias"] = {key[4:]: int(value) for key, value in fields.items() if key.startswith("via_")}
    except (KeyError, ValueError):
        return None
    return words[1], net


def require_mean(log, path, source):
    if source not in log["means"]:
        fail(f"{path}: no mean arrival of the {source}")
    return log["means"][source]


# NET TABLE
def command_nets(args):
    log = read_log(args.log)
    require_mean(log, args.log, "extracted")
    if not log["nets"]:
        fail(f"{args.log}: no path nets")
    if not log["layers"]:
        fail(f"{args.log}: no routing layers")
    layers, wires = read_layer_rc(args.layer_rc)
    for kind in ("signal", "clock"):
        if kind not in wires:
            fail(f"{args.layer_rc}: no {kind} wire RC")
    estimate = read_spef(args.estimate, set(log["nets"]))
    extracted = read_spef(args.extracted, set(log["nets"]))
    table = {}
    for name, fields in log["nets"].items():
        est_ground, est_coupling, est_wire_res, est_pin_res = summary(estimate["nets"][name])
        ext_ground, ext_coupling, ext_wire_res, ext_pin_res = summary(extracted["nets"][name])
        if fields["routed"] <= 0 or fields["steiner"] <= 0:
            fail(f"{args.log}: net {name} has routed length {fields['routed']} and Steiner length {fields['steiner']}")
        for layer in list(fields["lengths"]) + ["V" + layer[1:] for layer in fields["vias"]]:
            if layer not in layers:
                fail(f"{args.layer_rc}: no RC for {layer} of net {name}")
        table[name] = dict(fields, est_cap=(est_ground + est_coupling) * 1e3, est_wire_res=est_wire_res,
                           est_pin_res=est_pin_res, ext_ground=ext_ground * 1e3, ext_coupling=ext_coupling * 1e3,
                           ext_res=ext_wire_res + ext_pin_res, ext_total=extracted["nets"][name]["total"] * 1e3)
    with open(args.out, "w") as handle:
        json.dump({"layers": layers, "wires": wires, "directions": log["layers"], "trunk_layers": args.trunk_layers,
                   "nets": table}, handle, indent=1)
    print(f"{len(table)} path nets; {estimate['count']} nets in the estimate, {extracted['count']} extracted")
    print(f"{'net':28s} {'sinks':>5s} {'rule':>9s} {'L_st':>7s} {'L_rt':>7s} {'Rw_e':>7s} {'Rp_e':>6s} {'R_x':>7s} "
          f"{'C_e':>6s} {'Cg_x':>6s} {'Cc_x':>6s}  layers")
    for name, net in sorted(table.items(), key=lambda item: -item[1]["sinks_below"]):
        mix = " ".join(f"{layer}:{length / net['routed'] * 100:.0f}" for layer, length in sorted(net["lengths"].items())
                       if length / net["routed"] > 0.02)
        print(f"{name[:28]:28s} {net['sinks_below']:5d} {net['rule']:>9s} {net['steiner']:7.2f} {net['routed']:7.2f} "
              f"{net['est_wire_res']:7.1f} {net['est_pin_res']:6.1f} {net['ext_res']:7.1f} {net['est_cap']:6.2f} "
              f"{net['ext_ground']:6.2f} {net['ext_coupling']:6.2f}  {mix}")


# STEP PARASITICS
# Each step keeps the estimate's network of a path net and sets one more property to the routed or extracted one:
# length, layer resistance, layer capacitance, vias, capacitance per micron, the root's rule, resistance. The
# last step is the extraction itself; the same steps are also taken with the capacitance first.
FIRST_ORDER = ["estimate", "length", "layers_r", "layers_c", "vias", "cap", "ndr", "res", "extracted"]
CAPACITANCE_FIRST = ["cf_cap", "cf_ndr", "cf_length", "cf_layers_r", "cf_vias", "cf_res"]


def trunk_pair(data):
    match = re.fullmatch(r"(\w+)-(\w+)", data["trunk_layers"])
    order = list(data["directions"])
    if not match or match.group(1) not in order or match.group(2) not in order:
        fail(f"trunk layers {data['trunk_layers']} are not a range of routing layers")
    span = order[order.index(match.group(1)):order.index(match.group(2)) + 1]
    directions = {data["directions"][layer]: layer for layer in span}
    if len(span) != 2 or set(directions) != {"HORIZONTAL", "VERTICAL"}:
        return None, span
    return directions, span


def command_variants(args):
    with open(existing(args.nets)) as handle:
        data = json.load(handle)
    layers, table = data["layers"], data["nets"]
    estimate = read_spef(args.estimate, set(table))
    extracted = read_spef(args.extracted, set(table))
    steps = FIRST_ORDER + CAPACITANCE_FIRST

    # The estimate prices a trunk by one layer for each direction only where the trunk range is one pair of
    # layers; over a wider range its price is a blend, and the layer capacitance step is left out.
    pair, span = trunk_pair(data)
    if pair is None:
        steps.remove("layers_c")
        print(f"layer C: not modelled, trunks priced over {' '.join(span)}")
    signal_r = data["wires"]["signal"][0]
    if pair:
        trunk_r = (layers[pair["HORIZONTAL"]][0] + layers[pair["VERTICAL"]][0]) / 2
        signal_limit = (signal_r + trunk_r) / 2
        print(f"trunks priced on {pair['HORIZONTAL']} and {pair['VERTICAL']}; nets above {signal_limit:.2f} ohm/um "
              f"priced as signal wire")

    def assumed(layer, signal_priced):
        if signal_priced:
            return data["wires"]["signal"]
        return layers[pair[data["directions"][layer]]]

    # ROOT RULE
    # The root's capacitance without its rule is taken from the plain trunks on the root's own layer.
    ruled = [name for name, net in table.items() if net["rule"] != "-"]
    if not ruled:
        fail("no path net has a non-default rule")
    root = max(ruled, key=lambda name: table[name]["routed"])
    root_layer = max(table[root]["lengths"], key=table[root]["lengths"].get)
    plain_trunks = [net for net in table.values() if net["rule"] == "-" and net["routed"] > 50
                    and net["lengths"].get(root_layer, 0) / net["routed"] > 0.8]
    if not plain_trunks:
        fail(f"no trunk without a rule on {root_layer} to compare the root {root} with")
    c_trunk = sum(net["ext_total"] for net in plain_trunks) / sum(net["routed"] for net in plain_trunks)
    ndr_factor = c_trunk * table[root]["routed"] / table[root]["ext_total"]
    print(f"root {root}: {table[root]['ext_total'] / table[root]['routed']:.4f} fF/um; {len(plain_trunks)} plain "
          f"trunks on {root_layer}: {c_trunk:.4f} fF/um; without its rule x{ndr_factor:.3f}")

    files = {step: {} for step in steps}
    for name, net_data in table.items():
        net = estimate["nets"][name]
        pins = pin_resistors(net)
        res = [r[3] for r in net["res"]]
        caps = [c[3] for c in net["caps"]]
        if sum(caps) <= 0 or not any(pins) or all(pins):
            fail(f"{args.estimate}: net {name} lacks capacitance, pin or wire resistors")
        files["estimate"][name] = rebuild(net, res, caps)

        scale = net_data["routed"] / net_data["steiner"]
        res = [r if pin else r * scale for r, pin in zip(res, pins)]
        caps = [c * scale for c in caps]
        files["length"][name] = rebuild(net, res, caps)

        r_routed = sum(length * layers[layer][0] for layer, length in net_data["lengths"].items())
        wire_total = sum(r for r, pin in zip(res, pins) if not pin)
        res = [r if pin else r * r_routed / wire_total for r, pin in zip(res, pins)]
        files["layers_r"][name] = rebuild(net, res, caps)
        if pair:
            signal_priced = net_data["est_wire_res"] / net_data["steiner"] > signal_limit
            c_routed = sum(length * layers[layer][1] for layer, length in net_data["lengths"].items())
            c_assumed = sum(length * assumed(layer, signal_priced)[1] for layer, length in net_data["lengths"].items())
            caps = [c * c_routed / c_assumed for c in caps]
            files["layers_c"][name] = rebuild(net, res, caps)

        via_res = sum(count * layers["V" + layer[1:]][0] for layer, count in net_data["vias"].items())
        pin_total = sum(r for r, pin in zip(res, pins) if pin)
        res = [r * via_res / pin_total if pin else r for r, pin in zip(res, pins)]
        files["vias"][name] = rebuild(net, res, caps)

        target = net_data["ext_total"] / 1e3 * (ndr_factor if net_data["rule"] != "-" else 1.0)
        total = sum(caps)
        files["cap"][name] = rebuild(net, res, [c * target / total for c in caps])
        caps = [c * net_data["ext_total"] / 1e3 / total for c in caps]
        files["ndr"][name] = rebuild(net, res, caps)

        total = sum(res)
        res = [r * net_data["ext_res"] / total for r in res]
        files["res"][name] = rebuild(net, res, caps)

        res = [r[3] for r in net["res"]]
        caps = [c[3] for c in net["caps"]]
        total = sum(caps)
        files["cf_cap"][name] = rebuild(net, res, [c * target / total for c in caps])
        caps = [c * net_data["ext_total"] / 1e3 / total for c in caps]
        files["cf_ndr"][name] = rebuild(net, res, caps)
        res = [r if pin else r * scale for r, pin in zip(res, pins)]
        files["cf_length"][name] = rebuild(net, res, caps)
        wire_total = sum(r for r, pin in zip(res, pins) if not pin)
        res = [r if pin else r * r_routed / wire_total for r, pin in zip(res, pins)]
        files["cf_layers_r"][name] = rebuild(net, res, caps)
        pin_total = sum(r for r, pin in zip(res, pins) if pin)
        res = [r * via_res / pin_total if pin else r for r, pin in zip(res, pins)]
        files["cf_vias"][name] = rebuild(net, res, caps)
        total = sum(res)
        files["cf_res"][name] = rebuild(net, [r * net_data["ext_res"] / total for r in res], caps)

        routed_net = extracted["nets"][name]
        files["extracted"][name] = rebuild(routed_net, [r[3] for r in routed_net["res"]],
                                           [c[3] for c in routed_net["caps"]])

    os.makedirs(args.out, exist_ok=True)
    for step in steps:
        if len(files[step]) != len(table):
            fail(f"step {step}: {len(files[step])} of {len(table)} nets")
        write_spef(os.path.join(args.out, f"{step}.spef"), extracted if step == "extracted" else estimate, files[step])
    with open(os.path.join(args.out, "steps.txt"), "w") as handle:
        handle.write("\n".join(steps) + "\n")
    print(f"{len(steps)} steps, {len(table)} nets each, in {args.out}")


# STEP TABLE
LABELS = {"length": "length", "layers_r": "layer R", "layers_c": "layer C", "vias": "vias", "cap": "C per um",
          "ndr": "root NDR", "res": "R per um", "extracted": "remainder", "cf_cap": "C per um", "cf_ndr": "root NDR",
          "cf_length": "length", "cf_layers_r": "layer R", "cf_vias": "vias", "cf_res": "R per um"}
TOLERANCE = 0.05


def level_sums(levels):
    return sum(cell for cell, wire in levels), sum(wire for cell, wire in levels)


def command_table(args):
    tree = read_log(args.tree)
    routed = read_log(args.routed)
    stepped = read_log(args.steps)
    tree_mean = require_mean(tree, args.tree, "estimate")
    estimate_mean = require_mean(routed, args.routed, "estimate")
    extracted_mean = require_mean(routed, args.routed, "extracted")
    sinks = routed["sinks"]["estimate"]
    counts = {args.tree: tree["sinks"]["estimate"], args.routed: routed["sinks"]["extracted"]}
    counts.update({f"{args.steps} step {name}": step["sinks"] for name, step in stepped["steps"].items()})
    for where, count in counts.items():
        if count != sinks:
            fail(f"{where}: {count} crossing registers, {sinks} in {args.routed}")
    steps = stepped["steps"]
    with_layer_c = "layers_c" in steps
    first_order = [step for step in FIRST_ORDER if with_layer_c or step != "layers_c"]
    missing = [step for step in first_order + CAPACITANCE_FIRST if step not in steps]
    if missing:
        fail(f"{args.steps}: no timing for steps {' '.join(missing)}")

    # CHECKS
    # The sum over levels must give the mean, and the first and last steps must give the estimate and extraction.
    for name, step in steps.items():
        if abs(sum(level_sums(step["levels"])) - step["mean"]) > TOLERANCE:
            fail(f"{args.steps}: levels of step {name} add up to {sum(level_sums(step['levels'])):.3f}, "
                 f"mean {step['mean']:.3f}")
    checks = [("estimate step", steps["estimate"]["mean"], "estimate", estimate_mean),
              ("extracted step", steps["extracted"]["mean"], "extraction", extracted_mean),
              ("capacitance-first resistance step", steps["cf_res"]["mean"], "resistance step", steps["res"]["mean"])]
    for label, value, reference_label, reference in checks:
        if abs(value - reference) > TOLERANCE:
            fail(f"{label} gives {value:.3f} ps, the {reference_label} {reference:.3f} ps")

    # TABLE
    lines = [f"mean clk arrival at {sinks} crossing registers, slow corner: tree step {tree_mean:.2f} ps, "
             f"estimate {estimate_mean:.2f} ps, extracted {extracted_mean:.2f} ps"]
    tree_cell, tree_wire = level_sums(tree["levels"]["estimate"])
    cell, wire = level_sums(routed["levels"]["estimate"])
    lines.append(f"tree step to routed estimate {estimate_mean - tree_mean:+.2f} ps (cell {cell - tree_cell:+.2f}, "
                 f"wire {wire - tree_wire:+.2f})")
    details = []
    for title, sequence in (("steps", FIRST_ORDER[1:]), ("capacitance first", CAPACITANCE_FIRST + ["extracted"])):
        lines.append("")
        lines.append(f"{title:18s} {'total':>7s} {'cell':>7s} {'wire':>7s}")
        details.append(f"{title}, per level (cell/wire) L0..L{len(steps['estimate']['levels']) - 1}")
        previous = "estimate"
        for step in sequence:
            if step == "layers_c" and not with_layer_c:
                lines.append(f"{LABELS[step]:18s} not modelled, trunks priced over more than one layer pair")
                continue
            before, after = steps[previous], steps[step]
            if len(before["levels"]) != len(after["levels"]):
                fail(f"{args.steps}: steps {previous} and {step} differ in their number of levels")
            cell = sum(b[0] - a[0] for a, b in zip(before["levels"], after["levels"]))
            wire = sum(b[1] - a[1] for a, b in zip(before["levels"], after["levels"]))
            lines.append(f"{LABELS[step]:18s} {after['mean'] - before['mean']:+7.2f} {cell:+7.2f} {wire:+7.2f}")
            details.append(f"{LABELS[step]:18s} " + " ".join(f"{b[0] - a[0]:+.2f}/{b[1] - a[1]:+.2f}"
                                                            for a, b in zip(before["levels"], after["levels"])))
            previous = step
        cell, wire = [b - a for a, b in zip(level_sums(steps["estimate"]["levels"]),
                                            level_sums(steps["extracted"]["levels"]))]
        lines.append(f"{'total':18s} {steps['extracted']['mean'] - steps['estimate']['mean']:+7.2f} "
                     f"{cell:+7.2f} {wire:+7.2f}")
    with open(args.levels, "w") as handle:
        handle.write("\n".join(details) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    nets = commands.add_parser("nets")
    nets.add_argument("--log", required=True)
    nets.add_argument("--estimate", required=True)
    nets.add_argument("--extracted", required=True)
    nets.add_argument("--layer-rc", required=True)
    nets.add_argument("--trunk-layers", required=True)
    nets.add_argument("--out", required=True)
    variants = commands.add_parser("variants")
    variants.add_argument("--nets", required=True)
    variants.add_argument("--estimate", required=True)
    variants.add_argument("--extracted", required=True)
    variants.add_argument("--out", required=True)
    table = commands.add_parser("table")
    table.add_argument("--tree", required=True)
    table.add_argument("--routed", required=True)
    table.add_argument("--steps", required=True)
    table.add_argument("--levels", required=True)
    args = parser.parse_args()
    try:
        {"nets": command_nets, "variants": command_variants, "table": command_table}[args.command](args)
    except TraceError as error:
        print(f"CLOCK ERROR FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
