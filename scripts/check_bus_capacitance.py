#!/usr/bin/env python3
"""Bus pin capacitance of the block's Liberty views against the load on a bus output."""

import argparse
import fnmatch
import re
import sys

from compare_liberty import LibertyError, parse_liberty

BUSES = ("det_in", "res_in", "det_out", "res_out")
UNITS = {"ff": 1.0, "pf": 1000.0}


def bus_of(name):
    for bus in BUSES:
        if name.startswith(bus + "_"):
            return bus
    return None


def view_pins(library, cell_name):
    """Bus pins of the cell with their direction and largest capacitance in fF."""
    unit = library.complex.get("capacitive_load_unit")
    if not unit or len(unit) != 2 or unit[1].lower() not in UNITS:
        raise LibertyError(f"capacitive_load_unit {unit} is not one the check reads")
    scale = float(unit[0]) * UNITS[unit[1].lower()]
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"the view has {len(cells)} cells named {cell_name}")
    pins = {}
    for group in cells[0].groups:
        members = [(group, {})] if group.kind == "pin" else \
            [(pin, group.attrs) for pin in group.find("pin")] if group.kind == "bus" else []
        for pin, outer in members:
            name = pin.args[0]
            if bus_of(name) is None:
                continue
            direction = pin.attrs.get("direction", outer.get("direction"))
            values = [float(pin.attrs[key]) for key in ("capacitance", "rise_capacitance", "fall_capacitance")
                      if key in pin.attrs]
            for key in ("rise_capacitance_range", "fall_capacitance_range"):
                values += [float(value) for value in pin.complex.get(key, [])]
            if not values:
                raise LibertyError(f"pin {name} has no capacitance")
            pins[name] = (direction, max(values) * scale)
    return pins


def output_load(sdc_text, outputs, path):
    """The set_load that the SDC puts on every bus output; the last matching line wins, as in SDC."""
    rules = []
    for match in re.finditer(r"^set_load\s+([-\d.eE]+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]", sdc_text, re.M):
        rules.append((float(match.group(1)), match.group(2).strip("{}").split()))
    loads = {}
    for port in outputs:
        for value, patterns in rules:
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                loads[port] = value
    missing = [port for port in outputs if port not in loads]
    if missing:
        raise LibertyError(f"{path} sets no load on {len(missing)} bus outputs, such as {missing[0]}")
    values = sorted(set(loads.values()))
    if len(values) != 1:
        raise LibertyError(f"{path} loads the bus outputs with {len(values)} values: {values}")
    return values[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", nargs=2, action="append", required=True, metavar=("CORNER", "LIBERTY"))
    parser.add_argument("--sdc", required=True, help="SDC of the views, whose set_load on the bus outputs is the limit")
    parser.add_argument("--cell", default="kivu_doa")
    parser.add_argument("--report", help="table file")
    args = parser.parse_args()

    try:
        views = {}
        for corner, path in args.view:
            with open(path) as handle:
                views[corner] = view_pins(parse_liberty(handle.read()), args.cell)
            found = {bus_of(name) for name in views[corner]}
            if found != set(BUSES):
                raise LibertyError(f"{path} holds pins of {sorted(found)}, not of every bus")
        with open(args.sdc) as handle:
            sdc_text = handle.read()
        outputs = sorted({name for pins in views.values() for name, (direction, value) in pins.items()
                          if direction == "output"})
        limit = output_load(sdc_text, outputs, args.sdc)
    except (LibertyError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL bus capacitance: {error}")
        return 1

    lines = [f"# bus pin capacitance in fF, the largest of each pin's capacitance, rise and fall "
             f"capacitance and their ranges",
             f"# every bus input at most {limit:g} fF, the load of a bus output in {args.sdc}",
             f"{'view':6} {'bus':8} {'direction':9} {'pins':>5} {'min':>8} {'max':>8}"]
    misses = []
    counts = {}
    for corner, pins in views.items():
        counts[corner] = 0
        for bus in BUSES:
            for direction in ("input", "output"):
                values = [value for name, (side, value) in pins.items() if bus_of(name) == bus and side == direction]
                if values:
                    lines.append(f"{corner:6} {bus:8} {direction:9} {len(values):5} {min(values):8.3f} "
                                 f"{max(values):8.3f}")
        for name, (direction, value) in sorted(pins.items(), key=lambda item: -item[1][1]):
            if direction == "input" and value > limit:
                counts[corner] += 1
                misses.append(f"{name} at {corner}: {value:.3f} fF")
    report = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report)
    sys.stdout.write(report)

    inputs = sum(1 for pins in views.values() for direction, value in pins.values() if direction == "input")
    for miss in misses[:20]:
        print("  " + miss)
    if len(misses) > 20:
        print(f"  ... and {len(misses) - 20} more")
    if misses:
        per_view = ", ".join(f"{corner} {count}" for corner, count in counts.items())
        print(f"FAIL bus capacitance: {len(misses)} of {inputs} bus input pins over {limit:g} fF ({per_view})")
        return 1
    corners = list(views)
    named = corners[0] if len(corners) == 1 else ", ".join(corners[:-1]) + " and " + corners[-1]
    print(f"PASS bus capacitance: {inputs} bus input pins at {named} at most {limit:g} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
