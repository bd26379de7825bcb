#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

# MACRO NAMES
# Which macro is which goes by its instance name, as in the floorplan script; the first match names it.
LANE = r"lane\D*?(\d+)"
MACRO_NAMES = [
    (LANE + r".*bid", "lane {} bid"),
    (LANE + r".*ask", "lane {} ask"),
    (r"series", "series map"),
    (r"descr", "descriptors"),
    (r"limit", "limits"),
    (r"order_?id", "order IDs"),
]

# PIN GROUPS
# Interface name, port pattern and colour; a port that matches none is grouped by its own prefix.
PIN_GROUPS = [
    ("leg updates", r"leg_", "#0072b2"),
    ("strategy entry", r"strat_", "#009e73"),
    ("reports", r"fill_", "#d55e00"),
    ("AXI4-Lite", r"s_axi_", "#b0508a"),
    ("clocks, resets", r"(axi_)?(clk|rst_n)$", "#c98a00"),
    ("scan", r"scan_", "#3d8fc4"),
]
OTHER_COLOUR = "#707070"

# DRAWING
WIDTH = 1200
MARGIN = {"west": 200, "east": 22, "north": 66, "south": 124}
TICK = 10
FONT = "DejaVu Sans"
MACRO_FILL, MACRO_EDGE, MACRO_TEXT = "#dae5f2", "#34557f", "#17283f"
CELL_SHADE = (96, 104, 112)
CELL_SHADE_MAX = 0.55
BIN_SIZE = 2.16  # um, eight rows
SCALE_BARS = (10, 20, 25, 50, 100, 200, 500)

ORIENT_SWAPS = {"W", "E", "FW", "FE"}


def fail(message):
    print(f"floorplan_picture: {message}", file=sys.stderr)
    sys.exit(1)


# LEF VIEWS
def read_lefs(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        fail(f"no LEF files in {lef_dir}")
    masters, sites = {}, {}
    for path in paths:
        macro = pin = site = None
        use = "SIGNAL"
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"class": "", "size": None, "pins": []}
                masters[words[1]] = macro
            elif key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif key == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    macro["size"] = size
                elif site:
                    sites[site] = size
            elif key == "CLASS" and macro is not None and pin is None:
                macro["class"] = " ".join(words[1:])
            elif key == "PIN" and macro is not None:
                pin, use = words[1], "SIGNAL"
            elif key == "USE" and pin is not None:
                use = words[1]
            elif key == "RECT" and pin is not None and use not in ("POWER", "GROUND"):
                values = [float(word) for word in words[-4:]]
                macro["pins"].append(values)
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] in masters and masters[words[1]] is macro:
                    macro = None
                elif site is not None and words[1] == site:
                    site = None
    return masters, sites


def pin_edge(master):
    # The edge that holds most of the signal pin shapes, in the master's own frame.
    width, height = master["size"]
    votes = {"west": 0, "east": 0, "south": 0, "north": 0}
    for x1, y1, x2, y2 in master["pins"]:
        distance = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        votes[min(distance, key=distance.get)] += 1
    edge = max(votes, key=votes.get)
    return edge if votes[edge] else None


