#!/usr/bin/env python3
"""Floorplan check of a placed or routed kivu_doa DEF against the flow settings."""

import argparse
import os
import re
import sys
from collections import defaultdict, deque

PROJECT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
ASYNCHRONOUS_PORTS = {"core_rst_n", "cfg_rst_n"}
WEST_BUSES = ("det_in_", "res_in_")
BUSES = ("det_in", "res_in", "det_out", "res_out")
NORTH_PREFIXES = ("cfg_", "scan_", "core_clk", "core_rst_n")


class CheckError(Exception):
    """The check can't run: a file is missing or a line can't be read."""


# settings

def read_config(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    for line in lines:
        match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    needed = ["MACRO_PLACE_HALO", "ROW_MIN_WIDTH", "MIN_ROUTING_LAYER",
              "MAX_ROUTING_LAYER", "M7_TRACK_PITCH", "M7_TRACK_OFFSET", "SCAN_CHAINS",
              "SCAN_CFG_CHAIN"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return settings


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}
        self.pin_rects = defaultdict(list)


def read_lefs(paths):
    masters = {}
    layers = []
    vias = {}
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"can't read {path}: {error}")
        master = None
        pin = None
        via = None
        layer = None
        site = None
        current_layer = None
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is not None:
                if key == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
                elif key == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif key == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif key == "PIN":
                    pin = words[1]
                    master.pins[pin] = {"direction": "", "use": "SIGNAL"}
                elif pin is not None and key == "DIRECTION":
                    master.pins[pin]["direction"] = words[1]
                elif pin is not None and key == "USE":
                    master.pins[pin]["use"] = words[1]
                elif pin is not None and key == "LAYER":
                    current_layer = words[1]
                elif pin is not None and key == "RECT":
                    numbers = [float(word) for word in words[1:5]]
                    master.pin_rects[pin].append((current_layer, numbers))
                elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
            elif key == "SITE" and len(words) > 1:
                site = words[1]
            elif site is not None and key == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site is not None and key == "END":
                site = None
            elif key == "LAYER" and len(words) > 1:
                layer = words[1]
            elif layer is not None and key == "TYPE":
                if words[1] == "ROUTING" and layer not in layers:
                    layers.append(layer)
            elif key == "END" and layer is not None and len(words) > 1 and words[1] == layer:
                layer = None
            elif key == "VIA" and len(words) > 1:
                via = words[1]
                vias[via] = set()
            elif via is not None and key == "LAYER":
                vias[via].add(words[1])
            elif via is not None and key == "END":
                via = None
    if not layers:
        raise CheckError("no routing layers in the LEF files (the technology LEF is missing)")
    return masters, layers, vias, sites


# DEF

def tokens_of(path):
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            for word in re.findall(r'"[^"]*"|\S+', line):
                yield number, word


def statements_of(path):
    """Statements ending in ';', and 'END x' lines, with their first line number."""
    words = []
    start = None
    for number, word in tokens_of(path):
        if start is None:
            start = number
        words.append(word)
        if word == ";" or (len(words) == 2 and words[0] == "END"):
            yield start, words
            words = []
            start = None
    if words:
        raise CheckError(f"{path}:{start}: unparsed line: {' '.join(words[:8])}")


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_wires = []
        self.nets = {}
        self.net_use = {}
        self.signal_wires = []
        self.signal_vias = []
        self.vias = {}


def points_of(words):
    """Pairs of ( x y ) with '*' repeating the previous value."""
    points = []
    index = 0
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and ")" in words[index + 3:index + 5]:
            x, y = words[index + 1], words[index + 2]
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            index += 4 if words[index + 3] == ")" else 5
        else:
            index += 1
    return points


def parse_routing(words, layout, wires, vias_used):
    """Wire segments and vias of a ROUTED/FIXED/COVER/NEW routing clause."""
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            index += 1
            layer = words[index]
            index += 1
            width = None
            if index < len(words) and re.fullmatch(r"\d+", words[index]):
                width = int(words[index])
                index += 1
            body = []
            while index < len(words) and words[index] not in ("NEW", ";"):
                if words[index] == "+":
                    if index + 1 < len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                        index += 3
                        continue
                    break
                body.append(words[index])
                index += 1
            points = points_of(body)
            for first, second in zip(points, points[1:]):
                wires.append((layer, width, first, second))
            if len(points) == 1:
                wires.append((layer, width, points[0], points[0]))
            for word in body:
                if word in layout.vias_known:
                    vias_used.append((word, points[-1] if points else None))
        else:
            index += 1


