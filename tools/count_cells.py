#!/usr/bin/env python3
"""Count the cells of a synthesized kivu_doa by unit, with the share of each threshold flavour."""

import argparse
import collections
import re
import sys
from pathlib import Path

# the first module on an instance's path that is listed here names its unit
UNITS = {
    "kivu_lane": "lane",
    "kivu_newton": "Newton unit",
    "kivu_peak": "peak",
    "kivu_sequencer": "sequencer",
    "kivu_residual_store": "residual store",
    "kivu_det_buffer": "detection buffer",
    "kivu_feedthrough": "feed-through and result chain",
    "kivu_result_chain": "feed-through and result chain",
    "kivu_reg_port": "register port",
    "kivu_bridge_core": "register port",
}
OTHER = "top, engine and clock gates"
FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT"}
SKIPPED_WORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "endmodule"}
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_modules(netlist):
    """Each module's instances, as (cell or module, instance name) pairs."""
    modules, current = {}, None
    for line in netlist.read_text().splitlines():
        if line.startswith("module "):
            current = re.match(r"module\s+(\\\S+|[\w$]+)", line)[1].lstrip("\\")
            modules[current] = []
        elif line.startswith("endmodule"):
            current = None
        elif current is not None and (found := INSTANCE.match(line)) and found[1] not in SKIPPED_WORDS:
            modules[current].append((found[1], found[2].lstrip("\\")))
    return modules


def base_name(module):
    """The RTL module behind a variant such as kivu_lane__1a2b3c4d$1."""
    return re.sub(r"(__[0-9a-f]{8})?(\$\w+)?$", "", module)


def read_areas(usage):
    """Area of one cell of each library cell, from the flat cell usage report."""
    areas = {}
    for line in usage.read_text().splitlines():
        if found := re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\w+)\s*$", line):
            areas[found[3]] = float(found[2]) / int(found[1])
    return areas


def walk(modules, module, path, unit, counts, lanes):
    for cell, name in modules[module]:
        inner = f"{path}.{name}" if path else name
        if cell not in modules:
            counts[unit][cell] += 1
            continue
        own = unit
        if unit == OTHER and base_name(cell) in UNITS:
            own = UNITS[base_name(cell)]
            if own == "lane":
                lanes.append(inner)
                own = f"lane {lane_index(inner, len(lanes) - 1)}"
        walk(modules, cell, inner, own, counts, lanes)


def lane_index(path, order):
    """The generate index on a lane's path (engine.g_lane[2].u_lane), else its order of appearance."""
    found = re.findall(r"\[(\d+)\]", path)
    return int(found[-1]) if found else order


def flavour(cell):
    return next((name for suffix, name in FLAVOURS.items() if cell.endswith(suffix)), None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="hierarchical netlist")
    parser.add_argument("usage", type=Path, help="flat cell usage report, for cell areas")
    parser.add_argument("--top", default="kivu_doa")
    parser.add_argument("-o", "--output", type=Path)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"count_cells: no module {args.top} in {args.netlist}")
    areas = read_areas(args.usage)
    counts, lanes = collections.defaultdict(collections.Counter), []
    walk(modules, args.top, "", OTHER, counts, lanes)

    missing = sorted({cell for cells in counts.values() for cell in cells if flavour(cell) and cell not in areas})
    if missing:
        sys.exit(f"count_cells: no area in {args.usage} for {', '.join(missing[:5])}")

    order = sorted((unit for unit in counts if unit.startswith("lane ")), key=lambda unit: int(unit.split()[1]))
    order += [unit for unit in dict.fromkeys(UNITS.values()) if unit != "lane"] + [OTHER]
    lines = [f"# tools/count_cells.py {args.netlist} {args.usage}",
             f"{'unit':32} {'cells':>8} {'area um2':>10} {'SLVT':>7} {'macros':>6}"]
    total, flavours, macros = collections.Counter(), collections.Counter(), collections.Counter()
    for unit in order:
        cells = counts.get(unit, collections.Counter())
        standard = {cell: number for cell, number in cells.items() if flavour(cell)}
        slvt = sum(number for cell, number in standard.items() if flavour(cell) == "SLVT")
        area = sum(number * areas[cell] for cell, number in standard.items())
        count = sum(standard.values())
        unit_macros = sum(number for cell, number in cells.items() if not flavour(cell))
        share = f"{100 * slvt / count:.1f}%" if count else "-"
        lines.append(f"{unit:32} {count:8d} {area:10.1f} {share:>7} {unit_macros:6d}")
        total["cells"] += count
        total["area"] += area
        for cell, number in standard.items():
            flavours[flavour(cell), "cells"] += number
            flavours[flavour(cell), "area"] += number * areas[cell]
        for cell, number in cells.items():
            if not flavour(cell):
                macros[cell] += number
    lines.append(f"{'total':32} {total['cells']:8d} {total['area']:10.1f}")
    lines.append("")
    for name in FLAVOURS.values():
        lines.append(f"{name:5} {flavours[name, 'cells']:8d} cells {100 * flavours[name, 'cells'] / max(total['cells'], 1):5.1f}%"
                     f"  area {100 * flavours[name, 'area'] / max(total['area'], 1):5.1f}%")
    for cell, number in sorted(macros.items()):
        lines.append(f"macro {cell} x {number}")
    lines.append(f"lane instances: {' '.join(sorted(lanes)) or 'none'}")

    text = "\n".join(lines) + "\n"
    if args.output:
        args.output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