# DEF LAYOUT
def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    layout = {"design": "", "units": 1000.0, "die": None, "rows": [], "components": [], "pins": []}
    section = None
    seen = set()
    with opener(path, "rt") as handle:
        for words in statements(handle):
            # END lines carry no semicolon, so they lead the statement that follows them.
            while len(words) > 2 and words[0] == "END":
                if words[1] == section:
                    seen.add(section)
                    section = None
                words = words[2:]
            key = words[0]
            if key in ("SPECIALNETS", "NETS") and {"COMPONENTS", "PINS"} <= seen:
                break
            if section is None:
                if key == "DESIGN":
                    layout["design"] = words[1]
                elif key == "UNITS":
                    layout["units"] = float(words[3])
                elif key == "DIEAREA":
                    points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = points[0::2], points[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif key == "ROW":
                    layout["rows"].append(words)
                elif key in ("COMPONENTS", "PINS"):
                    section = key
            elif key == "-" and section == "COMPONENTS":
                layout["components"].append(read_component(words))
            elif key == "-":
                layout["pins"].append(read_pin(words))
    if layout["die"] is None:
        fail(f"{path} has no DIEAREA")
    if "COMPONENTS" not in seen:
        fail(f"{path} has no COMPONENTS section")
    return layout


def read_component(words):
    component = {"name": words[1].replace("\\", ""), "master": words[2], "at": None, "orient": "N"}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            component["at"] = (int(words[index + 2]), int(words[index + 3]))
            component["orient"] = words[index + 5]
    return component


def read_pin(words):
    pin = {"name": words[1], "use": "SIGNAL", "at": None, "orient": "N", "rect": None}
    for index, word in enumerate(words):
        if word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER" and pin["rect"] is None:
            numbers = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
            pin["rect"] = numbers[:4]
        elif word in ("PLACED", "FIXED", "COVER"):
            pin["at"] = (int(words[index + 2]), int(words[index + 3]))
            pin["orient"] = words[index + 5]
    return pin


def core_box(layout, sites):
    boxes = []
    for words in layout["rows"]:
        site, x, y = words[2], int(words[3]), int(words[4])
        columns, rows, step_x, step_y = int(words[7]), int(words[9]), int(words[11]), int(words[12])
        if site not in sites:
            fail(f"row site {site} is in no LEF")
        site_width, site_height = (value * layout["units"] for value in sites[site])
        width = (columns - 1) * step_x + site_width if columns > 1 else site_width
        height = (rows - 1) * step_y + site_height if rows > 1 else site_height
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def orient_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_box(component, width, height):
    x, y = component["at"]
    if component["orient"] in ORIENT_SWAPS:
        width, height = height, width
    return (x, y, x + width, y + height)


def macro_label(name):
    for pattern, label in MACRO_NAMES:
        found = re.search(pattern, name, re.I)
        if found:
            return label.format(*found.groups())
    parts = [part for part in name.split(".") if part not in ("u_macro", "u_mem", "u_ram")]
    return re.sub(r"^u_", "", parts[-1] if parts else name)


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for label, pattern, colour in PIN_GROUPS:
        if re.match(pattern, base):
            return label, colour
    return base.split("_")[0] + "_*", OTHER_COLOUR


def bus_summary(names):
    buses = {}
    for name in names:
        found = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        buses.setdefault(base, []).append(bit)
    if len(buses) > 4:
        prefix = os.path.commonprefix(list(buses))
        return [f"{prefix}*, {len(names)} pins"]
    parts = []
    for base, bits in buses.items():
        bits = [bit for bit in bits if bit is not None]
        parts.append(f"{base}[{max(bits)}:{min(bits)}]" if bits else base)
    return parts


# TEXT
def text_width(text, size, bold=False):
    narrow = sum(1 for char in text if char in "iljtfr.,:;'|[] ")
    wide = sum(1 for char in text if char in "mwMW")
    em = 0.62 * len(text) - 0.3 * narrow + 0.25 * wide
    return em * size * (1.07 if bold else 1.0)


def quote(text):
    return "'" + text.replace("\\", "\\\\").replace("'", "\\'") + "'"


class Drawing:
    def __init__(self, width, height):
        self.lines = [f"viewbox 0 0 {width} {height}", "fill white", f"rectangle 0 0 {width} {height}",
                      f"font-family {quote(FONT)}"]

    def rect(self, x1, y1, x2, y2, fill, stroke="none", stroke_width=1, dash=None):
        self.lines += ["push graphic-context", f"fill {fill}", f"stroke {stroke}", f"stroke-width {stroke_width}"]
        if dash:
            self.lines.append(f"stroke-dasharray {dash}")
        self.lines += [f"rectangle {x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f}", "pop graphic-context"]

    def line(self, x1, y1, x2, y2, stroke, stroke_width=1, dash=None):
        self.lines += ["push graphic-context", "fill none", f"stroke {stroke}", f"stroke-width {stroke_width}"]
        if dash:
            self.lines.append(f"stroke-dasharray {dash}")
        self.lines += [f"line {x1:.2f} {y1:.2f} {x2:.2f} {y2:.2f}", "pop graphic-context"]

    def text(self, x, y, text, size, fill="#202020", anchor="start", bold=False, rotate=0):
        self.lines += ["push graphic-context", "stroke none", f"fill {fill}", f"font-size {size}",
                       f"font-weight {'bold' if bold else 'normal'}", f"text-anchor {anchor}",
                       f"translate {x:.2f} {y:.2f}"]
        if rotate:
            self.lines.append(f"rotate {rotate}")
        self.lines += [f"text 0 0 {quote(text)}", "pop graphic-context"]

    def write(self, path):
        with open(path, "w", encoding="utf-8") as handle:
            handle.write("\n".join(self.lines) + "\n")


def spread(items, low, high, gap):
    # One-dimensional label layout: keep the order, push overlapping labels apart, stay inside low..high.
    items.sort(key=lambda item: item["want"])
    position = low
    for item in items:
        item["at"] = max(item["want"] - item["size"] / 2, position)
        position = item["at"] + item["size"] + gap
    position = high
    for item in reversed(items):
        item["at"] = min(item["at"], position - item["size"])
        position = item["at"] - gap
    for item in items:
        item["at"] += item["size"] / 2


# PICTURE
def draw(layout, masters, sites, mvg_path):
    units = layout["units"]
    die = layout["die"]
    core = core_box(layout, sites)
    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    scale = (WIDTH - MARGIN["west"] - MARGIN["east"]) / die_width
    height = round(MARGIN["north"] + die_height * scale + MARGIN["south"])
    left, top = MARGIN["west"], MARGIN["north"]
    bottom = top + die_height * scale

    def px(x):
        return left + (x - die[0]) / units * scale

    def py(y):
        return bottom - (y - die[1]) / units * scale

    drawing = Drawing(WIDTH, height)

    # Split the components
    macros, cells, missing = [], [], set()
    for component in layout["components"]:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            missing.add(component["master"])
            continue
        if component["at"] is None:
            fail(f"component {component['name']} is not placed")
        if master["class"].startswith("BLOCK"):
            macros.append((component, master))
        elif not master["class"].startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
            cells.append((component, master))
    if missing:
        fail(f"no LEF view of {', '.join(sorted(missing))}")

    # Cell density
    bin_size = BIN_SIZE * units
    columns = int((die[2] - die[0]) // bin_size) + 1
    rows = int((die[3] - die[1]) // bin_size) + 1
    area = [[0.0] * columns for _ in range(rows)]
    for component, master in cells:
        x1, y1, x2, y2 = placed_box(component, *(value * units for value in master["size"]))
        for row in range(int((y1 - die[1]) // bin_size), int((y2 - die[1] - 1) // bin_size) + 1):
            low_y, high_y = die[1] + row * bin_size, die[1] + (row + 1) * bin_size
            overlap_y = min(y2, high_y) - max(y1, low_y)
            for column in range(int((x1 - die[0]) // bin_size), int((x2 - die[0] - 1) // bin_size) + 1):
                low_x, high_x = die[0] + column * bin_size, die[0] + (column + 1) * bin_size
                area[row][column] += overlap_y * (min(x2, high_x) - max(x1, low_x))
    for row in range(rows):
        for column in range(columns):
            density = min(area[row][column] / (bin_size * bin_size), 1.0)
            if density < 0.02:
                continue
            colour = shade(density)
            x1 = die[0] + column * bin_size
            y1 = die[1] + row * bin_size
            drawing.rect(px(x1), py(min(y1 + bin_size, die[3])), px(min(x1 + bin_size, die[2])), py(y1), colour)

    # Die and core
    if core:
        drawing.rect(px(core[0]), py(core[3]), px(core[2]), py(core[1]), "none", "#8a8a8a", 1, "5 3")
    drawing.rect(px(die[0]), py(die[3]), px(die[2]), py(die[1]), "none", "#303030", 1.5)

    # Macros
    labels = []
    for component, master in macros:
        width, height_um = master["size"]
        box = placed_box(component, width * units, height_um * units)
        x1, y1, x2, y2 = px(box[0]), py(box[3]), px(box[2]), py(box[1])
        drawing.rect(x1, y1, x2, y2, MACRO_FILL, MACRO_EDGE, 1.2)
        edge = pin_edge(master)
        if edge:
            strip = {"west": (0, 0, 0.04, 1), "east": (0.96, 0, 1, 1),
                     "south": (0, 0, 1, 0.04), "north": (0, 0.96, 1, 1)}[edge]
            corners = [orient_point(strip[0] * width, strip[1] * height_um, width, height_um, component["orient"]),
                       orient_point(strip[2] * width, strip[3] * height_um, width, height_um, component["orient"])]
            sx1, sx2 = sorted(corner[0] * units + box[0] for corner in corners)
            sy1, sy2 = sorted(corner[1] * units + box[1] for corner in corners)
            # Keep the strip visible at any scale.
            if edge in ("west", "east") != (component["orient"] in ORIENT_SWAPS):
                grow = max(0, 3 / scale * units - (sx2 - sx1))
                sx1, sx2 = (sx1, sx2 + grow) if sx1 - box[0] < box[2] - sx2 else (sx1 - grow, sx2)
            else:
                grow = max(0, 3 / scale * units - (sy2 - sy1))
                sy1, sy2 = (sy1, sy2 + grow) if sy1 - box[1] < box[3] - sy2 else (sy1 - grow, sy2)
            drawing.rect(px(sx1), py(sy2), px(sx2), py(sy1), MACRO_EDGE)
        labels.append((macro_label(component["name"]), x1, y1, x2, y2))

    # Macro labels, one size for all
    size = 16
    while size > 9:
        if all(fit_label(label, x2 - x1, y2 - y1, size) for label, x1, y1, x2, y2 in labels):
            break
        size -= 1
    for label, x1, y1, x2, y2 in labels:
        lines, rotate = fit_label(label, x2 - x1, y2 - y1, size) or ([label], -90)
        centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
        step = size * 1.2
        for index, text in enumerate(lines):
            offset = (index - (len(lines) - 1) / 2) * step + size * 0.36
            if rotate:
                drawing.text(centre_x + offset, centre_y, text, size, MACRO_TEXT, "middle", True, -90)
            else:
                drawing.text(centre_x, centre_y + offset, text, size, MACRO_TEXT, "middle", True)

    # Pins
    edges = {"north": [], "south": [], "west": [], "east": []}
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        x, y = pin["at"]
        if pin["rect"]:
            x += (pin["rect"][0] + pin["rect"][2]) / 2
            y += (pin["rect"][1] + pin["rect"][3]) / 2
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distance, key=distance.get)
        group, colour = pin_group(pin["name"])
        along = px(x) if edge in ("north", "south") else py(y)
        edges[edge].append((along, group, colour, pin["name"]))

    # Pin bands
    # Pins closer than a few pixels merge into one band, since single ticks would only alias.
    for edge, pins in edges.items():
        pins.sort()
        bands = []
        for along, group, colour, name in pins:
            if bands and bands[-1][2] == colour and along - bands[-1][1] <= 4:
                bands[-1][1] = along
            else:
                bands.append([along, along, colour])
        for start, end, colour in bands:
            start, end = start - 0.75, end + 0.75
            if edge == "north":
                drawing.rect(start, py(die[3]) - TICK, end, py(die[3]), colour)
            elif edge == "south":
                drawing.rect(start, py(die[1]), end, py(die[1]) + TICK, colour)
            elif edge == "west":
                drawing.rect(px(die[0]) - TICK, start, px(die[0]), end, colour)
            else:
                drawing.rect(px(die[2]), start, px(die[2]) + TICK, end, colour)

    # Pin group labels
    title_size, detail_size = 16, 14
    for edge, pins in edges.items():
        if not pins:
            continue
        pins.sort()
        runs = []
        for along, group, colour, name in pins:
            if runs and runs[-1]["group"] == group:
                runs[-1]["end"] = along
                runs[-1]["names"].append(name)
            else:
                runs.append({"group": group, "colour": colour, "start": along, "end": along, "names": [name]})
        groups = {}
        for run in runs:
            entry = groups.setdefault(run["group"], {"group": run["group"], "colour": run["colour"], "names": [],
                                                     "run": run})
            entry["names"] += run["names"]
            if run["end"] - run["start"] > entry["run"]["end"] - entry["run"]["start"]:
                entry["run"] = run
        items = []
        for entry in groups.values():
            details = bus_summary(entry["names"])
            if edge in ("west", "east"):
                details = wrap(details, MARGIN[edge] - TICK - 16, detail_size)
            else:
                details = [", ".join(details)]
            entry["details"] = details
            entry["want"] = (entry["run"]["start"] + entry["run"]["end"]) / 2
            widest = max([text_width(entry["group"], title_size, True)] +
                         [text_width(text, detail_size) for text in details])
            if edge in ("west", "east"):
                entry["size"] = title_size * 1.25 + detail_size * 1.25 * len(details)
            else:
                entry["size"] = widest
            items.append(entry)
        if edge in ("west", "east"):
            spread(items, 4, height - 4, 6)
        else:
            spread(items, 4, WIDTH - 4, 24)
        for entry in items:
            draw_group_label(drawing, edge, entry, px(die[0]), px(die[2]), py(die[3]), py(die[1]),
                             title_size, detail_size)

    # Legend
    legend_y = height - 40
    x = left
    drawing.rect(x, legend_y - 11, x + 22, legend_y + 3, MACRO_FILL, MACRO_EDGE, 1.2)
    drawing.rect(x, legend_y - 11, x + 3, legend_y + 3, MACRO_EDGE)
    drawing.text(x + 30, legend_y, "macro, pin edge dark", 13)
    x += 30 + text_width("macro, pin edge dark", 13) + 26
    for step in range(5):
        drawing.rect(x + step * 9, legend_y - 11, x + (step + 1) * 9, legend_y + 3, shade((step + 1) / 5))
    drawing.rect(x, legend_y - 11, x + 45, legend_y + 3, "none", "#909090", 0.8)
    caption = "standard-cell density, 20 to 100%"
    drawing.text(x + 53, legend_y, caption, 13)
    x += 53 + text_width(caption, 13) + 26
    drawing.line(x, legend_y - 4, x + 24, legend_y - 4, "#8a8a8a", 1, "5 3")
    drawing.text(x + 32, legend_y, "core", 13)
    x += 32 + text_width("core", 13) + 26
    bar = max(value for value in SCALE_BARS if value * scale <= 160 or value == SCALE_BARS[0])
    drawing.line(x, legend_y - 4, x + bar * scale, legend_y - 4, "#303030", 2)
    drawing.line(x, legend_y - 9, x, legend_y + 1, "#303030", 1.5)
    drawing.line(x + bar * scale, legend_y - 9, x + bar * scale, legend_y + 1, "#303030", 1.5)
    drawing.text(x + bar * scale + 8, legend_y, f"{bar} µm", 13)

    lanes = set()
    for component, master in macros:
        found = re.search(LANE, component["name"], re.I)
        if found:
            lanes.add(found.group(1))
    core_size = f", core {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} µm" if core else ""
    summary = (f"{layout['design']}: die {die_width:.2f} x {die_height:.2f} µm{core_size}, {len(lanes)} lanes, "
               f"{len(macros)} macros, {len(cells):,} standard cells")
    drawing.text(left, legend_y + 24, summary, 13, "#505050")
    drawing.write(mvg_path)
    return {"lanes": len(lanes), "macros": len(macros), "cells": len(cells), "size": (WIDTH, height),
            "labels": [label for label, *_ in labels], "label_size": size}


def shade(density):
    level = density * CELL_SHADE_MAX
    return "#" + "".join(f"{round(255 - (255 - value) * level):02x}" for value in CELL_SHADE)


def fit_label(label, width, height, size):
    # Across the macro, else along it, on one line before two.
    words = label.split()
    splits = [[label]] + [[" ".join(words[:cut]), " ".join(words[cut:])] for cut in range(1, len(words))]
    for lines in splits:
        for rotate, across, along in ((0, width, height), (-90, height, width)):
            if (max(text_width(text, size, True) for text in lines) <= across - 8
                    and size * (1.2 * len(lines) - 0.2) <= along - 4):
                return lines, rotate
    return None


def wrap(parts, width, size):
    lines = []
    for part in parts:
        if lines and text_width(lines[-1] + ", " + part, size) <= width:
            lines[-1] += ", " + part
        else:
            lines.append(part)
    return [line + ("," if index < len(lines) - 1 else "") for index, line in enumerate(lines)]


def draw_group_label(drawing, edge, entry, die_left, die_right, die_top, die_bottom, title_size, detail_size):
    colour = entry["colour"]
    run_centre = (entry["run"]["start"] + entry["run"]["end"]) / 2
    if edge in ("west", "east"):
        sign = -1 if edge == "west" else 1
        edge_x = die_left if edge == "west" else die_right
        text_x = edge_x + sign * (TICK + 12)
        anchor = "end" if edge == "west" else "start"
        block = title_size * 1.25 + detail_size * 1.25 * len(entry["details"])
        first = entry["at"] - block / 2 + title_size
        drawing.line(edge_x + sign * (TICK + 1), run_centre, text_x - sign * 3, first - title_size * 0.35, colour, 1)
        drawing.text(text_x, first, entry["group"], title_size, colour, anchor, True)
        for index, text in enumerate(entry["details"]):
            drawing.text(text_x, first + title_size * 0.2 + detail_size * 1.25 * (index + 1), text, detail_size,
                         "#404040", anchor)
    else:
        if edge == "north":
            detail_y = die_top - TICK - 8
            title_y = detail_y - detail_size * 1.3
        else:
            title_y = die_bottom + TICK + 8 + title_size
            detail_y = title_y + detail_size * 1.3
        drawing.text(entry["at"], title_y, entry["group"], title_size, colour, "middle", True)
        drawing.text(entry["at"], detail_y, entry["details"][0], detail_size, "#404040", "middle")


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a placed or routed DEF as a PNG.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF views")
    parser.add_argument("--out", required=True, help="PNG to write; the drawing is kept beside it as .mvg")
    parser.add_argument("--convert", default="convert", help="ImageMagick's converter")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef_dir)
    layout = read_def(args.def_path)
    mvg_path = os.path.splitext(args.out)[0] + ".mvg"
    result = draw(layout, masters, sites, mvg_path)

    # Strip the time chunks so that the same DEF always gives the same file.
    command = [args.convert, f"mvg:{mvg_path}", "-depth", "8", "-strip", args.out]
    if subprocess.run(command).returncode != 0:
        fail(f"{' '.join(command)} failed")
    width, height = result["size"]
    print(f"floorplan_picture: {args.out} {width} x {height} px, {result['lanes']} lanes, {result['macros']} macros "
          f"({', '.join(sorted(result['labels']))}), {result['cells']} standard cells, "
          f"macro labels at {result['label_size']} px")


if __name__ == "__main__":
    main()
