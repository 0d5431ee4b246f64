#!/usr/bin/env python3
"""Print the pin and supply tables of the kivu_doa abstract as reStructuredText."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

EDGE_TOLERANCE = 0.0005
BUS_PAIRS = (("det_in_", "det_out_"), ("res_in_", "res_out_"))
SIDE_ORDER = ("west", "east", "north")
SIDE_AXIS = {"west": "y", "east": "y", "north": "x", "south": "x"}


class LefError(Exception):
    pass


def read_lef(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    try:
        text = data.decode("ascii")
    except UnicodeDecodeError:
        raise LefError(f"{path} is not a text LEF")
    return text, hashlib.sha256(data).hexdigest()


def parse_macro(text, macro):
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$",
                      text, re.M | re.S)
    if not match:
        raise LefError(f"no MACRO {macro} ... END {macro}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise LefError(f"MACRO {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    x1, y1, x2, y2 = (float(word) for word in words[-4:])
                except ValueError:
                    raise LefError(f"pin {name}: unreadable RECT '{line.strip()}'")
                if layer is None:
                    raise LefError(f"pin {name}: RECT before any LAYER")
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] == "POLYGON":
                raise LefError(f"pin {name}: polygons are not read")
        if not shapes:
            raise LefError(f"pin {name} has no shape")
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes,
        }
    if not pins:
        raise LefError(f"MACRO {macro} has no PIN")
    return width, height, pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    sides = []
    if abs(x1) < EDGE_TOLERANCE:
        sides.append("west")
    if abs(x2 - width) < EDGE_TOLERANCE:
        sides.append("east")
    if abs(y2 - height) < EDGE_TOLERANCE:
        sides.append("north")
    if abs(y1) < EDGE_TOLERANCE:
        sides.append("south")
    if len(sides) != 1:
        return None
    return sides[0]


def signal_pins(pins, width, height):
    placed = []
    faults = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes, one expected")
            continue
        shape = pin["shapes"][0]
        side = edge_of(shape, width, height)
        if side is None:
            faults.append(f"{name} is not on exactly one edge")
            continue
        layer, x1, y1, x2, y2 = shape
        offset = (y1 + y2) / 2 if SIDE_AXIS[side] == "y" else (x1 + x2) / 2
        if SIDE_AXIS[side] == "y":
            size = (round(x2 - x1, 3), round(y2 - y1, 3))
        else:
            size = (round(y2 - y1, 3), round(x2 - x1, 3))
        placed.append({"name": name, "side": side, "layer": layer, "offset": offset, "size": size})
    return placed, faults


def abutment_faults(placed):
    faults = []
    west = sorted((pin for pin in placed if pin["side"] == "west"), key=lambda pin: pin["offset"])
    east = sorted((pin for pin in placed if pin["side"] == "east"), key=lambda pin: pin["offset"])
    south = [pin["name"] for pin in placed if pin["side"] == "south"]
    if south:
        faults.append(f"{len(south)} pins on the south edge: {' '.join(south[:5])}")
    if len(west) != len(east):
        faults.append(f"{len(west)} west pins against {len(east)} east pins")
    for rank, (west_pin, east_pin) in enumerate(zip(west, east)):
        expected = west_pin["name"]
        for west_prefix, east_prefix in BUS_PAIRS:
            if expected.startswith(west_prefix):
                expected = east_prefix + expected[len(west_prefix):]
        if east_pin["name"] != expected:
            faults.append(f"west pin {rank} from the south, {west_pin['name']} at "
                          f"y = {west_pin['offset']:.3f}, faces {east_pin['name']} at "
                          f"y = {east_pin['offset']:.3f} (expected {expected})")
        elif abs(west_pin["offset"] - east_pin["offset"]) > EDGE_TOLERANCE:
            faults.append(f"{west_pin['name']} at y = {west_pin['offset']:.3f} against "
                          f"{east_pin['name']} at y = {east_pin['offset']:.3f}")
        elif west_pin["layer"] != east_pin["layer"]:
            faults.append(f"{west_pin['name']} on {west_pin['layer']} against "
                          f"{east_pin['name']} on {east_pin['layer']}")
    return faults


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def runs_of(side_pins):
    """Group pins in offset order into runs of one bus with a steady bit step and pitch."""
    runs = []
    for pin in side_pins:
        base, bit = split_name(pin["name"])
        if runs:
            run = runs[-1]
            last = run["pins"][-1]
            step = None if bit is None or run["last_bit"] is None else bit - run["last_bit"]
            pitch = pin["offset"] - last["offset"]
            same_bus = base == run["base"] and pin["layer"] == run["layer"] and step in (1, -1)
            steady = (run["step"] in (None, step)
                      and (run["pitch"] is None or abs(pitch - run["pitch"]) < EDGE_TOLERANCE))
            if same_bus and steady:
                run["pins"].append(pin)
                run["last_bit"] = bit
                run["step"] = step
                run["pitch"] = pitch
                continue
        runs.append({"base": base, "layer": pin["layer"], "pins": [pin], "first_bit": bit,
                     "last_bit": bit, "step": None, "pitch": None})

    # A bus whose bits are spread among other pins, as the scan pins are, is listed bit by bit.
    widths = defaultdict(int)
    for pin in side_pins:
        widths[split_name(pin["name"])[0]] += 1
    kept = []
    for run in runs:
        if len(run["pins"]) == 1 or len(run["pins"]) == widths[run["base"]]:
            kept.append(run)
            continue
        for pin in run["pins"]:
            bit = split_name(pin["name"])[1]
            kept.append({"base": run["base"], "layer": pin["layer"], "pins": [pin], "first_bit": bit,
                         "last_bit": bit, "step": None, "pitch": None})
    return kept


def run_label(run):
    if run["first_bit"] is None:
        return run["base"]
    if len(run["pins"]) == 1:
        return f"{run['base']}[{run['first_bit']}]"
    high, low = max(run["first_bit"], run["last_bit"]), min(run["first_bit"], run["last_bit"])
    return f"{run['base']}[{high}:{low}]"


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    lines.append("")
    return lines


def pin_rows(runs, side):
    heading = "northward" if SIDE_AXIS[side] == "y" else "eastward"
    rows = []
    for run in runs:
        first = run["pins"][0]["offset"]
        last = run["pins"][-1]["offset"]
        count = len(run["pins"])
        if count == 1:
            rows.append([f"``{run_label(run)}``", run["layer"], "1", f"{first:.3f}", "", "", ""])
            continue
        order = f"bit {run['first_bit']} to {run['last_bit']} {heading}"
        rows.append([f"``{run_label(run)}``", run["layer"], str(count), f"{first:.3f}", f"{last:.3f}",
                     f"{run['pitch']:.3f}", order])
    return rows


def supply_rows(pins):
    rows = []
    for name in sorted(pins):
        pin = pins[name]
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for shape in pin["shapes"]:
            by_layer[shape[0]].append(shape)
        for layer, shapes in sorted(by_layer.items()):
            shapes.sort(key=lambda shape: shape[1])
            widths = {round(shape[3] - shape[1], 3) for shape in shapes}
            lows = {round(shape[2], 3) for shape in shapes}
            highs = {round(shape[4], 3) for shape in shapes}
            steps = {round(b[1] - a[1], 3) for a, b in zip(shapes, shapes[1:])}
            rows.append([
                f"``{name}``", pin["use"].lower(), layer, str(len(shapes)),
                " ".join(f"{width:.3f}" for width in sorted(widths)),
                f"{shapes[0][1]:.3f}", f"{shapes[-1][1]:.3f}",
                " ".join(f"{step:.3f}" for step in sorted(steps)) or "",
                " ".join(f"{value:.3f}" for value in sorted(lows)) + " to "
                + " ".join(f"{value:.3f}" for value in sorted(highs)),
            ])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="abstract of the block (build/views/kivu_doa.lef)")
    parser.add_argument("--macro", default="kivu_doa")
    parser.add_argument("--out", help="file to write, standard output if left out")
    args = parser.parse_args()

    try:
        text, digest = read_lef(args.lef)
        width, height, pins = parse_macro(text, args.macro)
    except LefError as error:
        print(f"FAIL pin table: {error}", file=sys.stderr)
        return 1
    placed, faults = signal_pins(pins, width, height)
    faults += abutment_faults(placed)
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}", file=sys.stderr)
        print(f"FAIL pin table: {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {args.lef}",
              file=sys.stderr)
        return 1

    command = f"python3 scripts/pin_table.py {args.lef}" + (f" --out {args.out}" if args.out else "")
    lines = [
        f".. Generated by '{command}' (make pin-table) from a LEF with SHA-256 {digest[:16]}. Do not edit.",
        "",
        f"The abstract is {width:.3f} x {height:.3f} um. West and east offsets are y from the",
        "south edge, and north offsets are x from the west edge. Every offset is the centre of",
        "the pin in um, and the pitch is the step between neighbouring bits.",
    ]
    for side in SIDE_ORDER:
        sizes = {pin["size"] for pin in placed if pin["side"] == side}
        if len(sizes) == 1:
            depth, across = sizes.pop()
            lines.append(f"Every {side} pin is {depth:.3f} um deep and {across:.3f} um wide.")
    lines.append("")
    header = ["port", "layer", "pins", "first", "last", "pitch", "order"]
    for side in SIDE_ORDER:
        side_pins = sorted((pin for pin in placed if pin["side"] == side), key=lambda pin: pin["offset"])
        rows = pin_rows(runs_of(side_pins), side)
        lines += table(f"{side.capitalize()} edge, {len(side_pins)} pins", header, rows, [28, 8, 6, 12, 12, 10, 24])
    supplies = supply_rows(pins)
    lines += table("Supply pins", ["net", "use", "layer", "straps", "width", "first x", "last x", "pitch", "y"],
                   supplies, [10, 10, 8, 8, 8, 10, 10, 10, 20])

    output = "\n".join(lines).rstrip("\n") + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(output)
    else:
        sys.stdout.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