def read_def(path, known_vias):
    layout = Layout()
    layout.vias_known = dict(known_vias)
    section = None
    expected = 0
    seen = 0
    for line, words in statements_of(path):
        key = words[0]
        if section is None:
            if key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID",
                       "TECHNOLOGY"):
                continue
            if key == "UNITS":
                layout.dbu = int(words[3])
            elif key == "DIEAREA":
                points = points_of(words)
                layout.die = (points[0][0], points[0][1], points[1][0], points[1][1])
            elif key == "ROW":
                count_x, step_x = int(words[7]), int(words[11])
                layout.rows.append((words[1], int(words[3]), int(words[4]), count_x * step_x,
                                    words[2]))
            elif key in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS",
                         "NONDEFAULTRULES", "REGIONS", "GROUPS"):
                section = key
                expected = int(words[1])
                seen = 0
            elif key == "PROPERTYDEFINITIONS":
                section = key
            elif key == "END" and words[1] == "DESIGN":
                return finish_def(layout, path)
            else:
                raise CheckError(f"{path}:{line}: unparsed line: {' '.join(words[:8])}")
            continue
        if key == "END":
            if words[1] != section:
                raise CheckError(f"{path}:{line}: END {words[1]} inside {section}")
            if section != "PROPERTYDEFINITIONS" and seen != expected:
                raise CheckError(f"{path}:{line}: {section} holds {seen} entries, header says {expected}")
            section = None
            continue
        if section == "PROPERTYDEFINITIONS":
            continue
        if key != "-":
            raise CheckError(f"{path}:{line}: unparsed line in {section}: {' '.join(words[:8])}")
        seen += 1
        if section == "COMPONENTS":
            name, master = unescape(words[1]), words[2]
            status, x, y, orient = None, None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5]
                elif word == "UNPLACED":
                    status = word
            layout.components[name] = (master, status, x, y, orient)
        elif section == "PINS":
            read_pin(words, layout, path, line)
        elif section == "BLOCKAGES":
            points = points_of(words)
            kind = "PLACEMENT" if words[1] == "PLACEMENT" else words[words.index("LAYER") + 1]
            layout.blockages.append((kind, points[0][0], points[0][1], points[1][0], points[1][1]))
        elif section == "VIAS":
            layers = {word for word in words if re.fullmatch(r"M\d+|V\d+|Pad", word)}
            layout.vias_known[words[1]] = layers
        elif section == "SPECIALNETS":
            net = unescape(words[1])
            use = words[words.index("USE") + 1] if "USE" in words else ""
            wires = []
            parse_routing(words, layout, wires, [])
            for layer, width, first, second in wires:
                layout.special_wires.append((net, use, layer, width, first, second))
        elif section == "NETS":
            read_net(words, layout)
    raise CheckError(f"{path}: no END DESIGN")


def read_pin(words, layout, path, line):
    name = unescape(words[1])
    net = unescape(words[words.index("NET") + 1]) if "NET" in words else name
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
    shapes = []
    place = None
    orient = "N"
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            points = points_of(words[index + 2:index + 10])
            shapes.append((layer, points[0], points[1]))
            index += 2
        elif word in ("PLACED", "FIXED", "COVER"):
            place = (int(words[index + 2]), int(words[index + 3]))
            orient = words[index + 5]
            if shapes and place is not None:
                layout.pins.setdefault(name, {"net": net, "use": use, "direction": direction,
                                              "rects": []})
                for layer, low, high in shapes:
                    layout.pins[name]["rects"].append(
                        (layer,) + transform_rect(low, high, place, orient))
                shapes = []
            index += 1
        else:
            index += 1
    if name not in layout.pins:
        layout.pins[name] = {"net": net, "use": use, "direction": direction, "rects": []}


def transform_rect(low, high, place, orient):
    corners = []
    for x, y in ((low[0], low[1]), (high[0], high[1])):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((-x, -y))
        elif orient == "FN":
            corners.append((-x, y))
        elif orient == "FS":
            corners.append((x, -y))
        elif orient == "W":
            corners.append((-y, x))
        elif orient == "E":
            corners.append((y, -x))
        else:
            raise CheckError(f"pin orientation {orient} is not handled")
    xs = [corner[0] + place[0] for corner in corners]
    ys = [corner[1] + place[1] for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_net(words, layout):
    name = unescape(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((unescape(words[index + 1]), unescape(words[index + 2])))
        index += 4
    layout.nets[name] = connections
    layout.net_use[name] = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    wires = []
    vias = []
    parse_routing(words[index:], layout, wires, vias)
    layout.signal_wires.extend((name,) + wire for wire in wires)
    layout.signal_vias.extend((name,) + via for via in vias)


def finish_def(layout, path):
    if layout.dbu is None or layout.die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    return layout


# geometry

def macro_rect(layout, master, x, y, orient):
    width = round(master.width * layout.dbu)
    height = round(master.height * layout.dbu)
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def pin_side(master, orient):
    """Edge of the placed macro on which its signal pins lie."""
    xs = []
    for pin, rects in master.pin_rects.items():
        if master.pins[pin]["use"] in ("POWER", "GROUND"):
            continue
        for layer, (x1, y1, x2, y2) in rects:
            xs.append((x1 + x2) / 2)
    if not xs:
        return "none"
    on_left = sum(1 for x in xs if x < master.width / 2) == len(xs)
    on_right = sum(1 for x in xs if x > master.width / 2) == len(xs)
    if not (on_left or on_right):
        return "mixed"
    if orient in ("N", "FS"):
        return "west" if on_left else "east"
    if orient in ("FN", "S"):
        return "east" if on_left else "west"
    return "turned"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# checks

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, problems, summary):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
            for problem in problems[:20]:
                print(f"     {problem}")
            if len(problems) > 20:
                print(f"     ... and {len(problems) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {summary}")


def core_of(layout):
    if not layout.rows:
        raise CheckError("the DEF has no rows")
    if layout.rows[0][4] not in layout.sites:
        raise CheckError(f"site {layout.rows[0][4]} is in no LEF")
    row_height = round(layout.sites[layout.rows[0][4]][1] * layout.dbu)
    left = min(row[1] for row in layout.rows)
    bottom = min(row[2] for row in layout.rows)
    right = max(row[1] + row[3] for row in layout.rows)
    top = max(row[2] for row in layout.rows) + row_height
    return left, bottom, right, top


def is_fill(master):
    return master.kind in ("CORE SPACER", "CORE WELLTAP")


def check_utilisation(layout, masters, report, max_pct):
    dbu = layout.dbu
    core = core_of(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    cell_area = 0.0
    fill_area = 0.0
    problems = []
    for name, (master_name, status, x, y, orient) in layout.components.items():
        master = masters.get(master_name)
        if master is None:
            problems.append(f"{name}: master {master_name} is in no LEF")
            continue
        if status not in ("PLACED", "FIXED"):
            problems.append(f"{name} is not placed")
        if master.kind == "CORE SPACER":
            fill_area += master.width * master.height
            continue
        cell_area += master.width * master.height
    utilisation = 100 * cell_area / core_area
    if max_pct is None:
        limit = "no limit given"
    else:
        limit = f"limit {max_pct}%"
        if utilisation > max_pct:
            problems.append(f"utilisation {utilisation:.1f}% is over {max_pct}%")
    report.result("utilisation", problems,
                  f"{utilisation:.1f}% of the {core_area:.0f} um2 core ({cell_area:.0f} um2 of cells, "
                  f"taps and macros, fillers and decaps of {fill_area:.0f} um2 left out), {limit}")


def check_outline(layout, report):
    dbu = layout.dbu
    x0, y0, x1, y1 = layout.die
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    units = width / 1.728
    problems = []
    if (x0, y0) != (0, 0):
        problems.append(f"die starts at ({x0 / dbu}, {y0 / dbu}), not the origin")
    if abs(units - round(units)) > 1e-6:
        problems.append(f"die width {width} um is not a whole number of 1.728 um units")
    if abs(height - 1.4 * width) > 0.001:
        problems.append(f"die height {height} um is not 1.4 times its width")
    report.result("outline", problems,
                  f"die {width:.3f} x {height:.3f} um, {units:.2f} units of 1.728 um, "
                  f"height / width {height / width:.4f}")


def check_slvt(layout, masters, report, max_pct):
    counts = defaultdict(int)
    for name, (master_name, status, x, y, orient) in layout.components.items():
        master = masters[master_name]
        if not master.kind.startswith("CORE") or is_fill(master):
            continue
        flavour = master_name.rsplit("_", 1)[-1]
        counts[flavour if flavour in ("R", "L", "SL") else "other"] += 1
    total = sum(counts.values())
    if not total:
        raise CheckError("the DEF holds no standard cells")
    share = 100 * counts["SL"] / total
    problems = []
    if share > max_pct:
        problems.append(f"{counts['SL']} SLVT cells are {share:.1f}% of {total}, over {max_pct}%")
    if counts["other"]:
        problems.append(f"{counts['other']} cells have no R, L or SL suffix")
    report.result("slvt", problems,
                  f"{share:.1f}% SLVT of {total} placed standard cells (taps, fillers and decaps "
                  f"left out, macros too), LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}, "
                  f"limit {max_pct}%")


def macros_in(layout, masters):
    found = []
    for name, (master_name, status, x, y, orient) in layout.components.items():
        master = masters.get(master_name)
        if master is not None and master.kind.startswith("BLOCK"):
            found.append((name, master, x, y, orient))
    return found


def check_keepouts(layout, masters, settings, report):
    dbu = layout.dbu
    halo_x, halo_y = (round(float(value) * dbu) for value in settings["MACRO_PLACE_HALO"].split())
    core = core_of(layout)
    problems = []
    macros = macros_in(layout, masters)
    rects = []
    for name, master, x, y, orient in macros:
        rect = macro_rect(layout, master, x, y, orient)
        rects.append((name, rect))
        if rect[0] < core[0] or rect[1] < core[1] or rect[2] > core[2] or rect[3] > core[3]:
            problems.append(f"macro {name} leaves the core")
        if layout.components[name][1] != "FIXED":
            problems.append(f"macro {name} is not fixed")
    for index, (name, rect) in enumerate(rects):
        for other, other_rect in rects[index + 1:]:
            if overlaps(rect, other_rect):
                problems.append(f"macros {name} and {other} overlap")
    kept_out = [(name, (rect[0] - halo_x, rect[1] - halo_y, rect[2] + halo_x, rect[3] + halo_y))
                for name, rect in rects]
    intruders = 0
    for name, (master_name, status, x, y, orient) in layout.components.items():
        master = masters[master_name]
        if master.kind.startswith("BLOCK"):
            continue
        rect = (x, y, x + round(master.width * dbu), y + round(master.height * dbu))
        for macro, zone in kept_out:
            if overlaps(rect, zone):
                intruders += 1
                if intruders <= 20:
                    problems.append(f"{name} lies in the halo of {macro}")
    row_min = float(settings["ROW_MIN_WIDTH"]) * dbu
    short = [row for row in layout.rows if row[3] < row_min]
    for name, x, y, length, site in short:
        problems.append(f"row {name} is {length / dbu:.2f} um long, under {row_min / dbu} um")
    report.result("keepouts", problems,
                  f"{len(macros)} macros with {halo_x / dbu} x {halo_y / dbu} um halos, "
                  f"{len(layout.rows)} rows of at least {row_min / dbu} um")


def check_pins(layout, settings, report):
    dbu = layout.dbu
    x0, y0, x1, y1 = layout.die
    problems = []
    west, east, north = {}, {}, {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {rect[0] for rect in pin["rects"]}
            if layers != {"M9"}:
                problems.append(f"supply pin {name} is on {sorted(layers)}, not M9 alone")
            continue
        if len(pin["rects"]) != 1:
            problems.append(f"{name} has {len(pin['rects'])} shapes")
            continue
        layer, left, bottom, right, top = pin["rects"][0]
        if bottom <= y0:
            problems.append(f"{name} is on the south edge")
        if name.startswith(WEST_BUSES):
            west[name] = pin["rects"][0]
            if left != x0:
                problems.append(f"{name} is off the west edge")
        elif name.startswith(("det_out_", "res_out_")):
            east[name] = pin["rects"][0]
            if right != x1:
                problems.append(f"{name} is off the east edge")
        elif name.startswith(NORTH_PREFIXES):
            north[name] = pin["rects"][0]
            if top != y1:
                problems.append(f"{name} is off the north edge")
            if layer != "M5":
                problems.append(f"{name} is on {layer}, not M5")
        else:
            problems.append(f"{name} belongs to no edge")
    for name, (layer, left, bottom, right, top) in west.items():
        partner = name.replace("_in_", "_out_", 1)
        if partner not in east:
            problems.append(f"{name} has no east partner")
            continue
        other = east[partner]
        if layer not in ("M4", "M6"):
            problems.append(f"{name} is on {layer}, not M4 or M6")
        if other[0] != layer:
            problems.append(f"{name} is on {layer}, {partner} on {other[0]}")
        if (other[2], other[4]) != (bottom, top):
            problems.append(f"{name} spans y {bottom}-{top}, {partner} {other[2]}-{other[4]}")
        if (other[3] - other[1]) != (right - left):
            problems.append(f"{name} and {partner} differ in length")
    for name in east:
        if name.replace("_out_", "_in_", 1) not in west:
            problems.append(f"{name} has no west partner")
    if west:
        low = min(rect[2] for rect in west.values())
        high = max(rect[4] for rect in west.values())
        middle = (y0 + y1) / 2
        if abs((low + high) / 2 - middle) > 0.02 * (y1 - y0):
            problems.append(f"bus band {low / dbu:.2f}-{high / dbu:.2f} um is off the middle")
    band = ""
    if west:
        band = f", band {low / dbu:.1f} to {high / dbu:.1f} um"
    report.result("pins", problems,
                  f"{len(west)} west, {len(east)} east, {len(north)} north pins{band}")


def lane_count(layout):
    lanes = {match.group(1) for name in layout.components
             for match in [re.search(r"g_lane\[([0-9]+)\]", name)] if match}
    if len(lanes) < 2:
        raise CheckError(f"found {len(lanes)} lanes in the component names")
    return len(lanes)


def check_macros(layout, masters, report):
    x0, y0, x1, y1 = layout.die
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    lanes = lane_count(layout)
    north_lanes = (lanes + 1) // 2
    problems = []
    buffers = 0
    banks = {}
    for name, master, x, y, orient in macros_in(layout, masters):
        rect = macro_rect(layout, master, x, y, orient)
        middle_x = (rect[0] + rect[2]) / 2
        middle_y = (rect[1] + rect[3]) / 2
        side = pin_side(master, orient)
        if master.name == "fakeram_256x64":
            buffers += 1
            if side != "east":
                problems.append(f"detection buffer {name} has its pins on the {side}")
            if middle_x > centre_x or abs(middle_y - centre_y) > (y1 - y0) / 4:
                problems.append(f"detection buffer {name} is not in the west of the middle band")
        elif master.name == "fakeram_32x46":
            match = re.search(r"bank[^0-9]*([0-9]+)", name)
            if not match:
                problems.append(f"{name} carries no bank number")
                continue
            banks[int(match.group(1))] = (name, middle_x, middle_y, side)
        else:
            problems.append(f"unexpected macro {name} ({master.name})")
    if (buffers, len(banks)) != (2, 8):
        problems.append(f"{buffers} detection buffer and {len(banks)} bank macros, expected 2 and 8")

    # Each row of lanes has its banks in two columns on the centre line,
    # taken in bank order west, east, west, east.
    for north in (True, False):
        row = sorted(bank for bank in banks if (bank % lanes < north_lanes) == north)
        for slot, bank in enumerate(row):
            name, middle_x, middle_y, side = banks[bank]
            lane = bank % lanes
            west = slot % 2 == 0
            if (middle_y > centre_y) != north:
                problems.append(f"bank {name} of lane {lane} is on the wrong side of the middle band")
            if (middle_x < centre_x) != west:
                problems.append(f"bank {name} is in the wrong column")
            if abs(middle_x - centre_x) > min(middle_x - x0, x1 - middle_x):
                problems.append(f"bank {name} is not on the side of its lane facing the centre")
            wanted = "west" if west else "east"
            if side != wanted:
                problems.append(f"bank {name} has its pins on the {side}, not the {wanted}")
    report.result("macros", problems,
                  f"{buffers} detection buffer and {len(banks)} bank macros, {lanes} lanes")


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.inst_pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    direction = layout.pins.get(pin, {}).get("direction", "")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.inst_pins[inst][pin] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.clock_cache = {}

    def master(self, inst):
        return self.masters[self.layout.components[inst][0]]

    def direction(self, inst, pin):
        master = self.masters.get(self.layout.components.get(inst, ("",))[0])
        if master is None or pin not in master.pins:
            raise CheckError(f"pin {inst}/{pin} is not in its LEF")
        return master.pins[pin]["direction"]

    def signal_inputs(self, inst):
        master = self.master(inst)
        return [pin for pin, net in self.inst_pins[inst].items()
                if master.pins[pin]["direction"] == "INPUT" and master.pins[pin]["use"] == "SIGNAL"]

    def is_register(self, inst):
        master = self.master(inst)
        return master.name.startswith(("SDFH", "DFF")) or master.kind.startswith("BLOCK")

    def is_repeater(self, inst):
        master = self.master(inst).name
        return master.startswith(("BUF", "INV", "HB", "CKINV")) and len(self.signal_inputs(inst)) == 1

    def clock_root(self, net):
        if net in self.clock_cache:
            return self.clock_cache[net]
        self.clock_cache[net] = ""
        root = ""
        driver = self.driver.get(net)
        if driver and driver[0] == "PIN":
            root = driver[1]
        elif driver:
            inst = driver[0]
            master = self.master(inst).name
            if master.startswith("ICG"):
                root = self.clock_root(self.inst_pins[inst].get("CLK"))
            else:
                inputs = self.signal_inputs(inst)
                if len(inputs) == 1:
                    root = self.clock_root(self.inst_pins[inst][inputs[0]])
        self.clock_cache[net] = root
        return root

    def register_clock(self, inst):
        pin = "clk" if self.master(inst).kind.startswith("BLOCK") else "CLK"
        return self.clock_root(self.inst_pins[inst].get(pin))

    def captures_across(self, inst, clock):
        pending = deque([self.inst_pins[inst].get("D")])
        seen = set()
        while pending:
            net = pending.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            if len(seen) > 20000:
                return True
            driver = self.driver.get(net)
            if driver is None:
                continue
            if driver[0] == "PIN":
                if driver[1] in ASYNCHRONOUS_PORTS:
                    return True
                continue
            source = driver[0]
            if self.is_register(source):
                if self.register_clock(source) != clock:
                    return True
                continue
            for pin in self.signal_inputs(source):
                pending.append(self.inst_pins[source][pin])
        return False

    def register_behind(self, net):
        """The flop whose QN drives a net through buffers and inverters, or None."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return None
            inst, pin = driver
            if self.is_register(inst):
                return inst if pin == "QN" else None
            if not self.is_repeater(inst):
                return None
            net = self.inst_pins[inst][self.signal_inputs(inst)[0]]
        return None

    def through_repeaters(self, net):
        """Loads reached from a net through buffers and inverters."""
        reached = []
        pending = deque([net])
        seen = set()
        while pending:
            current = pending.popleft()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst != "PIN" and self.is_repeater(inst):
                    master = self.master(inst)
                    for out_pin, out_net in self.inst_pins[inst].items():
                        if master.pins[out_pin]["direction"] == "OUTPUT":
                            pending.append(out_net)
                else:
                    reached.append((inst, pin))
        return reached, seen


def check_scan(layout, masters, settings, report):
    netlist = Netlist(layout, masters)
    chain_count = int(settings["SCAN_CHAINS"])
    cfg_chain = int(settings["SCAN_CFG_CHAIN"])
    problems = []
    flops = {name for name, component in layout.components.items()
             if component[0].startswith("SDFH")}
    plain = [name for name, component in layout.components.items()
             if component[0].startswith("DFF")]
    for name in plain[:20]:
        problems.append(f"{name} is a flop without scan")
    on_chain = {}
    lengths = {}
    for chain in range(chain_count):
        clock = "cfg_clk" if chain == cfg_chain else "core_clk"
        scan_in = f"scan_in[{chain}]"
        net = layout.pins.get(scan_in, {}).get("net")
        members = []
        ended = False
        while net is not None:
            reached, _ = netlist.through_repeaters(net)
            steps = [(inst, pin) for inst, pin in reached
                     if (inst == "PIN" and pin.startswith("scan_out")) or
                     (inst in flops and pin == "SI")]
            if len(steps) != 1:
                problems.append(f"chain {chain} forks or stops after {len(members)} flops: {steps[:4]}")
                break
            inst, pin = steps[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {pin}")
                ended = True
                break
            if inst in on_chain:
                problems.append(f"{inst} is on chains {on_chain[inst]} and {chain}")
                break
            on_chain[inst] = chain
            members.append(inst)
            if netlist.register_clock(inst) != clock:
                problems.append(f"chain {chain} ({clock}) holds {inst} clocked from "
                                f"'{netlist.register_clock(inst)}'")
            net = netlist.inst_pins[inst].get("QN")
        lengths[chain] = len(members)
        if ended and members and netlist.captures_across(members[-1], clock):
            problems.append(f"chain {chain} ends on {members[-1]}, which captures across clocks")
        if ended and not members:
            problems.append(f"chain {chain} holds no flop")
    missing = flops - set(on_chain)
    for name in sorted(missing)[:20]:
        problems.append(f"{name} is on no chain")
    core_lengths = [length for chain, length in lengths.items() if chain != cfg_chain]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"core_clk chains are unbalanced: {core_lengths}")

    report.result("scan", problems,
                  f"{len(on_chain)} of {len(flops)} scan flops on {chain_count} chains "
                  f"(core_clk {min(core_lengths, default=0)} to {max(core_lengths, default=0)}, "
                  f"cfg_clk {lengths.get(cfg_chain, 0)})")
    return netlist, flops


def read_fanout_bound(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    bounds = re.findall(r"^\s*set_max_fanout\s+(\d+)\s+\[current_design\]", text, re.M)
    if len(bounds) != 1:
        raise CheckError(f"{path} holds {len(bounds)} set_max_fanout lines on the design, not one")
    return int(bounds[0])


def check_scan_enable(layout, netlist, flops, bound, report):
    problems = []
    enable_net = layout.pins.get("scan_en", {}).get("net")
    if enable_net is None:
        raise CheckError("the DEF has no scan_en pin")
    reached, tree = netlist.through_repeaters(enable_net)
    enabled = {inst for inst, pin in reached if pin == "SE"}
    gates = [name for name, component in layout.components.items() if component[0].startswith("ICG")]
    for name in sorted((flops | set(gates)) - enabled)[:20]:
        problems.append(f"{name} has SE off scan_en")
    fanouts = {net: len(netlist.loads.get(net, [])) for net in tree}
    wide = sorted((net for net, fanout in fanouts.items() if fanout > bound), key=fanouts.get, reverse=True)
    for net in wide:
        problems.append(f"net {net} of the scan_en tree drives {fanouts[net]} loads")
    repeaters = len(tree) - 1
    if repeaters == 0:
        problems.append("scan_en has no buffer")
    widest = max(fanouts.values(), default=0)
    report.result("scan_enable", problems,
                  f"{len(enabled)} SE pins ({len(flops)} scan flops, {len(gates)} clock gates), "
                  f"tree of {len(tree)} nets, widest {widest} loads, bound {bound} from the SDC")


def read_driving_cell(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    cells = re.findall(r"^\s*set_driving_cell\s.*-lib_cell\s+(\S+)", text, re.M)
    if len(cells) != 1:
        raise CheckError(f"{path} holds {len(cells)} set_driving_cell lines with -lib_cell, not one")
    return cells[0]


def bit_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus_ports(layout):
    ports = defaultdict(list)
    for name in sorted(layout.pins, key=bit_order):
        for bus in BUSES:
            if name.startswith(bus + "_"):
                ports[bus].append(name)
    if not ports:
        raise CheckError("the DEF has no bus pins")
    return ports


def pin_centre(pin):
    rects = pin["rects"]
    left = min(rect[1] for rect in rects)
    bottom = min(rect[2] for rect in rects)
    right = max(rect[3] for rect in rects)
    top = max(rect[4] for rect in rects)
    return (left + right) / 2, (bottom + top) / 2


def check_port_registers(layout, netlist, report, limit):
    dbu = layout.dbu
    problems = []
    far = []
    distances = defaultdict(list)
    ports = bus_ports(layout)
    for bus in BUSES:
        for name in ports.get(bus, []):
            pin = layout.pins[name]
            wanted = "INPUT" if bus.endswith("_in") else "OUTPUT"
            if pin["direction"] != wanted:
                problems.append(f"{name} is an {pin['direction'] or 'undirected'} pin, not {wanted}")
                continue
            if not pin["rects"]:
                problems.append(f"{name} has no placed shape")
                continue
            if wanted == "INPUT":
                reached, _ = netlist.through_repeaters(pin["net"])
                registers = sorted({inst for inst, load in reached
                                    if inst != "PIN" and load == "D" and netlist.is_register(inst)})
            else:
                register = netlist.register_behind(pin["net"])
                registers = [register] if register else []
            if not registers:
                problems.append(f"{name} reaches no register")
                continue
            if len(registers) > 1:
                problems.append(f"{name} reaches {len(registers)} registers: {', '.join(registers[:4])}")
                continue
            master, status, x, y, orient = layout.components[registers[0]]
            if x is None:
                problems.append(f"{name} register {registers[0]} is not placed")
                continue
            centre_x, centre_y = pin_centre(pin)
            distance = (abs(x - centre_x) + abs(y - centre_y)) / dbu
            distances[bus].append(distance)
            if distance > limit:
                far.append((distance, f"{name} register {registers[0]} is {distance:.1f} um from its pin"))
    problems += [line for distance, line in sorted(far, reverse=True)]

    buses = []
    for bus in BUSES:
        values = distances[bus]
        if values:
            buses.append(f"{bus} {len(ports[bus])} bits, min {min(values):.1f}, "
                         f"mean {sum(values) / len(values):.1f}, max {max(values):.1f} um")
        else:
            buses.append(f"{bus} {len(ports.get(bus, []))} bits, no register found")
    report.result("port_registers", problems,
                  f"{sum(len(names) for names in ports.values())} bus bits, {len(far)} over {limit:g} um "
                  f"from pin centre to register origin; " + "; ".join(buses))


def check_port_buffers(layout, netlist, cell, report):
    problems = []
    drivers = defaultdict(int)
    ports = bus_ports(layout)
    outputs = ports.get("det_out", []) + ports.get("res_out", [])
    for name in outputs:
        driver = netlist.driver.get(layout.pins[name]["net"])
        if driver is None:
            master = "nothing"
        elif driver[0] == "PIN":
            master = f"port {driver[1]}"
        else:
            master = layout.components[driver[0]][0]
        drivers[master] += 1
        if master != cell:
            problems.append(f"{name} is driven by {master}, not {cell}")
    counts = ", ".join(f"{master} {count}" for master, count in
                       sorted(drivers.items(), key=lambda item: (-item[1], item[0])))
    report.result("port_buffers", problems,
                  f"{len(outputs)} bus outputs by driving cell: {counts or 'none'}; "
                  f"{cell} required, the driving cell of the SDC")


def check_layers(layout, settings, layers, report):
    problems = []
    top = settings["MAX_ROUTING_LAYER"]
    if top not in layers or "M7" not in layers or layers.index(top) > layers.index("M7"):
        problems.append(f"MAX_ROUTING_LAYER is {top}, above M7")
    allowed = set(layers[:layers.index(top) + 1]) if top in layers else set()
    for net, layer, width, first, second in layout.signal_wires:
        if layer not in allowed:
            problems.append(f"signal net {net} has a wire on {layer}")
    for net, via, point in layout.signal_vias:
        above = layout.vias_known.get(via, set()) & {"M8", "M9", "Pad"}
        if above:
            problems.append(f"signal net {net} has via {via} up to {sorted(above)}")
    for net, use, layer, width, first, second in layout.special_wires:
        if layer in ("M8", "M9") and use not in ("POWER", "GROUND"):
            problems.append(f"net {net} ({use}) has a wire on {layer}")
    supply_layers = sorted({wire[2] for wire in layout.special_wires})
    report.result("layers", problems,
                  f"signals up to {top}, {len(layout.signal_wires)} signal wire segments, "
                  f"supply on {', '.join(supply_layers)}")


def check_reserved_tracks(layout, settings, layers, report):
    dbu = layout.dbu
    pitch = round(float(settings["M7_TRACK_PITCH"]) * dbu)
    offset = round(float(settings["M7_TRACK_OFFSET"]) * dbu)
    x0, y0, x1, y1 = layout.die
    problems = []

    def tracks_under(left, right):
        first = -(-(left - offset) // pitch)
        return [track for track in range(first, (right - offset) // pitch + 1)
                if left <= offset + track * pitch <= right]

    def touches_reserved(left, right, half):
        return [track for track in tracks_under(left - half, right + half) if track % 3 == 2]

    half = 16
    for net, use, layer, width, first, second in layout.special_wires:
        if layer != "M7":
            continue
        if first == second:
            if touches_reserved(first[0] - half, first[0] + half, 0):
                problems.append(f"{net} has a via on reserved M7 track at x {first[0]}")
            continue
        if first[0] != second[0]:
            problems.append(f"{net} has a horizontal M7 wire at y {first[1]}")
            continue
        if width != 2 * half:
            problems.append(f"{net} has an M7 strap {width} wide at x {first[0]}, not one track")
        if (first[0] - offset) % pitch:
            problems.append(f"{net} has an M7 strap off the tracks at x {first[0]}")
        if touches_reserved(first[0] - width // 2, first[0] + width // 2, 0):
            problems.append(f"{net} has an M7 strap on reserved track x {first[0]}")
    for net, layer, width, first, second in layout.signal_wires:
        if layer != "M7":
            continue
        left, right = sorted((first[0], second[0]))
        wire_half = (width or 2 * half) // 2
        hit = touches_reserved(left - wire_half, right + wire_half, 0)
        if hit:
            problems.append(f"{net} has M7 metal over reserved track {hit[0]}")
    for net, via, point in layout.signal_vias:
        if point and "M7" in layout.vias_known.get(via, set()):
            if touches_reserved(point[0] - half, point[0] + half, 0):
                problems.append(f"{net} has via {via} on a reserved M7 track at x {point[0]}")
    blocked = set()
    for kind, left, bottom, right, top in layout.blockages:
        if kind == "M7" and bottom <= y0 and top >= y1:
            for track in tracks_under(left, right):
                blocked.add(track)
    reserved = [track for track in tracks_under(x0, x1) if track % 3 == 2]
    open_tracks = [track for track in reserved if track not in blocked]

    # Before routing the blockages keep the router off the reserved tracks.
    # The routed DEF from the flow's last step carries no blockages, and there
    # the metal itself, checked above, is what counts.
    routed = bool(layout.signal_wires)
    if not routed:
        for track in open_tracks[:20]:
            problems.append(f"reserved M7 track {track} (x {(offset + track * pitch) / dbu:.3f}) has no blockage")
    report.result("reserved_tracks", problems,
                  f"{len(reserved)} reserved M7 tracks, {len(reserved) - len(open_tracks)} blocked "
                  f"over the die height, "
                  + ("no metal on them from the routing and the grid" if routed else "no routing yet"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", default=os.path.join(PROJECT, "constraints", "kivu_doa_func.sdc"),
                        help="SDC whose set_max_fanout bounds the scan_en tree and whose "
                             "set_driving_cell names the bus output buffer")
    parser.add_argument("--max-util", type=float, default=None,
                        help="fail above this utilisation in percent (default: report only)")
    parser.add_argument("--max-slvt", type=float, default=25.0,
                        help="largest SLVT share of the standard cells in percent")
    parser.add_argument("--max-port-distance", type=float, default=10.0,
                        help="largest Manhattan distance in um from a bus pin to its register")
    arguments = parser.parse_args()
    try:
        settings = read_config(arguments.config)
        bound = read_fanout_bound(arguments.sdc)
        port_buffer = read_driving_cell(arguments.sdc)
        masters, layers, vias, sites = read_lefs(arguments.lef)
        layout = read_def(arguments.def_file, vias)
        layout.sites = sites
        report = Report()
        check_outline(layout, report)
        check_utilisation(layout, masters, report, arguments.max_util)
        check_slvt(layout, masters, report, arguments.max_slvt)
        check_keepouts(layout, masters, settings, report)
        check_pins(layout, settings, report)
        check_macros(layout, masters, report)
        netlist, flops = check_scan(layout, masters, settings, report)
        check_scan_enable(layout, netlist, flops, bound, report)
        check_port_registers(layout, netlist, report, arguments.max_port_distance)
        check_port_buffers(layout, netlist, port_buffer, report)
        check_layers(layout, settings, layers, report)
        check_reserved_tracks(layout, settings, layers, report)
    except (CheckError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR check_floorplan can't run: {type(error).__name__}: {error}")
        return 2
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
